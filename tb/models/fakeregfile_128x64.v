// Behavioural model of the 128x64 register-file macro with the pins of its LEF view.
module fakeregfile_128x64 (
  input             rclk,
  input             wclk,
  input             ren_in,
  input             wen_in,
  input  [6:0]      raddr_in,
  input  [6:0]      waddr_in,
  input  [63:0]     wdata_in,
  input  [63:0]     wmask_in,
  output reg [63:0] rdata_out
);

  reg [63:0] mem [0:127];

  // WRITE
  always @(posedge wclk) begin
    if (wen_in)
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

  // READ
  // A read and a write of the same address on one edge return the old word, because the
  // read samples the array before the write updates it. rdata_out holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= mem[raddr_in];
  end

endmodule
