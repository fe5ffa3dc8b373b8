Runs
====

One row per run that decided something. Slack is at SS with the
specification's uncertainty and 5% derates (10% on the SRAMs). At placement
the parasitics are estimated from the placement and the clocks are ideal.
Overflow and DRC are given once a run reaches global and detailed routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
   * - R01
     - ``6d74193``
     - all
     - synthesis
     -
     -
     -
     -
     -
     - slice 2,947 um2 cells, converter 1,702, top 676
   * - R02
     - ``b255c55``
     - ``am_slice``
     - placement
     - -8.3
     - -8.3
     - -14.7
     -
     -
     - 51.5% of 41,552 um2
   * - R02
     - ``b255c55``
     - ``am_converter``
     - placement
     - +1.8
     - 0.0
     - -10.1
     -
     -
     - 50.0% of 8,151 um2
   * - R03a
     - ``3d31df9``
     - ``am_top``
     - placement
     - -172.8
     - -1,004.8
     - +12.5
     -
     -
     - 204,220 um2 core
   * - R03b
     - ``b255c55``
     - ``am_top``
     - placement
     - -2.7
     - -5.1
     - -6.1
     -
     -
     - 87.1% with the partitions
   * - R04
     - ``e0082d1``
     - ``am_top``
     - mutants
     -
     -
     -
     -
     -
     - 23 of 30, 17 of 20 caught
   * - R05
     - ``fd37e74``
     - ``am_converter``
     - sign-off (routed, GDS)
     - +8.8
     - 0.0
     - -6.6
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.9% of 8,151 um2
   * - R06
     - ``e68f1fe``
     - ``am_converter``
     - sign-off (routed, GDS)
     - +2.4
     - 0.0
     - +42.0 (SS), +12.3 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 53.0% of 8,151 um2
   * - R07
     - ``7cbfd0a``
     - ``am_slice``
     - detailed route (trial)
     - +2.5 (global route)
     - 0.0
     - +19.6
     - 0
     - 0 router
     - 52.8% after the tree
   * - R08
     - ``e68f1fe``
     - ``am_slice``
     - placement
     - -3.8
     - -3.8
     - -14.2
     - 0
     -
     - 51.6%
   * - R08
     - ``e68f1fe``
     - ``am_top``
     - placement
     - -6.7
     - -12.1
     - +13.9
     - 0
     -
     - 87.0% with the partitions
   * - R09
     - ``278294e``
     - ``am_converter``
     - flat timing on the final layout
     - +2.5
     - 0.0
     - +42.0 (SS), +12.3 (FF)
     -
     -
     -
   * - R10
     - ``071db43``
     - ``am_slice``
     - sign-off (24 passed, 5 failed)
     - -2.0
     - -2.0
     - -2.7 (SS)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.9% of 41,552 um2
   * - R11
     - ``c5ff149``
     - ``am_converter``
     - sign-off (open net after the ECO)
     - +14.9 (own extraction)
     - 0.0
     - -31.7 (FF)
     - 0
     - 0 router, LVS open 1
     - 56.0% of 7,725 um2
   * - R12
     - ``ee63d42``
     - ``am_converter``
     - sign-off, PASS
     - +15.0
     - 0.0
     - +15.3 (SS), +1.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.0% of 7,725 um2
   * - R13
     - ``c5ff149``
     - ``am_slice``
     - sign-off (clock slew), then a failed leaf split
     - +0.2 (own extraction); -103.2 after the split
     - 0.0; -22,780 after the split
     - +4.9 (own extraction); -128.0 after the split
     - 0
     - 0 router
     - 52.9% of 41,552 um2
   * - R14
     - ``135bd94``
     - ``am_top``
     - global route; detailed route running
     - -377.9 (global route)
     - -58,908.9
     - -229.8
     - 0
     -
     - 86.9% with the partitions
   * - R15
     - ``30092bf``
     - ``am_slice``
     - sign-off (27 passed, clock slew failed)
     - +5.1
     - 0.0
     - +29.4 (SS), +7.7 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.9% of 41,552 um2
   * - R15
     - ``30092bf``
     - ``am_top``
     - detailed route, fill, GDS
     - -172.7 (own extraction)
     - -8,134.1
     - -91.0
     - 0
     - 0 router
     - 86.9% with the partitions
   * - R16
     - ``94325f9``
     - ``am_converter``
     - sign-off, SIGNOFF PASS
     - +7.3
     - 0.0
     - +15.3 (SS), +1.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.0% of 7,725 um2
   * - R16
     - ``94325f9``
     - ``am_slice``
     - sign-off, SIGNOFF PASS
     - +9.0
     - 0.0
     - +26.3 (SS), +5.7 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.9% of 41,552 um2
   * - R17
     - ``94325f9``
     - ``am_top``
     - full build and sign-off (24 passed, 4 failed)
     - +8.0 (func SS); -304.3 (shift SS)
     - 0.0 (func)
     - +33.7 (SS), +8.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.9% with the partitions
   * - R18
     - ``32f04f3``
     - ``am_top``
     - full build and sign-off (26 passed, 3 failed)
     - -11.8 (func SS); +5,186.8 (shift SS)
     - -71.4 (func SS)
     - +38.9 (SS), +4.9 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.9% with the partitions
   * - R19
     - ``3a3e633``
     - ``am_top``
     - sign-off ECO, two rounds; sign-off timing checks only (all pass)
     - +7.3 (func SS)
     - 0.0
     - +39.5 (SS), +10.5 (FF)
     - 0
     - 0 router; DRC not run
     - 86.9% with the partitions
   * - R20
     - ``38615cb``
     - ``am_top``
     - sign-off ECO with slew repair at the partition pins, then design-rule
       repair (``8_drv``); full sign-off: SIGNOFF PASS (29 passed)
     - +6.0 (func SS); +4,675.8 (shift SS)
     - 0.0
     - +38.2 (SS), +11.5 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.9% with the partitions
   * - R21
     - ``162bff6``
     - ``am_converter``
     - rebuilt with 10 ps of ECO hold margin; full sign-off: SIGNOFF PASS
       (28 passed)
     - +7.3 (func SS); +4,630.3 (shift SS)
     - 0.0
     - +40.0 (SS), +2.0 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.0% of 7,725 um2
   * - R21
     - ``162bff6``
     - ``am_slice``
     - rebuilt at the 52% outline (160.5 um core); full sign-off: SIGNOFF
       PASS (29 passed)
     - +6.4 (func SS); +141.8 (shift SS)
     - 0.0
     - +22.1 (SS), +3.7 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R21
     - ``06ca78f``
     - ``am_top``
     - 726 um outline, one sign-off ECO round and a VT stage (``8_vt``);
       full sign-off: SIGNOFF PASS (29 passed)
     - +6.0 (func SS); +4,746.3 (shift SS)
     - 0.0
     - +39.8 (SS), +15.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R21
     - ``162bff6``
     - ``am_slice``, narrowed
     - trial to global route at 149.0 um, stopped in detailed routing
     - +0.2 (global route)
     - 0.0
     - +15.7
     - 0
     -
     - 56.0% of 39,180 um2 after the tree
   * - R22
     - ``ac0c1c4``
     - ``am_converter``
     - ``make signoff`` from an empty build folder; full sign-off: SIGNOFF
       PASS (27 passed, lock not applicable in the clone)
     - +7.3 (func SS); +4,630.3 (shift SS)
     - 0.0
     - +40.0 (SS), +2.0 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.0% of 7,725 um2
   * - R22
     - ``ac0c1c4``
     - ``am_slice``
     - ``make signoff`` from an empty build folder; full sign-off: SIGNOFF
       PASS (28 passed, lock not applicable in the clone)
     - +6.4 (func SS); +141.8 (shift SS)
     - 0.0
     - +22.1 (SS), +3.7 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R22
     - ``ac0c1c4``
     - ``am_top``
     - ``make signoff`` from an empty build folder, trunk balanced on the
       routed wires; full sign-off: SIGNOFF PASS (29 passed); own flat timing
       -38.7 ps at func SS
     - +13.3 (func SS); +4,712.4 (shift SS)
     - 0.0
     - +45.7 (SS), +14.0 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.9% with the partitions
   * - R22
     - ``ac0c1c4``
     - ``am_slice``, narrowed
     - built to GDS by hand beside the base run at 149.0 um; sign-off:
       by hand, clocks failed (clock slew 147.8 ps at TT on 14 pins), DRC not finished at the time of writing
     - +10.9 (func SS); +165.7 (shift SS)
     - 0.0
     - +30.4 (SS), +11.6 (FF)
     - 0
     - 0 router, DRC not finished
     - 56.1% of 39,180 um2
   * - R23
     - ``c2ca1f3``
     - ``am_converter``
     - ``make signoff`` from an empty build folder, same database as R22;
       full sign-off: SIGNOFF PASS (28 passed)
     - +7.3 (func SS); +4,630.3 (shift SS)
     - 0.0
     - +40.0 (SS), +2.0 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.0% of 7,725 um2
   * - R23
     - ``c2ca1f3``
     - ``am_slice``
     - ``make signoff`` from an empty build folder, same database as R22;
       full sign-off: SIGNOFF PASS (29 passed)
     - +6.4 (func SS); +141.8 (shift SS)
     - 0.0
     - +22.1 (SS), +3.7 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R23
     - ``c2ca1f3``
     - ``am_top``
     - ``make signoff`` from an empty build folder with the tabled partition
       views; timing-only sign-off of ``8_vt``: clocks failed (clock slew
       60.5 ps at TT on 5 pins); own flat timing passes (+9.4 ps at func
       SS); full sign-off not ended at the time of writing
     - +20.2 (func SS); +4,755.0 (shift SS)
     - 0.0
     - +40.4 (SS), +15.6 (FF)
     - 0
     - 0 router
     - 86.9% with the partitions
   * - R23
     - ``2e6dd8b``
     - ``am_slice``, narrowed
     - rebuilt by hand from the clock stage with the leaf split that sees
       past dummy loads, to GDS; sign-off by hand: slack fails (hold at FF
       -6.6 ps on one scan hop), clocks and DRC not ended at the time of
       writing
     - -19.9 before the ECO stage (flow's extraction)
     -
     - -0.9 before the ECO stage
     - 0
     - 0 router
     - 56.1% of 39,180 um2
   * - R24
     - ``f1bbf7b``
     - ``am_converter``
     - ``make signoff`` from an empty build folder, ECO hold margin 20 ps;
       full sign-off: SIGNOFF PASS (28 passed)
     - +7.2 (func SS); +4,630.2 (shift SS)
     - 0.0
     - +45.3 (SS), +12.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1% of 7,725 um2
   * - R24
     - ``f1bbf7b``
     - ``am_slice``
     - ``make signoff`` from an empty build folder, leaf split past dummy
       loads, ECO hold margin 20 ps; full sign-off: SIGNOFF PASS (29 passed)
     - +12.2 (func SS); +156.8 (shift SS)
     - 0.0
     - +30.1 (SS), +13.5 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R24
     - ``f1bbf7b``
     - ``am_top``
     - ``make signoff`` from an empty build folder; full sign-off: SIGNOFF
       FAIL (26 passed; slack, clocks and electrical fail: clock slew 331.8
       ps at TT on 4 pins from an unsplit 245 um leaf, hold -2.4 ps at FF
       after the sign-off ECO round's port register move)
     - +16.3 (func SS); +4,709.3 (shift SS)
     - 0.0
     - +44.9 (SS), -2.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R25
     - ``a34b5e1``
     - ``am_converter``
     - ``make signoff`` from an empty build folder; full sign-off: SIGNOFF
       PASS (28 passed)
     - +7.2 (func SS); +4,630.2 (shift SS)
     - 0.0
     - +45.3 (SS), +12.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1% of 7,725 um2
   * - R25
     - ``a34b5e1``
     - ``am_slice``
     - ``make signoff`` from an empty build folder; full sign-off: SIGNOFF
       PASS (29 passed)
     - +12.2 (func SS); +156.8 (shift SS)
     - 0.0
     - +30.1 (SS), +13.5 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R25
     - ``a34b5e1``
     - ``am_top``
     - ``make signoff`` from an empty build folder, leaf split to two sinks;
       full sign-off: SIGNOFF PASS (29 passed); own flat timing FAIL (-7.4
       ps at SS on ``road_data[30]``, a reference-register fault of the
       check, fixed in ``f59820a``, +8.7 ps with it)
     - +8.7 (func SS); +4,741.6 (shift SS)
     - 0.0
     - +41.0 (SS), +15.3 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R26
     - ``265353a``
     - ``am_converter``
     - ``make signoff`` of both outlines from an empty build folder; full
       sign-off: SIGNOFF PASS (28 passed)
     - +7.2 (func SS); +4,630.2 (shift SS)
     - 0.0
     - +45.3 (SS), +12.4 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1% of 7,725 um2
   * - R26
     - ``265353a``
     - ``am_slice``
     - as above; full sign-off: SIGNOFF PASS (29 passed)
     - +12.2 (func SS); +156.8 (shift SS)
     - 0.0
     - +30.1 (SS), +13.5 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 52.0% of 42,205 um2
   * - R26
     - ``265353a``
     - ``am_top``
     - as above; full sign-off: SIGNOFF PASS (29 passed); every own script
       passes, flat timing +8.7 ps at SS and hold +9.5 ps at FF
     - +8.7 (func SS); +4,741.6 (shift SS)
     - 0.0
     - +41.0 (SS), +15.3 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R26
     - ``265353a``
     - ``am_slice`` narrowed
     - as above, two ECO rounds; full sign-off: SIGNOFF FAIL (28 passed,
       slack failed: setup at SS on ``road_ready``, budgets counted from
       another register in the flow, fixed in ``8e0c66c``)
     - -0.2 (func SS); +189.9 (shift SS)
     - -0.2
     - +34.1 (SS), +18.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1% of 39,180 um2
   * - R26
     - ``265353a``
     - ``am_top`` narrowed
     - global route: stopped in setup repair by GRT-0229 (buffer removal,
       fixed in ``8e0c66c``)
     - -53.8 (func SS, before repair)
     -
     -
     - 0
     -
     - 86.6% with the partitions
   * - R27
     - ``8e0c66c``
     - ``am_slice`` narrowed
     - rebuilt by hand from R26's route stage; full sign-off: SIGNOFF PASS
       (29 passed)
     - +4.1 (func SS); +189.9 (shift SS)
     - 0.0
     - +34.1 (SS), +18.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1% of 39,180 um2
   * - R27
     - ``8e0c66c``
     - ``am_top`` narrowed
     - rebuilt by hand from its floorplan on R26's base files; full
       sign-off: SIGNOFF PASS (31 passed); every own script passes, flat
       timing +11.0 ps at SS and hold +12.4 ps at FF
     - +20.3 (func SS); +4,741.6 (shift SS)
     - 0.0
     - +44.6 (SS), +15.1 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.6% with the partitions
   * - R28
     - ``ba413e8``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - ``make signoff`` from empty: SIGNOFF PASS (28, 29 and 29 passed),
       own scripts pass
     - +7.2, +12.3, +4.1 (func SS)
     - 0.0
     - +12.4, +13.5, +18.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1%, 52.0%, 56.1%
   * - R28
     - ``ba413e8``, then ``3b953aa``
     - ``am_top``
     - ``make signoff`` stopped in the ECO route (DRT-1231); finished by
       hand from a full route of the ECO database; SIGNOFF PASS (29
       passed); flat timing fails slew (329.9 ps against 320 at SS)
     - +21.4 (func SS); +4,768.2 (shift SS)
     - 0.0
     - +44.4 (SS), +13.2 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.9% with the partitions
   * - R28
     - ``ba413e8``
     - ``am_top`` narrowed
     - built by ``make signoff``; sign-off run by hand once the base top
       existed: SIGNOFF PASS (31 passed); every own script passes, flat
       timing +11.0 ps at SS and hold +12.4 ps at FF
     - +22.4 (func SS); +4,728.2 (shift SS)
     - 0.0
     - +47.7 (SS), +15.1 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.6% with the partitions
   * - R29
     - ``7e04498``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - ``make signoff`` from empty with stronger port buffers on constant
       outputs; stopped at global route
     - +0.3, -6.5, -15.6 (global route)
     - 0.0, -9.3, -38.8
     - +20.0, +18.9, +20.0
     -
     -
     -
   * - R30
     - ``9511d82``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - ``make signoff`` from empty: SIGNOFF PASS (28, 29 and 29 passed),
       own scripts pass, figures as R28
     - +7.2, +12.3, +4.1 (func SS)
     - 0.0
     - +12.4, +13.5, +18.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1%, 52.0%, 56.1%
   * - R30
     - ``9511d82``
     - ``am_top``
     - ``make signoff`` from empty: SIGNOFF FAIL, ``electrical`` (slice 1's
       constant ``road_data[10]`` at 25.3 fF against the view's 23.04);
       flat timing passes with no slew miss
     - +19.3 (func SS); +4,724.2 (shift SS)
     - 0.0
     - +44.1 (SS), +7.9 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R30
     - ``9511d82``
     - ``am_top`` narrowed
     - ``make signoff`` from empty: SIGNOFF PASS (31 passed); every own
       script passes, flat timing +11.0 ps at SS and hold +12.4 ps at FF
     - +20.2 (func SS); +4,708.1 (shift SS)
     - 0.0
     - +47.0 (SS), +14.9 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 86.6% with the partitions
   * - R31
     - ``98b1a54``
     - all
     - ``make signoff`` from empty, ended at about 09:12 UTC by a machine
       shutdown: partitions built as R30, converter SIGNOFF PASS; base top
       in its ECO stage's full route (1,096 markers after DRT-1231 twice),
       narrowed top in ``7_fix``
     - -11.5 (base top ``5_eco_before``); +12.7 (narrowed top
       ``7_fix_before``)
     -
     - +15.5 (narrowed top ``7_fix_before``)
     -
     - 1,096 markers (base top, ECO route before the full route)
     -
   * - R32
     - ``3a41bb5``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - ``make signoff`` from empty on a slower machine: SIGNOFF PASS (27,
       28 and 28 passed; ``lock`` not applicable in the clone), figures
       as R30
     - +7.2, +12.3, +4.1 (func SS)
     - 0.0
     - +12.4, +13.5, +18.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.1%, 52.0%, 56.1%
   * - R32
     - ``3a41bb5``
     - ``am_top``
     - ``8_vt`` after the ECO stage's full route (DRT-1231 twice, 1,096
       markers, then 0); sign-off not ended when recorded
     - +21.7 (``8_vt``)
     - 0.0
     - +3.3 (``8_vt``, flow)
     - 0
     - 0 router
     - 87.0% with the partitions
   * - R33
     - ``e3caea0``
     - ``am_converter``, ``am_slice``
     - ``make signoff`` after the AXI and reset mend and the SRAM check
       derate, base outline, partitions' ECO moving port registers:
       SIGNOFF PASS (28 and 29 passed)
     - +11.1, +7.6 (func SS)
     - 0.0
     - +16.0, +16.8 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.2%, 52.1%
   * - R33
     - ``e3caea0``
     - ``am_top``
     - ``8_vt``, SIGNOFF PASS (29 passed); flat timing hold at FF -3.4 ps (own check, failed)
     - +22.4 (func SS)
     - 0.0
     - +2.8 (FF); flat -3.4
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0% with the partitions
   * - R33
     - ``74ff759``
     - ``am_slice`` narrowed
     - ECO stage: -29.2 ps before, -8.5 ps after two rounds, RSZ-0074 in
       the third; no database
     - -8.5 (``5_eco_round2``)
     -
     - +19.2 (``5_eco_round2``)
     -
     - 0 router after round 2
     -
   * - R34
     - ``00a8b0b``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - ``make signoff`` of both outlines, all 33 steps passed; narrowed
       slice's ECO swapped 17 cells to LVT after its first round:
       SIGNOFF PASS (28, 29 and 29 passed)
     - +11.1, +7.6, +13.1 (func SS)
     - 0.0
     - +16.0, +16.8, +15.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.2%, 52.1%, 56.2%
   * - R34
     - ``00a8b0b``
     - ``am_top``, ``am_top`` narrowed
     - ``8_vt``, sign-off ECO holding 25 ps: SIGNOFF PASS (29 and 31
       passed); flat timing PASS in both outlines
     - +14.4, +19.1 (func SS)
     - 0.0
     - +16.8, +20.4 (FF); flat +9.1, +15.6
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0%, 86.6% with the partitions
   * - R35
     - ``7123785``
     - ``am_converter``, ``am_slice``, ``am_slice`` narrowed
     - from an empty build folder; SIGNOFF PASS (27, 28 and 28 passed,
       lock not applicable in the clone)
     - +11.1, +7.6, +13.1 (func SS)
     - 0.0
     - +16.0, +16.8, +15.6 (FF)
     - 0
     - 0 router, 0 DRC beyond stock
     - 56.2%, 52.1%, 56.2%
   * - R35
     - ``7123785``
     - ``am_top``, ``am_top`` narrowed
     - ``8_vt``, core reset two edges later in the core logic: SIGNOFF PASS
       (28 and 30 passed); flat timing PASS in both outlines
     - +23.6, +26.4 (func SS)
     - 0.0
     - +18.2, +22.1 (FF); flat +16.0, +15.6
     - 0
     - 0 router, 0 DRC beyond stock
     - 87.0%, 86.6% with the partitions

Records: ``r01-first-synthesis.rst``, ``r02-partition-placement.rst``,
``r03-top-placement.rst``, ``r04-mutants.rst``,
``r05-converter-first-signoff.rst``, ``r06-converter-second-signoff.rst``,
``r07-slice-trial-route.rst``,
``r08-replace-after-fixes.rst``, ``r09-flat-timing-final.rst``,
``r10-slice-first-signoff.rst``, ``r11-converter-at-target.rst``,
``r12-converter-signed-off.rst``, ``r13-slice-second-route.rst``,
``r14-top-first-route.rst``, ``r15-slice-stronger-leaf.rst``,
``r16-partitions-signed-off.rst``, ``r17-top-own-trunk.rst``,
``r18-views-with-wires.rst``, ``r19-top-signoff-eco.rst``,
``r20-partition-pin-slew.rst``, ``r21-one-pass-rebuild.rst``,
``r22-make-signoff-from-empty.rst``, ``r23-tabled-views-from-empty.rst``,
``r24-make-signoff-from-empty.rst``,
``r25-make-signoff-from-empty.rst``,
``r26-make-signoff-both-outlines.rst``,
``r27-narrowed-outline.rst``,
``r28-make-signoff-eco-route.rst``,
``r29-constant-port-buffers.rst``,
``r30-make-signoff-view-limits.rst``,
``r31-constant-output-buffers.rst``,
``r32-make-signoff-slower-machine.rst``,
``r33-axi-reset-mend-and-sram-check-derate.rst``, ``r34-both-outlines-signed-off.rst``,
``r35-make-signoff-from-empty.rst``.
