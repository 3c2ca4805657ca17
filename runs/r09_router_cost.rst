Run 9: what the detailed router spends its time on
===================================================

Run 8's first detailed pass took 24.8 CPU hours for about 100,000 instances
(0.9 CPU-seconds an instance) and its second pass ran at twice that rate. Before
the next whole route we cut two 25 x 25 um windows out of run 8's global-route
database (``5_1_grt.odb``, commit cfd9bc9), changed one feature at a time and
routed each crop to the end of the router's own schedule on two threads. The
crop script keeps the die, the grid and the macros, drops every cell outside
the window and routes globally again before the detailed route.

================= ======================= ======= ================
Window            Place (um)              Cells   SDFHx1 share
================= ======================= ======= ================
A (middle)        x 100-125, y 70-95      1,871   10.6%
B (flop rows)     x 175-200, y 75-100     2,131   24.4%
================= ======================= ======= ================

First pass, and the passes after it where the crop was routed to the end
(violations, CPU minutes):

======================================== ============ ============ ============ ============
Crop                                     Pass 0       Pass 1       Pass 2       Pass 3
======================================== ============ ============ ============ ============
A as routed                              656, 23.3    145, 35.6    73, 12.1     0, 2.8
A, scan flops as DFFHQNx1                601, 22.6
A, mux-D scan (DFFHQNx1 and AO22x1)      599, 23.9
A, mux-D scan (DFFHQNx1 and AOI22xp5)    672, 23.9
A, kit-style (see below)                 608, 16.3    139, 21.2    94, 3.8      5, 1.6
B as routed                              622, 45.5
B, scan flops as DFFHQNx1                455, 40.1
B, no clock-tree NDR                     540, 14.0    77, 18.8     64, 3.2      0, 1.6
B, one shared rule for every tree NDR    622, 34.2    105, 61.9    65, 25.2     2, 10.3
B, kit-style                             467, 15.8    62, 19.9     43, 2.5      0, 1.0
======================================== ============ ============ ============ ============

Kit-style means plain flops in place of the scan flops, the kit's sample grid
(M1 and M2 rails, M5 and M6 straps only), no clock-tree NDR and the
platform's global-route adjustment of 0.25. Crop A reached zero violations
after its fourth pass in every variant that was run to the end.

Findings:

- The scan flops are not the cause. Plain flops or a discrete mux-D scan cell
  change crop A by less than 10% in violations and time. In the flop rows of
  crop B, plain flops leave 27% fewer violations after the first pass but
  save only 12% of its time.
- The clock tree's non-default rules are the largest single cost. The tree
  builder gives each gated subtree a rule of its own, about 1,750 rules on
  3,509 nets after the clock-gate split. Crop B without them took 14.0 CPU
  minutes for its first pass against 45.5 with them. An earlier single-thread
  run of crop A (run 8's record) took 17.4 minutes against 23.5 without and
  with them, which was read then only for its violation count.
- With one shared rule in place of the 1,750, crop B took 34.2 minutes for
  its first pass and about 2 hours 14 minutes to reach zero violations,
  against 14.0 and 38 minutes without any rule (both run side by side at the
  same load). So the double-spaced wires at the clock pins cost the time, not
  the number of rules.
- The rest of the gap to a small sample block is routing demand. The kit's
  sample design on this machine (430 instances) takes 0.07 CPU-seconds an
  instance for its first pass with 1.8 um of wire an instance; run 8 has
  10.3 um of wire an instance (1,030,393 um in all), mostly on the
  crossbar's 144-bit paths and the buffered nets between the ports and the
  centre. More than half of the half-perimeter wire length (896,818 um)
  lies on nets longer than 25 um.

Crops B as routed, B with plain flops and B kit-style ran while the machine
carried about 23 threads on 15 cores, so their CPU times read high by an
unknown share. B without NDRs and B under one shared rule ran side by side
at a lower load.

Change for run 9 (commit 6ee6f6a): the tree is built with ``-apply_ndr none``,
detailed routing runs the router's schedule to the end (bound at pass 24), and
extraction moves into a session of its own, so that no stage saves a database
after ``extract_parasitics`` (which drops the router's patches).

Whole route
-----------

Run 9 builds the tree again from run 8's placement (the synthesised netlist is
byte-identical) and routes it. The tree stage reports the same timing as run 7's
(-147.07 ps before global route), since the non-default rules do not enter the
placement estimate. Global route: no overflow (M2 52.5%, M3 48.8%, M4 42.4% of
the adjusted capacity), -23.85 ps and +4.13 ps after its repair, 106,469
instances.

Detailed routing converged in seven passes. It ran on 8 threads: ``make
route THREADS=8`` overrode the makefile's private setting of 14 (fixed since,
with the route stages now pinned to 8 threads):

