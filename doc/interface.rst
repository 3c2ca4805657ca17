Umbrail-XBAR interface
======================

Umbrail-XBAR joins four CPU sockets, the PCIe root complex (I/O port) and the
network interface (uplink) through a 6x6 packet crossbar. Requests are routed
by four address windows per port, responses by the tag that the request
carried. Each read from a CPU is tracked in that port's split-transaction
table (STT), and its response data returns on ``rsp_out`` in the order in
which the CPU sent its reads. The two link ports use credit-based flit links
with three virtual channels. A 288-bit bus of a neighbouring block crosses the
block through two flop stages.

Cut-through switching and split transactions follow section 2.4 of "Design
and Implementation of the Godson-2E Multiprocessor Chipset", the address
windows and the three virtual channels its section 3.3, and round-robin
output arbitration its section 2.1. Credits replace the retry handshake of
section 2.4.

This document is what the testbench checks. Sizes and the header layout are
in ``rtl/umb_pkg.sv`` (``STT_ENTRIES``, ``header_t``, ``data_flits()``,
``line_slots()``), which the testbench may import.

Conventions
-----------

* Ports are numbered 0 to 3 for CPU0 to CPU3, 4 for the I/O port and 5 for
  the uplink. The number appears in tags and window targets.
* All ports except ``reg_*`` are sampled and driven on the rising edge of
  ``core_clk``. The ``reg_*`` ports use ``reg_clk``, which is asynchronous to
  ``core_clk``.
* A bit or field described as not significant may take any value, and the
  testbench must not check it.
* ``scan_en`` is held low in functional operation. ``scan_in`` is ignored and
  ``scan_out`` is not significant then (it is tied low in RTL and carries the
  chains in a netlist).

Ports
-----

Directions are seen from the block. Budgets are input and output delay as a
share of the period of the clock that times the port.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ==================================================
Signal          Dir   Width Function
=============== ===== ===== ==================================================
``core_clk``    in    1     Core clock, 820 MHz (850 MHz in the ECO revision)
``reg_clk``     in    1     Register port clock, 100 MHz, asynchronous
``core_rst_n``  in    1     Core reset, active low, asynchronous at the pin
``reg_rst_n``   in    1     Register port reset, active low, asynchronous
``scan_en``     in    1     Scan shift enable, 0 in functional mode
``scan_in``     in    8     Scan chain inputs
``scan_out``    out   8     Scan chain outputs
=============== ===== ===== ==================================================

CPU port N (N = 0 to 3)
~~~~~~~~~~~~~~~~~~~~~~~

Each CPU port faces one CPU link controller. The budget is 40% of the
``core_clk`` period.

========================= ===== ===== =======================================
Signal                    Dir   Width Function
========================= ===== ===== =======================================
``cpuN_req_in_valid``     in    1     Request flit from the CPU
``cpuN_req_in_data``      in    128   Header or write data flit
``cpuN_req_in_ready``     out   1     Block takes the flit
``cpuN_rsp_in_valid``     in    1     Response flit from the CPU as a home
``cpuN_rsp_in_data``      in    128   Read data
``cpuN_rsp_in_tag``       in    8     Tag of the read being answered
``cpuN_rsp_in_err``       in    1     Error bit of this flit
``cpuN_rsp_in_ready``     out   1     Block takes the flit
``cpuN_req_out_valid``    out   1     Request flit to the CPU as a home
``cpuN_req_out_data``     out   128   Header or write data flit
``cpuN_req_out_ready``    in    1     CPU takes the flit
``cpuN_rsp_out_valid``    out   1     Response flit for a read of this CPU
``cpuN_rsp_out_data``     out   128   Read data
``cpuN_rsp_out_err``      out   1     Read status, significant on the last
                                      flit of a response only
``cpuN_rsp_out_ready``    in    1     CPU takes the flit
========================= ===== ===== =======================================

