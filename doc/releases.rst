Releases
========

Every release of Astilbe-FDTS is a commit on ``main``. No tag marks any of
them, so each is named by its title and hash. Release 1.4, "Release 1.4:
the release run of c2bdb7d, its record and figures", is the last released
design. It mends four faults of release 1.3 (7333b61), which was the one
before it.

Release 1.0
-----------

Release 1.0 is the commit titled "Release 1.0: the release run of 0b305f9,
its record and figures" (88b31b4). Its design inputs (RTL, constraints,
flow, sign-off configurations, scripts and tests) are those of 0b305f9,
which the release run built. The commits between the two change records
and documents only (``runs/release.rst``, "The release commit").

The release run was ``make signoff SIGNOFF_FLAGS='--release'``, once and
whole, from a fresh clone of 0b305f9 with an empty build folder, on
2026-12-21 (2 h 43 min). Both levels ended ``SIGNOFF PASS`` with the
release bars, the lock check and empty pending lists, and every step passed
(``runs/release.rst``). A first run at da42f5a had failed at its sign-off
steps because it asked for ``--release --record``, which the sign-off
command refuses. That run is recorded there too.

Release 1.0 contains the following:

* the RTL of both levels (``rtl/``), their constraints for ``func`` and
  ``shift`` (``constraints/``) and the flow that builds them (``flow/``)
* the hand-off views that ``make signoff`` writes into ``build/handoff``,
  one folder per level and 22 files in all: GDS, LEF, Liberty at SS, TT and
  FF with a transition limit on every input pin, SPEF per corner, the gate
  netlist, SDC per mode, and ``MANIFEST.json`` with each file's size,
  checksum, build folder and commit
* the integration notes, which give the pins, clocks, port rules, resets,
  power feed and test modes with the release run's figures

The views are not kept in the repository. To rebuild them, install the
tools listed in the README and run ``make signoff SIGNOFF_FLAGS='--release'``
in a clean checkout of the release commit (about 2 h 45 min on the ``chip``
machine). With the thread counts that the script pins, the release run
repeated run I's figures exactly, so a rebuild is expected to give the same
views.

Two items were still open at release 1.0 and were taken up by release 1.1:
the lanes' ``scan_mode`` pins and the view limits.

Release 1.1
-----------

Release 1.1 changes only what is placed and what the views promise at
their pins. The RTL, outline, SDC and every target are those of release
1.0, and 1.0 stays buildable from its own commit.

Port buffers at their pins
   In 1.0 the flow's ``buffer_ports`` gave every port a buffer, but global
   placement pulled some of them towards their loads. The lane's
   ``scan_mode`` buffer stood 113 um from its pin, so the pin carried
   14.9 fF of wire and set the limit of every lane pin. After global
   placement ``flow/scripts/pin_buffers.tcl`` now moves each port buffer to
   the free sites of the row nearest its pin, at both levels.

Fixed view limits
   Each level's views carry a limit L per corner on every non-clock input
   (the plan, section Input transition limits): lane 160 / 110 / 80 ps and
   top 120 / 85 / 60 ps at SS / TT / FF. ``make -f flow/lane.mk
   lane-limit`` and ``make -f flow/top.mk top-limit`` time each routed
   level with an edge of L at every such input, in both modes at SS and
   FF, and fail on any violation. The top's lane-pin nets are repaired to
   75% of the lane's L, and ``make lane-pin-slew`` checks the routed edges
   against it.

No pin-specific measures at the top
   The hand-placed ``BUFx24`` drivers of the lanes' ``scan_mode`` pins,
   their M5 routing and their don't-touch are gone.

Spare cells
   Clusters of eleven RVT cells (inverter, buffer, NAND2, NOR2, AND2, OR2,
   XOR2, AOI21, OAI21, AO22 and a non-scan ``DFFHQNx1``) with a tie cell on
   every input are placed after scan stitch, ``FIRM`` and don't-touch, so
   that every point of a level's own rows lies within 20 um of a cluster.
   The lane has 12 clusters and the top 42. The floorplan checks count them
   and measure the reach, in CI too. The integration notes, section Spare
   cells and metal-only ECOs, describe how a metal-only ECO uses them and
   how it is signed off.

