Release 1.3 lane setup at SS
============================

The gated lane of release 1.3 signs off with +7.1 ps of setup slack at SS
in mode ``func``, against +36.6 ps for release 1.2. Its worst path runs
from ``u_datapath/slot[1]`` into ``u_datapath/stage1_coeffs[78]``, through
the eight-way select of the state file's coefficients by the slot counter.
The fall on this path comes from placement. The slot counter was placed
17 um further west than in an ungated build of the same function, so the
select tree's wires to the far corner of the ``stage1_coeffs`` bank grew.
The clock gates and the slot decode account for little of it.

The 1.3 figures come from the whole lane sign-off of the record build
(3f62c28 sources, da8f3b4 layout), its setup report at SS in mode
``func``. The path was reported again in an OpenSTA session on that run's
layout and SS extraction with the lane constraints in mode ``func``. The
session gave the same worst slack (7.05 ps), and the flow's own extraction
of the same database gives the same path to 0.1 ps. To repeat it, you load
into OpenROAD the sign-off's SS Liberty list, the layout and the
extraction, source the lane constraints with ``SIGNOFF_MODE`` set to
``func``, propagate the clocks, select on-chip variation and read the
extraction again after the constraints, then report with ``-format
full_clock_expanded -fields {net fanout cap slew input_pin}``.

Release 1.2's path was not read from a database, because none survives.
The lane databases left on the build machine are three copies of the 1.3
record build, the gated trial lane (1807137) and the ungated lane that the
lane flow built from 2ddba2d. Release 1.2's +36.6 ps is known only from
the committed figures of its record and release runs (Release 1.2, section
"1.2 against 1.1"), which give the slack but not the path. The reference
here is therefore the ungated lane of 2ddba2d. It holds release 1.2's
function and was built with the same lane flow, and it is the database
behind the 12.634 mW of Release 1.3 (in progress), section "Power of the
release 1.2 function". Its sign-off export (sha256 5f352cc01a4c) has the
same placement as the flow database that was timed. Its worst setup on the
flow's extraction is +13.0 ps, on ``u_datapath/write_select[4]`` into
``u_datapath/u_state_file/coeffs[242]``, and its slot path has +38.4 ps.
A fresh ungated build of release 1.2's function therefore already ended
23.6 ps below release 1.2, on another path.

.. list-table:: Worst path from ``slot[1]`` into ``stage1_coeffs`` at SS, mode ``func``, times in ps
   :header-rows: 1

   * - term
     - ungated, 2ddba2d (flow extraction)
     - gated trial, 1807137 (flow extraction)
     - record build, 1.3 (sign-off extraction)
   * - endpoint
     - ``stage1_coeffs[66]``
     - ``stage1_coeffs[34]``
     - ``stage1_coeffs[78]``
   * - launch clock at ``slot[1]``
     - 206.5
     - 225.4
     - 214.8
   * - clock to output
     - 76.9
     - 90.2
     - 74.9
   * - select tree, five buffers
     - 577.2
     - 575.5
     - 558.5
   * - select tree, wires
     - 87.3
     - 51.3
     - 144.1
   * - four gates and their wires
     - 154.5
     - 172.4
     - 148.5
   * - data arrival
     - 1,102.4
     - 1,114.6
     - 1,140.8
   * - capture clock, less the period
     - 185.4
     - 197.2
     - 190.1
   * - uncertainty, pessimism removed, library setup
     - -30.0, +13.4, -28.0
     - -30.0, +15.5, -36.0
     - -30.0, +13.6, -25.9
   * - slack
     - +38.4
     - +32.1
     - +7.1
   * - fanout of the five buffers
     - 27, 31, 54, 66, 26
     - 40, 63, 49, 46, 28
     - 54, 66, 51, 65, 49
   * - ``slot[1]`` place, and its distance to the endpoint
     - (38.0, 21.3) um, 69.3 um
     - (41.4, 27.8) um, 28.5 um
     - (21.2, 25.4) um, 86.8 um

Neither register of the 1.3 path sits behind a clock gate. Both are
clocked from leaves of the free ``clk_core`` tree (``clkbuf_leaf_106`` and
``clkbuf_leaf_32``), and the capture clock arrives 4.7 ps later than in the
ungated lane, not earlier. The launch clock arrives 8.3 ps later, so the
clocks cost 3.6 ps. The slot decode kept its load. ``slot[1]`` drives
1,161 sinks through 26 buffers in five levels, against 1,160 sinks through
27 buffers in the ungated lane, and the one added sink is in the field
access.

The placer put the slot counter at (21.2, 25.4) um, 17 um west of its
place in the ungated lane, while the ``stage1_coeffs`` bank covers about
the same area as before (x 15.9 to 61.9 um and y 26.5 to 78.6 um, against
23.1 to 62.4 um and 22.9 to 72.6 um). The select tree therefore runs
86.8 um to ``stage1_coeffs[78]`` instead of 69.3 um to ``[66]``. Its wire
delay rose by 56.8 ps, and the buffering used larger cells (``BUFx5`` and
``BUFx6f`` at fanouts of 49 to 66), which won back 18.7 ps of cell delay.
The data arrives 38.4 ps later and is required 7.0 ps later, so the slack
falls from +38.4 to +7.1 ps. The gated trial lane placed the counter
beside the bank and kept +32.1 ps on the same path, so the gates
themselves do not take this margin. The tree's buffers on the 1.3 path,
from the sign-off extraction:

.. code-block:: text

   Fanout    Cap   Slew  Delay   Time   Description
       54   51.2  173.0  100.3  390.1 ^ u_datapath/place3770/Y (BUFx5_ASAP7_75t_R)
                  187.4   27.8  417.8 ^ u_datapath/place3759/A (BUFx6f_ASAP7_75t_R)
       66   56.4  162.4  101.2  519.1 ^ u_datapath/place3759/Y (BUFx6f_ASAP7_75t_R)
                  200.6   43.4  562.5 ^ u_datapath/place3758/A (BUFx5_ASAP7_75t_R)
       51   45.8  158.7  130.6  693.1 ^ u_datapath/place3758/Y (BUFx5_ASAP7_75t_R)
                  169.6   23.3  716.4 ^ u_datapath/place3755/A (BUFx6f_ASAP7_75t_R)
       65   55.0  153.4  110.6  827.0 ^ u_datapath/place3755/Y (BUFx6f_ASAP7_75t_R)
                  167.3   25.7  852.7 ^ u_datapath/place3754/A (BUFx5_ASAP7_75t_R)
       49   40.7  143.1  115.8  968.5 ^ u_datapath/place3754/Y (BUFx5_ASAP7_75t_R)
                  156.0   23.8  992.3 ^ u_datapath/_12198_/A (NAND2x1_ASAP7_75t_R)

In 1.3 the next worst endpoints are ``stage1_coeffs[79]``, ``[74]`` and
``[66]`` at +7.3, +8.5 and +9.4 ps. The write-select paths into the state
file follow at +14.2 ps.

What was not checked
--------------------

- Release 1.2's own path. The 1.1 lane with its metal ECO was not rebuilt,
  so its slot path and the path behind its +36.6 ps are not known.
- The ungated and trial lanes were timed on the flow's extraction only,
  because neither has a sign-off extraction at SS. On the record build the
  two extractions gave the same path.
- Why the placer moved the slot counter was not traced, and no placement
  trial was run to pull it towards the ``stage1_coeffs`` bank.
- Hold and the FF corner were not looked at.
