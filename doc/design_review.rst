Prudhoe-AM design review
========================

The plan was reviewed before any design work by readers who had no part in
writing it and were given only the requirements and the plan. They worked
concrete cases through it (area and pin counts against the floorplan, budgets
across boundaries and corners, the clock and power plans, and the design's own
hazards) and reported only faults they could show with a failing case. Every
finding below is fixed in *Prudhoe-AM plan* and *Prudhoe-AM interface*.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - R1
     - The lane clock gate closed one cycle after the last push, so the drain
       could not pop the lane FIFO or its end token. Roads and end tokens
       waited about 120 cycles for the next sweep, and a token left at the
       head produced a second end word with wrong event tags.
     - High
     - The gate clocks only the pattern counter, the read side and the match
       pipeline. The FIFOs, end tokens and drain run on the slice's ungated
       clock.
     - Bench run ``corners``: roads at address 511 in every lane, and an
       event without roads followed by idle cycles
     - Passes (commit ``e0082d1``)
   * - R2
     - The row flags were cleared when address 511 left the pattern counter,
       while patterns 509 to 511 were still being read and matched. Their rows
       read as empty, and up to 48 roads per event were lost.
     - High
     - A sweep ends when the last pattern of the last lane leaves the majority
       stage. The flags are cleared and the buffer released only then.
     - Bench run ``corners``: roads at addresses 509 to 511
     - Passes (commit ``e0082d1``)
   * - R3
     - The latency table left out the end word and assumed no queuing. With
       12 lanes firing at address 511, the roads queue for 11 cycles at the
       drains and the merge, and the event takes 546 cycles.
     - Medium
     - The table counts the end word and leaves 10 cycles spare. Contention is
       defined and excluded, and the workload places its patterns so that no
       two roads leave the sweep in the same cycle.
     - Bench run ``workload``: its latency figure
     - Passes (commit ``e0082d1``)
   * - R4
     - Each slice sampled the threshold at its own sweep start. Slices start
       in different cycles, so a threshold write between two starts split one
       event between two thresholds.
     - Medium
     - ``THRESHOLD`` can be written only while the block is disabled and
       idle, and any other write is answered with SLVERR.
     - Bench run ``backpressure``: threshold writes while running are
       refused and change nothing
     - Passes (commit ``e0082d1``)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - L1
     - Layer 0 ended each event at offset 600 and layer 1 was empty. A reset
       released at offset 300 let layer 0's first end word close event N and
       layer 1's close event N+1, and the block paired them from then on
       without a flag.
     - High
     - The end word carries the upstream event number. After a reset or an
       enable the converter discards each layer until all six align on one
       number, and a mismatch while running is flagged in the trailer and
       counted.
     - Bench run ``core_reset``: a core reset alone in mid-traffic with
       skewed layers, and an enable in mid-traffic
     - Passes (commit ``e0082d1``)
   * - L2
     - With threshold 1 or with ``road_ready`` low, events arrived faster
       than they drained. Each slice counted its waiting events on its own,
       the slice served last overflowed first, and trailers joined end words
       of different events.
     - High
     - The top admits or refuses each event once for all slices, when its
       first word arrives. A refused event is dropped whole and counted in the
       next trailer, and a slice holds at most two events.
     - Bench run ``backpressure``: ``road_ready`` held low for several
       events, and threshold 1
     - Passes (commit ``e0082d1``)
   * - L3
     - A pattern read in flight on the configuration bus completed after an
       AXI reset alone, and its data was returned for the status read issued
       in the first cycle after the reset.
     - High
     - After an AXI reset the ready outputs stay low until the core side has
       no request outstanding.
     - Bench run ``axi_reset``: an AXI reset during a configuration read,
       then a read in the first cycle after the reset
     - Passes (commit ``e0082d1``)
   * - L4
     - SRAM contents are random after power-up and survive a reset. Unloaded
       patterns fired roads (in simulation, X on ``road_valid``), and
       unwritten map entries turned stubs into random IDs.
     - High
     - A clear command, accepted only while the block is disabled,
       zero-fills every bank and map. Software issues it after power-up.
     - Bench run ``clear``: part of the patterns and maps loaded
       after a clear, with SRAM models that start at X
     - Passes (commit ``e0082d1``)
   * - L5
     - The fault of R4, reached through a long ``road_ready`` stall.
     - Medium
     - As R4.
     - Bench run ``backpressure``
     - Passes (commit ``e0082d1``)

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - B1
     - A register on every SRAM input pin is 4,560 flip-flops per slice. With
       the 768 row flags that is about 1,940 um2 of scan flip-flops, and with
       a hold buffer on each SRAM input about 3,500 um2 of cells. The slice
       then planned at 155 x 255 um came to 54.4% on the base outline and
       58.6% narrowed.
     - High
     - An SRAM input may be driven through a decode from its register, so a
       fill write's data and mask are decoded from the registered row and
       column. Cell area is estimated from register counts, and the outlines
       are fixed from a trial run after clock tree synthesis and hold repair.
     - The utilization script on the trial run, for both outlines
     - Base outline passes on the final layouts (converter 56.0%, slice
       52.9%, R16). The narrowed outline is not built yet
   * - B2
     - The kit's SRAM views charge 1.345 pJ per clock edge on every clock
       pin, about 5 mW per bitmap at the core clock, and sign-off adds the
       specified macro power on top. The IR run would see about twice the
       planned slice current.
     - Medium
     - The flow and sign-off read copies of the SRAM views that the build
       makes without their power tables, so each macro counts at the
       specified power. Figures from them are marked as estimates.
     - The sign-off power and IR drop checks of each partition, with the
       macro power shown in the report
     - Passes in both partitions: converter 11.4 mW and 0.30% drop, slice
       66.5 mW and 0.77% drop (R16). The top passes with 281 mW and 0.53%
       drop, its M7 straps at a 5.4 um pitch (R18); at 10.8 um it was
       1.005% (R17)
   * - B3
     - The road port bounds an event's roads, but no bound was stated. A
       heavier event kept its sweep running into the next event's fill.
     - Medium
     - The specification states a maximum road count per event, the lane
       FIFO depth is sized against it, and an event above it may cause a
       later one to be refused. The workload includes one event at the bound.
     - Bench run ``workload``: its event interval figure, with one event at
       the bound
     - Passes (commit ``e0082d1``)

