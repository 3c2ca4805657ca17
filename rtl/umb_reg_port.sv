// Four-phase register handshake between the register clock and the core clock.
module umb_reg_port (
  // REGISTER CLOCK SIDE
  input  logic        reg_clk,
  input  logic        reg_rst,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // CORE CLOCK SIDE
  input  logic        core_clk,
  input  logic        handshake_rst,    // register reset, synchronised into core_clk
  input  logic        core_rst,         // holds a new access back, resets nothing here
  output logic        access,
  output logic        write,
  output logic [7:0]  address,
  output logic [31:0] write_data,
  input  logic [31:0] read_data
);

  // REQUEST TOWARD THE CORE
  // reg_ack falls only after the core ack has fallen, so the host cannot start the next
  // access while the core side still holds the last one.
  logic request;
  logic ack_seen;
  logic start;
  logic request_seen;
  logic core_ack;
  logic [31:0] read_held;

  // The access fields have no reset because request qualifies them.
  logic        write_held;
  logic [7:0]  address_held;
  logic [31:0] wdata_held;

  assign start = reg_req & ~request & ~reg_ack;

  always_ff @(posedge reg_clk) begin
    if (reg_rst) begin
      request <= 1'b0;
      reg_ack <= 1'b0;
      reg_rdata <= '0;
    end else begin
      if (start)
        request <= 1'b1;
      else if (request && reg_ack && !reg_req)
        request <= 1'b0;

      if (request && !reg_ack && ack_seen) begin
        reg_ack <= 1'b1;
        reg_rdata <= read_held;
      end else if (!request && reg_ack && !ack_seen) begin
        reg_ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge reg_clk) begin
    if (start) begin
      write_held <= reg_write;
      address_held <= reg_addr;
      wdata_held <= reg_wdata;
    end
  end

  umb_sync u_ack_sync (
    .clk (reg_clk),
    .rst (reg_rst),
    .d   (core_ack),
    .q   (ack_seen)
  );

  // CORE SIDE
  // This half is reset by the register reset alone. A core reset only delays the next
  // access, so an access taken before it still completes with the data read at the take.
  umb_sync u_request_sync (
    .clk (core_clk),
    .rst (handshake_rst),
    .d   (request),
    .q   (request_seen)
  );

  assign access = request_seen & ~core_ack & ~core_rst;
  assign write = write_held;
  assign address = address_held;
  assign write_data = wdata_held;

  always_ff @(posedge core_clk) begin
    if (handshake_rst) begin
      core_ack <= 1'b0;
      read_held <= '0;
    end else begin
      if (access) begin
        core_ack <= 1'b1;
        read_held <= read_data;
      end else if (!request_seen && core_ack) begin
        core_ack <= 1'b0;
      end
    end
  end

endmodule
