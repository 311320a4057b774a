Release 1.3 (not released)
==========================

Release 1.3 is a base-layer respin that takes power out of both levels by
clock gating, with release 1.2's function (``LOCK_LOST`` now in ``rtl/``)
and release 1.1's outline, pins, grid, port buffers and spare clusters
(Astilbe-FDTS plan, "Clock gating"). The lane is gated, built and signed
off in one whole run of a record build. The first build of the top missed
timing by about 100 ps and its power goal by 2.7 mW. The second build gates
the SRAM clock pins, takes the frame state's slot decode a cycle ahead and
swaps 12 cells at the view limit, and its record run ends ``SIGNOFF PASS``
at 85.115 mW with +10.9 ps setup at SS. The lane's ``clk_core`` misses the
plan's 200 ps insertion budget by 3.5 ps, so release 1.3 is not released
and release 1.2 stays the released design.

Every run used the ``chip`` machine kind (15 cores, 48 GiB) with OpenROAD
26Q2, Yosys 0.69, Verilator 5.046 and the sign-off command 1.6d. Several
builds ran side by side, so the step times here are longer than a quiet
machine gives.

Folding release 1.2 into the base
---------------------------------

Release 1.2's RTL, model and bench patches were applied to ``rtl/``,
``model/``, ``tb/`` and ``tests/``, so ``tb/fdts_tb.sv``,
``tb/fdts_lane_tb.sv`` and ``tb/icg_model.sv`` equal the locked copies
(``signoff run signoff/fdts_top.toml --only lock,design``: lock 3 of 3,
design 14 of 14). The pending list moved to ``tb/pending``. The patches,
ECO configurations, 1.1 digests and change list left the head; the
change-list script, the digest and spare-check tools stay in ``eco/`` and
``scripts/``. ``.ci/run`` passed in a clean clone with an empty ``HOME`` at
84a2381 (51 min, beside three builds): mutants 29 of 30 and 19 of 20 in
control at the top, coverage 98.8% of lines and 98.4% of branches.

Power of the release 1.2 function
---------------------------------

Both levels were built from the folded RTL before any gate was added (lane
at 2ddba2d, top at a13ecc2 on that lane) and measured with the sign-off
command's own power check, ``--only power``. ``scripts/power/breakdown.py``
splits its ``power/instances.tsv`` by group and unit
(``runs/power_breakdown_12_lane.txt``, ``runs/power_breakdown_12_top.txt``).
Every pin of both levels was annotated from the workload (121,195 and
127,892 pins, 100%).

.. list-table:: Release 1.2 function, sign-off power check (mW)
   :header-rows: 1

   * - group
     - lane
     - top
   * - clock network
     - 3.301
     - 6.133
   * - registers
     - 3.822
     - 5.702
   * - combinational
     - 5.512
     - 0.718
   * - SRAMs, Liberty power
     - 
     - 44.079
   * - SRAMs, 4 mW each added by ``power.macro_mw``
     - 
     - 32.000
   * - four lanes at the lane run's power
     - 
     - 50.536
   * - total
     - 12.634
     - 139.168

Two lines of these tables set the work. In the lane, 2,353 of the 5,111
clocked flops change in under 5% of cycles and their clock pins and leaf
share draw 2.37 mW, most of it in the error FIFO's words (0.566 mW), the
lane registers (0.399 mW), the word register (0.156 mW), the elastic
buffer's words (0.133 mW), the read data out (0.079 mW) and the error word
(0.073 mW). At the top, the clock network and registers draw 11.8 of the
top's own 12.55 mW, on 4,714 flops without a gate.

The top's own cells are 12.55 mW, not the 56.8 mW that the release 1.2
figures suggested: 44.08 mW of the top's total is the SRAMs' own Liberty
power, which the sign-off command counts on top of the 4 mW per SRAM that
``power.macro_mw`` adds. The top's goal of 125.0 mW is 14.2 mW below 139.17
mW. The lanes can give about 4.9 mW (below), so the top's own cells would
have to lose about 9.3 of their 12.55 mW, which gating can approach but is
unlikely to reach. This is review finding K2's case.

The lane
--------

