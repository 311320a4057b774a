Astilbe-FDTS design review
==========================

The plan was reviewed before design work by readers who worked concrete
cases through it. Each finding below gives the failing case, its severity,
the change made and the testbench run, assertion or flow check that covers
it. Runs are named by their plusargs (``test=workload`` and so on) and are
described in ``tb/README.rst``.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - Deskew pointers that restart at each sync mark let a leading track
       overwrite words of the previous frame that the read side still needs
       when skew is 200 bytes, and a 1,032-byte frame wraps onto unread data.
     - serious
     - Free-running ring pointers, a word-aligned start at each sync byte,
       frame membership kept per track by the top, the last word padded
       with zeros on read.
     - ``test=workload`` (three frames of 264, 1,000 and 520 bytes, 200
       bytes of skew, every beat checked)
   * - R2
     - A register access to track state that waits for the track's sample
       never completes while samples are stopped or the lane is in reset,
       and blocks the only register port.
     - serious
     - The access also takes any cycle whose stage 7 carries no sample,
       within a bounded latency.
     - ``test=regs``
   * - R3
     - The depth-two search decides a bit one sample late, so an update from
       sample k can only reach sample k+2, and a delay line of FFE_TAPS - 1
       bytes loses the oldest sample that the last tap's gradient needs.
     - serious
     - Delayed LMS in the plan and the model, a delay line of FFE_TAPS
       bytes plus the current sample, every state field listed with its
       width.
     - ``test=adapt``, ``test=workload`` (model against RTL)
   * - R4
     - Reads issued one per cycle from neighbouring SRAM pairs land in one
       register on the same edge, so three beats of every group are lost.
     - serious
     - The read request travels east with the data, one stage per SRAM
       pair, with equal latency and credit for the skid buffer.
     - ``test=follow`` (first frame), ``test=group``
   * - R5
     - With a lane clock stopped, a core reset clears the read pointer but
       not the write pointer, so stale entries are read and the Gray
       pointer later jumps by several bits.
     - serious
     - Each asynchronous FIFO leaves reset through a round trip, and a
       stopped side holds the other in reset.
     - ``test=core_reset_stopped``, ``test=reset_core``, Gray step
       assertions in the FIFOs
   * - R6
     - A lane reset drops samples, slips the (1,7) decoder and gives C1
       wrong bytes with no flag, while the other lanes overflow.
     - serious
     - A lane reset or a dropped sample raises ``dsk_lost``, and the
       lane's tracks are absent until their next sync marks.
     - ``test=reset_lane``
   * - R7
     - A toggle handshake across a reset of one side shows an acknowledge
       that nobody asked for and repeats a write.
     - serious
     - Request and acknowledge cross as levels, the register side forwards
       a request only after it has seen the acknowledge low, and the
       outcome of a request pending across each reset is specified.
     - ``test=reset_reg``, ``test=reset_core``
   * - R8
     - Ten 8 x 10 multiplier arrays summed in one stage need about ten
       carry-save levels at SS, more than one 1 ns stage holds.
     - serious
     - Booth partial products compressed to about six rows in stage 1, the
       rest and the final adder in stage 2.
     - placed timing of the lane at SS (``runs/``)
   * - R9
     - Lanes along the whole south edge block M1 to M6, so a south port one
       track off its lane pin cannot be joined.
     - serious
     - A 2 um strip without cells under the lanes and every south port
       placed at its lane pin by script.
     - ``scripts/check_top_floorplan.py`` on the placed top
   * - R10
     - A rotated SRAM's supply stripes run parallel to M5, so an M4 to M5
       grid connects by chance and M5 straps take the pins' escape tracks.
     - serious
     - Superseded by case 5 below: the SRAMs stand upright, their M4
       stripes run east to west, and the macro grid is chosen for that.
     - ``check_power_grid`` at the top floorplan
   * - R11
     - The band between lanes and SRAM row was 16.6 um against the 12 um
       channel rule.
     - minor
     - Every top channel and band is at most 12 um, and extra area goes to
       other bands.
     - ``scripts/check_top_floorplan.py`` on the placed top
   * - R12
     - A disabled track's ring is never written, so its beats carry
       power-up contents.
     - minor
     - Absent tracks, disabled ones included, are sent as zero words.
     - ``test=lost``
   * - R13
     - The track entry had too few bits for its fields, which moves the
       lane outline.
     - minor
     - The plan lists every field with its width; the outline follows the
       measured area.
     - synthesis flop count in ``runs/``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - After an idle frame, a coefficient write taken in a free stage 7
       cycle is overwritten by the track's sample that had read the entry
       a few cycles earlier.
     - serious
     - A free cycle is used only when no sample of the track is in stages
       0 to 6, counting the one read in the same cycle; otherwise the write
       joins that sample's write-back.
     - ``test=regs``
   * - 2
     - One stopped lane leaves its tracks present and empty, so the read
       side waits for ever and the other rings overflow.
     - serious
     - While a track is waiting and any ring holds ``RING_HIGH`` unread
       words, the waiting tracks become absent; overflow then comes only
       from C1 back-pressure.
     - ``test=lost``
   * - 3
     - A track that misses one frame start toggles its one-bit tag out of
       step with the others and stays wrong.
     - serious
     - The top assigns frames from sync marks within a join window, so a
       track carries no tag of its own.
     - ``test=restart``
   * - 4
     - After a reset, the read side sends word 0 as soon as the leading
       tracks hold it, so trailing tracks lose the start of their frame.
     - serious
     - When a frame opens, every enabled track is waited for until its
       sync mark or the end of the join window, and nothing is sent while
       no frame is open.
     - ``test=restart``
   * - 5
     - The SRAMs were rotated by 90 degrees, which a FinFET process does
       not allow.
     - serious
     - SRAMs stand upright (R0 or MY) in pairs, back to back, with their
       pin edges facing the open fields of top logic, and the north region
       is about 36 um high.
     - ``scripts/check_top_floorplan.py`` on the placed top (orientation)
   * - 6
     - The error port had no valid bit and no track number, so a gap
       shifted the front end's rotation.
     - serious
     - Each error word carries a valid bit and its track number, and 0 is
       sent when the FIFO is empty or in reset.
     - ``test=workload`` (error words against the model)

