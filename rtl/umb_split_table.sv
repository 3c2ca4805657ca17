// Split-transaction table of a CPU port, one entry per outstanding read.
module umb_split_table
  import umb_pkg::*;
#(
  localparam int SLOT_BITS = $clog2(ROB_SLOTS)
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // ALLOCATION
  output logic                      free_any,
  output logic [STT_INDEX_BITS-1:0] free_index,       // lowest free entry
  input  logic                      alloc_valid,
  input  logic [4:0]                alloc_length,
  input  logic [SLOT_BITS-1:0]      alloc_base,

  // WINDOW MISS
  input  logic                      miss_valid,
  input  logic [STT_INDEX_BITS-1:0] miss_index,

  // RESPONSE FLIT
  input  logic [STT_INDEX_BITS-1:0] fill_index,
  output logic                      fill_entry_valid,
  output logic [SLOT_BITS-1:0]      fill_base,
  output logic [4:0]                fill_count,
  input  logic                      fill_valid,
  input  logic                      fill_err,

  // OLDEST READ
  output logic                      head_valid,
  output logic [STT_INDEX_BITS-1:0] head_index,
  output logic [4:0]                head_length,
  output logic [SLOT_BITS-1:0]      head_base,
  output logic [4:0]                head_count,
  output logic                      head_err,
  output logic                      head_miss,
  input  logic                      head_done          // last flit of the oldest read drained
);

  localparam int ORDER_DEPTH = STT_ENTRIES - 1;       // reads queued behind the head

  // ENTRIES
  logic [STT_ENTRIES-1:0] entry_valid;
  logic [STT_ENTRIES-1:0] entry_err;
  logic [STT_ENTRIES-1:0] entry_miss;
  logic [4:0]             entry_length [STT_ENTRIES];
  logic [SLOT_BITS-1:0]   entry_base   [STT_ENTRIES];
  logic [4:0]             entry_count  [STT_ENTRIES];  // response flits received

  for (genvar i = 0; i < STT_ENTRIES; i++) begin : g_entry
    logic alloc_hit;
    logic fill_hit;
    logic miss_hit;
    logic done_hit;
    logic fixed_clk;
    logic fill_clk;
    logic valid;
    logic err;
    logic miss;
    logic [4:0] length;
    logic [SLOT_BITS-1:0] base;
    logic [4:0] count;

    assign alloc_hit = alloc_valid && free_index == STT_INDEX_BITS'(i);
    assign fill_hit = fill_valid && fill_index == STT_INDEX_BITS'(i);
    assign miss_hit = miss_valid && miss_index == STT_INDEX_BITS'(i);
    assign done_hit = head_done && head_index == STT_INDEX_BITS'(i);

    always_ff @(posedge clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else if (alloc_hit) begin
        valid <= 1'b1;
      end else if (done_hit) begin
        valid <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (alloc_hit) begin
        miss <= 1'b0;
      end else if (miss_hit) begin
        miss <= 1'b1;
      end
    end

    // Length and base are written once per read, the count and err with every response flit.
    // Neither group is reset, because an entry is only read while it is valid.
    umb_clock_gate u_fixed_gate (
      .clk         (clk),
      .enable      (alloc_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (fixed_clk)
    );

    umb_clock_gate u_fill_gate (
      .clk         (clk),
      .enable      (alloc_hit || fill_hit || rst),
      .test_enable (scan_en),
      .gated_clk   (fill_clk)
    );

    always_ff @(posedge fixed_clk) begin
      length <= alloc_length;
      base <= alloc_base;
    end

    always_ff @(posedge fill_clk) begin
      if (alloc_hit) begin
        count <= '0;
        err <= 1'b0;
      end else begin
        count <= count + 5'd1;
        err <= err || fill_err;
      end
    end

    assign entry_valid[i] = valid;
    assign entry_err[i] = err;
    assign entry_miss[i] = miss;
    assign entry_length[i] = length;
    assign entry_base[i] = base;
    assign entry_count[i] = count;
  end

  // LOWEST FREE ENTRY
  // free_any and free_index are flops, loaded with the lowest entry that is free after this
  // edge, so the tag and the allocation never wait for the search. The search runs twice, with
  // and without the entry that an allocation may take now, and alloc_valid only picks one.
  logic [STT_ENTRIES-1:0] kept_valid;
  logic [STT_ENTRIES-1:0] taken_valid;
  logic kept_any;
  logic taken_any;
  logic [STT_INDEX_BITS-1:0] kept_index;
  logic [STT_INDEX_BITS-1:0] taken_index;

  always_comb begin
    for (int i = 0; i < STT_ENTRIES; i++) begin
      kept_valid[i] = entry_valid[i] && !(head_done && head_index == STT_INDEX_BITS'(i));
      taken_valid[i] = kept_valid[i] || free_index == STT_INDEX_BITS'(i);
    end
    kept_any = 1'b0;
    kept_index = '0;
    taken_any = 1'b0;
    taken_index = '0;
    for (int i = STT_ENTRIES - 1; i >= 0; i--) begin
      if (!kept_valid[i]) begin
        kept_any = 1'b1;
        kept_index = STT_INDEX_BITS'(i);
      end
      if (!taken_valid[i]) begin
        taken_any = 1'b1;
        taken_index = STT_INDEX_BITS'(i);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_any <= 1'b1;
      free_index <= '0;
    end else if (alloc_valid) begin
      free_any <= taken_any;
      free_index <= taken_index;
    end else begin
      free_any <= kept_any;
      free_index <= kept_index;
    end
  end

  // LOOKUP BY TAG
  assign fill_entry_valid = entry_valid[fill_index];
  assign fill_base = entry_base[fill_index];
  assign fill_count = entry_count[fill_index];

  // REQUEST ORDER
  // The oldest read sits in its own register so that the drain compares a flit's tag with a
  // flop, and the younger reads queue behind it in allocation order.
  logic [STT_INDEX_BITS-1:0] order [ORDER_DEPTH];
  logic [STT_INDEX_BITS-1:0] order_read;
  logic [STT_INDEX_BITS-1:0] order_write;
  logic [STT_INDEX_BITS-1:0] order_count;
  logic order_empty;
  logic take_order;
  logic push_head;
  logic push_order;

  assign order_empty = order_count == '0;
  assign take_order = head_done && !order_empty;
  assign push_head = alloc_valid && (!head_valid || (head_done && order_empty));
  assign push_order = alloc_valid && !push_head;

  // Length and base of the oldest read are copied beside its index, because they do not
  // change while the entry is valid and the drain uses them every cycle.
  logic [STT_INDEX_BITS-1:0] order_front;

  assign order_front = order[order_read];

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_index <= '0;
    end else if (take_order) begin
      head_valid <= 1'b1;
      head_index <= order_front;
    end else if (push_head) begin
      head_valid <= 1'b1;
      head_index <= free_index;
    end else if (head_done) begin
      head_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (take_order) begin
      head_length <= entry_length[order_front];
      head_base <= entry_base[order_front];
    end else if (push_head) begin
      head_length <= alloc_length;
      head_base <= alloc_base;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      order_read <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      if (push_order) begin
        order_write <= order_write == STT_INDEX_BITS'(ORDER_DEPTH - 1) ? '0 : order_write + 1'b1;
      end
      if (take_order) begin
        order_read <= order_read == STT_INDEX_BITS'(ORDER_DEPTH - 1) ? '0 : order_read + 1'b1;
      end
      if (push_order && !take_order) begin
        order_count <= order_count + 1'b1;
      end else if (take_order && !push_order) begin
        order_count <= order_count - 1'b1;
      end
    end
  end

  // Queue slots are qualified by order_count and have no reset.
  always_ff @(posedge clk) begin
    if (push_order) begin
      order[order_write] <= free_index;
    end
  end

  // HEAD FIELDS
  assign head_count = entry_count[head_index];
  assign head_err = entry_err[head_index];
  assign head_miss = entry_miss[head_index];

endmodule
