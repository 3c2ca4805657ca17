package umb_tb_pkg;

  import umb_pkg::*;

  // RUN CONTROL
  int cycle;                                // core edges since time zero
  int error_count;
  int error_limit = 1;
  string first_error = "";

  function automatic void fail(input string message);
    error_count++;
    $display("ERROR at core edge %0d: %s", cycle, message);
    if (error_count == 1)
      first_error = message;
    if (error_count >= error_limit) begin
      $display("BENCH FAIL: %s", first_error);
      $finish;
    end
  endfunction

  // RESET EDGES
  // F is the first edge that samples core_rst_n low, R the first that samples it high again.
  int core_fall_edge = -1000;
  int core_rise_edge = -1000;
  bit core_pin_low;

  // RECEIVER ALLOTMENTS AND LIMITS
  localparam int DUT_ALLOTMENT[VCS] = '{48, 40, 40};
  localparam int ALLOTMENT_START_LIMIT = 8;
  localparam int LATENCY_LIMIT = 8;
  // Slots come free once their flits leave the macros for the three-flit rsp_out queue, so reads
  // not yet finished at rsp_out may hold 32 slots plus those of four flits.
  localparam int ROB_LINE_SLOTS = 36;

  // PARTNER SETTINGS
  int request_gap_pct[PORTS];               // chance of an idle cycle before a request flit
  int response_gap_pct[PORTS];              // same for a home's response flits
  int home_delay[PORTS];                    // edges from a read header to its first response flit
  bit home_shuffle[PORTS];                  // answer reads in random order
  bit home_interleave[PORTS];               // interleave the flits of different reads
  int home_error_pct[PORTS];                // reads answered with one err flit
  int req_out_ready_pct[CPU_PORTS];
  int rsp_out_ready_pct[CPU_PORTS];
  int rsp_out_ready_period[CPU_PORTS];      // nonzero: ready follows the pattern below instead
  logic [31:0] rsp_out_ready_pattern[CPU_PORTS];
  bit offer_in_reset[PORTS];                // CPU requesters hold valid through reset
  int link_allotment[2][VCS];               // our receivers' allotment for the block's outputs
  bit link_credit_hold[2][VCS];             // keep freed credits instead of returning them
  int link_credit_delay[2];
  int link_credit_spread[2];                // up to this many edges more, drawn for each flit

  // Error plan of the next reads at a home: -1 none, k the flit with err, ERROR_ALL every flit.
  localparam int ERROR_ALL = 99;
  int home_error_plan[PORTS][$];

  // STIMULUS
  typedef struct packed {
    logic [1:0] command;
    logic [4:0] length;
    logic [39:0] address;
    logic [4:0] id;
    logic [1:0] vc;                         // wire VC at a link, 3 picks by address bit 12
  } request_t;

  request_t stimulus[PORTS][$];

  localparam int LENGTH_LINE = 0;
  localparam int LENGTH_SHORT = 1;
  localparam int LENGTH_ANY = 2;
  localparam int LENGTH_LONG = 3;

  typedef struct packed {
    logic [27:0] first_page;
    int pages;
    int vc;
    int read_pct;
    int lengths;
  } traffic_range_t;

  traffic_range_t traffic[PORTS][$];
  bit traffic_on[PORTS];
  logic [39:0] traffic_next_line[PORTS];    // sequential line reads when pages is 0

  // MEASUREMENT
  bit measure_on;
  int completion_edges[CPU_PORTS][$];       // last response flit of each read at rsp_out
  int output_flits[PORTS];

  // WINDOWS
  // Set 0 is in force. Set 1 holds the value of a window write that is in flight.
  logic [27:0] window_low[2][PORTS][WINDOWS];
  logic [27:0] window_high[2][PORTS][WINDOWS];
  logic [3:0] window_ctrl[2][PORTS][WINDOWS];
  bit remap_active[PORTS];

  typedef struct packed {
    logic hit;
    logic [2:0] port;
    logic [1:0] vc;
  } route_t;

  function automatic route_t lookup(input int set, input int port, input header_t header, input int wire_vc);
    route_t route;
    logic [40:0] first_byte;
    logic [40:0] last_byte;
    route = '0;
    if (header.command != CMD_READ && header.command != CMD_WRITE)
      return route;
    first_byte = {1'b0, header.address[39:3], 3'b000};
    last_byte = first_byte + 41'(8 * (int'(header.length) + 1)) - 41'd1;
    if (last_byte[40])
      return route;
    for (int w = 0; w < WINDOWS; w++) begin
      if (window_high[set][port][w] != 0
          && window_low[set][port][w] <= first_byte[39:12]
          && last_byte[39:12] <= window_high[set][port][w]
          && window_ctrl[set][port][w][2:0] <= 3'd5) begin
        route.hit = 1'b1;
        route.port = window_ctrl[set][port][w][2:0];
        if (port < CPU_PORTS)
          route.vc = window_ctrl[set][port][w][3] ? 2'd1 : 2'd2;
        else
          route.vc = 2'(wire_vc);
        return route;
      end
    end
    return route;
  endfunction

  // REGISTER ADDRESSES
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h554D_4258;
  localparam int FIELD_LOW = 0;
  localparam int FIELD_HIGH = 1;
  localparam int FIELD_CTRL = 2;

  function automatic logic [7:0] window_address(input int port, input int window, input int field);
    return 8'(16 + 16 * port + 4 * window + field);
  endfunction

  function automatic logic [7:0] status_address(input int port);
    return 8'(128 + port);
  endfunction

  // DATA PATTERNS
  function automatic logic [39:0] word_address(input logic [39:0] address, input int index);
    return {address[39:3], 3'b000} + 40'(16 * index);
  endfunction

  function automatic logic [127:0] memory_word(input int home, input logic [39:0] address);
    logic [63:0] scrambled;
    scrambled = 64'(address) * 64'h9E37_79B9_7F4A_7C15;
    return {16'hDA7A, 8'(home), address, scrambled};
  endfunction

  function automatic logic [127:0] write_word(input int transaction, input int index);
    logic [63:0] scrambled;
    scrambled = 64'(transaction * 32 + index) * 64'hC2B2_AE3D_27D4_EB4F;
    return {16'hF00D, 16'(transaction), 8'(index), 24'h0, scrambled};
  endfunction

  // QUEUE FUNCTIONS
  // The simulator (Verilator 5.046) corrupts a queue that sits in an unpacked array when it is changed in place
  // through a variable index. Every such change copies the queue out and writes it back whole.
  function automatic void push_stimulus(input int port, input request_t request);
    request_t queue[$];
    queue = stimulus[port];
    queue.push_back(request);
    stimulus[port] = queue;
  endfunction

  function automatic void drop_stimulus(input int port);
    request_t queue[$];
    queue = stimulus[port];
    void'(queue.pop_front());
    stimulus[port] = queue;
  endfunction

  function automatic void delete_stimulus(input int port, input int index);
    request_t queue[$];
    queue = stimulus[port];
    queue.delete(index);
    stimulus[port] = queue;
  endfunction

  function automatic void push_traffic(input int port, input traffic_range_t range);
    traffic_range_t queue[$];
    queue = traffic[port];
    queue.push_back(range);
    traffic[port] = queue;
  endfunction

  function automatic int pop_error_plan(input int port);
    int queue[$];
    int plan;
    queue = home_error_plan[port];
    plan = queue.pop_front();
    home_error_plan[port] = queue;
    return plan;
  endfunction

  function automatic void push_completion(input int port, input int edge_seen);
    int queue[$];
    queue = completion_edges[port];
    queue.push_back(edge_seen);
    completion_edges[port] = queue;
  endfunction

  // REQUEST GENERATION
  function automatic request_t generate_request(input int port);
    traffic_range_t range;
    request_t request;
    longint span_units;
    longint bytes;
    longint offset;
    range = traffic[port][$urandom_range(traffic[port].size() - 1)];
    request = '0;
    request.command = ($urandom_range(99) < range.read_pct) ? CMD_READ : CMD_WRITE;
    case (range.lengths)
      LENGTH_LINE: request.length = 5'd7;
      LENGTH_SHORT: request.length = 5'($urandom_range(7));
      LENGTH_LONG: request.length = 5'($urandom_range(31, 7));
      default: request.length = 5'($urandom_range(31));
    endcase
    bytes = 8 * (longint'(request.length) + 1);

    // A range of zero pages walks line by line from traffic_next_line.
    if (range.pages == 0) begin
      request.address = traffic_next_line[port];
      traffic_next_line[port] = traffic_next_line[port] + 40'(bytes);
    end else begin
      span_units = (longint'(range.pages) * 4096 - bytes) / 8;
      offset = 8 * longint'($urandom_range(32'(span_units)));
      if (range.lengths == LENGTH_LINE)
        offset = offset & ~longint'(63);
      request.address = {range.first_page, 12'h000} + 40'(offset);
      if ($urandom_range(7) == 0)
        request.address[2:0] = 3'($urandom_range(7));
    end

    request.id = 5'($urandom);
    if (range.vc == 3)
      request.vc = request.address[12] ? 2'd2 : 2'd1;
    else
      request.vc = 2'(range.vc);
    return request;
  endfunction

  function automatic header_t make_header(input request_t request, input logic [2:0] claimed_source);
    header_t header;
    header = '0;
    header.command = request.command;
    header.length = request.length;
    header.address = request.address;
    header.tag = {claimed_source, request.id};

    // The block rewrites these fields, so a source may leave anything there.
    header.route_port = request.address[5:3] ^ request.id[2:0];
    header.route_vc = request.id[4:3];
    return header;
  endfunction

endpackage