Link ports (L = ``io``, port 4, or ``up``, port 5)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget is 45% of the period for ``io_*`` and 50% for ``up_*``.

==================== ===== ===== ============================================
Signal               Dir   Width Function
==================== ===== ===== ============================================
``L_in_valid``       in    1     Flit from the partner
``L_in_vc``          in    2     VC of the flit (0, 1 or 2)
``L_in_flit``        in    128   Header, write data or read data
``L_in_tag``         in    8     Tag, significant on VC 0 only
``L_in_err``         in    1     Error bit, significant on VC 0 only
``L_in_credit``      out   3     One credit pulse per VC (bit v for VC v)
``L_in_live``        in    1     Partner's transmitter credit counters are
                                 out of reset
``L_out_valid``      out   1     Flit to the partner
``L_out_vc``         out   2     VC of the flit
``L_out_flit``       out   128   Header, write data or read data
``L_out_tag``        out   8     Tag, significant on VC 0 only
``L_out_err``        out   1     Error bit, significant on VC 0 only
``L_out_credit``     in    3     Credit pulses from the partner, bit v for
                                 VC v
``L_out_live``       out   1     Our transmitter credit counters are out of
                                 reset
==================== ===== ===== ============================================

Pass-through and register port
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

=============== ===== ===== ========== =======================================
Signal          Dir   Width Budget     Function
=============== ===== ===== ========== =======================================
``pt_in``       in    288   50%        Neighbour's bus, west edge
``pt_out``      out   288   50%        ``pt_in`` two ``core_clk`` cycles
                                       later, east edge
``reg_req``     in    1     50%        Access request (4-phase)
``reg_write``   in    1     50%        1 = write, 0 = read
``reg_addr``    in    8     50%        Word address
``reg_wdata``   in    32    50%        Write data
``reg_ack``     out   1     50%        Access done
``reg_rdata``   out   32    50%        Read data, valid while ``reg_ack`` is
                                       high after a read
=============== ===== ===== ========== =======================================

The ``reg_*`` budgets are shares of the ``reg_clk`` period, the others of the
``core_clk`` period.

Packets and flits
-----------------

A flit is 128 bits. A request packet starts with a header flit. A read
request is the header alone. A posted write is the header followed by
``data_flits(length)`` data flits. A read response has no header. It is
``data_flits(length)`` flits of read data, and each flit carries the tag of the
read and an error bit beside the data (on ``rsp_in``, on VC 0 of the links),
so each response flit is a packet of its own.

Header flit
~~~~~~~~~~~

================ ========= ===================================================
Field            Bits      Meaning
================ ========= ===================================================
``command``      [1:0]     0 read, 1 posted write. 2 and 3 are treated as a
                           window miss (see Window misses).
``length``       [6:2]     Length in 8-byte units minus one (8 to 256 bytes)
``address``      [46:7]    Byte address. Bits [2:0] of the address (flit
                           bits [9:7]) are taken as zero for routing and are
                           passed through unchanged.
``tag``          [54:47]   [7:5] source port, [4:0] id
``route_port``   [57:55]   Target port, written by the block
``route_vc``     [59:58]   Output VC, written by the block
``reserved``     [127:60]  Zero from a source, passed through unchanged
================ ========= ===================================================

At the output the header is the input header with these fields changed:

* ``tag[7:5]`` is the number of the port where the request entered.
* ``tag[4:0]`` of a read from a CPU port is the index of the STT entry that
  the read holds. The CPU's own id is not kept. Writes and requests from a
  link keep their ``tag[4:0]``.
* ``route_port`` is the target port and ``route_vc`` the output VC (1 or 2).

The testbench must not predict which free STT entry a read receives. No two
reads of one CPU port that are outstanding at the same time carry the same
tag, and an entry is reused only after every flit of its response has been
taken at ``rsp_in`` or at a link input.

Lengths
~~~~~~~

