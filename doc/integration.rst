Prudhoe-AM integration notes
============================

Prudhoe-AM is a hard block in ASAP7 that finds roads in the stub data of one
trigger tower, and the chip places two of them, one per tower. Stubs enter
on the west edge, roads leave on the east edge, and configuration arrives
over AXI4-Lite on the north edge. Each copy has its own clocks, resets,
supply straps and scan ports, and the two copies share nothing. The ports
and registers are specified in *Prudhoe-AM interface*, and *Prudhoe-AM plan*
derives the sizes and budgets used here.

Two outlines ship from the same RTL. The base outline is 726 x 287 um, and
the narrowed one gives the track fitter next door 46 um of our east side.
Everything below is for the base outline unless it says otherwise.

The block is built in R0. A mirrored placement keeps every pin and strap on
a layer in its preferred direction, but a rotated one does not, so the
block must not be rotated.

Where the figures come from
---------------------------

Every figure in this note comes from R35 unless it is marked otherwise.
R35 is a ``make signoff`` of both outlines at commit ``7123785``. All 33
steps passed, so every level of both outlines gave SIGNOFF PASS and our own
checks passed with them.

*Runs* lists every run.

Outline
-------

The converter stands at the west end and the four slices follow it in index
order, with channels of 8 um between the partitions. A column of about
11.3 um remains east of slice 3 for the road output stage. The top's own
logic lies in a band of about 11.5 um along the north edge (AXI slave,
registers and configuration fan-out) and one along the south edge (ID
broadcast, road relays and merge). The channels hold wires and a strip of
repeater rows at mid-height, and nothing else.

.. code-block:: text

   north  AXI pins, clocks and resets (over the channel between slices 1 and 2)
          +--------------------------------------------------------------------+
          | north band                                                         |
          +------+--+---------+--+---------+--+---------+--+---------+---------+
   west   | conv |  | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 | output  |  east
   stubs  |      |  |         |  |         |  |         |  |         | column  |  roads
          +------+--+---------+--+---------+--+---------+--+---------+---------+
          | south band                                                         |
          +--------------------------------------------------------------------+
   south  scan pins

The sizes follow from ``flow/am_top/setup.tcl``, ``floorplan.tcl`` and the
partitions' setup files. Partition widths and x positions are snapped to
the 0.054 um site, heights to the 0.27 um row, and the y position to the
0.048 um track of M4. Coordinates are from the die's lower-left corner.

.. table:: Outlines (um, from the floorplan scripts)

   ====================== ================================= =================================
   Item                   Base                              Narrowed
   ====================== ================================= =================================
   Die                    726.000 x 287.000                 680.000 x 287.000
   Width to height        2.53                              2.37
   Converter, x and width 5.994, 30.456                     5.994, 30.456
   Slice width (core)     161.568 (160.488)                 150.066 (148.986)
   Slices 0 to 3, x       44.442, 214.002, 383.562, 553.122 44.442, 202.500, 360.558, 518.616
   Channels               7.992                             7.992
   East column            11.310                            11.318
   Partitions, y          11.472 to 275.532                 11.472 to 275.532
   South and north bands  11.472 and 11.468                 11.472 and 11.468
   ====================== ================================= =================================

Pins
----

The block has 564 signal pins and two supply pins. Signal pins are 0.024 um
wide and 0.384 um long, and each one touches the die edge.

.. table:: Pins by edge

   ============ ===== ================================================================== =====
   Edge         Layer Pins                                                               Count
   ============ ===== ================================================================== =====
   West         M4    ``stub_valid[5:0]``, ``stub_last[5:0]``, ``stub_data[191:0]``,     204
                      each layer's pins level with its module map in the converter
   North        M5    AXI4-Lite (122 pins), ``core_clk``, ``core_rst_n``, ``axi_clk``,   126
                      ``axi_rst_n``
   East         M4    ``road_ready``, ``road_valid``, ``road_data[31:0]``, in the lowest 34
                      30 um of the edge above the south band
   South        M5    ``scan_in[98:0]``, ``scan_out[98:0]``, ``scan_en``, ``scan_mode``  200
   Over the die M7    ``VDD`` and ``VSS`` straps (see `Supply`_)                         2
   ============ ===== ================================================================== =====

