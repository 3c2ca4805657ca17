Run 16: where the 850 MHz rounds lose their margin
==================================================

Run 15's rounds on the new base lost 33 to 36 ps of setup between the
repair's view and their extracted wires (round 1: +10.19 ps to -25.98 ps,
round 2: +4.91 ps to -27.66 ps), against 17 ps in run 14. Run 16 finds where
on the worst paths, changes the rounds, and runs them again on run 15's base
(``6_final`` of 873591a, unchanged). All sessions ran on this machine from
the databases of run 15 and of this run, at 1176.5 ps, SS for setup.

Global route estimates
----------------------

The suspicion of run 15 was that the global routes behind RSZ-0074 make the
repair's estimates low. A session that loads a database with its SPEF,
starts the incremental global route as a round does and then estimates every
net from it gave, against the extracted wire capacitance:

================== =============== ============== =========================
Database           Estimate/SPEF,  Nets over      of them estimated below
                   sum of all nets 2 fF           half
================== =============== ============== =========================
``5_2_eco``        1.079           21,292         206
``6_final``        1.079           21,307         206
``6_final``,       0.950           21,307         74
Steiner trees
================== =============== ============== =========================

The nets that RSZ-0074 named have sound estimates (``_000247_``: 0.105 fF
extracted, 0.401 fF from its global route). So the global routes do not make
the estimates low, and the base's two databases do not differ. For nets over
20 fF (731), Steiner trees give 0.84 of the extracted capacitance and global
routes 0.94.

Round 2: a net with no wire
---------------------------

The worst path after run 15's round 2 ends at
``u_up.u_buffer.g_vc[0].u_next_gate.u_cell_copy13/ENA`` (-27.66 ps). The
same repair, run again in a session that stops after it, shows that path at
+10.44 ps. Stage by stage the two agree to a few picoseconds up to the last
one, the load-splitting buffer ``split20349`` that the repair added::

  repair view   5   2.06 fF  22.85 ps  split20349/Y, 0.00 ps of wire to ENA
  extracted     5  12.08 fF  40.20 ps  split20349/Y, 11.90 ps of wire to ENA

The new net's wire counted as zero in the repair's view. A net that the
repair has just made has no global route until the incremental route ends,
which fits the resizer estimating changed nets from their global routes. Commit 3d1f6fc (``eco/steiner_estimates.tcl``)
makes the rounds estimate the nets that they change from Steiner trees once
the incremental global route has started. The same round 2 with it (trial
t2, a scratch folder, from run 15's round 1):

::

  added 17, resized 9 (4 swapped in place), 26 cells
  repair view at SS: setup 6.25 ps
  after extracted at SS: setup -8.14 ps, TNS -82.4 ps, 33 failing endpoints
  after extracted at FF: hold 6.04 ps
  route: 43 stale nets, 8 held neighbours released, 10 sessions, 58.5 min,
         3 violations left in the wire check

The loss fell from 32.6 to 14.4 ps. The route did not converge: releases
cascaded through ``net3505``, ``net3516`` and ``net3513``.

Round 1: a net moved to M2
--------------------------

Round 1 with Steiner estimates (``make eco-round2`` at 3d1f6fc in a fresh
clone) came out as in run 15: the same 12 nets kept by the guard, 175 cells,
+10.19 ps in its view and -25.98 ps extracted, so the source setting changed
nothing there; why was not found. Its worst path, at
``u_io.u_buffer.g_vc[2].u_next_gate.u_cell_copy1/ENA``, differs from the
view in one stage by 30 ps::

  repair view   place7216/Y (BUFx10) 30.49 fF, to place7214/Y  78.63 ps
  extracted     place7216/Y (BUFx10) 28.89 fF, to place7214/Y 108.92 ps

``place7216`` (BUFx6f to BUFx10) and ``place7214`` were resized, so their
net ``net7216`` (108 um) was routed again. Its wire by layer:

============================ ======= ======= ======= ======= =======
Wire of ``net7216`` (um)     M2      M3      M4      M5      M6
============================ ======= ======= ======= ======= =======
base (signed off)            3.30    19.70   80.73   7.39    1.73
run 15's round 1             36.87   22.00   43.40   0.17    5.33
run 16, old paths (0b89c11)  2.81    21.30   73.07   8.21    10.18
============================ ======= ======= ======= ======= =======

The round's global route had given it 94 um of M2 guides, and the router
followed them. Commit 0b89c11 (``eco/old_paths.tcl``) routes each stale
signal net that had a wire at the round's start within guides 0.3 um round
that wire, joined to its pins by the pieces of its new global route within
1 um of each pin's old and new place; nets with a pin on an added cell and
clock nets keep their global route.

Round 1 with old paths (commit 0b89c11, ``make eco-round2`` in a fresh clone,
stopped after round 1)::

  added 13, resized 162 (112 swapped in place), 175 of 101,557
  nets rerouted 472 (458 stale, 442 of them along their old wires, 14 released)
  wire check 110, 45, 19, 17, 9, 10, 5, 5, ... 5 after ten sessions, 54.8 min
  repair view at SS: setup 10.19 ps
  after extracted at SS: setup -24.23 ps, TNS -677.9 ps, 72 failing endpoints
  after extracted at FF: hold 5.85 ps

``net7216`` is back on M4, and the path through it gained 6 ps
(``u_io...u_cell_copy1/ENA`` -20.20 ps). The new worst path,
``g_cpu[3].u_port.u_buffer.g_vc[1].u_next_gate.u_cell_copy14/ENA``, still
loses 35 ps against the view, in three long nets that the repair resized:

======================================= =========== =========== =========
Stage                                   View (ps)   Extracted   Loss (ps)
======================================= =========== =========== =========
``place7216`` to ``place7214/Y``        78.63       98.36       19.7
``_086221_`` to ``rebuffer18466/Y``     49.12       58.03       8.9
``place2011`` to ``place2010/Y``        88.99       94.28       5.3
======================================= =========== =========== =========

On its old path ``net7216`` is 20 ps slower than in the repair's view, where
the resized driver's net was estimated in place of its extracted wire; that
is in line with the 0.84 ratio of long nets above. The
five violations left were one end-of-line spacing of ``net7183`` itself on
M3, which stayed through four sessions within the 0.3 um guides, and a corner
spacing with ``net4842``.

A session that set the resizer's parasitics source to ``detailed_routing``,
so that resized nets might keep their extracted wires, stopped in
``repair_design`` with RSZ-0074.

Wider guides for nets routed again
----------------------------------

Commit 85791d3 routed a net that the wire check names again within guides
1 um round its old wire in its second session, and with its global route from
its third. Round 1 at 85791d3 (a fresh clone, its own build folder) repaired
as before, and its first session ended as at 0b89c11 (110 violations in the
wire check). Its second session held 47 router violations through the
router's 24 passes and was still running after 43 minutes, where that
session at 0b89c11 had ended in about 14. The round was stopped, and
78719d5 reverts the change.

Commit da6e26f raises round 2's setup margin from 6 to 15 ps, from t2's loss
of 14.4 ps.

Nets whose wires the repair removed
-----------------------------------

A round 2 at 78719d5 on round 1's result of 0b89c11 (trial t3, a scratch
folder) repaired to +6.99 ps in its view, 7 endpoints short of its 15 ps
margin, with 39 cells changed and 108 swapped in place, and then reported::

  eco: 39 cells new, resized or moved, 108 swapped in place, 0 nets to route again
  eco: wires of 0 nets copied from .../eco_round1.odb
  eco: 409 nets to route with the new ones