======== ============ ================== ================ ==============
Length   Bytes        Write packet       Response flits   Line slots
======== ============ ================== ================ ==============
0, 1     8, 16        2 flits            1                1
2, 3     24, 32       3                  2                1
7        64           5                  4                1
8 to 15  72 to 128    6 to 9             5 to 8           2
31       256          17                 16               4
L        8(L+1)       1 + ceil((L+1)/2)  ceil((L+1)/2)    ceil((L+1)/8)
======== ============ ================== ================ ==============

The block passes data flits unchanged. Byte i of a payload is in data flit
``i / 16`` at bits ``8*(i % 16) + 7 : 8*(i % 16)``. Which bytes of the last
flit are significant is a matter for the two ends.

Tags
~~~~

A tag is ``[7:5]`` source port and ``[4:0]`` id. A home answers a read with the
tag that it received in the header, on each response flit. The block routes
a response flit to port ``tag[7:5]``. On ``rsp_out`` there is no tag, because
responses arrive in the CPU's request order.

Channels
--------

CPU channels
~~~~~~~~~~~~

The four CPU channels use valid and ready. A flit is transferred at an edge
where valid and ready are both high.

* A sender that raises valid holds it and the data unchanged until the
  transfer. The block does this on ``req_out`` and ``rsp_out``, and the CPU
  must do it on ``req_in`` and ``rsp_in``.
* ``cpuN_req_in_ready`` and ``cpuN_rsp_in_ready`` are driven from registers and
  do not depend on valid in the same cycle. The block's valid outputs do
  not depend on the ready inputs in the same cycle.
* Gaps (valid low) may appear between the flits of a packet, on inputs and on
  outputs.
* ``req_out`` sends request packets whole. Once a header is out, no flit of
  another packet appears on that ``req_out`` before the last flit of this one.
* A read at ``req_in`` needs a free STT entry and ``line_slots(length)`` free
  line slots of the reorder buffer (32 slots). Until it has them, the port
  stops taking flits at ``req_in``. A line slot is free again once its flits
  have left the buffer's macros for the ``rsp_out`` queue (three flits and
  one macro read in flight), so the reads taken and not yet finished at
  ``rsp_out`` can hold up to 36 slots.
* A request flit waits only for room in its own VC's region of the input
  buffer, so ``req_in`` keeps taking a packet of one request VC while the
  other request VC's region is full.

Link channels
~~~~~~~~~~~~~

A link carries flits without a ready signal. A transmitter sends a flit on VC
v only when it holds a credit for v, and each flit sent uses one credit.
Each receiver returns one credit on bit v of its credit output for each flit of
VC v that has left its buffer, at most one pulse per VC per cycle. A flit
taken at a link input always returns its credit, including flits that are
dropped or that become error responses.

================ ======================== ============================
VC               Traffic                  Receiver allotment (credits)
================ ======================== ============================
0                Read responses           48
1                Fast requests            40
2                Slow requests            40
================ ======================== ============================

Packets of different VCs may interleave flit by flit on a link. Within one
VC a request packet is sent whole, from header to last flit. Response flits on
VC 0 interleave freely, but the flits of one read keep their order. The block
does this on ``L_out`` and the partner must do it on ``L_in``.

``L_in_tag`` and ``L_in_err`` are ignored on VC 1 and VC 2. ``L_out_tag`` and
``L_out_err`` are not significant there. ``L_in_vc`` = 3 is not allowed.

Credit start-up
~~~~~~~~~~~~~~~

Both ends of a link reset their transmitter credit counters to zero, so all the
credits that a transmitter uses come from its receiver's pulses. A
credit pulse sent to a counter that is still in reset would be lost, so each
side shows its counter state as a live level.

* ``L_out_live`` is high while our transmitter's counters are out of reset.
  ``L_in_live`` is the partner's same level.
