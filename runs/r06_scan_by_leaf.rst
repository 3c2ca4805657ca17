Run 6: scan chains taken leaf by leaf on the tree
==================================================

Commits 725b1dc (tree stage) and c4cee42 (route stages). Run 6 starts from
run 5's synthesis, floorplan and placement, rebuilt from the committed files
on a new machine with the same figures to the last digit (91,508 placed
instances, 20,038.4 um2, setup +0.10 ps, hold -11.93 ps, no slew violation).

Diagnosis
---------

Run 5's tree stage inserted 10,021 hold buffers. With ideal clocks every
placed scan path met hold by about 14 ps (``read_pointer[2][3]_reg/SI`` at FF:
clock to QN 26.6 ps against 2.7 ps hold and 10 ps uncertainty), so the misses
came from skew between neighbours of a chain that hang on different leaves.
The chains were stitched by location after global placement, before any
leaf existed.

Fix
---

``flow/lib/scan_tree.tcl`` runs in the tree stage once the tree is built. Each
chain keeps its flops, and takes them leaf by leaf: the leaves in the order of
their flops' mean position in the old chain, the flops of a leaf in their old
order, a synchroniser's second stage still right behind its first. The order
is written to ``build/umbrail_xbar/4_cts.scan_chains.txt``.

In a scratch session on run 5's placed database with the tree built, the SI
endpoints within 5 ps of a hold miss at FF fell from 6,888 to 1,158 (D pins:
4,039 to 3,903). The worst SI setup slack stayed at +361 ps. The scan shift
check passed on that netlist, all 8 chains and 21,748 flops, once its clock
gate stubs compiled (``cell`` is a Verilog keyword).

Tree stage
----------

=============================== ============================= =========================
Figure                          Run 5                         Run 6
=============================== ============================= =========================
Scan inputs moved               0                             17,060
Setup WNS after repair_design   n/r                           -336.4 ps
Setup WNS after the first pass  n/r                           -148.9 ps (744 endpoints)
Setup WNS after the second pass -70.83 ps                     -72.6 ps (200 endpoints)
Hold endpoints / hold buffers   10,923 / 10,021               5,060 / 4,738
Instances after the stage       111,159                       105,985
Area after the stage            23,024 um2                    22,501.0 um2
Setup WNS / TNS (report)        -70.83 ps / -4.84 ns          -73.50 ps / -5.51 ns
Hold WNS at FF (report)         -3.94 ps                      -1.60 ps
=============================== ============================= =========================

The setup misses left are clock gate enables of the input buffers
(``u_next_gate`` copies). Their enable path runs from the head registers of
another port, which sit behind a gate of their own and get the clock about
120 ps after the capturing gate's clock pin, through the allocation logic
into the gate's 64.5 ps setup. The two passes took about 45 minutes. The
``core_clk`` registers see 199 to 467 ps of insertion delay (report
``4_cts.latency.txt``).

The stage log of run 6's tree stage was overwritten when a later make started
the stage again and was stopped; the figures above were read from it while the
stage ran and from the stage's reports, which were kept.

Global route
------------

Three scratch global routes on run 6's tree-stage database, without repair,
all ended with no overflow:

========================= ====================================== ==================== ====================
Adjustment M2/M3/M4/above 0.5/0.4/0.2                            0.65/0.5/0.3/0.15    0.6/0.5/0.4/0.1
========================= ====================================== ==================== ====================
M2 demand                 297,690                                210,378              232,814
M3 demand                 462,358                                417,010              410,737
M7 demand                 22,768                                 36,607               29,919
Wirelength                1,197,120 um                           1,220,903 um         1,214,538 um
Setup WNS / TNS           -120.9 ps / -25.1 ns                   -122.3 ps / -27.7 ns -134.1 ps / -31.1 ns
Hold WNS at FF            -7.4 ps                                -8.8 ps              -9.7 ps
========================= ====================================== ==================== ====================

The route stages take the second set.

The global route stage (commit c4cee42, 12 threads) routed with those
adjustments and no overflow, then repaired: ``repair_design`` took the 208
slew violations to 11 (47 buffers on 24 nets), one setup pass of 561 resizes
and 16 buffers went from -122.3 ps to +0.3 ps with no failing endpoint, and
hold repair put 255 buffers on 265 endpoints. After legalisation and the
incremental global route the stage reports:

::

    instances 106302
    design area 22535.1 um2
    worst slack max 0.29
    worst slack min 4.21
    tns max 0.00
    max slew violations 11

The stage took 24 minutes.


Detailed route
--------------

Detailed routing (commit c4cee42, 12 threads, at most 15 passes) started from
that database. Pin access took 12 minutes. The first pass took 2 hours 21
minutes (25.5 CPU hours, so about 11 threads busy on average) and held
38.5 GB at its peak. Its first five tenths took 4 to 11 minutes each and
its last five 19 to 25 minutes each (the router's progress counts work
units, not rows). It ended with 31,392 violations, most of them on M2 and
M3:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0      0    574      0    490      0     76      0     26      0
    EOL                  0      0    947      0    209      0    255      0     28      0     12      0      0
    Metal Spacing      114      0    663      0   2045      0   1277      0    437      0     80      0      8
    Recheck              8      0   4897      0   3547      0   1284      0    348      0     68      0      4
    Short                0      1   1477     60    327     22    947     72    445     30    229      2      6
    eolKeepOut           0      0   8163      0    693      0   1334      0    145      0     42      0      0

The wire came to 1,014,017 um (M2 120,995, M3 253,012, M4 244,495, M5
179,450, M6 194,829, M7 21,233) with 1,174,255 vias, 593,603 of them
between M2 and M3.

Run 4's first pass, with adjustments of 0.5, 0.4 and 0.2, on 8 threads and
4,000 more instances, took 2 hours 7 minutes and ended with 23,107
violations. The higher adjustments of run 6 took demand off M2 in global
route but did not make detailed routing easier: M2's end-of-line keep-outs
and rechecks, at the pins, are the largest share, and global route's
capacity figures do not see them. The next route runs with run 4's
adjustments again.

The second pass reached its first tenth after 18 minutes 34 seconds, at
38.5 GB, slower than the first pass's. At that rate it would have taken about
three hours, so the run was stopped there, and no routed database, GDS or
sign-off run comes from run 6. Bounding the router to 15 passes does not
bound it in time at this rate: the design's routability at the pins, not
the pass count, sets the routing time.

A count of signal pins and cell area in 10 um bins of the global-route
database (cells only, taps and macros left out) puts a median of 1,118 pins
in a bin (90th percentile 1,364). The densest bins lie in the channels
between the SRAMs at the north and south edges, at 1,440 to 1,570 pins and
68 to 83% of the bin's area in cells, against 42 to 54% in the dense bins of
the middle rows.
