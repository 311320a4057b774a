# Astilbe-FDTS

Astilbe-FDTS is the read detector of a 32-track linear tape drive, built in
ASAP7 for 1.0 GHz at SS (0.63 V, 100 C). Four identical lane partitions
(`fdts_lane`) each equalize, detect and decode eight tracks with a
fixed-delay tree search and decision feedback, and the top level
(`fdts_top`) deskews the 32 decoded byte streams in eight SRAMs and sends
aligned 64-bit words to the C1 decoder.

![Routed top level: four lanes along the south edge, SRAM pairs above them, top registers by unit, clock wires on M6 and M7](runs/top_route.png)

Release 1.2 is the released design (Releases, below). Its function now
lives in the base: `LOCK_LOST` is in `rtl/`, and `tb/` holds release 1.2's
testbench, which equals the locked copy. The head of `main` builds release
1.3, a base-layer respin that clock-gates both levels to take power out
(Release 1.3, below). It is not released. The gated lane draws 11.41 mW
against 12.634 mW for the same function ungated (goal 12.0 mW) and ended
`SIGNOFF PASS` in one whole run. The gated top draws 127.67 mW against
139.17 mW (goal 125.0 mW) and misses setup by 102.1 ps, so `make signoff`
on this commit is expected to fail at the top.
Releases 1.0 to 1.2 are rebuilt from their own commits.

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
| lane setup and hold, func (sign-off, SS and FF, 5% OCV) | no violation | +36.6 ps setup SS, +28.4 ps hold SS, +8.2 ps hold FF | 1.2 record and release runs; `runs/release12.rst` |
| lane setup and hold, shift | no violation | +363.3 ps setup SS, +8.2 ps hold FF | 1.2 record and release runs; `runs/release12.rst` |
| top setup and hold, func (sign-off) | no violation | +7.3 ps setup SS, +28.0 ps hold SS, +8.1 ps hold FF | 1.2 record and release runs; `runs/release12.rst` |
| top setup and hold, shift (sign-off) | no violation | +208.7 ps setup SS, +8.1 ps hold FF | 1.2 record and release runs; `runs/release12.rst` |
| flat timing over both levels | no violation | func +7.3 ps setup SS, +8.1 ps hold FF; shift +174.4 ps setup SS, +8.1 ps hold FF; no failing endpoint | 1.2 record and release runs; `runs/release12.rst` |
| `clk_core` insertion and skew across the hierarchy | 600 ps, 100 ps | 373.3 to 422.7 ps, 49.4 ps (SS) | 1.2 record and release runs; `runs/release12.rst` |
| lane `clk_core` insertion and skew | 200 ps, 40 ps | 171.5 to 192.5 ps, 21.0 ps (SS) | 1.2 record and release runs; `runs/release12.rst` |
| lane clocks | 350 ps, 80 ps | 82.2 to 89.2 ps, 7.0 ps (SS), every lane | 1.2 record and release runs; `runs/release12.rst` |
| top clock-pin slew at TT | 60 ps (ASAP7) | sign-off clocks check passes, 16 of 16 items | 1.2 record and release runs; `runs/release12.rst` |
| data slew | 320 ps; at the lane pins the lane view's L, 160 ps at SS and 80 ps at FF | sign-off electrical passes at both levels, 13 of 13 items; slowest lane-pin edge 88.8 ps at SS, 49.7 ps at FF (`make lane-pin-slew`) | 1.2 record and release runs; `runs/release12.rst` |
| view input limits L | at most 320 ps, no lower than 1.0's (lane 59.3 / 36.7 / 22.7 ps, top 104.0 / 66.8 / 42.6 ps) | lane 160 / 110 / 80 ps, top 120 / 85 / 60 ps at SS / TT / FF; lane at L +40.2 ps setup SS, +8.2 ps hold FF; top at L +6.9 ps setup SS, +8.1 ps hold FF | 1.2 record and release runs; `runs/release12.rst` |
| spare cells | every point of a level's own rows within about 20 um of a cluster | lane 12 clusters, farthest point 19.2 um; top 42 clusters, 19.8 um; release 1.2 used 15 of the lane's 144, 129 left, none of the top's | 1.1 record build; 1.2 record and release runs; `runs/release12.rst` |
| Gray bus spread and bit delay | 150 ps, 1.0 ns | 18.1 ps, 120.1 ps (SS), all 16 buses flat | 1.2 record and release runs; `runs/release12.rst` |
| static IR drop | 1% lane, 2% top, 3% per rail | lane worst 0.45% VDD, 0.39% VSS; top 1.00% and 1.08%, 1.45% and 1.47% with a lane, from gate-level workload VCDs, with the chip's feed lines 20 um apart | 1.2 record and release runs; `runs/release12.rst` |
| DRC, LVS, antennas | clean | both levels clean at sign-off, the top's LVS on its GDS streamed around the patched lane; the kit has no antenna rules | 1.2 record and release runs; `runs/release12.rst` |
| SLVT share | at most 35% of cells, per level and in all | lane 1.75%, top 1.22%, all 1.64% | 1.2 record and release runs; `runs/release12.rst` |
| cells and utilization | 58% lane, 53% top starting figures | lane 35,128 cells, 59.0% (58.8% without its 144 spare cells); top 34,924 cells, 46.7% of its rows (46.1% without its 504 spare cells), 38.5% of the die outside the lanes | 1.2 record and release runs; `runs/release12.rst` |
| metal-only ECO of release 1.2 | no cell added, removed, moved or resized, fill and decap included; no lane pin changed | 0, 0, 0 and 0 at both levels; 47 lane pins rewired, 115 lane nets rerouted, 0 at the top | 1.2 record and release runs; `runs/release12.rst` |
| outline | about 3:1 | 381.888 x 136.62 um (2.80:1), lane 95.472 x 89.10 um, frozen | `doc/plan.rst` |

