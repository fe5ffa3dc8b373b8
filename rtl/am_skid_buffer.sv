// Valid/ready register stage with a registered ready
module am_skid_buffer #(
  parameter int WIDTH = 32
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid;
  logic [WIDTH-1:0] main_data;
  logic             spare_valid;
  logic [WIDTH-1:0] spare_data;
  logic             push;
  logic             advance;

  assign in_ready = !spare_valid;
  assign out_valid = main_valid;
  assign out_data = main_data;
  assign push = in_valid && !spare_valid;
  assign advance = !main_valid || out_ready;

  // Control
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      main_valid <= spare_valid || push;
      spare_valid <= 1'b0;
    end else if (push) begin
      spare_valid <= 1'b1;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    if (advance && spare_valid) begin
      main_data <= spare_data;
    end else if (advance && push) begin
      main_data <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!advance && push) begin
      spare_data <= in_data;
    end
  end

endmodule