* After its own reset has ended, our receiver waits until it samples
  ``L_in_live`` high, then returns its allotment (48, 40, 40) as pulses on
  ``L_in_credit``, one per VC per cycle. All three VCs start in the same cycle,
  so VC 1 and VC 2 finish after 40 cycles and VC 0 after 48.
* The allotment starts no later than 8 cycles after the later of R (see
  Resets) and the first edge that samples ``L_in_live`` high.
  ``L_in_credit`` is zero before it.
* The partner must return its allotment on ``L_out_credit`` in the same way,
  at most 48, 40 and 40 credits, and must not pulse a bit of ``L_out_credit``
  at an edge at which ``L_out_live`` is low.
* The partner's ``L_in_live`` may fall only while ``core_rst_n`` is also low,
  and it must be low before ``core_rst_n`` is released. The link partners and
  CPU link controllers are reset together with the core. A partner that
  entered its reset only after ours had ended would see our allotment while
  its counters were still running, and lose it in its own reset.
* Credits freed while the allotment is still being returned are added to it.
  The receiver keeps one count of owed credits per VC and sends at most one
  pulse per VC per cycle.

A link is therefore safe whichever side leaves reset first. When both live
levels are high and both allotments have been returned, the partner holds 48,
40 and 40 credits for our input, and our transmitter holds what the partner's
receiver returned.

Routing
-------

Address windows
~~~~~~~~~~~~~~~

Each of the six ports has four windows. Window w of a port has a LOW and a
HIGH page number (address bits [39:12], 4 KiB pages, inclusive) and a CTRL
word with the target port in bits [2:0] and the fast bit in bit 3. A window
whose HIGH is zero is disabled. All windows reset to zero.

For a request header with address A and length L the block takes

* first byte S = A with bits [2:0] cleared,
* last byte E = S + 8(L+1) - 1.

The request hits window w when all of the following hold:

* HIGH of w is not zero,
* LOW ≤ S[39:12] and E[39:12] ≤ HIGH,
* the target of w is 0 to 5,
* E is below 2^40.

The lowest-numbered window that hits is used. A request that hits no window
is a miss. A request that crosses the end of a window therefore misses unless
a single window holds both its ends, even when the next window goes to the
same target. For example, with window 0 at pages 0x00000 to 0x0000F and
window 1 at pages 0x00010 to 0x0001F, a 64-byte write at 0x0FFE0 misses, and
the same write at 0x0FFC0 hits window 0.

A window may target the port that owns it. The request then leaves on that
port's own ``req_out`` or ``L_out``.

Responses are not routed by windows. A response flit goes to port
``tag[7:5]``, which must be 0 to 5.

Virtual channels
~~~~~~~~~~~~~~~~

* At a CPU port a request takes VC 1 when the fast bit of its window is 1 and
  VC 2 when it is 0. Flits from ``rsp_in`` are VC 0.
* At a link port the wire VC selects the input buffer region and is kept as
  the output VC. The fast bit is ignored there.
* A link partner must keep every request to one address on one VC, because
  requests on different VCs can pass each other.
* At a CPU output, VC 1 and VC 2 requests share ``req_out`` and VC 0 flits go
  to the reorder buffer.

Window misses
~~~~~~~~~~~~~

=================== ==========================================================
Miss                Result
=================== ==========================================================
Read at a CPU port  Takes an STT entry and its line slots like any read, and is
                    answered on ``rsp_out`` in its turn with
                    ``data_flits(length)`` flits of zero data. The last flit
                    has err 1.
Read at a link port Answered on the same link's ``L_out`` on VC 0 with
                    ``data_flits(length)`` flits of zero data, err 1 on each
                    flit and the request's tag (``tag[7:5]`` = the link's port
                    number).
Write               The header and its ``data_flits(length)`` data flits are
                    dropped.
Command 2 or 3      Framed as a write (header and ``data_flits(length)``
                    flits), dropped and counted as a write miss, whether or
                    not its address hits a window.