The figures of the function rows (sample rate to mutants) are release
1.0's and were measured again, unchanged, by the sign-off runs of releases
1.1 and 1.2; at the release of 1.2 the lane's control mutants read 18 of
20, and 19 of 20 with the lane bench of `LOCK_LOST` outside a release.
Every other figure but the outline comes from the record run of release 1.2
(`runs/release12.rst`): the ECO sign-off run of each level with
`--record`, its checks across the hierarchy (`make eco-sta-checks`), `make
eco-power-checks` and the level analyses at L on its final databases. The
release run of 1.2 repeated each of them exactly. `runs/runs.rst` lists every run. The top's own
logic is above the 24,000 cells that `signoff/fdts_top.limits.toml` plans.

## Releases

| release | commit | released by | state |
|---|---|---|---|
| 1.0 | "Release 1.0: the release run of 0b305f9, its record and figures" (88b31b4); design inputs of "make signoff: a release run takes --release alone" (0b305f9) | `make signoff SIGNOFF_FLAGS='--release'` from a fresh clone of 0b305f9, 2026-12-21, 2 h 43 min, both levels `SIGNOFF PASS` (`runs/release.rst`) | released |
| 1.1 | "Release 1.1: the release run of 2b37f13, its record and figures" (048d3d8); design inputs of "Release 1.1 record: both levels signed off with --record; the top's view limit L at 120/85/60 ps" (2b37f13) | `make signoff SIGNOFF_FLAGS='--release'` from a fresh clone of 2b37f13, 2026-12-21 and 22, 1 h 47 min, both levels `SIGNOFF PASS`, every step passed (`runs/release11.rst`) | released; the base of 1.2 |
| 1.2 | "Release 1.2: the release run of 3ca6904, its record and figures" (db16f49); design inputs of "Release 1.2 record: both ECO configurations recorded; the top's frozen start is its 1.1 DEF" (3ca6904) | `make eco-signoff ECO_SIGNOFF_FLAGS='--release'` from a fresh clone of 3ca6904, 2026-12-22, 2 h 0 min, both ECO configurations `SIGNOFF PASS`, every step passed (`runs/release12.rst`) | released |
| 1.3 | head of `main` | not released: the lane signed off (`runs/release13.rst`); the top misses setup by 102.1 ps and its power goal by 2.67 mW | in progress |

