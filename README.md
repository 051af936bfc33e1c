# DWC engine

A mixed-kernel depthwise convolution engine for one tile of a phone NPU. It takes INT8 activations on a
128-bit AXI4-Stream port, convolves each of up to 32 channels with its own 3x3, 5x5, 7x7 or 9x9 kernel,
requantizes to INT8 and sends the result on a second 128-bit stream. It is one flat ASAP7 block, `dwc`, with six
lanes of nine multipliers, a line buffer of eight 256x64 SRAM macros and a coefficient store of two more. One layout
serves two speed grades: 1,066 MHz (`clk` at 938 ps, configuration `signoff/dwc.toml`) and 1,200 MHz
(833 ps, `signoff/dwc_1200.toml`), with the same function, cycle counts and port budgets. It is not signed off: the
window-latency goals of both grades stand in `signoff/pending` (Status). Release 1.3 passed sign-off under the
limits that were in force before then.

<img src="runs/units_b10.png" width="480" alt="Placed units of run b10">

Run `b10` (the layout of main) by unit: line buffer (blue) and coefficient store (purple), with their macros in two
rows on the west side; window former and tap select (green) between the memory rows; lanes (orange); FIFO and
requantizers (red); I/O (teal); control and clock (grey). Its routed layout is `runs/routed_b10.png`. Run `b9`'s
(release 1.3) are `runs/units_b9.png` and `runs/routed_b9.png`, run `b8a`'s (release 1.2) `runs/units_b8a.png` and
`runs/routed_b8a.png`, run `b6`'s (release 1.1) `runs/units_b6.png` and `runs/routed_b6.png`, and run `b4`'s
(release 1.0) `runs/units_b4.png`, `runs/routed_b4.png` and the congestion of its global route
`runs/congestion_b4.png`.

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

Release 1.3 (tag `v1.3`, commit `0a20cf7`) builds the clock tree and the scan chains again on release 1.2's RTL,
with the function unchanged. After the tree is built, the input stream's clock gates are moved on the tree 50 ps
ahead of the mean clock arrival, the memory drivers 25 ps, and late gates and free leaves towards the mean; the
chains take the flops by clock branch and leaf, from the latest clock at FF; the repair after the tree holds 10 ps
of hold margin; and drivers over 140 ps of slew take the next drive. The plan was reviewed once
(`doc/design_review.rst`, K1 to K9). It is backed by run `b9`: `make signoff THREADS=8` on a clean clone of
`0a20cf7` beside the locked files with an empty `build/`, started once and run to its end. Its databases from
synthesis to placement are byte for byte those of run `b8a`. `signoff run --record` of each grade on that build
wrote `runs/signoff.csv` and ended in `SIGNOFF PASS dwc: 28 passed` and `SIGNOFF PASS dwc_1200: 28 passed` (not
applicable: frozen, antenna, rebuilt, levels, faults, record). A plain run of each grade with that record committed (`f0fde54`) ended in
`SIGNOFF PASS dwc: 29 passed` and `SIGNOFF PASS dwc_1200: 29 passed`. The plain `signoff run` of each grade inside `make
signoff`, which compared with release 1.2's record within its tolerances, ended in `SIGNOFF PASS dwc: 29 passed`
and `SIGNOFF PASS dwc_1200: 29 passed`, `record` among them, and `make signoff` ended in `failed: none`: the
hand-off check, the own checks at both grades and the scan shift (16 chains, 734 bits each) passed. The clock
insertion delay is 348.7 ps at SS (release 1.2: 351.7 ps), setup at 1,200 MHz +13.4 ps (release 1.2: +6.1 ps), and
the hold buffers 1,406 in all (release 1.2: 2,830). The record is `runs/release_1.3.rst`, with the trials on run
`b8a`'s placement.

After the release, commit `9fe7cd2` takes the chains' branches by bands from the latest clock (K7), repairs hold
again after the repair stage's legalization (K9), and keeps a tree move from an instance that carries another
branch. On run `b8a`'s placement (trial `h8`) that gave 838 hold buffers at the repair and 100 at global route,
against release 1.3's 1,058 and 109, and 357.4 ps at the tree stage against 360.1 ps.

