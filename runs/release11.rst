Release 1.1
===========

Release 1.1 is a respin of the base layers of Astilbe-FDTS 1.0 with the
same RTL, outline, SDC and targets. Every port buffer is placed at its pin,
each level's views carry a fixed input transition limit L at which the
level is timed, the top's hand-placed ``scan_mode`` drivers are gone, and
both levels carry spare-cell clusters for metal-only ECOs. This record
covers the runs that decided the respin: a trial of the top on release
1.0's lane, the lane build, the record run, the choice of the top's L and
the release run.

Every run used the ``chip`` machine kind (15 cores, 48 GiB) with OpenROAD
26Q2, Yosys 0.69, KLayout 0.30.8 and the sign-off command 1.6d, at the
thread counts that ``flow/scripts/signoff_all.sh`` pins.

Why the lane's ``scan_mode`` pin was heavy
------------------------------------------

Release 1.0's lane did have a port buffer on ``scan_mode``: the flow's
``buffer_ports`` gave every non-clock port a ``BUFx2``. Global placement
then pulled that buffer towards its loads, 113 um from the pin, and
``rst_lane_n``'s 39 um, so the pin carried 14.9 fF of wire. Read on release
1.0's placed lane:

.. code-block:: text

   113.1  scan_mode   INPUT  BUFx2_ASAP7_75t_R  PLACED
    38.9  rst_lane_n  INPUT  BUFx2_ASAP7_75t_R  PLACED
     5.5  cfg_wdata[22] ...

The top showed the same on ``scan_in[5]`` to ``scan_in[9]`` (79 to
118 um). ``flow/scripts/pin_buffers.tcl`` now moves every port buffer,
after global placement and before repair, to the free sites of the row
nearest its pin. On the 1.1 lane the farthest is 1.47 um beyond the gap to
the nearest row (limit 5 um); at the top 11.27 um (limit 15 um, because
about 20 east and west pins beside the lanes share the first row above
them).

Trial of the top at global route
--------------------------------

Before the new lane was routed, the top was built to global route on views
that ``views.tcl`` wrote with the new limits from release 1.0's routed lane
(``make -f flow/top.mk top-grt`` in a scratch folder). It judged the top's
changes: no ``scan_mode`` drivers, 42 spare clusters, port buffers at the
pins. After the margin repair, global route read +0.2 ps setup at SS and
+15.0 ps hold at FF (run I: +3.5 and +15.0 ps), with no lane pin and no
other pin over a slew or capacitance limit and no overflow. The flow went
on to the full build unchanged.

Lane build: spares without supplies
-----------------------------------

The first lane build stopped in its global route stage by hand, because
the clock tree log showed ``[WARNING ODB-0383] spare_0_inv is marked do not
touch and will be skipped in global connections``. ``spares.tcl`` had set
don't-touch before its own ``global_connect``, so no spare had a supply.
The fix connects the supplies first and fails on any spare supply pin left
open, and the floorplan check gained a spare-supply check, which fails on
the trial insertion made before the fix (``release11_bad_inputs.txt``).
The lane was built again from global placement.

Record run
----------

``make signoff SIGNOFF_FLAGS='--record'`` on the project's build (the lane
built with the flow of f659056, the top with that of 4732916), started at
21:56 UTC and ended at 23:07 UTC.

.. list-table::
   :header-rows: 1

   * - step
     - time
     - result
   * - lane build (already built, views only)
     - 1 min 23 s
     - passed
   * - lane at L
     - 1 min 26 s
     - passed
   * - lane sign-off ``-j 4 --record``
     - 22 min 30 s
     - ``SIGNOFF PASS``, 27 checks
   * - top build
     - 39 min 13 s
     - failed in its last command, the new view check
   * - top at L
     - 1 min 38 s
     - failed, setup -1.1 ps at SS with L = 160 ps
   * - top sign-off ``-j 8 --record``
     - 18 min 48 s
     - ``SIGNOFF PASS``, 29 checks
   * - gate simulations, power checks, hand-off
     - 3.1, 13.4, 1.6 min
     - passed
   * - hierarchy timing, lane-pin slew included
     - 11 min 31 s
     - passed

