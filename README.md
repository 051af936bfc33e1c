# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with six lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more.

<img src="runs/units_b4.png" width="480" alt="Placed units of run b4">

Run `b4` by unit: line buffer (blue) and coefficient store (purple), with their macros in two rows on the west side;
window former and tap select (green) between the memory rows; lanes (orange); FIFO and requantizers (red); I/O
(teal); control and clock (grey). The routed layout is `runs/routed_b4.png` and the congestion of its global route
`runs/congestion_b4.png`.

## Releases

Release 1.0 is commit `9e79216` (tag `v1.0`), backed by run `b4`: `make signoff` on a clean clone of that commit with
an empty `build/`, 11,980 s at 8 threads, which ended in `SIGNOFF PASS dwc: 28 passed` (not applicable: lock,
frozen, antenna, rebuilt, levels, faults) and `make signoff: failed: none` (hand-off views and their timing check,
own checks, scan shift). A clean checkout of `f692675`, with the locked files beside it, repeated that build once
(run `b4r`, 11,326 s): `SIGNOFF PASS dwc: 29 passed`, `lock` among them, and every figure of the table below the same
to the printed digit. `signoff run --release` on `b4`'s build, run once (2,208 s): `SIGNOFF PASS`, nothing open.
The record is `runs/release_1.0.rst`.

Release 1.0.1 (tag `v1.0.1`) corrects the hand-off of release 1.0 on the same routed database. Its flow changes are
in commit `f6c509f`, backed by run `b4v`: `make handoff` and `make handoff-check` on run `b4`'s final database.

- The Liberty views of release 1.0 were the model writer's own arcs, which leave out the derates, keep the false
  path to `out_tvalid` and `cfg_error` and give min analysis the latest output path: up to 25 ps optimistic on input
  setup, 20 ps on output hold, 174 ps on `in_tready` hold. Each port arc is now set from the block's own timing;
  the plain views have the latest clock-to-output delays and the `_min` copies the earliest, and the tile sets the
  instance's derates to 1.0 (`doc/integration.rst`, Views).
- Test mode has views of its own, `dwc_shift_slow.lib` and `dwc_shift_fast.lib` (and `_min`), with `scan_clk`,
  `scan_in`, `scan_en` and `scan_out` arcs.
- `make handoff-check` compares every port of each view with the netlist's timing and every output with sign-off,
  within 5 ps: largest 4.72 ps (run `b4v`).