The clock and reset pins lie within 4 um of each other at the middle of the
north edge, over the channel between slices 1 and 2, and the AXI pins flank
them on both sides.

The tables below are generated by ``flow/tools/pin_table.py`` from the top's
final DEF of each outline (``make integration-tables``) and are not edited
by hand. Both come from R35's DEFs. Positions are in um along the
edge, that is y on the west and east edges and x on the north and south
edges. A bus takes one row for each run of consecutive bits on one edge,
from its lowest bit to its highest, and its pitch is given as a range where
the bits are not evenly spaced. The hand-off LEF stays the reference for
the pin shapes.

.. include:: generated/pins_am_top_base.rst

.. include:: generated/pins_am_top_narrow.rst

Clocks
------

.. table::

   ========================= ===== ======== ==================================================
   Clock pin                 Mode  Period   Declared as
   ========================= ===== ======== ==================================================
   ``core_clk``              func  943 ps   Clock on its pin
   ``axi_clk``               func  1,886 ps ``core_clk`` divided by two
   ``core_clk``, ``axi_clk`` shift 10 ns    Two clocks with the same waveform, driven in phase
                                            by the tester
   ========================= ===== ======== ==================================================

``axi_clk`` must be divided by two from the rising edges of ``core_clk`` in
the chip's clock unit, so that every second rising edge of ``core_clk`` has
a matching rising edge of ``axi_clk``. The block times every path between
the two domains as a synchronous path and has no synchronizer between them.
The chip must deliver the matching rising edges within 40 ps of each other
at our pins, either way, at every corner. Our constraints add those 40 ps to
the uncertainty of the paths between the domains (70 ps for setup and
48 ps for hold).

Insertion delay
~~~~~~~~~~~~~~~

Our port budgets are not counted from the edge at our pin. Sign-off's SDC
helper counts them from the top's register nearest the mean arrival of the
clock at the top's own registers, with the partitions' registers left out.
The chip's clock tree should therefore treat each of our clock pins as a
sink with the insertion delay below, so that the chip's registers next to
our ports see the same edge as our port registers.

Sign-off's ``clocks`` check measures the mean arrival in each mode and
corner (``clock_arrival_CLOCK_MODE_CORNER_ns`` in the top's
``build/signoff/am_top/report.json``, and in ``am_top-narrow`` for the
narrowed outline), and the shift mode gives the same arrivals as the
functional mode. The ``core_clk`` budgets at SS count from
``u_admit.slice_last[14]``, which the clock reaches 563.9 ps after the pin in
the sign-off's setup report (with the 5% late derate). In the narrowed
outline they count from ``u_admit.slice_id[136]``, at 577.9 ps.

.. list-table:: Clocks behind the pins (ps)
   :header-rows: 1

   * - Figure
     - Base
     - Narrowed
   * - ``core_clk`` mean arrival at SS, TT and FF
     - 531.8, 410.5, 341.0
     - 545.1, 421.3, 349.3
   * - ``axi_clk`` mean arrival at SS, TT and FF
     - 577.4, 428.5, 340.2
     - 567.8, 421.4, 334.5
   * - Port register farthest from its clock's mean, at SS
     - 29.3
     - 26.1

At SS the mean arrival of ``axi_clk`` is 45.6 ps later than that of
``core_clk``, and 22.7 ps later in the narrowed outline. A delay chain at the
root of ``axi_clk`` is sized to bring its registers level with the north
band's ``core_clk`` registers, where the two domains meet, and these lie
later than the mean of all the top's ``core_clk`` registers. The farthest
port register is ``u_regs.core_rdata[9]``, 29.3 ps after the ``core_clk``
mean, against a limit of 47.2 ps. In the narrowed outline it is
``u_road_merge.relay[1].u_relay.main_data[15]``, 26.1 ps before the mean.

Resets and power-up
-------------------

