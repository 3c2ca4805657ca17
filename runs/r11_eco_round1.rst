Run 11: the 850 MHz revision, round 1
=====================================

``umbrail_xbar_eco`` starts from run 10b's signed-off database
(``build/umbrail_xbar/6_final.odb``, commit e89e048) and runs
``eco/round1.tcl`` with the core period at 1176.5 ps, started by ``make
signoff`` beside the base's sign-off. RTL, netlist logic, macros, pins, grid
and clock tree stay as they are.

Round report (``build/umbrail_xbar_eco/reports/eco_round1.txt``)::

    round 1
    start build/umbrail_xbar/6_final.odb
    base cells 101591
    added 92
    removed 0
    resized 158
    moved 0
    touched 250
    running total 250
    budget 5079
    slvt share 0.93%
    nets rerouted 495
    after parasitics extracted
    before setup at SS: WNS -35.45 ps, TNS -1400.3 ps, 157 failing endpoints
    before hold at FF: WNS 0.00 ps, TNS 0.0 ps, 0 failing endpoints
    after setup at SS: WNS 0.00 ps, TNS 0.0 ps, 0 failing endpoints
    after hold at FF: WNS 0.00 ps, TNS 0.0 ps, 0 failing endpoints

The repair, with the margins of run 10 (10 ps setup and hold, 10% slew and
capacitance): 9 buffers on 5 nets for slew; 276 setup endpoints within the
margin, 179 resizes (47 up, 132 by threshold voltage) to +10.05 ps in the
repair's view; 81 hold endpoints within the margin, 83 hold buffers. Added 92
and resized 158 are the counts after legalisation, each cell once. The whole
design was routed again from the guides: 30,651, 3,794, 2,309, 52, 5, 5 and 0
violations after passes 0 to 6, 1 h 04 min on 8 threads (7 h 48 min of CPU,
23.0 GB peak), beside the base's sign-off. The finish stage found no pin over
the slew limit and swapped nothing.

The touched total, 250 instances, is 0.25% of the start's cells against the
5% budget; ``scripts/eco_budget.py`` passed on the round's report before the
GDS was written.

Sign-off of the revision (not finished)
---------------------------------------

``signoff run signoff/umbrail_xbar_eco.toml`` (six cores, from ``make
signoff`` at e89e048) had reported these checks, all passed, 1 h 55 min into
its run, when the results were written down; clocks, sdc, constrained,
exceptions, goals and record had not reported, so the revision is not signed
off:

lock, size, placement, structure, design, grid, bench, equiv, coverage,
macros, frozen (5 of 5), crossings, lvs, parasitics, electrical (13 of 13),
corners, slack (36 of 36, at 1176.5 ps), rtl, power, ir, routing, gatesim,
drc, mutants.
