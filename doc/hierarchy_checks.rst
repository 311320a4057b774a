Astilbe-FDTS hierarchy timing checks
====================================

``fdts_top`` holds four hardened lanes, and the sign-off command times each
level on its own: the lane from its netlist, the top with every lane as its
Liberty view. Three checks of the project fill the gap between the two. They
link the top's final netlist with the lane's final netlist under each of
``u_lane0`` to ``u_lane3``, read each level's extracted SPEF (the lane's once
for each instance) and time the result in OpenSTA, one session for each mode
and corner with that corner's Liberty alone. Every check writes a short
report and ends with a ``PASS`` or ``FAIL`` line and the matching exit code.
A missing input, a crashed or timed-out session or an unparsed result line is
a ``FAIL``.

The flat sessions read ``constraints/fdts_top.sdc`` with ``SIGNOFF_MODE`` set
and ``clock_tree_built`` set to 1, so that every clock is propagated, and with
``FDTS_FLOW`` unset. The top's SDC sees the lanes as views and has none of the
lane's crossing exceptions, so the "Clock domain crossings" section of
``constraints/fdts_lane.sdc`` is applied again under each lane instance, with
``lane_clk`` replaced by that lane's ``lane_clkN``. Each session also counts
the drivers whose nets carry only part of their parasitics. The lane's SPEF
joins the top's at the lane pins, which the top's SPEF names as
``u_laneN:PIN``. A flat session with such a driver times part of a net
without wires, and the check fails.

Flat timing
-----------

``scripts/flat_timing.py`` times the flat design in ``func`` and ``shift`` at
the slow and fast corners, with 5% OCV (early 0.95, late 1.05), as sign-off
does. It reports the worst setup and hold slack, TNS and the number of
failing endpoints, and lists the worst paths through the lane pins
separately. It also times the lane alone (lane netlist and SDC) and the top
alone (top netlist and SDC, lanes from their views) in the same modes and
corners, and compares the unconstrained endpoints. The check fails on any
negative slack in the flat design, and when the flat design has more
unconstrained endpoints inside a lane than the lane has alone. The top's own
logic may have as many as the top alone plus the lanes' unconstrained output
ports, because when flat such a port is no endpoint and the top endpoint it
feeds takes its place.

Note that in ``shift`` OpenSTA passes no clock edge through an ICG whose
test enable is held at 1, so the registers behind the lanes' clock gates are
unclocked at both levels (2,846 unconstrained endpoints in the lane alone).
Sign-off times them. This check judges only a rise in the count.

Clock insertion and skew
------------------------