The top build made every database and view. Its last command,
``check_views.py`` on the top's views, failed on the order of the lane
clocks' tree paths over the corners: those clocks run from the port
straight to a lane pin, and their tree path is a bare wire of 0.10 to
0.11 ps. The check now leaves out a clock whose tree path is under 1 ps
(d900b6a), and passes on the same views.

The top at L = 160 ps failed on one path:

.. code-block:: text

   Startpoint: c1_ready (input port clocked by clk_core)
   Endpoint: u_skid_buffer.c1_data[61]$_SDFFE_PN0P_
        1.5  160.0    0.0  863.0 ^ c1_ready (in)
        0.7   18.0   61.2  924.2 ^ hold6888/Y (BUFx2_ASAP7_75t_R)
   ...
                              -1.1   slack (VIOLATED)

``c1_ready`` leaves 550 ps of its cycle after the C1 decoder's 450 ps of
input delay, and the first cell behind it, a hold buffer, takes 61 ps from
a 160 ps edge. The lane keeps L = 160 / 110 / 80 ps, and the top's L is set
at 120 / 85 / 60 ps (2b37f13), where the same build passed:

.. code-block:: text

   top-limit: slow func: limit_ps 120.0 setup_ps 6.9 hold_ps 28.0 slew_cap_violations 0 verdict PASS
   top-limit: fast func: limit_ps 60.0 setup_ps 254.9 hold_ps 8.1 slew_cap_violations 0 verdict PASS

The top's own views do not feed its build, so the new L changed only the
views and the analysis at L; the top's views were written again from the
same database and passed ``check_views.py``. The excerpts are
``release11_signoff_lane.txt``, ``release11_signoff_top.txt`` and
``release11_limits.txt``.

Figures against release 1.0
---------------------------

Release 1.0's figures are those of its release run (``release.rst``);
release 1.1's are the record run's. The slacks come from the hierarchy
timing step of each run (``scripts/flat_timing.py``, each level alone and
both flat, with the locked driving cell), which agree with the sign-off
runs' to 0.1 ps; slack in ps, func / shift.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.0
     - 1.1
   * - lane setup SS
     - +37.4 / +373.1
     - +37.0 / +363.3
   * - lane hold SS
     - +26.6 / +29.4
     - +28.6 / +30.1
   * - lane hold FF
     - +7.9 / +7.9
     - +8.2 / +8.2
   * - top setup SS
     - +14.8 / +213.3
     - +7.3 / +208.6
   * - top hold SS
     - +36.2 / +36.2
     - +28.0 / +28.0
   * - top hold FF
     - +7.3 / +7.3
     - +8.1 / +8.1
   * - flat setup SS
     - +14.8 / +173.1
     - +7.3 / +174.3
   * - flat hold SS
     - +28.7 / +29.4
     - +28.0 / +28.0
   * - flat hold FF
     - +7.3 / +7.3
     - +8.1 / +8.1
   * - view limit L, lane, SS / TT / FF
     - 59.3 / 36.7 / 22.7 (measured)
     - 160 / 110 / 80 (fixed)
   * - view limit L, top, SS / TT / FF
     - 104.0 / 66.8 / 42.6 (measured)
     - 120 / 85 / 60 (fixed)
   * - slowest lane-pin edge, SS / FF
     - 39.0 / 21.25
     - 88.8 / 49.7
   * - lane at L, setup SS / hold FF
     - not run
     - +40.6 / +8.2
   * - top at L, setup SS / hold FF
     - not run
     - +6.9 / +8.1
   * - lane cells, utilization
     - 34,973, 58.7%
     - 35,128, 59.0% (34,984 and 58.8% without spares)
   * - top cells, utilization of its rows
     - 34,425, 46.1%
     - 34,924, 46.7% (34,420 and 46.1% without spares)
   * - spare clusters, farthest row point
     - none
     - lane 12, 19.2 um; top 42, 19.8 um
   * - spare cells and area
     - none
     - lane 144, 16.1 um2; top 504, 56.3 um2
   * - ``clk_core`` flat insertion, skew (SS)
     - 378.5 to 437.4, 58.9
     - 373.3 to 422.7, 49.4
   * - Gray bus spread, bit delay (SS)
     - 19.7, 119.0
     - 18.1, 120.1
   * - IR drop, lane worst VDD / VSS
     - 0.35% / 0.38%
     - 0.45% / 0.39%
   * - IR drop, top VDD / VSS, and with a lane
     - 1.09% / 1.21%, 1.44% / 1.59%
     - 1.00% / 1.08%, 1.45% / 1.47%
   * - SLVT share, lane / top / all
     - 1.76% / 1.25% / 1.66%
     - 1.75% / 1.22% / 1.64%
   * - DRC and LVS
     - clean, both levels
     - clean, both levels
   * - power (sign-off), lane / top
     - 12.59 / 139.27 mW
     - 12.61 / 139.19 mW

