R24: make signoff of the base outline from empty, with the clock-stage fixes
============================================================================

The third ``make signoff`` from an empty build folder on a clean checkout,
at commit ``f1bbf7b``, base outline only. Changes since R23 (``c2ca1f3``)
that reach the databases:

Slice leaf split sees past dummy loads (``2e6dd8b``)
    A leaf that carries the tree builder's dummy load is split like any
    other, the cut falls where the larger part spans least, and the passes
    repeat until no leaf spans more than 60 um. This changes the base
    slice's tree too.

Top far-leaf move sees past dummy loads (``72f6599``)
    The top's clock stage no longer takes a leaf with a dummy load for a
    branch, and moves the dummy load with the leaf's buffer. This is the
    fix for R23's clock slew miss (60.5 ps at TT on 5 ``axi_clk`` pins).

Partition ECO keeps 20 ps of hold (``f1bbf7b``)
    The partitions' last hold repair kept 10 ps; on R23's narrowed slice it
    left a scan hop at +10.2 ps on estimated wires, which read -6.6 ps on
    the rerouted database. It now keeps the route stage's 20 ps.

Hand-off and abstracts (``1f774be``, ``f6fa887``)
    The top's hand-off Liberty is written from ``8_vt`` with tabled setup
    and hold, and each partition is extracted once for its views, whose
    corners are written side by side, each in an OpenROAD session of its
    own.

The run
-------

A fresh clone of ``f1bbf7b`` with no ``build/`` folder::

    make -j8 signoff SIGNOFF_OUTLINES=base HANDOFF_RUN=R24

It started at 00:16 UTC. Thread counts are the pinned ones: converter 4,
slice 8, top 12; sign-off runs of the partitions 3 jobs each, of the top
14. The locked limits lay beside the clone, so every level's run compares
the lock. From 00:35 to 01:35 one experiment ran beside it on three
threads (the ECO routing trial below); nothing else ran on the machine.

The partitions
--------------

Both partitions give SIGNOFF PASS (converter 28 checks, slice 29). Their
flow's stage lines::

    am_converter
    4_cts: setup WNS 6.6 ps, TNS 0.0 ps; hold WNS 19.8 ps
    5_route_global: setup WNS 2.4 ps, TNS 0.0 ps; hold WNS 20.0 ps
    5_eco_before: setup WNS 14.9 ps, TNS 0.0 ps; hold WNS 2.1 ps
    5_eco: 330 nets routed again
    6_final: core 7725 um2, cells and taps 2230 um2, macros 2107 um2, utilization 56.1%

    am_slice
    4_cts: setup WNS 1.3 ps, TNS 0.0 ps; hold WNS 10.7 ps
    5_route_global: setup WNS 0.6 ps, TNS 0.0 ps; hold WNS 20.0 ps
    5_eco_before: setup WNS -16.6 ps, TNS -38.5 ps; hold WNS 6.7 ps
    5_eco: 551 nets routed again
    6_final: core 42205 um2, cells and taps 3970 um2, macros 17977 um2, utilization 52.0%

On the extracted parasitics of the detailed route, hold reads 18 and 13 ps
below the global route's estimate, and the slice's setup 17 ps below it;
the ECO stage repairs both with the margins of 20 ps.

