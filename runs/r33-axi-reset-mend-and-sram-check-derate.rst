R33: the AXI and reset mend and the SRAM check derate laid out; base outline signed off, flat hold missed, narrowed slice's ECO failed
======================================================================================================================================

The RTL changes in the AXI slave, the register block and the reset
distribution, and the SRAM derate on setup and hold checks in the
partitions' SDCs, need a new layout of every level. R33 is ``make -j8
signoff HANDOFF_RUN=R33``, first in the checkout itself with ``build/``
empty (15 cores, 47 GB). It was stopped and started again on the way, each
time for a cause found in its own results, and the builds kept the stages
whose inputs had not changed. The last start ran the base outline alone
(``SIGNOFF_OUTLINES=base``) in a clone of ``e3caea0`` beside the checkout,
so that the locked limits were compared, from copies of the converter's and
slice's stage databases of the start before. Its figures are the run's.

Starts
------

================== =========== ==================================================
Start              Commit      Why it ended
================== =========== ==================================================
23:36 UTC          ``5ffb365`` RTL amended at ``734899a`` before the top's synthesis
                               read it; ``am_slice`` sign-off failed ``clocks``
                               (below); stopped at 00:46
00:46 UTC          ``ef083bf`` the new ECO step moved no register (below);
                               stopped at 00:54
00:54 UTC          ``99a9c52`` the base top placed at -380 ps on the AXI readies,
                               and the narrowed slice's ECO crashed (below);
                               stopped at 01:44
01:45 UTC          ``74ff759`` ``am_slice`` sign-off failed ``clocks`` again
                               (48.9 ps); the narrowed slice's ECO failed in its
                               third round (below); stopped at 03:16 during
                               the base top's sign-off
02:44 UTC          ``e3caea0`` the base outline of record, in a clone
================== =========== ==================================================

The first start's four-state step ran on ``5ffb365``'s RTL and was run again
by hand on ``734899a``'s (``xprop: PASS, 1252 core cycles checked after
reset``); the later starts ran it themselves.

The base outline of record
--------------------------

The last start ran in a clone beside the checkout, at
``e3caea0``, with the converter's and slice's stage databases of the start
before copied in. Their ECO stages ran again (the ECO script had changed),
and every later step ran in full. It took 7,612 s, and ``times.txt`` reads
``e3caea0-dirty`` because the sign-off runs' ``--record`` rewrites
``runs/signoff.csv`` in the clone; that file is committed from there::

    make signoff: 1 of 20 steps failed: flat-timing

=========================== ======= ======= ==========================================
Step                        Status  Seconds Result
=========================== ======= ======= ==========================================
build-am_converter          0       568     ECO and finish again, no register moved
build-am_slice              0       1,269   ECO and finish again, 4 registers moved
abstracts                   0       211
floorplan-base-top          0       107
build-am_top                0       2,990   ``8_vt``: setup +22.4, hold +2.8 ps (flow)
run-am_converter            0       1,229   SIGNOFF PASS (28)
run-am_slice                0       1,964   SIGNOFF PASS (29)
run-am_top                  0       2,595   SIGNOFF PASS (29)
scan-shift                  0       134     12, 20 and 7 chains shifted
xprop                       0       2       four-state PASS
slvt, floorplan             0       1 to 49 0% SLVT, floorplan targets PASS
flat-timing                 1       397     hold -3.4 ps at FF (below), setup +10.5 ps
handoff                     0       84
=========================== ======= ======= ==========================================

Each sign-off compared the locked limits (``lock``: 0 of 3 locked files
missing or changed). Sign-off's figures (ps, func mode; shift hold equals
func hold):

================== ======================= ====================== =======================
Figure             am_converter            am_slice               am_top
================== ======================= ====================== =======================
Setup SS / TT / FF +11.1 / +105.9 / +159.7 +7.6 / +114.4 / +159.8 +22.4 / +168.1 / +237.4
Hold SS / FF       +45.5 / +16.0           +44.4 / +16.8          +38.9 / +2.8
Shift setup SS     +4,634.1                +182.0                 +4,776.3
Clock slew TT      35.4                    40.7                   43.5
Port skew SS       16.4                    43.2                   39.1
IR drop            0.30%                   0.63%                  0.53%
Utilization        56.2%                   52.1%                  87.0%
Mutants (control)  27 (20)                 28 (19)                26 (16)
================== ======================= ====================== =======================

The SRAM check derate costs little at the partitions: against R30 the
converter's setup went from +7.2 to +11.1 ps and its hold at FF from +12.4
to +16.0 ps, and the slice's from +12.3 to +7.6 ps and +13.5 to +16.8 ps,
the hold repair having added buffers at the SRAM inputs. The top's hold at
FF, +2.8 ps, is its lowest since R26 (+15.3 ps); the path was not read.

The flat timing miss
--------------------

