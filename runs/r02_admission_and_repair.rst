Run 2: admission out of the compare cycle, setup repair in placement
====================================================================

Run 1 placed at -240.6 ps because the split table's free-entry search and
the slot check decided the accept of a read header in the same cycle as the
window compare. The RTL now keeps registered counts of free STT entries and
line slots (a header taken in a cycle is counted as one entry and four
slots), and the route stage compares the request head whether or not it is
granted, so the grant mux sits after the compare. The readies are also held
low one cycle longer after reset, as the interface requires. The placement
stage now runs ``repair_timing -setup`` before detailed placement.

Bench on this RTL (``signoff --only design,bench``): 6 of 11 runs pass,
``read_interval_cycles`` 4.000 (workload), ``header_latency_cycles`` 6
(latency). The five failing runs are listed in ``tb/pending``.

Results
-------

================================ ============== ==============
Figure                           Run 1          Run 2
================================ ============== ==============
Synthesized cells                77,088         77,743
Placed instances                 89,244         88,248
Setup WNS at SS (placed)         -240.6 ps      +1.1 ps
Setup TNS at SS (placed)         -109.5 ns      0
Setup WNS after global placement -211.7 ps      -152.2 ps
Slew violations                  21,962         0
Hold WNS at FF (ideal clocks)    -12.8 ps       -13.2 ps
Cell area over the core          47.0%          47.4%
================================ ============== ==============

The placed timing uses placement parasitics and ideal clocks. The gain
before repair (-211.7 to -152.2 ps after global placement) is the RTL
change; ``repair_timing`` closed the rest. The ``scan_en`` tree removed every
slew violation.

The worst hold paths run from the route registers into the SRAM write pins
(``u_up.u_route.out_flit[73]_reg`` to ``u_up.u_buffer.u_sram_high.u_macro``,
-13.2 ps). The macros' 10% derate and their setup and hold windows sit on
these paths, and they are left to the hold repair after the clock tree.

Not run: the clock tree, routing and sign-off timing on this database. The
figures above carry no clock skew and no extracted parasitics.