Findings on the frozen RTL
--------------------------

These findings were raised against the RTL frozen at commit 322cd48. The
runs are recorded in Testbench and mutants (section "C1 port on
the frozen RTL").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - F1
     - The C1 output stage showed each beat for one cycle, then dropped
       ``c1_valid`` for a cycle while it waited for a registered
       ``c1_ready``. A C1 decoder that raises ``c1_ready`` one cycle after it
       sees ``c1_valid`` never receives a beat.
     - serious
     - The output register loads when ``c1_ready`` is high or ``c1_valid``
       is low, and a credit returns when its beat leaves the 8-entry buffer
       for the output register (commit f0b432d).
     - ``test=follow``, hold check in every run
   * - F2
     - The 396 south ports other than the lane clocks went straight to lane
       pins, so the top had no buffer of its own there, its port
       capacitance and drive were whatever the lane abstract said, and the
       sign-off port-buffer rule stayed open.
     - serious
     - One top buffer per south port, lane clocks aside, placed by script
       directly above its port in the south strip (``BUFx2`` on the inputs,
       ``BUFx4`` on the error outputs), fixed and kept by the flow (commits
       42e9d13 and 8783d3d).
     - sign-off ``electrical:port_buffers`` on run G, with no pending row;
       ``scripts/check_top_floorplan.py`` (south buffers)
   * - F3
     - Rows from edge to edge of the 2.16 um strip would put the top row's
       rail inside the lanes' M1 and M2 obstruction and the bottom row's
       rail half outside the die, and the flow's row cutting would remove
       strip rows.
     - serious
     - Two rows at 0.81 to 1.35 um, a row pitch or more from the die edge
       and from the lanes, put back after the macro cut, with their own taps
       and the core grid's rails and straps.
     - ``scripts/check_top_floorplan.py`` (strip rows, strip taps, strip
       cells in rows), sign-off placement, grid and routing on run G
   * - F4
     - The testbench could not show F1. Its C1 driver set ``c1_ready`` from
       a mode alone, never from ``c1_valid``, and no monitor checked that
       ``c1_valid`` and ``c1_data`` hold while ``c1_ready`` is low.
     - serious
     - A C1 decoder mode that raises ``c1_ready`` one cycle after it sees
       ``c1_valid``, and a check in every run that ``c1_valid`` and
       ``c1_data`` hold across an edge with ``c1_ready`` low. Both fail on
       the RTL of 322cd48 and pass on that of f0b432d.
     - ``test=follow``, hold check in every run
   * - F5
     - The valid/ready rule of the C1 port had no clause for a core reset,
       in which ``c1_valid`` falls without a transfer.
     - medium
     - Astilbe-FDTS interfaces (section "C1 port") states that ``c1_valid``
       falls without a transfer only when the core enters reset, and that
       the C1 decoder must be reset with ``rst_core_n``. The hold check
       leaves out the four cycles after ``rst_core_n`` was last low.
     - ``test=follow`` (core reset with a beat held against ``c1_ready``
       low), ``test=reset_core``

Findings on run G
-----------------

These findings were raised against run G, the top that passed sign-off at
16b14e2. The runs that cover them are recorded in Top clock tree and
routing (sections "Transition limits at the lane pins", "Global route
against routed", "Run H" and "Run I").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The lane's Liberty view carried no transition limit on its input
       pins, so the top's repair, the top's sign-off and an integrator never
       saw the 0.4 to 1.3 ns edges that up to 377 um of unbuffered wire gave
       at lane pins. Flat timing missed setup at SS by 10.7 and 8.0 ps on
       two of those pins.
     - high
     - Every input pin of each view carries a ``max_transition``: the
       slowest edge that the sign-off driving cell gives at an input, or the
       data-slew limit where lower (lane: 59.3, 36.7 and 22.7 ps at SS, TT
       and FF). The top's repair reads it from the view. Each lane's
       ``scan_mode`` pin (14.9 fF) gets a ``BUFx24`` of its own, routed on
       M5 across the routing band. Release 1.1 replaces the driver and the
       measured limits (see H1).
     - ``flow/scripts/check_views.py``; sign-off ``electrical`` of the top
       on run I; ``make flat-timing`` on runs H and I
   * - G2
     - The post-route ECO routed the whole top again (50 minutes on 10
       threads) for one net with 97 loads that passed on global-route wires
       and read 366 ps routed, and for 68 hold buffers under the flow's 10 ps
       margin.
     - medium
     - After global route, nets with 32 loads or more and nets that drive a
       lane pin get the 25% slew margin of the SRAM-crossing nets (the
       routed-to-global-route slew ratio of run G's nets with 32 loads or
       more was 1.33 at most); hold is repaired there with 15 ps of margin
       and in the ECO only below zero. The ECO recovers setup by swapping
       cells between threshold voltages alone, keeps every wire when its
       repair changes no net, and says which.
     - ``eco/eco_result.txt`` and the ECO logs of runs H and I (no net
       changed, nothing routed again)
   * - G3
     - ``make signoff`` ran every step in series, about seven hours, longer
       than a session can land.
     - medium
     - ``flow/scripts/signoff_all.sh`` runs the lane's sign-off beside the
       top's build and the own checks beside the top's sign-off, with
       thread counts that add up to 14 of the 15 cores, and prints each
       step's start and end.
     - the step times of run I's build and checks (README, "Build and
       sign-off times"); the release run

Release 1.1 review
------------------

These findings were raised against the plan of release 1.1, the base-layer
respin of release 1.0 with the same RTL, outline, constraints and targets.
It moves every port buffer to its pin, gives each level's view a fixed
input transition limit L, and adds spare cells at both levels (Astilbe-FDTS
integration notes, "Views" and "Spare cells and metal-only ECOs"). The 1.1
build has not ended, so the last column names the checks that cover each
finding, not their results.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - A lane-pin limit taken as the top's slowest repaired edge plus a
       margin never settles. The top's repair stops each net just under the
       view's limit, so each round's limit is looser than the last. With no
       limit at all, run G's slowest lane-pin edge was 1,268 ps at SS,
       beyond the kit's 320 ps tables. Nor can the top repair up to the
       limit itself, because routed slew exceeds the global-route figure: on
       run G by up to 1.27 times on 99% of nets and 1.33 times on nets with
       32 loads or more. Run H's four ``scan_mode`` pins read 23.3 to
       31.0 ps at global route against their 22.7 ps limit.
     - serious
     - A fixed limit L per corner in both views (lane 160, 110 and 80 ps,
       top 120, 85 and 60 ps at SS, TT and FF), at most 320 ps and no lower
       than release 1.0's limits.
       Each level is timed at L, and both are timed flat. Nets that drive
       a lane pin keep the 25% slew margin and are repaired to 75% of L
       after global route.
     - ``lane-limit``, ``top-limit`` and flat timing in ``make signoff``;
       lane-pin slews by ``flow/scripts/lane_pin_slew.tcl``
   * - H2
     - A spare flip-flop stops the flow and the scan check. The flow's
       ``check_setup`` lists a register clock pin without a clock even when
       it is tied off, so the lane build stops after placement. A scan flop
       on no chain fails ``check_scan_chains.py``. A spare present before
       scan swap becomes a scan cell, and one present before stitch stops
       the stitch at its tie cell.
     - serious
     - The spare flop is a non-scan ``DFFHQNx1``, and the clusters are
       inserted after scan swap and stitch. The ``check_setup`` wrapper
       (``flow_checks::constrained``), ``check_scan_chains.py`` and
       ``scan_stitch.tcl`` skip ``spare_*`` cells and clock pins held by
       tie cells. Each of the three must be seen to fail once on a bad
       input.
     - the lane and top builds through placement; the scan-chain check of
       each final database
   * - H3
     - The frozen check as first planned for a metal-only ECO passes a
       base-layer change and fails a correct ECO. ``base_layers`` compares
       each instance's master and place, not its connections, so a rewired
       spare shows no change and an ``except = ["spare*"]`` that matches
       nothing fails the check. A spare that was resized or moved is
       excused by that same exception.
     - serious
     - ``base_layers`` and ``placement`` are kept in ``[frozen]`` with no
       exception. The rewired logic is judged by ``equiv`` and ``rtl``
       against the patched RTL.
     - the metal-only ECO's own sign-off configuration, when an ECO is
       made. Release 1.1 makes none, so this is not yet exercised.
   * - H4
     - The spare-cell reach cannot be met at the top, and two sizing rules
       disagreed. The top has rows only in the south strip and the north
       region, so points in the middle of a lane lie 44 um or more from any
       top row, and a reach checked over the whole core fails on every
       run. In the lane a reach of 25 um gives about 9 clusters (0.25% of
       the cell area), against about 36 for one percent.
     - medium
     - The reach is measured over each level's own rows and is 20 um. The
       cluster count follows from the reach alone: 12 in the lane and 42
       at the top, planned.
     - the floorplan checks, which count each level's clusters
       (``SPARE_CLUSTERS`` in its ``config.mk``) and fail a row point
       beyond the reach

Release 1.2 review
------------------

These findings were raised against the plan of release 1.2, a metal-only
ECO on release 1.1's base layers that adds ``LANE_STATUS`` bit 1,
``LOCK_LOST`` (Astilbe-FDTS plan, "Lock status", and the integration notes,
"Spare cells and metal-only ECOs"). The patched RTL and testbench are
patches in ``eco/`` that make applies to a copy under ``build/eco/src``.
The last column gives the checks and the results of the record run of 1.2
(Release 1.2, "Runs").

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - J1
     - Every normal frame end would set ``LOCK_LOST``. A frame ends with its
       end-of-data mark: nine zero code bits while the frame bit is still
       high take a locked track to hunting, and the read gate falls later,
       taking hunting to idle. A bit set on every change from locked to
       hunting reads 1 after every good frame, and every case of the
       testbench ends its frames so.
     - serious
     - The bit is set only when a locked track leaves lock before that
       mark, on a word with the lost bit or with the frame bit low while
       the track is locked. The condition reads only those two bits and the
       track's mode before the sample, so the end-of-data mark, a word with
       the lost bit low and the frame bit high, never sets it.
     - the patched testbench: every run reads 0 at its end, and
       ``reset_lane``, ``collide`` and the lane bench make 10, 12 and 7
       checks of a set bit, all passing on the patched RTL and netlists
       and all failing on the 1.1 RTL (``make eco-bench-base``)
   * - J2
     - A patched ``rtl/`` breaks the base and the rule for an ECO. With
       ``rtl/`` patched, a checkout can no longer build release 1.1's base,
       the lane's design list reads the new RTL so ``rtl`` fails on any
       base sign-off, and CI places a design that is not the base.
     - serious
     - ``rtl/``, ``flow/`` and the scripts that build the databases stay at
       1.1. ``eco/`` holds the patches, the change list, the script that
       applies it and the ECO's sign-off configurations, and make patches a
       copy under ``build/``.
     - ``make eco-base-check``: both rebuilt levels matched their 1.1
       digests in the record run, the top rebuilt from synthesis;
       ``rtl/``, ``flow/``, ``constraints/``, ``signoff/``, ``tb/``,
       ``model/`` and ``tests/`` are those of 1.1's design inputs
       (2b37f13)
   * - J3
     - The top's GDS would still hold the 1.1 lane. The top's flow merges
       the lane's GDS into its own stream (``ADDITIONAL_GDS``), so a top
       signed off on its 1.1 outputs either fails LVS against the patched
       lane or ships the old lane in its hand-off GDS.
     - serious
     - The top's GDS is streamed again from its unchanged database around
       the patched lane's GDS (``make eco-top-stream``), and the top's ECO
       configuration names the patched lane's GDS, views and sign-off run.
     - the top's ECO sign-off: ``lvs`` passed on the streamed GDS and
       ``levels`` on the lane's ECO run; the 1.2 hand-off manifest
       passed
   * - J4
     - The top's fallback round contradicted its frozen table. A top kept
       with ``netlist`` fails ``frozen`` on any spare rewiring.
     - medium
     - A top round, if flat timing ever calls for one, is frozen like the
       lane's (``base_layers``, ``placement``, ``pins``, ``outline``) and
       judged by ``equiv`` and ``rtl``.
     - flat timing on the patched design: +7.3 ps setup at SS and +8.1 ps
       hold at FF, as in 1.1, so no top round was made
   * - J5
     - The patch rule forbade the known cure for DRT-1231. An ECO's
       detailed route can stop on untouched nets without access points, and
       the cure is to destroy their wires too.
     - medium
     - Wires may also be destroyed on nets that the router names with
       DRT-1231 (``ECO_REROUTE_NETS``), each listed in the run record,
       since wires are not base layers.
     - the ECO route log: no DRT-1231, so ``ECO_REROUTE_NETS`` stayed
       empty and only the 34 changed nets lost their wires

Release 1.3 review
------------------

These findings were raised against the plan of release 1.3, a base-layer
respin that takes power out of both levels by clock gating (Astilbe-FDTS
plan, "Clock gating"). The last column gives the test or run that covers
each finding and its result.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - K1
     - SRAM clocks behind gates. An SRAM's ``wclk`` hung on the leaf of
       gated deskew write registers misses a write whenever that gate is
       closed.
     - serious
     - Every macro clock pin is free-running or stands behind exactly one
       gate of its own. From the second build of 1.3 each SRAM port has
       such a gate in the SRAM wrapper, enabled by that port's own enable
       (``wclk`` by ``write_enable``, ``rclk`` by ``read_enable``), so an
       edge is dropped only when the macro would ignore it. The lanes'
       clock pins take no gate.
     - ``make -f flow/top.mk top-macro-clocks`` traces every macro clock
       pin of the top to its port. A pin passes free-running, or behind
       one gate whose ``ENA`` and the same port's enable pin reach one
       driver through non-inverting buffers only; any other gate fails.
       ``make -f flow/top.mk top-macro-clocks-self-test`` sees it fail on
       a gate on another net, on swapped port enables and on an inverter
       on the gate's enable (``runs/release13_macro_clocks.txt``)
   * - K2
     - Power target premise. 125 mW leaves about 45 mW for the top's logic
       once the lanes and SRAMs are counted, more than gating its flops
       alone can recover.
     - medium
     - The power breakdown of the release 1.2 function comes first, by
       group and unit, with the annotated-activity share, and every RTL
       change names the line that calls for it. A target that is missed
       is listed with its best figure and its limit.
     - ``scripts/power/breakdown.py`` on the sign-off power reports
       of the release 1.2 function: the top's own cells draw 12.55 of
       its 139.17 mW and the SRAMs' Liberty power 44.08 mW, so the goal
       of 125.0 mW is unlikely to be met by gating. The gated top of the
       1.3 record build draws 127.67 mW, its own cells 5.96 mW, against a
       floor of 121.71 mW set by the lanes and the free-running SRAM
       clocks. The second build gates each SRAM port with its own enable
       and draws 85.115 mW in its record run, the goal met
       (``runs/power_breakdown_13_top_second.txt``; the SRAM lines are
       estimates on the abstract SRAM model)
   * - K3
     - Top setup margin. Gated frame-state registers lose common clock path
       into the read control at 5% OCV, and the top had +7.3 ps.
     - serious
     - Top setup is judged by the requirement at SS and at L, and its change
       from 1.2 is reported. Before the tree, each gate is copied to at
       most 20 registers within one SRAM column and 28 um, and the copies
       hang on the register tree. After it, delay buffers go in ahead of
       every early group (free-running leaves, SRAM clock buffers, early
       gates) and then ahead of the lane branches, so the gated and
       free-running registers and the lanes meet. Moving the gates up the
       tree, and a tree of its own behind each gate, were tried first.
     - the top's sign-off, not met. The first build's routed top read
       -102.8 ps setup at SS against 1.2's +7.3 ps, on paths into the frame
       state launched about 85 ps after their capture. The second build,
       with the frame state's slot decode taken a cycle ahead, reads
       +4.2 ps at sign-off and -20.8 ps at L (``top-limit``), both on
       ``c1_ready`` into the C1 buffer's read pointer behind two hold
       buffers and six RVT cells (``runs/release13.rst``, "The second
       build")
   * - K4
     - Wrong enables pass equivalence and a frozen testbench. A track's
       frame-state gate that misses ``drop_waiting``, retire, ``event_lost``,
       a disabled track or reset changes no output of the bench's runs, and
       ``equiv`` compares netlists of the same RTL.
     - serious
     - Each gated bank has a checker, ``fdts_gate_check``, in a file of its
       own beside the gate: at every edge with the enable low, the ungated
       next state equals the present state.
     - ``make bench-assert``: the twelve runs built with ``--assert``, in CI
       and in every sign-off run, every checker passing;
       ``make bench-assert-self-test`` breaks the word register's enable and
       sees its checker fail. The checkers arm after three edges of reset
       in a row, because the sign-off gate simulations start every
       register at random; armed at once they failed the lane's runs at
       the first edges, and armed after three edges all 24 passed

Release 1.3, second review
--------------------------

These findings were raised against the plan's sections on the second build
of release 1.3 (SRAM port clock gating, top setup at its cause, and the
checks that the first build left open).

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - L1
     - SRAM gate too weak for the pin. The wrapper's ``ICGx1`` drives the
       25 fF SRAM clock pin with a 268 ps edge at SS, over the macro's
       227 ps limit, and its delay scales unlike the tree's buffers, so a
       match at SS leaves the pin early at FF and costs SRAM input hold.
     - serious
     - ``cts_pre.tcl`` sizes every SRAM port gate to ``ICGx8DC``
       (``TOP_SRAM_GATE_CELL``), and ``cts_post.tcl`` places it beside its
       macro pin and matches it at SS as a group of its own. SRAM input
       hold is judged at FF by the sign-off.
     - the second build's routed top before its post-route ECO
       (``flow/probes/sram_clock_pins.tcl``): every SRAM clock pin behind
       its ``ICGx8DC`` sees a 33 ps edge at SS, and the pins arrive at 421
       to 478 ps against a mean of 437 ps for the top's flops. Hold at FF
       passes at every endpoint at sign-off, the SRAM inputs among them
       (+1.7 ps worst)
   * - L2
     - K1's check would fail a correct build. Hold repair buffers
       ``wen_in`` and ``ren_in`` while the gate's enable stays on the
       driver's net, so a same-net rule fails, and tracing through
       inverters would pass an inverted enable that drops every write.
     - serious
     - Both pins must reach one driver through non-inverting buffers only.
     - ``make -f flow/top.mk top-macro-clocks-self-test``: the good run
       passes (16 gated SRAM pins, five of them behind hold buffers on the
       enable side, 8 free-running lane pins) and a gate on another net,
       swapped port enables and an inverter on a gate's enable each fail
       (``runs/release13_macro_clocks.txt``). On the second build's final
       database the check passes (16 gated, 8 free-running) and so does
       its self-test
   * - L3
     - Gate checkers cannot stop the sign-off's bench. The sign-off allows
       no system task in RTL outside assertions and simulates mutants
       without assertions, so no legal checker form kills the inverted
       enable mutant.
     - medium
     - The item is dropped. ``make bench-assert`` keeps the checkers, and
       the survivor is listed.
     - ``make bench-assert`` in CI and in every sign-off run; the surviving
       lane-0 masked-count enable is a known weakness in the testbench
       notes, with the test to add when the testbench may next change
   * - L4
     - The logic budget of 850 ps misses the +7.3 ps target:
       1.05 x (73 + 850) = 969 ps against 946 ps available.
     - medium
     - The budget follows from the flop, OCV, uncertainty and skew: about
       820 ps of logic and wire at zero skew, 790 ps with 30 ps of skew.
     - ``flow/probes/path_classes.py`` on each routed top: 411 of the
       first build's 718 failing endpoints carried more than 820 ps; the
       second build's 9 endpoints before its ECO carried 838 ps with 72 ps
       of skew (``runs/release13_top_paths_first.txt``,
       ``runs/release13_top_paths_second.txt``)
   * - L5
     - Holding detailed routing for a clean global route leaves nothing to
       record, since every top build so far read negative setup at global
       route after repair.
     - medium
     - Trials are judged at global route, and the best build is routed,
       signed off and recorded even when it misses.
     - the second build, best at global route (+2.69 ps against +0.24 ps
       for the third), was routed and signed off (``runs/release13.rst``,
       "The second build")

Release 1.3, release step
-------------------------

These findings were raised against the plan's subsection on the release of
1.3 (Astilbe-FDTS plan, "Release 1.3: power recovery", "Release"), which
shares the ``clk_core`` insertion budget again from the second build's
measured tree before the release run.

.. list-table::
   :header-rows: 1
   :widths: 5 40 8 30 17

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - M1
     - The record runs do not pass every own check: their ``make
       sta-checks`` ends FAIL on the lane's 203.5 ps against the old
       200 ps share, so no run had both levels signed off and every own
       check passing, and a comparison of every figure meets one verdict
       that changes.
     - serious
     - The release run from a fresh clone is that first run, and the
       clock check's verdict is named as the one expected change.
     - the release run at 1e49389 (Release 1.3 run record, "The release
       run"): both levels ``SIGNOFF PASS``, every own check passed, and
       the clock check's verdict the one change against the record runs
   * - M2
     - The trunk and lane-pin shares were not checked. The clock check
       held 600/100, 350/80 and the lane's share only, so a 360 ps trunk
       with a 203.5 ps lane, or a 60 ps spread between lane pins, would
       have passed.
     - serious
     - ``scripts/clock_tree_report.py`` judges each lane pin's trunk
       arrival against 270 ps and the spread across the four against
       30 ps, at SS and FF. The 30 ps between top and lane registers is an
       allocation inside the 100 ps requirement, which is judged across
       every sink.
     - ``scripts/clock_tree_report.py`` at 1e49389, whose self-test fails on
       a 100 ps trunk share and a 1 ps spread; in the release run the
       lane pins read 213.7 to 225.7 ps (spread 12.0 ps) at SS and 155.3
       to 165.8 ps (10.5 ps) at FF
   * - M3
     - 245.3 ps is a bound, not a measurement: the latest sink across the
       hierarchy is an SRAM clock pin, and the lane's delay in context need
       not equal its own.
     - medium
     - The plan's clock-tree budget table calls 245.3 ps an upper bound
       and quotes the trunk from the lane pin rows.
     - the plan's clock-tree budget table (1e49389), with the lane pin
       rows of the release run
   * - M4
     - The shares do not protect hold at the lane boundary: a lane tree
       grown inside 230 ps by about 17 ps at FF makes top-to-lane captures
       late while every share still passes.
     - medium
     - The plan and the hierarchy checks guide say that the shares bound
       insertion only and that paths across the lane boundary are judged
       by flat timing at SS and FF, which any change to either tree
       reruns.
     - the plan's clock-tree budget table and the hierarchy checks guide;
       flat timing in the release run, +0.4 ps hold at FF in ``func``
   * - M5
     - The clock table seemed to miss eight macro clock pins: K1 counts 24
       macro clock pins against 16 SRAM pins in the table.
     - none
     - No change. The other eight are the four lanes' ``clk_core`` and
       ``lane_clk`` pins, which K1 keeps free-running and whose registers
       the clock check counts through the lanes (4 x 4,438 ``clk_core``
       sinks).
     - ``make -f flow/top.mk top-macro-clocks`` in the release run: 16
       SRAM pins gated, 8 lane pins free-running
   * - M6
     - The integration notes gave release 1.1's clock figures (373.3 to
       422.7 ps, 49.4 ps, a top register at both ends), and the 200 ps
       share stood in the plan, the hierarchy checks guide, the README and
       the releases document.
     - medium
     - Every document that carries the share or the clock figures is
       written again from the release run's clock report, and the notes'
       figures join the release record's comparison.
     - the plan and the hierarchy checks guide (1e49389); the README,
       Releases and the integration notes' section Clocks from the
       release run's clock report, in the release commit
   * - M7
     - The record databases may not be what a fresh clone builds: the
       record top was assembled across three commits, the lane's RTL
       changed after its layout commit in checker modules that synthesis
       removes, and ``--release`` lets slacks differ by 2% of the period,
       more than the top's +1.7 ps of hold at FF.
     - medium
     - The ``eco/base`` digest check on the release run's databases decides
       whether the record was rebuilt; a difference is traced before the
       release commit, and the release run's own figures are the released
       ones.
     - the release run: both routed databases match the digests in
       ``eco/base`` in all five sections, so the record was rebuilt
       exactly and ``eco/base`` stays as it is