``scripts/clock_tree_report.py`` measures, for every register and SRAM clock
pin, the latest arrival of the rising clock edge counted from the clock's own
port. The SDC is read without its port driving cells, whose delay lies
outside the block, and without derates, which is how the lane's views record
their trees too. It runs in ``func`` at the slow and fast corners, flat and in
the lane alone, and judges these budgets (Astilbe-FDTS plan, "Clock trees and
budgets"):

.. list-table::
   :header-rows: 1

   * - clock
     - measured
     - insertion
     - skew
   * - ``clk_core``
     - flat, from the top's port to every top register, SRAM ``wclk`` and
       ``rclk`` and lane register
     - 600 ps
     - 100 ps
   * - ``lane_clk0`` to ``lane_clk3``
     - flat, from the top's port to the lane's registers
     - 350 ps
     - 80 ps
   * - ``clk_core``
     - flat, from the top's port to the cell pins that each lane's
       ``clk_core`` pin drives; skew is the spread across all four lanes
     - 270 ps
     - 30 ps
   * - ``clk_core``
     - lane alone, from the lane's pin
     - 230 ps
     - 40 ps
   * - ``lane_clk``
     - lane alone, from the lane's pin
     - 350 ps
     - 80 ps

The trunk and lane shares come from the plan's clock-tree budget table,
where their derivation stands. Each lane pin is judged as a row of its own
and the four together as one more row. For information the report also
gives ``clk_core`` for the top registers, the SRAMs and each lane apart, the
lane's own insertion counted from its pin, and ``reg_clk``. A clock that
reaches no register fails the check.

The registers behind the clock gates are sinks like any other, because
OpenSTA carries the clock from ``CLK`` to ``GCLK`` of an ICG in ``func``.
To make sure that none drops out of the figures, the session follows the
``GCLK`` net of every ICG through buffers and inverters to its clock pins,
and the report gives their insertion per clock and the number of gates
(in the lane, 42 gates and 3,950 clock pins). The check fails when a gate
reaches no clock pin, or when a pin behind a gate has no clock arrival.
Register clock pins without an arrival that are not behind a gate are left
out silently. These are the spare flops, whose clock pins are tied off.

Gray pointer crossings
----------------------

Each lane has four Gray-coded pointer buses: the write and read pointers of
the elastic buffer ``u_eb`` and of the error FIFO ``u_error_fifo``, 16 buses
at the top. ``scripts/gray_bus_report.py`` finds each bus by the first stages
of its synchronizer (``u_sync_write_gray/stage1`` and
``u_sync_read_gray/stage1``) and traces every bit back to its launching
register. Synthesis merges Gray bit 3 with bit 3 of the binary pointer, so
that bit is launched by ``write_pointer[3]`` or ``read_pointer[3]``. Arrivals
are the latest, with the SDC's derates, and count from the launching clock's
edge at its port, so the launch tree to each bit's register is included.

A bit's delay is its arrival at the first stage less the clock's arrival at
its launching register, and must stay within 1.0 ns, one ``clk_core`` period.
The spread of a bus is taken twice, between the bits' arrivals and between
the arrivals less each first stage's own clock arrival, so that skew in
either domain counts. The larger must stay within 150 ps. The check runs on
the lane alone and on the flat top at the slow and fast corners, and at the
typical corner when a typical SPEF is present. A bus with a missing bit, or a
bit without exactly one launching register, fails.

The table below gives the routed timing of every crossing, flat across the
hierarchy, at SS and FF. ``make gray-table`` writes it into
``doc/hierarchy_gray.rst`` with ``scripts/gray_bus_report.py --rst``, from the
same inputs as ``make gray-bus``, and names the layout runs and the commit.
Set ``GRAY_RUN`` to the run's name in the run records (``make gray-table
GRAY_RUN="run G, signed off at 16b14e2"``). The file is written only when
both corners were measured flat. A failing bus stays in the table with
``FAIL``, and the target then fails.

.. include:: hierarchy_gray.rst

Running the checks
------------------

``flow/sta_checks.mk`` holds the targets. You run them as
``make flat-timing`` (the Makefile includes the file) or as
``make -f flow/sta_checks.mk flat-timing``. Each script also runs on its own, and ``--help``
lists its options.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``flat-timing``
     - ``scripts/flat_timing.py`` on both levels
   * - ``clock-tree``, ``clock-tree-lane``
     - ``scripts/clock_tree_report.py``, flat and lane alone, or the lane alone
   * - ``gray-bus``, ``gray-bus-lane``
     - ``scripts/gray_bus_report.py``, flat and lane alone, or the lane alone
   * - ``gray-table``
     - ``scripts/gray_bus_report.py`` at SS and FF, writing the table of
       every crossing into ``doc/hierarchy_gray.rst``
   * - ``port-buffers``
     - ``scripts/port_buffers.py`` on both levels' final Verilog from the flow
   * - ``sta-checks``
     - every check above and ``lane-pin-slew``, each to its end, then a
       summary
   * - ``sta-checks-self-test``
     - each check on a bad input that it must fail

