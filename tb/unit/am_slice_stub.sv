// Slice stand-in for the am_top unit testbench. It gathers each event from
// the ID bus, holds at most two, and after a short sweep sends one road per
// layer 0 data word and then its end word. The buffer is released when the
// end word has been taken, so a stalled road port keeps the slice full.
module am_slice
  import am_pkg::*;
#(
  parameter int LANES = LANES_PER_SLICE
) (
  input  logic                         core_clk,
  input  logic                         core_rst_n,
  input  logic [1:0]                   slice_index,
  input  logic [LAYERS-1:0]            ss_valid,
  input  logic [LAYERS-1:0]            ss_last,
  input  logic [LAYERS*ID_BITS-1:0]    ss_id,
  output logic                         ss_release,
  output logic                         road_valid,
  input  logic                         road_ready,
  output logic [31:0]                  road_data,
  input  logic [2:0]                   cfg_threshold,
  input  logic                         cfg_clear,
  input  logic                         cfg_valid,
  input  logic                         cfg_write,
  input  logic [15:0]                  cfg_addr,
  input  logic [31:0]                  cfg_wdata,
  output logic                         cfg_resp,
  output logic                         cfg_err,
  output logic [31:0]                  cfg_rdata,
  input  logic                         scan_en,
  input  logic                         scan_mode,
  input  logic [SLICE_SCAN_CHAINS-1:0] scan_in,
  output logic [SLICE_SCAN_CHAINS-1:0] scan_out
);

  localparam int LATENCY = 8;
  localparam int SWEEP = 4;

  typedef struct packed {
    logic [7:0] tag;
    logic [2:0] refused;
    logic       mismatch;
    logic [7:0] roads;
    logic [2:0] refused_any;
    logic [2:0] refused_all;
  } event_t;

  logic [31:0] pattern_store [16384];
  event_t      held [2];
  int          held_count;
  logic [LAYERS-1:0] ended;
  event_t      gathering;
  int          sweep_left;
  int          sent;
  int          pending;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  int          events_received;
  logic [2:0]  threshold_seen;
  int          clear_pulses;

  assign scan_out = scan_en ? scan_in : {SLICE_SCAN_CHAINS{scan_mode}};

  function automatic bit pattern_decoded(input logic [15:0] addr);
    return int'(addr[15:13]) < LANES && addr[3:2] != 2'd3;
  endfunction

  always_ff @(posedge core_clk) begin
    event_t arrived;
    logic   arrive;
    logic   taken;
    logic   pop;

    if (!core_rst_n) begin
      held_count <= 0;
      ended <= '0;
      gathering <= '{refused_all: 3'b111, default: '0};
      sweep_left <= SWEEP;
      sent <= 0;
      road_valid <= 1'b0;
      ss_release <= 1'b0;
      cfg_resp <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      pending <= 0;
    end else begin
      threshold_seen <= cfg_threshold;
      ss_release <= 1'b0;

      // Gather
      arrive = 1'b0;
      arrived = gathering;
      for (int k = 0; k < LAYERS; k++) begin
        if (ss_valid[k] && ended[k]) begin
          $error("slice stub %0d: layer %0d word after its end word", slice_index, k);
        end
        if (ss_valid[k] && !ss_last[k] && k == 0) begin
          arrived.roads = arrived.roads + 8'd1;
        end
        if (ss_valid[k] && ss_last[k]) begin
          arrived.mismatch = arrived.mismatch | ss_id[k*ID_BITS + 8];
          arrived.refused_any = arrived.refused_any | ss_id[k*ID_BITS + 9 +: 3];
          arrived.refused_all = arrived.refused_all & ss_id[k*ID_BITS + 9 +: 3];
          if (k == 0) begin
            arrived.tag = ss_id[k*ID_BITS +: 8];
            arrived.refused = ss_id[k*ID_BITS + 9 +: 3];
          end
        end
      end
      if (&(ended | (ss_valid & ss_last))) begin
        arrive = 1'b1;
        if (arrived.refused_any != arrived.refused_all) begin
          $error("slice stub %0d: end words of event %0d differ in refusals", slice_index, arrived.tag);
        end
        ended <= '0;
        gathering <= '{refused_all: 3'b111, default: '0};
        events_received <= events_received + 1;
      end else begin
        ended <= ended | (ss_valid & ss_last);
        gathering <= arrived;
      end

      // Send
      taken = road_valid && road_ready;
      pop = taken && road_data[31];
      if (held_count != 0 && sweep_left != 0) begin
        sweep_left <= sweep_left - 1;
      end
      if (pop) begin
        road_valid <= 1'b0;
        ss_release <= 1'b1;
        sent <= 0;
        sweep_left <= SWEEP;
      end else if ((taken || !road_valid) && held_count != 0 && sweep_left == 0) begin
        road_valid <= 1'b1;
        if (sent < int'(held[0].roads)) begin
          road_data <= {1'b0, slice_index, 3'(sent % LANES), 9'(sent), 6'h3F, 3'd0, held[0].tag};
          sent <= sent + 1;
        end else begin
          road_data <= {1'b1, held[0].refused, held[0].mismatch, 19'd0, held[0].tag};
        end
      end else if (taken) begin
        road_valid <= 1'b0;
      end

      // Held events
      if (arrive && held_count - int'(pop) >= 2) begin
        $error("slice stub %0d: third event while two are held", slice_index);
      end
      if (pop) begin
        held[0] <= held[1];
      end
      if (arrive && held_count - int'(pop) == 0) begin
        held[0] <= arrived;
      end else if (arrive) begin
        held[1] <= arrived;
      end
      held_count <= held_count + int'(arrive) - int'(pop);

      // Configuration
      cfg_resp <= 1'b0;
      if (cfg_valid) begin
        if (pending != 0) begin
          $error("slice stub %0d: request while one is outstanding", slice_index);
        end
        pending <= LATENCY;
        pending_write <= cfg_write;
        pending_addr <= cfg_addr;
        pending_wdata <= cfg_wdata;
      end else if (pending == 1) begin
        pending <= 0;
        cfg_resp <= 1'b1;
        cfg_err <= 1'b0;
        cfg_rdata <= '0;
        if (am_top_unit_tb.partition_error || !pattern_decoded(pending_addr)) begin
          cfg_err <= 1'b1;
        end else if (pending_write) begin
          pattern_store[pending_addr[15:2]] <= pending_wdata;
        end else begin
          cfg_rdata <= pattern_store[pending_addr[15:2]];
        end
      end else if (pending != 0) begin
        pending <= pending - 1;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (cfg_clear) begin
      clear_pulses <= clear_pulses + 1;
    end
  end

endmodule