26 gates were added to the lane's 16, over 1,102 more flops: each of the
eight elastic-buffer and eight error-FIFO words, ``SYNC_PATTERN``,
``DETECTOR``, ``TRACK_CONFIG``, ``FRAME_COUNT``, ``DROP_COUNT`` with
``EB_MIN_HEADROOM``, the field-write forward registers, the word register
with its frame and lost bits, the error word, the field read data and
``cfg_rdata``. The field read data now loads only on a forwarded read,
which is when it is used. Each enable is a register or a decode of up to
six gate levels of registers, and includes the reset. Measured on
``test=workload``, the gates open on 0.03% (configuration) to 17.8% (word
register) of edges.

.. list-table:: Lane, release 1.2 function against the gated lane
   :header-rows: 1

   * - figure
     - 1.2 function (2ddba2d)
     - trial (1807137)
     - record build (da8f3b4)
   * - sign-off power
     - 12.634 mW
     - 11.42 mW
     - 11.407 mW
   * - clock gates, flops behind them
     - 16, 2,848
     - 42, 3,950
     - 42, 3,950
   * - cell area after routing (flow)
     - 4,793 um2 (59%)
     - 4,859 um2 (60%)
     - 4,862 um2 (60%)
   * - worst setup at the flow's final report
     - +13.0 ps
     - +21.2 ps
     - +7.05 ps

The lane's sign-off ran three times on the record build's database
(``signoff run signoff/fdts_lane.toml --record``). The first, inside
``make signoff`` at da8f3b4, failed ``gatesim`` in all 24 runs: the top's
gate checkers, which the lane's gate simulations run at RTL around the lane
netlist, fired at the first edge, before any reset, because a gate-level run
starts every register at random. The checkers then waited for the first
reset (3f62c28), and the second whole run passed 26 checks and failed
``gatesim`` in the 12 runs of seed 2 only: a random low on the reset stages
at the first edge armed ``u_cfg_pipe.g_response[1]``'s checker, and the
next edge found it on a random bank. The checkers now arm after three edges
of reset in a row (the stages hold random values for two edges at most, and
the bench holds every reset for 50 ns), and ``gatesim`` alone was run again:
24 of 24 runs passed (``--only gatesim``, 671 s, at 40eed4e).
A third whole run on the same database, from the sources of 4ac83f7
(``signoff run signoff/fdts_lane.toml -j 6``, 38 min beside the top's
build), ended ``SIGNOFF PASS fdts_lane``: 28 checks passed, among them
gatesim (24 of 24), drc, lvs, power, ir, mutants, goals and record (its 20
figures equal to ``runs/signoff.csv``); frozen, macros, antenna, rebuilt,
levels and faults had nothing to judge. ``runs/release13_lane_signoff.txt``
is its summary.

.. list-table:: Lane sign-off, second whole run (3f62c28 sources, da8f3b4 layout)
   :header-rows: 1

   * - figure
     - release 1.2
     - release 1.3 record build
   * - power
     - 12.59 mW
     - 11.407 mW (goal 12.0 mW: met)
   * - setup at SS, ``func`` / ``shift``
     - +36.6 / +363.3 ps
     - +7.1 / +300.8 ps
   * - hold at SS / FF
     - +28.4 / +8.2 ps
     - +28.8 / +6.4 ps
   * - cell area (sign-off)
     - 4,749.65 um2
     - 4,828.74 um2
   * - synthesized cells
     - 34,568
     - 35,073
   * - wire length
     - 137,943 um
     - 145,918 um
   * - mutants, coverage
     - 30 of 30, 18 of 20; 100%, 100%
     - 29 of 30, 19 of 20 (survivor: ``drop_count[15]`` stuck at 0); coverage passed

Every other check of the run passed: design, bench, rtl, equiv, structure,
crossings, placement, grid, routing, power, ir, drc, lvs, corners,
parasitics, slack, clocks, electrical, sdc, constrained, exceptions and the
goals. ``runs/signoff.csv`` holds the lane's figures of that run. The
lane's setup at SS fell from +36.6 to +7.1 ps on a path from
``u_datapath/slot[1]`` into ``stage1_coeffs``; the cause was not traced. On
the same database ``make lane-limit`` passed (each corner and mode at L),
the scan shift simulation matched all five chains (5,109 flops, through the
gates), and the four-state reset simulations of the lane netlist and of
both RTL levels passed with ``LOCK_LOST`` read as 0 after reset.


