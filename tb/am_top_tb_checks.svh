// Directed checks that follow the main test of some runs, included in am_top_tb

  // Alignment on end-word numbers, a layer 4 mismatch and counter read-back
  //
  // Layer 4 ends event n with number n+8. As a signed distance to layer 0 that is the latest
  // recorded number, so the first forwarded event is n+10, although every layer's first end word
  // belongs to n. While the last layer records, layers 2 and 4 are already sending words of n+1
  // whose low byte reads as n+60, which must not be taken for an end-word number. Every layer
  // ends n+8 with a number 128 after n+9, which is earlier in the signed compare and must not end
  // the discarding.
  task automatic check_number_alignment();
    localparam int DISCARDED = 10;
    localparam int FORWARDED = 3;
    localparam int CLOSE_SPACING = 24;
    int offsets [LAYERS] = '{10, 12, 14, 16, 18, 20};
    placed_pattern_t probe;
    bench_event event_item;
    longint seq;
    longint first_seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = cycle + 20000;

    probe.slice = 0;
    probe.lane = 3;
    probe.address = 9;
    probe.pattern = random_pattern(0, IDS - 1, 0);
    load_pattern(probe);

    // Event numbers start at 8'h40 so that nothing below wraps
    seq = new_seq_base();
    while (8'(seq) != 8'h40)
      seq++;
    first_seq = seq + DISCARDED;

    // The bench's own alignment works on arrival, so the epoch is opened here
    align_armed = 0;
    write_register(CTRL, 32'h1);
    start = cycle + 60;
    for (int i = 0; i < DISCARDED + FORWARDED; i++) begin
      event_item = new(seq + i);
      if (i == 0)
        event_item.end_number[4] = 8'(seq + 8);
      if (i == 1)
        for (int k = 2; k < LAYERS; k += 2)
          repeat (30)
            event_item.data.add_stub(k, (model.stub_without_map(k) & 32'hFFFF_FF00) | 32'(8'(seq + 60)));
      if (i == DISCARDED - 2)
        foreach (event_item.end_number[k])
          event_item.end_number[k] = 8'(first_seq - 1 + 128);
      if (i >= DISCARDED) begin
        event_item.add_hits(model, probe.pattern, 6'h3F);
        event_item.add_misses_and_repeats(model, 0, 1, 0);
        event_item.add_misses_and_repeats(model, 2, 0, 1);
        event_item.shuffle_stubs();
      end
      if (i == DISCARDED + 1)
        event_item.end_number[4] = 8'(seq + i + 5);
      if (i < DISCARDED)
        schedule_event(event_item, start + CLOSE_SPACING * i, offsets);
      else
        schedule_event(event_item, start + CLOSE_SPACING * DISCARDED + EVENT_SLOT * (i - DISCARDED + 1), offsets);
    end
    foreach (align_seq[k])
      align_seq[k] = seq;
    open_epoch(first_seq);
    wait_traffic();
    end_epoch();

    // The converter decodes map entries and counters apart, so an empty entry reads as 0 while
    // each counter holds a count
    for (int counter = 0; counter < 3; counter++) begin
      int module_number = counter;
      while (model.map[0][module_number] != 0)
        module_number += 4;
      read_check(map_address(0, module_number));
    end
  endtask

  // Full lane FIFO with the match pipeline full
  //
  // Slice 0 lane 3 fires on 24 patterns in a row while the road port is held low. The lane has to
  // stop issuing with its FIFO and pipeline together at eight entries.
  task automatic check_full_lane_fifo();
    localparam int FIRST_ADDRESS = 100;
    localparam int ROW_LENGTH = 24;
    int offsets [LAYERS] = '{30, 34, 38, 42, 46, 50};
    pattern_t row;
    bench_event event_item;
    longint seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = cycle + 20000;
    write_register(THRESHOLD, 32'd6);

    // One pattern staged once and stored at every address of the row
    row = random_pattern(0, IDS - 1, 0);
    write_register(pattern_address(0, 3, FIRST_ADDRESS, 0), pattern_word(row, 0));
    write_register(pattern_address(0, 3, FIRST_ADDRESS, 1), pattern_word(row, 1));
    for (int a = FIRST_ADDRESS; a < FIRST_ADDRESS + ROW_LENGTH; a++)
      write_register(pattern_address(0, 3, a, 2), pattern_word(row, 2));

    enable_block();
    ready_percent = 0;
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    event_item = new(seq);
    event_item.add_hits(model, row, 6'h3F);
    schedule_event(event_item, start, offsets);
    wait_until(start + offsets[LAYERS - 1] + PATTERNS + 200);
    ready_percent = 100;
    wait_traffic();
    checks++;
    if (event_item.trailer_cycle < 0)
      fail($sformatf("event %0d: no trailer after the road port was released", seq));
    end_epoch();
  endtask

  // Late last layer
  //
  // Layer 4 ends every event 300 cycles after the others, and its IDs come just before its end
  // word. The slices must not sweep an event before all six end words are in, or the patterns
  // early in the sweep lose their layer 4 hit. Two events fill both buffers of every slice.
  task automatic check_late_layer();
    localparam int EVENTS = 2;
    int offsets [LAYERS] = '{20, 24, 28, 32, 330, 36};
    placed_pattern_t early [$];
    bench_event event_item;
    longint seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = cycle + 20000;
    write_register(THRESHOLD, 32'd6);
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < LANES; l++) begin
        placed_pattern_t item;
        item.slice = s;
        item.lane = l;
        item.address = l;
        item.pattern = random_pattern(0, IDS - 1, 0);
        load_pattern(item);
        early.push_back(item);
      end

    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int e = 0; e < EVENTS; e++) begin
      event_item = new(seq + e);
      foreach (early[i])
        if ((i + e) % 2 == 0)
          event_item.add_hits(model, early[i].pattern, 6'h3F);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * e, offsets);
    end
    wait_traffic();
    end_epoch();
  endtask

  // Road port held over whole sweeps
  //
  // One event per slice, each with road_ready low from before its first end word until well after
  // its sweep. Lane 0 fires on the first five addresses and lane 2 on the last seven. No lane has
  // more than seven roads, so every lane issues its end token and the whole event waits inside the
  // block. Once road_ready rises, its words must leave back to back.
  task automatic check_held_release();
    localparam int HOLD_CYCLES = 800;
    localparam int SLOT = 1200;
    localparam int EARLY_ROADS = 5;
    localparam int LATE_ROADS = 7;
    localparam int LATE_ADDRESS = PATTERNS - LATE_ROADS;
    int offsets [LAYERS] = '{30, 34, 38, 42, 46, 50};
    placed_pattern_t held [$];
    bench_event event_item;
    longint seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = cycle + 20000;
    write_register(THRESHOLD, 32'd6);

    // Five early and seven late patterns in every slice
    for (int s = 0; s < SLICES; s++) begin
      for (int i = 0; i < EARLY_ROADS + LATE_ROADS; i++) begin
        placed_pattern_t item;
        item.slice = s;
        item.lane = i < EARLY_ROADS ? 0 : 2;
        item.address = i < EARLY_ROADS ? i : LATE_ADDRESS + i - EARLY_ROADS;
        item.pattern = random_pattern(RESERVED_ID, IDS - 1, 0);
        load_pattern(item);
        held.push_back(item);
      end
    end

    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 200;
    for (int s = 0; s < SLICES; s++) begin
      event_item = new(seq + s);
      foreach (held[i])
        if (held[i].slice == s)
          event_item.add_hits(model, held[i].pattern, 6'h3F);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + SLOT * s, offsets);
    end
    for (int s = 0; s < SLICES; s++) begin
      event_item = events[seq + s];
      wait_until(start + SLOT * s - 100);
      ready_percent = 0;
      wait_until(start + SLOT * s + offsets[LAYERS - 1] + HOLD_CYCLES);
      ready_percent = 100;
      while (event_item.trailer_cycle < 0 && cycle < start + SLOT * (s + 1) - 200)
        @(posedge axi_clk);
      checks++;
      if (event_item.data.roads.size() != EARLY_ROADS + LATE_ROADS)
        fail($sformatf("bench: event %0d has %0d roads", event_item.seq, event_item.data.roads.size()));
      else if (event_item.trailer_cycle < 0)
        fail($sformatf("event %0d: no trailer after road_ready rose", event_item.seq));
      else if (event_item.trailer_cycle - event_item.first_word_cycle != EARLY_ROADS + LATE_ROADS)
        fail($sformatf("event %0d: its %0d words, all held in the block, took %0d cycles to leave once road_ready rose",
                       event_item.seq, EARLY_ROADS + LATE_ROADS + 1,
                       event_item.trailer_cycle - event_item.first_word_cycle + 1));
    end
    wait_traffic();
    end_epoch();
  endtask

  // Core reset during a clear
  //
  // The reset stops the clear part way. The clear zeroes the rows of every map and bank upward from
  // row 0, so the entries below the row it had reached read zero and the rest read as loaded. A new
  // clear is accepted at once and zeroes the rest.
  task automatic check_reset_during_clear();
    localparam int SAMPLES = 24;
    localparam int RESET_CYCLE = 100;
    bit [19:0] address [SAMPLES];
    bit [31:0] loaded [SAMPLES];
    int rows [SAMPLES];
    bit [31:0] data;
    int zeroed = 0;
    int highest_zeroed = -1;
    int lowest_kept = 256;
    longint issued;
    watchdog_cycles = cycle + 20000;

    // Map entries and pattern words spread over all 256 rows, odd and even
    for (int i = 0; i < SAMPLES; i++) begin
      int row = (i * 107 + i / 2 + 5) % 256;
      rows[i] = row;
      if (i % 2 == 0) begin
        address[i] = map_address(i % LAYERS, row);
        loaded[i] = map_entry(1, $urandom_range(12, 0), $urandom_range(IDS - 1, 0));
        write_register(address[i], loaded[i]);
      end else begin
        placed_pattern_t item;
        item.slice = (i / 2) % SLICES;
        item.lane = (i / 8) % LANES;
        item.address = row + (i % 4 == 1 ? 0 : 256);
        item.pattern = random_pattern(1, IDS - 1, 0);
        load_pattern(item);
        address[i] = pattern_address(item.slice, item.lane, item.address, 2);
        loaded[i] = pattern_word(item.pattern, 2);
      end
    end

    write_register(COMMAND, 32'h1);
    issued = cycle;
    wait_until(issued + RESET_CYCLE);
    #(200ps);
    core_rst_n = 1'b0;
    axi_cycles(2);
    #(200ps);
    core_rst_n = 1'b1;
    check_reset_values();

    for (int i = 0; i < SAMPLES; i++) begin
      read_register(address[i], data);
      checks++;
      if (data == 0) begin
        zeroed++;
        highest_zeroed = rows[i] > highest_zeroed ? rows[i] : highest_zeroed;
      end else if (data != loaded[i]) begin
        fail($sformatf("%05h reads %08h after a core reset during a clear, expected %08h or 0", address[i], data,
                       loaded[i]));
      end else begin
        lowest_kept = rows[i] < lowest_kept ? rows[i] : lowest_kept;
      end
    end
    checks++;
    if (zeroed == 0 || zeroed == SAMPLES)
      fail($sformatf("bench: %0d of %0d entries zeroed, so the core reset did not meet the clear", zeroed, SAMPLES));
    checks++;
    if (highest_zeroed >= lowest_kept)
      fail($sformatf("after a core reset during a clear, row %0d reads zero but row %0d kept its contents",
                     highest_zeroed, lowest_kept));

    clear_memories();
    for (int i = 0; i < SAMPLES; i++)
      read_check(address[i]);
  endtask

  // AXI reset between the readies and the handshake
  //
  // The slave sees both write valids at one edge and raises its readies after it. The reset pin falls
  // before the next edge and the master drops its valids with it, so no handshake takes place and the
  // map entry keeps its value. The pins change 200 ps after a falling edge of core_clk, clear of the
  // edge on which the monitors judge the readies.
  task automatic check_axi_reset_handshake();
    localparam bit [31:0] KEPT = 32'h8000_0A5C;
    localparam bit [31:0] DROPPED = 32'h8000_1234;
    bit [19:0] address = map_address(3, 10);
    int waited = 0;
    watchdog_cycles = cycle + 4000;
    load_map(3, 10, KEPT);

    @(negedge core_clk);
    s_axi_awaddr = address;
    s_axi_wdata = DROPPED;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do begin
      @(negedge core_clk);
      waited++;
    end while (!(s_axi_awready && s_axi_wready) && waited < 2 * AXI_TIMEOUT);
    checks++;
    if (!(s_axi_awready && s_axi_wready))
      fail($sformatf("write %05h never saw its readies", address));

    #(200ps);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_reset_pulse(3);
    s_axi_bready = 1'b0;
    read_check(address);
  endtask

  // Core reset with an access waiting at an idle slave, in each phase of the two clocks
  //
  // A map write or read is presented one core cycle before the pin falls, with it or one cycle
  // after it. The pin falls 200 ps after a rising edge of core_clk that is an axi_clk edge or after
  // one that is not, and it stays low over four to seven rising edges. The bench cannot see the core
  // logic's reset, so it takes the edges from the interface (Resets, Core reset alone). Counting the
  // rising edges of core_clk from the first after the pin falls, the slave raises no ready from
  // edge 2 and the core logic takes its reset values from edge 4. Counting from the first after the
  // pin rises, the core logic is in reset through edge 5, and the readies and road_valid stay 0
  // through it. No handshake may take place while the core logic is in reset. An access taken
  // before that is answered with SLVERR (a read with zero data), and a write of it may or may not
  // take effect; one taken after it is answered as the bench predicts and done. A read through the
  // agent then checks the entry.
  localparam int RESET_FIRST_EDGE = 4;
  localparam int RESET_LAST_EDGE_AFTER_RISE = 5;
  localparam int READY_LAST_RAISE_EDGE = 1;

  task automatic present_access(bit write, bit [19:0] address, bit [31:0] entry);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = entry;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b1;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b1;
    end
  endtask

  task automatic check_core_reset_phases();
    bit [19:0] address = map_address(2, 20);
    string timings [3] = '{"with the pin", "one cycle ahead", "one cycle after the pin"};
    watchdog_cycles = cycle + 12000;
    for (int c = 0; c < 12; c++) begin
      bit write = c[0];
      bit axi_phase = c[1];
      int timing = c / 4;
      int low_edges = 4 + (c % 4);
      bit [31:0] entry = map_entry(1, c + 1, 100 + 16 * c);
      bit [31:0] previous = predicted_read(address);
      bit taken = 0;
      bit answered = 0;
      bit [1:0] response = NO_RESPONSE;
      bit [1:0] expected;
      bit [31:0] data = '0;
      bit [31:0] read_back;
      int taken_edge = 0;
      string kind = write ? "write" : "read";
      string phase = axi_phase ? "a core-only" : "an axi_clk";
      string label = $sformatf("core reset case %0d (map %s, pin falls after %s edge, valids %s, low over %0d edges)",
                               c, kind, phase, timings[timing], low_edges);
      axi_cycles(8);

      // Edge 0 is an axi_clk edge in phase 0, and the pin falls 200 ps after it. Valids presented
      // ahead rise 200 ps after edge -1, the others 200 ps after edge 0 or edge 1.
      do begin
        @(posedge core_clk);
        #(200ps);
      end while (axi_clk != (timing == 1 ? axi_phase : !axi_phase));
      if (timing != 2)
        present_access(write, address, entry);
      if (timing == 1) begin
        @(posedge core_clk);
        #(200ps);
      end
      core_rst_n = 1'b0;

      // Edge n after the fall; the pin rises 200 ps after edge low_edges
      for (int n = 1; !answered && n <= low_edges + AXI_TIMEOUT; n++) begin
        int after_rise;
        bit logic_in_reset;
        bit at_axi;
        after_rise = n > low_edges ? n - low_edges : 0;
        logic_in_reset = n >= RESET_FIRST_EDGE && after_rise <= RESET_LAST_EDGE_AFTER_RISE;
        @(posedge core_clk);
        at_axi = axi_clk;
        if (at_axi && !taken && (write ? s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready
                                       : s_axi_arvalid && s_axi_arready)) begin
          taken = 1;
          taken_edge = n;
          checks++;
          if (logic_in_reset)
            fail($sformatf("%s: access taken at edge %0d after the pin fell, while the core logic is in reset", label,
                           n));
        end else if (at_axi && taken && (write ? s_axi_bvalid : s_axi_rvalid)) begin
          answered = 1;
          response = write ? s_axi_bresp : s_axi_rresp;
          data = s_axi_rdata;
        end
        #(200ps);
        if (n == 1 && timing == 2)
          present_access(write, address, entry);
        if (taken) begin
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          s_axi_arvalid = 1'b0;
        end
        if (answered) begin
          s_axi_bready = 1'b0;
          s_axi_rready = 1'b0;
        end
        if (n == low_edges)
          core_rst_n = 1'b1;
        // What edge n set, judged 200 ps after it
        if (after_rise <= RESET_LAST_EDGE_AFTER_RISE) begin
          checks++;
          if (road_valid)
            fail($sformatf("%s: road_valid is 1 after edge %0d after the pin fell", label, n));
          if (at_axi && n > READY_LAST_RAISE_EDGE && (s_axi_awready || s_axi_wready || s_axi_arready))
            fail($sformatf("%s: ready raised at edge %0d after the pin fell (%0d after it rose), before the core logic has left reset",
                           label, n, after_rise));
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid = 1'b0;
      s_axi_arvalid = 1'b0;
      s_axi_bready = 1'b0;
      s_axi_rready = 1'b0;

      checks++;
      if (!taken || !answered) begin
        fail($sformatf("%s: %s", label, taken ? "taken, never answered" : "never taken"));
        continue;
      end
      $display("%s: taken at edge %0d after the pin fell, answered %s", label, taken_edge, response_name(response));
      if (taken_edge < RESET_FIRST_EDGE) begin
        if (response != SLVERR || data != 0)
          fail($sformatf("%s: taken at edge %0d, before the core logic's reset: %s with %08h, expected SLVERR with 0",
                         label, taken_edge, response_name(response), data));
        if (write) begin
          read_register(address, read_back);
          checks++;
          if (read_back != previous && read_back != entry)
            fail($sformatf("%s: entry reads %08h after a write cut by the reset, expected %08h or %08h", label,
                           read_back, previous, entry));
          if (read_back == entry)
            apply_write(address, entry);
        end
      end else begin
        expected = predicted_response(address, write, entry, 4'hF);
        if (response != expected)
          fail($sformatf("%s: first access after the reset, taken at edge %0d after the pin fell: %s, expected %s", label,
                         taken_edge, response_name(response), response_name(expected)));
        else if (write && expected == OKAY)
          apply_write(address, entry);
        else if (!write && expected == OKAY && data != predicted_read(address))
          fail($sformatf("%s: first read after the reset returned %08h, expected %08h", label, data,
                         predicted_read(address)));
      end
      read_check(address);
    end
  endtask

  // Checks by run
  task automatic run_directed_checks();
    case (test_name)
      "core_reset": begin
        check_core_reset_phases();
        check_number_alignment();
      end
      "backpressure": begin
        check_full_lane_fifo();
        check_held_release();
      end
      "clear": check_reset_during_clear();
      "axi_reset": check_axi_reset_handshake();
      "corners": check_late_layer();
      default: ;
    endcase
  endtask
