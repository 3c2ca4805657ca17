Run 13: the 850 MHz rounds route only what they changed
========================================================

Run 11's round routed the whole design again after its repair, so the
revision's wires, the clock tree's among them, were not those that the base
signed off. Run 13 keeps every wire that a round does not have to change. The
base was rebuilt by ``make gds`` from commit a0899c7 with an empty build
folder, and every stage report equalled runs 10b to 12b (ECO stage +7.55 ps
setup, +3.71 ps hold).

How a round routes
------------------

- A net is stale when a pin was added or removed, or when a cell on it was
  added, moved or resized to another footprint. A threshold voltage swap in
  place keeps every pin and routing obstruction (the R, L and SL cells of the
  kit differ only in their implant layers), so its nets keep their wires.
- ``global_route -end_incremental`` removes the detailed wires of every net on
  a resized cell, swaps in place included. The round copies those wires back
  from its start database, since their pins did not move.
- The design goes to a routing session of its own as DEF, where every net
  outside the stale list becomes special wiring that the router neither rips
  up nor routes (``eco/route_nets.tcl``). The stale nets are routed from the
  incremental global route's guides and their guides from the route stage.
  Each routed wire is copied back into the round's database by the wire
  decoder and read back to confirm the copy (``eco/wires.tcl``).
- A held signal net that a violation names after the route is released and
  routed too, in a new session, at most three times. Clock nets are never
  released.
- ``scripts/clock_wires.tcl`` compares the wires of the 8,008 clock nets
  (traced from ``core_clk`` and ``reg_clk`` through the tree's buffers,
  inverters and clock gates) between the signed-off base and the revision, and
  fails if any differs. It failed as it should on the revision's database with
  three clock nets drawn one track to the side, and on a missing database
  (``tests/cases/clock_wires_bad.sh``).

Trials of round 1
-----------------

Each trial ran ``make eco-round1`` on the rebuilt base, 8 threads. With 10 ps
of setup margin the repair is the same in every trial (9 slew buffers, 179
cells resized, 47 of them up and 132 by threshold voltage), so those trials
differ in the hold margin (10 ps in 13a and 13b, 6 ps from 13c on) and in
what is routed again and how. ``-match_cell_footprint``, added to the setup
repair in 13d, changed nothing: the kit's Liberty names no cell footprint, so
the same 47 cells were sized up.

====== ==================================== ===== ========= ======== ========== ======================== ========================
Trial  Change                               Stale Released  Route    Violations Setup SS, repair / wires Hold FF, repair / wires
====== ==================================== ===== ========= ======== ========== ======================== ========================
13a    every resized cell's nets rerouted   495   none      6.1 min  1          +10.05 / -2.51 ps        +10.00 / +8.80 ps
13b    swaps in place keep their wires      179   1         9.1 min  0          see below                see below
13c    wires restored; margins 16 / 6 ps    125   1         7.1 min  0          +16.00 / -12.82 ps       +6.26 / +6.27 ps
13d    margins 10 / 6 ps                    98    1         6.5 min  0          +10.05 / -3.21 ps        +6.26 / +6.27 ps
13e    13d with the start's guides as well  98    1         6.0 min  0          +10.05 / -4.69 ps        +6.26 / +6.27 ps
====== ==================================== ===== ========= ======== ========== ======================== ========================

- 13a left one short on M2 between a stale net (``net7425``) and a held one
  (``net18955``) after pass 24, which the router could not mend with the held
  wire fixed. The release of named neighbours came in after it.
- 13b's wire comparison found 491 signal nets changed against 180 routed: the
  incremental global route had removed the wires of the 311 other nets on the
  swapped cells, and nothing routed them. The timing of that round is not
  valid. The restore from the start database came in after it.