The top
-------

102 gates cover 4,353 of the top's 4,689 flops: 32 per-track frame-state
gates, window ages and per-lane counts, read-control status and issue
fields, deskew write pointers and SRAM write registers, read-chain slices,
the C1 buffer, the register block, the configuration bus stages and the
core side of the register handshake. On the workload the flops clocked per
cycle fall from about 4,672 to about 478. The bench passes all twelve runs,
mutants catch 29 of 30 and 18 of 20 in control, and coverage is 98.8% of
lines and 98.4% of branches.

The top's clock tree was built four times on a trial top (84a2381 and
later scripts, on the trial lane's views).

1. CTS-0056: the tree builder found no ``-clk_nets`` entry for the gates'
   output nets, whose names hold escaped brackets. The nets now take plain
   names first (8288da6).
2. Each gate's clock pin was moved up the register tree to the net whose
   arrival plus the gate's subtree delay came closest to the free-running
   registers. 99 of 102 moved, 96 of them onto two level-one nets, whose
   added load left the gated registers at 484.5 ps against 385.4 ps for the
   free-running ones.
3. The gates stay on their leaves, and a chain of delay buffers goes in
   ahead of each early group (free-running leaf groups, SRAM clock buffers,
   early gates), then one more buffer ahead of each lane's leaf buffer
   (da8f3b4): 161 buffers in four rounds, gated registers 457.9 ps,
   free-running 453.2 ps, lanes 456.3 ps. After the tree's repair the
   placement estimate read +0.07 ps setup, with 1,009 hold buffers against
   538 in the ungated top.

Global routing then read -191.6 ps setup on 2,158 endpoints, which repair
brought to -31.4 ps on 53 endpoints (``u_frame_control`` track state). The
first hold repair of that stage stopped at -412.8 ps on scan paths into the
configuration bus's stage registers (RSZ-0064), and the second, after the
slew repair, cleared them: the stage ended at +15.0 ps hold at FF and
+33.0 ps at SS. The ungated top read -15.8 ps setup at the same step. The
clock report of that stage shows why: the gated registers spread from 397
to 608 ps, 210 ps of skew against 99 ps in the ungated top, because the
tree builder gives each listed gate's net a tree of its own and does not
balance those trees against each other.

4. Each gate is copied until every copy drives at most 20 registers within
   one SRAM column and 28 um of width plus height, and each copy stands at
   the centre of its registers (``cts_pre.tcl``; 6adb165). The copies are
   sinks of the register tree, so every gated register sits one gate below
   a leaf, and no tree is built behind a gate. The 102 gates became 341
   copies of ``ICGx4`` (305 with the fanout limit alone, which left 83
   clock pins at 62 to 71 ps at SS on copies spanning 40 to 56 um). After
   the tree: gated registers 406.4 ps and free-running 386.2 ps before
   matching, 205 delay buffers, skew 101 ps (an SRAM's ``rclk`` the
   latest, as in the ungated top), +0.00 ps setup and +9.2 ps hold after
   the tree's repair, 501 hold buffers against 1,009, no clock pin over
   62 ps. Global routing read -8.8 ps after its first repair and -58.3 ps
   at the end of the stage (worst path ``u_deskew_write1.event_track`` to
   ``u_frame_control.g_track[25].track_state``, launched at 491 to 508 ps
   and captured at 400 ps). On that path the launching gate hangs on a
   leaf copy in a far SRAM column whose input wire, routed round the SRAMs,
   took 63 ps against the placement estimate's straight M5 wire, and the
   matching had put one more buffer ahead of that gate.

Two changes to the matching were tried on the same placed trial top and
judged by the clock arrivals of the top's 4,609 registers after a plain
global route of the tree's database (``estimate_parasitics
-global_routing``, SS, no repair); neither was kept.