The inputs default to the full sign-off runs of both levels, which write
``layout/final.v`` and ``parasitics/CORNER.spef`` in their output folders.
You can point the variables elsewhere:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``STA_LANE_SIGNOFF``
     - ``build/signoff/fdts_lane``
   * - ``STA_TOP_SIGNOFF``
     - ``build/signoff/fdts_top``
   * - ``STA_LANE_NETLIST``, ``STA_TOP_NETLIST``
     - ``layout/final.v`` of those runs
   * - ``STA_LANE_SPEF``, ``STA_TOP_SPEF``
     - ``parasitics`` of those runs, a folder of ``SS.spef``, ``FF.spef`` and
       ``TT.spef`` (``slow``, ``fast`` and ``typical`` also serve), or a
       single SPEF for every corner
   * - ``STA_LANE_VIEWS``
     - ``build/flow_lane/views``, the views the top alone is timed with, as
       in the top's sign-off configuration
   * - ``STA_CHECKS_OUT``
     - ``build/sta_checks``

``make sta-checks`` runs ``flat-timing``, ``clock-tree``,
``clock-tree-lane``, ``gray-bus``, ``gray-bus-lane``, ``port-buffers`` and
``lane-pin-slew`` (``flow/top.mk``) in that order, each in a make of its
own, so a failing check does not stop the ones after it. The output of each
goes to ``STA_CHECKS_OUT/logs/CHECK.log`` and its exit status to
``CHECK.rc`` beside it. At the end the target prints a table of every check
with its status and report, writes the table to
``STA_CHECKS_OUT/summary.txt``, and fails if any check failed or left no
report. The port-buffer and lane-pin slew checks write no report of their
own, so their logs stand in for one. The lane-pin slew check reads the
routed top's database and sign-off SPEF through the variables of
``flow/top.mk``. To run it on another build, you set these as well:

.. list-table::
   :header-rows: 1

   * - variable
     - default
   * - ``TOP_RESULTS``
     - ``TOP_WORK/results/asap7/fdts_top/base``, the folder of ``6_final.odb``
   * - ``TOP_SIGNOFF_SPEF``
     - ``build/signoff/fdts_top/parasitics``
   * - ``LANE_VIEWS``
     - ``build/flow_lane/views``, read for the lane's Liberty views
   * - ``TOP_WORK``
     - ``build/flow_top``, where the flow writes the check's logs

Set ``TOP_WORK`` inside your own build folder when ``TOP_RESULTS`` names a
build that is not to be written, because the flow creates its folders under
``TOP_WORK``. The check's own logs go to ``STA_CHECKS_OUT/lane_pin_slew``.

A netlist argument can also be an OpenROAD database (``.odb``). The script
then writes the netlist into its output folder with ``write_verilog``,
leaving out cells without signal pins. ``--no-spef`` times a placed database
without parasitics, and every report then says so in its title. The sessions
run two at a time on one thread each; ``--jobs 1`` runs them one after the
other. With 172,000 cells a flat session takes about three minutes, and the
twelve sessions of the flat timing check about 16 minutes.

Each run leaves in its output folder ``report.txt`` and, for every session,
``session.tcl`` (the settings and the script it sourced), ``sta.log`` and
``results.tsv``.

Self-tests
----------

``--self-test`` builds a bad case at run time and expects the check to fail
for the planted reason:

.. list-table::
   :header-rows: 1

   * - check
     - bad input
     - expected failure
   * - flat timing
     - an empty lane SPEF folder, then a copy of the top's SDC with
       ``clk_core`` at 500 ps
     - a missing lane SPEF, then negative setup slack
   * - clock insertion
     - the lane alone judged against a 50 ps insertion budget, then the
       lane alone with ``CLK`` to ``GCLK`` of ``u_regs/u_config_gate/u_icg``
       disabled, then the flat design at SS judged against a trunk share of
       100 ps and a lane-pin spread of 1 ps (one session for both)
     - insertion over the budget, then clock pins behind a gate without an
       arrival, then the four lane pins' insertion over 100 ps and their
       spread over 1 ps
   * - Gray crossings
     - 60 buffers inserted ahead of bit 1 of ``u_eb/write_gray`` in the lane
       alone
     - delay and spread over their limits
   * - port buffers
     - a copy of the lane netlist in which a buffer on the first lane input
       that a top input reaches directly is made an inverter (``lane_clk``
       since the south ports have top buffers)
     - that bit of every lane meets logic

