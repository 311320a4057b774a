Astilbe-FDTS area and power checks
==================================

Two scripts measure what the sign-off command does not report in this form:
the cell mix and utilization of each level and of the whole block, and the
static IR drop of each rail summed over the lane and the top. Both read the
final databases of the flow, print their progress, write a short report and
end with a verdict line and an exit code. The sign-off command still judges
each level's own drop in its ``ir`` check; these scripts do not replace it.
A third script breaks the power that the sign-off command measured down by
cell group, unit and register bank.

Running the checks
------------------

You can run both checks with make (the Makefile includes
``flow/power_checks.mk``), or call the scripts directly with the same options.

.. list-table::
   :header-rows: 1

   * - target
     - what it runs
   * - ``make cell-share``
     - ``scripts/cell_share.py`` on both levels
   * - ``make cell-share-lane``
     - the same on the lane alone
   * - ``make lane-vcd``
     - ``scripts/power/workload_vcd.py``, the lane's workload activity
   * - ``make ir-rails``
     - ``lane-vcd``, then ``scripts/ir_rails.py`` on both levels with two
       OpenROAD threads
   * - ``make ir-rails-lane``
     - the same on the lane alone
   * - ``make power-checks``
     - ``cell-share`` and ``ir-rails``

The databases default to the flow's ``6_final.odb`` of each level. You can
name others with ``POWER_LANE_ODB`` and ``POWER_TOP_ODB``, the lane's views
with ``POWER_LANE_VIEWS``, and more options of ``ir_rails.py`` with
``POWER_IR_OPTIONS``. Reports are written to ``build/power_checks``
(``POWER_CHECKS_OUT``) as ``cell_share.txt`` and ``ir_rails.txt``. A run on
the lane alone ends with a ``PARTIAL`` verdict and exit code 0, because the
top and the sum over the levels are not judged. With one thread each on a
busy machine, the IR check took about four minutes for the lane and eight
for the top.

Cell share
----------

``scripts/cell_share.py`` reads each database with OpenROAD's odb and
counts the cells of each kind. The figures in all are those of the top plus
four times those of the lane.

.. list-table::
   :header-rows: 1

   * - figure
     - definition
   * - logic cells
     - every standard cell except taps, fillers and decaps
   * - taps, fillers, decaps
     - counted apart and left out of the SLVT share
   * - rows
     - the area of the placement rows, which is the core less every macro
       and its halo
   * - utilization
     - logic cells and taps over the rows
   * - SLVT share
     - logic cells whose master ends in ``_SL``, by count and by area

The check fails when the SLVT share by count is above 35% at either level
or in all, when a database can't be read, when it holds unplaced instances
or no rows, or when the top does not hold four lanes. Utilization is
compared with the starting figures (58% in the lane, 53% at the top) for
information only. At the top it is also given as the Astilbe-FDTS plan
defines it in "Sizes and floorplan", cells and SRAMs over the die outside
the lanes.

Static IR drop per rail
-----------------------

``scripts/ir_rails.py`` runs OpenROAD's ``analyze_power_grid`` on each rail
(``VDD`` and ``VSS``) of each level at the typical corner. It reads the ASAP7
TT Liberty of every Vt (0.7 V, 25 C), the database's own SDC and, when the
flow wrote one, its SPEF. Without a SPEF the parasitics are estimated from
placement. Drops are given in mV and in percent of 0.7 V. The budgets come
from the Astilbe-FDTS plan, "Clock trees and budgets":

.. list-table::
   :header-rows: 1

   * - where
     - budget per rail
   * - inside a lane
     - 1%
   * - top level
     - 2%
   * - lane and top together
     - 3%

The sum takes the worst drop of each level, although the two worst points
need not lie over each other, so it is an upper bound.

Activity
~~~~~~~~

The lane's activity comes from a zero-delay gate-level run of the top-level
testbench. ``scripts/power/workload_vcd.py`` runs the bench's ``workload``
test (case ``sustained``, which carries frames in all four lanes) with
Icarus. ``u_lane0`` is the lane's final netlist (``6_final.v`` beside the
database) with the ASAP7 cell models of ``scripts/sim/cells.py``. The top,
the SRAM models and the other three lanes run from RTL, which Yosys
elaborates first. With four gate-level lanes the first 4 us took 8 minutes,
against 2.4 minutes with one. The script checks that the netlist's ports
match the lane RTL's before it compiles.

