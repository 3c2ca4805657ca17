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

![Routed layout of run 9: macros in orange, supply straps in grey, signal wire on M2 to M4 in blue and on M5 to M7 in green](runs/layout.png)

The picture is made by `make picture` (`scripts/routed_picture.py`) from the
routed database of run 9 (commit 6ee6f6a), before the ECO stage.
`make picture-placed` draws the cell density of the placed database
(`runs/place.png`).

The design is **not signed off**. Run 9 (commit 6ee6f6a) is the first whole
route without violations: the detailed router converged in seven passes,
1 hour 5 minutes on 8 threads and 20 GB, after the clock tree lost its
non-default rules (`runs/r09_router_cost.rst`). On that route, before the ECO
stage, sign-off's layout checks pass (`routing`, `drc`, `lvs`, `placement`,
`grid`); `slack` stays open at -25.11 ps setup and -1.46 ps hold, and
`electrical` fails on 146 slew pins of the scan enable tree. The ECO stage's
repair closes setup and hold in its own view, but its detailed route stopped
on DRT-1231, and the stage is being changed to carry it (see Open items).
Run 8 (commit cfd9bc9) is still the last whole `signoff` run. Each open item
stands in `signoff/pending` with its figure and cause. The figures below come
from the runs named in the table and are listed in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Detailed route violations | 0 | 0 after seven passes of the router, 1 h 5 min on 8 threads (run 8: 34,842 after its first pass, 1 h 52 min on 14 threads) | run 9 (6ee6f6a) |
| Setup WNS / TNS at 820 MHz, SS | 0 / 0 | -25.11 ps / -0.161 ns on the extracted route before the ECO stage (flow's own report); -24.48 ps / -0.121 ns in sign-off on run 8, 14 endpoints, all at clock gate enables | run 9 (6ee6f6a), run 8 (cfd9bc9) |
| Setup WNS / TNS at 850 MHz (ECO), SS | 0 / 0 | -67.47 ps / -6.235 ns, 389 endpoints, on run 8's extracted database timed at 1176.5 ps (`make timing-850`, a report, not a sign-off) | run 8's database (5b559b7) |
| Hold at SS and FF | clean | -6.04 ps at FF, 13 endpoints at the macros' write data pins; clean at SS (sign-off) | run 8 (cfd9bc9) |
| SLVT share of cells | at most 25% (20% held in the base) | 0.7% of the final netlist's cells (`slvt_share`) | run 8 (cfd9bc9) |
| Header latency, input pin to output pin | at most 8 cycles | 6 | bench `test=latency` (cd8bd13) |
| Output flits per cycle | 1.0 | 1.000 | bench `test=permutation` (cd8bd13) |
| Output flits per cycle while a link mixes VC 1 and VC 2 | 1.0 (the same rule, for every packet whose flits have all arrived) | 1.0000 | bench `test=permutation` (6881461) |
| CPU port read interval (64-byte reads) | at most 4 cycles | 4.000 | bench `test=workload` (cd8bd13) |
| Switch allocation | one cycle | one cycle by construction (allocator and grant loop registered once) | RTL |
| Pass-through latency | exactly 2 cycles | 2, checked on every cycle of every run | bench (cd8bd13) |
| Port registers from the mean clock arrival | within 58 ps | -49.7 ps (SS), -28.7 ps (FF) for core_clk, -2.7 ps for reg_clk, extracted (`port_skew`) | run 8 (cfd9bc9) |
| Static IR drop per rail | at most 3% (2.8% planned) | 1.15% on VDD, 1.75% on VSS (sign-off, fed over the M9 pins) | run 8 (cfd9bc9) |
| Line and branch coverage | 90% | 99.7% and 99.7% | CI (bf3ca73) |
| Mutants caught | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20 | CI (6881461) |
| Placed cells | about 50,000 (an estimate) | 85,325 standard cells placed, 106,469 instances after global route with the tree, hold and repair buffers, taps and macros; 79,432 cells synthesized, within sign-off's ceiling of 100,000 | run 7 (8dada2a), run 9 (6ee6f6a) |
| Utilization at the floorplan | 46% | 46.55% (`check_floorplan` on run 8's database) | run 8 (cfd9bc9) |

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
| `make handoff`, `make eco-handoff` | the hand-off views of the routed base in `build/umbrail_xbar/handoff/` and of the 850 MHz revision in `build/umbrail_xbar_eco/handoff/` (`doc/integration.rst`) |
| `make timing-850` | times a routed database at 1176.5 ps, a report for the 850 MHz revision |
| `make eco-round1`, `eco-budget`, `eco-gds`, `eco-signoff` | the 850 MHz revision `umbrail_xbar_eco`: its repair round on the base's routed database, the 5% instance budget, its GDS and its sign-off (`signoff/umbrail_xbar_eco.toml`) |

The test command is `make test` (`.ci/run` calls it). Each stage of the flow is
redone when the content of its inputs changes. `THREADS` sets the thread count
(4 by default). Global route, detailed route and the ECO always run on 8
threads, whatever `THREADS` says, so that their results repeat (run 8's first
detailed pass gave run 7's count exactly). A `THREADS` on the command line used
to override that setting, so run 9's global and detailed route ran on 8
threads, not the 12 and 14 that the makefile named then.

CI took 25 minutes on a clean clone (commit ec15770, alone on the machine), and
27 minutes for commit 6881461 beside a global and detailed route, against its
20-minute aim. Global placement (17 minutes on 8 threads) is its longest step.

## Own checks

Each script was seen to fail once on a bad input.

| Script | Checks | Bad input that failed it |
|---|---|---|
| `scripts/four_state.sh` | no control output unknown after reset (Icarus, 300 cycles) | RTL copy without the `reg_ack` reset: 1 of 33 outputs unknown |
| `scripts/scan_shift.sh` | a pattern shifted through all 8 chains | one scan input tied to 0 in chain 0 |
| `scripts/slvt_share.py` | SLVT share of cells | LVT cells renamed to SLVT: 36.9% |
| `scripts/check_floorplan.tcl` | utilization, keep-outs, pin sides, macro orientation, chains, routing layers | the floorplan database taken as placed (9 misses), one macro flipped and unfixed (5 misses) |
| `scripts/port_skew.tcl` | port registers within 58 ps of the mean clock arrival | `tests/cases/port_skew_late_register.tcl` (one port register 228 ps late) |

## Open items

These are the items not met or not yet measured.

* The ECO stage of run 9 has not yet produced a database. Its repair closes
  setup and hold on the extracted route in its own view, but the detailed
  route that follows stops on DRT-1231 at pins of unchanged flops beside new
  cells (for example `g_cpu[1].u_port.u_buffer.g_side[16].side[2]_reg/SE`).
  The stage now takes the wires off the named cell's nets and its
  neighbours' and routes again, up to eight times; routing every net again
  left 5,110 violations (`runs/r09_router_cost.rst`). Until it finishes,
  the slack and slew rows of `signoff/pending` carry the route's figures
  before the ECO: setup -25.11 ps (18 endpoints at the input buffers' clock
  gate enables), hold -1.46 ps at FF, 146 slew pins on the scan enable tree.
* The last whole `signoff` run is run 8's (commit cfd9bc9). On run 9's route
  (before the ECO stage) only the layout checks ran: routing, drc, lvs,
  placement and grid pass; slack is open and electrical fails on slew.
* The 850 MHz revision has its scripts, configuration and budget check, but
  no round has run on a clean base. On run 8's database at 1176.5 ps, setup
  misses by 67.47 ps at 389 endpoints, all behind the allocator's credit
  registers; a trial round without its detailed route closed it in the
  repair's own view with 500 instances (0.5%). The ECO's SDC keeps the
  catch-all's 36.6 ps of setup uncertainty, because a named clock entry may
  only tighten the locked one.
* The clock gate enables of the input buffers (`u_next_gate`) stay the
  critical paths at both frequencies: about a nanosecond of allocator logic
  from the credit registers, launched about 150 ps later in the tree than the
  gate copies are clocked. The repair closes them by sizing at 820 MHz; no
  structural change has been made.
* CI takes 25 to 27 minutes against its 20-minute aim.
* The mutant check leaves 2 of 30 survivors (28 caught). Both change
  behaviour that `doc/interface.rst` states as not specified: `reg_rdata`
  outside a read, and whether an abandoned write is performed across
  overlapping core and register resets.
* Weaknesses of the testbench found while adding the mixed-VC run: the
  mixed-VC measurement catches the uplink hand-over mutant by one packet in
  2,000 cycles, so a longer window would be safer; the link partner can
  starve one VC when its 16-deep queue fills with requests of the other VC
  waiting for credit; a `req_out` fed from an empty buffer by one link that
  alternates VCs flit by flit runs at 0.92 to 0.99 flits per cycle, which the
  interface allows because the input does not supply every cycle; whether a
  write that waits through a core reset is performed depends on how long
  `reg_rst_n` stays low, and the interface sets no minimum width; and the
  interface lets gaps appear inside a packet without saying when a packet
  counts as supplied.
* Only the functional SDC is handed off (`make handoff`); the shift SDC also
  sources the sign-off helper, and its reference pins need a session with
  `scan_en` at 1. The LEF abstract has no antenna figures, and the timing
  models carry no derates.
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