====== =========== =========== =========
Pass   Violations  CPU         Elapsed
====== =========== =========== =========
0      30,107      3 h 01 min  24 min
1      3,741       2 h 44 min  26 min
2      2,237       1 h 17 min  10 min
3      25          25 min      3.5 min
4, 5   2, 2        20 s        9 s
6      0           2 min 49 s  23 s
====== =========== =========== =========

::

    [INFO DRT-0267] cpu time = 07:30:02, elapsed time = 01:04:58, memory = 18242.65 (MB), peak = 19991.83 (MB)
    route: 0 DRC violations after detailed route

Run 8's first pass alone took 24 h 49 min of CPU time and 39.0 GB on 14
threads; run 9's whole route takes 7 h 30 min and 20.0 GB on 8 threads, with 1,022,518 um of wire. Timing on
the extracted route (``5_route_rc``): setup -25.11 ps (TNS -0.161 ns), hold
-1.46 ps, 146 slew violations, before the ECO stage's repair.

ECO stage
---------

With a clean route the ECO stage applied its repair for the first time. On the
parasitics extracted in their own session (``5_route_rc``) it started from
-25.11 ps and ended in its own view at +0.21 ps setup (30 cells resized, 23 of
them by threshold voltage) and +5.0 ps hold (220 hold buffers), with 20
buffers on 15 nets for slew. Its tie repair also replaced all 1,312 tie cells,
one for each load, so that 1,582 cells were new, resized or moved.

The ECO's detailed route then stopped in its first pass with DRT-1231 on pins
of unchanged flops beside new cells::

    [ERROR DRT-1231] Pin g_cpu\[1\].u_port.u_buffer.g_side\[16\].side\[2\]_reg/SE does not have access point

Taking the wires off the nets of cells within 0.2, 1 and 3 um of every changed
cell did not help. Taking them off the named cell's nets and its neighbours'
moved the stop to another flop (``u_io.u_buffer.g_side[24].side[3]_reg/D``).
The last fallback routed every net again from the guides: 34,927, 8,754,
7,260 and 5,126 violations after passes 0 to 3, after which the router's
passes 4 to 24 did no work and 5,110 violations stayed (mostly M2 and M3
shorts and end-of-line keep-outs). Setup on that route was -27.74 ps. That
database is not used.

Changes for the next run (not yet run): the ECO stage no longer repairs tie
fanout, which placement has already done, so that only the cells that timing
repair touches change; repair_design runs with the scan enable's case
analysis lifted, as in the tree stage, so that the slew on the scan enable
nets (146 pins on the extracted route) is repaired; and the DRT-1231 retry
works pin by pin, up to eight times, without the reroute of every net.

Sign-off of the route before the ECO
------------------------------------

To judge the route itself, the finish stage's script was run by hand on run
9's routed database (``5_route.odb``, before the ECO stage) into a scratch
folder, and ``signoff`` ran its layout checks on that GDS and database. The
database now keeps the router's patches: its DEF holds 180,245 patch
rectangles, where run 8's held none.

``signoff run --only routing,drc,lvs,antenna,slack,electrical,placement,grid``
on that GDS and database (commit 53c73b3's configuration, with ``[files]``
pointed at the scratch folder):

============ ========= ==================================================
Check        Verdict   Items
============ ========= ==================================================
routing      pass      no violation (only the stale pending row failed)
drc          pass      89 of 442 windows, no rule beyond a stock block's
lvs          pass      no short, no database wire missing from the GDS
placement    pass      4 of 4
grid         pass      7 of 7
slack        open      setup -25.11 ps (18 endpoints, clock gate enables),
                       hold -1.46 ps at FF (12 endpoints, pt_out SI pins)
electrical   fail      slew: 146 pins at SS up to 0.367 ns (limit 0.32)
============ ========= ==================================================

The routing, DRC and LVS failures of run 8 (2,394 shorts, 50 M2 wires missing
from the GDS, 20,515 V1 enclosures) are gone with the clean route and the
router's patches kept. The flow's own timing report of ``5_route_rc`` gave the
same setup and hold slack as sign-off. The checks that need the ECO stage's
result, and the whole run, were not run on run 9.