## Release 1.0

Release 1.0 is the commit on main titled "Release 1.0: the release run of
0b305f9, its record and figures" (88b31b4). No tag marks it in this
repository, so it is named by title and hash. Its design inputs (RTL,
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

Still open at release 1.0, and taken up by release 1.1: the lanes'
`scan_mode` pins and the view limits.

## Release 1.1

Release 1.1 changes only what is placed and what the views promise at
their pins. The RTL, outline, SDC and every target are those of release
1.0, and 1.0 stays buildable from its own commit.

- Port buffers at their pins. In 1.0 the flow's `buffer_ports` did give
  every port a buffer, but global placement pulled some of them towards
  their loads: the lane's `scan_mode` buffer stood 113 um from its pin,
  which so carried 14.9 fF of wire and set every lane pin's limit. After
  global placement `flow/scripts/pin_buffers.tcl` now moves each port
  buffer to the free sites of the row nearest its pin, at both levels.
- Fixed view limits. Each level's views carry a limit L per corner on
  every non-clock input (`doc/plan.rst`, section Input transition limits):
  lane 160 / 110 / 80 ps and top 120 / 85 / 60 ps at SS / TT / FF.
  `make -f flow/lane.mk lane-limit` and `make -f flow/top.mk top-limit`
  time each routed level with an edge of L at every such input, in both
  modes at SS and FF, and fail on any violation. The top's lane-pin nets
  are repaired to 75% of the lane's L, and `make lane-pin-slew` checks the
  routed edges against it.
- No pin-specific measures at the top. The hand-placed `BUFx24` drivers of
  the lanes' `scan_mode` pins, their M5 routing and don't-touch are gone.
- Spare cells. Clusters of eleven RVT cells (inverter, buffer, NAND2, NOR2,
  AND2, OR2, XOR2, AOI21, OAI21, AO22 and a non-scan `DFFHQNx1`) with a tie
  cell on every input are placed after scan stitch, `FIRM` and
  don't-touch, so that every point of a level's own rows lies within 20 um
  of a cluster: 12 in the lane, 42 at the top. The floorplan checks count
  them and measure the reach, in CI too. How a metal-only ECO uses them
  and how it is signed off is in `doc/integration.rst`, section Spare cells
  and metal-only ECOs.

The record run, `make signoff SIGNOFF_FLAGS='--record'` on the project's
own build, ended `SIGNOFF PASS` at both levels and renewed
`runs/signoff.csv`. Two of its own steps failed and were fixed before the
release commit, on the same build: the top's view check compared the
corners of the lane clocks' bare wires, and the top at L = 160 ps missed
setup at `c1_ready` by 1.1 ps, which set the top's L at 120 ps
(`runs/release11.rst`).

Release 1.1 is the commit on main titled "Release 1.1: the release run of
2b37f13, its record and figures" (048d3d8). No tag marks it. Its design inputs are those of 2b37f13:
the commits between the two change the README, documents and records only.
The release run, `make signoff SIGNOFF_FLAGS='--release'` once, whole, from
a fresh clone of 2b37f13 with an empty build folder, ran from 23:03 UTC on
2026-12-21 to 00:51 UTC on 2026-12-22 (1 h 47 min). Both levels ended
`SIGNOFF PASS` with the release bars, the lock check, the record check (20
of 20 figures each) and empty pending lists, and every step passed
(`runs/release11_run.txt`, `runs/release11_release_signoff.txt`). Each
figure of its sign-off, hierarchy and power steps equals the record run's.
What is released is what 1.0 listed, rebuilt from this commit: the RTL,
constraints and flow, the 22 hand-off views in `build/handoff`, and the
integration notes, whose sections on view limits and spare cells describe
1.1.

## Release 1.2

Release 1.2 adds `LANE_STATUS` bit 1, `LOCK_LOST` (W1C, reset 0), which
records that a locked track left lock before its end-of-data mark, on a
word with the lost bit or with the frame bit low (`doc/plan.rst`, section
Lock status; `doc/interface.rst`, section Lock-loss flag). It is made as a
metal-only ECO on release 1.1's base layers, the way a change arrives after
the base masks:

- `rtl/`, `flow/` and the scripts that build the databases are release
  1.1's, so `make signoff` still builds and signs off 1.1 from this
  checkout. The RTL and test change is `eco/patches/rtl.patch` and
  `eco/patches/bench.patch`, which make applies to a copy in
  `build/eco/src` (`make eco-src`).
- The base is checked against a digest of each level's routed 1.1
  database in `eco/base` (`make eco-base-check`): every instance's master,
  place and orientation and every wire.
- The change list `eco/lane_changes.csv` rewires 15 of the lane's 144 spare
  cells (47 pins) into the two registers of the patched RTL, the flag's
  clear and reset, and read data bit 1. `eco/apply_changes.tcl` applies it
  to a copy of the routed 1.1 lane, destroys the wires of the 34 nets whose
  pins changed and routes them again. No cell is added, removed, moved or
  resized, fill and decap included, and no lane pin changes.
- The lane is signed off with `eco/fdts_lane_eco.toml`: release 1.1's
  checks and limits, a `[frozen]` table on the rebuilt 1.1 lane keeping
  `base_layers`, `placement`, `pins` and `outline` with no exception, goals
  of 0 cells added, removed, moved and resized, and `equiv` and `rtl`
  against the patched copy. The top keeps its 1.1 database; its GDS is
  streamed again around the patched lane's GDS, and `eco/fdts_top_eco.toml`
  names the patched lane's GDS, views and sign-off run, keeping `netlist`,
  `placement`, `base_layers`, `pins` and `outline`.
- `scripts/check_eco_spares.py` checks the used spares against the change
  list and every other spare still tied, and prints the spares left by
  kind. CI runs it on the placed lane, with the patched copy's model tests
  and benches.

The record run, `make eco-signoff ECO_SIGNOFF_FLAGS='--record'` on the
project's build, renewed `runs/signoff.csv` with the rows of both ECO
configurations. Its top run failed `frozen` once: the sign-off command
refuses a start that is the final database's own file, and the top's final
database is its 1.1 database by design, so the top's frozen start became
the 1.1 top's DEF, and the top passed on the same build (3ca6904). The
release run, `make eco-signoff ECO_SIGNOFF_FLAGS='--release'` once, whole,
from a fresh clone of 3ca6904 with an empty build folder, ran from 04:39 to
06:39 UTC on 2026-12-22 (2 h 0 min). It rebuilt release 1.1 from `rtl/` and
`flow/`, and both levels matched their digests. `fdts_lane_eco` ended
`SIGNOFF PASS` with 29 checks and `fdts_top_eco` with 31, each with the
release bars, the lock and the record judged (20 of 20 figures), and every
own step passed (`runs/release12_run.txt`, `runs/release12_own_checks.txt`).
Each figure equals the record run's, but the lane's control mutants, which count the lane bench outside a release only (Targets and results). What is released is the patched
lane's GDS, netlist, SPEF and views and the top's GDS streamed around it,
with the top's 1.1 views written again on the patched lane's, in
`build/eco/handoff` (22 files), and the integration notes, whose section
on release 1.2 gives the new bit and the spares left.

Release 1.2 is the commit on main titled "Release 1.2: the release run of
3ca6904, its record and figures" (db16f49). No tag marks it. Its design
inputs are those of 3ca6904; the commits after it change the README,
documents and records only.

`make eco-signoff` runs the whole release from a clean checkout: the 1.1
base build, the digest checks, the ECO, both ECO sign-off runs and every own
check on the patched design (flat timing, clocks and Gray crossings across
the hierarchy, lane-pin edges against L, each level at L, IR drop, SLVT
share, scan shift and four-state reset simulations with LANE_STATUS read
after reset, the paths through the used spares) and the hand-off views of
1.2 in `build/eco/handoff`. `runs/release12.rst` records the patch, its
route and every figure against 1.1.

## Release 1.3 (in progress)

Release 1.3 keeps release 1.2's function and release 1.1's outline, lane
pins, ports, modes, clocks, floorplan, grid, port buffers and spare
clusters, and clocks every register bank that loads on an enable through a
clock gate (`doc/plan.rst`, section Clock gating): 42 gates over 3,950 of
the lane's 5,063 flops and 102 gates over 4,353 of the top's 4,689. A
checker beside each gate asserts that a bank whose gate is closed would not
have changed; `make bench-assert` runs them in every testbench run, because
the sign-off command builds its bench without assertions.

A power breakdown of the release 1.2 function came first
(`runs/power_breakdown_12_lane.txt`, `runs/power_breakdown_12_top.txt`,
made by `scripts/power/breakdown.py` from the sign-off command's own power
report). The top's 139.17 mW is four lanes at 12.634 mW, the SRAMs' own
Liberty power of 44.08 mW, the 32 mW that the configuration adds for them,
and only 12.55 mW of the top's own cells. The top's goal of 125.0 mW
therefore needs about 9.3 of those 12.55 mW besides the lanes' saving, and
is unlikely to be met by gating.

Before the top's tree is built, each of its 102 gates is copied until every
copy drives at most 20 registers within one SRAM column and 28 um, and the
copies hang on the register tree like registers (`flow/top/cts_pre.tcl`);
a gate with a tree of its own left the gated registers spread over 145 ps.

The record build of release 1.3 in a clone gave (`runs/release13.rst`):

| figure | 1.2 | 1.3 | goal | run |
|---|---|---|---|---|
| lane `power_mw` (sign-off) | 12.59 mW | 11.407 mW | at most 12.0 mW: met | whole lane run, `SIGNOFF PASS`, 28 checks (`runs/release13_lane_signoff.txt`) |
| lane setup SS / hold FF, `func` | +36.6 / +8.2 ps | +7.1 / +6.4 ps | no violation: met | same run |
| top `power_mw` (sign-off) | 139.14 mW | 127.67 mW, the top's own cells 5.96 of it (12.55 in 1.2) | at most 125.0 mW: missed by 2.67 mW | `--only power` on the routed top before its ECO (`runs/release13_top_signoff.txt`) |
| top setup SS / hold, `func` | +7.3 / +8.1 ps | -102.1 / -39.1 ps before the post-route ECO; -102.8 / -9.7 ps after it | no violation: missed | `--only slack` on the same database; whole top run after the ECO, `SIGNOFF FAIL`: 25 passed, clocks, electrical and record failed, slack and the power goal open (`runs/release13_top_signoff.txt`) |

The lanes and SRAMs alone count 121.71 mW under the plan's rules (four
lanes at 11.407 mW; eight SRAMs at 5.38 mW of clock-pin energy each, which
K1 keeps free-running, 0.13 mW of leakage and the 4 mW that
`power.macro_mw` adds), which leaves 3.29 mW for the top's own cells; its
clock tree alone draws 4.67 mW. Clock gating is the one attempt made at
the top's goal so far.