The record run, ``make signoff SIGNOFF_FLAGS='--record'`` on the project's
own build, ended ``SIGNOFF PASS`` at both levels and renewed
``runs/signoff.csv``. Two of the project's own steps failed in it and were
fixed on the same build before the release commit. The top's view check
compared the corners of the lane clocks' bare wires, and the top at
L = 160 ps missed setup at ``c1_ready`` by 1.1 ps, which set the top's L at
120 ps (``runs/release11.rst``).

Release 1.1 is the commit titled "Release 1.1: the release run of 2b37f13,
its record and figures" (048d3d8). Its design inputs are those of 2b37f13,
and the commits between the two change the README, documents and records
only. The release run, ``make signoff SIGNOFF_FLAGS='--release'`` once and
whole from a fresh clone of 2b37f13 with an empty build folder, ran from
23:03 UTC on 2026-12-21 to 00:51 UTC on 2026-12-22 (1 h 47 min). Both
levels ended ``SIGNOFF PASS`` with the release bars, the lock check, the
record check (20 of 20 figures each) and empty pending lists, and every
step passed (``runs/release11_run.txt``,
``runs/release11_release_signoff.txt``). Each figure of its sign-off,
hierarchy and power steps equals the record run's.

Release 1.1 contains what 1.0 listed, rebuilt from its own commit: the RTL,
constraints and flow, the 22 hand-off views in ``build/handoff``, and the
integration notes, whose sections on view limits and spare cells describe
1.1. Release 1.1 is the base of release 1.2.

Release 1.2
-----------

Release 1.2 adds ``LANE_STATUS`` bit 1, ``LOCK_LOST`` (W1C, reset 0), which
records that a locked track left lock before its end-of-data mark, on a
word with the lost bit set or with the frame bit low (the plan, section
Lock status, and the interfaces document, section Lock-loss flag). It is
made as a metal-only ECO on release 1.1's base layers, the way a change
arrives after the base masks.

* ``rtl/``, ``flow/`` and the scripts that build the databases are release
  1.1's, so ``make signoff`` still builds and signs off 1.1 from the 1.2
  checkout. The RTL and test change is ``eco/patches/rtl.patch`` and
  ``eco/patches/bench.patch``, which make applies to a copy in
  ``build/eco/src`` (``make eco-src``).
* The base is checked against a digest of each level's routed 1.1
  database in ``eco/base`` (``make eco-base-check``). The digest covers
  every instance's master, place and orientation and every wire.
* The change list ``eco/lane_changes.csv`` rewires 15 of the lane's 144
  spare cells (47 pins) into the two registers of the patched RTL, the
  flag's clear and reset, and read data bit 1. ``eco/apply_changes.tcl``
  applies it to a copy of the routed 1.1 lane, destroys the wires of the 34
  nets whose pins changed and routes them again. No cell is added,
  removed, moved or resized, fill and decap included, and no lane pin
  changes.
* The lane is signed off with ``eco/fdts_lane_eco.toml``. It holds release
  1.1's checks and limits, a ``[frozen]`` table on the rebuilt 1.1 lane
  that keeps ``base_layers``, ``placement``, ``pins`` and ``outline`` with
  no exception, goals of 0 cells added, removed, moved and resized, and
  ``equiv`` and ``rtl`` against the patched copy.
* The top keeps its 1.1 database. Its GDS is streamed again around the
  patched lane's GDS, and ``eco/fdts_top_eco.toml`` names the patched
  lane's GDS, views and sign-off run and keeps ``netlist``, ``placement``,
  ``base_layers``, ``pins`` and ``outline``.
* ``scripts/check_eco_spares.py`` checks the used spares against the change
  list and that every other spare is still tied, and prints the spares left
  by kind. CI runs it on the placed lane, together with the patched copy's
  model tests and benches.

``make eco-signoff`` runs the whole release from a clean checkout: the 1.1
base build, the digest checks, the ECO, both ECO sign-off runs, every own
check on the patched design and the hand-off views of 1.2 in
``build/eco/handoff``. The own checks are flat timing, clocks and Gray
crossings across the hierarchy, lane-pin edges against L, each level at L,
IR drop, SLVT share, scan shift and four-state reset simulations with
``LANE_STATUS`` read after reset, and the paths through the used spares.
``runs/release12.rst`` records the patch, its route and every figure
against 1.1.

