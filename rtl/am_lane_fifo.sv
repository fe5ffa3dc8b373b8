// Road FIFO of one lane, on the ungated clock

module am_lane_fifo #(
  parameter int DEPTH = 8,
  parameter int WIDTH = 16
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic                       push,
  input  logic [WIDTH-1:0]           push_data,
  input  logic                       pop,
  output logic                       head_valid,
  output logic [WIDTH-1:0]           head_data,
  output logic [$clog2(DEPTH):0]     count
);

  localparam int POINTER_BITS = $clog2(DEPTH);

  logic [WIDTH-1:0]        entry_q [DEPTH];
  logic [POINTER_BITS-1:0] write_pointer_q;
  logic [POINTER_BITS-1:0] read_pointer_q;
  logic [POINTER_BITS:0]   count_q;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_q[write_pointer_q] <= push_data;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer_q <= '0;
      read_pointer_q <= '0;
      count_q <= '0;
    end else begin
      if (push) begin
        write_pointer_q <= write_pointer_q + 1'b1;
      end
      if (pop) begin
        read_pointer_q <= read_pointer_q + 1'b1;
      end
      if (push && !pop) begin
        count_q <= count_q + 1'b1;
      end else if (pop && !push) begin
        count_q <= count_q - 1'b1;
      end
    end
  end

  assign head_valid = (count_q != '0);
  assign head_data = entry_q[read_pointer_q];
  assign count = count_q;

`ifndef SYNTHESIS
  // The lane stops issuing before the FIFO can fill, so a push never meets a full FIFO.
  // Power-up state is random until the first reset, so the checks wait for one.
  logic reset_seen;

  initial begin
    reset_seen = 1'b0;
  end

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (!reset && reset_seen) begin
      assert (!(push && !pop && count_q == (POINTER_BITS + 1)'(DEPTH))) else $error("am_lane_fifo: push into a full FIFO");
      assert (!(pop && count_q == '0)) else $error("am_lane_fifo: pop from an empty FIFO");
    end
  end
`endif

endmodule
