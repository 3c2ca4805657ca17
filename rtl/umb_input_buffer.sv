// Cut-through input buffer with three statically sized VC regions.
module umb_input_buffer
  import umb_pkg::*;
#(
  parameter int PORT = 0,
  parameter bit LINK = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,

  // WRITE FROM ROUTE
  input  logic wr_valid,
  input  logic [1:0] wr_region,
  input  flit_t wr_flit,

  // HEADS TO ALLOCATOR
  output logic [VCS-1:0] head_valid,
  output logic [VCS-1:0][2:0] head_dest,
  output logic [VCS-1:0][1:0] head_vc,
  output logic [VCS-1:0] head_first,
  output logic [VCS-1:0] head_last,
  input  logic [VCS-1:0] grant,
  input  logic [VCS-1:0] chosen,            // settles ahead of the grant, which it contains

  // CROSSBAR INPUT
  output logic xin_valid,
  output flit_t xin_flit,

  output logic [VCS-1:0] freed
);

  // REGION MAP
  function automatic logic [6:0] region_base(input int v);
    region_base = (v == 0) ? 7'd0 : (v == 1) ? 7'(VC0_FLITS) : 7'(VC0_FLITS + VC1_FLITS);
  endfunction

  function automatic logic [6:0] region_last(input int v);
    region_last = (v == 0) ? 7'(VC0_FLITS - 1) : (v == 1) ? 7'(VC0_FLITS + VC1_FLITS - 1) : 7'(BUFFER_FLITS - 1);
  endfunction

  function automatic int region_size(input int v);
    region_size = (v == 0) ? VC0_FLITS : (v == 1) ? VC1_FLITS : VC2_FLITS;
  endfunction

  // REGION STATE
  // A region never holds all its flits in the SRAM, because a VC with stored flits always has
  // a head or a read in flight, so equal pointers mean that nothing is stored.
  logic [6:0] write_pointer [VCS];
  logic [6:0] read_pointer [VCS];
  logic [VCS-1:0] inflight;                 // read issued last cycle
  logic [VCS-1:0] head_full;
  logic [VCS-1:0] next_full;
  logic [4:0] head_copies [VCS];            // further error flits of a missed read
  flit_t head_entry [VCS];

  // POP AND REPEAT
  // A missed read stays at the head until its last error flit is granted.
  logic [VCS-1:0] head_final;
  logic [VCS-1:0] pop;
  logic [VCS-1:0] repeat_head;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      head_final[v] = head_copies[v] == '0;
      pop[v] = grant[v] && head_final[v];
      repeat_head[v] = grant[v] && !head_final[v];
    end
  end

  // BYPASS
  // The SRAM write enable must not wait for the grant, so a flit that only
  // bypasses because of a pop this cycle is written as well. Its slot is not
  // taken, so the word is overwritten later.
  logic [VCS-1:0] stored_any;
  logic [VCS-1:0] write_here;
  logic [VCS-1:0] sure_bypass;
  logic [VCS-1:0] bypass;
  logic [VCS-1:0] to_sram;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      stored_any[v] = write_pointer[v] != read_pointer[v];
      write_here[v] = wr_valid && (wr_region == 2'(v));
      sure_bypass[v] = write_here[v] && !stored_any[v] && !inflight[v] && !next_full[v];
      bypass[v] = write_here[v] && !stored_any[v] && !inflight[v] && (!next_full[v] || pop[v]);
      to_sram[v] = write_here[v] && !bypass[v];
    end
  end

  // READ-AHEAD CHOICE
  // One read a cycle serves all three VCs. The VC that pops now goes first,
  // because it needs this read to send again two cycles later. A popped VC
  // gets its read unless its queue keeps a flit after the pop, so a VC with
  // flits in the SRAM never has an empty queue with no read in flight. The
  // read for a win of each VC and the read without one are all formed ahead
  // of the grant, which only picks one.
  logic [VCS-1:0] fill;
  logic [VCS-1:0] fill_pick;
  logic [VCS-1:0] pop_ready;
  logic [VCS-1:0] chosen_read;
  logic [VCS-1:0] won_read;
  logic [VCS-1:0] read;
  logic won;
  logic [6:0] fill_address;
  logic [6:0] won_address;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      fill[v] = stored_any[v] && !next_full[v] && !(head_full[v] && inflight[v]);
      pop_ready[v] = stored_any[v] && head_final[v];
    end
    fill_pick = fill & ~(fill - 3'd1);
    fill_address = '0;
    for (int v = 0; v < VCS; v++) begin
      fill_address = fill_address | (fill_pick[v] ? read_pointer[v] : 7'd0);
    end
  end

  // HANDOVER AT A TAIL
  // A VC that streams from the SRAM takes every read, so a VC that waits for
  // the same output with only its head loaded would lose a cycle after its
  // header. When a tail is granted and its VC still has a flit for the next
  // cycle, the read goes to the waiting VC instead, which the round robin
  // serves next.
  logic [VCS-1:0] waiting;                  // head loaded, no next, no read in flight
  logic [VCS-1:0] handover;
  logic [VCS-1:0][VCS-1:0] claim_read;      // read that a win of each VC makes
  logic [VCS-1:0][6:0] claim_address;

  always_comb begin
    for (int v = 0; v < VCS; v++) begin
      waiting[v] = fill[v] && head_full[v];
    end
    for (int v = 0; v < VCS; v++) begin
      logic [VCS-1:0] takers;
      logic [VCS-1:0] taker_pick;
      logic [6:0] taker_address;

      for (int u = 0; u < VCS; u++) begin
        takers[u] = u != v && waiting[u] && head_dest[u] == head_dest[v];
      end
      taker_pick = takers & ~(takers - 3'd1);
      taker_address = '0;
      for (int u = 0; u < VCS; u++) begin
        taker_address = taker_address | (taker_pick[u] ? read_pointer[u] : 7'd0);
      end
      handover[v] = pop_ready[v] && head_last[v] && (next_full[v] || inflight[v]) && takers != '0;

      if (handover[v]) begin
        claim_read[v] = taker_pick;
        claim_address[v] = taker_address;
      end else if (pop_ready[v]) begin
        claim_read[v] = VCS'(1) << v;
        claim_address[v] = read_pointer[v];
      end else begin
        claim_read[v] = fill_pick;
        claim_address[v] = fill_address;
      end
    end
  end

  // The allocator chooses at most one VC, and a grant lies inside the choice.
  always_comb begin
    chosen_read = chosen & pop_ready;
    won_read = '0;
    won_address = '0;
    for (int v = 0; v < VCS; v++) begin
      won_read = won_read | (chosen[v] ? claim_read[v] : '0);
      won_address = won_address | (chosen[v] ? claim_address[v] : 7'd0);
    end
    won = grant != '0;
    read = won ? won_read : fill_pick;
  end

  // SRAM PORTS
  logic sram_read;
  logic [6:0] read_address;
  logic sram_write;
  logic [6:0] write_address;
  logic [FLIT_BITS-1:0] sram_data;

  always_comb begin
    write_address = '0;
    for (int v = 0; v < VCS; v++) begin
      write_address = write_address | (write_here[v] ? write_pointer[v] : 7'd0);
    end
  end

  assign read_address = won ? won_address : fill_address;
  assign sram_read = (fill != '0) || (won && chosen_read != '0);
  assign sram_write = wr_valid && ((write_here & sure_bypass) == '0);

  umb_sram_128x64 u_sram_low (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (read_address),
    .read_data     (sram_data[63:0]),
    .write_enable  (sram_write),
    .write_address (write_address),
    .write_data    (wr_flit.data[63:0]),
    .write_mask    ('1)
  );

  umb_sram_128x64 u_sram_high (
    .clk           (clk),
    .read_enable   (sram_read),
    .read_address  (read_address),
    .read_data     (sram_data[127:64]),
    .write_enable  (sram_write),
    .write_address (write_address),
    .write_data    (wr_flit.data[127:64]),
    .write_mask    ('1)
  );

  // POINTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int v = 0; v < VCS; v++) begin
        write_pointer[v] <= region_base(v);
        read_pointer[v] <= region_base(v);
      end
      inflight <= '0;
    end else begin
      for (int v = 0; v < VCS; v++) begin
        if (to_sram[v]) begin
          write_pointer[v] <= (write_pointer[v] == region_last(v)) ? region_base(v) : write_pointer[v] + 7'd1;
        end
        if (read[v]) begin
          read_pointer[v] <= (read_pointer[v] == region_last(v)) ? region_base(v) : read_pointer[v] + 7'd1;
        end
      end
      inflight <= read;
    end
  end

  // RESPONSE TAG AND ERROR
  // Kept in flops beside the SRAM for region 0. Entries need no reset,
  // because only written slots are read.
  logic [TAG_BITS:0] response_side [VC0_FLITS];
  logic [TAG_BITS:0] inflight_side;
  logic side_write;

  assign side_write = sram_write && write_here[VC_RSP];

  for (genvar slot = 0; slot < VC0_FLITS; slot++) begin : g_side
    logic side_clk;
    logic [TAG_BITS:0] side;

    umb_clock_gate u_side_gate (
      .clk         (clk),
      .enable      ((side_write && (write_pointer[VC_RSP] == 7'(slot))) || rst),
      .test_enable (scan_en),
      .gated_clk   (side_clk)
    );

    always_ff @(posedge side_clk) begin
      side <= {wr_flit.err, wr_flit.tag};
    end

    assign response_side[slot] = side;
  end

  // Taken every cycle from the slot that a VC 0 read would use, and used
  // only when that read was issued.
  always_ff @(posedge clk) begin
    inflight_side <= response_side[6'(read_pointer[VC_RSP])];
  end

  // PER-VC QUEUES
  logic [VCS-1:0] arrival;
  logic [VCS-1:0] head_load;
  logic [VCS-1:0] next_load;

  for (genvar v = 0; v < VCS; v++) begin : g_vc
    logic [FLIT_BITS-1:0] arrival_data;
    header_t header;
    flit_t arrival_flit;
    logic [4:0] arrival_copies;
    logic frame_start;
    logic [4:0] frame_left;
    logic [2:0] frame_dest;
    logic [1:0] frame_vc;
    logic [TAG_BITS-1:0] frame_tag;
    logic full;
    logic next_held;
    logic [4:0] copies;
    logic [4:0] next_copies;
    logic head_clk;
    logic next_clk;
    flit_t head;
    flit_t next;
    flit_t head_source;

    // FLIT REBUILD
    // The SRAM holds data only. Sideband is rebuilt in arrival order from the
    // header's route fields and a count of the write's data flits.
    assign arrival_data = inflight[v] ? sram_data : wr_flit.data;
    assign header = header_t'(arrival_data);
    assign arrival[v] = inflight[v] || bypass[v];

    always_comb begin
      arrival_copies = '0;
      frame_start = 1'b0;
      arrival_flit.data = arrival_data;
      arrival_flit.head = 1'b1;
      arrival_flit.err = 1'b0;
      if (v == VC_RSP) begin
        arrival_flit.tag = inflight[v] ? inflight_side[TAG_BITS-1:0] : wr_flit.tag;
        arrival_flit.err = inflight[v] ? inflight_side[TAG_BITS] : wr_flit.err;
        arrival_flit.dest = arrival_flit.tag[7:5];
        arrival_flit.vc = 2'(VC_RSP);
        arrival_flit.tail = 1'b1;
      end else if (frame_left != '0) begin
        arrival_flit.dest = frame_dest;
        arrival_flit.vc = frame_vc;
        arrival_flit.tag = frame_tag;
        arrival_flit.head = 1'b0;
        arrival_flit.tail = frame_left == 5'd1;
      end else if (LINK && header.route_vc == 2'(VC_RSP) && header.command == CMD_READ) begin
        arrival_flit.dest = 3'(PORT);
        arrival_flit.vc = 2'(VC_RSP);
        arrival_flit.tag = header.tag;
        arrival_flit.err = 1'b1;
        arrival_flit.tail = 1'b1;
        arrival_flit.data = '0;
        arrival_copies = data_flits(header.length) - 5'd1;
      end else begin
        arrival_flit.data = FLIT_BITS'(header);
        arrival_flit.dest = header.route_port;
        arrival_flit.vc = header.route_vc;
        arrival_flit.tag = header.tag;
        arrival_flit.tail = header.command != CMD_WRITE;
        frame_start = header.command == CMD_WRITE;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        frame_left <= '0;
      end else if (arrival[v] && frame_left != '0) begin
        frame_left <= frame_left - 5'd1;
      end else if (arrival[v] && frame_start) begin
        frame_left <= data_flits(header.length);
      end
    end

    // Qualified by frame_left.
    always_ff @(posedge clk) begin
      if (arrival[v] && frame_start) begin
        frame_dest <= arrival_flit.dest;
        frame_vc <= arrival_flit.vc;
        frame_tag <= arrival_flit.tag;
      end
    end

    // HEAD QUEUE
    // An empty queue loads without regard to the grant, which keeps the
    // grant's path to the gate enable short.
    assign head_load[v] = pop[v] || (!full && (inflight[v] || sure_bypass[v]));
    assign next_load[v] = arrival[v] && (next_held ? pop[v] : (full && !pop[v]));

    always_ff @(posedge clk) begin
      if (rst) begin
        full <= 1'b0;
        next_held <= 1'b0;
        copies <= '0;
        next_copies <= '0;
      end else begin
        full <= full ? (!pop[v] || next_held || arrival[v]) : arrival[v];
        next_held <= next_held ? (!pop[v] || arrival[v]) : (full && !pop[v] && arrival[v]);
        if (head_load[v]) begin
          copies <= next_held ? next_copies : arrival_copies;
        end else if (repeat_head[v]) begin
          copies <= copies - 5'd1;
        end
        if (next_load[v]) begin
          next_copies <= arrival_copies;
        end
      end
    end

    // The head takes the next entry when one is held, and an arrival otherwise.
    // Only the sideband is reset, because it feeds the allocator directly.
    assign head_source = next_held ? next : arrival_flit;

    umb_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load[v] || rst),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    umb_clock_gate u_next_gate (
      .clk         (clk),
      .enable      (next_load[v] || rst),
      .test_enable (scan_en),
      .gated_clk   (next_clk)
    );

    always_ff @(posedge head_clk) begin
      if (rst) begin
        head.dest <= '0;
        head.head <= 1'b0;
        head.tail <= 1'b0;
        head.vc <= '0;
        head.err <= 1'b0;
        head.tag <= '0;
      end else begin
        head.dest <= head_source.dest;
        head.head <= head_source.head;
        head.tail <= head_source.tail;
        head.vc <= head_source.vc;
        head.err <= head_source.err;
        head.tag <= head_source.tag;
      end
      head.data <= head_source.data;
    end

    // Qualified by next_held.
    always_ff @(posedge next_clk) begin
      next <= arrival_flit;
    end

    assign head_full[v] = full;
    assign next_full[v] = next_held;
    assign head_copies[v] = copies;
    assign head_entry[v] = head;
    assign head_valid[v] = full;
    assign head_dest[v] = head.dest;
    assign head_vc[v] = head.vc;
    assign head_first[v] = head.head;
    assign head_last[v] = head.tail;

    // The route stage fills the same sideband, so a bypassed flit must agree.
`ifndef SYNTHESIS
    bit reset_seen = 1'b0;              // checks start after the first reset

    always @(posedge clk) begin
      if (rst) begin
        reset_seen <= 1'b1;
      end
    end

    always @(posedge clk) begin
      if (reset_seen && !rst && bypass[v]) begin
        assert (arrival_flit.dest == wr_flit.dest && arrival_flit.vc == wr_flit.vc
                && arrival_flit.head == wr_flit.head && arrival_flit.tail == wr_flit.tail
                && arrival_flit.tag == wr_flit.tag)
        else $error("umb_input_buffer %0d: rebuilt sideband differs on VC %0d", PORT, v);
      end
    end
`endif
  end

  // CROSSBAR INPUT REGISTER
  // The register takes the head of the VC that the allocator put forward, so the late grant
  // does not drive all 144 data bits. A VC that loses its output leaves xin_valid low.
  flit_t granted_flit;

  always_comb begin
    granted_flit = '0;
    for (int v = 0; v < VCS; v++) begin
      granted_flit = granted_flit | (chosen[v] ? head_entry[v] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      xin_valid <= 1'b0;
      freed <= '0;
    end else begin
      xin_valid <= grant != '0;
      freed <= pop;
    end
  end

  // Qualified by xin_valid.
  logic xin_clk;

  umb_clock_gate u_xin_gate (
    .clk         (clk),
    .enable      ((head_full != '0) || rst),
    .test_enable (scan_en),
    .gated_clk   (xin_clk)
  );

  always_ff @(posedge xin_clk) begin
    xin_flit <= granted_flit;
  end

  // CHECKS
`ifndef SYNTHESIS
  bit reset_seen = 1'b0;                // checks start after the first reset

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst) begin
      assert ((grant & (grant - 3'd1)) == '0)
      else $error("umb_input_buffer %0d: more than one grant", PORT);
      assert ((grant & ~head_full) == '0)
      else $error("umb_input_buffer %0d: grant without a head", PORT);
      assert ((grant & ~chosen) == '0 && (chosen & (chosen - 3'd1)) == '0)
      else $error("umb_input_buffer %0d: grant outside the chosen VC", PORT);
      assert (!wr_valid || wr_region != 2'd3)
      else $error("umb_input_buffer %0d: write to region 3", PORT);
      for (int v = 0; v < VCS; v++) begin
        assert (!stored_any[v] || head_full[v] || inflight[v])
        else $error("umb_input_buffer %0d: VC %0d has flits stored and an empty queue", PORT, v);
        assert ((int'(write_pointer[v]) - int'(read_pointer[v]) + region_size(v)) % region_size(v)
                + int'(inflight[v]) + int'(head_full[v]) + int'(next_full[v]) <= region_size(v))
        else $error("umb_input_buffer %0d: region %0d overflow", PORT, v);
        assert (!(to_sram[v] && !read[v] && region_base(v) + 7'((int'(write_pointer[v]) - int'(region_base(v)) + 1)
                  % region_size(v)) == read_pointer[v]))
        else $error("umb_input_buffer %0d: region %0d written full", PORT, v);
      end
    end
  end
`endif

endmodule
