Run 14: corner spacing to held wires
====================================

Run 13's rounds routed only their stale nets, with every other wire held as
special wiring, and reported no router violation; sign-off's ``routing``
check then found 28 corner spacings between rerouted nets and held wires,
and ``drc`` six of them (M2.S.6, M3.S.6). Run 14 finds why the routing
session misses them and makes the rounds check and mend their own wires.
All trials ran on the databases of run 13 (base rebuilt at a0899c7, round 1
repair state of fc5d688), 8 threads, beside a fresh clone's ``make gds``.

Cause
-----

The router's own checker, ``drt::check_drc``, was run on three databases:

- run 13's revision (``eco_round2.odb``), every net regular: 396 violations
  on the whole die, of which 28 name a net that the rounds routed. These are
  sign-off's 28, one for one (the same net pairs and boxes, for example
  ``net3555`` and ``net18472`` at (118.710, 82.445) um on M3). The other 368
  name only nets of the base, which sign-off's ``routing`` check passes on
  the base; they are not this run's concern.
- the same database, 8 um box round (119, 82) um: 3 corner spacings, those
  of sign-off at that place.
- run 13's round 1 routing session's own database (``eco_round1_route.odb``),
  where those held nets are special wiring, same box: no violation.

So the router judges no corner spacing between its new wires and special
wiring. Each of the 28 boxes is 18 nm by 0 to 3 nm: a corner of one net's
wire diagonal to a corner of the other's on the neighbouring track, 18 nm
apart across the tracks and at most 3 nm along them, where the kit's
technology LEF asks 20 nm in both (``LEF58_CORNERSPACING ... SPACING 0.02``
on M2 and M3). Minimum spacing (18 nm, as a distance) is met, which is why
no other rule sees them. The match with sign-off's list was made by rule,
layer, net pair and centre (within 2 nm) for all 28.

The wire check
--------------

After each routing session the round now writes its database with the
copied wires and runs ``drt::check_drc`` on it in a session of its own,
with every net regular (``check_routed_wires`` in ``eco/common.tcl``). Each
violation that names a routed net counts; the checker's report is read line
by line, and a line of another form stops the round. On run 13's revision it
reported the 28 violations above (the bad input on which it was seen to
fail). From the second session on, every violation names a net of the
latest session, since all others were routed again, so only the box of that
session's wires, grown by 1 um, is checked. The checker's session took 20 to
23 GB on the whole die or a large box (2 to 2.5 minutes) and about 2 GB on
a small one; it removes the guides first, which did not lower that.

Trials
------

Each trial routed the 109 stale nets of round 1's repair state
(``eco_round1_repair.odb``) through ``route_nets`` of ``eco/common.tcl``, as
the round does, from a short script that loads that state. The counts are
the wire check's after each session; the first session is the same in
every trial (25 violations, all corner spacings but one short).

====== ================================================== =============================== ==========
Trial  What a violation left after a session leads to      Wire check after each session   Ended
====== ================================================== =============================== ==========
14a    the held nets that it names are released             25, 34                          stopped
14b    an obstruction over its box, grown by the corner     25, 8 (and 14 router            stopped
       spacing; held nets that the router names released    violations against the
                                                            obstructions)
14c    obstructions over the held net's shapes, grown by    25, 6                           stopped
       8 nm; nothing released
14d    14c, and the held nets of a violation released       25, 6, 4, 2, 10                 limit (5)
       where the net routed again has any violation
14e    signal nets whose wires meet the stale nets'         first pass: 4,036 router        stopped
       guides kept as regular wiring (18,581 nets)          violations
14f    14c; two routed nets in one session; held nets       25, 6, 4, 2, 10, 10, 36         stopped
       released only where an earlier session left the
       net a violation within 0.5 um
14g    14f, with each released net routed within guides     25, 6, 5, 0                     clean
       drawn 0.3 um round its signed-off wire
====== ================================================== =============================== ==========

- 14a: a released net is routed afresh beside held wires and meets new
  corner spacings of its own, so the count grew.
- 14b: an obstruction over the violation's own box also covers the routed
  net's pin; the router then reported 14 violations against the obstructions
  and spent its 24 passes on them.
- 14c: the obstruction covers only the held wire's shapes near the violation,
  grown by 20 nm less 18 nm over the square root of two (8 nm), so that the
  router's minimum spacing to the obstruction, a distance, gives 20 nm on both
  axes near a corner. Six were left after the second session: two new ones,
  and four at two places where a routed net had had a violation before: the end-of-line keep-out of ``net2521`` beside ``net2540``, and
  a short of ``net7425`` against ``net18955`` on M2 (the short of trial 13a),
  where the pin access of the routed net leaves no other way.
- 14d and 14f: releasing the held net of such a place mends it, but a
  released net routed afresh meets new neighbours: ``net3568``, a long net
  released in the fourth session, came back with 8 new corner spacings, and
  14f's releases cascaded to 36.
- 14e: with regular neighbours the router's first pass routes them again
  (4,036 violations after it, where the held session has 203); the run was
  stopped when the machine had 6 GB left, with the clean clone's ECO stage
  beside it.
