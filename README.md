# Umbrail-XBAR

Umbrail-XBAR is the node chipset's six-port packet crossbar. It joins four CPU
sockets, the PCIe root complex (I/O port) and the network interface (uplink)
through a 6x6 crossbar of 144-bit paths with three virtual channels, credit
links at the I/O and uplink ports, cut-through input buffers and one-cycle
round-robin switch allocation. Each CPU port tracks its reads in a
split-transaction table and returns their data in the CPU's own order through
a reorder buffer. A 288-bit bus of the neighbouring block crosses the block
through two flop stages. The block is closed flat on ASAP7 at 820 MHz and is
then taken to 850 MHz by a timing ECO on the routed database.

![Routed layout of run 10b: macros in orange, supply straps in grey, signal wire on M2 to M4 in blue and on M5 to M7 in green](runs/layout.png)

The picture is made by `make picture` (`scripts/routed_picture.py`) from the
final database of run 10b (commit e89e048). `make picture-placed` draws the
cell density of the placed database (`runs/place.png`).

The base revision `umbrail_xbar` at 820 MHz is **signed off**: the whole
`signoff` run on run 10b's GDS and database (commit e89e048, `make signoff
SIGNOFF_ARGS=--record`) ended in `SIGNOFF PASS umbrail_xbar: 28 passed; not
applicable: frozen, antenna, rebuilt, levels, faults, record`, with nothing in
`signoff/pending`. Its figures are in `runs/signoff.csv`. Run 9 (commit
6ee6f6a) gave the first route without violations; run 10 made the ECO stage
carry its repair to a clean route by routing the whole design again from the
guides (`runs/r10_eco_full_route.rst`).

The 850 MHz revision `umbrail_xbar_eco` of release 1.0 is **signed off**: one ECO round on
run 10b's routed database (`eco/round1.tcl`, `runs/r11_eco_round1.rst`) and
the revision's whole `signoff` run (`make eco-signoff SIGNOFF_ARGS=--record`
from commit d7dd707 on the round built at e89e048) ended in `SIGNOFF PASS
umbrail_xbar_eco: 29 passed; not applicable: antenna, rebuilt, levels,
faults, record`, with the instance budget and SLVT checks passed. Its figures
were recorded at commit 56d172a.

**Release 1.0 is commit 56d172a.** On that commit `make release` ran
`signoff run ... --release` for both revisions side by side, on seven cores
each, and both passed with nothing open in `signoff/pending`: `SIGNOFF PASS
umbrail_xbar: 29 passed; not applicable: frozen, antenna, rebuilt, levels,
faults` (1 h 30 min) and `SIGNOFF PASS umbrail_xbar_eco: 30 passed; not
applicable: antenna, rebuilt, levels, faults` (1 h 47 min), each with its
`record` check against `runs/signoff.csv`. The databases they judged were
built by make from committed files (run 9's route at 6ee6f6a, run 10b's ECO
stage and finish and the 850 MHz round at e89e048), and every stage
signature computed on commit 56d172a equalled the one stored with its
database.

**Both revisions rebuilt from committed files (run 12b).** `make signoff` in
a fresh checkout of commit 085456b, with an empty build folder on a machine
that had built nothing of this design, ran every stage of both revisions and
the base's sign-off: `SIGNOFF PASS umbrail_xbar: 29 passed` with the six own
checks passed, 2 h 29 min after the start, and its `record` check found the
same figures as `runs/signoff.csv`. The 850 MHz revision's round and GDS were
rebuilt with the same reports as run 11, and its sign-off ended in `SIGNOFF
PASS umbrail_xbar_eco: 30 passed` with `record` equal to `runs/signoff.csv`
and the instance budget and SLVT checks passed (`eco-signoff: 0 of 3
failed`). The whole `make signoff` took 3 h 26 min and ended with exit status
0 (`runs/r12_clean_rebuild.rst`). Commit 085456b
differs from the release commit 56d172a only in documents, the hand-off
views' scripts, their test and the makefiles' hand-off and stage-time lines,
none of them an input of a stage or of a sign-off check.

**The 850 MHz revision after release 1.0 (runs 13 and 14).** The revision is
now built by two ECO rounds that route only the nets whose pins changed or
moved, with every other wire of the base held as it was signed off
(`eco/round.tcl`, `eco/route_nets.tcl`, `runs/r13_eco_incremental_route.rst`).
Run 13's revision failed sign-off's `routing` and `drc` on 28 corner spacings
between rerouted nets and held wires, which the routing session does not
judge against special wiring. Since run 14 each round checks its copied
wires with the router's own checker, every net regular, and routes a net
that a violation names again beside obstructions over the held shapes,
releasing a held signal net only where the same place fails twice
(`runs/r14_wire_check.rst`). Round 1 routed 109 stale nets and released 3
held ones in four sessions (16.6 min with the checks), round 2 routed 5 in
two (5.0 min); the wire check and the router ended with no violation. 12
cells added and 168 resized (180 of 101,591, 0.18%). All 8,008 clock nets
keep the base's wires (`make clock-wires`). The revision's `signoff` run
(`make eco-signoff SIGNOFF_ARGS=--record` on the rounds of commit cd3b5d8)
ended in `SIGNOFF PASS umbrail_xbar_eco: 29 passed; not applicable:
antenna, rebuilt, levels, faults, record`, with `routing` and `drc` clean,
setup +5.99 ps at SS and hold +6.27 ps at FF, and its figures recorded in
`runs/signoff.csv`. Release 1.1 is not yet made:
`make signoff` from a clean checkout of this state and `make release` on its
commit are still to run, and release 1.0 stays commit 56d172a. A fresh clone
of commit 6bc314a rebuilt the base in this run with `make gds` (1 h 46 min,
`6_final.odb` equal byte for byte to the base that the rounds started from)
and passed `make signoff-base` (`SIGNOFF PASS umbrail_xbar: 28 passed`, own
checks 0 of 6 failed, 55 min); the base's inputs are the same at cd3b5d8.

The items that stay open are listed under Open items. The figures below come
from the runs named in the table and are listed in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Detailed route violations | 0 | 0 (sign-off `routing`); the ECO stage's route of the whole design converged in eight passes, 1 h 12 min on 8 threads, 23.0 GB | run 10b (e89e048) |
| Setup WNS / TNS at 820 MHz, SS | 0 / 0 | +7.55 ps at SS, +206.2 ps at TT, +299.0 ps at FF (sign-off, func); shift mode +4.02 ns | run 10b (e89e048) |
| Setup WNS / TNS at 850 MHz (ECO), SS | 0 / 0 | +5.33 ps / 0 at SS, +189.1 ps at TT, +278.6 ps at FF (sign-off of `umbrail_xbar_eco`, func); the base before the round: -35.45 ps / -1.400 ns, 157 endpoints (`make timing-850`) | run 11 (round 1, e89e048; sign-off d7dd707) |
| Hold at 850 MHz (ECO) | clean | +8.09 ps at FF, +15.8 ps at TT, +23.3 ps at SS (sign-off of `umbrail_xbar_eco`) | run 11 |
| Setup and hold at 850 MHz, rounds routing only their nets | 0 / clean | setup +5.99 ps at SS, +183.5 ps at TT, +273.0 ps at FF; hold +6.27 ps at FF, +16.2 ps at TT, +24.4 ps at SS (sign-off of `umbrail_xbar_eco`) | run 14 (cd3b5d8) |
| Detailed route violations, rounds routing only their nets | 0 | 0 (sign-off `routing` and `drc`); the rounds' wire check 0 after four and two sessions; run 13's revision had 28 | run 14 (cd3b5d8) |
| Clock nets with wires changed by the ECO | 0 | 0 of 8,008 (`make clock-wires`); 97 of the base's signal nets with other wires; sign-off's `nets_rerouted` 109 within its goal of 117 | run 14 (cd3b5d8) |
| Instances touched by the ECO rounds | at most 5% | 0.26%: sign-off's `frozen` figures count 92 added, 158 resized and 14 moved (264 of 101,571); the round's report counts each cell once, 250 (`scripts/eco_budget.py`); run 14's two rounds: 0.19% (sign-off's `eco_touched_pct`), 180 cells in the round reports | run 11, run 14 (cd3b5d8) |
| Hold at SS and FF | clean | +3.71 ps at FF, +11.6 ps at TT, +19.8 ps at SS (sign-off, both modes) | run 10b (e89e048) |
| SLVT share of cells | at most 25% (20% held in the base) | 0.8% of the final netlist's 101,571 cells (`slvt_share`); 0.9% of 101,663 after ECO round 1 | run 10b (e89e048), run 11 |
| Header latency, input pin to output pin | at most 8 cycles | 6 | bench `test=latency` (cd8bd13) |
| Output flits per cycle | 1.0 | 1.000 | bench `test=permutation` (cd8bd13) |
| Output flits per cycle while a link mixes VC 1 and VC 2 | 1.0 (the same rule, for every packet whose flits have all arrived) | 1.0000 | bench `test=permutation` (6881461) |
| CPU port read interval (64-byte reads) | at most 4 cycles | 4.000 | bench `test=workload` (cd8bd13) |
| Switch allocation | one cycle | one cycle by construction (allocator and grant loop registered once) | RTL |
| Pass-through latency | exactly 2 cycles | 2, checked on every cycle of every run | bench (cd8bd13) |
| Port registers from the mean clock arrival | within 58 ps | 52.6 ps worst (sign-off's `port_skew_ns`); 53.2 ps after ECO round 1 | run 10b (e89e048), run 11 |
| Static IR drop per rail | at most 3% (2.8% planned) | 1.75% on the worst rail, 12.3 mV (sign-off, fed over the M9 pins); 1.80%, 12.6 mV after ECO round 1 at 850 MHz | run 10b (e89e048), run 11 |
| Line and branch coverage | 90% | 99.7% and 99.7% (sign-off `coverage`) | run 10b (e89e048) |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (sign-off `mutants`, with the bench of run 13) | run 13 (base sign-off) |
| Placed cells | about 50,000 (an estimate) | 101,571 cells in the final netlist (sign-off's `placed_cells`), 73,318 logic cells, 21,748 flops; 79,412 cells synthesized, within sign-off's ceiling of 100,000 | run 10b (e89e048) |
| Utilization at the floorplan | 46% | 46.55% (`check_floorplan` on run 8's database); die 252.612 x 169.830 um, 42,901 um2, within the 43,500 um2 goal | run 8 (cfd9bc9), run 10b (e89e048) |

## RTL freeze

The RTL is frozen at commit cd8bd13. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message.

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `umb_pkg` |
| `tb/` | top-level testbench, reference model, macro and ICG models |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, protocol models |
| `model/` | Murphi models of the read protocol and the STT/reorder pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`) and block files (`flow/umbrail_xbar`) |
| `mk/` | make fragments for each part of the flow and the checks |
| `scripts/` | the project's own checks and the picture generator |
| `signoff/` | sign-off configuration and the specification's limits |
| `runs/` | run table, run records, sign-off record and the layout picture |
| `tests/cases/` | drivers of the project's own checks |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The installed `signoff` command is the
project's sign-off; only its `SIGNOFF PASS` verdict signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: `signoff --only lock,design,bench,coverage,mutants`, beside it the flow through global placement, then `signoff --early` on that database and the floorplan check |
| `make signoff` | both revisions: every stage of the base to GDS; then, side by side, the base's whole `signoff` run with the own checks (`make signoff-base`, one result line each) and the 850 MHz revision's round, GDS, budget check and whole `signoff` run (`make eco-signoff`) |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | one flow stage each, into `build/umbrail_xbar/`: `grt` is global route with its repair, `route` detailed routing to the end of the router's schedule, `eco` the repair on the routed database's parasitics, extracted in a session of their own (left out while the route holds violations), `finish` fill, netlist, GDS and SPEF |
| `make four-state`, `scan-shift`, `slvt-share`, `slvt-final`, `floorplan-check`, `port_skew` | the project's own checks |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make picture` | the routed layout picture in `runs/` |
| `make handoff`, `make eco-handoff` | the hand-off views of the routed base in `build/umbrail_xbar/handoff/` and of the 850 MHz revision in `build/umbrail_xbar_eco/handoff/`: GDS, LEF, netlist, an SDC for each mode, the scan chain file, SPEF and a timing model at each corner, read back at the end (`doc/integration.rst`) |
| `make timing-850` | times a routed database at 1176.5 ps, a report for the 850 MHz revision |
| `make eco-round1`, `eco-round2`, `eco-budget`, `eco-gds`, `eco-signoff` | the 850 MHz revision `umbrail_xbar_eco`: its two repair rounds (the first on the base's routed database, the second on the first's extracted wires), the 5% instance budget, its GDS and its sign-off (`signoff/umbrail_xbar_eco.toml`) with the budget, SLVT, clock wire and frozen supply checks |
| `make clock-wires` | the clock nets whose wires differ between the base and the 850 MHz revision (`CLOCK_WIRES_START`, `CLOCK_WIRES_END`); fails above zero |
| `make frozen-supply` | the macros and VDD/VSS special shapes that differ between the base and the 850 MHz revision (`FROZEN_SUPPLY_START`, `FROZEN_SUPPLY_END`); fails on any |
| `make release` | both revisions' whole `signoff` runs with `--release` (an open item fails), side by side, into `build/signoff/release/` |