``core_rst_n`` and ``axi_rst_n`` are asynchronous and active low, and each
is synchronized in its own domain. The chip may drive them from any source,
since the pins have no timing relation to either clock. A pin must stay low
over at least one rising edge of its own clock. After the pin rises the AXI
domain runs again from the fourth rising edge of ``axi_clk`` and the core
domain from the sixth rising edge of ``core_clk``. *Prudhoe-AM interface*,
section Resets, gives the edge of each output.

.. table:: What each reset does alone

   ============== =================================================================== =====================
   Reset          During the reset                                                    Kept
   ============== =================================================================== =====================
   ``core_rst_n`` Every core register returns to its reset value (``ENABLE`` 0,       SRAM contents
                  ``THRESHOLD`` 5). Lanes, FIFOs, event buffers and admission are
                  emptied, and a running clear stops part-way. ``road_valid`` is 0
                  and stubs are ignored. ``s_axi_awready``, ``s_axi_wready`` and
                  ``s_axi_arready`` are 0 once the slave has seen the reset, and no
                  access is taken while the core logic is in reset. An access not
                  answered by the first ``axi_clk`` edge is answered with SLVERR.
   ``axi_rst_n``  The AXI slave returns to idle and drops any response in progress.   The whole core domain
                  An access that it had accepted is still completed by the core side.
                  The three readies are 0, and stay 0 afterwards until the core side
                  has no access outstanding. ``s_axi_bvalid`` and ``s_axi_rvalid``
                  are 0.
   ============== =================================================================== =====================

At power-up a pin that is low from the start has no falling edge, so the
outputs of its domain are known only once the reset has passed the
synchronizer and the registered reset behind it. The order at power-up is:

1. Bring up the supply and both clocks with ``scan_en`` and ``scan_mode`` at
   0, and both reset pins low.
2. Keep both resets low for at least four rising edges of ``axi_clk``. Until
   the fourth edge the chip must not act on ``road_valid`` or the AXI
   outputs. The testbench holds the resets for six ``axi_clk`` cycles.
3. Release both resets in either order. The AXI readies stay low until both
   domains are out of reset and the core side has no access outstanding, and
   an access presented earlier simply waits.
4. Write ``COMMAND`` = 1 to clear every pattern bank and module map, and
   poll ``STATUS`` until ``CLEAR_BUSY`` is 0. SRAM contents are random
   after power-up and survive a reset, so this step is needed after every
   power-up.
5. Load the module maps, the patterns and ``THRESHOLD``, then set
   ``CTRL.ENABLE``. The block discards stubs until all six layers have
   aligned on one event.

``scan_mode`` must be 0 in functional operation. At 1 it makes the reset
synchronizers transparent and opens every clock gate.

Supply
------

The block's supply pins are its M7 straps, which run north to south over the
whole height of the die. Each strap is 0.544 um wide, there is one ``VSS``
and one ``VDD`` strap every 5.4 um, and each ``VDD`` strap lies 0.864 um
east of a ``VSS`` strap. The base outline has 134 of each, and the pin
tables give each outline's count and span. Below them the top has M1 and M2
rails and M5 and M6 straps at 5.4 um, and each partition's M6 straps take
vias to every M7 strap that crosses them.

