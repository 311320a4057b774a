Astilbe-FDTS integration notes
==============================

``fdts_top`` is a hard block of 381.888 x 136.62 um. Four ``fdts_lane``
partitions of 95.472 x 89.10 um abut along its south edge from x = 0, above
a 2.16 um strip, and the north region of 45.36 um holds the eight SRAMs and
the top's own logic (Astilbe-FDTS plan, "RTL freeze"). The block routes on
M1 to M7 and takes its supplies on M7 straps across the whole die. These
notes give what you need to place it in the chip: the views, the pins, the
clocks, the port rules, the resets, the power feed and the test modes.

Release 1.1 is a respin of the base layers of release 1.0 with the same
RTL, outline, constraints and targets. Both levels are signed off. The
release run of 1.1 was
``make signoff SIGNOFF_FLAGS='--release'`` at 2b37f13, from a fresh clone
with an empty build folder (Release 1.1, "Release run"). In it the full
sign-off run of ``fdts_lane`` passed 28 checks and that of ``fdts_top``
30, each with the release bars, the lock and the record judged, and both
ended ``SIGNOFF PASS``. Every check of the project's own passed as well,
flat timing across both levels and each level's analysis at its view limit
included. Outside the sections on release 1.3 named below, every figure in
these notes is that run's unless it names another. Release 1.0's figures, from its own release run at 0b305f9
(Release run), appear only where they are labelled as such.

Release 1.2 adds the lock-loss flag in the lane's metal layers alone (see
"Release 1.2: the lock-loss flag in metal" below). Its release run was
``make eco-signoff ECO_SIGNOFF_FLAGS='--release'`` at 3ca6904, from a fresh
clone with an empty build folder (Release 1.2, "Release run"). Both ECO
sign-off runs ended ``SIGNOFF PASS``, the lane's with 29 checks and the
top's with 31, and every own check passed on the patched design. The pins,
outline, clocks, port rules, resets, power feed and test modes below are
unchanged by it. Where its figures differ from 1.1's, the section on
release 1.2 gives them.

Release 1.4 mends four faults of release 1.3 in the base layers (Releases,
section Release 1.4). For you its function differs from 1.3's only in
these cases. A track that the read side dropped for lateness and whose sync
byte then comes inside the join window joins the open frame as absent,
instead of opening a frame of its own. A track that leaves a frame while the
SRAM reads of its word group are pending keeps that group's words unread
until the group has been read, so the next frame's bytes are dropped rather
than sent in their place. A lane reset that cuts a sync mark leaves the
lane's tracks hunting until a whole mark. A FIFO side in reset keeps its
pointers until the other side is held in reset. Its outline, pins, port
buffers, grid, modes, clocks, port rules and view limits are those of 1.3,
and every view file of both levels changes. Release 1.4, "Release 1.4:
the release run of c2bdb7d, its record and figures", is the last released
design. Its release run, ``make signoff SIGNOFF_FLAGS='--release'`` from a
fresh clone of c2bdb7d (Releases, section Release 1.4), built the routed
databases of its record run at 0fb6927 exactly, ended ``SIGNOFF PASS`` at
both levels with the release bars, and every own check passed. Take the
views of 1.4 from a run of that command at c2bdb7d (``build/handoff``).
The sections Clocks, "Release 1.4: mends of four faults" and "What was
checked" give 1.4's figures.

Release 1.3, "Release 1.3: the release run of 1e49389, its record and
figures" (7333b61), was the released design until 1.4. It is a respin of the base layers that
clock-gates both levels, the SRAM clock pins among them, and folds 1.2's
lock-loss flag into the RTL; its outline, pins, port buffers, grid, modes,
clocks and port rules are those of 1.1. Its release run was
``make signoff SIGNOFF_FLAGS='--release'`` at 1e49389, from a fresh
clone with an empty build folder (Releases, section Release 1.3). Both
levels ended ``SIGNOFF PASS`` with the release bars, and every own check
passed. The section "Release 1.3: clock gating in the base layers" and
"Checked in release 1.3" give 1.3's figures. The other sections describe
what 1.3 and 1.4 keep from 1.1, and where they quote a figure of the release
run of 1.1 or 1.2 they say so. Each SRAM clock pin of 1.3 stands behind a gate of its
own, enabled by that port's enable, so an SRAM takes a clock edge only in a
cycle that reads or writes it.

Views
-----

``make handoff`` writes the views of both levels into ``build/handoff``
(``HANDOFF``), one folder per level, from the final stage of each flow
(``LANE_WORK`` and ``TOP_WORK`` name the build folders). It is also the last
step of ``make signoff``. Nothing in the hand-off is kept in the
repository.

.. list-table::
   :header-rows: 1

   * - file
     - contents
     - source
   * - ``NAME.gds``
     - layout, the lanes included in the top's
     - the flow's ``6_final.gds``
   * - ``NAME.lef``
     - abstract with pins, supply straps and obstructions
     - the views step (``write_abstract_lef``)
   * - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - timing model of the routed level, one corner each
     - the views step (``write_timing_model``), one session per corner
   * - ``NAME.v``
     - final gate netlist
     - the flow's ``6_final.v``
   * - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - parasitics
     - the flow's ``6_final.spef``, extracted in its final step
   * - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - constraints of one mode
     - ``constraints/NAME.sdc``, written out by ``write_sdc``

The SRAM cells (``fakeregfile_128x64``) are empty in the top's GDS, because
the kit gives that memory as LEF, Liberty and a simulation model only. The
lanes' layout is merged into the top's GDS in full.