The top's slack at SS fell from +14.8 to +7.3 ps with the same RTL and
constraints. Its worst path now starts at ``u_read_control.beat[1]``,
inside the top, and is not a port path; placement with the spares and the
moved port buffers came out differently, and nothing was tuned to recover
the 7.5 ps. The lane-pin edges are slower because the top now repairs them
to 75% of a 160 ps limit rather than of 59.3 ps; at FF ``scan_en`` is the
slowest lane pin (49.7 ps against 80 ps). TT edges were not measured by
``make lane-pin-slew``; the sign-off electrical check covers them against
the lane view's TT limit and passed. The spare clusters were counted and their reach measured
by the floorplan checks on the placed databases of the CI run of 4732916,
in the lane build of this record (``make -f flow/lane.mk lane-place``) and,
by hand with ``scripts/check_top_floorplan.py``, on this build's placed
top.

Checks seen failing
-------------------

Each check that this respin added or changed was run once on a bad input
and failed (``release11_bad_inputs.txt``): the ``check_setup`` wrapper and
the stitch on a flop with an open clock, ``check_scan_chains.py`` on a scan
flop named as a spare, the spare supply check, the lane-pin slew check with
a lane limit of 30 ps, and ``lane-limit`` at twice L (111 slew violations
at 320 ps). The spare-cluster check removes one cluster in every run and
must fail on the count and the reach (``spare self-test`` in each floorplan
check). The floorplan check's top port-buffer limit of 15 um was set from
the trial's 11.27 um.

What was not run
----------------

No metal-only ECO was made, so the frozen check with ``base_layers`` and
``placement`` kept, as the integration notes give it, has not been run on
this design. The port-buffer positions of the south strip given in the
integration notes were measured on run G and not again.

Release run
-----------

``make signoff SIGNOFF_FLAGS='--release'`` ran once, whole, from a fresh
clone of 2b37f13 beside the project's checkout, with ``build/`` a link to a
new, empty folder under ``/var/cache``, from 23:03:30 UTC on 2026-12-21 to
00:50:57 UTC on 2026-12-22 (1 h 47 min). A CI run of e2a48ac, in a clone
of its own at a lower priority, ran beside the lane build; nothing else
ran, and nothing in the clone was edited.

.. code-block:: text

   lane-signoff: SIGNOFF PASS fdts_lane: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   top-signoff: SIGNOFF PASS fdts_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   signoff: every step passed

Both sign-off runs judged the lock (2 of 2 items) and the record (20 of 20
figures, against the ``runs/signoff.csv`` of the record run). Every figure
of both ``report.json`` files equals the record run's, and so do the flat
timing, clock tree, lane-pin slew, cell share and IR drop reports. The
lane at L and the top at L passed with the figures above (+40.6 and +6.9 ps
setup at SS), the lane-pin check with 0 pins over the limit, and the
hand-off check with 22 files. The post-route ECO swapped the same 15 cells
to LVT and routed nothing again. The step times are in the README (Build
and sign-off times) and ``release11_run.txt``; the verdict lines of each
check are in ``release11_release_signoff.txt``.