The flat timing check fails hold at FF in both modes on one path, while the
top's sign-off passed hold at FF with +2.8 ps::

    flat_timing: func fast setup WNS 237.4 TNS 0.0 hold WNS -3.4 TNS -3.4 ps
    flat_timing: func slow setup WNS 10.5 TNS 0.0 hold WNS 38.9 TNS 0.0 ps

The path runs from ``u_converter/g_layer[0].u_layer.ss_id[1]`` (clock at
316.9 ps) through the converter's output buffer and two hold buffers of
the top to ``u_admit.stage_id[1]``, whose clock comes from the south trunk's
leaf ``clkbuf_leaf_5_clknet_trunk_south`` at 407.3 ps, that leaf buffer
alone taking 80.6 ps at 21.3 fF. The top's sign-off times the converter
through its view and reads the same hold about 6 ps better. No ECO was made
in this run, and the row ``flat_timing_hold`` in ``signoff/pending`` keeps
the miss. R28's slew miss did not recur: no pin is above 320 ps.

The slice's port skew
---------------------

The first ``am_slice`` sign-off failed one item of its ``clocks`` check::

    port_skew/func/SS/core_clk  0.058164 ns (at most 0.04715),
      g_lane[2].u_lane.bank_data_q[83]$_SDFFE_PP0P_/CLK at 0.3639, mean 0.3058;
      4 of 270 port registers over

The late registers are scan chain ends in lane 2, whose last register
drives ``scan_out``, on leaves of lane 2's clock gate that arrive 52 to
61 ps after the mean. The SDC's new check derate moved the placement, and
the chains ended there this time; R30's slice had 35.0 ps. The partitions
had no port register step of their own. The first attempt, the top's
sign-off ECO procedure (one buffer higher), was refused for all six
candidates, since the net above those leaves spans 146.5 um, beyond the
60 um that keeps a trunk net from being rerouted. A look at the leaves
within 40 um of each register showed a leaf of the same clock gate at
335.3 ps, 8 to 30 um away. The ECO stage's first round then moved each
port register more than 30 ps from the mean to the leaf of its own gate or
port within 30 um that arrives nearest the mean. All six went to that one
leaf, which then arrived later, and the sign-off read 48.9 ps (3 of 270
over) and a clock slew of 55.4 ps. At ``e3caea0`` a register moves only when
it is more than 40 ps from the mean, to a leaf at least 5 ps nearer, and a
leaf takes at most three, worst first::

    Port register g_lane\[2\].u_lane.bank_data_q\[83\]$_SDFFE_PP0P_: 61.2 ps from the mean,
      moved from clknet_leaf_5_g_lane\[2\]... to clknet_leaf_12_g_lane\[2\]... (33.7 ps)
    Port register g_lane\[2\].u_lane.bank_data_q\[47\]$_SDFFE_PP0P_: 52.1 ps from the mean,
      moved from clknet_leaf_6_g_lane\[2\]... to clknet_leaf_10_g_lane\[2\]... (41.7 ps)
    5_eco: 4 port registers moved to another leaf of their tree

The slice's sign-off then passed ``clocks``::

    port_skew/func/SS/core_clk  0.043231 ns (at most 0.04715),
      g_lane[2].u_lane.bank_data_q[65]$_SDFFE_PP0P_/CLK at 0.349, mean 0.3058;
      0 of 270 port registers over

with a clock slew of 40.7 ps at TT. The converter moved no register.

The AXI readies and the core reset
----------------------------------

``734899a`` gated the AXI readies with the registered core reset, so that
no ready would be high while the core logic is in reset. The base top's
placement then stood at -380.8 ps, all of it on ``s_axi_awready``,
``s_axi_wready`` and ``s_axi_arready``: the core reset register launches on
the ``core_clk`` edge one cycle before the ``axi_clk`` edge that captures
the outputs, and the 940 ps outside leave nothing for the clock tree and the
gate. ``74ff759`` gates the readies with the AXI reset register alone. The
slave stops raising them once it sees the core reset, and an access taken
by readies raised just before it is answered with SLVERR without reaching
the core. The interface states this as the one exception to no port taking
a transfer while the logic behind it is in reset.

The narrowed slice's ECO crash
------------------------------

In the third start the narrowed slice's ECO stage went from -29.2 ps to
-8.5 ps in its first round, and its second round crashed in
``repair_timing`` (a segmentation fault in ``Resizer::stitchTrees`` under
``UnbufferMove``). The ECO stage's rounds from the second on now repair
with ``-skip_buffer_removal``. No base level reaches a second round, so
their databases are the same as before.

In the fourth start the second round ran, stayed at -8.5 ps (on
``g_lane[2].u_lane.write_first_q[4]``, a register that no move touched),
and the third round stopped in ``repair_design``::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place6016/Y'
      and net 'net6015' at grid (132525, 52725): found route to 1 pins, expected 15

So the narrowed outline has no layout with this RTL and these SDCs. Its
slice, top and their own checks were not run, and the narrowed figures in
the documents remain R27's, which predate the mend and the check derate.
The cause of the -8.5 ps and of RSZ-0074 has not been looked into.