- The stand-alone SDCs describe their own mode; `runs/signoff.csv` holds run `b4`'s figures (`signoff run
  --record`, `SIGNOFF PASS`, `lock` passed).

The record is `runs/release_1.0.1.rst`.

Release 1.1 brings the bottom rows of a frame to the floor of an engine that issues in output order. Its RTL change,
after the RTL freeze and for the listed miss of release 1.0, is in the group scheduler (commits `f8d1901` and
`a208b8c`); the changed plan was reviewed once (`doc/design_review.rst`, N1 to N10). Run `b5` is `make signoff` on a
clean clone of commit `3d94917` beside the locked files. It met timing (setup +5.6 ps at SS,
hold +8.8 ps at FF) but failed sign-off's clock check: `former/window[53]` is now a port register, 55.8 ps from the
mean at SS against 46.9 allowed, and 355.8 ps late, over the 350 ps insertion limit (`runs/b5_trial_1.1.rst`). Commit
`b0e59c9` then changed the scheduler's coding, with no change of function, so that the four-state simulation accepts
it. Release 1.1 is therefore neither signed off nor tagged; the RTL on main is its candidate.

## Targets and results

The signed-off block is that of releases 1.0 and 1.0.1 (run `b4`, RTL `ec39916`), and the sign-off rows below are
run `b4`'s. The RTL on main is the release 1.1 candidate: the testbench rows give its figures, and its first closure,
run `b5`, is in `runs/b5_trial_1.1.rst`. Timing figures come from `signoff run` on the extracted routed block; `make
timing` reads the same to 0.1 ps.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput, quarter mix | at most 1.10 | 1.038 (26.291 cycles, 6 lanes); 1.042 in release 1.0 | testbench `workload`, commit `837832e` |
| Latency, 3x3, rows of row steps with input | at most 20 cycles | 18 | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, one channel | at most 20 cycles | 29 at 3x3, 40, 51 and 62 at 5x5 to 9x9, missed; release 1.0: 38 to 101 | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, quarter mix | at most 20 cycles | 348, 623, 810 and 898 at 3x3 to 9x9, missed | testbench `latency`, commit `837832e` |
| Setup, SS, 5% OCV, extracted | 0 ps | +36.1 ps (func), +7,367.0 ps (shift) | `signoff run` |
| Hold, SS, TT and FF | 0 ps | +29.9, +16.9 and +7.8 ps (func), +7.0 ps at FF (shift) | `signoff run` |
| Line-buffer read, macro to window register | one cycle, no exception | +185.7 ps at SS, +340.7 ps at FF | `make timing`, `runs/b4_line_buffer_read_*.rpt` |
| Clock insertion delay | at most 350 ps | 347.1 ps at SS, 238.2 ps at FF | own clock check on the final database |
| Clock skew | at most 80 ps | 63.8 ps at SS, 52.0 ps at FF | as above |
| Clock-pin slew at TT | at most 60 ps | 41.4 ps | `signoff run`, clocks |
| Slew at SS | at most 320 ps | 315.7 ps | `signoff run`, electrical |
| IR drop | at most 3% | 2.08% on VSS, 1.10% on VDD | `signoff run`, ir |
| SLVT share | at most 32% | 25.94% | own check |
| Hold buffers | none | 2,542 after the tree, 23 at global route, 47 in the ECO | stage logs |
| Utilization at the floorplan | 54% | 53.52% (frozen die 236.736 x 157.824 um) | own check |
| Routing | no violation | 0 router violations after the route and the ECO; drc check passed | `signoff run` |
| Liberty views against the netlist and sign-off | each port within 5 ps | 4.72 ps at SS, 2.19 ps at FF (func); 4.27 and 2.03 ps (test mode) | `make handoff-check`, run `b4v` |
| Withdrawn memory shape | in no view | no `fakeram_256x128` in the 17 hand-off files (run `b4v`; 11 in `b4`) | own check |
| CI | about 20 minutes | 2,492 s on commit `b0e59c9` (placement about 1,870 s) and 2,326 s on `ca0e329`, each from a clean clone with an empty HOME; passed. `a45e0b9` failed on the four-state simulation, which `b0e59c9` fixed | `.ci/run` |

## Status

Closed: the closure of every sign-off miss (timing correlation, clock tree, setup, hold and the ECO stage in the
chain, electrical, DRC), the hand-off views with their timing check, the acceptance figures of one `make signoff`
run, the integration notes, release 1.0, and release 1.0.1 (Liberty views set from the block's timing, test-mode
views, their check, the record of run `b4`).

The ECO stage reads the routed SPEF, repairs slew, setup and hold (10 ps of hold margin), splits by the routed SPEF
the far loads of any net still over the slew limit (the resizer re-estimates a net from its global route, which read
255 ps where the extracted wire gave 334 ps in run `b3`), and then routes every signal net again from its guides. An
incremental route on the routed database had stopped on pins without access points (DRT-1231) in cells the ECO had
not touched, a different pin in each attempt; routing from the guides ended clean in run `b4`. The global-route
stage gives a register that the tree builder hung on a branch net a clock buffer of its own (run `b3`: 75.8 ps of
clock-pin slew at TT on `lane_reset/rst_local_n`).

Open:
- Release 1.1: run `b5` of the new scheduler failed sign-off's port skew on `former/window[53]`, a register that is
  now reached from a port and whose clock arrives 355.8 ps late at SS. Its path and branch are still to be read, and
  the release still needs `make signoff` on a clean checkout of main.
- Bottom output rows of a frame miss the 20-cycle bound: 29 cycles at 3x3 for one channel, which is the floor of an
  engine that issues in output order (`18 + 11h`: 29, 40, 51, 62). An engine with a reorder buffer could reach
  `14 + 4(h+1)` (22 to 34), still above 20, and no lane count from 6 to 10 brings 5x5 to 9x9 within it. In the
  quarter mix the flush steps take 9x9 channels first and the others in channel order, which keeps the output
  order of release 1.0 and leaves 3x3 to 7x7 above their floors (Specification, Bottom rows of a frame;
  `runs/flush_latency.rst`). The bound holds for the rows of row steps with input (18 cycles).
- Mutant survivor `commit_rows[4]` stuck at 1: it changes no port; a check on the macro enables catches it but must
  reach inside the design, which the testbench may not do.
- CI takes 39 to 47 minutes (placement time varies with the machine's load), over its aim of 20: placement's two timing passes take 91% of placement, and their
  single-core buffer sweeps 72% (`runs/placement_time.rst`); they set the placement, so they stay.
- The insertion delay at SS has 2.9 ps to spare against 350 ps.
- A stage's content stamp holds its inputs' paths as well as their content, so a build folder used from a checkout
  at another path is built again from synthesis.
- The Liberty views take ideal edges at their pins, so they read a port up to 4.7 ps apart from sign-off (run `b4v`),
  optimistic on setup; `test_mode` has no arcs in any view, since each view ties it.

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
| `make final` | Clock tree, stitching, repair, global and detailed routing, ECO, final database and GDS |
| `make handoff` | GDS, LEF, Liberty of each mode and corner (max and min), netlist, SPEF and SDC in `build/handoff/` |
| `make own-checks` | The project's own checks on the databases in `build/dwc/` |
| `make scan-shift` | The scan shift simulation on the routed netlist |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run`, the acceptance figures (window latencies, line-buffer read), the hand-off check, the own checks and the scan shift |
| `make ci` | The CI sequence, as `.ci/run` calls it |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation,
the flow through global placement and the floorplan check with `signoff run --early`. Each stage is redone when the
content of its inputs changes, and every result is rebuilt from the committed files. `build/` may be a link to a
cache folder. `make signoff` of run `b4` took 3 h 20 min on 8 threads, of which placement 33 minutes, detailed
routing 45 minutes, the ECO 49 minutes and `signoff run` 21 minutes.
