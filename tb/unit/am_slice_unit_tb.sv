// Unit testbench of am_slice against a small reference model

`timescale 1ns/1ps

module am_slice_unit_tb;

  localparam int LANES = am_pkg::LANES_PER_SLICE;
  localparam int LAYERS = am_pkg::LAYERS;
  localparam int SCAN_CHAINS = am_pkg::SLICE_SCAN_CHAINS;
  localparam logic [1:0] SLICE_INDEX = 2'd2;

  logic                   core_clk = 1'b0;
  logic                   core_rst_n = 1'b0;
  logic [5:0]             ss_valid = '0;
  logic [5:0]             ss_last = '0;
  logic [71:0]            ss_id = '0;
  logic                   ss_release;
  logic                   road_valid;
  logic                   road_ready = 1'b1;
  logic [31:0]            road_data;
  logic [2:0]             cfg_threshold = 3'd5;
  logic                   cfg_clear = 1'b0;
  logic                   cfg_valid = 1'b0;
  logic                   cfg_write = 1'b0;
  logic [15:0]            cfg_addr = '0;
  logic [31:0]            cfg_wdata = '0;
  logic                   cfg_resp;
  logic                   cfg_err;
  logic [31:0]            cfg_rdata;
  logic [SCAN_CHAINS-1:0] scan_out;

  always #1 core_clk = !core_clk;

  am_slice dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .slice_index   (SLICE_INDEX),
    .ss_valid      (ss_valid),
    .ss_last       (ss_last),
    .ss_id         (ss_id),
    .ss_release    (ss_release),
    .road_valid    (road_valid),
    .road_ready    (road_ready),
    .road_data     (road_data),
    .cfg_threshold (cfg_threshold),
    .cfg_clear     (cfg_clear),
    .cfg_valid     (cfg_valid),
    .cfg_write     (cfg_write),
    .cfg_addr      (cfg_addr),
    .cfg_wdata     (cfg_wdata),
    .cfg_resp      (cfg_resp),
    .cfg_err       (cfg_err),
    .cfg_rdata     (cfg_rdata),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // Reference model state
  typedef struct packed {
    logic [15:0] event_number;
    logic [2:0]  lane;
    logic [8:0]  address;
    logic [5:0]  hits;
  } road_t;

  typedef struct packed {
    logic [15:0] event_number;
    logic [7:0]  tag;
    logic [2:0]  refused;
    logic        mismatch;
    int          last_word_cycle;
  } trailer_t;

  logic [84:0]  patterns [LANES][512];
  bit [4095:0]  event_ids [LAYERS];
  // Fixed arrays and one flat road queue, because Verilator mishandles arrays of queues
  int           stimulus [LAYERS][64];
  int           stimulus_count [LAYERS] = '{default: 0};
  road_t        expected_roads [$];
  trailer_t     expected_trailers [$];

  int           errors = 0;
  int           cycle = 0;
  int           held = 0;
  int           releases = 0;
  int           events_sent = 0;
  int           events_done = 0;
  int           roads_seen = 0;
  int           ready_mode = 1;
  int           ready_percent = 100;
  int           gap_percent = 0;
  int           worst_latency = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
    if (errors > 20) begin
      $fatal(1, "too many errors");
    end
  endtask

  // Road ready
  always @(negedge core_clk) begin
    if (ready_mode == 0) begin
      road_ready <= 1'b0;
    end else if (ready_percent >= 100) begin
      road_ready <= 1'b1;
    end else begin
      road_ready <= ($urandom_range(99) < ready_percent);
    end
  end

  // Output monitor
  logic        previous_valid = 1'b0;
  logic        previous_ready = 1'b0;
  logic [31:0] previous_data = '0;

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (previous_valid && !previous_ready) begin
        if (!road_valid || road_data != previous_data) begin
          fail("road word changed or dropped while road_ready was low");
        end
      end
      if (ss_release) begin
        held--;
        releases++;
      end
      if (road_valid && road_ready) begin
        check_word(road_data);
      end
    end
    previous_valid <= road_valid && core_rst_n;
    previous_ready <= road_ready;
    previous_data <= road_data;
  end

  task automatic check_word(input logic [31:0] word);
    trailer_t current;
    if (expected_trailers.size() == 0) begin
      fail($sformatf("unexpected word %08h with no event outstanding", word));
      return;
    end
    current = expected_trailers[0];
    if (word[31] == 1'b0) begin
      int lane;
      int found;
      road_t road;
      lane = int'(word[28:26]);
      roads_seen++;
      if (word[30:29] != SLICE_INDEX || word[10:8] != 3'd0 || word[7:0] != current.tag || lane >= LANES) begin
        fail($sformatf("malformed road word %08h, event tag %02h", word, current.tag));
        return;
      end
      found = -1;
      foreach (expected_roads[index]) begin
        if (found < 0 && expected_roads[index].lane == 3'(lane)) begin
          found = index;
        end
      end
      if (found < 0) begin
        fail($sformatf("unexpected road lane %0d address %0d", lane, word[25:17]));
        return;
      end
      road = expected_roads[found];
      expected_roads.delete(found);
      if (road.event_number != current.event_number || road.address != word[25:17] || road.hits != word[16:11]) begin
        fail($sformatf("lane %0d road address %0d hits %06b, expected event %0d address %0d hits %06b (event %0d)",
                       lane, word[25:17], word[16:11], road.event_number, road.address, road.hits, current.event_number));
      end
    end else begin
      int latency;
      if (word[30:28] != current.refused || word[27] != current.mismatch || word[26:8] != '0 || word[7:0] != current.tag) begin
        fail($sformatf("end word %08h, expected tag %02h refused %0d mismatch %0d", word, current.tag, current.refused, current.mismatch));
      end
      foreach (expected_roads[index]) begin
        if (expected_roads[index].event_number == current.event_number) begin
          fail($sformatf("end word of event %0d before lane %0d road at address %0d", current.event_number,
                         expected_roads[index].lane, expected_roads[index].address));
        end
      end
      latency = cycle - current.last_word_cycle;
      if (latency > worst_latency) begin
        worst_latency = latency;
      end
      $display("event %0d tag %02h done, %0d cycles from its last end word", current.event_number, current.tag, latency);
      void'(expected_trailers.pop_front());
      events_done++;
    end
  endtask

  // Configuration access, answered within 8 cycles
  task automatic cfg_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output logic error, output logic [31:0] read_data);
    int waited;
    @(negedge core_clk);
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr = address;
    cfg_wdata = data;
    waited = 0;
    @(negedge core_clk);
    cfg_valid = 1'b0;
    while (!cfg_resp) begin
      waited++;
      if (waited > 8) begin
        fail($sformatf("no configuration response for address %04h", address));
        error = 1'b1;
        read_data = '0;
        return;
      end
      @(negedge core_clk);
    end
    error = cfg_err;
    read_data = cfg_rdata;
  endtask

  function automatic logic [15:0] pattern_address(input int lane, input int address, input int word);
    return {3'(lane), 9'(address), 2'(word), 2'b00};
  endfunction

  task automatic write_pattern(input int lane, input int address, input logic [5:0][13:0] fields, input logic valid);
    logic        error;
    logic [31:0] unused;
    cfg_access(1'b1, pattern_address(lane, address, 0), {2'b00, fields[1], 2'b00, fields[0]}, error, unused);
    cfg_access(1'b1, pattern_address(lane, address, 1), {2'b00, fields[3], 2'b00, fields[2]}, error, unused);
    cfg_access(1'b1, pattern_address(lane, address, 2), {valid, 1'b0, fields[5], 2'b00, fields[4]}, error, unused);
    patterns[lane][address] = {valid, fields};
  endtask

  task automatic check_pattern(input int lane, input int address);
    logic        error;
    logic [31:0] data;
    logic [84:0] stored;
    stored = patterns[lane][address];
    cfg_access(1'b0, pattern_address(lane, address, 0), '0, error, data);
    if (error || data != {2'b00, stored[27:14], 2'b00, stored[13:0]}) fail($sformatf("readback word 0 lane %0d pattern %0d: %08h", lane, address, data));
    cfg_access(1'b0, pattern_address(lane, address, 1), '0, error, data);
    if (error || data != {2'b00, stored[55:42], 2'b00, stored[41:28]}) fail($sformatf("readback word 1 lane %0d pattern %0d: %08h", lane, address, data));
    cfg_access(1'b0, pattern_address(lane, address, 2), '0, error, data);
    if (error || data != {stored[84], 1'b0, stored[83:70], 2'b00, stored[69:56]}) fail($sformatf("readback word 2 lane %0d pattern %0d: %08h", lane, address, data));
  endtask

  task automatic clear_banks();
    @(negedge core_clk);
    cfg_clear = 1'b1;
    @(negedge core_clk);
    cfg_clear = 1'b0;
    repeat (270) @(negedge core_clk);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < 512; address++) begin
        patterns[lane][address] = '0;
      end
    end
  endtask

  function automatic logic [13:0] field(input int id, input int dont_care);
    return {2'(dont_care), 12'(id)};
  endfunction

  // Expected roads of one event, from the stimulus queues
  function automatic int predict(input int event_number);
    int count;
    count = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      event_ids[layer] = '0;
      for (int index = 0; index < stimulus_count[layer]; index++) begin
        event_ids[layer][stimulus[layer][index]] = 1'b1;
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      for (int address = 0; address < 512; address++) begin
        logic [84:0] pattern;
        logic [5:0]  hits;
        int          hit_count;
        pattern = patterns[lane][address];
        if (!pattern[84]) continue;
        hits = '0;
        hit_count = 0;
        for (int layer = 0; layer < LAYERS; layer++) begin
          logic [11:0] id;
          logic [1:0]  dont_care;
          id = pattern[layer * 14 +: 12];
          dont_care = pattern[layer * 14 + 12 +: 2];
          for (int low = 0; low < 4; low++) begin
            if (((2'(low) ^ id[1:0]) & ~dont_care) == 2'b00 && event_ids[layer][{id[11:2], 2'(low)}]) begin
              hits[layer] = 1'b1;
            end
          end
          hit_count += int'(hits[layer]);
        end
        if (hit_count >= int'(cfg_threshold)) begin
          expected_roads.push_back('{16'(event_number), 3'(lane), 9'(address), hits});
          count++;
        end
      end
    end
    return count;
  endfunction

  function automatic bit expects(input int lane, input int address);
    foreach (expected_roads[index]) begin
      if (expected_roads[index].event_number == 16'(events_sent) && expected_roads[index].lane == 3'(lane)
          && expected_roads[index].address == 9'(address)) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic add_id(input int layer, input int id);
    stimulus[layer][stimulus_count[layer]] = id % 4096;
    stimulus_count[layer]++;
  endtask

  // One event on the ID bus: each layer sends its IDs and then its end word
  task automatic send_event(input logic [7:0] tag, input logic [2:0] refused, input logic [5:0] mismatch_layers,
                            input int skew_limit, output int road_count);
    int position [LAYERS];
    int start [LAYERS];
    bit finished [LAYERS];
    int remaining;
    trailer_t trailer;

    while (held >= 2) begin
      @(negedge core_clk);
    end
    events_sent++;
    road_count = predict(events_sent);
    for (int layer = 0; layer < LAYERS; layer++) begin
      position[layer] = 0;
      start[layer] = (skew_limit > 0) ? $urandom_range(skew_limit) : 0;
      finished[layer] = 1'b0;
    end
    held++;
    remaining = LAYERS;
    for (int step = 0; remaining > 0; step++) begin
      @(negedge core_clk);
      ss_valid = '0;
      ss_last = '0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (finished[layer] || step < start[layer] || (gap_percent > 0 && $urandom_range(99) < gap_percent)) continue;
        ss_valid[layer] = 1'b1;
        if (position[layer] < stimulus_count[layer]) begin
          ss_last[layer] = 1'b0;
          ss_id[layer * 12 +: 12] = 12'(stimulus[layer][position[layer]]);
          position[layer]++;
        end else begin
          ss_last[layer] = 1'b1;
          ss_id[layer * 12 +: 12] = {refused, mismatch_layers[layer], tag};
          finished[layer] = 1'b1;
          remaining--;
        end
      end
    end
    trailer.event_number = 16'(events_sent);
    trailer.tag = tag;
    trailer.refused = refused;
    trailer.mismatch = |mismatch_layers;
    trailer.last_word_cycle = cycle;
    expected_trailers.push_back(trailer);
    @(negedge core_clk);
    ss_valid = '0;
    ss_last = '0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      stimulus_count[layer] = 0;
    end
  endtask

  task automatic wait_idle(input int limit);
    int waited;
    waited = 0;
    while (expected_trailers.size() != 0 || held != 0) begin
      @(negedge core_clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("slice not idle after %0d cycles, %0d events outstanding, %0d held", limit, expected_trailers.size(), held));
        return;
      end
    end
  endtask

  // ID of the event-A style stimulus: layer k, index i
  function automatic int base_id(input int layer, input int index);
    return (layer * 613 + index * 97 + 5) % 4096;
  endfunction

  logic [5:0][13:0] fields;
  logic             error;
  logic [31:0]      data;
  int               road_count;

  initial begin
    // Reset and clear
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    repeat (3) @(negedge core_clk);
    clear_banks();

    // Address errors and readback after the clear
    cfg_access(1'b0, pattern_address(LANES, 3, 0), '0, error, data);
    if (!error || data != '0) fail("read of a lane beyond LANES was not refused");
    cfg_access(1'b1, pattern_address(0, 3, 3), 32'hffff_ffff, error, data);
    if (!error) fail("write of pattern word 3 was not refused");
    cfg_access(1'b0, pattern_address(1, 3, 3), '0, error, data);
    if (!error) fail("read of pattern word 3 was not refused");
    check_pattern(0, 3);
    check_pattern(LANES - 1, 511);

    // Patterns for event A
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 0), 0);
    write_pattern(0, 509, fields, 1'b1);
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 1), 0);
    fields[5] = field(base_id(5, 1) ^ 'h040, 0);
    write_pattern(0, 510, fields, 1'b1);
    for (int lane = 0; lane < LANES; lane++) begin
      for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 2 + lane), 0);
      write_pattern(lane, 511, fields, 1'b1);
    end
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 6), 0);
    write_pattern(1, 0, fields, 1'b1);
    write_pattern(2, 255, fields, 1'b1);
    write_pattern(3, 256, fields, 1'b1);
    fields[4] = field(base_id(4, 6) ^ 'h001, 0);
    fields[5] = field(base_id(5, 6) ^ 'h002, 0);
    write_pattern(1, 300, fields, 1'b1);
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 7), 0);
    fields[0] = field(base_id(0, 7) ^ 'h003, 3);
    write_pattern(2, 100, fields, 1'b1);
    fields[0] = field(base_id(0, 7) ^ 'h002, 1);
    fields[1] = field(base_id(1, 7) ^ 'h001, 1);
    write_pattern(2, 101, fields, 1'b1);
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 8), 0);
    write_pattern(3, 50, fields, 1'b0);
    for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 8) ^ 'h020, 0);
    write_pattern(3, 51, fields, 1'b1);
    check_pattern(2, 101);
    check_pattern(0, 510);
    check_pattern(3, 256);

    // Event A: roads at 509 to 511, at 511 in every lane, bank edges, don't-care bits
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 12; index++) add_id(layer, base_id(layer, index));
      add_id(layer, base_id(layer, 0));
    end
    send_event(8'h10, 3'd0, 6'b000000, 3, road_count);
    if (!(expects(0, 509) && expects(0, 510) && expects(0, 511) && expects(LANES - 1, 511) && expects(2, 100) && expects(2, 101))) begin
      fail("event A does not cover its cases");
    end
    if (expects(1, 300) || expects(3, 50) || expects(3, 51)) fail("event A expects a road that should not fire");
    $display("event A sent, %0d roads expected", road_count);

    // Event B: no roads, then idle cycles
    send_event(8'h11, 3'd1, 6'b000000, 0, road_count);
    wait_idle(3000);
    repeat (1000) @(negedge core_clk);

    // Event C reuses the rows of event A with other bits, so stale bits would fire
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 12; index++) add_id(layer, base_id(layer, index) ^ 1);
    end
    send_event(8'h12, 3'd2, 6'b001000, 2, road_count);
    $display("event C sent, %0d roads expected", road_count);
    wait_idle(3000);

    // Threshold 4 fires the four-hit pattern
    cfg_threshold = 3'd4;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 12; index++) add_id(layer, base_id(layer, index));
    end
    send_event(8'h13, 3'd0, 6'b000000, 1, road_count);
    if (!expects(1, 300)) fail("threshold 4 case not covered");
    wait_idle(3000);
    cfg_threshold = 3'd5;

    // Road ready held low through a heavy event, with two more events queued behind it
    for (int address = 0; address < 40; address++) begin
      for (int layer = 0; layer < LAYERS; layer++) fields[layer] = field(base_id(layer, 20 + address % 10) + 2048, address % 4);
      write_pattern(0, address, fields, 1'b1);
      if (address < 30) write_pattern(1, 2 * address, fields, 1'b1);
    end
    ready_mode = 0;
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 20; index < 30; index++) add_id(layer, base_id(layer, index) + 2048);
    end
    send_event(8'h14, 3'd0, 6'b000000, 2, road_count);
    $display("event D sent, %0d roads expected", road_count);
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 4; index++) add_id(layer, base_id(layer, index));
    end
    send_event(8'h15, 3'd0, 6'b000000, 2, road_count);
    fork
      begin
        repeat (2000) @(negedge core_clk);
        ready_mode = 1;
        ready_percent = 40;
      end
    join_none
    send_event(8'h16, 3'd3, 6'b100001, 2, road_count);
    wait_idle(6000);
    ready_percent = 100;

    // Random patterns and events
    for (int round = 0; round < 3; round++) begin
      int pool [LAYERS][8];
      for (int layer = 0; layer < LAYERS; layer++) begin
        for (int index = 0; index < 8; index++) pool[layer][index] = $urandom_range(4095);
      end
      clear_banks();
      for (int count = 0; count < 30; count++) begin
        int lane;
        int address;
        lane = $urandom_range(LANES - 1);
        address = (count % 3 == 0) ? 511 - $urandom_range(3) : $urandom_range(511);
        for (int layer = 0; layer < LAYERS; layer++) begin
          fields[layer] = field(pool[layer][$urandom_range(7)] ^ $urandom_range(3), $urandom_range(3));
        end
        write_pattern(lane, address, fields, ($urandom_range(9) != 0));
      end
      cfg_threshold = 3'(3 + round);
      gap_percent = 20;
      ready_percent = 60 + 20 * round;
      for (int number = 0; number < 4; number++) begin
        for (int layer = 0; layer < LAYERS; layer++) begin
          for (int index = 0; index < 8; index++) begin
            if ($urandom_range(2) != 0) add_id(layer, pool[layer][index] ^ $urandom_range(3));
          end
          add_id(layer, $urandom_range(4095));
        end
        send_event(8'(32 + 4 * round + number), 3'(number), 6'(1 << number), 3, road_count);
      end
      wait_idle(8000);
      gap_percent = 0;
      ready_percent = 100;
    end
    cfg_threshold = 3'd5;

    // Core reset in mid-sweep, then a read in the first cycle after the reset
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 8; index++) add_id(layer, base_id(layer, index));
    end
    ready_mode = 0;
    send_event(8'h40, 3'd0, 6'b000000, 0, road_count);
    repeat (200) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (3) @(negedge core_clk);
    expected_roads.delete();
    expected_trailers.delete();
    held = 0;
    ready_mode = 1;
    core_rst_n = 1'b1;
    cfg_valid = 1'b1;
    cfg_write = 1'b0;
    cfg_addr = pattern_address(0, 0, 0);
    @(negedge core_clk);
    cfg_valid = 1'b0;
    repeat (8) begin
      if (!cfg_resp) @(negedge core_clk);
    end
    if (!cfg_resp || cfg_err || cfg_rdata != {2'b00, patterns[0][0][27:14], 2'b00, patterns[0][0][13:0]}) begin
      fail("read in the first cycle after reset failed");
    end
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int index = 0; index < 8; index++) add_id(layer, base_id(layer, index));
    end
    send_event(8'h41, 3'd0, 6'b000000, 0, road_count);
    wait_idle(3000);
    repeat (100) @(negedge core_clk);

    if (releases != events_sent - 1) begin
      fail($sformatf("%0d buffer releases for %0d completed events", releases, events_sent - 1));
    end
    $display("%0d events, %0d roads checked, worst latency %0d cycles", events_done, roads_seen, worst_latency);
    if (errors == 0) begin
      $display("PASS am_slice_unit_tb");
    end else begin
      $display("FAIL am_slice_unit_tb: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #400000;
    $display("FAIL am_slice_unit_tb: time-out");
    $fatal(1, "time-out");
  end

endmodule