The record run, ``make eco-signoff ECO_SIGNOFF_FLAGS='--record'`` on the
project's build, renewed ``runs/signoff.csv`` with the rows of both ECO
configurations. Its top run failed ``frozen`` once. The sign-off command
refuses a start that is the final database's own file, and the top's final
database is its 1.1 database by design, so the top's frozen start became
the 1.1 top's DEF, and the top passed on the same build (3ca6904).

Release 1.2 is the commit titled "Release 1.2: the release run of 3ca6904,
its record and figures" (db16f49). Its design inputs are those of 3ca6904,
and the commits after it change the README, documents and records only.
The release run, ``make eco-signoff ECO_SIGNOFF_FLAGS='--release'`` once
and whole from a fresh clone of 3ca6904 with an empty build folder, ran
from 04:39 to 06:39 UTC on 2026-12-22 (2 h 0 min). It rebuilt release 1.1
from ``rtl/`` and ``flow/``, and both levels matched their digests.
``fdts_lane_eco`` ended ``SIGNOFF PASS`` with 29 checks and
``fdts_top_eco`` with 31, each with the release bars, the lock and the
record judged (20 of 20 figures), and every own step passed
(``runs/release12_run.txt``, ``runs/release12_own_checks.txt``). Each
figure equals the record run's except the lane's control mutants, which
count the lane bench outside a release only (see the notes below the
table).

Release 1.2 contains the patched lane's GDS, netlist, SPEF and views and
the top's GDS streamed around it, with the top's 1.1 views written again on
the patched lane's, in ``build/eco/handoff`` (22 files), and the
integration notes, whose section on release 1.2 gives the new bit and the
spares left.

