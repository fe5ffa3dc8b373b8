// Converter stand-in for the am_top unit testbench. It forwards stubs while
// enabled, with the 12 low bits as the ID, keeps a map store and three fixed
// counters, and answers each request after three cycles.
module am_converter
  import am_pkg::*;
(
  input  logic                        core_clk,
  input  logic                        core_rst_n,
  input  logic [LAYERS-1:0]           stub_valid,
  input  logic [LAYERS-1:0]           stub_last,
  input  logic [LAYERS*32-1:0]        stub_data,
  output logic [LAYERS-1:0]           ss_valid,
  output logic [LAYERS-1:0]           ss_last,
  output logic [LAYERS*ID_BITS-1:0]   ss_id,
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
  input  logic                        scan_en,
  input  logic                        scan_mode,
  input  logic [CONV_SCAN_CHAINS-1:0] scan_in,
  output logic [CONV_SCAN_CHAINS-1:0] scan_out
);

  localparam int LATENCY = 3;

  logic [31:0] map_store [LAYERS*256];
  int          pending;
  logic        pending_write;
  logic [15:0] pending_addr;
  logic [31:0] pending_wdata;
  int          clear_left;
  int          clear_pulses;
  int          requests;

  assign scan_out = scan_en ? scan_in : {CONV_SCAN_CHAINS{scan_mode}};

  function automatic bit is_map(input logic [15:0] addr);
    return addr[15:13] == 3'd1 && addr[12:10] < 3'(LAYERS) && addr[1:0] == 2'd0;
  endfunction

  function automatic int map_index(input logic [15:0] addr);
    return int'(addr[12:10]) * 256 + int'(addr[9:2]);
  endfunction

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      ss_valid <= '0;
      ss_last <= '0;
      cfg_resp <= 1'b0;
      cfg_err <= 1'b0;
      cfg_rdata <= '0;
      cfg_idle <= 1'b0;
      pending <= 0;
      clear_left <= 0;
    end else begin
      ss_valid <= cfg_enable ? stub_valid : '0;
      ss_last <= stub_last;
      for (int k = 0; k < LAYERS; k++) begin
        if (stub_last[k]) begin
          ss_id[k*ID_BITS +: ID_BITS] <= {3'd0, stub_data[k*32 + 8], stub_data[k*32 +: 8]};
        end else begin
          ss_id[k*ID_BITS +: ID_BITS] <= stub_data[k*32 +: ID_BITS];
        end
      end

      if (cfg_clear) begin
        clear_left <= 256;
        clear_pulses <= clear_pulses + 1;
      end else if (clear_left != 0) begin
        clear_left <= clear_left - 1;
      end
      cfg_idle <= !cfg_enable && clear_left == 0 && !cfg_clear;

      cfg_resp <= 1'b0;
      if (cfg_valid) begin
        if (pending != 0) begin
          $error("converter stub: request while one is outstanding");
        end
        if (clear_left != 0) begin
          $error("converter stub: request during the fill");
        end
        pending <= LATENCY;
        pending_write <= cfg_write;
        pending_addr <= cfg_addr;
        pending_wdata <= cfg_wdata;
        requests <= requests + 1;
      end else if (pending == 1) begin
        pending <= 0;
        cfg_resp <= 1'b1;
        cfg_err <= 1'b0;
        cfg_rdata <= '0;
        if (am_top_unit_tb.partition_error) begin
          cfg_err <= 1'b1;
        end else if (is_map(pending_addr)) begin
          if (pending_write) begin
            map_store[map_index(pending_addr)] <= pending_wdata;
          end else begin
            cfg_rdata <= map_store[map_index(pending_addr)];
          end
        end else if (pending_addr == 16'h0100 || pending_addr == 16'h0104 || pending_addr == 16'h0108) begin
          cfg_rdata <= {16'h0C00, pending_addr};
        end else begin
          cfg_err <= 1'b1;
        end
      end else if (pending != 0) begin
        pending <= pending - 1;
      end
    end
  end

endmodule