The kit's extraction rules hold a single RC corner, so one extraction
serves all three corners, and the three SPEF files of a level carry the
same extraction. In the release run of 1.0 the flow's SPEF of each level
matched the SPEF that the sign-off command extracted for each corner, net
for net and value for value (Release run). The files differed only in the
date and in how they write the hierarchy divider (``|`` in the sign-off
command's, an escaped ``/`` in the flow's). This comparison was not repeated
on release 1.1. The SPEF is taken from the flow because the sign-off
command empties its output folder on every run, including partial ones,
while the flow writes its SPEF beside the database it came from.

Each SDC file is written by ``flow/scripts/handoff_sdc.tcl`` from the routed
database and its SPEF, with the SS and FF Liberty loaded together, with
``FDTS_FLOW`` unset so that the flow's own settings for ``scan_en`` and
``scan_mode`` are left out, and with every clock propagated. The port
budgets that the constraints give against the mean clock arrival are
written with the register that ``at_mean_arrival`` picked as
``-reference_pin``, the one nearest the mean at both corners. Each file is
then read back on the hand-off netlist in OpenSTA, and any warning fails
the step. The SDC files time the block's own netlist with its SPEF. In the
chip you time the block through its Liberty view, or flat with the netlists
and SPEF of both levels under ``u_lane0`` to ``u_lane3``.

Use the views by corner as follows:

.. list-table::
   :header-rows: 1

   * - corner
     - Liberty and SPEF
     - used for
   * - SS (0.63 V, 100 C)
     - ``NAME_SS.lib``, ``NAME_SS.spef``
     - setup, slew and capacitance
   * - FF
     - ``NAME_FF.lib``, ``NAME_FF.spef``
     - hold
   * - TT
     - ``NAME_TT.lib``, ``NAME_TT.spef``
     - power and IR drop, and clock-pin slew

The SRAM model has a typical view only, so the top's SS and FF views time
the SRAM paths with the typical model, and every SRAM figure at SS or FF is
an estimate. The constraints give the SRAM 10% of derate either way instead
of 5% for that reason. The views step reads the flow's constraints, in
which ``scan_en`` and ``scan_mode`` are free, so the Liberty views keep the
arcs through the scan multiplexers and the reset bypass. Set the case of
the two test controls in the chip's own constraints. The views leave out
the port driving cells and count the clock trees from the clock pins.

In release 1.1 every input pin of each Liberty view carries a
``max_transition`` except the clock pins, which carry none. The limit L is
fixed for each level and corner:

.. list-table::
   :header-rows: 1

   * - corner
     - L, lane (ps)
     - L, top (ps)
     - release 1.0 limit, lane (ps)
     - release 1.0 limit, top (ps)
   * - SS
     - 160
     - 120
     - 59.3
     - 104.0
   * - TT
     - 110
     - 85
     - 36.7
     - 66.8
   * - FF
     - 80
     - 60
     - 22.7
     - 42.6

The top's L is the lower because ``c1_ready`` leaves 550 ps of its cycle
after the C1 decoder's 450 ps of input delay. At 160 ps it missed setup
into the skid buffer by 1.1 ps on the first build of release 1.1, and at
120 ps it met it with 6.9 ps to spare (Astilbe-FDTS plan, "Input transition
limits").

L is at most the kit Liberty's data-slew limit of 320 ps and no lower than
release 1.0's limits, which were measured as the slowest edge that the
sign-off driving cell ``BUFx4_ASAP7_75t_R`` gave at any input of the level
(``scan_mode`` in the lane, ``scan_in[7]`` at the top). L is set as a
number and not taken from a measured edge plus a margin, because the top's
repair takes its target from the lane view. A limit taken from the repaired
edge would loosen with every build (Astilbe-FDTS design review, "Release
1.1 review", H1). The views step (``flow/scripts/views.tcl``) takes L from
``LANE_VIEW_LIMITS`` in ``flow/lane.mk`` and ``TOP_VIEW_LIMITS`` in
``flow/top.mk``, and still writes the edge that the driving cell gives at
each input beside the views, as ``NAME_CORNER_input_transition.txt``, for
reference. In the release run of 1.1 the slowest such edge at a non-clock
input was 15.8 ps in the lane (``scan_en``) and 24.9 ps at the top
(``scan_in[19]``), both at SS.

Every non-clock port of both levels has a buffer of its own at its pin, so
the load of each input pin is one cell input. The flow's ``buffer_ports``
inserts these buffers, and ``flow/scripts/pin_buffers.tcl`` moves each one
after global placement to the free sites of the row nearest its pin. The
buffer stays ``PLACED``, so legalization may shift it by a few sites. The
floorplan checks (``scripts/check_floorplan.py`` and
``scripts/check_top_floorplan.py``) measure each port buffer's distance
from its pin beyond the gap from the pin to the nearest row, and fail it
above 5 um in the lane and 15 um at the top. The top's limit is wider
because about 20 pins on each of its east and west edges stand beside the
lanes, up to 11 um below the first row, and their buffers line up along
that row. The top's south strip buffers are fixed at their ports already
(Pins). In release 1.0 global placement had pulled some port buffers
towards their loads: the lane's ``scan_mode`` buffer stood 113 um from its
pin, which then carried 14.9 fF of wire, and ``rst_lane_n``'s stood 39 um
away. At the top, the buffers of ``scan_in[5]`` to ``scan_in[9]`` stood 79
to 118 um from their pins.

Each level is timed at its own limit. ``make -f flow/lane.mk lane-limit``
and ``make -f flow/top.mk top-limit`` read the routed database with its
extraction and replace the SDC's driving cell with ``set_input_transition``
L on every non-clock input (``flow/scripts/level_at_limit.tcl``). They run
at SS and FF, in ``func`` and ``shift``, with one corner and one mode per
session, and fail on any setup, hold, slew or capacitance violation. Both
targets are part of ``make signoff``, while the sign-off runs themselves
keep the locked driving cell. In the release run of 1.1 both levels passed
in both modes with no slew or capacitance violation:

.. list-table::
   :header-rows: 1

   * - level
     - L at SS and FF (ps)
     - setup at SS, ``func`` (ps)
     - hold at FF (ps)
   * - ``fdts_lane``
     - 160, 80
     - +40.6
     - +8.2
   * - ``fdts_top``
     - 120, 60
     - +6.9
     - +8.1

In a probe on the release 1.0 databases, outside any build, the release
1.0 lane passed at 160 ps (SS) and 80 ps (FF) in both modes with the slack
it had with the driving cell (+37.4 ps setup at SS, +7.9 ps hold at FF),
and showed 111 slew violations at 320 ps (SS). The release 1.0 top, with
its far port buffers, lost setup at 200 ps (SS) by 5.4 ps.

The top reads the lane's limits at its lane pins, in its repair, in its
sign-off's electrical check and in ``flow/scripts/lane_pin_slew.tcl``.
After global route every net that drives a lane pin is repaired to 75% of
the lane's L, because routed slew exceeds the global-route figure (on run
G by up to 1.27 times on 99% of nets, and 1.33 times on nets with 32 loads
or more). In the release run of 1.1, ``make lane-pin-slew`` found the
slowest routed edge at the 484 lane input pins to be 88.8 ps at SS
(``u_lane2/cfg_addr[6]``) and 49.7 ps at FF (``u_lane3/scan_en``), with
no pin over the lane's L. A chip that drives the top's inputs must keep
every edge at a non-clock input within the top view's L in the same way.

Since the lane's ``scan_mode`` pin now loads one buffer input, the top needs
no driver for a particular lane pin. Release 1.0 gave each lane's
``scan_mode`` pin a ``BUFx24`` of its own in the row above the routing
band, on a net routed on M5 across the band and held don't-touch (Top clock
tree and routing, sections "Run H" and "Run I"). Release 1.1 has neither
the drivers nor their routing.