No wire of either outline is above M7 (sign-off's routing check), so M8 and
above are free for the chip. The chip's grid must reach every M7 strap of
both nets, for example with M8 straps across them, because sign-off feeds
each net over all of its M7 pin shapes as ideal supplies.

The specification limits the static drop to 3% per rail. The drops of the
levels add, so the limit is shared out as 2.0% inside a partition and 1.0%
in the top, both counted from our M7 straps inward. The block may use the
whole 3%, so the chip's grid must deliver the nominal supply at the straps
and budget its own drop separately.

.. list-table:: Power and worse-rail static drop on the workload, at TT (0.7 V)
   :header-rows: 1

   * - Level
     - Power, base
     - Drop, base
     - Limit
     - Power, narrowed
     - Drop, narrowed
   * - ``am_converter``
     - 11.4 mW
     - 0.30% (2.1 mV)
     - 2.0%
     - as base
     - as base
   * - ``am_slice``, each
     - 66.5 mW
     - 0.63% (4.4 mV)
     - 2.0%
     - 66.5 mW
     - 0.58% (4.0 mV)
   * - ``am_top``, whole block
     - 280.8 mW
     - 0.53% (3.7 mV)
     - 1.0%
     - 280.8 mW
     - 0.53% (3.7 mV)
   * - Slice and top added
     -
     - 1.16% (8.2 mV)
     - 3%
     -
     - 1.11% (7.8 mV)

The block's 280.8 mW is about 0.40 A in each rail, and 277.4 mW of it is
drawn in the partitions. Power and drop are estimates (see `Estimates`_).

Port budgets
------------

The budgets come from ``constraints/am_top.func.sdc`` and
``constraints/am_top.shift.sdc``. Each input is driven by a
``BUFx4_ASAP7_75t_R`` and each output is loaded with 5 fF, and every net of
the block, ports included, is held to the libraries' 320 ps slew limit. The
minimum delay is 0 ps on every port, so our side fixes its own hold against
data that changes right at the clock edge of our port registers.

.. table::

   ================================================== ============ ============================ =================================
   Ports                                              Clock        Outside the block, func      Outside the block, shift
   ================================================== ============ ============================ =================================
   ``stub_valid``, ``stub_last``, ``stub_data`` in    ``core_clk`` 380 ps                       4 ns
   ``road_ready`` in                                  ``core_clk`` 420 ps                       4 ns
   ``road_valid``, ``road_data`` out                  ``core_clk`` 420 ps                       4 ns
   ``s_axi_*`` in and out                             ``axi_clk``  940 ps                       4 ns
   ``scan_in``, ``scan_out`` (chain 6 on ``axi_clk``) ``core_clk`` 94 ps                        4 ns
   ``core_rst_n``, ``axi_rst_n`` in                   none         at most 943 ps to the        4 ns, and at most 10 ns from the
                                                                   synchronizers, no hold check tester to the reset registers, no
                                                                                                hold check
   ``scan_en``, ``scan_mode`` in                      none         held at 0                    held at 1
   ================================================== ============ ============================ =================================

For example, a chip register that drives ``stub_data`` and is clocked
together with our port registers has 380 ps for its clock-to-output and its
wire to our pin, and we keep the other 533 ps of the cycle after the 30 ps
setup uncertainty. The scan ports are used only while shifting, and their
functional budget just keeps them timed.

Keep-outs and halos
-------------------

The block uses every layer up to M7 over its whole area, and the chip routes
over it on M8 and above only. We set no halo outside the die. A halo of the
chip's must leave room for the wires into our pins, which leave on M4 from
the west and east edges and on M5 from the north and south edges. The pins
are dense in places. The stub pins come as close as 1.2 um and the
converter's scan pins as close as 0.24 um.

Inside the outline every item below belongs to the block and needs nothing
from the chip. They are listed so that a reader of the layout can tell them
apart.

.. table::

   =================== ========================================== ===================================================
   Keep-out            Size                                       Purpose
   =================== ========================================== ===================================================
   Core margin         0.54 um along every edge                   No cells between the die edge and the rows
   Partition halo      1.0 um east and west, 1.08 um north        No rows or taps around the converter and the slices
                       and south
   Channels            8 um wide, rows only in 6 um at mid-height Wires between the bands, and their repeaters
   Partition abstracts M1 to M5 blocked except in a 2 um band     The top reaches the partitions' pins in the band
                       along each partition edge
   =================== ========================================== ===================================================

Scan
----

The block has 99 scan chains, each within one clock domain and one level
and none longer than 256 flip-flops. Each chain has its own ``scan_in`` and
``scan_out`` pin on the south edge. The top's own chains, ``scan_en`` and
``scan_mode`` lie at the channel nearest the middle of the die, and each
partition's chains lie below that partition.

.. table:: Chains (lengths from the chain reports at placement, the same in both outlines)

   ==================== =================== ============ ======= ================= ==========
   Ports                Level               Clock        Chains  Lengths           Flip-flops
   ==================== =================== ============ ======= ================= ==========
   0 to 5               ``am_top``          ``core_clk`` 6       6 x 174           1,044
   6                    ``am_top``          ``axi_clk``  1       100               100
   7 to 18              ``am_converter``    ``core_clk`` 12      9 x 209, 3 x 208  2,505
   19 to 98, 20 a slice ``am_slice`` 0 to 3 ``core_clk`` 20 each 4 x 164, 16 x 163 3,264 each
   ==================== =================== ============ ======= ================= ==========

That is 16,705 flip-flops in all. The longest chain has 209, so a load takes
2.09 us at 100 MHz. The flow cuts each domain's flip-flops into chains of
balanced length by count. ``tests/scan/scan_shift.tcl`` pushes a pattern through every
chain of each level's final netlist, and it passes at every level of both
outlines.

.. table:: Scan controls

   ===== =========== ============= ============================== ============================
   Mode  ``scan_en`` ``scan_mode`` Clocks                         Resets
   ===== =========== ============= ============================== ============================
   func  0           0             As in `Clocks`_                As in `Resets and power-up`_
   shift 1           1             Both pins at 100 MHz, in phase Held high by the tester
   ===== =========== ============= ============================== ============================

In shift mode every clock gate is open and the reset pins pass the
synchronizers' bypass straight to the reset registers, so the tester must
hold both resets high while it shifts. Shift mode also times every
functional input of a flip-flop at 100 MHz, so a capture cycle at the shift
clock is covered. No at-speed capture mode is constrained.

Narrowed outline
----------------

The narrowed outline is 680 x 287 um. Each slice gives up an east strip of
11.502 um, which takes its utilization from 52% to 56%, and the slices move
west so that the channels stay at 8 um. The RTL is the same as in the base
outline, and the converter is frozen, so it keeps its database, abstract and
place.

.. table::

   ========================== ================================================================
   Item                       Narrowed against base
   ========================== ================================================================
   West, north and south pins Identical positions, taken from the base top's floorplan
   Road pins                  Same order and heights, on the east edge, 46.0 um west with it
   Slices 1, 2 and 3          11.502, 23.004 and 34.506 um further west
   M7 straps                  Same offset and pitch, so the remaining straps keep their places
                              and the easternmost ones go with the strip
   Clock and reset pins       Unchanged, now over slice 2 instead of over a channel
   ========================== ================================================================

The base floorplan keeps the north pins west of x = 679.45 um, the narrowed
edge less the core margin. It also places each partition's scan ports below
that partition's scan pins as they lie in the narrowed outline, where slice
N sits N strips further west. Slice 3's ports therefore end near 665 um and
not at 699 um. In the base outline these ports sit up to 34.5 um west of
their slice's pins, which the south band's wiring absorbs. The narrowed
build is accepted only when its west, north and south pins match the base
exactly. In R35 the sign-off of the narrowed top found no pin changed
from the base database except the 34 road pins, and that of the narrowed
slice found none. Our own pin comparison found the road pins moved west by
46 um with their order, layer, height and shape kept.

.. list-table:: Sign-off figures of both outlines
   :header-rows: 1

   * - Figure
     - Converter
     - Slice, base
     - Slice, narrowed
     - Top, base
     - Top, narrowed
   * - func setup WNS at SS
     - +11.1 ps
     - +7.6 ps
     - +13.1 ps
     - +23.6 ps
     - +26.4 ps
   * - func hold WNS at FF
     - +16.0 ps
     - +16.8 ps
     - +15.6 ps
     - +18.2 ps
     - +22.1 ps
   * - Clock slew at TT
     - 35.4 ps
     - 40.7 ps
     - 41.7 ps
     - 49.3 ps
     - 42.6 ps
   * - Die area
     - 8,042.2 um2
     - 42,664 um2
     - 39,626 um2
     - 208,362 um2
     - 195,160 um2
   * - Utilization
     - 56.2%
     - 52.1%
     - 56.2%
     - 87.0% with the partitions
     - 86.6% with the partitions

TNS is 0 in every mode and corner at every level of both outlines.

Hand-off views
--------------

``make handoff`` (also a step of ``make signoff``) writes one folder per
outline, ``build/handoff/base`` and ``build/handoff/narrow``, with a
``MANIFEST.txt`` that lists each file with its size and md5, the commit and
the run. Nothing of it is committed.

.. table::

   =============================================== =================================================================
   File                                            What it is
   =============================================== =================================================================
   ``am_top.gds``                                  The block with both partitions' layouts merged in, from the top's
                                                   final database (``8_vt``)
   ``am_top.lef``                                  The block's abstract: pins, the M7 straps as supply pins, and the
                                                   rest as obstructions
   ``am_top_{slow,typical,fast}.lib``              The block's timing model at SS, TT and FF
   ``am_converter.*``, ``am_slice.*``              Each partition's GDS, LEF abstract and Liberty views at the
                                                   three corners, as the top reads them
   ``LEVEL.v``, ``LEVEL_{slow,typical,fast}.spef`` Final netlist and extracted parasitics of every level (one
                                                   RC corner serves all three, as in sign-off)
   ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``         The constraints of both modes at every level
   =============================================== =================================================================

Each Liberty model is written in a session with one corner loaded, from an
SDC without driving cells, with the output loads set to zero since the arcs
are tabled over the load. Its setup and hold constraints are tables over
the input's transition (0, 80, 160 and 320 ps) with the SDC's 5% derates
added, because ``write_timing_model`` gives single numbers for an ideal edge
without derates. Each input is timed against the clock that the SDC gives
it. R35 wrote both folders, and their contents have not been read back.

Estimates
---------

Some figures in this note rest on models rather than on the layout, and we
mark them as estimates.

.. table::

   ================================== ===================================== ====================================================
   Figures                            Rest on                               What backs them
   ================================== ===================================== ====================================================
   Slow-corner timing through an SRAM The kit's SRAM views, which have a    Every SRAM input and output is registered next to
                                      typical corner only and are timed     the macro, and these paths lie inside the partitions
                                      with a 10% derate at every corner,
                                      on their delays and on their setup
                                      and hold checks
   The top's timing, drop and power   The partitions' abstracts, a LEF with Flat timing of the whole hierarchy (below)
                                      the inside blocked, and Liberty
                                      views written from the extracted
                                      databases
   Power and static drop              The specification's SRAM power (1.5   No check of our own
                                      mW per bitmap, 3 mW per pattern bank,
                                      1 mW per module map) in copies of the
                                      SRAM views without the kit's
                                      placeholder power tables
   Power                              Activity from the workload run        No check of our own
                                      without cell delays, so glitch
                                      power is left out
   Static drop                        Ideal supplies on the M7 straps       The chip grid's own analysis, once it exists
   ================================== ===================================== ====================================================