A commit before 1.3's fold (any commit up to 980134d) no longer matches the
locked testbench files, so its `signoff run --only lock` fails. Rebuild an
earlier release by checking out its commit and running the command its row
in the releases table names. Its lock check then fails on the testbench
files, which is expected and says nothing about the release itself; what
the other checks do beside that failure was not tried.

## Open items

- Release 1.3's top misses setup by 102.1 ps at SS and hold by 39.1 ps at
  sign-off on its routed database (-102.8 and -9.7 ps after the post-route
  ECO, seven pins over the slew limit at sign-off), on paths from the deskew writers'
  event registers and the window heads into the per-track frame state. The
  late launches hang on leaves whose input wires the global router takes
  round the SRAM columns, which the matching of gated and free-running
  registers on the placement estimate does not see (`runs/release13.rst`).
  The incremental global router stops the second timing repair of the
  global-route stage on this top (GRT-0228/0229, edge usage underflow); the
  stage then goes on without it.
- The top's power goal of 125.0 mW is missed: 127.67 mW after clock gating,
  one attempt so far, against a floor of 121.71 mW set by the lanes and
  the SRAMs (Release 1.3). The sign-off command counts each SRAM at its
  Liberty power plus the 4 mW of the configuration, where the requirements
  give 4 mW per SRAM for the IR budget; this accounting was not changed.