``make handoff`` ends with ``scripts/check_handoff.py``, which reads
``MANIFEST.json`` and fails on a missing or empty view, a size or checksum
that differs from the manifest, a file that is not the view its entry
names, a file in the folder that the manifest does not list, and any
problem that the writing step reported. The manifest gives for every file
its size, SHA-256, the build folder (the run), the stage database and its
checksum, and the commit, with a note when build inputs were uncommitted.
Note that the commit is that of the checkout at hand-off time, which is the
build's own only when the flow and the hand-off run from one checkout, as
in ``make signoff``. ``scripts/check_handoff.py --self-test`` damages small
hand-offs in four ways and must see each fail.

Pins
----

Every signal pin is on one edge, at the positions below. The register,
reset, scan and test pins are on the west edge, the C1 port is on the east
edge, ``clk_core`` enters at the northwest corner, and each lane's ports are
on the south edge under that lane. Port budgets are given in the interfaces
document. Every input assumes a ``BUFx4_ASAP7_75t_R`` driver and every
output a 10 fF load. The table below was generated from the abstract of
release 1.0's release run. Generated again from the abstract of release
1.1's release run, it comes out the same, row for row.

.. include:: integration_pins.rst

The south ports sit on the lanes' pin layer (M3), each directly under its
lane pin, at the bottom of the strip. Route the front-end buses straight
into them from the south. Every south port except the four lane clocks
drives or is driven by one buffer of the top, so the top owns each port's
pin capacitance and drive. The release run's netlist has 396 such buffers,
268 ``BUFx2`` on the inputs and 128 ``BUFx4`` on the ``laneN_error``
outputs, all RVT. The flow places them in the floorplan stage as ``FIRM``
cells in the strip's two rows (y = 0.81 and 1.08 um), and in the release
run each stood within 0.18 um of the x of its port (the top build's log).
That every buffer lies in the lower row, between its port and its lane pin,
was measured on run G and not again. The lane clocks go straight to their
lane pins and meet the lanes' own clock buffers. The release run's
``fdts_top_SS.lib`` gives 0.56 to 0.61 fF on the ``laneN_sample`` pins and
0.57 fF on ``laneN_valid``, ``laneN_frame`` and ``rst_laneN_n``. It gives
2.34 fF on ``lane_clkN``, an estimate, since that pin reaches the lane's
view.

With the flow's constraints on the release run's extracted wires, measured
on its build after the run (``flow/scripts/port_slack.tcl``, as ``make -f
flow/top.mk top-port-slack`` runs it, ``runs/release11_ports.txt``), the
south ports have the following slack:

.. list-table::
   :header-rows: 1

   * - ports
     - bits
     - setup at SS (ps)
     - hold at FF (ps)
   * - ``laneN_sample``, ``laneN_valid``, ``laneN_frame``
     - 264
     - +1225.6
     - +1458.5
   * - ``rst_laneN_n``
     - 4
     - +208.5
     - not timed
   * - ``laneN_error``
     - 128
     - +3130.5
     - +131.9

These paths end or start in the lanes' views, so the figures are estimates.
The flat timing of the release run, with the lane netlists, is given in the
hierarchy timing checks document ("Release 1.1").

Clocks
------

The three kinds of clock are asynchronous to one another. ``clk_core`` must
arrive at its pin as a 1.0 GHz clock. Each ``lane_clkN`` is forwarded by its
front-end cluster at up to 120.6 MHz, and ``reg_clk`` runs at 100 MHz. In
``shift`` every clock runs at 100 MHz.

Balance the chip's clocks against the insertion delay below, counted from
each clock pin to the register and SRAM clock pins that it reaches, without
the port driver and without derates. The figures are release 1.4's,
measured flat across both levels by ``scripts/clock_tree_report.py`` on the
sign-off extraction of its release run (``make sta-checks``, Releases,
section Release 1.4, and the hierarchy timing checks document, "Release
1.4").

.. list-table::
   :header-rows: 1

   * - clock pin
     - entry
     - sinks
     - insertion at SS (ps)
     - insertion at FF (ps)
   * - ``clk_core``
     - north edge, M5, x = 2.028 um
     - 22,383 (top, SRAMs, four lanes)
     - 379.1 to 459.8, skew 80.7
     - 253.5 to 327.0, skew 73.5
   * - ``lane_clk0`` to ``lane_clk3``
     - south edge, M3, at the middle of each lane
     - 675 per lane
     - 112.7 to 124.8, skew 12.1
     - 74.7 to 81.6, skew 7.0
   * - ``reg_clk``
     - west edge, M4, y = 135.132 um
     - 88
     - 48.6 to 50.5, skew 1.9
     - 32.2 to 33.9, skew 1.7

The earliest ``clk_core`` sink is a top register and the latest an SRAM
clock pin. The 16 SRAM clock pins, each behind a clock gate of its own,
lie at 391.8 to 459.8 ps at SS and 265.0 to 327.0 ps at FF; these are
estimates, because they rest on the typical-only SRAM model. The top's
registers span 379.1 to 453.5 ps at SS and 253.5 to 322.7 ps at FF, and the
lanes' registers 384.8 to 431.8 ps at SS and 266.3 to 298.2 ps at FF. The
trunk reaches the cell pins that the four lanes' ``clk_core`` pins drive at
210.0 to 224.2 ps at SS and 152.4 to 164.8 ps at FF, and a lane's own tree
adds 171.9 to 206.5 ps at SS and 113.0 to 134.6 ps at FF from its pin. The
block's budget is 600 ps of ``clk_core`` insertion and 100 ps of skew
across the hierarchy, shared as 270 ps of trunk to a lane pin with 30 ps of
spread between the four, 230 ps and 40 ps inside a lane and 100 ps of
margin, and 350 ps and 80 ps for each lane clock (Astilbe-FDTS plan, "Clock
trees and budgets"). These shares bound insertion only; the paths across
the lane boundary are judged by flat timing. The release run of 1.3 read
374.8 to 448.8 ps with 74.0 ps of skew at SS, and 30.7 ps of skew inside a
lane. Release 1.1's figures (373.3 to 422.7 ps with 49.4 ps of skew at SS,
a top register at both ends) are in Releases.

C1 port
-------

The C1 port is a valid and ready handshake on ``clk_core``. A beat moves at
a rising edge of ``clk_core`` at which ``c1_valid`` and ``c1_ready`` are both
high. Once ``c1_valid`` is high it stays high, with ``c1_data`` unchanged,
until such an edge. The C1 decoder may wait for ``c1_valid`` before it
raises ``c1_ready``. ``c1_ready`` drives the load enable of the port's output
register without a register of its own, so it must meet the port's input
budget. The beat order, the data format and the budgets are given in the
interfaces document ("C1 port" and "Port timing").

``c1_valid`` falls without a transfer only when the core enters reset. The
beat on the port and the rest of its frame are then lost, and the stream
resumes with the first beat of the next frame. The C1 decoder must
therefore be reset with ``rst_core_n``. ``c1_valid`` stays low while the core
is in reset and while no frame is open.

Routed and extracted, with the flow's constraints, the release run leaves
+43.9 ps of setup at SS and +22.1 ps of hold at FF on ``c1_ready`` into the
output register's enables, and +331.0 ps and +59.0 ps on ``c1_valid`` and
``c1_data`` (measured on its build after the run, as ``make -f
flow/top.mk top-port-slack`` does, ``runs/release11_ports.txt``).

Resets
------

Every reset pin is active low and asynchronous at the pin. Each reaches only
a reset synchronizer inside the block, the lanes' inside the lanes, and its
release is synchronized to the domain's clock. Keep the clock of a domain
running while its reset is asserted, because every register behind the
synchronizer has a synchronous reset. Hold each reset low for at least
50 ns (50 ``clk_core`` cycles, five ``reg_clk`` cycles, six ``lane_clkN``
cycles), which is how the testbench brings the block up, with every reset
asserted together and every clock running. Shorter pulses are not part of
the verified use.

The order in which you release the resets is free. The synchronized core
reset passes through two register stages to every ``clk_core`` register, so
the whole core leaves reset in one cycle. Each lane's two asynchronous
FIFOs leave reset through a round trip between their two sides, which
takes about three cycles of each clock and needs both clocks running. A
side whose clock stops after at least six edges in its reset holds the
other side in reset, and ``LANE_STATUS`` bit 0 then shows the elastic
buffer's core side in reset. A lane whose clock has not run in its reset
since power-up may take words that were never sent, which ``FRAME_COUNT``
and ``DROP_COUNT`` count and the datapath adapts on, so give every lane
clock six edges within the power-up reset. A register request that is high
when the core leaves reset is performed then.

A reset of one domain alone does the following:

.. list-table::
   :header-rows: 1

   * - reset
     - effect
     - at the ports
   * - ``rst_core_n``
     - resets all ``clk_core`` logic: track state, lane and top registers,
       deskew state, the core sides of every lane's FIFOs and the core side
       of the register handshake. Through the FIFO round trips the lane
       clock sides follow. The ``reg_clk`` holding registers keep their
       values.
     - ``c1_valid`` is low from the second rising edge of ``clk_core``
       after the pin falls. No request is taken. An acknowledge that the
       core gave before the pin fell can still show on ``reg_ack`` up to the
       fourth ``reg_clk`` edge after the fall, and every register is at its
       reset value after the reset.
       Every ``laneN_error`` word is 0.
   * - ``rst_laneN_n``
     - resets lane N's capture registers and the lane clock sides of its
       FIFOs, and through the round trip their core sides. Track state and
       coefficients are kept. The next word the core takes raises the lost
       flag, so the top makes the lane's eight tracks absent until their
       next sync marks.
     - samples that arrive meanwhile are dropped, and ``laneN_error`` sends
       zero words.
   * - ``rst_reg_n``
     - resets the register side of the handshake. An access that the core
       had already started completes in the core.
     - ``reg_ack`` and ``reg_rdata`` are 0 from the first ``reg_clk`` edge
       after the pin falls until the reset ends.

In ``shift`` (``scan_mode`` = 1) every reset pin bypasses its synchronizer,
and the reset stages after it are scan flops that the chains control.

Power
-----

The supply pins are M7 straps of 0.544 um on a 10.88 um pitch per rail, from
y = 0.801 um to the north edge: 35 ``VDD`` straps from x = 2.4 um, and 35
``VSS`` straps from x = 1.728 um with one more at x = 286.4 um, which runs
from y = 1.179 um to 93.267 um (the release run's abstract). They also
carry the lanes' supply, whose pins are M6 straps crossed by the top's M7
straps.

The static drop allowed is 3% per rail, shared as 1% inside a lane and 2%
in the top level, with 4 mW per SRAM. The chip grid must contact every M7
strap of each rail along east-west lines at most 20 um apart, the first
within 10 um of the south edge and the last within 10 um of the north edge
(seven lines over the 136.62 um height). With that feed the top's drop at TT
is 1.00% on ``VDD`` and 1.08% on ``VSS``, and 1.45% and 1.47% with a lane's
drop added. These figures come from ``make power-checks`` in the release
run, with the activity of gate-level workload VCDs of both levels, in
which the top's cells and SRAMs draw 44.6 mW and each lane 12.8 mW (area
and power checks document, "Release 1.1"). The top's own sign-off IR
check, with ideal supplies on the M7 pins, reads 1.11% on ``VDD`` and 0.98%
on ``VSS``.

With OpenSTA's default activity instead, run E's top drew 67.3 mW and
dropped 1.25% on ``VDD`` and 1.38% on ``VSS`` at the 20 um feed, and lines
40 um apart left the north edge 35 um from the last line and gave 3.9% and
4.2% at the top, over its share. The feed requirement rests on those
figures.

Test
----

Scan runs in 23 chains at 100 MHz, each inside one clock domain:

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops
   * - ``5N`` to ``5N+3`` (lane N)
     - ``clk_core``
     - inside lane N
   * - ``5N+4`` (lane N)
     - ``lane_clkN``
     - lane N's ``lane_clk`` logic
   * - 20 and 21
     - ``clk_core``
     - the top's own logic
   * - 22
     - ``reg_clk``
     - the register handshake

``scan_in`` and ``scan_out`` are on the west edge and have 4.0 ns of input
and output delay against their chain's clock in ``shift``. The two test
controls select the mode:

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - ``scan_mode``
     - what it does
   * - ``func``
     - 0
     - 0
     - normal operation
   * - ``shift``
     - 1
     - 1
     - the chains shift, every clock gate is enabled and every reset pin
       bypasses its synchronizer

Clock gates are ICG cells whose test enable is ``scan_en``. In the release
run the top's chains 20 to 22 hold 2,291, 2,291 and 86 flops and each
lane's five chains 1,109 four times and 671, 25,096 flops in all. A scan
shift simulation through all 23 chains passed on the final netlists of
both levels (gate-level simulations document).

Timed flat across both levels on the release run's extraction, every path
passes in ``func`` and ``shift`` at SS and FF (hierarchy timing checks
document, "Release 1.1"). The closest paths across the lane boundaries in
``func`` at SS are the scan inputs and outputs of lane 3, the nearest at
+74.1 ps (``scan_in[15]``). A flat analysis of the chip in ``func`` times
the scan inputs too if they are constrained in that mode. On run G, before
the lane's views carried a transition limit for the top to repair to,
``scan_in[16]`` and ``scan_in[18]`` had missed setup there by 10.7 ps and
8.0 ps flat, while the top timed with the lane's view passed them.

Spare cells and metal-only ECOs
-------------------------------

From release 1.1 both levels contain clusters of spare cells, so a later
logic change can be made in the metal layers alone. Each cluster holds one
cell of each kind below, all RVT. ``k`` numbers the clusters of a level
from 0.

.. list-table::
   :header-rows: 1

   * - kind
     - cell
     - instance
   * - inverter
     - ``INVx1_ASAP7_75t_R``
     - ``spare_k_inv``
   * - buffer
     - ``BUFx2_ASAP7_75t_R``
     - ``spare_k_buf``
   * - NAND2
     - ``NAND2x1_ASAP7_75t_R``
     - ``spare_k_nand2``
   * - NOR2
     - ``NOR2x1_ASAP7_75t_R``
     - ``spare_k_nor2``
   * - AND2
     - ``AND2x2_ASAP7_75t_R``
     - ``spare_k_and2``
   * - OR2
     - ``OR2x2_ASAP7_75t_R``
     - ``spare_k_or2``
   * - XOR2
     - ``XOR2x1_ASAP7_75t_R``
     - ``spare_k_xor2``
   * - AOI21
     - ``AOI21x1_ASAP7_75t_R``
     - ``spare_k_aoi21``
   * - OAI21
     - ``OAI21x1_ASAP7_75t_R``
     - ``spare_k_oai21``
   * - AO22
     - ``AO22x1_ASAP7_75t_R``
     - ``spare_k_ao22``
   * - flip-flop, non-scan
     - ``DFFHQNx1_ASAP7_75t_R``
     - ``spare_k_dff``
   * - tie low
     - ``TIELOx1_ASAP7_75t_R``
     - ``spare_k_tielo``

The tie cell drives the net ``spare_k_lo``, which holds every input of the
cluster low, the flop's ``D`` and ``CLK`` included. Every output is left
open. ``flow/scripts/spares.tcl`` inserts the clusters in the global
placement hook, after scan swap and stitch, so no spare becomes a scan cell
or joins a chain, and the chain lengths in Test are unchanged. Every spare
cell is placed ``FIRM`` and held don't-touch, so repair, buffer removal
and the post-route ECO leave it alone. The flow's ``check_setup`` wrapper
(``flow_checks::constrained`` in ``flow/scripts/flow_checks.tcl``), the
scan stitch (``flow/scripts/scan_stitch.tcl``) and the scan-chain check
(``flow/scripts/check_scan_chains.py``) skip ``spare_*`` cells and any
clock pin held by tie cells.

The clusters are spread over the level's own rows, which the script finds
by query of the rows, macros and placement blockages. Every point of those
rows must lie within 20 um (``SPARE_REACH_UM``) of a cluster's centre, the
centre of its cells' bounding box. Each region of touching rows gets the
fewest clusters on a regular grid whose cells' half-diagonal is within the
reach. The grid is planned 1 um inside the reach, because a cluster's
cells spread about its planned centre. A centre that lands off the rows is
moved to the nearest row point, and a point still beyond the reach gets a
cluster of its own. The count thus follows from the reach alone:

.. list-table::
   :header-rows: 1

   * - level
     - rows
     - clusters (planned)
     - farthest row point, trial insertion
   * - ``fdts_lane``
     - the core
     - 12
     - 19.2 um
   * - ``fdts_top``
     - the north region outside the SRAMs, and the south strip
     - 42
     - 19.8 um

The trial insertion was made on the release 1.0 placements. In the release
run of 1.1 the flow inserted the same 12 and 42 clusters, and its placement
logs give the same farthest row points, 19.2 um in the lane and 19.8 um at
the top. The top's reach is measured over the top's own rows only, since
points in the middle of a lane lie 44 um or more from any top row. The
floorplan checks count each level's clusters, with ``SPARE_CLUSTERS`` in
the level's ``config.mk`` as the planned figure, and fail a level with a
row point beyond the reach.

A metal-only ECO rewires spares and never moves or resizes a cell. A round
on a level's routed database runs as follows in OpenROAD:

1. Read the database (``read_db``).
2. Start an incremental route with ``global_route -start_incremental``.
3. Clear don't-touch on the spares that the patch uses and on their
   ``spare_k_lo`` nets, since OpenROAD refuses to reconnect a don't-touch
   net. Then disconnect each input that the patch uses from its
   ``spare_k_lo`` net, and connect it and the cell's output to the logic.
4. Run ``odb::dbWire_destroy`` on each net whose pins changed.
5. Finish with ``global_route -end_incremental`` and ``detailed_route``.
6. Write the final report and the GDS.

Keep the filler cells in place, because the frozen check compares fill
as well as logic cells.

The ECO is signed off with a configuration of its own. Its ``[frozen]``
table names the signed-off routed database as ``start`` and keeps
``base_layers`` and ``placement``, with no ``except``. The frozen check
compares each instance's master and place, not its connections, so a
correct rewiring of spares passes it, while a spare that was resized or
moved fails it. An ``except = ["spare*"]`` would excuse exactly that case,
so none is given. The rewired logic is judged by the sign-off command's
``equiv`` and ``rtl`` checks against the patched RTL, with ``files.synth``
naming the netlist synthesised from it. Release 1.1 contains no ECO.

Release 1.2: the lock-loss flag in metal
----------------------------------------

Release 1.2 adds ``LANE_STATUS`` bit 1, ``LOCK_LOST`` (W1C), which records
that a track of the lane left lock before its end-of-data mark (interfaces
document, "Lock-loss flag"). The change was made in the lane's metal
layers alone, on release 1.1's routed lane, with 15 of the lane's 144 spare
cells. Every cell of release 1.1 keeps its master, place and orientation,
fill and decap included, and no lane pin changed, so the lane's LEF, the
top's database and its placement are those of 1.1. What changed for you is
the lane's GDS, netlist, SPEF and Liberty views, and the top's GDS, which
holds the patched lane.

``rtl/``, ``flow/`` and the scripts that build the databases are those of
1.1, so ``make signoff`` still builds and signs off release 1.1. The RTL
and testbench of 1.2 are patches in ``eco/patches`` that make applies to a
copy in ``build/eco/src``. ``make eco-signoff`` runs the whole release
from a clean checkout: it rebuilds the 1.1 base, checks it against the
committed digests in ``eco/base``, applies the change list
``eco/lane_changes.csv`` with ``eco/apply_changes.tcl``, signs off both
levels with ``eco/fdts_lane_eco.toml`` and ``eco/fdts_top_eco.toml``,
repeats every own check on the patched design and writes the hand-off views
of 1.2 into ``build/eco/handoff``. Take the 1.2 views from there.

The spares that the change used and those left for the next change:

.. list-table::
   :header-rows: 1

   * - kind
     - lane, used
     - lane, left
     - top, left
   * - inverter
     - 0
     - 12
     - 42
   * - buffer
     - 0
     - 12
     - 42
   * - NAND2
     - 3
     - 9
     - 42
   * - NOR2
     - 4
     - 8
     - 42
   * - AND2
     - 2
     - 10
     - 42
   * - OR2
     - 3
     - 9
     - 42
   * - XOR2
     - 0
     - 12
     - 42
   * - AOI21
     - 0
     - 12
     - 42
   * - OAI21
     - 1
     - 11
     - 42
   * - AO22
     - 0
     - 12
     - 42
   * - flip-flop
     - 2
     - 10
     - 42

The used spares lie in lane clusters 6, 8, 9 and 10, which gave four, one,
four and six of their eleven logic cells. The other eight lane clusters and
every top cluster are untouched.

Timing of 1.2 differs from 1.1's only in the lane, from the release run:
+36.6 ps of setup at SS against +37.0 ps, hold unchanged at +8.2 ps at FF,
and the lane at L +40.2 ps against +40.6 ps at SS. The paths through the
used spares have at least +176.3 ps of setup at SS and +43.4 ps of hold at
FF. Flat timing, clocks, Gray crossings, lane-pin edges, IR drop and the
SLVT share are those of 1.1. The lane's views carry the same L, and its LEF
is unchanged.
``scripts/check_eco_spares.py`` checks that the used spares are connected as
the change list says and every other spare is still tied, and prints this
table.

Release 1.3: clock gating in the base layers
--------------------------------------------

Release 1.3 takes power out of both levels by clock gating: the lane gates
its registers per unit and track, the top its frame, deskew and read state
per slot and track, and each SRAM port's clock pin has a gate enabled by
that port's enable, with ``scan_en`` as the test enable. Its function is
1.2's, ``LOCK_LOST`` included, and it keeps 1.1's outline, pins, port
buffers, grid and view limits L. For you the views change (every file of
both levels), and the figures below, all from the release run at
1e49389.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fdts_lane``
     - ``fdts_top``
   * - power on the bench's workload at 1.0 GHz
     - 11.407 mW
     - 85.115 mW, the four lanes and the SRAMs included (the SRAMs
       33.89 mW, an estimate on the abstract SRAM model)
   * - setup at SS and hold at FF, ``func``
     - +7.1 ps, +6.4 ps
     - +10.9 ps, +1.7 ps
   * - at the view limit L, setup at SS and hold at FF, ``func``
     - +7.1 ps, +6.4 ps
     - +10.9 ps, +1.7 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - within the lane's 1%, in its sign-off run
     - 0.81% and 0.75% at the top, 1.17% and 1.07% with a lane
   * - SLVT share
     - 1.98%
     - 1.18% (1.83% in all)
   * - spare clusters and their reach
     - 12 clusters of 12 cells, every row point within 19.15 um of
       a cluster centre
     - 42 clusters of 12 cells, every row point within 19.78 um

No spare cell is used in 1.3, so all 144 spares of the lane and all 504 of
the top are free for the next metal-only ECO, and ``eco/base`` holds the
digests of the release run's routed databases, against which
``make eco-base-check`` checks a rebuilt base. The input edges at the
lane pins (``make lane-pin-slew``) were at most 110.1 ps at SS and
66.8 ps at FF, against the lane view's L of 160 and 80 ps.

Release 1.4: mends of four faults
---------------------------------

Release 1.4 mends four faults of 1.3 in the RTL and lays both levels out
again: the join window runs from the frame's opening and no longer ends at
its first word, a word group's words stay unread until the group has been
read, a lost word clears the sync search, and a FIFO side in reset keeps
its pointers until the other side is held (the plan, sections "Frames",
"Read side", "Sync mark and decoding" and "Asynchronous FIFOs and their
reset"). The figures below are from its release run at c2bdb7d, and
equal those of its record run at 0fb6927.

.. list-table::
   :header-rows: 1

   * - figure
     - ``fdts_lane``
     - ``fdts_top``
   * - power on the bench's workload at 1.0 GHz
     - 11.421 mW
     - 85.003 mW, the four lanes and the SRAMs included (the SRAMs an
       estimate on the abstract SRAM model)
   * - setup at SS and hold at FF, ``func``
     - +31.0 ps, +8.0 ps
     - +13.1 ps, +8.0 ps
   * - at the view limit L, setup at SS and hold at FF, ``func``
     - +33.7 ps, +8.0 ps
     - +13.1 ps, +8.0 ps
   * - static IR drop, ``VDD`` and ``VSS``
     - within the lane's 1%, in its sign-off run
     - 0.82% VDD and 0.75% VSS at the top, 1.16% and 1.15% with a lane
   * - SLVT share
     - 1.96%
     - 1.21% (1.82% in all)

No spare cell is used in 1.4, so all 144 spares of the lane and all 504 of
the top are free for the next metal-only ECO, and ``eco/base`` holds the
digests of the record run's routed databases, which the release run
built again exactly, and against which
``make eco-base-check`` checks a rebuilt base. The input edges at the
lane pins (``make lane-pin-slew``) were at most 102.9 ps at SS and
65.2 ps at FF, against the lane view's L of 160 and 80 ps.

What was checked
----------------

Every row below is the release run of 1.4 at c2bdb7d (Releases, section
Release 1.4). The tables of releases 1.3 and 1.1 follow it.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - full sign-off, ``fdts_lane``, with the release bars
     - ``SIGNOFF PASS``, 27 checks passed, record included; the lock
       compared in a run of its own (3 of 3 items)
     - release run
   * - full sign-off, ``fdts_top``, with the release bars
     - ``SIGNOFF PASS``, 30 checks passed, lock and record included
     - release run
   * - routed databases against the record run's digests (``eco/base``)
     - all five sections match at both levels
     - release run
   * - flat timing over both levels
     - no violation in ``func`` and ``shift`` at SS and FF: +13.1 ps
       setup at SS and +7.7 ps hold at FF in ``func``
     - release run, hierarchy timing checks document
   * - each level at its view limit L, both modes at SS and FF
     - no violation (see the table above)
     - release run
   * - edges at the lanes' input pins against the lane view's L
     - no pin over it
     - release run
   * - clock insertion and skew, across the hierarchy, at the lane pins
       and inside a lane
     - within every budget and share (see Clocks)
     - release run
   * - macro clock pins
     - 16 SRAM clock pins behind one gate each, enabled by their port's
       enable; 8 lane clock pins free-running
     - release run
   * - Gray pointer crossings, every bus flat at SS and FF
     - within the 150 ps spread and 1.0 ns bit delay, at most 27.8
       ps and 127.1 ps (SS)
     - release run, hierarchy timing checks document
   * - port buffers
     - every port bit meets a buffer
     - release run
   * - scan shift and four-state reset simulation
     - passed on both final netlists: 5 lane chains of 5,113 flops, 23 top chains of 25,143 flops
     - release run
   * - lane bench, FIFO reset bench, testbench with assertions
     - every run passed
     - release run
   * - hand-off manifest
     - ``make handoff`` wrote the files of both levels, and
       ``scripts/check_handoff.py`` passed on them
     - release run, ``build/handoff``

Checked in release 1.3
~~~~~~~~~~~~~~~~~~~~~~

Every row below is the release run of 1.3 at 1e49389 (Releases,
section Release 1.3).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - full sign-off, ``fdts_lane``, with the release bars
     - ``SIGNOFF PASS``, 28 checks passed, lock and record
       included
     - release run
   * - full sign-off, ``fdts_top``, with the release bars
     - ``SIGNOFF PASS``, 30 checks passed, lock and record
       included
     - release run
   * - flat timing over both levels
     - no violation in ``func`` and ``shift`` at SS and FF: +7.0 ps
       setup at SS and +0.4 ps hold at FF in ``func``
     - release run, hierarchy timing checks document
   * - each level at its view limit L, both modes at SS and FF
     - no violation (see the table above)
     - release run
   * - edges at the lanes' input pins against the lane view's L
     - no pin over it
     - release run
   * - clock insertion and skew, across the hierarchy, at the lane pins
       and inside a lane
     - within every budget and share (see Clocks)
     - release run
   * - macro clock pins
     - 16 SRAM clock pins behind one gate each, enabled by their port's
       enable; 8 lane clock pins free-running
     - release run
   * - Gray pointer crossings, every bus flat at SS and FF
     - within the 150 ps spread and 1.0 ns bit delay, at most 16.8
       ps and 115.4 ps (SS)
     - release run, hierarchy timing checks document
   * - port buffers
     - every port bit meets a buffer
     - release run
   * - scan shift and four-state reset simulation
     - passed on both final netlists: 5 lane chains of 5,109 flops, 23
       top chains of 25,129 flops
     - release run
   * - hand-off manifest
     - ``make handoff`` wrote the files of both levels, and
       ``scripts/check_handoff.py`` passed on them
     - release run, ``build/handoff``

Checked in release 1.1
~~~~~~~~~~~~~~~~~~~~~~

Every row below is the release run of 1.1 at 2b37f13 (Release 1.1,
"Release run") unless it names another run.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - run
   * - full sign-off, ``fdts_lane``, with the release bars
     - ``SIGNOFF PASS``, 28 checks passed, lock and record included:
       +37.0 ps setup at SS, +8.2 ps hold at FF, no DRC violation, 0.41%
       IR drop
     - release run
   * - full sign-off, ``fdts_top``, with the release bars
     - ``SIGNOFF PASS``, 30 checks passed, lock and record included:
       +7.3 ps setup at SS, +8.1 ps hold at FF, no DRC violation, 1.11% IR
       drop
     - release run
   * - flat timing over both levels
     - no violation in ``func`` and ``shift`` at SS and FF: +7.3 ps setup
       at SS and +8.1 ps hold at FF in ``func``
     - release run, hierarchy timing checks document
   * - each level at its view limit L, both modes at SS and FF
     - no violation: lane +40.6 ps setup at SS and +8.2 ps hold at FF, top
       +6.9 ps and +8.1 ps
     - release run
   * - edges at the lanes' input pins against the lane view's L
     - 0 of 484 pins over it, slowest 88.8 ps at SS and 49.7 ps at FF
     - release run
   * - clock insertion and skew across the hierarchy
     - within budget: ``clk_core`` 422.7 ps and 49.4 ps of skew, lane
       clocks 89.2 ps and 7.1 ps (SS)
     - release run
   * - Gray pointer crossings, every bus flat at SS and FF
     - within the 150 ps spread and 1.0 ns bit delay, at most 18.1 ps and
       120.1 ps (SS)
     - release run, hierarchy timing checks document
   * - port buffers
     - every one of 601 port bits meets a buffer, 597 of them a buffer of
       the top
     - release run
   * - sustained workload, lane clocks at 8.29 ns with 200 bytes of track
       skew
     - 965 MS/s per lane, no elastic-buffer overflow, at least 7 of 8
       entries free
     - the sign-off runs' bench in the release run; first measured on the
       RTL testbench at d826bc9 (run records, "Testbench and mutants")
   * - scan shift and four-state reset simulation
     - passed on both final netlists, 23 chains and 25,096 flops
     - release run
   * - static IR drop with the feed above
     - see Power
     - release run
   * - hand-off manifest
     - ``make handoff`` wrote the 22 files of both levels, and
       ``scripts/check_handoff.py`` passed on them
     - release run, ``build/handoff``

The following were not checked in either release. The hand-off SDC files were read back on
the netlists but not timed against the sign-off results path by path, and
the sign-off command reads ``constraints/`` itself. The flow's SPEF was
compared with the sign-off command's extraction in the release run of 1.0
only. The top's Liberty views were not compared with a flat analysis at the
block's ports, while the lane's views are checked against the lane's
database when they are written. No SRAM corner other than typical exists.
The final positions of the south strip's port buffers were measured on run
G and not again. The edges at the lanes' input pins were measured at SS
and FF only, and the sign-off electrical check holds them to the lane
view's TT limit.
