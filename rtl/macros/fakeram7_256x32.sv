// Behavioural model of the fakeram7_256x32 macro, simulation only

module fakeram7_256x32 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [31:0] wd_in,
  output logic [31:0] rd_out
);

  logic [31:0] memory [256];

  // The kit's own Verilog view ORs the write data into the old word, which a
  // zero fill could never undo. We store the word as written, and a write
  // cycle returns the old contents on rd_out as the kit's view does.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in})) else $error("fakeram7_256x32: we_in or addr_in unknown");
    end
  end

endmodule
