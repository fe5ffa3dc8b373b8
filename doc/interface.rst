Prudhoe-AM interface
====================

This document gives everything that can be seen at the ports of ``am_top``,
``am_converter`` and ``am_slice``, and every register that software can reach.
It is written so that a testbench and a reference model can be built from it
alone. Sizes are for ``LANES`` = 4. All clocks are rising-edge, and a "cycle"
is a ``core_clk`` cycle unless it says otherwise.

Block ports (``am_top``)
------------------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - north
     - Core clock, 943 ps
   * - ``axi_clk``
     - in
     - 1
     -
     - north
     - AXI clock, ``core_clk`` divided by two, rising edges aligned
   * - ``core_rst_n``
     - in
     - 1
     - async
     - north
     - Core reset, active low
   * - ``axi_rst_n``
     - in
     - 1
     - async
     - north
     - AXI reset, active low
   * - ``stub_valid``
     - in
     - 6
     - core
     - west
     - Bit k: a word for layer k is present this cycle
   * - ``stub_last``
     - in
     - 6
     - core
     - west
     - Bit k: the word of layer k is the end word of an event
   * - ``stub_data``
     - in
     - 192
     - core
     - west
     - Layer k uses bits ``32k+31:32k``
   * - ``road_valid``
     - out
     - 1
     - core
     - east
     - A road or trailer word is on ``road_data``
   * - ``road_ready``
     - in
     - 1
     - core
     - east
     - The receiver takes the word; a word moves when both are 1
   * - ``road_data``
     - out
     - 32
     - core
     - east
     - Road word or trailer word
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[19:0]``
     - in, out, in
     -
     - axi
     - north
     - Write address channel
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     -
     - axi
     - north
     - Write data channel
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     -
     - axi
     - north
     - Write response channel
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[19:0]``
     - in, out, in
     -
     - axi
     - north
     - Read address channel
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     -
     - axi
     - north
     - Read data channel
   * - ``scan_en``
     - in
     - 1
     -
     - south
     - Scan shift enable
   * - ``scan_mode``
     - in
     - 1
     -
     - south
     - Test mode: opens every clock gate, reset synchronizers transparent
   * - ``scan_in``, ``scan_out``
     - in, out
     - ``TOP_SCAN_PORTS``
     -
     - south
     - One bit per scan chain of the whole block

``TOP_SCAN_PORTS`` is the sum of the chains of the top's own logic, the
converter and the four slices, as given in ``am_pkg``. Chain order on these
ports is: the top's core-domain chains, the top's AXI-domain chain, the
converter's chains, then slice 0 to slice 3.

Clocks
~~~~~~

``axi_clk`` is ``core_clk`` divided by two in the chip's clock unit, and every
path between the two domains is timed as a synchronous path. The two clocks
reach our pins through separate branches, so the integrator must keep the
rising edges of ``axi_clk`` within 40 ps of the matching edges of
``core_clk`` at the pins, either way. Our constraints add these 40 ps to the
setup and hold uncertainty of every path between the domains, in both
directions (70 ps for setup and 48 ps for hold).

Stub words
~~~~~~~~~~

Stubs are valid-only. Nothing can hold a layer, so the block never asks for a
pause. A data word (``stub_last`` = 0) is:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31:24
     - Module number, addresses the layer's module map
   * - 23:0
     - Local position within the module

The end word (``stub_last`` = 1) closes the layer's part of an event and
carries no stub. Bits 7:0 hold the upstream event number and bits 31:8 are
ignored. An empty layer sends only its end word. Upstream numbers events
consecutively modulo 256, every layer sees every event, and the layers may be
skewed from each other by at most two events.

Superstrip ID
~~~~~~~~~~~~~

A module map entry is 32 bits:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - Valid
   * - 20:16
     - Scale, a right shift of 0 to 31
   * - 11:0
     - First superstrip of the module

