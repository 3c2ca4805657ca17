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

![Routed layout of run 15: macros in orange, supply straps in grey, signal wire on M2 to M4 in blue and on M5 to M7 in green](runs/layout.png)

The picture is made by `make picture` (`scripts/routed_picture.py`) from the
base's final database of run 15 (commit 873591a). `make picture-placed` draws
the cell density of the placed database (`runs/place.png`).

## Status

Run 15 rebuilt the block from synthesis on one machine with an empty build
folder (`runs/r15_admission_derate_rebuild.rst`).

The base revision `umbrail_xbar` at 820 MHz is **signed off**. A fresh
clone of commit 873591a built it with `make gds`, and `make signoff
SIGNOFF_ARGS=--record` then ended in `SIGNOFF PASS umbrail_xbar: 28 passed;
not applicable: frozen, antenna, rebuilt, levels, faults, record`, with the
six own checks passed and no base item pending. The base's inputs
are the same at every later commit of run 15.

The 850 MHz revision `umbrail_xbar_eco` on this base is **signed off**.
Run 17 (`runs/r17_threshold_round.rst`) built it with `make eco-round2` in a
fresh clone of commit 8200f24 on run 15's base. Round 1 repairs the base's
routed database and routes only its 128 stale nets and 2 released
neighbours, most along their signed-off wires (130 nets, four sessions, wire
check clean); it reads -20.04 ps at SS on its extracted wires (54
endpoints), where its repair view read +10.19 ps. Run 17 found that the view
loses only 0.5 ps to the resizer's estimates: the rest comes with
legalisation and the stale nets' new wires. Round 2 therefore routes nothing:
it swaps threshold voltages in place on round 1's extracted wires, where
every wire stands and the timing is read back exactly (45 swaps, +4.64 ps at
SS, hold +6.04 ps at FF). 220 of the base's 101,557 cells were touched
(0.22%). `make eco-gds`, then `make eco-signoff SIGNOFF_ARGS=--record` and
`make eco-handoff`, in a fresh clone of commit 039a918 on those databases,
ended in `SIGNOFF PASS umbrail_xbar_eco: 28 passed; not applicable: lock,
antenna, rebuilt, levels, faults, record` and `eco-signoff: 0 of 5 failed`
(budget, SLVT share, clock wires and frozen supply passed too), and the
hand-off views read back clean. Sign-off read setup +4.64 ps at SS, hold
+6.04 ps at FF, 126 nets rerouted and 0.23% of the cells touched. The lock
check does not apply in a clone with no lock beside it; `signoff run
--only lock` in the project's own checkout passed it. No item of either
revision stands in `signoff/pending`, which is removed. The revisions
signed off at 850 MHz before (release 1.0 at 56d172a, run 14 at cd3b5d8) lie
on the earlier layout, without the admission change and the derated macro
checks.

