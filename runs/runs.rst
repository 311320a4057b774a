Run table
=========

Each row is one run that decided something. Slack is clk_core setup at SS
with 5% derates and 30 ps uncertainty on ideal clocks unless the row says
otherwise; hold, overflow and DRC are given once the run reaches the stage
that measures them. The records beside this file give the causes and
fixes.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - first synthesis, FFE_TAPS 10
     - 7da8bc5 + datapath
     - ``fdts_lane``
     - global placement
     - -4.2
     - -15.4
     - 
     - 
     - 
     - 4,820 (39,467 cells)
     - ``lane_ffe_taps.rst``
   * - FFE_TAPS 8
     - d668c39
     - ``fdts_lane``
     - detailed placement
     - -6.4
     - -17.9
     - 
     - 
     - 
     - 4,327 (35,157 cells)
     - ``lane_place.rst``
   * - testbench and mutants
     - d826bc9
     - ``fdts_top``
     - RTL simulation
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench.rst``
   * - top, first placement
     - 23be0cc
     - ``fdts_top``
     - detailed placement
     - -859.1
     - -697,208
     - 
     - 
     - 
     - 4,202 (about 30,100 cells)
     - ``top_place.rst``
   * - top, frame and read control pipelined
     - 34b5e93
     - ``fdts_top``
     - detailed placement
     - -204.8
     - -137,126
     - 
     - 
     - 
     - 4,317
     - ``top_place.rst``
   * - lane, stage-6 selects one-hot
     - 98e57ff
     - ``fdts_lane``
     - detailed placement
     - +32.8
     - 0
     - 
     - 
     - 
     - 4,271 (34,568 cells)
     - ``lane_place.rst``
   * - top, closed slots held clear
     - dae21a3
     - ``fdts_top``
     - detailed placement
     - -17.7
     - -301
     - 
     - 
     - 
     - 4,403
     - ``top_place.rst``
   * - lane, routed, full sign-off (``SIGNOFF PASS``)
     - fe7fcff
     - ``fdts_lane``
     - GDS and sign-off
     - +37.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,733 (34,973 cells)
     - ``lane_route.rst``
   * - top, SRAM pairs facing a channel (run A)
     - fe7fcff + top flow
     - ``fdts_top``
     - global route, stopped
     - +0.0 after the tree
     - 0
     - +6.7 (FF)
     - 6,812 after 25 rounds
     - 
     - 
     - ``top_route.rst``
   * - top, SRAM pairs back to back (run B)
     - 6068f8e
     - ``fdts_top``
     - global route, stopped
     - +0.5 after the tree
     - 0
     - +10.0 (FF)
     - 44,555 after 20 rounds
     - 
     - 
     - ``top_route.rst``
   * - top, 8.25 um band (run C)
     - 8682407
     - ``fdts_top``
     - global route, stopped
     - +0.2 after the tree
     - 0
     - +10.0 (FF)
     - 1,200 to 4,800
     - 
     - 4,485 (33,026 cells)
     - ``top_route.rst``
   * - top, 11.76 um band (run D)
     - 5c20b8a
     - ``fdts_top``
     - global route, stopped
     - +0.3 after the tree
     - 0
     - +10.0 (FF)
     - 800 to 2,800, at the lane pins
     - 
     - 
     - ``top_route.rst``
   * - top, leaf nets without the trunk's rule in global routing (run E)
     - defc02e, judged at 2aace2f
     - ``fdts_top``
     - GDS, views, full sign-off run (FAIL, four misses pending)
     - +4.1 (sign-off, extracted)
     - 0
     - +2.1 (FF)
     - 0
     - 8 (M4.W.3), router 0
     - 4,499 (33,123 cells)
     - ``top_route.rst``
   * - lane, sign-off again
     - d21b125
     - ``fdts_lane``
     - full sign-off run (PASS)
     - +37.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,733 (34,973 cells)
     - ``lane_route.rst``
   * - top, SRAM leaf buffers, slew margin, M4 trunk width (run F)
     - 804dec6, from run E's placement, set back in 05a3451
     - ``fdts_top``
     - GDS and views; sign-off of clocks, electrical and slack only
     - -13.4 (sign-off, extracted)
     - -21.0
     - -0.3 (FF)
     - 0
     - router 6 (Rect Only, M5)
     - 
     - ``top_route.rst``
   * - lane, sign-off on this machine
     - f0b432d
     - ``fdts_lane``
     - full sign-off run (PASS), same figures
     - +37.4
     - 0
     - +7.9 (FF)
     - 0
     - 0
     - 4,733 (34,973 cells)
     - ``lane_route.rst``
   * - top, C1 output, south-port buffers, crossing repairs (run G)
     - f0b432d RTL, flow of dbcda27
     - ``fdts_top``
     - GDS and views; sign-off stopped in DRC, electrical failed on one net
     - +11.4 (flow, extracted)
     - 0
     - +0.6 (FF, flow)
     - 0
     - router 0
     - 
     - ``top_route.rst``
   * - top, run G after the first ECO
     - 35905b5
     - ``fdts_top``
     - GDS and views; sign-off stopped in DRC, routing failed (patches lost)
     - +11.6 (flow, extracted)
     - 0
     - +8.1 (FF, flow)
     - 0
     - router 0; 16,814 Min_Area on M2 at sign-off
     - 4,614 (33,403 cells)
     - ``top_route.rst``
   * - top, run G with the ECO run again (final)
     - 8316df3, judged at 16b14e2
     - ``fdts_top``
     - GDS, views, full sign-off run (PASS, pending list empty)
     - +11.6 (sign-off, extracted)
     - 0
     - +8.1 (FF)
     - 0
     - 0
     - 4,614 (33,403 cells)
     - ``top_route.rst``
   * - top, run H: limited lane views, wider slew and hold margins, scan_mode drivers
     - 0f27a5e to 4fa7691
     - ``fdts_top``
     - GDS and views; sign-off trial failed electrical on two ``scan_mode`` pins at FF (26.5 and 25.9 ps against 22.7); flat timing passed
     - +12.1 (flow, extracted)
     - 0
     - +4.5 (FF, flow)
     - 0
     - router 0
     - 
     - ``top_route.rst``
   * - top, run I: scan_mode drivers FIRM above their pins, VT-swap ECO
     - 6e72954
     - ``fdts_top``
     - GDS, views, full sign-off run (PASS, pending list empty), flat timing and every own check passed
     - +14.8 (sign-off, extracted)
     - 0
     - +7.3 (FF)
     - 0
     - 0
     - 4,611 (34,425 cells)
     - ``top_route.rst``
   * - first release run: ``make signoff SIGNOFF_FLAGS='--release --record'`` from a fresh clone
     - da42f5a
     - both
     - lane build (66 min); both sign-off steps refused ``--record`` beside ``--release`` (SIGNOFF ERROR); stopped in the top's global route
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release.rst``
   * - release run: ``make signoff SIGNOFF_FLAGS='--release'`` from a fresh clone (release 1.0)
     - 0b305f9
     - both
     - both levels to GDS and views, both sign-off runs with ``--release`` (PASS), every own check passed, 2 h 43 min; every figure equal to run I's and the lane's of f0b432d
     - +14.8 top, +37.4 lane (sign-off, extracted)
     - 0
     - +7.3 top, +7.9 lane (FF)
     - 0
     - 0
     - 4,611 (34,425 cells) top, 4,733 (34,973 cells) lane
     - ``release.rst``
   * - release 1.1 trial: the top to global route on the new views of release 1.0's lane
     - f659056
     - ``fdts_top``
     - global route, after the margin repair; 42 spare clusters, no ``scan_mode`` drivers
     - +0.2 (global route)
     - 0
     - +15.0 (FF)
     - 0
     - 
     - 
     - ``release11.rst``
   * - release 1.1 record run: ``make signoff SIGNOFF_FLAGS='--record'``
     - f659056 lane, 4732916 top
     - both
     - both sign-off runs PASS with ``--record``; the top's view check and the top at L = 160 ps failed, fixed in d900b6a and 2b37f13 on the same build
     - +7.3 top, +37.0 lane (sign-off, extracted)
     - 0
     - +8.1 top, +8.2 lane (FF)
     - 0
     - 0
     - 4,666 (34,924 cells) top, 4,750 (35,128 cells) lane
     - ``release11.rst``
   * - release 1.1 release run: ``make signoff SIGNOFF_FLAGS='--release'`` from a fresh clone
     - 2b37f13
     - both
     - both levels to GDS and views, both sign-off runs with ``--release`` (PASS), every own step passed, 1 h 47 min; every figure equal to the record run's
     - +7.3 top, +37.0 lane (sign-off, extracted)
     - 0
     - +8.1 top, +8.2 lane (FF)
     - 0
     - 0
     - 4,666 (34,924 cells) top, 4,750 (35,128 cells) lane
     - ``release11.rst``
   * - release 1.2 trial: the lane ECO at 8 threads, both ECO sign-off runs and the own checks, by hand on the 1.1 build
     - 8ab15c4 and working tree
     - both
     - lane ECO route, final report, GDS and views; lane 28 checks passed, record failed (no row yet); top 28 passed, record, levels (the lane's trial was not PASS) and frozen failed, the last not read until the record run
     - +7.3 top, +36.6 lane (sign-off, extracted)
     - 0
     - +8.1 top, +8.2 lane (FF)
     - 0
     - 0
     - 4,666 top, 4,750 lane (35,128 cells, 0 added)
     - ``release12.rst``
   * - release 1.2 record run: ``make eco-signoff ECO_SIGNOFF_FLAGS='--record'``
     - 6d786d2, top sign-off again at 3ca6904
     - both
     - 1.1 base (top again from synthesis), both digests matched, lane ECO SIGNOFF PASS (28); top ECO failed frozen (start is the final layout itself), fixed by the 1.1 DEF as start: SIGNOFF PASS (30)
     - +7.3 top, +36.6 lane (sign-off, extracted)
     - 0
     - +8.1 top, +8.2 lane (FF)
     - 0
     - 0
     - 4,666 top, 4,750 lane (35,128 cells, 0 added, removed, moved or resized)
     - ``release12.rst``
   * - release 1.2 release run: ``make eco-signoff ECO_SIGNOFF_FLAGS='--release'`` from a fresh clone
     - 3ca6904
     - both
     - 1.1 base rebuilt from synthesis at both levels, both digests matched, lane ECO SIGNOFF PASS (29), top ECO SIGNOFF PASS (31), every own step passed, 2 h 0 min; every figure equal to the record run's
     - +7.3 top, +36.6 lane (sign-off, extracted)
     - 0
     - +8.1 top, +8.2 lane (FF)
     - 0
     - 0
     - 4,666 top, 4,750 lane (35,128 cells, 0 added, removed, moved or resized)
     - ``release12.rst``
   * - release 1.2 function in the base, for the power breakdown
     - 2ddba2d lane, a13ecc2 top
     - both
     - routed, views; sign-off power check only: lane 12.634 mW, top 139.17 mW
     - +13.0 lane (flow's final report)
     - 
     - 
     - 
     - 
     - 4,793 lane (flow)
     - ``release13.rst``
   * - release 1.3 trial lane, clock-gated
     - 1807137
     - ``fdts_lane``
     - routed, views; sign-off power check only: 11.42 mW
     - +21.2 (flow's final report)
     - 
     - 
     - 0
     - 
     - 4,859 (flow)
     - ``release13.rst``
   * - release 1.3 trial top, clock-gated, three clock trees
     - 84a2381 with 8288da6 and da8f3b4 scripts
     - ``fdts_top``
     - CTS-0056 on escaped net names; gates moved up the tree: gated registers 99 ps late; delay chains: 161 buffers, registers and lanes within 5 ps; global routing -191.6 ps before repair
     - -31.4 (global routing, after repair)
     - -5,100
     - +15.0 (FF, end of global routing; the first hold repair stopped at -412.8 on scan paths, the second cleared them)
     - 
     - 
     - 
     - ``release13.rst``
   * - release 1.3 record build: ``make signoff SIGNOFF_FLAGS='--record'`` in a clone
     - da8f3b4
     - both
     - lane routed and signed off except gatesim (0 of 24: gate checkers before the first reset); top stopped at global placement
     - +7.1 lane (sign-off, SS)
     - 0
     - +6.4 lane (FF)
     - 0
     - 0
     - 4,862 lane (flow)
     - ``release13.rst``
   * - release 1.3 lane, whole sign-off: ``signoff run signoff/fdts_lane.toml -j 6`` in the record clone
     - da8f3b4 layout, 4ac83f7 sources
     - ``fdts_lane``
     - ``SIGNOFF PASS``, 28 checks, gatesim 24 of 24, record 20 of 20 figures equal
     - +7.1 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 4,828.74 (sign-off)
     - ``release13.rst``
   * - release 1.3 record build's top: ``make -f flow/top.mk top-views`` in the record clone
     - 6adb165 to global placement and the tree, 9d0123b after
     - ``fdts_top``
     - 348 gate copies, skew 104.2 ps after the tree; global routing -249.7 ps before repair, -43.8 ps after the first, the second stopped by GRT-0228; routed with 0 violations; sign-off power 127.67 mW before the post-route ECO
     - -102.1 (sign-off, SS, routed before the ECO); -102.8 after the ECO
     - -38,562 (global routing)
     - -39.1 (sign-off, FF, before the ECO); -9.7 after it
     - 0
     - 0 (router)
     - 
     - ``release13.rst``
   * - release 1.3 trial tops: gate copies and two matchings
     - 6adb165 and trial scripts, on the trial top's placement
     - ``fdts_top``
     - gate copies: -0.00 ps after the tree, -8.8 ps after the first global-route repair and -58.3 ps at the stage's end; matching on global-route wires and 10-gate leaves judged by clock arrivals after a plain global route and dropped
     - -58.3 (global routing)
     - 
     - +10.7 (FF, global routing)
     - 0
     - 
     - 
     - ``release13.rst``
   * - release 1.3 second build's top: ``make -f flow/top.mk top-views``
     - a7be478 (RTL and flow to detailed route), 65ff50c (post-route ECO)
     - ``fdts_top``
     - SRAM port gates and the slot decode a cycle ahead; 330 gate copies, +1.76 ps after the tree; global routing -232.8 ps before repair, +0.20 ps after the first, +2.69 ps at the stage's end; routed with 0 violations, -14.4 ps at sign-off before the ECO; the ECO swapped 4 cells to LVT
     - +4.2 (sign-off, SS, after the ECO); -20.8 at L (``top-limit``)
     - 0 (sign-off)
     - +1.7 (sign-off, FF)
     - 0
     - 0 (router)
     - 
     - ``release13.rst``
   * - release 1.3 third build's top, to global routing: ``make -f flow/top.mk top-grt``
     - 542ea85 (branch, not kept; ``release13_trial_b3.patch``)
     - ``fdts_top``
     - ``event_select`` one-hot from the deskew writers and the SRAM gates on the leaf level; +3.79 ps after the tree; global routing -199.6 ps before repair, +0.13 ps after the first, +0.24 ps at the stage's end; not routed
     - +0.24 (global routing)
     - 0
     - +4.96 (global routing)
     - 0
     - 
     - 
     - ``release13.rst``
   * - release 1.3 lane, record run: ``signoff run signoff/fdts_lane.toml -j 4 --record``
     - e933830 sources, da8f3b4 layout
     - ``fdts_lane``
     - ``SIGNOFF PASS``, 27 checks, figures written to ``runs/signoff.csv`` (equal to those there)
     - +7.1 (sign-off, SS)
     - 0
     - +6.4 (FF)
     - 0
     - 0
     - 4,828.7 (sign-off)
     - ``release13_lane_record.txt``
   * - release 1.3 release run: ``make signoff SIGNOFF_FLAGS='--release'`` from a fresh clone
     - 1e49389
     - both
     - both levels to GDS and views, lane ``SIGNOFF PASS`` (28 checks) and top ``SIGNOFF PASS`` (30) with ``--release``, every own step passed, 2 h 16 min 30 s; both routed databases match the record digests in ``eco/base``; every figure equal to the record runs', the lane ``clk_core`` check now passing against 230 ps
     - +10.9 top, +7.1 lane (sign-off, extracted)
     - 0
     - +1.7 top, +6.4 lane (FF)
     - 0
     - 0
     - 4,638.7 (31,983 cells) top, 4,828.7 (35,073 cells) lane
     - ``release13.rst``
   * - release 1.4 first layout: ``make signoff`` in a clone of 2f672ac, the sign-offs with ``--record`` after the clone was brought to e3d663d (tests and documents only)
     - 2f672ac, e3d663d
     - both
     - lane ``SIGNOFF PASS`` (26 checks, the lock not compared in that clone), top built and at L, then the power checks' four-state workload simulation stopped with ``c1_valid`` unknown at 350 ns (the FIFO reset's ``cleared`` flag kept its power-up value); run stopped
     - +17.4 lane (sign-off); top -19.75 routed before the post-route ECO's 48 swaps, +0.12 after, +13.6 at L
     - 0
     - +8.6 lane, +4.7 top at L (FF)
     - 0
     - 0
     - 4,830.6 lane (sign-off)
     - ``release14.rst``
   * - release 1.4 second layout: ``make signoff SIGNOFF_FLAGS='--record'`` from a fresh clone
     - dd1a913
     - both
     - lane built (64 min), ``lane-limit`` failed and the lane sign-off failed electrical (63 pins of one 96-load datapath net over 320 ps, up to 369.7 ps); stopped during the top's placement
     - +23.9 lane at L
     - 0
     - +8.6 lane (FF, at the routed stage)
     - 0
     - 0
     - 
     - ``release14.rst``
   * - release 1.4 third layout: ``make signoff SIGNOFF_FLAGS='--record'`` in the clone of the second layout, from the lane's post-route ECO on
     - c488c17
     - ``fdts_lane``
     - the ECO inserted two buffers on the 96-load net; the route of the 30 changed nets alone left 912,743 violations after its first round and stopped on DRT-0206; lane build failed, run stopped
     - +23.9 (before the ECO, extracted)
     - 0
     - +8.6 (FF, before the ECO)
     - 
     - 912,743
     - 
     - ``release14.rst``
   * - release 1.4 lane of bb22222: ``make -f flow/lane.mk lane-views`` from the lane's post-route ECO on, then ``lane-limit`` and ``signoff run signoff/fdts_lane.toml -j 8 --record``, in the clone of the second layout
     - bb22222
     - ``fdts_lane``
     - ECO: two buffers, every net routed again in 39 min, 0 violations; ``lane-limit`` passed; lane ``SIGNOFF PASS`` (27 checks, 11.431 mW); top not built
     - +14.5 (sign-off, SS)
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - 4,827.0 (sign-off; 34,982 cells)
     - ``release14.rst``
   * - release 1.4 first record run: ``make signoff SIGNOFF_FLAGS='--record'`` in the clone of the second layout, top from placement
     - a216dbb
     - ``fdts_top``
     - global-route repair stopped on GRT-0228 (-105.7 ps at global route); ECO left 10 pins over the slew limit; top sign-off FAIL (electrical, slack); stopped
     - -3.6 (sign-off, SS)
     - -10.2
     - -2.4 (FF)
     - 0
     - 
     - 
     - ``release14.rst``
   * - release 1.4 second record run: as above, with the second repair round of the global-route stage
     - 67a7c1f
     - ``fdts_top``
     - top sign-off FAIL (slack only); ``top-limit`` and flat timing FAIL on one path; lane ``clk_core`` skew 50.8 ps over its 40 ps share; lane ``SIGNOFF PASS`` again
     - -15.3 (sign-off, SS)
     - -122.3
     - +3.9 (FF, at L)
     - 0
     - 0
     - 4,668.6 (sign-off; 31,648 cells)
     - ``release14.rst``
   * - release 1.4 limit ECO with SLVT swaps on the second record run's routed top
     - 0e442f4
     - ``fdts_top``
     - 19 cells to SLVT, 27 to LVT; steps 3 and 4 by hand: top ``SIGNOFF PASS`` (29 checks, 85.12 mW), every own step passed but the clock check, which read the lane's ``clk_core`` skew at 50.8 ps over its 40 ps share
     - +14.4 (sign-off, SS)
     - 0
     - +3.9 (FF)
     - 0
     - 0
     - 
     - ``release14.rst``
   * - release 1.4 lane post-route ECO with the clock-gate buffer edit: ``make -f flow/lane.mk lane-eco`` from the routed lane before its ECO
     - 0fb6927
     - ``fdts_lane``
     - one delay buffer taken out of the forwarding-register gate's feed (36.1 ps late, 10.7 ps after); two slew buffers; every net routed again, 10,140 violations after the first round, 0 after the seventh; 51 min
     - +31.0 (flow extraction)
     - 0
     - +8.0 (flow extraction)
     - 0
     - 0
     - 
     - ``release14.rst``
   * - release 1.4 record run: ``make signoff SIGNOFF_FLAGS='--record'`` on that lane, top from synthesis
     - 0fb6927
     - both
     - lane ``SIGNOFF PASS`` (27 checks, 11.421 mW) and top ``SIGNOFF PASS`` (29 checks, 85.003 mW), figures written to ``runs/signoff.csv``, every own step passed (lane ``clk_core`` skew 34.6 ps), 2 h 16 min
     - +13.1 top, +31.0 lane (sign-off, SS)
     - 0
     - +8.0 top, +8.0 lane (FF)
     - 0
     - 0
     - 4,629.3 (31,648 cells) top, 4,826.8 (34,982 cells) lane
     - ``release14.rst``
   * - release 1.4 release run: ``make signoff SIGNOFF_FLAGS='--release'`` from a fresh clone with an empty build folder
     - c2bdb7d (design inputs of 0fb6927)
     - both
     - lane ``SIGNOFF PASS`` (27 checks, lock not applicable outside the locked files' folder, compared in a run of its own) and top ``SIGNOFF PASS`` (30 checks, lock and record), 20 of 20 figures within the release bars at each level, every own step passed, both routed databases equal to ``eco/base`` in all five sections, 4 h 9 min 26 s
     - +13.1 top, +31.0 lane (sign-off, SS)
     - 0
     - +8.0 top, +8.0 lane (FF)
     - 0
     - 0
     - 4,629.3 (31,648 cells) top, 4,826.8 (34,982 cells) lane
     - ``release14.rst``
   * - testbench C1 rate and ``RING_MIN_HEADROOM`` checks: ``signoff run --only lock,design,bench,mutants,coverage`` at both levels, and ``make bench-assert`` (sixteen runs) on the RTL and on copies with one line changed
     - 26959c4
     - both
     - RTL simulation; top 30 of 30 and 18 of 20 mutants (99 and 102 survive), 99.4% of lines and 99.0% of branches; lane 29 of 30, control 95.0%, 100% coverage; every bench-assert run passes on the RTL, and the outstanding-count and restart faults fail it
     - 
     - 
     - 
     - 
     - 
     - 
     - ``bench_c1_rate.txt``
