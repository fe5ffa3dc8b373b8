R26: make signoff of both outlines from empty, base outline signed off in full
==============================================================================

The fifth ``make signoff`` from an empty build folder on a clean checkout,
at commit ``265353a``, and the first with both outlines. Changes since R25
(``a34b5e1``) that reach the results: flat timing counts the port budgets
from the top's own registers, as the top's sign-off does (``f59820a``), and
the partitions' ECO stage extracts its own rerouted database and repairs
again while setup or hold is short of 3 ps on it, for at most three rounds
(``265353a``). The top keeps one round there, since its sign-off ECO follows.

The run
-------

A fresh clone of ``265353a`` with no ``build/`` folder (15 cores, 47 GB)::

    make -j8 signoff HANDOFF_RUN=R26

It started at 18:06:32 UTC. The base outline's last step (flat timing)
ended at 20:30, 8,620 s (2.39 hours) after the start, with the narrowed
slice built and signed off beside it. Thread counts are the pinned ones:
converter 4, slice 8, top 12; the partitions' sign-off runs 3 jobs each,
the narrowed slice's 6 and each top's 14. The locked limits lay beside the
clone, so every level's run compares the lock. The make log names the
commit ``265353a-dirty``, since the first ``--record`` run writes
``runs/signoff.csv`` into the checkout.

Verdicts (each level's ``signoff run --record``, the tool's own lines)::

    SIGNOFF PASS am_converter: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS am_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS am_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF FAIL am_slice-narrow (not signed off): 28 passed; failed: slack; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL am_top-narrow (not signed off): 6 passed; failed: gatesim, equiv, rtl, structure, crossings, frozen, placement, macros, grid, routing, antenna, power, ir, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions, levels, goals, faults; not applicable: rebuilt, record

and ``build/signoff/times.txt`` (step, exit status, seconds)::

    views 0 0                    synth-am_slice 0 17
    build-am_converter 0 1429    build-am_slice 0 2473
    abstracts 0 107              floorplan-base-top 0 63
    build-am_top 0 2797          run-am_converter 0 752
    run-am_slice 0 1846          run-am_top 0 2779
    scan-shift 0 110             xprop 0 0
    flat-timing 0 384            slvt-am_converter 0 1
    slvt-am_slice 0 1            slvt-am_top 0 1
    floorplan-am_converter 0 5   floorplan-am_slice 0 25
    floorplan-am_top 0 18        handoff 0 81
    build-am_slice-narrow 0 3274 abstracts-narrow 0 131
    build-am_top-narrow 2 374    run-am_slice-narrow 1 1015
    run-am_top-narrow 1 251      narrow-pins 1 0
    scan-shift-narrow 1 55       flat-timing-narrow 1 0
    slvt-am_slice-narrow 0 2     slvt-am_top-narrow 1 0
    floorplan-am_slice-narrow 0 24  floorplan-am_top-narrow 1 0
    handoff-narrow 2 0
    make signoff: 9 of 33 steps failed: build-am_top-narrow run-am_slice-narrow
      run-am_top-narrow narrow-pins scan-shift-narrow flat-timing-narrow
      slvt-am_top-narrow floorplan-am_top-narrow handoff-narrow

Every one of the base outline's 20 steps passed: SIGNOFF PASS at the three
levels, scan shift (7 chains, 1,139 flops at the top), four-state, flat
timing in both modes at SS and FF, SLVT share, floorplan and utilization,
and the hand-off folder (34 files, ``MANIFEST.txt`` naming ``R26``). The
base outline's ``make signoff`` is therefore closed by this run. Both
narrowed misses are described below. Eight of the nine failed steps are
the narrowed top's and follow from its build (the top's run found no
database, so its checks ended in ERROR).

Base outline figures
--------------------