.. list-table:: Trial top, register clock arrivals on global-route wires (ps)
   :header-rows: 1

   * - tree
     - min
     - 5%
     - median
     - 95%
     - max
   * - 4, matched on the placement estimate (kept)
     - 456.5
     - 466.9
     - 488.9
     - 535.2
     - 547.8
   * - 4, matched on global-route wires of the tree
     - 455.3
     - 471.1
     - 511.1
     - 565.9
     - 574.8
   * - 4, gate leaves held to 10 gates within 25 um
     - 426.4
     - 445.3
     - 490.8
     - 554.6
     - 564.5

Matching on global-route wires only delays groups that are early, so the
late leaves, those that reach across an SRAM column, stayed late, and its
repair on the placement estimate then saw a tree it had not matched
(-43.4 ps after the tree). The tree builder counts a gate as a macro sink
and clusters such sinks four to a leaf over up to 191 um; holding the
leaves to 10 gates within 25 um moved the long wires to the free-running
registers' tree instead. Both trials stopped at this measurement.

The record build's top
~~~~~~~~~~~~~~~~~~~~~~

The top was built in the record clone on the lane of the whole lane run
above (``make -f flow/top.mk top-views`` from placement at 6adb165, global
routing and after at 9d0123b). Its tree: 102 gates split into 348 copies,
207 match buffers and one delay buffer ahead of the register tap, skew
104.2 ps with an SRAM's ``rclk`` the latest, no clock pin over 62 ps at SS,
-1.4 ps setup and +1.7 ps hold after the tree's repair (placement
estimate), 509 hold buffers.

Global routing read -249.7 ps setup before repair and -43.8 ps after the
first. The second repair, after the slew repair of the SRAM-crossing,
high-fanout and lane-pin nets, stopped in its first round twice on this
database with GRT-0228 and GRT-0229, the incremental router's edge usage
underflowing (65534 and 65535 on limits of 3,300 and 3,400), the second
time after every net had been routed afresh. The stage now keeps the
repair's moves when that happens, legalizes and routes every net afresh
(9d0123b). Without the second repair the stage ended at -118.8 ps setup at
SS and -50.3 ps hold at FF, with one lane pin over its limit and seven
pins over a slew or capacitance limit. The detailed route ended with no
violation.

.. list-table:: Top of the record build, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.2
     - routed top of 1.3, before the post-route ECO
   * - power (``--only power -D stage=5_route_before_eco``)
     - 139.14 mW (139.17 for the 1.2 function in the base)
     - 127.67 mW (goal 125.0 mW: missed by 2.67 mW)
   * - the top's own cells
     - 12.55 mW
     - 5.96 mW
   * - clock network with its gates
     - 6.13 mW (no gate)
     - 4.89 mW (348 gate copies 0.22 mW)
   * - registers
     - 5.70 mW
     - 0.58 mW
   * - combinational
     - 0.72 mW
     - 0.49 mW
   * - setup at SS, ``func`` (``--only slack``)
     - +7.3 ps
     - -102.1 ps
   * - hold (``--only slack``)
     - +8.1 ps at FF
     - -39.1 ps

``runs/power_breakdown_13_top.txt`` is the breakdown of that power run
and ``runs/release13_top_signoff.txt`` the summary of both runs. Every pin
was annotated from the workload (129,652 pins, 100%). The post-route ECO
then ran (``eco.tcl``): it found no RVT cell to swap on the worst path
(``u_frame_control.g_track[28].track_state[19]``, -102.1 ps), repaired hold
and slew on 535 nets and routed every signal net again; its own extraction
read -102.8 ps setup and -9.7 ps hold, with five pins still over the 320 ps
slew limit by up to 28.4 ps.

A whole sign-off run on the final database after the ECO
(``signoff run signoff/fdts_top.toml -j 8``, 45 min) ended ``SIGNOFF FAIL
fdts_top``: 25 checks passed, among them bench, coverage, mutants (29 of
30; survivors 7, 97 and 105 as on the RTL), equiv, crossings, gatesim (24
of 24), power (127.67 mW), ir, drc, lvs, routing, macros and levels.
Failed: clocks (port skew of ``u_skid_buffer.credit_return``, 50.6 ps
against 50 ps), electrical (seven pins over 320 ps, the worst 348.4 ps)
and record (its figures differ from release 1.2's in ``runs/signoff.csv``,
since the run was not a recording one). Open, on ``tb/pending``: slack
(-102.8 ps setup at SS, -9.7 ps hold at FF; 718 endpoints miss setup) and
the power goal. Beside it, on the same database: K1's check on the routed
top (``top-macro-clocks``: 24 macro clock pins, none behind a gate), the
scan shift through all 23 chains (25,121 flops), the four-state reset
simulations of both netlists, the SLVT share (lane 1.98%, top 1.20%, all
1.83%), static IR drop (top 1.10% VDD and 1.18% VSS, 1.45% and 1.51% with
a lane), the hand-off views, ``lane-bench`` and ``bench-assert`` passed;
``top-limit`` failed at SS in ``func`` (-102.8 ps, seven slew misses), at
SS in ``shift`` (the same seven) and at FF in ``func`` (-9.7 ps hold).