- No release run of 1.3 was made, and no digest of a routed 1.3 database is
  committed in `eco/base`.
- Top utilization is below the 53% starting figure, because the upright
  SRAMs and the 11.76 um band fix the north region across the full width of
  the four lanes.
- The port-buffer positions given in the integration notes for the south
  strip were measured on run G and not again.
- The `pipe_valid[6]` term of the lane's loss register survives a mutant
  made by hand: an empty slot carries track 0 and the last word's frame and
  lost bits, and track 0 left lock on that word eight cycles before, so no
  bench can see the term.

## Build and sign-off times

`make signoff` runs `flow/scripts/signoff_all.sh`. The lane's sign-off and
its analysis at L run beside the top's build, and the top's analysis at L,
the gate simulations, power checks and hand-off views beside the top's
sign-off, which starts once the lane's has ended. The hierarchy timing
checks, the lane-pin slew check among them, come last, on both sign-off
extractions. Thread counts are pinned per step and add up to at most the
machine's 15 cores, so that a result repeats exactly for the same inputs.
Each step prints its start and end; `build/signoff_steps` holds its log
and `steps.txt` its times. Every step runs even when an earlier one
failed, and the target fails at the end if any did. A release run takes
`SIGNOFF_FLAGS='--release'` alone: the sign-off command refuses `--record`
beside it, and the script stops on that pair before it builds.

