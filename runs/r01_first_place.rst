Run 1: first synthesis and placement
====================================

The whole RTL was synthesized (flow/synth.tcl, RVT and LVT, ABC delay target
900 ps at SS), floorplanned at 46% utilization and placed with
``make place``. The run took 2 min 24 s in synthesis and 26 min 40 s in
placement on 4 threads.

Size
----

=========================== =============== ==================
Figure                      Planned         Run 1
=========================== =============== ==================
Standard cells (synthesis)  about 50,000    77,088
Flops                                       21,363
Placed instances                            89,244
Cell area (synthesis)       about 5,900 um2 11,506 um2
Core                        195 x 130 um    248.3 x 165.5 um
=========================== =============== ==================

The flops set the size. The six input buffers hold a two-entry head queue
per VC, a crossbar input register and the VC 0 tag array, about 1,560 flops
each. The window registers take 1,632 flops and the CPU egress queues about
950 per port. These follow from the plan, so the outline was sized from the
synthesized area and the 46% target, not from the estimate.

Timing
------

Placed WNS was -240.6 ps (TNS -109.5 ns, 1,627 endpoints). The report named
two causes::

    g_cpu[3].u_port.u_table.g_entry[15].valid_reg -> g_cpu[3].u_port.u_route.out_flit[55]_reg   -240.6
    g_cpu[0].u_port.u_buffer.g_vc[0].head[134]_reg -> u_alloc.g_output[1].g_pool[1].g_counter.has_more_reg   -154.6

* The split table's free-entry search and the slot check decided the accept
  of a read header, and the accepted flit then went through the window
  compare in the same cycle (about 1,390 ps of logic and wire against
  1,146 ps).
* The allocation loop ran from CPU port 0's head registers, the farthest
  from the centre, through both arbiters to every buffer's read pointer and
  to the credit counters.

The same database with ``repair_timing -setup`` reached -29.2 ps, inside
the -61 ps target, so the placement stage now repairs setup, and the RTL
takes the accept decision out of the compare cycle.

Other findings
--------------

* 21,962 slew violations, all on ``scan_en``, which reached every SE pin
  unbuffered because the func SDC holds it by case analysis. The placement
  stage now builds its buffer tree.
* Hold at the fast corner with ideal clocks was -12.8 ps, on route-register
  to SRAM write inputs. It is left to the repair after the clock tree.
* Overflow and DRC were not read in this run.
