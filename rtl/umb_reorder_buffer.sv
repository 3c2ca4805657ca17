// Reorder buffer of a CPU port, returning read data in request order.
module umb_reorder_buffer
  import umb_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_SLOTS),
  localparam int ADDRESS_BITS = $clog2(ROB_FLITS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // SLOT RESERVATION
  output logic [3:0]                slots_enough,       // bit k: at least k + 1 line slots free
  output logic [SLOT_BITS-1:0]      reserve_base,
  input  logic                      reserve_valid,
  input  logic [2:0]                reserve_slots,

  // RESPONSE FLIT
  input  logic                      fill_valid,
  input  logic [STT_INDEX_BITS-1:0] fill_index,
  input  logic [FLIT_BITS-1:0]      fill_data,
  input  logic                      fill_err,
  input  logic                      fill_entry_valid,
  input  logic [SLOT_BITS-1:0]      fill_base,
  input  logic [4:0]                fill_count,
  output logic                      fill_accept,        // count the flit in its entry

  // OLDEST READ
  input  logic                      head_valid,
  input  logic [STT_INDEX_BITS-1:0] head_index,
  input  logic [4:0]                head_length,
  input  logic [SLOT_BITS-1:0]      head_base,
  input  logic [4:0]                head_count,
  input  logic                      head_err,
  input  logic                      head_miss,
  output logic                      head_done,

  // RSP_OUT
  output logic                      rsp_out_valid,
  output logic [FLIT_BITS-1:0]      rsp_out_data,
  output logic                      rsp_out_err,
  input  logic                      rsp_out_ready
);

  localparam int OUT_DEPTH = 3;                         // rsp_out register and two spares

  // SLOT RESERVATION
  // The admission check reads one flag per read size, so the compare with the free count is
  // made a cycle ahead. Slots of a drained read are returned one cycle late to keep the drain
  // decision out of that compare.
  logic [SLOT_BITS:0] slots_free;
  logic [SLOT_BITS:0] slots_next;
  logic [SLOT_BITS:0] slots_reserved;
  logic [2:0] slots_released;

  assign slots_reserved = reserve_valid ? (SLOT_BITS + 1)'(reserve_slots) : '0;
  assign slots_next = slots_free - slots_reserved + (SLOT_BITS + 1)'(slots_released);

  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_base <= '0;
      slots_free <= (SLOT_BITS + 1)'(ROB_SLOTS);
      slots_enough <= '1;
      slots_released <= '0;
    end else begin
      slots_released <= head_done ? line_slots(head_length) : 3'd0;
      if (reserve_valid) begin
        reserve_base <= reserve_base + SLOT_BITS'(reserve_slots);
      end
      slots_free <= slots_next;
      for (int k = 0; k < 4; k++) begin
        slots_enough[k] <= slots_next > (SLOT_BITS + 1)'(k);
      end
    end
  end

  // DRAIN
  // An arriving flit of the oldest read skips the SRAM only when nothing of that read is held
  // and no read is in flight, because either would be older than it on rsp_out.
  logic [4:0] drain_offset;
  logic [4:0] head_total;
  logic head_held;
  logic out_space;
  logic read_pending;
  logic pending_zero;
  logic pending_err;
  logic drain_read;
  logic bypass;
  logic drain_step;
  logic [1:0] out_count;
  logic [ADDRESS_BITS-1:0] read_address;
  logic [ADDRESS_BITS-1:0] write_address;

  // flits of the oldest read
  assign head_total = data_flits(head_length);
  assign head_held = head_count != drain_offset;
  assign out_space = 3'(out_count) + 3'(read_pending) < 3'(OUT_DEPTH);

  assign drain_read = head_valid && (head_miss || head_held) && out_space;

  assign bypass = fill_valid
               && fill_index == head_index
               && head_valid
               && !head_miss
               && !head_held
               && !read_pending
               && out_count != 2'(OUT_DEPTH);

  assign drain_step = drain_read || bypass;
  assign head_done = drain_step && drain_offset + 5'd1 == head_total;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_offset <= '0;
    end else if (head_done) begin
      drain_offset <= '0;
    end else if (drain_step) begin
      drain_offset <= drain_offset + 5'd1;
    end
  end

  // A missed read has no data in the buffer. Its flits take the read slot of the pipeline
  // with zero data, so they stay in order with flits read from the SRAM.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= drain_read;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_read) begin
      pending_zero <= head_miss;
      pending_err <= head_miss || head_err;
    end
  end

  // FILL
  assign fill_accept = fill_valid && fill_entry_valid;

  assign write_address = {fill_base, 2'b00} + ADDRESS_BITS'(fill_count);
  assign read_address = {head_base, 2'b00} + ADDRESS_BITS'(drain_offset);

  // SRAM
  logic [FLIT_BITS-1:0] read_data;

  for (genvar m = 0; m < 2; m++) begin : g_sram
    umb_sram_128x64 u_sram (
      .clk           (clk),
      .read_enable   (drain_read && !head_miss),
      .read_address  (read_address),
      .read_data     (read_data[64*m +: 64]),
      .write_enable  (fill_accept && !bypass),
      .write_address (write_address),
      .write_data    (fill_data[64*m +: 64]),
      .write_mask    ({64{1'b1}})
    );
  end

  // OUTPUT QUEUE
  // rsp_out is the head of a three-entry queue. The SRAM is read only when the queue has room
  // for the flit, counting one still in the read, so rsp_out_ready never reaches the read port.
  logic enqueue;
  logic [FLIT_BITS-1:0] enqueue_data;
  logic enqueue_err;
  logic out_pop;
  logic head_open;
  logic load_head;
  logic spare_to_head;
  logic load_spare;
  logic [FLIT_BITS-1:0] spare_data [2];
  logic [1:0] spare_err;
  logic spare_read;
  logic spare_write;
  logic [1:0] spare_count;
  logic head_clk;

  assign enqueue = read_pending || bypass;
  assign enqueue_data = read_pending ? (pending_zero ? '0 : read_data) : fill_data;
  assign enqueue_err = read_pending ? pending_err : head_err || fill_err;

  // head register and spares
  assign out_pop = rsp_out_valid && rsp_out_ready;
  assign head_open = !rsp_out_valid || out_pop;
  assign spare_to_head = head_open && spare_count != 2'd0;
  assign load_head = spare_to_head || (head_open && enqueue);
  assign load_spare = enqueue && !(head_open && spare_count == 2'd0);
  assign out_count = 2'(rsp_out_valid) + spare_count;

  umb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (load_head || rst),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      rsp_out_valid <= 1'b0;
    end else if (load_head) begin
      rsp_out_valid <= 1'b1;
    end else if (out_pop) begin
      rsp_out_valid <= 1'b0;
    end
  end

  // Queue data is qualified by the valid bits and has no reset. rsp_out_err is reset so that
  // no sideband pin is unknown after reset.
  always_ff @(posedge head_clk) begin
    if (spare_to_head) begin
      rsp_out_data <= spare_data[spare_read];
    end else begin
      rsp_out_data <= enqueue_data;
    end
  end

  always_ff @(posedge head_clk) begin
    if (rst) begin
      rsp_out_err <= 1'b0;
    end else if (spare_to_head) begin
      rsp_out_err <= spare_err[spare_read];
    end else begin
      rsp_out_err <= enqueue_err;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      spare_read <= 1'b0;
      spare_write <= 1'b0;
      spare_count <= '0;
    end else begin
      if (spare_to_head) begin
        spare_read <= !spare_read;
      end
      if (load_spare) begin
        spare_write <= !spare_write;
      end
      if (load_spare && !spare_to_head) begin
        spare_count <= spare_count + 2'd1;
      end else if (spare_to_head && !load_spare) begin
        spare_count <= spare_count - 2'd1;
      end
    end
  end

  for (genvar s = 0; s < 2; s++) begin : g_spare
    logic spare_clk;
    logic spare_load;
    logic [FLIT_BITS-1:0] data;
    logic err;

    assign spare_load = load_spare && spare_write == 1'(s);

    umb_clock_gate u_gate (
      .clk         (clk),
      .enable      (spare_load || rst),
      .test_enable (scan_en),
      .gated_clk   (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      data <= enqueue_data;
      err <= enqueue_err;
    end

    assign spare_data[s] = data;
    assign spare_err[s] = err;
  end

endmodule