The times below are those of the release run of 1.1 at 2b37f13, from its
`steps.txt` (`runs/release11_run.txt`), on the `chip` machine. A CI run of
the project ran beside its lane build at a lower priority; nothing else ran.
The last column gives the release run of 1.0 at 0b305f9, which had no
analyses at L and no lane-pin check.

| step | beside | threads | release run 1.1 | release run 1.0 |
|---|---|---|---|---|
| lane build, synthesis to views | nothing | 6 | 40 min | 61 min |
| lane at L | lane sign-off, top build | 1 | 1.5 min | |
| lane sign-off | top build | `-j 4` | 22 min | 36 min |
| top build, synthesis to views | lane sign-off | 6, 8 for the tree and global route, 10 for detailed route and the ECO | 37 min | 59 min |
| top at L | top sign-off | 1 | 1.6 min | |
| top sign-off | gate simulations, power checks, hand-off, top at L | `-j 8` | 18 min | 27 min |
| gate simulations | top sign-off | 2 | 2.4 min | 4.1 min |
| power checks | top sign-off | 2 | 13 min | 20 min |
| hand-off views | top sign-off | 1 | 1.5 min | 2.3 min |
| hierarchy timing and lane-pin slew | nothing | 2 | 12 min | 15 min |
| whole run | | at most 15 | 1 h 47 min | 2 h 43 min |