=================== ==========================================================

Each miss increments the read or write miss counter of the port in its STATUS
register once per packet. A STATUS read that starts after the port has gone
idle includes every miss before it.

Responses to a CPU
------------------

Each CPU port keeps its reads in the STT (``STT_ENTRIES`` entries, 16 in this
revision, 8 to 32 allowed) and reserves their line slots in the reorder buffer
in request order. Responses from any home fill the buffer by tag, and
``rsp_out`` drains it in the order in which the CPU's read headers were taken
at ``req_in``. All flits of one read leave before the first flit of the next
read. A flit that is the next one due, with nothing older held, goes straight
to ``rsp_out`` without waiting in the buffer.

A home must answer a read of length L with ``data_flits(L)`` flits carrying the
tag of the request, in order of their data. Flits of different reads may
interleave, and reads may be answered in any order.

Error rule
~~~~~~~~~~

The err bit of the last ``rsp_out`` flit of a read is the OR of the err bits
of all that read's response flits, and it is the read's status. The err bit of
earlier flits is not significant. The rule holds whether the flits went
straight through or waited in the reorder buffer. A response flit that leaves
on a link output keeps its own tag and err bit unchanged.

Registers
---------

Handshake
~~~~~~~~~

The register port uses a 4-phase handshake on ``reg_clk``.

1. The host raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
   ``reg_wdata`` stable. They stay stable until ``reg_req`` falls.
2. The block performs the access and raises ``reg_ack``. After a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The host drops ``reg_req``.
4. The block drops ``reg_ack``. The host may start the next access once it
   samples ``reg_ack`` low.

``reg_rdata`` is significant only as step 2 states. Its value at other times,
for example after a register reset and before the first read, is not
specified.

While both domains are out of reset, ``reg_ack`` rises within 10 ``reg_clk``
cycles of ``reg_req`` rising, and falls within 10 cycles of ``reg_req``
falling. If ``reg_req`` rose before a reset had ended, the 10 cycles count
from R (see Resets), or from the first ``reg_clk`` edge that samples
``reg_rst_n`` high. Accesses to all addresses are acknowledged.

Register map
~~~~~~~~~~~~

Addresses are word addresses on ``reg_addr``. p is the port (0 to 5) and w the
window (0 to 3).

===================== ========= ====== ==================================== =========
Address               Name      Access Bits                                 Reset
===================== ========= ====== ==================================== =========
0x00                  ID        RO     [31:0] 0x554D4258 ("UMBX")           constant
0x10 + 16p + 4w       LOW       RW     [27:0] first page of the window      0
0x10 + 16p + 4w + 1   HIGH      RW     [27:0] last page, 0 disables         0
0x10 + 16p + 4w + 2   CTRL      RW     [2:0] target port, [3] fast          0
0x80 + p              STATUS    RO     [15:0] read misses, [31:16] write    0
                                       misses, each saturating at 0xFFFF
===================== ========= ====== ==================================== =========

Unused bits read 0 and ignore writes. All other addresses, including
0x10 + 16p + 4w + 3, read 0 and ignore writes. Window registers and STATUS
are in the core domain and are cleared by core reset, not by register reset.

A window write takes effect on its own word. A request whose header is taken
at its input after ``reg_ack`` has risen for the write is routed by the new
value, and one taken before ``reg_req`` rose by the old value. Either may apply
in between. Software disables a window (HIGH = 0) or drains the port before it
changes LOW or CTRL.

Where requests meet
-------------------

These are the outcomes wherever two requests can meet on one address or one
resource. Where the order is free, the testbench must accept either order.

================================= ============================================
Case                              Outcome
================================= ============================================
One port, one target, one VC      Requests keep their order from input to
                                  output, whatever their addresses. Requests
                                  from one port to one address through one
                                  window therefore stay in order, reads and
                                  writes alike.