Run `b10` built that flow on release 1.3's RTL to GDS: `make final` at 8 threads on a clean clone of `38512ff`
beside the locked files, with an empty `build/`. Synthesis to the tree's global route repeated trial `h8`: 357.4 ps
at the tree stage, and 838 hold buffers at the repair and 100 at global route. Detailed routing and the ECO ended
at 0 violations. The ECO added 99 hold buffers, from -12.9 ps of hold on the extracted database, so the total is
1,037 against release 1.3's 1,406. The Vt stage moved no cell. On that build, `signoff run --record` of each grade
(checkout at `1e7549d`) wrote `runs/signoff.csv` (`7bffc8a`) and ended in `SIGNOFF OPEN dwc (not signed off): 27
passed; open: goals` and the same for `dwc_1200`. Then `make signoff THREADS=8` with that record committed (checkout
at `7bffc8a`; its stages up to the views were already built, so it ran the sign-off, 58 minutes) ended in `SIGNOFF
OPEN dwc (not signed off): 28 passed; open: goals` and `SIGNOFF OPEN dwc_1200 (not signed off): 28 passed; open:
goals`, `record` among the passed, and in `make signoff: failed: none`: the hand-off check, the own checks at both
grades and the scan shift passed, and `latency-bound` ended as its listed miss. The only items open are the seven
window-latency goals of each grade, which stand in `signoff/pending`. Setup is +108.8 ps at SS at 1,066 MHz and
+3.8 ps at 1,200 MHz, and hold +25.5, +15.5 and +7.6 ps at SS, TT and FF. The verdict lines are
`runs/b10_signoff.txt`, and the pictures `runs/routed_b10.png` and `runs/units_b10.png`.

The locked limits now hold the window latency to the bound of the requirements with nothing deducted: the worst
output beat of the rows of row steps with input at most 20, 22, 25 and 28 cycles for 3x3 to 9x9, and the bottom rows
of a frame to the same bounds from the frame's last input beat (Interface, Throughput and latency). Releases 1.0 to
1.3 deducted `P(k)-1` cycles for each lane group that waited on the beat. The RTL, unchanged, meets the new bound
only for the rows with input at 3x3, so the goals of 5x5 to 9x9 and of the bottom rows stand in `signoff/pending`
(Status).

Run `b5`, the first build of the new RTL with release 1.0's flow (`runs/b5_trial_1.1.rst`), met timing but missed
the clock: 382.1 ps of insertion and 103.8 ps of skew at SS, and a port register 55.8 ps from the mean. The flow of
release 1.1 leaves the weaker buffers out of the tree and splits a clock gate's registers at their gaps (insertion
341.1 ps in `b6`), times the Liberty views at the slews of the constraints' drivers (every port within 1.42 ps of
the netlist, where ideal edges read 5.49 ps on `b5`), and holds the utilization on the frozen outline within one
point of 54% (53.45% on the new netlist).

## Targets and results

The rows below are those of main: the testbench rows from the RTL on main, the layout rows from run `b10`, the flow
of main (`38512ff`) built on release 1.1's RTL, one layout judged at each grade. Release 1.3's figures (run `b9`)
stand beside those that moved; release 1.2's (run `b8a`) are in `runs/release_1.3.rst`, release 1.1's (run `b6`)
in `runs/release_1.1.rst` and `runs/release_1.2.rst`, release 1.0's (run `b4`) in `runs/release_1.0.rst`. Timing
figures come from `signoff run` on the extracted routed block; `make timing` reads the same to 0.1 ps. `make
signoff` on main at `7bffc8a` found every stage of run `b10` up to date and rebuilt none.

