module umb_cpu_partner
  import umb_pkg::*;
  import umb_tb_pkg::*;
  import umb_ref_model::*;
#(
  parameter int PORT = 0
) (
  input  logic clk,
  input  logic rst_n,
  output logic req_in_valid,
  output logic [127:0] req_in_data,
  input  logic req_in_ready,
  output logic rsp_in_valid,
  output logic [127:0] rsp_in_data,
  output logic [7:0] rsp_in_tag,
  output logic rsp_in_err,
  input  logic rsp_in_ready,
  input  logic req_out_valid,
  input  logic [127:0] req_out_data,
  output logic req_out_ready,
  input  logic rsp_out_valid,
  input  logic [127:0] rsp_out_data,
  input  logic rsp_out_err,
  output logic rsp_out_ready
);

  // REQUESTER
  int packet_index;                         // flits of the current packet already taken
  int packet_flits;
  int packet_transaction;
  header_t packet_header;

  function automatic bit next_request_ready();
    if (stimulus[PORT].size() == 0 && traffic_on[PORT]) begin
      push_stimulus(PORT, generate_request(PORT));
    end
    return stimulus[PORT].size() > 0;
  endfunction

  function automatic logic [127:0] request_flit(input int index);
    if (index == 0)
      return make_header(stimulus[PORT][0], 3'(~PORT));
    return write_word(packet_transaction, index - 1);
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      packet_index = 0;
      if (offer_in_reset[PORT] && next_request_ready()) begin
        req_in_valid <= 1'b1;
        req_in_data <= request_flit(0);
      end else begin
        req_in_valid <= 1'b0;
      end
    end else begin
      if (req_in_valid && req_in_ready) begin
        if (packet_index == 0) begin
          packet_header = req_in_data;
          packet_transaction = request_taken(PORT, packet_header, 0, cycle);
          packet_flits = 1 + (packet_header.command == CMD_READ ? 0 : int'(data_flits(packet_header.length)));
        end else begin
          source_flit(packet_transaction, req_in_data);
        end
        packet_index++;
        if (packet_index == packet_flits) begin
          packet_index = 0;
          drop_stimulus(PORT);
        end
      end

      // A raised valid is held with its data until the block takes the flit.
      if (!(req_in_valid && !req_in_ready)) begin
        if ((packet_index > 0 || next_request_ready()) && $urandom_range(99) >= request_gap_pct[PORT]) begin
          req_in_valid <= 1'b1;
          req_in_data <= request_flit(packet_index);
        end else begin
          req_in_valid <= 1'b0;
        end
      end
    end
  end

  always @(negedge clk)
    if (read_check_due[PORT]) begin
      read_check_due[PORT] = 1'b0;
      check_cpu_reads(PORT);
    end

  // HOME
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
  int write_left;
  int write_transaction;
  logic [39:0] write_address;
  int write_index;
  logic [127:0] memory[logic [39:0]];
  bit out_waiting;                          // req_out valid seen without ready
  logic [127:0] out_held;

  function automatic int error_plan();
    if (home_error_plan[PORT].size() > 0)
      return pop_error_plan(PORT);
    if ($urandom_range(99) < home_error_pct[PORT])
      return $urandom_range(15);
    return -1;
  endfunction

  function automatic logic [127:0] read_word(input job_t job);
    logic [39:0] address;
    address = word_address(job.address, job.sent);
    if (memory.exists(address))
      return memory[address];
    return memory_word(PORT, address);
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

  always @(posedge clk) begin
    if (!rst_n) begin
      req_out_ready <= 1'b0;
      rsp_in_valid <= 1'b0;
      jobs.delete();
      active = -1;
      write_left = 0;
      out_waiting = 1'b0;
    end else begin
      // Requests to this socket
      if (out_waiting && (!req_out_valid || req_out_data !== out_held))
        fail($sformatf("req_out of CPU%0d changed before it was taken", PORT));
      out_waiting = req_out_valid && !req_out_ready;
      out_held = req_out_data;
      if (req_out_valid && req_out_ready) begin
        if (measure_on)
          output_flits[PORT]++;
        if (write_left == 0) begin
          header_t header;
          int t;
          header = req_out_data;
          t = home_header(PORT, int'(header.route_vc), header, cycle);
          if (header.command == CMD_READ) begin
            jobs.push_back('{t, header.tag, header.address, int'(data_flits(header.length)), 0,
                             cycle + home_delay[PORT], error_plan()});
          end else begin
            write_left = int'(data_flits(header.length));
            write_transaction = t;
            write_address = header.address;
            write_index = 0;
          end
        end else begin
          home_flit(write_transaction, req_out_data);
          memory[word_address(write_address, write_index)] = req_out_data;
          write_index++;
          write_left--;
        end
      end
      req_out_ready <= $urandom_range(99) < req_out_ready_pct[PORT];

      // Responses from this socket
      if (rsp_in_valid && rsp_in_ready) begin
        response_sent(jobs[active].transaction, rsp_in_data, rsp_in_err, cycle);
        jobs[active].sent++;
        if (jobs[active].sent == jobs[active].flits) begin
          jobs.delete(active);
          active = -1;
        end else if (home_interleave[PORT]) begin
          active = -1;
        end
      end
      if (!(rsp_in_valid && !rsp_in_ready)) begin
        if (active < 0)
          active = pick_job();
        if (active >= 0 && $urandom_range(99) >= response_gap_pct[PORT]) begin
          rsp_in_valid <= 1'b1;
          rsp_in_data <= read_word(jobs[active]);
          rsp_in_tag <= jobs[active].tag;
          rsp_in_err <= jobs[active].error_flit == ERROR_ALL || jobs[active].error_flit == jobs[active].sent;
        end else begin
          rsp_in_valid <= 1'b0;
          if (home_interleave[PORT])
            active = -1;
        end
      end
    end
  end

  // RESPONSES TO THIS CPU
  bit rsp_waiting;
  logic [127:0] rsp_held;

  always @(posedge clk) begin
    if (!rst_n) begin
      rsp_out_ready <= 1'b0;
      rsp_waiting = 1'b0;
    end else begin
      if (rsp_waiting && (!rsp_out_valid || rsp_out_data !== rsp_held))
        fail($sformatf("rsp_out of CPU%0d changed before it was taken", PORT));
      rsp_waiting = rsp_out_valid && !rsp_out_ready;
      rsp_held = rsp_out_data;
      if (rsp_out_valid && rsp_out_ready) begin
        cpu_response(PORT, rsp_out_data, rsp_out_err, cycle);
        if (measure_on)
          output_flits[PORT]++;
      end
      if (rsp_out_ready_period[PORT] > 0)
        rsp_out_ready <= rsp_out_ready_pattern[PORT][(cycle + 1) % rsp_out_ready_period[PORT]];
      else
        rsp_out_ready <= $urandom_range(99) < rsp_out_ready_pct[PORT];
    end
  end

endmodule
