// Prudhoe-AM block top: reset entry, AXI4-Lite slave, registers, admission
// and broadcast, road merge, and the converter and four slices.
module am_top
  import am_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      axi_clk,
  input  logic                      core_rst_n,
  input  logic                      axi_rst_n,

  // Stubs
  input  logic [LAYERS-1:0]         stub_valid,
  input  logic [LAYERS-1:0]         stub_last,
  input  logic [LAYERS*32-1:0]      stub_data,

  // Roads
  output logic                      road_valid,
  input  logic                      road_ready,
  output logic [31:0]               road_data,

  // AXI4-Lite
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [19:0]               s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [31:0]               s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [19:0]               s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [31:0]               s_axi_rdata,
  output logic [1:0]                s_axi_rresp,

  // Scan
  input  logic                      scan_en,
  input  logic                      scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TOP_SCAN_PORTS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [TOP_SCAN_PORTS-1:0] scan_out
);

  localparam int TOP_CHAINS = TOP_CORE_SCAN_CHAINS + TOP_AXI_SCAN_CHAINS;
  localparam int CONV_CHAIN_BASE = TOP_CHAINS;
  localparam int SLICE_CHAIN_BASE = CONV_CHAIN_BASE + CONV_SCAN_CHAINS;

  // Resets
  logic core_rst_sync_n;
  logic axi_rst_sync_n;
  logic core_reset_early_n;
  logic core_reset_late_n;
  logic slave_reset_n;
  logic slave_late_reset_n;
  logic road_reset_n;
  logic regs_reset_n;
  logic admit_reset_n;
  logic merge_reset_n;
  logic conv_reset_n;
  logic [SLICES-1:0] slice_reset_n;
  logic axi_reset_n;
  logic core_up;

  am_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(core_rst_sync_n)
  );

  am_reset_sync u_axi_reset_sync (
    .clk(axi_clk),
    .rst_n(axi_rst_n),
    .scan_mode(scan_mode),
    .rst_sync_n(axi_rst_sync_n)
  );

  // Core reset distribution
  // The AXI slave and the road port's gate read copies that fall on the
  // first core_clk edge after the pin falls. The core logic's copies run two
  // core_clk stages later, so the slave has seen the reset at an axi_clk edge
  // before the logic behind it enters reset: readies that it raised before
  // seeing the reset take their access at the next axi_clk edge at the
  // latest, while the core logic is still running. Counting the first
  // core_clk edge after the pin falls as edge 1, the early copies fall at
  // edge 1, the core logic's copies at edge 3, and the core logic takes its
  // reset values at edges 4 and later. The slave also reads a late copy, so
  // it takes nothing until the core logic has left reset; the road port needs
  // none, since the merge holds its output empty while it is in reset.
  (* keep *)
  always_ff @(posedge core_clk) begin
    core_reset_early_n <= core_rst_sync_n;
    core_reset_late_n <= core_reset_early_n;
  end

  // One reset register per consumer
  // The die is about 700 um wide, so a single register cannot reach every
  // partition pin and the far end of each band in one cycle. Each copy is
  // placed beside its consumer, and keep stops synthesis from merging them.
  (* keep *)
  always_ff @(posedge core_clk) begin
    slave_reset_n <= core_rst_sync_n;
    slave_late_reset_n <= core_reset_late_n;
    road_reset_n <= core_rst_sync_n;
    regs_reset_n <= core_reset_late_n;
    admit_reset_n <= core_reset_late_n;
    merge_reset_n <= core_reset_late_n;
    conv_reset_n <= core_reset_late_n;
    slice_reset_n <= {SLICES{core_reset_late_n}};
  end

  always_ff @(posedge axi_clk) begin
    axi_reset_n <= axi_rst_sync_n;
  end

  // A reset is read as data only from registers of a clock that is timed
  // against the reader's: the AXI slave reads the core reset from two
  // core_clk registers, which are synchronous to axi_clk, never the
  // synchronizer output, whose fall is asynchronous to both clocks. core_up
  // falls with the early copy and rises with the late one.
  assign core_up = slave_reset_n && slave_late_reset_n;

  // AXI slave
  logic        req_valid;
  logic        req_write;
  logic [19:0] req_addr;
  logic [31:0] req_wdata;
  logic        req_strobe_full;
  logic        core_busy;
  logic        core_ack;
  logic [1:0]  core_resp;
  logic [31:0] core_rdata;

  am_axi_slave u_axi_slave (
    .axi_clk(axi_clk),
    .rst_n(axi_reset_n),
    .core_up(core_up),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_resp(core_resp),
    .core_rdata(core_rdata),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strobe_full(req_strobe_full),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp)
  );

  // Registers and configuration master
  logic                    cfg_enable;
  logic [2:0]              cfg_threshold;
  logic                    cfg_clear;
  logic                    cfg_write;
  logic [15:0]             cfg_addr;
  logic [31:0]             cfg_wdata;
  logic                    conv_cfg_valid;
  logic                    conv_cfg_resp;
  logic                    conv_cfg_err;
  logic [31:0]             conv_cfg_rdata;
  logic                    conv_cfg_idle;
  logic [SLICES-1:0]       slice_cfg_valid;
  logic [SLICES-1:0]       slice_cfg_resp;
  logic [SLICES-1:0]       slice_cfg_err;
  logic [SLICES-1:0][31:0] slice_cfg_rdata;
  logic                    event_admitted;
  logic                    event_refused;
  logic                    word_forwarded;
  logic                    trailer_sent;

  am_regs u_regs (
    .core_clk(core_clk),
    .rst_n(regs_reset_n),
    .req_valid(req_valid),
    .req_write(req_write),
    .req_addr(req_addr),
    .req_wdata(req_wdata),
    .req_strobe_full(req_strobe_full),
    .core_busy(core_busy),
    .core_ack(core_ack),
    .core_resp(core_resp),
    .core_rdata(core_rdata),
    .event_admitted(event_admitted),
    .event_refused(event_refused),
    .word_forwarded(word_forwarded),
    .trailer_sent(trailer_sent),
    .cfg_enable(cfg_enable),
    .cfg_threshold(cfg_threshold),
    .cfg_clear(cfg_clear),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .conv_cfg_valid(conv_cfg_valid),
    .conv_cfg_resp(conv_cfg_resp),
    .conv_cfg_err(conv_cfg_err),
    .conv_cfg_rdata(conv_cfg_rdata),
    .conv_cfg_idle(conv_cfg_idle),
    .slice_cfg_valid(slice_cfg_valid),
    .slice_cfg_resp(slice_cfg_resp),
    .slice_cfg_err(slice_cfg_err),
    .slice_cfg_rdata(slice_cfg_rdata)
  );

  // Converter
  logic [LAYERS-1:0]         conv_ss_valid;
  logic [LAYERS-1:0]         conv_ss_last;
  logic [LAYERS*ID_BITS-1:0] conv_ss_id;

  am_converter u_converter (
    .core_clk(core_clk),
    .core_rst_n(conv_reset_n),
    .stub_valid(stub_valid),
    .stub_last(stub_last),
    .stub_data(stub_data),
    .ss_valid(conv_ss_valid),
    .ss_last(conv_ss_last),
    .ss_id(conv_ss_id),
    .cfg_enable(cfg_enable),
    .cfg_clear(cfg_clear),
    .cfg_valid(conv_cfg_valid),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_resp(conv_cfg_resp),
    .cfg_err(conv_cfg_err),
    .cfg_rdata(conv_cfg_rdata),
    .cfg_idle(conv_cfg_idle),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[CONV_CHAIN_BASE +: CONV_SCAN_CHAINS]),
    .scan_out(scan_out[CONV_CHAIN_BASE +: CONV_SCAN_CHAINS])
  );

  // Admission and broadcast
  logic [SLICES-1:0]                         slice_release;
  logic [SLICES-1:0][LAYERS-1:0]             slice_ss_valid;
  logic [SLICES-1:0][LAYERS-1:0]             slice_ss_last;
  logic [SLICES-1:0][LAYERS*ID_BITS-1:0]     slice_ss_id;

  am_admit u_admit (
    .core_clk(core_clk),
    .rst_n(admit_reset_n),
    .conv_valid(conv_ss_valid),
    .conv_last(conv_ss_last),
    .conv_id(conv_ss_id),
    .slice_release(slice_release),
    .slice_valid(slice_ss_valid),
    .slice_last(slice_ss_last),
    .slice_id(slice_ss_id),
    .event_admitted(event_admitted),
    .event_refused(event_refused),
    .word_forwarded(word_forwarded)
  );

  // Slices
  logic [SLICES-1:0]       slice_road_valid;
  logic [SLICES-1:0]       slice_road_ready;
  logic [SLICES-1:0][31:0] slice_road_data;

  am_slice u_slice0 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n[0]),
    .slice_index(2'd0),
    .ss_valid(slice_ss_valid[0]),
    .ss_last(slice_ss_last[0]),
    .ss_id(slice_ss_id[0]),
    .ss_release(slice_release[0]),
    .road_valid(slice_road_valid[0]),
    .road_ready(slice_road_ready[0]),
    .road_data(slice_road_data[0]),
    .cfg_threshold(cfg_threshold),
    .cfg_clear(cfg_clear),
    .cfg_valid(slice_cfg_valid[0]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_resp(slice_cfg_resp[0]),
    .cfg_err(slice_cfg_err[0]),
    .cfg_rdata(slice_cfg_rdata[0]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[SLICE_CHAIN_BASE + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_CHAIN_BASE + 0 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  am_slice u_slice1 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n[1]),
    .slice_index(2'd1),
    .ss_valid(slice_ss_valid[1]),
    .ss_last(slice_ss_last[1]),
    .ss_id(slice_ss_id[1]),
    .ss_release(slice_release[1]),
    .road_valid(slice_road_valid[1]),
    .road_ready(slice_road_ready[1]),
    .road_data(slice_road_data[1]),
    .cfg_threshold(cfg_threshold),
    .cfg_clear(cfg_clear),
    .cfg_valid(slice_cfg_valid[1]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_resp(slice_cfg_resp[1]),
    .cfg_err(slice_cfg_err[1]),
    .cfg_rdata(slice_cfg_rdata[1]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[SLICE_CHAIN_BASE + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_CHAIN_BASE + 1 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  am_slice u_slice2 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n[2]),
    .slice_index(2'd2),
    .ss_valid(slice_ss_valid[2]),
    .ss_last(slice_ss_last[2]),
    .ss_id(slice_ss_id[2]),
    .ss_release(slice_release[2]),
    .road_valid(slice_road_valid[2]),
    .road_ready(slice_road_ready[2]),
    .road_data(slice_road_data[2]),
    .cfg_threshold(cfg_threshold),
    .cfg_clear(cfg_clear),
    .cfg_valid(slice_cfg_valid[2]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_resp(slice_cfg_resp[2]),
    .cfg_err(slice_cfg_err[2]),
    .cfg_rdata(slice_cfg_rdata[2]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[SLICE_CHAIN_BASE + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_CHAIN_BASE + 2 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  am_slice u_slice3 (
    .core_clk(core_clk),
    .core_rst_n(slice_reset_n[3]),
    .slice_index(2'd3),
    .ss_valid(slice_ss_valid[3]),
    .ss_last(slice_ss_last[3]),
    .ss_id(slice_ss_id[3]),
    .ss_release(slice_release[3]),
    .road_valid(slice_road_valid[3]),
    .road_ready(slice_road_ready[3]),
    .road_data(slice_road_data[3]),
    .cfg_threshold(cfg_threshold),
    .cfg_clear(cfg_clear),
    .cfg_valid(slice_cfg_valid[3]),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_resp(slice_cfg_resp[3]),
    .cfg_err(slice_cfg_err[3]),
    .cfg_rdata(slice_cfg_rdata[3]),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in[SLICE_CHAIN_BASE + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS]),
    .scan_out(scan_out[SLICE_CHAIN_BASE + 3 * SLICE_SCAN_CHAINS +: SLICE_SCAN_CHAINS])
  );

  // Road merge
  am_road_merge u_road_merge (
    .core_clk(core_clk),
    .rst_n(merge_reset_n),
    .port_rst_n(road_reset_n),
    .slice_road_valid(slice_road_valid),
    .slice_road_ready(slice_road_ready),
    .slice_road_data(slice_road_data),
    .road_valid(road_valid),
    .road_ready(road_ready),
    .road_data(road_data),
    .trailer_sent(trailer_sent)
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[TOP_CHAINS-1:0] = '0;

endmodule