Figures of release 1.2
~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - lane sample rate (``bench_lane_msps``)
     - at least 960 MS/s
     - 965.0
     - release run; ``runs/bench.rst``
   * - elastic-buffer overflows (``bench_eb_overflows``)
     - 0
     - 0
     - release run; ``runs/bench.rst``
   * - elastic-buffer headroom
     - no overflow
     - 7 of 8 entries free, every lane
     - release run; ``runs/bench.rst``
   * - deskew ring headroom
     - no overflow
     - 6 of 32 words free
     - release run; ``runs/bench.rst``
   * - lane coverage
     - 90% of lines and branches
     - 100% and 100%, one unreachable clamp excluded
     - release run; top-level testbench notes, Known weaknesses
   * - top coverage
     - 90% of lines and branches
     - 98.7% and 98.1%
     - release run; top-level testbench notes, Known weaknesses
   * - mutants caught, lane
     - 26 of 30, 14 of 20 in control
     - 30 of 30, 18 of 20
     - release run; ``runs/lane_route.rst``
   * - mutants caught, top
     - 26 of 30, 14 of 20 in control
     - 29 of 30, 19 of 20
     - release run; top-level testbench notes, Known weaknesses
   * - lane setup and hold, ``func`` (sign-off, SS and FF, 5% OCV)
     - no violation
     - +36.6 ps setup SS, +28.4 ps hold SS, +8.2 ps hold FF
     - 1.2 record and release runs; ``runs/release12.rst``
   * - lane setup and hold, ``shift``
     - no violation
     - +363.3 ps setup SS, +8.2 ps hold FF
     - 1.2 record and release runs; ``runs/release12.rst``
   * - top setup and hold, ``func`` (sign-off)
     - no violation
     - +7.3 ps setup SS, +28.0 ps hold SS, +8.1 ps hold FF
     - 1.2 record and release runs; ``runs/release12.rst``
   * - top setup and hold, ``shift`` (sign-off)
     - no violation
     - +208.7 ps setup SS, +8.1 ps hold FF
     - 1.2 record and release runs; ``runs/release12.rst``
   * - flat timing over both levels
     - no violation
     - ``func`` +7.3 ps setup SS and +8.1 ps hold FF, ``shift`` +174.4 ps
       setup SS and +8.1 ps hold FF, no failing endpoint
     - 1.2 record and release runs; ``runs/release12.rst``
   * - ``clk_core`` insertion and skew across the hierarchy
     - 600 ps, 100 ps
     - 373.3 to 422.7 ps, 49.4 ps (SS)
     - 1.2 record and release runs; ``runs/release12.rst``
   * - lane ``clk_core`` insertion and skew
     - 200 ps, 40 ps (the lane's share until 1.3, 230 ps from 1.3 on)
     - 171.5 to 192.5 ps, 21.0 ps (SS)
     - 1.2 record and release runs; ``runs/release12.rst``
   * - lane clocks
     - 350 ps, 80 ps
     - 82.2 to 89.2 ps, 7.0 ps (SS), every lane
     - 1.2 record and release runs; ``runs/release12.rst``
   * - top clock-pin slew at TT
     - 60 ps (ASAP7)
     - sign-off clocks check passes, 16 of 16 items
     - 1.2 record and release runs; ``runs/release12.rst``
   * - data slew
     - 320 ps, and at the lane pins the lane view's L (160 ps at SS, 80 ps
       at FF)
     - sign-off electrical passes at both levels, 13 of 13 items; slowest
       lane-pin edge 88.8 ps at SS and 49.7 ps at FF (``make
       lane-pin-slew``)
     - 1.2 record and release runs; ``runs/release12.rst``
   * - view input limits L
     - at most 320 ps, no lower than 1.0's (lane 59.3 / 36.7 / 22.7 ps, top
       104.0 / 66.8 / 42.6 ps)
     - lane 160 / 110 / 80 ps, top 120 / 85 / 60 ps at SS / TT / FF; lane
       at L +40.2 ps setup SS and +8.2 ps hold FF, top at L +6.9 ps setup
       SS and +8.1 ps hold FF
     - 1.2 record and release runs; ``runs/release12.rst``
   * - spare cells
     - every point of a level's own rows within about 20 um of a cluster
     - lane 12 clusters, farthest point 19.2 um; top 42 clusters, 19.8 um;
       release 1.2 used 15 of the lane's 144, leaving 129, and none of the
       top's
     - 1.1 record build; 1.2 record and release runs;
       ``runs/release12.rst``
   * - Gray bus spread and bit delay
     - 150 ps, 1.0 ns
     - 18.1 ps, 120.1 ps (SS), all 16 buses flat
     - 1.2 record and release runs; ``runs/release12.rst``
   * - static IR drop
     - 1% lane, 2% top, 3% per rail
     - lane worst 0.45% VDD and 0.39% VSS; top 1.00% and 1.08%, and 1.45%
       and 1.47% with a lane, from gate-level workload VCDs with the chip's
       feed lines 20 um apart
     - 1.2 record and release runs; ``runs/release12.rst``
   * - DRC, LVS, antennas
     - clean
     - both levels clean at sign-off, the top's LVS on its GDS streamed
       around the patched lane; the kit has no antenna rules
     - 1.2 record and release runs; ``runs/release12.rst``
   * - SLVT share
     - at most 35% of cells, per level and in all
     - lane 1.75%, top 1.22%, all 1.64%
     - 1.2 record and release runs; ``runs/release12.rst``
   * - cells and utilization
     - 58% lane and 53% top as starting figures
     - lane 35,128 cells, 59.0% (58.8% without its 144 spare cells); top
       34,924 cells, 46.7% of its rows (46.1% without its 504 spare cells),
       38.5% of the die outside the lanes
     - 1.2 record and release runs; ``runs/release12.rst``
   * - metal-only ECO
     - no cell added, removed, moved or resized, fill and decap included,
       and no lane pin changed
     - 0, 0, 0 and 0 at both levels; 47 lane pins rewired and 115 lane
       nets rerouted, 0 at the top
     - 1.2 record and release runs; ``runs/release12.rst``

