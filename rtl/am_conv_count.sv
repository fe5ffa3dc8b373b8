// Saturating 16-bit event counter, summed over the layers

module am_conv_count
  import am_pkg::*;
(
  input  logic              clk,
  input  logic              reset,
  input  logic [LAYERS-1:0] events,
  output logic [15:0]       count
);

  logic [LAYERS-1:0] events_q;
  logic [2:0]        increment;
  logic [16:0]       sum;

  always_comb begin
    increment = '0;
    for (int k = 0; k < LAYERS; k++) begin
      increment += 3'(events_q[k]);
    end
  end

  assign sum = {1'b0, count} + 17'(increment);

  always_ff @(posedge clk) begin
    if (reset) begin
      events_q <= '0;
      count <= '0;
    end else begin
      events_q <= events;
      count <= sum[16] ? 16'hFFFF : sum[15:0];
    end
  end

endmodule
