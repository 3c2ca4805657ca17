package umb_ref_model;

  import umb_pkg::*;
  import umb_tb_pkg::*;

  localparam int MAX_TRANSACTIONS = 24000;
  localparam int MAX_FLITS = 16;

  // TRANSACTIONS
  int transaction_count;
  int open_count;
  int source_of[MAX_TRANSACTIONS];
  header_t header_of[MAX_TRANSACTIONS];
  int wire_vc_of[MAX_TRANSACTIONS];
  int flits_of[MAX_TRANSACTIONS];           // data flits of the write, or response flits of the read
  route_t routes[MAX_TRANSACTIONS][2];
  int route_count[MAX_TRANSACTIONS];
  bit may_miss[MAX_TRANSACTIONS];
  bit may_hit[MAX_TRANSACTIONS];
  bit arrived[MAX_TRANSACTIONS];
  bit missed[MAX_TRANSACTIONS];
  bit closed[MAX_TRANSACTIONS];
  int accept_edge[MAX_TRANSACTIONS];
  int home_of[MAX_TRANSACTIONS];
  logic [7:0] home_tag[MAX_TRANSACTIONS];
  logic [127:0] write_data[MAX_TRANSACTIONS][MAX_FLITS];
  int source_flits[MAX_TRANSACTIONS];
  int home_flits[MAX_TRANSACTIONS];
  logic [127:0] read_data[MAX_TRANSACTIONS][MAX_FLITS];
  bit read_err[MAX_TRANSACTIONS][MAX_FLITS];
  int sent_flits[MAX_TRANSACTIONS];
  int first_sent_edge[MAX_TRANSACTIONS];
  int seen_flits[MAX_TRANSACTIONS];
  bit err_seen[MAX_TRANSACTIONS];

  // QUEUES
  int pending[PORTS][$];                    // requests on their way to a home, per source
  int cpu_reads[CPU_PORTS][$];              // reads of each CPU in issue order
  int link_reads[2][32];                    // reads of each link by id, -1 when free
  int maybe_dropped[$];                     // writes that a remap may have turned into misses
  bit read_check_due[CPU_PORTS];

  // STATUS EXPECTED
  int read_misses[PORTS];
  int write_misses[PORTS];

  // LATENCY
  int latency_request[PORTS][PORTS];        // source, home
  int latency_response[PORTS][PORTS];       // home, requester
  int latency_miss[PORTS];

  // Queues in arrays are copied out and written back whole (see umb_tb_pkg).
  function automatic void push_pending(input int source, input int t);
    int queue[$];
    queue = pending[source];
    queue.push_back(t);
    pending[source] = queue;
  endfunction

  function automatic void remove_pending(input int source, input int t);
    int queue[$];
    queue = pending[source];
    foreach (queue[i])
      if (queue[i] == t) begin
        queue.delete(i);
        break;
      end
    pending[source] = queue;
  endfunction

  function automatic void push_cpu_read(input int port, input int t);
    int queue[$];
    queue = cpu_reads[port];
    queue.push_back(t);
    cpu_reads[port] = queue;
  endfunction

  function automatic void drop_cpu_read(input int port);
    int queue[$];
    queue = cpu_reads[port];
    void'(queue.pop_front());
    cpu_reads[port] = queue;
  endfunction

  function automatic bit is_read(input int transaction);
    return header_of[transaction].command == CMD_READ;
  endfunction

  function automatic void close(input int transaction);
    if (!closed[transaction]) begin
      closed[transaction] = 1'b1;
      open_count--;
    end
  endfunction

  function automatic string describe(input int transaction);
    header_t header;
    header = header_of[transaction];
    return $sformatf("#%0d (source %0d, command %0d, length %0d, address %h)", transaction,
                     source_of[transaction], header.command, header.length, header.address);
  endfunction

  // RESET
  function automatic void clear_latency();
    for (int a = 0; a < PORTS; a++) begin
      latency_miss[a] = -1;
      for (int b = 0; b < PORTS; b++) begin
        latency_request[a][b] = -1;
        latency_response[a][b] = -1;
      end
    end
  endfunction

  function automatic void reset_model();
    for (int t = 0; t < transaction_count; t++)
      closed[t] = 1'b1;
    open_count = 0;
    for (int p = 0; p < PORTS; p++) begin
      pending[p] = {};
      read_misses[p] = 0;
      write_misses[p] = 0;
      remap_active[p] = 1'b0;
      for (int w = 0; w < WINDOWS; w++) begin
        for (int s = 0; s < 2; s++) begin
          window_low[s][p][w] = '0;
          window_high[s][p][w] = '0;
          window_ctrl[s][p][w] = '0;
        end
      end
    end
    for (int p = 0; p < CPU_PORTS; p++)
      cpu_reads[p] = {};
    for (int l = 0; l < 2; l++)
      for (int i = 0; i < 32; i++)
        link_reads[l][i] = -1;
    maybe_dropped.delete();
  endfunction

  // WINDOW WRITES
  // Between a write's reg_req and its reg_ack either value may route a request.
  function automatic void window_write_begin(input int port, input int window, input int field, input logic [31:0] value);
    for (int w = 0; w < WINDOWS; w++) begin
      window_low[1][port][w] = window_low[0][port][w];
      window_high[1][port][w] = window_high[0][port][w];
      window_ctrl[1][port][w] = window_ctrl[0][port][w];
    end
    case (field)
      FIELD_LOW: window_low[1][port][window] = value[27:0];
      FIELD_HIGH: window_high[1][port][window] = value[27:0];
      default: window_ctrl[1][port][window] = value[3:0];
    endcase
    remap_active[port] = 1'b1;
  endfunction

  function automatic void window_write_end(input int port);
    for (int w = 0; w < WINDOWS; w++) begin
      window_low[0][port][w] = window_low[1][port][w];
      window_high[0][port][w] = window_high[1][port][w];
      window_ctrl[0][port][w] = window_ctrl[1][port][w];
    end
    remap_active[port] = 1'b0;
  endfunction

  // A write taken before a core reset is not repeated, so the model leaves the window alone.
  function automatic void window_write_abandon(input int port);
    remap_active[port] = 1'b0;
  endfunction

  // SOURCE SIDE
  // Limits of a CPU port when it takes a read. The partner checks them half a cycle later, once a
  // read that finishes at rsp_out on the same edge has been counted out. A read whose response flits have not all been sent
  // by its home surely holds its STT entry, and so do the line slots of flits not yet sent. Slots
  // that still hold a flit not yet out of rsp_out number at most ROB_LINE_SLOTS, counting the
  // rsp_out queue. A long read frees its first slots well before its last flit leaves.
  function automatic void check_cpu_reads(input int port);
    int slots;
    int held_slots;
    int entries;
    slots = 0;
    held_slots = 0;
    entries = 0;
    foreach (cpu_reads[port][i]) begin
      int t;
      int read_slots;
      t = cpu_reads[port][i];
      read_slots = int'(line_slots(header_of[t].length));
      slots += read_slots - seen_flits[t] / 4;
      if (missed[t] || may_miss[t])
        continue;
      if (sent_flits[t] < flits_of[t]) begin
        entries++;
        held_slots += read_slots - sent_flits[t] / 4;
      end
    end
    if (slots > ROB_LINE_SLOTS)
      fail($sformatf("CPU%0d took a read with %0d line slots outstanding", port, slots));
    if (held_slots > ROB_SLOTS)
      fail($sformatf("CPU%0d took a read with %0d line slots still waiting for data", port, held_slots));
    if (entries > STT_ENTRIES)
      fail($sformatf("CPU%0d took a read with %0d reads waiting for data", port, entries));
  endfunction

  function automatic int request_taken(input int source, input header_t header, input int wire_vc, input int edge_taken);
    int t;
    route_t first;
    route_t second;
    if (transaction_count >= MAX_TRANSACTIONS) begin
      fail("testbench transaction table is full");
      return -1;
    end
    t = transaction_count++;
    open_count++;
    source_of[t] = source;
    header_of[t] = header;
    wire_vc_of[t] = wire_vc;
    flits_of[t] = int'(data_flits(header.length));
    arrived[t] = 1'b0;
    missed[t] = 1'b0;
    closed[t] = 1'b0;
    accept_edge[t] = edge_taken;
    home_of[t] = -1;
    source_flits[t] = 0;
    home_flits[t] = 0;
    sent_flits[t] = 0;
    seen_flits[t] = 0;
    err_seen[t] = 1'b0;
    first_sent_edge[t] = -1;

    first = lookup(0, source, header, wire_vc);
    routes[t][0] = first;
    route_count[t] = 1;
    if (remap_active[source]) begin
      second = lookup(1, source, header, wire_vc);
      if (second != first) begin
        routes[t][1] = second;
        route_count[t] = 2;
      end
    end
    may_hit[t] = 1'b0;
    may_miss[t] = 1'b0;
    for (int r = 0; r < route_count[t]; r++) begin
      if (routes[t][r].hit)
        may_hit[t] = 1'b1;
      else
        may_miss[t] = 1'b1;
    end
    if (may_hit[t])
      push_pending(source, t);

    if (is_read(t)) begin
      if (!may_hit[t]) begin
        missed[t] = 1'b1;
        read_misses[source]++;
      end
      if (source < CPU_PORTS) begin
        push_cpu_read(source, t);
        read_check_due[source] = 1'b1;
      end else begin
        if (link_reads[source - PORT_IO][header.tag[4:0]] >= 0)
          fail("testbench reused a busy link read id");
        link_reads[source - PORT_IO][header.tag[4:0]] = t;
      end
    end else if (!may_hit[t]) begin
      missed[t] = 1'b1;
      write_misses[source]++;
    end
    return t;
  endfunction

  function automatic void source_flit(input int t, input logic [127:0] data);
    if (t < 0)
      return;
    if (source_flits[t] >= flits_of[t]) begin
      fail($sformatf("testbench sent too many data flits for %s", describe(t)));
      return;
    end
    write_data[t][source_flits[t]] = data;
    source_flits[t]++;
    if (source_flits[t] == flits_of[t]) begin
      if (missed[t])
        close(t);
      else if (may_miss[t] && !arrived[t])
        maybe_dropped.push_back(t);
    end
  endfunction

  // HOME SIDE
  function automatic int home_header(input int home, input int vc, input header_t header, input int edge_seen);
    int source;
    int t;
    int index;
    header_t expected;
    bit allowed;
    source = int'(header.tag[7:5]);
    if (source >= PORTS) begin
      fail($sformatf("request at port %0d carries source %0d", home, source));
      return -1;
    end
    if (header.route_port != 3'(home) || int'(header.route_vc) != vc || vc == 0) begin
      fail($sformatf("request at port %0d VC %0d has route_port %0d route_vc %0d", home, vc,
                     header.route_port, header.route_vc));
      return -1;
    end

    index = -1;
    foreach (pending[source][i]) begin
      t = pending[source][i];
      allowed = 1'b0;
      for (int r = 0; r < route_count[t]; r++)
        if (routes[t][r].hit && int'(routes[t][r].port) == home && int'(routes[t][r].vc) == vc)
          allowed = 1'b1;
      if (!allowed)
        continue;
      expected = header_of[t];
      expected.tag[7:5] = 3'(source);
      expected.route_port = 3'(home);
      expected.route_vc = 2'(vc);
      if (source < CPU_PORTS && is_read(t))
        expected.tag[4:0] = header.tag[4:0];
      if (expected == header) begin
        index = i;
        break;
      end
      if (route_count[t] == 1) begin
        fail($sformatf("port %0d VC %0d got header %h, expected %h of %s next from source %0d",
                       home, vc, header, expected, describe(t), source));
        return -1;
      end
    end
    if (index < 0) begin
      fail($sformatf("port %0d VC %0d got header %h that no source sent", home, vc, header));
      return -1;
    end
    t = pending[source][index];
    remove_pending(source, t);
    arrived[t] = 1'b1;
    home_of[t] = home;
    home_tag[t] = header.tag;
    foreach (maybe_dropped[i])
      if (maybe_dropped[i] == t) begin
        maybe_dropped.delete(i);
        break;
      end
    if (latency_request[source][home] < edge_seen - accept_edge[t])
      latency_request[source][home] = edge_seen - accept_edge[t];

    // A CPU read carries its STT entry, which must be free and in range.
    if (is_read(t) && source < CPU_PORTS) begin
      if (int'(header.tag[4:0]) >= STT_ENTRIES)
        fail($sformatf("read %s carries STT entry %0d", describe(t), header.tag[4:0]));
      foreach (cpu_reads[source][i]) begin
        int other;
        other = cpu_reads[source][i];
        if (other != t && arrived[other] && home_tag[other] == header.tag && sent_flits[other] < flits_of[other])
          fail($sformatf("read %s reuses the tag of %s before its response was taken", describe(t), describe(other)));
      end
    end
    return t;
  endfunction

  function automatic void home_flit(input int t, input logic [127:0] data);
    if (t < 0)
      return;
    if (home_flits[t] >= source_flits[t]) begin
      fail($sformatf("data flit %0d of %s reached its home before the source sent it", home_flits[t], describe(t)));
      return;
    end
    if (data !== write_data[t][home_flits[t]])
      fail($sformatf("data flit %0d of %s is %h, expected %h", home_flits[t], describe(t), data,
                     write_data[t][home_flits[t]]));
    home_flits[t]++;
    if (home_flits[t] == flits_of[t])
      close(t);
  endfunction

  function automatic void response_sent(input int t, input logic [127:0] data, input logic err, input int edge_taken);
    if (t < 0)
      return;
    if (sent_flits[t] == 0)
      first_sent_edge[t] = edge_taken;
    read_data[t][sent_flits[t]] = data;
    read_err[t][sent_flits[t]] = err;
    sent_flits[t]++;
  endfunction

  // Settle a read that reached no home by the time its answer appears.
  function automatic bit resolve_miss(input int t);
    if (arrived[t])
      return 1'b0;
    if (!missed[t]) begin
      if (!may_miss[t]) begin
        fail($sformatf("response for %s before the read reached its home", describe(t)));
        return 1'b0;
      end
      missed[t] = 1'b1;
      read_misses[source_of[t]]++;
      remove_pending(source_of[t], t);
    end
    return 1'b1;
  endfunction

  function automatic void record_response_latency(input int t, input int requester, input int edge_seen);
    if (missed[t]) begin
      if (latency_miss[requester] < edge_seen - accept_edge[t])
        latency_miss[requester] = edge_seen - accept_edge[t];
    end else if (latency_response[home_of[t]][requester] < edge_seen - first_sent_edge[t]) begin
      latency_response[home_of[t]][requester] = edge_seen - first_sent_edge[t];
    end
  endfunction

  // REQUESTER SIDE
  function automatic void cpu_response(input int port, input logic [127:0] data, input logic err, input int edge_seen);
    int t;
    int k;
    logic [127:0] expected;
    bit expected_err;
    if (cpu_reads[port].size() == 0) begin
      fail($sformatf("rsp_out of CPU%0d carries a flit with no read outstanding", port));
      return;
    end
    t = cpu_reads[port][0];
    k = seen_flits[t];
    if (k == 0)
      void'(resolve_miss(t));
    if (missed[t]) begin
      expected = '0;
      expected_err = 1'b1;
    end else begin
      if (k >= sent_flits[t]) begin
        fail($sformatf("rsp_out of CPU%0d shows flit %0d of %s before its home sent it", port, k, describe(t)));
        return;
      end
      expected = read_data[t][k];
      err_seen[t] = err_seen[t] | read_err[t][k];
      expected_err = err_seen[t];
    end
    if (k == 0)
      record_response_latency(t, port, edge_seen);
    if (data !== expected)
      fail($sformatf("rsp_out of CPU%0d flit %0d of %s is %h, expected %h", port, k, describe(t), data, expected));
    seen_flits[t]++;
    if (seen_flits[t] == flits_of[t]) begin
      if (err !== expected_err)
        fail($sformatf("rsp_out of CPU%0d last flit of %s has err %b, expected %b", port, describe(t), err, expected_err));
      drop_cpu_read(port);
      close(t);
      if (measure_on)
        push_completion(port, edge_seen);
    end
  endfunction

  // Returns 1 when the flit completes its read, so the partner can free the id.
  function automatic bit link_response(input int port, input logic [7:0] tag, input logic [127:0] data, input logic err, input int edge_seen);
    int t;
    int k;
    logic [127:0] expected;
    bit expected_err;
    if (int'(tag[7:5]) != port) begin
      fail($sformatf("response flit at port %0d carries tag %h", port, tag));
      return 1'b0;
    end
    t = link_reads[port - PORT_IO][tag[4:0]];
    if (t < 0) begin
      fail($sformatf("response flit at port %0d carries tag %h of no outstanding read", port, tag));
      return 1'b0;
    end
    k = seen_flits[t];
    if (k == 0)
      void'(resolve_miss(t));
    if (missed[t]) begin
      expected = '0;
      expected_err = 1'b1;
    end else begin
      if (k >= sent_flits[t]) begin
        fail($sformatf("port %0d shows flit %0d of %s before its home sent it", port, k, describe(t)));
        return 1'b0;
      end
      expected = read_data[t][k];
      expected_err = read_err[t][k];
    end
    if (k == 0)
      record_response_latency(t, port, edge_seen);
    if (data !== expected || err !== expected_err)
      fail($sformatf("port %0d response flit %0d of %s is %h err %b, expected %h err %b", port, k, describe(t),
                     data, err, expected, expected_err));
    seen_flits[t]++;
    if (seen_flits[t] == flits_of[t]) begin
      link_reads[port - PORT_IO][tag[4:0]] = -1;
      close(t);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // IDLE
  // Writes that may have missed and never arrived are settled as misses.
  function automatic void settle_dropped();
    while (maybe_dropped.size() > 0) begin
      int t;
      t = maybe_dropped.pop_front();
      missed[t] = 1'b1;
      write_misses[source_of[t]]++;
      remove_pending(source_of[t], t);
      close(t);
    end
  endfunction

  function automatic bit only_dropped_open();
    return open_count == maybe_dropped.size();
  endfunction

  function automatic void report_open();
    int shown;
    shown = 0;
    for (int t = 0; t < transaction_count && shown < 8; t++)
      if (!closed[t]) begin
        $display("  open %s: arrived %0d, source flits %0d, home flits %0d, sent %0d, seen %0d of %0d", describe(t),
                 arrived[t], source_flits[t], home_flits[t], sent_flits[t], seen_flits[t], flits_of[t]);
        shown++;
      end
  endfunction

endpackage
