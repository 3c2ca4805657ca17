Run 15: admission per VC, derated macro checks, both revisions rebuilt
======================================================================

Three faults needed the block laid out again: a CPU port that writes to one
CPU through a fast and a slow window could hang (RTL), the register-file
macro's setup and hold checks carried no derate (constraints), and the
850 MHz sign-off did not check that the macros and the grid stayed frozen
(sign-off configuration). Run 15 makes all three changes and rebuilds both
revisions from them on one machine, with an empty build folder.

Hang
----

A request flit entered the CPU port's input buffer only while both request
regions had room. With CPU1 writing to CPU0 through a fast and a slow
window, the VC 1 region filled with writes waiting for CPU0's ``req_out``,
while a VC 2 write held that output's lock from its header on and its data
flits could not enter. Commit a5ce6cb makes a header wait for room in the
region of its kept window route, and a data flit for its packet's region.
In the cycle after ``req_in`` takes a header its compare is still running,
and it then waits for both regions as before, so the compare stays off the
grant path.

The bench's new ``mixed_windows`` run (1f5bc7c) has CPU1 write to CPU0
through a fast and a slow window while the I/O port writes to CPU0, back to
back, every receiver ready, link credits back 1 to 3 edges after each flit,
3,000 writes, and a stall watch of 2,000 cycles.

================================== ====================================
RTL                                ``mixed_windows``
================================== ====================================
before a5ce6cb (c9c2749)           fails at every seed tried (1 to 40):
                                   no flit moves from edges 847 to
                                   12,181 on; CPU0 ``req_out`` stopped
                                   after a CPU1 write's header
a5ce6cb                            passes at seeds 1 to 40, about 3,030
                                   writes in 29,300 cycles, 2.7 s
================================== ====================================

