Release 1.4
===========

Release 1.4 is a base-layer respin of release 1.3 that mends four design
faults: a late track that opened a frame of its own, a stalled word that the
next frame overwrote after an overflow, a sync mark completed across a lane
reset, and a FIFO pointer that restarted ahead of its reset request. The
outline, pins, ports, modes, clocks, floorplan, grid, port buffers, spare
clusters and view limits are release 1.3's. The lane of bb22222 was signed off, but the top built on it failed its
sign-off twice, and the second top's hierarchy checks found the lane's own
``clk_core`` skew over its share (sections The first record run and The
second record run). The cause lay in the lane's clock tree, and the lane's
post-route ECO now mends it (section The lane's clock skew). The record run
on that lane is in section The record run, and the release run, which built
the same databases from a fresh clone and released 1.4, in section The
release run.

Every run used the ``chip`` machine kind (15 cores, 48 GiB) with OpenROAD
26Q2, Yosys 0.69, Verilator 5.046, Icarus Verilog 13 and the sign-off
command 1.6d.

The faults and their mends
--------------------------

Each fault has a test that fails on release 1.3's RTL (0d03b3a) and passes
on the mended RTL. The two top-level tests were also built on 1.3 with only
their own mend, and each passes only where its own mend is present.

.. list-table::
   :header-rows: 1

   * - fault
     - cause and mend
     - test
     - release 1.3
     - mended
   * - a track dropped at ``RING_HIGH`` before it joined opened a frame of
       its own
     - ``fdts_frame_control`` ended the join window when the frame's first
       word went out. The window now runs ``SYNC_WINDOW`` x 64 cycles from
       the frame's opening, and the late track joins the open frame as
       absent
     - ``late_track`` (top bench, also at the end of ``restart``)
     - ``BENCH FAIL``, 3,638 failures: ``FRAME_COUNT`` 2, ``ABSENT``
       0xFFFFFFFF, and with ``RING_HIGH`` 11 every track cut at word 26 of 45
     - ``BENCH PASS``
   * - after an overflow in a C1 stall, the next frame's bytes landed on the
       stalled word
     - a track that left frame A stopped counting its words of A while the
       SRAM reads of its group were still to come. ``group_ready`` now lasts
       from the group's start to its retirement, and a track of the group
       keeps its words of A counted until then
     - ``stall_overflow`` (top bench, also at the end of ``backpressure``)
     - ``BENCH FAIL``, 215 failures: word 3 of tracks 9 to 31 carried the
       next frame's word 0
     - ``BENCH PASS``
   * - a lane reset that cut the end of a sync mark let a track lock on the
       cut mark
     - the code bits shifted in before the gap were kept. A word with the
       lost bit now clears ``sync_shift``, in the RTL, the model and step 2
       of the plan's procedure
     - ``cut_sync`` (lane bench), and two model tests
     - ``BENCH FAIL``, a track locked on the cut mark in 24 of 30 resets
       (133 tracks); old model: 31 of 72 model tests fail
     - ``BENCH PASS``, 0; 72 of 72
   * - a FIFO side that entered reset restarted its Gray pointer in the edge
       that raised its request
     - a side in reset now keeps its pointers until the remote acknowledge
       shows the other side held, clears them then and lowers its request at
       a later edge
     - FIFO reset bench, 112 cases with the request or the Gray bus one edge
       late (``make fifo-bench``)
     - ``FIFO BENCH FAIL``, 40 of 112 cases: stale words taken, occupancy 3
       for an empty buffer, unread words overwritten
     - ``FIFO BENCH PASS``, 0 of 112

Regenerating every case with the mended model changed no file, since no
case holds a lost word inside a sync mark. The sign-off command takes at
most twelve bench runs and both lists hold twelve, so ``restart`` and
``backpressure`` end with the frames of the two new top-level tests, each
after a core reset.

The first layout
----------------

The first layout of the mends was ``make signoff`` in a clone of 2f672ac,
whose lane build ran from 01:40 to 02:35 UTC. Before the lane's sign-off
the clone was brought to e3d663d, which adds only tests, cases and
documents, and ``make signoff SIGNOFF_FLAGS='--record'`` was started again
on the built lane. The lane ended ``SIGNOFF PASS`` with 26 checks (the lock
had nothing to compare in that clone), +17.4 ps of setup at SS and +8.6 ps of
hold at FF at the view limit, and 11.468 mW. The top was built in 85 min:
its post-route ECO swapped 48 cells from RVT to LVT for a routed setup slack
of -19.75 ps, which left +0.12 ps, and the top's analysis at L read +13.6 ps
of setup at SS and +4.7 ps of hold at FF.

The power checks then failed. Their workload simulation, four-state under
Icarus Verilog, stopped at 350 ns::

    workload_vcd: error: the bench failed before the window closed: BENCH FAIL at 350.000 ns: c1_valid is unknown

``make sim-reset-rtl`` on the same RTL fails the same way in the lane alone::

    reset_x_sim: error: unknown control output dsk_valid = x at 142.500 ns
    FAIL: reset X check of fdts_lane rtl (2 s)

The FIFO reset's ``cleared`` flag held its value until the request fell, so
through the power-up reset it kept its power-up value. In the four-state
simulations it stayed unknown and made the request unknown once the
acknowledge came. In silicon a power-up value of 1 would have let the
request fall in the very edge that clears the pointers, the order that the
mend is there to avoid. The flag is now the registered AND of the request
and the synchronized acknowledge (dd1a913), ``make sim-reset-rtl`` passes
and ``make fifo-bench`` still passes 112 of 112. The first layout was
stopped there, since the lane had to be built again; its top sign-off had
passed 14 checks, slack and coverage (99.2% of lines, 98.8% of branches)
among them, when it was stopped at 04:16 UTC.

The second layout
-----------------

The second layout was ``make signoff SIGNOFF_FLAGS='--record'`` from a fresh
clone of dd1a913 with an empty build folder, from 04:04:44 UTC. Its lane
build took 64 min beside a CI run and the end of the first layout. The
lane's analysis at L failed, and so did the electrical check of its
sign-off::

    lane-limit: slow func: limit_ps 160.0 setup_ps 23.9 hold_ps 31.0 slew_cap_violations 63 verdict FAIL (63 slew or capacitance violations)
    FAIL  electrical   9 of 13 items passed, 199 s
            fail slew/func/SS: 63 pins over; worst u_datapath/_09606_/A 0.3697 ns (at most 0.32), u_datapath/_09607_/A1 0.3697 ns (at most 0.32)

Every pin over the limit is a load of one net, ``u_datapath/net3688``,
whose 96 loads hang on a BUFx5 that placement inserted. The flow's own
reports count no slew violation through clock tree synthesis, 38 after
global route and 63 after detailed route, whose wires were longer than the
placement estimate. The first layout's lane, from RTL that differs only in
the FIFO reset flag, had none. The lane flow had no post-route repair, so
it now runs the top's post-route ECO (``flow/top/eco.tcl``) on the routed
lane, with slew repaired with 10% in hand, hold where violated, no
threshold-voltage swap and only the changed nets routed again (c488c17). On
a copy of the routed lane the repair found the one net and inserted two
buffers. The second layout was stopped at 05:18 UTC, during the top's
placement.

The third layout
----------------

``make signoff SIGNOFF_FLAGS='--record'`` at c488c17 ran in the clone of the
second layout from 05:19 UTC. The lane's stages through detailed route were
up to date there, since their inputs equal dd1a913's, so the run began with
the lane's post-route ECO. Its repair found the one net again and inserted
two buffers, and 30 nets changed. With only those nets routed again, the
router lost the untouched wires, counted 912,743 violations after its first
round and stopped::

    [ERROR DRT-0206] checkConnectivity error.
    Error: eco.tcl, 180 DRT-0206

The lane build failed, and the run was stopped at 05:31 UTC. The top's
post-route ECO routes every net again for the same router behaviour, and
the lane's now does the same (bb22222).

The lane of bb22222
-------------------

``make -f flow/lane.mk lane-views`` at bb22222 in the same clone ran the
lane's post-route ECO from 05:31 UTC, then the lane's finish and views, and
ended at 06:21 UTC. The repair inserted two buffers on the one net, and the
router took every signal net again from its global route in 39 min (10,196
violations after its first round, 0 after its fifth). On the extracted
wires the lane then read +14.5 ps of setup and +8.4 ps of hold with no
slew or capacitance violation, and the flow's final report counts no
slew violation. In the same clone after it:

* ``make -f flow/lane.mk lane-limit`` passed: +14.5 ps of setup at SS and
  +8.4 ps of hold at FF at L in ``func``, no slew or capacitance violation;
* ``signoff run signoff/fdts_lane.toml -j 8 --record`` ended ``SIGNOFF PASS`` with 27 checks passed, the lock compared, at 11.431 mW, +14.5 ps of setup at SS and +8.4 ps of hold at FF, with
  29 of 30 mutants caught and 19 of 20 in control, the survivor
  ``drop_count[15]`` stuck at 0 as in release 1.3
  (``runs/release14_lane_signoff.txt``);
* ``make sim-scan-lane sim-reset-lane sim-reset-rtl`` passed: 5 chains of
  5,113 flops, and every control output known after reset in the lane's
  netlist and in the RTL of both levels;
* ``make cell-share-lane ir-rails-lane`` passed: SLVT 1.96% of 35,871
  cells, and 0.351% on ``VDD`` and 0.407% on ``VSS`` of static IR drop in
  the lane, on an activity file from the four-state workload simulation
  that had stopped at 350 ns on the first layout;
* ``make lane-bench fifo-bench`` passed.

The lane's figures were written to that clone's ``runs/signoff.csv`` and not
committed, so the file keeps release 1.3's figures until both levels are
recorded. The two record runs below built the top on this lane.

The first record run
--------------------

``make signoff SIGNOFF_FLAGS='--record'`` at a216dbb, whose flow inputs
equal bb22222's, ran in the clone of the second layout from 07:40 UTC. The
lane's stages were up to date, its analysis at L passed, and its sign-off
ended ``SIGNOFF PASS`` again with 27 checks and the same figures. The top
was built from placement in 68 min. In its global-route stage the
incremental router's edge usage underflowed at iteration 130 of the timing
repair::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (296, 175) usage=65535 limit=3300
    global_route_post.tcl: the second timing repair stopped: GRT-0228

The stage then kept the moves of that iteration, which stood at -57 ps,
and not the repair's best state. It routed every net afresh and ended at
-105.7 ps of setup at SS, -42.7 ps of hold at FF and 29 pins over the slew
limit, up to 428 ps on the ``SE`` pins of the read gate's copies. Detailed
routing took the top to -138.4 ps of setup and -33.3 ps of hold. The
post-route ECO swapped 80 cells from RVT to LVT, inserted 15 slew and 16
hold buffers and routed every net again, and left -6.3 ps and -2.4 ps with
10 pins over the slew limit. Its slew repair works on wire-load estimates
(EST-0027), so it did not see the long wires of those pins. The top's
sign-off failed::

    FAIL  electrical   7 of 13 items passed, 85 s
            fail slew/func/SS: 10 pins over; worst _40480_/A1 0.3886 ns (at most 0.32), _46976_/B 0.3885 ns (at most 0.32)
    FAIL  slack        39 of 42 items passed, 86 s
            fail setup/func/SS: -0.003564 ns (at least 0), u_deskew_write0.event_track[2]$_SDFFE_PN0P_/QN to u_frame_control.g_track[16].track_state[1]$_SDFF_PN0_/D; 5 of 11338 endpoints miss, by 0.01024 ns in all
            fail hold/func/FF: -0.002421 ns (at least 0), u_deskew_write0.write_byte[4]$_SDFFE_PN0P_/QN to u_sram0.u_macro/wdata_in[20]; 7 of 11330 endpoints miss, by 0.0127 ns in all

and so did ``top-limit`` (-3.6 ps of setup at SS and -2.4 ps of hold at FF
at L, 10 slew violations). The lane bench, the FIFO reset bench, the bench
with assertions, the gate simulations, the power checks, the macro clock
pins and the hand-off views passed on that layout. The run was stopped at
08:58 UTC, during the top's sign-off, so its flat timing was not run.

The global-route hook now runs a second round when the timing repair stops:
it legalizes the cells, routes every net afresh and runs the margin and
timing repairs again on that route, and it fails the stage if that round
stops too (67a7c1f). Run again from the tree database at 8 threads, the
first repair stopped at the same iteration, the second ended, and the stage
read -20.4 ps of setup at SS, no hold miss and no pin over a slew or
capacitance limit (worst margin-net slew 239.9 ps).

The second record run
---------------------

``make signoff SIGNOFF_FLAGS='--record'`` at 67a7c1f ran in the same clone
from 09:19 UTC. The lane's sign-off ended ``SIGNOFF PASS`` again (27
checks, 34 min). The top was built again from placement in 73 min, since
the lane's views had been written again; its global-route stage took the
second round as above. Detailed routing left -40.6 ps of setup at SS, and
the post-route ECO swapped 24 cells to LVT (-3.1 ps, no RVT cell left on the
worst path). Routing every net again then left -15.3 ps, which the limit
ECO could not take, since it swapped RVT cells only. The top's sign-off
failed slack alone::

    FAIL  slack        41 of 42 items passed, 90 s
            fail setup/func/SS: -0.015323 ns (at least 0), u_deskew_write0.event_valid$_SDFF_PN0_/QN to u_frame_control.g_track[23].track_state[6]$_SDFF_PN0_/D; 29 of 11338 endpoints miss, by 0.1223 ns in all

