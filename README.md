# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more. It is built with six lanes, the count nearer the
planned size at the first synthesis.

<img src="runs/placed_6lanes.png" width="480" alt="Placed dwc: eight line-buffer macros and two coefficient macros in two rows on the west side, lanes and back end to the east">

Global placement of the six-lane block (RTL of commit 7bd25d1): line-buffer macros in face-to-face pairs along the north and south
edges, the coefficient macros at the east end of each row, the window former between the rows and the lanes to the east.

## Targets and results

Figures are from the RTL of commit `7bd25d1`: the testbench through `signoff run --only lock,design,bench,mutants`, the
flow through global placement at the slow corner (5% derates, 28 ps uncertainty, ideal clocks). Nothing is signed off yet.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput, `pixel_cycles x lanes / 152`, quarter mix, 16-row frames | at most 1.10 | 1.042 (26.401 cycles, 6 lanes) | testbench `workload` |
| Lanes | 6 to 10 (6 or 8 by the plan) | 6 | first synthesis, `runs/first_synthesis.rst` |
| Latency, 3x3 equivalent | at most 20 cycles | 18 | testbench `latency` |
| Testbench runs | all pass | 10 of 10 | `signoff run --only bench` |
| Mutants | 26 of 30 and 14 of 20 | passed, 2 survivors listed below | `signoff run --only mutants` |
| Cells after synthesis | at most 150,000 (1.5 x 100,000) | 85,735 | `make synth` |
| Utilization at the floorplan | 54% | 54.01% | floorplan stage |
| Outline | 3:2 | 236.7 x 157.8 um die, 232.4 x 150.1 um core | floorplan stage |
| Setup WNS at global placement, SS | about -47 ps (5% of the period) | -35.7 ps, TNS -167 ps after a trial `repair_design` that is not saved; the saved placement is unbuffered | `make place` |
| Clock insertion and skew | 350 ps and 80 ps | not measured, no clock tree yet | |
| SLVT share | at most 32% of cells | 33.1% (28,336 of 85,735), missed | synthesis |
| Static IR drop | at most 3% per rail | not measured, no routed database | |
| Hold at SS and FF, routing, DRC, LVS | sign-off | not run | |

## Status

The design is not signed off. Closed: specification, interface and review table; reference model; RTL of every unit at full
size; the self-checking testbench with all ten runs passing; mutants in CI; constraints for both modes; the flow from the
platform copy through global placement on the planned floorplan, with the floorplan check and `signoff run --early` in CI.

Open:
- Setup at global placement is -35.7 ps, within the 5% aim but not met. The worst paths run from the window former's
  registered staging read select into the newest window row, where six lanes add one multiplexer level
  (`runs/placement_reset.rst`).
- SLVT cells are 33.1% of the netlist, over the 32% limit. RVT is in the flavour list because the wrappers instantiate
  RVT kit cells; a swap by slack after placement is planned.
- The grid has M8 straps only over the macros: with M8 across the rows, the M2 rails could not be joined to M9
  (PDN-0179). This departs from the plan's power section. The north macros lie 0.12 um below the core's top edge, since
  the row, pin-track and macro-height grids cannot all meet at both edges.
- Two mutants survive the testbench, both of which change only order or rate, not data: channel 25's 9x9 flag in the
  group scheduler (the priority of a 9x9 channel is not observable in any run) and the completing-group test of the output
  credit in `stream_out` (a rate change under back-pressure). Neither has a better test yet.
- Scan stitching, clock tree, routing, GDS, hand-off views and the full sign-off run are not done. Each check that needs
  them is listed in `signoff/pending`.
- The own checks for the clock tree, SLVT share, the withdrawn memory shape, the scan shift simulation and the four-state
  simulation are not written yet.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review table, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, package `dwc_pkg` |
| `model/` | Reference model, a SystemVerilog package that the testbench imports |
| `tb/` | Self-checking top-level testbench |
| `constraints/` | SDC by mode (`func.sdc`, `shift.sdc`) and the SDC the flow uses (`flow.sdc`) |
| `flow/` | Platform setup, ORFS synthesis settings and the OpenROAD stages after synthesis |
| `scripts/` | The project's own checks and the CI sequence |
| `signoff/` | Sign-off configuration, locked limits and the list of open items (`pending`) |
| `runs/` | Table of runs, run records, layout pictures and report excerpts |

## Tools

The project needs the tools of this machine: Yosys (with `read_slang`), Verilator 5, Icarus Verilog,
OpenROAD with OpenSTA, OpenROAD-flow-scripts at `$FLOW_HOME` with its asap7 platform, KLayout, and the
installed `signoff` command, which is the project's sign-off. Only `SIGNOFF PASS` from that command counts
as signed off.

## Commands

| Command | What it does |
|---|---|
| `make bench` | The testbench on the RTL through `signoff run --only lock,design,bench` |
| `make place` | Platform copy, synthesis, scan swap, floorplan, power grid and global placement in `build/dwc/` |
| `make place-check` | Floorplan and scan targets on the placed database, and `signoff run --early` on it |
| `make ci` | The CI sequence, as `.ci/run` calls it |

The test command is `make ci`. Each stage is redone when the content of its inputs changes, and every
result is rebuilt from the committed files. `build/` may be a link to a cache folder.