The ID of a stub is ``(first + (position >> scale)) mod 4096``. A stub whose
map entry has valid = 0 is dropped and counted in ``MAP_MISS_COUNT``. Bits
30:21 and 15:12 of the entry are stored and read back, and have no effect.

The repeat filter of each layer keeps the last 16 IDs that the layer
forwarded in the current event. An ID equal to one of them is dropped and
counted in ``REPEAT_COUNT``; any other ID is forwarded and enters the history,
pushing out the oldest. The history is emptied by the layer's end word.

The converter's counters leave out words that alignment or a stop discards,
and include the words of events that the top later refuses.

Event alignment
~~~~~~~~~~~~~~~

After a core reset, and whenever ``CTRL.ENABLE`` goes from 0 to 1, the
converter discards all six layers until they are aligned on one event:

1. From the start of alignment, each layer discards words and records the
   number ``n_k`` of the latest end word that it has received since then.
2. When all six layers have recorded a number, that is, in the cycle in which
   the last layer receives its first end word, the first forwarded event is
   ``E = n_max + 2`` (mod 256), where ``n_max`` is the latest of the six
   numbers recorded then, including end words that any layer receives in
   that cycle, compared modulo 256 relative to layer 0 as signed 8-bit
   differences. Every layer is then inside an event before ``E``.
3. Each layer goes on discarding until the latest end word that it has
   discarded since alignment started is numbered ``E - 1`` or later (a
   signed 8-bit compare), and forwards every word after it. The words that
   arrive in the cycle in which ``E`` is found are already judged against
   ``E``. Only upstream numbering errors can make a layer forward from that
   cycle, and the event that it forwards is then flagged as a mismatch.
   ``STATUS.ALIGNED`` is 0 after a core reset and after each rise of
   ``ENABLE``, and becomes 1 when the first forwarded word reaches the top.
   When ``ENABLE`` rises during a stop, a word of the stopping event that
   reaches the top after the rise also sets it.

After a write that sets ``ENABLE``, end words count for alignment from the
fourth cycle after the write was accepted. If ``ENABLE`` was set during a
stop, they count from the sixth cycle after the stop's last end word.

For example, the block is enabled before any layer has ended event 7. Layer
0 ends event 7 at cycle 100 and sends words of event 8 from cycle 101, and
layer 5 is the last to end event 7, at cycle 140. Then ``n_max`` = 7 and
``E`` = 9. Event 8 is discarded on every layer, including the words that layer
0 sent before cycle 140, and event 9 is the first event forwarded, whole on
all six layers.

From then on each layer expects its end words to be numbered ``E``, ``E+1``
and so on. The forwarded end word always carries the expected number. When the
received number differs, the forwarded end word also carries the mismatch
flag, ``MISMATCH_COUNT`` counts it, and the trailer of that event shows it.
The expected number is not resynchronized to the received one.

Disable
~~~~~~~

When ``CTRL.ENABLE`` goes to 0, the converter stops at an event boundary. It
takes the latest event of which any layer has forwarded a word (the end word,
or a stub with a valid map entry), lets every layer forward up to and
including its end word of that event, and discards every word after it. An
event that was forwarded in part therefore always completes, as long as
upstream keeps sending. A write that clears ``ENABLE`` completes every event
whose first forwarded word was on the stub ports no later than the cycle in
which the write was accepted, and no event that begins after it. When
``CTRL.ENABLE`` is set again before the converter has stopped, the stop
completes first and alignment starts after it. The block is idle once the
converter has stopped, every admitted event has left as a trailer and no
clear is running.

For example, ``ENABLE`` falls while layer 0 is inside event 20 and layer 5
is still inside event 19. Layer 0 forwards the rest of event 20 and stops
after its end word. Layer 5 forwards the rest of event 19 and all of event
20, and stops after its end word of event 20. The block becomes idle once
event 20 has left, and until then configuration accesses other than to
``CTRL`` are refused.

Road port
~~~~~~~~~