The test command is `make test` (`.ci/run` calls it). Each stage of the flow is
redone when the content of its inputs changes, and appends its wall time to
`logs/stage_times.txt` in its build folder. `THREADS` sets the thread count
(4 by default). Global route, detailed route and the ECO always run on 8
threads, whatever `THREADS` says, so that their results repeat (run 8's first
detailed pass gave run 7's count exactly). A `THREADS` on the command line used
to override that setting, so run 9's global and detailed route ran on 8
threads, not the 12 and 14 that the makefile named then.

CI took 14 min 0 s on a clean clone of commit 0689f16 with an empty HOME,
beside nothing else, 14 min 57 s on one of cd3b5d8 beside run 14's sign-off
of the 850 MHz revision, 12 min 37 s on one of
b157e85 beside run 13's, 13 min 7 s on one of
69e4a91 beside run 13's first ECO round on 8 threads, and 11 min 23 s on a clean
clone of commit 085456b beside the first 12 minutes of run 12b's `make
signoff`, within its 20-minute aim. Global placement is its longest step: 492 s on 8 threads in that run
(`logs/stage_times.txt`), after 47 s of synthesis and 24 s of floorplan. On
the machine before, the same steps were about twice as slow: 23 min 25 s for
a clean clone of a8a9126 alone, and 27 minutes for 6881461 and 6f1a94d beside
a route or a sign-off run.

## Own checks

Each script was seen to fail once on a bad input.

| Script | Checks | Bad input that failed it |
|---|---|---|
| `scripts/four_state.sh` | no control output unknown after reset (Icarus, 300 cycles) | RTL copy without the `reg_ack` reset: 1 of 33 outputs unknown |
| `scripts/scan_shift.sh` | a pattern shifted through all 8 chains | one scan input tied to 0 in chain 0 |
| `scripts/slvt_share.py` | SLVT share of cells | LVT cells renamed to SLVT: 36.9% |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the floorplan database taken as placed (9 misses), one macro flipped and unfixed (5 misses) |
| `scripts/port_skew.tcl` | port registers within 58 ps of the mean clock arrival | `tests/cases/port_skew_late_register.tcl` (one port register 228 ps late) |
| `scripts/eco_budget.py` | instances touched by the ECO rounds within 5%, every report line read | `tests/cases/eco_budget/over_budget.txt` (5.02%), `truncated.txt` (a count that is not a number) |
| `scripts/clock_wires.tcl` | no clock net's wires differ between the signed-off base and the 850 MHz revision (8,008 clock nets traced from the clock ports) | `tests/cases/clock_wires_bad.sh`: the revision's database with three clock nets drawn one track to the side, and a missing database |
| `scripts/frozen_supply.tcl` | the block macros (master, origin, orientation, placement status) and every special box and via of VDD and VSS, on all layers, equal between the signed-off base and the 850 MHz revision | `tests/cases/frozen_supply_bad.sh` on the base's floorplan database (20 macros, 55,012 VDD and 54,948 VSS shapes): one macro moved by one site, one macro mirrored, one M8 VDD strap 1 um shorter, a database cut short, and a missing database |
| `check_routed_wires` in `eco/common.tcl` | no violation of the router's checker, every net regular, names a net that an ECO round routed | run 13's revision (`eco_round2.odb` of fc5d688): 28 violations, those of sign-off's `routing` check (run 14) |
| `scripts/handoff_check.tcl` | hand-off views read back: each mode's SDC alone, chain file against the netlist, LEF and model pins, model arcs | `tests/cases/handoff_bad_views.sh` on run 10b's views: shift SDC with `scan_en` at 0, chain file short of one flop, functional SDC without clock propagation |

## Open items

These are the items not met or not yet measured.

* Release 1.1 (the 850 MHz revision of run 14) needs `make signoff` from a
  clean checkout of its commit and `make release` on it; neither has run yet.
  The base part of that chain ran in run 14 on a fresh clone of 6bc314a
  (`make gds`, `make signoff-base`), whose base inputs equal cd3b5d8's.
* The wire check of the rounds (`check_routed_wires` in `eco/common.tcl`)
  runs the router's checker on the whole die after a round's first routing
  session: 20 to 23 GB for about 2.5 minutes. The router's checker also
  reports 368 markers on nets of the base alone, which sign-off's `routing`
  check passes on the base; the round counts only those that name a net it
  routed.
* The walk over a wire's shapes and vias is written three times, in
  `hold_net` (`eco/wires.tcl`), `net_shapes` and `wire_guides`
  (`eco/common.tcl`); it is to become one procedure at the next rebuild of
  the rounds, which changes their inputs.
* Three of the base's signal nets were released and routed again beside the
  stale nets (run 14, 14g): at each place, a stale net's pin access met a
  held wire in two sessions running, and the router could not mend it with
  the held wire fixed.
* The round reports count each touched cell once per round (180 over both
  rounds); sign-off's `frozen` figures compare the final layout with the
  base. Both lie far inside the 5% budget; `scripts/eco_budget.py` reads the
  round reports.
* The whole chain from a clean checkout took 3 h 26 min on this machine
  (run 12b); on the machine before, its parts took about 2.3 times as long
  (run 12a, `runs/r12_clean_rebuild.rst`), so the time of `make signoff`
  depends strongly on the machine. The two whole-design detailed routes of
  that run (the ECO stage's and run 11's round) took 26 min 38 s and 31 min
  38 s on 8 threads; the rounds of run 14 route 117 nets in 21.6 minutes of
  routing sessions and wire checks.
* The base's ECO stage still routes the whole design again after its repair
  (26 min 38 s of detailed route in run 12b), as released. Its incremental
  route stops with DRT-1231 on an unchanged pin, repeated in run 13 as the
  first route of a fresh session; with that pin's net removed as well it
  stopped on another unchanged pin. The cause inside the router was not
  found (`runs/r13_eco_incremental_route.rst`). The 850 MHz rounds route in a
  session that holds every other net as special wiring and have not met it.
* A net routed again beside held wires can land on lower layers than its
  signed-off wire (twice the resistance, up to 27 ps more delay in run 13),
  which the repair does not see. Round 2 repairs on round 1's extracted wires
  for that reason, and a larger margin in round 1 made it worse.
* The clock gate enables of the input buffers (`u_next_gate`) stay the
  critical paths at both frequencies: about a nanosecond of allocator logic
  from the credit registers, launched about 150 ps later in the tree than the
  gate copies are clocked. The ECO repair closes them by sizing and threshold
  swaps (137 cells in the base's ECO stage, 169 in the 850 MHz rounds); no
  structural change has been made.
* The mutant check leaves 1 of 30 survivors (29 caught). It changes
  `reg_rdata` outside a read, which `doc/interface.rst` states as not
  specified.
* A `req_out` fed from an empty buffer by one link that alternates VCs flit
  by flit runs at 0.92 to 0.99 flits per cycle. The interface allows this,
  because a packet whose last flits are still arriving when its header leaves
  is not yet supplied (Umbrail-XBAR interface, Throughput), so the mixed-VC
  run holds only supplied packets to one flit per cycle.
* The timing models carry no derates (`write_timing_model` leaves them out),
  and the LEF abstract no antenna figures (the kit has no antenna rules). The
  shift-mode SDC that `make handoff` writes takes its reference registers
  from OpenSTA's view of the shift clock, which stops at clock gates whose
  test enable is held at 1 (`doc/integration.rst`, Scan).
* Flow comments in `flow/lib/place.tcl` and `flow/umbrail_xbar/setup.tcl`
  still carry run history; they are stage inputs of every stage and are left
  until the next full run.
* The logs of run 6's floorplan and tree stages were overwritten when make
  started those stages again and they were stopped; their reports were kept.
* The design is 1.7 times the planned 50,000 cells (85,029 placed standard
  cells in run 6). The flops of the head queues, window registers and egress queues
  set the size. `STT_ENTRIES` stays at 16, since 8 entries would remove about
  3,000 cells but limit a port to one read every 4 cycles only for round trips
  up to 32 cycles.
