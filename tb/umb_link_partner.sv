module umb_link_partner
  import umb_pkg::*;
  import umb_tb_pkg::*;
  import umb_ref_model::*;
#(
  parameter int PORT = PORT_IO
) (
  input  logic clk,
  input  logic rst_n,
  output logic in_valid,
  output logic [1:0] in_vc,
  output logic [127:0] in_flit,
  output logic [7:0] in_tag,
  output logic in_err,
  input  logic [2:0] in_credit,
  output logic in_live,
  input  logic out_valid,
  input  logic [1:0] out_vc,
  input  logic [127:0] out_flit,
  input  logic [7:0] out_tag,
  input  logic out_err,
  output logic [2:0] out_credit,
  input  logic out_live
);

  localparam int LINK = PORT - PORT_IO;

  // TRANSMITTER STATE
  int credits[VCS];
  int allotment_edge;                       // first edge of the block's allotment, -1 before it
  int live_edge;                            // first edge at which the block samples our live level high
  bit exhausted[VCS];                       // a flit waited for credit after the allotment
  int reset_edges;                          // edges since our reset was first sampled
  bit id_busy[32];
  int id_pointer;
  int round_robin;

  bit slot_busy[VCS];                       // request packet under way on VC 1 or 2
  request_t slot_request[VCS];
  int slot_index[VCS];
  int slot_flits[VCS];
  int slot_transaction[VCS];

  // HOME STATE
  typedef struct {
    int transaction;
    logic [7:0] tag;
    logic [39:0] address;
    int flits;
    int sent;
    int ready_edge;
    int error_flit;
  } job_t;

  job_t jobs[$];
  int active;
  logic [127:0] memory[logic [39:0]];

  // RECEIVER STATE
  int given[VCS];
  int received[VCS];
  int owed[VCS];
  int returns[VCS][$];                      // edges from which a freed credit may go back

  function automatic void push_return(input int vc, input int edge_free);
    int queue[$];
    queue = returns[vc];
    queue.push_back(edge_free);
    returns[vc] = queue;
  endfunction

  function automatic void drop_return(input int vc);
    int queue[$];
    queue = returns[vc];
    void'(queue.pop_front());
    returns[vc] = queue;
  endfunction
  bit allotted;
  bit drained[VCS];                         // the block used every credit it held
  int write_left[VCS];
  int write_transaction[VCS];
  logic [39:0] write_address[VCS];
  int write_index[VCS];

  // REQUEST QUEUES
  // Waiting requests are held to QUEUE_DEPTH per VC, and each VC slot loads the oldest request
  // of its own VC, so a VC that waits for credit never holds back the other.
  localparam int QUEUE_DEPTH = 16;

  function automatic int requests_waiting(input int vc);
    int count;
    count = 0;
    for (int i = 0; i < stimulus[PORT].size(); i++)
      if (int'(stimulus[PORT][i].vc) == vc)
        count++;
    return count;
  endfunction

  // A drawn request whose VC is full is dropped. Nothing has seen it yet, and the next draw
  // may go to the other VC.
  function automatic bit next_request_ready();
    if (traffic_on[PORT]) begin
      request_t request;
      request = generate_request(PORT);
      if (requests_waiting(int'(request.vc)) < QUEUE_DEPTH)
        push_stimulus(PORT, request);
    end
    return stimulus[PORT].size() > 0;
  endfunction

  function automatic int free_id();
    for (int i = 0; i < 32; i++) begin
      int id;
      id = (id_pointer + i) % 32;
      if (!id_busy[id]) begin
        id_pointer = (id + 1) % 32;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic int error_plan();
    if (home_error_plan[PORT].size() > 0)
      return pop_error_plan(PORT);
    if ($urandom_range(99) < home_error_pct[PORT])
      return $urandom_range(15);
    return -1;
  endfunction

  function automatic int pick_job();
    int choices[$];
    foreach (jobs[i])
      if (jobs[i].ready_edge <= cycle)
        choices.push_back(i);
    if (choices.size() == 0)
      return -1;
    if (home_shuffle[PORT])
      return choices[$urandom_range(choices.size() - 1)];
    return choices[0];
  endfunction

  function automatic logic [127:0] read_word(input job_t job);
    logic [39:0] address;
    address = word_address(job.address, job.sent);
    if (memory.exists(address))
      return memory[address];
    return memory_word(PORT, address);
  endfunction

  // CREDITS FROM THE BLOCK
  always @(posedge clk) begin
    int deadline;
    if (!rst_n) begin
      for (int v = 0; v < VCS; v++)
        credits[v] = 0;
      allotment_edge = -1;
      live_edge = -1;
      in_live <= 1'b0;
      reset_edges++;
    end else begin
      in_live <= 1'b1;
      reset_edges = 0;
      if (in_live && live_edge < 0)
        live_edge = cycle;
    end

    // The block may still return credit up to F+3, since our reset starts with the core's.
    if (in_credit != 3'b000 && !(rst_n && in_live)) begin
      if (rst_n || reset_edges > 4)
        fail($sformatf("port %0d returned credit %b while the partner's live level was low", PORT, in_credit));
    end else if (rst_n && in_live) begin
      deadline = (live_edge > core_rise_edge + 2 ? live_edge : core_rise_edge + 2) + ALLOTMENT_START_LIMIT;
      if (allotment_edge < 0 && in_credit != 3'b000) begin
        allotment_edge = cycle;
        if (cycle > deadline)
          fail($sformatf("port %0d started its allotment at edge %0d, limit %0d", PORT, cycle, deadline));
      end
      if (allotment_edge < 0 && !core_pin_low && cycle > deadline)
        fail($sformatf("port %0d has not started its allotment %0d edges after reset and live",
                       PORT, ALLOTMENT_START_LIMIT));
      if (allotment_edge >= 0 && cycle - allotment_edge < 40 && in_credit != 3'b111)
        fail($sformatf("port %0d allotment pulse %0d is %b, expected 111", PORT, cycle - allotment_edge, in_credit));
      if (allotment_edge >= 0 && cycle - allotment_edge >= 40 && cycle - allotment_edge < 48 && !in_credit[0])
        fail($sformatf("port %0d VC 0 allotment pulse %0d missing", PORT, cycle - allotment_edge));
      for (int v = 0; v < VCS; v++) begin
        credits[v] += int'(in_credit[v]);
        if (credits[v] > DUT_ALLOTMENT[v])
          fail($sformatf("port %0d returned %0d credits on VC %0d, more than its allotment", PORT, credits[v], v));
      end
    end
  end

  // TRANSMITTER
  always @(posedge clk) begin
    bit candidate[VCS];
    int chosen;
    if (!rst_n) begin
      in_valid <= 1'b0;
      for (int v = 0; v < VCS; v++)
        slot_busy[v] = 1'b0;
      for (int i = 0; i < 32; i++)
        id_busy[i] = 1'b0;
      jobs.delete();
      active = -1;
    end else begin
      // Load requests into free VC slots. A read that waits for an id does not hold up the others.
      if (next_request_ready()) begin
        for (int i = 0; i < stimulus[PORT].size(); i++) begin
          request_t request;
          int v;
          int id;
          request = stimulus[PORT][i];
          v = int'(request.vc);
          if (v != 1 && v != 2) begin
            fail($sformatf("testbench request for port %0d has VC %0d", PORT, v));
            break;
          end
          if (slot_busy[v])
            continue;
          if (request.command == CMD_READ) begin
            id = free_id();
            if (id < 0)
              continue;
            request.id = 5'(id);
            id_busy[id] = 1'b1;
          end
          slot_busy[v] = 1'b1;
          slot_request[v] = request;
          slot_index[v] = 0;
          slot_flits[v] = 1 + (request.command == CMD_READ ? 0 : int'(data_flits(request.length)));
          delete_stimulus(PORT, i);
          break;
        end
      end

      // Pick a VC with a flit and a credit
      if (active < 0)
        active = pick_job();
      candidate[0] = active >= 0;
      candidate[1] = slot_busy[1];
      candidate[2] = slot_busy[2];
      for (int v = 0; v < VCS; v++)
        if (candidate[v] && credits[v] == 0 && allotment_edge >= 0 && cycle >= allotment_edge + 48)
          exhausted[v] = 1'b1;
      chosen = -1;
      if ($urandom_range(99) >= request_gap_pct[PORT]) begin
        for (int i = 0; i < VCS; i++) begin
          int v;
          v = (round_robin + i) % VCS;
          if (chosen < 0 && candidate[v] && credits[v] > 0)
            chosen = v;
        end
      end

      if (chosen < 0) begin
        in_valid <= 1'b0;
      end else begin
        round_robin = (chosen + 1) % VCS;
        credits[chosen]--;
        in_valid <= 1'b1;
        in_vc <= 2'(chosen);
        if (chosen == 0) begin
          logic [127:0] data;
          logic err;
          data = read_word(jobs[active]);
          err = jobs[active].error_flit == ERROR_ALL || jobs[active].error_flit == jobs[active].sent;
          in_flit <= data;
          in_tag <= jobs[active].tag;
          in_err <= err;
          response_sent(jobs[active].transaction, data, err, cycle + 1);
          jobs[active].sent++;
          if (jobs[active].sent == jobs[active].flits) begin
            jobs.delete(active);
            active = -1;
          end else if (home_interleave[PORT]) begin
            active = -1;
          end
        end else begin
          logic [127:0] flit;
          if (slot_index[chosen] == 0) begin
            header_t header;
            header = make_header(slot_request[chosen], 3'(~PORT));
            slot_transaction[chosen] = request_taken(PORT, header, chosen, cycle + 1);
            flit = header;
          end else begin
            flit = write_word(slot_transaction[chosen], slot_index[chosen] - 1);
            source_flit(slot_transaction[chosen], flit);
          end
          in_flit <= flit;

          // Tag and err are ignored on request VCs, so they carry noise.
          in_tag <= 8'($urandom);
          in_err <= 1'($urandom);
          slot_index[chosen]++;
          if (slot_index[chosen] == slot_flits[chosen])
            slot_busy[chosen] = 1'b0;
        end
      end
    end
  end

  // RECEIVER
  always @(posedge clk) begin
    logic [2:0] pulses;
    if (!rst_n) begin
      out_credit <= 3'b000;
      allotted = 1'b0;
      for (int v = 0; v < VCS; v++) begin
        given[v] = 0;
        received[v] = 0;
        owed[v] = 0;
        returns[v] = {};
        write_left[v] = 0;
      end
    end else begin
      if (out_valid) begin
        int v;
        v = int'(out_vc);
        if (measure_on)
          output_flits[PORT]++;
        if (v == 3) begin
          fail($sformatf("port %0d sent a flit on VC 3", PORT));
        end else begin
          received[v]++;
          if (received[v] > given[v])
            fail($sformatf("port %0d sent flit %0d on VC %0d with only %0d credits given", PORT, received[v], v, given[v]));
          // A spread is drawn only when set, so that the other runs keep their random sequences.
          if (link_credit_spread[LINK] > 0)
            push_return(v, cycle + link_credit_delay[LINK] + $urandom_range(link_credit_spread[LINK]));
          else
            push_return(v, cycle + link_credit_delay[LINK]);
          if (v == 0) begin
            if (link_response(PORT, out_tag, out_flit, out_err, cycle))
              id_busy[out_tag[4:0]] = 1'b0;
          end else if (write_left[v] == 0) begin
            header_t header;
            int t;
            header = out_flit;
            t = home_header(PORT, v, header, cycle);
            if (header.command == CMD_READ) begin
              jobs.push_back('{t, header.tag, header.address, int'(data_flits(header.length)), 0,
                               cycle + home_delay[PORT], error_plan()});
            end else begin
              write_left[v] = int'(data_flits(header.length));
              write_transaction[v] = t;
              write_address[v] = header.address;
              write_index[v] = 0;
            end
          end else begin
            home_flit(write_transaction[v], out_flit);
            memory[word_address(write_address[v], write_index[v])] = out_flit;
            write_index[v]++;
            write_left[v]--;
          end
        end
      end

      // Allotment once the block's counters are live, then one pulse per freed flit
      if (!allotted && out_live) begin
        allotted = 1'b1;
        for (int v = 0; v < VCS; v++)
          owed[v] += link_allotment[LINK][v];
      end
      pulses = 3'b000;
      for (int v = 0; v < VCS; v++) begin
        if (given[v] > 0 && received[v] == given[v])
          drained[v] = 1'b1;
        while (returns[v].size() > 0 && returns[v][0] <= cycle && !link_credit_hold[LINK][v]) begin
          drop_return(v);
          owed[v]++;
        end
        if (owed[v] > 0 && out_live && !link_credit_hold[LINK][v]) begin
          pulses[v] = 1'b1;
          owed[v]--;
          given[v]++;
        end
      end
      out_credit <= pulses;
    end
  end

endmodule
