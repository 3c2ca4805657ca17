Umbrail-XBAR integration
========================

Umbrail-XBAR is placed in the chip as one hard block of 252.612 x 169.830 um.
It is closed flat on ASAP7, with its signals routed on M1 to M7 and its supply
brought in on M9. Its ports face the blocks that it joins: the CPU links on
the north and south edges, the I/O port and the pass-through input on the west
edge, and the uplink and the pass-through output on the east edge. Port
behaviour is defined in ``doc/interface.rst``.

The block comes in two revisions with the same netlist logic, pins, macros,
power grid and clock tree. The base revision ``umbrail_xbar`` runs
``core_clk`` at 820 MHz and is run 15's routed database (commit 873591a,
``runs/r15_admission_derate_rebuild.rst``), which passed ``signoff`` whole.
The 850 MHz revision ``umbrail_xbar_eco`` is a timing ECO on that database,
in two rounds: the first routes only the nets whose pins changed or moved,
the second swaps threshold voltages in place and routes nothing, so every
other wire, the clock tree's included, stays as the base signed it off. It is
run 17's (commit 8200f24), which passed ``signoff`` whole at commit 039a918. The
figures below name the run that they were measured on.

Every setup and hold figure here rests on the register-file macro's
typical-only Liberty view, derated 10% on its delays and on its setup and
hold checks, and is an estimate at the macro pins.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.0 is commit 56d172a. Both revisions have been built again since,
from a changed RTL and changed constraints, and every view must be taken
again:

* A CPU port's request flit now waits only for room in its own VC's region
  of the input buffer (Umbrail-XBAR interface, CPU channels). With release
  1.0, a CPU port that writes to one CPU through a fast and a slow window
  can hang the block until a core reset.
