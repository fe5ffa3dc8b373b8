R23: make signoff of the base outline from empty, with tabled partition views
==============================================================================

The second ``make signoff`` from an empty build folder on a clean checkout,
at commit ``c2ca1f3``, base outline only. One change since R22 stands in it:

Partition views tabled over the input slew, with the derates (``9123bdb``)
    R22's flat timing missed by 38.7 ps at func SS because the partitions'
    views gave setup and hold for an ideal edge at the pin and without the
    SDC's derates (``runs/r22-make-signoff-from-empty.rst``). Each corner's
    view is now written at input slews of 0, 80, 160 and 320 ps, and
    ``flow/tools/view_tables.py`` joins them into tables over the input's
    transition with the derates' share added.

This record was written while the run was still in its top sign-off: the
figures below for the top come from a timing-only sign-off run on the same
database, started beside it, and from our flat timing on that run's
parasitics. The run's own top sign-off, flat timing and hand-off steps had
not ended when this was committed, and their results are not in this
record.

The run
-------

A fresh clone of ``c2ca1f3`` with no ``build/`` folder::

    make -j8 signoff SIGNOFF_OUTLINES=base HANDOFF_RUN=R23

It started at 18:53 UTC. Thread counts are the pinned ones: converter 4,
slice 8, top 12, sign-off runs of the partitions 3 jobs each and of the top
14. The locked limits lay beside the clone this time, so every level's run
compares the lock.

Beside it ran, by hand: from 18:57 to 20:24 the narrowed slice's rebuild
from its clock stage (8 threads at ``nice 19``), stopped at 20:24 because
the two slices' detailed routing and ECO stages, at up to 19 GB each, left
6 GB of the machine's 47 GB available; from 21:16 the same rebuild pinned
to two cores (``taskset -c 13,14``); from 23:30 the timing-only sign-off
run of the top (``--only slack,clocks,electrical``, 3 jobs) with our flat
timing; and from 23:43 the narrowed slice's sign-off run and the narrowed
top's build, both at ``nice 19``.

