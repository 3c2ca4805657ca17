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

Global and detailed routing
---------------------------

The route stage of run 4 (commit 99c5f6f scripts) ran global route in 2
minutes 14 seconds with no overflow. The adjustments moved demand off M2 and
M3 and onto M5 to M7:

::

    Layer   Demand run 3   Demand run 4   Usage run 4
    M2      388,758        287,897        48.2%
    M3      515,020        428,298        43.7%
    M4      344,656        388,361        38.8%
    M5      136,277        198,426        19.6%
    M6      220,839        269,079        33.6%
    M7        9,386         17,590         2.1%

Repair at global route inserted 22 buffers on 11 slew nets and reported no
setup or hold violation. That reading was wrong: the tree stage had made the
``core_clk`` root buffer a ``BUFx24_ASAP7_75t_SL``, and every later session
read the SLVT Liberty after the database and the SDC, so the buffer had no
timing arcs and the 21,693 ``core_clk`` register clock pins were unclocked.
The +981 ps of the scratch global route has the same cause. Reloaded with the
SLVT Liberty read first (``flow/lib/repair_vt.tcl`` at commit b3e195d), the
same tree-stage database times every register: -8.2 ps setup and -34 ps hold,
with the platform's clock wire estimate at placement parasitics.

The 30 slew violations of run 4 were one ``TIEHIx1`` that drove 1,292 pins,
every macro write mask and the flops that load a constant, at a slew of
27 ns. The detail placement step now gives each load a tie cell of its own.

Detailed routing on 8 threads, with the untimed repair above, took 11 minutes
for pin access and 2 hours 7 minutes for its first pass (run 3: not finished
after 1 hour 50 minutes at 80%), ending that pass with 23,107 violations and
37.8 GB at its peak. The middle rows took 15 to 16 minutes a tenth (run 3:
22 to 24). The run ended with the machine's session before its second pass,
and its database was not kept, so no later figure of run 4 exists.