* The register-file macro's setup and hold checks carry the 10% derate of
  its delays (55 ps for the Liberty's 50 ps), in both modes' SDCs.
* The layout is new: run 15 placed and routed the block from synthesis, and
  the base's flow ends with a closing round after its ECO stage.
* The 850 MHz revision was built again on the new base in run 17, and its
  views come from that build. Its clock wires are the base's, so the clock
  figures below hold for it too.

Views
-----

``make handoff`` writes the views of the routed design into
``build/umbrail_xbar/handoff/`` (``HANDOFF_DIR``). It takes the database, GDS
and netlist of the finish stage, or those named by ``HANDOFF_DB``,
``HANDOFF_GDS`` and ``HANDOFF_NETLIST``. The views are built and never
committed. The last step reads them back in plain OpenSTA sessions
(``scripts/handoff_check.tcl``), one for each mode's SDC, and the target fails
if a view is missing or does not match the netlist: the SDC must read without
a warning, with both clocks propagated and ``scan_en`` held at the mode's
value; the chain file must list every flop of the netlist once, in chains that
match their headers; the LEF and both models must have every port as a pin.
The check was seen to fail on three bad copies of run 10b's views
(``tests/cases/handoff_bad_views.sh``): a shift SDC with ``scan_en`` held at 0,
a chain file short of one flop, and a functional SDC without clock
propagation.

``make eco-handoff`` writes the same views of the 850 MHz revision into
``build/umbrail_xbar_eco/handoff/``, from that revision's finish stage. Each of
its sessions sets ``core_period`` to 1176.5 before the SDC, and its
functional stand-alone SDC sets it in its first line. Its shift SDC keeps the
shift mode's own 10 ns periods.

================================ ===========================================================
File                             Contents
================================ ===========================================================
``umbrail_xbar.gds``             Layout, a copy of the finish stage's GDS
``umbrail_xbar.lef``             Abstract from ``write_abstract_lef -bloat_occupied_layers``
``umbrail_xbar.v``               Final netlist, without physical-only cells
``umbrail_xbar.sdc``             Functional-mode constraints that stand alone
``umbrail_xbar_shift.sdc``       Shift-mode constraints that stand alone
``umbrail_xbar.scan_chains.txt`` Scan chains in shift order (see Scan)
``umbrail_xbar_SS.lib``          Timing model at the slow corner
``umbrail_xbar_FF.lib``          Timing model at the fast corner
``umbrail_xbar_SS.spef``         Parasitics of the routed block for the slow corner
``umbrail_xbar_FF.spef``         Parasitics of the routed block for the fast corner
================================ ===========================================================

On run 15's base the target wrote a GDS of 161.2 MB, a LEF of 0.56 MB, a
netlist of 15.7 MB, models of 2.8 MB and two SPEF files of 195.4 MB in 16
minutes, each session on four threads, and both read-back sessions passed.
``make eco-handoff`` on run 17's 850 MHz revision (commit 039a918) wrote files
of about the same sizes in 11 minutes, started beside that revision's sign-off run,
and both read-back sessions passed.

Outline and pins
----------------

The LEF gives the block as ``CLASS BLOCK`` of 252.612 x 169.830 um with 3,370
pins, the 3,368 signal ports and ``VDD`` and ``VSS``. Its obstructions cover
the whole outline on M1 to M9 and on the threshold-voltage implant layers, so
the chip routes nothing over the block and reaches it only at its pins. The
abstract carries no antenna figures: the kit's technology LEF has no antenna
rules and its cell LEFs no antenna areas, and sign-off's ``antenna`` check
finds nothing to judge (``the kit has no antenna rules``).

Signal pins stand on the die edge, one pin per two tracks. North and south
pins alternate between M5 and M7, west and east pins between M4 and M6. A pin
on M4 or M5 is 0.024 um wide and 0.096 um deep, one on M6 or M7 0.032 um wide
and 0.128 um deep. Every bus runs in bit order, west to east on the north and
south edges and north to south on the west and east edges.

The sides and positions below were listed from run 10b's routed database by
``scripts/pin_sides.tcl``; its listing of round 1's database is the same, line
for line. Positions are in um from the die's west edge for
the north and south sides and from its south edge for the west and east sides.

====== ===== ======== ==========================================================
Side   Pins  Layers   Groups
====== ===== ======== ==========================================================
North  1,156 M5, M7   CPU0, control, CPU1
South  1,060 M5, M7   CPU2, CPU3
West   576   M4, M6   ``pt_in``, I/O port
East   576   M4, M6   ``pt_out``, uplink
====== ===== ======== ==========================================================

================================== ====== ================= ====================
Group                              Side   Span (um)         Order along the edge
================================== ====== ================= ====================
CPU0 (``cpu0_*``)                  North  33.852 to 101.584 ``req_in``,
                                                            ``rsp_in``,
                                                            ``req_out``,
                                                            ``rsp_out``
Control (``scan_*``, clocks,       North  120.204 to        see below
resets, ``reg_*``)                        132.368
CPU1 (``cpu1_*``)                  North  151.020 to        ``req_out``,
                                          218.768           ``rsp_out``,
                                                            ``req_in``,
                                                            ``rsp_in``
CPU2 (``cpu2_*``)                  South  33.852 to 101.584 as CPU0
CPU3 (``cpu3_*``)                  South  151.020 to        as CPU1
                                          218.768
``pt_in[0:143]``                   West   167.148 to        bit 0 at the north
                                          146.512           end
I/O port (``io_*``)                West   105.516 to 64.208 ``io_in_*``, then
                                                            ``io_out_*``
``pt_in[144:287]``                 West   23.292 to 2.704   bit 144 at the north
                                                            end
``pt_out[0:143]``                  East   167.148 to        as ``pt_in``
                                          146.512
Uplink (``up_*``)                  East   105.516 to 64.208 as the I/O port
``pt_out[144:287]``                East   23.292 to 2.704   as ``pt_in``
================================== ====== ================= ====================

Each CPU channel keeps its handshake with its data: ``valid`` first, then the
data bits, then tag and err where the channel has them, and ``ready`` last. A
link port runs ``valid``, ``vc``, ``flit``, ``tag``, ``err``, ``credit`` and
``live`` for its input, then the same for its output. The control group runs
west to east in this order: ``scan_in[0:7]``, ``scan_en``, ``core_rst_n``,
``core_clk`` (121.500 um), ``reg_clk``, ``reg_rst_n``, ``reg_req``,
``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_ack``, ``reg_rdata`` and
``scan_out[0:7]``. Both pass-through buses keep each bit at the same height on
the two edges, so the neighbour's bus can run straight across.

Clocks
------

``core_clk`` times every port except ``reg_*``, ``scan_in[7]`` and
``scan_out[7]``, which ``reg_clk`` times. The two clocks are asynchronous.
Clocks are propagated in the hand-off SDC.

============ ========================== ============ ============
Clock        Period                     Setup        Hold
                                        uncertainty  uncertainty
============ ========================== ============ ============
``core_clk`` 1,219.5 ps (820 MHz), or   36.6 ps      10 ps
             1,176.5 ps (850 MHz)
``reg_clk``  10,000 ps (100 MHz)        300 ps       10 ps
============ ========================== ============ ============

The SDC sets ``core_period`` to 1219.5 unless it is already set, so the
850 MHz revision is timed by setting ``core_period`` to 1176.5 before the SDC
is read; the revision's hand-off SDC does so in its first line. The setup
uncertainty stays at 36.6 ps at 850 MHz in the SDC, above the 35.3 ps (3% of
the period) that the revision's sign-off configuration sets. Derates are 5% early
and late on cells and nets, and 10% on the register-file macro, which has only
a typical view.

Each clock has its own tree inside the block, rooted at its pin. The models
give the insertion delay from the pin to the registers as clock tree path
arcs. The mean arrival at the registers was measured in the same run with the
SDC's driving cell on the clock pin and its derates, which the model arcs
leave out, so it can lie above the longest tree path.

The table gives the base's views of run 15.

============ ====== ================== ================== ====================
Clock        Corner Tree path, min     Tree path, max     Mean arrival at the
                    (rise)             (rise)             registers
============ ====== ================== ================== ====================
``core_clk`` SS     300.9 ps           408.2 ps           382.3 ps
``core_clk`` FF     199.8 ps           267.0 ps           236.7 ps
``reg_clk``  SS     80.7 ps            88.7 ps            103.1 ps
``reg_clk``  FF     49.9 ps            56.3 ps            61.1 ps
============ ====== ================== ================== ====================

Port budgets
------------

A budget is the input or output delay that the block leaves to the chip, as a
share of the period of the clock that times the port. The block's own part
counts from the mean clock arrival at its registers. The hand-off SDC names
that point as a reference pin, the clock pin of the register nearest the mean
at both corners. In run 15's base these are
``g_cpu[1].u_port.u_reorder.g_spare[1].data[35]_reg/CLK`` for ``core_clk``
and ``reg_rdata[23]_reg/CLK`` for ``reg_clk``. Every port has a
minimum input and output delay of 0.

=========================== ======= ============ ============ ============
Ports                       Share   820 MHz      850 MHz      Load
=========================== ======= ============ ============ ============
``cpu*``                    40%     487.8 ps     470.6 ps     4 fF
``io_*``                    45%     548.775 ps   529.425 ps   8 fF
``up_*``, ``pt_*``          50%     609.75 ps    588.25 ps    15 fF
``scan_en``,                50%     609.75 ps    588.25 ps    4 fF
``scan_in[0:6]``,
``scan_out[0:6]``
``reg_*``, ``scan_in[7]``,  50%     5,000 ps     5,000 ps     4 fF
``scan_out[7]``
=========================== ======= ============ ============ ============

Each output is loaded as the last column gives, and every input is driven by
``BUFx4_ASAP7_75t_R``. Each core port has a register at the pin, and the
worst port register stood 44.9 ps from the mean arrival in run 15's base
(``core_clk`` at SS, ``make port_skew`` and sign-off's ``clocks`` check),
within the 58 ps that the tree is held to and sign-off's 61.0 ps (5% of the
820 MHz period).

The reset pins and the crossings between the clocks have no budget.
``core_rst_n`` and ``reg_rst_n`` are bounded by one core period from the pin,
without clock latency, and have no hold check. Paths from ``reg_clk`` to
``core_clk`` and back take the same bound and no hold check, because the
register handshake crosses through two-flop synchronisers and holds its
address and data while it crosses.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are active low and asynchronous at the pin.
Each is synchronised by two flops in its own domain, and ``reg_rst_n`` also
into ``core_clk`` for the core half of the register port. The block therefore
acts on a reset two edges after the pin. The pass-through is reset by neither.

F is the first ``core_clk`` edge that samples ``core_rst_n`` low and R the
first that samples it high again. Any pulse of ``core_rst_n`` that at least
one ``core_clk`` edge samples low is a full core reset. A core reset alone
shows at the ports as follows.

================================================== =========== ================
Ports                                              Low from    Low through
================================================== =========== ================
``cpuN_req_in_ready``, ``cpuN_rsp_in_ready``       F+3         R+3
Valid outputs of the core ports, ``L_in_credit``   F+4         R+2
``L_out_live``                                     F+4         high again by
                                                               R+8 at the latest
================================================== =========== ================

A transfer at F+2 or earlier happens before the reset and is lost with it.
Both readies are high for the edge R+4, so the first transfer after the reset
can happen then. Windows and STATUS return to zero, so traffic misses until
software writes the windows again. The register port keeps running. An access
that arrives during the core reset completes after it.

A register reset alone abandons an access in flight. Its ``reg_ack`` can still
rise at the first two ``reg_clk`` edges that sample ``reg_rst_n`` low, is low
after the third, and does not rise for that access after the reset. The host
must hold ``reg_req`` low while ``reg_rst_n`` is low. Core traffic, windows,
STATUS and the credits are not affected.

Link credit start-up
--------------------

Both ends of the I/O and uplink links reset their transmitter credit counters
to zero and take all their credits from the receiver's pulses. Each side shows
its counter state on a live level.

* ``L_out_live`` is high while our transmitter's counters are out of reset,
  and ``L_in_live`` is the partner's level.
* Once its own reset has ended and it samples ``L_in_live`` high, our
  receiver returns its allotment on ``L_in_credit``, one pulse per VC per
  cycle, 48 credits on VC 0 and 40 on each of VC 1 and VC 2. It starts no
  later than 8 cycles after the later of R (see Resets) and the first edge
  that samples ``L_in_live`` high.
* The partner must return its allotment on ``L_out_credit`` in the same way,
  at most 48, 40 and 40 credits, and must not pulse a credit bit while
  ``L_out_live`` is low.
* ``L_in_live`` may fall only while ``core_rst_n`` is low and must be low
  before ``core_rst_n`` is released. The link partners and the CPU link
  controllers are reset together with the core.

A link therefore starts correctly whichever side leaves reset first.

Pass-through
------------

The neighbour's 288-bit bus enters on ``pt_in`` at the west edge and leaves on
``pt_out`` at the east edge two ``core_clk`` edges later. The two flop stages
have no reset, enable or clock gate, so ``pt_out`` is unknown until two edges
after power-up. The bus is split into two halves of 144 bits. Bits 0 to 143
cross at the north end of the block over the north macro row, and bits 144 to
287 at the south end over the south row, on M6. Stage 1 of each half stands in
the west corner beside its pins and stage 2 in the east corner, so each port
path is short against its 50% budget. The power grid leaves out one M6 strap
in each band to free the tracks.

Scan
----

All flops are scan flops (SDFH) on eight chains. ``scan_en`` high shifts them
and is held low in functional mode, where the hand-off SDC sets it to 0 by
case analysis. It also drives the test enable of every clock gate. Shift mode
runs both clocks at 100 MHz, with 5,000 ps budgets on every data port
(``constraints/umbrail_xbar_shift.sdc``). The chains of run 15 (its tree
stage's chain file, which the 850 MHz revision keeps) are these.

======= ============== =============== ============ ======
Chain   Input          Output          Clock        Flops
======= ============== =============== ============ ======
0 to 5  ``scan_in[n]`` ``scan_out[n]`` ``core_clk`` 3,096 each
6       ``scan_in[6]`` ``scan_out[6]`` ``core_clk`` 3,097
7       ``scan_in[7]`` ``scan_out[7]`` ``reg_clk``  75
======= ============== =============== ============ ======

No chain mixes the two clocks. The chain order is fixed once the clock tree is
built, leaf by leaf, and is written beside the databases as
``4_cts.scan_chains.txt``, which the hand-off copies as
``umbrail_xbar.scan_chains.txt``. Each chain starts with a line ``chain N
CLOCK FLOPS scan_in[N] scan_out[N]``, followed by its flops' instance names,
one a line, from the scan input to the scan output. SDFH has only an inverted
output, so the links between flops invert, and ``make scan-shift`` traces the
parity of each chain.

The shift-mode SDC is handed off as ``umbrail_xbar_shift.sdc``, written in an
OpenROAD session of its own with ``scan_en`` held at 1, and its port budgets
count from the register that this session found nearest the mean arrival. On
run 15's base that was ``g_cpu[2].u_port.out_flit[30]_reg/CLK`` for
``core_clk`` (mean arrival 397.4 ps at SS) and ``reg_rdata[23]_reg/CLK``
for ``reg_clk`` (103.1 ps), against 382.3 ps for ``core_clk`` in the
functional session. OpenSTA passes no rising
edge through a clock gate whose test enable is held at 1 (``signoff help
closing``), so a chip that times shift mode in OpenSTA leaves the registers
behind the clock gates untimed there; sign-off times them.

Power
-----

The block has one supply domain with ``VDD`` and ``VSS``. Its supply pins are
the M9 straps of its grid. From the LEF, ``VDD`` has 22 straps and ``VSS``
23, each 1.6 um wide and running north to south from y = 2.151 um to
167.679 um, on a 10.8 um pitch with the two nets 3.2 um apart. The chip's grid
connects to these straps.

Inside, M1 and M2 rails join straps on M5 (5.4 um pitch), M6 (5.4 um), M7
(10.8 um) and an M8 and M9 mesh (10.8 um), as ``flow/lib/pdn.tcl`` sets them.
The macros' M4 supply pins join M5 straps over them. M8 and M9 carry power
only.

The specification's limit is 3% static drop per rail at 0.63 V, and the base
revision was planned for 2.8% (``doc/plan.rst``, Power grid). Sign-off feeds
the block at its M9 pins, with 1.5 mW for each of the 20 macros and the
activity of the bench's ``workload`` run. In run 15's base sign-off it
measured 1.15% on ``VDD`` and 1.75% on ``VSS`` (12.3 mV, at a macro of the
south-east CPU port). That is the block's own drop from its pins, and
the chip's grid up to the pins comes on top.

Timing views and corners
------------------------

=================== ============= ================== =========================
Corner              Conditions    Cell Liberty       Register-file macro
=================== ============= ================== =========================
SS (``slow``)       0.63 V, 100 C RVT, LVT and SLVT  typical view, 0.7 V, 25 C
FF (``fast``)       0.77 V, 0 C   RVT, LVT and SLVT  typical view, 0.7 V, 25 C
=================== ============= ================== =========================

These are the corners and libraries of ``flow/umbrail_xbar/setup.tcl``. The
kit has one set of extraction rules, so one extraction of the routed database
serves both corners, as in the finish stage, and the two SPEF files are the
same.

Each model is written by ``write_timing_model`` in an OpenROAD session that
loads only its own corner, because with both corners loaded the fast model
would take the slow clock-to-output. The model SDC is the hand-off SDC
without its driving cells, since ``write_timing_model`` adds an input's
driving cell to every arc from it, the clock pins included. Input and output
delays and derates are not part of a model: on a two-flop netlist
``write_timing_model`` gave the same model with and without
``set_timing_derate``, so the chip's timing must apply its own derates to the
block's arcs. The models give ``VDD`` and ``VSS`` as supply pins (pg_pin) with
a voltage map, as the kit's libraries do.

The check step read both models back and compared their arcs. Means are of the
first table entry of each arc.

============================= ====== ========== ========== ========== ==========
Arcs                          Count  SS, run 15 FF, run 15 SS, run 17 FF, run 17
                                     (820 MHz)  (820 MHz)  (850 MHz)  (850 MHz)
============================= ====== ========== ========== ========== ==========
Clock to output (rising edge) 1,661  536.76 ps  315.31 ps  536.69 ps  315.27 ps
Setup of inputs               1,701  -120.38 ps -114.86 ps -120.31 ps -114.83 ps
Hold of inputs                1,698  184.13 ps  147.20 ps  184.06 ps  147.17 ps
============================= ====== ========== ========== ========== ==========

The sessions that wrote the models timed the block itself with the model SDC.
On run 15's base at 1219.5 ps the worst setup slack was +10.43 ps at SS and
the worst hold slack +6.04 ps at FF, both estimates at the macro pins.
Hold inside the block is thin at FF. Where the chip times the block flat, or
applies its own derates to the models' arcs, hold at the block's register
inputs should be read again there.

Open items
----------

The base revision of run 15 passed its whole ``signoff`` run (``SIGNOFF
PASS``, 28 checks: setup +10.07 ps at SS and hold +6.04 ps at FF, both
estimates at the macro pins), and the 850 MHz revision of run 17 passed its
own (setup +4.64 ps at SS, hold +6.04 ps at FF, estimates as well), both
recorded in ``runs/signoff.csv``. Release 1.0 (56d172a) is the last release,
and it carries the hang that the admission change mends. The README keeps
the state of both revisions.

These items concern the views themselves.

* The LEF abstract carries no antenna figures; the kit has no antenna rules
  to judge them by.
* The shift-mode SDC takes its reference registers from OpenSTA's view of the
  shift clock, which stops at the clock gates (see Scan).
* The models carry no derates (see Timing views and corners).
