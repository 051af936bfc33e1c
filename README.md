# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with six lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more.

<img src="runs/units_b3.png" width="480" alt="Placed units of run b3">

Run `b3` by unit: line buffer (blue) and coefficient store (purple), with their macros in two rows on the west side;
window former and tap select (green) between the memory rows; lanes (orange); FIFO and requantizers (red); I/O
(teal); control and clock (grey). The routed layout is `runs/routed_b3.png` and the congestion of its global route
`runs/congestion_b3.png`.

## Targets and results

The design is routed to GDS but **not signed off**. Figures come from run `b3` (flow of commit `6843dda`, RTL of commit
`ec39916`), from `make timing` on its final database with extracted parasitics, which equals sign-off's timing to
0.1 ps on run `b2` (`runs/timing_correlation.rst`), and from `signoff run --record` on run `b3` (SIGNOFF OPEN, 25
checks passed; open: slack, clocks, electrical). Commit `9a053d0` changes the flow after placement (ECO stage back in
the chain, a clock buffer for a register on a branch net, slew misses split with the routed SPEF); no run of it has
finished at this commit.

| Target | Limit | Measured (run `b3`) | From |
|---|---|---|---|
| Throughput, quarter mix | at most 1.10 | 1.042 (26.401 cycles, 6 lanes) | testbench `workload` |
| Latency, 3x3, rows of row steps with input | at most 20 cycles | 18 | testbench `latency` |
| Latency, bottom rows of a frame (flush steps), 3x3 | at most 20 cycles | 38, missed (54 to 101 for larger kernels) | testbench `latency` |
| Setup, SS, 5% OCV, extracted | 0 ps | +35.6 ps (func), +7,362.5 ps (shift) | `make timing` |
| Hold, SS and FF | 0 ps | -8.6 ps at SS, -6.4 ps at FF on scan_in port paths (func), missed | `make timing` |
| Line-buffer read, macro to window register | one cycle, no exception | +170.7 ps at SS, +325.9 ps at FF | `make timing`, `runs/b3_line_buffer_read_*.rpt` |
| Clock insertion delay | at most 350 ps | 348.8 ps at SS, 237.8 ps at FF (routed, extracted; own clock check) | `runs/clock_tree_balance.rst` |
| Clock skew | at most 80 ps | 72.4 ps at SS, 50.2 ps at FF (same) | as above |
| Hold buffers after the tree | none | 2,542 (1,131 on scan inputs), against 8,376 in `b2` | repair stage log |
| Utilization at the floorplan | 54% | 53.52% (frozen die 236.736 x 157.824 um) | floorplan log |
| Routing | no violation | 0 router violations, global route without overflow (25.6%) | route and grt logs |
| CI | about 20 minutes | 1,847 s on commit `6843dda` from a clean clone with an empty HOME | `.ci/run` |

## Status

Closed here: timing correlation (the flow's final session never read its SPEF back); the flow SDC derived from the
mode files; synthesis that keeps every RTL register apart (rtl check 7/7 on the synthesized netlist); RVT kept to the
wrappers' cells; the memory grid's M6.W.2 class (none on the grid alone); memories on the balanced tree with drivers
of their own, cloned clock gates and trimmed delay buffers; scan chains stitched by clock leaf after the tree; port
buffers on every switching port; the frozen outline stated in the floorplan; hand-off views with stand-alone SDCs and
their timing check (`make handoff`, `make handoff-check`); the congestion picture (`make congestion`).

Open:
- Hold misses of up to 8.6 ps on scan_in port paths in run `b3`. The ECO stage repairs them and the slew misses
  on the routed database; in run `b3` its detailed route stopped on `requantizers[0].unit/value[5]$_DFF_P_/SE`
  without an access point (DRT-1231). It now drops the wires of every net on such a pin's cell and routes again,
  which on `b3`'s routed database went past that pin; the final database is taken from the ECO again.
- Clock-pin slew 75.8 ps at TT against 60 on `lane_reset/rst_local_n` (run `b3`), a register that the tree builder
  hung on a branch net: the global-route stage now gives such a register a clock buffer of its own.
- Slew up to 341.6 ps against 320 on 18 pins at SS and on the requantizers' clock-gate SE pins at FF (run `b3`). The
  resizer re-estimates nets from their global route (255 ps where the extracted wire gives 334 ps), so the ECO now
  also splits, by the routed SPEF, the far loads of each net still over the limit.
- Own checks on run `b3`: clock 348.8 and 72.4 ps at SS, 237.8 and 50.2 ps at FF on the final database, SLVT 25.94%,
  the rest passed; scan shift passed (16 chains); hand-off timing check passed.
- Bottom output rows of a frame leave 38 cycles after the last input beat at 3x3; the pipeline gives at least 22 at
  6 lanes in any issue order (Specification, Pipeline).
- Mutant survivor `commit_rows[4]` stuck at 1: it changes no port; a check on the macro enables catches it but must
  reach inside the design, which the testbench may not do.
- Release 1.0 is not marked: it needs `make signoff` from a clean checkout of the release commit.
- CI takes 31 minutes; placement's two timing-driven passes take 92% of placement.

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