`make eco-signoff` at 3ca6904 runs the steps of release 1.2 side by side in the same
way (`eco/release12.sh` of 3ca6904, logs and `steps.txt` in `build/eco/signoff_steps`).
Its release run took 2 h 0 min: 38 min for the 1.1 lane, then the top's
37 min beside the ECO route (24 min at 4 threads) and the lane's ECO
sign-off (23 min), the top's ECO sign-off (19 min) and the hierarchy timing
checks (11 min); `runs/release12.rst` gives every step.

## Using the repository

You need the tools of the `chip` machine: Yosys with read_slang, Verilator 5,
OpenROAD-flow-scripts in `$FLOW_HOME`, KLayout, Python 3 with NumPy and
pytest, and the project's sign-off command `signoff`, which judges every
check of the design. Only its `SIGNOFF PASS` is a sign-off.

| command | what it does |
|---|---|
| `make ci` | the test command: model tests, the testbench, mutants and coverage through `signoff`, the lane bench, the testbench with assertions and its self-test, the lane flow through global placement with its floorplan check, `signoff --early` on both levels, and the top placed on the placed lane's views with its floorplan check (spare clusters and port buffers of both levels) |
| `make signoff` | both levels from a clean checkout to GDS and views, the full sign-off run of each, the own checks below and the hand-off views in `build/handoff`, steps side by side (Build and sign-off times); `SIGNOFF_FLAGS='--release'` hands both sign-off runs the release bars, under which the figures must lie within 2% of `runs/signoff.csv` (`--record`, which rewrites that file, is refused beside it); it fails at the end if any step failed |
| `make model` | the reference model's tests |
| `make cases` | regenerates `tests/cases/` from the channel generator |
| `make bench` | the twelve testbench runs through `signoff` |
| `make -f flow/lane.mk lane-views` | the lane partition to GDS and its LEF and Liberty views in `build/flow_lane` |
| `make -f flow/top.mk top-views` | the top level to GDS and its views in `build/flow_top`, from the lane's views |
| `make gate-sims` | scan shift through every chain and the four-state reset simulation of both netlists (`doc/gate_sims.rst`) |
| `make sta-checks` | flat timing, clock insertion and skew across the hierarchy, the Gray bus report, the port buffers behind the south ports (`doc/hierarchy_checks.rst`) and the edges at the lanes' input pins against the lane view's L (`make lane-pin-slew`); every check runs even when one before it fails, the status and report of each are written to `STA_CHECKS_OUT/summary.txt`, and the target fails at the end if any check failed |
| `make -f flow/lane.mk lane-limit`, `make -f flow/top.mk top-limit` | each routed level timed with an edge of L at every non-clock input, SS and FF, both modes; `LIMIT_SCALE=2` shows the check failing |
| `make power-checks` | utilization and SLVT share per level, and static IR drop per rail (`doc/power_and_area.rst`) |
| `make lane-bench` | the lane bench of `LOCK_LOST` (`tb/fdts_lane_tb.sv`), built with assertions on |
| `make bench-assert`, `make bench-assert-self-test` | the twelve testbench runs built with Verilator's `--assert`, so that every clock-gate checker and RTL assertion is judged in every run (the sign-off command's bench build leaves assertions off), and a copy with a broken gate enable that must fail |
| `make -f flow/top.mk top-macro-clocks` | every macro clock pin of the routed top traced to its port, failing on a clock gate on the way; `MACRO_CLOCKS_BAD=1` shows it failing |
| `make eco-base-digest`, `make eco-base-check`, `make eco-base-self-test` | a digest of each routed level (every instance's master, place and orientation and every wire) for the next metal-only ECO, the check of a rebuilt level against it, and the check failing on bad copies |
| `make eco-spares-self-test` | the spare-cell check of a metal-only ECO (`scripts/check_eco_spares.py`) failing on bad copies; `eco/apply_changes.tcl` applies a change list to a routed level |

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
| `eco/` | metal-only ECO tools: the change-list script, the digest and spare-check make files, and the digests of the released databases |
| `runs/` | the run table, run records, layout pictures and report excerpts |
