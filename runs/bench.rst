Testbench and mutants
=====================

The testbench of commit 49efcf5 passes every run on the RTL of f0b432d, the
first RTL with the valid/ready rule at the C1 port. Its new decoder mode and
hold check fail on the RTL frozen at 322cd48, as they must. The runs below
were made with ``signoff run`` on 3 cores, each in its own folder under
``build/``, on a machine shared with other jobs. The RTL is the same in every
run on the current tree (``rtl/`` has not changed since f0b432d). In the
bench run of 49efcf5 the twelve runs took 43.5 s of wall time together, above
the 40 s of the bench budget, on a machine with a load average of about 12.
The sign-off's bench check passed.

.. list-table::
   :header-rows: 1

   * - run
     - testbench
     - RTL
     - result
     - folder
   * - ``--only lock,design,bench``
     - 4dcaabf
     - 322cd48
     - bench 16 of 20 items, ``workload``, ``follow``, ``adapt`` and
       ``backpressure`` fail
     - ``bench_frozen_run`` in a worktree, since removed
   * - ``--only lock,design,bench``
     - 4dcaabf
     - f0b432d
     - bench 20 of 20
     - ``bench_run`` (since overwritten)
   * - ``--only lock,design,bench,mutants``
     - f0b432d
     - f0b432d
     - 29 of 30 and 19 of 20 caught
     - ``bench_mutants_base``
   * - ``--only lock,design,bench,mutants``
     - 4dcaabf
     - f0b432d
     - 29 of 30 and 19 of 20 caught
     - ``bench_mutants``
   * - ``--only lock,design,bench``
     - 49efcf5
     - f0b432d
     - bench 20 of 20
     - ``bench_run``
   * - ``--only lock,design,bench`` (lane)
     - 49efcf5
     - f0b432d
     - bench 16 of 16
     - ``bench_lane_run``
   * - ``--only lock,design,coverage``
     - 49efcf5
     - f0b432d
     - coverage 98.7% of lines, 98.1% of branches, pass
     - ``bench_coverage``

C1 port on the frozen RTL
-------------------------

The output stage of 322cd48 showed each beat for one cycle and then dropped
``c1_valid`` for a cycle while it waited for a registered ``c1_ready``. A C1
decoder that raises ``c1_ready`` one cycle after it sees ``c1_valid`` never
receives a beat from it (finding F1). The testbench could not show this
(finding F4), because its C1 driver set ``c1_ready`` from a mode alone and no
monitor checked that ``c1_valid`` and ``c1_data`` hold while ``c1_ready`` is
low. Commit f0b432d gave the output register the load enable ``c1_ready`` or
not ``c1_valid``.

The testbench now has a follow decoder mode, used by ``test=follow``, and a
hold check that is on in every run outside the cycles of a core reset (see
Top-level testbench, section "How the bench drives and checks"). To run both
on the frozen RTL, a worktree at 322cd48 was given the testbench and the
bench list of 4dcaabf, uncommitted, and the bench was run there. The lines
are collected in ``bench_c1_frozen.txt``:

.. code-block:: text

   FAIL  bench        16 of 20 items passed, 85 s
   fail run/test=follow: BENCH FAIL at 10957.000 ns: c1_valid fell without a transfer,
        c1_data 0000000000008000 held back at frame 1 word 0 track 0
   fail run/test=workload: BENCH FAIL at 23417.000 ns: c1_valid fell without a transfer,
        c1_data b48313587178bd51 held back at frame 0 word 0 track 1
   BENCH FAIL at 32830.000 ns: frame 1 not complete after 20000 ns, checker at frame 1 word 0 track 0
   follow: 64 beats checked, 26 register accesses, longest acknowledge 6 reg_clk cycles, 32.8 us simulated

The last two lines come from ``test=follow`` repeated with
``+all_failures``. Its first frame, with ``c1_ready`` high, passed with all
64 beats, and the follow decoder then received no beat in 20 us. The hold
check failed in every run with back-pressure, while the other eight runs,
which keep ``c1_ready`` high, still passed on 322cd48.

.. list-table::
   :header-rows: 1

   * - run
     - RTL of 322cd48
     - RTL of f0b432d
   * - ``test=follow``
     - 10,938 failures, no beat after the first frame
     - pass, 224 beats
   * - ``test=workload``
     - 1,227 hold-check failures, every beat right
     - pass
   * - ``test=adapt``
     - 22 hold-check failures
     - pass
   * - ``test=backpressure``
     - 2,592 hold-check failures
     - pass
   * - the other eight runs
     - pass
     - pass

On f0b432d the follow decoder takes one beat every two cycles, and the core
reset of ``test=follow`` comes after ``c1_valid`` has stayed high for 20
cycles against ``c1_ready`` low. The hold check stays quiet through that
reset, ``c1_valid`` is low from its fifth cycle, and the next frame is whole.

Ring-high compare and mutants
-----------------------------

