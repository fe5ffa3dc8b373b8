Prudhoe-AM plan
===============

Prudhoe-AM is the pattern-recognition block of the track trigger. It takes
six stub streams, one per tracker layer, turns each stub into a 12-bit
superstrip ID and writes the IDs of an event into bitmaps. Sixteen lanes then
test 512 stored patterns each against those bitmaps, one pattern per lane per
cycle, and a pattern whose layers hit often enough leaves as a road on one
32-bit valid/ready stream. The block is built in ASAP7 at 1.06 GHz and is
hardened in three levels.

What software and the neighbouring blocks see (ports, word formats, registers,
resets, ordering) is specified in *Prudhoe-AM interface*. This document covers
how the block does it, and derives the sizes, budgets and floorplan. Unless it
says otherwise, figures are for ``LANES`` = 4 and a cycle is a ``core_clk``
cycle.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Contents
     - Copies
     - Planned cells
     - Macros
   * - ``am_converter``
     - Six stub pipelines with their module maps and repeat filters
     - 1
     - 19,000
     - 6 module maps
   * - ``am_slice``
     - ``LANES`` lanes, the slice fill and the slice drain
     - 4
     - 22,000
     - 6 bitmaps and 2 pattern banks per lane
   * - ``am_top``
     - AXI4-Lite slave, registers, admission, ID broadcast, road merge,
       clock and reset entry
     - 1
     - 10,000 of its own
     - none

The converter and the slice are hardened partitions, and the top places them
as macros. ``LANES`` is a parameter of ``am_slice`` with the default 4. It can
be set once to 3, 4 or 5 after the first synthesis, to bring the slice closest
to its planned size, and it is not overridden at the instance. At 4 lanes the
block holds 134 SRAM macros and tests 8,192 patterns per event.

We count cells as the sign-off command counts a level against its planned
size, that is, without buffers and ties (logic cells). The first synthesis of
each level (SS corner, LVT and RVT, no scan yet) gave:

.. list-table::
   :header-rows: 1

   * - Level
     - Logic cells
     - All cells
     - Flip-flops
     - Planned
   * - ``am_slice``, 3 lanes
     - 19,797
     - 22,137
     - 2,733
     - 22,000
   * - ``am_slice``, 4 lanes
     - 23,345
     - 26,010
     - 3,264
     - 22,000
   * - ``am_slice``, 5 lanes
     - 27,957
     - 31,049
     - 3,795
     - 22,000
   * - ``am_converter``
     - 10,988
     - 11,932
     - 2,505
     - 19,000
   * - ``am_top``, own logic
     - 4,506
     - 4,949
     - 1,134
     - 10,000

Four lanes are nearest the planned 22,000 logic cells (1,345 over, against
2,203 under with three), so ``LANES`` stays at 4. Counted with buffers, three
lanes would be nearer, and we note that the choice rests on the logic-cell
count. A lane costs about 4,600 logic cells, most of it the per-lane bitmap
write decode, the 64:1 row-flag and column selects and the bank read
multiplexers. The converter and the top come out well under their plans, so
their outlines are sized from the trial run and not from the plan's
estimates.

Data flow
---------

Conversion
~~~~~~~~~~

Each layer has a pipeline of its own in the converter. The module number of a
stub addresses the layer's module map, and the entry gives the first
superstrip and the scale from which the ID is formed. A stub whose entry is
not valid is dropped and counted. The repeat filter then drops an ID that the
same layer already sent in the same event (see `Repeat filter depth`_). The
end word of each layer passes through the pipeline behind the stubs and
carries the event number, which the converter uses to align the layers after a
reset or an enable. The alignment and disable rules are given in the
interface.

Broadcast and admission
~~~~~~~~~~~~~~~~~~~~~~~

The top registers the converter's ID bus and sends it to the four slices in
two register stages. The first stage sits at the converter's south pins and
also makes the admission decision, once per event for all slices together,
when the event's first word on any layer arrives. The second stage is a copy
of the bus placed below each slice. Because a slice holds at most two events
and all slices see the same admitted events, the slices always agree
about which event a word belongs to.

Bitmaps and fill
~~~~~~~~~~~~~~~~

A bitmap (``fakeregfile_128x64``) holds two event buffers of 64 rows by 64
bits. The row address is ``{buffer, ID[11:6]}`` and the bit is ``ID[5:0]``.
Each slice writes each ID of layer k into bitmap k of all its lanes, so one
fill bus per layer reaches ``LANES`` bitmaps. The fill writes one buffer while
the sweep reads the other, so a read and a write do not meet on one row.