The figures of the function rows (sample rate to mutants) are release
1.0's. The sign-off runs of releases 1.1 and 1.2 measured them again,
unchanged. At the release of 1.2 the lane's control mutants read 18 of 20,
and 19 of 20 with the lane bench of ``LOCK_LOST``, which counts outside a
release only. Every other figure comes from the record run of release 1.2
(``runs/release12.rst``): the ECO sign-off run of each level with
``--record``, its checks across the hierarchy (``make eco-sta-checks``),
``make eco-power-checks`` and the level analyses at L on its final
databases. The release run of 1.2 repeated each of them exactly.
``runs/runs.rst`` lists every run. The top's own logic is above the 24,000
cells that ``signoff/fdts_top.limits.toml`` plans.

Release 1.3
-----------

Release 1.3 is a base-layer respin at the head of ``main``. It keeps
release 1.2's function, now in ``rtl/``, and release 1.1's outline, lane
pins, ports, modes, clocks, floorplan, grid, port buffers and spare
clusters. Every register bank that loads on an enable is clocked through a
clock gate (the plan, section Clock gating): 42 gates over 3,950 of the
lane's 5,063 flops and 102 gates over 4,353 of the top's 4,689. A checker
beside each gate asserts that a bank whose gate is closed would not have
changed. ``make bench-assert`` runs these checkers in every testbench run,
because the sign-off command builds its bench without assertions.

A power breakdown of the release 1.2 function came first
(``runs/power_breakdown_12_lane.txt``, ``runs/power_breakdown_12_top.txt``,
made by ``scripts/power/breakdown.py`` from the sign-off command's own
power report). The lane draws 12.634 mW. The top's 139.17 mW is four lanes
at 12.634 mW, the SRAMs' own Liberty power of 44.08 mW, the 32 mW that the
configuration adds for them, and only 12.55 mW of the top's own cells. The
top's goal of 125.0 mW therefore needs about 9.3 of those 12.55 mW beyond
the lanes' saving, and gating alone is unlikely to meet it.

Before the top's tree is built, each of its 102 gates is copied until every
copy drives at most 20 registers within one SRAM column and 28 um, and the
copies hang on the register tree like registers
(``flow/top/cts_pre.tcl``). A gate with a tree of its own had left the
gated registers spread over 145 ps.

First build
~~~~~~~~~~~

The first build of release 1.3 is the record build in a clone
(``runs/release13.rst``). The gated lane draws 11.41 mW in its breakdown
(``runs/power_breakdown_13_lane.txt``) and ended ``SIGNOFF PASS`` in one
whole run. The gated top was routed in the same clone and its whole
sign-off run ended ``SIGNOFF FAIL``.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.2
     - 1.3, first build
     - goal
     - run
   * - lane ``power_mw`` (sign-off)
     - 12.59 mW
     - 11.407 mW
     - at most 12.0 mW, met
     - whole lane run, ``SIGNOFF PASS``, 28 checks
       (``runs/release13_lane_signoff.txt``)
   * - lane setup SS / hold FF, ``func``
     - +36.6 / +8.2 ps
     - +7.1 / +6.4 ps
     - no violation, met
     - same run
   * - top ``power_mw`` (sign-off)
     - 139.14 mW
     - 127.67 mW, of which the top's own cells 5.96 mW (12.55 mW in 1.2)
     - at most 125.0 mW, missed by 2.67 mW
     - ``--only power`` on the routed top before its ECO
       (``runs/release13_top_signoff.txt``)
   * - top setup SS / hold, ``func``
     - +7.3 / +8.1 ps
     - -102.1 / -39.1 ps before the post-route ECO, -102.8 / -9.7 ps after
       it
     - no violation, missed
     - ``--only slack`` on the same database, and the whole top run after
       the ECO, ``SIGNOFF FAIL`` with 25 passed, clocks, electrical and
       record failed, and slack and the power goal open
       (``runs/release13_top_signoff.txt``)

The lanes and SRAMs alone count 121.71 mW under the plan's rules. The
four lanes draw 11.407 mW each. Each of the eight SRAMs counts 5.38 mW of
clock-pin energy, 0.13 mW of leakage and the 4 mW that ``power.macro_mw``
adds, and the first build keeps every SRAM clock free-running, as review
finding K1 asks. This leaves 3.29 mW for the top's own cells, while its
clock tree alone draws 4.67 mW. Clock gating is the only attempt made at
the top's goal so far.

