# Astilbe-FDTS

Astilbe-FDTS is the read detector of a 32-track linear tape drive, built in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). Four identical lane partitions
(`fdts_lane`) each equalize, detect and decode eight tracks with a
fixed-delay tree search and decision feedback, and the top level
(`fdts_top`) deskews the 32 decoded byte streams in eight SRAMs and sends
aligned 64-bit words to the C1 decoder.

![Routed top level: four lanes along the south edge, SRAM pairs above them, top registers by unit, clock wires on M6 and M7](runs/top_route.png)

The full sign-off run of each level ends `SIGNOFF PASS` with an empty
pending list: `fdts_lane` on its build of f0b432d, run again at 5fefe82
with its limited views (`runs/lane_route.rst`), and `fdts_top` on run I,
judged at 6e72954 (`runs/top_route.rst`). Run I gives every lane input
pin the transition limit that the lane view now carries, and each lane's
`scan_mode` pin a `BUFx24` of its own. It repairs nets with 32 loads or
more and nets at lane pins to a 25% slew margin after global route, as
the nets across the SRAM columns already were. Its post-route ECO
recovers setup by threshold-voltage swaps alone, so it keeps every wire
and routes nothing again. Flat timing over both levels now passes in
both modes at SS and FF (Targets and results). The release run from a
clean checkout (`make signoff SIGNOFF_FLAGS='--release'`) has
not passed yet, so no commit is tagged `v1.0` (Open items).

RTL freeze is declared. The outline is fixed at 381.888 x 136.62 um
(`doc/plan.rst`, section Sizes and floorplan), and an RTL change now needs
a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lane sample rate (`bench_lane_msps`) | at least 960 MS/s | 965.0 | `runs/bench.rst` |
| elastic-buffer overflows (`bench_eb_overflows`) | 0 | 0 | `runs/bench.rst` |
| elastic-buffer headroom | no overflow | 7 of 8 entries free, every lane | `runs/bench.rst` |
| deskew ring headroom | no overflow | 6 of 32 words free | `runs/bench.rst` |
| lane coverage | 90% of lines and branches | 100% and 100%, one unreachable clamp excluded | `tb/README.rst` |
| top coverage | 90% of lines and branches | 98.7% and 98.1% | `tb/README.rst` |
| mutants caught, lane | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | `runs/lane_route.rst` |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | `tb/README.rst` |
| lane setup and hold, func (sign-off, SS and FF, 5% OCV) | no violation | +37.4 ps setup SS, +26.6 ps hold SS, +7.9 ps hold FF | `runs/lane_route.rst` |
| lane setup and hold, shift | no violation | +373.1 ps setup SS, +7.9 ps hold FF | `runs/lane_route.rst` |
| top setup and hold, func (sign-off, run I) | no violation | +14.8 ps setup SS, +36.2 ps hold SS, +7.3 ps hold FF | `runs/top_route.rst` |
| top setup and hold, shift (sign-off, run I) | no violation | +213.3 ps setup SS, +7.3 ps hold FF | `runs/top_route.rst` |
| flat timing over both levels (run I) | no violation | func +14.8 ps setup SS, +7.3 ps hold FF; shift +173.1 ps setup SS, +7.3 ps hold FF; no failing endpoint (run G missed func setup by 10.7 ps) | `doc/hierarchy_checks.rst` |
| `clk_core` insertion and skew across the hierarchy | 600 ps, 100 ps | 378.5 to 437.4 ps, 58.9 ps (SS, run I) | `doc/hierarchy_checks.rst` |
| lane `clk_core` insertion and skew | 200 ps, 40 ps | 170.5 to 189.4 ps, 18.8 ps (SS) | `doc/hierarchy_checks.rst` |
| lane clocks | 350 ps, 80 ps | 82.2 to 90.5 ps, 8.4 ps (SS), every lane | `doc/hierarchy_checks.rst` |
| top clock-pin slew at TT | 60 ps (ASAP7) | sign-off clocks check passes, 16 of 16 items (run I) | `runs/top_route.rst` |
| data slew | 320 ps; at the lane pins the lane view's limit, 59.3 ps at SS and 22.7 ps at FF | sign-off electrical passes, 13 of 13 items, port buffers and lane pins included (run I); slowest lane-pin edge 39.0 ps at SS, 21.2 ps at FF; lane met | `runs/top_route.rst` |
| Gray bus spread and bit delay | 150 ps, 1.0 ns | 19.7 ps, 119.0 ps (SS, run I), all 16 buses flat | `doc/hierarchy_checks.rst` |
| static IR drop | 1% lane, 2% top, 3% per rail | lane 0.35% VDD, 0.38% VSS; top 1.09% and 1.21%, 1.44% and 1.59% with a lane, both from gate-level workload VCDs (run I), with the chip's feed lines 20 um apart | `doc/power_and_area.rst` |
| DRC, LVS, antennas | clean | both levels clean at sign-off (run I for the top); the kit has no antenna rules | `runs/top_route.rst` |
| SLVT share | at most 35% of cells, per level and in all | lane 1.76%, top 1.25%, all 1.66% (run I) | `doc/power_and_area.rst` |
| cells and utilization | 58% lane, 53% top starting figures | lane 34,973 cells, 58.7%; top 34,425 cells, 46.1% of its rows, 38.2% of the die outside the lanes (run I) | `doc/power_and_area.rst` |
| outline | about 3:1 | 381.888 x 136.62 um (2.80:1), lane 95.472 x 89.10 um, frozen | `doc/plan.rst` |