.. list-table:: The partitions in sign-off (``report.json`` of each run; ps)
   :header-rows: 1

   * - Figure
     - ``am_converter`` R22
     - ``am_converter`` R24
     - ``am_slice`` R22
     - ``am_slice`` R24
   * - func setup WNS at SS, TT, FF
     - +7.3, n/r, n/r
     - +7.2, +104.2, +155.7
     - +6.4, n/r, n/r
     - +12.2, +120.4, +173.3
   * - func hold WNS at SS, TT, FF
     - +40.0, n/r, +2.0
     - +45.3, +27.8, +12.4
     - +22.1, n/r, +3.7
     - +30.1, +22.1, +13.5
   * - shift setup WNS at SS, TT, FF
     - +4,630.3
     - +4,630.2, +4,727.2, +4,778.7
     - +141.8
     - +156.8, +368.3, +487.1
   * - shift hold WNS at SS, TT, FF
     - as func
     - as func: +45.3, +27.8, +12.4
     - as func
     - as func: +30.1, +22.1, +13.5
   * - TNS, setup and hold, both modes
     - 0
     - 0
     - 0
     - 0
   * - Clock slew at TT; port skew at SS
     - 35.8; 15.5
     - 35.8; 15.4
     - 41.6; 38.1
     - 42.2; 35.0
   * - Static IR drop (VSS, the worse rail)
     - 0.30%
     - 0.30%
     - 0.47%
     - 0.47%
   * - DRC markers beyond the stock blocks'
     - 0
     - 0 (8,897 stock)
     - 0
     - 0 (20,446 stock)
   * - Die area against its goal (um2)
     - 8,042.2 of 8,060
     - 8,042.2 of 8,060
     - 42,664 of 42,680
     - 42,664 of 42,680
   * - Utilization (sign-off's figure)
     - 56.1%
     - 56.1%
     - 52.0%
     - 52.0%

(n/r: not in R22's record.) The thin hold at FF that R22 left, +2.0 ps in
the converter and +3.7 ps in the slice, is now +12.4 and +13.5 ps.

Steps and their times
---------------------

.. list-table:: Steps (``build/signoff/steps/*.result`` and the stage databases' times)
   :header-rows: 1

   * - Step
     - Threads
     - R24
     - R22
   * - SRAM views and the slice's netlist
     - 1
     - 47 s
     - 0 s (netlist inside the slice's build)
   * - ``am_converter`` synthesis to GDS
     - 4
     - 61.8 min (placement 4.4, clock 1.9, route 32.4, ECO 23.2, finish
       0.6)
     - 51.3 min (route 28, ECO 17)
   * - ``am_slice`` synthesis to GDS
     - 8
     - 103.9 min (placement 7.0, clock 4.3, route 53.8, ECO 37.5, finish
       0.5)
     - 92.6 min (route 43, ECO 35)
   * - Partition abstracts and views
     - 3 jobs
     - 3.5 min
     - 5.0 min
   * - Base top floorplan
     - 12
     - 2.1 min
     - inside the top's build
   * - ``am_top`` placement to ``8_vt``
     - 12
     - 103.0 min (placement 3.1, clock 2.9, route 37.1, ECO 31.4, finish
       0.4, sign-off ECO round 26.0, VT and GDS 1.3)
     - 113.1 min
   * - ``signoff run`` ``am_converter``
     - 3 jobs
     - 26.1 min, SIGNOFF PASS
     - 20.1 min
   * - ``signoff run`` ``am_slice``
     - 3 jobs
     - 53.6 min, SIGNOFF PASS
     - 53.7 min
   * - Scan shift, four-state, SLVT share, floorplan checks
     - 1
     - pass (2.7 min, 4 s, 8 s, 1.5 min)
     - pass

The critical path runs through the slice: its netlist at 0.8 min, its GDS at
104.7, the abstracts at 108.2, the top's floorplan at 110.3 and the top's
``8_vt`` at 213.3 minutes (3.55 hours), where the top's sign-off run starts.
Detailed routing is most of it: of the slice's 104 minutes, the route and
ECO stages take 91, and of the top's 103 minutes the route stage and the
two ECO rounds take 95. Each ECO round's detailed route walks the whole
block twice, whatever the change (below).

The top
-------

The top's flow, at SS on its own extraction from the ECO stage on::

    3_place: setup WNS -70.5 ps, TNS -70.5 ps; hold WNS -20.6 ps      (R23: -8.5)
    4_cts: setup WNS -37.2 ps, TNS -37.2 ps; hold WNS 13.6 ps         (R23: -10.9)
    5_route_global: setup WNS -31.0 ps, TNS -31.0 ps; hold WNS 18.8 ps
    5_eco_before: setup WNS -9.0 ps, TNS -20.4 ps; hold WNS -13.5 ps
    7_fix_before: setup WNS 5.5 ps, TNS 0.0 ps; hold WNS 15.7 ps
    8_vt: setup WNS 16.3 ps, TNS 0.0 ps; hold WNS -2.4 ps

Up to global route the worst setup endpoint is ``conv_reset_n``, the
converter's copy of the synchronised core reset: the reset synchroniser
sits in the north band at x = 368 um and the copy at x = 164 um in the same
band, but the global route's path between them passes two channel
repeaters (the flow's repeaters between the bands) and eight other
buffers, 925 ps from the synchroniser's clock pin to the copy's input. On
the extracted parasitics it is no longer the worst path, and the ECO stage
closes setup.
Why the repair buffered that net through the south band is not traced.

The top's own sign-off run (14 jobs) fails::

    FAIL  slack        34 of 36 items passed, 234 s
            fail hold/func/FF: -0.002429 ns (at least 0), u_converter/ss_valid[0] to u_admit.layer_event[1]$_SDFFE_PN0P_/D; 3 of 3169 endpoints miss, by 0.004398 ns in all
            fail hold/shift/FF: the same path
    FAIL  electrical   7 of 13 items passed, 234 s
            fail slew/func/SS: 1 pins over; worst u_admit.layer_event[7]$_SDFFE_PN0P_/CLK 0.3368 ns (at most 0.32)
            (the same pin at TT, 0.3318 ns, and at FF, 0.3299 ns, in both modes)
    FAIL  clocks       14 of 16 items passed, 316 s
            fail slew/func/TT: 331.84 ps (at most 60), u_admit.layer_event[7]$_SDFFE_PN0P_/CLK; 4 of 1143 pins over
            fail slew/shift/TT: the same pins

and passes the other 26 checks, DRC and levels among them::

    PASS  drc          3 of 3 items passed, 7050 s
    PASS  levels       2 of 2 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL am_top (not signed off): 26 passed; failed: slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    figures (report.json): setup SS +16.3 ps (func), +4,709.3 ps (shift); hold SS +44.9, TT +22.3, FF -2.4 ps;
      port skew at SS 32.7 ps (core_clk) and 9.9 ps (axi_clk); IR drop 0.53%; die 208,362 um2 (goal 208,500);
      utilization 87.0% with the partitions; mutants 26 of 30 and 17 of 20; coverage 98.9% and 97.9%

The run took 117.6 minutes (R22: 95.8), 82 minutes of it after LVS in the
DRC deck's 424 windows, with the top's rebuild below running beside it from
04:27.

Two faults of the top's clock flow, both found in the flow's own reports:

The clock stage's leaf split
    The tree builder gave one south leaf (``clknet_leaf_54``) seven
    registers spread over 398 um. The top's split halved a wide leaf by
    count, so the part of three still spanned 245 um with its buffer at
    x = 291 um and ``u_admit.layer_event[7]`` at x = 46 um, and a leaf of
    fewer than four sinks was never split again. The flow's reports showed
    that pin over the 320 ps slew limit from the clock stage on (427 ps at
    ``4_cts``, 337 ps at ``8_vt``). The slice's flow has cut where the larger
    part spans least since ``2e6dd8b``; the top's copy had kept the old rule.

The sign-off ECO round's port register move
    The fix stage moves a port register more than 30 ps after its clock's
    mean onto the net above its leaf. In R24 it moved
    ``u_admit.in_event[1]`` (33.5 ps after the mean) onto
    ``clknet_2_1__leaf_clknet_trunk_south``, which feeds 17 leaf buffers
    over 132 um of the south band. The net's wire was rerouted, and the
    flow's extraction reads it at 6.2 kOhm in 127 segments against 4.0 kOhm
    in 67 before; its far leaf buffer's input then has 280 ps of slew at FF,
    the leaf's registers are clocked later, and hold at FF fell from +15.7
    to -2.4 ps on three paths from the converter into ``u_admit``.

Both are fixed in ``780eaaa``: the top's leaves split down to two sinks at
the cut where the larger part spans least, a dummy load moves with its
leaf's buffer when a split moves it, and the fix stage leaves a register on
its leaf unless the net above spans at most 60 um. The clock stage rerun on
R24's placement (3 threads, beside the run) split ``clknet_leaf_54`` 1 + 6
and left no clock pin over the slew limit in the flow's report
(``4_cts: setup WNS -39.7 ps, TNS -39.7 ps; hold WNS 19.5 ps``). A first
version of the split, without moving the dummy loads, left one dummy load
780 ps of slew from its moved buffer, which is why they now move.

Detailed routing in the ECO rounds
----------------------------------

Each ECO round destroys the wires of the nets it changed and runs the
detailed router, whose first two passes then rip up and route every net of
the block again. In R24 the slice's ECO (551 nets changed) took 16.1 and
14.8 minutes for those passes against 18.3 and 21.2 in its route stage, the
top's ECO (260 nets) 11.8 and 12.8 minutes against 13.3 and 14.2, its
sign-off round (24 nets) 9.6 and 11.4, and the converter's ECO (330 nets)
8.6 and 8.5. In R23 the top's sign-off round for 6 nets took 14.5 and 14.8
minutes. The closing notes of the sign-off command
suggest holding every other net as special wiring so that the router
routes the changed nets alone. A trial of that on R23's converter
(``5_route``, a hold repair at 25 ps that changed 3,155 nets, 3 threads):
each held net's segments and vias came from OpenDB's wire path iterator,
its router patches from the DEF (the iterator does not give them), its
guides were kept aside (the router fails on guides of special nets,
DRT-0218) and its wire detached. The router still walked the whole block:
pin access 2.7 min, first pass 8.3 min to 793 violations, second pass
8.5 min to 136, and it stalled at 58 (M2 shorts against held wires) from
the fourth pass on, where the ordinary ECO of R23 had ended clean. Not
adopted; the scripts are not in the repository. What would shorten the
run instead is fewer ECO rounds that change anything: on the extracted
parasitics hold reads 13 to 32 ps worse than the global route's estimate
at every level (converter 20.0 to 2.1 ps, slice 20.0 to 6.7, top 18.8 to
-13.5), so the ECO stage always has hold to repair.

The top rebuilt with the fixes (by hand)
----------------------------------------

After the run's top sign-off had failed, the top was built again from its
clock stage with ``780eaaa``, by hand, in a copy of R24's build folder
(12 threads at ``nice 5``, with R24's top sign-off beside it until 05:48):
clock 2.3 min, route 45.1, ECO 39.6, finish 0.6, sign-off ECO round 27.9,
VT and GDS 1.4, from 04:27 to 06:24. The flow's lines::

    4_cts: setup WNS -39.7 ps, TNS -39.7 ps; hold WNS 19.5 ps
    5_route_global: setup WNS -3.2 ps, TNS -3.2 ps; hold WNS 19.4 ps
    5_eco_before: setup WNS -24.3 ps, TNS -308.7 ps; hold WNS -0.9 ps
    7_fix_before: setup WNS -45.5 ps, TNS -1325.7 ps; hold WNS 15.3 ps
    7_fix: 0 port registers moved one buffer higher
    8_vt: setup WNS 22.8 ps, TNS 0.0 ps; hold WNS 15.3 ps

So the ECO stage's repair, +22.6 ps on estimated wires, left
``u_regs.core_rdata`` at -45.5 ps once rerouted and extracted, and only
the sign-off ECO round closed it: the ECO stage does not time its own
rerouted database, and the sign-off round is the first to see it.

``signoff run signoff/am_top.toml -j 14`` on that ``8_vt`` with every check
but DRC (``--only``, the partitions' R24 runs beside it for ``levels``),
from 06:49 to 07:26::

    SIGNOFF PARTIAL am_top (not signed off): 28 passed; not applicable: frozen, antenna; not run: drc, rebuilt, faults, record
    figures: setup func SS +8.7, TT +166.3, FF +244.5 ps; shift SS +4,741.6 ps;
      hold SS +41.0, TT +28.1, FF +15.3 ps (both modes); clock slew at TT 39.1 ps;
      port skew at SS 29.9 ps; IR drop 0.53%; die 208,362 um2; utilization 87.0%

Slack, clocks and electrical now pass. DRC was not run (about 80 minutes
at the top), and neither flat timing nor a ``make signoff`` from empty has
run with these fixes: this is not a sign-off.

Not done or not checked
-----------------------

- The top is not signed off in R24 (slack, electrical and clocks fail, for
  the two causes above). With the fixes (``780eaaa``) the top's rebuild by
  hand passes 28 checks of its sign-off; its DRC, flat timing and a run
  from empty are still to come.
- Our flat timing of the hierarchy on the run's parasitics fails as well,
  on a top that already fails: func at SS setup WNS -7.1 ps (one endpoint,
  TNS -7.1 ps), func at FF hold WNS -8.3 ps (TNS -52.3 ps), and one pin
  above 320 ps of slew in each corner; shift mode had not been read when
  this was written. Its paths are not traced here.
- The run's hand-off step had not ended when this was written.
- ``make signoff`` from an empty build folder has not passed at the top.
- The narrowed outline was not built in this run.