One port, overlapping windows     A request whose length takes it into a
                                  different window (or target or VC) may pass
                                  an earlier request to the same address.
                                  Order is free.
Two sources, one address          Order between the sources is free at the
                                  home.
Window remapped under traffic     Order is free across a write to the window
                                  that covers the address. Software drains
                                  the port before it remaps a window.
Link requests on two VCs          Order is free. The partner must keep every
                                  request to one address on one VC.
``req_in`` and ``rsp_in`` of one  They share the input buffer's one write
CPU port                          port. Round robin when both have a flit,
                                  and the order between them is free. A
                                  flit whose VC region is full waits without
                                  holding up the other channel.
Output arbitration                Round robin among the inputs at each
                                  output, and among the three VCs at each
                                  input. A request packet holds its output VC
                                  from header to last flit.
``req_out``                       Does not interleave two packets. VC 1 and
                                  VC 2 packets to one CPU share one lock.
Link outputs                      Packets of different VCs and response
                                  flits may interleave flit by flit.
Responses at ``rsp_out``          In the CPU's request order (see above).
Responses at a link output        Per read in flit order. Reads in any order.
Register access during core reset Waits until the core reset has ended, then
                                  completes (see Resets).
Core reset during a register      Completes. A read returns the value from
access                            before the reset. A write taken before the
                                  reset is not repeated, so the register
                                  holds its reset value afterwards.
================================= ============================================

Throughput
----------

* Each output carries one flit per cycle when inputs supply it and the
  receiver keeps up (ready high at every edge from the header to the last
  flit, or each credit pulse returned within 36 cycles of the edge that took
  its flit, with an allotment of 40 or more). This holds when the input VCs
  have backed up into the buffer SRAM, because each VC reads ahead into a
  two-entry head queue.
* A packet that arrives with gaps counts as supplied once its last flit was
  taken at the input at least 8 cycles (the latency limit) before its header
  leaves. From that header to the last flit the output then carries one flit
  per cycle. An input sends one flit per cycle in all, round robin among its
  VCs, and an output takes one, round robin among the inputs. A CPU output
  also carries the response flits for its ``rsp_out``, and a link output the
  flits of its other VCs. While the packet's input has a flit of another VC
  to send, or its output such a flit to take, the packet may leave with
  gaps. A packet whose last flits are still arriving when its header
  leaves may leave with gaps.
* A ``req_out`` refused by its CPU does not hold up that CPU's responses on
  ``rsp_out``.
* A CPU that refuses ``rsp_out`` holds up no other port's traffic, because
  its reads' line slots are reserved when they are taken.
* Each CPU port sustains one 64-byte read every 4 cycles with 16 STT entries,
  when each read's round trip is at most 64 cycles. The round trip runs from
  the edge that takes the header at ``req_in`` to the edge that takes the last
  response flit at ``rsp_out``. Per-port read bandwidth is ``STT_ENTRIES``
  lines per round trip.

Reads at four CPU ports at once are bounded by the crossbar, because each CPU
output carries four response flits per read of its own plus one flit for
each request to its socket, and the two link inputs supply at most two
response flits per cycle together.

============================================ ================================
Readers                                      Bound
============================================ ================================
Three CPU ports, for example CPU0 from the   One read every 4 cycles each
I/O port, CPU1 from the uplink, CPU2 from
CPU3
Four CPU ports                               40/9 = 4.44 cycles per read on
                                             average, at best
============================================ ================================

At most three ports can read at one read per 4 cycles together. The four-port
bound is reached with CPU0 reading from the I/O port, CPU1 from the uplink,
and CPU2 and CPU3 reading from each other. CPU0 and CPU1 then read every 4
cycles and CPU2 and CPU3 every 5 cycles (0.9 reads per cycle together). The
testbench accepts at most 4.0 cycles for CPU0 and CPU1 and at most 5.25 cycles
for CPU2 and CPU3 with that mix.

