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

![Placed layout of run 4: macros in orange, cell density in blue](runs/place.png)

The picture is made by `make picture-placed` (`scripts/layout_picture.py`)
from the placed database. `make picture` renders the routed GDS instead
(`scripts/routed_picture.py`), once a run has reached it.

The design is **not signed off**. The figures below come from the runs named
in the table and are listed in `runs/runs.rst`. No whole `signoff` run has
been made yet, so `signoff/pending` does not exist; the checks run so far on
parts of the flow and what remains open are listed below.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS / TNS at 820 MHz, SS | 0 / 0 | -28.94 ps / -0.185 ns at global route (estimated parasitics, built tree); -147.07 ps / -45.07 ns after the tree stage's one setup pass; sign-off timing not yet run | run 7 (8dada2a) |
| Setup WNS / TNS at 850 MHz (ECO), SS | 0 / 0 | not run | |
| Hold at SS and FF | clean | +4.35 ps at FF at global route (estimate); -1.11 ps at FF after the tree stage | run 7 (8dada2a) |
| SLVT share of cells | at most 25% (20% held in the base) | 627 SLVT cells after the tree stage, about 0.6% | run 3 |
| Header latency, input pin to output pin | at most 8 cycles | 6 | bench `test=latency` (cd8bd13) |
| Output flits per cycle | 1.0 | 1.000 | bench `test=permutation` (cd8bd13) |
| CPU port read interval (64-byte reads) | at most 4 cycles | 4.000 | bench `test=workload` (cd8bd13) |
| Switch allocation | one cycle | one cycle by construction (allocator and grant loop registered once) | RTL |
| Pass-through latency | exactly 2 cycles | 2, checked on every cycle of every run | bench (cd8bd13) |
| Port registers from the mean clock arrival | within 58 ps | +52.1 ps (SS), +55.2 ps (FF), placement parasitics | run 3, tree stage |
| Static IR drop per rail | at most 3% (2.8% planned) | not yet measured by sign-off | |
| Line and branch coverage | 90% | 99.7% and 99.7% | CI (bf3ca73) |
| Mutants caught | 26 of 30, 14 of 20 in control | 26 of 30, 20 of 20 | CI (bf3ca73) |
| Placed cells | about 50,000 (an estimate) | 85,325 standard cells placed, 99,986 after global route with the tree, hold and repair buffers (taps and macros not counted) | run 7 (8dada2a) |
| Utilization at the floorplan | 46% | 46.3% | CI floorplan check (bf3ca73) |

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
| `make signoff` | every stage to GDS, the whole `signoff` run, then the own checks, one result line each |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `grt`, `route`, `eco`, `finish` | one flow stage each, into `build/umbrail_xbar/`: `grt` is global route with its repair, `route` detailed routing from it, `eco` the repair on extracted parasitics of the routed database, `finish` fill, netlist, GDS and SPEF |
| `make four-state`, `scan-shift`, `slvt-share`, `slvt-final`, `floorplan-check`, `port_skew` | the project's own checks |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make picture` | the layout picture in `runs/` |

The test command is `make test` (`.ci/run` calls it). Each stage of the flow is
redone when the content of its inputs changes. `THREADS` sets the thread count
(4 by default); the route stages always run on 12 threads, so that their result
repeats. CI took 25 minutes on a clean clone (commit ec15770, alone on the
machine).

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

* Routing, GDS and the whole `signoff` run are not finished. Run 7 reached
  global route with no overflow, -28.94 ps of setup (TNS -0.185 ns) and
  +4.35 ps of hold at FF (estimated parasitics,
  `runs/r07_route_schedule.rst`). Its detailed routing on 14 threads took 2
  hours 3 minutes for the first pass, which left 34,842 violations (mostly
  M2 end-of-line keep-outs and rechecks at the pins); the next pass would
  have taken about four hours, and the run was stopped. No timing above
  comes from extracted parasitics, and the 850 MHz ECO revision does not
  exist yet.
* Detailed routing has not run to its end: its first pass takes about two
  hours and its second, at the rate measured in runs 6 and 7, about four,
  and a stopped router cannot be resumed, since its violation markers are
  not kept in the database (`runs/r07_route_schedule.rst`). Cell padding, sparser M5 straps
  and violation-only passes after the first did not shorten it; the first
  pass's violations set the routing time.
* The tree stage leaves setup misses on the clock gate enables of the input
  buffers (run 7: -147.07 ps, TNS -45.07 ns after its one setup pass; global
  route repair reached -28.94 ps). The enables come from the allocator's
  credit and grant registers (for example
  `u_alloc.g_output[5].g_pool[2].g_counter.has_credit_reg`), which are
  clocked about 150 ps after the capturing gate's clock pin, through about a
  nanosecond of logic. Extracted timing has not been read.
* The logs of run 6's floorplan and tree stages were overwritten when make
  started those stages again and they were stopped; their reports were kept.
* The `rtl` check failed on run 3's netlist, because synthesis widened each
  unpacked array into one word named after element 0 and folded flops that
  only load a constant (`runs/r04_register_names.rst`). With the fixed
  `flow/synth.tcl`, `rtl`, `equiv`, `size`, `structure` and `crossings`
  pass on run 4's placed database. The timing, layout and deck checks need
  the routed database and have not run.
* Four mutants survive the bench, inside the 26-of-30 bar. Each changes only
  what the interface leaves open: the core-side handshake reset held off
  (the register-side reset still clears the request within two `reg_clk`
  edges), the reset value of one `reg_rdata` bit (every rise of `reg_ack`
  reloads it), the order of two flits that reach CPU port 0 together, and a
  read hand-over in the uplink buffer that only costs throughput while a link
  mixes VCs.
* Two kinds of RTL assertion fire before reset when a simulator starts from
  random register values (the region checks of `umb_input_buffer.sv` and the
  read-grant check of `umb_cpu_port.sv`), because their guard reads the
  synchronised reset, which is itself random until the first edges. Sign-off
  starts its RTL runs from zeros and netlists carry no assertions, so no check
  sees it.
* The design is 1.7 times the planned 50,000 cells (85,029 placed standard
  cells in run 6). The flops of the head queues, window registers and egress queues
  set the size. `STT_ENTRIES` stays at 16, since 8 entries would remove about
  3,000 cells but limit a port to one read every 4 cycles only for round trips
  up to 32 cycles.
* The static IR drop has not yet been measured on the sign-off workload.
