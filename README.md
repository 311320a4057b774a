# Astilbe-FDTS

Astilbe-FDTS is the read detector of a 32-track linear tape drive, built in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). Four identical lane partitions
(`fdts_lane`) each equalize, detect and decode eight tracks with a
fixed-delay tree search and decision feedback, and the top level
(`fdts_top`) deskews the 32 decoded byte streams in eight SRAMs and sends
aligned 64-bit words to the C1 decoder.

![Routed top level: four lanes along the south edge, SRAM pairs above them, top registers by unit, clock wires on M6 and M7](runs/top_route.png)

The full sign-off run of each level ends `SIGNOFF PASS` with an empty
pending list, `fdts_lane` at f0b432d
(`runs/lane_route.rst`) and `fdts_top` on run G at 16b14e2
(`runs/top_route.rst`). Run G builds the C1 output stage that holds
`c1_valid` and `c1_data` until a beat moves, a top buffer at every south
port but the lane clocks, clock leaves and data nets repaired where they
cross an SRAM column, the trunk rule at double spacing only, and one
post-route ECO for a net that passed on global-route wires. One of the
project's own checks still fails: flat timing over both levels misses
setup at SS by 10.7 ps on two scan inputs into lane 3 (Open items), so the
design is not yet ready for release, and the release run from a clean
checkout has not been made.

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
| top setup and hold, func (sign-off, run G) | no violation | +11.6 ps setup SS, +29.8 ps hold SS, +8.1 ps hold FF | `runs/top_route.rst` |
| top setup and hold, shift (sign-off, run G) | no violation | +213.3 ps setup SS, +8.1 ps hold FF | `runs/top_route.rst` |
| flat timing over both levels (run G) | no violation | **missed**: func -10.7 ps setup SS on 2 scan-input endpoints in `u_lane3` (TNS -18.7 ps); hold +7.9 ps FF; shift +173.1 ps setup SS | `runs/top_route.rst` |
| `clk_core` insertion and skew across the hierarchy | 600 ps, 100 ps | 378.9 to 453.3 ps, 74.5 ps (SS, run G) | `runs/top_route.rst` |
| lane `clk_core` insertion and skew | 200 ps, 40 ps | 170.5 to 189.4 ps, 18.8 ps (SS) | `doc/hierarchy_checks.rst` |
| lane clocks | 350 ps, 80 ps | 82.2 to 90.5 ps, 8.4 ps (SS), every lane | `doc/hierarchy_checks.rst` |
| top clock-pin slew at TT | 60 ps (ASAP7) | sign-off clocks check passes, 16 of 16 items (run G) | `runs/top_route.rst` |
| data slew at SS | 320 ps | sign-off electrical passes, 13 of 13 items, port buffers included (run G); lane met | `runs/top_route.rst` |
| Gray bus spread and bit delay | 150 ps, 1.0 ns | 19.7 ps, 119.0 ps (SS, run G), all 16 buses flat | `doc/hierarchy_checks.rst` |
| static IR drop | 1% lane, 2% top, 3% per rail | lane 0.35% VDD, 0.38% VSS; top 0.98% and 0.96%, 1.33% and 1.34% with a lane, both from gate-level workload VCDs (run G, first ECO result), with the chip's feed lines 20 um apart | `doc/power_and_area.rst` |
| DRC, LVS, antennas | clean | both levels clean at sign-off (run G for the top); the kit has no antenna rules | `runs/top_route.rst` |
| SLVT share | at most 35% of cells, per level and in all | lane 1.76%, top 1.28%, all 1.67% (run G, first ECO result) | `doc/power_and_area.rst` |
| cells and utilization | 58% lane, 53% top starting figures | lane 34,973 cells, 58.7%; top 33,403 cells, 45.4% of its rows, 37.8% of the die outside the lanes (run G, first ECO result) | `doc/power_and_area.rst` |
| outline | about 3:1 | 381.888 x 136.62 um (2.80:1), lane 95.472 x 89.10 um, frozen | `doc/plan.rst` |

The lane figures come from its sign-off runs at fe7fcff and on the builds
of d21b125, run again at f0b432d with the same figures. The top's come
from run G's full sign-off run at 16b14e2, and its IR, cell and SLVT
figures from `make power-checks` on the first ECO result, which has the
same cells. `runs/runs.rst` lists every run. The top's own logic is above
the 24,000 cells that `signoff/fdts_top.limits.toml` plans.

## Open items

- Flat timing (`make flat-timing`, run G at 8fb378d) fails func setup at
  SS by 10.7 ps from `scan_in[16]` and by 8.0 ps from `scan_in[18]` to the
  first scan flops of `u_lane3`. The top's scan inputs reach lanes 2 and 3
  over wires up to 377 um long with 0.4 to 1.3 ns of slew at the lane pins,
  which neither the lane views nor the SDC limit, so neither sign-off
  (which times the lanes as views) nor the flow's repair sees it. The fix
  is a slew limit on the lanes' scan pins in the flow's constraints and
  one more routed run; it was found after run G's sign-off.
- The release run (`make signoff` once, whole, from a clean checkout) has
  not been made, so no commit is tagged `v1.0`. It rebuilds both levels
  from RTL, which takes longer than the time left after run G.
- The post-route ECO routes the whole design again (50 minutes on 10
  threads), because the router does not keep the untouched wires of a
  routed top.
- Top utilization is below the 53% starting figure, because the upright
  SRAMs and the 11.76 um band fix the north region across the full width of
  the four lanes.

## Using the repository

You need the tools of the `chip` machine: Yosys with read_slang, Verilator 5,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and
pytest, and the project's sign-off command `signoff`, which judges every
check of the design. Only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage through `signoff`, the lane flow through global placement with its floorplan check, and `signoff --early` on both levels |
| `make signoff` | both levels from a clean checkout to GDS and views, the full sign-off run of each, the own checks below and the hand-off views in `build/handoff`; it takes hours and fails at the end if any step failed |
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
