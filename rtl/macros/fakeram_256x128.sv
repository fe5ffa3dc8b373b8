// Behavioural model of the fakeram_256x128 macro, simulation only

module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] memory [256];

  // A write replaces the word, a read updates rd_out, and rd_out holds otherwise
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end
  end

`ifndef SYNTHESIS
  // Unknown controls would corrupt the array in silicon
  always @(posedge clk) begin
    assert (!$isunknown(ce_in)) else $error("fakeram_256x128: ce_in unknown");
    if (ce_in === 1'b1) begin
      assert (!$isunknown({we_in, addr_in})) else $error("fakeram_256x128: we_in or addr_in unknown");
    end
  end
`endif

endmodule
