# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with six lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more.

<img src="runs/routed_dwc.png" width="480" alt="Routed dwc: eight line-buffer macros and two coefficient macros in two rows on the west side, logic in the middle and to the east">

The routed block (run `b2`, RTL of commit `ec39916`, flow of commit `0481434`): line-buffer macros in face-to-face
pairs along the north and south edges, the coefficient macros at the east end of each row, the window former between
the rows and the lanes to the east.

## Targets and results

The design is routed to GDS but **not signed off**: the full `signoff run` of run `b2` ends in `SIGNOFF OPEN` (23 checks passed; rtl, drc, slack, clocks and electrical open),
with the misses listed in `signoff/pending`. Figures come from run `b2` (RTL of commit `ec39916`, flow scripts of
commit `0481434`), unless the row says otherwise.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput, `pixel_cycles x lanes / 152`, quarter mix | at most 1.10 | 1.042 (26.401 cycles, 6 lanes) | testbench `workload` |
| Latency, 3x3 equivalent | at most 20 cycles | 18 | testbench `latency` |
| Testbench runs | all pass | 12 of 12, on RTL and on both netlists (gatesim) | `signoff run`, bench and gatesim |
| Coverage | 90% lines and branches | 100% lines, 99.55% branches, one exclusion with its reason | `signoff run`, coverage |
| Mutants | 26 of 30 and 14 of 20 | 29 of 30 and 20 of 20; one survivor, below | `signoff run`, mutants |
| Cells after synthesis | at most 150,000 | 85,374 | `signoff run`, size |
| Utilization at the floorplan | 54% | 54.00% | own check `utilization` |
| Outline | 3:2, fixed at RTL freeze | die 236.736 x 157.824 um (37,362.6 um2), ratio 1.5000 | own check `aspect` |
| Pin sides | input west, output east, clocks southwest | met | own check `pins` |
| SLVT share | at most 32% of cells | 31.90% (31,248 of 97,942) | own check `slvt` on the final database |
| Setup, SS, 5% OCV, extracted | 0 ps | -97.0 ps on 60 of 22,146 endpoints, missed | `signoff run`, slack |
| Hold, FF | 0 ps | -6.7 ps on one scan path, missed | `signoff run`, slack |
| Clock insertion delay | at most 350 ps | 447.1 ps at SS, 311.1 ps at FF, missed | own check `clock`, final database and SPEF |
| Clock skew | at most 80 ps | 152.6 ps at SS, 110.2 ps at FF, missed | own check `clock` |
| Clock-pin slew at TT | at most 60 ps | 91.3 ps on 16 pins, missed | `signoff run`, clocks |
| Static IR drop | at most 3% per rail | 1.96% (13.7 mV), with 3 mW per SRAM | `signoff run`, ir |
| Power, workload | none | 97.9 mW, 60.5 of it in the macros (estimate: the macros have a typical view only) | `signoff run`, power |
| Routing | no violation, M1 to M7 | router clean, 762,358 um of wire, nothing above M7 | `signoff run`, routing |
| DRC | no class beyond a stock block's | 23 markers of M6.W.2 over the south memories, missed | `signoff run`, drc |
| LVS | clean | passed | `signoff run`, lvs |
| Withdrawn 256x128 shape | in no view | none in netlists, DEF, ODB, LEF, Liberty, GDS or SDC | own check `fakeram` |
| Scan shift | every chain flushes | 16 chains of 665 or 666 flops, all through, on the routed netlist | `make scan-shift` |
| Four-state simulation | no control output unknown after reset | met | own check `fourstate` |

## Status

Closed: specification, interface and review table (R1 to R16); reference model; RTL at full size and frozen from
commit `ec39916`; the testbench with twelve runs; constraints by mode; the flow from synthesis through scan stitching,
clock tree, routing, GDS and the hand-off views (`make handoff`); the project's own checks and the scan shift
simulation, each seen to fail once on a bad input; `make signoff`.

