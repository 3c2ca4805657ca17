`timescale 1ns/1ps

module umbrail_xbar_tb;

  import umb_pkg::*;
  import umb_tb_pkg::*;
  import umb_ref_model::*;

  // DUT PORTS
  logic core_clk;
  logic reg_clk;
  logic core_rst_n;
  logic reg_rst_n;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

`define CPU_WIRES(N) \
  logic cpu``N``_req_in_valid; \
  logic [127:0] cpu``N``_req_in_data; \
  logic cpu``N``_req_in_ready; \
  logic cpu``N``_rsp_in_valid; \
  logic [127:0] cpu``N``_rsp_in_data; \
  logic [7:0] cpu``N``_rsp_in_tag; \
  logic cpu``N``_rsp_in_err; \
  logic cpu``N``_rsp_in_ready; \
  logic cpu``N``_req_out_valid; \
  logic [127:0] cpu``N``_req_out_data; \
  logic cpu``N``_req_out_ready; \
  logic cpu``N``_rsp_out_valid; \
  logic [127:0] cpu``N``_rsp_out_data; \
  logic cpu``N``_rsp_out_err; \
  logic cpu``N``_rsp_out_ready;

`define LINK_WIRES(L) \
  logic L``_in_valid; \
  logic [1:0] L``_in_vc; \
  logic [127:0] L``_in_flit; \
  logic [7:0] L``_in_tag; \
  logic L``_in_err; \
  logic [2:0] L``_in_credit; \
  logic L``_in_live; \
  logic L``_out_valid; \
  logic [1:0] L``_out_vc; \
  logic [127:0] L``_out_flit; \
  logic [7:0] L``_out_tag; \
  logic L``_out_err; \
  logic [2:0] L``_out_credit; \
  logic L``_out_live;

  `CPU_WIRES(0)
  `CPU_WIRES(1)
  `CPU_WIRES(2)
  `CPU_WIRES(3)
  `LINK_WIRES(io)
  `LINK_WIRES(up)

  logic [287:0] pt_in;
  logic [287:0] pt_out;
  logic reg_req;
  logic reg_write;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;

  umbrail_xbar dut (.*);

  // PARTNERS
  logic [1:0] link_rst_n;                   // link partners, normally released with the core

`define CPU_PARTNER(N) \
  umb_cpu_partner #(.PORT(N)) u_cpu``N``_partner ( \
    .clk(core_clk), \
    .rst_n(core_rst_n), \
    .req_in_valid(cpu``N``_req_in_valid), \
    .req_in_data(cpu``N``_req_in_data), \
    .req_in_ready(cpu``N``_req_in_ready), \
    .rsp_in_valid(cpu``N``_rsp_in_valid), \
    .rsp_in_data(cpu``N``_rsp_in_data), \
    .rsp_in_tag(cpu``N``_rsp_in_tag), \
    .rsp_in_err(cpu``N``_rsp_in_err), \
    .rsp_in_ready(cpu``N``_rsp_in_ready), \
    .req_out_valid(cpu``N``_req_out_valid), \
    .req_out_data(cpu``N``_req_out_data), \
    .req_out_ready(cpu``N``_req_out_ready), \
    .rsp_out_valid(cpu``N``_rsp_out_valid), \
    .rsp_out_data(cpu``N``_rsp_out_data), \
    .rsp_out_err(cpu``N``_rsp_out_err), \
    .rsp_out_ready(cpu``N``_rsp_out_ready) \
  );

