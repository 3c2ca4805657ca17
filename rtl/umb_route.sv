// Window compare and route stage ahead of an input buffer.
module umb_route
  import umb_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit LINK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // INPUT REGISTER SIDE
  // in_data is a request or link flit straight from a register, because the window compare
  // starts from it. in_valid and in_response may arrive late.
  input  logic in_valid,
  input  logic [FLIT_BITS-1:0] in_data,
  input  logic [FLIT_BITS-1:0] in_response_data,
  input  logic [TAG_BITS-1:0] in_tag,
  input  logic in_err,
  input  logic in_response,
  input  logic [1:0] in_vc,

  // COMPARE
  // A CPU port compares a copy of the header that it loads when req_in takes the header, and
  // keeps the result with the header while it waits. in_held selects the kept result.
  input  logic [ADDR_BITS-1:3] compare_address,
  input  logic [4:0] compare_length,
  input  logic in_held,
  input  window_route_t in_held_route,
  output window_route_t compare_route,

  // WINDOWS
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0] win_low,
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0] win_high,
  input  logic [WINDOWS-1:0][3:0] win_ctrl,

  // BUFFER WRITE
  output logic out_valid,
  output logic [1:0] out_region,
  output flit_t out_flit,
  output logic out_dropped,                 // a flit was taken and not written
  output logic miss_read,
  output logic miss_write,
  output logic [4:0] read_miss_id
);

  // HEADER FIELDS
  header_t header;
  logic [PAGE_BITS-1:0] first_page;
  logic page_carry;
  logic [4:0] header_flits;

  assign header = header_t'(in_data);
  assign first_page = compare_address[ADDR_BITS-1:PAGE_LSB];
  assign header_flits = data_flits(header.length);

  // The last byte is address + 8 * (length + 1) - 1, so its 8-byte index is
  // address[39:3] + length. A packet spans at most two pages, and the carry
  // out of the page offset tells whether the last byte is on the next page.
  assign page_carry = 1'((10'(compare_address[PAGE_LSB-1:3]) + 10'(compare_length)) >> 9);

  // WINDOW COMPARE
  // A carry with first_page at the top of the address space gives no hit,
  // because no window can then satisfy first_page < win_high.
  logic [WINDOWS-1:0][2:0] window_port;
  logic [WINDOWS-1:0] window_fast;
  logic [WINDOWS-1:0] above_low;
  logic [WINDOWS-1:0] below_high;
  logic [WINDOWS-1:0] window_on;
  logic [WINDOWS-1:0] window_hit;

  for (genvar w = 0; w < WINDOWS; w++) begin : g_window
    assign window_port[w] = win_ctrl[w][2:0];
    assign window_fast[w] = win_ctrl[w][3];
  end

  always_comb begin
    for (int w = 0; w < WINDOWS; w++) begin
      above_low[w] = first_page >= win_low[w];
      below_high[w] = page_carry ? (first_page < win_high[w]) : (first_page <= win_high[w]);
      window_on[w] = (win_high[w] != '0) && (window_port[w] < 3'(PORTS));
      window_hit[w] = window_on[w] && above_low[w] && below_high[w];
    end
  end

  always_comb begin
    compare_route = '0;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_hit[w]) begin
        compare_route.hit = 1'b1;
        compare_route.port = window_port[w];
        compare_route.fast = window_fast[w];
      end
    end
  end

  // ROUTE CHOICE
  // The kept result is the last candidate of the window priority, and in_held, a flop, masks
  // the windows, so the late compare outputs meet no select of their own.
  logic hit;
  logic [2:0] hit_port;
  logic hit_fast;

  always_comb begin
    hit = in_held && in_held_route.hit;
    hit_port = in_held_route.port;
    hit_fast = in_held_route.fast;
    for (int w = WINDOWS - 1; w >= 0; w--) begin
      if (window_hit[w] && !in_held) begin
        hit = 1'b1;
        hit_port = window_port[w];
        hit_fast = window_fast[w];
      end
    end
  end

  // PACKET FRAMING
  // Write data flits follow their header on the same channel. At a link port
  // packets of different VCs can interleave, so framing is kept per wire VC.
  logic [1:0] frame;
  logic [VCS-1:0][4:0] data_left;
  logic [VCS-1:0] data_keep;
  logic [VCS-1:0][1:0] data_region;
  logic [VCS-1:0][2:0] data_dest;
  logic [VCS-1:0][TAG_BITS-1:0] data_tag;

  assign frame = LINK ? in_vc : 2'(VC_SLOW);

  logic is_data;
  logic is_read;
  logic is_write;
  logic bad_vc;
  logic bad_response;
  logic [1:0] request_region;
  logic [TAG_BITS-1:0] request_tag;

  assign is_data = !in_response && (data_left[frame] != '0);
  assign is_read = header.command == CMD_READ;
  assign is_write = header.command == CMD_WRITE;
  assign bad_vc = LINK && (in_vc == 2'd3);
  assign bad_response = in_tag[7:5] >= 3'(PORTS);
  assign request_tag = {3'(PORT), header.tag[4:0]};

  always_comb begin
    if (LINK) begin
      request_region = in_vc;
    end else if (hit_fast) begin
      request_region = 2'(VC_FAST);
    end else begin
      request_region = 2'(VC_SLOW);
    end
  end

  // NEXT FLIT
  logic next_valid;
  logic next_dropped;
  logic next_miss_read;
  logic next_miss_write;
  logic [1:0] next_region;
  flit_t next_flit;
  header_t next_header;

  always_comb begin
    next_header = header;
    next_header.tag = request_tag;
    next_header.route_port = hit_port;
    next_header.route_vc = request_region;
    if (!hit) begin
      next_header.route_port = 3'(PORT);
      next_header.route_vc = 2'(VC_RSP);
    end

    next_valid = 1'b0;
    next_dropped = 1'b0;
    next_miss_read = 1'b0;
    next_miss_write = 1'b0;
    next_region = request_region;
    next_flit.dest = next_header.route_port;
    next_flit.head = 1'b1;
    next_flit.tail = is_read;
    next_flit.vc = next_header.route_vc;
    next_flit.err = 1'b0;
    next_flit.tag = request_tag;
    next_flit.data = FLIT_BITS'(next_header);

    if (in_response) begin
      next_valid = !bad_response;
      next_dropped = bad_response;
      next_region = 2'(VC_RSP);
      next_flit.dest = in_tag[7:5];
      next_flit.tail = 1'b1;
      next_flit.vc = 2'(VC_RSP);
      next_flit.err = in_err;
      next_flit.tag = in_tag;
      next_flit.data = in_response_data;
    end else if (bad_vc) begin
      next_valid = 1'b0;
    end else if (is_data) begin
      next_valid = data_keep[frame];
      next_dropped = !data_keep[frame];
      next_region = data_region[frame];
      next_flit.dest = data_dest[frame];
      next_flit.head = 1'b0;
      next_flit.tail = data_left[frame] == 5'd1;
      next_flit.vc = data_region[frame];
      next_flit.tag = data_tag[frame];
      next_flit.data = in_data;
    end else if (is_read) begin
      next_miss_read = !hit;
      next_valid = hit || LINK;
      next_dropped = !hit && !LINK;
    end else begin
      next_miss_write = !hit || !is_write;
      next_valid = hit && is_write;
      next_dropped = !(hit && is_write);
    end
  end

  // FRAMING STATE
  always_ff @(posedge clk) begin
    if (rst) begin
      data_left <= '0;
    end else if (in_valid && !in_response && !bad_vc) begin
      if (is_data) begin
        data_left[frame] <= data_left[frame] - 5'd1;
      end else if (!is_read) begin
        data_left[frame] <= header_flits;
      end
    end
  end

  // Held for the data flits only, which data_left qualifies.
  always_ff @(posedge clk) begin
    if (in_valid && !in_response && !bad_vc && !is_data && !is_read) begin
      data_keep[frame] <= hit && is_write;
      data_region[frame] <= request_region;
      data_dest[frame] <= hit_port;
      data_tag[frame] <= request_tag;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid <= 1'b0;
      out_dropped <= 1'b0;
      miss_read <= 1'b0;
      miss_write <= 1'b0;
    end else begin
      out_valid <= in_valid && next_valid;
      out_dropped <= in_valid && next_dropped;
      miss_read <= in_valid && next_miss_read;
      miss_write <= in_valid && next_miss_write;
    end
  end

  // Qualified by the valid, dropped and miss pulses.
  logic flit_clk;

  umb_clock_gate u_flit_gate (
    .clk         (clk),
    .enable      (in_valid || rst),
    .test_enable (scan_en),
    .gated_clk   (flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    out_region <= next_region;
    out_flit <= next_flit;
    read_miss_id <= header.tag[4:0];
  end

endmodule