The window is 2.5 us long, lines 1,000 to 1,302 of lane 0. By the case's
track skews every track of lane 0 is in the data of the first frame from
line 960 to line 3,287, so the window holds no reset, register set-up,
preamble or sync mark. The bench's own checks stay on, so every loop error
word of the lane is compared with the reference model. The script fails on
any ``BENCH FAIL`` line or when no error word of the lane was checked in the
window. Flop outputs switch 50 ps after their clock and every other cell has
no delay, so glitches are not counted.

The simulator dumps the nets of ``fdts_tb.dut.u_lane0`` alone. OpenSTA's
``read_vcd`` takes each variable as a pin path under the scope, so the
script then writes the VCD again with one variable for every instance pin,
sharing its net's identifier, and a comment that names the run and the
window. Pins are named by the database's own instance names, which OpenROAD
reads from the ``6_final.odb`` beside the netlist. Brackets inside a name
and the dividers in the clock tree's cell names are escaped there, which the
netlist does not show, so a pin named as in the netlist would not be found. To make the file, run::

    make lane-vcd

which writes ``build/power_checks/workload/fdts_lane_workload.vcd`` and its
logs (97 MB). It takes about 15 minutes on one thread, most of it spent
reaching the window. ``make ir-rails`` and ``make ir-rails-lane`` build it
first when the netlist, the bench or the script is newer. Note that Icarus
prints ``VVP ERROR`` lines for the bench's ``case`` statement on the test
name. The workload test is still selected, as the bench's ``steady window``
line in the log shows.

``ir_rails.py`` reads the file given by ``--lane-activity`` with
``read_vcd -scope`` (``--lane-scope``, default ``fdts_tb/dut/u_lane0``). The
report names the file and prints its comment and window. After reading,
``report_activity_annotation`` counts the lane's pins that got activity
from the file, and the check fails when fewer than 95% of them did
(``--min-annotation``). ``--top-activity`` and ``--top-scope`` do the same
for the top.

A level without an activity file runs on assumed activity, and its report
says ``ASSUMED``. ``--activity-rate R`` sets R transitions a cycle on every
pin except the clocks. Without it, OpenSTA propagates its default activity
from the inputs, which overstates the lane's power. Through the XNOR trees
of the equalizer's first stage it reaches about 80 transitions a cycle on
some nets, so a 10 um square of ``u_ffe/u_stage1`` draws a tenth of the
lane's power and sets the lane's worst drop. Both levels now have a
workload VCD, so neither runs on assumed activity in ``make power-checks``.

Macros
~~~~~~

Each SRAM draws 4 mW. The script writes a run-time copy of its Liberty view
into the output folder, with the internal power removed and the leakage set
to 4 mW, and fails unless OpenSTA gives each of the eight SRAMs 4 mW within
1%. The switching power of the nets that an SRAM drives counts to it as
well, which adds a few microwatts.

Each lane instance at the top draws the lane's total power from the lane's
analysis in the same run, given with ``set_pdnsim_inst_power``. The lane's
Liberty view carries no power of its own, which the script checks, so
nothing counts twice. ``analyze_power_grid`` draws an instance's current
from one node that it joins to every supply pin shape of the instance
through 1 mOhm. A lane's current therefore divides among its M6 supply pins
by their resistance to the sources, and the drop inside the lane is left to
the lane's own analysis.

Voltage sources
~~~~~~~~~~~~~~~

The lane's supply pins are its M6 straps, which the top's M7 straps cross
(Astilbe-FDTS integration notes, "Power"). In the lane the sources are put
where the top's M7 straps of a rail cross the lane's M6 pins of that rail.
Their x positions follow the M7 stripe of the top's grid script (width,
spacing, pitch and offset, ground strap first) for each of the four lane
positions from x = 0, and the worst of the four positions is judged. At the
top the script checks that the first M7 strap of each rail lies where that
pattern puts it.

At the top the sources are put on every M7 strap of the rail along lines
20 um apart (``--feed-pitch``), starting 10 um above the die's south edge,
as if a chip's M8 straps crossed the block there, which is the feed the
integration notes require. That gives seven points on each of the 35 or 36
straps of a rail.

Each level is also analyzed with every block pin as a source, which is
reported as an information line (``pins``). Sourcing every strap over its
whole length hides the drop along the straps, so it is never judged.

