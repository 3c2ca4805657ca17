// Reset synchroniser from an active-low pin to a synchronous active-high reset.
module umb_reset_sync (
  input  logic clk,
  input  logic rst_n,                   // raw pin, asynchronous
  output logic rst
);

  logic meta;

  // No scan flop of the library has an asynchronous reset, so both the assertion and the
  // release of rst are synchronous and follow the pin two clock edges late.
  always_ff @(posedge clk) begin
    meta <= ~rst_n;
    rst <= meta;
  end

endmodule