Open, each with its figure in `signoff/pending`:
- Setup misses by 97 ps on 60 endpoints at SS, all on the window former's registered staging read select into window
  row 8, where six lanes add a multiplexer level. Hold misses by 6.7 ps on one scan path at FF.
- The ECO stage (`flow/scripts/eco.tcl`) that should repair these on the routed database is not in the chain to the
  final database yet. Its first run extracted parasitics at its start, which drops the router's patches, and its
  detailed route then found 190 nets broken (signal 11). With estimates from the global routes and the routed cells
  locked, a second run on a copy of the routed database repaired hold (152 buffers, 330 nets rerouted) and routed to
  0 violations in 13 minutes, but stopped before writing its database on a missing report folder, now created. It
  has not been run since, and its repair sees only one setup miss with its two-corner estimate.
- The clock tree misses both its limits: 447 ps of insertion and 153 ps of skew at SS. The trunk from the mux to the
  centre costs about 130 ps, and the tree builder pads the free branches to the deepest gated ones. The memories,
  hung on the nearest free leaf after the tree is built, are the latest sinks (`runs/clock_tree.rst`). 16 clock pins
  are over the 60 ps slew limit at TT.
- DRC M6.W.2: the memory grid's M5-to-M8 via stacks leave M6 pads wider than 640 nm over the south memories.
- `signoff`'s rtl check finds 1,248 registers unmatched against the RTL, while equivalence against the synthesized
  netlist passes and every bench run passes on both netlists. The cause is not found yet.
- 127 pins in the window former are over the 320 ps slew limit at SS, and eight ports have no port buffer.
- Mutant survivor: `commit_rows[4]` stuck at 1 in the group scheduler adds a read of one slot macro that the window
  never uses. Traced through the line buffer and in 18 random stress seeds, the extra read never met a write, and no
  port differed, so no test that the documents support catches it.
- The die is given by the 54% utilization of the floorplan script, and the utilization check holds it there; the
  floorplan script does not yet state the frozen outline itself.
- No congestion picture is committed; global routing had no overflow (26.8% of the resources used).

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review table, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, package `dwc_pkg` |
| `model/` | Reference model, a SystemVerilog package that the testbench imports |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Benches of the scan shift and four-state simulations, with small memory models |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the SDC the flow uses (`flow.sdc`) |
| `flow/` | Platform setup, ORFS synthesis settings and the OpenROAD stages after synthesis |
| `scripts/` | The project's own checks, the scan shift simulation and the CI sequence |
| `signoff/` | Sign-off configuration, locked limits and the list of open items (`pending`) |
| `runs/` | Table of runs, run records, layout pictures, report excerpts and `signoff.csv` |

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
OpenROAD with OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME` with its asap7 platform, KLayout, and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from that command counts
as signed off. The constraints source `/opt/signoff/sdc.tcl` for the mean clock arrival of the port budgets.

## Commands

| Command | What it does |
|---|---|
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Platform copy, synthesis, scan swap, floorplan, power grid and global placement in `build/dwc/` |
| `make place-check` | Floorplan and scan targets on the placed database, and `signoff run --early` on it |
| `make final` | Stitching, repair, clock tree, global and detailed routing, final database and GDS |
| `make handoff` | GDS, LEF, Liberty for both corners, netlist, SPEF and SDC in `build/handoff/` |
| `make own-checks` | The project's own checks on the databases in `build/dwc/` |
| `make scan-shift` | The scan shift simulation on the routed netlist |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run`, the own checks and the scan shift |
| `make ci` | The CI sequence, as `.ci/run` calls it |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation,
the flow through global placement and the floorplan check with `signoff run --early`. Each stage is redone when the
content of its inputs changes, and every result is rebuilt from the committed files. `build/` may be a link to a
cache folder. Run `b2` took about three hours on 8 threads, of which placement 34 minutes and detailed routing
54 minutes.
