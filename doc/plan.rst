Umbrail-XBAR design
===================

Umbrail-XBAR is the node chipset's packet crossbar. It joins four CPU ports,
the I/O port to the PCIe root complex and the uplink to the network interface
through a 6x6 crossbar of 144-bit paths (128 data bits and 16 sideband bits).
Requests are routed by four address windows per port and travel on three
virtual channels, with cut-through input buffers and separable round-robin
switch allocation. Each CPU port tracks its reads in a split-transaction table
(STT) and returns their data through a reorder buffer in the CPU's own order.
A 288-bit bus of the neighbouring block crosses from west to east through two
flop stages. The block is closed flat on ASAP7 at 820 MHz and then taken to
850 MHz by a timing ECO on the routed database.

The windows and the three virtual channels come from section 3.3 of "Design
and Implementation of the Godson-2E Multiprocessor Chipset", cut-through and
split transactions from its section 2.4 and round-robin output arbitration
from its section 2.1. Credits replace its retry handshake. The ports,
packet formats, registers and the rules that the testbench checks are in
``doc/interface.rst``.

Units
-----

============================== ===== ===========================================
Unit                           Count Function
============================== ===== ===========================================
``umb_cpu_port``               4     Ingress of ``req_in`` and ``rsp_in`` (one
                                     buffer write port, round robin), egress
                                     to ``req_out`` and ``rsp_out``
``umb_split_table``            4     ``STT_ENTRIES`` reads: length, reorder
                                     base, flits received, error
``umb_reorder_buffer``         4     Two macros, 32 line slots, reserved in
                                     order, filled by tag, drained in order
``umb_link_port``              2     Credit links of the I/O port and uplink,
                                     live levels, credit return
``umb_input_buffer``           6     Two macros, 128 flits split 48/40/40 by
                                     VC, two-entry head queue per VC, bypass
``umb_route``                  6     Four window compares, VC choice, header
                                     rewrite, miss detection
``umb_switch_alloc``           1     Input-first round robin (3:1, then 6:1),
                                     credit counters per output and VC
``umb_crossbar``               1     6x6, 144 bits, registered at the outputs
``umb_reg_port``               1     4-phase handshake in ``reg_clk``
``umb_reg_file``               1     Windows and STATUS in ``core_clk``
``umb_pass_through``           1     Two 288-bit flop stages
``umb_sram_128x64``            20    Wrapper of one ``fakeregfile_128x64``
``umb_clock_gate``             many  Wrapper of the ICG cell
``umb_sync``                   many  Two-flop synchroniser of a level
``umb_reset_sync``             3     Reset synchronisers
============================== ===== ===========================================

Pipeline
--------

A flit passes the registers below. Edge 0 takes it at the input pin, and the
latency is counted as in the interface (a path through n registers has
latency n).

===== ================================ =====================================
Edge  Bypass (VC empty)                Through the SRAM
===== ================================ =====================================
0     Input register                   Input register
1     Route register (windows, VC,     Route register
      header rewrite)
2     Crossbar input register,         SRAM write
      loaded on the grant
3     Crossbar output register         SRAM read
4                                      Crossbar input register
5                                      Crossbar output register
===== ================================ =====================================

Switch allocation is one cycle. The head registers sit at the ports and the
allocator at the centre, and the grant returns to the input VC's read pointer
in the same cycle. Credit counters are kept as "available" and "more than
one" flags, so that a credit return or a grant does not fan out
combinationally to the six inputs. Each VC reads ahead into a two-entry head
queue, so a VC that has backed up into the SRAM still sends one flit per
cycle.

A CPU output is split at the port. Request flits enter a ``req_out`` egress
queue of ``REQ_OUT_DEPTH`` (4) entries whose head is the output register, and
its free count is the credit of VC 1 and VC 2. Response flits go to the
reorder buffer's write port and need no credit, because their slots were
reserved when the read was taken. A refused ``req_out`` therefore does not hold a response.

Latency
~~~~~~~

The limit is 8 cycles for the first flit of a packet without contention. The
planned figures follow from the table above, with one more register at a CPU
output. The latency run measures all pairs and its figures replace these.

================================ ============================ ============ =====
Input                            Output                       Planned      Limit
================================ ============================ ============ =====
Link request                     Link                         4, 6 (SRAM)  8
Link request                     CPU ``req_out``              5            8
CPU request                      Link                         4            8
CPU request                      CPU ``req_out``              5            8
Link or CPU response             Link                         4            8
Link or CPU response, next due   CPU ``rsp_out``              5            8
Read miss at a CPU port          Own ``rsp_out``              measured     8
Read miss at a link port         Own link output              4            8
================================ ============================ ============ =====