``road_valid``/``road_ready`` follow the usual valid/ready rules: once
``road_valid`` is 1 it stays 1 and ``road_data`` holds until the word is
taken. ``road_ready`` may be held low for any time. No road is lost while it
is low; the lanes pause their sweeps and, when both buffers of a slice are
held, further events are refused (see admission).

Road word (bit 31 = 0):

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0
   * - 30:29
     - Slice, 0 to 3
   * - 28:26
     - Lane within the slice
   * - 25:17
     - Pattern address within the lane, 0 to 511
   * - 16:11
     - Hit mask, bit k set when layer k hit
   * - 10:8
     - 0
   * - 7:0
     - Event tag, the event number of the event's end words

Trailer word (bit 31 = 1), one per admitted event, after all of its roads:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30:28
     - Events refused since the previous admitted event, saturating at 7
   * - 27
     - Event-number mismatch on some layer of this event
   * - 26:13
     - Number of road words of this event
   * - 12:8
     - 0
   * - 7:0
     - Event tag

Ordering rules:

* Events leave in the order in which they were admitted, and no road of an
  event leaves after that event's trailer or before the previous event's
  trailer.
* The roads of one lane leave in increasing pattern address.
* Between lanes and slices, the order of the roads within an event is free.
  (In practice the slice drain serves the lane whose head road has the lowest
  pattern address, the lowest-numbered lane on a tie, and the top merge
  serves the slices by the same rule.)

Matching
~~~~~~~~

A pattern holds six fields, one per layer, each a 12-bit ID and two
don't-care bits, and a valid bit. For layer k the field matches every ID
whose bits 11:2 equal the field's, and whose bits 1:0 equal the field's
wherever the corresponding don't-care bit is 0. A don't-care value of 3
therefore matches four consecutive IDs. Layer k hits when one of the IDs that
the field matches was forwarded on layer k in the event. A valid pattern fires
a road when the number of layers that hit is at least ``THRESHOLD``. An
invalid pattern never fires. A road's hit mask lists the layers that hit.

Every lane tests all 512 of its patterns against every admitted event, so an
event's roads are exactly the firing (slice, lane, address) triples.

At one event per 636 cycles, an event with at most 150 roads never causes a
refusal, however its roads fall on slices, lanes and addresses. The worst
case is six lanes, four of them in one slice, firing on the same lowest
addresses. An event whose roads are spread evenly over its sweep may carry
up to 600. A heavier event, or one whose roads bunch up, still leaves whole,
but the event after next may be refused, and the refusal is counted.

Event admission
~~~~~~~~~~~~~~~

The top admits or refuses each event once, when the first forwarded word of
that event on any layer reaches it. The event is admitted when every slice
holds fewer than two events, counting an event as held from its admission to
the end of its sweep. A refused event is dropped whole, on every layer,
including its end words. The refusal is counted in ``REFUSED_COUNT`` and in
bits 30:28 of the next admitted event's trailer.

Latency
~~~~~~~

Latency is counted from the cycle in which the last stub word of an event
(the last end word over the six layers) is on ``stub_data`` to the cycle in
which its trailer is taken from ``road_data``. With ``road_ready`` held at 1,
and no road or end word waiting at a slice drain or at the top merge, it is at
most 545 cycles. The block accepts an event every 636 cycles as long as the
words of each event on all six layers lie within one 636-cycle slot. Skew
between layers stretches that window: with one event of skew, about one event
in three is refused at that rate, and with two events about half.

AXI4-Lite slave
---------------

The slave runs on ``axi_clk`` and serves one access at a time. A write is
accepted when address and data are both valid, in one cycle
(``s_axi_awready`` and ``s_axi_wready`` rise together). When a read and a
write are both waiting, the write is taken first. The response follows once
the core side has done the access, which takes a variable number of cycles.

The slave takes an access only at an edge where its handshake happens, that
is, with VALID and READY both high at that edge. An access whose handshake
never happened has no effect. For example, a master that is reset after the
slave has raised its readies drops its valids, and nothing is taken.