The lane figures come from its sign-off runs at fe7fcff and on the builds
of d21b125, run again at f0b432d and at 5fefe82 with the same figures. The
top's come from run I's full sign-off run at 6e72954 (`signoff run
signoff/fdts_top.toml -j 10 --record`, 41 min), its checks across the
hierarchy (`make sta-checks`) and `make power-checks` on its final
database. `runs/runs.rst` lists every run. The top's own logic is above
the 24,000 cells that `signoff/fdts_top.limits.toml` plans.

## Open items

- The release run has not passed: `make signoff SIGNOFF_FLAGS='--release'`
  once, whole, from a fresh clone with an empty build folder, so no commit
  is tagged `v1.0`. A first run with `--release --record` stopped at each
  sign-off step, because the sign-off command refuses to record in a
  release run (`runs/release.rst`). Its steps and
  their expected times are under Build and sign-off times; it is to start
  at the beginning of a session.
- Each lane's `scan_mode` pin carries 14.9 fF, since the lane has no port
  buffer there, and the view's limit of 22.7 ps at FF is the edge of the
  sign-off driving cell straight at that pin. The top meets it only with a
  `BUFx24` in the row above the 11.76 um routing band and its net on M5
  (run I: 19.7 to 21.2 ps at FF). A port buffer inside the lane would
  leave that pin a normal load; it needs a new lane build and its
  sign-off.
- Top utilization is below the 53% starting figure, because the upright
  SRAMs and the 11.76 um band fix the north region across the full width of
  the four lanes.

## Build and sign-off times

`make signoff` runs `flow/scripts/signoff_all.sh`. The lane's sign-off runs
beside the top's build, and the gate simulations, power checks and
hand-off views beside the top's sign-off, which starts once the lane's has
ended. The hierarchy timing checks come last, on both sign-off
extractions. Thread counts are pinned per step and add up to at most 14
of the machine's 15 cores, so that a result repeats exactly for the same
inputs. Each step prints its start and end; `build/signoff_steps` holds
its log and `steps.txt` its times. Every step runs even when an earlier
one failed, and the target fails at the end if any did.

| step | beside | threads | wall time | measured on |
|---|---|---|---|---|
| lane build, synthesis to views | nothing | 6 | 1 h 47 min | the stage logs of f0b432d's lane build (103 min) and the views of 5fefe82 (4 min) |
| lane sign-off | top build | `-j 4` | 48 min | 5fefe82, beside run H's build |
| top build, synthesis to views | lane sign-off | 6, 8 for the tree and global route, 10 for detailed route and the ECO | 1 h 45 min | run G's synthesis and floorplan (14 min) and run I from global placement to views (1 h 31 min, the ECO 3.5 min of it) |
| top sign-off | gate simulations, power checks, hand-off | `-j 8` | 41 min | run I, at `-j 10` beside the three steps below |
| gate simulations | top sign-off | 2 | 8.9 min | run I |
| power checks | top sign-off | 2 | 17 min | run I |
| hand-off views | top sign-off | 1 | 4.8 min | run I |
| hierarchy timing | nothing | 2 | 21 min | run I, after the top sign-off (24 min beside it) |

From a clean checkout that makes about 4 h 35 min in all, within the five
hours that a release run may take on this machine. Run I's own build was
not one `make signoff`: its lane was reused, and its top steps were run
one by one while its flow was fixed (`runs/top_route.rst`, runs H and I).

## Using the repository

You need the tools of the `chip` machine: Yosys with read_slang, Verilator 5,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and
pytest, and the project's sign-off command `signoff`, which judges every
check of the design. Only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage through `signoff`, the lane flow through global placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, the full sign-off run of each, the own checks below and the hand-off views in `build/handoff`, steps side by side (Build and sign-off times); `SIGNOFF_FLAGS='--release'` hands both sign-off runs the release bars, under which the figures must lie within 2% of `runs/signoff.csv` (`--record`, which rewrites that file, is refused beside it); it fails at the end if any step failed |
| `make model` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the channel generator |
| `make bench` | the twelve testbench runs through `signoff` |
| `make -f flow/lane.mk lane-views` | the lane partition to GDS and its LEF and Liberty views in `build/flow_lane` |
| `make -f flow/top.mk top-views` | the top level to GDS and its views in `build/flow_top`, from the lane's views |
| `make gate-sims` | scan shift through every chain and the four-state reset simulation of both netlists (`doc/gate_sims.rst`) |
| `make sta-checks` | flat timing, clock insertion and skew across the hierarchy, the Gray bus report and the port buffers behind the south ports (`doc/hierarchy_checks.rst`) |
| `make power-checks` | utilization and SLVT share per level, and static IR drop per rail (`doc/power_and_area.rst`) |

## Layout of the repository

| folder | contents |
|---|---|
| `doc/` | the plan (the specification), the interfaces, the design review table |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` wrappers, `models/` SRAM model for simulation |
| `tb/` | the self-checking testbench and its notes |
| `model/`, `tests/` | reference model, channel generator, generated cases, model tests |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplans, gate-level simulations, hierarchy timing, area and IR drop |
| `runs/` | the run table, run records, layout pictures and report excerpts |
