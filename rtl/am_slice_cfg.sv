// Slice configuration: request decode, pattern staging, bank accesses and the clear.
//
// Words 0 and 1 of a pattern go into a staging register shared by the slice, and a
// write of word 2 writes the whole pattern into the addressed bank. A read goes to the
// bank and returns the selected word of the stored pattern four cycles after the
// request register. The clear writes zeros to every bank address of every lane in
// parallel.

module am_slice_cfg #(
  parameter int LANES = am_pkg::LANES_PER_SLICE
) (
  input  logic                  core_clk,
  input  logic                  core_rst_n,
  input  logic                  reset,

  input  logic                  cfg_valid,
  input  logic                  cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                  cfg_clear,
  input  logic [2:0]            cfg_threshold,
  output logic                  cfg_resp,
  output logic                  cfg_err,
  output logic [31:0]           cfg_rdata,

  output logic [2:0]            threshold,
  output logic [LANES-1:0]      access_valid,
  output logic                  access_write,
  output logic [8:0]            access_pattern,
  output logic [84:0]           access_data,
  output logic                  clear_active,
  output logic [7:0]            clear_address,
  input  logic [LANES-1:0][84:0] readback
);

  // Input registers
  // Only the pattern fields and the valid bit of a write are kept, address bits 1:0 are ignored.
  logic        request_valid_q;
  logic        request_write_q;
  logic [15:2] request_address_q;
  logic [28:0] request_data_q;
  logic [2:0]  threshold_q;
  logic        clear_active_q;
  logic [7:0]  clear_address_q;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      request_valid_q <= 1'b0;
    end else begin
      request_valid_q <= cfg_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    request_write_q <= cfg_write;
    request_address_q <= cfg_addr[15:2];
    request_data_q <= {cfg_wdata[31], cfg_wdata[29:16], cfg_wdata[13:0]};
    threshold_q <= cfg_threshold;
  end

  assign threshold = threshold_q;

  // Clear sequencer, addresses 0 to 255
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      clear_active_q <= 1'b0;
      clear_address_q <= '0;
    end else if (cfg_clear && !clear_active_q) begin
      clear_active_q <= 1'b1;
      clear_address_q <= '0;
    end else if (clear_active_q) begin
      clear_active_q <= (clear_address_q != 8'hff);
      clear_address_q <= clear_address_q + 8'd1;
    end
  end

  assign clear_active = clear_active_q;
  assign clear_address = clear_address_q;

  // Request decode
  logic [2:0] lane;
  logic [1:0] word;
  logic       error;
  logic       staging_write;
  logic       bank_access;
  logic       bank_read;

  assign lane = request_address_q[15:13];
  assign word = request_address_q[3:2];
  assign error = ({1'b0, lane} >= 4'(LANES)) || (word == 2'd3);
  assign staging_write = request_valid_q && !error && request_write_q && (word != 2'd2);
  assign bank_access = request_valid_q && !error && (!request_write_q || (word == 2'd2));
  assign bank_read = bank_access && !request_write_q;

  // Staging register, fields of layers 0 to 3
  logic [55:0] staging_q;

  always_ff @(posedge core_clk) begin
    if (staging_write && (word == 2'd0)) begin
      staging_q[27:0] <= request_data_q[27:0];
    end
    if (staging_write && (word == 2'd1)) begin
      staging_q[55:28] <= request_data_q[27:0];
    end
  end

  // Bank access, taken by the lane's issue register in the same cycle
  for (genvar index = 0; index < LANES; index++) begin : g_access
    assign access_valid[index] = bank_access && (lane == 3'(index));
  end

  assign access_write = request_write_q;
  assign access_pattern = request_address_q[12:4];
  assign access_data = {request_data_q, staging_q};

  // Read return
  // The bank reads one cycle after the request and the lane's pattern register holds
  // the word one cycle later, so readback is sampled in the third cycle.
  logic [2:0]        read_stage_q;
  logic [2:0]        read_lane_q;
  logic [1:0]        read_word_q;
  logic [84:0]       stored_chain [LANES + 1];
  logic [84:0]       stored;
  logic [31:0]       read_word;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      read_stage_q <= '0;
    end else begin
      read_stage_q <= {read_stage_q[1:0], bank_read};
    end
  end

  always_ff @(posedge core_clk) begin
    if (bank_read) begin
      read_lane_q <= lane;
      read_word_q <= word;
    end
  end

  assign stored_chain[0] = '0;

  for (genvar index = 0; index < LANES; index++) begin : g_readback
    assign stored_chain[index + 1] = stored_chain[index] | ((read_lane_q == 3'(index)) ? readback[index] : 85'd0);
  end

  assign stored = stored_chain[LANES];
  assign read_word = (read_word_q == 2'd0) ? {2'd0, stored[27:14], 2'd0, stored[13:0]}
                   : (read_word_q == 2'd1) ? {2'd0, stored[55:42], 2'd0, stored[41:28]}
                   : {stored[84], 1'b0, stored[83:70], 2'd0, stored[69:56]};

  // Response registers
  logic        response_q;
  logic        response_error_q;
  logic [31:0] response_data_q;

  always_ff @(posedge core_clk) begin
    if (reset) begin
      response_q <= 1'b0;
      response_error_q <= 1'b0;
    end else begin
      response_q <= (request_valid_q && !bank_read) || read_stage_q[2];
      response_error_q <= request_valid_q && error;
    end
  end

  always_ff @(posedge core_clk) begin
    response_data_q <= read_stage_q[2] ? read_word : 32'd0;
  end

  assign cfg_resp = response_q;
  assign cfg_err = response_error_q;
  assign cfg_rdata = response_data_q;

endmodule