A response that waits in the reorder buffer behind an older read adds two
cycles when its turn comes. That case is not uncontended.

Throughput
~~~~~~~~~~

Each output moves one flit per cycle. Each CPU port sustains one 64-byte read
(four flits) every 4 cycles. With several readers the crossbar sets the bound,
because each CPU output carries four response flits per read plus one flit
per request to its socket, and the two link inputs deliver at most two
response flits per cycle together.

=========================================== =================================
Case                                        Reads per cycle per port
=========================================== =================================
Three readers (CPU0 from I/O, CPU1 from     0.25 each
uplink, CPU2 from CPU3)
Four readers, best mix of homes             0.225 on average (40/9 = 4.44
                                            cycles per read)
=========================================== =================================

With r reads per cycle at each of four ports and a fraction x of them served
by the links, the links limit 16rx to 2 and the CPU outputs limit
16r + 4r(1 - x) to 4. The best x is
1/(8r), which gives r = 4.5/20 = 0.225.

STT sizing
~~~~~~~~~~

Per-port read bandwidth is ``STT_ENTRIES`` x 64 bytes per round trip. The round
trip runs from the header at ``req_in`` to the last response flit at
``rsp_out``. ``STT_ENTRIES`` is set in ``umb_pkg`` and may be 8 to 32 (the tag
id has 5 bits). It is the area lever of the block.

============ =================================== ============================
Entries      Longest round trip for one read     Bandwidth at 64 cycles
             per 4 cycles                        (820 MHz)
============ =================================== ============================
8            32 cycles                           6.6 GB/s
16 (planned) 64 cycles                           13.1 GB/s
32           128 cycles                          13.1 GB/s (the port limit)
============ =================================== ============================

Sizes and outline
-----------------

The outline is a 3:2 rectangle (width to height) at 46% utilization of cells
and macros over the core. The macro area is fixed. The cell area was a planning
estimate until the first synthesis, and the outline is now set from the
synthesized and scan-swapped area (run 1 in ``runs/``).

=================================== ==========================================
Item                                Value
=================================== ==========================================
Macros (``fakeregfile_128x64``)     20 x 8.36 x 33.6 um = 5,618 um2
Standard cells, planning estimate   about 50,000 cells, 5,900 um2
Standard cells, first synthesis     77,088 cells, 11,506 um2 (run 1)
Flops, first synthesis              21,363
Core area at 46%                    (5,618 + 13,250 with scan) / 0.46
Core at 3:2 (run 1)                 248.3 x 165.5 um
Macro share of the core             14%
Rows left between the macro bands   165.5 - 2 x 33.6 = 98.3 um
=================================== ==========================================

Pins
~~~~

The port list gives 3,368 signal pins. North and south pins alternate on M5
and M7, west and east pins on M4 and M6. The pin order follows each port's
bit order. Pins take one of every two tracks.

====== ======================================== ===== ========== ==============
Side   Ports                                    Pins  Layers     Edge used
====== ======================================== ===== ========== ==============
North  CPU0 (west half), CPU1 (east half),      1,156 M5, M7     56 um on M5,
       ``reg_*``, clocks, resets, ``scan_*``                     74 um on M7
                                                                 of 194 um
South  CPU2 (west half), CPU3 (east half)       1,060 M5, M7     51, 68 um
West   ``io_*`` (286 + 2 live), ``pt_in``       576   M4, M6     28, 37 um of
                                                                 129 um
East   ``up_*`` (286 + 2 live), ``pt_out``      576   M4, M6     28, 37 um
====== ======================================== ===== ========== ==============

A CPU port has 530 pins (130 + 139 + 130 + 131). The register port has 75,
clocks and resets 4 and scan 17. A link port has 143 pins each way plus its
live pin.

Floorplan
---------

* North band: CPU0's four macros in the west half and CPU1's in the east half.
  South band: CPU2 and CPU3 the same way. The macros stand upright against the
  core edge. The input buffer's two macros face each other across a channel,
  and so do the reorder buffer's, one macro of each pair mirrored so that its
  pins (left edge, M4) face the channel. Each channel holds that buffer's SRAM
  data registers. The port's pin registers, STT and control sit in the
  channels and just inside the macro row.
* The south band is the north band mirrored top to bottom.
* West middle: the I/O port's two macros, side by side with a channel between
  them and both pin edges toward the centre, with the I/O logic in front.
  East middle: the uplink's, mirrored.
