# Astilbe-FDTS

Astilbe-FDTS is the read detector of a 32-track linear tape drive, built in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). Four identical lane partitions
(`fdts_lane`) each equalize, detect and decode eight tracks with a
fixed-delay tree search and decision feedback, and the top level
(`fdts_top`) deskews the 32 decoded byte streams in eight SRAMs and sends
aligned 64-bit words to the C1 decoder.

![Routed top level: four lanes along the south edge, SRAM pairs above them, top registers by unit, clock wires on M6 and M7](runs/top_route.png)

Release 1.0 is built and signed off (Release 1.0, below). The release run,
`make signoff SIGNOFF_FLAGS='--release'` from a fresh clone of 0b305f9
with an empty build folder, rebuilt both levels from RTL and ended
`SIGNOFF PASS` at each level with the release bars and empty pending lists,
and every own check passed, flat timing over both levels included
(`runs/release.rst`). It repeated run I's top (`runs/top_route.rst`) and
the lane of f0b432d (`runs/lane_route.rst`) figure for figure. Run I gives
every lane input pin the transition limit that the lane view carries, and
each lane's `scan_mode` pin a `BUFx24` of its own. It repairs nets with 32
loads or more and nets at lane pins to a 25% slew margin after global
route, as the nets across the SRAM columns already were. Its post-route
ECO recovers setup by threshold-voltage swaps alone, so it keeps every
wire and routes nothing again.

RTL freeze is declared. The outline is fixed at 381.888 x 136.62 um
(`doc/plan.rst`, section Sizes and floorplan), and an RTL change now needs
a reason from a report, a review or a failing test.

## Targets and results

| target | limit | measured | run |
|---|---|---|---|
| lane sample rate (`bench_lane_msps`) | at least 960 MS/s | 965.0 | release run; `runs/bench.rst` |
| elastic-buffer overflows (`bench_eb_overflows`) | 0 | 0 | release run; `runs/bench.rst` |
| elastic-buffer headroom | no overflow | 7 of 8 entries free, every lane | release run; `runs/bench.rst` |
| deskew ring headroom | no overflow | 6 of 32 words free | release run; `runs/bench.rst` |
| lane coverage | 90% of lines and branches | 100% and 100%, one unreachable clamp excluded | release run; `tb/README.rst` |
| top coverage | 90% of lines and branches | 98.7% and 98.1% | release run; `tb/README.rst` |
| mutants caught, lane | 26 of 30, 14 of 20 in control | 30 of 30, 18 of 20 | release run; `runs/lane_route.rst` |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release run; `tb/README.rst` |
| lane setup and hold, func (sign-off, SS and FF, 5% OCV) | no violation | +37.4 ps setup SS, +26.6 ps hold SS, +7.9 ps hold FF | release run; `runs/lane_route.rst` |
| lane setup and hold, shift | no violation | +373.1 ps setup SS, +7.9 ps hold FF | release run; `runs/lane_route.rst` |
| top setup and hold, func (sign-off) | no violation | +14.8 ps setup SS, +36.2 ps hold SS, +7.3 ps hold FF | release run; `runs/top_route.rst` |
| top setup and hold, shift (sign-off) | no violation | +213.3 ps setup SS, +7.3 ps hold FF | release run; `runs/top_route.rst` |
| flat timing over both levels | no violation | func +14.8 ps setup SS, +7.3 ps hold FF; shift +173.1 ps setup SS, +7.3 ps hold FF; no failing endpoint (run G missed func setup by 10.7 ps) | release run; `doc/hierarchy_checks.rst` |
| `clk_core` insertion and skew across the hierarchy | 600 ps, 100 ps | 378.5 to 437.4 ps, 58.9 ps (SS) | release run; `doc/hierarchy_checks.rst` |
| lane `clk_core` insertion and skew | 200 ps, 40 ps | 170.5 to 189.4 ps, 18.8 ps (SS) | release run; `doc/hierarchy_checks.rst` |
| lane clocks | 350 ps, 80 ps | 82.2 to 90.5 ps, 8.4 ps (SS), every lane | release run; `doc/hierarchy_checks.rst` |
| top clock-pin slew at TT | 60 ps (ASAP7) | sign-off clocks check passes, 16 of 16 items | release run; `runs/top_route.rst` |
| data slew | 320 ps; at the lane pins the lane view's limit, 59.3 ps at SS and 22.7 ps at FF | sign-off electrical passes, 13 of 13 items, port buffers and lane pins included; slowest lane-pin edge 39.0 ps at SS, 21.25 ps at FF; lane met | release run; `runs/top_route.rst` |
| Gray bus spread and bit delay | 150 ps, 1.0 ns | 19.7 ps, 119.0 ps (SS), all 16 buses flat | release run; `doc/hierarchy_checks.rst` |
| static IR drop | 1% lane, 2% top, 3% per rail | lane 0.35% VDD, 0.38% VSS; top 1.09% and 1.21%, 1.44% and 1.59% with a lane, both from gate-level workload VCDs, with the chip's feed lines 20 um apart | release run; `doc/power_and_area.rst` |
| DRC, LVS, antennas | clean | both levels clean at sign-off; the kit has no antenna rules | release run; `runs/top_route.rst` |
| SLVT share | at most 35% of cells, per level and in all | lane 1.76%, top 1.25%, all 1.66% | release run; `doc/power_and_area.rst` |
| cells and utilization | 58% lane, 53% top starting figures | lane 34,973 cells, 58.7%; top 34,425 cells, 46.1% of its rows, 38.2% of the die outside the lanes | release run; `doc/power_and_area.rst` |
| outline | about 3:1 | 381.888 x 136.62 um (2.80:1), lane 95.472 x 89.10 um, frozen | `doc/plan.rst` |