Our flat timing reads the whole hierarchy with every partition's own
netlist and parasitics in place of its abstract. It counts the port
budgets from the top's own registers, as the top's sign-off does.

.. list-table:: Flat timing of the hierarchy
   :header-rows: 1

   * - Outline
     - func setup WNS at SS
     - func hold WNS at FF
   * - Base
     - +10.4 ps
     - +16.0 ps
   * - Narrowed
     - +13.1 ps
     - +15.6 ps

Both outlines pass in both modes at both corners, with TNS 0 and no pin
above the 320 ps slew limit. In the base outline the worst setup path lies
inside the slices (``g_lane[1].u_lane.hits_q[4]`` to
``u_fifo.entry_q[4][11]``), and the slice's own sign-off reads it at
+7.6 ps. The worst hold path lies inside the converter, from
``g_layer[1].u_layer.in_data[31]`` into the module map SRAM of layer 1, and
the converter's own sign-off reads the same +16.0 ps. No path between a
partition and the top is among the 20 worst ``core_clk`` hold paths that
the flat timing reports, the last of which has +18.3 ps.

The top's sign-off sees a partition only through its view, and on a path
across a partition's edge it can read several picoseconds more hold slack
than the flat timing. We have not looked into the cause. The top's sign-off
ECO repairs hold with a margin of 25 ps to leave room for it.

In the narrowed outline the worst paths of both checks lie inside the
slices (setup from ``u_fill.in_id_q[42]`` to
``g_lane[0].u_lane.write_first_q[3]``, hold into a bitmap SRAM of lane 0),
and the narrowed slice's own sign-off reads the same figures.
