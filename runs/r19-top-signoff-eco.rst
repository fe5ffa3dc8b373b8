R19: the top's sign-off ECO
===========================

The misses of R18's sign-off run are small and local, so they are fixed on
the routed and filled database by a scripted stage, ``make top-fix``
(``flow/stage/fix.tcl``, 8 threads), rather than by a new build. The stage
extracts the final database, removes the fill and works in two rounds, each
ending in a global and detailed route of the nets it touched:

1. Clock leaf buffers more than 40 um from their farthest register and more
   than 15 um from their registers' centroid move to that centroid. Port
   registers more than 30 ps from their clock's port-register mean at SS
   move to the nearest leaf, within 30 um, whose registers arrive closer to
   the mean. Setup is then repaired with a 20 ps margin and hold with 5 ps.
2. The first round's database is extracted again, and setup and hold are
   repaired on it, hold with a 15 ps margin.

The fill goes back in at the end, and the stage writes ``7_fix.odb``, its
DEF, netlist and GDS, which the top's sign-off configuration now names.

First round
-----------

The first round was run on its own first, from commit ``32f04f3`` plus the
stage script, while the R18 sign-off run was still in its DRC::

    Clock leaf clknet_3_7_0_axi_clk: buffer moved 45.8 um to its 17 registers
    7_fix: 7 clock leaf buffers moved
    Port registers of core_clk: 77, mean arrival 521.7 ps, spread 460.2 to 563.4 ps
    Port register u_admit.slice_id\[153\]$_DFF_P_: -61.4 ps from the mean, moved from clknet_leaf_22_clknet_trunk_south to clknet_leaf_19_clknet_trunk_south (7.7 ps)
    7_fix: 5 port registers moved to another leaf
    7_fix: 54 nets routed again
    7_fix: 0 router violations

Setup repair took the flow's own WNS from +5.1 to +24.6 ps with three Vt
swaps, and hold repair added 5 buffers. Sign-off's timing checks on that
database (``--only parasitics,slack,clocks,electrical,sdc``)::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        hold/func/FF: -0.008822 ns (at least 0), u_regs.core_rdata[14]$_SDFFE_PN0P_/QN to u_axi_slave.read_data[14]$_SDFFE_PN0P_/D; 10 of 3169 endpoints miss
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed

Clock slew, port skew and setup pass, and ten paths from ``core_clk`` into
``axi_clk`` registers of the AXI slave miss hold at FF, because the moved
axi_clk leaf buffers changed their wires after the first round's repair had
seen them. The flow's extraction of that database reads the same -8.8 ps,
which the second round repairs.

Both rounds
-----------

The stage with both rounds was then run by ``make top-fix`` (92 minutes,
most of it in the two detailed routes). Its first round repeated the lines
above, and the second round read the first round's extraction::

    7_fix_round_2: setup WNS 27.4 ps, TNS 0.0 ps; hold WNS -8.8 ps
    [INFO RSZ-0032] Inserted 6 hold buffers.
    7_fix: round 2, 344 nets routed again
    7_fix: round 2, 0 router violations

The flow's extraction read the same -8.8 ps as sign-off. Six hold buffers
took the flow's hold WNS to +15.1 ps, and legalizing them moved enough
neighbours that 344 nets were routed again. Sign-off's timing checks on the
final ECO database (``--only parasitics,slack,clocks,electrical,sdc``)::

    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    FAIL  slack        36 of 37 items passed
            fail pending/*: nothing fails under the pending row am_top:slack: remove the row
    PASS  clocks       16 of 16 items passed
    PASS  sdc          21 of 21 items passed

Every timing item passes, and the row written for the first round's hold
miss has been removed.

.. list-table::
   :header-rows: 1

   * - Figure
     - R18 final database
     - R19 ECO database
   * - func setup WNS at SS, TT, FF (ps)
     - -11.8, +139.3, +221.7
     - +7.3, +149.5, +231.3
   * - func hold WNS at SS, TT, FF (ps)
     - +38.9, +25.2, +4.9
     - +39.5, +25.0, +10.5
   * - shift setup WNS at SS, FF (ps)
     - +5,186.8, +5,526.4
     - +5,183.4, +5,525.3
   * - Clock slew at TT (ps, limit 60)
     - 74.0
     - 38.6
   * - Port skew of core_clk at SS (ps, limit 47.2)
     - 55.9
     - 40.2
   * - Cells and taps (um2)
     - 1,356
     - 1,365

The rest of sign-off (DRC, LVS, IR, routing and the RTL-level checks) has
not been run on the ECO database. The stage changes only placement, cells
and wires of the top's own logic, and DRC, which takes most of a top run,
is the main item still to be read.

The project's own checks on the final ECO database: scan shift through all
7 chains (1,139 flops), SLVT share 0 of 9,403 cells, floorplan and
utilization pass. Flat timing of the hierarchy on the first round's
database, with the partitions' port nets joined to the top's::

    flat_timing: func slow setup WNS -162.6 TNS -222.3 hold WNS 26.3 TNS 0.0 ps
    flat_timing: func fast setup WNS 198.1 TNS 0.0 hold WNS -8.8 TNS -38.5 ps
    flat_timing: shift slow setup WNS 5206.5 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5538.1 TNS 0.0 hold WNS -8.8 TNS -38.1 ps
    FLAT TIMING FAIL

and on the final ECO database (12 threads)::

    flat_timing: func slow setup WNS -163.2 TNS -213.9 hold WNS 26.3 TNS 0.0 ps
    flat_timing: func fast setup WNS 197.8 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    flat_timing: shift slow setup WNS 5203.3 TNS 0.0 hold WNS 26.3 TNS 0.0 ps
    flat_timing: shift fast setup WNS 5536.1 TNS 0.0 hold WNS 2.0 TNS 0.0 ps
    FLAT TIMING FAIL

The second round cured the hold miss at FF in flat timing too. The setup
miss at SS is on ``cfg_wdata[12]`` into slice 3: a BUFx6f in the north band
drives 77 fF to slices 2 and 3, and inside each slice the port net runs to
a chain of hold buffers ahead of the input buffer, with 1.15 ns of slew
there. The slice's timing view gives scalar setup and hold on its inputs,
so the top's sign-off cannot see it. It stays in ``signoff/pending``.

Correction, from R20: the slew of 1.15 ns is at slice 3's pin, made by the
top's 77 fF channel wire; the slice's first cell, a hold buffer, sits 4 um
inside the pin. The chain of hold buffers behind it is not the cause.