The power goal and what limits it. The top's power is the sum of four
lanes at their own run's power (4 x 11.407 = 45.63 mW), eight SRAMs at
their Liberty power and the 4 mW each that ``power.macro_mw`` adds
(8 x 9.510 = 76.08 mW), and the top's own cells. The SRAMs' Liberty power
is the energy of their ``rclk`` and ``wclk`` pins, 1.345 pJ an edge with
no condition, so only a gated SRAM clock could lower it, and K1 keeps
every SRAM clock free-running. The goal of 125.0 mW therefore leaves 3.29
mW for the top's own cells, which gating took from 12.55 to 5.96 mW; the
clock tree that reaches the 348 gates, the free-running registers, the
207 match buffers and the SRAM clock buffers draws 4.67 mW of that alone.
Clock gating is the one attempt made at the top's goal so far.

.. image:: release13_top_route.png
   :alt: Routed top of release 1.3 before its post-route ECO

``release13_top_route.png`` (legend in
``release13_top_route_picture.txt``) shows the routed top of the record
build before its ECO, by unit, over M6 and M7 with the clock wires.

K1 was checked on the trial top's tree (``make -f flow/top.mk
top-macro-clocks`` on ``4_1_cts.odb``): 24 macro clock pins (16 SRAM, 8
lane) traced to their ports, none behind a gate; with ``MACRO_CLOCKS_BAD=1``
the moved ``u_sram0.u_macro/wclk`` was reported behind
``u_cfg_pipe.g_response[0].u_response_gate.u_icg`` and the check failed.

The second build
----------------

The second build takes the top's setup miss at its cause and gates the SRAM
clock pins, which the first build's power breakdown left as the largest
line the top could still move. Its lane is the first build's signed-off
lane, so the lane's 11.407 mW holds.

Setup paths of the first build by class
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/probes/path_classes.tcl`` reads every failing setup path of the first
build's sign-off at SS in ``func`` and ``path_classes.py`` groups them by
start and end bank (``release13_top_paths_first.txt``). Every one of the 718
failing endpoints launches more than 30 ps after its capture clock, and 411
carry more than the plan's 820 ps of logic and wire. The largest groups, in
ps (means, worst slack):

.. list-table::
   :header-rows: 1

   * - start to end
     - endpoints
     - worst slack
     - launch
     - capture
     - clock to output
     - cells
     - wire
   * - ``a_head`` to ``track_state``
     - 354
     - -102.8
     - 475.0
     - 390.0
     - 77.4
     - 705.8
     - 149.8
   * - ``event_valid`` to ``track_state``
     - 239
     - -84.8
     - 476.9
     - 381.0
     - 155.8
     - 695.8
     - 67.1
   * - ``frame_open`` to ``count_state``
     - 47
     - -79.6
     - 475.5
     - 394.7
     - 78.5
     - 735.7
     - 107.4

``a_head[0]`` takes the same next state as ``head`` and synthesis merges
the two, so its paths are those of ``head`` into the slot decode that
follows a retirement (``open_after``, ``head_after``, ``newest``, ``fresh``,
``free_exists``, ``newest_running``), which the whole die's frame state
reads. The launch is late because these registers hang on leaves fed from
a level-one net of 26 loads and 100 fF whose wire runs round the SRAM
columns (a 141 ps leaf stage), and the captures behind matched gate copies
arrive early.

Logic
~~~~~

