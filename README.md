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

![Placed layout of run 2: macros in orange, cell density in blue](runs/place.png)

The picture is made by `make picture` (`scripts/layout_picture.py`) from the placed database.

The design is **not signed off**. The figures below come from the runs named
in the table and are listed in `runs/runs.rst`.

## Targets and results

| Target | Limit | Measured | Run |
|---|---|---|---|
| Setup WNS / TNS at 820 MHz, SS | 0 / 0 | +1.1 ps / 0 after placement (ideal clocks, placement parasitics); not yet routed | run 2 (b7fb160) |
| Setup WNS / TNS at 850 MHz (ECO), SS | 0 / 0 | not run | |
| Hold at SS and FF | clean | -13.2 ps at FF before the clock tree; hold repair not run | run 2 |
| SLVT share of cells | at most 25% (20% held in the base) | 0% (RVT and LVT only) | run 2 |
| Header latency, input pin to output pin | at most 8 cycles | 6 | bench `test=latency` (b7fb160) |
| Output flits per cycle | 1.0 | not measured: `test=permutation` stops on its own stall check (`tb/pending`) | |
| CPU port read interval (64-byte reads) | at most 4 cycles | 4.000 | bench `test=workload` (b7fb160) |
| Switch allocation | one cycle | one cycle by construction (allocator and grant loop registered once) | RTL |
| Pass-through latency | exactly 2 cycles | 2, checked on every cycle of the passing runs | bench (b7fb160) |
| Static IR drop per rail | at most 3% (2.8% planned) | estimate only, see `runs/runs.rst` | |
| Placed cells | about 50,000 (an estimate) | 81,768 standard cells, 88,248 instances | run 2 |
| Utilization at the floorplan | 46% | 45.9% (47.4% after placement) | run 2 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, package `umb_pkg` |
| `tb/` | top-level testbench, reference model, macro and ICG models, `tb/pending` |
| `doc/` | specification (`plan.rst`), interface (`interface.rst`), design review, protocol models |
| `model/` | Murphi models of the read protocol and the STT/reorder pipeline |
| `constraints/` | SDC for the `func` and `shift` modes |
| `flow/` | Tcl flow library (`flow/lib`) and block files (`flow/umbrail_xbar`) |
| `mk/` | make fragments for each part of the flow and the checks |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, the specification's limits, `signoff/pending` |
| `runs/` | run table, run records and the layout picture |
| `tests/cases/` | drivers of the project's own checks |

## Tools

The flow needs Yosys (with `read_slang`), OpenROAD, Verilator, Icarus Verilog,
KLayout, rumur (for `make model`) and the ASAP7 platform of
OpenROAD-flow-scripts in `$FLOW_HOME`. The installed `signoff` command is the
project's sign-off; only its `SIGNOFF PASS` verdict signs the design off.

## Commands

| Command | What it does |
|---|---|
| `make test` | CI: `signoff --only lock,design,bench`, the flow through global placement, `signoff --early` on that database and the floorplan check |
| `make model` | both Murphi models (outside CI, about 4 minutes) |
| `make synth`, `floorplan`, `gplace`, `place`, `cts`, `route`, `finish` | one flow stage each, into `build/umbrail_xbar/` |
| `make four-state`, `make scan-shift`, `make slvt-share` | the project's own checks |

The test command is `make test` (`.ci/run` calls it). Each stage of the flow is
redone when the content of its inputs changes. `THREADS` sets the thread count
(4 by default).

## Open items

Everything not met yet is listed in `tb/pending` and `signoff/pending` with
its reason. The main ones are these.

* The clock tree, routing, GDS and a whole `signoff` run have not been done on
  the current RTL, so no timing above includes clock skew or extracted
  parasitics, and the 850 MHz ECO revision does not exist yet.
* Five bench runs fail (`tb/pending`): `permutation` (its stall pattern does
  not back up every VC), `core_reset`, `reg_reset` and `reg_traffic` (the
  reference model counts line slots more strictly than the interface), and
  `credits` (not yet diagnosed). Mutants and coverage are not in CI yet,
  because the bench does not pass as a whole.
* The design is 1.6 times the planned 50,000 cells. The flops of the head
  queues, window registers and egress queues set the size. `STT_ENTRIES` stays
  at 16, since 8 entries would remove about 3,000 cells but limit a port to one
  read every 4 cycles only for round trips up to 32 cycles.
* The IR drop figure is an estimate from the flow at default activity, not the
  sign-off workload.
* CI took 29 minutes on a clean clone (global placement of 84,000 cells takes
  about 15 of them), above the 20 that it aims at.