.. list-table:: Steps and their times so far (``build/signoff/steps/*.result``)
   :header-rows: 1

   * - Step
     - Threads
     - R23
     - R22
   * - SRAM views and the slice's netlist
     - 1
     - 66 s
     - 0 s (netlist inside the slice's build)
   * - ``am_converter`` synthesis to GDS
     - 4
     - 92.3 min (route 51, ECO 32)
     - 51.3 min (route 28, ECO 17)
   * - ``am_slice`` synthesis to GDS
     - 8
     - 141.5 min (route 81, ECO 41)
     - 92.6 min (route 43, ECO 35)
   * - Partition abstracts and views
     - 1
     - 9.4 min
     - 5.0 min
   * - Base top floorplan
     - 12
     - 2.1 min
     - inside the top's build
   * - ``am_top`` synthesis to ``8_vt``
     - 12
     - 122.2 min (placement 3.7, clock 3.3, route 38.9, ECO 36.5, finish
       0.9, sign-off ECO round 36.1, VT 2.8)
     - 113.1 min
   * - ``signoff run`` ``am_converter``
     - 3 jobs
     - 29.2 min, SIGNOFF PASS
     - 20.1 min
   * - ``signoff run`` ``am_slice``
     - 3 jobs
     - 58.0 min, SIGNOFF PASS
     - 53.7 min
   * - ``signoff run`` ``am_top``
     - 14 jobs
     - started at 23:30, not ended when this was written
     - 95.8 min
   * - Scan shift, four-state, SLVT share, floorplan checks
     - 1
     - pass (3.7 min, 4 s, 13 s, 1.7 min)
     - pass

The databases are the same as R22's: both partitions' ``6_final.odb``
have R22's md5 (``82803eb3…`` converter, ``2ae96c3e…`` slice), since their
flow did not change. The partitions' builds took 41 and 49 minutes longer
than in R22 for the same work: the slice's detailed route used 6 h 06 min
of CPU in 72 minutes against 4 h 33 min in 37 minutes, with the narrowed
slice's 8 threads beside it. Although those ran at ``nice 19`` and the base
builds' threads had the cores first, the machine's cores slow each other
down when all of them are busy, so a job beside the critical path is not
free. The slice's delay alone puts about 49 minutes on the critical path,
and by R22's times for the steps still to come the run will take about
6.5 hours instead of R22's 5.3.

The abstracts step took 9.4 minutes against 5.0 because each corner's view
is now written four times; since commit ``f6fa887`` each partition is
extracted once and the corners run side by side, which gave the same LEFs
and views byte for byte on these databases.

The top
-------

With the new views the top's stages read, at SS (flow's own reports)::

    3_place: setup WNS -8.5 ps, TNS -8.5 ps; hold WNS -17.3 ps      (R22: -19.6)
    4_cts: setup WNS -10.9 ps, TNS -10.9 ps; hold WNS -10.5 ps      (R22: +0.1)
    5_route_global: setup WNS 3.2 ps, TNS 0.0 ps; hold WNS 20.1 ps
    5_eco_before: setup WNS -9.6 ps, TNS -9.6 ps; hold WNS -3.3 ps
    7_fix_before: setup WNS 20.2 ps, TNS 0.0 ps; hold WNS 15.8 ps   (R22: 19.0)
    8_vt: setup WNS 20.2 ps, TNS 0.0 ps; hold WNS 15.6 ps          (R22: 20.3)

The ECO stage's trunk balance on ``5_route`` added two buffers to the south
band and one each to the converter and slices 2 and 3, and took two off
``axi_clk``'s root chain; the sign-off ECO round then found the groups
within 24 ps of each other at SS (south band 543.7 ps, north band 557.2,
converter 533.2, slices 544.0 to 561.6) and changed nothing.

Timing-only sign-off of ``8_vt`` (``signoff run signoff/am_top.toml -j 3
--only slack,clocks,electrical``)::

    PASS  electrical   13 of 13 items passed, 211 s
    PASS  slack        36 of 36 items passed, 211 s
    FAIL  clocks       14 of 16 items passed, 428 s
            fail slew/func/TT: 60.485 ps (at most 60), u_axi_slave.req_wdata[5]$_DFFE_PP_/CLK; 5 of 1143 pins over
            fail slew/shift/TT: 60.485 ps (at most 60), u_axi_slave.req_wdata[5]$_DFFE_PP_/CLK; 5 of 1143 pins over
    figures: period_ns=0.943 setup_slack_ns=0.020209 hold_slack_ns=0.015648

.. list-table:: The top, R22 against R23 (sign-off's timing checks)
   :header-rows: 1

   * - Figure
     - R22
     - R23
   * - func setup WNS at SS, TT, FF (ps)
     - +13.3, +152.7, +231.0
     - +20.2, +162.3, +231.5
   * - func hold WNS at SS, TT, FF (ps)
     - +45.7, +27.4, +14.0
     - +40.4, +26.5, +15.6
   * - shift setup WNS at SS (ps)
     - +4,712.4
     - +4,755.0
   * - Port skew at SS, core_clk and axi_clk (ps)
     - 22.1
     - 20.1 and 12.3 (limits 47.2 and 94.3)
   * - Clock slew at TT (ps)
     - 47.0
     - 60.5 on 5 of 1,143 pins: fails

Our flat timing of the hierarchy on that run's parasitics and the
partitions' sign-off runs of R23::

    flat_timing: func slow setup WNS 9.4 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: func slow 0 pins above 320 ps of slew
    flat_timing: func fast setup WNS 231.4 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: func fast 0 pins above 320 ps of slew
    flat_timing: shift slow setup WNS 4773.6 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: shift slow 0 pins above 320 ps of slew
    flat_timing: shift fast setup WNS 5181.7 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: shift fast 0 pins above 320 ps of slew
    FLAT TIMING PASS

The run's own top sign-off (14 jobs) had, about 30 minutes in, failed
``clocks`` on the same two items and passed lock, size, structure, equiv,
design, placement, parasitics, electrical, slack, corners, crossings, grid,
coverage, rtl, bench, gatesim, macros, power, exceptions, constrained, sdc
and mutants; routing, IR, LVS, DRC and levels had not ended when this was
written.

So the tabled views closed the flat-timing miss: func setup at SS went from
-38.7 ps (TNS -303.4) to +9.4 ps, and the top's own sign-off, at +20.2 ps,
now reads 10.8 ps more than flat timing instead of 52 ps more.

The clock slew miss
-------------------

The five pins over 60 ps at TT are five of the 13 ``u_axi_slave.req_wdata``
registers on ``clknet_3_2_0_axi_clk``. Its buffer (BUFx12) sits at x =
270.2 um, beside the tree builder's dummy load on that net (``clkload0``),
and its registers at x = 213 to 232 um, so the farthest lies 57 um away. The
clock stage moves a leaf buffer whose farthest register lies more than
40 um away to its registers' centroid (``move_far_leaf_buffers``), and in
R23 it moved five leaves of ``axi_clk`` and the north band so; this one it
took for a branch, since the dummy load is a buffer. In R22 the same
procedure met no such leaf (clock slew 47.0 ps). Since commit ``72f6599``
the dummy load no longer marks a branch and moves with its leaf's buffer;
run on R23's ``8_vt``, the procedure finds this leaf and no other. A fix on
the routed database was not made: a new top build and sign-off would not
have ended before the machine stopped.

The narrowed slice
------------------

The narrowed slice's failure in R22 (147.8 ps of clock slew at TT on 14
clock pins in lane 2) had the same kind of cause in the slice's leaf split:
a leaf of 14 registers spread over 200 um carried a dummy load, was taken
for a branch and never split. Since commit ``2e6dd8b`` a dummy load no
longer marks a branch there, the cut falls where the larger part spans
least, and the passes repeat until no leaf spans over 60 um. Rebuilt from
its clock stage with that flow, the narrowed slice split the 200 um leaf
into 8 + 6 and then 5 + 3 before repair, and reached GDS at 56.1%::

    4_cts: setup WNS 2.2 ps, TNS 0.0 ps; hold WNS 9.1 ps
    5_eco_before: setup WNS -19.9 ps, TNS -32.0 ps; hold WNS -0.9 ps
    5_eco: 1 clock leaf buffers made stronger
    5_eco: 0 router violations
    6_final: core 39180 um2, cells and taps 4001 um2, macros 17977 um2, utilization 56.1%

Its sign-off run (``signoff run signoff/am_slice-narrow.toml -j 6``, by
hand at ``nice 19``, started at 23:43) had reported these lines when this
was written; the rest of its checks, clocks and DRC among them, had not
ended::

    PASS  lock, size, structure, design, equiv, placement, crossings,
          frozen (2 of 2), rtl, grid, lvs, bench, parasitics, electrical,
          corners
    FAIL  slack        34 of 36 items passed, 605 s
            fail hold/func/FF: -0.006578 ns (at least 0), g_lane[2].u_lane.pattern_q[55]$_DFF_P_/QN to g_lane[1].u_lane.write_column_q[13]$_DFF_P_/SI; 1 of 10748 endpoints miss, by 0.006578 ns in all
            fail hold/shift/FF: the same path

So the narrowed slice now misses hold at FF by 6.6 ps on one scan hop from
lane 2 to lane 1, where the ECO stage repaired hold with a 10 ps margin on
its own extraction (9 hold buffers, one leaf buffer made stronger). Our
STA of the narrowed ``6_final`` with the flow's fast libraries and SDC and
sign-off's FF parasitics reads the same -6.6 ps: the launching register
is clocked through lane 2's clock gate at 176.6 ps and the capturing one
through the register tree at 215.5 ps, 39 ps later, and the data path is
QN straight to SI (44.4 ps plus 2.4 ps of wire). On ``5_route`` with the
flow's own extraction the same path held by +53.9 ps: QN then drove six
loads with 132 ps of slew, and the launching leaf buffer
(``clkbuf_leaf_10`` of lane 2's gated tree) took 46.4 ps against 34.6 ps in
the final database. The ECO stage's design repair buffered that QN net (two
slew repairs), and its hold repair then ended at +10.2 ps over all
endpoints, on the new nets without wires (EST-0027). Whether the leaf's
11.8 ps came from the ECO's rerouting or from the two extractions is not
traced. The ECO stage does not time the rerouted database again, so
nothing in the flow saw the miss. Not yet fixed. The narrowed top's build, started at 23:43 with ``72f6599``'s clock
stage, had placed (setup WNS +33.9 ps, hold +4.4 ps, overflow 0) and was in
its clock stage when this was written.

How the run ended
-----------------

The run stopped at about 23:57 UTC, when the machine stopped all its jobs,
in the top's sign-off run: its result folder holds IR (0.53% worst
drop on VDD) and routing (no violations) but no verdict, and the steps file
has no result for ``run-am_top``, flat timing or the hand-off. The last
step results on record (``build/signoff/steps/*.result``): build of
``am_converter`` 5,535 s, ``am_slice`` 8,489 s, abstracts 565 s, base top
floorplan 124 s, ``am_top`` 7,329 s, sign-off of ``am_converter`` 1,750 s
and ``am_slice`` 3,478 s, scan shift 219 s, each with status 0. R24 is the
next run from empty, on the fixes named below.

Not done or not checked
-----------------------

- The run's own top sign-off, flat timing and hand-off had not ended at
  the time of writing, so neither the top's verdict nor the run's total
  time is known here; the timing-only run already fails clock slew, so the
  top will not pass, and ``make signoff`` will fail.
- The change to the base slice's leaf split (``2e6dd8b``) changes the
  base slice's clock tree too, and neither it nor the top's far-buffer fix
  (``72f6599``) has run in a base build.
- The hand-off of this run uses the old top Liberty model: the fix that
  writes it from ``8_vt`` with tabled setup and hold (``1f774be``) came
  after ``c2ca1f3``.
