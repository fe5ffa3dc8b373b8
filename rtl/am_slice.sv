// Slice partition: LANES lanes with their bitmaps and pattern banks, fill, sweep and drain.
//
// The slice writes every admitted ID into the bitmaps of all of its lanes, and once
// all six layers have closed an event it sweeps the buffer: every lane tests its 512
// patterns, one per cycle, and the fired roads leave on road_data through a priority
// drain, followed by one end word per event. Every port except the clock, the reset,
// scan and slice_index is registered inside the slice.

module am_slice #(
  parameter int LANES = am_pkg::LANES_PER_SLICE
) (
  input  logic                                core_clk,
  input  logic                                core_rst_n,
  input  logic [1:0]                          slice_index,

  input  logic [5:0]                          ss_valid,
  input  logic [5:0]                          ss_last,
  input  logic [71:0]                         ss_id,
  output logic                                ss_release,

  output logic                                road_valid,
  input  logic                                road_ready,
  output logic [31:0]                         road_data,

  input  logic [2:0]                          cfg_threshold,
  input  logic                                cfg_clear,
  input  logic                                cfg_valid,
  input  logic                                cfg_write,
  input  logic [15:0]                         cfg_addr,
  input  logic [31:0]                         cfg_wdata,
  output logic                                cfg_resp,
  output logic                                cfg_err,
  output logic [31:0]                         cfg_rdata,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                                scan_en,
  input  logic                                scan_mode,
  input  logic [am_pkg::SLICE_SCAN_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [am_pkg::SLICE_SCAN_CHAINS-1:0] scan_out
);

  if (LANES < 3 || LANES > 5) begin : g_lanes_check
    $error("am_slice: LANES must be 3 to 5");
  end

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  // Reset, registered once and fanned out
  logic reset;

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_n;
  end

  // Configuration
  logic [2:0]             threshold;
  logic [LANES-1:0]       access_valid;
  logic                   access_write;
  logic [8:0]             access_pattern;
  logic [84:0]            access_data;
  logic                   clear_active;
  logic [7:0]             clear_address;
  logic [LANES-1:0][84:0] readback;

  am_slice_cfg #(
    .LANES (LANES)
  ) u_cfg (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .reset          (reset),
    .cfg_valid      (cfg_valid),
    .cfg_write      (cfg_write),
    .cfg_addr       (cfg_addr),
    .cfg_wdata      (cfg_wdata),
    .cfg_clear      (cfg_clear),
    .cfg_threshold  (cfg_threshold),
    .cfg_resp       (cfg_resp),
    .cfg_err        (cfg_err),
    .cfg_rdata      (cfg_rdata),
    .threshold      (threshold),
    .access_valid   (access_valid),
    .access_write   (access_write),
    .access_pattern (access_pattern),
    .access_data    (access_data),
    .clear_active   (clear_active),
    .clear_address  (clear_address),
    .readback       (readback)
  );

  // Fill
  logic [5:0]       fill_valid;
  logic [5:0][6:0]  fill_row;
  logic [5:0][5:0]  fill_column;
  logic [5:0]       fill_first;
  logic [5:0][63:0] row_flags;
  logic [1:0]       buffer_full;
  logic [1:0][7:0]  buffer_tag;
  logic [1:0][2:0]  buffer_refused;
  logic [1:0]       buffer_mismatch;
  logic             consume_valid;
  logic             consume_buffer;
  logic             release_valid;
  logic             release_buffer;
  logic             sweep_start;
  logic             sweep_buffer;

  am_slice_fill u_fill (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .reset           (reset),
    .ss_valid        (ss_valid),
    .ss_last         (ss_last),
    .ss_id           (ss_id),
    .fill_valid      (fill_valid),
    .fill_row        (fill_row),
    .fill_column     (fill_column),
    .fill_first      (fill_first),
    .sweep_buffer    (sweep_buffer),
    .row_flags       (row_flags),
    .buffer_full     (buffer_full),
    .buffer_tag      (buffer_tag),
    .buffer_refused  (buffer_refused),
    .buffer_mismatch (buffer_mismatch),
    .consume_valid   (consume_valid),
    .consume_buffer  (consume_buffer),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer)
  );

  // Sweep control
  logic [LANES-1:0] lane_done;
  logic [7:0]       event_tag;
  logic [2:0]       event_refused;
  logic             event_mismatch;
  logic             event_pop;

  am_slice_sweep #(
    .LANES (LANES)
  ) u_sweep (
    .core_clk        (core_clk),
    .reset           (reset),
    .buffer_full     (buffer_full),
    .buffer_tag      (buffer_tag),
    .buffer_refused  (buffer_refused),
    .buffer_mismatch (buffer_mismatch),
    .consume_valid   (consume_valid),
    .consume_buffer  (consume_buffer),
    .sweep_start     (sweep_start),
    .sweep_buffer    (sweep_buffer),
    .lane_done       (lane_done),
    .release_valid   (release_valid),
    .release_buffer  (release_buffer),
    .ss_release      (ss_release),
    .event_tag       (event_tag),
    .event_refused   (event_refused),
    .event_mismatch  (event_mismatch),
    .event_pop       (event_pop)
  );

  // Lanes
  logic [LANES-1:0]      head_valid;
  logic [LANES-1:0]      head_token;
  logic [LANES-1:0][8:0] head_address;
  logic [LANES-1:0][5:0] head_hits;
  logic [LANES-1:0]      head_pop;

  for (genvar index = 0; index < LANES; index++) begin : g_lane
    am_lane u_lane (
      .core_clk       (core_clk),
      .reset          (reset),
      .scan_mode      (scan_mode),
      .fill_valid     (fill_valid),
      .fill_row       (fill_row),
      .fill_column    (fill_column),
      .fill_first     (fill_first),
      .sweep_start    (sweep_start),
      .sweep_buffer   (sweep_buffer),
      .row_flags      (row_flags),
      .threshold      (threshold),
      .sweep_done     (lane_done[index]),
      .access_valid   (access_valid[index]),
      .access_write   (access_write),
      .access_pattern (access_pattern),
      .access_data    (access_data),
      .clear_active   (clear_active),
      .clear_address  (clear_address),
      .readback       (readback[index]),
      .head_valid     (head_valid[index]),
      .head_token     (head_token[index]),
      .head_address   (head_address[index]),
      .head_hits      (head_hits[index]),
      .head_pop       (head_pop[index])
    );
  end

  // Drain
  am_slice_drain #(
    .LANES (LANES)
  ) u_drain (
    .core_clk       (core_clk),
    .reset          (reset),
    .slice_index    (slice_index),
    .head_valid     (head_valid),
    .head_token     (head_token),
    .head_address   (head_address),
    .head_hits      (head_hits),
    .head_pop       (head_pop),
    .event_tag      (event_tag),
    .event_refused  (event_refused),
    .event_mismatch (event_mismatch),
    .event_pop      (event_pop),
    .road_valid     (road_valid),
    .road_ready     (road_ready),
    .road_data      (road_data)
  );

endmodule
