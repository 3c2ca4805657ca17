Run 10: the ECO stage routes the whole design again
===================================================

Run 9's route (commit 6ee6f6a) was clean, but the ECO stage after it never
finished: its detailed route of the stale nets stopped with DRT-1231. Run 10
keeps run 9's route (``5_route.odb``, ``5_route.spef``) and changes only the
ECO stage.

Why the ECO route stopped
-------------------------

Four ECO attempts of run 9 (two with tie repair, 1,582 changed cells; two
without, 272) stopped on the same pin::

    [ERROR DRT-1231] Pin g_cpu\[1\].u_port.u_buffer.g_side\[16\].side\[2\]_reg/SE does not have access point

What was read, in a scratch session on the repaired database before its
detailed route:

- The pin's net (``net13264``, 28 scan enable pins, driven by
  ``load_slew13375``) has the same pins and wires as in the routed database;
  the repair did not touch it, and no changed cell lies in the flop's row
  within 2 um. The nearest changed cells are hold buffers 5.9 and 6.7 um away.
- ``pin_access`` on the repaired database gives all 358,196 signal pins a
  preferred access point, the same point for this pin as the route stage
  wrote (M1, 225/45 nm from the cell's origin).
- Each further ``detailed_route`` in the same session started from the
  aborted attempt's violation count, and its count after 30% of the first
  pass was twice the first attempt's (546; 1,514 then 3,047; 1,910 then
  3,840). The router keeps the markers of an aborted run, so retries in one
  session and the reroute of every net that run 9 tried after three of them
  (5,110 violations that later passes did not work on) were not clean tests.

Change (commit b88eafe)
-----------------------

- After the repair the ECO stage removes every signal wire and routes the
  whole design from the guides: stale nets take theirs from the incremental
  global route, all others keep those of the route stage. The router runs the
  route stage's schedule (bound at pass 24), as the first detailed route of
  its session.
- The repair keeps margins for the new route: 10 ps setup, 10 ps hold, 10%
  of the slew and capacitance limits.
- The 850 MHz round (``eco/round1.tcl``) uses the same route and margins.

Run 10a: the ECO stage without the scan enable cut
--------------------------------------------------

Run with b88eafe's ECO scripts less ``flow/lib/scan_enable.tcl``, which was
added after this run.

Repair on the extracted route: 65 nets over the slew limit with its margin,
87 buffers; 56 setup endpoints within the margin, 137 cells resized (130 of
them by threshold voltage) to +14.6 ps; 1,383 hold endpoints within the
margin, 1,399 hold buffers (+0.6% area) to +10.0 ps. 1,623 cells new, resized
or moved, 1,857 nets stale.

Detailed route of the whole design:

====== =========== =========== =========
Pass   Violations  CPU         Elapsed
====== =========== =========== =========
0      30,746      2 h 52 min  23 min
1      3,629       2 h 56 min  24 min
2      2,381       1 h 22 min  11 min
3 to 6 46, 5, 1, 1
7      0
====== =========== =========== =========

::

    [INFO DRT-0267] cpu time = 07:45:33, elapsed time = 01:03:45, memory = 21044.89 (MB), peak = 22699.66 (MB)
    eco: 0 DRC violations after detailed route

On the ECO's extracted parasitics (flow report ``5_2_eco.timing.txt``):
107,955 instances, 22,687.5 um2, setup +4.01 ps, hold +3.94 ps, and 28 slew
violations, all at clock gate SE pins of ``u_io`` and ``g_cpu[2]``, up to
388.7 ps against 320 ps. The worst leaf (``net18917``, 68 loads over about
40 x 40 um) is driven by one BUFx24 that repair_design had put at its edge
on a net without wires in its view; the wire's resistance, not the driver,
sets that slew.

Change for run 10b: ``flow/lib/scan_enable.tcl`` cuts every scan enable leaf
whose worst slew on the extracted wires passes 75% of the 320 ps limit into
groups of at most 12 loads within 15 um, each with a BUFx4f at its centre,
ahead of repair_design. On run 9's route this cut 9 leaves into 98 groups.

Run 10b: with the scan enable cut (commit b88eafe)
--------------------------------------------------

The same repair on the same route, with the 98 new scan enable groups first:
62 nets over the slew limit with its margin (84 buffers), 137 cells resized
for setup to +14.6 ps, 1,399 hold buffers to +10.0 ps; 1,718 cells new,
resized or moved, 1,863 stale nets. Detailed route of the whole design:
30,505, 3,596, 2,376, 67, 6, 5, 5 and 0 violations after passes 0 to 7,
1 h 12 min on 8 threads (8 h 23 min of CPU, 23.0 GB peak), while a sign-off
run of run 10a shared the machine.

On the ECO's extracted parasitics: 108,050 instances, 22,697.9 um2, setup
+7.55 ps, hold +3.71 ps, no scan enable pin over the slew limit, and 3 slew
pins on one net: a scan chain link of 120 um from
``g_cpu[1].u_port.u_reorder.g_spare[1].data[64]_reg`` (an SDFHx1 at
x 166 um, y 145 um) to ``g_cpu[3].u_port.u_reorder.g_spare[1].data[57]_reg``
(y 25 um), 352 ps at its far end and 331 ps at the driver.

Change (commit e89e048): the finish stage reads the ECO's SPEF, and swaps each
driver of a pin over the slew limit to the SLVT twin of its cell (same
footprint and pins, so the route and its parasitics stand). It swapped that
one flop; the link then reads 309 ps at its far end and 285 ps at the
driver, and no pin is over the limit. The final netlist has 101,571 cells,
0.8% of them SLVT (``slvt_share``).

Timing at 850 MHz on run 10b's final database (``make timing-850``): setup
-35.45 ps, TNS -1.400 ns, 157 failing endpoints; hold clean.

Sign-off of run 10a
-------------------

The whole ``signoff`` run on a copy of run 10a's final GDS and database (the
project's configuration with ``[files]`` pointed at the copy, 5 cores), while
run 10b routed. It was stopped after 1 h 25 min, once run 10b's GDS was ready,
with clocks, sdc, constrained, exceptions, levels, goals, faults and record
not yet reported. Every check that reported passed except:

- electrical: slew at 22 (SS), 19 (TT) and 28 (FF) clock gate SE pins, worst
  0.3887 ns at FF against 0.32, the pins that run 10b mends;
- slack: no failing path; its two items failed only because the pending rows
  of run 9's misses still stood.

routing, drc, lvs, equiv, rtl, gatesim, macros, grid, placement, power, ir,
parasitics, corners, crossings, bench, coverage and mutants passed.

Sign-off of run 10b
-------------------

``make signoff SIGNOFF_ARGS=--record`` at commit e89e048, on run 10b's final
GDS and database, with ``signoff/pending`` empty. The base's whole run took
1 h 42 min on six cores beside the 850 MHz round::

    SIGNOFF PASS umbrail_xbar: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures (``runs/signoff.csv``): setup slack +7.55 ps at SS (func), hold slack
+3.71 ps at FF, no router violation, no DRC violation, IR drop 1.75%, port
registers 52.6 ps from the mean clock arrival, 101,571 placed cells,
1,026,101 um of wire, 147.3 mW in the workload.