- In 13c the same final netlist timed with the base's SPEF gave +16.00 ps,
  exactly the repair's view, and with the round's SPEF -12.82 ps. The whole
  loss was one net, ``net7364`` (``place7364`` to ``rebuffer13565``, resized).
  Its signed-off wire ran on M4 to M6; the new one on M2 to M4 with 83 V2
  vias, its resistances summing to 4,970 ohm against 2,104, for 27 ps more
  wire delay. The incremental global route had given it an 80 um guide on M2.
- 13d and 13e lose their slack the same way, on the allocator path to
  ``g_cpu[3].u_port.u_buffer.g_vc[0].u_next_gate.u_cell_copy9/ENA``. Its
  rerouted nets ``net7425`` (1,135 to 2,365 ohm in both), ``net18472`` (469
  to 792 and 1,055 ohm) and ``net13732`` (716 to 1,061 and 919 ohm) sum to
  about twice the resistance of their signed-off wires. Adding the route
  stage's guides did not keep them on the upper layers.
- Hold at FF moved by 1.2 ps at most in every trial, and the worst slew stayed
  within 1% of its limit of the repair's view (10.2% to 9.3% of the limit
  left).

Every trial above, and the first build of both rounds below, left the nets
of the cells that the repair added without wires: the stale list was taken
from nets that had wires, and a new net never had any. Sign-off's
``parasitics`` and ``lvs`` checks found 12 such nets open on the first build
(``net20393``, ``hold20503/Y`` on M1 does not reach ``_070444_/A1``, and 11
more). Their timing in the trials counts no wire on those nets. Since then
every net without wires and with two pins or more is routed as well.

A larger setup margin does not close the round (13c), because it resizes more
cells on the path and routes more of their nets beside held wires. Round 2
therefore repairs what round 1 leaves, on round 1's extracted wires, where
only its own changes are estimated.

The rounds
----------

The first build of both rounds (``make eco-gds`` at commit 69e4a91) left 12
new nets open, as above, and its sign-off was stopped once ``parasitics`` and
``lvs`` had failed. ``make eco-gds`` at commit fc5d688 then ran round 1 (the
settings of trial 13e, 10 ps setup, 6 ps hold and 10% slew margins) and round
2 (``eco/round2.tcl``, 6 ps setup and 4 ps hold on round 1's extracted
wires), then the finish stage, which found no pin over the slew limit. From
the round reports::

    round 1: added 11, resized 158 (117 swapped in place), 109 nets routed
             (98 stale, 11 new) and 1 released (_008582_), 316 wires
             restored, 0 violations, 6.7 min
    round 2: added 1, resized 11 (10 swapped in place), 4 nets routed,
             40 wires restored, 0 violations, 1.2 min
    running total 181 of 101,591 cells (0.18%)

================================ ================== ==================
Worst slack                      Repair's view      Extracted wires
================================ ================== ==================
Round 1, setup at SS             +10.05 ps          -4.77 ps
Round 1, hold at FF              +6.26 ps           +6.27 ps
Round 2, setup at SS             +6.57 ps           +6.57 ps
Round 2, hold at FF              +6.27 ps           +6.27 ps
================================ ================== ==================

Round 2's own four reroutes moved no slack, so its repair's view equalled the
extracted wires at both corners, and the worst slew kept 10.9% of its limit.
Round 1 took 862 s and round 2 408 s on 8 threads (``logs/stage_times.txt``),
against 2,499 s for run 12b's round with its whole-design route.

``make clock-wires`` on the revision's final database: 8,008 clock nets, 0
with wires changed; 94 of the base's 94,693 signal nets with wires changed or
removed. The 114 nets that the rounds routed include the 12 new nets, which
the base does not have, and nets routed again on the same tracks.

Sign-off of the revision
------------------------

``make eco-signoff SIGNOFF_ARGS=--record SIGNOFF_JOBS=10`` on the build of
commit fc5d688, from 02:45. The budget (181 of 101,591, 0.18%), SLVT (0.9%)
and clock wire checks passed ahead of it. ``signoff`` passed frozen, equiv,
rtl, slack, corners, electrical, parasitics, lvs, gatesim, power, ir, bench,
coverage and mutants, among others, and failed two checks:

