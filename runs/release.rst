Release run
===========

This is the record of the release runs of Astilbe-FDTS 1.0: the whole
``make signoff`` with the sign-off command's release bars, from a fresh
clone of main with an empty build folder. The first run failed at its
sign-off steps on a flag that the sign-off command refuses; the second ran
with the fix.

Both runs were made the same way:

- a fresh clone of main beside the project's checkout, so that the
  sign-off command's lock check found the locked limits from the clone's
  root;
- the clone's ``build/`` a link to a new, empty folder under
  ``/var/cache``;
- ``make signoff`` detached from the shell, with its output to a log;
- the ``chip`` machine kind, 15 cores and 48 GiB, Debian 13, with OpenROAD
  26Q2, Yosys 0.69, KLayout 0.30.8 and the sign-off command 1.6d;
- the thread counts that ``flow/scripts/signoff_all.sh`` pins: the lane
  build 6; the top build 6, 8 for the clock tree and global route, 10 for
  detailed route and the ECO; the lane sign-off ``-j 4`` and the top
  sign-off ``-j 8``; gate simulations 2, power checks 2, hand-off 1;
  hierarchy timing two sessions at a time.

While a run went on, nothing else on the machine used more than one core,
and nothing in its clone was edited.

First run: da42f5a, failed
--------------------------

``make signoff SIGNOFF_FLAGS='--release --record'``, started at
2026-12-21 13:16:42 UTC (``release_run1.txt``).

- The lane build passed in 66 min 27 s (13:16:42 to 14:23:09), against the
  1 h 47 min that the README expected, which had been measured beside
  other jobs. It repeated the routed lane's record
  (``lane_route_checks.txt``) as far as it was compared: the global
  route's congestion table, with no overflow, and the detailed router's
  violations after each iteration, 9,683, 1,098, 817, 24 and 0.
- The lane sign-off failed after 1 s with ``SIGNOFF ERROR: CI and releases
  compare figures with the record; write it in a run of your own`` (exit
  2). The sign-off command compares a release run's main figures with
  ``runs/signoff.csv`` and will not rewrite that file in the same run. The
  top sign-off, which takes the same flags, would have failed the same
  way, so the run was stopped at 14:46 UTC, 23 minutes into the top build
  (in global route).