* Centre: ``umb_switch_alloc``, ``umb_crossbar`` and the route registers,
  where the six 144-bit paths meet.
* Pass-through: kept out of the centre. It is split into two 144-bit halves.
  The north half enters at the north end of the west edge and leaves at the
  north end of the east edge, flying on M6 over the north macro row. The
  south half does the same over the south row. Stage 1 sits in the west
  corners and stage 2 in the east corners, so each port path is short. The
  CPU macro groups keep the four corners free for these flops.
* Register port, clock and scan pins: north middle, between CPU0 and CPU1.

Over the macros only M5 to M7 are free. A half needs 144 M6 tracks, 9.2 um of
the 33.6 um row (27%). Macros are found by instance name and placed by
script, with halos and soft blockages at the channel mouths. Signals route on
M1 to M7, and M8 and M9 carry power only.

Clocks, resets and modes
------------------------

============================ ============ =============== ==============
Clock and mode               Frequency    Setup           Hold
                                          uncertainty     uncertainty
============================ ============ =============== ==============
``core_clk``, func, base     820 MHz      36.6 ps (3%)    10 ps
``core_clk``, func, ECO      850 MHz      36.6 ps (3.1%)  10 ps
``core_clk``, shift          100 MHz      300 ps          10 ps
``reg_clk``, func and shift  100 MHz      300 ps          10 ps
============================ ============ =============== ==============

The ECO keeps 36.6 ps of setup uncertainty, because it is signed off under
the same limits as the base.

* ``core_clk`` clocks everything except ``umb_reg_port``, which runs on
  ``reg_clk``. The window registers live in ``core_clk``, so routing does
  not read across a crossing. The register handshake crosses with two-flop
  synchronisers on req and ack, and address, data and read data are held
  stable while they cross.
* Control registers have a synchronous reset from their domain's reset
  synchroniser, because no ASAP7 scan flop has an asynchronous reset. Data
  registers whose contents a reset valid bit qualifies, and the pass-through
  flops, have no reset. Each
  clock gate's enable is the functional enable or the reset, so gated
  registers are reset too.
* The core half of the register handshake is reset by ``reg_rst_n``
  synchronised into ``core_clk``, not by the core reset.
* Modes are ``func`` (``scan_en`` low) and ``shift`` (``scan_en`` high, both
  clocks at 100 MHz). There are eight scan chains on ``scan_in[7:0]`` and
  ``scan_out[7:0]``. Chain 7 holds the ``reg_clk`` registers and chains 0 to
  6 the core registers, so no chain mixes clocks. With run 6's netlist,
  chains 0 to 6 hold 3,096 or 3,097 flops and chain 7 holds 75. The chains
  are stitched by location after global placement and taken leaf by leaf
  once the clock tree is built, so that neighbours share a clock net
  (``runs/r06_scan_by_leaf.rst``). Clock gates are ICG cells whose SE is
  ``scan_en``.
* The pass-through flops have no reset, enable or clock gate.

Timing budgets
--------------

Port budgets are the specification's input and output delay, as a share of
the period. What is left after the budget and the setup uncertainty covers
the wire to the port register and its setup.

==================== ======== =========== =========== =========== ===========
Interface            Budget   Budget at   Left at     Budget at   Left at
                              820 MHz     820 MHz     850 MHz     850 MHz
==================== ======== =========== =========== =========== ===========
``cpu*``             40%      487.8 ps    695.1 ps    470.6 ps    669.3 ps
``io_*``             45%      548.8 ps    634.1 ps    529.4 ps    610.5 ps
``up_*``, ``pt_*``   50%      609.8 ps    573.2 ps    588.2 ps    551.6 ps
``reg_*``            50%      5,000 ps    4,700 ps    5,000 ps    4,700 ps
==================== ======== =========== =========== =========== ===========

The core period is 1,219.5 ps at 820 MHz and 1,176.5 ps at 850 MHz. Each
core port has a register at the pin, and the ``pt_*`` stages sit in the corners
next to their pins, since the uplink and the pass-through neighbour are far.

The tightest internal loop runs from the head registers through the
allocator to the SRAM read address, in one cycle.

============================================ ============= =============
Item                                         820 MHz       850 MHz
============================================ ============= =============
Period less setup uncertainty                1,182.9 ps    1,139.9 ps
SRAM address setup, derated                  55 ps         55 ps
Clock to output                              110 ps        110 ps
Wire from a port to the centre and back      200 ps        200 ps
OCV, 5%                                      59 ps         57 ps
Left for credit check, arbiters, pointer mux 759 ps        718 ps
============================================ ============= =============

