Run 4: one flop per RTL register bit
====================================

The ``rtl`` check of sign-off, run on the placed and the tree-stage databases
of run 3, failed before any layout question arose:

::

    fail registers: 9962 of 21361 registers' next states differ from the RTL
    note: 378 registers of the RTL have no partner: u_io.u_buffer.inflight[1], ...
    note: 326 registers of the final netlist have no partner: _123712_, _123713_ ...

Many names stood in both lists (``u_io.u_buffer.write_pointer[0][5]``), so
the same name meant different bits on the two sides.

Diagnosis
---------

``read_slang`` turns an unpacked array such as ``logic [6:0] write_pointer
[VCS]`` or ``logic [5:0] owed [VCS]`` into a memory. In the generic synthesis
``memory_share`` widened each of them into one word, and ``memory_map`` named
that word after element 0, so the netlist's ``write_pointer[0][5]`` was
another bit of the RTL. The unpaired pointers and credit counters then left
their whole fan-out unproved, which explains the 9,962 registers, the SRAM
address pins and the credit outputs. Separately, ``opt_dff`` folded flops
without reset that only ever load a constant (the port bits of
``u_route.data_tag``), because their start value is unknown.

Fix
---

``flow/synth.tcl`` maps memories to flops directly after ``proc`` and writes
out the steps of Yosys's ``synth`` script with ``-keepdc`` on every ``opt``,
``opt_expr`` and ``wreduce``. On a netlist from this script (a database made
from the netlist alone), ``rtl`` proved 21,770 of 21,770 registers, 1,653 of
1,653 outputs and 2,920 of 2,920 macro inputs, and ``equiv`` passed.

============================== ============== ==============
Figure                         Run 3          Run 4
============================== ============== ==============
Synthesized cells              79,076         79,432
Flops                          21,572         21,748
Synthesized area               17,344.9 um2   17,429.2 um2
Placed instances               89,538         90,198
Setup WNS at SS (placed)       +0.6 ps        +0.1 ps
Hold WNS at FF (ideal clocks)  -14.2 ps       -11.9 ps
Slew violations (placed)       0              30
============================== ============== ==============

Run 4 also lowers the global-route capacity of M2 and M3 (adjustments 0.5 and
0.4, 0.2 above), because run 3's global route left M5 and M7 almost unused
and its detailed routing spent most of its time in the middle rows.

Tree stage
----------

The tree stage of run 4 split the same 584 gates into 1,164 copies and
inserted 114 delay buffers. Setup started at -294.8 ps on 1,064 endpoints
(run 3: -238.0 ps on 1,132), the worst again at an input buffer's gate
enable. The first repair pass ended at -93.0 ps on 408 endpoints (run 3:
-40.6 ps on 96) after 628 resizes, 616 of them Vt swaps; the second pass
ended at +0.1 ps with no failing endpoint after 251 more (222 Vt swaps).
Hold repair found 10,595 endpoints and inserted 9,996 buffers (+4.7% area),
but ended at -6.9 ps on a scan input (``u_io.in_flit[3]_reg/SI``, TNS
-21.9 ps), where run 3 ended at +2.6 ps. After legalisation the stage
reports:

::

    instances 109717
    design area 22946.8 um2
    worst slack max -0.85
    worst slack min -6.83
    tns max -1.27
    max slew violations 30

The 30 slew violations were already there after placement (run 3 had none)
and were not yet diagnosed. Global route repairs setup and hold again.

A global route alone with the new adjustments, on this database in a scratch
session, finished in about 2 minutes, but the slack read after it (+981 ps)
is not plausible and was not diagnosed, so the adjustments are not judged
yet.

Not run in this record: the route stage, the GDS and the whole sign-off run
on run 4.