Changes after the review
------------------------

While the road bound was derived for the plan, it turned out that a drain
serving the lowest-numbered lane first lets a paused lane wait until every
lane ahead of it has finished its sweep. Its remaining patterns are then swept
afterwards, and an event of the bound can take up to 512 cycles plus its road
count. The plan therefore orders the slice drain and the top merge by pattern
address first. The ``workload`` run's event at the bound covers it.

Event alignment first recorded each layer's first end word. With two events
of skew a leading layer could pass further end words before the last layer
sent its first one, and so already be inside the first forwarded event and
lose part of it. Alignment now records each layer's latest end word.

Both changes were reviewed in the same way as the plan, by a reader who had
no part in them and got only the requirements and the specification. The
findings:

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - C1
     - With layer 5 one event behind layer 0 and events every 636 cycles,
       event N's last end word arrives 1,271 cycles after its first word, its
       sweep starts after event N+2 reaches admission, and N+2 is refused.
       One event of skew refuses about one event in three at that rate, two
       events about half.
     - High
     - The specification states that the 636-cycle rate and the road bound
       hold while each event's words on all six layers lie within one slot,
       and gives the refusal rates under skew. A third buffer does not fit,
       because a bitmap holds exactly two.
     - Bench run ``random`` (skew, with refusals counted against the
       trailers)
     - Passes (commit ``e0082d1``); no run yet measures the refusal rate
   * - C2
     - With ``road_ready`` low, a lane that fires on patterns 504 to 511 with
       three FIFO entries taken leaves no entry for its end token, if the
       token is not counted.
     - Medium
     - None needed in the design: the end token goes down the lane pipeline
       as a 513th slot under the same issue rule, so it always has an entry.
       The plan now says so.
     - Bench run ``corners``: a lane fires on 504 to 511 behind full FIFOs
       with ``road_ready`` low, and the trailer must follow
     - Passes
   * - C3
     - An end word that a layer receives in the cycle in which the last layer
       sends its first end word: if it were not counted, the layer would have
       passed end word E-1 already and discard for 256 events.
     - Low
     - The specification says that end words of that cycle count, as the
       converter already did.
     - Converter unit bench, case of a layer passing end words before layer
       0's first
     - Passes
   * - C4
     - A wrong number on a layer's end word E-1 kept that layer discarding
       for 256 events, since discarding ended only on an exact match.
     - Low
     - Discarding ends at the first end word numbered E-1 or later, by a
       signed 8-bit compare.
     - Bench run ``core_reset``: layer 3's end word E-1 carries E+3 across
       the 255/0 wrap
     - Passes
   * - C5
     - The specification did not say when ``STATUS.ALIGNED`` returns to 0.
     - Low
     - It is 0 after a core reset and after each rise of ``ENABLE``, as the
       RTL already did.
     - Bench run ``core_reset`` (enables in mid-traffic)
     - Passes (commit ``e0082d1``)

