Runs
====

Every run of the flow that decided something, newest last. Timing is at the
slow corner (SS, 0.63 V, 100 C) with the func SDC, 5% OCV and 36.6 ps setup
uncertainty unless a row says otherwise. Hold is read at the fast corner.
Area is standard cells and macros over the core.

==== ======== ============ ========== ========= ========= ======== ====== =========== ===================
Run  Commit   Stage        WNS (ps)   TNS (ns)  Hold (ps) Overflow DRC    Area (um2)  Record
==== ======== ============ ========== ========= ========= ======== ====== =========== ===================
1    8668d67  place        -240.6     -109.5    -12.8     n/r      n/r    19,536      `r01_first_place`
2    b7fb160  place        +1.1       0         -13.2     n/r      n/r    19,652      `r02_admission_and_repair`
3    cd8bd13  place        +0.6       0         -14.2     n/r      n/r    19,862      `r03_clock_gate_split`
3    bf3ca73  cts          -0.25      -0.0003   +2.7      n/r      n/r    22,835      `r03_clock_gate_split`
3    bf3ca73  grt          +0.2       0         +4.1      0        n/r    22,912      `r03_clock_gate_split`
3    bf3ca73  route        n/r        n/r       n/r       n/r      n/r    n/r         `r03_clock_gate_split` (stopped in the first pass)
4    6d07140  place        +0.1       0         -11.9     n/r      n/r    19,981      `r04_register_names`
4    6d07140  cts          -0.85      -0.0013   -6.8      n/r      n/r    22,947      `r04_register_names`
4    99c5f6f  grt          n/r        n/r       n/r       0        n/r    n/r         `r04_register_names` (core_clk untimed)
4    99c5f6f  route        n/r        n/r       n/r       n/r      n/r    n/r         `r04_register_names` (stopped after the first pass)
5    b3e195d  place        +0.10      0         -11.93    n/r      n/r    20,038      `r05_slvt_liberty_and_ties`
5    b3e195d  cts          -70.83     -4.84     -3.94     n/r      n/r    23,024      `r05_slvt_liberty_and_ties`
6    725b1dc  cts          -73.50     -5.51     -1.60     n/r      n/r    22,501      `r06_scan_by_leaf`
6    c4cee42  grt          +0.29      0         +4.21     0        n/r    22,535      `r06_scan_by_leaf`
6    c4cee42  route        n/r        n/r       n/r       n/r      31,392 n/r         `r06_scan_by_leaf` (stopped in the second pass)
7    8dada2a  place        +0.04      0         -13.49    n/r      n/r    20,067      `r07_route_schedule`
7    8dada2a  cts          -147.07    -45.07    -1.11     n/r      n/r    22,489      `r07_route_schedule`
7    8dada2a  grt          -28.94     -0.185    +4.35     0        n/r    22,535      `r07_route_schedule`
7    8dada2a  route        n/r        n/r       n/r       n/r      34,842 n/r         `r07_route_schedule` (stopped in the second pass)
8    bb55c38  route        -24.48     -0.121    -6.04     n/r      34,842 22,535      `r08_first_gds` (first pass only; timing extracted in the ECO stage)
8    cfd9bc9  finish       -24.48     -0.121    -6.04     n/r      n/r    22,535      `r08_first_gds` (ECO repair left out)
9    6ee6f6a  cts          -147.07    -45.07    -1.11     n/r      n/r    22,489      `r09_router_cost` (tree without NDRs)
9    6ee6f6a  grt          -23.85     -0.119    +4.13     0        n/r    22,535      `r09_router_cost`
9    6ee6f6a  route        -25.11     -0.161    -1.46     n/r      0      22,535      `r09_router_cost` (converged in 7 passes, 1 h 5 min)
9    6ee6f6a  eco          -27.74     -0.196    +3.14     n/r      5,110  22,560      `r09_router_cost` (uncommitted DRT-1231 retry with a reroute of every net; not used)
9    6ee6f6a  sign-off     -25.11     -0.161    -1.46     n/r      pass   22,535      `r09_router_cost` (layout checks on the route before the ECO)
10a  b88eafe  eco          +4.01      0         +3.94     n/r      0      22,688      `r10_eco_full_route` (whole design routed again; 28 SE slew pins)
10b  b88eafe  eco          +7.55      0         +3.71     n/r      0      22,698      `r10_eco_full_route` (scan enable leaves cut; 3 slew pins on one net)
10b  e89e048  finish       +7.55      0         +3.71     n/r      0      22,698      `r10_eco_full_route` (one driver swapped to SLVT; no slew pin left)
10b  e89e048  sign-off     +7.55      0         +3.71     n/r      0      22,509      `r10_eco_full_route` (whole run: SIGNOFF PASS)
11   e89e048  eco round 1  n/r        n/r       n/r       n/r      0      n/r         `r11_eco_round1` (850 MHz revision; no failing endpoint at 1176.5 ps in the round's report)
11   d7dd707  sign-off     +5.33      0         +8.09     n/r      0      22,521      `r11_eco_round1` (850 MHz revision at 1176.5 ps, whole run: SIGNOFF PASS)
10b  56d172a  release      +7.55      0         +3.71     n/r      0      22,509      `r11_eco_round1` (base, ``signoff --release``: SIGNOFF PASS)
11   56d172a  release      +5.33      0         +8.09     n/r      0      22,521      `r11_eco_round1` (850 MHz revision at 1176.5 ps, ``signoff --release``: SIGNOFF PASS)
12a  063fcfd  route        n/r        n/r       n/r       n/r      n/r    n/r         `r12_clean_rebuild` (clean clone, rebuilt to the route: databases equal to the stored ones; machine stopped in the ECO stage)
12b  085456b  sign-off     +7.55      0         +3.71     n/r      0      22,509      `r12_clean_rebuild` (base, ``make signoff`` from a fresh checkout and an empty build folder: SIGNOFF PASS)
12b  085456b  eco round 1  n/r        n/r       n/r       n/r      0      n/r         `r12_clean_rebuild` (850 MHz revision rebuilt: round report equal to run 11's)
12b  085456b  sign-off     +5.33      0         +8.09     n/r      0      22,521      `r12_clean_rebuild` (850 MHz revision, same ``make signoff``: SIGNOFF PASS; 3 h 26 min for the whole target)
13   a0899c7  eco          +7.55      0         +3.71     n/r      0      22,698      `r13_eco_incremental_route` (base rebuilt by ``make gds``: every stage report as in runs 10b to 12b)
13   6352d2d  sign-off     +7.55      0         +3.71     n/r      0      22,509      `r13_eco_incremental_route` (base with the new bench: SIGNOFF PASS, 29 passed, own checks 0 of 6 failed)
13a  work     eco round 1  -2.51      -0.003    +8.80     n/r      1      n/r         `r13_eco_incremental_route` (stale nets alone routed, every other wire held; one short left)
13b  work     eco round 1  n/r        n/r       n/r       n/r      0      n/r         `r13_eco_incremental_route` (swaps in place kept; 311 nets left without wires, timing not valid)
13c  work     eco round 1  -12.82     -0.056    +6.27     n/r      0      n/r         `r13_eco_incremental_route` (wires restored, 16 ps setup margin)
13d  work     eco round 1  -3.21      -0.004    +6.27     n/r      0      n/r         `r13_eco_incremental_route` (10 ps setup margin)
13e  work     eco round 1  -4.69      -0.008    +6.27     n/r      0      n/r         `r13_eco_incremental_route` (route stage's guides added)
13   69e4a91  eco round 1  -4.69      -0.008    +6.27     n/r      0      n/r         `r13_eco_incremental_route` (report equal to 13e; 11 new nets left unrouted)
13   69e4a91  eco round 2  +6.80      0         +6.27     n/r      0      n/r         `r13_eco_incremental_route` (sign-off stopped: 12 nets open)
13   fc5d688  eco round 1  -4.77      -0.009    +6.27     n/r      0      n/r         `r13_eco_incremental_route` (110 nets routed in 6.7 min, every other wire held)
13   fc5d688  eco round 2  +6.57      0         +6.27     n/r      0      n/r         `r13_eco_incremental_route` (on round 1's extracted wires; 4 nets routed in 1.2 min)
13   fc5d688  sign-off     +6.6       0         +6.3      n/r      28     n/r         `r13_eco_incremental_route` (850 MHz revision: ``routing`` and ``drc`` failed on corner spacings to held wires)
14a  work     eco round 1  n/r        n/r       n/r       n/r      34     n/r         `r14_wire_check` (wire check; named held nets released: 25, then 34; stopped)
14b  work     eco round 1  n/r        n/r       n/r       n/r      8      n/r         `r14_wire_check` (obstructions over the violations' boxes: 14 router violations against them; stopped)
14c  work     eco round 1  n/r        n/r       n/r       n/r      6      n/r         `r14_wire_check` (obstructions over the held shapes, nothing released; stopped)
14d  work     eco round 1  n/r        n/r       n/r       n/r      10     n/r         `r14_wire_check` (14c with releases after any repeat; limit of five sessions)
14e  work     eco round 1  n/r        n/r       n/r       n/r      4,036  n/r         `r14_wire_check` (18,581 neighbours kept regular; router's first pass; stopped)
14f  work     eco round 1  n/r        n/r       n/r       n/r      36     n/r         `r14_wire_check` (releases only where a place fails twice; cascaded; stopped)
14g  work     eco round 1  n/r        n/r       n/r       n/r      0      n/r         `r14_wire_check` (released nets routed round their old wires: clean in four sessions)
14   6bc314a  sign-off     +7.55      0         +3.71     n/r      0      22,509      `r14_wire_check` (base, fresh clone: ``make gds`` and ``make signoff-base``, SIGNOFF PASS, own checks 0 of 6 failed)
14   cd3b5d8  eco round 1  -7.29      -0.020    +6.27     n/r      0      n/r         `r14_wire_check` (109 stale nets and 3 released, four sessions, 16.6 min)
14   cd3b5d8  eco round 2  +5.99      0         +6.27     n/r      0      n/r         `r14_wire_check` (5 nets, two sessions, 5.0 min)
14   cd3b5d8  sign-off     +5.99      0         +6.27     n/r      0      22,513      `r14_wire_check` (850 MHz revision, whole run: SIGNOFF PASS; ``routing`` and ``drc`` clean)
15   11ed504  cts          -127.52    -32.09    +0.29     n/r      n/r    22,491      `r15_admission_derate_rebuild` (new RTL and derated macro checks, fresh clone, ``make gds``)
15   11ed504  grt          -26.35     -0.297    +4.98     n/r      n/r    22,548      `r15_admission_derate_rebuild`
15   11ed504  route        -28.85     -0.319    -5.86     n/r      0      22,548      `r15_admission_derate_rebuild` (flow report on the extracted route)
15   11ed504  eco          -2.35      -0.003    -5.61     n/r      0      22,696      `r15_admission_derate_rebuild` (whole design rerouted after the repair)
15   873591a  round        +10.07     0         +6.04     n/r      0      22,697      `r15_admission_derate_rebuild` (closing round: 43 cells, 40 nets routed)
15   873591a  sign-off     +10.07     0         +6.04     n/r      0      22,508      `r15_admission_derate_rebuild` (base: SIGNOFF PASS, own checks 0 of 6 failed)
15a  873591a  eco round 1  n/r        n/r       n/r       n/r      n/r    n/r         `r15_admission_derate_rebuild` (850 MHz round 1 stopped at its first repair move, RSZ-0074)
15b  5d56daa  eco round 1  n/r        n/r       n/r       n/r      n/r    n/r         `r15_admission_derate_rebuild` (fresh guides: the same RSZ-0074)
15   b6b3d1a  eco round 1  -25.98     -0.896    +6.04     n/r      0      n/r         `r15_admission_derate_rebuild` (repair guard: 12 nets kept; 473 nets routed in seven sessions, 49.1 min; repair view +10.19 ps)
15   b6b3d1a  eco round 2  -27.66     -0.072    +6.04     n/r      0      n/r         `r15_admission_derate_rebuild` (82 nets routed in 18.9 min; repair view +4.91 ps; GDS and sign-off not run)
16t2 3d1f6fc  eco round 2  -8.14      -0.082    +6.04     n/r      3      n/r         `r16_eco_view_loss` (trial on run 15's round 1, Steiner estimates: view +6.25 ps; 43 nets, ten sessions, 58.5 min)
16   3d1f6fc  eco round 1  -25.98     -0.896    +6.04     n/r      0      n/r         `r16_eco_view_loss` (Steiner estimates: the same cells and slack as run 15; 48.9 min of routing)
16   0b89c11  eco round 1  -24.23     -0.678    +5.85     n/r      5      n/r         `r16_eco_view_loss` (442 of 458 stale nets along their old wires; ten sessions, 54.8 min; view +10.19 ps)
16a  85791d3  eco round 1  n/r        n/r       n/r       n/r      n/r    n/r         `r16_eco_view_loss` (1 um guides for nets routed again: 47 router violations after the second session's 24 passes; stopped)
16t3 78719d5  eco round 2  n/r        n/r       n/r       n/r      n/r    n/r         `r16_eco_view_loss` (trial on 0b89c11's round 1: view +6.99 ps; 409 nets without wires; stopped)
16   7eab448  eco round 1  -20.07     -0.395    +6.04     n/r      4      n/r         `r16_eco_view_loss` (330 wires copied back, 130 nets routed, ten sessions, 29.2 min; view +10.19 ps)
16   7eab448  eco round 2  n/r        n/r       n/r       n/r      1      n/r         `r16_eco_view_loss` (view +12.51 ps; 66 stale nets, 204 wires copied back; stopped in its eighth session)
17   268378e  eco round 1  -20.04     -0.388    +6.04     n/r      4      n/r         `r17_threshold_round` (130 nets routed, ten sessions, 25.1 min; ``net7183`` kept its own violation on its global route)
17   268378e  eco round 2  +4.64      0         +6.04     n/r      4      n/r         `r17_threshold_round` (45 threshold swaps in place, nothing routed; result set aside)
17   8200f24  eco round 1  -20.04     -0.388    +6.04     n/r      0      n/r         `r17_threshold_round` (130 nets routed, four sessions, 16.7 min; obstructions over ``net7183``'s own violation)
17   8200f24  eco round 2  +4.64      0         +6.04     n/r      0      n/r         `r17_threshold_round` (45 threshold swaps in place on round 1's extracted wires, nothing routed)
17   039a918  sign-off     +4.64      0         +6.04     n/r      0      22,512      `r17_threshold_round` (850 MHz revision, whole run: SIGNOFF PASS; own checks 0 of 4 failed; 126 nets rerouted)
==== ======== ============ ========== ========= ========= ======== ====== =========== ===================

n/r: not reached or not read in that run. ``work``: trial scripts that were
changed again before commit 69e4a91 (run 13) or cd3b5d8 (run 14);
``runs/r13_eco_incremental_route.rst`` and ``runs/r14_wire_check.rst`` say
what each held. The DRC figure of run 14's rounds and trials is the wire
check's count after the last session (14e: the router's count after its
first pass). The DRC figures of the route rows of
runs 6 to 8 are the detailed router's own counts after its first pass, and run
9's its count at the end of its schedule. The timing of run 8 and of run 9's
route row is the flow's own, on parasitics extracted from the routed database.

Timing at 850 MHz
-----------------

Each closure run's routed database timed at 1176.5 ps with ``make timing-850``
(a report on the flow's extracted parasitics, not a sign-off): setup at SS,
hold at FF, both with the func SDC and its 36.6 ps setup uncertainty.

==== ======== ======================== ========== ========= ========= =========
Run  Commit   Database                 WNS (ps)   TNS (ns)  Failing   Hold (ps)
==== ======== ======================== ========== ========= ========= =========
8    cfd9bc9  ``6_final`` (no ECO)     -67.47     -6.235    389       n/r
9    6ee6f6a  ``5_route``              -68.11     -5.759    338       -1.46
10a  b88eafe  ``6_final``              -38.99     -1.725    162       0.00
10b  e89e048  ``6_final``              -35.45     -1.400    157       0.00
==== ======== ======================== ========== ========= ========= =========

Run 10a ran commit b88eafe's ECO scripts without the scan enable cut
(``flow/lib/scan_enable.tcl``), which was added after it (``r10_eco_full_route``).