Its electrical check passed, as did the power checks (IR drop 1.154% on
``VSS`` with a lane, at most 3%), the gate simulations, the hand-off views
and the benches. ``top-limit`` failed on the same path (-15.3 ps at SS in
``func``), and ``make sta-checks`` failed flat timing on it (-15.3 ps, 29
endpoints) and the clock check of the lane::

    FAIL lane slow clk_core from the lane pin: skew 50.8 ps over 40 ps

The lane's ``clk_core`` skew inside the lane, 30.7 ps in release 1.3, was
over the plan's 40 ps share; section The lane's clock skew gives its cause.

The limit ECO now swaps a path's LVT cells to SLVT where no RVT cell is left
(0e442f4). Run again on that routed top, it swapped 19 cells to SLVT and 27
to LVT, and the stage read +14.4 ps of setup at L on its own extraction.
The steps after it were run by hand on that top from 14:27 UTC, with the
commands of ``flow/scripts/signoff_all.sh``, steps 3 and 4. ``top-limit``
passed (+14.4 ps of setup at SS, +3.9 ps of hold at FF at L), and so did the
gate simulations, the power checks (SLVT 1.20% of the top's cells, 1.82% in
all), the hand-off views, the three benches and the macro clock pins.
``signoff run signoff/fdts_top.toml -j 8 --record`` ended ``SIGNOFF PASS``
with 29 checks, 85.12 mW, +14.4 ps of setup at SS and +3.9 ps of hold at FF.
``make sta-checks`` passed flat timing and failed the clock check on the
lane's skew alone (50.8 ps over 40 ps), so this top is not a sign-off of the
release: it sits on a lane that fails a check of the plan. Its figures were
not written to ``runs/signoff.csv``.