A typical failure (the run's own seed)::

  ERROR at core edge 3598: no flit moved since edge 1598 with 13 requests
  open; CPU1 req_in does not take the flit it is offered; ... CPU0 req_out
  stopped inside write #102 (source 1, ...) on VC 1 after 0 of 3 data flits
  (2 taken at CPU1); 12 other requests wait

With a5ce6cb the whole bench passes (16 of 16 items), coverage reads
99.75% of lines and 99.71% of branches, and mutants 29 of 30 caught, 20 of
20 in control logic (the survivor is the ``reg_rdata`` reset value, not
specified by the interface).

Macro checks
------------

``set_timing_derate -cell_delay`` reaches only delay arcs, so the macro's
setup and hold checks kept the Liberty's 50 ps. Both SDCs now add
``-cell_check -late 1.10`` and ``-early 1.10`` on the macro (bca9a56). On
the new tree stage (``4_cts.odb``) a path into ``wen_in`` then reads::

  -55.00 1419.10   library setup time
   55.00  244.12   library hold time

Freeze check
------------

The ECO's ``[frozen]`` table now freezes layers M8 and M9, and
``make eco-signoff`` runs ``scripts/frozen_supply.tcl``: macros (master,
origin, orientation, placement status) and every special box and via of
VDD and VSS between the base and the revision (d0557ae). On the base's
floorplan database it passed against an unchanged copy (20 macros, 55,012
VDD and 54,948 VSS shapes) and failed on a macro moved by one site, a macro
mirrored, an M8 strap 1 um shorter, a truncated and a missing database
(``tests/cases/frozen_supply_bad.sh``).

The base, rebuilt
-----------------

A fresh clone of commit 11ed504 (RTL and SDC of a5ce6cb and bca9a56), with
an empty build folder, environment and home folder, ran ``make gds`` on 8
threads. The flow's own reports on the way:

==================== =========== ========= ========== ==============================
Stage                Setup (ps)  TNS (ns)  Hold (ps)  Time
==================== =========== ========= ========== ==============================
``4_cts``            -127.52     -32.09    +0.29      434 s
``5_1_grt``          -26.35      -0.297    +4.98      849 s
``5_route``          n/r         n/r       n/r        1,690 s, 0 violations
``5_route_rc``       -28.85      -0.319    -5.86      149 s
``5_2_eco``          -2.35       -0.003    -5.61      2,004 s, 1,240 hold buffers
==================== =========== ========= ========== ==============================

The ECO stage repaired to +11.57 ps setup and +10 ps hold in its own view
and then routed the whole design again from the guides, which converged
with no violation. On its extracted wires two setup endpoints (clock gate
enables of ``g_cpu[3].u_port.u_buffer.g_vc[1].u_head_gate``, launched by
``u_alloc.g_output[4].g_pool[2].g_counter.held_reg``) read -2.35 and
-0.55 ps, and two hold endpoints -5.61 ps (a scan input in the uplink's
buffer) and -2.93 ps (``wdata_in[54]`` of a CPU 2 buffer macro, which now
asks 55 ps of hold). Run 10b's ECO stage had come out at +7.55 and +3.71 ps
from the same kind of reroute.

Closing round
-------------

Commit 873591a adds a stage ``5_3_round`` (``flow/lib/round.tcl``) between
the ECO stage and the finish stage. It is the 850 MHz rounds' machinery
(``eco/round.tcl``) at 1219.5 ps, with the same margins as the 850 MHz
round 1: it repairs on the rerouted database's extracted wires, routes only
the nets that it changed with every other wire held, and checks them with
the router's checker. Only that stage and the finish stage ran again.

::

  added 13, resized 30 (26 threshold swaps in place), 43 of 101,544
  nets rerouted 40 (36 stale, 4 held neighbours released), wire check 0
  route time 17.6 min, stage 1,386 s
  before setup at SS: WNS -2.35 ps, 2 failing endpoints
  before hold at FF: WNS -5.61 ps, 2 failing endpoints
  after extracted at SS: setup 10.07 ps, hold 20.31 ps
  after extracted at FF: setup 310.93 ps, hold 6.04 ps

Base sign-off
-------------

``make signoff SIGNOFF_ARGS=--record`` in a fresh clone of 873591a on that
build: ``SIGNOFF PASS umbrail_xbar: 28 passed; not applicable: frozen,
antenna, rebuilt, levels, faults, record``, own checks ``0 of 6 failed``.

====================== ================== ==================
Figure                 Run 10b (e89e048)  Run 15 (873591a)
====================== ================== ==================
Setup at SS (func)     +7.55 ps           +10.07 ps
Hold at FF             +3.71 ps           +6.04 ps
Placed cells           101,571            101,537
Wire length            1.0261 m           1.0269 m
Power (workload)       147.3 mW           147.9 mW
Port register skew     52.6 ps            44.9 ps
Static IR drop         1.75%              1.75%
====================== ================== ==================

Both slacks are estimates at the macro pins, whose checks now carry the
10% derate. The same ``make signoff`` stopped in the 850 MHz part, at round
1's first repair move (next section).

The 850 MHz round on the new base
---------------------------------

Round 1 at 873591a stopped at its first setup repair move::

  [ERROR RSZ-0074] Failed to build tree from global routes for pin
  'u_alloc.g_output\[0\].g_pool\[1\].g_counter.held_reg/QN' and net
  '_000247_' at grid (90915, 85785): found route to 1 pins, expected 3

Trials, each a session that loads a database with its SPEF at 1176.5 ps and
runs the round's incremental global route, ``repair_design`` and setup
repair up to the first error:

====================================== =============================================
Trial                                  Result
====================================== =============================================
base ``6_final`` as it stands          RSZ-0074 on ``_000247_``
after a fresh ``global_route``         RSZ-0074 on ``_000247_``
(also round 1 at 5d56daa)
``_000247_`` set dont_touch            RSZ-0074 on ``_061297_`` (2 pins)
``-sequence`` without split moves      RSZ-0074 on ``_000247_``
``-skip_buffering``                    no error; +1.78 ps in its own view, 209 cells
                                       resized, short of the 10 ps margin
base ``5_3_round.odb``                 RSZ-0074 on ``_000247_``
base ``5_2_eco.odb`` (before the       no error; +10.17 ps, 238 resized, 5 buffers
closing round)
guard: net named by RSZ-0074 set       12 nets kept, then +10.19 ps in its own view
dont_touch, repair run again
====================================== =============================================

Guides are not the cause, since a fresh global route gives the same error,
and ``_000247_`` has the same pins and guides in ``5_2_eco.odb`` and
``6_final.odb``. The closing round did not touch its cells. The cause inside
the tool was not found. The rounds now source ``eco/repair_guard.tcl``
(b6b3d1a), which wraps ``repair_timing``: it captures the log with
``utl::teeStringBegin``, and on RSZ-0074 sets the named net dont_touch and
runs the repair again from the state reached, up to 20 times.

With the guard, round 1 (b6b3d1a, ``make eco-signoff`` in a fresh clone)
stopped on the same 12 nets as the trial and repaired past them. Its report::

  added 13, resized 162 (112 threshold swaps in place), 175 of 101,557
  nets rerouted 473 (458 stale, 15 held neighbours released)
  wire check 110, 29, ... 0 after seven sessions, route time 49.1 min
  before setup at SS: WNS -32.93 ps, TNS -1155.1 ps, 99 failing endpoints
  repair view at SS: setup 10.19 ps, hold 20.31 ps
  after extracted at SS: setup -25.98 ps, hold 20.36 ps (86 failing)
  after extracted at FF: setup 285.13 ps, hold 6.04 ps

Run 14's round 1 routed 109 stale nets and lost 17 ps between its repair
view and its extracted wires; this one routed four times as many and lost
36 ps. The repair estimates each net it changes from its global route, and
RSZ-0074 shows global routes on this base that miss pins, which may make
those estimates low. That was not checked.

Round 2 on round 1's extracted wires::

  added 4, resized 54 (26 swaps in place), running total 233 of 101,557
  nets rerouted 82 (79 stale, 3 released), wire check 0, route time 18.9 min
  repair view at SS: setup 4.91 ps
  after extracted at SS: setup -27.66 ps, TNS -71.8 ps, 8 failing endpoints
  after extracted at FF: hold 6.04 ps

It met no RSZ-0074, and lost 32.6 ps between its view and its extracted
wires. The revision's GDS, its sign-off and ``make eco-handoff`` were not
run on this result; ``make eco-signoff`` was stopped after round 2.

Hand-off views of the base
--------------------------

``make handoff`` on the base took 16 minutes, and both read-back sessions
passed. Clock tree paths at SS were 300.9 to 408.2 ps for ``core_clk``
(mean arrival 382.3 ps), about 20 ps shorter than run 10b's; the model
arcs and the reference registers are in ``doc/integration.rst``.

CI
--

Clean clones with an empty HOME passed ``.ci/run`` (4 passed, 0 failed):
1f5bc7c in 15 min 7 s beside the base's global and detailed route, and
82221cb in 13 min 35 s beside the 850 MHz rounds.

Not done
--------

- Closing the 850 MHz revision on the new base (-27.66 ps after two
  rounds), its GDS, sign-off and hand-off views (``signoff/pending``, row
  ``eco-signoff``).
- A check of the repair's estimate for the nets it changes, against their
  extracted wires, which would show whether the 33 to 36 ps lost per round
  come from the broken global routes.
- ``make release`` on run 15's state.
- The cause of RSZ-0074 on the closing round's output, which the repair of
  the ECO stage's database did not meet.
