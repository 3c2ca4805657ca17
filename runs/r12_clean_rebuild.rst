Run 12: both revisions rebuilt from committed files
===================================================

Run 12 builds everything from a checkout with an empty build folder, with no
database of an earlier run at hand, and compares what it builds with the
figures that runs 9 to 11 recorded.

Run 12a: a clean clone of 063fcfd
---------------------------------

``make gds`` in a clone of commit 063fcfd, started with an empty environment
and an empty home folder, beside other work on the machine. The machine
stopped while the ECO stage was routing (about 80% of its first pass), so the
run ended there; its logs went with that machine, and only the figures below,
read while it ran, are kept.

=============== =========== =======
Stage           Wall time   Threads
=============== =========== =======
1_synth         76 s        n/a
2_floorplan     38 s        4
3_1_gplace      853 s       4
3_place         495 s       4
4_cts           765 s       4
5_1_grt         1,310 s     8
5_route         3,670 s     8
5_route_rc      271 s       4
=============== =========== =======

The databases were compared byte for byte with those stored from runs 9 and
10b: ``1_synth.v``, ``2_floorplan.odb``, ``3_1_gplace.odb``, ``4_cts.odb``,
``4_cts.scan_chains.txt``, ``5_1_grt.odb`` and ``5_route.odb`` were equal.
``3_place.odb`` differed in 6 bytes of about 50 MB (near offsets 40,575,219
and 40,589,167); the tree stage built from it came out equal to the stored
one, so the difference did not reach any later stage.

Run 12b: ``make signoff`` in a fresh checkout of 085456b
--------------------------------------------------------

``make signoff`` in a fresh checkout of commit 085456b on a machine of the
same kind (15 cores, 48 GB), with an empty build folder and a home folder of
its own, alone on the machine except for one CI run of the same commit in
its first 11 minutes. Every stage ran; the wall times come from
``logs/stage_times.txt`` of each build folder.

======================= ================ ========= =======
Revision                Stage            Wall time Threads
======================= ================ ========= =======
``umbrail_xbar``        1_synth          44 s      n/a
``umbrail_xbar``        2_floorplan      24 s      4
``umbrail_xbar``        3_1_gplace       522 s     4
``umbrail_xbar``        3_place          216 s     4
``umbrail_xbar``        4_cts            352 s     4
``umbrail_xbar``        5_1_grt          510 s     8
``umbrail_xbar``        5_route          1,570 s   8
``umbrail_xbar``        5_route_rc       133 s     4
``umbrail_xbar``        5_2_eco          2,018 s   8
``umbrail_xbar``        6_final          241 s     4
``umbrail_xbar``        sign-off         2,964 s   6 jobs
``umbrail_xbar``        own checks       356 s     n/a
``umbrail_xbar_eco``    eco_round1       2,499 s   8
``umbrail_xbar_eco``    6_final          240 s     4
``umbrail_xbar_eco``    sign-off         3,988 s   6 jobs
======================= ================ ========= =======

The base reached its GDS 1 h 33 min after the start (14:18 to 15:52 UTC).
The base's sign-off and own checks then ran beside the revision's round and
GDS; the base's sign-off took 49 min 24 s (its clocks, sdc, constrained and
exceptions checks, which run in one session, 2,957 s of it). The ECO stage's
whole-design detailed route took 26 min 38 s of its stage (3 h 17 min of CPU,
22.6 GB peak), the round's 31 min 38 s beside the base's sign-off (3 h 54 min
of CPU, 23.0 GB peak).

The machine ran these stages about 2.3 times faster than run 12a's (global
placement 522 s against 853 s, detailed route 1,570 s against 3,670 s, on
the same thread counts).

Each stage's own report gave the figures recorded for runs 7 to 11:

====================== ==================================== =========================
Report                 Run 12b                              Recorded
====================== ==================================== =========================
``3_place.timing``     +0.04 ps, hold -13.49 ps, 20,066.6   run 7 place row
                       um2, 91,804 instances
``4_cts.timing``       -147.07 ps, -45.07 ns, hold -1.11    run 9 cts row
                       ps, 22,488.5 um2
``5_1_grt.timing``     -23.85 ps, -0.119 ns, hold +4.13 ps  run 9 grt row
``5_route`` log        0 violations after detailed route    run 9 route row (0)
``5_route_rc.timing``  -25.11 ps, -0.161 ns, hold -1.46 ps  run 9 route row
``5_2_eco.timing``     +7.55 ps, 0, hold +3.71 ps, 3 slew   run 10b eco row
                       pins, 22,697.9 um2
``6_final.timing``     +7.55 ps, 0, hold +3.71 ps, 0 slew   run 10b finish row
                       pins
``eco_round1.txt``     92 added, 158 resized, 250 of        run 11 round report
                       101,591; after: 0 failing endpoints
                       at SS and FF, 1176.5 ps
====================== ==================================== =========================

The base's sign-off ended in::

    SIGNOFF PASS umbrail_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` (19 of 19) equal to ``runs/signoff.csv`` and the own checks
``check_floorplan`` (46.55%), ``four_state``, ``port_skew`` (52.6 ps),
``scan_shift`` (21,748 of 21,748 flops on 8 chains) and ``slvt_share``
(0.8%) passed: ``signoff: 0 of 6 failed``.

The revision's sign-off (16:38 to 17:44 UTC) ended in::

    SIGNOFF PASS umbrail_xbar_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

with ``record`` (20 of 20) equal to ``runs/signoff.csv`` (setup +5.33 ps,
hold +8.09 ps, 0.26% touched), and ``eco_budget`` and ``slvt_share`` (0.9%)
passed before it: ``eco-signoff: 0 of 3 failed``. ``make signoff`` ended
with exit status 0, 12,367 s (3 h 26 min) after its start.