- 14g: a released net routed within guides round its signed-off wire keeps
  to its old path away from the violation. Four sessions, 944 s, no
  violation left in the wire check or the router's report; three held nets
  released (``net18955``, ``net2540``, ``net4889``), each at a place where a
  stale net's wire had a violation in two sessions.

The round
---------

``make eco-gds`` with the rounds of 14g (``route_attempts`` 10, released
nets within 0.3 um of their old wires), on the base rebuilt in run 13, whose
``6_final.odb`` was byte for byte that of a fresh clone's ``make gds`` of
commit 6bc314a in this run (1 h 46 min beside the trials).

============================== ========================= =========================
Figure                         Round 1                   Round 2
============================== ========================= =========================
Cells added / resized          11 / 158 (117 in place)   1 / 10 (8 in place)
Wires copied back from start   316                       37
Stale nets routed              109                       5
Neighbours released            3 (``net18955``,          0
                               ``net2540``, ``net4889``)
Wire check after each session  25, 6, 5, 0               2, 0
Router violations at the end   0                         0
Routing sessions and checks    16.6 min                  5.0 min
Stage wall time, 8 threads     1,572 s                   671 s
Setup at SS, repair / wires    +10.05 / -7.29 ps         +6.19 / +5.99 ps
Hold at FF, repair / wires     +6.26 / +6.27 ps          +6.27 / +6.27 ps
============================== ========================= =========================

Both rounds touched 180 of 101,591 cells (0.18%, ``scripts/eco_budget.py``);
SLVT is 0.9% of the final netlist's cells. Round 1's setup on its extracted
wires is 2.5 ps below run 13's (-4.77 ps): the nets routed again beside
obstructions take other tracks. Round 2, which repairs on those wires, lost
0.2 ps between its repair view and its extracted wires.

The three released nets sit at two places where a stale net's pin access
met a held wire in two sessions running:

- ``net2540``, at (83.58, 78.17) um on M2, beside the stale ``net2521``
  (end-of-line keep-out, then a corner spacing).
- ``net18955``, at (124.0, 82.6) um on M2, shorted by the stale ``net7425``
  (the short of trial 13a).
- ``net4889``, at (133.5, 81.67) um on M2, beside the stale ``net20385``.

Sign-off
--------

``make eco-signoff SIGNOFF_ARGS=--record`` on that build, 8 jobs. The first
run (started 07:27 UTC, beside CI) failed ``routing`` and ``drc`` only
because their four rows of run 13 still stood in ``signoff/pending``:
``nothing fails under the pending row ... remove the row`` for
``rules/Corner_Spacing/M2`` and ``M3`` and for ``rule/M2.S.6`` and
``rule/M3.S.6``. It was stopped, the rows were removed and the run started
again. That run ended in ``SIGNOFF PASS umbrail_xbar_eco: 29 passed; not
applicable: antenna, rebuilt, levels, faults, record`` and ``eco-signoff:
0 of 4 failed`` (instance budget 0.18%, SLVT 0.9%, clock wires) in 46 min
(2,786 s); ``record`` wrote its 18 figures to ``runs/signoff.csv``.

============================== ================== ==================
Figure                         Run 13 (fc5d688)   Run 14 (cd3b5d8)
============================== ================== ==================
``routing``, ``drc``           failed (28, 6)     passed
Setup at SS / TT / FF          +6.6 / +183.5 /    +5.99 / +183.5 /
                               +272.8 ps          +273.0 ps
Hold at FF / TT / SS           +6.3 / +16.3 /     +6.27 / +16.2 /
                               +24.5 ps           +24.4 ps
``nets_rerouted``              n/r                109 (goal at most 117)
Clock nets with other wires    0 of 8,008         0 of 8,008
Base signal nets, other wires  94                 97
Cells touched                  181 (0.18%)        180 (0.18%)
============================== ================== ==================

Against run 11 (release 1.0's revision, the whole design routed again):
setup +5.33 ps at SS and hold +8.09 ps at FF, with every wire of the design
new.

The base, rebuilt
-----------------

A fresh clone of commit 6bc314a (``git clone``, an empty build folder, an
empty environment and home folder) ran ``make gds`` in 1 h 46 min beside
the trials; its databases equalled the build that the rounds started from
(``1_synth.v`` to ``6_final.odb`` byte for byte, except ``3_place.odb``,
which differed as in run 12a without reaching a later stage, and the SPEF
and GDS, which differ in their date). ``make signoff-base`` then ended in
``SIGNOFF PASS umbrail_xbar: 28 passed; not applicable: lock, frozen,
antenna, rebuilt, levels, faults`` (the clone has no specification's lock
beside it) with the six own checks passed, in 55 min: setup +7.55 ps at SS,
hold +3.71 ps at FF. The base's inputs are the same at cd3b5d8. ``make
signoff`` of the whole chain from a clean checkout of cd3b5d8 and ``make
release`` did not run in this run.

CI on clean clones with an empty HOME: 4 passed, 0 failed, in 14 min 57 s
for cd3b5d8 (beside the sign-off) and 14 min 0 s for 0689f16, which adds
the records and a comment fix in ``eco/common.tcl``.
