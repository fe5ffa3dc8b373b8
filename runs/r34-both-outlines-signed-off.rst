R34: both outlines laid out with the AXI and reset mend and the SRAM check derate, all 33 steps pass
====================================================================================================

R33 left two things open. The narrowed slice's ECO stage stalled at
-8.5 ps of setup and then stopped with ``RSZ-0074``, so the narrowed
outline had no layout of the current RTL, and the base outline's flat
timing missed hold at FF by 3.4 ps on one path from the converter into the
top's admission logic. R34 is ``make -j8 signoff HANDOFF_RUN=R34`` in the
checkout (15 cores, 47 GB). The build folder was empty when it started at
``06ec9ef`` (05:08 UTC). At 06:11 it was stopped, because the narrowed
slice's ECO stalled again in the same way, and started again at
``00a8b0b`` in the same folder. Every result of record comes from the
second start, and its figures are the run's::

    make signoff: all 33 steps passed
    # make signoff at 00a8b0b-dirty, THREADS=8
    # started 2026-12-24 06:11 UTC, 9648 s in all

``-dirty`` is ``runs/signoff.csv``, which each sign-off's ``--record``
rewrites, and the two floorplan pictures, drawn from this start's final
DEFs while its sign-off steps were running. The
second start kept the stages whose inputs had not changed (synthesis and
the partitions' stages up to detailed route, and the base top's
floorplan and placement). The converter's and base slice's ECO stages ran
again and gave final databases identical to the first start's, byte for
byte, and so the same abstracts.

The narrowed slice's ECO
------------------------

The repair sizes every net that it touches on estimated wires, which leave
out the detour that the extracted wire had. The narrowed slice's first
ECO round took ``g_lane[2].u_lane.write_first_q[4]`` from +11.1 ps to
-8.5 ps once it was routed (a new repeater on the long wire from
``u_fill.in_id_q[54]``). In the second round the repair resized two gates
on that path and counted it at +11.8 ps::

       0* | ... |   -8.506 | ... | g_lane\[2\].u_lane.write_first_q\[4\]$_DFF_P_/D
      10* | ... |   11.810 | ... | g_lane\[2\].u_lane.write_first_q\[4\]$_DFF_P_/D

In R33 that round's routing put it back at -8.5 ps, and the third round
stopped in ``repair_design`` with ``RSZ-0074``. Raising the narrowed
slice's ECO setup margin from 5 to 20 ps (``06ec9ef``) did not change the
first round's result (-8.5 ps again), which showed the error lies in the
estimate of the touched nets, not in the margin.

At ``00a8b0b`` a round that falls short of setup on its own extracted
parasitics, with hold held, first swaps the RVT cells of the paths within
5 ps of setup to their LVT twins in place. The twins have the same
footprint and pins, so every wire stays and the timing on those
parasitics is exact. The repair runs only if the swap does not reach the
margin, and a level with several rounds gets one check more after its last.
Registers and clock gates keep their cells. From the second round on,
``repair_design`` runs only where the round's parasitics show a slew,
capacitance or fanout violation. In R34 the narrowed slice needed one
round and one swap::

    5_eco_round1: setup WNS -8.5 ps, TNS -8.5 ps; hold WNS 15.6 ps
    5_eco: swap pass 0, 2 paths within 5 ps of setup, 17 cells swapped to LVT
    5_eco_round1_swap: setup WNS 13.1 ps, TNS 0.0 ps; hold WNS 15.6 ps

and sign-off read the same +13.1 ps. The base converter and slice pass
their first check, so they neither swap nor repair again.

The flat hold miss
------------------

R33's top sign-off ECO moved ``u_admit.stage_id[1]`` to a leaf 11.5 ps
later by the estimate and repaired hold with 15 ps on that leaf's net as it
was before the move. Once routed, the path held +2.8 ps through the
converter's view and -3.4 ps flat, where the converter's output arrives
6.2 ps earlier than its view says. The top's sign-off ECO now repairs hold
with 25 ps (``06ec9ef``). It made the same move in R34 and inserted 327
hold buffers where R33 inserted 2 (388 in the narrowed top). The ECO route
then stopped with ``DRT-1231`` and the top was routed again from its
guides (0 violations, 13 minutes). The same path now holds +19.9 ps at
sign-off and +13.7 ps flat. The 8_vt stage swapped 10 cells to LVT on two
paths, from +5.9 to +14.4 ps of setup.

