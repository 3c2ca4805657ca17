Run 7: cell padding, one tree-stage setup pass, and the router's schedule
========================================================================

Commit 8dada2a. Run 7 rebuilds from the floorplan with one site of padding on
both sides of every cell (global placement at a target density of 0.60 over the
padded cells, and every legalization), keeps one bounded setup pass in the tree
stage, and runs detailed routing as its own stage (``flow/lib/detail_route.tcl``).

Crops of run 6's database
-------------------------

Run 6's first detailed pass took 2 hours 21 minutes on 12 threads and left
31,392 violations, most of them M2 end-of-line keep-outs and rechecks at the
pins (``r06_scan_by_leaf.rst``). Three ideas were judged on crops before run 7
was started: run 6's tree-stage database with every standard cell outside a
window of 60 x 57.7 um at the north-west channels (x 20 to 80 um, y 110 um to
the core's top) removed, the nets left routed globally with the route stage's
layers and adjustments, and then routed in detail. The crops ran side by side
with the run 7 flow, so their times are rough; the CPU times and the violation
counts are the router's own.

====== ========================================== ======= =========== ===========
Crop   Change                                     Threads First pass  Violations
====== ========================================== ======= =========== ===========
A      none                                       4       29 min      1,976
B      legalized with one site of padding          4       30 min      2,163
C      M5 straps at a pitch of 10.8 um, not 5.4   3       39 min      1,997
====== ========================================== ======= =========== ===========

A and C both took 1 hour 54 minutes of CPU for the first pass. Neither padding
nor half the M5 via stacks changed the first pass's time or violations; their
mix stayed that of the whole design (A: M2 end-of-line keep-outs 528, M2
rechecks 290, M3 rechecks 202, M3 spacing 157). The padding stays in run 7,
which was already running when B ended; the power grid stays as it is.

The router's own schedule, read from the OpenROAD build on this machine, runs
its first three passes with every net ripped up (worker size 7, offsets 0, -2
and -5, three maze iterations) and only then passes that rip up the nets around
each violation (eight maze iterations, offsets 0 to -6, rising costs). On crop
A the second pass had done a fifth of its work after 10 minutes, against 2
minutes 12 seconds for the same fifth in the first pass.

Crop E ran the first pass and then a violation-only pass at once, through the
router's single-step commands. That pass had done a fifth of its work after
16 minutes and held 14.1 GB, against 6.8 GB for crop A's second pass at the
same point; it was stopped so that the memory stayed free for the run 7
route. A small crop (F, 15 x 15 um) showed that the router stops with an error
if it is stepped again after its result has been written, and a fresh session
that stepped a violation-only pass on F's written database (G) found nothing
to repair and reported 0 violations, though F had ended with 276: the router's
violation markers are not kept in the database, so a detailed route cannot be
resumed in a later session by such passes, and their count after a resumed
start is not a check.

Placement and tree
------------------

=============================== ============================= =============================
Figure                          Run 6                         Run 7
=============================== ============================= =============================
Placed instances                91,508                        91,804
Placed area                     20,038.4 um2                  20,066.6 um2
Placed setup / hold             +0.10 / -11.93 ps             +0.04 / -13.49 ps
Tree stage time                 about 50 min                  14 min
Setup after the tree stage      -73.50 ps, TNS -5.51 ns       -147.07 ps, TNS -45.07 ns
Hold after the tree stage       -1.60 ps                      -1.11 ps
Instances after the tree stage  105,985                       106,029
=============================== ============================= =============================

With one setup pass the tree stage left twice run 6's worst slack and eight
times its total. The failing paths are still the clock gate enables of the
input buffers: ``u_alloc.g_output[3].g_pool[1].g_counter.held_reg`` launches at
a clock latency of 421.9 ps, and ``g_cpu[3].u_port.u_buffer.g_vc[0].u_next_gate``
copies capture at 279.7 ps.

Global route
------------

No overflow (M2 52.7%, M3 49.1%, M4 42.5%, M5 25.8%, M6 35.2%, M7 2.7% of the
adjusted capacity), 1,234,752 um on 100,676 nets. Setup before its repair
-163.13 ps (TNS -76.17 ns, 182 slew violations); after the one bounded setup
pass, hold repair and legalization -28.94 ps (TNS -0.185 ns), hold +4.35 ps at
FF, no slew violation, 106,465 instances, 22,535.3 um2. The stage took 26
minutes.

Detailed route
--------------

Detailed routing (commit 8dada2a, 14 threads) started from run 7's global
route. Pin access and the router's set-up took about 15 minutes. The first pass
took 2 hours 3 minutes (25.2 CPU hours), held 39.0 GB at its peak and left
34,842 violations, 3,450 more than run 6's first pass:

::

    Viol/Layer          M1     V1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    Corner Spacing       0      0      1      0      0      0      0      0      0      0      0      0      0
    CutSpcTbl            0      0      0      0      0    552      0    455      0     44      0     30      0
    EOL                  0      0   1440      0    270      0    275      0     25      0     11      0      3
    Metal Spacing      116      0    769      0   2580      0   1436      0    381      0     69      0     10
    Recheck             15      0   5257      0   3312      0    980      0    316      0     55      0      1
    Short                0      1   2346     78    476     31   1158     64    342     36    165      1      1
    eolKeepOut           0      0   9222      0    921      0   1419      0    126      0     45      0      7

The wire came to 1,030,393 um (M2 171,031, M3 293,807, M4 249,974).

The stage then stepped violation-only passes (``drt::step_dr`` with rip-up of
the nets around each violation, eight maze iterations, offsets 0 to -6). The
first of them had done a tenth of its work after 24 minutes 19 seconds, at
39.0 GB, where the first pass had needed 3 minutes 58 seconds for its first
tenth and 2 hours 3 minutes for all of it. At that rate the pass alone would
have taken about four hours, so the run was stopped there, and no routed
database comes from run 7. A likely reason, not measured: with some 35,000
violations over the die most workers hold one, so a violation-only pass is no
cheaper than the router's own second pass, and its eight maze iterations make
it dearer. The route stage is back at the router's own schedule.

The padding did not lower the first pass's violations (34,842 against 31,392
in run 6, with 14 threads against 12); the first pass's violations, not the
schedule, set the routing time.

Crops of run 7's database
-------------------------

After the run was stopped, three crops of run 7's tree-stage database (same
window, 15,679 instances with taps and macros, 4 threads each, side by side)
judged two more ideas on the first pass:

====== ============================================== =========== ===========
Crop   Change                                         First pass  Violations
====== ============================================== =========== ===========
H0     none (adjustments 0.5, 0.4, 0.2)               27.2 min    1,904
H1     M2 adjustment 0.8 and M3 0.5 in global route   27.2 min    1,849
H3     ``-min_access_points 6`` in the router         27.6 min    1,907
====== ============================================== =========== ===========

Neither moved the first pass by more than 3%. Five changes have now left the
first pass's time and violations where they were (padding, sparser M5 straps,
a higher M2 adjustment, more access points, and the schedule after it).
