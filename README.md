# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with eight lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more.

PLACEHOLDER_PICTURE

## Targets and results

PLACEHOLDER_TABLE

## Status

PLACEHOLDER_STATUS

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
