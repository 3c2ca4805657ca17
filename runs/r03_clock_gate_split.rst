Run 3: clock gates split before the tree, SLVT in the tree-stage repair
=======================================================================

Run 3 is the first run on the RTL with the route fixed at the take of a
header (cd8bd13). It placed at +0.6 ps with ideal clocks, as run 2 did. The
first clock tree, built on run 2's placement with the stock handling of clock
gates, left the allocation loop 240 ps short:

::

    Endpoint: g_cpu[3].u_port.u_buffer.g_vc[2].u_next_gate.u_cell (clock gating-check)
                   502.2  502.2   clock network delay (propagated)   launch, allocator flop
                   229.2 1448.7   clock network delay (propagated)   capture, gate clock pin
                  -240.5          slack (VIOLATED)

Diagnosis
---------

The loop ends on the enables of the input buffers' head and next clock
gates. Each gate drove 137 to 144 head registers through its own buffer
tree, and the tree builder balances the gated registers against the free
ones, so the gate's clock pin was clocked by the depth of that tree (about
270 ps) ahead of every register. The gating check then lost the whole of it.

Fix
---

``flow/umbrail_xbar/clock.tcl`` now copies every gate that drives more than
16 registers, one copy (ICGx2) for each group of nearby registers found by
halving the group along its longer side. Each copy drives its registers
directly, so a gate clock pin leads its registers only by the gate's own
delay. SLVT cells are read from the tree stage on and are allowed only in its
setup repair (``flow/lib/repair_vt.tcl``); each repair pass is bounded,
because a move takes about 2.5 s at this size.

Clock arrival at SS, rising edge, taken from trial trees on run 2's placement
with placement parasitics and no repair:

=========================== =============== =============== ===============
Sinks                       Gates unsplit   Split at 24     Split at 16
=========================== =============== =============== ===============
Registers, min to max       443 to 521 ps   387 to 469 ps   383 to 470 ps
Gate clock pins, median     392 ps          359 ps          366 ps
Macro clock pins            500 to 528 ps   455 to 479 ps   455 to 479 ps
Worst gating check          -240.5 ps       -301.4 ps (*)   -387.0 ps (*)
=========================== =============== =============== ===============

(*) before ``repair_design``: the copies load each enable net with up to 18
gate pins, whose slew then dominates the path.

Results of run 3
----------------

=================================== ============== ==============
Figure                              Placed         Tree stage
=================================== ============== ==============
Instances                           89,538         109,121
Cell and macro area                 19,862 um2     22,835 um2
Setup WNS at SS                     +0.6 ps        -0.25 ps
Setup TNS at SS                     0              -0.25 ps
Hold WNS at FF                      -14.2 ps       +2.7 ps
=================================== ============== ==============

The tree stage added 584 gates' 1,164 copies and 63 delay buffers. After
``repair_design`` the setup WNS was -238.0 ps on 1,132 endpoints (TNS
-83.5 ns). The first repair pass, worst paths first, ended at -40.6 ps with
96 endpoints after 613 Vt swaps; the second pass ended at +0.14 ps. Hold
repair found 11,212 endpoints (worst -61.8 ps at an SRAM's ``wdata_in``,
mostly scan paths between neighbouring flops) and inserted 10,284 buffers
(+4.8% area). ``scripts/port_skew.tcl`` on this database with placement
parasitics: port registers within +52.1 ps (SS) and +55.2 ps (FF) of the
mean arrival, against the 58 ps held in the base tree.

A second remedy was tried in a copy of the RTL and not taken: the head and
next registers gated by a coarse enable from registers, with the grant only
selecting load or hold at D. The bench, coverage and mutants passed on it,
but it costs about 4,600 multiplexers (+5.3% cells), and the split gates and
SLVT repair met the loop without it.

Not checked in this run: the macro clock pins' arrival at FF, and clock slew
at the typical corner (both are read at sign-off).

Global and detailed routing
---------------------------

Global route on M2 to M7 with a 0.25 adjustment on every layer ended with no
overflow. Repair at global route then met setup (+0.2 ps) and hold (+4.1 ps
at FF), with 90 Vt swaps and 286 hold buffers; 113 slew violations remained
after the incremental global route and were not yet diagnosed.

::

    Layer   Resource   Demand    Usage
    M2      902390     388758    43.08%
    M3     1281460     515020    40.19%
    M4      991542     344656    34.76%
    M5     1004924     136277    13.56%
    M6      704084     220839    31.37%
    M7      742813       9386     1.26%

Detailed routing on 8 threads was far slower than planned. Its first pass
took 4 to 5 minutes for each tenth of the die at the north and south edges
and 22 to 24 minutes for each tenth across the middle rows, where the
crossbar and the pass-through bus meet, and held 33 to 37 GB:

::

    Completing 20% with 0 violations.      elapsed time = 00:09:23, memory = 25336.90 (MB)
    Completing 50% with 9635 violations.   elapsed time = 00:40:34, memory = 31479.11 (MB)
    Completing 80% with 25512 violations.  elapsed time = 01:50:08, memory = 37301.29 (MB)

The run had not finished its first pass when these figures were taken, so
the GDS, the extracted timing and the whole sign-off run are not part of
this record. Global route leaves M5 and M7 almost unused while M2 to M4 carry
most of the demand, so the next routing run should raise the adjustment on
M2 and M3 and lower it above, and be judged at global route first.