The check fails when a rail is over its budget at either level or in all,
when a database, an SDC or the lane's Liberty view is missing, when a cell
has no Liberty model, when a supply pin is on no net, when an analysis
reports an error or no worst drop, when an SRAM or lane power is not as
given, or when the top's straps are not where the lane's sources assume. A
cell whose supply pins are on no net draws no current in the analysis, so
it would lower the drop unseen. ``--global-connect LEVEL`` joins such pins
by the database's own connection rules before the analysis, and the report
says so.

Power breakdown
---------------

``scripts/power/breakdown.py`` divides a level's power, as the sign-off
command's ``power`` check measured it, by cell group and by unit. It reads the
run's ``report.json``, its table of instance powers (``power/instances.tsv``),
the activity that the check annotated (``activity/activity.tcl``) and the
database that the run exported (``layout/final.odb``). It runs no analysis of
its own, so its figures are those of the sign-off run. To break down the lane,
run the check and then the script::

    signoff run signoff/fdts_lane.toml --only power -j 2 --out build/signoff_lane_power
    python3 scripts/power/breakdown.py build/signoff_lane_power --out build/power_breakdown_lane.txt

The check took 22 minutes for the lane with two cores, most of it in the
gate-level workload run. The script takes about ten seconds.

.. list-table::
   :header-rows: 1

   * - group
     - cells
   * - clock gates
     - ``ICG`` cells
   * - clock buffers
     - cells that drive a net that the database marks as a clock, and the
       clock tree's dummy loads, whose inputs are all on clock nets
   * - registers
     - flip-flops and latches (``DFF``, ``SDF``, ``ASYNC_DFF``, ``DHL``,
       ``DLL``)
   * - combinational
     - every other cell with a Liberty model
   * - macros
     - block masters (SRAMs and lanes at the top)
   * - fill, decap, tap
     - physical cells, which draw only leakage

Leakage is given as a column of the group table and apart from the dynamic
power in the unit tables. A unit is the module instance that holds a cell,
cut at each depth given with ``--depth`` (default 1 and 2). The clock tree
of the level's own module forms the row ``(clock network)``, and its other
cells the row of the level's name. Only prefixes that name a module instance
of the database count as hierarchy, because the clock tree's cells carry
dividers in their own names. The top's database is flat. Its registers and
macros keep their module path in their names (``u_frame_control.avail``), so
the dots in a name stand in for the hierarchy there, while logic that
synthesis named afresh (``_58791_``) counts as the top's own cells. At the
top, depth 1 is enough.