The top misses setup on paths from the deskew writers' event registers and
the window heads into the per-track frame state. The late launches hang on
leaves whose input wires the global router takes round the SRAM columns,
which the matching of gated and free-running registers on the placement
estimate does not see. On this top the incremental global router stops the
second timing repair of the global-route stage (GRT-0228/0229, edge usage
underflow). The stage then keeps the repair's moves, legalizes and routes
every net afresh. ``runs/release13.rst``, section What failed or went
unchecked, lists every check that failed or was not run on the first build.

Second build
~~~~~~~~~~~~

The second build gates each SRAM clock pin with its port's own enable,
takes the frame state's slot decode a cycle ahead into registers, repairs
slew with a margin in the post-route ECO and swaps 12 cells from RVT to LVT
at the view limit L. Both levels end ``SIGNOFF PASS`` in their record runs
(``runs/release13_lane_record.txt``, ``runs/release13_top_record.txt``):
the top draws 85.115 mW against the goal of 125.0 mW and has +10.9 ps of
setup at SS, at sign-off and at L. Every own check passes except the lane's
``clk_core`` insertion, 203.5 ps against the plan's share of 200 ps at the
time, so release 1.3 was not released on it. The run record is
``runs/release13.rst``, "The second build".

Release run
~~~~~~~~~~~

Before the release run the ``clk_core`` insertion budget was shared again
from the second build's measured tree (the plan, section Clock trees and
budgets): 270 ps for the trunk to a lane's ``clk_core`` pin and 230 ps
inside a lane, with the 100 ps of margin against the 600 ps requirement
kept. The clock check now also judges each lane pin's trunk arrival and
their spread across the four lanes (1e49389). Nothing in the design
changed.

The release run was ``make signoff SIGNOFF_FLAGS='--release'``, once and
whole, from a fresh clone of 1e49389 with an empty build folder, from
14:50:58 to 17:07:28 UTC on 2026-12-23 (2 h 16 min 30 s). Both levels ended ``SIGNOFF PASS`` with the release bars, the lock and
the record judged: ``fdts_lane`` with 28 checks and ``fdts_top`` with 30,
each with 20 of 20 figures within the bars. Every own step passed, the
hierarchy timing checks with the clock check among them. Both routed
databases match the digests in ``eco/base``, which were made from the
record runs' databases, so the release run rebuilt the record exactly, and
every figure equals the record runs'. The one changed verdict is the
lane's ``clk_core`` check, which passes its 230 ps share with the same
203.5 ps.
``runs/release13.rst``, "The release run", gives every step and compares
every figure with the record runs.

Release 1.3 contains the RTL, constraints and flow at 1e49389, the
hand-off views that ``make signoff`` writes into ``build/handoff``, and the
integration notes, whose sections Clocks, "Release 1.3: clock gating in the
base layers" and "What was checked" describe 1.3. ``eco/base`` holds the
digests of its routed databases, from which the next metal-only ECO starts.

Release 1.4
-----------

Release 1.4 is a base-layer respin of release 1.3 that mends four design
faults (``runs/release14.rst``, "The faults and their mends"):

* a track dropped at ``RING_HIGH`` before it joined opened a frame of its
  own, because the join window ended when the frame's first word went out;
* after an overflow in a C1 stall the next frame's bytes landed on the word
  whose SRAM reads were still to come;
* a lane reset that cut the end of a sync mark let a track lock on the cut
  mark;
* a FIFO side that entered reset restarted its Gray pointer in the edge that
  raised its reset request.

Each mend has a test that fails on release 1.3's RTL and passes now:
``late_track`` and ``stall_overflow`` in the top-level bench (run at the end
of ``restart`` and ``backpressure``), ``cut_sync`` in the lane bench, and
the FIFO reset bench (``make fifo-bench``). The model and the plan's sync
search were mended with the RTL, and no generated case changed. Outline,
pins, ports, modes, clocks, floorplan, grid, port buffers, spare clusters
and view limits are 1.3's.

