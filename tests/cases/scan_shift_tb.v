`timescale 1ns/1ps

module scan_shift_tb;

  localparam integer CHAINS = 8;
  localparam integer PATTERN_BITS = 56;
  localparam integer MARGIN = 64;           // extra cycles to find the length of a long chain
  localparam integer MAX_STEPS = 16384;

  // Alternating bits, a walking one, a walking zero and pairs, shifted in from the left.
  localparam [PATTERN_BITS-1:0] PATTERN = {16'b0101010101010101, 16'b0000000100000000,
                                           16'b1111111011111111, 8'b00110011};

  // SHIFT CLOCKS
  // Both domains shift at 100 MHz from one waveform.
  reg clock = 1'b0;
  always #5 clock = ~clock;

  // CHAIN TABLE
  // Length and inversion parity of each chain, from the stitched netlist.
  reg [31:0] chain_table [0:2*CHAINS-1];
  reg [1023:0] table_file;

  // DESIGN
  reg [CHAINS-1:0] scan_in = {CHAINS{1'b0}};
  wire [CHAINS-1:0] scan_out;

  umbrail_xbar dut (
    .core_clk            (clock),
    .reg_clk             (clock),
    .core_rst_n          (1'b1),
    .reg_rst_n           (1'b1),
    .scan_en             (1'b1),
    .scan_in             (scan_in),
    .scan_out            (scan_out),

    .cpu0_req_in_valid   (1'b0),
    .cpu0_req_in_data    (128'd0),
    .cpu0_req_in_ready   (),
    .cpu0_rsp_in_valid   (1'b0),
    .cpu0_rsp_in_data    (128'd0),
    .cpu0_rsp_in_tag     (8'd0),
    .cpu0_rsp_in_err     (1'b0),
    .cpu0_rsp_in_ready   (),
    .cpu0_req_out_valid  (),
    .cpu0_req_out_data   (),
    .cpu0_req_out_ready  (1'b0),
    .cpu0_rsp_out_valid  (),
    .cpu0_rsp_out_data   (),
    .cpu0_rsp_out_err    (),
    .cpu0_rsp_out_ready  (1'b0),

    .cpu1_req_in_valid   (1'b0),
    .cpu1_req_in_data    (128'd0),
    .cpu1_req_in_ready   (),
    .cpu1_rsp_in_valid   (1'b0),
    .cpu1_rsp_in_data    (128'd0),
    .cpu1_rsp_in_tag     (8'd0),
    .cpu1_rsp_in_err     (1'b0),
    .cpu1_rsp_in_ready   (),
    .cpu1_req_out_valid  (),
    .cpu1_req_out_data   (),
    .cpu1_req_out_ready  (1'b0),
    .cpu1_rsp_out_valid  (),
    .cpu1_rsp_out_data   (),
    .cpu1_rsp_out_err    (),
    .cpu1_rsp_out_ready  (1'b0),

    .cpu2_req_in_valid   (1'b0),
    .cpu2_req_in_data    (128'd0),
    .cpu2_req_in_ready   (),
    .cpu2_rsp_in_valid   (1'b0),
    .cpu2_rsp_in_data    (128'd0),
    .cpu2_rsp_in_tag     (8'd0),
    .cpu2_rsp_in_err     (1'b0),
    .cpu2_rsp_in_ready   (),
    .cpu2_req_out_valid  (),
    .cpu2_req_out_data   (),
    .cpu2_req_out_ready  (1'b0),
    .cpu2_rsp_out_valid  (),
    .cpu2_rsp_out_data   (),
    .cpu2_rsp_out_err    (),
    .cpu2_rsp_out_ready  (1'b0),

    .cpu3_req_in_valid   (1'b0),
    .cpu3_req_in_data    (128'd0),
    .cpu3_req_in_ready   (),
    .cpu3_rsp_in_valid   (1'b0),
    .cpu3_rsp_in_data    (128'd0),
    .cpu3_rsp_in_tag     (8'd0),
    .cpu3_rsp_in_err     (1'b0),
    .cpu3_rsp_in_ready   (),
    .cpu3_req_out_valid  (),
    .cpu3_req_out_data   (),
    .cpu3_req_out_ready  (1'b0),
    .cpu3_rsp_out_valid  (),
    .cpu3_rsp_out_data   (),
    .cpu3_rsp_out_err    (),
    .cpu3_rsp_out_ready  (1'b0),

    .io_in_valid         (1'b0),
    .io_in_vc            (2'd0),
    .io_in_flit          (128'd0),
    .io_in_tag           (8'd0),
    .io_in_err           (1'b0),
    .io_in_credit        (),
    .io_in_live          (1'b0),
    .io_out_valid        (),
    .io_out_vc           (),
    .io_out_flit         (),
    .io_out_tag          (),
    .io_out_err          (),
    .io_out_credit       (3'd0),
    .io_out_live         (),

    .up_in_valid         (1'b0),
    .up_in_vc            (2'd0),
    .up_in_flit          (128'd0),
    .up_in_tag           (8'd0),
    .up_in_err           (1'b0),
    .up_in_credit        (),
    .up_in_live          (1'b0),
    .up_out_valid        (),
    .up_out_vc           (),
    .up_out_flit         (),
    .up_out_tag          (),
    .up_out_err          (),
    .up_out_credit       (3'd0),
    .up_out_live         (),

    .pt_in               (288'd0),
    .pt_out              (),

    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (),
    .reg_rdata           ()
  );

  // SHIFT
  // scan_out is sampled and scan_in changed at the falling edge, so a bit
  // driven at step n reaches scan_out at step n + length.
  reg [CHAINS-1:0] seen [0:MAX_STEPS-1];
  integer steps;
  integer step;
  integer chain;
  integer length;
  integer parity;
  integer offset;
  integer found;
  integer inverted;
  integer errors;
  integer failures;

  function pattern_bit(input integer position);
    pattern_bit = (position >= 0 && position < PATTERN_BITS) ? PATTERN[PATTERN_BITS-1-position] : 1'b0;
  endfunction

  function integer pattern_at(input integer column, input integer start, input integer invert);
    integer bit_index;
    begin
      pattern_at = 1;
      for (bit_index = 0; bit_index < PATTERN_BITS; bit_index = bit_index + 1) begin
        if (seen[start + bit_index][column] !== (pattern_bit(bit_index) ^ invert[0])) begin
          pattern_at = 0;
        end
      end
    end
  endfunction

  initial begin
    if (!$value$plusargs("chains=%s", table_file)) begin
      $display("scan_shift: FAIL, no +chains=FILE given");
      $fatal(1);
    end
    $readmemh(table_file, chain_table);

    steps = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      if (chain_table[2*chain] + PATTERN_BITS + MARGIN > steps) begin
        steps = chain_table[2*chain] + PATTERN_BITS + MARGIN;
      end
    end
    if (steps > MAX_STEPS) begin
      $display("scan_shift: FAIL, a chain is longer than the testbench allows (%0d steps)", steps);
      $fatal(1);
    end

    for (step = 0; step < steps; step = step + 1) begin
      @(negedge clock);
      seen[step] = scan_out;
      scan_in = {CHAINS{pattern_bit(step)}};
    end

    // CHECK
    failures = 0;
    for (chain = 0; chain < CHAINS; chain = chain + 1) begin
      length = chain_table[2*chain];
      parity = chain_table[2*chain+1];
      errors = 0;
      for (step = 0; step < PATTERN_BITS; step = step + 1) begin
        if (seen[length + step][chain] !== (pattern_bit(step) ^ parity[0])) begin
          errors = errors + 1;
        end
      end
      if (errors == 0) begin
        $display("scan_shift: chain %0d passes, %0d stages, %0s", chain, length,
                 parity[0] ? "inverting" : "not inverting");
      end else begin
        found = -1;
        offset = 0;
        while (found < 0 && offset <= steps - PATTERN_BITS) begin
          if (pattern_at(chain, offset, parity)) begin
            found = offset;
            inverted = 0;
          end else if (pattern_at(chain, offset, 1 - parity)) begin
            found = offset;
            inverted = 1;
          end
          offset = offset + 1;
        end
        if (found < 0) begin
          $display("scan_shift: chain %0d fails, %0d of %0d bits wrong and the pattern never seen",
                   chain, errors, PATTERN_BITS);
        end else begin
          $display("scan_shift: chain %0d fails, pattern seen%0s after %0d cycles instead of %0d",
                   chain, inverted ? " inverted" : "", found, length);
        end
        failures = failures + 1;
      end
    end

    if (failures != 0) begin
      $display("scan_shift: FAIL, %0d of %0d chains", failures, CHAINS);
      $fatal(1);
    end
    $display("scan_shift: PASS, %0d chains", CHAINS);
    $finish;
  end

endmodule