The slot decode is now taken a cycle ahead. ``fdts_read_control`` gives the
frame state its next ``frame_complete`` (``frame_complete_next``, the
registered decision's own input), and ``fdts_frame_control`` registers the
decode of the slot registers' next state. Every register involved is on the
free clock, so each holds exactly the value that the same decode of the
present state gives, and the reset values are the decode of the reset state.
The per-track unread count is masked after each slot's word count rather
than before it, which takes ``frame_open`` out of the adders' inputs and
leaves the sum unchanged modulo 128. The locked bench passes 20 of 20 and
``make bench-assert`` passes on the new RTL (a7be478). No latency changes.

A third build (``release13_trial_b3.patch``) also registered each event's
track decoded with its valid in the deskew writers (``event_select``), so
that the frame state's event paths start from a one-hot register. Its
placement estimate after the tree read +3.8 ps against +1.8 ps, but global
routing after repair read +0.24 ps against the second build's +2.69 ps, and
the worst paths moved to the new registers' own inputs and to the reset
into the skid buffer's gates. It was not routed, and its changes were not
kept.

SRAM port clock gating
~~~~~~~~~~~~~~~~~~~~~~

Each SRAM clock pin now has a gate of its own in ``fdts_sram_128x64``:
``wclk`` behind ``u_write_gate`` enabled by ``write_enable`` and ``rclk``
behind ``u_read_gate`` enabled by ``read_enable``, test enable ``scan_en``.
The macro acts on an edge only with that port's enable, so its function is
unchanged. The write enable is a register of the deskew writer and the read
enable a three-input decode of the read chain's slice registers. Before the
tree, ``cts_pre.tcl`` sizes each of the 16 gates to ``ICGx8DC`` for its
25 fF pin and takes its clock pin off the tree; after it, ``cts_post.tcl``
places each gate beside its macro pin and feeds both gates of an SRAM from a
leaf buffer of their own on the input net of the nearest flop's leaf, and
the matching treats each gate as a group. On the workload ``wen_in`` is high
3.4% of cycles and ``ren_in`` 0.43% (the first build's activity).

K1 changed with the gates. ``top-macro-clocks`` now passes a macro clock pin
that is free-running or behind exactly one gate whose ``ENA`` and the same
port's enable pin reach one driver through non-inverting buffers, and it was
seen to fail on a gate on another net, on swapped port enables and on an
inverter on a gate's enable (``release13_macro_clocks.txt``).

The tree
~~~~~~~~

The second build's tree clocked ``u_sram7``'s ``rclk`` at 478.7 ps against
about 413 ps for the flops at SS after matching, since its gates sat one
buffer below the flops' leaf level, and the matching only adds delay. The
third build hung the gates on the leaf's input net instead, which took the
SRAMs off the latest end of the tree. Non-leaf clock nets already route on
M4 to M7 (the platform's ``MIN_CLK_ROUTING_LAYER``). A standalone global
route of the first build's tree with the 14 upper clock nets that cross the
SRAM columns held to M5 and above did not converge in 30 rounds, but neither
did the same script with M4 to M7, so the probe did not model the flow's
own global route and was dropped. The layer range stays the platform's, the
matching stays on the placement estimate, and no useful skew was added.

Stage figures
~~~~~~~~~~~~~

.. list-table:: Top setup at SS by stage (ps)
   :header-rows: 1

   * - stage
     - first build
     - second build (a7be478)
     - third build (542ea85)
   * - after the tree and its repair (placement estimate)
     - -1.4
     - +1.76
     - +3.79
   * - global route, before repair
     - -249.7
     - -232.8
     - -199.6
   * - global route, after the first repair
     - -43.8
     - +0.20
     - +0.13
   * - end of the global-route stage
     - -118.8
     - +2.69
     - +0.24
   * - routed, before the post-route ECO (sign-off ``--only slack``)
     - -102.1
     - -14.4
     - not routed
   * - after the post-route ECO (ECO's own extraction)
     - -102.8
     - +8.75
     - 
   * - after the post-route ECO (sign-off ``--only slack`` and the whole
       run)
     - -102.8
     - +4.2
     - 
   * - at L after the post-route ECO (``top-limit``)
     - -102.8
     - -20.8
     - 
   * - after the swaps at L (sign-off and ``top-limit``)
     - 
     - +10.9 and +10.9
     - 

Detailed routing ended with no violation. Before the post-route ECO the
sign-off read -14.4 ps setup at SS on 9 endpoints, all ``event_track`` into
the frame state with 838 ps of logic and wire launched 72 ps after capture
(``release13_top_paths_second.txt``), and passed hold, clocks (port skew of
``u_skid_buffer.credit_return`` 30.3 ps against 50 ps) and electrical (worst
data edge 299.2 ps against 320 ps). The ECO swapped 4 RVT cells to LVT on
that path and repaired slew with 10% in hand (``TOP_ECO_SLEW_MARGIN``,
65ff50c), which changed 6 nets, and routed every net again.

The sign-off then read +4.2 ps setup at SS and ``top-limit`` -20.8 ps at L,
both on ``c1_ready`` into ``u_skid_buffer.read_pointer``: 450 ps of input
budget, two hold buffers and an input buffer (127 ps at L, 98 ps with the
driving cell), and six RVT cells with a BUFx6f of 47 loads, into a flop
clocked 74 ps earlier than the register that the input budget counts
from. A new stage after the final database (``eco_limit.tcl``) times the top at SS in ``func`` with an
edge of L at every data input and swaps the RVT cells of each path under
10 ps to LVT on the routed database with every wire kept, leaving hold
buffers as they are. It made 12 swaps in two rounds (``c1_ready``, then a
read-control quarter maximum at +8.7 ps), and setup came to +10.9 ps at
sign-off and at L with hold at FF unchanged at +1.7 ps. The stage was run
on a copy of the build and its result then took the build's place, so the
final database is the one that ``top-final`` now makes.

Sign-off of the second build
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The record run of the top (``signoff run signoff/fdts_top.toml -j 8
--record`` at 6b96013, with ``tb/pending`` empty) ended ``SIGNOFF PASS
fdts_top``, 29 checks, and wrote its 18 figures to ``runs/signoff.csv``
(``release13_top_record.txt``). The lane's record run had ended ``SIGNOFF
PASS fdts_lane`` with 27 checks and figures equal to those already there
(``release13_lane_record.txt``). The own checks on the same databases are
in ``release13_own_checks_second.txt``.

.. list-table:: Top of release 1.3, first and second build, sign-off figures
   :header-rows: 1

   * - figure
     - release 1.2
     - first build
     - second build
   * - power (``power_mw``, goal 125.0 mW)
     - 139.14 mW
     - 127.67 mW
     - 85.115 mW
   * - the eight SRAMs with their port gates, Liberty and
       ``power.macro_mw`` (estimates on the abstract SRAM model)
     - 76.08 mW
     - 76.08 mW
     - 33.89 mW
   * - the top's own cells, the SRAM port gates among them
     - 12.55 mW
     - 5.96 mW
     - 5.61 mW
   * - clock network with its gates
     - 6.13 mW
     - 4.89 mW
     - 4.50 mW
   * - setup at SS, ``func``
     - +7.3 ps
     - -102.8 ps
     - +10.9 ps
   * - setup at L, SS, ``func`` (``top-limit``)
     - 
     - -102.8 ps
     - +10.9 ps
   * - hold at FF
     - +8.1 ps
     - -9.7 ps
     - +1.7 ps
   * - port skew of ``u_skid_buffer.credit_return`` at SS (at most 50 ps)
     - 
     - 50.6 ps
     - 30.4 ps
   * - worst data edge at SS (at most 320 ps)
     - 
     - 348.4 ps
     - passes, 0 pins over
   * - ``clk_core`` across the hierarchy at SS (``make sta-checks``)
     - 
     - 373.0 to 478.8 ps, skew 105.9 ps
     - 374.8 to 448.8 ps, skew 74.0 ps
   * - cell area
     - 4,666.11 um2
     - 4,810.4 um2
     - 4,638.7 um2

The SRAM lines rest on the abstract SRAM model. Each SRAM is counted at its
Liberty power plus the 4 mW of ``power.macro_mw``; the gates take the
Liberty part from 5.51 to 0.24 mW an SRAM (4.236 mW in all against 9.510),
because the clock-pin energy of 1.345 pJ an edge is now charged only on the
3.4% of cycles with a write and the 0.43% with a read. This is the second
power attempt. The goal is met with it, so no third attempt was made.
``power_breakdown_13_top_second.txt`` is the breakdown of the record run.

Beside the sign-off, on the same databases, every own check passed but one.
``top-limit`` and ``lane-limit`` pass (top +10.9 ps at SS in ``func`` at L,
+151.9 ps in ``shift``, +1.7 ps hold at FF). K1's check passes on the routed
top, 16 SRAM pins gated and 8 lane pins free-running, and its self-test
passes. The scan shift passes through all 23 chains (25,129 flops) and 5
lane chains (5,109 flops), and the four-state reset simulations of both
netlists pass. The SLVT share is 1.18% at the top and 1.83% in all. Static IR
drop is 0.81% on VDD and 0.75% on VSS at the top, and 1.17% and 1.07% with a
lane. ``make sta-checks`` ran every check: flat timing, the Gray buses (16
flat and 4 lane buses, longest bit 115.4 ps, largest spread 16.8 ps at SS),
the port buffers and the lane-pin slew pass, and ``clk_core`` across the
hierarchy meets its 600 ps and 100 ps. The lane's own ``clk_core`` fails its
200 ps budget: 172.8 to 203.5 ps from the lane pin at SS, 44 sinks over,
the latest behind ``u_regs.u_sync_pattern_gate`` (30.7 ps skew, within 40
ps). The lane is the first build's, so the miss was there before
(``release13_sta_checks_first.txt``), and the lane's sign-off clocks check
does not judge this budget.

.. image:: release13_top_route_second.png
   :alt: Routed top of the second release 1.3 build

``release13_top_route_second.png`` (legend in
``release13_top_route_second_picture.txt``) shows the final database of the
second build by unit, over M6 and M7 with the clock wires.

What failed or went unchecked
-----------------------------

- The lane's ``clk_core`` reaches 203.5 ps from the lane pin at SS against
  the plan's 200 ps inside a lane (``make sta-checks``, clock-tree-lane), on
  the lane of the first build, which the second build kept. It was not
  rebuilt, since a lane change would change the views that the top's tree
  is balanced to. Release 1.3 is therefore not released, and no release
  run was made.
- The record run was made as one sign-off run of each level with
  ``--record`` and the own checks beside them, not as ``make signoff
  SIGNOFF_FLAGS='--record'`` from a fresh clone, because both levels were
  already built.
- The first build's top missed setup by 102.8 ps, hold by 9.7 ps, its port
  skew and its slew limit, and its power goal (127.67 mW). Those figures
  stand in this record. The second build meets them.
- The third build (``event_select``, SRAM gates at the leaf level) was
  judged at global routing only and not kept.
- Not tried: upper clock nets held to M5 and above in the flow itself
  (the standalone probe did not model the flow's global route), the
  matching judged on global-route wires, and useful skew.
- The sign-off's power of the SRAMs is an estimate on the abstract SRAM
  model (Liberty clock-pin energy and ``power.macro_mw``), and the 4 mW of
  ``power.macro_mw`` was not changed.
- The sign-off command builds the bench without Verilator's ``--assert``,
  so it never evaluates the gate checkers; ``make bench-assert`` runs them
  instead. Mutant survivors of the top: the lane-0 masked-count gate's
  enable inverted, the ``frame_open`` term of ``slots_changed`` and a
  read-chain slice bit stuck at 1 in ``sram_read_enable`` (mutants 7, 105
  and 97; all three in ``tb/README.rst``, "Known weaknesses"). In
  the lane, ``drop_count[15]`` stuck at 0 and an existing ``dsk_sync`` term.
- ``duplicates`` lists the centre of a gate copy's registers in
  ``flow/top/cts_pre.tcl`` beside ``columns::centre`` in
  ``flow/top/columns.tcl``: the same sum in integer database units rather
  than microns. It stays as written, since both builds' trees were made
  with it. It also lists the swap loop of ``flow/top/eco_limit.tcl`` beside
  that of ``flow/top/eco.tcl``, and its reading of the SDC at L beside
  ``flow/scripts/level_at_limit.tcl``. Both stay as written for now, since
  the second build's final database was made with them and a shared
  procedure was not run again in this release.