The cause was the project's: the Makefile, ``signoff_all.sh`` and the
README named ``--release --record`` for a release run, a pair that had not
been tried. The fix, 0b305f9, names ``--release`` alone, and
``signoff_all.sh`` now stops on the pair before it builds anything; it was
seen exiting 2 with ``SIGNOFF_FLAGS='--release --record'``. As a
consequence ``runs/signoff.csv`` is not written by a release run: the
release run compares its figures with the file as committed (the lane's
row from its sign-off at 5fefe82, the top's from run I).

Second run: 0b305f9
-------------------

``make signoff SIGNOFF_FLAGS='--release'``, started at 2026-12-21
14:47:27 UTC. End: 17:30:38 UTC, 2 h 43 min 11 s in all (9,791 s).

The run passed. Every step passed, and ``make signoff`` ended with
``signoff: every step passed``. Both sign-off runs ended ``SIGNOFF PASS``
with ``--release`` and empty pending lists, their lock checks passed (2 of
2 items each: the locked files unchanged and included), and their record
checks found every main figure within its band of ``runs/signoff.csv``
(20 of 20 items each). Every figure below equals run I's.

Steps
~~~~~

From ``build/signoff_steps/steps.txt`` of the run, beside the times that
the README's "Build and sign-off times" expected:

.. list-table::
   :header-rows: 1

   * - step
     - start (UTC)
     - end (UTC)
     - wall time
     - expected
     - result
   * - lane build
     - 14:47:27
     - 15:48:55
     - 61 min 28 s
     - 1 h 47 min
     - passed
   * - lane sign-off (``-j 4``)
     - 15:48:55
     - 16:24:46
     - 35 min 51 s
     - 48 min
     - passed
   * - top build
     - 15:48:55
     - 16:48:03
     - 59 min 8 s
     - 1 h 45 min
     - passed
   * - hand-off views
     - 16:48:03
     - 16:50:19
     - 2 min 16 s
     - 4.8 min
     - passed
   * - gate simulations
     - 16:48:03
     - 16:52:08
     - 4 min 5 s
     - 8.9 min
     - passed
   * - power checks
     - 16:48:03
     - 17:07:37
     - 19 min 34 s
     - 17 min
     - passed
   * - top sign-off (``-j 8``)
     - 16:48:03
     - 17:15:28
     - 27 min 25 s
     - 41 min
     - passed
   * - hierarchy timing
     - 17:15:28
     - 17:30:38
     - 15 min 10 s
     - 21 min
     - passed
   * - whole run
     - 14:47:27
     - 17:30:38
     - 2 h 43 min 11 s
     - 4 h 35 min
     - passed

The run took 59% of the time expected. The expected times came from
earlier runs, most of them made beside other jobs: the lane build's
1 h 47 min from f0b432d's stage logs, beside the top's placement, and the
top build's 1 h 45 min from run I's stages, run one by one. Alone, the
lane build took 61 min and the top build 59 min. Only the power checks
took longer than expected (19.6 against 17 min). The top sign-off
started as soon as the top build ended, since the lane's sign-off had
ended 23 minutes before.

Verdicts
~~~~~~~~

- ``fdts_lane``: ``SIGNOFF PASS fdts_lane: 28 passed; not applicable:
  frozen, macros, antenna, rebuilt, levels, faults``
  (``release_signoff_lane.txt``).
- ``fdts_top``: ``SIGNOFF PASS fdts_top: 30 passed; not applicable:
  frozen, antenna, rebuilt, faults`` (``release_signoff_top.txt``). Its
  levels check read the lane's run of the same build and found it
  ``PASS``.

Both runs had ``release`` set in their ``report.json``, and neither left
a check unrun. Run I's top sign-off had passed 28 checks, with lock and
record not applicable: lock because it ran in a work tree with no locked
copy beside it, record because ``--record`` writes the figures rather than
comparing them. Here both ran and passed, which makes the 30.

Figures against run I
~~~~~~~~~~~~~~~~~~~~~

Each figure of the README's "Targets and results" that a step of the run
measures, from this run and from run I (the top of 6e72954 on the lane of
f0b432d, judged again at 5fefe82):

.. list-table::
   :header-rows: 1

   * - figure
     - release run
     - run I
   * - lane setup and hold, func (sign-off)
     - +37.4 ps setup SS, +26.6 ps hold SS, +7.9 ps hold FF
     - the same
   * - lane setup and hold, shift
     - +373.1 ps setup SS, +7.9 ps hold FF
     - the same
   * - top setup, func, SS, TT and FF
     - +14.8, +181.0, +263.2 ps
     - the same
   * - top hold, func, SS, TT and FF
     - +36.2, +21.4, +7.3 ps
     - the same
   * - top setup and hold, shift
     - +213.3 ps setup SS, +7.3 ps hold FF
     - the same
   * - flat timing over both levels
     - func +14.8 ps setup SS, +7.3 ps hold FF; shift +173.1 ps setup SS,
       +7.3 ps hold FF; no failing endpoint
     - the same
   * - ``clk_core`` across the hierarchy, SS
     - 378.5 to 437.4 ps, 58.9 ps skew
     - the same
   * - lane ``clk_core`` from its pin, SS
     - 170.5 to 189.4 ps, 18.8 ps skew
     - the same
   * - lane clocks from the top's ports, SS
     - 82.2 to 90.5 ps, 8.4 ps skew, every lane
     - the same
   * - top clock-pin slew at TT (sign-off clocks check)
     - 24.4 ps, 16 of 16 items
     - 16 of 16 items
   * - data slew (sign-off electrical check)
     - 13 of 13 items; slowest lane-pin edge 38.98 ps at SS
       (``rst_lane_n``), 21.25 ps at FF (``scan_mode``, limit 22.7 ps)
     - the same
   * - Gray bus spread and bit delay
     - 19.7 ps, 119.0 ps, all 16 buses flat
     - the same
   * - static IR drop (``make power-checks``)
     - lane 0.35% and 0.38%; top 1.09% and 1.21%; 1.44% and 1.59% with a
       lane
     - the same
   * - IR drop in the sign-off run, top
     - 1.11% on each rail
     - the same
   * - DRC and LVS
     - both levels clean; no DRC marker in a judged rule
     - the same
   * - SLVT share
     - lane 1.76%, top 1.25%, all 1.66%
     - the same
   * - cells and utilization
     - lane 34,973 cells, 58.7%; top 34,425 cells, 46.1% of its rows,
       38.2% of the die outside the lanes
     - the same
   * - power at TT (sign-off)
     - lane 12.59 mW, top 139.3 mW
     - the same
   * - bench
     - 965 MS/s per lane, no elastic-buffer overflow, 7 of 8 entries and 6
       of 32 deskew words free
     - the same
   * - coverage, top
     - 98.7% of lines, 98.1% of branches
     - the same
   * - mutants caught, lane and top
     - 30 of 30 and 18 of 20; 29 of 30 and 19 of 20
     - the same

The record check of each sign-off run compared its 20 main figures with
``runs/signoff.csv`` as committed and found each one equal to the
recorded value, within rounding (the lane's core area, 8,112.5 against
8,112.55 um2). The runs repeated exactly because the thread count of each
step is pinned and the inputs were those of run I's top and of the lane
of f0b432d: the lane's global route (no overflow, the same congestion
table) and detailed route (9,683, 1,098, 817, 24 and 0 violations) were
those of the lane's record and of the first run, the top's global route judged +3.5 ps of
setup at SS and +15.0 ps of hold at FF, and its ECO swapped the same 17
cells from RVT to LVT (-4.3 to +14.8 ps), as in run I.