``s_axi_wstrb`` must be ``4'b1111``. The strobe is checked in the core after
the address decode, so a write with any other strobe is answered with DECERR
when its address does not decode and with SLVERR when it does, and has no
effect.

Responses: OKAY (0), SLVERR (2) for an access that the block refuses, and
DECERR (3) for an address that nothing decodes. A refused or undecoded access
has no effect, and a read so answered returns 0.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Meaning
   * - ``0x00000``
     - ``CTRL``
     - RW
     - 0
     - Bit 0 ``ENABLE``
   * - ``0x00004``
     - ``THRESHOLD``
     - RW
     - 5
     - Bits 2:0, the number of layers that must hit, 1 to 6
   * - ``0x00008``
     - ``COMMAND``
     - W
     -
     - Writing bit 0 = 1 starts the clear command; reads return 0
   * - ``0x0000C``
     - ``STATUS``
     - R
     -
     - Bit 0 ``ENABLE``, bit 1 ``IDLE``, bit 2 ``CLEAR_BUSY``, bit 3 ``ALIGNED``
   * - ``0x00010``
     - ``EVENT_COUNT``
     - R
     - 0
     - Trailers sent, 16 bits, saturating
   * - ``0x00014``
     - ``REFUSED_COUNT``
     - R
     - 0
     - Events refused, 16 bits, saturating
   * - ``0x00018``
     - ``CONFIG``
     - R
     -
     - Bits 3:0 lanes per slice, bits 7:4 slices (4)
   * - ``0x00100``
     - ``MAP_MISS_COUNT``
     - R
     - 0
     - Stubs dropped for an invalid map entry, all layers, 16 bits, saturating
   * - ``0x00104``
     - ``REPEAT_COUNT``
     - R
     - 0
     - Stubs dropped by the repeat filters, 16 bits, saturating
   * - ``0x00108``
     - ``MISMATCH_COUNT``
     - R
     - 0
     - End words with an unexpected number, 16 bits, saturating
   * - ``0x02000 + 0x400 k + 4 m``
     - module map
     - RW
     - random
     - Entry of module m (0 to 255) of layer k (0 to 5)
   * - ``0x40000 + 0x10000 s + 0x2000 l + 16 p + 4 w``
     - pattern
     - RW
     - random
     - Word w (0 to 2) of pattern p (0 to 511) of lane l, slice s

Every other address, an address whose bits 1:0 are not 0, and a pattern word
3 or a lane at or above the number of lanes, is answered with DECERR. DECERR
ranks ahead of SLVERR. A write to a read-only register is answered with
SLVERR. Register bits that the table does not name are ignored on writes and
read as 0, and the ``THRESHOLD`` check looks at bits 2:0 only.

Pattern words:

.. list-table::
   :header-rows: 1

   * - Word
     - Bits 13:0
     - Bits 29:16
     - Bit 31
   * - 0
     - layer 0
     - layer 1
     -
   * - 1
     - layer 2
     - layer 3
     -
   * - 2
     - layer 4
     - layer 5
     - valid