The first layout of the mends showed in its power checks that the FIFO
reset's new ``cleared`` flag kept its power-up value through the power-up
reset, which left the FIFOs' outputs unknown in the four-state
simulations. The flag now follows its inputs at every edge (dd1a913), and
both levels were laid out again from that commit in a fresh clone. That
second layout's lane left detailed route with 63 pins of one datapath net
over the 320 ps data slew limit, so its sign-off failed electrical and its
analysis at L failed. The lane's flow now ends its route with the top's
post-route ECO (c488c17), and the second layout was stopped during the
top's placement.

A run at c488c17 in the clone of the second layout began with that ECO,
since the lane's stages through detailed route were up to date there. Its
repair inserted two buffers on the one net, but a route of the changed nets
alone stopped on a router error (DRT-0206), so the lane's ECO now routes
every net again, as the top's does (bb22222). At bb22222 the lane was
built again from its ECO on and signed off, and two record runs built the
top on it. In the first, the global-route stage's timing repair stopped on
a router error (GRT-0228) and kept a poor state, and the top's sign-off
failed slew, setup and hold; that stage now routes afresh and repairs a
second time (67a7c1f). In the second, the top's sign-off failed setup by
15.3 ps on one path with no RVT cell left, so the top's limit ECO may now
swap to SLVT (0e442f4), and the hierarchy checks read the lane's own
``clk_core`` skew at 50.8 ps against its 40 ps share. The tree builder had
put a delay buffer in front of one clock gate, whose 26 registers came
35 ps after every register that no gate feeds; the lane's post-route ECO
now takes such a buffer out (0fb6927).

The record run was ``make signoff SIGNOFF_FLAGS='--record'`` at 0fb6927,
from 17:14 to 19:30 UTC on 2026-12-24 (2 h 16 min), in a build folder
copied from the second record run's. Its lane had been taken through the
new post-route ECO by ``make -f flow/lane.mk lane-eco`` at 0fb6927 just
before, from the routed lane built from dd1a913's inputs, so the run's lane
build wrote the lane's finish and views only; the top was built from
synthesis. Both levels ended
``SIGNOFF PASS`` with the lock judged, ``fdts_lane`` with 27 checks and
``fdts_top`` with 29, and their figures were written to
``runs/signoff.csv``. Every own step passed, the lane's ``clk_core`` skew
among them at 34.6 ps. ``eco/base`` now holds the digests of this run's
routed databases. ``runs/release14.rst``, "The record run", gives every
step and figure.

The release run was ``make signoff SIGNOFF_FLAGS='--release'``, once and
whole, from a fresh clone of c2bdb7d with an empty build folder, from 21:19
UTC on 2026-12-24 to 01:28:49 UTC on 2026-12-25 (4 h 9 min 26 s). The design inputs
of c2bdb7d are those of 0fb6927, and the commits between them add the
record only. Both levels ended ``SIGNOFF PASS`` with the release bars,
``fdts_lane`` with 27 checks and ``fdts_top`` with 30, and every own step
passed. Both routed databases match the digests in ``eco/base`` in all
five sections, so the fresh clone built the record run's databases exactly,
and every figure equals the record run's. The lane's sign-off in that run
did not compare the lock, because the clone lay outside the folder that
holds the locked files; the lock was compared in the clone afterwards and
in the top's sign-off (``runs/release14.rst``, "The release run").

Release 1.4 contains the RTL, constraints and flow of 0fb6927, the hand-off
views that ``make signoff`` writes into ``build/handoff`` (not kept in the
repository), and the integration notes with the release run's figures. To
rebuild the views, run ``make signoff SIGNOFF_FLAGS='--release'`` in a
clean checkout of c2bdb7d (about 4 h 10 min on the ``chip`` machine). The
frames bench (``make frames-bench``), with two tests of a track that leaves
a frame while its word group's reads wait, came after c2bdb7d and runs on
the same RTL.

Build and sign-off times
------------------------

``make signoff`` runs ``flow/scripts/signoff_all.sh``. The lane's sign-off
and its analysis at L run beside the top's build. The top's analysis at L,
the gate simulations, the power checks and the hand-off views run beside
the top's sign-off, which starts once the lane's has ended. The hierarchy
timing checks, the lane-pin slew check among them, come last, on both
sign-off extractions. Thread counts are pinned per step and add up to at
most the machine's 15 cores, so that a result repeats exactly for the same
inputs. Each step prints its start and end, ``build/signoff_steps`` holds
its log and ``steps.txt`` its times. Every step runs even when an earlier
one failed, and the target fails at the end if any did. A release run takes
``SIGNOFF_FLAGS='--release'`` alone. The sign-off command refuses
``--record`` beside it, and the script stops on that pair before it builds.

