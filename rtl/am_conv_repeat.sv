// Repeat filter history of one layer

module am_conv_repeat
  import am_pkg::*;
#(
  parameter int DEPTH = 16
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               valid,
  input  logic               last,
  input  logic [ID_BITS-1:0] id,
  output logic               hit
);

  logic [DEPTH-1:0]              entry_valid;
  logic [DEPTH-1:0][ID_BITS-1:0] entry_id;
  logic [DEPTH-1:0]              match;
  logic                          insert;

  // Compare
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      match[i] = entry_valid[i] && entry_id[i] == id;
    end
  end

  assign hit = |match;
  assign insert = valid && !last && !hit;

  // Insert and flush
  always_ff @(posedge clk) begin
    if (reset) begin
      entry_valid <= '0;
    end else if (valid && last) begin
      entry_valid <= '0;
    end else if (insert) begin
      entry_valid <= {entry_valid[DEPTH-2:0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    if (insert) begin
      entry_id <= {entry_id[DEPTH-2:0], id};
    end
  end

endmodule
