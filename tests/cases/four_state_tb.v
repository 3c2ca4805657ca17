`timescale 1ns/1ps

module four_state_tb;

  localparam real CORE_PERIOD = 1.2195;
  localparam real REGISTER_PERIOD = 10.0;
  localparam integer RESET_CYCLES = 40;     // core cycles, about five reg_clk cycles
  localparam integer LIVE_DELAY = 4;        // partner raises its live level after the release
  localparam integer IDLE_CYCLES = 300;
  localparam integer CONTROLS = 33;

  // CLOCKS AND RESETS
  reg core_clk = 1'b0;
  reg reg_clk = 1'b0;
  reg core_rst_n = 1'b0;
  reg reg_rst_n = 1'b0;
  reg partner_live = 1'b0;

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(REGISTER_PERIOD / 2.0) reg_clk = ~reg_clk;

  // CONTROL OUTPUTS
  wire [CONTROLS-1:0] control;
  string control_name [CONTROLS];

  initial begin
    for (int port = 0; port < 4; port++) begin
      control_name[5 * port + 0] = $sformatf("cpu%0d_req_in_ready", port);
      control_name[5 * port + 1] = $sformatf("cpu%0d_rsp_in_ready", port);
      control_name[5 * port + 2] = $sformatf("cpu%0d_req_out_valid", port);
      control_name[5 * port + 3] = $sformatf("cpu%0d_rsp_out_valid", port);
      control_name[5 * port + 4] = $sformatf("cpu%0d_rsp_out_err", port);
    end
    for (int link = 0; link < 2; link++) begin
      for (int vc = 0; vc < 3; vc++) begin
        control_name[20 + 6 * link + vc] = $sformatf("%s_in_credit[%0d]", link ? "up" : "io", vc);
      end
      control_name[20 + 6 * link + 3] = $sformatf("%s_out_valid", link ? "up" : "io");
      control_name[20 + 6 * link + 4] = $sformatf("%s_out_err", link ? "up" : "io");
      control_name[20 + 6 * link + 5] = $sformatf("%s_out_live", link ? "up" : "io");
    end
    control_name[32] = "reg_ack";
  end

  // DESIGN
  umbrail_xbar dut (
    .core_clk            (core_clk),
    .reg_clk             (reg_clk),
    .core_rst_n          (core_rst_n),
    .reg_rst_n           (reg_rst_n),
    .scan_en             (1'b0),
    .scan_in             (8'd0),
    .scan_out            (),

    .cpu0_req_in_valid   (1'b0),
    .cpu0_req_in_data    (128'd0),
    .cpu0_req_in_ready   (control[0]),
    .cpu0_rsp_in_valid   (1'b0),
    .cpu0_rsp_in_data    (128'd0),
    .cpu0_rsp_in_tag     (8'd0),
    .cpu0_rsp_in_err     (1'b0),
    .cpu0_rsp_in_ready   (control[1]),
    .cpu0_req_out_valid  (control[2]),
    .cpu0_req_out_data   (),
    .cpu0_req_out_ready  (1'b1),
    .cpu0_rsp_out_valid  (control[3]),
    .cpu0_rsp_out_data   (),
    .cpu0_rsp_out_err    (control[4]),
    .cpu0_rsp_out_ready  (1'b1),

    .cpu1_req_in_valid   (1'b0),
    .cpu1_req_in_data    (128'd0),
    .cpu1_req_in_ready   (control[5]),
    .cpu1_rsp_in_valid   (1'b0),
    .cpu1_rsp_in_data    (128'd0),
    .cpu1_rsp_in_tag     (8'd0),
    .cpu1_rsp_in_err     (1'b0),
    .cpu1_rsp_in_ready   (control[6]),
    .cpu1_req_out_valid  (control[7]),
    .cpu1_req_out_data   (),
    .cpu1_req_out_ready  (1'b1),
    .cpu1_rsp_out_valid  (control[8]),
    .cpu1_rsp_out_data   (),
    .cpu1_rsp_out_err    (control[9]),
    .cpu1_rsp_out_ready  (1'b1),

    .cpu2_req_in_valid   (1'b0),
    .cpu2_req_in_data    (128'd0),
    .cpu2_req_in_ready   (control[10]),
    .cpu2_rsp_in_valid   (1'b0),
    .cpu2_rsp_in_data    (128'd0),
    .cpu2_rsp_in_tag     (8'd0),
    .cpu2_rsp_in_err     (1'b0),
    .cpu2_rsp_in_ready   (control[11]),
    .cpu2_req_out_valid  (control[12]),
    .cpu2_req_out_data   (),
    .cpu2_req_out_ready  (1'b1),
    .cpu2_rsp_out_valid  (control[13]),
    .cpu2_rsp_out_data   (),
    .cpu2_rsp_out_err    (control[14]),
    .cpu2_rsp_out_ready  (1'b1),

    .cpu3_req_in_valid   (1'b0),
    .cpu3_req_in_data    (128'd0),
    .cpu3_req_in_ready   (control[15]),
    .cpu3_rsp_in_valid   (1'b0),
    .cpu3_rsp_in_data    (128'd0),
    .cpu3_rsp_in_tag     (8'd0),
    .cpu3_rsp_in_err     (1'b0),
    .cpu3_rsp_in_ready   (control[16]),
    .cpu3_req_out_valid  (control[17]),
    .cpu3_req_out_data   (),
    .cpu3_req_out_ready  (1'b1),
    .cpu3_rsp_out_valid  (control[18]),
    .cpu3_rsp_out_data   (),
    .cpu3_rsp_out_err    (control[19]),
    .cpu3_rsp_out_ready  (1'b1),

    .io_in_valid         (1'b0),
    .io_in_vc            (2'd0),
    .io_in_flit          (128'd0),
    .io_in_tag           (8'd0),
    .io_in_err           (1'b0),
    .io_in_credit        (control[22:20]),
    .io_in_live          (partner_live),
    .io_out_valid        (control[23]),
    .io_out_vc           (),
    .io_out_flit         (),
    .io_out_tag          (),
    .io_out_err          (control[24]),
    .io_out_credit       (3'd0),
    .io_out_live         (control[25]),

    .up_in_valid         (1'b0),
    .up_in_vc            (2'd0),
    .up_in_flit          (128'd0),
    .up_in_tag           (8'd0),
    .up_in_err           (1'b0),
    .up_in_credit        (control[28:26]),
    .up_in_live          (partner_live),
    .up_out_valid        (control[29]),
    .up_out_vc           (),
    .up_out_flit         (),
    .up_out_tag          (),
    .up_out_err          (control[30]),
    .up_out_credit       (3'd0),
    .up_out_live         (control[31]),

    .pt_in               (288'd0),
    .pt_out              (),

    .reg_req             (1'b0),
    .reg_write           (1'b0),
    .reg_addr            (8'd0),
    .reg_wdata           (32'd0),
    .reg_ack             (control[32]),
    .reg_rdata           ()
  );

  // RESET AND IDLE
  integer first_unknown [CONTROLS];
  integer unknown_cycles [CONTROLS];
  integer failures;

  initial begin
    for (int index = 0; index < CONTROLS; index++) begin
      first_unknown[index] = -1;
      unknown_cycles[index] = 0;
    end

    repeat (RESET_CYCLES) @(negedge core_clk);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("four_state: resets released after %0d core cycles", RESET_CYCLES);

    for (int cycle = 0; cycle < IDLE_CYCLES; cycle++) begin
      if (cycle == LIVE_DELAY) begin
        partner_live = 1'b1;
      end
      @(negedge core_clk);
      for (int index = 0; index < CONTROLS; index++) begin
        if (control[index] !== 1'b0 && control[index] !== 1'b1) begin
          if (first_unknown[index] < 0) begin
            first_unknown[index] = cycle;
          end
          unknown_cycles[index]++;
        end
      end
    end

    // REPORT
    failures = 0;
    for (int index = 0; index < CONTROLS; index++) begin
      if (unknown_cycles[index] != 0) begin
        $display("four_state: %s is X or Z from cycle %0d after reset (%0d of %0d cycles)",
                 control_name[index], first_unknown[index], unknown_cycles[index], IDLE_CYCLES);
        failures++;
      end
    end
    if (failures != 0) begin
      $display("four_state: FAIL, %0d of %0d control outputs unknown after reset", failures, CONTROLS);
      $fatal(1);
    end
    $display("four_state: PASS, %0d control outputs known for %0d cycles after reset", CONTROLS, IDLE_CYCLES);
    $finish;
  end

endmodule
