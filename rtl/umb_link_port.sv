// Credit-based flit link port with its route stage and input buffer.
module umb_link_port
  import umb_pkg::*;
#(
  parameter int PORT = PORT_IO
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // LINK INPUT PINS
  input  logic link_in_valid,
  input  logic [1:0] link_in_vc,
  input  logic [FLIT_BITS-1:0] link_in_flit,
  input  logic [TAG_BITS-1:0] link_in_tag,
  input  logic link_in_err,
  output logic [VCS-1:0] link_in_credit,
  input  logic link_in_live,

  // LINK OUTPUT PINS
  output logic link_out_valid,
  output logic [1:0] link_out_vc,
  output logic [FLIT_BITS-1:0] link_out_flit,
  output logic [TAG_BITS-1:0] link_out_tag,
  output logic link_out_err,
  input  logic [VCS-1:0] link_out_credit,
  output logic link_out_live,

  // WINDOWS AND MISS COUNTS
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0] win_low,
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0] win_high,
  input  logic [WINDOWS-1:0][3:0] win_ctrl,
  output logic miss_read,
  output logic miss_write,

  // ALLOCATOR
  output logic [VCS-1:0] head_valid,
  output logic [VCS-1:0][2:0] head_dest,
  output logic [VCS-1:0][1:0] head_vc,
  output logic [VCS-1:0] head_first,
  output logic [VCS-1:0] head_last,
  input  logic [VCS-1:0] grant,
  input  logic [VCS-1:0] chosen,
  output logic [VCS-1:0] credit_return,

  // CROSSBAR
  output logic xin_valid,
  output flit_t xin_flit,
  input  logic out_valid,
  input  flit_t out_flit
);

  function automatic logic [5:0] allotment(input int v);
    allotment = (v == 0) ? 6'(VC0_FLITS) : (v == 1) ? 6'(VC1_FLITS) : 6'(VC2_FLITS);
  endfunction

  // INPUT REGISTER
  // Pin registers are left ungated to keep their clock arrival close to the
  // tree's mean. The flit fields are qualified by in_valid.
  logic in_valid;
  logic [1:0] in_vc;
  logic [FLIT_BITS-1:0] in_flit;
  logic [TAG_BITS-1:0] in_tag;
  logic in_err;
  logic in_live;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
      in_live <= 1'b0;
    end else begin
      in_valid <= link_in_valid;
      in_live <= link_in_live;
    end
  end

  always_ff @(posedge clk) begin
    in_vc <= link_in_vc;
    in_flit <= link_in_flit;
    in_tag <= link_in_tag;
    in_err <= link_in_err;
  end

  // ROUTE
  // A link flit never waits ahead of the route register, so its header is compared as it stands.
  /* verilator lint_off UNUSEDSIGNAL */
  header_t in_header;                                // address and length only
  /* verilator lint_on UNUSEDSIGNAL */
  logic route_valid;
  logic [1:0] route_region;
  flit_t route_flit;
  logic route_dropped;
  logic [4:0] unused_miss_id;
  window_route_t unused_compare;                     // the link keeps no route

  assign in_header = header_t'(in_flit);

  umb_route #(
    .PORT (PORT),
    .LINK (1'b1)
  ) u_route (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (in_valid),
    .in_data          (in_flit),
    .in_response_data (in_flit),
    .in_tag           (in_tag),
    .in_err           (in_err),
    .in_response      (in_vc == 2'(VC_RSP)),
    .in_vc            (in_vc),
    .compare_address  (in_header.address[ADDR_BITS-1:3]),
    .compare_length   (in_header.length),
    .in_held          (1'b0),
    .in_held_route    ('0),
    .compare_route    (unused_compare),
    .win_low          (win_low),
    .win_high         (win_high),
    .win_ctrl         (win_ctrl),
    .out_valid        (route_valid),
    .out_region       (route_region),
    .out_flit         (route_flit),
    .out_dropped      (route_dropped),
    .miss_read        (miss_read),
    .miss_write       (miss_write),
    .read_miss_id     (unused_miss_id)
  );

  // INPUT BUFFER
  logic [VCS-1:0] freed;

  umb_input_buffer #(
    .PORT (PORT),
    .LINK (1'b1)
  ) u_buffer (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (scan_en),
    .wr_valid   (route_valid),
    .wr_region  (route_region),
    .wr_flit    (route_flit),
    .head_valid (head_valid),
    .head_dest  (head_dest),
    .head_vc    (head_vc),
    .head_first (head_first),
    .head_last  (head_last),
    .grant      (grant),
    .chosen     (chosen),
    .xin_valid  (xin_valid),
    .xin_flit   (xin_flit),
    .freed      (freed)
  );

  // CREDIT RETURN
  // Credits owed to the partner are counted per VC. The allotment joins the
  // count once, on the first cycle out of reset that sees the partner live,
  // because pulses sent while its counters are in reset would be lost.
  logic started;
  logic start;
  logic [5:0] owed [VCS];
  logic [VCS-1:0] dropped;

  assign start = in_live && !started;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      dropped[v] = route_dropped && (route_region == 2'(v));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      link_in_credit <= '0;
      for (int v = 0; v < VCS; v++) begin
        owed[v] <= '0;
      end
    end else begin
      started <= started || in_live;
      for (int v = 0; v < VCS; v++) begin
        owed[v] <= owed[v] + 6'(freed[v]) + 6'(dropped[v]) + (start ? allotment(v) : 6'd0) - 6'(owed[v] != '0);
        link_in_credit[v] <= owed[v] != '0;
      end
    end
  end

  // OUTPUT SIDE
  // The pins come straight from the crossbar's output register.
  assign link_out_valid = out_valid;
  assign link_out_vc = out_flit.vc;
  assign link_out_flit = out_flit.data;
  assign link_out_tag = out_flit.tag;
  assign link_out_err = out_flit.err;

  always_ff @(posedge clk) begin
    if (rst) begin
      link_out_live <= 1'b0;
      credit_return <= '0;
    end else begin
      link_out_live <= 1'b1;
      credit_return <= link_out_credit;
    end
  end

  // CHECKS
  // Credits given minus flits taken, per VC and direction, must stay within
  // the allotment and never go below zero.
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;                // checks start after the first reset

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  int receive_balance [VCS];
  int send_balance [VCS];

  always @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < VCS; v++) begin
        receive_balance[v] <= 0;
        send_balance[v] <= 0;
      end
    end
    if (reset_seen && !rst) begin
      for (int v = 0; v < VCS; v++) begin
        receive_balance[v] <= receive_balance[v] + int'(link_in_credit[v]) - int'(link_in_valid && link_in_vc == 2'(v));
        send_balance[v] <= send_balance[v] + int'(credit_return[v]) - int'(link_out_valid && link_out_vc == 2'(v));
        assert (!(link_in_valid && link_in_vc == 2'(v)) || receive_balance[v] > 0)
        else $error("umb_link_port %0d: flit on VC %0d without a credit", PORT, v);
        assert (!(link_out_valid && link_out_vc == 2'(v)) || send_balance[v] > 0)
        else $error("umb_link_port %0d: sent on VC %0d without a credit", PORT, v);
        assert (receive_balance[v] <= int'(allotment(v)) && send_balance[v] <= int'(allotment(v)))
        else $error("umb_link_port %0d: VC %0d credits above the allotment", PORT, v);
      end
      assert (!link_in_valid || link_in_vc != 2'd3)
      else $error("umb_link_port %0d: flit on VC 3", PORT);
      assert (!out_valid || out_flit.dest == 3'(PORT))
      else $error("umb_link_port %0d: flit for port %0d", PORT, out_flit.dest);
      assert (!out_valid || out_flit.vc != 2'(VC_RSP) || (out_flit.head && out_flit.tail))
      else $error("umb_link_port %0d: response flit not single", PORT);
    end
  end
`endif

endmodule
