// CPU port of the crossbar with its read tracking and response reordering.
module umb_cpu_port
  import umb_pkg::*;
#(
  parameter int PORT = 0
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  scan_en,

  // REQ_IN
  input  logic                                  req_in_valid,
  input  logic [FLIT_BITS-1:0]                  req_in_data,
  output logic                                  req_in_ready,

  // RSP_IN
  input  logic                                  rsp_in_valid,
  input  logic [FLIT_BITS-1:0]                  rsp_in_data,
  input  logic [TAG_BITS-1:0]                   rsp_in_tag,
  input  logic                                  rsp_in_err,
  output logic                                  rsp_in_ready,

  // REQ_OUT
  output logic                                  req_out_valid,
  output logic [FLIT_BITS-1:0]                  req_out_data,
  input  logic                                  req_out_ready,

  // RSP_OUT
  output logic                                  rsp_out_valid,
  output logic [FLIT_BITS-1:0]                  rsp_out_data,
  output logic                                  rsp_out_err,
  input  logic                                  rsp_out_ready,

  // WINDOWS AND STATUS
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0]     win_low,
  input  logic [WINDOWS-1:0][PAGE_BITS-1:0]     win_high,
  input  logic [WINDOWS-1:0][3:0]               win_ctrl,
  output logic                                  miss_read,
  output logic                                  miss_write,

  // SWITCH ALLOCATOR
  output logic [VCS-1:0]                        head_valid,
  output logic [VCS-1:0][2:0]                   head_dest,
  output logic [VCS-1:0][1:0]                   head_vc,
  output logic [VCS-1:0]                        head_first,
  output logic [VCS-1:0]                        head_last,
  input  logic [VCS-1:0]                        grant,
  input  logic [VCS-1:0]                        chosen,
  output logic [VCS-1:0]                        credit_return,

  // CROSSBAR
  output logic                                  xin_valid,
  output flit_t                                 xin_flit,
  input  logic                                  out_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  flit_t                                 out_flit           // dest, head and tail are not needed here
  /* verilator lint_on UNUSEDSIGNAL */
);

  localparam int SLOT_BITS = $clog2(ROB_SLOTS);
  localparam int SPARES = REQ_OUT_DEPTH - 1;           // req_out queue entries behind the output register
  localparam int SPARE_BITS = SPARES > 1 ? $clog2(SPARES) : 1;

  // READY RELEASE
  // Both readies are held low for one more cycle after the reset ends, so that the first
  // transfer falls on the fourth edge after the pin is sampled high.
  logic reset_tail;

  always_ff @(posedge clk) begin
    if (rst) begin
      reset_tail <= 1'b1;
    end else begin
      reset_tail <= 1'b0;
    end
  end

  // REQ_IN STAGE
  // Two entries behind a registered ready keep one flit per cycle. The ready is also masked
  // by the reset flop, because the first reset edge would otherwise drop a flit taken in the
  // cycle before it.
  logic req_ready;
  logic read_room;
  logic req_push;
  logic req_pop;
  logic req_head_valid;
  logic req_spare_valid;
  logic [FLIT_BITS-1:0] req_head_data;
  logic [FLIT_BITS-1:0] req_spare_data;
  logic req_load_head;
  logic req_load_spare;
  logic [1:0] req_stored;
  logic [1:0] req_stored_next;
  logic req_head_clk;
  logic req_spare_clk;
  /* verilator lint_off UNUSEDSIGNAL */
  header_t pin_header;                                 // command, length and address only
  /* verilator lint_on UNUSEDSIGNAL */
  logic pin_first;                                     // a header is taken
  logic [4:0] pin_data_left;

  assign req_in_ready = req_ready && !rst;
  assign req_push = req_in_valid && req_in_ready;
  assign pin_header = header_t'(req_in_data);
  assign pin_first = req_push && pin_data_left == '0;
  assign req_load_head = (req_push && (!req_head_valid || (req_pop && !req_spare_valid)))
                      || (req_pop && req_spare_valid);
  assign req_load_spare = req_push && req_head_valid && (!req_pop || req_spare_valid);
  assign req_stored = 2'(req_head_valid) + 2'(req_spare_valid);
  assign req_stored_next = req_stored + 2'(req_push) - 2'(req_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      req_head_valid <= 1'b0;
      req_spare_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      req_head_valid <= req_stored_next != 2'd0;
      req_spare_valid <= req_stored_next == 2'd2;
      req_ready <= req_stored_next != 2'd2 && read_room && !reset_tail;
    end
  end

  umb_clock_gate u_req_head_gate (
    .clk         (clk),
    .enable      (req_load_head || rst),
    .test_enable (scan_en),
    .gated_clk   (req_head_clk)
  );

  umb_clock_gate u_req_spare_gate (
    .clk         (clk),
    .enable      (req_load_spare || rst),
    .test_enable (scan_en),
    .gated_clk   (req_spare_clk)
  );

  // Stage data is qualified by the valid bits and has no reset.
  always_ff @(posedge req_head_clk) begin
    req_head_data <= req_spare_valid ? req_spare_data : req_in_data;
  end

  always_ff @(posedge req_spare_clk) begin
    req_spare_data <= req_in_data;
  end

  // RSP_IN STAGE
  localparam int RSP_BITS = FLIT_BITS + TAG_BITS + 1;

  logic rsp_ready;
  logic rsp_push;
  logic rsp_pop;
  logic rsp_head_valid;
  logic rsp_spare_valid;
  logic [RSP_BITS-1:0] rsp_in_word;
  logic [RSP_BITS-1:0] rsp_head_word;
  logic [RSP_BITS-1:0] rsp_spare_word;
  logic rsp_load_head;
  logic rsp_load_spare;
  logic [1:0] rsp_stored;
  logic [1:0] rsp_stored_next;
  logic rsp_head_clk;
  logic rsp_spare_clk;

  assign rsp_in_word = {rsp_in_err, rsp_in_tag, rsp_in_data};
  assign rsp_in_ready = rsp_ready && !rst;
  assign rsp_push = rsp_in_valid && rsp_in_ready;
  assign rsp_load_head = (rsp_push && (!rsp_head_valid || (rsp_pop && !rsp_spare_valid)))
                      || (rsp_pop && rsp_spare_valid);
  assign rsp_load_spare = rsp_push && rsp_head_valid && (!rsp_pop || rsp_spare_valid);
  assign rsp_stored = 2'(rsp_head_valid) + 2'(rsp_spare_valid);
  assign rsp_stored_next = rsp_stored + 2'(rsp_push) - 2'(rsp_pop);

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_head_valid <= 1'b0;
      rsp_spare_valid <= 1'b0;
      rsp_ready <= 1'b0;
    end else begin
      rsp_head_valid <= rsp_stored_next != 2'd0;
      rsp_spare_valid <= rsp_stored_next == 2'd2;
      rsp_ready <= rsp_stored_next != 2'd2 && !reset_tail;
    end
  end

  umb_clock_gate u_rsp_head_gate (
    .clk         (clk),
    .enable      (rsp_load_head || rst),
    .test_enable (scan_en),
    .gated_clk   (rsp_head_clk)
  );

  umb_clock_gate u_rsp_spare_gate (
    .clk         (clk),
    .enable      (rsp_load_spare || rst),
    .test_enable (scan_en),
    .gated_clk   (rsp_spare_clk)
  );

  always_ff @(posedge rsp_head_clk) begin
    rsp_head_word <= rsp_spare_valid ? rsp_spare_word : rsp_in_word;
  end

  always_ff @(posedge rsp_spare_clk) begin
    rsp_spare_word <= rsp_in_word;
  end

  // HEAD FRAMING
  // Every command other than a read carries data flits like a write.
  header_t req_header;
  logic [4:0] data_left;
  logic req_is_header;
  logic req_is_read;
  logic [2:0] read_slots;
  logic stt_free_any;
  logic [STT_INDEX_BITS-1:0] stt_free_index;
  logic [3:0] slots_enough;
  logic [SLOT_BITS-1:0] reserve_base;

  assign req_header = header_t'(req_head_data);
  assign req_is_read = req_is_header && req_header.command == CMD_READ;
  assign read_slots = line_slots(req_header.length);

  always_ff @(posedge clk) begin
    if (rst) begin
      data_left <= '0;
      req_is_header <= 1'b1;
    end else if (req_pop) begin
      if (!req_is_header) begin
        data_left <= data_left - 5'd1;
        req_is_header <= data_left == 5'd1;
      end else if (!req_is_read) begin
        data_left <= data_flits(req_header.length);
        req_is_header <= 1'b0;
      end
    end
  end

  // REGION SPACE
  // Counts drop when the route register shows a flit's region, so a flit needs room for two,
  // itself and the one that may sit in the route register. A request flit waits only for room
  // in its own region, so that one request VC never holds up the other.
  logic route_valid;
  logic [1:0] route_region;
  flit_t route_flit;
  logic [VCS-1:0] freed;
  logic [5:0] region_free [VCS];
  logic [VCS-1:0] region_room;

  for (genvar v = 0; v < VCS; v++) begin : g_region
    localparam int FLITS = v == VC_RSP ? VC0_FLITS : v == VC_FAST ? VC1_FLITS : VC2_FLITS;

    logic taken;

    assign taken = route_valid && route_region == 2'(v);
    assign region_room[v] = region_free[v] >= 6'd2;

    always_ff @(posedge clk) begin
      if (rst) begin
        region_free[v] <= 6'(FLITS);
      end else if (taken && !freed[v]) begin
        region_free[v] <= region_free[v] - 6'd1;
      end else if (freed[v] && !taken) begin
        region_free[v] <= region_free[v] + 6'd1;
      end
    end
  end

  // BUFFER WRITE ARBITRATION
  logic req_candidate;
  logic rsp_candidate;
  logic prefer_rsp;
  logic grant_req;
  logic grant_rsp;
  logic req_room;                                      // room in the head flit's region

  assign req_candidate = req_head_valid && req_room;
  assign rsp_candidate = rsp_head_valid && region_room[VC_RSP];
  assign grant_rsp = rsp_candidate && (!req_candidate || prefer_rsp);
  assign grant_req = req_candidate && !grant_rsp;
  assign req_pop = grant_req;
  assign rsp_pop = grant_rsp;

  always_ff @(posedge clk) begin
    if (rst) begin
      prefer_rsp <= 1'b0;
    end else if (grant_req) begin
      prefer_rsp <= 1'b1;
    end else if (grant_rsp) begin
      prefer_rsp <= 1'b0;
    end
  end

  // ROUTE AT THE TAKE
  // A header is compared with the windows in the cycle after req_in takes it, from a copy of
  // its address and length, and the result stays with the header while it waits in the stage.
  // A window write lands at least two core edges after reg_req rises, so a header taken before
  // that keeps the old route, however long the buffer holds it back. The compare runs whether or
  // not the head is granted, so the grant never sits in front of it.
  logic [ADDR_BITS-1:3] compare_address;
  logic [4:0] compare_length;
  logic compare_clk;
  logic push_to_head;
  logic fresh_head;                                    // head took a header at the last edge
  logic fresh_spare;                                   // spare took a header at the last edge
  window_route_t compare_route;
  window_route_t head_route;
  window_route_t spare_route;

  assign push_to_head = req_push && !req_spare_valid && (!req_head_valid || req_pop);

  umb_clock_gate u_compare_gate (
    .clk         (clk),
    .enable      (pin_first || rst),
    .test_enable (scan_en),
    .gated_clk   (compare_clk)
  );

  // Qualified by the fresh flags.
  always_ff @(posedge compare_clk) begin
    compare_address <= pin_header.address[ADDR_BITS-1:3];
    compare_length <= pin_header.length;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      fresh_head <= 1'b0;
      fresh_spare <= 1'b0;
    end else begin
      fresh_head <= pin_first && push_to_head;
      fresh_spare <= pin_first && req_load_spare;
    end
  end

  // Kept routes are read only for a header that is no longer fresh.
  always_ff @(posedge clk) begin
    if (req_pop && req_spare_valid) begin
      head_route <= fresh_spare ? compare_route : spare_route;
    end else if (fresh_head) begin
      head_route <= compare_route;
    end
    if (fresh_spare) begin
      spare_route <= compare_route;
    end
  end

  // REGION OF THE HEAD FLIT
  // A header's region comes from its window compare, which runs in the cycle after req_in takes
  // it and is kept from then on. In that first cycle the header waits for room in both request
  // regions, so that the compare never reaches the grant. A data flit takes the region of its
  // packet's header. A miss, dropped at the route register, counts as slow.
  logic packet_fast;                                   // region of the data flits at the head
  logic head_fast;

  assign head_fast = req_is_header ? head_route.fast : packet_fast;
  assign req_room = fresh_head ? region_room[VC_FAST] && region_room[VC_SLOW]
                  : head_fast ? region_room[VC_FAST] : region_room[VC_SLOW];

  // Read only for the data flits of a write, which req_is_header qualifies.
  always_ff @(posedge clk) begin
    if (grant_req && req_is_header) begin
      packet_fast <= fresh_head ? compare_route.fast : head_route.fast;
    end
  end

  // ROUTE INPUT
  header_t req_tagged;

  // table index as the tag id
  always_comb begin
    req_tagged = req_header;
    if (req_is_read) begin
      req_tagged.tag[4:0] = 5'(stt_free_index);
    end
  end

  logic route_miss_read;
  /* verilator lint_off UNUSEDSIGNAL */
  logic route_dropped;                                 // region counts follow the route register instead
  logic [4:0] read_miss_id;                            // only the table index bits are used
  /* verilator lint_on UNUSEDSIGNAL */

  umb_route #(
    .PORT (PORT),
    .LINK (1'b0)
  ) u_route (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .in_valid         (grant_req || grant_rsp),
    .in_data          (FLIT_BITS'(req_tagged)),
    .in_response_data (rsp_head_word[FLIT_BITS-1:0]),
    .in_tag           (rsp_head_word[FLIT_BITS +: TAG_BITS]),
    .in_err           (rsp_head_word[RSP_BITS-1]),
    .in_response      (grant_rsp),
    .in_vc            (2'd0),
    .compare_address  (compare_address),
    .compare_length   (compare_length),
    .in_held          (!fresh_head),
    .in_held_route    (head_route),
    .compare_route    (compare_route),
    .win_low          (win_low),
    .win_high         (win_high),
    .win_ctrl         (win_ctrl),
    .out_valid        (route_valid),
    .out_region       (route_region),
    .out_flit         (route_flit),
    .out_dropped      (route_dropped),
    .miss_read        (route_miss_read),
    .miss_write       (miss_write),
    .read_miss_id     (read_miss_id)
  );

  assign miss_read = route_miss_read;

  // INPUT BUFFER
  umb_input_buffer #(
    .PORT (PORT),
    .LINK (1'b0)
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

  // SPLIT TABLE AND REORDER BUFFER
  logic alloc_valid;
  logic fill_valid;
  logic [STT_INDEX_BITS-1:0] fill_index;
  logic fill_accept;
  logic fill_entry_valid;
  logic [SLOT_BITS-1:0] fill_base;
  logic [4:0] fill_count;
  logic stt_head_valid;
  logic [STT_INDEX_BITS-1:0] stt_head_index;
  logic [4:0] stt_head_length;
  logic [SLOT_BITS-1:0] stt_head_base;
  logic [4:0] stt_head_count;
  logic stt_head_err;
  logic stt_head_miss;
  logic stt_head_done;

  assign alloc_valid = grant_req && req_is_read;
  assign fill_valid = out_valid && out_flit.vc == 2'(VC_RSP);
  assign fill_index = out_flit.tag[STT_INDEX_BITS-1:0];

  umb_split_table u_table (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .free_any         (stt_free_any),
    .free_index       (stt_free_index),
    .alloc_valid      (alloc_valid),
    .alloc_length     (req_header.length),
    .alloc_base       (reserve_base),
    .miss_valid       (route_miss_read),
    .miss_index       (read_miss_id[STT_INDEX_BITS-1:0]),
    .fill_index       (fill_index),
    .fill_entry_valid (fill_entry_valid),
    .fill_base        (fill_base),
    .fill_count       (fill_count),
    .fill_valid       (fill_accept),
    .fill_err         (out_flit.err),
    .head_valid       (stt_head_valid),
    .head_index       (stt_head_index),
    .head_length      (stt_head_length),
    .head_base        (stt_head_base),
    .head_count       (stt_head_count),
    .head_err         (stt_head_err),
    .head_miss        (stt_head_miss),
    .head_done        (stt_head_done)
  );

  umb_reorder_buffer u_reorder (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .slots_enough     (slots_enough),
    .reserve_base     (reserve_base),
    .reserve_valid    (alloc_valid),
    .reserve_slots    (read_slots),
    .fill_valid       (fill_valid),
    .fill_index       (fill_index),
    .fill_data        (out_flit.data),
    .fill_err         (out_flit.err),
    .fill_entry_valid (fill_entry_valid),
    .fill_base        (fill_base),
    .fill_count       (fill_count),
    .fill_accept      (fill_accept),
    .head_valid       (stt_head_valid),
    .head_index       (stt_head_index),
    .head_length      (stt_head_length),
    .head_base        (stt_head_base),
    .head_count       (stt_head_count),
    .head_err         (stt_head_err),
    .head_miss        (stt_head_miss),
    .head_done        (stt_head_done),
    .rsp_out_valid    (rsp_out_valid),
    .rsp_out_data     (rsp_out_data),
    .rsp_out_err      (rsp_out_err),
    .rsp_out_ready    (rsp_out_ready)
  );

  // READ SPACE AT REQ_IN
  // A read header is taken at req_in only while an STT entry and the line slots of the longest
  // read are to spare, so a read in the stage never waits for space. The counts hold what is
  // neither reserved nor promised to a read in the stage. A drained read gives its entry back
  // in the same cycle, which a 64-cycle round trip at one read every 4 cycles needs, and its
  // line slots one cycle later, as the reorder buffer does. A header taken at the pin is counted
  // one edge later from flops, so ready assumes that a header taken now is a read of four slots.
  localparam int OPEN_ENTRY_BITS = $clog2(STT_ENTRIES + 1);
  localparam int OPEN_SLOT_BITS = $clog2(ROB_SLOTS + 1);
  localparam int MOST_SLOTS = int'(line_slots(5'd31));

  logic pin_read;
  logic data_follows;
  logic taken_read;                                    // a read header was taken at the last edge
  logic [2:0] taken_slots;
  logic [OPEN_ENTRY_BITS-1:0] entries_open;
  logic [OPEN_ENTRY_BITS-1:0] entries_open_next;
  logic [OPEN_SLOT_BITS-1:0] slots_open;
  logic [OPEN_SLOT_BITS-1:0] slots_open_next;
  logic [OPEN_SLOT_BITS-1:0] slots_taken;
  logic [OPEN_SLOT_BITS-1:0] slots_given;
  logic [2:0] slots_back;
  logic room_alone;
  logic room_after_header;

  assign pin_read = pin_first && pin_header.command == CMD_READ;
  assign data_follows = req_push ? (pin_data_left > 5'd1 || (pin_first && pin_header.command != CMD_READ))
                                 : pin_data_left != '0;

  assign slots_taken = taken_read ? OPEN_SLOT_BITS'(taken_slots) : '0;
  assign slots_given = OPEN_SLOT_BITS'(slots_back);
  assign entries_open_next = entries_open - OPEN_ENTRY_BITS'(taken_read) + OPEN_ENTRY_BITS'(stt_head_done);
  assign slots_open_next = slots_open - slots_taken + slots_given;
  assign room_alone = entries_open_next >= OPEN_ENTRY_BITS'(1) && slots_open_next >= OPEN_SLOT_BITS'(MOST_SLOTS);
  assign room_after_header = entries_open_next >= OPEN_ENTRY_BITS'(2)
                          && slots_open_next >= OPEN_SLOT_BITS'(2 * MOST_SLOTS);

  // Write data flits never wait for read space.
  assign read_room = data_follows || (pin_first ? room_after_header : room_alone);

  always_ff @(posedge clk) begin
    if (rst) begin
      pin_data_left <= '0;
      taken_read <= 1'b0;
      slots_back <= '0;
      entries_open <= OPEN_ENTRY_BITS'(STT_ENTRIES);
      slots_open <= OPEN_SLOT_BITS'(ROB_SLOTS);
    end else begin
      if (req_push && pin_data_left != '0) begin
        pin_data_left <= pin_data_left - 5'd1;
      end else if (pin_first && pin_header.command != CMD_READ) begin
        pin_data_left <= data_flits(pin_header.length);
      end
      taken_read <= pin_read;
      slots_back <= stt_head_done ? line_slots(stt_head_length) : 3'd0;
      entries_open <= entries_open_next;
      slots_open <= slots_open_next;
    end
  end

  // Qualified by taken_read.
  always_ff @(posedge clk) begin
    taken_slots <= line_slots(pin_header.length);
  end

`ifndef SYNTHESIS
  bit reset_seen = 1'b0;                // checks start after the first reset

  always @(posedge clk) begin
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen && !rst && alloc_valid) begin
      assert (stt_free_any && slots_enough[2'(read_slots - 3'd1)])
      else $error("umb_cpu_port %0d: read granted without an entry or line slots", PORT);
    end
  end
`endif

  // REQ_OUT QUEUE
  // The output register is the head of the queue and takes an arriving flit directly when
  // nothing waits. The allocator holds one credit per entry, so the queue never overflows.
  logic egress_arrival;
  logic egress_pop;
  logic egress_open;
  logic egress_spare_to_head;
  logic egress_load_head;
  logic egress_load_spare;
  logic [FLIT_BITS-1:0] egress_spare [SPARES];
  logic [SPARE_BITS-1:0] egress_read;
  logic [SPARE_BITS-1:0] egress_write;
  logic [SPARE_BITS:0] egress_count;
  logic egress_head_clk;

  assign egress_arrival = out_valid && out_flit.vc != 2'(VC_RSP);
  assign egress_pop = req_out_valid && req_out_ready;
  assign egress_open = !req_out_valid || egress_pop;
  assign egress_spare_to_head = egress_open && egress_count != '0;
  assign egress_load_head = egress_spare_to_head || (egress_open && egress_arrival);
  assign egress_load_spare = egress_arrival && !(egress_open && egress_count == '0);

  // Each pop returns one credit of the req_out pool in the same cycle. A registered pulse
  // would add a cycle to the credit loop, and REQ_OUT_DEPTH entries would then no longer
  // cover it at one flit per cycle.
  assign credit_return = {1'b0, egress_pop, 1'b0};

  always_ff @(posedge clk) begin
    if (rst) begin
      req_out_valid <= 1'b0;
    end else if (egress_load_head) begin
      req_out_valid <= 1'b1;
    end else if (egress_pop) begin
      req_out_valid <= 1'b0;
    end
  end

  umb_clock_gate u_egress_head_gate (
    .clk         (clk),
    .enable      (egress_load_head || rst),
    .test_enable (scan_en),
    .gated_clk   (egress_head_clk)
  );

  always_ff @(posedge egress_head_clk) begin
    if (egress_spare_to_head) begin
      req_out_data <= egress_spare[egress_read];
    end else begin
      req_out_data <= out_flit.data;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      egress_read <= '0;
      egress_write <= '0;
      egress_count <= '0;
    end else begin
      if (egress_spare_to_head) begin
        egress_read <= egress_read == SPARE_BITS'(SPARES - 1) ? '0 : egress_read + 1'b1;
      end
      if (egress_load_spare) begin
        egress_write <= egress_write == SPARE_BITS'(SPARES - 1) ? '0 : egress_write + 1'b1;
      end
      if (egress_load_spare && !egress_spare_to_head) begin
        egress_count <= egress_count + 1'b1;
      end else if (egress_spare_to_head && !egress_load_spare) begin
        egress_count <= egress_count - 1'b1;
      end
    end
  end

  for (genvar s = 0; s < SPARES; s++) begin : g_egress
    logic spare_clk;
    logic spare_load;
    logic [FLIT_BITS-1:0] data;

    assign spare_load = egress_load_spare && egress_write == SPARE_BITS'(s);

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_load || rst),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      data <= out_flit.data;
    end

    assign egress_spare[s] = data;
  end

endmodule
