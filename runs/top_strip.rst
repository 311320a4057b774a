Top south strip buffers
=======================

The top's 396 south ports other than the lane clocks went straight from
the die edge to lane pins, so sign-off's electrical check found no buffer
or pad at them (run E's pending row ``electrical:port_buffers``). The
south strip under the lanes now holds two rows with a top buffer for each
of these ports. The run below was made in ``build/flow_top_strip`` with
the routed lane's views, through placement, the clock tree and global
routing: the floorplan from commit 42e9d13, and placement with the
global-placement hook of 8783d3d, which moved the south pin search into
``flow/top/south_buffers.tcl``. A floorplan rebuilt from 8783d3d gave the
same strip cells, pins and rows. The clock tree and global-route hooks
were those in the working tree between 05a3451 and dbcda27.

Floorplan
---------

The core now starts at 0.81 um, three rows into the 2.16 um strip, so the
strip's rows take the core grid. ``flow/top/tapcell.tcl`` notes the rows
that keep as far from the lanes as the core keeps from the die edge, puts
them back after the macro cut has removed them, and runs ``tapcell``
without a halo in y, which would cut them again. The lanes stand at
2.16 um as before. The north rows now start with MX where they started
with R0, and the north M6 straps moved with the core's edge, which the
grid follows on its own.

.. list-table::
   :header-rows: 1

   * - item
     - strip
   * - rows
     - ``ROW_0`` at 0.81 um (R0) and ``ROW_1`` at 1.08 um (MX), 7,072 sites
       each across the die, 0.81 um from the die edge and from the lanes
   * - taps
     - 30 taps and 4 end caps (``TAPCELL_ASAP7_75t_L``), taps 24.948 um
       apart at the same x in both rows
   * - M1 and M2 rails
     - VSS at 0.81 and 1.35 um, VDD at 1.08 um
   * - M5
     - 71 strap pairs from the rails up to the M6 pair
   * - M6
     - one pair, VSS 1.179 to 1.467 um and VDD 1.563 to 1.851 um, 0.309 um
       under the lanes
   * - M7
     - 35 VDD and 36 VSS straps from 0.801 um, each with a V6 array on the
       strip's M6 pair
   * - buffers
     - 268 ``BUFx2_ASAP7_75t_R`` on inputs, 128 ``BUFx4_ASAP7_75t_R`` on
       ``laneN_error``, all in ``ROW_0``, FIRM and don't-touch with both nets
   * - cells in the strip
     - 430 (396 buffers, 34 taps and end caps), 16% of the two rows' sites

Every buffer found a site within 0.18 um of its port in the lower row, so
``ROW_1`` holds only its taps. The grid check after detailed placement
(``flow_checks::supplies``) printed ``supply net VDD reaches every
instance`` and the same for VSS.

Floorplan check
---------------

``make -f flow/top.mk top-check-floorplan`` on the placed top, the lines
that concern the strip:

::

   ok   strip rows: 2 rows from 0.810 to 1.350 um across the die, 0.810 um above the die edge and 0.810 um below the lanes
   ok   strip cells in rows: 430 cells in the strip, 0 outside its rows
   ok   lanes free of cells: 0 cells over the lanes
   ok   strip taps: 34 taps in 2 rows, 0 cells over 25 um from a tap in their row
   ok   south ports: 400 ports on their lane pins within 0.05 um
   ok   south buffers: 396 ports through one buffer each, at most 0.180 um beside the port (limit 0.3), 4 lane clocks straight
   ok   utilization: 36.6% = (4400 um2 of cells + 2247 um2 of SRAMs) / 18147 um2 of die outside the lanes
   FLOORPLAN CHECK PASS

The same check on the global-route database (``5_1_grt.odb``) also passed,
so the buffers and their nets came through repair and the clock tree
unchanged. ``scripts/check_top_floorplan.py --self-test`` moves
``south_lane0_error_0`` 1 um east in memory and judges the database again:

::

   Self-test: the check again with one strip buffer moved 1 um east
        south_lane0_error_0 moved from x = 64.800 um
   MISS south buffers: 396 ports through one buffer each, at most 1.000 um beside the port (limit 0.3), 4 lane clocks straight; 1 wrong, first south_lane0_error_0 1.000 um beside lane0_error[0], at y 0.810 um
   SELF-TEST PASS: the moved buffer fails south buffers alone

Sign-off and project checks
---------------------------

The early sign-off run on the placed top (``signoff run
signoff/fdts_top.toml --early .../3_place.odb``) passed all it judges:

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 9 s
           note: only taps were judged, by the rows and by the 31614 of 31614 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 110 s
   PASS  constrained  19 of 19 items passed, 110 s
   PASS  sdc          27 of 27 items passed, 112 s
   SIGNOFF PARTIAL fdts_top (not signed off): 5 passed

The early-top half of ``make ci-layout`` (lane views from the placed lane,
top synthesis against them, ``signoff run --early`` on the netlist) was
run step by step into ``build/flow_top_strip/early``, because the target
itself writes to ``build/flow_top``. Lock, constrained, exceptions and sdc
passed, and placement was not applicable. The early-lane half was not run,
since nothing on the lane changed.

``scripts/port_buffers.py`` on a netlist written from the global-route
database, with the lane's final netlist, read ``601 top port bits: 597
meet a top buffer, 4 meet a lane pin whose port buffer is inside the
lane``, the four lane clocks.

Global routing
--------------

Global routing after the clock tree ended with no overflow on any layer,
so none in the strip:

.. list-table::
   :header-rows: 1

   * - layer
     - usage
     - overflow
   * - M2
     - 35.80%
     - 0
   * - M3
     - 22.38%
     - 0
   * - M4
     - 22.62%
     - 0
   * - M5 to M7
     - 7.21%, 23.33%, 1.23%
     - 0

The wire length was 345,923 um on 33,836 nets, and repair on global-route
wires left +2.0 ps of ``clk_core`` setup at SS and +10.0 ps of hold.
Detailed routing was not run.

South port slack
----------------

Worst slack in ps, setup at SS and hold at FF, from one session with both
corners. "Before" is run E's routed top (``build/flow_top``, extracted).
"Placed" is this run's placed top with ideal clocks and placement
parasitics. "Clock tree" is its global-route database with propagated
clocks and placement parasitics. The lane resets are bounded by
``set_max_delay`` and have no hold check.

.. list-table::
   :header-rows: 1

   * - ports
     - check
     - before
     - placed
     - clock tree
   * - ``sample``, ``valid``, ``frame`` (264)
     - setup SS
     - +1249.5
     - +1141.1
     - +1223.5
   * - 
     - hold FF
     - +1446.8
     - +1552.3
     - +1458.9
   * - ``rst_laneN_n`` (4)
     - setup SS
     - +244.8
     - +207.5
     - +212.9
   * - ``laneN_error`` (128)
     - setup SS
     - +3149.1
     - +3225.0
     - +3128.8
   * - 
     - hold FF
     - +120.5
     - +52.5
     - +132.2

A buffer costs the inputs about 30 ps of setup. The error outputs' hold
reads low at placement because with ideal clocks the lane view launches
``error`` without the lane's own clock tree (37.1 ps clock to output
against 114.2 ps once clocks are propagated). With the tree built it is
11.7 ps better than before, since the lane pin now drives one buffer
instead of the port's 10 fF.

Not run
-------

Detailed routing, extraction and a full sign-off run were not made, so the
``electrical:port_buffers`` item itself, DRC in the strip and the routed
port slack are still to be seen.