Bitmaps are not cleared with writes, because the write port is busy with the
next event while the previous one is swept. Instead the slice keeps a valid
flag in a flip-flop for each row, buffer and layer (768 flags). The
first write to a row in an event writes the whole row with only the new bit
set, and later writes to that row use the bit mask. A row without its flag
reads as empty. The flag is set in the fill decode stage, so an ID for the
same row one cycle later already sees it and is written with the mask.

Sweep and match
~~~~~~~~~~~~~~~

A slice starts a sweep when it has seen the end word on all six layers and its
previous sweep has ended. Each lane then reads its pattern addresses 0 to 511
in order from its two banks (``fakeram_256x128``, bank 0 holds addresses 0 to
255). The six fields of a pattern address the six bitmaps in the same cycle.
The two don't-care bits of a field act on ``ID[1:0]`` only, so the one, two or
four IDs that a field matches always lie in one row. For example, the field
ID ``0x5A4`` with don't-care ``2'b11`` matches IDs ``0x5A4`` to ``0x5A7``,
which are bits 36 to 39 of row 22. The layer hits when any of those bits is set
and the row's flag is set. A valid pattern fires when the number of layers
that hit reaches ``THRESHOLD``. The majority rule follows the associative
memory of *Next generation associative memory devices for the FTK tracking
processor of the ATLAS experiment* (section "ATLAS FTK Architecture"), and the
don't-care bits play the part of its ternary cells (section "STD cells vs full
custom design").

A sweep ends when the last pattern of the last lane has left the majority
stage, not when the pattern counter stops. At that point the buffer's flags
are cleared in one cycle and the buffer is released to the top with
``ss_release``.

Lane FIFO and drain
~~~~~~~~~~~~~~~~~~~

A fired road is pushed into the lane FIFO, and after its last pattern the lane
pushes an end token. The slice drain takes one word per cycle, from the lane
whose head road has the lowest pattern address, and from the lowest-numbered
of those lanes when addresses are equal. When all lanes show their end tokens,
the drain sends the slice end word and pops the tokens. The top merges the
four slice streams by the same rule and turns the four slice end words of an
event into its trailer. A slice that has delivered its end word is not served
again until that trailer has left.

