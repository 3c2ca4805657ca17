// Six-port packet crossbar with four CPU ports, two link ports and a register port.
module umbrail_xbar
  import umb_pkg::*;
(
  input  logic          core_clk,
  input  logic          reg_clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,

  // SCAN
  input  logic          scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]    scan_in,        // chains are stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]    scan_out,

  // CPU PORT 0
  input  logic          cpu0_req_in_valid,
  input  logic [127:0]  cpu0_req_in_data,
  output logic          cpu0_req_in_ready,
  input  logic          cpu0_rsp_in_valid,
  input  logic [127:0]  cpu0_rsp_in_data,
  input  logic [7:0]    cpu0_rsp_in_tag,
  input  logic          cpu0_rsp_in_err,
  output logic          cpu0_rsp_in_ready,
  output logic          cpu0_req_out_valid,
  output logic [127:0]  cpu0_req_out_data,
  input  logic          cpu0_req_out_ready,
  output logic          cpu0_rsp_out_valid,
  output logic [127:0]  cpu0_rsp_out_data,
  output logic          cpu0_rsp_out_err,
  input  logic          cpu0_rsp_out_ready,

  // CPU PORT 1
  input  logic          cpu1_req_in_valid,
  input  logic [127:0]  cpu1_req_in_data,
  output logic          cpu1_req_in_ready,
  input  logic          cpu1_rsp_in_valid,
  input  logic [127:0]  cpu1_rsp_in_data,
  input  logic [7:0]    cpu1_rsp_in_tag,
  input  logic          cpu1_rsp_in_err,
  output logic          cpu1_rsp_in_ready,
  output logic          cpu1_req_out_valid,
  output logic [127:0]  cpu1_req_out_data,
  input  logic          cpu1_req_out_ready,
  output logic          cpu1_rsp_out_valid,
  output logic [127:0]  cpu1_rsp_out_data,
  output logic          cpu1_rsp_out_err,
  input  logic          cpu1_rsp_out_ready,

  // CPU PORT 2
  input  logic          cpu2_req_in_valid,
  input  logic [127:0]  cpu2_req_in_data,
  output logic          cpu2_req_in_ready,
  input  logic          cpu2_rsp_in_valid,
  input  logic [127:0]  cpu2_rsp_in_data,
  input  logic [7:0]    cpu2_rsp_in_tag,
  input  logic          cpu2_rsp_in_err,
  output logic          cpu2_rsp_in_ready,
  output logic          cpu2_req_out_valid,
  output logic [127:0]  cpu2_req_out_data,
  input  logic          cpu2_req_out_ready,
  output logic          cpu2_rsp_out_valid,
  output logic [127:0]  cpu2_rsp_out_data,
  output logic          cpu2_rsp_out_err,
  input  logic          cpu2_rsp_out_ready,

  // CPU PORT 3
  input  logic          cpu3_req_in_valid,
  input  logic [127:0]  cpu3_req_in_data,
  output logic          cpu3_req_in_ready,
  input  logic          cpu3_rsp_in_valid,
  input  logic [127:0]  cpu3_rsp_in_data,
  input  logic [7:0]    cpu3_rsp_in_tag,
  input  logic          cpu3_rsp_in_err,
  output logic          cpu3_rsp_in_ready,
  output logic          cpu3_req_out_valid,
  output logic [127:0]  cpu3_req_out_data,
  input  logic          cpu3_req_out_ready,
  output logic          cpu3_rsp_out_valid,
  output logic [127:0]  cpu3_rsp_out_data,
  output logic          cpu3_rsp_out_err,
  input  logic          cpu3_rsp_out_ready,

  // I/O LINK
  input  logic          io_in_valid,
  input  logic [1:0]    io_in_vc,
  input  logic [127:0]  io_in_flit,
  input  logic [7:0]    io_in_tag,
  input  logic          io_in_err,
  output logic [2:0]    io_in_credit,
  input  logic          io_in_live,
  output logic          io_out_valid,
  output logic [1:0]    io_out_vc,
  output logic [127:0]  io_out_flit,
  output logic [7:0]    io_out_tag,
  output logic          io_out_err,
  input  logic [2:0]    io_out_credit,
  output logic          io_out_live,

  // UPLINK
  input  logic          up_in_valid,
  input  logic [1:0]    up_in_vc,
  input  logic [127:0]  up_in_flit,
  input  logic [7:0]    up_in_tag,
  input  logic          up_in_err,
  output logic [2:0]    up_in_credit,
  input  logic          up_in_live,
  output logic          up_out_valid,
  output logic [1:0]    up_out_vc,
  output logic [127:0]  up_out_flit,
  output logic [7:0]    up_out_tag,
  output logic          up_out_err,
  input  logic [2:0]    up_out_credit,
  output logic          up_out_live,

  // PASS-THROUGH
  input  logic [287:0]  pt_in,
  output logic [287:0]  pt_out,

  // REGISTER PORT
  input  logic          reg_req,
  input  logic          reg_write,
  input  logic [7:0]    reg_addr,
  input  logic [31:0]   reg_wdata,
  output logic          reg_ack,
  output logic [31:0]   reg_rdata
);

  assign scan_out = '0;

  // RESETS
  logic core_rst;
  logic reg_rst;
  logic handshake_rst;                  // register reset in the core clock domain

  umb_reset_sync u_core_reset (
    .clk   (core_clk),
    .rst_n (core_rst_n),
    .rst   (core_rst)
  );

  umb_reset_sync u_reg_reset (
    .clk   (reg_clk),
    .rst_n (reg_rst_n),
    .rst   (reg_rst)
  );

  umb_reset_sync u_handshake_reset (
    .clk   (core_clk),
    .rst_n (reg_rst_n),
    .rst   (handshake_rst)
  );

  // PORT TO CENTRE SIGNALS
  logic [PORTS-1:0][VCS-1:0]                    head_valid;
  logic [PORTS-1:0][VCS-1:0][2:0]               head_dest;
  logic [PORTS-1:0][VCS-1:0][1:0]               head_vc;
  logic [PORTS-1:0][VCS-1:0]                    head_first;
  logic [PORTS-1:0][VCS-1:0]                    head_last;
  logic [PORTS-1:0][VCS-1:0]                    grant;
  logic [PORTS-1:0][VCS-1:0]                    chosen;
  logic [PORTS-1:0][VCS-1:0]                    credit_return;
  logic [PORTS-1:0]                             xin_valid;
  flit_t [PORTS-1:0]                            xin_flit;
  logic [PORTS-1:0][2:0]                        xsel;
  logic [PORTS-1:0]                             xgo;
  logic [PORTS-1:0]                             out_valid;
  flit_t [PORTS-1:0]                            out_flit;
  logic [PORTS-1:0][WINDOWS-1:0][PAGE_BITS-1:0] win_low;
  logic [PORTS-1:0][WINDOWS-1:0][PAGE_BITS-1:0] win_high;
  logic [PORTS-1:0][WINDOWS-1:0][3:0]           win_ctrl;
  logic [PORTS-1:0]                             miss_read;
  logic [PORTS-1:0]                             miss_write;

  // CPU PINS BY PORT
  logic [CPU_PORTS-1:0]                 req_in_valid;
  logic [CPU_PORTS-1:0][127:0]          req_in_data;
  logic [CPU_PORTS-1:0]                 req_in_ready;
  logic [CPU_PORTS-1:0]                 rsp_in_valid;
  logic [CPU_PORTS-1:0][127:0]          rsp_in_data;
  logic [CPU_PORTS-1:0][7:0]            rsp_in_tag;
  logic [CPU_PORTS-1:0]                 rsp_in_err;
  logic [CPU_PORTS-1:0]                 rsp_in_ready;
  logic [CPU_PORTS-1:0]                 req_out_valid;
  logic [CPU_PORTS-1:0][127:0]          req_out_data;
  logic [CPU_PORTS-1:0]                 req_out_ready;
  logic [CPU_PORTS-1:0]                 rsp_out_valid;
  logic [CPU_PORTS-1:0][127:0]          rsp_out_data;
  logic [CPU_PORTS-1:0]                 rsp_out_err;
  logic [CPU_PORTS-1:0]                 rsp_out_ready;

  assign req_in_valid = {cpu3_req_in_valid, cpu2_req_in_valid, cpu1_req_in_valid, cpu0_req_in_valid};
  assign req_in_data = {cpu3_req_in_data, cpu2_req_in_data, cpu1_req_in_data, cpu0_req_in_data};
  assign rsp_in_valid = {cpu3_rsp_in_valid, cpu2_rsp_in_valid, cpu1_rsp_in_valid, cpu0_rsp_in_valid};
  assign rsp_in_data = {cpu3_rsp_in_data, cpu2_rsp_in_data, cpu1_rsp_in_data, cpu0_rsp_in_data};
  assign rsp_in_tag = {cpu3_rsp_in_tag, cpu2_rsp_in_tag, cpu1_rsp_in_tag, cpu0_rsp_in_tag};
  assign rsp_in_err = {cpu3_rsp_in_err, cpu2_rsp_in_err, cpu1_rsp_in_err, cpu0_rsp_in_err};
  assign req_out_ready = {cpu3_req_out_ready, cpu2_req_out_ready, cpu1_req_out_ready, cpu0_req_out_ready};
  assign rsp_out_ready = {cpu3_rsp_out_ready, cpu2_rsp_out_ready, cpu1_rsp_out_ready, cpu0_rsp_out_ready};

  assign {cpu3_req_in_ready, cpu2_req_in_ready, cpu1_req_in_ready, cpu0_req_in_ready} = req_in_ready;
  assign {cpu3_rsp_in_ready, cpu2_rsp_in_ready, cpu1_rsp_in_ready, cpu0_rsp_in_ready} = rsp_in_ready;
  assign {cpu3_req_out_valid, cpu2_req_out_valid, cpu1_req_out_valid, cpu0_req_out_valid} = req_out_valid;
  assign {cpu3_req_out_data, cpu2_req_out_data, cpu1_req_out_data, cpu0_req_out_data} = req_out_data;
  assign {cpu3_rsp_out_valid, cpu2_rsp_out_valid, cpu1_rsp_out_valid, cpu0_rsp_out_valid} = rsp_out_valid;
  assign {cpu3_rsp_out_data, cpu2_rsp_out_data, cpu1_rsp_out_data, cpu0_rsp_out_data} = rsp_out_data;
  assign {cpu3_rsp_out_err, cpu2_rsp_out_err, cpu1_rsp_out_err, cpu0_rsp_out_err} = rsp_out_err;

  // CPU PORTS
  for (genvar p = 0; p < CPU_PORTS; p++) begin : g_cpu
    umb_cpu_port #(
      .PORT (p)
    ) u_port (
      .clk           (core_clk),
      .rst           (core_rst),
      .scan_en       (scan_en),
      .req_in_valid  (req_in_valid[p]),
      .req_in_data   (req_in_data[p]),
      .req_in_ready  (req_in_ready[p]),
      .rsp_in_valid  (rsp_in_valid[p]),
      .rsp_in_data   (rsp_in_data[p]),
      .rsp_in_tag    (rsp_in_tag[p]),
      .rsp_in_err    (rsp_in_err[p]),
      .rsp_in_ready  (rsp_in_ready[p]),
      .req_out_valid (req_out_valid[p]),
      .req_out_data  (req_out_data[p]),
      .req_out_ready (req_out_ready[p]),
      .rsp_out_valid (rsp_out_valid[p]),
      .rsp_out_data  (rsp_out_data[p]),
      .rsp_out_err   (rsp_out_err[p]),
      .rsp_out_ready (rsp_out_ready[p]),
      .win_low       (win_low[p]),
      .win_high      (win_high[p]),
      .win_ctrl      (win_ctrl[p]),
      .miss_read     (miss_read[p]),
      .miss_write    (miss_write[p]),
      .head_valid    (head_valid[p]),
      .head_dest     (head_dest[p]),
      .head_vc       (head_vc[p]),
      .head_first    (head_first[p]),
      .head_last     (head_last[p]),
      .grant         (grant[p]),
      .chosen        (chosen[p]),
      .credit_return (credit_return[p]),
      .xin_valid     (xin_valid[p]),
      .xin_flit      (xin_flit[p]),
      .out_valid     (out_valid[p]),
      .out_flit      (out_flit[p])
    );
  end

  // LINK PORTS
  umb_link_port #(
    .PORT (PORT_IO)
  ) u_io (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .link_in_valid   (io_in_valid),
    .link_in_vc      (io_in_vc),
    .link_in_flit    (io_in_flit),
    .link_in_tag     (io_in_tag),
    .link_in_err     (io_in_err),
    .link_in_credit  (io_in_credit),
    .link_in_live    (io_in_live),
    .link_out_valid  (io_out_valid),
    .link_out_vc     (io_out_vc),
    .link_out_flit   (io_out_flit),
    .link_out_tag    (io_out_tag),
    .link_out_err    (io_out_err),
    .link_out_credit (io_out_credit),
    .link_out_live   (io_out_live),
    .win_low         (win_low[PORT_IO]),
    .win_high        (win_high[PORT_IO]),
    .win_ctrl        (win_ctrl[PORT_IO]),
    .miss_read       (miss_read[PORT_IO]),
    .miss_write      (miss_write[PORT_IO]),
    .head_valid      (head_valid[PORT_IO]),
    .head_dest       (head_dest[PORT_IO]),
    .head_vc         (head_vc[PORT_IO]),
    .head_first      (head_first[PORT_IO]),
    .head_last       (head_last[PORT_IO]),
    .grant           (grant[PORT_IO]),
    .chosen          (chosen[PORT_IO]),
    .credit_return   (credit_return[PORT_IO]),
    .xin_valid       (xin_valid[PORT_IO]),
    .xin_flit        (xin_flit[PORT_IO]),
    .out_valid       (out_valid[PORT_IO]),
    .out_flit        (out_flit[PORT_IO])
  );

  umb_link_port #(
    .PORT (PORT_UP)
  ) u_up (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .link_in_valid   (up_in_valid),
    .link_in_vc      (up_in_vc),
    .link_in_flit    (up_in_flit),
    .link_in_tag     (up_in_tag),
    .link_in_err     (up_in_err),
    .link_in_credit  (up_in_credit),
    .link_in_live    (up_in_live),
    .link_out_valid  (up_out_valid),
    .link_out_vc     (up_out_vc),
    .link_out_flit   (up_out_flit),
    .link_out_tag    (up_out_tag),
    .link_out_err    (up_out_err),
    .link_out_credit (up_out_credit),
    .link_out_live   (up_out_live),
    .win_low         (win_low[PORT_UP]),
    .win_high        (win_high[PORT_UP]),
    .win_ctrl        (win_ctrl[PORT_UP]),
    .miss_read       (miss_read[PORT_UP]),
    .miss_write      (miss_write[PORT_UP]),
    .head_valid      (head_valid[PORT_UP]),
    .head_dest       (head_dest[PORT_UP]),
    .head_vc         (head_vc[PORT_UP]),
    .head_first      (head_first[PORT_UP]),
    .head_last       (head_last[PORT_UP]),
    .grant           (grant[PORT_UP]),
    .chosen          (chosen[PORT_UP]),
    .credit_return   (credit_return[PORT_UP]),
    .xin_valid       (xin_valid[PORT_UP]),
    .xin_flit        (xin_flit[PORT_UP]),
    .out_valid       (out_valid[PORT_UP]),
    .out_flit        (out_flit[PORT_UP])
  );

  // SWITCH
  umb_switch_alloc u_alloc (
    .clk           (core_clk),
    .rst           (core_rst),
    .head_valid    (head_valid),
    .head_dest     (head_dest),
    .head_vc       (head_vc),
    .head_first    (head_first),
    .head_last     (head_last),
    .grant         (grant),
    .chosen        (chosen),
    .credit_return (credit_return),
    .xsel          (xsel),
    .xgo           (xgo)
  );

  umb_crossbar u_crossbar (
    .clk       (core_clk),
    .rst       (core_rst),
    .xin_valid (xin_valid),
    .xin_flit  (xin_flit),
    .xsel      (xsel),
    .xgo       (xgo),
    .out_valid (out_valid),
    .out_flit  (out_flit)
  );

  // REGISTERS
  logic        reg_access;
  logic        reg_access_write;
  logic [7:0]  reg_access_address;
  logic [31:0] reg_access_wdata;
  logic [31:0] reg_access_rdata;

  umb_reg_port u_reg_port (
    .reg_clk       (reg_clk),
    .reg_rst       (reg_rst),
    .reg_req       (reg_req),
    .reg_write     (reg_write),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .core_clk      (core_clk),
    .handshake_rst (handshake_rst),
    .core_rst      (core_rst),
    .access        (reg_access),
    .write         (reg_access_write),
    .address       (reg_access_address),
    .write_data    (reg_access_wdata),
    .read_data     (reg_access_rdata)
  );

  umb_reg_file u_reg_file (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .access     (reg_access),
    .write      (reg_access_write),
    .address    (reg_access_address),
    .write_data (reg_access_wdata),
    .read_data  (reg_access_rdata),
    .win_low    (win_low),
    .win_high   (win_high),
    .win_ctrl   (win_ctrl),
    .miss_read  (miss_read),
    .miss_write (miss_write)
  );

  // PASS-THROUGH
  umb_pass_through u_pass_through (
    .clk    (core_clk),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

endmodule
