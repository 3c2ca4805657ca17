Run 8: first GDS from one detailed pass
=======================================

Run 8 takes run 7's tree and global-route databases unchanged (inputs of
commit 8dada2a) and carries them to GDS and a whole sign-off run. Detailed
routing is bounded to the router's first pass, which routes every net and
leaves its violations in the database (commit bb55c38). The ECO stage repairs
only a route without violations (cfd9bc9), and the finish stage fills without
the placement padding (94c56f4).

Detailed route
--------------

The first bound, ``-droute_end_iter 1``, ran a second pass: the router counts
its passes from 0 and stops after the one given. That pass was stopped at its
start, after 1 hour 53 minutes, and a 12 x 12 um crop of the global-route
database confirmed that a bound of 0 ends after the first pass and writes the
report. The route was then run again from the same database.

::

    [INFO DRT-0199]   Number of violations = 34842.
    [INFO DRT-0267] cpu time = 24:48:59, elapsed time = 01:52:10, memory = 36436.56 (MB), peak = 38983.53 (MB)
    Total wire length = 1030393 um.

The count equals run 7's first pass, so the router repeats on the same
database and thread count. Its table by layer:

============== ===== ===== ===== ===== ===== ===== ===== ===== =====
Kind           M1    M2    V2    M3    V3    M4    V4    M5    M6
============== ===== ===== ===== ===== ===== ===== ===== ===== =====
End-of-line    0     9,222 0     921   0     1,419 0     126   45
keep-out
Recheck        15    5,257 0     3,312 0     980   0     316   55
Spacing        116   769   0     2,580 0     1,436 0     381   69
Short          0     2,346 78    476   31    1,158 64    342   165
End-of-line    0     1,440 0     270   0     275   0     25    11
spacing
Cut spacing    0     0     0     0     552   0     455   0     0
============== ===== ===== ===== ===== ===== ===== ===== ===== =====

The written report (``5_route.drc.rpt``) lists 33,102 markers. Counted in
10 um bins, they lie all over the core, from about 50 to 150 in each bin of
the cell rows and up to 268 in the middle rows (y 60 to 110 um), with no
single hot spot. Near the macros' pin edges the bins hold no more than those
in the cell rows. So the violations follow the cell and pin density of the
whole core rather than a channel or a macro edge.

A crop of 25 x 25 um in the middle of the core (x 100 to 125 um, y 70 to
95 um, 1,871 cells, 22% of them OA222x2 of the crossbar's output multiplexers)
routed on one thread in 25 minutes with 656 violations after the first pass:
about one violation for every three cells, the same density as the whole
design (34,842 for 99,986 cells). With the tree's non-default rules taken off
its 32 clock nets, the crop left 680 violations, so the double-spaced clock
wires do not cause them.

ECO stage
---------

The first ECO run on the routed database (extracted parasitics: setup
-24.48 ps, TNS -0.121 ns, hold -6.04 ps at FF, 168 slew violations) repaired
setup with 77 resizes and hold with 179 buffers, and left 439 nets to route
again. Its detailed pass then worked on the route stage's violations as well:
after 19 minutes it had covered a tenth of the design and reported DRT-1231 (a
pin without access point) on flop D pins that the repair had not touched. It
was stopped, and the stage now leaves the repair out while the routed database
holds violations.

Finish and sign-off
-------------------

The ECO stage passed the routed database through (``eco: 33102 violations
in the routed database, repair left out``), and the finish stage filled it,
wrote the netlist, the DEF and the GDS (153 MB) and extracted it, 30 minutes
for both stages together. ``make signoff SIGNOFF_ARGS=--record`` then ran
the whole sign-off on the GDS beside a CI run on a clean clone.

============ ======= ===========================================================
Check        Result  Figure
============ ======= ===========================================================
size         pass
placement    pass    fill takes the padded gaps
grid         pass
bench        pass    15 runs
equiv        pass    with scan_en = 0
rtl          pass    with scan_en = 0
crossings    pass
gatesim      pass    22 runs on the synthesized and the final netlist
macros       pass
parasitics   pass
corners      pass
power        pass
ir           pass    1.15% on VDD, 1.75% on VSS
mutants      pass    four survivors, as before
lvs          fail    2,394 shorts; 50 database wires missing from the GDS
drc          fail    21 of 23 items, on 89 of the die's 442 windows
slack        fail    setup -24.48 ps (func, SS); hold -6.04 ps (func and shift, FF)
electrical   fail    slew up to 0.375 ns at clock gate SE pins (limit 0.32)
exceptions   pass
clocks       pass    16 items
constrained  pass
sdc          pass
routing      fail    46 of 50 items, the router's first-pass violations
============ ======= ===========================================================

The setup misses are the 14 clock gate enables of the input buffers, driven
from the allocator's credit and grant registers. The hold misses are 13
write data pins of the macros at FF, which the typical-only macro view makes
an estimate. The slew misses, 168 pins at SS, are mostly the test enable (SE) pins of the
clock gates and their copies; the global-route estimate had shown none, so
they come with the routed wires.

The project's own checks passed on the final netlist and database: all 21,748
scan flops on the 8 chains shift, 33 control outputs are known after reset,
SLVT is 0.7% of cells, the floorplan's utilization is 46.55%, and the worst
port register is 49.7 ps from the mean arrival (core_clk, SS).

With 8 jobs, the checks that audit the SDCs port by port (``sdc``,
``constrained``, ``exceptions``, ``clocks``) reported 1 hour 45 minutes into
the run and ``routing`` last, after 2 hours 11 minutes. The verdict was
``SIGNOFF FAIL`` (23 checks passed). The DRC deck ran on 89 windows of
the die's 442.

Not run or not checked
----------------------

* The router's later passes, which rip up every net again and then the nets
  around each violation, did not run. The violations above stand in the GDS.
* The ECO repair did not run, so the extracted timing of the route stage is
  what sign-off reads.
* Sign-off noted that no wire carries a patch: the ECO stage extracts its
  parasitics before it writes its database, and extraction drops them. The
  stage must write the database first.
* The 50 wires that the GDS lacks were not traced to their cause.
* DRC covered 89 of 442 windows, as the deck's sampling draws them.
