# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`,
clocked at 1,066 MHz (938 ps), with six lanes of nine multipliers, a line buffer of eight 256x64 SRAM
macros and a coefficient store of two more.

<img src="runs/units_b6.png" width="480" alt="Placed units of run b6">

Run `b6` (release 1.1) by unit: line buffer (blue) and coefficient store (purple), with their macros in two rows on
the west side; window former and tap select (green) between the memory rows; lanes (orange); FIFO and requantizers
(red); I/O (teal); control and clock (grey). Its routed layout is `runs/routed_b6.png`; run `b4`'s (release 1.0) are
`runs/units_b4.png`, `runs/routed_b4.png` and the congestion of its global route `runs/congestion_b4.png`.

## Releases

Release 1.0 is commit `9e79216` (tag `v1.0`), backed by run `b4`: `make signoff` on a clean clone of that commit with
an empty `build/`, 11,980 s at 8 threads, which ended in `SIGNOFF PASS dwc: 28 passed` (not applicable: lock,
frozen, antenna, rebuilt, levels, faults) and `make signoff: failed: none` (hand-off views and their timing check,
own checks, scan shift). A clean checkout of `f692675`, with the locked files beside it, repeated that build once
(run `b4r`, 11,326 s): `SIGNOFF PASS dwc: 29 passed`, `lock` among them, and every figure of run `b4` the same to
the printed digit. `signoff run --release` on `b4`'s build, run once (2,208 s): `SIGNOFF PASS`, nothing open.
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
- The stand-alone SDCs describe their own mode; `runs/signoff.csv` then held run `b4`'s figures (`signoff run
  --record`, `SIGNOFF PASS`, `lock` passed).

The record is `runs/release_1.0.1.rst`.

Release 1.1 (tag `v1.1`) brings the bottom rows of a frame to the floor of an engine that issues in output order. Its
RTL change, after the RTL freeze and for the listed miss of release 1.0, is in the group scheduler (commits `f8d1901`
and `a208b8c`, and `b0e59c9`, a change of coding only); the changed plan was reviewed once (`doc/design_review.rst`,
N1 to N10). It is backed by run `b6`: `make signoff` on a clean clone beside the locked files with an empty `build/`,
at 8 threads. The clone of `6dc3398` built synthesis to placement and was brought to `9d1043e` before the clock
tree, whose flow every later stage ran; no input of synthesis to placement differs between the two. `signoff run`
ended in `SIGNOFF FAIL dwc: 28 passed; failed: record`, the record check failing as it must once figures move, so
`make signoff` ended in `failed: signoff`; its hand-off check, own checks and scan shift passed. `signoff run --record` on
the same build then wrote `runs/signoff.csv` and ended in `SIGNOFF PASS dwc: 28 passed`, and a plain `signoff run`
with that file committed (`4d373eb`) ended in `SIGNOFF PASS dwc: 29 passed` (not applicable: frozen, antenna, rebuilt,
levels, faults), `record` among them, as did `signoff run --release` on that build, with nothing open. The record is
`runs/release_1.1.rst`.

Run `b5`, the first build of the new RTL with release 1.0's flow (`runs/b5_trial_1.1.rst`), met timing but missed
the clock: 382.1 ps of insertion and 103.8 ps of skew at SS, and a port register 55.8 ps from the mean. The flow of
release 1.1 leaves the weaker buffers out of the tree and splits a clock gate's registers at their gaps (insertion
341.1 ps in `b6`), times the Liberty views at the slews of the constraints' drivers (every port within 1.42 ps of
the netlist, where ideal edges read 5.49 ps on `b5`), and holds the utilization on the frozen outline within one
point of 54% (53.45% on the new netlist).

## Targets and results

The rows below are release 1.1's: the testbench rows from the RTL on main, the sign-off rows from run `b6`, built
from commit `9d1043e`, whose RTL and flow main still has. Release 1.0's figures (run `b4`) are in
`runs/release_1.0.rst` and `runs/release_1.1.rst`. Timing figures come from `signoff run` on the extracted routed
block; `make timing` reads the same to 0.1 ps.

| Target | Limit | Measured | From |
|---|---|---|---|
| Throughput, quarter mix | at most 1.10 | 1.038 (26.291 cycles, 6 lanes); 1.042 in release 1.0 | testbench `workload`, commit `837832e` |
| Latency, 3x3, rows of row steps with input | at most 20 cycles | 18 | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, one channel | at most 20 cycles | 29 at 3x3, 40, 51 and 62 at 5x5 to 9x9, missed, each at the floor of issue in output order (`18 + 11h`); release 1.0: 38 to 101 | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, quarter mix | at most 20 cycles | 348, 623, 810 and 898 at 3x3 to 9x9, missed; in-order floors 106, 458, 722 and 898, which 3x3 to 7x7 stay above because the flush steps keep the channel order | testbench `latency`, commit `837832e` |
| Setup, SS, 5% OCV, extracted | 0 ps | +1.5 ps (func), +7,403.0 ps (shift); release 1.0: +36.1 ps | `signoff run`, run `b6` |
| Hold, SS, TT and FF | 0 ps | +29.1, +19.0 and +11.1 ps (func), +11.1 ps at FF (shift) | `signoff run`, run `b6` |
| Line-buffer read, macro to window register | one cycle, no exception | +175.4 ps at SS, +329.6 ps at FF | `make timing`, `runs/b6_line_buffer_read_*.rpt` |
| Clock insertion delay | at most 350 ps | 341.1 ps at SS, 237.1 ps at FF; release 1.0: 347.1 ps at SS | own clock check on run `b6`'s final database |
| Clock skew | at most 80 ps | 71.9 ps at SS, 58.7 ps at FF | as above |
| Clock-pin slew at TT | at most 60 ps | 29.8 ps | `signoff run`, clocks, run `b6` |
| Slew at SS | at most 320 ps | 312.3 ps | `signoff run`, electrical, run `b6` |
| IR drop | at most 3% | 1.67% on VSS, 1.24% on VDD | `signoff run`, ir, run `b6` |
| SLVT share | at most 32% | 23.84% | own check, run `b6` |
| Hold buffers | none | 2,626 after the tree, 12 at global route, 18 in the ECO | stage logs, run `b6` |
| Utilization at the floorplan | 54% at RTL freeze | 53.45% on release 1.1's netlist, frozen die 236.736 x 157.824 um (53.52% in release 1.0) | own check, run `b6` |
| Routing | no violation | 0 router violations after the route and the ECO; drc check passed | `signoff run`, run `b6` |
| Liberty views against the netlist and sign-off | each port within 5 ps | 1.42 ps at SS, 1.35 ps at FF (func); 1.38 and 1.31 ps (test mode); release 1.0.1: 4.72 ps | `make handoff-check`, run `b6` |
| Withdrawn memory shape | in no view | no `fakeram_256x128` in the 17 hand-off files | own check, run `b6` |
| CI | about 20 minutes | 2,223 s on commit `735bf2c` and 2,821 s on `932daaf`, each from a clean clone with an empty HOME, passed; later commits change only documents and records | `.ci/run` |

## Status

Closed: the closure of every sign-off miss (timing correlation, clock tree, setup, hold and the ECO stage in the
chain, electrical, DRC), the hand-off views with their timing check, the acceptance figures of one `make signoff`
run, the integration notes, release 1.0, release 1.0.1 (Liberty views set from the block's timing, test-mode
views, their check, the record of run `b4`), and release 1.1 (the group scheduler's overlapped row steps, with the
one-channel bottom rows at their in-order floor, signed off in run `b6`).

The ECO stage reads the routed SPEF, repairs slew, setup and hold (10 ps of hold margin), splits by the routed SPEF
the far loads of any net still over the slew limit (the resizer re-estimates a net from its global route, which read
255 ps where the extracted wire gave 334 ps in run `b3`), and then routes every signal net again from its guides. An
incremental route on the routed database had stopped on pins without access points (DRT-1231) in cells the ECO had
not touched, a different pin in each attempt; routing from the guides ended clean in run `b4`. The global-route
stage gives a register that the tree builder hung on a branch net a clock buffer of its own (run `b3`: 75.8 ps of
clock-pin slew at TT on `lane_reset/rst_local_n`).

Open:
- Bottom output rows of a frame miss the 20-cycle bound: 29 cycles at 3x3 for one channel, which is the floor of an
  engine that issues in output order (`18 + 11h`: 29, 40, 51, 62). An engine with a reorder buffer could reach
  `14 + 4(h+1)` (22 to 34), still above 20, and no lane count from 6 to 10 brings 5x5 to 9x9 within it. In the
  quarter mix the flush steps take 9x9 channels first and the others in channel order, which keeps the output
  order of release 1.0 and leaves 3x3 to 7x7 above their floors (Specification, Bottom rows of a frame;
  `runs/flush_latency.rst`, whose attempts 2 and 3 were worked out but not built). The bound holds for the rows of
  row steps with input (18 cycles).
- Mutant survivor `commit_rows[4]` stuck at 1: it changes no port; a check on the macro enables catches it but must
  reach inside the design, which the testbench may not do.
- CI takes 37 to 47 minutes (placement time varies with the machine's load), over its aim of 20: placement's two timing passes take 91% of placement, and their
  single-core buffer sweeps 72% (`runs/placement_time.rst`); they set the placement, so they stay.
- Release 1.1 has 1.5 ps of setup to spare at SS (release 1.0: 36.1 ps), on the path that was also release 1.0's
  worst, from the window former's staging select into a window register, and 8.9 ps of insertion delay against
  350 ps. The tree's deepest branches are the window former's gates, whose registers lie in a strip 120 um long
  between the memory rows.
- The trim of the tree's delay buffers counts only buffers whose name starts with `delaybuf`, and the tree builder
  also names some inside a module (`results/delaybuf_0_clk`). On run `b5`'s placement, counting them too left the
  tree as it was (trial e8 in `runs/b5_trial_1.1.rst`), so the flow was left unchanged.
- A stage's content stamp holds its inputs' paths as well as their content, so a build folder used from a checkout
  at another path is built again from synthesis.
- The Liberty views' port arcs are timed at the slews that the constraints' `BUFx2` drivers give at the pins; a
  tile whose drivers give other slews reads them at these. `test_mode` has no arcs in any view, since each view ties
  it.

## Layout of the repository

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, design review table, integration notes (reStructuredText) |
| `rtl/` | SystemVerilog RTL, one module per file, package `dwc_pkg` |
| `model/` | Reference model, a SystemVerilog package that the testbench imports |
| `tb/` | Self-checking top-level testbench |
| `tests/` | Benches of the scan shift and four-state simulations, with small memory models |
| `constraints/` | SDC by mode (`func.sdc`, whose period is the grade's, and `shift.sdc`) and the SDC the flow uses (`flow.sdc`, at 833 ps) |
| `flow/` | Platform setup, ORFS synthesis settings and the OpenROAD stages after synthesis |
| `scripts/` | The project's own checks, the scan shift simulation and the CI sequence |
| `signoff/` | Sign-off configuration of each speed grade (`dwc.toml`, `dwc_1200.toml`), locked limits and the list of open items (`pending`) |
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
| `make handoff` | GDS, LEF, Liberty of each mode and corner (max and min), netlist, SPEF and the SDC of each grade, mode and corner in `build/handoff/` |
| `make stages` | The worst path of each pipeline stage at SS, at each grade's period, in `build/dwc/reports/` |
| `make own-checks` | The project's own checks on the databases in `build/dwc/` |
| `make scan-shift` | The scan shift simulation on the routed netlist |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` of both grades side by side, the acceptance figures (window latencies, line-buffer read, timing of each grade), the hand-off check and the own checks at each grade, and the scan shift |
| `make ci` | The CI sequence, as `.ci/run` calls it |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, the four-state simulation,
the flow through global placement and the floorplan check with `signoff run --early`. Each stage is redone when the
content of its inputs changes, and every result is rebuilt from the committed files. `build/` may be a link to a
cache folder. `make signoff` of run `b4` took 3 h 20 min on 8 threads, of which placement 33 minutes, detailed
routing 45 minutes, the ECO 49 minutes and `signoff run` 21 minutes; in run `b6` placement took 27 minutes,
detailed routing 40 and the ECO 47.