The lane's clock skew
---------------------

The clock check's figures of that lane, read from its sign-off extraction at
SS, put the latest 26 ``clk_core`` register pins behind one clock gate,
``u_regs/u_forward_gate``, at 219.0 to 222.7 ps from the lane pin, 35 ps
after the latest register that no gate feeds (187.8 ps). Every other gate's
registers ended by 204.8 ps, and the earliest register sat at 171.8 ps. The
tree builder had put a delay buffer, ``delaybuf_0_clk_core``, in front of
that gate's ``CLK`` pin and nothing else. The lane's clock report after the
tree stage (``lane_cts_clocks.txt``) already shows the same registers
latest, so the post-route ECO's routing was not the cause.

The lane's post-route ECO now runs ``flow/lane/eco_clock_gates.tcl`` ahead
of its repairs (0fb6927). Where a clock gate's latest register arrives after
the latest register that no gate feeds, it takes out each buffer that drives
that gate's ``CLK`` pin alone, nearest the gate first, while the buffer's
delay is no more than the excess. ``make -f flow/lane.mk lane-eco`` at
0fb6927, from the lane's routed database before its ECO, ran from 16:23 to
17:14 UTC. In its session, with both corners loaded, the gate was 36.1 ps
late; the script took out that buffer (23.5 ps) and left it 10.7 ps late.
The slew repair inserted two buffers on one net as before, no hold
violation was found, and the router took every signal net again from its
global route (10,140 violations after the first round, 0 after the
seventh). The flow then read +31.0 ps of setup and +8.0 ps of hold on the
extracted wires. ``runs/release14_lane_route.png`` shows this lane.