Beyond the README's figures, the flow's SPEF of each level matched the
SPEF that its sign-off run extracted, net for net and value for value,
apart from the date and the way each writes the hierarchy divider; and
``make -f flow/top.mk top-port-slack``, run afterwards on this run's top,
gave the port slacks in ``release_ports.txt`` (``c1_ready`` +40.1 ps of
setup at SS and +22.6 ps of hold at FF).

Own checks
~~~~~~~~~~

From ``release_own_checks.txt``:

- gate simulations: scan shift through the lane's 5 chains (5,107 flops)
  and the top's 23 (25,096 flops) passed, and the four-state reset
  simulation of both levels passed on the RTL and on the netlists;
- power checks: cell share, workload annotation (99.73% and 99.81% of
  pins) and IR drop per rail all passed, with the figures above;
- hand-off: 22 files written, and ``scripts/check_handoff.py`` passed on
  the manifest, every file at 0b305f9 with no uncommitted input;
- hierarchy timing: flat timing, clock insertion and skew, the Gray bus
  report and the port buffers (601 of 601 port bits behind a buffer, 597
  the top's) passed.

Excerpts
--------

Committed beside this file, cut from the runs' logs (the full logs are not
committed):

- ``release_run1.txt``: the first run's make output, ``steps.txt`` and
  its lane sign-off log;
- ``release_steps.txt``: the second run's ``steps.txt`` and the closing
  lines of its ``make signoff``;
- ``release_signoff_lane.txt`` and ``release_signoff_top.txt``: the
  closing lines of each sign-off run with ``--release``;
- ``release_own_checks.txt``: the result lines of the gate simulations,
  power checks, hand-off and hierarchy timing checks.

The release commit
------------------

``v1.0`` is set on the commit that carries this record, "Release 1.0:
the release run of 0b305f9, its record and figures". Its design inputs
are those of 0b305f9, the commit that was run. ``git diff --stat 0b305f9``
on that commit lists records and documents only:

::

    README.md                     | 171 ++++++++++++++++++++-------------
    doc/hierarchy_checks.rst      |  40 ++++++++
    doc/integration.rst           | 194 +++++++++++++++++++------------------
    doc/integration_pins.rst      |  18 ++--
    doc/power_and_area.rst        |  52 ++++++++++
    runs/release.rst              | 325 ++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++++
    runs/release_own_checks.txt   |  93 ++++++++++++++++++
    runs/release_ports.txt        |   9 ++
    runs/release_run1.txt         |  19 ++++
    runs/release_signoff_lane.txt |  63 ++++++++++++
    runs/release_signoff_top.txt  |  70 ++++++++++++++
    runs/release_steps.txt        |  28 ++++++
    runs/runs.rst                 |  24 ++++-
    13 files changed, 935 insertions(+), 171 deletions(-)

``runs/signoff.csv`` is unchanged since run I: the sign-off command
does not record in a release run, and the release run's figures equal the
recorded ones.
