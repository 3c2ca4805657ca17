Run 17: a threshold round on extracted wires
============================================

Run 16 left the 850 MHz revision at -20.07 ps of setup at SS after round 1
(7eab448), where its repair view had read +10.19 ps, and put the loss down to
the resizer's estimates of resized long nets. Run 17 tests that, finds the
loss elsewhere, and replaces the second routing round by a round of
threshold voltage swaps in place. All sessions ran on this machine on run
15's base (``6_final`` of 873591a, unchanged) and on round 1 of 7eab448, at
1176.5 ps, SS for setup and FF for hold.

Which estimates the repair uses
-------------------------------

The same repair as round 1, stopped after its setup repair (a scratch
script), gave +10.19 ps in its view with the platform's signal wire RC and
with that RC 1.3 times as large: the two endpoint lists were identical. With
the layers' resistance 1.5 times as large (``set_layer_rc``), the view fell
to -7.15 ps. So the resizer estimates the nets that it changes from their
global routes with the layers' RC, and ``est::set_parasitics_src placement``
(3d1f6fc) does not act in round 1. A Tcl call of
``est::estimate_parasitic_net`` ended in a segmentation fault in
``computeAverageCutResistance`` in every session that tried it, so whole
designs were estimated instead.

On round 1's result at 7eab448, the stage delay through each net (from the
driver's inputs to its latest load pin) with every net estimated, against
the same with the extracted SPEF, summed over the nets of each size:

=================== ======= =========== =========== =========== ===========
Estimate            Nets    2 to 5 fF   5 to 10 fF  10 to 20 fF 20 to 40 fF
=================== ======= =========== =========== =========== ===========
global route        12,594  1.016       1.013       0.982       0.954
global route, R 1.3 12,594  1.027       1.029       1.008       0.991
Steiner             12,594  0.989       0.985       0.951       0.940
Steiner, R 1.3      12,594  0.999       1.003       0.985       0.997
=================== ======= =========== =========== =========== ===========

For nets of 20 to 40 fF (684) the global-route ratio ran from 0.87 to 1.04
between the 10th and the 90th percentile.

The view read back from the extracted wires
-------------------------------------------

If the estimates were the cause, the view would fall once the extracted
wires were read back into it. A scratch session repeated round 1's repair
and then read a SPEF made of the start's extracted section of every net
whose pins were those of the start, and a Steiner estimate (resistance 1.3)
of the 16 nets that the repair had split or made::

  repair view                      setup +10.19 ps at SS
  read back from the start's SPEF  setup  +9.70 ps at SS

(A first try read only the resized nets' sections; ``read_spef`` then dropped
every other net's parasitics and the view read +66.81 ps.) So the view loses
half a picosecond to its estimates. The loss comes after the repair. On the
worst path after round 1, the resized ``place7216`` (BUFx6f to BUFx10) was
moved one row up by legalisation, from (91.26, 85.86) to (91.26, 86.13) um,
so its net was routed again::

  base      place7216/Y to place7215/A  43.27 ps of wire, slew 135.21 ps
  round 1   place7216/Y to place7214/A  54.78 ps of wire, slew 166.90 ps

The draft of the read-back (``eco/spef_view.tcl`` and a SPEF merge script)
was not committed, since it changed the view by half a picosecond.

A round without routing
-----------------------

A threshold swap in place keeps the cell's outline, pins and obstructions,
so every wire stands and the start's SPEF stays exact. Commit 268378e makes
round 2 such a round (``eco/threshold_round.tcl``): ``repair_timing -setup
-sequence vt_swap`` on round 1's extracted wires, the SPEF read back after
each repair pass, at most three passes, no hold repair (it stops if hold
fails at FF), the wires that the incremental global route dropped copied
back from the start, and an extraction at the end.

A scratch trial of that script on round 1's result at 7eab448 (SLVT allowed,
8 ps margin)::

  42 cells swapped in place, 0 added or moved; SLVT 1.03% of cells
  pass 1: setup +4.74 ps at SS on round 1's SPEF; passes 2 and 3 swapped nothing
  after extraction: setup +4.74 ps at SS, hold +6.04 ps at FF
  132 wires copied back, 0 nets routed

The swaps ran out at +4.74 ps on three ``u_head_gate`` enables, short of the
8 ps margin. The extracted result equals the read-back to the hundredth of a
picosecond.

Commit 59a7da2 gives a net that the wire check names again after two
sessions along its old wire its global route (``net7183`` held one
end-of-line spacing through seven sessions in run 16).

Commit 8200f24 then keeps such a net out of the spot of its own violation:
a net routed on its global route after two old-path sessions gets a routing
obstruction over each violation that names it alone, grown by 0.05 um, for
the round's later sessions.

Run 17
------

``make eco-round2`` in a fresh clone of 268378e (the first chain) and of
8200f24 (the second, its own build folder), both on run 15's base:

========================= ========================= =========================
                          268378e                   8200f24
========================= ========================= =========================
round 1 cells             175 (13 added, 162        the same
                          resized, 112 in place)
round 1 nets routed       130 (128 stale, 2         130 (128 stale, 2
                          released), ten sessions   released), four sessions
round 1 wire check        4 (``net7183``, M3, own   0
                          end-of-line spacing)
round 1 route time        25.1 min                  16.7 min
round 1 setup at SS       -20.04 ps, TNS -387.6 ps, -20.04 ps, TNS -387.5 ps,
                          54 endpoints              54 endpoints
round 2 swaps in place    45                        45
round 2 setup at SS       +4.64 ps                  +4.64 ps
round 2 hold at FF        +6.04 ps                  +6.04 ps
cells touched             220 of 101,557 (0.22%)    220 of 101,557 (0.22%)
SLVT share                1.03%                     1.03%
========================= ========================= =========================

In the second chain ``net7183`` took its global route in its third session
with three obstructions over its violation on M3, and the wire check was
clean after the fourth. Round 2's three passes reached +4.64 ps in the first
(the repair ran out of swaps short of its 8 ps margin on three
``u_head_gate`` enables); the extraction at its end read the same. The first
chain's result was set aside; the second chain's databases are the
revision's.

Sign-off
--------

Commit 039a918 sets the sign-off's ``nets_rerouted`` limit to round 1's 130.
In a fresh clone of it, on the second chain's databases, ``make eco-gds``
(4.5 min), then ``make eco-signoff SIGNOFF_ARGS=--record`` and, started a
minute later beside it, ``make eco-handoff``::

  eco_budget: pass, 220 of 101557 cells touched (0.22%), within 5% (5077)
  slvt_share: pass, SLVT is 1.0% of cells, within 25%
  clock_wires: 8086 clock nets, 0 with wires changed
  frozen_supply: PASS, 20 macros and 55012 VDD and 54948 VSS special shapes equal
  SIGNOFF PASS umbrail_xbar_eco: 28 passed; not applicable: lock, antenna,
    rebuilt, levels, faults, record
  eco-signoff: 0 of 5 failed
  handoff_check: PASS (both modes)

Sign-off read setup +4.64 ps at SS and hold +6.04 ps at FF, the flow's own
figures to the hundredth, with 126 nets rerouted (limit 130) and 13 cells
added, 203 resized and 17 moved against the base (0.23%). Its whole run took
51 min. The lock check did not apply in the clone, which has no lock beside
it; ``signoff run --only lock`` in the project's checkout passed.

CI of 268378e passed in 13 min 18 s (4 passed, 0 failed), beside the first
chain's round 1, and CI of f0ba1ea in 13 min 48 s.
