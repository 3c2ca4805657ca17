// Shared sizes, codes and flit formats of the Umbrail-XBAR crossbar.
package umb_pkg;

  // PORTS AND CHANNELS
  localparam int PORTS = 6;                 // 0..3 CPU, 4 I/O, 5 uplink
  localparam int CPU_PORTS = 4;
  localparam int PORT_IO = 4;
  localparam int PORT_UP = 5;
  localparam int VCS = 3;
  localparam int VC_RSP = 0;                // read responses
  localparam int VC_FAST = 1;               // fast requests
  localparam int VC_SLOW = 2;               // slow requests

  localparam int FLIT_BITS = 128;
  localparam int TAG_BITS = 8;
  localparam int ADDR_BITS = 40;
  localparam int PAGE_LSB = 12;             // windows are compared on 4 KiB pages
  localparam int PAGE_BITS = ADDR_BITS - PAGE_LSB;

  // SPLIT TRANSACTIONS AND REORDERING
  localparam int STT_ENTRIES = 16;
  localparam int STT_INDEX_BITS = $clog2(STT_ENTRIES);
  localparam int ROB_SLOTS = 32;            // 64-byte line slots
  localparam int ROB_FLITS = 128;

  // INPUT BUFFER SPLIT
  localparam int BUFFER_FLITS = 128;
  localparam int VC0_FLITS = 48;
  localparam int VC1_FLITS = 40;
  localparam int VC2_FLITS = 40;

  // EGRESS
  localparam int REQ_OUT_DEPTH = 4;         // req_out egress queue, head is the output register

  // WINDOWS
  localparam int WINDOWS = 4;

  // HEADER FLIT FIELDS
  localparam logic [1:0] CMD_READ = 2'd0;
  localparam logic [1:0] CMD_WRITE = 2'd1;

  typedef struct packed {
    logic [67:0] reserved;                  // zero from a source, passed through unchanged
    logic [1:0] route_vc;                   // written by the crossbar
    logic [2:0] route_port;                 // written by the crossbar
    logic [TAG_BITS-1:0] tag;               // [7:5] source port, written by the crossbar; [4:0] id
    logic [ADDR_BITS-1:0] address;          // byte address, 8-byte aligned
    logic [4:0] length;                     // 8-byte units minus one (8 to 256 bytes)
    logic [1:0] command;
  } header_t;

  // WINDOW COMPARE RESULT
  typedef struct packed {
    logic hit;
    logic fast;
    logic [2:0] port;
  } window_route_t;

  // CROSSBAR FLIT
  // 128 data bits and 16 sideband bits, as the flit crosses the switch.
  typedef struct packed {
    logic [2:0] dest;                       // destination port
    logic head;                             // first flit of a packet
    logic tail;                             // last flit of a packet
    logic [1:0] vc;                         // output VC
    logic err;                              // response error bit
    logic [TAG_BITS-1:0] tag;               // response tag, per flit
    logic [FLIT_BITS-1:0] data;
  } flit_t;

  // Flits in a packet: a read request is one header flit, a write is a header and ceil(bytes/16) data flits.
  function automatic logic [4:0] data_flits(input logic [4:0] length);
    data_flits = 5'((6'(length) + 6'd2) >> 1);
  endfunction

  // Line slots of the reorder buffer that a read of this length takes.
  function automatic logic [2:0] line_slots(input logic [4:0] length);
    line_slots = 3'((6'(length) + 6'd8) >> 3);
  endfunction

endpackage
