// Two pipeline stages of the neighbouring block's bus.
module umb_pass_through (
  input  logic         clk,
  input  logic [287:0] pt_in,
  output logic [287:0] pt_out
);

  // The bus belongs to the neighbour and must keep its logic, so the flops have no reset
  // and no enable.
  logic [287:0] stage;

  always_ff @(posedge clk) begin
    stage <= pt_in;
    pt_out <= stage;
  end

endmodule