The drain is a multiple-match resolver in the sense of *Modular Scheme for
Designing Special Purpose Associative Memories and Beyond* (section "Modular
Component Designs", MMR module), applied twice, once in the slice and once in
the top. The priority on the lower address is that of the priority encoder in
*The VAMPIRE chip: A Vector-quantising Associative Memory Processor
Implementing Real-time Encoding* (section "Priority Encoder"), and the second
level follows its chaining between chips (section "Inter-Chip Circuitry").
We order by address rather than by lane number on purpose. With a fixed lane
order, a paused lane is served only when all lanes and slices ahead of it have
nothing to send, which under a busy road port means after their sweeps have
ended. Its remaining patterns are then swept afterwards, and an event can take
up to 512 cycles plus its road count. Ordering by address keeps the lanes
within a few addresses of each other.

Configuration
~~~~~~~~~~~~~

The AXI4-Lite slave runs on ``axi_clk`` and hands each request to the core
domain through a register. All configuration registers are in the core domain,
and the top forwards map and pattern accesses over the ``cfg`` bus of the
partition that owns them. The clear command writes zeros into all banks and
maps in parallel.

Pipeline and latency
--------------------

Latency is measured as defined in the interface. Without contention means
that ``road_ready`` is held high and no road or end word is waiting at a slice
drain or at the top merge, so each stage below takes its minimum number of
cycles.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cycles
   * - End word after the last stub
     - 1
   * - Converter: input register, map read, ID, repeat filter, output register
     - 5
   * - Top broadcast
     - 2
   * - Slice input register, fill decode, bitmap write
     - 3
   * - End detection and sweep start
     - 2
   * - Sweep of 512 patterns
     - 512
   * - Pattern read and address register, bitmap read, match and majority
     - 4
   * - Lane FIFO and slice drain
     - 2
   * - Top relay, merge and output register
     - 3
   * - Trailer after the last road
     - 1
   * - Total
     - 535

The interface counts from the last end word, so the first row is margin
under its reading and is kept so that the table also holds when the count
starts at the last data stub. The total leaves 10 of the 545 cycles. That is
not enough for a register stage on all paths, so a stage that timing needs
has to be found inside this table, and the table is kept true.

Contention is excluded because it is unbounded in general. For example, if
all 16 lanes fire at address 511, the last of those roads waits 15 cycles at
the drains and the merge, and the event takes 550 cycles. The workload run
therefore places its patterns so that no two roads of an event leave the sweep
in the same cycle. Its event at the road bound (see `Road count and lane FIFO
depth`_) has more roads than the sweep has cycles, so it cannot meet this. Its
roads are spread evenly over the sweep instead, and it is left out of the
latency figure.

A slice is busy for 518 cycles per event: 2 for end detection and the sweep
start, 512 for the sweep and 4 until the last pattern leaves the majority
stage. Events arrive every 636 cycles, so 118 cycles (19%) are spare. They
absorb lane pauses, and the lane clocks are gated for the rest.

Sizing
------

Road count and lane FIFO depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

An event's sweep must end before the event after next reaches admission, or
that event is refused. In the worst case the last end word of an event arrives
in the last cycle of its 636-cycle slot, and the event after next enters 637
cycles later. The sweep starts 12 cycles after that end word (converter,
broadcast, fill, end detection). The buffer must be released 2 cycles before
the first word of the event after next reaches the top's first broadcast
stage, which is 5 cycles after it enters. That leaves 637 + 5 − 2 − 12 = 628
cycles, against the 516 that a sweep takes without pauses, so a sweep may
stretch by about 110 cycles.

A lane pauses only when the road port falls behind the sweep. With the drain
order above, an event whose roads are spread evenly over the sweep stretches
it by about the number of roads above 512. For spread roads we therefore
specify up to 600 roads per event, which stretches the sweep by about 88
cycles and keeps about 24 in hand. The road port itself would allow 635 roads
and the trailer in 636 cycles, so it is not the limit.

Bunched roads cost more. When k lanes fire on the same addresses, the port
needs k cycles for each address that the sweep issues in one, so R such roads
would stretch the sweep by R (k − 1)/k cycles. The buffers take up part of
it. A lane issues at full rate while its FIFO holds two roads or fewer,
because its five pipeline stages count against the eight entries, and above
that it slows down rather than stops. The slice drain and the relays hold a
few more words. The bench puts this at four to five roads per lane, so the
stretch is about R (k − 1)/k less four to five cycles per lane. A few lanes
are therefore worse than all sixteen, because the first term is nearly as
large and fewer lanes buffer less.

We tried about 70 placements of 2 to 16 lanes with a variant of the bench's
``bunched`` run, each lane firing on addresses 0 to N − 1, at the arrival
times above. The worst is six lanes,
four of them in one slice. With 26 addresses (156 roads) nothing is refused,
and with 27 (162 roads) the trailer leaves 644 cycles after the last stub and
the event after next is refused. All 16 lanes on 12 addresses (192 roads)
still pass, and so do 2 lanes on 120 addresses (240 roads). We therefore
specify 150 roads as the count that is guaranteed for any distribution over
slices, lanes and addresses, about 10 cycles inside the first refusal.

Roads at the end of the sweep cost little, because the release does not
wait for the FIFOs to drain. A lane can issue its end token with up to seven
roads still waiting, and those leave after the release. An event above
either count still leaves whole, and in the worst case the event after next
is refused and counted. For example, the 600 roads of lanes 0 and 1 of one
slice firing on patterns 0 to 299 stretch the sweep by about 300 cycles.

The lane FIFO has 8 entries of 16 bits (end token, 9-bit address, 6-bit hit
mask). A pattern is issued only while the FIFO entries and the words still in
the lane pipeline number fewer than 8, so every word in flight has an entry
waiting for it. The end token goes down the pipeline as a 513th slot and is
issued under the same rule, so it always finds its entry. Eight entries cover the pipeline and the cycles from push to
pop, so a lane that the drain serves in every cycle keeps sweeping even if all
its patterns fire. The backlog of a
heavy event therefore waits in the paused sweep and not in the FIFOs. The lane
pauses instead of dropping the road, because the roads of an event must be
precisely its firing patterns and nothing upstream can be held. In the worst
case the buffer is released late and the top refuses a whole event, which is
counted, rather than losing part of one.

Repeat filter depth
~~~~~~~~~~~~~~~~~~~

The repeat filter keeps the last 16 IDs that its layer forwarded in the event.
A missed repeat only writes a bitmap bit that is already set, so the depth
affects ``REPEAT_COUNT`` and fill activity, never a road. Stubs that share a
superstrip usually come from one module and arrive a few words apart, which 16
entries cover. The compare of 16 entries and the shift fit in one stage.

The cost is 208 flip-flops per layer (16 IDs and their valid bits), 1,248 in
the converter, and about 2,700 compare and shift cells. That is about
670 um2, 29% of the converter's cell area and 8% of its core. A depth of 32
would widen the converter by about 4.5 um.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Macro
     - Use
     - Size (um)
     - Area (um2)
     - Per slice
     - In the block
     - Clock
   * - ``fakeregfile_128x64``
     - Bitmap, two-port with bit mask
     - 8.36 x 33.60
     - 281
     - 6 per lane, 24
     - 96
     - ``wclk`` ungated, ``rclk`` lane clock
   * - ``fakeram_256x128``
     - Pattern bank
     - 16.72 x 84.00
     - 1,404
     - 2 per lane, 8
     - 32
     - Lane clock
   * - ``fakeram7_256x32``
     - Module map
     - 8.36 x 42.00
     - 351
     -
     - 6
     - ``core_clk``

All three have their pins on M4 along one vertical edge (the west edge in N
orientation), so they are placed in N or FN only. The kit gives them one
typical timing view, with a clock-to-output of 218 ps and a setup and hold of
50 ps. Every SRAM input is therefore driven from a register near it with at
most a decode between them, and every SRAM output goes to a register with at
most the column select or the pattern field decode between them. A fill
write's data and mask, for example, are decoded from the registered row and
column.

Because the view is typical only, the partitions' constraints derate the
SRAMs by 10% at every corner, on their delays (0.90 early, 1.10 late) and on
their setup and hold checks (1.10, late and early). The checks need a derate
of their own, because a delay derate leaves the check arcs at their library
values. Note that a check factor above 1 tightens setup when late and hold
when early. With this derate the bitmap read stage keeps 943 − 30 − 240 =
673 ps for the column select, the flag and the register setup. The derated
hold of 55 ps plus the 8 ps uncertainty exceeds a register's clock-to-output
at the fast corner, so each SRAM input gets a hold buffer.

SRAM contents are random after power-up and survive a reset, which is why the
interface requires the clear command after power-up.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Mode
     - Period
     - Declared as
     - Clocks
   * - ``core_clk``
     - func
     - 943 ps
     - Clock on its port
     - All event processing, both partitions
   * - ``axi_clk``
     - func
     - 1,886 ps
     - ``core_clk`` divided by two, on its own port
     - AXI4-Lite slave
   * - ``core_clk``, ``axi_clk``
     - shift
     - 10 ns
     - Two clocks with the same waveform
     - Scan chains, driven in phase by the tester

The chip's clock unit divides ``axi_clk`` from ``core_clk``, and the rising
edges arrive aligned. Declaring ``axi_clk`` as a generated clock makes each
path between the domains a synchronous path of one ``core_clk`` period, and
the clock tree balances the two clocks at the crossing registers. No
synchronizer is used between them.

Nothing inside the block can correct a skew between the two clock pins,
because the two branches meet only at our crossing registers. A late
``axi_clk`` eats into the hold margin of every core-to-AXI response bit, and
an early one into that of every request bit. The interface therefore limits
the pin skew to 40 ps either way, and the constraints add it to the setup
(30 + 40 ps) and hold (8 + 40 ps) uncertainty of the paths between the
domains. Only the request and response words and their handshakes cross,
so the extra hold margin costs few buffers.

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``scan_mode``
     - Use
   * - func
     - 0
     - 0
     - Normal operation
   * - shift
     - 1
     - 1
     - Scan load and unload at 100 MHz. All clock gates are open and the reset
       synchronizers are transparent

Setup is judged at SS (0.63 V, 100 C) and hold at SS and FF. The clock
uncertainty is 30 ps for setup and 8 ps for hold in both modes. On-chip
variation is 5%, early and late, on cells and nets, and the SRAMs get the
larger derate of `Memories`_ because they have only a typical view.
Slow-corner figures that involve an SRAM are estimates for that reason.

Each lane has one integrated clock gate behind a wrapper. It is open during
the lane's sweep, while its pipeline drains, and for a configuration access or
the clear of its banks. It clocks the pattern counter, the bank and bitmap read
side and the match pipeline. The bitmap write side, the lane FIFO with its end
tokens and the drain stay on the slice's ungated clock, because the drain must
empty the FIFO after the lane has stopped.

Resets
------

``core_rst_n`` and ``axi_rst_n`` are synchronized in the top, each in its own
domain, by synchronizers behind a wrapper. They are the only flip-flops with
an asynchronous reset, because ASAP7 has no scan flip-flop with one, and they
are kept off the scan chains. Each synchronizer output drives only plain
registers of its own clock. The AXI synchronizer drives the slave's copy.
The core synchronizer drives two early copies, one for the AXI slave and one
for the road port, and a chain of two registers whose output drives the core
logic's copies, one for each consumer: the registers, admission, the road
merge, the converter and each slice, which gets its copy as a synchronous
reset on its ``core_rst_n``.

Every other register reads a reset from a register of its own clock, or from a
register of a clock that is timed against its own, because the synchronizer
output falls asynchronously to both clocks. The AXI ready and valid outputs
are gated by the AXI copy, and ``road_valid`` (with the road merge's use of
``road_ready``) by the road port's early copy, so these outputs fall on the
first rising edge of that reset's clock after its pin falls. The core copy
cannot gate the AXI readies, because it launches on the ``core_clk`` edge one
cycle before the ``axi_clk`` edge that captures them, which leaves no time for
the 940 ps outside. The AXI slave therefore reads the core reset as the AND of
its early copy and a late copy beside it, taken from the same chain as the
core logic's copies. That AND falls on the first ``core_clk`` edge after the
pin falls and rises with the core logic's copies. It stops raising readies at
the first ``axi_clk`` edge at which it sees the reset low, and readies raised
before that take their access at the next ``axi_clk`` edge at the latest. The
core logic's copies fall two ``core_clk`` edges after the early ones, so that
access is taken while the core logic still runs and no access is taken while
it is in reset. What each reset does at the ports, edge by edge, is specified
in the interface.

The lane's registers behind its clock gate need gated clock edges to reset.
The gate's enable therefore includes the lane's registered reset, so the gate
opens for a reset whatever the registers held at power-up. At the shortest
pulse that the interface allows, with the pin low over one rising edge, the
synchronizer, the top's registers and the slice's register keep the lane's
reset high for three ``core_clk`` edges, and the gate passes all three. The
four-state check counts these edges in every lane.

Scan
----

Scan is full scan in the ``shift`` mode. Chains hold at most 256 flip-flops,
and each chain stays within one clock domain and one level. Lane gated clocks
count as the core domain, since the gates are open during shift. Partition
chains are brought out to the top's ``scan_in`` and ``scan_out`` one to one,
in the order given in the interface.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains (``am_pkg``)
     - Capacity
     - Estimated flip-flops
     - Per chain
   * - ``am_slice``
     - 20
     - 5,120
     - 3,600 (4,100 with 5 lanes)
     - 181
   * - ``am_converter``
     - 12
     - 3,072
     - 2,640
     - 220
   * - ``am_top``, core domain
     - 6
     - 1,536
     - 1,240
     - 207
   * - ``am_top``, AXI domain
     - 1
     - 256
     - 125
     - 125

The top therefore has 6 + 1 + 12 + 4 x 20 = 99 scan ports each way. The
converter has the least headroom (14%). If the trial synthesis finds more than
3,072 flip-flops there, the chain count in ``am_pkg`` has to change before RTL
freeze.

Timing budgets
--------------

Block ports
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (budget)
     - Left inside after uncertainty
   * - ``stub_*`` in
     - ``core_clk``
     - 380 ps
     - 533 ps
   * - ``road_valid``, ``road_data`` out
     - ``core_clk``
     - 420 ps
     - 493 ps
   * - ``road_ready`` in
     - ``core_clk``
     - 420 ps
     - 493 ps
   * - ``s_axi_*`` in and out
     - ``axi_clk``
     - 940 ps
     - 916 ps
   * - ``scan_in``, ``scan_out``
     - shift clocks
     - 4 ns
     - 5.97 ns

Each block port is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 5 fF in
the constraints. Budgets count from the mean clock arrival at the port
registers.

Partition ports
~~~~~~~~~~~~~~~

Every partition port other than the clock, the reset, scan and the slice
number is registered at both ends, in the partition and in the top, so each
such path is one register-to-register path through the partition pin. We
split its 943 ps as 60% outside and 40% inside. The partition's constraints
set an input and output delay of 566 ps on these ports, which leaves 347 ps
inside after the setup uncertainty. The top must fit the driving register's
clock-to-output and its wire (for an input of the partition), or the wire and
the capturing register's setup (for an output), into the same 566 ps. The
minimum delay is 0 on both sides, so each level fixes its own hold at its
pins. The split gives the top the larger share because the long wires are
outside. For example, the top places its second broadcast stage just below
each slice's ``ss_*`` pins, and its 566 ps are then mostly slack.

The stub ports of the converter use the same 566 ps, of which the block's
380 ps leave 186 ps for the top's wire from the west edge. The partitions'
``core_rst_n`` leaves a top register with nothing but wire behind it, and
inside the partition it is registered once and then fans out to every
register. It is therefore split the other way, 40% outside (377 ps) and 60%
inside, and the top drives it from a register of its own for each partition,
placed at that partition's pin. The ``slice_index`` strap is tied at the top
and is bounded by a 943 ps maximum delay with no hold check. In the shift mode
every partition port has 5 ns outside, half of the 10 ns period, which covers
the top's 4 ns tester budget and up to 1 ns of top wiring.

The sign-off command does not judge whether the levels' budgets match, so the
project's flat timing script checks the whole path across the pin. It also
holds every pin of the flat hierarchy to the standard cell libraries' 320 ps
slew limit, because a partition's timing view carries no slew limit on its
inputs and the top's sign-off therefore does not judge the slew where a top
net enters a partition; the top's sign-off ECO sets that limit on the design
before its repair. The top's
clock tree is balanced to the partitions' clock insertion delays, taken from
their timing models, so that the registers at both ends of a partition port
see the same clock.

Area and outlines
-----------------

Cell area is estimated from register counts, at 0.36 um2 per scan flip-flop,
0.08 um2 per other cell, one hold buffer on each SRAM input pin and tap and end
cells from the row geometry. Utilization counts standard cells, taps included,
and macros over the core area, without fill or decap.

.. list-table::
   :header-rows: 1

   * - Level
     - Registers counted
     - Flip-flops
   * - ``am_slice``, per lane
     - Pattern counter and control 24, bank inputs 105, pattern register 95,
       bitmap read registers 106, hit and majority 38, lane FIFO 136
     - 504
   * - ``am_slice``, shared
     - ID input and fill decode 168, row flags 768, bitmap write registers
       360, drain and event control 105, configuration 195
     - 1,596
   * - ``am_converter``
     - Per layer 406 (repeat history 208), six layers, and 200 shared
     - 2,636
   * - ``am_top``
     - Configuration buses 420, broadcast and admission 450, road relays,
       merge and trailer 254, registers and request hand-off 115, AXI slave
       125
     - 1,364

.. list-table::
   :header-rows: 1

   * - Item
     - ``am_slice``
     - ``am_converter``
     - ``am_top``
   * - Macros
     - 24 x 281 + 8 x 1,404 = 17,977
     - 6 x 351 = 2,107
     -
   * - Flip-flops
     - 3,612 x 0.36 = 1,300
     - 2,636 x 0.36 = 949
     - 1,364 x 0.36 = 491
   * - Other cells (planned cells less flip-flops)
     - 18,388 x 0.08 = 1,471
     - 16,364 x 0.08 = 1,309
     - 8,636 x 0.08 = 691
   * - Hold buffers
     - 4,560 x 0.08 = 365
     - 252 x 0.08 = 20
     -
   * - Taps and end caps
     - 301
     - 64
     -
   * - Total (um2)
     - 21,414
     - 4,449
     - 1,182
   * - Utilization
     - 52% base, 56% narrowed
     - 56%
     -
   * - Core area (um2)
     - 41,181 base, 38,239 narrowed
     - 7,944
     -

All partitions share one height H. The die is the converter, the four slices,
four channels of 10 um and a 10 um east column for the road output, with a
10 um band of the top above and below. For a ratio of 2.5 the partition height
is H = sqrt(P / 2.5), where P = 7,944 + 4 x 41,181 = 172,668 um2 is the
partition area, so H = 262.8 um.

.. list-table::
   :header-rows: 1

   * - Outline
     - Width (um)
     - Height (um)
   * - ``am_converter``
     - 30.2
     - 262.8
   * - ``am_slice``, base
     - 156.7
     - 262.8
   * - ``am_slice``, narrowed
     - 145.5
     - 262.8
   * - Block, base
     - 30.2 + 4 x 156.7 + 5 x 10 = 707.0
     - 262.8 + 2 x 10 = 282.8
   * - Block, narrowed
     - 662.2
     - 282.8

The base block is 2.50 times as wide as tall and the narrowed one 2.34. These
are estimates. Synthesis counts neither taps nor hold buffers, and the clock
tree adds cells, so the outlines are fixed at RTL freeze from the cell area of
a trial run after clock tree synthesis and hold repair, measured by the
project's utilization script.

Floorplan
---------

.. code-block:: text

   north  AXI, clock and reset pins
          +------+--+---------+--+---------+--+---------+--+---------+-----+
          | top band: AXI slave, registers, configuration fan-out           |
          +------+--+---------+--+---------+--+---------+--+---------+-----+
   west   | conv |  | slice 0 |  | slice 1 |  | slice 2 |  | slice 3 |     |  east
   stubs  | maps |ch| L0..L3  |ch|         |ch|         |ch|         |     |  roads
          +------+--+---------+--+---------+--+---------+--+---------+-----+
          | top band: broadcast stages, road relays, merge and output       |
          +------+--+---------+--+---------+--+---------+--+---------+-----+
   south  scan pins

Block
~~~~~

The converter is at the west end and the slices stand east of it in a row,
with channels of at most 10 um. The north band holds the AXI slave, the
registers and the configuration fan-out to the partitions' north pins, under
the AXI pins on the north edge. The south band holds the two broadcast stages
under the partitions' south pins, the road relays below each slice and the
merge, whose output register sits at the east edge next to the road pins.
Clock and reset pins are at the middle of the north edge, over the channel
between slices 1 and 2, and the AXI pins flank them; scan pins are on the
south edge.

The top builds the trunk of ``core_clk`` itself: a root buffer at the pin
drives one buffer for the north band's registers, one buffer beside each
partition's clock pin (through a west and an east branch buffer), and a feed
down the clock channel to the south band's registers. Every channel keeps
6 um of rows at half height and is otherwise empty. The clock channel's rows
hold the feed's repeater, and in every channel they hold the repeaters of the
other nets between the bands (resets, scan controls and the chains that run
through both bands): each such net gets one there, nearest its loads in the
far band, so that no wire runs the 263 um between the bands unbuffered. The
tree builder clusters only the registers below the two band
buffers, and delay buffers ahead of each group's buffer bring the north band,
the south band and every partition (pin arrival plus the internal latency
of its timing view) to one arrival, halfway between the slow and the fast
corner. ``axi_clk`` gets a delay chain at its root that brings its registers
to the north band's arrival, where the two clocks meet.

The south band carries the ID bus and the four slice road streams east and
west, about 220 wires. A 10 um band offers about 360 horizontal tracks on M4
and M6, so it is about 60% full before scan and buffering.

Converter
~~~~~~~~~

The six module maps are stacked in one column on the converter's east side in
N orientation, so their pins face the logic column to the west. Layer 0 is at
the south. The stack is 252 um of the 262.8 um height. Each layer's stub pins
are on the west edge within the height of its map, and its pipeline lies
between them. The ID bus leaves on the south edge and the configuration bus
enters on the north edge.

Slice
~~~~~

Each lane is a column. Its two banks are stacked on the west side in FN
orientation, facing east, and its six bitmaps are stacked on the east side in
N orientation, facing west. The lane logic sits in the channel between them,
which is 156.7 / 4 − 25.08 = 14.1 um wide (11.3 um narrowed). The bitmaps of
one lane stand back to back with the banks of the next, which needs no
channel. Bitmap k of every lane is at the same height, so each layer's fill
bus runs straight across the slice on M6 over the macros and reaches its
bitmaps. The bitmap stack is 201.6 um tall, and the remaining 61 um hold the
fill and drain logic at the south end and the configuration logic at the
north end.

Narrowed outline
~~~~~~~~~~~~~~~~

For the narrowed outline each slice gives up an east strip of 156.7 − 145.5 =
11.2 um, which takes it from 52% to 56%, and the slices move west so that the
channels stay at 10 um. The block becomes 44.8 um narrower. The RTL, the
converter and its abstract, and all pins on the block's west, north and south
edges stay as in the base outline, and so do the pins on each slice's west,
north and south edges relative to the slice. Both outlines are therefore
planned with all of these pins west of the narrowed east edges. The road pins
keep their order and move with the block's east edge. Inside the slice only
the lane columns move closer.

Power
-----

Each partition brings its supplies out as M6 straps, which are its supply
pins. The top's M7 straps cross the partitions, connect to their M6 straps at
each crossing and are the block's supply pins. The static drop limit of 3% per
rail is shared between the levels, because their drops add. The M7 straps are
0.544 um wide at a 5.4 um pitch. At 10.8 um the top's share came to 0.23% on
top of the slice's own 0.77%, which left 1.005% against the top's 1.0% (R17).

.. list-table::
   :header-rows: 1

   * - Level
     - Macro power
     - Grid planned for
     - Static drop
   * - ``am_slice``
     - 24 x 1.5 + 8 x 3 = 60 mW
     - 75 mW
     - 2.0%
   * - ``am_converter``
     - 6 x 1 = 6 mW
     - 20 mW
     - 2.0%
   * - ``am_top``
     -
     - 330 mW through its M7 grid
     - 1.0%

Macro power is the specification's: 1.5 mW per bitmap, 3 mW per bank and
1 mW per map. Cell power is planned at about 15 mW per 22,000 cells until
the workload run gives the activity. At the typical corner's 0.7 V the
partition share is 14 mV and the top's 7 mV, and a slice draws about 107 mA.

The kit's SRAM views carry placeholder power tables, about 1.3 pJ per clock
edge on each clock pin, which sign-off would count on top of the macro power
above. The build therefore makes copies of the SRAM Liberty views without
their power tables, and the flow and sign-off read those copies, so that each
macro counts at the specification's power. Power and drop figures from
these views are estimates.

Cells and layers
----------------

At most 25% of the cells of each level may be SLVT. Synthesis maps to LVT
and RVT cells, with flip-flops, buffers and ties in LVT. Timing repair may
swap in SLVT cells only up to that share.

.. list-table::
   :header-rows: 1

   * - Level
     - Signal routing
     - Supply pins
   * - ``am_converter``, ``am_slice``
     - M1 to M6
     - M6 straps
   * - ``am_top``
     - M1 to M7
     - M7 straps

RTL freeze
----------

RTL freeze was declared at commit ``071db43``, with ``LANES`` = 4. The last
RTL change before it came from the second review (S5: an enable during a
clear is refused). Line and branch coverage then stood at 96.5% and 93.4%
for ``am_converter``, 100% and 100% for ``am_slice`` and 98.8% and 97.0% for
``am_top``, against 90%, and coverage runs in CI from then on. Any later RTL
change needs a reason from a report, a review or a failing test.

The outlines are fixed from the cell area after the clock tree and hold
repair, counted as in `Area and outlines`_:

.. list-table::
   :header-rows: 1

   * - Level
     - Cells and taps (um2)
     - Macros (um2)
     - Target
     - Core for the target (um)
     - Core built (um)
   * - ``am_converter``
     - 2,216 (R06)
     - 2,107
     - 56%
     - 29.4 x 263.0
     - 29.4 x 263.0 (56.0% after the tree, R10)
   * - ``am_slice``, base
     - 3,953 (R10)
     - 17,977
     - 52%
     - 160.4 x 263.0
     - 160.5 x 263.0 (51.9% after the tree, 52.0% final, R21)
   * - ``am_slice``, narrowed
     - 3,953 (R10)
     - 17,977
     - 56%
     - 148.9 x 263.0
     - 149.0 x 263.0 (56.0% after the tree, R21 trial to global route)

Each partition's die adds 0.54 um on every side, and the cores are snapped
to the 0.054 um site (160.488 and 148.986 um). The slices were first built
at 158.0 um, the outline of the trial run (R10 to R20), and moved to the
outline of the target in R21. With them the block is 726 x 287 um (2.53:1)
and narrowed 680 x 287 um (2.37:1), with channels of 8 um. The outlines are
goals on ``die_area_um2`` in the specification's limits: 8,060 um2 for the
converter (8,042 built), 42,680 um2 for the slice (42,664 built) and
208,500 um2 for the top (208,362 built), and 39,650 and 195,300 um2 for the
narrowed slice and top.

References
----------

* *Next generation associative memory devices for the FTK tracking processor
  of the ATLAS experiment*
* *Modular Scheme for Designing Special Purpose Associative Memories and
  Beyond*
* *The VAMPIRE chip: A Vector-quantising Associative Memory Processor
  Implementing Real-time Encoding*