The mutant of the ring-high compare in the draw is mutant 7, bit 3 of one
track's unread count (``unread[136]``) stuck at 0 in
``unread[t] >= {1'b0, ring_high}`` (``fdts_read_control.sv``, line 98). It
does not survive. ``test=lost`` catches it in the sign-off mutant run in
``build/signoff/fdts_top`` (RTL before f0b432d) and in both runs on f0b432d:
in the run by track 12 the idle track is never dropped, and frame A misses
its 15 us limit. An inverted bit 3, which is not in the draw, was tried by
hand on track 19's count in a copy of the RTL. ``test=lost`` and
``test=workload`` both fail on it, since a disabled or waiting track 19 then
reads a count of 8 or more and every waiting track is dropped at once.

The runs by track did leave one side of the threshold open: they required
the drop by the time track t holds 8 words but not that no track is dropped
earlier. Each run by track now also reads ``ABSENT`` once t's frame A has
ended with 5 words unread, and requires 0 with no beat moved. With
``RING_HIGH`` set to 5 instead of 8 in a copy of the testbench, the new
check failed once for each of the 32 tracks and nothing else failed:

.. code-block:: text

   BENCH FAIL at 25840.000 ns: ABSENT is fffffffe and the checker at word 0 track 0 after
        frame A of track 0 with 5 words unread, below RING_HIGH
   BENCH FAIL: 32 failures in lost

The mutant run with the testbench of 4dcaabf drew the same 30 and 20 mutants
as the run on the testbench of f0b432d, with the same verdicts:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1294 s
         all: 96.667 % (at least 85), 29 of 30 caught (2 others proved equivalent)
         control: 95 % (at least 70), 19 of 20 caught (6 others proved equivalent)

The two survivors change no output of ``fdts_top``:

* Mutant 11, ``u_reg_block.waiting`` inverted under ``if (lane_access)``
  (``fdts_reg_block.sv``, line 139). After a top-register access the block
  waits again for lane acknowledges that its previous lane access already
  collected, and ends at once with a second ``access_done`` pulse. The
  register handshake takes ``access_done`` only while it is busy, so the
  second pulse is ignored, and the read data already sent is unchanged.
* Mutant 98, bit 2 of the track stuck at 1 in the read enable of the odd
  SRAM of a pair (``fdts_read_chain.sv``, line 43). A read meant for the even
  SRAM also reads the odd one, whose data the merge stage does not select.
  The sign-off would set such a mutant aside as a read that no output uses,
  but its analysis on the top (``spread98.log``) stopped at its time limit
  without a result.

Coverage
--------

The coverage run with the testbench of 49efcf5 passed at the top against the
90% bars:

.. code-block:: text

   PASS  coverage     4 of 4 items passed, 121 s
         lines: 98.732 % (at least 90), 1168 of 1183 covered
         branches: 98.126 % (at least 90), 419 of 427 covered

The eight branches not reached are the same as in the sign-off run in
``build/signoff/fdts_top``: one in ``fdts_deskew_write.sv`` (line 72), six in
the join and slot logic of ``fdts_frame_control.sv`` (lines 248 to 317) and
the ``RING_MIN_HEADROOM`` write in ``fdts_reg_block.sv`` (line 115). The
output stage of f0b432d is fully covered.

Sustained run
-------------

``test=workload`` is the sustained run of the requirements. It plays the
``sustained`` case (frames of 264, 1,000 and 520 bytes, up to 200 bytes of
track skew on track 13) with every lane clock at 8.29 ns (120.6 MHz) and mild
random back-pressure, and checks every C1 beat against the model's
``c1.hex``. Figures of the bench run of 49efcf5 on the RTL of f0b432d:

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - run
     - commit
   * - lane clocks
     - 8.29 ns on every lane, as applied
     - ``test=workload``
     - 49efcf5
   * - ``lane_msps`` (lowest lane)
     - 965.0
     - ``test=workload``
     - 49efcf5
   * - ``eb_overflows``
     - 0
     - ``test=workload``
     - 49efcf5
   * - ``eb_min_headroom`` (entries, steady window)
     - 7 in every lane
     - ``test=workload``
     - 49efcf5
   * - ``deskew_min_headroom`` (ring words of 32)
     - 6
     - ``test=workload``
     - 49efcf5
   * - C1 beats checked against the model
     - 7,136 of 7,136
     - ``test=workload``
     - 49efcf5
   * - ``cycles``
     - 206,460
     - ``test=workload``
     - 49efcf5

The figures are the same as in the runs of d826bc9 and f0b432d, since the
output stage adds no cycle under mild back-pressure.

On the gate netlists
~~~~~~~~~~~~~~~~~~~~

The testbench reaches nothing inside ``dut``, so it runs unchanged on a
netlist. The sign-off's gatesim check runs every run of the list, the
workload included, on the synthesized netlist and on the final one from
``[files]`` of ``signoff/fdts_top.toml``, from three random starts and from
all ones::

   signoff run signoff/fdts_top.toml -j 3 --only gatesim --out build/NAME

The workload's ``FIGURE`` lines are then in
``build/NAME/gatesim/final/run.test=workload.seed1.log`` (and ``seed2``,
``seed3``, ``ones``), and the ``.cmd`` file beside a log repeats that run.
The full sign-off run of the top on run G (16b14e2) ran every run of the
list on run G's synthesized and final netlists, and all 24 items passed, ``test=follow`` and the hold
check included. The sustained run on the final netlist gave the same
figures as on the RTL, from each of the four starts:

.. list-table::
   :header-rows: 1

   * - figure
     - final netlist, run G
   * - ``lane_msps``
     - 965.0
   * - ``eb_overflows``
     - 0
   * - ``eb_min_headroom``
     - 7
   * - ``deskew_min_headroom``
     - 6
   * - C1 beats checked against the model
     - 7,136 in 3 frames
   * - cycles
     - 206,460

Earlier runs
------------

At commit d826bc9 the bench passed 20 of 20 items in 23.8 s, with the same
workload figures. The first mutant run there caught 25 of 30 mutants, one
short of 85%, and 19 of 20 in control logic (644 s). Its four survivors had
no test: a corrupted elastic-buffer occupancy that only feeds
``EB_MIN_HEADROOM``, the end event when the read gate falls mid-frame, the
lost bit after a core reset, and a register reset taken one edge late. The
testbench then gained each lane's headroom band, a read gate that falls in
mid-frame with the exact byte count at which each track ends, a
``DROP_COUNT`` read after every core reset and a sample of ``reg_ack`` one
edge into a register reset. The second run caught 29 of 30 and 19 of 20
(593 s).