Every figure but the outline comes from the release run at 0b305f9
(`runs/release.rst`): the full sign-off run of each level with
`--release`, its checks across the hierarchy (`make sta-checks`) and
`make power-checks` on its final databases. Each is the same as that of
run I's top at 6e72954 and of the lane of f0b432d, judged again at
5fefe82; the documents in the last column hold those runs' detail.
`runs/runs.rst` lists every run. The top's own logic is above the 24,000
cells that `signoff/fdts_top.limits.toml` plans.

## Release 1.0

Release 1.0 is the commit on main titled "Release 1.0: the release run of
0b305f9, its record and figures", tagged `v1.0`. Its design inputs (RTL,
constraints, flow, sign-off configurations, scripts and tests) are those
of 0b305f9, which the release run built: the commits between the two
change records and documents only (`runs/release.rst`, "The release
commit").

The release run was `make signoff SIGNOFF_FLAGS='--release'`, once,
whole, from a fresh clone of 0b305f9 with an empty build folder, on
2026-12-21 (2 h 43 min). Both levels ended `SIGNOFF PASS` with the release
bars, the lock check and empty pending lists, and every step passed
(`runs/release.rst`). A first run at da42f5a had failed at its sign-off
steps, because it asked for `--release --record`, which the sign-off
command refuses; it is recorded there too.

What is released:
- the RTL of both levels (`rtl/`), their constraints for `func` and
  `shift` (`constraints/`), and the flow that builds them (`flow/`);
- the hand-off views that `make signoff` writes into `build/handoff`, one
  folder per level, 22 files in all: GDS, LEF, Liberty at SS, TT and FF
  with a transition limit on every input pin, SPEF per corner, the gate
  netlist, SDC per mode, and `MANIFEST.json` with each file's size,
  checksum, build folder and commit;
- the integration notes (`doc/integration.rst`): pins, clocks, port
  rules, resets, power feed and test modes, with the release run's
  figures.

The views are not kept in the repository. To rebuild them, take the tools
under Using the repository and run `make signoff SIGNOFF_FLAGS='--release'`
in a clean checkout of the release commit (about 2 h 45 min on this machine).
With the thread counts that the script pins, the release run repeated run
I's figures exactly, so a rebuild is expected to give the same views.

Still open at release 1.0: the lanes' `scan_mode` pins and the top's
utilization (Open items).

## Open items

- Each lane's `scan_mode` pin carries 14.9 fF, since the lane has no port
  buffer there, and the view's limit of 22.7 ps at FF is the edge of the
  sign-off driving cell straight at that pin. The top meets it only with a
  `BUFx24` in the row above the 11.76 um routing band and its net on M5
  (release run: at most 21.25 ps at FF, by the sign-off electrical check).
  A port buffer inside the lane would leave that pin a normal load; it
  needs a new lane build and its sign-off.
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
one failed, and the target fails at the end if any did. A release run
takes `SIGNOFF_FLAGS='--release'` alone: the sign-off command refuses
`--record` beside it, and the script stops on that pair before it builds.

The times below are those of the release run at 0b305f9, from its
`steps.txt` (`runs/release_steps.txt`), on the `chip` machine with
nothing else running. The last column gives what had been expected from
earlier runs, most of them measured beside other jobs.

| step | beside | threads | release run | expected |
|---|---|---|---|---|
| lane build, synthesis to views | nothing | 6 | 61 min | 1 h 47 min |
| lane sign-off | top build | `-j 4` | 36 min | 48 min |
| top build, synthesis to views | lane sign-off | 6, 8 for the tree and global route, 10 for detailed route and the ECO | 59 min | 1 h 45 min |
| top sign-off | gate simulations, power checks, hand-off | `-j 8` | 27 min | 41 min |
| gate simulations | top sign-off | 2 | 4.1 min | 8.9 min |
| power checks | top sign-off | 2 | 20 min | 17 min |
| hand-off views | top sign-off | 1 | 2.3 min | 4.8 min |
| hierarchy timing | nothing | 2 | 15 min | 21 min |
| whole run | | at most 14 | 2 h 43 min | 4 h 35 min |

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