| Target | Limit | 1,066 MHz (938 ps) | 1,200 MHz (833 ps) | From |
|---|---|---|---|---|
| Throughput, quarter mix | at most 1.10 | 1.038 (26.291 cycles, 6 lanes) | the same cycles | testbench `workload`, commit `837832e` |
| Latency, 3x3, rows of row steps with input | at most 20 cycles | 18 (output beats 0 to 3: 15, 16, 15, 18) | the same cycles | testbench `latency`, commit `9294d4c` |
| Latency, 5x5, rows of row steps with input | at most 22 cycles | 26 (17, 20, 17, 26), missed | the same cycles | as above |
| Latency, 7x7, rows of row steps with input | at most 25 cycles | 38 (20, 26, 20, 38), missed | the same cycles | as above |
| Latency, 9x9, rows of row steps with input | at most 28 cycles | 50 (23, 32, 23, 50), missed | the same cycles | as above |
| Latency, bottom rows of a frame, one channel | at most 20, 22, 25 and 28 cycles | 29, 92, 236 and 446 at 3x3 to 9x9, missed, each at the floor of issue in output order (`14 + P(k)(4 + 11h)`) | the same cycles | as above |
| Latency, bottom rows of a frame, quarter mix | at most 20, 22, 25 and 28 cycles | 1,623, 3,240, 4,626 and 5,418 at 3x3 to 9x9, missed; in-order floors 138, 1,986, 3,834 and 5,418 | the same cycles | as above |
| Setup, SS, 5% OCV, extracted | 0 ps | +108.8 ps (func), +7,512.9 ps (shift); release 1.3: +118.4 ps | +3.8 ps (func); release 1.3: +13.4 ps | `signoff run`, run `b10` |
| Hold, SS, TT and FF | 0 ps | +25.5, +15.5 and +7.6 ps (func), +24.5, +15.5 and +7.6 ps (shift); release 1.3: +18.8, +16.9 and +9.2 ps | the same | `signoff run`, run `b10` |
| Line-buffer read, macro to window register | one cycle, no exception | +197.7 ps at SS, +347.7 ps at FF; release 1.3: +190.6 ps at SS | +92.7 ps at SS, +242.7 ps at FF; release 1.3: +85.6 ps at SS | `make timing`, run `b10` |
| Clock insertion delay | at most 350 ps | 342.8 ps at SS (the latest `former/g_row[7].ahead_register[62]`, a gated register), 235.9 ps at FF; release 1.3: 348.7 ps at SS | the same tree | `flow/scripts/clock_report.tcl` on run `b10`'s final database; own clock check passed at both grades |
| Clock skew | at most 80 ps | 66.1 ps at SS, 51.3 ps at FF; release 1.3: 69.5 and 53.6 ps | the same tree | as above |
| Port skew | at most 46.9 ps (41.7 ps at 1,200 MHz) | 30.7 ps at SS; release 1.3: 31.4 ps | 30.7 ps | `signoff run`, clocks, run `b10` |
| Clock-pin slew at TT | at most 60 ps | 27.7 ps | 27.7 ps | `signoff run`, clocks, run `b10` |
| Slew at SS | at most 320 ps | 299.6 ps; release 1.3: 292.8 ps | 299.6 ps | `signoff run`, electrical, run `b10` |
| IR drop | at most 3% | 2.16% on VSS, 1.11% on VDD (3 mW a memory) | 2.43% on VSS, 1.25% on VDD (3.4 mW a memory) | `signoff run`, ir, run `b10` |
| Power, workload | none | 99.5 mW; release 1.3: 99.8 mW | 112.0 mW; release 1.3: 112.3 mW | `signoff run`, power, run `b10` |
| Cells and cell area | none | 87,750 cells, 12,487.5 um2; release 1.3: 88,148 and 12,518.7 um2 | the same | `signoff run`, run `b10` |
| SLVT share | at most 32% | 24.38%; release 1.3: 24.30% | the same cells | own check, run `b10` |
| Hold buffers | at most 1,000 after the tree | 838 after the tree, 100 at global route, 99 in the ECO (1,037, 75.6 um2), missed; release 1.3: 1,058, 109 and 239 (1,406, 102.5 um2) | the same | stage logs and `flow/scripts/hold_census.tcl`, run `b10` |
| Utilization at the floorplan | 54% at RTL freeze | 53.45% on release 1.1's netlist, frozen die 236.736 x 157.824 um | the same | own check, run `b10` |
| Routing | no violation | 0 router violations after the route and the ECO; drc check passed | the same | `signoff run`, run `b10` |
| Liberty views against the netlist and sign-off | each port within 5 ps | 1.51 ps at SS, 1.44 ps at FF (func); 1.46 and 1.40 ps (test mode); each at both grades | the same views | `make handoff-check`, run `b10` |
| Withdrawn memory shape | in no view | no `fakeram_256x128` in the hand-off files | the same | own check, run `b10` |
| Scan shift | every chain | 16 chains of 669 or 670 flops, 734 bits each through every chain | | `make scan-shift`, run `b10` |
| CI | about 20 minutes | 1,707 s on commit `0a20cf7`, from a clean clone with an empty HOME, passed; later commits add the `latency_bound` run beside placement; on `2738bed` it passed in 2,778 s (placement 2,445 s at 8 threads) beside two timing sessions of 2 threads, not timed alone; on `c42012c`, alone on the machine, in 2,476 s (placement 2,052 s) | | `.ci/run` |

## Status