Latency
-------

Latency is counted in ``core_clk`` edges. The edge that takes the flit at the
input pin is edge 0. The latency is the number of the first edge at which the
output pin presents the flit (valid high) to its receiver. A path through n
registers has latency n, so the pass-through has latency 2.

Uncontended means that no other traffic is in the block, the input VC holds
no earlier flit, the output is ready (``ready`` high or a credit held), and
for ``rsp_out`` the read is the oldest outstanding read of that CPU. Under
these conditions the first flit of any packet, responses and miss answers
included, reaches its output in at most 8 cycles.

================================== ============================ =======  ==========
Input                              Output                       Limit    Expected
================================== ============================ =======  ==========
Link request (``L_in`` VC 1, 2)    Link ``L_out``               8        4 (bypass),
                                                                         6 (SRAM)
Link request                       ``cpuM_req_out``             8        measured
``cpuN_req_in`` request            ``cpuM_req_out``             8        measured
``cpuN_req_in`` request            Link ``L_out``               8        measured
Link response (``L_in`` VC 0)      Link ``L_out``               8        measured
Link response                      ``cpuM_rsp_out``             8        measured
``cpuN_rsp_in`` response           ``cpuM_rsp_out``             8        measured
``cpuN_rsp_in`` response           Link ``L_out``               8        measured
``cpuN_req_in`` read miss          ``cpuN_rsp_out``             8        measured
Link read miss                     Same link's ``L_out``        8        measured
================================== ============================ =======  ==========

The expected figures for link to link are those of the pipeline design. The
latency run measures all pairs, including each CPU to each CPU and each
port to itself, prints the largest as ``FIGURE header_latency_cycles``, and
fails above 8.

Resets
------

Core reset and register reset are independent. Each pin is synchronised in
its own domain, so the block acts on it two edges late. In the rules below F
is the first ``core_clk`` edge that samples ``core_rst_n`` low and R the first
that samples it high again. Any pulse of ``core_rst_n`` that at least one
``core_clk`` edge samples low is a full core reset.

Core reset alone
~~~~~~~~~~~~~~~~

* All buffers, STT entries, reorder buffers, credit counters, window
  registers and STATUS counters return to their reset values. Windows are
  disabled, so traffic after the reset misses until software writes them
  again.
* Traffic in flight is lost. A transfer at edge F+2 or earlier happens before
  the reset and is lost with it.
* ``cpuN_req_in_ready`` and ``cpuN_rsp_in_ready`` are low at every edge from
  F+3 through R+3, which covers the reset and the first cycle after it. Both
  readies are high for the edge R+4, so the first transfer can happen then.
  Inside the block a ready is not high at an edge at which the logic behind
  it samples its reset, so no port accepts a transfer while that logic is in
  reset.
* All valid outputs of the core ports, the ``L_in_credit`` bits and both
  ``L_out_live`` outputs are low at each edge from F+4 through R+2.
  ``L_out_live`` is high again from R+8 at the latest.
* Credits start again as in Credit start-up. A flit that the partner offers in
  the first cycle after the reset cannot be sent, because the partner has no
  credit yet.
* The pass-through is not affected.
* The register port keeps running. An access that arrives during the core
  reset waits and completes after it. A read then returns the reset value,
  and a write stands.
* An access already taken by the core side when the reset starts completes
  during the reset. A read returns the value from before the reset. A write
  is not repeated, so the register reads its reset value afterwards. An
  access whose ``reg_req`` rose at least 3 ``reg_clk`` cycles before
  ``core_rst_n`` fell counts as taken. One whose ``reg_req`` rose while
  ``core_rst_n`` had been low for at least 4 ``core_clk`` cycles counts as
  arriving during the reset. Between the two, either outcome is correct.

The CPU link controllers and the link partners are reset together with the
core. They drop their own traffic in flight and return their allotments as
described above.

