// Self-checking top-level testbench of am_top
`timescale 1ns/1ps

module am_top_tb;

  import am_pkg::*;
  import am_model_pkg::*;

  // Register map
  localparam bit [19:0] CTRL           = 20'h00000;
  localparam bit [19:0] THRESHOLD      = 20'h00004;
  localparam bit [19:0] COMMAND        = 20'h00008;
  localparam bit [19:0] STATUS         = 20'h0000C;
  localparam bit [19:0] EVENT_COUNT    = 20'h00010;
  localparam bit [19:0] REFUSED_COUNT  = 20'h00014;
  localparam bit [19:0] CONFIG         = 20'h00018;
  localparam bit [19:0] MAP_MISS_COUNT = 20'h00100;
  localparam bit [19:0] REPEAT_COUNT   = 20'h00104;
  localparam bit [19:0] MISMATCH_COUNT = 20'h00108;
  localparam bit [19:0] MAP_BASE       = 20'h02000;
  localparam bit [19:0] PATTERN_BASE   = 20'h40000;

  localparam int STATUS_ENABLE = 0;
  localparam int STATUS_IDLE = 1;
  localparam int STATUS_CLEAR_BUSY = 2;
  localparam int STATUS_ALIGNED = 3;

  localparam bit [1:0] OKAY   = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;
  localparam bit [1:0] NO_RESPONSE = 2'd1;

  localparam int EVENT_SLOT = 636;
  localparam int AXI_TIMEOUT = 300;
  localparam int CLEAR_CYCLES = 256;
  localparam int MAX_ERRORS = 20;
  localparam int RESERVED_ID = 'hF80;

  function automatic bit [19:0] map_address(int layer, int module_number);
    /*verilator no_inline_task*/
    return MAP_BASE + 20'('h400 * layer + 4 * module_number);
  endfunction

  function automatic bit [19:0] pattern_address(int slice, int lane, int address, int word);
    /*verilator no_inline_task*/
    return PATTERN_BASE + 20'('h10000 * slice + 'h2000 * lane + 16 * address + 4 * word);
  endfunction

  // Ports
  logic core_clk = 0;
  logic axi_clk = 0;
  logic core_rst_n = 0;
  logic axi_rst_n = 0;
  logic [LAYERS-1:0] stub_valid = '0;
  logic [LAYERS-1:0] stub_last = '0;
  logic [32*LAYERS-1:0] stub_data = '0;
  logic road_valid;
  logic road_ready = 0;
  logic [31:0] road_data;
  logic s_axi_awvalid = 0;
  logic s_axi_awready;
  logic [19:0] s_axi_awaddr = '0;
  logic s_axi_wvalid = 0;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_bvalid;
  logic s_axi_bready = 0;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid = 0;
  logic s_axi_arready;
  logic [19:0] s_axi_araddr = '0;
  logic s_axi_rvalid;
  logic s_axi_rready = 0;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic scan_en = 0;
  logic scan_mode = 0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  am_top dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .stub_valid    (stub_valid),
    .stub_last     (stub_last),
    .stub_data     (stub_data),
    .road_valid    (road_valid),
    .road_ready    (road_ready),
    .road_data     (road_data),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // Clocks: axi_clk is core_clk divided by two, rising edges aligned
  longint cycle = 0;

  initial begin
    real period_ns;
    int period_ps;
    int high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.943;
    period_ps = int'(period_ns * 1000.0);
    high_ps = period_ps / 2;
    forever begin
      #((period_ps - high_ps) * 1ps);
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(high_ps * 1ps);
      core_clk = 1'b0;
    end
  end

  always @(posedge core_clk)
    cycle <= cycle + 1;

  // Result bookkeeping
  string test_name = "";
  int errors = 0;
  longint checks = 0;
  longint watchdog_cycles = 100000;

  function automatic void fail(string message);
    errors++;
    $display("ERROR [%s] cycle %0d: %s", test_name, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("stopping after %0d errors", errors);
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  always @(posedge core_clk)
    if (cycle >= watchdog_cycles) begin
      $display("ERROR [%s] cycle %0d: watchdog, the run did not finish in %0d cycles", test_name, cycle,
               watchdog_cycles);
      $display("BENCH FAIL");
      $finish;
    end

  function automatic string describe(bit [31:0] word);
    /*verilator no_inline_task*/
    string note = "";
    if (word[31]) begin
      if (word[12:8] != 0)
        note = " bits 12:8 set";
      return $sformatf("trailer(tag %02h roads %0d refused %0d mismatch %0d%s)", word[7:0], word[26:13],
                       word[30:28], word[27], note);
    end
    if (word[10:8] != 0)
      note = " bits 10:8 set";
    return $sformatf("road(slice %0d lane %0d address %0d hits %06b tag %02h%s)", word[30:29], word[28:26],
                     word[25:17], word[16:11], word[7:0], note);
  endfunction

  // Events as the bench sends them
  class bench_event;
    longint seq;
    am_event_data data;
    bit [7:0] end_number [LAYERS];
    bit evaluated;
    bit expected_roads [bit [31:0]];
    int mismatch_layers;
    bit contention_free;
    longint last_stub_cycle = -1;
    longint trailer_cycle = -1;
    longint first_word_cycle = -1;
    longint address_zero_cycle = -1;
    string out_of_step = "";
    longint start;
    int end_offset [LAYERS];
    bit [LAYERS-1:0] spread = '0;
    int first_offset [LAYERS];

    function new(longint seq);
      this.seq = seq;
      data = new;
      foreach (end_number[k])
        end_number[k] = 8'(seq);
    endfunction

    // The layer's stubs go out evenly from first_offset on, instead of just before its end word
    function void spread_layer(int layer, int offset);
      spread[layer] = 1;
      first_offset[layer] = offset;
    endfunction

    function void add_hits(am_model model, pattern_t pattern, bit [LAYERS-1:0] layers);
      for (int k = 0; k < LAYERS; k++)
        if (layers[k])
          data.add_stub(k, model.stub_for_id(k, matching_id(pattern.id[k], pattern.dont_care[k])));
    endfunction

    function void add_noise(am_model model, int layer, int count, id_t low, id_t high);
      repeat (count)
        data.add_stub(layer, model.stub_for_id(layer, id_t'($urandom_range(high, low))));
    endfunction

    function void add_misses_and_repeats(am_model model, int layer, int misses, int repeats);
      repeat (misses)
        data.add_stub(layer, model.stub_without_map(layer));
      repeat (repeats)
        if (data.stubs[layer].size() != 0)
          data.add_stub(layer, data.stubs[layer][$urandom_range(data.stubs[layer].size() - 1, 0)]);
    endfunction

    function void shuffle_stubs();
      for (int k = 0; k < LAYERS; k++) begin
        bit [31:0] words [$] = data.stubs[k];
        for (int i = words.size() - 1; i > 0; i--) begin
          int j = $urandom_range(i, 0);
          bit [31:0] swap = words[i];
          words[i] = words[j];
          words[j] = swap;
        end
        data.stubs[k] = words;
      end
    endfunction
  endclass

  am_model model;
  bench_event events [longint];
  longint last_scheduled_seq = -1;

  // The model sees the configuration that the block holds when the event's first word goes out
  function automatic void evaluate_event(bench_event event_item);
    bit addresses [int];
    model.run_event(event_item.data, 8'(event_item.seq));
    event_item.evaluated = 1;
    event_item.mismatch_layers = 0;
    foreach (event_item.end_number[k])
      if (event_item.end_number[k] != 8'(event_item.seq))
        event_item.mismatch_layers++;
    event_item.contention_free = 1;
    foreach (event_item.data.roads[i]) begin
      int address = int'(event_item.data.roads[i][25:17]);
      event_item.expected_roads[event_item.data.roads[i]] = 1;
      if (addresses.exists(address))
        event_item.contention_free = 0;
      addresses[address] = 1;
    end
  endfunction

  // Stub driver
  typedef struct {
    longint due;
    bit last;
    bit [31:0] data;
    longint seq;
  } stub_slot_t;

  class stub_fifo;
    stub_slot_t slots [$];
  endclass

  stub_fifo stub_queue [LAYERS];
  longint end_word_cycles [$];

  bit align_armed = 0;
  bit [LAYERS-1:0] align_seen = '0;
  longint align_seq [LAYERS];

  function automatic bit stubs_pending();
    if (schedule_requests.size() != 0)
      return 1;
    for (int k = 0; k < LAYERS; k++)
      if (stub_queue[k].slots.size() != 0)
        return 1;
    return 0;
  endfunction

  // Tests hand events over here; the driver turns them into stub words at its next edge
  bench_event schedule_requests [$];

  function automatic void schedule_event(bench_event event_item, longint start, int end_offset [LAYERS]);
    event_item.start = start;
    event_item.end_offset = end_offset;
    events[event_item.seq] = event_item;
    if (event_item.seq > last_scheduled_seq)
      last_scheduled_seq = event_item.seq;
    schedule_requests.push_back(event_item);
  endfunction

  function automatic void expand_event(bench_event event_item);
    for (int k = 0; k < LAYERS; k++) begin
      stub_fifo fifo = stub_queue[k];
      stub_slot_t slot;
      longint end_due = event_item.start + event_item.end_offset[k];
      longint first_due = event_item.start + event_item.first_offset[k];
      int count = event_item.data.stubs[k].size();
      slot.seq = event_item.seq;
      slot.last = 0;
      foreach (event_item.data.stubs[k][i]) begin
        slot.due = end_due - count + i;
        if (event_item.spread[k])
          slot.due = first_due + (end_due - first_due) * i / count;
        slot.data = event_item.data.stubs[k][i];
        fifo.slots.push_back(slot);
      end
      // Bits 31:8 of an end word are ignored, so they carry noise
      slot.due = end_due;
      slot.last = 1;
      slot.data = {24'($urandom), event_item.end_number[k]};
      fifo.slots.push_back(slot);
    end
  endfunction

  initial
    foreach (stub_queue[k])
      stub_queue[k] = new;

  always @(posedge core_clk) begin
    bench_event requested;
    stub_fifo fifo;
    stub_slot_t slot;
    while (schedule_requests.size() != 0) begin
      requested = schedule_requests.pop_front();
      expand_event(requested);
    end
    for (int k = 0; k < LAYERS; k++) begin
      fifo = stub_queue[k];
      if (fifo.slots.size() != 0 && fifo.slots[0].due <= cycle + 1) begin
        slot = fifo.slots.pop_front();
        stub_valid[k] <= 1'b1;
        stub_last[k] <= slot.last;
        stub_data[32*k +: 32] <= slot.data;
        stub_sent(k, slot, cycle + 1);
      end else begin
        stub_valid[k] <= 1'b0;
        stub_last[k] <= 1'b0;
      end
    end
    check_alignment();
  end

  function automatic void stub_sent(int layer, stub_slot_t slot, longint when);
    bench_event event_item = events[slot.seq];
    if (!event_item.evaluated)
      evaluate_event(event_item);
    if (!slot.last)
      return;
    end_word_cycles.push_back(when);
    if (when > event_item.last_stub_cycle)
      event_item.last_stub_cycle = when;
    if (!align_armed)
      return;
    align_seen[layer] = 1;
    align_seq[layer] = slot.seq;
  endfunction

  // Each layer keeps its latest end word, and the first event is picked once all six have one,
  // counting every end word of that cycle
  function automatic void check_alignment();
    longint newest = 0;
    if (!align_armed || !(&align_seen))
      return;
    foreach (align_seq[k])
      if (align_seq[k] > newest)
        newest = align_seq[k];
    align_armed = 0;
    open_epoch(newest + 2);
  endfunction

  // Scoreboard of the road port
  bit epoch_open = 0;
  bit allow_refusal = 0;
  longint next_seq = 0;
  bit in_event = 0;
  longint current_seq = 0;
  bit seen_roads [bit [31:0]];
  int lane_last_address [SLICES][MAX_LANES];
  int refused_carry = 0;
  longint refused_total = 0;
  longint trailer_total = 0;
  longint epoch_first [$];
  longint epoch_last [$];
  longint stop_seq = -1;
  longint last_trailer_cycle = -1;
  longint last_ready_low_cycle = -1;

  // Last event that the current epoch forwards: the one that a disable in mid-traffic completes, if any
  function automatic longint last_forwarded_seq();
    return stop_seq >= 0 ? stop_seq : last_scheduled_seq;
  endfunction

  function automatic void open_epoch(longint first_seq);
    epoch_open = 1;
    in_event = 0;
    next_seq = first_seq;
    epoch_first.push_back(first_seq);
    epoch_last.push_back(-1);
    $display("[%s] cycle %0d: layers aligned, first forwarded event %0d (tag %02h)", test_name, cycle, first_seq,
             8'(first_seq));
    check_discard_end(first_seq);
  endfunction

  // The scoreboard takes every layer to forward from the first event on. That holds only if each
  // layer's first end word after its recorded one that ends discarding belongs to the event before.
  function automatic void check_discard_end(longint first_seq);
    for (int k = 0; k < LAYERS; k++)
      for (longint s = align_seq[k] + 1; events.exists(s); s++)
        if (ends_discard(events[s].end_number[k], 8'(first_seq))) begin
          if (s != first_seq - 1)
            fail($sformatf("bench schedule: layer %0d ends discarding at event %0d, not at %0d", k, s, first_seq - 1));
          break;
        end
  endfunction

  function automatic longint find_seq(bit [7:0] tag);
    for (longint s = next_seq; s <= last_forwarded_seq() && s < next_seq + 256; s++)
      if (8'(s) == tag)
        return s;
    return -1;
  endfunction

  function automatic void take_word(bit [31:0] word, longint when);
    longint seq;
    bench_event event_item;
    if (!epoch_open) begin
      fail($sformatf("%s taken while no event can be in flight", describe(word)));
      return;
    end
    if (in_event) begin
      seq = current_seq;
      if (word[7:0] != 8'(seq)) begin
        fail($sformatf("%s inside event %0d (tag %02h), before that event's trailer", describe(word), seq, 8'(seq)));
        return;
      end
    end else begin
      seq = find_seq(word[7:0]);
      if (seq < 0) begin
        fail($sformatf("%s has a tag of no event that can come next (next tag %02h)", describe(word),
                       8'(next_seq)));
        return;
      end
      if (seq != next_seq && !allow_refusal)
        fail($sformatf("%s: events %0d to %0d never came out, and no event may be refused here", describe(word),
                       next_seq, seq - 1));
      in_event = 1;
      current_seq = seq;
      seen_roads.delete();
      foreach (lane_last_address[s, l])
        lane_last_address[s][l] = -1;
    end
    event_item = events[seq];
    if (event_item.first_word_cycle < 0)
      event_item.first_word_cycle = when;
    if (!word[31])
      take_road(event_item, word, when);
    else
      take_trailer(event_item, word, when);
  endfunction

  function automatic void take_road(bench_event event_item, bit [31:0] word, longint when);
    int slice = int'(word[30:29]);
    int lane = int'(word[28:26]);
    int address = int'(word[25:17]);
    if (event_item.address_zero_cycle < 0)
      event_item.address_zero_cycle = when - address;
    else if (when - address != event_item.address_zero_cycle && event_item.out_of_step == "")
      event_item.out_of_step = $sformatf("%s left at cycle %0d, expected %0d from the event's first road",
                                         describe(word), when, event_item.address_zero_cycle + address);
    checks++;
    if (!event_item.expected_roads.exists(word))
      fail($sformatf("event %0d: %s is not a road of the model", event_item.seq, describe(word)));
    else if (seen_roads.exists(word))
      fail($sformatf("event %0d: %s sent twice", event_item.seq, describe(word)));
    if (address <= lane_last_address[slice][lane])
      fail($sformatf("event %0d: %s after address %0d of the same lane", event_item.seq, describe(word),
                     lane_last_address[slice][lane]));
    lane_last_address[slice][lane] = address;
    seen_roads[word] = 1;
  endfunction

  function automatic void take_trailer(bench_event event_item, bit [31:0] word, longint when);
    int skipped = int'(event_item.seq - next_seq);
    bit [31:0] expected = trailer_word(refused_carry + skipped, event_item.mismatch_layers != 0,
                                       event_item.data.roads.size(), 8'(event_item.seq));
    int missing = 0;
    checks++;
    if (word != expected)
      fail($sformatf("event %0d: %s, expected %s", event_item.seq, describe(word), describe(expected)));
    foreach (event_item.data.roads[i])
      if (!seen_roads.exists(event_item.data.roads[i])) begin
        if (missing < 4)
          fail($sformatf("event %0d: %s missing before the trailer", event_item.seq,
                         describe(event_item.data.roads[i])));
        missing++;
      end
    if (missing > 4)
      fail($sformatf("event %0d: %0d roads missing in all, %0d expected, %0d seen", event_item.seq, missing,
                     event_item.data.roads.size(), seen_roads.size()));
    refused_total += skipped;
    refused_carry = 0;
    trailer_total++;
    next_seq = event_item.seq + 1;
    in_event = 0;
    event_item.trailer_cycle = when;
    check_sweep_timing(event_item);
    last_trailer_cycle = when;
  endfunction

  // Roads in step with the sweep
  //
  // All lanes of all slices sweep in step, and without contention every stage takes its minimum
  // number of cycles. So when the roads of an event all have different addresses, road_ready stays
  // high and the previous trailer has left before the last end word, every road leaves a fixed
  // number of cycles after its pattern address. The trailer leaves where a road of address 512
  // would, because the end token is the sweep's 513th slot.
  function automatic void check_sweep_timing(bench_event event_item);
    if (!event_item.contention_free || event_item.address_zero_cycle < 0)
      return;
    if (last_ready_low_cycle >= event_item.last_stub_cycle || last_trailer_cycle >= event_item.last_stub_cycle)
      return;
    checks++;
    if (event_item.out_of_step != "")
      fail($sformatf("event %0d without contention: %s", event_item.seq, event_item.out_of_step));
    else if (event_item.trailer_cycle != event_item.address_zero_cycle + PATTERNS)
      fail($sformatf("event %0d without contention: trailer at cycle %0d, expected %0d from its roads", event_item.seq,
                     event_item.trailer_cycle, event_item.address_zero_cycle + PATTERNS));
  endfunction

  // Called once the block is idle; events that never came out were refused
  function automatic void close_epoch();
    longint tail;
    if (!epoch_open) begin
      fail("the layers never aligned in this epoch");
      return;
    end
    if (in_event)
      fail($sformatf("event %0d: roads seen but no trailer, and the block reports idle", current_seq));
    tail = last_forwarded_seq() - next_seq + 1;
    if (tail > 0 && !allow_refusal)
      fail($sformatf("events %0d to %0d never came out", next_seq, last_forwarded_seq()));
    if (tail > 0) begin
      refused_total += tail;
      refused_carry += int'(tail);
    end
    epoch_last[epoch_last.size() - 1] = last_forwarded_seq();
    epoch_open = 0;
    in_event = 0;
    stop_seq = -1;
  endfunction

  // Road port monitor
  bit road_pending = 0;
  bit [31:0] road_pending_data;
  int core_reset_edges = 0;
  int core_low_edges = 0;
  int ready_percent = 100;

  always @(posedge core_clk)
    if (ready_percent >= 100)
      road_ready <= 1'b1;
    else if (ready_percent <= 0)
      road_ready <= 1'b0;
    else
      road_ready <= $urandom_range(99, 0) < ready_percent;

  always @(posedge core_clk) begin
    if (!core_rst_n || core_reset_edges < 2) begin
      if (core_rst_n)
        core_reset_edges++;
      else
        core_low_edges++;
      road_pending = 0;
    end else begin
      if (road_pending && !(road_valid && road_data == road_pending_data))
        fail($sformatf("road port: %s was withdrawn or changed to %s (valid %0d) before it was taken",
                       describe(road_pending_data), describe(road_data), road_valid));
      if (road_valid && road_ready)
        take_word(road_data, cycle);
      if (!road_ready)
        last_ready_low_cycle = cycle;
      road_pending = road_valid && !road_ready;
      road_pending_data = road_data;
    end
  end

  // A core reset empties the block and returns the registers to their reset values
  bit enabled = 0;
  bit config_open = 0;
  bit clear_running = 0;

  always @(negedge core_rst_n) begin
    core_reset_edges = 0;
    core_low_edges = 0;
    epoch_open = 0;
    in_event = 0;
    align_armed = 0;
    refused_carry = 0;
    refused_total = 0;
    trailer_total = 0;
    epoch_first.delete();
    epoch_last.delete();
    enabled = 0;
    config_open = 1;
    clear_running = 0;
    if (model != null)
      model.threshold = THRESHOLD_DEFAULT;
  end

  // AXI monitor: readies during resets, response accounting
  int axi_reset_edges = 0;
  int axi_low_edges = 0;
  int core_low_axi_edges = 0;
  int writes_outstanding = 0;
  int reads_outstanding = 0;

  always @(negedge axi_rst_n) begin
    axi_reset_edges = 0;
    axi_low_edges = 0;
  end

  always @(negedge core_rst_n)
    core_low_axi_edges = 0;

  always @(posedge axi_clk) begin
    bit in_reset;
    in_reset = !axi_rst_n || axi_reset_edges < 2;
    if (!axi_rst_n)
      axi_low_edges++;
    else if (axi_reset_edges < 2)
      axi_reset_edges++;
    if (!core_rst_n)
      core_low_axi_edges++;
    if (in_reset) begin
      writes_outstanding = 0;
      reads_outstanding = 0;
    end else begin
      if (s_axi_awvalid && s_axi_wvalid && s_axi_awready != s_axi_wready)
        fail("s_axi_awready and s_axi_wready differ with both channels valid");
      if (s_axi_awvalid && s_axi_awready && s_axi_wvalid && s_axi_wready)
        writes_outstanding++;
      if (s_axi_arvalid && s_axi_arready)
        reads_outstanding++;
      if (s_axi_bvalid && s_axi_bready) begin
        if (writes_outstanding == 0)
          fail("write response without an accepted write");
        else
          writes_outstanding--;
      end
      if (s_axi_rvalid && s_axi_rready) begin
        if (reads_outstanding == 0)
          fail($sformatf("read response (data %08h) without an accepted read", s_axi_rdata));
        else
          reads_outstanding--;
      end
    end
  end

  // Readies and valids of a domain are low from the first rising edge of its clock after its reset
  // pin falls, except that readies which the AXI slave raised at the first axi_clk edge after the
  // core reset pin falls stay high until the second, where they can take their access while the core
  // logic still runs. They are judged on the falling edge of core_clk, half a cycle after that edge. A pin
  // that is low from power-up never falls, so there they are judged from the fourth edge, once the
  // reset has passed the synchronizer and the registered reset.
  localparam int POWER_UP_EDGES = 3;

  bit axi_pin_fell = 0;
  bit core_pin_fell = 0;

  always @(negedge axi_rst_n)
    axi_pin_fell = 1;

  always @(negedge core_rst_n)
    core_pin_fell = 1;

  always @(negedge core_clk) begin
    if (!axi_rst_n && axi_low_edges > (axi_pin_fell ? 0 : POWER_UP_EDGES)) begin
      checks++;
      if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
        fail($sformatf("AXI handshake high in the AXI reset (awready %0d wready %0d arready %0d bvalid %0d rvalid %0d)",
                       s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
    end
    if (!core_rst_n && core_low_axi_edges > (core_pin_fell ? 1 : POWER_UP_EDGES)) begin
      checks++;
      if (s_axi_awready || s_axi_wready || s_axi_arready)
        fail($sformatf("AXI ready high in the core reset (awready %0d wready %0d arready %0d)", s_axi_awready,
                       s_axi_wready, s_axi_arready));
    end
    if (!core_rst_n && core_low_edges > (core_pin_fell ? 0 : POWER_UP_EDGES)) begin
      checks++;
      if (road_valid)
        fail("road_valid is 1 in the core reset");
    end
  end

  // AXI4-Lite master, one access at a time. Inputs change on the falling edge of core_clk: Verilator
  // lets always blocks see a test process's nonblocking write at the same edge, which would move every
  // input one cycle early.
  task automatic axi_write(input bit [19:0] address, input bit [31:0] data, input bit [3:0] strobe,
                           output bit [1:0] response);
    int waited = 0;
    bit accepted = 0;
    @(negedge core_clk);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    while (!accepted && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      accepted = s_axi_awready && s_axi_wready;
    end
    @(negedge core_clk);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    response = NO_RESPONSE;
    if (!accepted) begin
      fail($sformatf("write %05h not accepted in %0d AXI cycles", address, AXI_TIMEOUT));
      s_axi_bready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_bvalid && waited < AXI_TIMEOUT);
    accepted = s_axi_bvalid;
    response = s_axi_bresp;
    @(negedge core_clk);
    s_axi_bready = 1'b0;
    if (!accepted) begin
      response = NO_RESPONSE;
      fail($sformatf("no response to the write of %05h in %0d AXI cycles", address, AXI_TIMEOUT));
      return;
    end
  endtask

  task automatic axi_read(input bit [19:0] address, output bit [31:0] data, output bit [1:0] response);
    int waited = 0;
    bit accepted = 0;
    bit answered;
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    while (!accepted && waited < AXI_TIMEOUT) begin
      @(posedge axi_clk);
      waited++;
      accepted = s_axi_arready;
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    response = NO_RESPONSE;
    data = '0;
    if (!accepted) begin
      fail($sformatf("read %05h not accepted in %0d AXI cycles", address, AXI_TIMEOUT));
      s_axi_rready = 1'b0;
      return;
    end
    waited = 0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_rvalid && waited < AXI_TIMEOUT);
    answered = s_axi_rvalid;
    data = s_axi_rdata;
    response = s_axi_rresp;
    @(negedge core_clk);
    s_axi_rready = 1'b0;
    if (!answered) begin
      fail($sformatf("no response to the read of %05h in %0d AXI cycles", address, AXI_TIMEOUT));
      data = '0;
      response = NO_RESPONSE;
    end
  endtask

  // Address decoding and the expected outcome of an access
  typedef enum {TARGET_CTRL, TARGET_THRESHOLD, TARGET_COMMAND, TARGET_READ_ONLY, TARGET_MAP, TARGET_PATTERN,
                TARGET_NONE} target_t;

  function automatic target_t decode_target(bit [19:0] address);
    /*verilator no_inline_task*/
    if (address == CTRL)
      return TARGET_CTRL;
    if (address == THRESHOLD)
      return TARGET_THRESHOLD;
    if (address == COMMAND)
      return TARGET_COMMAND;
    if (address inside {STATUS, EVENT_COUNT, REFUSED_COUNT, CONFIG, MAP_MISS_COUNT, REPEAT_COUNT, MISMATCH_COUNT})
      return TARGET_READ_ONLY;
    if (address >= MAP_BASE && address < map_address(LAYERS, 0) && address[1:0] == 2'b00)
      return TARGET_MAP;
    if (address[19:18] == 2'b01 && address[1:0] == 2'b00 && int'(address[15:13]) < LANES && address[3:2] != 2'd3)
      return TARGET_PATTERN;
    return TARGET_NONE;
  endfunction

  function automatic string response_name(bit [1:0] response);
    /*verilator no_inline_task*/
    case (response)
      OKAY: return "OKAY";
      SLVERR: return "SLVERR";
      DECERR: return "DECERR";
      default: return "no response";
    endcase
  endfunction

  function automatic bit [1:0] predicted_response(bit [19:0] address, bit write, bit [31:0] data, bit [3:0] strobe);
    target_t target = decode_target(address);
    if (target == TARGET_NONE)
      return DECERR;
    if (write && strobe != 4'hF)
      return SLVERR;
    if (write && target == TARGET_READ_ONLY)
      return SLVERR;
    if (target inside {TARGET_THRESHOLD, TARGET_COMMAND, TARGET_MAP, TARGET_PATTERN} && !config_open)
      return SLVERR;
    if (write && target == TARGET_CTRL && data[0] && clear_running)
      return SLVERR;
    if (write && target == TARGET_THRESHOLD && (data[2:0] == 3'd0 || data[2:0] == 3'd7))
      return SLVERR;
    return OKAY;
  endfunction

  function automatic int saturate16(longint value);
    return value > 65535 ? 65535 : int'(value);
  endfunction

  // Converter counters over the events forwarded since the last core reset
  function automatic void counter_totals(output longint misses, output longint repeats, output longint mismatches);
    misses = 0;
    repeats = 0;
    mismatches = 0;
    foreach (epoch_first[i]) begin
      longint last = epoch_last[i] >= 0 ? epoch_last[i] : last_scheduled_seq;
      for (longint s = epoch_first[i]; s <= last; s++)
        if (events.exists(s) && events[s].evaluated) begin
          misses += events[s].data.map_misses;
          repeats += events[s].data.repeats;
          mismatches += events[s].mismatch_layers;
        end
    end
  endfunction

  function automatic bit [31:0] predicted_read(bit [19:0] address);
    longint misses;
    longint repeats;
    longint mismatches;
    counter_totals(misses, repeats, mismatches);
    case (decode_target(address))
      TARGET_CTRL: return {31'b0, enabled};
      TARGET_THRESHOLD: return 32'(model.threshold);
      TARGET_MAP: return model.map[(address - MAP_BASE) >> 10][((address - MAP_BASE) >> 2) & 'hFF];
      TARGET_PATTERN: return model.read_pattern(int'(address[17:16]), int'(address[15:13]), int'(address[12:4]),
                                                int'(address[3:2]));
      default: ;
    endcase
    case (address)
      EVENT_COUNT: return 32'(saturate16(trailer_total));
      REFUSED_COUNT: return 32'(saturate16(refused_total));
      CONFIG: return {24'b0, 4'(SLICES), 4'(LANES)};
      MAP_MISS_COUNT: return 32'(saturate16(misses));
      REPEAT_COUNT: return 32'(saturate16(repeats));
      MISMATCH_COUNT: return 32'(saturate16(mismatches));
      default: return '0;
    endcase
  endfunction

  // Bench state follows every access that the block must accept
  function automatic void apply_write(bit [19:0] address, bit [31:0] data);
    case (decode_target(address))
      TARGET_CTRL: begin
        enabled = data[0];
        if (enabled)
          config_open = 0;
      end
      TARGET_THRESHOLD: model.threshold = int'(data[2:0]);
      TARGET_COMMAND:
        if (data[0]) begin
          model.clear();
          config_open = 0;
          clear_running = 1;
        end
      TARGET_MAP: model.write_map(int'((address - MAP_BASE) >> 10), int'(((address - MAP_BASE) >> 2) & 'hFF), data);
      TARGET_PATTERN: model.write_pattern(int'(address[17:16]), int'(address[15:13]), int'(address[12:4]),
                                          int'(address[3:2]), data);
      default: ;
    endcase
  endfunction

  // AXI agent: every register access of the tests goes through this one process, which predicts the
  // response and data, checks them and updates the bench state. Verilator inlines tasks at every call,
  // so keeping the AXI tasks in one place keeps the generated code small.
  typedef struct {
    bit write;
    bit [19:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    bit compare;
  } axi_request_t;

  axi_request_t request;
  bit request_pending = 0;
  bit [31:0] reply_data;

  initial forever begin
    bit [1:0] expected;
    bit [1:0] response;
    bit [31:0] data;
    bit [31:0] expected_data;
    wait (request_pending);
    expected = predicted_response(request.address, request.write, request.data, request.strobe);
    if (request.write) begin
      axi_write(request.address, request.data, request.strobe, response);
      checks++;
      if (response != expected)
        fail($sformatf("write %05h = %08h strobe %04b: %s, expected %s", request.address, request.data,
                       request.strobe, response_name(response), response_name(expected)));
      if (expected == OKAY)
        apply_write(request.address, request.data);
      data = '0;
    end else begin
      axi_read(request.address, data, response);
      expected_data = expected == OKAY ? predicted_read(request.address) : '0;
      checks++;
      if (response != expected)
        fail($sformatf("read %05h: %s, expected %s", request.address, response_name(response),
                       response_name(expected)));
      else if (expected != OKAY && data != 0)
        fail($sformatf("read %05h answered %s returned %08h instead of 0", request.address,
                       response_name(expected), data));
      else if (request.compare && data != expected_data)
        fail($sformatf("read %05h returned %08h, expected %08h", request.address, data, expected_data));
      else if (request.address == STATUS && data[31:4] != 0)
        fail($sformatf("STATUS %08h has bits above 3 set", data));
      // The clear has ended once STATUS shows it
      if (request.address == STATUS && response == OKAY && !data[STATUS_CLEAR_BUSY])
        clear_running = 0;
    end
    reply_data = data;
    request_pending = 0;
  end

  task automatic axi_access(bit write, bit [19:0] address, bit [31:0] data, bit [3:0] strobe, bit compare);
    request.write = write;
    request.address = address;
    request.data = data;
    request.strobe = strobe;
    request.compare = compare;
    request_pending = 1;
    wait (!request_pending);
  endtask

  task automatic write_register(bit [19:0] address, bit [31:0] data, bit [3:0] strobe = 4'hF);
    axi_access(1, address, data, strobe, 0);
  endtask

  task automatic read_register(bit [19:0] address, output bit [31:0] data);
    axi_access(0, address, '0, 4'hF, 0);
    data = reply_data;
  endtask

  task automatic read_check(bit [19:0] address);
    axi_access(0, address, '0, 4'hF, 1);
  endtask

  task automatic read_status(output bit [31:0] status);
    read_register(STATUS, status);
  endtask

  task automatic status_check(bit expect_enable, bit expect_idle, string when);
    bit [31:0] status;
    read_status(status);
    checks++;
    if (status[STATUS_ENABLE] != expect_enable || status[STATUS_IDLE] != expect_idle)
      fail($sformatf("%s: STATUS %08h, expected ENABLE %0d and IDLE %0d", when, status, expect_enable,
                     expect_idle));
  endtask

  task automatic check_counters();
    read_check(EVENT_COUNT);
    read_check(REFUSED_COUNT);
    read_check(MAP_MISS_COUNT);
    read_check(REPEAT_COUNT);
    read_check(MISMATCH_COUNT);
  endtask

  // Waits, all on axi_clk edges
  task automatic axi_cycles(int count);
    repeat (count) @(posedge axi_clk);
  endtask

  task automatic wait_until(longint target);
    while (cycle < target)
      @(posedge axi_clk);
  endtask

  task automatic wait_idle(int timeout = 20000);
    bit [31:0] status;
    longint start = cycle;
    do begin
      read_status(status);
      if (!status[STATUS_IDLE] || status[STATUS_CLEAR_BUSY])
        axi_cycles(8);
    end while ((!status[STATUS_IDLE] || status[STATUS_CLEAR_BUSY]) && cycle - start < timeout);
    checks++;
    if (!status[STATUS_IDLE] || status[STATUS_CLEAR_BUSY])
      fail($sformatf("block not idle %0d cycles after the wait began (STATUS %08h)", timeout, status));
    config_open = !enabled;
  endtask

  // Stubs have all gone out, then the last event's trailer is awaited
  task automatic wait_traffic(int timeout = 4000);
    longint start;
    while (stubs_pending())
      @(posedge axi_clk);
    start = cycle;
    while (epoch_open && next_seq <= last_scheduled_seq && cycle - start < timeout)
      @(posedge axi_clk);
  endtask

  // Resets and power-up
  task automatic power_up();
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_cycles(6);
    #(200ps);
    axi_rst_n = 1'b1;
    core_rst_n = 1'b1;
    axi_cycles(4);
    enabled = 0;
    config_open = 1;
  endtask

  task automatic check_reset_values();
    bit [31:0] status;
    read_check(CTRL);
    read_check(THRESHOLD);
    read_check(COMMAND);
    read_check(CONFIG);
    check_counters();
    read_status(status);
    checks++;
    if (status != 32'h2)
      fail($sformatf("STATUS %08h after reset, expected only IDLE", status));
  endtask

  task automatic clear_memories();
    bit [31:0] status;
    longint start;
    write_register(COMMAND, 32'h1);
    start = cycle;
    read_status(status);
    checks++;
    if (!status[STATUS_CLEAR_BUSY] || status[STATUS_IDLE])
      fail($sformatf("STATUS %08h just after the clear command, expected CLEAR_BUSY and not IDLE", status));
    while (status[STATUS_CLEAR_BUSY] && cycle - start < 4 * CLEAR_CYCLES)
      read_status(status);
    checks++;
    if (status[STATUS_CLEAR_BUSY] || !status[STATUS_IDLE])
      fail($sformatf("STATUS %08h %0d cycles after the clear command", status, cycle - start));
    else if (cycle - start > CLEAR_CYCLES + 64)
      fail($sformatf("clear took %0d cycles", cycle - start));
    config_open = 1;
  endtask

  task automatic start_run();
    power_up();
    check_reset_values();
    clear_memories();
  endtask

  // Enable and disable
  task automatic enable_block();
    longint issued = cycle;
    align_seen = '0;
    align_armed = 1;
    write_register(CTRL, 32'h1);
    foreach (end_word_cycles[i])
      if (end_word_cycles[i] >= issued - 8 && end_word_cycles[i] <= cycle + 2)
        fail($sformatf("bench schedule: end word at cycle %0d inside the enable window %0d to %0d", end_word_cycles[i],
                       issued, cycle));
  endtask

  task automatic disable_block();
    if (stubs_pending())
      fail("bench schedule: disable with stub words still to send");
    write_register(CTRL, 32'h0);
    align_armed = 0;
  endtask

  task automatic end_epoch();
    disable_block();
    wait_idle();
    close_epoch();
    check_counters();
  endtask

  // Module maps
  task automatic load_map(int layer, int module_number, bit [31:0] entry);
    write_register(map_address(layer, module_number), entry);
  endtask

  task automatic load_random_maps(int count);
    for (int k = 0; k < LAYERS; k++)
      for (int i = 0; i < count; i++) begin
        int module_number;
        do
          module_number = $urandom_range(MODULES - 1, 0);
        while (model.map[k][module_number][31]);
        write_register(map_address(k, module_number),
                       map_entry(1, $urandom_range(12, 0), $urandom_range(IDS - 1, 0)));
      end
  endtask

  // Patterns
  typedef struct {
    int slice;
    int lane;
    int address;
    pattern_t pattern;
  } placed_pattern_t;

  function automatic pattern_t random_pattern(id_t low, id_t high, int dont_care_percent);
    /*verilator no_inline_task*/
    pattern_t pattern;
    pattern.valid = 1;
    for (int k = 0; k < LAYERS; k++) begin
      pattern.id[k] = id_t'($urandom_range(high, low));
      pattern.dont_care[k] = $urandom_range(99, 0) < dont_care_percent ? 2'($urandom_range(3, 1)) : 2'b00;
    end
    return pattern;
  endfunction

  task automatic load_pattern(placed_pattern_t placed);
    for (int w = 0; w < 3; w++)
      write_register(pattern_address(placed.slice, placed.lane, placed.address, w), pattern_word(placed.pattern, w));
  endtask

  function automatic bit slot_used(placed_pattern_t placed [$], int slice, int lane, int address);
    /*verilator no_inline_task*/
    foreach (placed[i])
      if (placed[i].slice == slice && placed[i].lane == lane && placed[i].address == address)
        return 1;
    return 0;
  endfunction

  function automatic bit [LAYERS-1:0] random_layers(int count);
    /*verilator no_inline_task*/
    bit [LAYERS-1:0] layers = '0;
    while ($countones(layers) < count)
      layers[$urandom_range(LAYERS - 1, 0)] = 1'b1;
    return layers;
  endfunction

  // Two empty events that alignment discards (E = n_max + 2)
  function automatic longint schedule_fillers(longint first_seq, longint start);
    int offsets [LAYERS] = '{default: 0};
    for (int i = 0; i < 2; i++) begin
      bench_event filler = new(first_seq + i);
      schedule_event(filler, start + 8 * i, offsets);
    end
    return first_seq + 2;
  endfunction

  function automatic longint new_seq_base();
    return last_scheduled_seq < 0 ? longint'($urandom_range(255, 0)) : last_scheduled_seq + 1;
  endfunction

  // Workload: steady rate, contention-free events, one event at the maximum road count
  task automatic test_workload();
    localparam int EVENTS = 17;
    localparam int MAXIMUM_EVENT = 8;
    placed_pattern_t pool [$];
    id_t anchor [SLICES][4];
    int offsets [LAYERS] = '{110, 104, 98, 92, 86, 80};
    longint seq;
    longint start;
    longint worst_latency = 0;
    longint first_trailer;
    longint last_trailer;
    int counted = 0;
    allow_refusal = 0;
    watchdog_cycles = 120000;
    start_run();
    load_random_maps(24);

    // Maximum-road group: 150 patterns per slice sharing words 0 and 1 through the staging register.
    // Their IDs sit above RESERVED_ID, which no other event uses, so they fire only in that event.
    for (int s = 0; s < SLICES; s++) begin
      pattern_t shared;
      for (int k = 0; k < 4; k++) begin
        anchor[s][k] = id_t'(RESERVED_ID + 'h10 * k + 4 * s);
        shared.id[k] = anchor[s][k];
        shared.dont_care[k] = 2'b00;
      end
      shared.id[4] = '0;
      shared.id[5] = '0;
      shared.dont_care[4] = 2'b00;
      shared.dont_care[5] = 2'b00;
      write_register(pattern_address(s, 0, 0, 0), pattern_word(shared, 0));
      write_register(pattern_address(s, 0, 0, 1), pattern_word(shared, 1));
      for (int j = 0; j < MAX_ROADS_PER_EVENT / SLICES; j++) begin
        pattern_t member = shared;
        int lane = j % LANES;
        int address = 1 + 3 * (((j / LANES) * 13) % 170);
        member.valid = 1;
        member.id[4] = id_t'('hFC0 + $urandom_range(7, 0));
        member.dont_care[4] = 2'($urandom_range(3, 0));
        member.id[5] = id_t'('hFD0 + $urandom_range('h2F, 0));
        member.dont_care[5] = 2'b00;
        write_register(pattern_address(s, lane, address, 2), pattern_word(member, 2));
      end
    end

    // Pool at every third address, one lane each, so firing pool patterns never share a sweep cycle
    for (int address = 0; address < PATTERNS; address += 3) begin
      placed_pattern_t placed;
      placed.slice = $urandom_range(SLICES - 1, 0);
      placed.lane = $urandom_range(LANES - 1, 0);
      placed.address = address;
      placed.pattern = random_pattern(0, RESERVED_ID - 1, 25);
      load_pattern(placed);
      pool.push_back(placed);
    end

    // Events
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < EVENTS; i++) begin
      bench_event event_item = new(seq + i);
      if (i == MAXIMUM_EVENT) begin
        for (int k = 0; k < 4; k++)
          for (int s = 0; s < SLICES; s++)
            event_item.data.add_stub(k, model.stub_for_id(k, anchor[s][k]));
        for (int v = 0; v < 8; v++)
          event_item.data.add_stub(4, model.stub_for_id(4, id_t'('hFC0 + v)));
        repeat (24)
          event_item.data.add_stub(5, model.stub_for_id(5, id_t'('hFD0 + $urandom_range('h2F, 0))));
      end else begin
        int count = $urandom_range(40, 10);
        bit chosen [int];
        while (chosen.size() < count)
          chosen[$urandom_range(pool.size() - 1, 0)] = 1;
        foreach (chosen[p])
          event_item.add_hits(model, pool[p].pattern, $urandom_range(1, 0) ? 6'h3F : random_layers(5));
        for (int k = 0; k < LAYERS; k++) begin
          event_item.add_noise(model, k, $urandom_range(12, 2), 0, RESERVED_ID - 1);
          event_item.add_misses_and_repeats(model, k, $urandom_range(2, 0), $urandom_range(2, 0));
        end
      end
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, offsets);
    end
    wait_traffic();
    end_epoch();

    // Figures. The maximum event is left out of the latency: its 600 roads cannot avoid sharing sweep
    // cycles, so its roads queue at the drains, which the latency bound excludes.
    for (int i = 0; i < EVENTS; i++) begin
      bench_event event_item = events[seq + i];
      longint latency = event_item.trailer_cycle - event_item.last_stub_cycle;
      if (i == MAXIMUM_EVENT) begin
        checks++;
        if (event_item.data.roads.size() != MAX_ROADS_PER_EVENT)
          fail($sformatf("bench: the maximum event has %0d roads", event_item.data.roads.size()));
        continue;
      end
      if (!event_item.contention_free || event_item.trailer_cycle < 0)
        continue;
      counted++;
      if (latency > worst_latency)
        worst_latency = latency;
    end
    checks++;
    if (counted < EVENTS - 1)
      fail($sformatf("only %0d events count for the latency", counted));
    first_trailer = events[seq].trailer_cycle;
    last_trailer = events[seq + EVENTS - 1].trailer_cycle;
    $display("FIGURE event_interval_cycles %0.2f", real'(last_trailer - first_trailer) / (EVENTS - 1));
    $display("FIGURE latency_cycles %0d", worst_latency);
  endtask

  // Road port held low, threshold 1, and configuration accesses refused while running
  task automatic test_backpressure();
    localparam int EVENTS = 14;
    id_t vocabulary [LAYERS][16];
    pattern_t shared [SLICES];
    placed_pattern_t probe;
    int offsets [LAYERS] = '{60, 64, 68, 72, 76, 80};
    longint seq;
    longint start;
    allow_refusal = 1;
    watchdog_cycles = 60000;
    start_run();
    load_random_maps(16);
    write_register(THRESHOLD, 32'd1);
    foreach (vocabulary[k, i])
      vocabulary[k][i] = id_t'($urandom_range(IDS - 1, 0));

    // 96 patterns per slice, written as word 2 over one staged words 0 and 1
    for (int s = 0; s < SLICES; s++) begin
      shared[s] = random_pattern(0, IDS - 1, 0);
      write_register(pattern_address(s, 0, 0, 0), pattern_word(shared[s], 0));
      write_register(pattern_address(s, 0, 0, 1), pattern_word(shared[s], 1));
      for (int l = 0; l < LANES; l++)
        for (int j = 0; j < 24; j++) begin
          pattern_t member = shared[s];
          member.id[4] = vocabulary[4][$urandom_range(15, 0)];
          member.id[5] = vocabulary[5][$urandom_range(15, 0)];
          member.dont_care[4] = 2'($urandom_range(3, 0));
          write_register(pattern_address(s, l, 21 * j + $urandom_range(20, 0), 2), pattern_word(member, 2));
        end
    end
    probe.slice = 2;
    probe.lane = 1;
    probe.address = 7;
    probe.pattern = random_pattern(0, IDS - 1, 0);
    load_pattern(probe);

    // Events arrive faster than they can leave with road_ready low
    ready_percent = 0;
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < EVENTS; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(2, 1)) begin
        int s = $urandom_range(SLICES - 1, 0);
        int k = $urandom_range(3, 0);
        event_item.data.add_stub(k, model.stub_for_id(k, shared[s].id[k]));
      end
      for (int k = 4; k < LAYERS; k++)
        repeat ($urandom_range(6, 2))
          event_item.data.add_stub(k, model.stub_for_id(k, vocabulary[k][$urandom_range(15, 0)]));
      event_item.add_hits(model, probe.pattern, random_layers(1));
      schedule_event(event_item, start + 260 * i, offsets);
    end

    // Refused while enabled
    wait_until(start + 260 * 6);
    write_register(THRESHOLD, 32'd3);
    read_check(THRESHOLD);
    write_register(map_address(1, model.usable[1][0]), 32'h8000_0001);
    read_check(map_address(1, model.usable[1][0]));
    write_register(pattern_address(probe.slice, probe.lane, probe.address, 2), 32'h0);
    read_check(pattern_address(probe.slice, probe.lane, probe.address, 0));
    write_register(COMMAND, 32'h1);
    read_check(CTRL);
    status_check(1, 0, "enabled with events held");

    // Refused while disabled and not idle
    while (stubs_pending())
      @(posedge axi_clk);
    axi_cycles(20);
    disable_block();
    write_register(THRESHOLD, 32'd3);
    write_register(map_address(2, model.usable[2][0]), 32'h0);
    write_register(pattern_address(probe.slice, probe.lane, probe.address, 0), 32'h0);
    write_register(COMMAND, 32'h1);
    status_check(0, 0, "disabled with roads held");

    // Drain with a toggling road_ready
    ready_percent = 60;
    wait_idle();
    ready_percent = 100;
    close_epoch();
    check_counters();
    read_check(THRESHOLD);
    read_check(map_address(1, model.usable[1][0]));
    read_check(map_address(2, model.usable[2][0]));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(probe.slice, probe.lane, probe.address, w));
    checks++;
    if (refused_total == 0)
      fail("no event was refused although road_ready was low for all events");
    $display("[%s] %0d events admitted, %0d refused", test_name, trailer_total, refused_total);
  endtask

  // Core reset alone in mid-traffic with skewed layers, then alignment on an enable in mid-traffic
  task automatic test_core_reset();
    localparam int EVENTS = 16;
    localparam int RESET_SLOT = 5;
    localparam int ENABLE_SLOT = 7;
    placed_pattern_t placed [$];
    int late_offsets [LAYERS] = '{600, 2, 150, 250, 350, 450};
    int ahead_offsets [LAYERS] = '{300, 320, 300 - EVENT_SLOT, 340, 360, 380};
    int leader_offsets [LAYERS] = '{250, 260, 270, 280, 290, 300 - EVENT_SLOT};
    int even_offsets [LAYERS] = '{300, 310, 320, 330, 340, 350};
    longint seq;
    longint start;
    bit [31:0] data;
    bit [1:0] response;
    bit answered = 0;
    allow_refusal = 0;
    watchdog_cycles = 60000;
    start_run();
    load_random_maps(16);
    repeat (48) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 1, 0);
      end while (slot_used(placed, item.slice, item.lane, item.address));
      item.pattern = random_pattern(0, IDS - 1, 20);
      load_pattern(item);
      placed.push_back(item);
    end
    write_register(THRESHOLD, 32'd4);

    // Layer 0 ends each event late and layer 1 is always empty
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < EVENTS; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(12, 4))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, 6'b111101 & random_layers(5));
      for (int k = 2; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(6, 0), 0, IDS - 1);
      event_item.data.clear_layer(1);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, late_offsets);
    end

    // Core reset right after a read is accepted, while roads are leaving
    wait_until(start + EVENT_SLOT * RESET_SLOT + 300);
    start_read(EVENT_COUNT);
    core_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= AXI_TIMEOUT && (!answered || !core_rst_n); edge_count++) begin
      @(posedge axi_clk);
      if (!answered && s_axi_rvalid) begin
        answered = 1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
      #(200ps);
      if (answered)
        s_axi_rready = 1'b0;
      if (edge_count == 8)
        core_rst_n = 1'b1;
    end
    checks++;
    if (!answered)
      fail("read accepted before the core reset got no response");
    else if (response != SLVERR || data != 0)
      fail($sformatf("read accepted before the core reset: %s with %08h, expected SLVERR with 0",
                     response_name(response), data));

    // First cycle after the reset ends: registers are back at their reset values
    read_check(THRESHOLD);
    check_reset_values();
    reset_with_pending_read(1, CONFIG, 6);

    // Enable between layer 5's end word and layer 0's
    wait_until(start + EVENT_SLOT * ENABLE_SLOT + 470);
    enable_block();
    read_status(data);
    checks++;
    if (data[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h shows ALIGNED before any end word followed the enable", data));
    wait_traffic();
    read_status(data);
    checks++;
    if (!data[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h after forwarded events, expected ALIGNED", data));
    end_epoch();

    // Enable with layer 2 one event ahead and the event numbers wrapping: layer 0 sees 255 first, layer 2 sees 0
    seq = last_scheduled_seq + 1;
    while (8'(seq + 4) != 8'd255)
      seq++;
    start = cycle + 800;
    for (int i = 0; i < 12; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(10, 4))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, random_layers(5));
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(6, 0), 0, IDS - 1);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, ahead_offsets);
    end
    wait_until(start + EVENT_SLOT * 3 + 400);
    enable_block();
    wait_traffic();
    checks++;
    if (epoch_first[epoch_first.size() - 1] != seq + 7)
      fail($sformatf("bench: alignment gave event %0d, expected %0d", epoch_first[epoch_first.size() - 1], seq + 7));
    end_epoch();

    // Enable with the highest layer one event ahead of all others, its recorded number even
    seq = last_scheduled_seq + 1;
    if (seq % 2 == 0)
      seq++;
    start = cycle + 800;
    for (int i = 0; i < 10; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(10, 4))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, random_layers(5));
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(6, 0), 0, IDS - 1);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, leader_offsets);
    end
    wait_until(start + EVENT_SLOT * 3 + 400);
    enable_block();
    wait_traffic();
    checks++;
    if (epoch_first[epoch_first.size() - 1] != seq + 7)
      fail($sformatf("bench: alignment gave event %0d, expected %0d", epoch_first[epoch_first.size() - 1], seq + 7));
    end_epoch();

    // Enable with layer 3's end word of event E-1 (tag FE) numbered E+3 (tag 02). The signed compare
    // across the wrap must end discarding there, so layer 3 forwards from E on. Its end word of E+2
    // then carries a wrong number, and the later ones must match again, since the expected number
    // is never resynchronized.
    seq = last_scheduled_seq + 1;
    while (8'(seq + 5) != 8'hFE)
      seq++;
    start = cycle + 800;
    for (int i = 0; i < 12; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(10, 4))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, random_layers(5));
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(6, 0), 0, IDS - 1);
      event_item.shuffle_stubs();
      if (i == 5)
        event_item.end_number[3] = 8'(seq + 9);
      if (i == 8)
        event_item.end_number[3] = 8'(seq + 8 + 100);
      schedule_event(event_item, start + EVENT_SLOT * i, even_offsets);
    end
    wait_until(start + EVENT_SLOT * 3 + 400);
    enable_block();
    wait_traffic();
    checks++;
    if (epoch_first[epoch_first.size() - 1] != seq + 6)
      fail($sformatf("bench: alignment gave event %0d, expected %0d", epoch_first[epoch_first.size() - 1], seq + 6));
    checks++;
    if (next_seq <= last_scheduled_seq)
      fail($sformatf("events %0d to %0d have no trailer: layer 3 still discards after its end word %02h in place of %02h",
                     next_seq, last_scheduled_seq, 8'(seq + 9), 8'(seq + 5)));
    end_epoch();
  endtask

  // A read presented while a reset is held must wait for the reset to end and then be answered normally
  task automatic reset_with_pending_read(bit core, bit [19:0] address, int edges);
    bit answered = 0;
    bit [31:0] data;
    bit [1:0] response;
    bit [31:0] expected;
    #(200ps);
    if (core)
      core_rst_n = 1'b0;
    else
      axi_rst_n = 1'b0;
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    axi_cycles(edges);
    #(200ps);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int waited = 0; waited < AXI_TIMEOUT && !answered; waited++) begin
      @(posedge axi_clk);
      if (s_axi_arvalid && s_axi_arready) begin
        #(200ps);
        s_axi_arvalid = 1'b0;
      end else if (s_axi_rvalid) begin
        answered = 1;
        data = s_axi_rdata;
        response = s_axi_rresp;
      end
    end
    @(negedge core_clk);
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    expected = predicted_read(address);
    checks++;
    if (!answered)
      fail($sformatf("read of %05h presented during a reset got no response", address));
    else if (response != OKAY || data != expected)
      fail($sformatf("read of %05h presented during a reset: %s with %08h, expected OKAY with %08h", address,
                     response_name(response), data, expected));
  endtask

  // Read accepted and left open; returns 200 ps after the accepting edge
  task automatic start_read(bit [19:0] address);
    @(negedge core_clk);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    do
      @(posedge axi_clk);
    while (!s_axi_arready);
    #(200ps);
    s_axi_arvalid = 1'b0;
  endtask

  // Reset from now over the given number of edges; returns on the edge at which the reset ends
  task automatic axi_reset_pulse(int edges = 1);
    axi_rst_n = 1'b0;
    axi_cycles(edges);
    #(200ps);
    axi_rst_n = 1'b1;
    axi_cycles(2);
  endtask

  // Access accepted and answered, with its ready held low; the AXI reset then comes with the response
  // still on the port
  task automatic reset_with_response_waiting(bit write, bit [19:0] address, bit [31:0] data);
    int waited = 0;
    bit [1:0] expected = predicted_response(address, write, data, 4'hF);
    @(negedge core_clk);
    if (write) begin
      s_axi_awaddr = address;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid = 1'b1;
      s_axi_bready = 1'b0;
    end else begin
      s_axi_araddr = address;
      s_axi_arvalid = 1'b1;
      s_axi_rready = 1'b0;
    end
    do
      @(posedge axi_clk);
    while (!(write ? s_axi_awready && s_axi_wready : s_axi_arready));
    #(200ps);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < AXI_TIMEOUT);
    checks++;
    if (waited >= AXI_TIMEOUT)
      fail($sformatf("no response to the access of %05h before the AXI reset", address));
    else if (write && s_axi_bresp != expected)
      fail($sformatf("write %05h: %s, expected %s", address, response_name(s_axi_bresp), response_name(expected)));
    else if (!write && (s_axi_rresp != expected || s_axi_rdata != predicted_read(address)))
      fail($sformatf("read %05h: %s with %08h, expected %s with %08h", address, response_name(s_axi_rresp),
                     s_axi_rdata, response_name(expected), predicted_read(address)));
    if (write && expected == OKAY)
      apply_write(address, data);
    axi_cycles(3);
    #(200ps);
    axi_reset_pulse(2);
  endtask

  // AXI reset alone: during a configuration read, during a write, and in mid-traffic
  task automatic test_axi_reset();
    placed_pattern_t placed [$];
    placed_pattern_t target;
    int offsets [LAYERS] = '{40, 50, 60, 70, 80, 90};
    longint seq;
    longint start;
    allow_refusal = 1;
    watchdog_cycles = 40000;
    start_run();
    load_random_maps(12);
    repeat (24) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 1, 0);
      end while (slot_used(placed, item.slice, item.lane, item.address));
      item.pattern = random_pattern(1, IDS - 1, 20);
      load_pattern(item);
      placed.push_back(item);
    end

    // Reset while a pattern read is with the core side, then a read in the first cycle after the reset
    target = placed[0];
    start_read(pattern_address(target.slice, target.lane, target.address, 1));
    axi_reset_pulse();
    s_axi_rready = 1'b0;
    read_check(CONFIG);
    read_check(pattern_address(target.slice, target.lane, target.address, 1));

    // Reset after a write is accepted: the write still takes effect
    @(negedge core_clk);
    s_axi_awaddr = THRESHOLD;
    s_axi_wdata = 32'd3;
    s_axi_wstrb = 4'hF;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    do
      @(posedge axi_clk);
    while (!(s_axi_awready && s_axi_wready));
    #(200ps);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    apply_write(THRESHOLD, 32'd3);
    axi_reset_pulse();
    s_axi_bready = 1'b0;
    read_check(THRESHOLD);

    // Reset while a response waits for its ready: the response is dropped at the first edge
    reset_with_response_waiting(0, pattern_address(target.slice, target.lane, target.address, 2), '0);
    read_check(pattern_address(target.slice, target.lane, target.address, 2));
    reset_with_response_waiting(1, THRESHOLD, 32'd4);
    read_check(THRESHOLD);

    // AXI resets while events flow: the core keeps running and keeps its registers
    ready_percent = 70;
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < 8; i++) begin
      bench_event event_item = new(seq + i);
      repeat ($urandom_range(10, 3))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, random_layers($urandom_range(6, 2)));
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(8, 0), 0, IDS - 1);
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i + (i == 7 ? 1500 : 0), offsets);
    end
    wait_until(start + EVENT_SLOT * 2 + 300);
    reset_with_pending_read(0, CTRL, 6);
    #(200ps);
    axi_reset_pulse();
    read_check(CTRL);
    wait_until(start + EVENT_SLOT * 4 + 100);
    start_read(STATUS);
    axi_reset_pulse();
    s_axi_rready = 1'b0;
    read_check(CTRL);
    wait_until(start + EVENT_SLOT * 7);
    ready_percent = 100;
    wait_traffic();
    end_epoch();
    read_check(THRESHOLD);
  endtask

  // Clear after power-up with part of the configuration loaded; nothing else fires or passes
  task automatic test_clear();
    localparam int LATE_ADDRESS = 200;
    placed_pattern_t full_load [$];
    placed_pattern_t part_load [$];
    int offsets [LAYERS] = '{50, 55, 60, 65, 70, 75};
    int old_modules [LAYERS][$];
    pattern_t staged;
    pattern_t late;
    bit [31:0] status;
    longint seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = 50000;
    power_up();
    check_reset_values();

    // Words 0 and 1 staged in slice 1 before the clear
    staged = random_pattern(1, IDS - 1, 50);
    late = random_pattern(1, IDS - 1, 50);
    write_register(pattern_address(1, 2, LATE_ADDRESS, 0), pattern_word(staged, 0));
    write_register(pattern_address(1, 2, LATE_ADDRESS, 1), pattern_word(staged, 1));

    // First clear, with the accesses that it refuses. A pattern written at once after the command,
    // a map entry and an enable are all refused, and the refused words 0 and 1 leave the staging
    // register as it was.
    write_register(COMMAND, 32'h1);
    read_status(status);
    checks++;
    if (!status[STATUS_CLEAR_BUSY] || status[STATUS_IDLE])
      fail($sformatf("STATUS %08h during the clear", status));
    for (int w = 0; w < 3; w++)
      write_register(pattern_address(1, 2, LATE_ADDRESS, w), pattern_word(late, w));
    read_register(pattern_address(1, 2, LATE_ADDRESS, 0), status);
    write_register(map_address(3, 17), map_entry(1, 0, 5));
    write_register(CTRL, 32'h1);
    write_register(CTRL, 32'h0);
    read_check(CTRL);
    write_register(pattern_address(1, 1, 1, 2), 32'h8000_0000);
    write_register(THRESHOLD, 32'd3);
    write_register(COMMAND, 32'h1);
    read_register(map_address(0, 0), status);
    read_status(status);
    checks++;
    if (status[3:0] != 4'b0100)
      fail($sformatf("STATUS %08h after the refused accesses, expected CLEAR_BUSY alone", status));
    wait_idle(4 * CLEAR_CYCLES);
    read_check(THRESHOLD);
    read_check(map_address(3, 17));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(1, 2, LATE_ADDRESS, w));
    write_register(pattern_address(1, 2, LATE_ADDRESS, 2), pattern_word(late, 2));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(1, 2, LATE_ADDRESS, w));

    // Full load: patterns everywhere, and module 0 of every layer maps to ID 0
    load_random_maps(20);
    for (int k = 0; k < LAYERS; k++)
      if (!model.map[k][0][31])
        load_map(k, 0, map_entry(1, 0, 0));
    foreach (old_modules[k])
      old_modules[k] = model.usable[k];
    repeat (64) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 1, 0);
      end while (slot_used(full_load, item.slice, item.lane, item.address));
      item.pattern = random_pattern(0, IDS - 1, 30);
      if (full_load.size() < 8)
        item.pattern = '{valid: 1, id: '{default: 0}, dont_care: '{default: 0}};
      load_pattern(item);
      full_load.push_back(item);
    end
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < 3; i++) begin
      bench_event event_item = new(seq + i);
      repeat (20)
        event_item.add_hits(model, full_load[$urandom_range(full_load.size() - 1, 0)].pattern, random_layers(5));
      for (int k = 0; k < LAYERS; k++)
        event_item.data.add_stub(k, {8'd0, 24'd0});
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, offsets);
    end

    // Disabled while the last event is swept: the block is not idle, so a clear is refused and the
    // sweep reads the banks as loaded
    while (stubs_pending())
      @(posedge axi_clk);
    axi_cycles(20);
    disable_block();
    write_register(COMMAND, 32'h1);
    read_status(status);
    checks++;
    if (status[3:0] != 4'b1000)
      fail($sformatf("STATUS %08h after a clear during a sweep, expected ALIGNED alone", status));
    wait_idle();
    close_epoch();
    check_counters();
    for (int i = 0; i < 8; i++)
      for (int w = 0; w < 3; w++)
        read_check(pattern_address(full_load[7 * i].slice, full_load[7 * i].lane, full_load[7 * i].address, w));

    // Second clear: everything reads back as zero
    clear_memories();
    foreach (full_load[i])
      if (i % 3 == 0)
        for (int w = 0; w < 3; w++)
          read_check(pattern_address(full_load[i].slice, full_load[i].lane, full_load[i].address, w));
    for (int k = 0; k < LAYERS; k++) begin
      read_check(map_address(k, 0));
      read_check(map_address(k, old_modules[k][0]));
    end

    // Partial load, then the old configuration's stubs and IDs
    load_random_maps(4);
    for (int i = 0; i < 8; i++) begin
      placed_pattern_t item = full_load[8 + 7 * i];
      item.pattern = random_pattern(0, IDS - 1, 30);
      if (i % 2 == 0)
        item.address = (item.address + 1) % PATTERNS;
      load_pattern(item);
      part_load.push_back(item);
    end
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int i = 0; i < 4; i++) begin
      bench_event event_item = new(seq + i);
      foreach (full_load[p])
        if (p % 2 == i % 2)
          event_item.add_hits(model, full_load[p].pattern, random_layers(6));
      foreach (part_load[p])
        if ($urandom_range(1, 0))
          event_item.add_hits(model, part_load[p].pattern, random_layers($urandom_range(6, 4)));
      for (int k = 0; k < LAYERS; k++) begin
        repeat (6)
          event_item.data.add_stub(k, {8'(old_modules[k][$urandom_range(old_modules[k].size() - 1, 0)]),
                                              24'($urandom)});
        event_item.data.add_stub(k, {8'd0, 24'd0});
      end
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * i, offsets);
    end
    wait_traffic();
    end_epoch();
  endtask

  // Register rules: decoding, strobes, read-only registers, threshold values, pattern staging
  task automatic check_register_rules();
    bit [19:0] undecoded [$] = '{20'h0001C, 20'h00020, 20'h000FC, 20'h0010C, 20'h00200, 20'h01FFC, 20'h00002,
                                 map_address(LAYERS, 0), 20'h03FFC, 20'h3FFFC, pattern_address(0, 0, 0, 3),
                                 pattern_address(1, LANES, 5, 0), pattern_address(3, MAX_LANES - 1, 511, 2),
                                 20'h80000, 20'hFFFFC};
    bit [19:0] read_only [$] = '{STATUS, EVENT_COUNT, REFUSED_COUNT, CONFIG, MAP_MISS_COUNT, REPEAT_COUNT,
                                 MISMATCH_COUNT};
    pattern_t first;
    pattern_t second;
    bit [31:0] status;
    foreach (undecoded[i]) begin
      bit [31:0] data;
      read_register(undecoded[i], data);
      write_register(undecoded[i], 32'hFFFF_FFFF);
    end
    foreach (read_only[i])
      write_register(read_only[i], 32'hFFFF_FFFF);
    check_reset_values();
    read_check(pattern_address(0, 0, 0, 0));
    read_check(map_address(0, 0));

    // Strobes other than all ones
    write_register(CTRL, 32'h1, 4'b0111);
    write_register(THRESHOLD, 32'd6, 4'b1110);
    write_register(map_address(3, 9), 32'h8000_0123, 4'b0001);
    write_register(pattern_address(2, 3, 44, 2), 32'h8000_0000, 4'b1011);
    read_check(CTRL);
    read_check(THRESHOLD);
    read_check(map_address(3, 9));
    read_check(pattern_address(2, 3, 44, 2));

    // Threshold values and the command register
    write_register(THRESHOLD, 32'd0);
    write_register(THRESHOLD, 32'd7);
    read_check(THRESHOLD);
    write_register(THRESHOLD, 32'd6);
    read_check(THRESHOLD);
    write_register(THRESHOLD, 32'd1);
    read_check(THRESHOLD);
    write_register(THRESHOLD, 32'd5);
    write_register(COMMAND, 32'h0);
    read_check(COMMAND);
    read_status(status);
    checks++;
    if (status != 32'h2)
      fail($sformatf("STATUS %08h after writing 0 to COMMAND", status));

    // Map entries keep their unused bits
    write_register(map_address(5, 255), 32'hFFFF_F123);
    read_check(map_address(5, 255));
    write_register(map_address(5, 255), 32'h7FE0_F000);
    read_check(map_address(5, 255));
    write_register(map_address(5, 255), 32'h0);

    // Words 0 and 1 go through the slice staging register; reads return the stored pattern
    first = random_pattern(0, IDS - 1, 50);
    second = random_pattern(0, IDS - 1, 50);
    second.valid = 0;
    for (int w = 0; w < 3; w++)
      write_register(pattern_address(1, 2, 77, w), pattern_word(first, w));
    write_register(pattern_address(1, 2, 77, 0), pattern_word(second, 0));
    write_register(pattern_address(2, 2, 4, 0), pattern_word(second, 0));
    write_register(pattern_address(2, 0, 5, 1), pattern_word(second, 1));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(1, 2, 77, w));
    write_register(pattern_address(1, 3, 78, 2), pattern_word(second, 2));
    write_register(pattern_address(2, 1, 6, 2), pattern_word(first, 2));
    for (int w = 0; w < 3; w++) begin
      read_check(pattern_address(1, 3, 78, w));
      read_check(pattern_address(2, 1, 6, w));
    end

    // In every slice, words 0 and 1 staged at a stored pattern and at an empty address change neither
    for (int s = 0; s < SLICES; s++) begin
      placed_pattern_t stored;
      pattern_t staged = random_pattern(1, IDS - 1, 50);
      int lane = (s + 1) % LANES;
      int empty_address = 400 + 13 * s;
      stored.slice = s;
      stored.lane = lane;
      stored.address = 300 + 41 * s;
      stored.pattern = random_pattern(1, IDS - 1, 50);
      load_pattern(stored);
      write_register(pattern_address(s, lane, stored.address, 0), pattern_word(staged, 0));
      write_register(pattern_address(s, lane, stored.address, 1), pattern_word(staged, 1));
      write_register(pattern_address(s, lane, empty_address, 1), pattern_word(staged, 1));
      write_register(pattern_address(s, lane, empty_address, 0), pattern_word(staged, 0));
      for (int w = 0; w < 3; w++) begin
        read_check(pattern_address(s, lane, stored.address, w));
        read_check(pattern_address(s, lane, empty_address, w));
      end
    end
  endtask

  // Corner cases: sweep ends, empty events, don't-care bits, ID range ends, repeat filter, invalid map
  // entries and event-number mismatches
  task automatic test_corners();
    localparam int HOLD_CYCLES = 1200;
    placed_pattern_t sweep_end [$];
    placed_pattern_t probes [$];
    placed_pattern_t held [$];
    int early_addresses [3] = '{250, 300, 350};
    longint released;
    int offsets [LAYERS] = '{70, 60, 50, 40, 30, 20};
    id_t filter_ids [$];
    id_t wide_ids [$];
    longint seq;
    longint start;
    bench_event event_item;
    allow_refusal = 0;
    watchdog_cycles = 60000;
    start_run();
    check_register_rules();

    // Maps: ordinary modules, a wrapping one, large scales, an invalid entry with fields set, unused bits set
    load_random_maps(8);
    load_map(0, 200, map_entry(1, 0, 4090));
    load_map(1, 201, map_entry(1, 31, 'h5A5));
    load_map(2, 202, map_entry(1, 24, 4095));
    load_map(3, 203, map_entry(0, 3, 'h123));
    load_map(4, 204, map_entry(1, 2, 100) | 32'h7FE0_F000);
    load_map(5, 205, map_entry(1, 12, 4095));

    // Roads at the end of the sweep: 509 to 511 in one lane, 511 in every lane
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < LANES; l++) begin
        placed_pattern_t item;
        item.slice = s;
        item.lane = l;
        item.address = PATTERNS - 1;
        item.pattern = random_pattern(0, IDS - 1, 0);
        sweep_end.push_back(item);
      end
    for (int a = PATTERNS - 3; a < PATTERNS - 1; a++) begin
      placed_pattern_t item;
      item.slice = 0;
      item.lane = 0;
      item.address = a;
      item.pattern = random_pattern(0, IDS - 1, 0);
      sweep_end.push_back(item);
    end
    foreach (sweep_end[i])
      load_pattern(sweep_end[i]);

    // Probes: every don't-care value on every layer, and fields at both ends of the ID range
    for (int i = 0; i < 16; i++) begin
      placed_pattern_t item;
      item.slice = 1 + i % 3;
      item.lane = i % LANES;
      item.address = 100 + 37 * i;
      item.pattern = random_pattern(0, IDS - 1, 0);
      for (int k = 0; k < LAYERS; k++)
        item.pattern.dont_care[k] = 2'((i + k) % 4);
      if (i < 4) begin
        item.pattern.id[i] = '0;
        item.pattern.id[i + 2] = '1;
      end
      probes.push_back(item);
      load_pattern(item);
    end

    // Threshold 5: sweep-end roads, an event with no roads and idle cycles, repeats and mismatches
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    event_item = new(seq);
    foreach (sweep_end[i])
      event_item.add_hits(model, sweep_end[i].pattern, 6'h3F);
    schedule_event(event_item, start, offsets);
    event_item = new(seq + 1);
    for (int k = 0; k < LAYERS; k++) begin
      event_item.data.add_stub(k, model.stub_without_map(k));
      if (k == 3)
        event_item.data.add_stub(k, {8'd203, 24'($urandom)});
    end
    schedule_event(event_item, start + EVENT_SLOT, offsets);
    wait_until(start + EVENT_SLOT + 100);
    axi_cycles(600);
    checks++;
    if (events[seq + 1].trailer_cycle < 0)
      fail("the trailer of an event with no roads has not come out 1200 cycles after its last stub");

    // Repeat filter: 16 distinct IDs and the first again on layer 2, 17 and the first again on layer 4.
    // A history of 15 or 17 entries gives a different REPEAT_COUNT from the 16-entry one.
    for (int i = 0; i < 17; i++) begin
      id_t flip = id_t'((12'(1) << (i % 12)) ^ (i >= 12 ? 12'h0F0 : 12'h0));
      filter_ids.push_back(sweep_end[0].pattern.id[2] ^ flip);
      wide_ids.push_back(sweep_end[0].pattern.id[4] ^ flip);
    end
    event_item = new(seq + 2);
    event_item.add_hits(model, sweep_end[0].pattern, 6'b101011);
    event_item.add_hits(model, sweep_end[5].pattern, 6'h3F);
    for (int i = 0; i < 16; i++)
      event_item.data.add_stub(2, model.stub_for_id(2, filter_ids[i]));
    event_item.data.add_stub(2, model.stub_for_id(2, filter_ids[0]));
    event_item.data.add_stub(2, model.stub_for_id(2, sweep_end[0].pattern.id[2]));
    event_item.data.add_stub(2, model.stub_for_id(2, sweep_end[0].pattern.id[2]));
    for (int i = 0; i < 17; i++)
      event_item.data.add_stub(4, model.stub_for_id(4, wide_ids[i]));
    event_item.data.add_stub(4, model.stub_for_id(4, wide_ids[0]));
    event_item.data.add_stub(4, model.stub_for_id(4, sweep_end[0].pattern.id[4]));
    event_item.end_number[3] = 8'(seq + 2 + 5);
    schedule_event(event_item, start + 4 * EVENT_SLOT, offsets);
    event_item = new(seq + 3);
    foreach (sweep_end[i])
      if (i % 2 == 1)
        event_item.add_hits(model, sweep_end[i].pattern, random_layers(5));
    event_item.data.add_stub(2, model.stub_for_id(2, sweep_end[0].pattern.id[2]));
    event_item.end_number[0] = 8'(seq + 3 - 1);
    event_item.end_number[5] = 8'(seq + 3 + 128);
    schedule_event(event_item, start + 5 * EVENT_SLOT, offsets);
    event_item = new(seq + 4);
    foreach (sweep_end[i])
      event_item.add_hits(model, sweep_end[i].pattern, random_layers(5));
    schedule_event(event_item, start + 6 * EVENT_SLOT, offsets);

    // Full history on every layer: 16 new IDs, each again from newest to oldest, then one new ID,
    // which pushes out the oldest, and the oldest again. Bit 0 alternates along the history and
    // swaps between the two events, so every entry is compared with both values of it.
    for (int e = 0; e < 2; e++) begin
      event_item = new(seq + 5 + e);
      for (int k = 0; k < LAYERS; k++) begin
        id_t history [$];
        id_t fresh;
        while (history.size() < HISTORY_DEPTH + 1) begin
          id_t id = id_t'($urandom_range(IDS - 1, 0));
          bit known = 0;
          id[0] = 1'((history.size() + e) % 2);
          foreach (history[i])
            if (history[i] == id)
              known = 1;
          if (!known)
            history.push_back(id);
        end
        fresh = history.pop_back();
        foreach (history[i])
          event_item.data.add_stub(k, model.stub_for_id(k, history[i]));
        for (int i = HISTORY_DEPTH - 1; i >= 0; i--)
          event_item.data.add_stub(k, model.stub_for_id(k, history[i]));
        event_item.data.add_stub(k, model.stub_for_id(k, fresh));
        event_item.data.add_stub(k, model.stub_for_id(k, history[0]));
      end
      schedule_event(event_item, start + (7 + e) * EVENT_SLOT, offsets);
    end
    wait_traffic();
    end_epoch();

    // Threshold 1: hit masks show every field's matching; IDs 0 and 4095 through the wrapping maps
    write_register(THRESHOLD, 32'd1);
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int e = 0; e < 4; e++) begin
      event_item = new(seq + e);
      foreach (probes[i])
        for (int k = 0; k < LAYERS; k++)
          if ($urandom_range(2, 0) == 0) begin
            id_t id = probes[i].pattern.id[k] ^ id_t'($urandom_range(3, 0));
            if ($urandom_range(4, 0) == 0)
              id = id ^ id_t'(4 << $urandom_range(9, 0));
            event_item.data.add_stub(k, model.stub_for_id(k, id));
          end
      event_item.data.add_stub(0, {8'd200, 24'(6 + e)});
      event_item.data.add_stub(1, {8'd201, 24'($urandom)});
      event_item.data.add_stub(2, {8'd202, 24'($urandom)});
      event_item.data.add_stub(5, {8'd205, 24'($urandom)});
      event_item.data.add_stub(4, model.stub_for_id(4, id_t'(e == 0 ? 0 : 4095)));
      event_item.shuffle_stubs();
      schedule_event(event_item, start + EVENT_SLOT * e, offsets);
    end
    wait_traffic();
    end_epoch();

    // Threshold 6: five hits are not enough
    write_register(THRESHOLD, 32'd6);
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    event_item = new(seq);
    foreach (sweep_end[i])
      event_item.add_hits(model, sweep_end[i].pattern, i % 2 == 0 ? 6'h3F : random_layers(5));
    foreach (probes[i])
      event_item.add_hits(model, probes[i].pattern, i % 3 == 0 ? 6'h3F : random_layers(5));
    schedule_event(event_item, start, offsets);
    wait_traffic();
    end_epoch();

    // Full lane FIFO at the end of a sweep with the road port held low. Lane 1 of slice 0 fires on
    // patterns 0 to 7 and fills the relay to the port, so lane 0 keeps its roads 504 to 511 and has
    // no free entry for its end token until road_ready rises. Slice 1 repeats this with three early
    // roads already waiting in lane 2. These patterns replace sweep_end entries, which are not used
    // again.
    for (int a = 0; a < 8; a++) begin
      held.push_back(placed_at(0, 1, a));
      held.push_back(placed_at(0, 0, PATTERNS - 8 + a));
      held.push_back(placed_at(1, 3, a));
      if (a >= 3)
        held.push_back(placed_at(1, 2, PATTERNS - 8 + a));
    end
    foreach (early_addresses[i])
      held.push_back(placed_at(1, 2, early_addresses[i]));
    foreach (held[i])
      load_pattern(held[i]);
    enable_block();
    ready_percent = 0;
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    event_item = new(seq);
    foreach (held[i])
      event_item.add_hits(model, held[i].pattern, 6'h3F);
    event_item.shuffle_stubs();
    schedule_event(event_item, start, offsets);
    wait_until(start + offsets[0] + HOLD_CYCLES);
    released = cycle;
    ready_percent = 100;
    wait_traffic();
    checks++;
    if (event_item.trailer_cycle < 0)
      fail($sformatf("event %0d: no trailer %0d cycles after road_ready rose over full lane FIFOs", seq,
                     cycle - released));
    end_epoch();
  endtask

  function automatic placed_pattern_t placed_at(int slice, int lane, int address);
    /*verilator no_inline_task*/
    placed_pattern_t item;
    item.slice = slice;
    item.lane = lane;
    item.address = address;
    item.pattern = random_pattern(0, IDS - 1, 0);
    return item;
  endfunction

  // Random traffic: threshold, skew, spacing, road_ready, repeats, misses and mismatches
  task automatic test_random();
    placed_pattern_t placed [$];
    id_t vocabulary [LAYERS][24];
    longint seq;
    longint start;
    allow_refusal = 1;
    watchdog_cycles = 60000;
    start_run();
    load_random_maps(16);
    for (int k = 0; k < LAYERS; k++) begin
      int module_number;
      do
        module_number = $urandom_range(MODULES - 1, 0);
      while (model.map[k][module_number][31]);
      load_map(k, module_number, map_entry(0, $urandom_range(31, 0), $urandom_range(IDS - 1, 0)));
    end
    foreach (vocabulary[k, i])
      vocabulary[k][i] = id_t'($urandom_range(IDS - 1, 0));
    repeat (120) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 1, 0);
      end while (slot_used(placed, item.slice, item.lane, item.address));
      item.pattern.valid = $urandom_range(9, 0) != 0;
      for (int k = 0; k < LAYERS; k++) begin
        item.pattern.id[k] = vocabulary[k][$urandom_range(23, 0)];
        item.pattern.dont_care[k] = $urandom_range(3, 0) == 0 ? 2'($urandom_range(3, 1)) : 2'b00;
      end
      load_pattern(item);
      placed.push_back(item);
    end

    for (int epoch = 0; epoch < 2; epoch++) begin
      int spacing = $urandom_range(700, 350);
      int offsets [LAYERS];
      int events_in_epoch = $urandom_range(10, 7);
      foreach (offsets[k])
        offsets[k] = $urandom_range(spacing - 20, 40);
      if ($urandom_range(1, 0)) begin
        int ahead = $urandom_range(LAYERS - 1, 0);
        offsets[ahead] -= spacing;
      end
      write_register(THRESHOLD, 32'($urandom_range(6, 2)));
      ready_percent = $urandom_range(2, 0) == 0 ? 100 : $urandom_range(90, 20);
      enable_block();
      seq = schedule_fillers(new_seq_base(), cycle + 20);
      start = cycle + 60 + spacing;
      for (int i = 0; i < events_in_epoch; i++) begin
        bench_event event_item = new(seq + i);
        repeat ($urandom_range(8, 0))
          event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern,
                   random_layers($urandom_range(6, 3)));
        for (int k = 0; k < LAYERS; k++) begin
          if ($urandom_range(9, 0) == 0) begin
            event_item.data.clear_layer(k);
            continue;
          end
          repeat ($urandom_range(8, 0))
            event_item.data.add_stub(k, model.stub_for_id(k, vocabulary[k][$urandom_range(23, 0)]));
          event_item.add_noise(model, k, $urandom_range(4, 0), 0, IDS - 1);
          event_item.add_misses_and_repeats(model, k, $urandom_range(2, 0), $urandom_range(3, 0));
        end
        if (i >= 2 && $urandom_range(7, 0) == 0) begin
          int wrong = $urandom_range(LAYERS - 1, 0);
          event_item.end_number[wrong] += 8'($urandom_range(255, 1));
        end
        event_item.shuffle_stubs();
        // The last two events come after a gap with road_ready high, so the epoch ends with nothing refused
        schedule_event(event_item, start + spacing * i + (i >= events_in_epoch - 2 ? 3000 : 0), offsets);
      end
      wait_until(start + spacing * (events_in_epoch - 2) + 100);
      ready_percent = 100;
      wait_traffic();
      end_epoch();
    end
  endtask

  // Two IDs in every row of every layer bitmap, so that the second write of a row meets the first.
  // Threshold 1 makes the hit mask of every road show each layer's lookup.
  task automatic test_rows();
    localparam int EVENTS = 4;
    localparam int ROWS = IDS / 64;
    int offsets [LAYERS] = '{200, 205, 210, 215, 220, 225};
    pattern_t row_pattern [ROWS];
    longint seq;
    longint start;
    allow_refusal = 0;
    watchdog_cycles = 60000;
    start_run();
    load_random_maps(16);
    write_register(THRESHOLD, 32'd1);

    // Pattern p has its layer k field in row (p + 11 k) mod 64, so every row of every layer has exactly
    // one field. Every slice holds the same 64 patterns.
    for (int p = 0; p < ROWS; p++) begin
      row_pattern[p].valid = 1;
      for (int k = 0; k < LAYERS; k++) begin
        row_pattern[p].id[k] = id_t'(64 * ((p + 11 * k) % ROWS) + $urandom_range(63, 0));
        row_pattern[p].dont_care[k] = 2'($urandom_range(3, 0));
      end
      for (int s = 0; s < SLICES; s++) begin
        placed_pattern_t item;
        item.slice = s;
        item.lane = (p + s) % LANES;
        item.address = 32 * (p / LANES) + 7 * s;
        item.pattern = row_pattern[p];
        load_pattern(item);
      end
    end

    // Per layer, one ID in each row and then a second one in another group of the row. The first
    // matches the row's field in every other event, the second never does.
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    for (int e = 0; e < EVENTS; e++) begin
      bench_event event_item = new(seq + e);
      for (int k = 0; k < LAYERS; k++) begin
        id_t first_ids [$];
        id_t second_ids [$];
        for (int row = 0; row < ROWS; row++) begin
          pattern_t owner = row_pattern[(row - 11 * k + 11 * ROWS) % ROWS];
          int field_group = int'(owner.id[k][5:2]);
          int first_group = field_group;
          int second_group;
          if ((row + k + e) % 2 == 1)
            while (first_group == field_group)
              first_group = $urandom_range(15, 0);
          do
            second_group = $urandom_range(15, 0);
          while (second_group == field_group || second_group == first_group);
          if (first_group == field_group)
            first_ids.push_back(matching_id(owner.id[k], owner.dont_care[k]));
          else
            first_ids.push_back(id_t'(64 * row + 4 * first_group + $urandom_range(3, 0)));
          second_ids.push_back(id_t'(64 * row + 4 * second_group + $urandom_range(3, 0)));
        end
        first_ids.shuffle();
        second_ids.shuffle();
        foreach (first_ids[i])
          event_item.data.add_stub(k, model.stub_for_id(k, first_ids[i]));
        foreach (second_ids[i])
          event_item.data.add_stub(k, model.stub_for_id(k, second_ids[i]));
      end
      schedule_event(event_item, start + EVENT_SLOT * e, offsets);
    end
    wait_traffic();
    end_epoch();
  endtask

  // Events whose last end word falls around the end of the previous event's sweep, with a varying
  // number of roads at the end of that sweep. Then the road port is held low until an event is
  // refused, and the block is disabled while the refused event's last layer is still to come.
  task automatic test_back_to_back();
    localparam int PAIR_GAP = 470;
    localparam int PAIR_SLOT = 1070;
    localparam int HELD_EVENTS = 4;
    localparam int HELD_SPACING = 600;
    localparam int LATE_LAYER_OFFSET = 4000;
    placed_pattern_t tail [$];
    placed_pattern_t pool [$];
    int offsets [LAYERS] = '{40, 44, 48, 52, 56, 60};
    int late_offsets [LAYERS] = '{40, 44, 48, 52, 56, LATE_LAYER_OFFSET};
    int spacing [$];
    int tail_percent [5] = '{0, 10, 25, 50, 100};
    longint seq;
    longint start;
    longint refused_seq;
    bit [31:0] refused_before;
    bit [31:0] refused_after;
    allow_refusal = 1;
    watchdog_cycles = 100000;
    start_run();
    load_random_maps(16);

    // Tail: the last four addresses of every lane; pool: patterns earlier in the sweep
    for (int s = 0; s < SLICES; s++)
      for (int l = 0; l < LANES; l++)
        for (int a = PATTERNS - 4; a < PATTERNS; a++) begin
          placed_pattern_t item;
          item.slice = s;
          item.lane = l;
          item.address = a;
          item.pattern = random_pattern(0, IDS - 1, 0);
          load_pattern(item);
          tail.push_back(item);
        end
    repeat (24) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 8, 0);
      end while (slot_used(pool, item.slice, item.lane, item.address));
      item.pattern = random_pattern(0, IDS - 1, 20);
      load_pattern(item);
      pool.push_back(item);
    end

    // Spacings from 490 to 560 cycles, in random order
    for (int gap = 490; gap <= 560; gap += 2)
      spacing.push_back(gap);
    spacing.shuffle();
    enable_block();
    seq = schedule_fillers(new_seq_base(), cycle + 20);
    start = cycle + 60;
    foreach (spacing[i]) begin
      bench_event event_item = new(seq + i);
      int percent = tail_percent[$urandom_range(4, 0)];
      foreach (tail[t])
        if ($urandom_range(99, 0) < percent)
          event_item.add_hits(model, tail[t].pattern, 6'h3F);
      repeat ($urandom_range(3, 0))
        event_item.add_hits(model, pool[$urandom_range(pool.size() - 1, 0)].pattern, random_layers(5));
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(4, 0), 0, IDS - 1);
      event_item.shuffle_stubs();
      schedule_event(event_item, start, offsets);
      start += spacing[i];
    end
    seq += spacing.size();

    // Pairs in which the second event is complete before the first one's sweep ends, so that its
    // sweep follows at once. The first carries 0 to 4 roads at the last address, in one slice.
    for (int pair = 0; pair < 5 * SLICES; pair++) begin
      for (int i = 0; i < 2; i++) begin
        bench_event event_item = new(seq + i);
        if (i == 0)
          foreach (tail[t])
            if (tail[t].slice == pair / 5 && tail[t].lane < pair % 5 && tail[t].address == PATTERNS - 1)
              event_item.add_hits(model, tail[t].pattern, 6'h3F);
        for (int k = 0; k < LAYERS; k++)
          event_item.add_noise(model, k, $urandom_range(4, 0), 0, IDS - 1);
        event_item.shuffle_stubs();
        schedule_event(event_item, start + PAIR_GAP * i, offsets);
      end
      seq += 2;
      start += PAIR_SLOT;
    end
    start += 1500;

    // Held road port: the first event fills the lane FIFOs, the others are empty
    wait_until(start - 100);
    ready_percent = 0;
    for (int i = 0; i <= HELD_EVENTS; i++) begin
      bench_event event_item = new(seq + i);
      if (i == 0)
        foreach (tail[t])
          event_item.add_hits(model, tail[t].pattern, 6'h3F);
      schedule_event(event_item, start + HELD_SPACING * i, i == HELD_EVENTS ? late_offsets : offsets);
    end
    refused_seq = seq + HELD_EVENTS;
    wait_until(start + HELD_SPACING * HELD_EVENTS - 60);
    read_register(REFUSED_COUNT, refused_before);
    wait_until(start + HELD_SPACING * HELD_EVENTS + 100);
    read_register(REFUSED_COUNT, refused_after);
    ready_percent = 100;

    // Disabled with every admitted event out but the refused one still arriving on its last layer:
    // the converter has not stopped, so the block is not idle and configuration stays closed
    if (refused_after == refused_before + 1) begin
      while (next_seq < refused_seq && cycle < start + HELD_SPACING * HELD_EVENTS + LATE_LAYER_OFFSET - 400)
        @(posedge axi_clk);
      checks++;
      if (next_seq < refused_seq)
        fail($sformatf("events up to %0d not out after the road port was released", refused_seq - 1));
      write_register(CTRL, 32'h0);
      align_armed = 0;
      status_check(0, 0, "disabled before the last end word of an event that the converter has begun");
      write_register(THRESHOLD, 32'd2);
      read_check(THRESHOLD);
      while (stubs_pending())
        @(posedge axi_clk);
      wait_idle();
      close_epoch();
      check_counters();
      write_register(THRESHOLD, 32'd2);
      read_check(THRESHOLD);
    end else begin
      $display("[%s] event %0d was admitted, so the disable with a refused event in progress is not run", test_name,
               refused_seq);
      wait_traffic();
      end_epoch();
    end
  endtask

  // Enable and disable with skewed layers. At the enable, layer 0 ends event 2 at offset 100 and sends
  // event 3 from offset 101 on, while layer 5 ends event 2 at offset 140. Alignment must discard event 3
  // whole and start at event 4 on all layers. At the disable, layer 0 is inside event 8 and layer 5 is
  // still inside event 7, so the stop has to carry every layer through its end word of event 8. From
  // event 7 on the events are 1,000 cycles apart, because at 636 cycles a layer running one event
  // ahead would get event 8 refused.
  task automatic test_skew();
    localparam int EVENTS = 12;
    localparam int ENABLE_EVENT = 2;
    localparam int STOP_EVENT = 8;
    localparam int WIDE_SLOT = 1000;
    localparam int STOP_FIRST_WORD = 200;
    localparam int DISABLE_OFFSET = 400;
    placed_pattern_t placed [$];
    placed_pattern_t probe;
    int enable_offsets [LAYERS] = '{100, 108, 116, 124, 132, 140};
    int disable_offsets [LAYERS] = '{60, 150, 250, 350, 450, 600};
    longint slot [EVENTS];
    longint seq;
    bit [31:0] status;
    allow_refusal = 0;
    watchdog_cycles = 40000;
    start_run();
    load_random_maps(16);
    repeat (48) begin
      placed_pattern_t item;
      do begin
        item.slice = $urandom_range(SLICES - 1, 0);
        item.lane = $urandom_range(LANES - 1, 0);
        item.address = $urandom_range(PATTERNS - 1, 0);
      end while (slot_used(placed, item.slice, item.lane, item.address));
      item.pattern = random_pattern(0, IDS - 1, 20);
      load_pattern(item);
      placed.push_back(item);
    end

    // Events; the one after the enable sends its layer 0 words from the cycle after layer 0's previous end word
    seq = new_seq_base();
    slot[0] = cycle + 200;
    for (int i = 1; i < EVENTS; i++)
      slot[i] = slot[i - 1] + (i >= STOP_EVENT - 1 ? WIDE_SLOT : EVENT_SLOT);
    for (int i = 0; i < EVENTS; i++) begin
      bench_event event_item = new(seq + i);
      bit [LAYERS-1:0] layers = (i == ENABLE_EVENT + 1 || i == STOP_EVENT) ? 6'h3F : random_layers(5);
      repeat ($urandom_range(10, 4))
        event_item.add_hits(model, placed[$urandom_range(placed.size() - 1, 0)].pattern, layers);
      for (int k = 0; k < LAYERS; k++)
        event_item.add_noise(model, k, $urandom_range(6, 0), 0, IDS - 1);
      if (i == ENABLE_EVENT + 1 || i == STOP_EVENT)
        event_item.add_noise(model, 0, 24, 0, IDS - 1);
      event_item.shuffle_stubs();
      if (i == ENABLE_EVENT + 1)
        event_item.spread_layer(0, enable_offsets[0] + 1 - EVENT_SLOT);
      if (i == STOP_EVENT)
        event_item.spread_layer(0, STOP_FIRST_WORD - WIDE_SLOT);
      schedule_event(event_item, slot[i], i <= ENABLE_EVENT + 3 ? enable_offsets : disable_offsets);
    end

    // Enable between the last end word of event 1 and the first of event 2
    wait_until(slot[ENABLE_EVENT] - 150);
    enable_block();
    read_status(status);
    checks++;
    if (status[3:0] != 4'b0001)
      fail($sformatf("STATUS %08h just after the enable, expected ENABLE alone", status));
    wait_until(slot[ENABLE_EVENT + 1] + 300);
    read_status(status);
    checks++;
    if (status[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h while event %0d is discarded, expected ALIGNED to be 0", status, seq + ENABLE_EVENT + 1));
    checks++;
    if (epoch_first.size() != 1 || epoch_first[0] != seq + ENABLE_EVENT + 2)
      fail($sformatf("bench: alignment should pick event %0d", seq + ENABLE_EVENT + 2));
    wait_until(slot[ENABLE_EVENT + 3]);
    read_status(status);
    checks++;
    if (!status[STATUS_ALIGNED])
      fail($sformatf("STATUS %08h after event %0d began, expected ALIGNED", status, seq + ENABLE_EVENT + 2));

    // Disable with layer 0 inside the stop event and layer 5 one event behind. Configuration stays
    // closed until layer 5 has sent its end word of that event and the event has left.
    wait_until(slot[STOP_EVENT - 1] + DISABLE_OFFSET);
    probe = placed[0];
    write_register(CTRL, 32'h0);
    align_armed = 0;
    stop_seq = seq + STOP_EVENT;
    status_check(0, 0, "disabled with layer 5 one event behind layer 0");
    write_register(pattern_address(probe.slice, probe.lane, probe.address, 2), 32'h0);
    wait_idle();
    checks++;
    if (cycle < slot[STOP_EVENT] + disable_offsets[LAYERS - 1])
      fail("the block became idle before layer 5 sent its end word of the stop event");
    close_epoch();
    check_counters();

    // Idle: maps and patterns answer again, and the later events are discarded
    write_register(map_address(2, 9), map_entry(1, 3, 'h2A5));
    read_check(map_address(2, 9));
    probe.pattern = random_pattern(0, IDS - 1, 30);
    load_pattern(probe);
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(probe.slice, probe.lane, probe.address, w));
    while (stubs_pending())
      @(posedge axi_clk);
    axi_cycles(400);
    status_check(0, 1, "after the events that follow the stop");
  endtask

  // Roads bunched at the start of the sweep, in the distribution that stretches a sweep the most for
  // its road count: all lanes of slice 1 and lanes 0 and 1 of slice 0 fire on the same lowest
  // addresses. Events come every 636 cycles, with layer 0 empty and first in its slot and layer 5
  // last, so the heavy event's sweep has the smallest budget before the event after next arrives.
  // At the guaranteed count nothing may be refused; well above it exactly the event after next is
  // refused and the others leave whole.
  task automatic test_bunched();
    localparam int GUARANTEED_ADDRESSES = 25;
    localparam int EXCESS_ADDRESSES = 32;
    localparam int HEAVY_LANES = 6;
    localparam int EVENTS = 6;
    localparam int HEAVY = 1;
    int heavy_slice [HEAVY_LANES] = '{1, 1, 1, 1, 0, 0};
    int heavy_lane [HEAVY_LANES] = '{0, 1, 2, 3, 0, 1};
    int offsets [LAYERS] = '{0, 130, 260, 390, 520, EVENT_SLOT - 1};
    int addresses [2] = '{GUARANTEED_ADDRESSES, EXCESS_ADDRESSES};
    placed_pattern_t pool [$];
    pattern_t heavy;
    int loaded = 0;
    longint seq;
    longint start;
    watchdog_cycles = 60000;
    start_run();
    load_random_maps(16);

    // Heavy pattern on reserved IDs, layers 1 to 5
    heavy.valid = 1;
    for (int k = 0; k < LAYERS; k++) begin
      heavy.id[k] = id_t'(RESERVED_ID + 'h10 * k + 3);
      heavy.dont_care[k] = 2'b00;
    end

    // Pool above the heavy addresses, one lane per address
    for (int address = 2 * EXCESS_ADDRESSES; address < PATTERNS; address += 5) begin
      placed_pattern_t placed;
      placed.slice = $urandom_range(SLICES - 1, 0);
      placed.lane = $urandom_range(LANES - 1, 0);
      placed.address = address;
      placed.pattern = random_pattern(0, RESERVED_ID - 1, 25);
      load_pattern(placed);
      pool.push_back(placed);
    end

    foreach (addresses[epoch]) begin
      // Heavy pattern at addresses 0 to N-1 of the heavy lanes, through the staging register
      for (int h = 0; h < HEAVY_LANES; h++) begin
        write_register(pattern_address(heavy_slice[h], heavy_lane[h], 0, 0), pattern_word(heavy, 0));
        write_register(pattern_address(heavy_slice[h], heavy_lane[h], 0, 1), pattern_word(heavy, 1));
        for (int a = loaded; a < addresses[epoch]; a++)
          write_register(pattern_address(heavy_slice[h], heavy_lane[h], a, 2), pattern_word(heavy, 2));
      end
      loaded = addresses[epoch];

      allow_refusal = epoch == 1;
      enable_block();
      seq = schedule_fillers(new_seq_base(), cycle + 20);
      start = cycle + 60;
      for (int i = 0; i < EVENTS; i++) begin
        bench_event event_item = new(seq + i);
        if (i == HEAVY)
          event_item.add_hits(model, heavy, 6'b111110);
        else
          repeat ($urandom_range(12, 4))
            event_item.add_hits(model, pool[$urandom_range(pool.size() - 1, 0)].pattern, 6'b111110);
        for (int k = 1; k < LAYERS; k++)
          event_item.add_noise(model, k, $urandom_range(6, 0), 0, RESERVED_ID - 1);
        event_item.data.clear_layer(0);
        event_item.shuffle_stubs();
        schedule_event(event_item, start + EVENT_SLOT * i, offsets);
      end
      wait_traffic();
      end_epoch();

      checks++;
      if (events[seq + HEAVY].data.roads.size() != HEAVY_LANES * addresses[epoch])
        fail($sformatf("bench: the heavy event has %0d roads", events[seq + HEAVY].data.roads.size()));
      $display("[%s] %0d roads on addresses 0 to %0d of six lanes: trailer %0d cycles after the last stub, %0d refused",
               test_name, events[seq + HEAVY].data.roads.size(), addresses[epoch] - 1,
               events[seq + HEAVY].trailer_cycle - events[seq + HEAVY].last_stub_cycle, refused_total);
      if (epoch == 1)
        for (int i = 0; i < EVENTS; i++) begin
          checks++;
          if ((events[seq + i].trailer_cycle < 0) != (i == HEAVY + 2))
            fail($sformatf("event %0d: %s, expected only event %0d to be refused", seq + i,
                           events[seq + i].trailer_cycle < 0 ? "refused" : "admitted", seq + HEAVY + 2));
        end
    end
  endtask

  // Strobes other than 4'b1111: an undecoded address still answers DECERR, and a decoded one answers
  // SLVERR and keeps its contents
  task automatic test_strobe();
    bit [19:0] undecoded [$] = '{20'h0001C, map_address(LAYERS, 0), 20'h80000, 20'h00002,
                                 pattern_address(0, 0, 0, 3), pattern_address(1, MAX_LANES - 1, 3, 0)};
    bit [3:0] partial [$] = '{4'b0111, 4'b1110, 4'b0000};
    placed_pattern_t probe;
    pattern_t other;
    watchdog_cycles = 20000;
    start_run();

    foreach (undecoded[i]) begin
      write_register(undecoded[i], 32'h1, 4'b0111);
      write_register(undecoded[i], 32'h1, 4'b1111);
    end

    // Known contents first
    load_map(3, 10, 32'h8000_0A5C);
    probe.slice = 2;
    probe.lane = 1;
    probe.address = 200;
    probe.pattern = random_pattern(0, IDS - 1, 30);
    load_pattern(probe);
    other = random_pattern(0, IDS - 1, 30);

    foreach (partial[i]) begin
      write_register(THRESHOLD, 32'd3, partial[i]);
      write_register(map_address(3, 10), 32'h8000_1234, partial[i]);
      write_register(pattern_address(2, 1, 200, 2), pattern_word(other, 2), partial[i]);
      write_register(CTRL, 32'h1, partial[i]);
    end
    read_check(THRESHOLD);
    read_check(map_address(3, 10));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(2, 1, 200, w));
    status_check(0, 1, "after writes with partial strobes");

    // Refused words 0 and 1 leave the staging register as the probe's load left it
    write_register(pattern_address(2, 1, 201, 0), pattern_word(other, 0), 4'b0111);
    write_register(pattern_address(2, 1, 201, 1), pattern_word(other, 1), 4'b1110);
    write_register(pattern_address(2, 1, 201, 2), pattern_word(other, 2));
    for (int w = 0; w < 3; w++)
      read_check(pattern_address(2, 1, 201, w));
  endtask

  `include "am_top_tb_checks.svh"

  // Run selection
  initial begin
    int seed;
    model = new;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    void'($urandom(seed + test_name.len() * 7919));
    case (test_name)
      "workload": test_workload();
      "backpressure": test_backpressure();
      "core_reset": test_core_reset();
      "axi_reset": test_axi_reset();
      "clear": test_clear();
      "corners": test_corners();
      "random": test_random();
      "rows": test_rows();
      "back_to_back": test_back_to_back();
      "skew": test_skew();
      "bunched": test_bunched();
      "strobe": test_strobe();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    run_directed_checks();
    axi_cycles(20);
    if (checks == 0)
      fail("the run checked nothing");
    $display("[%s] %0d cycles, %0d checks, %0d errors, %0d trailers", test_name, cycle, checks, errors,
             trailer_total);
    if (errors == 0 && checks > 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