.. list-table:: Sign-off's figures (``report.json`` of each level's run; ps unless named)
   :header-rows: 1

   * - Figure
     - ``am_converter``
     - ``am_slice``
     - ``am_top``
   * - func setup WNS at SS, TT, FF
     - +7.2, +104.2, +155.7
     - +12.2, +120.4, +173.3
     - +8.7, +166.3, +244.5
   * - func hold WNS at SS, TT, FF
     - +45.3, +27.8, +12.4
     - +30.1, +22.1, +13.5
     - +41.0, +28.1, +15.3
   * - shift setup WNS at SS, TT, FF
     - +4,630.2, +4,727.2, +4,778.7
     - +156.8, +368.3, +487.1
     - +4,741.6, +5,033.1, +5,195.3
   * - shift hold WNS
     - as func
     - as func
     - as func
   * - TNS, setup and hold, both modes
     - 0
     - 0
     - 0
   * - Clock slew at TT; port skew at SS
     - 35.8; 15.4
     - 42.2; 35.0
     - 39.1; 29.9
   * - Mean clock arrival at SS, TT, FF
     - ``core_clk`` 220.2, 165.1, 134.9
     - ``core_clk`` 310.3, 231.4, 188.2
     - ``core_clk`` 526.5, 403.3, 332.9; ``axi_clk`` 530.4, 393.0, 311.4
   * - Power on the workload at TT (estimate)
     - 11.4 mW
     - 66.5 mW
     - 280.7 mW
   * - Static IR drop (estimate)
     - 0.30% (2.1 mV)
     - 0.47% (3.3 mV)
     - 0.53% (3.7 mV)
   * - DRC markers beyond the stock blocks' (stock)
     - 0 (8,897)
     - 0 (20,446)
     - 0 (168,175)
   * - Die area against its goal (um2)
     - 8,042.2 of 8,060
     - 42,664 of 42,680
     - 208,362 of 208,500
   * - Utilization (sign-off's figure)
     - 56.1%
     - 52.0%
     - 87.0% with the partitions
   * - Mutants killed, all and control logic
     - 90.0%, 100%
     - 93.3%, 95.0%
     - 86.7%, 85.0%

These are R25's figures to the tenth of a ps. The converter's and the base
slice's ECO stages stopped after one round (the converter held setup +14.6
and hold +12.4 ps on its own extraction, the slice +12.2 and +13.5 ps), so
the new rounds changed nothing at these levels, and the top's scripts did
not change. Flat timing, which failed R25 on its reference register, now
passes with the top's figures::

    flat_timing: core_clk budgets count from u_road_merge.relay[3].u_relay.main_data[17]$_DFFE_PP_/CLK
    flat_timing: func slow setup WNS 8.7 TNS 0.0 hold WNS 38.9 TNS 0.0 ps
    flat_timing: func fast setup WNS 244.5 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    flat_timing: shift slow setup WNS 4741.6 TNS 0.0 hold WNS 38.9 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5195.3 TNS 0.0 hold WNS 9.5 TNS 0.0 ps
    FLAT TIMING PASS

The thinnest margins are hold at FF: +12.4 ps in the converter, +13.5 ps
in the slice and +9.5 ps in the flat hierarchy, against +1.4 ps
(converter, R16) and +2.0 ps (flat, R20) before the partitions' ECO kept a
hold margin.

.. list-table:: Before and after (ps)
   :header-rows: 1

   * - Figure
     - R16 / R20
     - R25
     - R26
   * - Converter hold at FF
     - +1.4 (R16)
     - +12.4
     - +12.4
   * - Slice hold at FF
     - +5.7 (R16)
     - +13.5
     - +13.5
   * - Top func setup at SS
     - +8.0 (R20)
     - +8.7
     - +8.7
   * - Top hold at FF
     - +8.4 (R20)
     - +15.3
     - +15.3
   * - Flat timing, setup at SS and hold at FF
     - +3.5 and +2.0 (R20)
     - -7.4 (check fault) and +9.5
     - +8.7 and +9.5
   * - Top IR drop
     - 1.005% (R20, limit 1.0%)
     - 0.53%
     - 0.53%
   * - Base outline, start to last step
     - about 7.5 hours by hand
     - 2.12 hours
     - 2.39 hours, with the narrowed slice beside it

Narrowed slice: 0.2 ps of setup
-------------------------------

The narrowed slice reached GDS at 56.1% with 0 router violations, and its
sign-off passed 28 checks, frozen pins, DRC and IR drop among them. Slack
failed by 0.2 ps of setup at SS on ``road_ready`` into
``u_drain.road_data_q[4]``, as beside R25. Its ECO stage ran two rounds
(``5_eco_round1``: setup +11.1 ps, hold +1.8 ps; ``5_eco_round2``: +11.0
and +18.6 ps), so the flow read 14 ps more slack on that path than
sign-off did.

The cause is the order in which the flow reads its files. Sign-off's SDC
helper counts the port budgets from the register nearest the mean clock
arrival at the time the SDC is read. Sign-off reads the parasitics first.
The flow's routed stages read the SDC first, with unwired clock nets, and
then the SPEF, so their budgets counted from another register. Timing the
final database both ways in one OpenROAD session showed it::

    SDC first:  reference g_lane[2].u_lane.write_column_q[30]   road_data_q[4] slack +14.21 ps
    SPEF first: reference g_lane[2].u_lane.u_fifo.entry_q[6][15] road_data_q[4] slack  +0.53 ps

The routed stages now read the SPEF before the SDC (``8e0c66c``).

Narrowed top: GRT-0229 at global route
--------------------------------------

The narrowed top stopped in its routing stage, 374 s into the build::

    [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (666, 488) usage=65535 limit=3400

The gcell lies at x 379.6 um, y 278.2 um, in the north band. Setup repair
at global route started from -53.8 ps on 118 endpoints and removed
buffers in most of its moves, and WNS swung between -14.6 and -130.8 ps
before the router's incremental update failed on an edge usage of 65,535,
a count that went below zero. The same start, repaired with
``-skip_buffer_removal`` (as the top's ECO stages already do), ended at
+2.0 ps of setup and +19.6 ps of hold, and the incremental route finished.
The top's repair at global route now keeps every buffer (``8e0c66c``).

What followed
-------------

R27 rebuilt the narrowed outline from these results at ``8e0c66c``
(``runs/r27-narrowed-outline.rst``). R26's base outline databases, sign-off
runs and hand-off folder stay the base outline's results of record.
``runs/signoff.csv`` is the file that R26's ``--record`` runs wrote in the
clone: the base rows are unchanged from R25, and the narrowed rows come
from the failed runs above.