The port-buffer self-test judges the netlists as they are before it spoils
the copy. It fails unless they pass and at least one top input meets a lane
pin, because a bad copy of a lane buffer that no top port reaches would pass
unseen. The lane-pin slew check has no self-test in this target.

Port buffers behind the south ports
-----------------------------------

The lanes cover the south edge above a 2.16 um strip. In run G every south
port but the four lane clocks meets a buffer of the top placed in that strip,
and each lane clock runs straight to its lane pin, where it meets the lane's
own port buffer. ``scripts/port_buffers.py`` follows every bit of every top
port in the top's final netlist. It passes a bit that meets only buffers of
the top, or only lane pins whose port bits in the lane's final netlist meet
only buffers (``BUF`` or ``HB`` cells), and fails every other bit.

Latest results
--------------

Release 1.4
~~~~~~~~~~~

``make sta-checks`` ran as the last step of the record run of 1.4 at
0fb6927 (Releases, "Release 1.4", and the Release 1.4 run record, "The
record run"), on the netlists and SPEF of its two sign-off runs, and took
16 min 26 s. Every check passed. The release run of 1.4 at c2bdb7d ran it
again as its last step, on databases equal to the record run's, in 16 min
26 s, and every figure below came out the same (Release 1.4 run record,
"The release run"). Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
   * - ``func``
     - SS
     - 13.1
     - 30.6
   * - ``func``
     - FF
     - 220.7
     - 7.7
   * - ``shift``
     - SS
     - 238.8
     - 31.1
   * - ``shift``
     - FF
     - 510.8
     - 8.1

There is no failing endpoint in any mode or corner. Clock insertion, in
ps, counted from each clock's port:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - budget or share
   * - ``clk_core``, every sink (22,383)
     - 379.1 to 459.8, skew 80.7
     - 253.5 to 327.0, skew 73.5
     - 600, 100
   * - ``clk_core``, trunk to the four lane pins
     - 210.0 to 224.2, spread 14.3
     - 152.4 to 164.8, spread 12.4
     - 270, 30
   * - ``clk_core``, lane alone from its pin
     - 171.9 to 206.5, skew 34.6
     - 113.0 to 134.6, skew 21.6
     - 230, 40
   * - ``lane_clk0`` to ``lane_clk3``
     - 112.7 to 124.8, skew 12.1
     - 74.7 to 81.6, skew 7.0
     - 350, 80
   * - ``reg_clk``
     - 48.6 to 50.5
     - 32.2 to 33.9
     - for information

The lane's ``clk_core`` skew from its pin, 34.6 ps at SS, is inside its
40 ps share again; the second record run's lane had read 50.8 ps, with the
26 registers behind one clock gate latest (Release 1.4 run record, "The
lane's clock skew"). The Gray buses' largest spread was 27.8 ps and their
longest bit 127.1 ps at SS, against 150 ps and 1.0 ns.

Release 1.3
~~~~~~~~~~~

``make sta-checks`` ran as the last step of the release run of 1.3 at
1e49389 (Releases, "Release 1.3", and the Release 1.3 run record, "The
release run"), on the netlists and SPEF of its two sign-off runs, and took
11 min 46 s. Every check passed, and every figure equals that of the
second build's sign-off extraction, which the release run rebuilt. Flat
timing, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
   * - ``func``
     - SS
     - 7.0
     - 28.8
   * - ``func``
     - FF
     - 240.7
     - 0.4
   * - ``shift``
     - SS
     - 249.8
     - 28.8
   * - ``shift``
     - FF
     - 522.1
     - 0.4

There is no failing endpoint in any mode or corner. The 0.4 ps of hold at
FF is the flat figure; the lane alone reads 6.4 ps and the top alone
1.7 ps. Clock insertion, in ps, counted from each clock's port:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
     - budget or share
   * - ``clk_core``, every sink (22,377)
     - 374.8 to 448.8, skew 74.0
     - 249.7 to 316.8, skew 67.1
     - 600, 100
   * - ``clk_core``, trunk to the four lane pins
     - 213.7 to 225.7, spread 12.0
     - 155.3 to 165.8, spread 10.5
     - 270, 30
   * - ``clk_core``, lane alone from its pin
     - 172.8 to 203.5, skew 30.7
     - 113.4 to 134.4, skew 21.0
     - 230, 40
   * - ``lane_clk0`` to ``lane_clk3``
     - 113.2 to 127.1, skew 13.9
     - 74.7 to 82.4, skew 7.7
     - 350, 80
   * - ``reg_clk``
     - 49.4 to 51.4
     - 32.8 to 34.9
     - for information

The latest ``clk_core`` sink is an SRAM clock pin (393.9 to 448.8 ps at
SS), the earliest a top register. Each lane in place reads 175.9 to
206.5 ps from its pin at SS, up to 3.0 ps above the lane alone. The 16
flat and 4 lane Gray buses show at most 16.8 ps of spread and 115.4 ps of
bit delay at SS. All 601 port bits meet a buffer. The slowest lane-pin
edge is 110.1 ps at SS and 66.8 ps at FF, against the lane view's L of 160
and 80 ps, with no pin over it. ``make -f flow/sta_checks.mk
sta-checks-self-test`` passed on the same outputs after the run, each bad
input failing.

Release 1.1
~~~~~~~~~~~

``make sta-checks`` ran as the last step of the release run of 1.1 at
2b37f13 (Release 1.1, "Release run"), on the netlists and SPEF of its two
sign-off runs, with the lane-pin slew check added. Every check passed, and
every figure equals that of the record run of 1.1. Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
   * - ``func``
     - SS
     - 7.3
     - 28.0
   * - ``func``
     - FF
     - 261.9
     - 8.1
   * - ``shift``
     - SS
     - 174.3
     - 28.0
   * - ``shift``
     - FF
     - 456.9
     - 8.1

There is no failing endpoint in any mode or corner. ``clk_core`` spans
373.3 to 422.7 ps across the hierarchy with 49.4 ps of skew at SS, and
251.7 to 295.6 ps with 44.0 ps at FF. Each lane clock spans 82.0 to
89.2 ps with 7.1 ps at SS, and the Gray buses show at most 18.1 ps of
spread and 120.1 ps of bit delay. All 601 port bits meet a buffer. The
slowest lane-pin edge is 88.8 ps at SS and 49.7 ps at FF, against the lane
view's L of 160 and 80 ps, with no pin over it. The step took 12 min 26 s.

Release 1.0
~~~~~~~~~~~

``make sta-checks`` ran as the last step of the release run at 0b305f9
(Release run), on the netlists and SPEF that its two sign-off runs had
extracted, ``build/signoff/fdts_top`` and ``build/signoff/fdts_lane``, and
the port-buffer check on its flow netlists. Every check passed, and every
figure equals run I's below: flat timing in ps,

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
   * - ``func``
     - SS
     - 14.8
     - 28.7
   * - ``func``
     - FF
     - 262.0
     - 7.3
   * - ``shift``
     - SS
     - 173.1
     - 29.4
   * - ``shift``
     - FF
     - 459.1
     - 7.3

with no failing endpoint in any mode or corner; ``clk_core`` across the
hierarchy 378.5 to 437.4 ps with 58.9 ps of skew at SS and 256.1 to
308.3 ps with 52.2 ps at FF; each lane clock 82.2 to 90.5 ps with 8.4 ps
at SS; the Gray buses at most 19.7 ps of spread and 119.0 ps of bit delay;
and all 601 port bits behind a buffer, 597 of them the top's. The step
took 15 min 10 s.

Run I
~~~~~

The checks ran on the routed top of run I and on the routed lane, with
the netlists and SPEF that the full sign-off runs extracted:
``build/signoff/fdts_top`` (run I) and ``build/signoff/fdts_lane`` (the
lane of f0b432d, ``SIGNOFF PASS`` again at 5fefe82). The run was ``make
sta-checks STA_CHECKS_OUT=build/sta_checks_I`` at 6e72954, with the
port-buffer check on run I's flow netlist. Flat timing, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
     - top alone setup, hold
     - lane alone setup, hold
   * - ``func``
     - SS
     - 14.8
     - 28.7
     - 14.8, 36.2
     - 37.4, 26.6
   * - ``func``
     - FF
     - 262.0
     - 7.3
     - 263.2, 7.3
     - 268.0, 7.9
   * - ``shift``
     - SS
     - 173.1
     - 29.4
     - 213.3, 36.2
     - 373.1, 29.4
   * - ``shift``
     - FF
     - 459.1
     - 7.3
     - 478.1, 7.3
     - 672.9, 7.9

No path fails in any mode or corner, and no endpoint is left unconstrained
flat that is not so in each level alone. The two scan-input paths into
lane 3 that failed on run G (-10.7 and -8.0 ps) now meet timing. Every
lane input pin is within the lane view's transition limit. The slowest
edges at SS are 39.0 ps on the ``rst_lane_n`` pins and 34.7 ps on
``cfg_wdata[21]``. At FF the slowest are 19.7 to 21.2 ps on the four
``scan_mode`` pins, against 22.7 ps (``runs/top_lane_pin_slew_runI.txt``).

``clk_core`` across the hierarchy reaches every sink in 378.5 to 437.4 ps
at SS, with 58.9 ps of skew, and in 256.1 to 308.3 ps at FF, with 52.2 ps
(limits 600 ps and 100 ps). The lane pins are at 212.2 to 222.7 ps at SS.

Run G
~~~~~

The checks ran on the routed top of run G after its ECO and on the routed
lane, with the netlists and SPEF that the full sign-off runs extracted:
``build/signoff/fdts_top`` (``SIGNOFF PASS`` at 16b14e2) and
``build/signoff/fdts_lane`` (``SIGNOFF PASS`` at f0b432d), each with
``layout/final.v`` and ``parasitics/SS.spef``, ``FF.spef`` and ``TT.spef``.
The run was ``make sta-checks STA_CHECKS_OUT=build/sta_checks_G`` at 8fb378d.
It stopped after the flat timing check, which failed, so ``clock-tree``,
``gray-bus`` and ``port-buffers`` were run after it into the same folder.
The port-buffer check reads the flow's ``6_final.v`` of run G, which is the
sign-off netlist byte for byte. The clock, Gray and port-buffer checks
passed.

The flat timing of run G gives, in ps:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - flat setup
     - flat hold
     - top alone setup, hold
     - lane alone setup, hold
   * - ``func``
     - SS
     - -10.7
     - 28.7
     - 11.6, 29.8
     - 37.4, 26.6
   * - ``func``
     - FF
     - 122.2
     - 7.9
     - 242.5, 8.1
     - 268.0, 7.9
   * - ``shift``
     - SS
     - 173.1
     - 29.4
     - 213.3, 29.8
     - 373.1, 29.4
   * - ``shift``
     - FF
     - 459.1
     - 7.9
     - 478.1, 8.1
     - 672.9, 7.9

The top-alone columns match run G's sign-off figures to 0.1 ps. The
lane-alone columns time the lane database that was signed off at f0b432d
and repeat its sign-off figures.

Two paths fail setup in ``func`` at SS, both from a scan input of the top
into lane 3, with a TNS of -18.7 ps:

.. list-table::
   :header-rows: 1

   * - startpoint
     - endpoint
     - slack (ps)
   * - ``scan_in[16]``
     - ``u_lane3/u_datapath/u_state_file/feedback[20]`` (SI)
     - -10.7
   * - ``scan_in[18]``
     - ``u_lane3/dsk_byte[1]`` (SI)
     - -8.0

These are the long scan wires to lanes 2 and 3 that the run record of run G
lists as open. On ``scan_in[16]`` the top's buffer ``place5867``
(``BUFx6f``) drives 59.3 fF, most of it wire, and the stage from its output
to the output of lane 3's input buffer ``u_lane3/scan_in_buffer_1`` takes
562.3 ps, with 89.3 ps of slew at the end. The top alone, with the lane as
its Liberty view, times both paths at no less than its worst slack of
+11.6 ps, so the view does not carry the slow edge at the lane pin into the
lane as the flat analysis does. Sign-off times the top with the same view
and passes these paths too. The SDC sets the input delay of ``scan_in`` against
``clk_core`` in ``func`` as well, so both paths are timed at 1.0 GHz
although they carry data only in ``shift``, where the flat design passes
(+173.1 ps at SS).

Apart from these two paths, the worst path across a lane boundary at SS is
``scan_in[17]`` into lane 3 at +64.1 ps of setup, and the worst hold
``u_lane2/cfg_rdata[30]`` into ``u_cfg_pipe`` at +53.9 ps. The flat hold
figure at FF, 7.9 ps, equals the lane alone's worst hold. No unconstrained
endpoint is added flat in ``func``, and in ``shift`` the unconstrained
endpoints are the same as in each level alone.

``clk_core`` across the hierarchy in run G, from the top's port, in ps:

.. list-table::
   :header-rows: 1

   * - corner
     - every sink
     - skew
     - top registers
     - SRAM clock pins
     - lane registers
     - lane pins
   * - SS
     - 378.9 to 453.3
     - 74.5
     - 378.9 to 453.3
     - 399.9 to 443.8
     - 387.8 to 411.6
     - 214.4 to 220.4
   * - FF
     - 256.4 to 322.2
     - 65.9
     - 256.4 to 322.2
     - 268.9 to 304.1
     - 266.5 to 285.6
     - 155.8 to 161.0

Both ends of the spread now lie in the top's own registers, and the SRAM
clock pins fall inside it. The SRAM figures rest on the typical-only SRAM
model and are estimates at SS and FF. Inside a lane, flat, ``clk_core``
spans 173.4 to 192.4 ps from the lane pin with 18.8 ps of skew at SS (110.7
to 125.7 ps, 14.8 ps at FF). Each lane clock reaches its registers at 82.2
to 90.5 ps from the top's port with 8.4 ps of skew (53.1 to 61.2 ps, 8.1 ps
at FF), and ``reg_clk`` its 88 registers at 48.4 to 50.4 ps (32.0 to
33.9 ps at FF). The lane alone gives ``clk_core`` 170.5 to 189.4 ps with
18.8 ps of skew at SS and 110.0 to 124.6 ps with 14.6 ps at FF, the
figures of the lane signed off at f0b432d. Every budget is met.

The 16 Gray buses give the same figures flat as in the lane alone, to
0.1 ps. The longest bit is 119.0 ps and the largest spread 19.7 ps
(``u_eb/read_gray``) at SS, 60.3 ps and 9.8 ps at FF, and 81.4 ps and
13.4 ps at TT. The table in "Gray pointer crossings" gives every bus at SS
and FF.

The port-buffer check found 601 top port bits. 597 meet a buffer of the
top, and the other 4, the lane clocks, meet a lane pin whose port bit meets
the lane's own buffer.

The self-tests were not run again on run G. They failed as expected on the
routed lane (insertion 189.4 ps over the 50 ps budget, bit 1 of
``u_eb/write_gray`` at 1,775.0 ps with a spread of 1,682.6 ps, the empty
lane SPEF folder and the 500 ps ``clk_core``, run at fe7fcff) and, for the
port buffers, on run E's netlists, where the 4 bits ``lane0_sample[0]`` to
``lane3_sample[0]`` failed.