Register reset alone
~~~~~~~~~~~~~~~~~~~~

* The handshake returns to idle. An access in flight is abandoned. Its
  ``reg_ack`` can still rise at the first two ``reg_clk`` edges that sample
  ``reg_rst_n`` low, is low after the third, and does not rise for that
  access after the reset. A write that the core side had already taken
  stands.
* The host must hold ``reg_req`` low while ``reg_rst_n`` is low, and must
  hold ``reg_rst_n`` low across at least four rising edges of ``reg_clk``.
  After a shorter pulse the outcome of an abandoned access is not specified.
  An access that starts in the first ``reg_clk`` cycle after ``reg_rst_n``
  rises is performed once the port's own reset has ended.
* A write that waits for the end of a core reset is not performed when
  ``reg_rst_n`` falls at least 2 ``core_clk`` cycles before ``core_rst_n``
  rises, so the register keeps its reset value. If ``reg_rst_n`` falls later,
  the core side may take the write as the core reset ends, and either outcome
  is correct.
* Whether any other abandoned write that the core side had not taken is
  performed is not specified, but either way, it is settled before
  ``reg_rst_n`` rises.
* Core traffic, windows, STATUS and the credits are not affected.

Pass-through
------------

``pt_out`` at edge n + 2 equals ``pt_in`` taken at edge n, for all bits, in
each cycle of functional mode. The two stages have no reset, enable or clock
gate, and neither reset affects them. The value on ``pt_out`` is unknown
until two edges after power-up.

Testbench runs
--------------

=================== ==========================================================
Run                 What it checks
=================== ==========================================================
``directed``        Header rewriting, lengths, window hit rule at page
                    boundaries, VC choice, register map and ID
``workload``        Sustained reads with two or three CPU ports at a time,
                    rotating over all four, other ports carrying unrelated
                    traffic. Prints ``FIGURE read_interval_cycles`` (worst
                    port), the goal being 4.0 or less
``permutation``     Outputs first stalled so that all VCs back up into the
                    SRAM, then released. Prints ``FIGURE output_flits_per_cycle``
                    (lowest output), the goal being 1.0. Then each link
                    writes packets of 8 to 64 bytes on VC 1 and VC 2 to a
                    ``req_out`` of its own, in six bursts of 400 cycles from
                    an idle block, and every supplied packet must leave at
                    one flit per cycle. Prints
                    ``FIGURE mixed_vc_flits_per_cycle``
``latency``         All input-output pairs uncontended. Prints
                    ``FIGURE header_latency_cycles``
``core_reset``      Core reset alone in mid-traffic, a register access across
                    it, an access and a flit offered in the first cycle
                    after, windows read back as zero, traffic then misses
``reg_reset``       Register reset alone in mid-traffic, an access in flight
                    and one in the first cycle after, core traffic unharmed,
                    then a write waiting through a core reset that a
                    register reset drops
``misses``          Misses at all six ports, window-crossing requests,
                    commands 2 and 3, STATUS counts, error response framing
``credits``         Live levels raised in either order and late, exact
                    allotments, all credits returned at rest, a write miss
                    returning its credits, link requests on both request
                    VCs into one window
``reg_traffic``     Window writes under traffic, routing before and after
                    each write
``four_readers``    Four CPU ports reading at once with the mix above
``req_out_stall``   ``req_out_ready`` held low while responses to that CPU
                    flow, err on a middle flit bypassed and buffered, and
                    ``req_in`` and ``rsp_in`` of each CPU port offered in
                    every cycle, ``rsp_in`` taking at least every second flit
``mixed_windows``   CPU1 writing to CPU0 through a fast and a slow window
                    while the I/O port writes to CPU0, back to back with
                    every receiver ready, 3,000 writes delivered whole and
                    no 2,000-cycle stall
=================== ==========================================================

Only the runs named above print these figures, so that the smallest and
largest figure over all runs are the ones that the goals judge.
