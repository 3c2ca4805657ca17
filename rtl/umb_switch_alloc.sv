// Separable input-first round-robin switch allocator with output credit counters.
module umb_switch_alloc
  import umb_pkg::*;
(
  input  logic clk,
  input  logic rst,

  // INPUT HEADS
  input  logic [PORTS-1:0][VCS-1:0]      head_valid,
  input  logic [PORTS-1:0][VCS-1:0][2:0] head_dest,
  input  logic [PORTS-1:0][VCS-1:0][1:0] head_vc,
  input  logic [PORTS-1:0][VCS-1:0]      head_first,
  input  logic [PORTS-1:0][VCS-1:0]      head_last,
  output logic [PORTS-1:0][VCS-1:0]      grant,
  output logic [PORTS-1:0][VCS-1:0]      chosen,      // VC that each input puts forward

  // OUTPUT CREDITS
  input  logic [PORTS-1:0][VCS-1:0]      credit_return,

  // CROSSBAR CONTROL
  output logic [PORTS-1:0][2:0]          xsel,        // input index per output
  output logic [PORTS-1:0]               xgo
);

  localparam int LINK_CREDIT_BITS = $clog2(VC0_FLITS + 1);
  localparam int CPU_CREDIT_BITS = $clog2(REQ_OUT_DEPTH + 1);

  // OUTPUT VC STATE
  // A pool is what one credit counter and one lock cover. At a link output every VC is
  // its own pool. At a CPU output VC 1 and VC 2 share pool 1, because both go to the one
  // req_out queue, and VC 0 needs no pool since the reorder buffer reserved its space.
  logic [PORTS-1:0][VCS-1:0] avail;              // pool has a credit
  logic [PORTS-1:0][VCS-1:0] locked;             // a packet holds the pool
  logic [PORTS-1:0][VCS-1:0] pool_take;
  logic [PORTS-1:0][VCS-1:0] ovc_credit;         // by output VC
  logic [PORTS-1:0][VCS-1:0] ovc_open;           // credit and no lock, by output VC
  logic [PORTS-1:0][VCS-1:0] take;               // by output VC
  logic [PORTS-1:0]          win_last;

  for (genvar o = 0; o < PORTS; o++) begin : g_ovc
    if (o < CPU_PORTS) begin : g_cpu
      assign ovc_credit[o] = {avail[o][1], avail[o][1], 1'b1};
      assign ovc_open[o] = {avail[o][1] & ~locked[o][1], avail[o][1] & ~locked[o][1], 1'b1};
      assign pool_take[o] = {1'b0, take[o][1] | take[o][2], 1'b0};
    end else begin : g_link
      assign ovc_credit[o] = avail[o];
      assign ovc_open[o] = avail[o] & ~locked[o];
      assign pool_take[o] = take[o];
    end
  end

  // INPUT STAGE
  logic [PORTS-1:0][VCS-1:0][PORTS-1:0]          dest_match;
  logic [PORTS-1:0][VCS-1:0][VCS-1:0]            vc_match;
  logic [PORTS-1:0][VCS-1:0]                     request;
  logic [PORTS-1:0][VCS-1:0]                     choose;
  logic [PORTS-1:0][VCS-1:0]                     vc_priority;

  for (genvar i = 0; i < PORTS; i++) begin : g_input
    for (genvar v = 0; v < VCS; v++) begin : g_vc
      logic [PORTS-1:0][VCS-1:0] target;
      logic [PORTS-1:0][VCS-1:0] target_ready;

      for (genvar o = 0; o < PORTS; o++) begin : g_dest
        assign dest_match[i][v][o] = head_dest[i][v] == 3'(o);
        for (genvar w = 0; w < VCS; w++) begin : g_target
          assign target[o][w] = dest_match[i][v][o] & vc_match[i][v][w];
        end
      end

      for (genvar w = 0; w < VCS; w++) begin : g_ovc
        assign vc_match[i][v][w] = head_vc[i][v] == 2'(w);
      end

      // A flit after the head checks credit only, because its packet holds the lock.
      assign target_ready = head_first[i][v] ? ovc_open : ovc_credit;
      assign request[i][v] = head_valid[i][v] & |(target & target_ready);
    end

    // Round robin as a matrix. VC k loses to VC j when j requests and lies between the
    // pointer and k. The matrix depends on the pointer flops alone, so a request passes one
    // AND, one OR and one AND-NOT.
    for (genvar k = 0; k < VCS; k++) begin : g_choose
      logic [VCS-1:0] beaten_by;

      for (genvar j = 0; j < VCS; j++) begin : g_beats
        logic [VCS-1:0] pointers;
        for (genvar s = 0; s < VCS; s++) begin : g_pointer
          assign pointers[s] = (j - s + VCS) % VCS < (k - s + VCS) % VCS;
        end
        assign beaten_by[j] = |(vc_priority[i] & pointers);
      end

      assign choose[i][k] = request[i][k] & ~|(request[i] & beaten_by);
    end

    always_ff @(posedge clk) begin
      if (rst)
        vc_priority[i] <= VCS'(1);
      else if (|grant[i])
        vc_priority[i] <= {grant[i][VCS-2:0], grant[i][VCS-1]};
    end
  end

  // OUTPUT STAGE
  logic [PORTS-1:0][PORTS-1:0]                   output_request;   // [output][input]
  logic [PORTS-1:0][PORTS-1:0]                   winner;           // [output][input]
  logic [PORTS-1:0][PORTS-1:0]                   won;              // [input][output]
  logic [PORTS-1:0][PORTS-1:0]                   input_priority;   // [output][input]
  logic [VCS-1:0][PORTS-1:0][VCS-1:0]            head_ovc;         // [output vc][input][vc]

  for (genvar o = 0; o < PORTS; o++) begin : g_output_stage
    for (genvar i = 0; i < PORTS; i++) begin : g_request
      assign output_request[o][i] = |(choose[i] & {dest_match[i][2][o], dest_match[i][1][o], dest_match[i][0][o]});
      assign won[i][o] = winner[o][i];
    end

    for (genvar k = 0; k < PORTS; k++) begin : g_winner
      logic [PORTS-1:0] beaten_by;

      for (genvar j = 0; j < PORTS; j++) begin : g_beats
        logic [PORTS-1:0] pointers;
        for (genvar s = 0; s < PORTS; s++) begin : g_pointer
          assign pointers[s] = (j - s + PORTS) % PORTS < (k - s + PORTS) % PORTS;
        end
        assign beaten_by[j] = |(input_priority[o] & pointers);
      end

      assign winner[o][k] = output_request[o][k] & ~|(output_request[o] & beaten_by);
    end

    always_ff @(posedge clk) begin
      if (rst)
        input_priority[o] <= PORTS'(1);
      else if (|winner[o])
        input_priority[o] <= {winner[o][PORTS-2:0], winner[o][PORTS-1]};
    end
  end

  // GRANT
  // An input requests only the output of its chosen VC, so winning any output grants that
  // VC, and the output VC and last bit of the take follow from the choice alone. Both are
  // settled while the output arbiters run, which leaves one AND-OR behind the winner.
  logic [PORTS-1:0]          input_won;
  logic [PORTS-1:0]          chosen_last;
  logic [VCS-1:0][PORTS-1:0] chosen_ovc;         // [output vc][input]

  assign chosen = choose;

  for (genvar i = 0; i < PORTS; i++) begin : g_grant
    assign input_won[i] = |won[i];
    assign chosen_last[i] = |(choose[i] & head_last[i]);
    for (genvar v = 0; v < VCS; v++) begin : g_vc
      assign grant[i][v] = choose[i][v] & input_won[i];
      for (genvar w = 0; w < VCS; w++) begin : g_ovc
        assign head_ovc[w][i][v] = vc_match[i][v][w];
      end
    end
    for (genvar w = 0; w < VCS; w++) begin : g_chosen
      assign chosen_ovc[w][i] = |(choose[i] & head_ovc[w][i]);
    end
  end

  for (genvar o = 0; o < PORTS; o++) begin : g_take
    assign win_last[o] = |(winner[o] & chosen_last);
    for (genvar w = 0; w < VCS; w++) begin : g_ovc
      assign take[o][w] = |(winner[o] & chosen_ovc[w]);
    end
  end

  // CREDIT COUNTERS AND LOCKS
  // The credit and more-than-one flags are flops beside the count, so a grant only selects
  // their next value and a credit return never reaches the requests in the same cycle.
  for (genvar o = 0; o < PORTS; o++) begin : g_output
    for (genvar p = 0; p < VCS; p++) begin : g_pool
      if (o >= CPU_PORTS || p == 1) begin : g_counter
        localparam int WIDTH = (o >= CPU_PORTS) ? LINK_CREDIT_BITS : CPU_CREDIT_BITS;
        localparam int START = (o >= CPU_PORTS) ? 0 : REQ_OUT_DEPTH;

        logic [WIDTH-1:0] count;                 // credits before the take of the last cycle
        logic took;
        logic returned;
        logic has_credit;
        logic has_more;
        logic more_after_take;
        logic held;

        if (o >= CPU_PORTS) begin : g_link_return
          assign returned = credit_return[o][p];
        end else begin : g_cpu_return
          assign returned = |credit_return[o];     // one pulse per req_out pop
        end

        // The count takes off each take one cycle late, so that its adder sees flops only and
        // a take just selects the next flags.
        assign more_after_take = took ? count > WIDTH'(3) : count > WIDTH'(2);

        always_ff @(posedge clk) begin
          if (rst) begin
            count <= WIDTH'(START);
            took <= 1'b0;
            has_credit <= START > 0;
            has_more <= START > 1;
          end else begin
            count <= count + WIDTH'(returned) - WIDTH'(took);
            took <= pool_take[o][p];
            if (pool_take[o][p]) begin
              has_credit <= returned ? has_credit : has_more;
              has_more <= returned ? has_more : more_after_take;
            end else begin
              has_credit <= returned || has_credit;
              has_more <= returned ? has_credit : has_more;
            end
          end
        end

        // A pool is taken only by its owner while locked, so the granted flit's last bit
        // decides the lock alone.
        always_ff @(posedge clk) begin
          if (rst)
            held <= 1'b0;
          else if (pool_take[o][p])
            held <= ~win_last[o];
        end

        assign avail[o][p] = has_credit;
        assign locked[o][p] = held;
      end else begin : g_none
        assign avail[o][p] = 1'b0;
        assign locked[o][p] = 1'b0;
      end
    end
  end

  // CROSSBAR CONTROL
  for (genvar o = 0; o < PORTS; o++) begin : g_control
    always_ff @(posedge clk) begin
      if (rst) begin
        xgo[o] <= 1'b0;
        xsel[o] <= '0;
      end else begin
        xgo[o] <= |winner[o];
        xsel[o] <= '0;
        for (int i = 0; i < PORTS; i++) begin
          if (winner[o][i])
            xsel[o] <= 3'(i);
        end
      end
    end
  end

endmodule
