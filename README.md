# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`, with six
lanes of nine multipliers, a line buffer of eight 256x64 SRAM macros and a coefficient store of two more. One layout
is signed off at two speed grades: 1,066 MHz (`clk` at 938 ps, configuration `signoff/dwc.toml`) and 1,200 MHz
(833 ps, `signoff/dwc_1200.toml`), with the same function, cycle counts and port budgets.

<img src="runs/units_b8a.png" width="480" alt="Placed units of run b8a">

Run `b8a` (release 1.2) by unit: line buffer (blue) and coefficient store (purple), with their macros in two rows on
the west side; window former and tap select (green) between the memory rows; lanes (orange); FIFO and requantizers
(red); I/O (teal); control and clock (grey). Its routed layout is `runs/routed_b8a.png`; run `b6`'s (release 1.1)
are `runs/units_b6.png` and `runs/routed_b6.png`, and run `b4`'s (release 1.0) `runs/units_b4.png`,
`runs/routed_b4.png` and the congestion of its global route `runs/congestion_b4.png`.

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

Release 1.2 (tag `v1.2`) adds the 1,200 MHz grade on the same RTL as release 1.1 (`b0e59c9`). The flow builds the
layout against 833 ps, repairs the ECO to 10 ps of setup margin, and moves the last misses of the extracted ECO
database to SLVT in a scripted stage (`flow/scripts/vt.tcl`: 12 cells on run `b8a`). It is backed by run `b8a`, a
clean clone beside the locked files (both limits and the testbench) with an empty `build/`: `make grt
FLOW_THREADS=4` on commit `6cfe643`, then `make signoff THREADS=8`, with routing and the ECO on `ff32e84` and the
Vt stage onwards on `5c7fdc9`; the content stamps showed that no stage's inputs differ from those of `5c7fdc9`.
`signoff run --record` of each grade on that build wrote `runs/signoff.csv` and ended in `SIGNOFF PASS dwc: 28
passed` and `SIGNOFF PASS dwc_1200: 28 passed` (not applicable: frozen, antenna, rebuilt, levels, faults, record),
and a plain `signoff run` of each grade with that file committed (`0500aed`) ended in `SIGNOFF PASS dwc: 29 passed` and `SIGNOFF PASS dwc_1200: 29 passed`, `record` among them. The plain runs inside
`make signoff` were ended by hand once started, since they compared with release 1.1's record, and its hand-off
check, own checks and scan shift were then run as their own targets on the same build: the hand-off check passed at
both grades (every port of the views within 1.47 ps), the scan shift passed (16 chains, 734 bits each), and the own checks failed on one
item, the clock insertion delay at SS, 351.7 ps against 350 ps (below). The record is
`runs/release_1.2.rst`, and the attempts and the before figures are in `runs/speed_grade_1200.rst`.

Run `b5`, the first build of the new RTL with release 1.0's flow (`runs/b5_trial_1.1.rst`), met timing but missed
the clock: 382.1 ps of insertion and 103.8 ps of skew at SS, and a port register 55.8 ps from the mean. The flow of
release 1.1 leaves the weaker buffers out of the tree and splits a clock gate's registers at their gaps (insertion
341.1 ps in `b6`), times the Liberty views at the slews of the constraints' drivers (every port within 1.42 ps of
the netlist, where ideal edges read 5.49 ps on `b5`), and holds the utilization on the frozen outline within one
point of 54% (53.45% on the new netlist).

## Targets and results

The rows below are release 1.2's: the testbench rows from the RTL on main, the sign-off rows from run `b8a`, built
from commit `5c7fdc9` (flow) on release 1.1's RTL, one layout judged at each grade. Release 1.1's figures (run
`b6`) are in `runs/release_1.1.rst` and `runs/release_1.2.rst`, release 1.0's (run `b4`) in `runs/release_1.0.rst`.
Timing figures come from `signoff run` on the extracted routed block; `make timing` reads the same to 0.1 ps.

