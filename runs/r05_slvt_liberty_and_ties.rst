Run 5: SLVT Liberty ahead of the database, one tie cell a load
===============================================================

Commit b3e195d. Run 5 repeats run 4's synthesis and floorplan (the same
content) with the two fixes found on run 4 (``r04_register_names``):

* every session after the tree stage reads the SLVT Liberty before the
  database and the SDC (``flow/lib/repair_vt.tcl`` is sourced ahead of
  ``load_stage``), so an SLVT cell that a repair chose keeps its arcs;
* the detail placement step runs ``repair_tie_fanout`` for each tie cell, so
  every constant load has a tie cell of its own.

Placement and tree stage
------------------------

============================== ================== ====================
Figure                         Run 4              Run 5
============================== ================== ====================
Placed instances               90,198             91,508
Placed cell and macro area     19,981 um2         20,038 um2
Setup WNS at SS (placed)       +0.1 ps            +0.10 ps
Hold WNS at FF (ideal clocks)  -11.9 ps           -11.93 ps
Slew violations (placed)       30                 0
Instances after the tree stage 109,717            111,159
Area after the tree stage      22,947 um2         23,024 um2
Setup WNS / TNS after the tree -0.85 ps / -1.3 ps -70.83 ps / -4.84 ns
Hold WNS at FF after the tree  -6.8 ps            -3.94 ps
Hold endpoints / hold buffers  10,595 / 9,996     10,923 / 10,021
============================== ================== ====================

The 1,312 tie cells (1,292 high, 20 low) remove the slew violations. The
tree stage's two bounded setup passes did not converge on run 5: the first
left 696 of 1,064 failing endpoints, and the second ended at -70.83 ps with
a TNS of -4.84 ns. Global route repairs setup and hold again, and the ECO
stage repairs on extracted wires.

Run 5 was not routed. Its placement was rebuilt on a new machine with the
same figures, and run 6 (``r06_scan_by_leaf``) replaced its tree stage.
