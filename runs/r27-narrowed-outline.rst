R27: the narrowed outline rebuilt at 8e0c66c from R26's results
===============================================================

R26 left the narrowed outline with two faults of the flow (its record): the
routed stages read the SDC before the SPEF, so the narrowed slice's ECO
counted the port budgets from another register than sign-off did and left
``road_ready`` 0.2 ps short, and setup repair at the top's global route
removed buffers until the router's incremental update stopped with
GRT-0229. Commit ``8e0c66c`` fixes both. R27 rebuilds the narrowed slice and
top with it, by hand, in a clone of ``8e0c66c`` that holds copies of R26's
results, and signs them off.

The run
-------

What was copied from R26: the netlists, the SRAM views, the base converter
(database, GDS, abstract, views and sign-off run), the base slice and top
(for the frozen-pin comparison and the narrowed top's pins), and the
narrowed slice up to its routing stage. The converter is frozen, so make
was told not to remake any of its files (``make -o`` on its databases,
stamps and views). The narrowed slice's routing stage was kept the same
way, because the one change to ``flow/stage/route.tcl`` adds an option that
only the top sets. Everything else was rebuilt::

    make slice-finish VARIANT=narrow            (ECO and final stages)
    make slice-abstract partition-views VARIANT=narrow
    make top-vt VARIANT=narrow                  (floorplan to 8_vt, 12 threads)
    signoff run signoff/am_slice-narrow.toml -j 3 --record
    signoff run signoff/am_top-narrow.toml -j 14 --record

and then the own checks of ``flow/narrow.mk`` by their commands, and
``make handoff VARIANT=narrow HANDOFF_RUN=R27``. The first make started at
19:49 UTC, and the converter's routing stage, which make had started
because the route script changed, was stopped after 10 minutes and its
files were left as R26 wrote them. A first sign-off of the narrowed slice
without ``--record`` passed every check but ``record`` (no row for the
level in the clone's ``runs/signoff.csv``) and was run again with it.

The slice's abstract and views were written by the stopped make and
were not timed apart.

=============================== ======= ===========
Step                            Status  Seconds
=============================== ======= ===========
Slice ECO and final stages      0       2,246
Top, floorplan to ``8_vt``      0       2,503
Slice sign-off with --record    0       1,462
Top sign-off with --record      0       2,209
Pin check (``narrow_pins.py``)  0       2
Scan shift, slice and top       0       74
SLVT share, slice and top       0       1 and 2
Floorplan, slice and top        0       16 and 14
Flat timing                     0       326
Hand-off (``R27``)              0       62
=============================== ======= ===========

Narrowed slice
--------------

With the SPEF read first, the ECO stage's first round saw the
``road_ready`` path as sign-off does and repaired it. Its second round
repaired hold on the first round's own parasitics::

    5_eco_before: setup WNS -19.9 ps, TNS -32.0 ps; hold WNS 0.6 ps
    5_eco_round1: setup WNS 6.5 ps, TNS 0.0 ps; hold WNS 1.8 ps
    5_eco: round 2 repairs on round 1's parasitics
    5_eco_round2: setup WNS 6.4 ps, TNS 0.0 ps; hold WNS 18.6 ps
    SIGNOFF PASS am_slice-narrow: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen check passed on ports and pins against R26's base slice.

Narrowed top
------------

The floorplan took every west, north and south pin from the base top's
floorplan, and the clock trunk fed the south band down the channel between
slices 1 and 2 at x 356.6 um (the clock pins stay at 379.6 um, now above
slice 2). Setup repair at global route kept its buffers and converged::

    4_cts: setup WNS 2.4 ps, TNS 0.0 ps; hold WNS 1.2 ps
    5_route_global: setup WNS 5.4 ps, TNS 0.0 ps; hold WNS 19.8 ps
    5_route: 0 router violations
    8_vt: setup WNS 20.3 ps, TNS 0.0 ps; hold WNS 15.1 ps
    8_vt: core 193931 um2, cells and taps 1387 um2, macros 166548 um2, utilization 86.6%
    SIGNOFF PASS am_top-narrow: 31 passed; not applicable: antenna, rebuilt, record

Its sign-off read the narrowed slice's run and the converter's base run
(``levels``), compared ports and pins with R26's base top except the road
pins (``frozen``), and held the die to its goal (``goals``).

Figures
-------

.. list-table:: Sign-off's figures (``report.json``; ps unless named)
   :header-rows: 1

   * - Figure
     - ``am_slice`` narrowed
     - ``am_top`` narrowed
   * - func setup WNS at SS, TT, FF
     - +4.1, +112.6, +168.8
     - +20.3, +166.4, +244.3
   * - func hold WNS at SS, TT, FF
     - +34.1, +29.6, +18.6
     - +44.6, +29.5, +15.1
   * - shift setup WNS at SS, TT, FF
     - +189.9, +395.3, +506.4
     - +4,741.6, +5,044.4, +5,222.2
   * - shift hold WNS
     - as func
     - as func
   * - TNS, setup and hold, both modes
     - 0
     - 0
   * - Clock slew at TT; port skew at SS
     - 36.6; 30.9
     - 43.8; 23.8
   * - Mean clock arrival at SS, TT, FF
     - ``core_clk`` 304.8, 228.9, 187.2
     - ``core_clk`` 517.3, 402.3, 335.7; ``axi_clk`` 548.3, 404.6, 320.0
   * - Power on the workload at TT (estimate)
     - 66.5 mW
     - 280.7 mW
   * - Static IR drop (estimate)
     - 0.59% (4.1 mV)
     - 0.53% (3.7 mV)
   * - DRC markers beyond the stock blocks' (stock)
     - 0 (19,153)
     - 0 (159,580)
   * - Die area against its goal (um2)
     - 39,626 of 39,650
     - 195,160 of 195,300
   * - Utilization (sign-off's figure)
     - 56.1%
     - 86.6% with the partitions
   * - Mutants killed, all and control logic
     - 93.3%, 95.0%
     - 86.7%, 85.0%

The converter is the base one, with R26's figures.

Own checks
----------

Every own check of the narrowed outline passed::

    narrow_pins: PASS am_top: 34 east pins moved by -46.000 um, 530 other pins held west of 680.000 um
    narrow_pins: PASS am_slice: 0 east pins moved by -11.502 um, 253 other pins held west of 150.066 um
    SCAN SHIFT PASS: 20 chains, 3264 flops
    SCAN SHIFT PASS: 7 chains, 1139 flops
    slvt_share: PASS 0 of 33348 cells are SLVT (0.0%, limit 25%)
    slvt_share: PASS 0 of 9650 cells are SLVT (0.0%, limit 25%)
    floorplan_targets: utilization 56.1% (cells 4019 um2, macros 17977 um2, core 39180 um2)
    floorplan_targets: utilization 86.6% (cells 1387 um2, macros 166548 um2, core 193931 um2)
    flat_timing: func slow setup WNS 11.0 TNS 0.0 hold WNS 36.9 TNS 0.0 ps
    flat_timing: func fast setup WNS 244.3 TNS 0.0 hold WNS 12.4 TNS 0.0 ps
    flat_timing: shift slow setup WNS 4741.6 TNS 0.0 hold WNS 36.9 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5222.2 TNS 0.0 hold WNS 12.4 TNS 0.0 ps
    FLAT TIMING PASS

``make handoff VARIANT=narrow HANDOFF_RUN=R27`` wrote
``build/handoff/narrow`` with its manifest.

Flat timing reads 9.3 ps less setup at SS (+11.0 ps) than the top's
sign-off (+20.3 ps). Its worst path lies inside slice 3
(``u_slice3/u_cfg.read_lane_q[0]`` to ``u_cfg.response_data_q[25]``,
``build/signoff/flat-narrow/func_slow/paths.rpt``), which the top's
sign-off sees only through the slice's view and which the slice's own
sign-off covers. In R26's base outline the top's own worst path (+8.7 ps)
was below every slice path, so the two figures agreed there.

What is not closed
------------------

Every level of both outlines is now signed off, but not by one ``make
signoff`` from an empty build folder at one commit: the base outline's
results are R26's at ``265353a`` and the narrowed outline's R27's at
``8e0c66c``, built from R26's files with make told to keep the frozen
converter and the narrowed slice's routing stage. The flow changes of
``8e0c66c`` also reach the base levels' ECO and later stages, which R26 did
not run. Release 1.0 waits for a ``make signoff`` of both outlines from
empty at one commit; R26 suggests about 3.5 hours for it on this machine.
