# Astilbe-FDTS

Astilbe-FDTS is the read detector of a 32-track linear tape drive, built in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). Four identical lane partitions
(`fdts_lane`) each equalize, detect and decode eight tracks with a
fixed-delay tree search and decision feedback, and the top level
(`fdts_top`) deskews the 32 decoded byte streams in eight SRAMs and sends
aligned 64-bit words to the C1 decoder. The outline is frozen, and RTL
freeze is declared, so an RTL change needs a reason from a report, a review
or a failing test.

![Routed top of release 1.4: four lanes along the south edge, SRAM pairs above them, top registers by unit, clock wires on M6 and M7 (the record run's final database; runs/release14_top_route_picture.txt)](runs/release14_top_route.png)

The design in `main` is release 1.4, a base-layer respin of release 1.3
that mends four faults of 1.3: a late track that opened a frame of its
own, a stalled word that the next frame overwrote after an overflow, a
sync mark completed across a lane reset, and a FIFO pointer that restarted
ahead of its reset request. Each mend has a test that fails on 1.3
(`runs/release14.rst`, "The faults and their mends"). Release 1.4 adds a
post-route ECO to the lane's flow, which repairs slew and hold on the
extracted wires and takes single-load buffers out of a late clock gate's
feed. Its record run, `make signoff SIGNOFF_FLAGS='--record'` at 0fb6927,
ended `SIGNOFF PASS` at both levels with every own check passing, and its
release run, `make signoff SIGNOFF_FLAGS='--release'` from a fresh clone of
c2bdb7d, built the same routed databases (`eco/base`), passed both levels
and every own check again and released 1.4 (`runs/release14.rst`, "The
release run"). Every release is described in
[Releases](doc/releases.rst), and the
[Integration notes](doc/integration.rst) tell a chip integrator how to
place the block.

## Targets against release 1.4

The figures are those of the release run of 1.4 at c2bdb7d, each from the
step of that run named in the last column
(`runs/release14_release_run.txt`). Every one of them equals the record
run's at 0fb6927 (`runs/release14_run.txt`,
`runs/release14_own_checks.txt`). Release 1.3's figures against the same
targets are in `runs/release13.rst`, and beside 1.4's in
`runs/release14.rst`, "The record run".

| target | limit | release 1.4 | run |
|---|---|---|---|
| lane power (`power_mw`) | at most 12.0 mW | 11.421 mW | release run, lane sign-off |
| top power (`power_mw`) | at most 125.0 mW | 85.003 mW (the SRAMs an estimate on the abstract SRAM model) | release run, top sign-off |
| lane sample rate (`bench_lane_msps`) | at least 960 MS/s | 965 | release run, both sign-offs |
| elastic-buffer overflows (`bench_eb_overflows`) | 0 | 0 | release run, both sign-offs |
| elastic-buffer headroom (`bench_eb_min_headroom`) | no overflow | 7 of 8 entries free | release run, both sign-offs |
| deskew ring headroom (`bench_deskew_min_headroom`) | no overflow | 6 of 32 words free | release run, both sign-offs |
| lane coverage | 90% of lines and branches | 100.0% of lines, 100.0% of branches | release run, lane sign-off |
| top coverage | 90% of lines and branches | 99.2% of lines, 98.8% of branches | release run, top sign-off |
| mutants caught, lane | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | release run, lane sign-off |
| mutants caught, top | 26 of 30, 14 of 20 in control | 29 of 30, 18 of 20 | release run, top sign-off |
| lane setup and hold, `func` (SS and FF, 5% OCV) | no violation | +31.0 ps setup SS, +31.1 ps hold SS, +8.0 ps hold FF | release run, lane sign-off and `lane-limit` |
| top setup at SS, `func` | at least +7.3 ps (1.2: +7.3 ps) | +13.1 ps at sign-off, +13.1 ps at L | release run, top sign-off and `top-limit` |
| top hold | no violation | +8.0 ps at FF | release run, top sign-off |
| flat timing over both levels | no violation | `func` +13.1 ps setup SS, +7.7 ps hold FF; `shift` +238.8 and +8.1 ps | release run, `make sta-checks` |
| `clk_core` insertion and skew across the hierarchy | 600 ps, 100 ps | 379.1 to 459.8 ps, skew 80.7 ps at SS | release run, `make sta-checks` |
| trunk to the four lane `clk_core` pins, insertion and spread | 270 ps, 30 ps (the plan's share) | 210.0 to 224.2 ps, spread 14.3 ps at SS | release run, `make sta-checks` |
| lane `clk_core`, insertion and skew | 230 ps, 40 ps (the plan's share) | 206.5 ps, skew 34.6 ps at SS | release run, `make sta-checks` |
| lane clocks, insertion and skew | 350 ps, 80 ps | 124.8 ps, skew 12.1 ps at SS | release run, `make sta-checks` |
| clock-pin slew at TT | 60 ps (ASAP7) | both electrical checks pass | release run, both sign-offs |
| port skew at SS | 50 ps | the top's port checks pass | release run, top sign-off |
| data slew | 320 ps, and the lane view's L at the lane pins | both electrical checks pass; lane-pin edges at most 102.9 ps at SS and 65.2 ps at FF against 160 and 80 ps | release run, both sign-offs, `make sta-checks` |
| each level at its view limit L | no violation | `lane-limit` and `top-limit` pass | release run |
| spare cells | every point of a level's own rows within about 20 um of a cluster | lane 12 clusters, farthest row point 19.15 um; top 42 clusters, 19.78 um; none used | floorplan checks on the release run's placed databases |
| Gray bus spread and bit delay | 150 ps, 1.0 ns | 27.8 ps, 127.1 ps at SS | release run, `make sta-checks` |
| static IR drop | 1% lane, 2% top, 3% per rail | top 0.82% VDD and 0.75% VSS, 1.16% and 1.15% with a lane; lane check passes | release run, `make power-checks` and lane sign-off |
| DRC, LVS, antennas | clean | DRC and LVS pass at both levels; the kit has no antenna rules | release run, both sign-offs |
| SLVT share | at most 35% of cells, per level and in all | lane 1.96%, top 1.21%, all 1.82% | release run, `make power-checks` |
| cells and utilization | 58% lane and 53% top as starting figures | lane 34,982 synthesized cells, 59.9%; top 31,648 synthesized cells, 46.3% | release run, both sign-offs and `make power-checks` |
| outline | about 3:1 | 381.888 x 136.62 um (2.80:1), lane 95.472 x 89.10 um, frozen | the plan, section Sizes and floorplan |

The figures of earlier releases against the same targets are in Releases.
`runs/runs.rst` lists every run.

## Releases

| release | commit | design inputs | rebuild with | state |
|---|---|---|---|---|
| 1.0 | "Release 1.0: the release run of 0b305f9, its record and figures" (88b31b4) | "make signoff: a release run takes --release alone" (0b305f9) | `make signoff SIGNOFF_FLAGS='--release'` at 0b305f9 | released |
| 1.1 | "Release 1.1: the release run of 2b37f13, its record and figures" (048d3d8) | "Release 1.1 record: both levels signed off with --record; the top's view limit L at 120/85/60 ps" (2b37f13) | `make signoff SIGNOFF_FLAGS='--release'` at 2b37f13 | released, the base of 1.2 |
| 1.2 | "Release 1.2: the release run of 3ca6904, its record and figures" (db16f49) | "Release 1.2 record: both ECO configurations recorded; the top's frozen start is its 1.1 DEF" (3ca6904) | `make eco-signoff ECO_SIGNOFF_FLAGS='--release'` at 3ca6904 | released, the released design until 1.3 |
| 1.3 | "Release 1.3: the release run of 1e49389, its record and figures" (7333b61) | "Clock check: the lane's clk_core share is 230 ps and the trunk's 270 ps ..." (1e49389) | `make signoff SIGNOFF_FLAGS='--release'` at 1e49389 | released, the released design until 1.4 |
| 1.4 | "Release 1.4: the release run of c2bdb7d, its record and figures" | "Lane post-route ECO: take single-load buffers out of a late clock gate's feed" (0fb6927), with the record of c2bdb7d | `make signoff SIGNOFF_FLAGS='--release'` at c2bdb7d | released, the last released design |

To rebuild an earlier release, check out its design inputs and run the
command of its row. A commit before 1.3's fold (any commit up to 980134d)
no longer matches the locked testbench files, so its
`signoff run --only lock` fails. That failure is expected and says nothing about the release
itself. What the other checks do beside it was not tried.

## Building

You need the tools of the `chip` machine: Yosys with read_slang,
Verilator 5, OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with
NumPy and pytest, and the project's sign-off command `signoff`, which
judges every check of the design. Only its `SIGNOFF PASS` is a sign-off. A
level whose sign-off ends OPEN still exits 0, so read the verdict line and
not the exit status. The runs of releases 1.3 and 1.4 used OpenROAD 26Q2, Yosys
0.69, Verilator 5.046 and `signoff` 1.6d (`runs/release13.rst`, `runs/release14.rst`).

The sign-off command builds its testbench without Verilator's `--assert`,
so it never evaluates the clock-gate checkers or the RTL's other
assertions, in the bench runs and in the mutant runs alike. `make
bench-assert` evaluates them in every testbench run instead. The lane bench
(`LOCK_LOST`, and lane resets that cut a sync mark) counts for coverage and
mutants but not at a release. The FIFO reset bench places
`fdts_async_fifo` alone with a synchronizer model that can make a reset
request or a Gray bus resolve late, which the sign-off command's bench
cannot do, so it runs only through make. The frames bench runs the
testbench's frame timing runs with assertions on, among them two runs that
the sign-off command's full list of twelve leaves out.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage through `signoff`, the lane bench, the frames bench, the FIFO reset bench, the testbench with assertions and its self-test, the lane flow through global placement with its floorplan check, `signoff --early` on both levels, and the top placed on the placed lane's views with its floorplan check (spare clusters and port buffers of both levels) |
| `make signoff` | both levels from a clean checkout to GDS and views, the full sign-off run of each, the own checks below and the hand-off views in `build/handoff`, with steps side by side (Releases, section Build and sign-off times); `SIGNOFF_FLAGS='--release'` hands both sign-off runs the release bars, under which the figures must lie within 2% of `runs/signoff.csv`, and `--record`, which rewrites that file, is refused beside it; the target fails at the end if any step failed |
| `make model` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the channel generator (`make_cases.py`, `make_limits.py`, `make_frames.py`) |
| `make bench` | the twelve testbench runs through `signoff` |
| `make -f flow/lane.mk lane-views` | the lane partition to GDS and its LEF and Liberty views in `build/flow_lane` |
| `make -f flow/top.mk top-views` | the top level to GDS and its views in `build/flow_top`, from the lane's views |
| `make gate-sims` | scan shift through every chain and the four-state reset simulation of both netlists (`doc/gate_sims.rst`) |
| `make sta-checks` | flat timing, clock insertion and skew across the hierarchy, the Gray bus report, the port buffers behind the south ports (`doc/hierarchy_checks.rst`) and the edges at the lanes' input pins against the lane view's L (`make lane-pin-slew`); every check runs even when one before it fails, the status and report of each are written to `STA_CHECKS_OUT/summary.txt`, and the target fails at the end if any check failed |
| `make -f flow/lane.mk lane-limit`, `make -f flow/top.mk top-limit` | each routed level timed with an edge of L at every non-clock input, SS and FF, both modes; `LIMIT_SCALE=2` shows the check failing |
| `make power-checks` | utilization and SLVT share per level, and static IR drop per rail (`doc/power_and_area.rst`) |
| `make lane-bench` | the lane bench (`tb/fdts_lane_tb.sv`), built with assertions on: `LOCK_LOST` with a clearing write in the cycle of a loss (`lock_lost`) and 30 lane resets that cut the end of a sync mark (`cut_sync`) |
| `make frames-bench` | the testbench's frame timing runs, built with assertions on: a late track that must join the open frame as absent (`late_track`), and a C1 stall while tracks leave frame A by overflow, by a lane reset (`stall_lane_reset`) and by a `TRACK_ENABLE` write (`stall_disable`), in which the stalled word must come as written or as zeros |
| `make fifo-bench` | the FIFO reset bench (`tb/fdts_async_fifo_tb.sv`, `flow/fifo_bench.mk`): both FIFO shapes reset on either side from a nonzero pointer, with the reset request or the Gray bus one edge late, 112 cases, built with assertions on |
| `make bench-assert`, `make bench-assert-self-test` | the twelve testbench runs built with `--assert`, so that every clock-gate checker and RTL assertion is judged, and a copy with a broken gate enable that must fail |
| `make -f flow/top.mk top-macro-clocks`, `make -f flow/top.mk top-macro-clocks-self-test` | every macro clock pin of the routed top traced to its port, which passes free-running or, for an SRAM `wclk` or `rclk`, behind exactly one clock gate whose `ENA` and the port's enable pin (`wen_in`, `ren_in`) reach the same driver through non-inverting buffers (a lane's clock pins take no gate), and the self-test, in which the good run must pass and the bad inputs `other_net`, `swapped` and `inverter` (`MACRO_CLOCKS_BAD`) must each fail |
| `make eco-base-digest`, `make eco-base-check`, `make eco-base-self-test` | a digest of each routed level (every instance's master, place and orientation and every wire) for the next metal-only ECO, the check of a rebuilt level against it, and the check failing on bad copies |
| `make eco-spares-self-test` | the spare-cell check of a metal-only ECO (`scripts/check_eco_spares.py`) failing on bad copies; `eco/apply_changes.tcl` applies a change list to a routed level |

CI runs `.ci/run`, which installs pytest and calls `make ci`. In a clean
clone with an empty `HOME` on a quiet `chip` machine it took 18 min 37 s at
cb049eb, after the release run, and 33 min 36 s at 137a946 on an earlier
machine of the same kind. At dd1a913, with the new benches, it passed in
28 min 55 s at a lower priority beside a lane build. Beside the lane build
of 1.4's release run it passed in 24 min 8 s at c2bdb7d and in 25 min 26 s
at eb352ef, with the frames bench.

## Repository layout

| folder | contents |
|---|---|
| `doc/` | the plan (the specification), the interfaces, the design review, the integration notes and the releases |
| `rtl/` | SystemVerilog: `lane/`, `top/`, `common/` wrappers, `models/` SRAM model for simulation |
| `tb/` | the self-checking testbench and its notes |
| `model/`, `tests/` | reference model, channel generator, generated cases, model tests |
| `constraints/` | SDC for both levels and both modes |
| `flow/` | OpenROAD-flow-scripts settings and hooks for each level |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `scripts/` | the project's own checks: floorplans, gate-level simulations, hierarchy timing, area and IR drop |
| `eco/` | metal-only ECO tools: the change-list script and the digest and spare-check make files |
| `runs/` | the run table, run records, layout pictures and report excerpts |

## Open items

- The lane's post-route ECO takes out only a buffer that drives a late
  clock gate alone. Had the tree builder put a late gate behind a shared
  buffer, the script would report it and leave it; the lane's `clk_core`
  skew then rests on the tree builder alone.
- The post-route ECO's slew repair runs on wire-load estimates (EST-0027),
  not on the extracted wires, so it misses pins that only the routed wires
  take over the limit.
- The hazard of a word group read while its track leaves frame A is tested
  at one byte for each way of leaving (overflow, `dsk_lost`, `TRACK_ENABLE`),
  never with a leaving track beside tracks that overflow in the same frame,
  and the `ABSENT` bit of a track disabled in frame A alone is not checked.
  With random initial values the top-level bench fails the Gray-step
  assertion of `fdts_async_fifo` at 3 ns in lane 2, because a power-up
  `in_reset` sets the assertion's enable before the core reset arrives; the
  assertion is unchanged (top-level testbench notes, Known weaknesses).
- The SRAM power is an estimate on the abstract SRAM model. The sign-off
  command counts each SRAM at its Liberty power plus the 4 mW of the
  configuration, where the requirements give 4 mW per SRAM for the IR
  budget. This accounting was not changed.
- Two mutants of the top survive the sign-off's mutant run with the
  present bench (`signoff run signoff/fdts_top.toml --only
  lock,design,bench,mutants,coverage` at 26959c4, 30 of 30 and 18 of 20): a
  read-chain slice bit stuck at 1 in `sram_read_enable`, which adds an extra
  read of the other SRAM of a pair (mutant 99), and the `frame_open` term of
  `slots_changed` (mutant 102) (top-level testbench notes, Known
  weaknesses). The inverted enable of lane 0's masked-count gate (mutant 7),
  which survived 1.4's release run, is caught there by the ring-high runs of
  `lost`. In the lane's mutant run of 1.4's release, `drop_count[15]` stuck
  at 0 survives, and in the control set the `valid7 && event_valid7` term of
  `dsk_sync` stuck at 1, which only a bench of the lane alone could see.
- The `pipe_valid[6]` term of the lane's loss register survives a mutant
  made by hand. An empty slot carries track 0 and the last word's frame and
  lost bits, and track 0 left lock on that word eight cycles before, so no
  bench can see the term.
- Removing the assignment of `lane_absent_slot` in the frame control changes
  no output of `fdts_top`, so no bench can see it: it lets only a track
  dropped from frame A for lateness count its bytes there, and an absent
  track's words are never read or counted (top-level testbench notes, Known
  weaknesses).
- `duplicates` lists three pairs that stay as written, since the released
  databases were made with them: the centre of a gate copy's registers in
  `flow/top/cts_pre.tcl` beside `columns::centre` in `flow/top/columns.tcl`
  (the same sum in database units rather than microns), the swap loop of
  `flow/top/eco_limit.tcl` beside that of `flow/top/eco.tcl`, and its
  reading of the SDC at L beside `flow/scripts/level_at_limit.tcl`.
- On the top the incremental global router can stop the second timing
  repair of the global-route stage (GRT-0228/0229, edge usage underflow, on
  the first build). The stage then keeps the repair's moves, legalizes and
  routes every net afresh and repairs a second time; it fails the stage
  if that round stops too. The first two record runs of 1.4 met it, the
  third did not.
- Top utilization is below the 53% starting figure, because the upright
  SRAMs and the 11.76 um band fix the north region across the full width of
  the four lanes.
- The port-buffer positions given in the integration notes for the south
  strip were measured on run G and not again.
