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

Sign-off of the revision
------------------------

``signoff run signoff/umbrail_xbar_eco.toml`` (six cores, from ``make
signoff`` at e89e048) had passed every check that had reported when that run
was stopped, 1 h 55 min in; clocks, sdc, constrained, exceptions, goals and
record had not reported.

``make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=7`` then ran the whole
sign-off again from commit d7dd707 on the same round (every stage signature
unchanged, nothing remade), beside the base's ``--release`` trial on five
cores. It took 1 h 55 min (01:34 to 03:29) and ended in::

    SIGNOFF PASS umbrail_xbar_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

with ``eco_budget`` (250 of 101,591, 0.25%) and ``slvt_share`` (0.9%) passed
before it. Its figures against the base's sign-off (run 10b):

=============================== ========================== ==========================
Figure                          Base, 820 MHz              Round 1, 850 MHz
=============================== ========================== ==========================
Setup slack, func, SS           +7.55 ps                   +5.33 ps
Setup slack, func, TT / FF      +206.2 / +299.0 ps         +189.1 / +278.6 ps
Hold slack, func, FF / TT / SS  +3.71 / +11.6 / +19.8 ps   +8.09 / +15.8 / +23.3 ps
Port registers from the mean    52.6 ps                    53.2 ps
Static IR drop, worst rail      1.75%                      1.80%
Power (workload)                147.3 mW                   151.5 mW
Placed cells                    101,571                    101,663
Cells added / resized / moved   n/a                        92 / 158 / 14
Instances touched               n/a                        0.26% (at most 5%)
=============================== ========================== ==========================

The worst setup path at SS runs from an allocator counter
(``u_alloc.g_output[5].g_pool[0].g_counter.held_reg``) to the enable of an
input buffer's clock gate copy
(``g_cpu[3].u_port.u_buffer.g_vc[0].u_next_gate.u_cell_copy9/ENA``), the
path family that bound the base. ``frozen`` found no change of logic, pins,
pin order, outline or clock tree, and ``equiv`` proved the round's netlist
equal to the frozen one.

Sign-off's ``frozen`` figures count 14 moved cells that the round's report
does not: the round counts a resized cell that legalisation also moved once,
as resized, while sign-off counts it in both columns (264 against 250).

Release 1.0
-----------

Commit 56d172a added this record's figures to ``runs/signoff.csv`` and the
``make release`` target. On that commit ``make release`` ran ``signoff run
... --release`` for both revisions side by side, seven cores each, from
03:38. Neither remade a database. Both passed with nothing pending::

    SIGNOFF PASS umbrail_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS umbrail_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The base's run took 1 h 30 min and the revision's 1 h 47 min. Each
``record`` check found its figures within 2% of ``runs/signoff.csv`` (19 and
20 items). The figures equal those of the record run above and of run 10b's
sign-off. Before it, a ``--release`` trial of the base on commit d7dd707 (five
cores, beside the record run) had also ended in ``SIGNOFF PASS``.