`define LINK_PARTNER(L, N, INDEX) \
  umb_link_partner #(.PORT(N)) u_``L``_partner ( \
    .clk(core_clk), \
    .rst_n(link_rst_n[INDEX]), \
    .in_valid(L``_in_valid), \
    .in_vc(L``_in_vc), \
    .in_flit(L``_in_flit), \
    .in_tag(L``_in_tag), \
    .in_err(L``_in_err), \
    .in_credit(L``_in_credit), \
    .in_live(L``_in_live), \
    .out_valid(L``_out_valid), \
    .out_vc(L``_out_vc), \
    .out_flit(L``_out_flit), \
    .out_tag(L``_out_tag), \
    .out_err(L``_out_err), \
    .out_credit(L``_out_credit), \
    .out_live(L``_out_live) \
  );

  `CPU_PARTNER(0)
  `CPU_PARTNER(1)
  `CPU_PARTNER(2)
  `CPU_PARTNER(3)
  `LINK_PARTNER(io, 4, 0)
  `LINK_PARTNER(up, 5, 1)

  // CLOCKS
  real period_ns = 1.2195;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    core_clk = 1'b0;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    reg_clk = 1'b0;
    #3.3;
    forever #5.0 reg_clk = ~reg_clk;
  end

  // CORE EDGES AND RESET RULES
  always @(posedge core_clk) begin
    int edge_now;
    bit ready_window;
    bit quiet_window;
    edge_now = cycle;
    cycle <= cycle + 1;
    if (!core_rst_n && !core_pin_low) begin
      core_fall_edge = edge_now;
      core_pin_low = 1'b1;
      reset_model();
    end else if (core_rst_n && core_pin_low) begin
      core_rise_edge = edge_now;
      core_pin_low = 1'b0;
    end

    // Readies low from F+3 through R+3, outputs quiet from F+4 through R+2
    ready_window = edge_now >= core_fall_edge + 3 && (core_pin_low || edge_now <= core_rise_edge + 3);
    quiet_window = edge_now >= core_fall_edge + 4 && (core_pin_low || edge_now <= core_rise_edge + 2);
    if (ready_window) begin
      if ({cpu0_req_in_ready, cpu1_req_in_ready, cpu2_req_in_ready, cpu3_req_in_ready} != 4'b0000)
        fail("a req_in ready is high during core reset or in the first cycle after it");
      if ({cpu0_rsp_in_ready, cpu1_rsp_in_ready, cpu2_rsp_in_ready, cpu3_rsp_in_ready} != 4'b0000)
        fail("a rsp_in ready is high during core reset or in the first cycle after it");
    end
    if (quiet_window) begin
      if ({cpu0_req_out_valid, cpu1_req_out_valid, cpu2_req_out_valid, cpu3_req_out_valid,
           cpu0_rsp_out_valid, cpu1_rsp_out_valid, cpu2_rsp_out_valid, cpu3_rsp_out_valid} != 8'h00)
        fail("a CPU valid output is high during core reset");
      if (io_out_valid || up_out_valid)
        fail("a link output is valid during core reset");
      if (io_in_credit != 3'b000 || up_in_credit != 3'b000)
        fail("a link returns credit during core reset");
      if (io_out_live || up_out_live)
        fail("a live level is high during core reset");
    end
    if (!core_pin_low && edge_now >= core_rise_edge + 8 && !(io_out_live && up_out_live))
      fail("a live level is still low 8 edges after core reset");
  end

  // CPU INPUT COUNTS
  int req_in_flits[CPU_PORTS];
  int rsp_in_flits[CPU_PORTS];
  int both_offered[CPU_PORTS];
  logic [CPU_PORTS-1:0] req_in_offer;
  logic [CPU_PORTS-1:0] req_in_take;
  logic [CPU_PORTS-1:0] rsp_in_offer;
  logic [CPU_PORTS-1:0] rsp_in_take;

  assign req_in_offer = {cpu3_req_in_valid, cpu2_req_in_valid, cpu1_req_in_valid, cpu0_req_in_valid};
  assign req_in_take = req_in_offer & {cpu3_req_in_ready, cpu2_req_in_ready, cpu1_req_in_ready, cpu0_req_in_ready};
  assign rsp_in_offer = {cpu3_rsp_in_valid, cpu2_rsp_in_valid, cpu1_rsp_in_valid, cpu0_rsp_in_valid};
  assign rsp_in_take = rsp_in_offer & {cpu3_rsp_in_ready, cpu2_rsp_in_ready, cpu1_rsp_in_ready, cpu0_rsp_in_ready};

  always @(posedge core_clk)
    if (measure_on)
      for (int p = 0; p < CPU_PORTS; p++) begin
        req_in_flits[p] += int'(req_in_take[p]);
        rsp_in_flits[p] += int'(rsp_in_take[p]);
        both_offered[p] += int'(req_in_offer[p] && rsp_in_offer[p]);
      end

  // PACKET TIMING
  // Request packets of each link are numbered per VC in their order at the link input, which they
  // keep up to the req_out of timed_home.
  localparam int TIMED_DEPTH = 1024;

  bit packet_timing_on;
  bit packet_counting_on;
  int timed_home[2];
  int entering_count[2][VCS];
  int entering_left[2][VCS];
  int packet_last_edge[2][VCS][TIMED_DEPTH];
  int leaving_count[2][VCS];
  int leaving_left[CPU_PORTS];
  int leaving_flits[CPU_PORTS];
  int leaving_vc[CPU_PORTS];
  int leaving_index[CPU_PORTS];
  int leaving_header_edge[CPU_PORTS];
  bit leaving_refused[CPU_PORTS];           // ready was low while the packet was under way
  logic [CPU_PORTS-1:0] req_out_offer;
  logic [CPU_PORTS-1:0] req_out_accept;
  logic [127:0] req_out_flit[CPU_PORTS];

  assign req_out_offer = {cpu3_req_out_valid, cpu2_req_out_valid, cpu1_req_out_valid, cpu0_req_out_valid};
  assign req_out_accept = {cpu3_req_out_ready, cpu2_req_out_ready, cpu1_req_out_ready, cpu0_req_out_ready};
  assign req_out_flit = '{cpu0_req_out_data, cpu1_req_out_data, cpu2_req_out_data, cpu3_req_out_data};
  int timed_packets[2];
  int timed_flits[2];
  int timed_cycles[2];
  int gapped_packets[2];

  function automatic void start_packet_timing();
    for (int l = 0; l < 2; l++) begin
      for (int v = 0; v < VCS; v++) begin
        entering_count[l][v] = 0;
        entering_left[l][v] = 0;
        leaving_count[l][v] = 0;
      end
      timed_packets[l] = 0;
      timed_flits[l] = 0;
      timed_cycles[l] = 0;
      gapped_packets[l] = 0;
    end
    for (int p = 0; p < CPU_PORTS; p++)
      leaving_left[p] = 0;
    packet_timing_on = 1'b1;
  endfunction

  function automatic void packet_entering(input int link, input int vc, input logic [127:0] flit);
    header_t header;
    int index;
    if (vc == 0)
      return;
    index = entering_count[link][vc] % TIMED_DEPTH;
    if (entering_left[link][vc] == 0) begin
      header = flit;
      entering_left[link][vc] = header.command == CMD_READ ? 0 : int'(data_flits(header.length));
    end else begin
      entering_left[link][vc]--;
    end
    if (entering_left[link][vc] == 0) begin
      packet_last_edge[link][vc][index] = cycle;
      entering_count[link][vc]++;
    end else begin
      packet_last_edge[link][vc][index] = -1;
    end
  endfunction

  function automatic void packet_leaving(input int link, input int home, input logic [127:0] flit);
    header_t header;
    int vc;
    if (leaving_left[home] == 0) begin
      header = flit;
      vc = int'(header.route_vc);
      if (vc != 1 && vc != 2) begin
        fail($sformatf("req_out of CPU%0d sent a header on VC %0d", home, vc));
        return;
      end
      leaving_vc[home] = vc;
      leaving_index[home] = leaving_count[link][vc] % TIMED_DEPTH;
      leaving_count[link][vc]++;
      leaving_flits[home] = 1 + (header.command == CMD_READ ? 0 : int'(data_flits(header.length)));
      leaving_left[home] = leaving_flits[home];
      leaving_header_edge[home] = cycle;
      leaving_refused[home] = 1'b0;
    end
    leaving_left[home]--;
    if (leaving_left[home] == 0 && packet_counting_on && !leaving_refused[home]
        && packet_last_edge[link][leaving_vc[home]][leaving_index[home]] + LATENCY_LIMIT
           <= leaving_header_edge[home]) begin
      int cycles;
      cycles = cycle - leaving_header_edge[home] + 1;
      timed_packets[link]++;
      timed_flits[link] += leaving_flits[home];
      timed_cycles[link] += cycles;
      if (cycles > leaving_flits[home])
        gapped_packets[link]++;
    end
  endfunction

  always @(posedge core_clk)
    if (packet_timing_on) begin
      if (io_in_valid)
        packet_entering(0, int'(io_in_vc), io_in_flit);
      if (up_in_valid)
        packet_entering(1, int'(up_in_vc), up_in_flit);
      for (int l = 0; l < 2; l++) begin
        int home;
        home = timed_home[l];
        if (!req_out_accept[home])
          leaving_refused[home] = 1'b1;
        if (req_out_offer[home] && req_out_accept[home])
          packet_leaving(l, home, req_out_flit[home]);
      end
    end

  // PASS-THROUGH
  logic [287:0] pass_history[4];
  int pass_edges;

  function automatic logic [287:0] random_bus();
    logic [287:0] bus;
    for (int i = 0; i < 9; i++)
      bus[32 * i +: 32] = $urandom;
    return bus;
  endfunction

  initial pt_in = random_bus();

  always @(posedge core_clk) begin
    if (pass_edges >= 2 && pt_out !== pass_history[(pass_edges - 2) % 4])
      fail($sformatf("pt_out is %h, expected %h", pt_out, pass_history[(pass_edges - 2) % 4]));
    pass_history[pass_edges % 4] = pt_in;
    pass_edges++;
    pt_in <= random_bus();
  end

  // REGISTER PORT MONITOR
  int reg_edge;
  int reg_fall_edge = -1000;
  int reg_rise_edge = -1000;
  bit reg_pin_low;
  bit reg_ack_before;
  bit reg_started;

  always @(posedge reg_clk) begin
    if (!reg_rst_n && !reg_pin_low) begin
      reg_fall_edge = reg_edge;
      reg_pin_low = 1'b1;
    end else if (reg_rst_n && reg_pin_low) begin
      reg_rise_edge = reg_edge;
      reg_pin_low = 1'b0;
      reg_started = 1'b1;
    end
    if (reg_edge >= reg_fall_edge + 3 && (reg_pin_low || reg_edge <= reg_rise_edge + 2) && reg_ack)
      fail("reg_ack is high during register reset");
    if (reg_started && !reg_pin_low && reg_edge > reg_rise_edge + 2 && reg_ack && !reg_ack_before && !reg_req)
      fail("reg_ack rose without reg_req");
    reg_ack_before = reg_ack;
    reg_edge++;
  end

  // REGISTER HOST
  bit host_abandoned;

  // The host drives on the falling reg_clk edge and samples on the rising one.
  task automatic reg_handshake(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_value, output bit completed,
                            input int remap_port = -1, input int remap_window = 0, input int remap_field = 0,
                            input int slack = 0);
    int waited;
    bit core_reset_met;
    completed = 1'b0;
    read_value = '0;
    @(negedge reg_clk);
    while (!reg_rst_n || reg_ack)
      @(negedge reg_clk);
    if (remap_port >= 0)
      window_write_begin(remap_port, remap_window, remap_field, data);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;
    core_reset_met = core_pin_low || cycle - core_rise_edge < 24;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (core_pin_low)
        core_reset_met = 1'b1;
      if (!reg_rst_n) begin
        host_abandoned = 1'b1;
        return;
      end
      if (reg_ack)
        break;
      if (waited > 300) begin
        fail($sformatf("reg_ack did not rise for address %h", address));
        return;
      end
    end
    if (!core_reset_met && waited > 10 + slack)
      fail($sformatf("reg_ack rose %0d reg_clk cycles after reg_req", waited));
    read_value = reg_rdata;
    if (remap_port >= 0)
      window_write_end(remap_port);
    @(negedge reg_clk);
    reg_req = 1'b0;

    waited = 0;
    forever begin
      @(posedge reg_clk);
      waited++;
      if (!reg_rst_n) begin
        host_abandoned = 1'b1;
        return;
      end
      if (!reg_ack)
        break;
      if (waited > 300) begin
        fail($sformatf("reg_ack did not fall for address %h", address));
        return;
      end
    end
    if (!core_reset_met && waited > 10)
      fail($sformatf("reg_ack fell %0d reg_clk cycles after reg_req", waited));
    completed = 1'b1;
  endtask

  // One host process runs every access. Callers queue a job and wait for it, which keeps the
  // handshake in one place instead of expanded at each call.
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    int remap_port;
    int remap_window;
    int remap_field;
    int slack;
    bit may_abandon;
  } reg_job_t;

  reg_job_t reg_jobs[$];
  int reg_jobs_taken;
  int reg_jobs_done;
  logic [31:0] reg_results[int];
  bit reg_completions[int];

  initial begin : register_host
    reg_job_t job;
    logic [31:0] value;
    bit completed;
    forever begin
      wait (reg_jobs.size() > 0);
      job = reg_jobs.pop_front();
      reg_handshake(job.write, job.address, job.data, value, completed, job.remap_port, job.remap_window,
                    job.remap_field, job.slack);
      if (!completed && !job.may_abandon)
        fail($sformatf("register access to %h did not complete", job.address));
      reg_results[reg_jobs_done] = value;
      reg_completions[reg_jobs_done] = completed;
      reg_jobs_done++;
    end
  end

  function automatic int queue_register(input bit write, input logic [7:0] address, input logic [31:0] data,
                                        input int remap_port = -1, input int remap_window = 0,
                                        input int remap_field = 0, input int slack = 0,
                                        input bit may_abandon = 1'b0);
    reg_jobs.push_back('{write, address, data, remap_port, remap_window, remap_field, slack, may_abandon});
    return reg_jobs_taken++;
  endfunction

  task automatic wait_register(input int index, output logic [31:0] read_value, output bit completed);
    wait (reg_jobs_done > index);
    read_value = reg_results[index];
    completed = reg_completions[index];
  endtask

  task automatic reg_write_word(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit completed;
    wait_register(queue_register(1'b1, address, data), unused, completed);
  endtask

  task automatic reg_read_word(input logic [7:0] address, output logic [31:0] data);
    bit completed;
    wait_register(queue_register(1'b0, address, '0), data, completed);
  endtask

  task automatic reg_expect(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    reg_read_word(address, value);
    if (value !== expected)
      fail($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  // An access that a register reset may cut short, with extra reg_clk cycles allowed for its ack.
  task automatic reg_try(input bit write, input logic [7:0] address, input logic [31:0] data, input int slack,
                         output logic [31:0] read_value, output bit completed);
    wait_register(queue_register(write, address, data, -1, 0, 0, slack, 1'b1), read_value, completed);
  endtask

  // Unused bits carry noise, which the block must drop.
  function automatic int queue_window_write(input int port, input int window, input int field, input logic [31:0] value);
    logic [31:0] noise;
    noise = $urandom;
    if (field == FIELD_CTRL)
      value = {noise[31:4], value[3:0]};
    else
      value = {noise[31:28], value[27:0]};
    return queue_register(1'b1, window_address(port, window, field), value, port, window, field);
  endfunction

  task automatic window_write(input int port, input int window, input int field, input logic [31:0] value);
    logic [31:0] unused;
    bit completed;
    wait_register(queue_window_write(port, window, field, value), unused, completed);
  endtask

  // Software order: disable, then LOW and CTRL, then HIGH. Returns the last job, -1 for none.
  function automatic int queue_set_window(input int port, input int window, input logic [27:0] low,
                                          input logic [27:0] high, input int target, input bit fast);
    logic [3:0] ctrl;
    int last;
    ctrl = {fast, 3'(target)};
    last = -1;
    if (window_high[0][port][window] != 0 && (window_low[0][port][window] != low || window_ctrl[0][port][window] != ctrl))
      last = queue_window_write(port, window, FIELD_HIGH, 0);
    if (window_low[0][port][window] != low)
      last = queue_window_write(port, window, FIELD_LOW, 32'(low));
    if (window_ctrl[0][port][window] != ctrl)
      last = queue_window_write(port, window, FIELD_CTRL, 32'(ctrl));
    if (window_high[0][port][window] != high)
      last = queue_window_write(port, window, FIELD_HIGH, 32'(high));
    return last;
  endfunction

  task automatic set_window(input int port, input int window, input logic [27:0] low, input logic [27:0] high,
                            input int target, input bit fast);
    logic [31:0] unused;
    bit completed;
    int last;
    last = queue_set_window(port, window, low, high, target, fast);
    if (last >= 0)
      wait_register(last, unused, completed);
  endtask

  // ADDRESS PLAN
  // Region pages: target + 1 in [27:24], the source in [23:20], an index in [19:16], and an offset
  // below that which varies the low bits of the window words.
  function automatic logic [27:0] region(input int target, input int source, input int index);
    logic [15:0] offset;
    offset = 16'((target * 7919 + source * 104729 + index * 1299709) * 40503) & 16'hFE00;
    return 28'(((target + 1) << 24) | (source << 20) | (index << 16)) | 28'(offset);
  endfunction

  function automatic logic [39:0] region_address(input int target, input int source, input int index);
    return {region(target, source, index), 12'h000};
  endfunction

  task automatic map_window(input int port, input int window, input int target, input bit fast, input int index);
    set_window(port, window, region(target, port, index), region(target, port, index) + 28'hFF, target, fast);
  endtask

  // TRAFFIC TASKS
  function automatic void add_traffic(input int port, input logic [27:0] first_page, input int pages, input int vc,
                                      input int read_pct, input int lengths);
    traffic_range_t range;
    range.first_page = first_page;
    range.pages = pages;
    range.vc = vc;
    range.read_pct = read_pct;
    range.lengths = lengths;
    push_traffic(port, range);
  endfunction

  // Requests that a link partner generated but has not sent yet are dropped with the old traffic.
  function automatic void clear_traffic();
    for (int p = 0; p < PORTS; p++) begin
      traffic[p] = {};
      traffic_on[p] = 1'b0;
    end
    stimulus[PORT_IO] = {};
    stimulus[PORT_UP] = {};
  endfunction

  function automatic void start_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = traffic[p].size() > 0;
  endfunction

  function automatic void stop_traffic();
    for (int p = 0; p < PORTS; p++)
      traffic_on[p] = 1'b0;
  endfunction

  function automatic void send(input int port, input logic [1:0] command, input logic [4:0] length,
                               input logic [39:0] address, input int vc = 1);
    request_t request;
    request = '0;
    request.command = command;
    request.length = length;
    request.address = address;
    request.id = 5'($urandom);
    request.vc = 2'(vc);
    push_stimulus(port, request);
  endfunction

  function automatic bit sources_busy();
    for (int p = 0; p < PORTS; p++)
      if (stimulus[p].size() > 0 || traffic_on[p])
        return 1'b1;
    return 1'b0;
  endfunction

  task automatic run_cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_idle(input int limit = 8000, input int settle = 64);
    int waited;
    int quiet;
    waited = 0;
    quiet = 0;
    while (quiet < settle) begin
      @(posedge core_clk);
      waited++;
      if (sources_busy() || !only_dropped_open())
        quiet = 0;
      else
        quiet++;
      if (waited > limit) begin
        report_open();
        fail("traffic did not drain: a flit was lost or the block stalled");
        return;
      end
    end
    settle_dropped();
  endtask

  task automatic check_status();
    for (int p = 0; p < PORTS; p++)
      reg_expect(status_address(p), {16'(write_misses[p]), 16'(read_misses[p])});
  endtask

  task automatic check_credits_at_rest();
    for (int v = 0; v < VCS; v++) begin
      if (u_io_partner.credits[v] != DUT_ALLOTMENT[v])
        fail($sformatf("I/O partner holds %0d credits on VC %0d at rest, expected %0d", u_io_partner.credits[v], v,
                       DUT_ALLOTMENT[v]));
      if (u_up_partner.credits[v] != DUT_ALLOTMENT[v])
        fail($sformatf("uplink partner holds %0d credits on VC %0d at rest, expected %0d", u_up_partner.credits[v], v,
                       DUT_ALLOTMENT[v]));
    end
  endtask

  // SETTINGS
  function automatic void default_settings();
    for (int p = 0; p < PORTS; p++) begin
      request_gap_pct[p] = 0;
      response_gap_pct[p] = 0;
      home_delay[p] = 2;
      home_shuffle[p] = 1'b0;
      home_interleave[p] = 1'b0;
      home_error_pct[p] = 0;
      home_error_plan[p] = {};
      offer_in_reset[p] = 1'b0;
    end
    for (int p = 0; p < CPU_PORTS; p++) begin
      req_out_ready_pct[p] = 100;
      rsp_out_ready_pct[p] = 100;
      rsp_out_ready_period[p] = 0;
    end
    for (int l = 0; l < 2; l++) begin
      link_credit_delay[l] = 0;
      link_credit_spread[l] = 0;
      for (int v = 0; v < VCS; v++) begin
        link_allotment[l][v] = 16;
        link_credit_hold[l][v] = 1'b0;
      end
    end
    clear_traffic();
  endfunction

  function automatic void busy_settings();
    for (int p = 0; p < PORTS; p++) begin
      request_gap_pct[p] = 20;
      response_gap_pct[p] = 10;
      home_delay[p] = $urandom_range(12);
      home_shuffle[p] = 1'b1;
      home_interleave[p] = p % 2 == 0;
      home_error_pct[p] = 10;
    end
    for (int p = 0; p < CPU_PORTS; p++) begin
      req_out_ready_pct[p] = 70;
      rsp_out_ready_pct[p] = 70;
    end
    for (int l = 0; l < 2; l++)
      link_credit_delay[l] = $urandom_range(6);
  endfunction

  // RESETS
  // Each release happens at a falling core edge, offsets in core cycles from the core release.
  task automatic release_core(input int io_offset = 0, input int up_offset = 0);
    int first;
    int last;
    first = io_offset < up_offset ? io_offset : up_offset;
    first = first < 0 ? first : 0;
    last = io_offset > up_offset ? io_offset : up_offset;
    last = last > 0 ? last : 0;
    for (int k = first; k <= last; k++) begin
      @(negedge core_clk);
      if (k == 0)
        core_rst_n = 1'b1;
      if (k == io_offset)
        link_rst_n[0] = 1'b1;
      if (k == up_offset)
        link_rst_n[1] = 1'b1;
    end
  endtask

  task automatic assert_core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    link_rst_n = 2'b00;
  endtask

  task automatic wait_links_up();
    int waited;
    waited = 0;
    while (!(u_io_partner.allotment_edge >= 0 && cycle > u_io_partner.allotment_edge + 50
             && u_up_partner.allotment_edge >= 0 && cycle > u_up_partner.allotment_edge + 50)) begin
      @(posedge core_clk);
      waited++;
      if (waited > 2000) begin
        fail("link allotments did not arrive");
        return;
      end
    end
  endtask

  task automatic power_up(input int io_offset = 0, input int up_offset = 0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    link_rst_n = 2'b00;
    scan_en = 1'b0;
    scan_in = '0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    repeat (12) @(negedge core_clk);
    fork
      begin
        while (!reg_pin_low || reg_edge < reg_fall_edge + 4)
          @(negedge reg_clk);
        reg_rst_n = 1'b1;
      end
      release_core(io_offset, up_offset);
    join
    wait_links_up();
  endtask

  // LATENCY REPORT
  function automatic int latency_figure(input bit require_all);
    int worst;
    worst = 0;
    for (int a = 0; a < PORTS; a++) begin
      string line;
      line = $sformatf("latency from port %0d: requests", a);
      for (int b = 0; b < PORTS; b++)
        line = {line, $sformatf(" %0d", latency_request[a][b])};
      line = {line, ", responses"};
      for (int b = 0; b < PORTS; b++)
        line = {line, $sformatf(" %0d", latency_response[a][b])};
      line = {line, $sformatf(", read miss %0d", latency_miss[a])};
      $display("%s", line);
      for (int b = 0; b < PORTS; b++) begin
        if (require_all && (latency_request[a][b] < 0 || latency_response[a][b] < 0))
          fail($sformatf("latency of pair %0d to %0d was not measured", a, b));
        if (latency_request[a][b] > worst)
          worst = latency_request[a][b];
        if (latency_response[a][b] > worst)
          worst = latency_response[a][b];
      end
      if (require_all && latency_miss[a] < 0)
        fail($sformatf("read miss latency of port %0d was not measured", a));
      if (latency_miss[a] > worst)
        worst = latency_miss[a];
    end
    return worst;
  endfunction

  // READ INTERVALS
  function automatic real read_interval(input int port, input int from_edge);
    int first;
    int last;
    int count;
    first = -1;
    last = -1;
    count = 0;
    foreach (completion_edges[port][i]) begin
      if (completion_edges[port][i] < from_edge)
        continue;
      if (first < 0)
        first = completion_edges[port][i];
      last = completion_edges[port][i];
      count++;
    end
    if (count < 2)
      return 1.0e6;
    return real'(last - first) / real'(count - 1);
  endfunction

  function automatic void clear_completions();
    for (int p = 0; p < CPU_PORTS; p++)
      completion_edges[p] = {};
  endfunction

  // DIRECTED
  task automatic check_register_map();
    logic [7:0] unused_addresses[$];
    logic [31:0] values[WINDOWS][3];
    reg_expect(REG_ID, ID_VALUE);
    reg_write_word(REG_ID, 32'h0);
    reg_expect(REG_ID, ID_VALUE);
    reg_write_word(status_address(0), 32'hFFFF_FFFF);
    reg_write_word(status_address(PORT_UP), 32'hFFFF_FFFF);
    for (int p = 0; p < PORTS; p++)
      reg_expect(status_address(p), 32'h0);
    unused_addresses = '{8'h01, 8'h13, 8'h6F, 8'h70, 8'h86, 8'hFF};
    foreach (unused_addresses[i]) begin
      reg_write_word(unused_addresses[i], 32'hFFFF_FFFF);
      reg_expect(unused_addresses[i], 32'h0);
    end

    // Random words through the windows of port 0, then disabled again
    for (int p = 0; p < 1; p++) begin
      for (int w = 0; w < WINDOWS; w++)
        for (int f = 0; f < 3; f++) begin
          values[w][f] = $urandom;
          reg_write_word(window_address(p, w, f), values[w][f]);
        end
      for (int w = 0; w < WINDOWS; w++)
        for (int f = 0; f < 3; f++)
          reg_expect(window_address(p, w, f), values[w][f] & (f == FIELD_CTRL ? 32'hF : 32'h0FFF_FFFF));
      for (int w = 0; w < WINDOWS; w++) begin
        reg_write_word(window_address(p, w, FIELD_HIGH), 32'h0);
        for (int s = 0; s < 2; s++) begin
          window_low[s][p][w] = values[w][FIELD_LOW][27:0];
          window_ctrl[s][p][w] = values[w][FIELD_CTRL][3:0];
        end
      end
    end
  endtask

  // Every window word reads back what the model holds
  task automatic check_windows();
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WINDOWS; w++) begin
        reg_expect(window_address(p, w, FIELD_LOW), {4'h0, window_low[0][p][w]});
        reg_expect(window_address(p, w, FIELD_HIGH), {4'h0, window_high[0][p][w]});
        reg_expect(window_address(p, w, FIELD_CTRL), {28'h0, window_ctrl[0][p][w]});
      end
  endtask

  function automatic int directed_target(input int pass, input int port, input int window);
    if (pass == 0)
      return (port + window + 1) % PORTS;
    return (port + window + 5) % PORTS;
  endfunction

  task automatic test_directed();
    logic [27:0] page;
    power_up();
    check_register_map();

    // Every window of every port, then windows 0 and 1 again to reach the last two targets
    for (int pass = 0; pass < 2; pass++) begin
      int windows;
      windows = pass == 0 ? WINDOWS : 2;
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < windows; w++)
          map_window(p, w, directed_target(pass, p, w), (w + pass) % 2 == 0, 4 * pass + w);
      if (pass == 0)
        check_windows();
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < windows; w++) begin
          logic [39:0] base;
          int vc;
          base = region_address(directed_target(pass, p, w), p, 4 * pass + w) + 40'(64 * $urandom_range(1000));
          base[2:0] = 3'($urandom_range(7));
          vc = 1 + w % 2;
          send(p, CMD_WRITE, 7, base, vc);
          send(p, CMD_READ, 7, base, vc);
          send(p, CMD_WRITE, 0, base + 40'h1_0000, vc);
          send(p, CMD_READ, 0, base + 40'h1_0000, vc);
          send(p, CMD_READ, 31, base + 40'h2_0000, vc);
          send(p, CMD_WRITE, 31, base + 40'h2_0000, vc);
          send(p, CMD_READ, 31, base + 40'h2_0000, vc);
          send(p, CMD_READ, 8, base + 40'h3_0000, vc);
          send(p, CMD_WRITE, 2, base + 40'h4_0000, vc);
          send(p, CMD_READ, 2, base + 40'h4_0000, vc);
        end
      wait_idle();
    end

    // Error bits from every home, window 0 of the next port leads there
    for (int h = 0; h < PORTS; h++) begin
      int requester;
      logic [39:0] base;
      requester = (h + 1) % PORTS;
      base = region_address(h, requester, 4) + 40'h8_0000;
      home_error_plan[h] = '{1, 0, 3, ERROR_ALL, -1, 2, 7};
      for (int i = 0; i < 4; i++)
        send(requester, CMD_READ, 7, base + 40'(64 * i), 1);
      send(requester, CMD_READ, 31, base + 40'h1000, 1);
      send(requester, CMD_READ, 3, base + 40'h2000, 1);
      send(requester, CMD_READ, 31, base + 40'h3000, 1);
    end
    wait_idle();

    // Misses and page boundaries of window 0
    for (int p = 0; p < PORTS; p++) begin
      send(p, CMD_READ, 7, region_address(0, 15, 15), 1);
      send(p, CMD_WRITE, 7, region_address(0, 15, 15), 2);
      send(p, CMD_READ, 31, region_address(0, 15, 15), 2);
      page = region(directed_target(1, p, 0), p, 4);
      send(p, CMD_WRITE, 7, {page + 28'hFF, 12'hFC0}, 1);
      send(p, CMD_READ, 0, {page, 12'h000}, 1);
      send(p, CMD_WRITE, 7, {page + 28'hFF, 12'hFE0}, 1);
      send(p, CMD_READ, 7, {page - 28'h1, 12'hFF8}, 1);
    end
    wait_idle();
    check_status();
    check_credits_at_rest();
  endtask

  // WORKLOAD
  // Each reader streams 64-byte lines through window 0 from one home.
  task automatic read_phase(input string name, input int readers[3], input int homes[3], input int index,
                            input bit side_traffic, inout real worst);
    string line;
    int start;
    clear_traffic();
    for (int i = 0; i < 3; i++) begin
      if (readers[i] < 0)
        continue;
      map_window(readers[i], 0, homes[i], 1'b1, index);
      add_traffic(readers[i], region(homes[i], readers[i], index), 0, 1, 100, LENGTH_LINE);
      traffic_next_line[readers[i]] = region_address(homes[i], readers[i], index);
    end
    if (side_traffic) begin
      map_window(1, 1, 2, 1'b0, index);
      map_window(2, 1, 1, 1'b1, index);
      add_traffic(1, region(2, 1, index), 256, 1, 50, LENGTH_ANY);
      add_traffic(2, region(1, 2, index), 256, 1, 50, LENGTH_ANY);
    end
    start_traffic();
    run_cycles(200);
    clear_completions();
    measure_on = 1'b1;
    start = cycle;
    fork
      run_cycles(1000);
      begin
        logic [31:0] value;
        while (cycle < start + 900)
          reg_read_word(status_address($urandom_range(PORTS - 1)), value);
      end
    join
    measure_on = 1'b0;
    stop_traffic();
    line = $sformatf("phase %s:", name);
    for (int i = 0; i < 3; i++) begin
      real interval;
      if (readers[i] < 0)
        continue;
      interval = read_interval(readers[i], start);
      line = {line, $sformatf(" CPU%0d from port %0d %0.3f", readers[i], homes[i], interval)};
      if (interval > worst)
        worst = interval;
    end
    $display("%s cycles per read", line);
    wait_idle();
  endtask

  task automatic test_workload();
    real worst;
    worst = 0.0;
    power_up();
    for (int p = 0; p < PORTS; p++)
      home_delay[p] = 1;
    read_phase("A", '{0, 1, 2}, '{PORT_IO, PORT_UP, 3}, 1, 1'b0, worst);
    read_phase("B", '{3, 2, 1}, '{PORT_IO, PORT_UP, 0}, 2, 1'b0, worst);
    read_phase("C", '{0, 3, -1}, '{PORT_UP, PORT_IO, 0}, 3, 1'b1, worst);
    check_status();
    check_credits_at_rest();
    $display("FIGURE read_interval_cycles %0.3f", worst);
  endtask

  // PERMUTATION
  task automatic test_permutation();
    int partner[PORTS];
    real lowest;
    power_up();
    partner = '{1, 0, 3, 2, PORT_UP, PORT_IO};
    for (int p = 0; p < CPU_PORTS; p++) begin
      map_window(p, 0, partner[p], 1'b1, 0);
      map_window(p, 1, partner[p], 1'b0, 1);
    end
    for (int p = PORT_IO; p <= PORT_UP; p++)
      map_window(p, 0, partner[p], 1'b0, 0);

    // The links read from each other first and are answered late, so VC 0 has data to back up
    for (int p = PORT_IO; p <= PORT_UP; p++) begin
      add_traffic(p, region(partner[p], p, 0), 256, 3, 100, LENGTH_LONG);
      home_delay[p] = 150;
    end
    start_traffic();
    run_cycles(150);
    clear_traffic();
    for (int p = 0; p < CPU_PORTS; p++) begin
      add_traffic(p, region(partner[p], p, 0), 256, 1, 0, LENGTH_LONG);
      add_traffic(p, region(partner[p], p, 1), 256, 1, 0, LENGTH_LONG);
    end
    for (int p = PORT_IO; p <= PORT_UP; p++)
      add_traffic(p, region(partner[p], p, 0), 256, 3, 0, LENGTH_LONG);

    // Stall every output until the inputs back up into the SRAM
    for (int p = 0; p < CPU_PORTS; p++)
      req_out_ready_pct[p] = 0;
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < VCS; v++)
        link_credit_hold[l][v] = 1'b1;
    start_traffic();
    run_cycles(600);
    for (int v = 0; v < VCS; v++) begin
      if (u_io_partner.credits[v] != 0)
        fail($sformatf("VC %0d of the I/O input did not back up during the stall (%0d credits left)", v,
                       u_io_partner.credits[v]));
      if (u_up_partner.credits[v] != 0)
        fail($sformatf("VC %0d of the uplink input did not back up during the stall (%0d credits left)", v,
                       u_up_partner.credits[v]));
    end
    repeat (50) begin
      @(posedge core_clk);
      if ({cpu0_req_in_ready, cpu1_req_in_ready, cpu2_req_in_ready, cpu3_req_in_ready} != 4'b0000)
        fail("a CPU input did not back up during the stall");
    end

    // Release and count flits at every output
    for (int p = 0; p < CPU_PORTS; p++)
      req_out_ready_pct[p] = 100;
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < VCS; v++)
        link_credit_hold[l][v] = 1'b0;
    run_cycles(60);
    for (int p = 0; p < PORTS; p++)
      output_flits[p] = 0;
    measure_on = 1'b1;
    run_cycles(500);
    measure_on = 1'b0;
    lowest = 1.0e6;
    for (int p = 0; p < PORTS; p++) begin
      real rate;
      rate = real'(output_flits[p]) / 500.0;
      $display("output %0d: %0d flits in 500 cycles (%0.3f per cycle)", p, output_flits[p], rate);
      if (rate < lowest)
        lowest = rate;
    end
    stop_traffic();
    for (int p = PORT_IO; p <= PORT_UP; p++)
      home_delay[p] = 2;
    wait_idle();
    check_credits_at_rest();
    $display("FIGURE output_flits_per_cycle %0.3f", lowest);
    if (lowest < 1.0)
      fail($sformatf("an output carried %0.3f flits per cycle from backed-up inputs, not one", lowest));
    link_vc_mix();
  endtask

  // Each link writes into a CPU output of its own on VC 1 and VC 2, interleaved flit by flit on the
  // wire. req_out does not interleave packets, so at a packet end the other VC, which may hold only
  // its header in the head queue, must follow without a gap.
  localparam int MIX_BURSTS = 6;
  localparam int MIX_BURST_CYCLES = 400;

  task automatic link_vc_mix();
    int homes[2];
    real lowest;
    homes = '{2, 0};
    clear_traffic();
    for (int l = 0; l < 2; l++) begin
      map_window(PORT_IO + l, 1, homes[l], 1'b0, 2);
      add_traffic(PORT_IO + l, region(homes[l], PORT_IO + l, 2), 256, 3, 0, LENGTH_SHORT);
      timed_home[l] = homes[l];
    end

    // A few hundred cycles into the traffic one VC of a link holds most of its allotment and the
    // other passes straight through, and packet ends then stop needing the hand-over. Each burst
    // therefore starts from an idle block, and short packets give many packet ends.
    start_packet_timing();
    repeat (MIX_BURSTS) begin
      packet_counting_on = 1'b1;
      start_traffic();
      run_cycles(MIX_BURST_CYCLES);
      packet_counting_on = 1'b0;
      stop_traffic();
      wait_idle();
    end
    packet_timing_on = 1'b0;
    check_credits_at_rest();

    // A packet counts once all its flits were at the link input LATENCY_LIMIT edges before its
    // header left. The input then supplies it and ready is high, so the Throughput rule gives one
    // flit per cycle from header to last flit.
    lowest = 1.0e6;
    for (int l = 0; l < 2; l++) begin
      real rate;
      rate = timed_cycles[l] > 0 ? real'(timed_flits[l]) / real'(timed_cycles[l]) : 0.0;
      $display("output %0d from port %0d: %0d complete packets, %0d flits in %0d cycles (%0.4f per cycle), %0d with a gap",
               homes[l], PORT_IO + l, timed_packets[l], timed_flits[l], timed_cycles[l], rate, gapped_packets[l]);
      if (timed_packets[l] < 20)
        fail($sformatf("only %0d packets from port %0d were complete in the block before they left", timed_packets[l],
                       PORT_IO + l));
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE mixed_vc_flits_per_cycle %0.4f", lowest);
    if (lowest < 1.0)
      fail($sformatf("a req_out fed by one link on VC 1 and 2 carried %0.4f flits per cycle within complete packets",
                     lowest));
  endtask

  // LATENCY
  task automatic test_latency();
    int worst;
    power_up();
    clear_latency();
    for (int pass = 0; pass < 2; pass++) begin
      int windows;
      windows = pass == 0 ? 4 : 2;
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < windows; w++)
          map_window(p, w, directed_target(pass, p, w), w % 2 == 0, 4 * pass + w);
      for (int p = 0; p < PORTS; p++)
        for (int w = 0; w < windows; w++) begin
          logic [39:0] address;
          address = region_address(directed_target(pass, p, w), p, 4 * pass + w) + 40'h40;
          send(p, CMD_WRITE, 7, address, 1 + w % 2);
          wait_idle(2000, 12);
          send(p, CMD_READ, 7, address, 2 - w % 2);
          wait_idle(2000, 12);
        end
    end
    for (int p = 0; p < PORTS; p++) begin
      send(p, CMD_READ, 7, region_address(0, 15, 15), 1);
      wait_idle(2000, 12);
    end
    worst = latency_figure(1'b1);
    $display("FIGURE header_latency_cycles %0d", worst);
    if (worst > LATENCY_LIMIT)
      fail($sformatf("header latency of %0d cycles is above the limit of %0d", worst, LATENCY_LIMIT));
  endtask

  // CORE RESET
  task automatic reset_traffic_setup();
    clear_traffic();
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 2; w++) begin
        map_window(p, w, (p + w + 1) % PORTS, w % 2 == 0, w);
        add_traffic(p, region((p + w + 1) % PORTS, p, w), 256, p < CPU_PORTS ? 1 : 3, 40, LENGTH_ANY);
      end
      add_traffic(p, region(0, 15, 15), 16, p < CPU_PORTS ? 1 : 2, 50, LENGTH_SHORT);
    end
  endtask

  // Every window word reads zero except one LOW word, or only the HIGH words when not full.
  task automatic check_windows_after_reset(input int port, input int window, input logic [31:0] value,
                                           input bit full);
    for (int p = 0; p < PORTS; p++)
      for (int w = 0; w < WINDOWS; w++)
        for (int f = 0; f < 3; f++)
          if (full || f == FIELD_HIGH || (p == port && w == window))
            reg_expect(window_address(p, w, f), (p == port && w == window && f == FIELD_LOW) ? value : 32'h0);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    power_up();
    busy_settings();
    for (int p = 0; p < CPU_PORTS; p++)
      offer_in_reset[p] = 1'b1;
    reset_traffic_setup();
    window_write(5, 3, FIELD_LOW, 32'h123_4567);
    start_traffic();
    run_cycles(400);

    // A read taken before the reset returns the old value
    fork
      reg_read_word(window_address(5, 3, FIELD_LOW), value);
      begin
        wait (reg_req === 1'b1);
        repeat (3) @(negedge reg_clk);
        assert_core_reset();
      end
    join
    if (value !== 32'h123_4567)
      fail($sformatf("register read across core reset returned %h, expected 1234567", value));

    // A write that arrives during the reset waits and stands. The links leave reset after the block.
    while (cycle < core_fall_edge + 6)
      @(posedge core_clk);
    fork
      window_write(0, 3, FIELD_LOW, 32'h0AB_CDEF);
      begin
        run_cycles(40);
        release_core(30, 30);
      end
    join
    wait_links_up();
    run_cycles(200);
    check_windows_after_reset(0, 3, 32'h0AB_CDEF, 1'b1);
    stop_traffic();
    wait_idle();
    check_status();
    check_credits_at_rest();

    // Hits again, then a write taken before the second reset
    reset_traffic_setup();
    start_traffic();
    run_cycles(400);
    fork
      reg_write_word(window_address(1, 3, FIELD_LOW), 32'h0FE_DCBA);
      begin
        wait (reg_req === 1'b1);
        repeat (3) @(negedge reg_clk);
        assert_core_reset();
      end
    join

    // The links leave reset first. A register access starts in the first reg_clk cycle after.
    run_cycles(60);
    fork
      release_core(-20, -20);
      begin
        wait (core_rst_n === 1'b1);
        window_write(2, 3, FIELD_LOW, 32'h055_5555);
      end
    join
    reg_expect(window_address(2, 3, FIELD_LOW), 32'h055_5555);
    reg_expect(window_address(1, 3, FIELD_LOW), 32'h0);
    wait_links_up();
    run_cycles(200);
    check_windows_after_reset(2, 3, 32'h055_5555, 1'b0);
    stop_traffic();
    wait_idle();
    check_status();
    check_credits_at_rest();
  endtask

  // REGISTER RESET
  // The host holds reg_req low through the reset. Release comes just after a rising edge.
  task automatic reg_reset_pulse(input int cycles);
    @(negedge reg_clk);
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
    repeat (cycles) @(posedge reg_clk);
    #1;
    reg_rst_n = 1'b1;
  endtask

  task automatic test_reg_reset();
    logic [31:0] value;
    logic [31:0] unused;
    bit completed;
    power_up();
    busy_settings();
    reset_traffic_setup();
    start_traffic();
    run_cycles(300);

    // A write abandoned early may or may not have been taken
    host_abandoned = 1'b0;
    fork
      reg_try(1'b1, window_address(5, 3, FIELD_LOW), 32'h011_1111, 0, unused, completed);
      begin
        wait (reg_req === 1'b1);
        reg_reset_pulse(6);
      end
    join
    if (!host_abandoned)
      fail("register write completed although register reset cut it short");
    reg_try(1'b1, window_address(4, 3, FIELD_LOW), 32'h022_2222, 3, unused, completed);
    if (!completed)
      fail("register write in the first cycle after register reset did not complete");
    reg_expect(window_address(4, 3, FIELD_LOW), 32'h022_2222);
    reg_read_word(window_address(5, 3, FIELD_LOW), value);
    if (value !== 32'h0 && value !== 32'h011_1111)
      fail($sformatf("window word written across register reset reads %h", value));

    // A write that the core side has taken stands
    @(negedge reg_clk);
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = window_address(3, 3, FIELD_LOW);
    reg_wdata = 32'h033_3333;
    do
      @(posedge reg_clk);
    while (!reg_ack);
    reg_reset_pulse(5);
    reg_try(1'b0, window_address(3, 3, FIELD_LOW), '0, 3, value, completed);
    if (!completed || value !== 32'h033_3333)
      fail($sformatf("write taken before register reset reads %h, expected 3333333", value));

    // A read abandoned, then the ID in the first cycle after
    run_cycles(100);
    host_abandoned = 1'b0;
    fork
      reg_try(1'b0, REG_ID, '0, 0, value, completed);
      begin
        wait (reg_req === 1'b1);
        @(posedge reg_clk);
        reg_reset_pulse(4);
      end
    join
    reg_try(1'b0, REG_ID, '0, 3, value, completed);
    if (!completed || value !== ID_VALUE)
      fail($sformatf("ID read in the first cycle after register reset returned %h", value));

    run_cycles(300);
    stop_traffic();
    wait_idle();
    check_status();
    check_credits_at_rest();

    // A write that waits through a core reset is dropped by a register reset that starts three
    // core cycles before the core reset ends
    assert_core_reset();
    run_cycles(8);
    host_abandoned = 1'b0;
    fork
      reg_try(1'b1, window_address(2, 1, FIELD_LOW), 32'h044_4444, 0, unused, completed);
      begin
        wait (reg_req === 1'b1);
        repeat (4) @(posedge reg_clk);
        fork
          reg_reset_pulse(4);
          begin
            wait (reg_rst_n === 1'b0);
            run_cycles(3);
            release_core();
          end
        join
      end
    join
    if (!host_abandoned)
      fail("register write waiting through core reset completed although register reset cut it short");
    wait_links_up();
    reg_expect(window_address(2, 1, FIELD_LOW), 32'h0);
    check_credits_at_rest();
  endtask

  // MISSES
  task automatic test_misses();
    power_up();
    home_shuffle = '{1, 1, 1, 1, 1, 1};

    // Adjacent windows, one covering their boundary, one after them with the same target
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] a;
      int vc;
      a = region((p + 1) % PORTS, p, 0);
      set_window(p, 0, a, a + 28'hF, (p + 1) % PORTS, 1'b1);
      set_window(p, 1, a + 28'h10, a + 28'h1F, (p + 2) % PORTS, 1'b0);
      set_window(p, 2, a + 28'h8, a + 28'h17, (p + 3) % PORTS, 1'b1);
      set_window(p, 3, a + 28'h20, a + 28'h2F, (p + 2) % PORTS, 1'b0);
      for (int c = 0; c < 2; c++) begin
        logic [1:0] command;
        command = c == 0 ? CMD_READ : CMD_WRITE;
        vc = 1 + c;
        send(p, command, 7, {a, 12'h100}, vc);
        send(p, command, 7, {a + 28'h10, 12'h000}, vc);
        send(p, command, 7, {a + 28'hF, 12'hFE0}, vc);
        send(p, command, 7, {a + 28'hF, 12'hFC0}, vc);
        send(p, command, 7, {a + 28'h1F, 12'hFE0}, vc);
        send(p, command, 7, {a + 28'h30, 12'h000}, vc);
        send(p, command, 0, {a - 28'h1, 12'hFF8}, vc);
        send(p, command, 1, {a - 28'h1, 12'hFF8}, vc);
        send(p, command, 31, {a + 28'h17, 12'hF00}, vc);
        send(p, command, 31, {a + 28'h30, 12'h000}, vc);
      end
      send(p, 2'd2, 7, {a, 12'h200}, 1);
      send(p, 2'd3, 3, {a + 28'h30, 12'h000}, 2);
      send(p, 2'd2, 31, {a + 28'h10, 12'h000}, 2);
    end
    wait_idle();
    check_status();

    // Disabled, inverted, top of the address space and targets above 5
    for (int p = 0; p < PORTS; p++) begin
      logic [27:0] b;
      b = region((p + 4) % PORTS, p, 1);
      window_write(p, 0, FIELD_HIGH, 0);
      window_write(p, 0, FIELD_LOW, 32'(b));
      set_window(p, 1, b + 28'h20, b + 28'h10, (p + 1) % PORTS, 1'b0);
      set_window(p, 2, 28'hFFF_FFF0, 28'hFFF_FFFF, (p + 2) % PORTS, 1'b1);
      set_window(p, 3, b + 28'h30, b + 28'h3F, 6 + p % 2, 1'b1);
      for (int c = 0; c < 2; c++) begin
        logic [1:0] command;
        command = c == 0 ? CMD_READ : CMD_WRITE;
        send(p, command, 7, {b, 12'h040}, 2);
        send(p, command, 7, {b + 28'h18, 12'h000}, 2);
        send(p, command, 7, {28'hFFF_FFFF, 12'hFC0}, 1);
        send(p, command, 7, {28'hFFF_FFFF, 12'hFE0}, 1);
        send(p, command, 0, {28'hFFF_FFFF, 12'hFF8}, 1);
        send(p, command, 7, {b + 28'h30, 12'h000}, 2);
      end
    end
    wait_idle();
    check_status();
    check_credits_at_rest();
  endtask

  // CREDITS
  task automatic test_credits();
    int waited;
    link_allotment[0] = '{3, 2, 4};
    link_allotment[1] = '{5, 1, 3};
    power_up(30, -20);

    // The partners' receivers run out of credit on every VC. Each held output VC has its own
    // source, so that no source waits behind another.
    map_window(0, 0, PORT_IO, 1'b1, 0);
    map_window(1, 0, PORT_IO, 1'b0, 0);
    map_window(3, 0, PORT_UP, 1'b1, 0);
    add_traffic(0, region(PORT_IO, 0, 0), 256, 1, 30, LENGTH_ANY);
    add_traffic(1, region(PORT_IO, 1, 0), 256, 1, 30, LENGTH_ANY);
    add_traffic(3, region(PORT_UP, 3, 0), 256, 1, 30, LENGTH_ANY);
    map_window(PORT_IO, 0, 2, 1'b0, 0);
    add_traffic(PORT_IO, region(2, PORT_IO, 0), 256, 1, 100, LENGTH_ANY);
    map_window(PORT_UP, 0, PORT_IO, 1'b0, 0);
    map_window(PORT_UP, 1, PORT_UP, 1'b0, 1);
    add_traffic(PORT_UP, region(PORT_IO, PORT_UP, 0), 256, 1, 100, LENGTH_ANY);
    add_traffic(PORT_UP, region(PORT_UP, PORT_UP, 1), 256, 2, 0, LENGTH_ANY);
    home_delay[PORT_IO] = 0;
    start_traffic();
    run_cycles(100);
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < VCS; v++)
        link_credit_hold[l][v] = 1'b1;
    for (int v = 0; v < VCS; v++) begin
      u_io_partner.drained[v] = 1'b0;
      u_up_partner.drained[v] = 1'b0;
    end
    waited = 0;
    while (!(u_io_partner.drained[0] && u_io_partner.drained[1] && u_io_partner.drained[2]
             && u_up_partner.drained[0] && u_up_partner.drained[1] && u_up_partner.drained[2])) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("the block did not use every credit of the partners' receivers (I/O %b%b%b, uplink %b%b%b)",
                       u_io_partner.drained[2], u_io_partner.drained[1], u_io_partner.drained[0],
                       u_up_partner.drained[2], u_up_partner.drained[1], u_up_partner.drained[0]));
        break;
      end
    end
    run_cycles(200);
    for (int l = 0; l < 2; l++)
      for (int v = 0; v < VCS; v++)
        link_credit_hold[l][v] = 1'b0;
    run_cycles(300);
    stop_traffic();
    wait_idle();
    check_credits_at_rest();

    // The partners' transmitters run out of the block's credit on every VC. Reads to the other
    // link's home go first and are answered late, into an output VC that is held.
    clear_traffic();
    map_window(PORT_IO, 0, 1, 1'b0, 4);
    map_window(PORT_IO, 1, PORT_UP, 1'b0, 5);
    map_window(PORT_UP, 0, 2, 1'b0, 4);
    map_window(PORT_UP, 1, PORT_IO, 1'b0, 5);
    add_traffic(PORT_IO, region(PORT_UP, PORT_IO, 5), 256, 3, 100, LENGTH_LONG);
    add_traffic(PORT_UP, region(PORT_IO, PORT_UP, 5), 256, 3, 100, LENGTH_LONG);
    home_delay[PORT_IO] = 150;
    home_delay[PORT_UP] = 150;
    start_traffic();
    run_cycles(120);
    clear_traffic();
    add_traffic(PORT_IO, region(1, PORT_IO, 4), 256, 3, 0, LENGTH_ANY);
    add_traffic(PORT_UP, region(2, PORT_UP, 4), 256, 3, 0, LENGTH_ANY);
    req_out_ready_pct[1] = 0;
    req_out_ready_pct[2] = 0;
    link_credit_hold[0][0] = 1'b1;
    link_credit_hold[1][0] = 1'b1;
    for (int v = 0; v < VCS; v++) begin
      u_io_partner.exhausted[v] = 1'b0;
      u_up_partner.exhausted[v] = 1'b0;
    end
    start_traffic();
    waited = 0;
    while (!(u_io_partner.exhausted[0] && u_io_partner.exhausted[1] && u_io_partner.exhausted[2]
             && u_up_partner.exhausted[0] && u_up_partner.exhausted[1] && u_up_partner.exhausted[2])) begin
      @(posedge core_clk);
      waited++;
      if (waited > 6000) begin
        fail($sformatf("the partners never ran out of the block's credit on every VC (I/O %b%b%b, uplink %b%b%b)",
                       u_io_partner.exhausted[2], u_io_partner.exhausted[1], u_io_partner.exhausted[0],
                       u_up_partner.exhausted[2], u_up_partner.exhausted[1], u_up_partner.exhausted[0]));
        break;
      end
    end
    run_cycles(200);
    req_out_ready_pct[1] = 100;
    req_out_ready_pct[2] = 100;
    link_credit_hold[0][0] = 1'b0;
    link_credit_hold[1][0] = 1'b0;
    home_delay[PORT_IO] = 2;
    home_delay[PORT_UP] = 2;
    run_cycles(200);
    stop_traffic();
    wait_idle();
    check_credits_at_rest();

    // Responses wait for VC 0 credit at a link output whose request VCs still have credit. Each
    // link reads from itself, from the other link and from a CPU. One output is held at a time,
    // so that responses to the other output do not block the input VC ahead of them.
    clear_traffic();
    map_window(PORT_IO, 2, PORT_IO, 1'b0, 7);
    map_window(PORT_IO, 3, 0, 1'b1, 7);
    map_window(PORT_UP, 2, PORT_UP, 1'b0, 7);
    map_window(PORT_UP, 3, 1, 1'b1, 7);
    add_traffic(PORT_IO, region(PORT_IO, PORT_IO, 7), 256, 3, 100, LENGTH_ANY);
    add_traffic(PORT_IO, region(PORT_UP, PORT_IO, 5), 256, 3, 100, LENGTH_ANY);
    add_traffic(PORT_IO, region(0, PORT_IO, 7), 256, 3, 100, LENGTH_ANY);
    add_traffic(PORT_UP, region(PORT_UP, PORT_UP, 7), 256, 3, 100, LENGTH_ANY);
    add_traffic(PORT_UP, region(PORT_IO, PORT_UP, 5), 256, 3, 100, LENGTH_ANY);
    add_traffic(PORT_UP, region(1, PORT_UP, 7), 256, 3, 100, LENGTH_ANY);
    start_traffic();
    for (int l = 0; l < 2; l++) begin
      link_credit_hold[l][0] = 1'b1;
      u_io_partner.drained[0] = 1'b0;
      u_up_partner.drained[0] = 1'b0;
      run_cycles(250);
      if (!(l == 0 ? u_io_partner.drained[0] : u_up_partner.drained[0]))
        fail($sformatf("responses did not use every VC 0 credit of link output %0d while its returns were held",
                       PORT_IO + l));
      link_credit_hold[l][0] = 1'b0;
      run_cycles(100);
    end
    stop_traffic();
    wait_idle();
    check_credits_at_rest();

    // Write misses still return their credits
    for (int i = 0; i < 60; i++) begin
      send(PORT_IO, CMD_WRITE, 3, region_address(0, 15, 15) + 40'(64 * i), 1 + i % 2);
      send(PORT_UP, CMD_WRITE, 5, region_address(0, 15, 15) + 40'(64 * i), 2 - i % 2);
    end
    wait_idle();
    check_credits_at_rest();
    check_status();

    // Reset again, the I/O partner first and the uplink partner late
    assert_core_reset();
    run_cycles(30);
    release_core(-20, 120);
    wait_links_up();
    clear_traffic();
    map_window(PORT_IO, 0, PORT_UP, 1'b0, 6);
    map_window(PORT_UP, 0, PORT_IO, 1'b0, 6);
    map_window(0, 0, PORT_UP, 1'b1, 6);
    add_traffic(PORT_IO, region(PORT_UP, PORT_IO, 6), 256, 3, 50, LENGTH_ANY);
    add_traffic(PORT_UP, region(PORT_IO, PORT_UP, 6), 256, 3, 50, LENGTH_ANY);
    add_traffic(0, region(PORT_UP, 0, 6), 256, 1, 50, LENGTH_ANY);
    start_traffic();
    run_cycles(500);
    stop_traffic();
    wait_idle();
    check_credits_at_rest();
  endtask

  // REGISTER WRITES UNDER TRAFFIC
  task automatic test_reg_traffic();
    int order[4];
    power_up();
    for (int p = 0; p < PORTS; p++) begin
      window_write(p, 0, FIELD_LOW, 32'(region((p + 1) % PORTS, p, 1)));
      window_write(p, 0, FIELD_CTRL, 32'({1'b1, 3'((p + 2) % PORTS)}));
      map_window(p, 1, (p + 1) % PORTS, 1'b0, 1);
      map_window(p, 2, (p + 3) % PORTS, 1'b1, 2);
      map_window(p, 3, (p + 4) % PORTS, 1'b0, 3);
    end

    // Headers that wait at CPU req_in across a window write keep the old route. The home refuses
    // req_out, so 8-byte writes back up into the input while window 0 takes over, then shrinks.
    // With two flits to a packet, the flits held ahead of the buffer always include a header.
    for (int step = 0; step < 2; step++) begin
      logic [39:0] base;
      int home;
      base = region_address(1, 0, 1) + 40'h4_0000;
      home = step == 0 ? 1 : 2;
      req_out_ready_pct[home] = 0;
      for (int i = 0; i < 40; i++)
        send(0, CMD_WRITE, 0, base + 40'(64 * i), 1);
      run_cycles(200);
      window_write(0, 0, FIELD_HIGH, 32'(region(1, 0, 1) + (step == 0 ? 28'h7F : 28'h3F)));
      req_out_ready_pct[home] = 100;
      wait_idle();
    end
    window_write(0, 0, FIELD_HIGH, 0);
    check_status();

    // Every port under traffic while windows move
    busy_settings();
    clear_traffic();
    for (int p = 0; p < PORTS; p++) begin
      int vc;
      vc = p < CPU_PORTS ? 1 : 3;
      add_traffic(p, region((p + 1) % PORTS, p, 1), 256, vc, 50, LENGTH_ANY);
      add_traffic(p, region((p + 3) % PORTS, p, 2), 256, vc, 50, LENGTH_ANY);
      add_traffic(p, region((p + 4) % PORTS, p, 3), 256, vc, 50, LENGTH_ANY);
    end
    start_traffic();
    run_cycles(200);

    order = '{0, PORT_IO, 2, PORT_UP};
    foreach (order[i]) begin
      int p;
      logic [27:0] a;
      logic [27:0] c;
      p = order[i];
      a = region((p + 1) % PORTS, p, 1);
      c = region((p + 3) % PORTS, p, 2);

      // Window 0 takes the lower half of window 1 and gives it back
      window_write(p, 0, FIELD_HIGH, 32'(a + 28'h7F));
      run_cycles(150);
      window_write(p, 2, FIELD_HIGH, 32'(c + 28'h7F));
      run_cycles(150);
      window_write(p, 0, FIELD_HIGH, 0);
      run_cycles(150);

      // Window 2 is disabled, moved and given a new target
      window_write(p, 2, FIELD_HIGH, 0);
      run_cycles(100);
      window_write(p, 2, FIELD_LOW, 32'(c + 28'h40));
      window_write(p, 2, FIELD_CTRL, 32'({1'b0, 3'((p + 5) % PORTS)}));
      window_write(p, 2, FIELD_HIGH, 32'(c + 28'hFF));
      run_cycles(150);
      window_write(p, 1, FIELD_HIGH, 32'(a + 28'h3F));
      run_cycles(150);
    end
    stop_traffic();
    wait_idle();
    check_status();
    check_credits_at_rest();
  endtask

  // FOUR READERS
  // The stated mix, then the same mix with the CPU ports' roles turned by two, since the ports are
  // alike and each pair reading from each other needs its own req_in and rsp_in round robin.
  task automatic four_reader_phase(input int homes[CPU_PORTS], input int index);
    real interval;
    real total_rate;
    int start;
    clear_traffic();
    for (int p = 0; p < CPU_PORTS; p++) begin
      map_window(p, 0, homes[p], 1'b1, index);
      add_traffic(p, region(homes[p], p, index), 0, 1, 100, LENGTH_LINE);
      traffic_next_line[p] = region_address(homes[p], p, index);
    end
    start_traffic();
    run_cycles(300);
    clear_completions();
    measure_on = 1'b1;
    start = cycle;
    run_cycles(1500);
    measure_on = 1'b0;
    stop_traffic();
    total_rate = 0.0;
    for (int p = 0; p < CPU_PORTS; p++) begin
      real limit;
      interval = read_interval(p, start);
      total_rate += 1.0 / interval;
      limit = homes[p] >= PORT_IO ? 4.0 : 5.25;
      $display("CPU%0d reads from port %0d every %0.3f cycles (limit %0.2f)", p, homes[p], interval, limit);
      if (interval > limit)
        fail($sformatf("CPU%0d reads every %0.3f cycles, above %0.2f", p, interval, limit));
    end
    $display("four readers: %0.3f reads per cycle together, %0.3f cycles per read on average", total_rate,
             4.0 / total_rate);
    if (total_rate > 0.9 * 1.01)
      fail($sformatf("four readers reached %0.3f reads per cycle, beyond the crossbar bound of 0.9", total_rate));
    wait_idle();
  endtask

  task automatic test_four_readers();
    power_up();
    for (int p = 0; p < PORTS; p++)
      home_delay[p] = 1;
    four_reader_phase('{PORT_IO, PORT_UP, 3, 2}, 0);
    four_reader_phase('{1, 0, PORT_IO, PORT_UP}, 1);
    check_credits_at_rest();
  endtask

  // REFUSED REQ_OUT
  task automatic test_req_out_stall();
    int start;
    int done;
    power_up();

    // CPU0 refuses its requests but keeps reading
    map_window(0, 0, PORT_IO, 1'b1, 0);
    map_window(0, 1, 1, 1'b0, 1);
    add_traffic(0, region(PORT_IO, 0, 0), 0, 1, 100, LENGTH_LINE);
    traffic_next_line[0] = region_address(PORT_IO, 0, 0);
    add_traffic(0, region(1, 0, 1), 256, 1, 100, LENGTH_LINE);
    map_window(2, 0, 0, 1'b1, 0);
    add_traffic(2, region(0, 2, 0), 256, 1, 0, LENGTH_ANY);
    map_window(PORT_UP, 0, 0, 1'b0, 0);
    add_traffic(PORT_UP, region(0, PORT_UP, 0), 256, 3, 0, LENGTH_ANY);
    req_out_ready_pct[0] = 0;
    start_traffic();
    run_cycles(200);
    clear_completions();
    measure_on = 1'b1;
    start = cycle;
    run_cycles(600);
    measure_on = 1'b0;
    done = completion_edges[0].size();
    $display("CPU0 completed %0d reads in 600 cycles with req_out refused", done);
    if (done < 75)
      fail($sformatf("CPU0 completed only %0d reads while its req_out was refused", done));
    if (!cpu0_req_out_valid)
      fail("CPU0 req_out shows no waiting request during the stall");
    req_out_ready_pct[0] = 100;
    stop_traffic();
    wait_idle();

    // Error on a middle flit, first buffered behind an older read, then straight through
    clear_traffic();
    map_window(1, 0, 2, 1'b1, 2);
    map_window(1, 1, PORT_IO, 1'b1, 3);
    home_delay[2] = 80;
    home_delay[PORT_IO] = 0;
    home_error_plan[2] = '{-1, 0};
    home_error_plan[PORT_IO] = '{1, 2, 1, 7, 0, 3};
    send(1, CMD_READ, 7, region_address(2, 1, 2), 1);
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3), 1);
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3) + 40'h40, 1);
    wait_idle();
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3) + 40'h80, 1);
    wait_idle();
    send(1, CMD_READ, 31, region_address(PORT_IO, 1, 3) + 40'h100, 1);
    wait_idle();
    send(1, CMD_READ, 31, region_address(2, 1, 2) + 40'h100, 1);
    send(1, CMD_READ, 3, region_address(PORT_IO, 1, 3) + 40'h200, 1);
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3) + 40'h240, 1);
    wait_idle();

    // The same with rsp_out stalling now and then
    rsp_out_ready_pct[1] = 40;
    home_error_plan[2] = '{1};
    home_error_plan[PORT_IO] = '{2, 1};
    send(1, CMD_READ, 7, region_address(2, 1, 2) + 40'h400, 1);
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3) + 40'h400, 1);
    send(1, CMD_READ, 7, region_address(PORT_IO, 1, 3) + 40'h440, 1);
    wait_idle();
    rsp_out_ready_pct[1] = 100;
    home_delay[2] = 2;

    // CPU1 refuses req_out while it reads from the uplink and CPU0 reads from CPU1
    clear_traffic();
    map_window(1, 2, PORT_UP, 1'b1, 4);
    map_window(0, 1, 1, 1'b0, 1);
    add_traffic(1, region(PORT_UP, 1, 4), 0, 1, 100, LENGTH_LINE);
    traffic_next_line[1] = region_address(PORT_UP, 1, 4);
    add_traffic(0, region(1, 0, 1), 256, 1, 100, LENGTH_ANY);
    req_out_ready_pct[1] = 0;
    start_traffic();
    run_cycles(50);
    clear_completions();
    measure_on = 1'b1;
    run_cycles(200);
    measure_on = 1'b0;
    if (completion_edges[1].size() < 25)
      fail($sformatf("CPU1 completed only %0d reads while its req_out was refused", completion_edges[1].size()));
    req_out_ready_pct[1] = 100;
    stop_traffic();
    wait_idle();

    test_reorder_cases();
    test_stt_entries();
    shared_write_port();
    check_credits_at_rest();
  endtask

  // Each CPU port streams writes on req_in while it answers reads of a link on rsp_in. Two ports
  // run at a time, so that each link output carries the responses of one home.
  task automatic shared_write_port();
    int writers[2][2];
    int targets[2][2];
    writers = '{'{0, 1}, '{2, 3}};
    targets = '{'{2, 3}, '{0, 1}};
    for (int round = 0; round < 2; round++) begin
      clear_traffic();
      for (int l = 0; l < 2; l++) begin
        int p;
        p = writers[round][l];
        map_window(p, 2, targets[round][l], 1'b1, 9);
        add_traffic(p, region(targets[round][l], p, 9), 256, 1, 0, LENGTH_LONG);
        map_window(PORT_IO + l, 2, p, 1'b0, 9 + round);
        add_traffic(PORT_IO + l, region(p, PORT_IO + l, 9 + round), 256, 3, 100, LENGTH_LONG);
      end
      start_traffic();
      run_cycles(200);
      for (int p = 0; p < CPU_PORTS; p++) begin
        req_in_flits[p] = 0;
        rsp_in_flits[p] = 0;
        both_offered[p] = 0;
      end
      measure_on = 1'b1;
      run_cycles(500);
      measure_on = 1'b0;
      stop_traffic();

      // req_in and rsp_in share the buffer's write port by round robin, so while both offer a flit
      // in every cycle, rsp_in takes at least every second flit.
      for (int l = 0; l < 2; l++) begin
        int p;
        p = writers[round][l];
        $display("CPU%0d: req_in %0d and rsp_in %0d flits in 500 cycles, both offered in %0d", p, req_in_flits[p],
                 rsp_in_flits[p], both_offered[p]);
        if (rsp_in_flits[p] + 1 < req_in_flits[p])
          fail($sformatf("CPU%0d took %0d flits at req_in and only %0d at rsp_in while both were offered", p,
                         req_in_flits[p], rsp_in_flits[p]));
      end
      wait_idle();
    end
  endtask

  // Every STT entry of every CPU port holds a read whose flits wait in the reorder buffer, so
  // each entry's length, base and err are used once rsp_out is released. An err on a middle
  // flit must still reach the last flit.
  task automatic test_stt_entries();
    int homes[CPU_PORTS];
    int lengths[4];
    int second_flit[$];
    homes = '{PORT_IO, PORT_UP, PORT_IO, PORT_UP};
    lengths = '{1, 7, 15, 3};
    for (int p = 0; p < CPU_PORTS; p++)
      map_window(p, 3, homes[p], 1'b0, 6);
    for (int h = PORT_IO; h <= PORT_UP; h++) begin
      home_delay[h] = 0;
      home_shuffle[h] = 1'b1;
      home_interleave[h] = 1'b1;
    end

    // Same length everywhere, err on the second flit of each read
    for (int i = 0; i < 2 * (STT_ENTRIES + 1); i++)
      second_flit.push_back(1);
    for (int h = PORT_IO; h <= PORT_UP; h++)
      home_error_plan[h] = second_flit;
    for (int p = 0; p < CPU_PORTS; p++) begin
      rsp_out_ready_pct[p] = 0;
      for (int i = 0; i <= STT_ENTRIES; i++)
        send(p, CMD_READ, 7, region_address(homes[p], p, 6) + 40'(64 * i), 2);
    end
    run_cycles(200);
    for (int p = 0; p < CPU_PORTS; p++)
      rsp_out_ready_pct[p] = 100;
    wait_idle(3000, 8);

    // Mixed lengths and error plans, rsp_out released part way and then stalling at random
    for (int h = PORT_IO; h <= PORT_UP; h++)
      home_error_plan[h] = '{-1, 0, 5, ERROR_ALL, -1, 2, 1, -1};
    for (int p = 0; p < CPU_PORTS; p++) begin
      rsp_out_ready_pct[p] = 0;
      for (int i = 0; i <= STT_ENTRIES; i++)
        send(p, CMD_READ, 5'(lengths[(i + p) % 4]), region_address(homes[p], p, 6) + 40'h2000 + 40'(256 * i), 2);
    end
    run_cycles(60);
    for (int p = 0; p < CPU_PORTS; p++)
      rsp_out_ready_pct[p] = 50;
    wait_idle(3000, 8);

    for (int p = 0; p < CPU_PORTS; p++)
      rsp_out_ready_pct[p] = 100;
    for (int h = PORT_IO; h <= PORT_UP; h++) begin
      home_error_plan[h] = {};
      home_delay[h] = 2;
      home_shuffle[h] = 1'b0;
      home_interleave[h] = 1'b0;
    end
  endtask

  // Cases found by the pipeline model of the STT and reorder buffer, at CPU0, CPU2 and CPU3.
  task automatic test_reorder_cases();
    logic [39:0] fast_lines;
    logic [39:0] slow_lines;
    logic [39:0] nowhere;
    map_window(0, 0, PORT_IO, 1'b1, 5);
    map_window(0, 1, 1, 1'b0, 5);
    map_window(0, 2, PORT_UP, 1'b1, 5);
    fast_lines = region_address(PORT_IO, 0, 5);
    slow_lines = region_address(PORT_UP, 0, 5);
    nowhere = region_address(0, 15, 15);

    // A flit due next while the macro read of the one before is in flight
    home_delay[PORT_IO] = 0;
    for (int delay = 0; delay < 24; delay++) begin
      home_delay[1] = delay;
      rsp_out_ready_pct[0] = 0;
      send(0, CMD_READ, 7, fast_lines + 40'(64 * delay), 1);
      send(0, CMD_READ, 7, region_address(1, 0, 5) + 40'(64 * delay), 1);
      run_cycles(20);
      rsp_out_ready_pct[0] = 100;
      wait_idle(2000, 8);
    end
    home_delay[1] = 2;

    // A freed STT entry keeps the err of its read while the flit waits in the buffer
    home_delay[PORT_UP] = 300;
    for (int variant = 0; variant < 3; variant++) begin
      rsp_out_ready_pct[0] = 0;
      send(0, CMD_READ, 1, slow_lines + 40'h1000, 1);
      case (variant)
        0: begin
          home_error_plan[PORT_IO] = '{0, -1};
          send(0, CMD_READ, 1, fast_lines + 40'h1000, 1);
        end
        1: begin
          home_error_plan[PORT_IO] = '{-1};
          send(0, CMD_READ, 1, nowhere, 1);
        end
        default: begin
          home_error_plan[PORT_IO] = '{0, -1};
          send(0, CMD_READ, 7, fast_lines + 40'h1000, 1);
        end
      endcase
      for (int i = 0; i < 14; i++)
        send(0, CMD_READ, 1, slow_lines + 40'h2000 + 40'(16 * i), 1);
      send(0, CMD_READ, 1, fast_lines + 40'h3000, 1);
      run_cycles(360);
      rsp_out_ready_pct[0] = 100;
      wait_idle(3000, 8);
    end

    // A read miss next to response flits that want the macro write port
    home_delay[PORT_UP] = 60;
    for (int delay = 0; delay < 11; delay++) begin
      home_delay[PORT_IO] = delay;
      send(0, CMD_READ, 7, slow_lines + 40'h4000, 1);
      send(0, CMD_READ, 7, fast_lines + 40'h4000 + 40'(64 * delay), 1);
      send(0, CMD_READ, 7, nowhere, 1);
      wait_idle(2000, 8);
    end
    send(0, CMD_READ, 7, nowhere, 1);
    wait_idle(2000, 8);
    send(0, CMD_READ, 7, slow_lines + 40'h5000, 1);
    send(0, CMD_READ, 31, nowhere, 1);
    wait_idle(2000, 8);
    home_delay[PORT_IO] = 2;

    // Reads beyond the free STT entries or line slots wait at req_in
    map_window(2, 0, PORT_UP, 1'b1, 5);
    home_delay[PORT_UP] = 200;
    for (int i = 0; i < 17; i++)
      send(2, CMD_READ, 1, region_address(PORT_UP, 2, 5) + 40'(16 * i), 1);
    wait_idle(3000, 8);
    for (int i = 0; i < 9; i++)
      send(2, CMD_READ, 31, region_address(PORT_UP, 2, 5) + 40'h1000 + 40'(256 * i), 1);
    wait_idle(3000, 8);
    home_delay[PORT_UP] = 2;

    // Reads complete into the buffer while rsp_out is held, then ready follows patterns
    map_window(3, 0, PORT_IO, 1'b1, 5);
    home_delay[PORT_IO] = 0;
    for (int pattern = 0; pattern < 5; pattern++) begin
      rsp_out_ready_pct[3] = 0;
      for (int i = 0; i < 8; i++)
        send(3, CMD_READ, 7, region_address(PORT_IO, 3, 5) + 40'(64 * (8 * pattern + i)), 1);
      run_cycles(80);
      clear_completions();
      measure_on = 1'b1;
      case (pattern)
        0: rsp_out_ready_pattern[3] = 32'b01;
        1: rsp_out_ready_pattern[3] = 32'b0011;
        2: rsp_out_ready_pattern[3] = 32'b0111;
        default: rsp_out_ready_pattern[3] = 32'b1;
      endcase
      rsp_out_ready_period[3] = pattern == 0 ? 2 : (pattern < 3 ? 4 : 0);
      rsp_out_ready_pct[3] = pattern == 3 ? 50 : 100;
      wait_idle(2000, 8);
      measure_on = 1'b0;
      rsp_out_ready_period[3] = 0;
      rsp_out_ready_pct[3] = 100;
      if (pattern == 4 && completion_edges[3].size() == 8
          && completion_edges[3][7] - completion_edges[3][0] != 28)
        fail($sformatf("CPU3 drained 8 buffered reads in %0d cycles with rsp_out ready, not one flit per cycle",
                       completion_edges[3][7] - completion_edges[3][0] + 4));
    end
    home_delay[PORT_IO] = 2;
  endtask

  // FAST AND SLOW WINDOWS TO ONE CPU
  // CPU1 reaches CPU0 through a fast and a slow window, so its writes take VC 1 and VC 2 at random,
  // and the I/O port writes to CPU0 on both VCs. Both VCs share CPU0's req_out lock, so the data
  // flits of a write that holds it must still enter CPU1's input while the other VC backs up there.
  localparam int MIXED_WRITES = 3000;
  localparam logic [27:0] MIXED_FAST_PAGE = 28'h00100;
  localparam logic [27:0] MIXED_SLOW_PAGE = 28'h00110;

  task automatic test_mixed_windows();
    int first;
    int start;
    int writes[PORTS][VCS];
    power_up();

    // Windows and traffic
    set_window(1, 0, MIXED_FAST_PAGE, MIXED_FAST_PAGE + 28'hF, 0, 1'b1);
    set_window(1, 1, MIXED_SLOW_PAGE, MIXED_SLOW_PAGE + 28'hF, 0, 1'b0);
    set_window(PORT_IO, 0, MIXED_FAST_PAGE, MIXED_FAST_PAGE + 28'hF, 0, 1'b1);
    clear_traffic();
    add_traffic(1, MIXED_FAST_PAGE, 16, 1, 0, LENGTH_ANY);
    add_traffic(1, MIXED_SLOW_PAGE, 16, 1, 0, LENGTH_ANY);
    add_traffic(PORT_IO, MIXED_FAST_PAGE, 16, 3, 0, LENGTH_ANY);
    for (int l = 0; l < 2; l++)
      link_credit_spread[l] = 2;            // each credit back 1 to 3 edges after its flit

    // Writes back to back under the stall watch
    first = transaction_count;
    start = cycle;
    last_move_edge = cycle;
    stall_watch_on = 1'b1;
    start_traffic();
    while (transaction_count < first + MIXED_WRITES)
      @(posedge core_clk);
    stop_traffic();
    wait_idle();
    stall_watch_on = 1'b0;
    check_status();
    check_credits_at_rest();

    // Every write hit, and CPU1 used both VCs
    for (int t = first; t < transaction_count; t++)
      writes[source_of[t]][routes[t][0].vc]++;
    $display("mixed windows: %0d writes in %0d cycles, CPU1 %0d on VC 1 and %0d on VC 2, I/O port %0d and %0d",
             transaction_count - first, cycle - start, writes[1][1], writes[1][2], writes[PORT_IO][1],
             writes[PORT_IO][2]);
    if (write_misses[1] != 0 || write_misses[PORT_IO] != 0)
      fail($sformatf("%0d writes of CPU1 and %0d of the I/O port missed their windows", write_misses[1],
                     write_misses[PORT_IO]));
    if (writes[1][1] == 0 || writes[1][2] == 0)
      fail("CPU1 did not write to CPU0 on both request VCs");
  endtask

  // STALL WATCH
  // While it is on, a run fails once no flit has moved at any port for STALL_LIMIT edges with a
  // request open. The message names the inputs that refuse a flit and the outputs that stopped
  // inside a packet.
  localparam int STALL_LIMIT = 2000;

  bit stall_watch_on;
  int last_move_edge;
  logic [CPU_PORTS-1:0] req_out_take;
  logic [CPU_PORTS-1:0] rsp_out_take;

  assign req_out_take = req_out_offer & req_out_accept;
  assign rsp_out_take = {cpu3_rsp_out_valid & cpu3_rsp_out_ready, cpu2_rsp_out_valid & cpu2_rsp_out_ready,
                         cpu1_rsp_out_valid & cpu1_rsp_out_ready, cpu0_rsp_out_valid & cpu0_rsp_out_ready};

  function automatic string port_name(input int port);
    if (port < CPU_PORTS)
      return $sformatf("CPU%0d", port);
    return port == PORT_IO ? "I/O port" : "uplink";
  endfunction

  function automatic string output_name(input int port);
    if (port < CPU_PORTS)
      return $sformatf("CPU%0d req_out", port);
    return port == PORT_IO ? "io_out" : "up_out";
  endfunction

  function automatic string link_waits(input int port, input bit busy[VCS], input int credits[VCS]);
    string text;
    text = "";
    for (int v = 1; v < VCS; v++)
      if (busy[v] && credits[v] == 0)
        text = {text, $sformatf("; %s waits for credit on VC %0d", port_name(port), v)};
    return text;
  endfunction

  function automatic string stall_report();
    string text;
    int waiting;
    text = $sformatf("no flit moved since edge %0d with %0d requests open", last_move_edge, open_count);
    for (int p = 0; p < CPU_PORTS; p++)
      if (req_in_offer[p] && !req_in_take[p])
        text = {text, "; ", port_name(p), " req_in does not take the flit it is offered"};
    text = {text, link_waits(PORT_IO, u_io_partner.slot_busy, u_io_partner.credits)};
    text = {text, link_waits(PORT_UP, u_up_partner.slot_busy, u_up_partner.credits)};

    // Outputs stopped inside a write, then the rest in a count
    waiting = 0;
    for (int t = 0; t < transaction_count; t++) begin
      if (closed[t])
        continue;
      if (arrived[t] && !is_read(t)) begin
        string vc;
        vc = route_count[t] == 1 ? $sformatf(" on VC %0d", routes[t][0].vc) : "";
        text = {text, $sformatf("; %s stopped inside write %s%s after %0d of %0d data flits (%0d taken at %s)",
                                output_name(home_of[t]), describe(t), vc, home_flits[t], flits_of[t], source_flits[t],
                                port_name(source_of[t]))};
      end else begin
        waiting++;
      end
    end
    return {text, $sformatf("; %0d other requests wait", waiting)};
  endfunction

  always @(posedge core_clk)
    if (stall_watch_on) begin
      if (req_in_take != 0 || rsp_in_take != 0 || req_out_take != 0 || rsp_out_take != 0
          || io_in_valid || up_in_valid || io_out_valid || up_out_valid) begin
        last_move_edge = cycle;
      end else if ((open_count > 0 || sources_busy()) && cycle - last_move_edge >= STALL_LIMIT) begin
        fail(stall_report());
        last_move_edge = cycle;
      end
    end

  // WATCHDOG
  int watchdog_cycles = 60000;

  always @(posedge core_clk)
    if (cycle > watchdog_cycles)
      fail($sformatf("watchdog: the run passed %0d core cycles", watchdog_cycles));

  // RUN SELECTION
  // Each run is started from its own process, so the simulator builds each as a separate routine.
  string test_name;
  bit run_chosen;

  function automatic void finish_run();
    if (error_count > 0) begin
      $display("BENCH FAIL: %s", first_error);
    end else begin
      $display("%0d transactions checked in %0d core cycles", transaction_count, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "directed";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    void'($value$plusargs("max_errors=%d", error_limit));
    default_settings();
    reset_model();
    clear_latency();
    $display("run %s, core period %0.4f ns", test_name, period_ns);
    run_chosen = 1'b1;
    if (!(test_name inside {"directed", "workload", "permutation", "latency", "core_reset", "reg_reset", "misses",
                            "credits", "reg_traffic", "four_readers", "req_out_stall", "mixed_windows"}))
      fail($sformatf("unknown test %s", test_name));
  end

`define RUN(NAME) \
  initial begin \
    wait (run_chosen); \
    if (test_name == `"NAME`") begin \
      test_``NAME(); \
      finish_run(); \
    end \
  end

  `RUN(directed)
  `RUN(workload)
  `RUN(permutation)
  `RUN(latency)
  `RUN(core_reset)
  `RUN(reg_reset)
  `RUN(misses)
  `RUN(credits)
  `RUN(reg_traffic)
  `RUN(four_readers)
  `RUN(req_out_stall)
  `RUN(mixed_windows)

endmodule
