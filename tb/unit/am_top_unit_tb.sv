// Unit testbench of am_top with stand-in partitions
`timescale 1ps/1ps

module am_top_unit_tb;
  import am_pkg::*;

  localparam int CORE_HALF_PS = 472;

  localparam logic [1:0] OKAY = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam logic [19:0] CTRL = 20'h00000;
  localparam logic [19:0] THRESHOLD = 20'h00004;
  localparam logic [19:0] COMMAND = 20'h00008;
  localparam logic [19:0] STATUS = 20'h0000C;
  localparam logic [19:0] EVENT_COUNT = 20'h00010;
  localparam logic [19:0] REFUSED_COUNT = 20'h00014;
  localparam logic [19:0] CONFIG = 20'h00018;

  logic                      core_clk = 1'b0;
  logic                      axi_clk = 1'b0;
  logic                      core_rst_n = 1'b0;
  logic                      axi_rst_n = 1'b0;
  logic [LAYERS-1:0]         stub_valid = '0;
  logic [LAYERS-1:0]         stub_last = '0;
  logic [LAYERS*32-1:0]      stub_data = '0;
  logic                      road_valid;
  logic                      road_ready = 1'b1;
  logic [31:0]               road_data;
  logic                      s_axi_awvalid = 1'b0;
  logic                      s_axi_awready;
  logic [19:0]               s_axi_awaddr = '0;
  logic                      s_axi_wvalid = 1'b0;
  logic                      s_axi_wready;
  logic [31:0]               s_axi_wdata = '0;
  logic [3:0]                s_axi_wstrb = '0;
  logic                      s_axi_bvalid;
  logic                      s_axi_bready = 1'b0;
  logic [1:0]                s_axi_bresp;
  logic                      s_axi_arvalid = 1'b0;
  logic                      s_axi_arready;
  logic [19:0]               s_axi_araddr = '0;
  logic                      s_axi_rvalid;
  logic                      s_axi_rready = 1'b0;
  logic [31:0]               s_axi_rdata;
  logic [1:0]                s_axi_rresp;
  logic                      scan_en = 1'b0;
  logic                      scan_mode = 1'b0;
  logic [TOP_SCAN_PORTS-1:0] scan_in = '0;
  logic [TOP_SCAN_PORTS-1:0] scan_out;

  // Read by the stand-in partitions: answer every request with cfg_err
  logic partition_error = 1'b0;

  int errors = 0;

  am_top dut (.*);

  // Clocks, rising edges aligned
  initial begin
    forever begin
      #CORE_HALF_PS;
      core_clk = 1'b1;
      axi_clk = 1'b1;
      #CORE_HALF_PS;
      core_clk = 1'b0;
      #CORE_HALF_PS;
      core_clk = 1'b1;
      axi_clk = 1'b0;
      #CORE_HALF_PS;
      core_clk = 1'b0;
    end
  end

  initial begin
    #40_000_000;
    $display("BENCH FAIL watchdog");
    $fatal(1, "watchdog");
  end

  task automatic fail(input string message);
    errors++;
    $display("ERROR %0t ps: %s", $time, message);
  endtask

  // AXI master
  task automatic axi_write(input logic [19:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strb;
    do @(negedge axi_clk); while (!s_axi_awready);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b1;
    do @(negedge axi_clk); while (!s_axi_bvalid);
    resp = s_axi_bresp;
    @(posedge axi_clk);
    #1;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [19:0] addr, output logic [31:0] data, output logic [1:0] resp);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = addr;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    do @(negedge axi_clk); while (!s_axi_rvalid);
    data = s_axi_rdata;
    resp = s_axi_rresp;
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
  endtask

  task automatic expect_write(input logic [19:0] addr, input logic [31:0] data, input logic [1:0] expected,
                              input logic [3:0] strb = 4'b1111);
    logic [1:0] resp;
    axi_write(addr, data, strb, resp);
    if (resp !== expected) begin
      fail($sformatf("write 0x%05h: response %0d, expected %0d", addr, resp, expected));
    end
  endtask

  task automatic expect_read(input logic [19:0] addr, input logic [31:0] expected_data, input logic [1:0] expected);
    logic [31:0] data;
    logic [1:0]  resp;
    axi_read(addr, data, resp);
    if (resp !== expected || data !== expected_data) begin
      fail($sformatf("read 0x%05h: 0x%08h response %0d, expected 0x%08h response %0d",
                     addr, data, resp, expected_data, expected));
    end
  endtask

  task automatic wait_idle();
    logic [31:0] data;
    logic [1:0]  resp;
    int          polls;
    polls = 0;
    do begin
      axi_read(STATUS, data, resp);
      polls++;
    end while (!data[1] && polls < 400);
    if (!data[1]) begin
      fail("block never became idle");
    end
  endtask

  function automatic logic [19:0] map_address(input int layer, input int module_number);
    return 20'(32'h2000 + 32'h400 * layer + 4 * module_number);
  endfunction

  function automatic logic [19:0] pattern_address(input int slice, input int lane, input int pattern, input int word);
    return 20'(32'h40000 + 32'h10000 * slice + 32'h2000 * lane + 16 * pattern + 4 * word);
  endfunction

  // Stub streams
  typedef struct {
    logic [7:0] tag;
    logic [2:0] refused;
    logic       mismatch;
    int         roads;
  } expected_t;

  expected_t expected_events[$];

  // Layer k starts k cycles late. Layer 0 carries one data word per road of
  // each slice, the other layers carry k % 3 data words.
  task automatic send_event(input logic [7:0] tag, input int roads, input int mismatch_layer = -1);
    int length [LAYERS];
    int longest;
    longest = 0;
    for (int k = 0; k < LAYERS; k++) begin
      length[k] = k + (k == 0 ? roads : k % 3) + 1;
      if (length[k] > longest) begin
        longest = length[k];
      end
    end
    for (int cycle = 0; cycle < longest; cycle++) begin
      @(posedge core_clk);
      #1;
      stub_valid = '0;
      stub_last = '0;
      for (int k = 0; k < LAYERS; k++) begin
        if (cycle >= k && cycle < length[k] - 1) begin
          stub_valid[k] = 1'b1;
          stub_data[k*32 +: 32] = {8'(k), 12'(cycle), 12'(cycle * 7 + k)};
        end else if (cycle == length[k] - 1) begin
          stub_valid[k] = 1'b1;
          stub_last[k] = 1'b1;
          stub_data[k*32 +: 32] = {23'd0, k == mismatch_layer, tag};
        end
      end
    end
    @(posedge core_clk);
    #1;
    stub_valid = '0;
    stub_last = '0;
  endtask

  task automatic expect_event(input logic [7:0] tag, input int roads, input logic [2:0] refused,
                              input logic mismatch = 1'b0);
    expected_t entry;
    entry.tag = tag;
    entry.refused = refused;
    entry.mismatch = mismatch;
    entry.roads = SLICES * roads;
    expected_events.push_back(entry);
  endtask

  // Road monitor
  int        roads_seen = 0;
  int        trailers_seen = 0;
  int        last_address [SLICES];
  logic      road_stalled = 1'b0;
  logic [31:0] stalled_data;
  logic      core_reset_seen = 1'b0;

  always @(posedge core_clk) begin
    core_reset_seen <= !core_rst_n;
  end

  always @(negedge core_clk) begin
    if (core_reset_seen && road_valid) begin
      fail("road_valid during a core reset");
    end
    if (road_stalled && !core_reset_seen && (!road_valid || road_data !== stalled_data)) begin
      fail("road word changed before it was taken");
    end
    road_stalled <= road_valid && !road_ready;
    stalled_data <= road_data;

    if (road_valid && road_ready) begin
      if (expected_events.size() == 0) begin
        fail($sformatf("unexpected road word 0x%08h", road_data));
      end else if (road_data[ROAD_KIND_BIT]) begin
        expected_t entry;
        entry = expected_events.pop_front();
        if (road_data !== {1'b1, entry.refused, entry.mismatch, 14'(entry.roads), 5'd0, entry.tag}) begin
          fail($sformatf("trailer 0x%08h, expected tag %0d refused %0d mismatch %0d roads %0d",
                         road_data, entry.tag, entry.refused, entry.mismatch, entry.roads));
        end
        if (roads_seen != entry.roads) begin
          fail($sformatf("event %0d: %0d roads before its trailer, expected %0d", entry.tag, roads_seen,
                         entry.roads));
        end
        roads_seen = 0;
        trailers_seen++;
        for (int s = 0; s < SLICES; s++) begin
          last_address[s] = -1;
        end
      end else begin
        if (road_data[7:0] != expected_events[0].tag) begin
          fail($sformatf("road 0x%08h in event %0d", road_data, expected_events[0].tag));
        end
        if (int'(road_data[25:17]) <= last_address[road_data[30:29]]) begin
          fail($sformatf("road 0x%08h out of order", road_data));
        end
        last_address[road_data[30:29]] = int'(road_data[25:17]);
        roads_seen++;
      end
    end
  end

  // AXI port checks
  logic axi_reset_seen = 1'b0;
  logic core_reset_seen_axi = 1'b0;

  always @(posedge axi_clk) begin
    axi_reset_seen <= !axi_rst_n;
    core_reset_seen_axi <= !core_rst_n;
  end

  always @(negedge axi_clk) begin
    if (s_axi_awready !== s_axi_wready) begin
      fail("awready and wready differ");
    end
    if ((axi_reset_seen || core_reset_seen_axi) && (s_axi_awready || s_axi_wready || s_axi_arready)) begin
      fail("AXI ready during a reset");
    end
    if (axi_reset_seen && (s_axi_bvalid || s_axi_rvalid)) begin
      fail("AXI response during an AXI reset");
    end
  end

  // Random stalls on the road port
  logic random_stalls = 1'b0;

  always @(posedge core_clk) begin
    if (random_stalls) begin
      #1;
      road_ready = 1'(($urandom % 3) != 0);
    end
  end

  // Tests
  initial begin
    logic [31:0] data;
    logic [1:0]  resp;

    for (int s = 0; s < SLICES; s++) begin
      last_address[s] = -1;
    end

    repeat (4) @(posedge core_clk);
    #1;
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // Register accesses
    expect_read(CONFIG, {24'd0, 4'(SLICES), 4'(LANES_PER_SLICE)}, OKAY);
    expect_read(CTRL, 32'd0, OKAY);
    expect_read(THRESHOLD, 32'd5, OKAY);
    expect_read(STATUS, 32'h2, OKAY);
    expect_write(COMMAND, 32'd1, OKAY);
    expect_read(STATUS, 32'h4, OKAY);
    if (dut.u_converter.clear_pulses != 1 || dut.u_slice3.clear_pulses != 1) begin
      fail("clear pulse did not reach the partitions");
    end
    wait_idle();
    expect_read(COMMAND, 32'd0, OKAY);
    expect_write(THRESHOLD, 32'd3, OKAY);
    expect_read(THRESHOLD, 32'd3, OKAY);
    if (dut.u_slice2.threshold_seen != 3'd3) begin
      fail("threshold did not reach the slices");
    end
    expect_write(map_address(2, 7), 32'h8003_0123, OKAY);
    expect_write(map_address(5, 255), 32'h8000_0FFF, OKAY);
    expect_read(map_address(2, 7), 32'h8003_0123, OKAY);
    expect_read(map_address(5, 255), 32'h8000_0FFF, OKAY);
    expect_read(20'h00104, 32'h0C00_0104, OKAY);
    expect_write(pattern_address(2, 1, 5, 2), 32'h8123_4567, OKAY);
    expect_write(pattern_address(3, 3, 511, 0), 32'h1111_2222, OKAY);
    expect_read(pattern_address(2, 1, 5, 2), 32'h8123_4567, OKAY);
    expect_read(pattern_address(3, 3, 511, 0), 32'h1111_2222, OKAY);

    // Refused and undecoded accesses
    expect_write(CTRL, 32'd1, SLVERR, 4'b0111);
    expect_read(CTRL, 32'd0, OKAY);
    expect_write(THRESHOLD, 32'd0, SLVERR);
    expect_write(THRESHOLD, 32'd7, SLVERR);
    expect_read(THRESHOLD, 32'd3, OKAY);
    expect_write(STATUS, 32'd0, SLVERR);
    expect_write(CONFIG, 32'd0, SLVERR);
    expect_write(20'h00100, 32'd0, SLVERR);
    expect_read(20'h0001C, 32'd0, DECERR);
    expect_read(20'h00001, 32'd0, DECERR);
    expect_read(20'h0010C, 32'd0, DECERR);
    expect_read(20'h03800, 32'd0, DECERR);
    expect_read(20'h20000, 32'd0, DECERR);
    expect_read(pattern_address(0, 0, 0, 3), 32'd0, DECERR);
    expect_read(pattern_address(1, LANES_PER_SLICE, 0, 0), 32'd0, DECERR);
    expect_write(20'h80000, 32'd0, DECERR);
    partition_error = 1'b1;
    expect_read(map_address(2, 7), 32'd0, DECERR);
    expect_write(pattern_address(2, 1, 5, 2), 32'd0, DECERR);
    partition_error = 1'b0;
    expect_read(pattern_address(2, 1, 5, 2), 32'h8123_4567, OKAY);

    // Write ahead of a waiting read
    fork
      expect_write(CTRL, 32'd1, OKAY);
      begin
        #2;
        expect_read(CTRL, 32'd1, OKAY);
      end
    join

    // Rules while enabled
    expect_read(STATUS, 32'h1, OKAY);
    expect_write(THRESHOLD, 32'd4, SLVERR);
    expect_read(THRESHOLD, 32'd0, SLVERR);
    expect_write(COMMAND, 32'd1, SLVERR);
    expect_read(map_address(2, 7), 32'd0, SLVERR);
    expect_write(pattern_address(2, 1, 5, 2), 32'd0, SLVERR);

    // Events, merge and trailers
    // Two events go back to back, which the slices can hold. Slice 0 then
    // offers roads of event 2 while the other slices still send event 1.
    // Later events leave the slices time to release a buffer.
    expect_event(8'd1, 6, 3'd0);
    send_event(8'd1, 6);
    expect_event(8'd2, 4, 3'd0);
    send_event(8'd2, 4);
    repeat (80) @(posedge core_clk);
    expect_event(8'd20, 0, 3'd0);
    send_event(8'd20, 0);
    repeat (80) @(posedge core_clk);
    expect_event(8'd3, 5, 3'd0, 1'b1);
    send_event(8'd3, 5, 4);
    repeat (80) @(posedge core_clk);
    random_stalls = 1'b1;
    for (int e = 4; e < 8; e++) begin
      expect_event(8'(e), e, 3'd0);
      send_event(8'(e), e);
      repeat (120) @(posedge core_clk);
    end
    random_stalls = 1'b0;
    #1;
    road_ready = 1'b1;
    repeat (100) @(posedge core_clk);
    expect_read(STATUS, 32'h9, OKAY);

    // Admission with the slices full
    road_ready = 1'b0;
    expect_event(8'd10, 6, 3'd0);
    send_event(8'd10, 6);
    expect_event(8'd11, 6, 3'd0);
    send_event(8'd11, 6);
    repeat (60) @(posedge core_clk);
    send_event(8'd12, 2);
    send_event(8'd13, 0);
    repeat (20) @(posedge core_clk);
    expect_read(REFUSED_COUNT, 32'd2, OKAY);
    #1;
    road_ready = 1'b1;
    repeat (150) @(posedge core_clk);
    expect_event(8'd14, 1, 3'd2);
    send_event(8'd14, 1);
    expect_event(8'd15, 1, 3'd0);
    send_event(8'd15, 1);
    repeat (150) @(posedge core_clk);
    if (expected_events.size() != 0) begin
      fail($sformatf("%0d trailers missing", expected_events.size()));
    end
    expect_read(EVENT_COUNT, 32'(trailers_seen), OKAY);
    if (dut.u_slice0.events_received != 12) begin
      fail($sformatf("slice 0 received %0d events, expected 12", dut.u_slice0.events_received));
    end

    // Disable, then configure again
    expect_write(CTRL, 32'd0, OKAY);
    wait_idle();
    expect_write(THRESHOLD, 32'd6, OKAY);

    // AXI reset during a partition read, then a read in the first cycle after
    // that must not be paired with the late partition response
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = pattern_address(2, 1, 5, 2);
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    axi_rst_n = 1'b0;
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    s_axi_rready = 1'b0;
    if (!dut.u_regs.core_busy) begin
      fail("AXI reset test: no partition access in flight");
    end
    expect_read(CONFIG, {24'd0, 4'(SLICES), 4'(LANES_PER_SLICE)}, OKAY);

    // AXI reset with a response waiting for rready
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = CONFIG;
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    do @(negedge axi_clk); while (!s_axi_rvalid);
    @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b0;
    repeat (2) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    s_axi_rready = 1'b1;
    repeat (4) @(negedge axi_clk);
    if (s_axi_rvalid) begin
      fail("read response survived an AXI reset");
    end
    s_axi_rready = 1'b0;

    // AXI reset during a partition write, which still takes effect
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b1;
    s_axi_wvalid = 1'b1;
    s_axi_awaddr = pattern_address(1, 2, 300, 1);
    s_axi_wdata = 32'h2222_3333;
    s_axi_wstrb = 4'b1111;
    do @(negedge axi_clk); while (!s_axi_awready);
    @(posedge axi_clk);
    #1;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    axi_rst_n = 1'b0;
    repeat (3) @(posedge axi_clk);
    #1;
    axi_rst_n = 1'b1;
    expect_read(pattern_address(1, 2, 300, 1), 32'h2222_3333, OKAY);

    // Core reset during a partition read, then a read in the first cycle after
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = pattern_address(3, 3, 511, 0);
    do @(negedge axi_clk); while (!s_axi_arready);
    @(posedge axi_clk);
    #1;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b1;
    @(posedge core_clk);
    #1;
    core_rst_n = 1'b0;
    do @(negedge axi_clk); while (!s_axi_rvalid);
    if (s_axi_rresp !== SLVERR || s_axi_rdata !== 32'd0) begin
      fail($sformatf("read cut by a core reset: 0x%08h response %0d", s_axi_rdata, s_axi_rresp));
    end
    @(posedge axi_clk);
    #1;
    s_axi_rready = 1'b0;
    repeat (3) @(posedge axi_clk);
    #1;
    core_rst_n = 1'b1;
    expect_read(THRESHOLD, 32'd5, OKAY);
    expect_read(CTRL, 32'd0, OKAY);
    expect_read(pattern_address(3, 3, 511, 0), 32'h1111_2222, OKAY);

    // Events after the core reset
    expect_write(CTRL, 32'd1, OKAY);
    expect_event(8'd40, 2, 3'd0);
    send_event(8'd40, 2);
    repeat (150) @(posedge core_clk);
    if (expected_events.size() != 0) begin
      fail("trailer missing after the core reset");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors", errors);
    end
    $finish;
  end

endmodule
