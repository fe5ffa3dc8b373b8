// Unit testbench of am_converter
`timescale 1ns / 1ps

module am_converter_unit_tb;

  import am_pkg::*;

  localparam int HISTORY_DEPTH = 16;
  localparam int RESPONSE_LIMIT = 8;

  typedef struct {
    bit        valid;
    bit        last;
    bit [31:0] data;
  } stub_t;

  typedef struct {
    bit               last;
    bit [ID_BITS-1:0] id;
  } word_t;

  logic                        core_clk = 1'b0;
  logic                        core_rst_n = 1'b0;
  logic [LAYERS-1:0]           stub_valid = '0;
  logic [LAYERS-1:0]           stub_last = '0;
  logic [LAYERS*32-1:0]        stub_data = '0;
  logic [LAYERS-1:0]           ss_valid;
  logic [LAYERS-1:0]           ss_last;
  logic [LAYERS*ID_BITS-1:0]   ss_id;
  logic                        cfg_enable = 1'b0;
  logic                        cfg_clear = 1'b0;
  logic                        cfg_valid = 1'b0;
  logic                        cfg_write = 1'b0;
  logic [15:0]                 cfg_addr = '0;
  logic [31:0]                 cfg_wdata = '0;
  logic                        cfg_resp;
  logic                        cfg_err;
  logic [31:0]                 cfg_rdata;
  logic                        cfg_idle;
  logic [CONV_SCAN_CHAINS-1:0] scan_out;

  am_converter dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .stub_valid (stub_valid),
    .stub_last  (stub_last),
    .stub_data  (stub_data),
    .ss_valid   (ss_valid),
    .ss_last    (ss_last),
    .ss_id      (ss_id),
    .cfg_enable (cfg_enable),
    .cfg_clear  (cfg_clear),
    .cfg_valid  (cfg_valid),
    .cfg_write  (cfg_write),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_resp   (cfg_resp),
    .cfg_err    (cfg_err),
    .cfg_rdata  (cfg_rdata),
    .cfg_idle   (cfg_idle),
    .scan_en    (1'b0),
    .scan_mode  (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out)
  );

  always #0.5 core_clk = !core_clk;

  // Reference state
  stub_t     send_queue [LAYERS][int];
  int        send_head [LAYERS];
  int        send_tail [LAYERS];
  word_t     expect_queue [LAYERS][int];
  int        expect_head [LAYERS];
  int        expect_tail [LAYERS];
  bit [31:0] map_model [LAYERS][256];
  bit [7:0]  expected_number [LAYERS];
  int        miss_expected;
  int        repeat_expected;
  int        mismatch_expected;
  int        errors;
  int        words_checked;
  bit        checking;

  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0t: %s", $time, message);
  endfunction

  // Stub driver and ID bus monitor
  always @(negedge core_clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      stub_t word;
      word = '{valid: 1'b0, last: 1'b0, data: 32'h0};
      if (send_head[k] != send_tail[k]) begin
        word = send_queue[k][send_head[k]];
        send_head[k]++;
      end
      stub_valid[k] = word.valid;
      stub_last[k] = word.last;
      stub_data[32*k +: 32] = word.data;
    end
  end

  always @(negedge core_clk) begin
    for (int k = 0; k < LAYERS; k++) begin
      if (checking && ss_valid[k]) begin
        word_t seen;
        word_t wanted;
        seen = '{last: ss_last[k], id: ss_id[ID_BITS*k +: ID_BITS]};
        if (expect_head[k] == expect_tail[k]) begin
          fail($sformatf("layer %0d: unexpected word last=%0d id=%03h", k, seen.last, seen.id));
        end else begin
          wanted = expect_queue[k][expect_head[k]];
          expect_head[k]++;
          words_checked++;
          if (seen.last != wanted.last || seen.id != wanted.id) begin
            fail($sformatf("layer %0d: got last=%0d id=%03h, expected last=%0d id=%03h",
                           k, seen.last, seen.id, wanted.last, wanted.id));
          end
        end
      end
    end
  end

  // Configuration bus
  task automatic cfg_access(input bit write, input bit [15:0] address, input bit [31:0] data,
                            output bit [31:0] read_data, output bit error);
    int waited;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    do begin
      @(negedge core_clk);
      cfg_valid = 1'b0;
      waited++;
    end while (!cfg_resp && waited <= RESPONSE_LIMIT);
    if (!cfg_resp) begin
      fail($sformatf("no response to address %04h", address));
    end
    read_data = cfg_rdata;
    error = cfg_err;
    @(negedge core_clk);
    if (cfg_resp) begin
      fail("cfg_resp longer than one cycle");
    end
  endtask

  task automatic cfg_expect(input bit write, input bit [15:0] address, input bit [31:0] data,
                            input bit [31:0] read_expected, input bit error_expected);
    bit [31:0] read_data;
    bit        error;
    cfg_access(write, address, data, read_data, error);
    if (error != error_expected) begin
      fail($sformatf("address %04h: cfg_err %0d, expected %0d", address, error, error_expected));
    end
    if (!write && !error && read_data != read_expected) begin
      fail($sformatf("address %04h: read %08h, expected %08h", address, read_data, read_expected));
    end
  endtask

  function automatic bit [15:0] map_address(int k, int module_number);
    return 16'(32'h2000 + 32'h400 * k + 4 * module_number);
  endfunction

  task automatic write_map(int k, int module_number, bit [31:0] entry);
    cfg_expect(1'b1, map_address(k, module_number), entry, 32'h0, 1'b0);
    map_model[k][module_number] = entry;
  endtask

  task automatic check_counters();
    cfg_expect(1'b0, 16'h0100, 32'h0, 32'(miss_expected), 1'b0);
    cfg_expect(1'b0, 16'h0104, 32'h0, 32'(repeat_expected), 1'b0);
    cfg_expect(1'b0, 16'h0108, 32'h0, 32'(mismatch_expected), 1'b0);
  endtask

  // Stream building
  // The per-layer queues are associative arrays with head and tail counts,
  // because Verilator 5.046 loses push_back, pop_front and delete on an
  // element of an array of queues or associative arrays.
  function automatic void put(int k, bit last, bit [31:0] data);
    send_queue[k][send_tail[k]] = '{valid: 1'b1, last: last, data: data};
    send_tail[k]++;
  endfunction

  function automatic void idle(int k, int cycles);
    repeat (cycles) begin
      send_queue[k][send_tail[k]] = '{valid: 1'b0, last: 1'b0, data: 32'h0};
      send_tail[k]++;
    end
  endfunction

  function automatic void expect_word(int k, bit last, bit [ID_BITS-1:0] id);
    expect_queue[k][expect_tail[k]] = '{last: last, id: id};
    expect_tail[k]++;
  endfunction

  function automatic bit [31:0] stub(int module_number, int position);
    return {8'(module_number), 24'(position)};
  endfunction

  // Random stubs of one event. Modules 0 to 5 and 255 are mapped, 6 is
  // written invalid and 9 is left as the clear made it. About one stub in
  // five repeats an earlier one.
  function automatic void random_stubs(ref bit [31:0] stubs [$], input int count);
    int modules [8] = '{0, 1, 2, 3, 4, 5, 255, 6};
    stubs.delete();
    for (int i = 0; i < count; i++) begin
      int choice = $urandom_range(0, 19);
      if (choice < 4 && stubs.size() > 0) begin
        stubs.push_back(stubs[$urandom_range(0, stubs.size() - 1)]);
      end else if (choice == 4) begin
        stubs.push_back(stub(9, $urandom));
      end else begin
        stubs.push_back(stub(modules[$urandom_range(0, 7)], $urandom));
      end
    end
  endfunction

  function automatic void send_stubs(int k, bit [31:0] stubs [$]);
    foreach (stubs[i]) begin
      idle(k, $urandom_range(0, 1));
      put(k, 1'b0, stubs[i]);
    end
  endfunction

  // Expected words of one forwarded event, with the repeat filter and counters
  function automatic void expect_event(int k, bit [31:0] stubs [$], bit [7:0] received);
    bit [ID_BITS-1:0] history [$];
    bit               mismatch;
    foreach (stubs[i]) begin
      bit [31:0]        entry;
      bit [ID_BITS-1:0] id;
      bit               repeated;
      entry = map_model[k][stubs[i][31:24]];
      id = ID_BITS'(entry[11:0] + ID_BITS'(stubs[i][23:0] >> entry[20:16]));
      repeated = 1'b0;
      foreach (history[j]) begin
        repeated |= history[j] == id;
      end
      if (!entry[31]) begin
        miss_expected++;
      end else if (repeated) begin
        repeat_expected++;
      end else begin
        expect_word(k, 1'b0, id);
        history.push_front(id);
        if (history.size() > HISTORY_DEPTH) begin
          void'(history.pop_back());
        end
      end
    end
    mismatch = received != expected_number[k];
    mismatch_expected += int'(mismatch);
    expect_word(k, 1'b1, {3'b000, mismatch, expected_number[k]});
    expected_number[k]++;
  endfunction

  // One event on one layer: forward says whether it must come out
  function automatic void event_on(int k, bit [7:0] number, int count, bit forward);
    bit [31:0] stubs [$];
    random_stubs(stubs, count);
    send_stubs(k, stubs);
    idle(k, $urandom_range(0, 2));
    put(k, 1'b1, {24'($urandom), number});
    if (forward) begin
      expect_event(k, stubs, number);
    end
  endfunction

  // First forwarded event
  // The queues of all layers must have started in the same cycle, so that a
  // queue index counts cycles. An end word sent in the same cycle as the last
  // layer's first end word is still recorded.
  function automatic bit [7:0] first_event(output int decision);
    bit [7:0] latest [LAYERS];
    int       lead = 0;

    decision = 0;
    for (int k = 0; k < LAYERS; k++) begin
      int i = send_head[k];
      while (i < send_tail[k] && !(send_queue[k][i].valid && send_queue[k][i].last)) i++;
      if (i == send_tail[k]) fail($sformatf("layer %0d: no end word queued", k));
      decision = i - send_head[k] > decision ? i - send_head[k] : decision;
    end

    for (int k = 0; k < LAYERS; k++) begin
      for (int i = send_head[k]; i <= send_head[k] + decision && i < send_tail[k]; i++) begin
        if (send_queue[k][i].valid && send_queue[k][i].last) latest[k] = send_queue[k][i].data[7:0];
      end
    end

    for (int k = 1; k < LAYERS; k++) begin
      int distance = int'($signed(8'(latest[k] - latest[0])));
      lead = distance > lead ? distance : lead;
    end
    return 8'(int'(latest[0]) + lead + 2);
  endfunction

  // Expected words of the queued streams
  // Each layer discards up to and including its first end word numbered
  // start - 1 after the decision, and forwards every later event.
  function automatic void expect_aligned(bit [7:0] start, int decision);
    for (int k = 0; k < LAYERS; k++) begin
      bit [31:0] stubs [$];
      bit        forward = 1'b0;

      expected_number[k] = start;
      for (int i = send_head[k]; i < send_tail[k]; i++) begin
        stub_t word = send_queue[k][i];
        if (word.valid && !word.last) begin
          stubs.push_back(word.data);
        end else if (word.valid) begin
          if (forward) begin
            expect_event(k, stubs, word.data[7:0]);
          end
          forward |= i - send_head[k] > decision && word.data[7:0] == 8'(start - 1);
          stubs.delete();
        end
      end
      if (!forward) fail($sformatf("layer %0d: no end word numbered %0d queued", k, 8'(start - 1)));
    end
  endfunction

  task automatic wait_sent();
    int cycles = 0;
    bit busy = 1'b1;
    while (busy && cycles < 5000) begin
      @(negedge core_clk);
      cycles++;
      busy = 1'b0;
      for (int k = 0; k < LAYERS; k++) begin
        busy |= send_head[k] != send_tail[k];
      end
    end
    repeat (12) @(negedge core_clk);
  endtask

  task automatic drain();
    wait_sent();
    for (int k = 0; k < LAYERS; k++) begin
      if (expect_head[k] != expect_tail[k]) begin
        fail($sformatf("layer %0d: %0d expected words missing", k, expect_tail[k] - expect_head[k]));
        expect_head[k] = expect_tail[k];
      end
    end
  endtask

  // Aligned events
  // Layer k waits delay[k] cycles, sends a part of event first[k] and then
  // whole events up to last_event. The expected words follow from the queues.
  function automatic void aligned_events(bit [7:0] first [LAYERS], int delay [LAYERS],
                                         int shortest, int longest, bit [7:0] last_event);
    bit [7:0] start;
    int       decision;

    for (int k = 0; k < LAYERS; k++) begin
      bit [7:0] number = first[k];
      idle(k, delay[k] + $urandom_range(0, 1));
      event_on(k, number, $urandom_range(0, 1), 1'b0);
      while (number != last_event) begin
        number++;
        event_on(k, number, $urandom_range(shortest, longest), 1'b0);
      end
    end

    start = first_event(decision);
    $display("first forwarded event %0d, decided in cycle %0d", start, decision);
    if ($signed(8'(last_event - start)) < 1) fail("stream ends before the second forwarded event");
    expect_aligned(start, decision);
  endfunction

  // Map contents
  task automatic load_maps();
    for (int k = 0; k < LAYERS; k++) begin
      write_map(k, 0, {1'b1, 10'h000, 5'd0, 4'h0, 12'd0});
      write_map(k, 1, {1'b1, 10'h000, 5'd4, 4'h0, 12'd4090});
      write_map(k, 2, {1'b1, 10'h000, 5'd31, 4'h0, 12'd4095});
      write_map(k, 3, {1'b1, 10'h000, 5'd12, 4'h0, 12'(100 + k)});
      write_map(k, 4, {1'b1, 10'h000, 5'd23, 4'h0, 12'(2000 + 7 * k)});
      write_map(k, 5, {1'b1, 10'h3A5, 5'd2, 4'hC, 12'd7});
      write_map(k, 6, {1'b0, 10'h155, 5'd3, 4'h3, 12'd1234});
      write_map(k, 255, {1'b1, 10'h000, 5'd0, 4'h0, 12'(300 * k)});
    end
  endtask

  initial begin
    bit [7:0]  first [LAYERS];
    bit [31:0] depth_stubs [$];
    bit [31:0] stubs [$];
    bit [31:0] lagging_before [$];
    bit [31:0] lagging_after [$];
    bit [31:0] leading_before [$];
    bit [31:0] leading_after [$];
    bit [31:0] none [$];
    int        delay [LAYERS];
    int        decision;
    int        late;
    bit [7:0]  base;
    int        busy_cycles;

    checking = 1'b1;

    // Reset
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);

    // Clear
    cfg_clear = 1'b1;
    @(negedge core_clk);
    cfg_clear = 1'b0;
    busy_cycles = 0;
    repeat (3) @(negedge core_clk);
    while (!cfg_idle && busy_cycles < 400) begin
      @(negedge core_clk);
      busy_cycles++;
    end
    if (busy_cycles < 254 || busy_cycles > 262) begin
      fail($sformatf("clear kept cfg_idle low for %0d cycles", busy_cycles + 3));
    end
    for (int k = 0; k < LAYERS; k++) begin
      cfg_expect(1'b0, map_address(k, 0), 32'h0, 32'h0, 1'b0);
      cfg_expect(1'b0, map_address(k, 137), 32'h0, 32'h0, 1'b0);
      cfg_expect(1'b0, map_address(k, 255), 32'h0, 32'h0, 1'b0);
    end

    // Maps and address decode
    load_maps();
    for (int k = 0; k < LAYERS; k++) begin
      cfg_expect(1'b0, map_address(k, 5), 32'h0, map_model[k][5], 1'b0);
      cfg_expect(1'b0, map_address(k, 6), 32'h0, map_model[k][6], 1'b0);
      cfg_expect(1'b0, map_address(k, 255), 32'h0, map_model[k][255], 1'b0);
    end
    check_counters();
    cfg_expect(1'b1, 16'h0100, 32'h1234, 32'h0, 1'b1);
    cfg_expect(1'b1, 16'h0108, 32'h1234, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h010C, 32'h0, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h0000, 32'h0, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h0102, 32'h0, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h2002, 32'h0, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h3800, 32'h0, 32'h0, 1'b1);
    cfg_expect(1'b1, 16'h3C00, 32'hFFFFFFFF, 32'h0, 1'b1);
    cfg_expect(1'b0, 16'h4000, 32'h0, 32'h0, 1'b1);
    check_counters();

    // Stubs while disabled are discarded
    for (int k = 0; k < LAYERS; k++) begin
      event_on(k, 8'd3, 6, 1'b0);
    end
    drain();
    if (!cfg_idle) fail("not idle while disabled");

    // Alignment after enable, skewed layers, event numbers wrapping at 256
    $display("enable with skewed layers");
    cfg_enable = 1'b1;
    repeat (6) @(negedge core_clk);
    if (cfg_idle) fail("idle while enabled");
    first = '{8'd253, 8'd254, 8'd252, 8'd253, 8'd254, 8'd254};
    delay = '{0, 0, 0, 0, 0, 0};
    aligned_events(first, delay, 10, 24, 8'd4);
    drain();
    check_counters();

    // History depth, IDs 0 and 4095, wrap-around, and a mismatched end word
    $display("repeat filter and mismatch");
    for (int i = 0; i < 20; i++) depth_stubs.push_back(stub(0, i));
    depth_stubs.push_back(stub(0, 4));
    depth_stubs.push_back(stub(0, 3));
    depth_stubs.push_back(stub(0, 10));
    depth_stubs.push_back(stub(0, 19));
    depth_stubs.push_back(stub(2, 32'hABCDEF));
    depth_stubs.push_back(stub(2, 5));
    depth_stubs.push_back(stub(1, 100));
    depth_stubs.push_back(stub(1, 95));
    depth_stubs.push_back(stub(0, 32'hFFFFFF));
    for (int k = 0; k < LAYERS; k++) begin
      send_stubs(k, depth_stubs);
      put(k, 1'b1, 32'd5);
      expect_event(k, depth_stubs, 8'd5);
    end
    for (int k = 0; k < LAYERS; k++) begin
      bit [7:0] sent;
      sent = k == 3 ? 8'd77 : 8'd6;
      random_stubs(stubs, 8);
      send_stubs(k, stubs);
      put(k, 1'b1, {24'h0, sent});
      expect_event(k, stubs, sent);
    end
    for (int k = 0; k < LAYERS; k++) begin
      event_on(k, 8'd7, 10, 1'b1);
    end
    drain();
    check_counters();

    // Disable in mid-event: layer 2 is still in event 8 when layer 0 has
    // begun event 9, so every layer must finish event 9 and nothing later.
    $display("disable in mid-event");
    for (int k = 0; k < LAYERS; k++) begin
      if (k != 2) event_on(k, 8'd8, 6, 1'b1);
    end
    random_stubs(lagging_before, 5);
    random_stubs(lagging_after, 4);
    for (int i = 0; i < 4; i++) leading_before.push_back(stub(3, i << 12));
    random_stubs(leading_after, 3);
    expect_event(2, {lagging_before, lagging_after}, 8'd8);
    expect_event(0, {leading_before, leading_after}, 8'd9);
    send_stubs(2, lagging_before);
    idle(0, 30);
    send_stubs(0, leading_before);
    wait_sent();
    cfg_enable = 1'b0;
    repeat (10) @(negedge core_clk);
    if (cfg_idle) fail("idle before the stop event has ended");
    send_stubs(2, lagging_after);
    put(2, 1'b1, 32'd8);
    send_stubs(0, leading_after);
    put(0, 1'b1, 32'd9);
    for (int k = 1; k < LAYERS; k++) event_on(k, 8'd9, 7, 1'b1);
    for (int k = 0; k < LAYERS; k++) event_on(k, 8'd10, 7, 1'b0);
    drain();
    repeat (4) @(negedge core_clk);
    if (!cfg_idle) fail("not idle after the stop");
    for (int k = 0; k < LAYERS; k++) event_on(k, 8'd11, 5, 1'b0);
    drain();
    check_counters();

    // Alignment after enable: layer 1 passes end words 51 and 52, and sends 53
    // in the same cycle as layer 0 sends its first end word. The recorded
    // numbers are then 50, 53, 50, 50, 50 and 50, so event 55 is the first one
    // forwarded. Layer 1 ends the empty event 54 in the next cycle, the
    // earliest that the end word before event 55 can come on that layer.
    $display("enable with layer 1 passing end words before layer 0");
    cfg_enable = 1'b1;
    repeat (6) @(negedge core_clk);
    for (int k = 0; k < LAYERS; k++) expected_number[k] = 8'd55;
    idle(0, 20);
    put(0, 1'b1, 32'd50);
    put(1, 1'b1, 32'd51);
    idle(1, 18);
    put(1, 1'b1, 32'd52);
    put(1, 1'b1, 32'd53);
    put(1, 1'b1, 32'd54);
    for (int k = 2; k < LAYERS; k++) begin
      idle(k, 3);
      put(k, 1'b1, 32'd50);
    end
    for (int k = 0; k < LAYERS; k++) begin
      for (int n = 51; n < 55; n++) begin
        if (k != 1) event_on(k, 8'(n), 6, 1'b0);
      end
      event_on(k, 8'd55, 6, 1'b1);
      event_on(k, 8'd56, 9, 1'b1);
    end
    if (first_event(decision) != 8'd55 || decision != 20) fail("reference model disagrees on the first event");
    drain();
    check_counters();

    // Disable right after a stub that was dropped for its map entry. No layer
    // has begun event 57, so the converter stops after event 56.
    $display("disable after a dropped stub");
    put(3, 1'b0, stub(6, 1));
    miss_expected++;
    wait_sent();
    cfg_enable = 1'b0;
    repeat (6) @(negedge core_clk);
    put(3, 1'b1, 32'd57);
    for (int k = 0; k < LAYERS; k++) begin
      if (k != 3) event_on(k, 8'd57, 5, 1'b0);
      event_on(k, 8'd58, 5, 1'b0);
    end
    drain();
    if (!cfg_idle) fail("not idle after the stop");
    check_counters();

    // Alignment after enable with one layer late by 40 to 80 cycles. The other
    // layers pass several short events before its first end word, so the
    // leader's recorded number is well past its first one.
    $display("enable with a late layer");
    cfg_enable = 1'b1;
    repeat (6) @(negedge core_clk);
    base = 8'($urandom);
    late = $urandom_range(0, LAYERS - 1);
    for (int k = 0; k < LAYERS; k++) begin
      first[k] = 8'(base + $urandom_range(0, 2));
      delay[k] = k == late ? $urandom_range(40, 80) : 0;
    end
    aligned_events(first, delay, 2, 6, 8'(base + 40));
    drain();
    check_counters();

    // Core reset in mid-traffic with the enable held, a counter read in the
    // first cycle after the reset, then alignment after the reset
    $display("core reset in mid-traffic");
    checking = 1'b0;
    for (int k = 0; k < LAYERS; k++) begin
      for (int n = 41; n < 46; n++) event_on(k, 8'(base + n), 8, 1'b0);
    end
    repeat (25) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (5) @(negedge core_clk);
    for (int k = 0; k < LAYERS; k++) begin
      send_head[k] = send_tail[k];
      expect_head[k] = expect_tail[k];
    end
    miss_expected = 0;
    repeat_expected = 0;
    mismatch_expected = 0;
    core_rst_n = 1'b1;
    checking = 1'b1;
    for (int k = 0; k < LAYERS; k++) begin
      random_stubs(stubs, 4);
      send_stubs(k, stubs);
      idle(k, 6);
    end
    first = '{8'd120, 8'd119, 8'd121, 8'd120, 8'd120, 8'd119};
    delay = '{0, 0, 0, 0, 0, 0};
    aligned_events(first, delay, 10, 24, 8'd126);
    cfg_expect(1'b0, 16'h0104, 32'h0, 32'h0, 1'b0);
    drain();
    for (int k = 0; k < LAYERS; k++) begin
      cfg_expect(1'b0, map_address(k, 5), 32'h0, map_model[k][5], 1'b0);
    end
    check_counters();

    if (scan_out != '0) fail("scan_out is not tied to 0");
    $display("checked %0d words on the ID bus", words_checked);
    if (errors == 0 && words_checked > 500) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #200000;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