| Target | Limit | 1,066 MHz (938 ps) | 1,200 MHz (833 ps) | From |
|---|---|---|---|---|
| Throughput, quarter mix | at most 1.10 | 1.038 (26.291 cycles, 6 lanes) | the same cycles | testbench `workload`, commit `837832e` |
| Latency, 3x3, rows of row steps with input | at most 20 cycles | 18 | 18 | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, one channel | at most 20 cycles | 29 at 3x3, 40, 51 and 62 at 5x5 to 9x9, missed, each at the floor of issue in output order (`18 + 11h`) | the same | testbench `latency`, commit `837832e` |
| Latency, bottom rows of a frame, quarter mix | at most 20 cycles | 348, 623, 810 and 898 at 3x3 to 9x9, missed; in-order floors 106, 458, 722 and 898 | the same | testbench `latency`, commit `837832e` |
| Setup, SS, 5% OCV, extracted | 0 ps | +111.1 ps (func), +7,509.9 ps (shift); release 1.1: +1.5 ps | +6.1 ps (func); release 1.1's layout: -103.5 ps | `signoff run`, run `b8a` |
| Hold, SS, TT and FF | 0 ps | +13.2, +13.9 and +9.1 ps (func), +9.1 ps at FF (shift) | the same | `signoff run`, run `b8a` |
| Line-buffer read, macro to window register | one cycle, no exception | +175.1 ps at SS, +334.9 ps at FF | +70.1 ps at SS, +229.9 ps at FF | `make timing`, run `b8a` |
| Clock insertion delay | at most 350 ps | 351.7 ps at SS, missed by 1.7 ps (36 of 10,724 sinks over, the latest `input_stream/beat_data[86]`); 242.4 ps at FF; release 1.1: 341.1 ps at SS | the same tree | own clock check on run `b8a`'s final database |
| Clock skew | at most 80 ps | 75.9 ps at SS, 59.1 ps at FF | the same tree | as above |
| Clock-pin slew at TT | at most 60 ps | 27.1 ps | 27.1 ps | `signoff run`, clocks, run `b8a` |
| Slew at SS | at most 320 ps | 309.9 ps | 309.9 ps | `signoff run`, electrical, run `b8a` |
| IR drop | at most 3% | 2.11% on VSS, 1.06% on VDD (3 mW a memory) | 2.37% on VSS, 1.19% on VDD (3.4 mW a memory) | `signoff run`, ir, run `b8a` |
| Power, workload | none | 99.4 mW | 111.8 mW | `signoff run`, power, run `b8a` |
| SLVT share | at most 32% | 23.87% | the same cells | own check, run `b8a` |
| Hold buffers | none | 2,754 after the tree, 52 at global route, 24 in the ECO | the same | stage logs, run `b8a` |
| Utilization at the floorplan | 54% at RTL freeze | 53.45% on release 1.1's netlist, frozen die 236.736 x 157.824 um | the same | own check, run `b8a` |
| Routing | no violation | 0 router violations after the route and the ECO; drc check passed | the same | `signoff run`, run `b8a` |
| Liberty views against the netlist and sign-off | each port within 5 ps | 1.46 ps at SS, 1.47 ps at FF (func); 1.42 and 1.43 ps (test mode); each at both grades | the same views | `make handoff-check`, run `b8a` |
| Withdrawn memory shape | in no view | no `fakeram_256x128` in the hand-off files | the same | own check, run `b8a` |
| CI | about 20 minutes | 2,401 s on commit `c0d9174`, from a clean clone with an empty HOME, passed; later commits change only the stages after the ECO (`flow/flow.mk`, `vt.tcl`, `final.tcl`), documents and records | | `.ci/run` |

## Status

Closed: the closure of every sign-off miss (timing correlation, clock tree, setup, hold and the ECO stage in the
chain, electrical, DRC), the hand-off views with their timing check, the acceptance figures of one `make signoff`
run, the integration notes, release 1.0, release 1.0.1 (Liberty views set from the block's timing, test-mode
views, their check, the record of run `b4`), release 1.1 (the group scheduler's overlapped row steps, with the
one-channel bottom rows at their in-order floor, signed off in run `b6`), and release 1.2 (the 1,200 MHz grade on
the same layout as the 1,066 MHz grade, both signed off in run `b8a`, with the stage budgets of the Specification's
Speed grades chapter and their review, G1 to G7 in `doc/design_review.rst`).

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
  single-core buffer sweeps 72% (`runs/placement_time.rst`); they set the placement, so they stay. Taking the
  synthesis buffers out before placement cut it from 1,738 to 277 s at 4 threads in attempt 2 of
  `runs/speed_grade_1200.rst`, but left the layout 8 ps short of the global-route margin at 833 ps, so it was not taken.
- Release 1.2 has 6.1 ps of setup to spare at 1,200 MHz (111.1 ps at 1,066 MHz), on the path that was the worst
  of releases 1.0 and 1.1, from the window former's staging select into a window register of row 8. Its launch
  register sits on the free registers' subtree, about 34 ps later than the capturing register (review finding G6),
  and the RTL copies of that select in `runs/rtl_1200/` were worked out but are not in the RTL, since no report
  called for them.
- The clock insertion delay of release 1.2 is 351.7 ps at SS, 1.7 ps over the 350 ps that the own check holds at
  both grades: 36 of 10,724 sinks lie over 350 ps, the latest the input stream's data registers
  (`input_stream/beat_data[86]`), behind their clock gate at the west edge. Skew (75.9 ps), the port skew of
  sign-off (33.4 ps against 41.7 ps at 1,200 MHz) and every sign-off check pass. Release 1.1's tree, built the same
  way on the layout of 938 ps, reached 341.1 ps; the tree was not built again in this release.
- The repair after the tree puts in about 2,750 hold buffers; their causes and what the tree, the chain order or the
  margin could remove are in `runs/hold_buffers_b6.rst`, and none of those remedies was built.
- Run `b7`, the repeat of release 1.1 from its tag, was stopped after detailed routing, which it repeated byte for
  byte; its ECO and sign-off were not run (`runs/release_1.1.rst`).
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