Closed: the closure of every sign-off miss (timing correlation, clock tree, setup, hold and the ECO stage in the
chain, electrical, DRC), the hand-off views with their timing check, the acceptance figures of one `make signoff`
run, the integration notes, release 1.0, release 1.0.1 (Liberty views set from the block's timing, test-mode
views, their check, the record of run `b4`), release 1.1 (the group scheduler's overlapped row steps, with the
one-channel bottom rows at their in-order floor, which passed sign-off in run `b6` under the limits of its
release), release 1.2 (the 1,200 MHz grade on the same layout as the 1,066 MHz grade, both of which passed
sign-off in run `b8a` under the limits of its release) and release 1.3 (the clock tree within 350 ps at SS,
348.7 ps, the chains by clock branch and leaf, and 13.4 ps of setup at 1,200 MHz, which passed sign-off in run
`b9` under the limits of its release, with the plan's review K1 to K9 in `doc/design_review.rst`).

The ECO stage reads the routed SPEF, repairs slew, setup and hold (10 ps of hold margin), splits by the routed SPEF
the far loads of any net still over the slew limit (the resizer re-estimates a net from its global route, which read
255 ps where the extracted wire gave 334 ps in run `b3`), and then routes every signal net again from its guides. An
incremental route on the routed database had stopped on pins without access points (DRT-1231) in cells the ECO had
not touched, a different pin in each attempt; routing from the guides ended clean in run `b4`. The global-route
stage gives a register that the tree builder hung on a branch net a clock buffer of its own (run `b3`: 75.8 ps of
clock-pin slew at TT on `lane_reset/rst_local_n`).

The testbench run `malformed` sends a valid configuration packet straight after each kind of bad packet that ends
on `in_tlast` (bad header, too long, and too short with 0 to 3 and 4 to 10 coefficient beats), once after
`cfg_error` has risen and once without waiting for it. `cfg_error` must be low four cycles after the
valid packet's last beat, and the frame after it is checked against the model.

Open:
- The block is not signed off. `make signoff` on run `b10`'s build ended in `SIGNOFF OPEN` at both grades, with the
  window-latency goals (below) as the only open items. Its setup margin at 1,200 MHz is +3.8 ps at SS, against
  release 1.3's +13.4 ps (G6 below).
- The hold buffers after the tree are 1,037 in run `b10` (838 at the repair, 100 at global route, 99 in the ECO)
  against an aim of at most 1,000 (release 1.3: 1,406). At FF the repair's stand on the input ports (279 buffers on
  236 load pins, 256 of them on the input stream's) and between branches of the tree (549 buffers on 588 load pins
  that the census puts down to skew, 377 of them between gated branches), on data and scan paths alike
  (`runs/b10_census_fast.txt`). The ECO's 99 came from -12.9 ps of hold on the extracted database. The clock tree
  reads faster extracted than on the global-route estimate, by 17.0 ps at the mean arrival at FF (25.8 ps at SS),
  and less at the late branches that capture, so 66 endpoints fell within the 10 ps margin at FF
  (`runs/b10_eco_hold.rst`, `make hold-compare`).
- The insertion delay is 342.8 ps at SS in run `b10` (7.2 ps to spare; release 1.3: 348.7 ps, 1.3 ps to spare),
  where the plan asked for a stated margin. Its latest sink is a gated register of the window former,
  `former/g_row[7].ahead_register[62]` (`runs/b10_clock_final_slow.txt`). The tree stage read 357.4 ps, 0.4 ps over
  the 357 ps that the Specification allows for a final 350 ps.
- The free registers keep their own subtree, which leaves the trunk beside the root (review finding G6): in trials
  `f1` to `g4` clusters of them on the gates' tree became the latest sinks (367.9 ps at the tree stage) and did not
  lower the hold buffers. The staging-select path, the worst at 1,200 MHz in release 1.3 (+13.4 ps), launched from
  that subtree 35.1 ps after its capturing register. In run `b10` it is the worst again, `former/staging_read_select[9]`
  to `former/window[999]` at +3.8 ps, its launch clock 42.6 ps after its capture clock
  (`runs/b10_setup_1200_func_slow.rpt`).