- ``routing``: 28 corner spacing violations, 8 on M2 and 20 on M3, each
  between a net that the rounds routed and a held wire (``_008582_`` and
  ``net3602`` at 126.312, 66.051 um; ``net18472`` and ``net3555`` at
  118.719, 82.446 um; and 26 more). The routing session ended with no
  violation, so it does not judge corner spacing against special wiring.
- ``drc``: the same fault in the deck's terms, 2 markers of M2.S.6 and 4 of
  M3.S.6 (20 nm corner to corner) in the 89 windows that it ran.

The run ended in::

    SIGNOFF FAIL umbrail_xbar_eco (not signed off): 27 passed; failed: routing, drc; not applicable: antenna, rebuilt, levels, faults, record

Its goals passed, ``nets_rerouted`` within 114 and ``eco_touched_pct`` at
0.19%. ``--record`` rewrote the revision's rows of ``runs/signoff.csv``; they
were set back to release 1.0's figures, since the run failed. Both failures
stand in ``signoff/pending``. The revision is not signed off in this state;
release 1.0 stays as it was.

Timing at 1176.5 ps, from the check's reports, against run 11's sign-off:

=============================== ========================== ==========================
Figure                          Run 11 (release 1.0)       Run 13, two rounds
=============================== ========================== ==========================
Setup slack, func, SS           +5.33 ps                   +6.6 ps
Setup slack, func, TT / FF      +189.1 / +278.6 ps         +183.5 / +272.8 ps
Hold slack, func, FF / TT / SS  +8.09 / +15.8 / +23.3 ps   +6.3 / +16.3 / +24.5 ps
Cells added / resized           92 / 158                   12 / 169
Nets routed again               the whole design           114
Clock nets with other wires     not measured               0 of 8,008
=============================== ========================== ==========================

The repair's view of round 2 (+6.57 ps setup at SS, +6.27 ps hold at FF)
equals sign-off's to within 0.1 ps at both corners. The corner spacing
violations are the next work: the routing session must see them, either by
judging them against the held wires or by a check of the copied wires against
their neighbours before the round ends.

DRT-1231
--------

The ECO stage of run 9 stopped with DRT-1231 on an unchanged pin. Run 13
repeated it as the first detailed route of a fresh session: the base ECO
stage's repair (``flow/lib/eco.tcl`` with the whole-design route replaced by a
write of the database after the incremental global route) and then
``detailed_route`` on that database, 4 threads::

    #stdCellPinNoAp        = 0
    [INFO DRT-0166] Complete pin access.
    [INFO DRT-0195] Start 0th optimization iteration.
        Completing 30% with 2115 violations.
        Completing 40% with 2115 violations.
    [ERROR DRT-1231] Pin g_cpu\[1\].u_port.u_buffer.g_side\[16\].side\[2\]_reg/SE does not have access point

- It is the pin of run 9. Pin access gave every one of the 360,046 cell pins
  an access point, and the database holds one for this pin, the same as in the
  route stage's database. The flop, its net (``net13264``, 28 pins, still
  routed) and every cell within 1 um of it are unchanged.
- With ``net13264``'s wires removed as well, the next route of a fresh session
  stopped in its first pass on another unchanged pin,
  ``u_io.u_buffer.g_side[24].side[3]_reg/D``, whose net
  (``u_io.route_flit[131]``) is also still routed and has no changed cell
  within 1 um. Removing the named nets does not converge here.
- The same route in place on round 13b's repaired database (the eco round's
  repair, without the scan enable cut) did not stop: 1,401, 57, 20 and 0
  violations after passes 0 to 3, 19 min on 4 threads, 18.7 GB.

The cause inside the router was not found. Both stops came in the worker
set-up of pass 0, after pin access had passed, on pins of routed nets that
the repair did not touch. The rounds avoid it, since their routing session
holds every other net as special wiring and the router sets up access only
for the pins of the nets that it routes.