Every setup and hold slack in this README rests on the register-file
macro's typical-only Liberty view, which the constraints derate by 10% on
its delays and on its setup and hold checks (55 ps for the Liberty's 50 ps).
These figures are therefore estimates at every macro pin.

Release 1.0 (commit 56d172a) predates the CPU port's admission change
(a5ce6cb), the derated macro checks and this layout. No release has been
made of run 15's state. The run records in `runs/` (`runs/runs.rst`) keep
the history of earlier runs.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Detailed route violations | 0 | 0 (sign-off `routing` and `drc`) | run 15 (873591a) |
| Setup WNS / TNS at 820 MHz, SS | 0 / 0 | +10.07 ps / 0 at SS, +211.5 ps at TT, +310.7 ps at FF (sign-off, func, an estimate); shift mode +4.04 ns | run 15 (873591a) |
| Hold at SS and FF | clean | +6.04 ps at FF, +13.8 ps at TT, +20.3 ps at SS (sign-off, both modes, an estimate) | run 15 (873591a) |
| Setup WNS / TNS at 850 MHz (ECO), SS | 0 / 0 | +4.64 ps / 0 at SS (sign-off, func, an estimate); the base before the rounds -32.93 ps / -1.155 ns, 99 endpoints, and after round 1 -20.04 ps / -0.388 ns, 54 endpoints (flow, extracted wires) | run 17 (8200f24, signed off at 039a918) |
| Hold at 850 MHz (ECO) | clean | +6.04 ps at FF (sign-off, both modes, an estimate) | run 17 (8200f24) |
| Clock nets with wires changed by the ECO, macros and grid | 0 | 0 of 8,086 clock nets (`make clock-wires`); 20 macros and 55,012 VDD and 54,948 VSS shapes equal (`make frozen-supply`); sign-off's `frozen` passed | run 17 (039a918) |
| Instances touched by the ECO rounds | at most 5% | 220 of 101,557 (0.22%) in the round reports; 0.23% by sign-off (13 added, 203 resized, 17 moved); 126 nets rerouted, at most 130 | run 17 (039a918) |
| SLVT share of cells | at most 25% (20% held in the base) | 0.9% of the base's final netlist; 1.0% (1,049 cells) of the 850 MHz revision's (`slvt_share`) | run 15; run 17 (039a918) |
| Header latency, input pin to output pin | at most 8 cycles | 6 | bench `test=latency` (run 15, sign-off) |
| Output flits per cycle | 1.0 | 1.000 | bench `test=permutation` (run 15, sign-off) |
| Output flits per cycle while a link mixes VC 1 and VC 2 | 1.0 (the same rule, for every packet whose flits have all arrived) | 1.0000 | bench `test=permutation` (run 15, sign-off) |
| CPU port read interval (64-byte reads) | at most 4 cycles | 4.000 | bench `test=workload` (run 15, sign-off) |
| Every write delivered, fast and slow windows to one CPU | no hang | 3,000 writes delivered whole at seeds 1 to 40; the RTL before a5ce6cb hung at every seed | bench `test=mixed_windows` (1f5bc7c) |
| Switch allocation | one cycle | one cycle by construction (allocator and grant loop registered once) | RTL |
| Pass-through latency | exactly 2 cycles | 2, checked on every cycle of every run | bench (run 15) |
| Port registers from the mean clock arrival | within 58 ps | 44.9 ps worst (sign-off's `port_skew_ns`, `make port_skew`) | run 15 |
| Static IR drop per rail | at most 3% (2.8% planned) | 1.75% on the worst rail, 12.3 mV (sign-off, fed over the M9 pins) | run 15 |
| Line and branch coverage | 90% | 99.75% and 99.71% (sign-off `coverage`) | run 15 |
| Mutants caught | 26 of 30, 14 of 20 in control | 29 of 30, 20 of 20 (sign-off `mutants`) | run 15 |
| Placed cells | about 50,000 (an estimate) | 101,537 cells in the final netlist (sign-off's `placed_cells`), 73,293 logic cells, 21,752 flops; 79,406 cells synthesized, within sign-off's ceiling of 100,000 | run 15 (873591a) |
| Utilization at the floorplan | 46% | 46.53% (`check_floorplan`); die 252.612 x 169.830 um, 42,901 um2, within the 43,500 um2 goal | run 15 |

## RTL freeze

The RTL is frozen at commit cd8bd13. After freeze an RTL change needs a
reason from a report, a review finding or a failing test, named in its commit
message. Commit a5ce6cb is such a change: a CPU port's request flit waits
only for room in its own VC's region, because one that waited for both could
hang the block (bench run `mixed_windows`).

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
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `round`, `finish` | one flow stage each, into `build/umbrail_xbar/`: `grt` is global route with its repair, `route` detailed routing to the end of the router's schedule, `eco` the repair on the routed database's parasitics, extracted in a session of their own, followed by a reroute of the whole design, `round` the closing round that repairs what the reroute left and routes only the nets it changed (`flow/lib/round.tcl`), `finish` fill, netlist, GDS and SPEF |
| `make four-state`, `scan-shift`, `slvt-share`, `slvt-final`, `floorplan-check`, `port_skew` | the project's own checks |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make picture` | the routed layout picture in `runs/` |
| `make handoff`, `make eco-handoff` | the hand-off views of the routed base in `build/umbrail_xbar/handoff/` and of the 850 MHz revision in `build/umbrail_xbar_eco/handoff/`: GDS, LEF, netlist, an SDC for each mode, the scan chain file, SPEF and a timing model at each corner, read back at the end (`doc/integration.rst`) |
| `make timing-850` | times a routed database at 1176.5 ps, a report for the 850 MHz revision |
| `make eco-round1`, `eco-round2`, `eco-budget`, `eco-gds`, `eco-signoff` | the 850 MHz revision `umbrail_xbar_eco`: its two repair rounds (the first on the base's routed database, routing only the nets it changed; the second threshold swaps in place on the first's extracted wires, routing nothing), the 5% instance budget, its GDS and its sign-off (`signoff/umbrail_xbar_eco.toml`) with the budget, SLVT, clock wire and frozen supply checks |
| `make clock-wires` | the clock nets whose wires differ between the base and the 850 MHz revision (`CLOCK_WIRES_START`, `CLOCK_WIRES_END`); fails above zero |
| `make frozen-supply` | the macros and VDD/VSS special shapes that differ between the base and the 850 MHz revision (`FROZEN_SUPPLY_START`, `FROZEN_SUPPLY_END`); fails on any |
| `make release` | both revisions' whole `signoff` runs with `--release` (an open item fails), side by side, into `build/signoff/release/` |

The test command is `make test` (`.ci/run` calls it). Each stage of the flow is
redone when the content of its inputs changes, and appends its wall time to
`logs/stage_times.txt` in its build folder. `THREADS` sets the thread count
(4 by default). Global route, detailed route, the ECO stage and the rounds
always run on 8 threads, whatever `THREADS` says, so that their results
repeat.

CI took 13 min 48 s on a clean clone of commit f0ba1ea with an empty HOME,
and 13 min 18 s on one of 268378e beside an 850 MHz round 1 of run 17,
within its 20-minute aim.
Global placement is its longest step.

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

* The 850 MHz revision closes setup by 4.64 ps at SS (run 17), within the
  flow's timing; round 2's threshold swaps ran out there, short of its 8 ps
  margin, on three `u_head_gate` enables. Round 1 still loses 30 ps between
  its repair view and its extracted wires, in legalisation and the new wires
  of stale nets (`net7216`: 43 ps of wire delay in the base, 55 ps after
  round 1); no round repairs that loss except by threshold swaps.
* The rounds' repair estimates the nets that it changes from their global
  routes with the layers' RC: the Steiner setting of
  `eco/steiner_estimates.tcl` does not act in round 1 (run 17), and a Tcl
  call of `est::estimate_parasitic_net` ended in a segmentation fault.
* The round report of `eco/threshold_round.tcl` is written as
  `eco/round.tcl` writes its own, the same lines by shape; `eco/round.tcl`
  is part of the base's closing round and stays as it was signed off.
* No release has been made of run 15's state: `make release` has not run on
  it, and release 1.0 (56d172a) carries the hang that a5ce6cb mends.
* The integration notes' clock and timing-model figures come from the
  hand-off views of run 15 where `doc/integration.rst` says so; the rest
  are named by their run.
* The 850 MHz rounds keep a net as it is when the resizer stops on it with
  RSZ-0074, a global route that does not reach all the net's pins
  (`eco/repair_guard.tcl`). On run 15's base a trial met it on 12 nets, the
  first at its first move, and the same database with a fresh global route
  gave the same error; a repair of the base's ECO stage database did not
  meet it. Its cause inside the tool was not found.
* The base's ECO stage routes the whole design again after its repair, and
  the reroute can leave a few paths short of the margins it repaired to
  (run 15: -2.35 ps setup and -5.61 ps hold, two endpoints each), so a
  closing round (`5_3_round`, `flow/lib/round.tcl`) repairs them and routes
  only its own nets. The incremental route that would make the ECO stage
  itself local stops with DRT-1231 on an unchanged pin (run 13); its cause
  inside the router was not found (`runs/r13_eco_incremental_route.rst`).
* The wire check of the rounds (`check_routed_wires` in `eco/common.tcl`)
  runs the router's checker on the whole die after a round's first routing
  session: 20 to 24 GB for about 2.5 minutes. The router's checker also
  reports several hundred markers on nets that no round routed, which
  sign-off's `routing` check passes; a round counts only those that name a
  net it routed.
* The walk over a wire's shapes and vias is written three times, in
  `hold_net` (`eco/wires.tcl`), `net_shapes` and `wire_guides`
  (`eco/common.tcl`); it is to become one procedure.
* A round releases a held signal net and routes it again within 0.3 um of
  its old wire where a stale net's pin access met it in two sessions
  running (the base's closing round released 4 in run 15).
* The round reports count each touched cell once per round; sign-off's
  `frozen` figures compare the final layout with the base. Both lie far
  inside the 5% budget; `scripts/eco_budget.py` reads the round reports.
* A net routed again beside held wires can land on lower layers than its
  signed-off wire (twice the resistance, up to 27 ps more delay in run 13;
  `net7216` with 37 um of M2 for 3 um in run 15). The rounds route each
  stale net within guides round its signed-off wire (`eco/old_paths.tcl`),
  which kept `net7216` on M4 in run 16; a net that the wire check names
  after two such sessions takes its global route, with obstructions over a
  violation that names it alone (`net7183` in run 17).
* The clock gate enables of the input buffers (`u_next_gate`, `u_head_gate`)
  stay the critical paths at both frequencies: about a nanosecond of
  allocator logic from the credit registers, launched about 150 ps later in
  the tree than the gate copies are clocked. Sizing and threshold swaps
  close them; no structural change has been made.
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
* Flow comments in `flow/lib/place.tcl`, `flow/lib/scan_tree.tcl`,
  `flow/lib/finish.tcl` and `flow/umbrail_xbar/setup.tcl` cite the runs that
  set their values.
* The design is about twice the planned 50,000 cells (101,537 placed in run
  15). The flops of the head queues, window registers and egress queues set
  the size. `STT_ENTRIES` stays at 16, since 8 entries would remove about
  3,000 cells but limit a port to one read every 4 cycles only for round
  trips up to 32 cycles.