The sign-off adds the power of each macro to the analysis (``[power]
macro_mw``, and for a hardened block its own run's power), and the table of
instances does not hold it. At the top you must give it for each macro
master, either in mW or as the folder of the block's own sign-off run, for
example ``--macro-mw fakeregfile_128x64=4 --macro-mw
fdts_lane=build/signoff/fdts_lane``. The group table then gives the sum of
the instances, the added power and the report's ``power_mw`` on separate
lines, and the unit tables count the added power in the macro column. A
macro placed in the level's own module, such as a lane at the top, is a unit
of its own.

The sign-off takes a lane's power from the lane's own run, which is meant
to be a whole run on the same GDS. After a lane run of the ``power`` check
alone, whose report records no GDS, the top's check
notes that the power of ``fdts_lane`` is only what Liberty states, and the
lane's views state none, so the lanes count as zero in ``power_mw``. Give
the lane's run with ``--block-mw`` instead of ``--macro-mw`` in that case.
The script then checks the instances against ``power_mw`` without the
lanes, prints the lanes' power on a line of its own below it, and counts it
in the unit tables::

    python3 scripts/power/breakdown.py build/signoff_top_power --depth 1 --units 40 \
        --macro-mw fakeregfile_128x64=4 --block-mw fdts_lane=build/signoff_lane_power \
        --out build/power_breakdown_top.txt

To compare two runs, write each breakdown with ``--json FILE`` as well, and
give both files to ``scripts/power/compare.py``::

    python3 scripts/power/compare.py --level lane build/lane_before.json build/lane_after.json \
        --depth lane=1,2 --out build/power_compare.txt

The register tables weigh each flop's clock-pin power against its data
activity. The internal energy per clock transition of each register cell is
the median over its flops whose data, scan and output pins never toggle in
the workload. A flop's clock-pin power is that energy times its clock
activity, and its share of the leaf clock driver is the driver's dynamic
power divided by the driver's sinks. A flop is idle when its output changes
in fewer than 5% of its clock cycles (``--idle-rate``). Flops are summed by
unit and by bank, a bank being a register name without bit indices. The
clock gate table gives, for each ICG, the activity of its gated clock and
the buffers and registers behind it.

The script fails with exit code 1 when a file is missing, when a row of the
table can't be parsed or its parts do not add up to its total, when the
table and the database do not hold the same instances, when a macro's power
is not given, or when the instances and macros differ from the report's
``power_mw`` by more than 0.01 mW or 0.1% of it, whichever is larger.

Checking the checks
-------------------

Each script has been seen to fail on a bad input. The strap test ran on the
placed lane (``3_place.odb``), where the drop at 0.1 transitions a cycle was
0.97% (VDD) and 0.79% (VSS) with every strap in place. On the routed lane
the same removal raised VDD from 0.59% to 0.80%, which is still within 1%.

.. list-table::
   :header-rows: 1

   * - command
     - bad input
     - failing line
   * - ``breakdown.py`` on a copy of the lane's power run
     - ``instances.tsv`` cut inside a row
     - ``FAIL ... instances.tsv line 15960: 4 fields, not 6: ...``
   * - the same
     - ``instances.tsv`` cut after 60,000 lines, which loses only fill cells
     - ``FAIL 13355 instances of ... final.odb are not in ... instances.tsv, first FILLER_207_1009``
   * - the same
     - ``power_mw`` of ``report.json`` raised by 0.05 mW
     - ``FAIL instances and macro powers add up to 12.6339 mW, but ... gives power_mw 12.6839 (tolerance 0.0127 mW)``
   * - ``cell_share.py --only lane --slvt-limit 1.0``
     - SLVT limit below the routed lane's 1.76%
     - ``FAIL SLVT share of lane is 1.76%, above 1%``
   * - ``cell_share.py --only lane --lane truncated.odb``
     - the first 100 kB of a database
     - ``FAIL lane database not read: OpenROAD exit -6``
   * - ``ir_rails.py --only lane --lane 3_place.odb --activity-rate 0.1 --remove-strap M5``
     - the M5 strap of each rail nearest the lane's middle removed at run time
     - ``FAIL lane VDD drop 1.346 % is over 1 %``
   * - ``ir_rails.py --only lane --activity-rate 0.1 --lane-budget 0.5``
     - lane budget below the routed lane's drop
     - ``FAIL lane VDD drop 0.594 % is over 0.5 %``
   * - ``ir_rails.py --only lane --lane-activity fdts_lane_workload.vcd --lane-scope fdts_tb/dut/u_lane1``
     - the workload VCD read under a scope that it does not hold
     - ``FAIL lane: 0.00 % of pins annotated from ... fdts_lane_workload.vcd, below 95 %``
   * - the same VCD with pins named as in the netlist
     - every divider and bracket of an instance name escaped
     - ``FAIL lane: 3.34 % of pins annotated from ... fdts_lane_workload.vcd, below 95 %``

Last figures
------------

Release 1.1
~~~~~~~~~~~

``make power-checks`` ran as a step of the release run of 1.1 at 2b37f13
(Release 1.1, "Release run"), on the routed ``6_final.odb`` of both levels,
with workload VCDs from gate-level simulations of the final netlists. Every
check passed, and every figure equals that of the record run of 1.1. Cell
share, from its log:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - cell area (um2)
     - rows (um2)
     - utilization
     - SLVT by count
     - SLVT by area
   * - lane
     - 35,128
     - 4,749.7
     - 8,112.5
     - 59.0%
     - 613 (1.75%)
     - 3.01%
   * - top
     - 34,924
     - 4,666.1
     - 10,171.5
     - 46.7%
     - 425 (1.22%)
     - 2.12%
   * - all (top and four lanes)
     - 175,436
     - 23,664.7
     - 42,621.7
     - 56.0%
     - 2,877 (1.64%)
     - 2.84%

The counts include the spare cells: 144 in the lane (16.1 um2) and 504 at
the top (56.3 um2), without which the lane's utilization is 58.8% and the
top's 46.1%. The top's cells and SRAMs over the die outside the lanes come
to 38.5% (4,747 and 2,247 um2 over 18,147 um2). Static IR drop at TT, with
99.61% of the lane's and 99.45% of the top's pins annotated from the
workload: lane at worst 0.45% on ``VDD`` and 0.39% on ``VSS`` (limit 1%),
top 1.00% and 1.08% with the chip's feed lines 20 um apart (limit 2%), and
1.45% and 1.47% for a lane's drop on top of the top's (limit 3%).

Release 1.0
~~~~~~~~~~~

``make power-checks`` ran as a step of the release run at 0b305f9 (Release
run), on the routed ``6_final.odb`` of both levels, with workload VCDs from
gate-level simulations of the final netlists. Cell share, from its log:

.. list-table::
   :header-rows: 1

   * - level
     - logic cells
     - cell area (um2)
     - rows (um2)
     - utilization
     - SLVT by count
     - SLVT by area
   * - lane
     - 34,973
     - 4,732.9
     - 8,112.5
     - 58.7%
     - 615 (1.76%)
     - 3.03%
   * - top
     - 34,425
     - 4,610.5
     - 10,171.5
     - 46.1%
     - 431 (1.25%)
     - 2.18%
   * - all (top and four lanes)
     - 174,317
     - 23,542.1
     - 42,621.7
     - 55.7%
     - 2,891 (1.66%)
     - 2.86%

The top's cells and SRAMs over the die outside the lanes come to 38.2%
(4,691 and 2,247 um2 over 18,147 um2). Static IR drop at TT, with 99.73%
of the lane's and 99.81% of the top's pins annotated from the workload:
lane 0.35% on ``VDD`` and 0.38% on ``VSS`` (limit 1%), top 1.09% and
1.21% with the chip's feed lines 20 um apart (limit 2%), and 1.44% and
1.59% for a lane's drop on top of the top's (limit 3%). The lane draws
12.8 mW and the top's cells and SRAMs 44.7 mW. These are the same figures
as run I's. Every check of the step passed.

Earlier figures
~~~~~~~~~~~~~~~


The figures below come from the working tree at commit 82e9507, whose
uncommitted flow changes make the lane 95.472 um wide. The lane is the
routed ``6_final.odb`` with its SPEF. No routed top existed when they were
taken, so the top is the database after its clock tree (``4_cts.odb``),
built against the placed lane's abstract, with placement parasitics. Its
clock tree and hold buffers were on no supply net, so the top was analyzed
with ``--global-connect top``.

.. list-table:: Cell share
   :header-rows: 1

   * - level
     - logic cells
     - cell area (um2)
     - taps
     - rows (um2)
     - utilization
     - SLVT by count
     - SLVT by area
   * - lane (routed)
     - 34,973
     - 4,732.9
     - 1,130
     - 8,112.5
     - 58.7%
     - 615 (1.76%)
     - 3.03%
   * - top (clock tree, 2.58 um band)
     - 34,140
     - 4,562.2
     - 2,824
     - 10,286.7
     - 45.2%
     - 385 (1.13%)
     - 1.92%
   * - top (clock tree, 8.25 um band)
     - 33,026
     - 4,485.1
     - 2,736
     - 9,965.3
     - 45.8%
     - 362 (1.10%)
     - 1.88%
   * - all, with the 8.25 um band
     - 172,918
     - 23,416.7
     - 7,256
     - 42,415.4
     - 55.7%
     - 2,822 (1.63%)
     - 2.81%

On the routed top of run E (``make power-checks
POWER_CHECKS_OUT=build/power_checks_E`` at commit d21b125) the check
passes again:

.. list-table:: Cell share, routed top
   :header-rows: 1

   * - level
     - logic cells
     - cell area (um2)
     - taps
     - rows (um2)
     - utilization
     - SLVT by count
     - SLVT by area
   * - top (routed, 11.76 um band)
     - 33,123
     - 4,499.2
     - 2,736
     - 9,965.3
     - 45.9%
     - 366 (1.10%)
     - 1.89%
   * - all
     - 173,015
     - 23,430.7
     - 7,256
     - 42,415.4
     - 55.7%
     - 2,826 (1.63%)
     - 2.81%

By the plan's definition the routed top's utilization is 37.6% (4,579 um2
of cells and 2,247 um2 of SRAMs over 18,147 um2).

The routed lane also holds 19,610 fillers and 17,556 decaps. By the plan's
definition (cells and SRAMs over the die outside the lanes) the top's
utilization is 47.1% with the 2.58 um band and 40.5% with the 8.25 um band
of commit 8682407 (``build/flow_top_band``, after its clock tree). The cell
share check passes on both.

.. list-table:: Worst static drop per rail (mV, percent of 0.7 V)
   :header-rows: 1

   * - activity
     - level
     - power (mW)
     - VDD
     - VSS
     - budget
   * - default
     - lane
     - 68.5
     - 41.2 (5.89%)
     - 41.9 (5.99%)
     - 1%
   * - default
     - top
     - 346 with lanes
     - 48.3 (6.90%)
     - 45.8 (6.54%)
     - 2%
   * - default
     - sum
     -
     - 12.79%
     - 12.53%
     - 3%
   * - 0.1 a cycle
     - lane
     - 16.7
     - 4.16 (0.59%)
     - 4.78 (0.68%)
     - 1%
   * - 0.1 a cycle
     - top
     - 116 with lanes
     - 34.7 (4.96%)
     - 34.5 (4.93%)
     - 2%
   * - 0.1 a cycle
     - sum
     -
     - 5.55%
     - 5.61%
     - 3%
   * - workload VCD
     - lane
     - 12.8
     - 2.45 (0.350%)
     - 2.66 (0.380%)
     - 1%

The IR check fails with either activity. With the default activity the lane's
worst pins lie in ``u_ffe/u_stage1`` around (64, 57) um, where the
propagated activity is far above any workload, and the top's worst node is
``u_lane3``, whose 68.5 mW reach the M7 straps only at the feed lines. At
0.1 transitions a cycle the lane meets its 1%, with its worst pins on
clock buffers of the state file. The top's worst pin is then the trunk
buffer ``clk_core_lane1`` (``BUFx12_ASAP7_75t_SL`` in the channel's lowest
row at y = 92.88 um), which drops 31 mV even with every M7 pin as a source,
so the weakness is in the local rails and not in the feed.

The workload row comes from ``make ir-rails-lane`` on the working tree at
commit defc02e, with the routed lane of that tree (``6_final.v`` with sha256
e6e22a3754e1) and its SPEF. The VCD annotated 121,134 of the lane's 121,467
pins (99.73%) over the 2.5 us window from 9,938 to 12,441 ns, in which the
bench checked 302 error words of lane 0 without a failure. The lane then
draws 12.8 mW and meets its 1% on both rails, with the worst VDD pin on the
clock buffer ``clkbuf_leaf_40_clk_core_regs`` and the worst VSS pin on
``u_datapath/place3470``. The equalizer's XNOR trees no longer set the drop.
The top was not analyzed again in that run.

On the routed top of run E, ``make power-checks
POWER_CHECKS_OUT=build/power_checks_E`` at commit d21b125 took the lane
from the workload VCD as above and the top with the default activity (no
top VCD exists yet), 67.3 mW for the top's cells, 4 mW for each SRAM and
12.8 mW for each lane, 119 mW in all:

.. list-table::
   :header-rows: 1

   * - feed lines on the top's M7 straps
     - top VDD
     - top VSS
     - lane and top, VDD
     - lane and top, VSS
   * - 40 um apart (3 points a strap)
     - 3.94%
     - 4.20%
     - 4.29%
     - 4.58%
   * - 20 um apart (7 points a strap)
     - 1.25%
     - 1.38%
     - 1.60%
     - 1.76%
   * - every strap over its length (information)
     - 1.00%
     - 1.10%
     -
     -

With lines 40 um apart the worst pins lie in ``u_frame_control`` at the
north edge, about 35 um beyond the last line, and the top fails its 2%.
The integration notes therefore require lines at most 20 um apart, which is
now the script's default, and the 20 um row passes every budget. The 20 um
row was run with ``POWER_IR_OPTIONS="--feed-pitch 20"`` before the default
changed.

On run G's routed top after its first ECO (35905b5), ``make power-checks
POWER_CHECKS_OUT=build/power_checks_G`` took both levels from their
gate-level workload VCDs over the same window. The top's VCD annotated
125,584 of its 125,840 pins (99.80%); the pins left out are the outputs of
the clock tree's dummy loads (``clkload*``), which drive no net. The top's
cells and SRAMs draw 44.5 mW with this activity, against 67.3 mW with the
default activity on run E, and with the chip's feed lines 20 um apart:

.. list-table::
   :header-rows: 1

   * - rail
     - lane
     - top
     - lane and top
   * - VDD
     - 0.35%
     - 0.98%
     - 1.33%
   * - VSS
     - 0.38%
     - 0.96%
     - 1.34%

The worst VDD pin of the top is ``u_sram4_u_macro_clock_buffer`` at the
north edge. The second ECO result has the same cells, and its drop was not
analyzed again.