Each 14-bit field is ``{don't-care[1:0], ID[11:0]}``. Other bits are written
as 0 and read as 0.

Rules for configuration accesses
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Module maps, patterns, ``THRESHOLD`` and ``COMMAND`` can be accessed only
  while ``ENABLE`` is 0 and the block is idle. Any other access to them is
  answered with SLVERR and has no effect. A ``THRESHOLD`` write of 0 or 7 is
  answered with SLVERR.
* Pattern words 0 and 1 are written into a staging register of the slice,
  shared by all of its lanes and patterns. A write of word 2 writes the
  pattern from the staging register and word 2 at once. So a pattern is
  written as words 0, 1, 2 in any order that ends with 2, and a write of word
  2 alone stores whatever the staging register last held, which is undefined
  after power-up. Reads return the stored pattern, never the staging
  register.
* The clear command zero-fills every module map and pattern bank, all in
  parallel, in 256 cycles, and ``CLEAR_BUSY`` is 1 until it has ended. A
  ``STATUS`` read accepted 266 or more cycles after the ``COMMAND`` write was
  accepted reads ``CLEAR_BUSY`` as 0. While the clear runs the block is not
  idle, so a map or pattern access issued straight after the command is
  refused, and so is a second clear. A refused write of pattern word 0 or 1
  leaves the staging register unchanged, and the clear does not touch it
  either. Software must issue the clear after power-up, because SRAM
  contents are random then and survive a reset.
* After ``ENABLE`` is cleared the block stays busy until the stop has ended
  and every admitted event has left, so a clear issued while an event is
  still swept or drained is refused.
* ``CTRL`` can be written at any time, except that a write that sets
  ``ENABLE`` while ``CLEAR_BUSY`` is 1 is answered with SLVERR and has no
  effect, because the lanes would sweep banks that are still being zeroed.
  Clearing ``ENABLE`` stops the block at an event boundary (see Disable), and
  setting it starts alignment.

Resets
------

Each reset is asynchronous at the port and active low. A pin must stay low
over at least one rising edge of its own clock. The reset is synchronized in
its own domain and distributed as a registered synchronous reset. Below,
edge 1 is the first rising edge of the named clock after the pin falls, or
after it rises.

Core reset alone (``core_rst_n`` low):

* Event processing stops and every register of the core domain returns to
  its reset value, ``ENABLE`` to 0 and ``THRESHOLD`` to 5. Lanes, FIFOs,
  buffers and admission state are emptied.
* The core logic takes its reset values from ``core_clk`` edge 4 after the
  pin falls. After the pin rises it is in reset through ``core_clk`` edge 5
  and runs from edge 6.
* ``road_valid`` is 0 from ``core_clk`` edge 1 after the pin falls through
  edge 5 after it rises, and rises again with the first road word after
  that. The stub ports are ignored while the core logic is in reset.
* SRAM contents are kept.
* A clear in progress stops. The clear zeroes rows 0 to 255 of every map and
  bank, one row a cycle, the maps one row behind the banks, so the rows below
  the one it had reached read zero and the others keep their contents. For
  example, after a core reset in mid-clear, rows from 94 in the maps and from
  95 in the banks keep their contents. Software must issue the clear again.
* The slave sees the reset at the first rising edge of ``axi_clk`` after
  ``core_clk`` edge 1, that is at ``core_clk`` edge 2 or 3, and raises no
  ready from then on. Readies that it raised before, at ``core_clk`` edge 1
  at the latest, fall at the next ``axi_clk`` edge, where they take the
  access if its valids are still high. So ``s_axi_awready``,
  ``s_axi_wready`` and ``s_axi_arready`` are 0 from the second rising edge
  of ``axi_clk`` after ``core_rst_n`` falls, every access is taken by
  ``core_clk`` edge 3, before the core logic enters reset, and none is taken
  while it is in reset. After the pin rises the slave raises a ready
  again at the first ``axi_clk`` edge from ``core_clk`` edge 6 at which it
  has no access outstanding, so the first access after the reset is taken
  at ``core_clk`` edge 8 or later.
* An AXI access that the slave had accepted and had not answered by the
  first rising edge of ``axi_clk`` after ``core_rst_n`` falls is answered
  with SLVERR. An access answered on that edge can be answered OKAY, with
  the effect or data of the access that the core side completed. A write
  answered with SLVERR may or may not have taken effect.

AXI reset alone (``axi_rst_n`` low):

* The slave returns to idle and every response in progress is dropped. The
  core keeps running and its registers keep their values.
* ``s_axi_awready``, ``s_axi_wready``, ``s_axi_arready``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are 0 from ``axi_clk`` edge 1 after the pin falls,
  and the slave's state takes its reset values from edge 2. After the pin
  rises the slave is in reset through ``axi_clk`` edge 3 and runs from
  edge 4.
* An access that the slave had accepted is completed by the core side (a
  write takes effect), and its response is discarded.
* The readies stay 0 during the reset, and afterwards until the core side
  has no access outstanding.

No port accepts a transfer while the logic behind it is in reset.

Partition ports
---------------

Every partition port is registered at the partition's edge, except the clock,
the reset, scan and the slice number. The partitions' ``core_rst_n`` is the
top's synchronized reset after three ``core_clk`` registers of the top, the
core logic's copy, and acts synchronously.

``am_converter``
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - north
     - Clock and synchronous reset
   * - ``stub_valid``, ``stub_last``, ``stub_data``
     - in
     - 6, 6, 192
     - west
     - As at the top
   * - ``ss_valid``, ``ss_last``, ``ss_id``
     - out
     - 6, 6, 72
     - south
     - ID bus, layer k on ``ss_id[12k+11:12k]``
   * - ``cfg_enable``
     - in
     - 1
     - north
     - ``CTRL.ENABLE``
   * - ``cfg_clear``
     - in
     - 1
     - north
     - One-cycle pulse, starts the zero fill of the maps
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - north
     - Request, ``cfg_addr`` is the AXI address bits 15:0
   * - ``cfg_resp``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - north
     - Response pulse, address error, read data
   * - ``cfg_idle``
     - out
     - 1
     - north
     - Disabled and stopped, pipeline empty, no clear running
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, ``CONV_SCAN_CHAINS``
     - south
     - Scan

``am_slice``
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Edge
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - north
     - Clock and synchronous reset
   * - ``slice_index``
     - in
     - 2
     - north
     - Tied at the top, 0 to 3
   * - ``ss_valid``, ``ss_last``, ``ss_id``
     - in
     - 6, 6, 72
     - south
     - Admitted ID bus from the top's broadcast
   * - ``ss_release``
     - out
     - 1
     - south
     - One-cycle pulse, the slice has released an event buffer
   * - ``road_valid``, ``road_ready``, ``road_data``
     - out, in, out
     - 1, 1, 32
     - south
     - Road words and the slice end word
   * - ``cfg_threshold``
     - in
     - 3
     - north
     - ``THRESHOLD``
   * - ``cfg_clear``
     - in
     - 1
     - north
     - One-cycle pulse, starts the zero fill of the banks
   * - ``cfg_valid``, ``cfg_write``, ``cfg_addr``, ``cfg_wdata``
     - in
     - 1, 1, 16, 32
     - north
     - Request, ``cfg_addr`` is the AXI address bits 15:0
   * - ``cfg_resp``, ``cfg_err``, ``cfg_rdata``
     - out
     - 1, 1, 32
     - north
     - Response pulse, address error, read data
   * - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, ``SLICE_SCAN_CHAINS``
     - south
     - Scan

ID bus words
~~~~~~~~~~~~

A data word on layer k carries the 12-bit ID. An end word carries:

.. list-table::
   :header-rows: 1

   * - Bits
     - From the converter
     - From the top to the slices
   * - 7:0
     - Expected event number
     - The same
   * - 8
     - Mismatch on this layer
     - The same
   * - 11:9
     - 0
     - Events refused before this one, saturating at 7

The slice end word on its ``road_data`` has bit 31 = 1, bits 30:28 and bit 27
from its event's end words (refusals, and the OR of the six mismatch flags),
bits 26:8 = 0 and bits 7:0 the event tag.

Configuration bus
~~~~~~~~~~~~~~~~~

The top drives ``cfg_valid`` for one cycle with ``cfg_write``, ``cfg_addr``
and ``cfg_wdata``, and holds no other request to that partition until the
partition answers with ``cfg_resp`` for one cycle. With a read, ``cfg_rdata``
is valid in that cycle. ``cfg_err`` = 1 in that cycle means the address is
not decoded there, and the access had no effect. A partition answers every
request, within 8 cycles.

Converter addresses: a map entry at ``0x2000 + 0x400 k + 4 m``, and the
counters at ``0x100``, ``0x104`` and ``0x108``. Slice addresses: bits 15:13
lane, 12:4 pattern, 3:2 word.