At release 1.3, ``.ci/run`` took 18 min 37 s in a clean clone with an
empty ``HOME`` on a quiet ``chip`` machine after the release run
(cb049eb), 33 min 36 s on an earlier machine of the same kind (137a946),
and 54 to 58 min there beside a build or a sign-off run (395b4e8,
6b96013).

The times below are those of the release runs of 1.4 at c2bdb7d
(``runs/release14_release_run.txt``), of 1.3 at 1e49389
(``runs/release13_run.txt``) and of 1.1 at 2b37f13
(``runs/release11_run.txt``), from their ``steps.txt``, on the ``chip``
machine. The lane build of 1.4 includes its post-route ECO, which routes
every net again (48.5 min), and beside it ran two CI runs and testbench
builds on two threads. The run of 1.4 also ran the FIFO reset bench
(28 s), the lane bench (34 s), the bench with assertions (3 min 9 s, 2
threads) and the macro clock-pin check (2 s) beside the top's sign-off.
Beside the run of 1.3 ran only single-thread floorplan and digest checks of
its databases; beside that of 1.1, a CI run of the project at a lower
priority during its lane build. The run of 1.3 also ran the lane bench (7
s), the bench with assertions (1 min 4 s, 2 threads) and the macro
clock-pin check (1 s) beside the top's sign-off. The top builds of 1.3 and
1.4 include the post-route ECO and the swaps at L. The last column gives
the release run of 1.0 at 0b305f9, which had no analyses at L and no
lane-pin check.

.. list-table::
   :header-rows: 1

   * - step
     - beside
     - threads
     - release run 1.4
     - release run 1.3
     - release run 1.1
     - release run 1.0
   * - lane build, synthesis to views
     - nothing
     - 6
     - 115 min
     - 44 min
     - 40 min
     - 61 min
   * - lane at L
     - lane sign-off, top build
     - 1
     - 1.8 min
     - 1.4 min
     - 1.5 min
     -
   * - lane sign-off
     - top build
     - ``-j 4``
     - 37 min
     - 25 min
     - 22 min
     - 36 min
   * - top build, synthesis to views
     - lane sign-off
     - 6, 8 for the tree and global route, 10 for detailed route and the ECO
     - 85 min
     - 58 min
     - 37 min
     - 59 min
   * - top at L
     - top sign-off
     - 1
     - 2.2 min
     - 1.5 min
     - 1.6 min
     -
   * - top sign-off
     - gate simulations, power checks, hand-off, top at L
     - ``-j 8``
     - 33 min
     - 23 min
     - 18 min
     - 27 min
   * - gate simulations
     - top sign-off
     - 2
     - 4.4 min
     - 2.5 min
     - 2.4 min
     - 4.1 min
   * - power checks
     - top sign-off
     - 2
     - 14 min
     - 10 min
     - 13 min
     - 20 min
   * - hand-off views
     - top sign-off
     - 1
     - 2.2 min
     - 1.5 min
     - 1.5 min
     - 2.3 min
   * - hierarchy timing and lane-pin slew
     - nothing
     - 2
     - 16 min
     - 12 min
     - 12 min
     - 15 min
   * - whole run
     -
     - at most 15
     - 4 h 9 min
     - 2 h 16 min
     - 1 h 47 min
     - 2 h 43 min

``make eco-signoff`` at 3ca6904 runs the steps of release 1.2 side by side
in the same way (``eco/release12.sh`` of 3ca6904, with logs and
``steps.txt`` in ``build/eco/signoff_steps``). Its release run took 2 h 0
min: 38 min for the 1.1 lane, then the top's 37 min beside the ECO route
(24 min at 4 threads) and the lane's ECO sign-off (23 min), then the top's
ECO sign-off (19 min) and the hierarchy timing checks (11 min).
``runs/release12.rst`` gives every step.