Second review of the plan
-------------------------

A second review of the plan was made in the same way, by reading only. The
cases it raised were checked on the design with directed tests.

.. list-table::
   :header-rows: 1
   :widths: 5 33 8 28 18 8

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - S1
     - The lane's pattern counter and match pipeline run on the gated lane
       clock with a synchronous reset. If the gate stayed closed at
       power-up, random valid flags would survive the reset, and after the
       clear they would push false roads.
     - High
     - None needed in the design. The gate's enable includes the lane's
       reset, so it opens for every reset. At the shortest reset (the pin
       low over one rising edge, now stated in the interface) the lane sees
       its reset on three edges, all of them through the gate.
     - Four-state check: lane flags are 0 after the power-up reset, the
       clear and a short reset, no road word leaves, and every lane counts
       gated edges with its reset high. A lane without the reset term in its
       enable fails it.
     - Passes
   * - S2
     - Layers cut at different points. At an enable, layer 0 ends event 7 at
       cycle 100 and sends event 8 from cycle 101, while layer 5 ends event 7
       at cycle 140. At a disable, layer 0 is inside event 20 and layer 5
       still inside event 19. Stopping each layer at its own next end word
       would leave event 20 without layer 5's end word, and the block would
       never become idle.
     - High
     - None needed in the design. Alignment starts at ``n_max + 2``, so
       event 8 is discarded on every layer. A stop carries every layer
       through its end word of the latest event that any layer has begun.
       The interface gives both cases as examples.
     - Bench run ``skew``: both cuts, with the roads, trailers,
       ``STATUS.IDLE`` and ``ALIGNED``, and map and pattern accesses after
       the stop
     - Passes
   * - S3
     - Lanes 0 and 1 of a slice fire on patterns 0 to 299. The 600 roads
       stretch the sweep by about 300 cycles and the event after next is
       refused, although the event is within the stated bound.
     - Medium
     - The 600 roads hold for spread roads only. The plan now derives the
       count that holds for any distribution. The worst case is six lanes,
       four of them in one slice, firing on the same lowest addresses, and
       the first refusal comes at 162 roads. The interface guarantees 150
       and states both counts.
     - Bench run ``bunched``: 150 roads in the worst distribution with
       nothing refused, then 192 with exactly the event after next refused
       and counted
     - Passes
   * - S4
     - ``core_clk`` and ``axi_clk`` reach the pins through separate
       branches, but the plan assumed aligned edges and the crossing paths
       had only the 8 ps of hold uncertainty. A late ``axi_clk`` would make a
       response bit that signs off with 10 ps of hold slack miss hold in the
       chip.
     - Medium
     - The interface limits the pin skew to 40 ps either way, and the top's
       constraints add it to the uncertainty of every path between the two
       clocks in both directions (70 ps setup, 48 ps hold).
     - ``signoff`` timing of ``am_top`` in both modes, at SS and FF
     - Passes at SS, TT and FF in both modes on every path between the
       clocks (R18). The one setup miss at SS (-11.8 ps) is on
       ``road_ready``, inside ``core_clk``
   * - S5
     - The clear command against other accesses. A pattern written straight
       after the command would be zeroed later. A clear after a disable
       during a sweep would zero the banks being swept. An enable during a
       clear would sweep banks that are still being zeroed.
     - High
     - Maps, patterns and ``COMMAND`` need the block idle, and it is not idle
       while a clear runs or an event is still being swept, so the first two
       are refused already. For the third the interface now states that a
       ``CTRL`` write that sets ``ENABLE`` while ``CLEAR_BUSY`` is 1 is
       answered with SLVERR and has no effect, and ``am_regs`` refuses it.
     - Bench run ``clear``: pattern, map and ``CTRL`` accesses during the
       clear, the staging register after them, and a clear during a sweep
       after a disable
     - Passes