The record run
--------------

The record run was ``make signoff SIGNOFF_FLAGS='--record'`` at 0fb6927,
from 17:14:22 to 19:30:38 UTC (2 h 16 min), in a build folder copied from
the second record run's, whose lane had been taken through its new
post-route ECO just before (section The lane's clock skew). The run's lane
build therefore wrote the lane's finish and views only, and the top was
built again from synthesis, since the lane's views had changed.
``runs/release14_run.txt`` holds its summary and
``runs/release14_own_checks.txt`` excerpts of every own step, of the
floorplan checks, the base digests and the self-tests run on the same
outputs after it. Both levels ended ``SIGNOFF PASS``: ``fdts_lane`` with 27
checks and ``fdts_top`` with 29, the lock compared in both, and the
figures of both were written to ``runs/signoff.csv``. Every own step
passed. During the top's sign-off the working tree held that file and the
two layout pictures of this record as uncommitted changes.

The top's global-route stage repaired 3,005 nets with a margin and its
timing repair ended without a router stop, at +0.1 ps of setup at SS and
+0.8 ps of hold at FF. Detailed routing left -27.3 ps of setup; the
post-route ECO swapped 30 cells to LVT (-5.0 ps, no RVT cell left on the
worst path), inserted two slew buffers and one hold buffer and routed every
net again, for -1.35 ps on its own extraction. The limit ECO then swapped 47
cells, 19 of them to SLVT, for +13.1 ps at L. ``runs/release14_top_route.png``
shows the routed top.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (release run)
     - release 1.4 (record run)
   * - lane ``power_mw``
     - 11.407 mW
     - 11.421 mW
   * - top ``power_mw``
     - 85.115 mW
     - 85.003 mW
   * - lane setup SS, hold FF (sign-off)
     - +7.1, +6.4 ps
     - +31.0, +8.0 ps
   * - top setup SS, hold FF (sign-off)
     - +10.9, +1.7 ps
     - +13.1, +8.0 ps
   * - top setup SS, hold FF at L
     - +10.9, +1.7 ps
     - +13.1, +8.0 ps
   * - flat ``func`` setup SS, hold FF
     - +7.0, +0.4 ps
     - +13.1, +7.7 ps
   * - ``clk_core`` every sink, SS
     - 374.8 to 448.8, skew 74.0 ps
     - 379.1 to 459.8, skew 80.7 ps
   * - trunk to the lane pins, SS
     - 213.7 to 225.7, spread 12.0 ps
     - 210.0 to 224.2, spread 14.3 ps
   * - lane ``clk_core`` from its pin, SS
     - 172.8 to 203.5, skew 30.7 ps
     - 171.9 to 206.5, skew 34.6 ps
   * - Gray bus spread, bit delay (SS)
     - 16.8, 115.4 ps
     - 27.8, 127.1 ps
   * - lane-pin edges SS, FF
     - 110.1, 66.8 ps
     - 102.9, 65.2 ps
   * - synthesized cells, lane and top
     - 35,073 and 31,983
     - 34,982 and 31,648
   * - mutants caught, lane and top
     - 29 of 30 and 19 of 20; 29 of 30 and 18 of 20
     - 29 of 30 and 19 of 20; 29 of 30 and 18 of 20
   * - top coverage
     - 98.9% of lines, 98.4% of branches
     - 99.2% of lines, 98.8% of branches
   * - scan chains
     - 5 of 5,109 flops (lane), 23 of 25,129 (top)
     - 5 of 5,113 flops (lane), 23 of 25,143 (top)

The top's survivors are mutants 7, 99 and 102, the same three faults as in
release 1.3 under other numbers; the lane's is ``drop_count[15]`` stuck at
0, with one more in the control set that the report does not name. After
the run, in the same checkout: the floorplan checks of both placed
databases passed (lane 12 clusters, farthest row point 19.15 um; top 42
clusters, 19.78 um; the lane's placement is that of the second layout),
``make eco-base-digest`` wrote ``eco/base`` from the two final databases
and ``make eco-base-check`` passed on them, and the self-tests of the
hierarchy checks, of the macro clock-pin check and of the base digests
failed each bad input as they should.

Step times, from ``steps.txt``: lane build (finish and views) 4 min 38 s,
lane at L 2 min 32 s, lane sign-off 38 min 25 s, top build 83 min 14 s, top
at L 2 min 7 s, top sign-off 31 min 58 s, gate simulations 4 min 25 s, power
checks 15 min 16 s, hand-off 1 min 57 s, hierarchy checks 16 min 26 s.

The release run
---------------

The release run was ``make signoff SIGNOFF_FLAGS='--release'``, once and
whole, from a fresh clone of c2bdb7d with an empty build folder, from
21:19:23 UTC on 2026-12-24 to 01:28:49 UTC on 2026-12-25 (4 h 9 min 26 s), on a new
``chip`` machine (15 cores, 48 GiB) with the tool versions above. The design
inputs of c2bdb7d are those of 0fb6927, and its ``runs/signoff.csv`` holds
the record run's figures, against which the release bars judge.
``release14_release_run.txt`` holds the summary that the run printed.
Beside its lane build ran two CI runs of the project (21:16 to 21:41 and
22:33 to 22:59 UTC) and testbench builds and runs on two threads; beside the
rest only single-thread floorplan, lock and digest checks of its outputs.

The clone lay outside the folder that holds the locked files, so the lane's
sign-off reported its lock check as not applicable. A link to that folder
was then made beside the clone, after which ``signoff run
signoff/fdts_lane.toml --only lock`` passed in the clone (3 of 3 items) and
the top's sign-off, which started later, compared the lock in its own run.

Both sign-off runs ended ``SIGNOFF PASS`` with the release bars and the
record judged: ``fdts_lane`` with 27 checks and ``fdts_top`` with 30,
each with 20 of 20 figures within the release bars of
``runs/signoff.csv``. Every own step passed: both levels at L, the gate
simulations, the power checks, the hand-off views and their check, the
lane bench, the FIFO reset bench, the twelve bench runs with assertions,
the macro clock-pin check and the hierarchy timing checks. The frames
bench came after this commit (eb352ef) and is not a step of this run; it
passed on the same RTL in ``make frames-bench`` and in CI at eb352ef.
The mutant survivors are the record run's. The lane's report names its
control survivor this time (mutant 105, ``valid7 && event_valid7`` stuck at
1 in the term of ``dsk_sync``, which the testbench notes describe), beside
``drop_count[15]`` stuck at 0; the top's are mutants 7, 99 and 102.

``scripts/base_digest.py --check`` compared each routed database with its
digest in ``eco/base``, written from the record run's databases
(``make -f eco/base.mk eco-base-check`` in the clone after the run). All
five sections match at both levels (``fdts_lane``: 74,536 instances, 35,505
nets with 1,994,647 wire lines; ``fdts_top``: 84,342 instances, 34,011 nets
with 2,222,131 wire lines), so the fresh clone built the record run's
lane and top exactly, the lane's stages through detailed route and its
post-route ECO included, which the record run had taken from an earlier
build. The lane's ECO again found the forwarding-register gate 36.1 ps late
and took out its 23.5 ps delay buffer, and read +31.02 ps of setup and
+7.95 ps of hold on its extraction. Every figure of the README's targets
table, the own checks' lines among them, equals the record run's. The
floorplan checks of both placed databases passed (lane 12 clusters, 19.15
um; top 42 clusters, 19.78 um, port buffers 11.05 um at most).

.. list-table:: Steps of the release run (``steps.txt``)
   :header-rows: 1

   * - step
     - beside
     - threads
     - time
   * - lane build, synthesis to views, with its post-route ECO
     - CI runs, testbench builds
     - 6
     - 115 min 6 s (detailed route 43.6 min, ECO 48.5 min)
   * - lane sign-off
     - top build
     - ``-j 4``
     - 36 min 38 s
   * - lane at L
     - lane sign-off, top build
     - 1
     - 1 min 46 s
   * - top build, synthesis to views, with the post-route ECO and the swaps at L
     - lane sign-off
     - 6, 8 for the tree and global route, 10 for detailed route and the ECO
     - 84 min 54 s
   * - top sign-off
     - top at L, gate simulations, power checks, hand-off, benches, macro clock pins
     - ``-j 8``
     - 33 min 0 s
   * - top at L
     - top sign-off
     - 1
     - 2 min 10 s
   * - gate simulations
     - top sign-off
     - 2
     - 4 min 25 s
   * - power checks
     - top sign-off
     - 2
     - 14 min 27 s
   * - hand-off views
     - top sign-off
     - 1
     - 2 min 12 s
   * - lane bench, FIFO reset bench
     - top sign-off
     - 1
     - 34 s, 28 s
   * - bench with assertions
     - top sign-off
     - 2
     - 3 min 9 s
   * - macro clock pins
     - top sign-off
     - 1
     - 2 s
   * - hierarchy timing checks and lane-pin slew
     - nothing
     - 2
     - 16 min 26 s
   * - whole run
     -
     - at most 15
     - 4 h 9 min 26 s

What failed or went unchecked
-----------------------------

- The lane's sign-off in the release run did not compare the lock, since
  the clone lay outside the folder that holds the locked files; the lock
  was compared in a run of its own and in the top's sign-off (section The
  release run).
- The lane's clock-gate edit takes out only a buffer that drives a late
  gate alone; a late gate behind a shared buffer would be reported and
  left.
- The post-route ECO's slew repair runs on wire-load estimates (EST-0027),
  not on the extracted wires that it reports, so it misses pins that only
  the routed wires take over the limit.
- In both runs the hazard of a word group read while its track leaves
  frame A ran through an overflow only. The frames bench of eb352ef adds a
  lane reset (``dsk_lost``) and a ``TRACK_ENABLE`` write in that window,
  each at one byte of one frame, and both fail on release 1.3's RTL; they
  are in no sign-off list (top-level testbench notes, Known weaknesses).
- With random initial values (``+verilator+seed+6
  +verilator+rand+reset+2``) the top-level bench fails the Gray-step
  assertion of ``fdts_async_fifo`` at 3 ns in lane 2. A trace shows a
  power-up ``in_reset`` setting the assertion's enable before the core reset
  arrives, so the assertion's enable is at fault, not the design (top-level
  testbench notes, Known weaknesses). The assertion is unchanged.
- The SRAM power is an estimate on the abstract SRAM model.
