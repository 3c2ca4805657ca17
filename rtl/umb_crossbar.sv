// Six-by-six flit crossbar with a register at every output.
module umb_crossbar
  import umb_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic [PORTS-1:0]          xin_valid,
  input  flit_t [PORTS-1:0]         xin_flit,
  input  logic [PORTS-1:0][2:0]     xsel,
  input  logic [PORTS-1:0]          xgo,

  output logic [PORTS-1:0]          out_valid,
  output flit_t [PORTS-1:0]         out_flit
);

  // OUTPUT SELECT
  flit_t [PORTS-1:0] selected;
  logic [PORTS-1:0]  selected_valid;

  always_comb begin
    for (int o = 0; o < PORTS; o++) begin
      case (xsel[o])
        3'd1: begin
          selected[o] = xin_flit[1];
          selected_valid[o] = xin_valid[1];
        end
        3'd2: begin
          selected[o] = xin_flit[2];
          selected_valid[o] = xin_valid[2];
        end
        3'd3: begin
          selected[o] = xin_flit[3];
          selected_valid[o] = xin_valid[3];
        end
        3'd4: begin
          selected[o] = xin_flit[4];
          selected_valid[o] = xin_valid[4];
        end
        3'd5: begin
          selected[o] = xin_flit[5];
          selected_valid[o] = xin_valid[5];
        end
        default: begin
          selected[o] = xin_flit[0];
          selected_valid[o] = xin_valid[0];
        end
      endcase
    end
  end

  // OUTPUT REGISTERS
  // The 16 sideband bits are reset because the link pins show them directly. The 128 data
  // bits have no reset, since out_valid qualifies them.
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= '0;
    end else begin
      for (int o = 0; o < PORTS; o++)
        out_valid[o] <= xgo[o] & selected_valid[o];
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_output
    always_ff @(posedge clk) begin
      if (rst) begin
        out_flit[o].dest <= '0;
        out_flit[o].head <= 1'b0;
        out_flit[o].tail <= 1'b0;
        out_flit[o].vc <= '0;
        out_flit[o].err <= 1'b0;
        out_flit[o].tag <= '0;
      end else if (xgo[o]) begin
        out_flit[o].dest <= selected[o].dest;
        out_flit[o].head <= selected[o].head;
        out_flit[o].tail <= selected[o].tail;
        out_flit[o].vc <= selected[o].vc;
        out_flit[o].err <= selected[o].err;
        out_flit[o].tag <= selected[o].tag;
      end
    end

    always_ff @(posedge clk) begin
      if (xgo[o])
        out_flit[o].data <= selected[o].data;
    end
  end

endmodule