==================================== ============ ============
Base top (ps)                        R33          R34
==================================== ============ ============
func setup SS                        +22.4        +14.4
func hold FF, sign-off               +2.8         +16.8
func hold FF, flat timing            -3.4         +9.1
``u_admit.stage_id[1]`` hold, flat   -3.4         +13.7
Utilization with the partitions      87.0%        87.0%
==================================== ============ ============

The worst flat hold path now runs from ``u_slice1/u_drain.road_data_q[2]``
to ``u_road_merge.relay[1].u_relay.spare_data[2]`` (+9.1 ps).

Results
-------

Each sign-off compared the locked limits. Sign-off's figures (ps, func mode,
shift hold equals func hold):

================== ========================= ======================= ======================= ======================= =======================
Figure             am_converter              am_slice                am_slice narrowed       am_top                  am_top narrowed
================== ========================= ======================= ======================= ======================= =======================
Verdict            SIGNOFF PASS (28)         SIGNOFF PASS (29)       SIGNOFF PASS (29)       SIGNOFF PASS (29)       SIGNOFF PASS (31)
Setup SS / TT / FF +11.1 / +105.9 / +159.7   +7.6 / +114.4 / +159.8  +13.1 / +111.6 / +156.9 +14.4 / +168.4 / +239.8 +19.1 / +159.2 / +230.5
Hold SS / FF       +45.5 / +16.0             +44.4 / +16.8           +37.2 / +15.6           +47.1 / +16.8           +49.9 / +20.4
Shift setup SS     +4,634.1                  +182.0                  +107.7                  +4,770.0                +4,765.7
Clock slew TT      35.4                      40.7                    41.7                    39.2                    40.8
Port skew SS       16.4                      43.2                    28.1                    35.8                    29.0
IR drop            0.30%                     0.63%                   0.58%                   0.53%                   0.53%
Die (um2)          8,042                     42,664                  39,626                  208,362                 195,160
Utilization        56.2%                     52.1%                   56.2%                   87.0%                   86.6%
Mutants (control)  27 (20)                   28 (19)                 28 (19)                 26 (16)                 26 (16)
================== ========================= ======================= ======================= ======================= =======================

TNS is 0 and DRC beyond the stock blocks' and router violations are 0 at
every level. Flat timing passes in both outlines (base: setup +10.5 ps at
SS, hold +9.1 ps at FF; narrowed: +13.1 and +15.6 ps), with no pin above
320 ps of slew. The scan shift check passed (base 12, 20 and 7 chains),
the narrowed pins match the base (34 east pins of the top moved by
-46 um, 530 held), and the hand-off folders of both outlines were written.

=========================== =============== =====================================
Step                        Seconds         Result
=========================== =============== =====================================
build-am_converter          715             ECO and finish again, identical
build-am_slice              1,308           ECO and finish again, identical
build-am_slice-narrow       1,315           one round and 17 swaps
build-am_top                4,330           full route after ``DRT-1231``
build-am_top-narrow         3,874
run-am_converter            1,081           SIGNOFF PASS
run-am_slice, narrowed      2,577 and 1,606 SIGNOFF PASS
run-am_top, narrowed        3,658 and 3,555 SIGNOFF PASS
flat-timing, narrowed       348 and 321     PASS
scan-shift, narrowed        153 and 87      PASS
handoff, narrowed           71 and 84       written
=========================== =============== =====================================

Both tops were built and signed off side by side at 12 threads each, so
the machine ran at a load of 20 to 29 on 15 cores for most of the run.

Unchecked
---------

The hand-off folders were written but not read back. The 327 extra hold
buffers of the base top were not looked at one by one. The top's cells and
taps grew from 1,404 to 1,428 um2, and its setup at SS fell from +22.4 to
+14.4 ps, which was not traced to those buffers or to the full route.