- Review findings K1 (a lead of about 59 ps for the input stream at SS), K2 (a check of each moved group's lead),
  K4 (a skew check in the tree stage) and K8 (a hold margin taken from all endpoints, both modes and both corners)
  are open; `doc/design_review.rst` gives each case.
- The window latency of the rows of row steps with input misses its bound at 5x5 to 9x9: 26, 38 and 50 cycles
  against 22, 25 and 28, with nothing deducted (3x3: 18 against 20). A lane group issues only once its whole window
  is present and its passes issue together, so every pass of the lane groups that wait on an input beat follows
  it, where only the passes that read the newest window row need it. Meeting the bound would take a partial sum
  for each waiting lane group in every lane and a second pass over their newest rows (Specification, Pipeline;
  `runs/window_latency.rst`). It stands in `signoff/pending`, and the testbench run `latency_bound`
  (`make latency-bound`) fails on it as a listed miss.
- Bottom output rows of a frame miss the same bound for every kernel: 29, 92, 236 and 446 cycles for one channel of
  3x3 to 9x9, the floor of an engine that issues in output order (`14 + P(k)(4 + 11h)`). An engine with a reorder
  buffer could reach `14 + 4P(k)(h+1)` (22, 50, 110 and 194), still above the bound, and no lane count from 6 to
  10 brings 5x5 to 9x9 within it. In the quarter mix the worst bottom rows take 1,623, 3,240, 4,626 and 5,418
  cycles from the frame's last beat: the flush steps take 9x9 channels first and the others in channel order,
  which keeps the output order of release 1.0 and leaves 3x3 to 7x7 above their floors (Specification, Bottom rows
  of a frame; `runs/flush_latency.rst`, whose attempts 2 and 3 were worked out but not built).
- Mutant survivor `commit_rows[4]` stuck at 1: it changes no port; a check on the macro enables catches it but must
  reach inside the design, which the testbench may not do.
- CI takes 1,707 s on commit `0a20cf7`, 2,778 s on `2738bed` (not alone on the machine) and 2,476 s on `c42012c`
  (placement 2,052 s), over its aim of 20 minutes: placement's two timing passes take most of it
  (`runs/placement_time.rst`). Taking the synthesis buffers out before placement cut placement from 1,738 to 277 s
  at 4 threads in attempt 2 of `runs/speed_grade_1200.rst`, but left the layout 8 ps short of the global-route
  margin at 833 ps, so it was not taken.
- Run `b7`, the repeat of release 1.1 from its tag, was stopped after detailed routing, which it repeated byte for
  byte; its ECO and sign-off were not run (`runs/release_1.1.rst`).
- The trim of the tree's delay buffers counts only buffers whose name starts with `delaybuf`, and the tree builder
  also names some inside a module (`results/delaybuf_0_clk`). On run `b5`'s placement, counting them too left the
  tree as it was (trial e8 in `runs/b5_trial_1.1.rst`), so the flow was left unchanged.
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
| `tests/` | Benches of the scan shift and four-state simulations, with small memory models, and the cell models of the testbench run `latency_bound` |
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
| `make latency-bound` | The testbench run `latency_bound`, which holds the window latency of each kernel to its bound; a listed miss while `signoff/pending` has its row |
| `make place` | Platform copy, synthesis, scan swap, floorplan, power grid and global placement in `build/dwc/` |
| `make place-check` | Floorplan and scan targets on the placed database, and `signoff run --early` on it |
| `make final` | Clock tree, stitching, repair, global and detailed routing, ECO, final database and GDS |
| `make handoff` | GDS, LEF, Liberty of each mode and corner (max and min), netlist, SPEF and the SDC of each grade, mode and corner in `build/handoff/` |
| `make stages` | The worst path of each pipeline stage at SS, at each grade's period, in `build/dwc/reports/` |
| `make census` | Hold buffers of each stage by cause and unit, and clock arrival by branch on the tree stage's and the final database, at SS and FF, in `build/dwc/reports/` |
| `make hold-compare` | Hold paths within 30 ps on the global-route database with its estimate and on the routed database with its SPEF, at SS and FF, and their change endpoint by endpoint (data, launch clock, capture clock) |
| `make own-checks` | The project's own checks on the databases in `build/dwc/` |
| `make scan-shift` | The scan shift simulation on the routed netlist |
| `make signoff` | Everything from a clean checkout to GDS, then `signoff run` of both grades side by side, the acceptance figures (window latencies, line-buffer read, timing of each grade), the hand-off check and the own checks at each grade, and the scan shift |
| `make ci` | The CI sequence, as `.ci/run` calls it |

The test command is `make ci`: `signoff run --only lock,design,bench,coverage,mutants`, `make latency-bound`, the four-state simulation,
the flow through global placement and the floorplan check with `signoff run --early`. Each stage is redone when the
content of its inputs changes, and every result is rebuilt from the committed files. `build/` may be a link to a
cache folder. `make signoff` of run `b4` took 3 h 20 min on 8 threads, of which placement 33 minutes, detailed
routing 45 minutes, the ECO 49 minutes and `signoff run` 21 minutes; in run `b6` placement took 27 minutes,
detailed routing 40 and the ECO 47, and in run `b9` placement 23, detailed routing 38 and the ECO 38.
