// Window and status registers in the core clock domain.
module umb_reg_file
  import umb_pkg::*;
(
  input  logic                                     clk,
  input  logic                                     rst,
  input  logic                                     scan_en,

  // ACCESS FROM THE REGISTER PORT
  input  logic                                     access,
  input  logic                                     write,
  input  logic [7:0]                               address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]                              write_data,  // [31:28] is never stored
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]                              read_data,

  // PORT WINDOWS
  output logic [PORTS-1:0][WINDOWS-1:0][PAGE_BITS-1:0] win_low,
  output logic [PORTS-1:0][WINDOWS-1:0][PAGE_BITS-1:0] win_high,
  output logic [PORTS-1:0][WINDOWS-1:0][3:0]           win_ctrl,

  // MISS COUNTS
  input  logic [PORTS-1:0]                         miss_read,
  input  logic [PORTS-1:0]                         miss_write
);

  localparam logic [31:0] ID_VALUE = 32'h554D_4258;  // "UMBX"
  localparam logic [7:0] WINDOW_BASE = 8'h10;
  localparam logic [7:0] STATUS_BASE = 8'h80;

  // WINDOW REGISTERS
  // Each register has its own clock gate, opened by its write or by reset, so a window
  // returns to zero on a core reset even though no write reaches it.
  for (genvar p = 0; p < PORTS; p++) begin : g_port
    for (genvar w = 0; w < WINDOWS; w++) begin : g_window
      localparam logic [7:0] LOW_ADDRESS = WINDOW_BASE + 8'(16 * p + 4 * w);

      logic [PAGE_BITS-1:0] low;
      logic [PAGE_BITS-1:0] high;
      logic [3:0] ctrl;
      logic low_clk;
      logic high_clk;
      logic ctrl_clk;
      logic low_write;
      logic high_write;
      logic ctrl_write;

      assign low_write = access & write & (address == LOW_ADDRESS);
      assign high_write = access & write & (address == LOW_ADDRESS + 8'd1);
      assign ctrl_write = access & write & (address == LOW_ADDRESS + 8'd2);

      umb_clock_gate u_low_gate (
        .clk         (clk),
        .enable      (low_write | rst),
        .test_enable (scan_en),
        .gated_clk   (low_clk)
      );

      umb_clock_gate u_high_gate (
        .clk         (clk),
        .enable      (high_write | rst),
        .test_enable (scan_en),
        .gated_clk   (high_clk)
      );

      umb_clock_gate u_ctrl_gate (
        .clk         (clk),
        .enable      (ctrl_write | rst),
        .test_enable (scan_en),
        .gated_clk   (ctrl_clk)
      );

      always_ff @(posedge low_clk) begin
        if (rst)
          low <= '0;
        else
          low <= write_data[PAGE_BITS-1:0];
      end

      always_ff @(posedge high_clk) begin
        if (rst)
          high <= '0;
        else
          high <= write_data[PAGE_BITS-1:0];
      end

      always_ff @(posedge ctrl_clk) begin
        if (rst)
          ctrl <= '0;
        else
          ctrl <= write_data[3:0];
      end

      assign win_low[p][w] = low;
      assign win_high[p][w] = high;
      assign win_ctrl[p][w] = ctrl;
    end
  end

  // STATUS COUNTERS
  logic [PORTS-1:0][15:0] read_misses;
  logic [PORTS-1:0][15:0] write_misses;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_misses <= '0;
      write_misses <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (miss_read[p] && read_misses[p] != 16'hFFFF)
          read_misses[p] <= read_misses[p] + 16'd1;
        if (miss_write[p] && write_misses[p] != 16'hFFFF)
          write_misses[p] <= write_misses[p] + 16'd1;
      end
    end
  end

  // READ
  logic [PORTS*WINDOWS-1:0][PAGE_BITS-1:0] low_by_index;
  logic [PORTS*WINDOWS-1:0][PAGE_BITS-1:0] high_by_index;
  logic [PORTS*WINDOWS-1:0][3:0]           ctrl_by_index;

  assign low_by_index = win_low;
  assign high_by_index = win_high;
  assign ctrl_by_index = win_ctrl;

  always_comb begin
    read_data = '0;
    if (address == 8'h00)
      read_data = ID_VALUE;
    for (int r = 0; r < PORTS * WINDOWS; r++) begin
      if (address == WINDOW_BASE + 8'(4 * r))
        read_data = 32'(low_by_index[r]);
      if (address == WINDOW_BASE + 8'(4 * r + 1))
        read_data = 32'(high_by_index[r]);
      if (address == WINDOW_BASE + 8'(4 * r + 2))
        read_data = 32'(ctrl_by_index[r]);
    end
    for (int p = 0; p < PORTS; p++) begin
      if (address == STATUS_BASE + 8'(p))
        read_data = {write_misses[p], read_misses[p]};
    end
  end

endmodule