Round 1 of runs 15 and 16 had reported the same: 0 stale nets, 0 wires copied
back and 458 nets routed as nets without wires, although 112 of its 175
cells were threshold swaps in place, whose wires stand. Trial t2, whose
repair met no RSZ-0074, judged 26 nets stale and copied 15 back, and run
14's round 1 copied 316 back. After RSZ-0074 and the guard's second repair,
the incremental global route has already removed the wires of every net on
a resized cell when the round judges the stale nets, and
``destroy_stale_wires`` passes over a net without a wire. So those rounds
routed every such net again, in-place swaps included. t3 was stopped.

Commit 7eab448 (``eco/stale_nets.tcl``) judges a net that had a wire at the
round's start and has none then as a wired one: stale if a pin was added or
removed or a cell on it changed, and otherwise its signed-off wire is copied
back. A session that removed the wires of ``net7216`` and ``net7214`` on
``6_final`` and named ``place7216`` changed judged ``net7216`` stale and
copied ``net7214`` back.

Round 1 at 7eab448
------------------

``make eco-round2`` in a fresh clone of 7eab448 on run 15's base::

  eco: 445 nets had lost their wires before the stale nets were judged, 115 of them stale
  eco: wires of 330 nets copied from build/umbrail_xbar/6_final.odb
  added 13, resized 162 (112 swapped in place), 175 of 101,557
  nets rerouted 130 (128 stale, 112 of them along their old wires, 2 released)
  wire check 42, 11, 7, ..., 4 after ten sessions, route time 29.2 min
  repair view at SS: setup 10.19 ps
  after extracted at SS: setup -20.07 ps, TNS -395.4 ps, 57 failing endpoints
  after extracted at FF: hold 6.04 ps

Round 1 now routes 130 nets instead of 472, in 29 minutes instead of 55, and
its extracted setup is 4 ps better than at 0b89c11 and 6 ps better than in
run 15. It still loses 30 ps against its view; its paths were not compared
stage by stage, and at 0b89c11 such a loss lay in the estimates of resized
long nets. The four violations left are the end-of-line spacing of
``net7183`` on M3, the same in each of the last seven sessions within its
0.3 um guides.

Round 2 at 7eab448 then ran in the same ``make``::

  eco: 270 nets had lost their wires before the stale nets were judged, 66 of them stale
  eco: wires of 204 nets copied from build/umbrail_xbar_eco/eco_round1.odb
  29 cells new, resized or moved, 69 swapped in place, 66 stale nets
  repair: +12.51 ps in its view, 3 endpoints short of the 15 ps margin
  wire check 20, 7, 3, 3, 2, 1, 1, ...

It was stopped in its eighth routing session, with one violation left
(``_040610_`` and ``_040698_`` routed again), before its extraction, so
that the run's records could land within the session.

Not done
--------

- Round 2 at 7eab448 to its end, the revision's GDS, its sign-off and its
  hand-off views (``signoff/pending``, row ``eco-signoff``).
- A repair view that keeps a resized net's extracted wire. The resizer
  replaces it with an estimate, 0.84 of the extracted capacitance for long
  nets, and the stages through three such nets lost 34 ps on round 1's worst
  path at 0b89c11.
- A way out for a net whose old-path guides leave it the same violation in
  session after session (``net7183``), other than the wider guides of
  85791d3.
- The cause of RSZ-0074, and why the Steiner source changed nothing in
  round 1.