The macro has only a typical view, so its delays and its setup and hold
checks carry a 10% derate (55 ps for the Liberty's 50 ps setup and hold at
every input), and timing through it is an estimate.

Clock tree
~~~~~~~~~~

One core tree runs from the north-middle pin to a root at the centre. The SRAM
clock pins hang on the register tree. A small ``reg_clk`` tree serves the
register port.

The allocation loop ends on the enables of the input buffers' clock gates, and
a clock gate's clock pin arrives ahead of its registers by the delay of
everything below it. A gate that fed 144 head registers through its own
buffer tree was clocked about 270 ps early, which the loop cannot give. Before
the tree is built, every gate with more than 16 registers is therefore copied
once for each group of 16 nearby registers (split by location), and each copy
drives its group directly. The copies share the enable and test enable, so the
logic is unchanged. About 1,150 copies are added to the 580 gates. The ECO freezes the tree but is signed off at 850 MHz, where
the port-register window is 5% of the period, so the base tree must already
meet it.

============================ =========== ===========
Port-register skew           820 MHz     850 MHz
============================ =========== ===========
5% of the period             61.0 ps     58.8 ps
Held in the base tree        58 ps       58 ps
============================ =========== ===========

Power grid
----------

M1 and M2 rails connect through via stacks and sparse M5 and M6 straps to an
M8 and M9 mesh, which feeds the block through its M9 pins. The macros' M4
supply pins join straps over them. The M6 straps over the macro rows leave the
pass-through's 144 tracks free. IR drop takes 1.5 mW per macro, 30 mW for
the 20.

The specification's limit is 3% static drop per rail. The ECO keeps the grid
but raises the frequency and upsizes cells, so the base plans for less.

============================================ ==============================
Item                                         Value
============================================ ==============================
Limit per rail at 0.63 V                     3% (18.9 mV)
Planned for the base                         2.8% (17.6 mV)
Logic power at 850 MHz against 820 MHz       +3.7%
Base drop of 2.8% at 850 MHz                 2.90%
Left for the ECO's upsizing                  0.10% (about 3.4% more current)
============================================ ==============================

Vt mix
------

The specification allows at most 25% SLVT cells. The base revision is held
to 20% by the project's own check, so that the ECO, which may touch at most
5% of instances, can still swap cells to SLVT within the cap. The ECO revision
is held to 25%.

Synthesis and placement use RVT and LVT only. SLVT cells are read from the
clock tree on, and only the last setup repair of the tree and global-route
stages may use them, so that they go only to paths that still fail.

======================= ============ =================================
Revision                SLVT cap     Cells at the planned 50,000
======================= ============ =================================
Base (820 MHz)          20%          10,000
ECO (850 MHz)           25%          12,500 (2,500 more)
======================= ============ =================================

Verification
------------

The testbench is written from ``doc/interface.rst`` and checks every output
against its own model of the rules there. Its runs are selected by
``+test=NAME``.

=================== ==========================================================
Run                 Purpose
=================== ==========================================================
``directed``        Per-unit cases, header rewrite, hit rule, register map
``workload``        Sustained reads, ``read_interval_cycles``, power activity
``permutation``     ``output_flits_per_cycle`` after every VC has backed up
``latency``         Every input-output pair, ``header_latency_cycles``
``core_reset``      Core reset alone in mid-traffic, access after it
``reg_reset``       Register reset alone in mid-traffic, access after it
``misses``          Window misses, boundary crossing, STATUS
``credits``         Credit start-up in either order, credit conservation
``reg_traffic``     Window writes under traffic
``four_readers``    The 40/9 bound with four readers
``req_out_stall``   Refused ``req_out`` with responses flowing, err rule
=================== ==========================================================

``make model`` runs two Murphi models outside CI. One covers the messages
(two requesters, two homes, credits on all three VCs, STT and reorder
buffer), the other the STT and reorder pipeline cycle by cycle. They check
credit conservation, in-order delivery, data and freedom from deadlock.

The project's own scripts cover what the sign-off command does not measure:

* scan shift simulation through all eight chains,
* a four-state Icarus run in which no control output is unknown after reset,
* SLVT share (20% for the base, 25% for the ECO),
* utilization, pin sides and layers, macro orientation and keep-outs,
  chains and routing layers of the placed design,
* port-register skew against 58 ps and static IR drop against 2.8% on the
  base,
* the share of instances that each ECO round touches (at most 5%),
* the placed-cell count against the planned 50,000.
