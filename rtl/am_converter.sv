// Converter partition: turns the six stub streams into superstrip IDs. Each
// layer has its own pipeline and module map, and the layers share the event
// alignment, the configuration bus and the counters. A stub leaves on the ID
// bus five cycles after it was on the stub ports.

module am_converter
  import am_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,

  // Stubs
  input  logic [LAYERS-1:0]           stub_valid,
  input  logic [LAYERS-1:0]           stub_last,
  input  logic [LAYERS*32-1:0]        stub_data,

  // IDs
  output logic [LAYERS-1:0]           ss_valid,
  output logic [LAYERS-1:0]           ss_last,
  output logic [LAYERS*ID_BITS-1:0]   ss_id,

  // Configuration
  input  logic                        cfg_enable,
  input  logic                        cfg_clear,
  input  logic                        cfg_valid,
  input  logic                        cfg_write,
  input  logic [15:0]                 cfg_addr,
  input  logic [31:0]                 cfg_wdata,
  output logic                        cfg_resp,
  output logic                        cfg_err,
  output logic [31:0]                 cfg_rdata,
  output logic                        cfg_idle,

  // Scan
  // The chains are stitched after synthesis, so these are not used here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [CONV_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CONV_SCAN_CHAINS-1:0] scan_out
);

  logic                        reset;

  logic [LAYERS-1:0]           access_enable;
  logic                        access_write;
  logic [7:0]                  access_address;
  logic [31:0]                 access_data;
  logic [LAYERS-1:0][31:0]     map_data;
  logic                        clear_busy;

  logic [LAYERS-1:0]           record_valid;
  logic [LAYERS-1:0][7:0]      record_number;
  logic [LAYERS-1:0]           gate_valid;
  logic [LAYERS-1:0]           gate_last;
  logic [LAYERS-1:0]           gate_miss;
  logic [LAYERS-1:0][7:0]      gate_number;
  logic [LAYERS-1:0]           gate_pass;
  logic [LAYERS-1:0][7:0]      expected_number;

  logic [LAYERS-1:0]           miss_events;
  logic [LAYERS-1:0]           repeat_events;
  logic [LAYERS-1:0]           mismatch_events;

  // Reset register
  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Layers
  for (genvar k = 0; k < LAYERS; k++) begin : g_layer
    am_conv_layer u_layer (
      .clk             (core_clk),
      .reset           (reset),
      .stub_valid      (stub_valid[k]),
      .stub_last       (stub_last[k]),
      .stub_data       (stub_data[32*k +: 32]),
      .access_enable   (access_enable[k]),
      .access_write    (access_write),
      .access_address  (access_address),
      .access_data     (access_data),
      .map_data        (map_data[k]),
      .record_valid    (record_valid[k]),
      .record_number   (record_number[k]),
      .gate_valid      (gate_valid[k]),
      .gate_last       (gate_last[k]),
      .gate_miss       (gate_miss[k]),
      .gate_number     (gate_number[k]),
      .gate_pass       (gate_pass[k]),
      .expected_number (expected_number[k]),
      .miss_event      (miss_events[k]),
      .repeat_event    (repeat_events[k]),
      .mismatch_event  (mismatch_events[k]),
      .ss_valid        (ss_valid[k]),
      .ss_last         (ss_last[k]),
      .ss_id           (ss_id[ID_BITS*k +: ID_BITS])
    );
  end

  // Alignment and stop
  am_conv_align u_align (
    .clk             (core_clk),
    .reset           (reset),
    .cfg_enable      (cfg_enable),
    .clear_busy      (clear_busy),
    .cfg_idle        (cfg_idle),
    .record_valid    (record_valid),
    .record_number   (record_number),
    .gate_valid      (gate_valid),
    .gate_last       (gate_last),
    .gate_miss       (gate_miss),
    .gate_number     (gate_number),
    .gate_pass       (gate_pass),
    .expected_number (expected_number)
  );

  // Configuration and counters
  am_conv_cfg u_cfg (
    .clk             (core_clk),
    .reset           (reset),
    .cfg_clear       (cfg_clear),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_resp        (cfg_resp),
    .cfg_err         (cfg_err),
    .cfg_rdata       (cfg_rdata),
    .clear_busy      (clear_busy),
    .access_enable   (access_enable),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .map_data        (map_data),
    .miss_events     (miss_events),
    .repeat_events   (repeat_events),
    .mismatch_events (mismatch_events)
  );

  assign scan_out = '0;

endmodule
