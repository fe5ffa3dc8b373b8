// Behavioural model of the fakeregfile_128x64 macro, simulation only

module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic [63:0] wdata_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  // Write port, bit mask active high
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, output holds between reads
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

`ifndef SYNTHESIS
  // Unknown controls would corrupt the array in silicon
  always @(posedge wclk) begin
    assert (!$isunknown(wen_in)) else $error("fakeregfile_128x64: wen_in unknown");
    if (wen_in === 1'b1) begin
      assert (!$isunknown(waddr_in)) else $error("fakeregfile_128x64: waddr_in unknown on write");
    end
  end

  always @(posedge rclk) begin
    assert (!$isunknown(ren_in)) else $error("fakeregfile_128x64: ren_in unknown");
    if (ren_in === 1'b1) begin
      assert (!$isunknown(raddr_in)) else $error("fakeregfile_128x64: raddr_in unknown on read");
    end
  end
`endif

endmodule
