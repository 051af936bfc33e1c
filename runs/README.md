# Runs

| Run | Commit (RTL) | Stage reached | WNS (ps) | TNS (ps) | Hold | Overflow | DRC | Cell area (um2) | Record |
|---|---|---|---|---|---|---|---|---|---|
| 8-lane first synthesis and placement | `60045c3` | global placement | -115.4 | -140.8 | not run | not run | not run | 12,604 | `first_synthesis.rst`, `placement_reset.rst` |
| 6-lane placement | `746c9ee` | global placement | -139.2 | -810.8 | not run | not run | not run | 11,823 | `placement_reset.rst` |
| 6-lane placement, reset stages, clean checkout | `7bd25d1` | global placement | -35.7 | -166.9 | not run | not run | not run | 11,816 | `placement_reset.rst` |
| `b2`, first full pass | `ec39916` (flow `0481434`) | GDS and full sign-off | -97.0 | -2,133 | -6.7 at FF | 0 | 0 router, 23 KLayout (M6.W.2) | 13,240 | `first_full_pass.rst`, `clock_tree.rst` |
| CTS trials t1 to t14, s1 to s7, on `b2`'s placement | flow of this session | clock tree, repair | not timed | | +18 to +26 after repair (s2, s5 to s7) | | | | `clock_tree_balance.rst` |
| ECO on `b2`'s routed database | `94000c4` | ECO repair, stopped by hand | -97.0 before, +7.7 after repair | | | | | | `timing_correlation.rst` |
| `b3` | `ec39916` (flow `6843dda`) | GDS; ECO stopped on DRT-1231 | +35.6 | 0 | -8.6 at SS, -6.4 at FF | 0 | 0 router | 11,651 at the floorplan | `clock_tree_balance.rst`, `timing_correlation.rst`, `b3_*.rpt` |
| ECO trials on `b3`'s routed database | flow of `9a053d0` and `9e79216` | ECO: incremental route stopped on DRT-1231 twice; routing from the guides reached 2 violations before it was stopped for memory | +35.6 before | | | | | | commit messages |
| Placement timing on `b3`'s grid database | flow of `e200dcb` | global placement, 6 threads, time-stamped log | | | | | | | `placement_time.rst` |
| `b4`, release 1.0 | `ec39916` (flow `9e79216`) | GDS, ECO, hand-off, full sign-off: SIGNOFF PASS | +36.1 | 0 | +7.0 at FF (shift), +7.8 at FF (func) | 0 | 0 router; drc passed | 11,651 at the floorplan | `release_1.0.rst`, `b4_*.rpt` |
| `b4v`, release 1.0.1 views | `ec39916` (flow `f6c509f`) | Liberty views and `make handoff-check` on `b4`'s final database | as `b4` | | | | | as `b4` | `release_1.0.1.rst` |
| `b4r`, repeat of release 1.0 | `ec39916` (flow of `f692675`) | `make signoff` on a clean checkout beside the locked files: SIGNOFF PASS, lock passed | +36.1 | | +7.8 at FF (func), +7.0 at FF (shift) | | drc passed (SIGNOFF PASS) | | `release_1.0.1.rst` |
| `b5`, release 1.1 candidate | `3d94917` | GDS, ECO, `signoff run`: clocks failed (port skew of `former/window[53]`); own checks failed (clock insertion 382.1 ps, skew 103.8 ps, utilization band, four-state), hand-off check failed (5.49 ps) | +5.6 | 0 | +8.8 at FF | 0 | 0 router | 12,579 (sign-off) | `b5_trial_1.1.rst` |
| `b5v`, views of `b5` with the flow of `527c229` | `3d94917` | Liberty views and `make handoff-check` on `b5`'s final database: passed, 1.54 ps at most | as `b5` | | | | | as `b5` | `b5_trial_1.1.rst`, `b5v_handoff_check.txt` |
| Tree trials e1 to e8 on `b5`'s resized database | flows of this session | clock tree to global route, 4 threads | e4: +11.7 at global route | 0 | e4: +10.2 at global route | | | | `b5_trial_1.1.rst` |
| `b6`, release 1.1 | `b0e59c9` (flow `9d1043e`) | `make signoff` on a clean clone beside the locked files: GDS, ECO, hand-off, own checks; `signoff run` failed only on record, `--record` run SIGNOFF PASS | +1.5 | 0 | +11.1 at FF (func and shift) | 0 | 0 router; drc passed | 12,601 (sign-off) | `release_1.1.rst`, `b6_*.rpt` |
| `b6` at 833 ps | as `b6` | `signoff run` of the 1,200 MHz grade on `b6`'s final database: timing, power, IR | -103.5 | -5,575.6 | +11.1 at FF | | | as `b6` | `speed_grade_1200.rst` |
| `b7`, repeat of release 1.1 from tag `v1.1` | `b0e59c9` (flow `9d1043e`) | `make signoff` on a clean clone, stopped by hand after detailed routing; the same as `b6` byte for byte to the routed SPEF | as `b6` | | | 0 | 0 router | as `b6` | `release_1.1.rst` |
| `b8a`, release 1.2 | `b0e59c9` (flow `5c7fdc9`) | flow built at 833 ps; global route at 4 threads, then `make signoff` at 8; `signoff run --record` of both grades SIGNOFF PASS, then plain runs with the record committed SIGNOFF PASS (29 passed each); own clock check failed (insertion 351.7 ps) | +111.1 at 938 ps, +6.1 at 833 ps | | +9.1 at FF (func and shift) | 0 | 0 router; drc passed | 12,614.5 placed (11,627.9 at the floorplan) | `speed_grade_1200.rst`, `release_1.2.rst`, `b8a_*.rpt`, `b8a_stages_*.txt` |
| `b8b`, attempt 2 | `b0e59c9` (flow of `6cfe643` with `remove_buffers` before placement) | global route, 4 threads | +2.2 at 833 ps after the global-route repair | | | 0 | | | `speed_grade_1200.rst` |
| `b8c`, attempt 3 | the RTL copies of `runs/rtl_1200/` (flow `3aa8144`) | global route, 4 threads | +10.2 at 833 ps after the global-route repair | | | 0 | | | `speed_grade_1200.rst` |
| `b9`, release 1.3 | `b0e59c9` (flow `0a20cf7`) | `make signoff THREADS=8` on a clean clone beside the locked files; `signoff run --record` of both grades SIGNOFF PASS (28 passed each); the plain runs inside `make signoff` SIGNOFF PASS (29 passed each, `record` against release 1.2's within its tolerances); hand-off check, own checks (insertion 348.7 ps, skew 69.5 ps at SS) and scan shift passed | +118.4 at 938 ps, +13.4 at 833 ps | 0 | +9.2 at FF (func and shift) | 0 | 0 router; drc passed | 12,518.7 placed | `release_1.3.rst`, `b9_*.rpt`, `b9_clock_final_*.txt`, `b9_census_fast.txt` |
| Tree and chain trials e1 to h8 on `b8a`'s placed database | flows of this session (`4333477` to `9fe7cd2`) | clock tree to global route, 4 threads (h4 at 8) | h6: +11.1 at 833 ps after the global-route repair; h8: +10.0 | | h6: 1,058 hold buffers at repair and 109 at global route; h8: 838 and 100 | | | | `release_1.3.rst` |
| `b10`, flow of main | `b0e59c9` (flow `38512ff`) | `make final` at 8 threads on a clean clone beside the locked files: GDS, 0 router violations after route and ECO; `signoff run --record` of both grades SIGNOFF OPEN (27 passed each, open: goals); `make signoff THREADS=8` on its build SIGNOFF OPEN at both grades (28 passed each, `record` among them, open: the window-latency goals), hand-off check, own checks (insertion 342.8 ps, skew 66.1 ps at SS) and scan shift passed, `latency-bound` its listed miss | +108.8 at 938 ps, +3.8 at 833 ps | 0 | 838 hold buffers at repair, 100 at global route, 99 in the ECO (1,037); +7.6 at FF (func and shift) | 0 | 0 router; drc passed | 12,487.5 placed | `routed_b10.png`, `units_b10.png`, `b10_*.rpt`, `b10_timing.txt`, `b10_signoff.txt`, `b10_clock_final_*.txt`, `b10_census_fast.txt` |
| Hold from global route to the routed database, run `b10` | `b0e59c9` (flow `c79833d`) | `make hold-compare` on run `b10`'s `grt.odb` (estimate) and `route.odb` (`route.spef`), SS and FF | | | routed: 66 endpoints within 10 ps at FF, 3 below 0, worst -12.90 ps at SS; global route: none within 10 ps | | | | `b10_eco_hold.rst` |

WNS and TNS are setup at the slow corner (WC libraries, 5% derates, 28 ps uncertainty), with ideal clocks after the placer's
own repair for the placement rows, and from `signoff run` on the extracted routed block for `b2`. Cell area is the standard-cell area after the scan swap, without macros (7,022 um2 for the ten macros).
`placed_6lanes.png` is the placement of the 6-lane run with reset stages. The `7bd25d1` row ran from a clean checkout with an
empty HOME, as CI runs (synthesis 161 s, scan 11 s, floorplan 9 s, grid 49 s, placement 1,618 s at 8 threads).
`routed_dwc.png` is the routed block of run `b2`. `signoff.csv` held the figures of run `b6`'s sign-off (release 1.1), written by `signoff run --record` on its build, from commit `4d373eb` to `0500aed`, and run `b4`'s before. `routed_b4.png`, `units_b4.png` and `congestion_b4.png` are pictures of run `b4`, and `routed_b6.png` and `units_b6.png` of run `b6`, written by the flow's final stage.
`routed_b8a.png`, `units_b8a.png`, `b8a_*.rpt` and `b8a_stages_*.txt` were written by run `b8a`'s final, timing and
stage-table steps (`make timing`, `make stages`) and copied here. `routed_b9.png`, `units_b9.png` and `b9_*.rpt`
come from run `b9`'s final and timing steps, and `b9_clock_final_*.txt` and `b9_census_fast.txt` from
`flow/scripts/clock_report.tcl` and `flow/scripts/hold_census.tcl` on its databases (shortened); `signoff.csv` held
run `b8a`'s figures at both grades from `0500aed` and now holds run `b9`'s. `routed_b10.png` and `units_b10.png` come from run `b10`'s final stage, `b10_*.rpt` and `b10_timing.txt` from its timing step, `b10_clock_final_*.txt` and `b10_census_fast.txt` from `flow/scripts/clock_report.tcl` and `flow/scripts/hold_census.tcl` on its databases (`make census`; the census without its rows of single input-port buffers), and `b10_signoff.txt` is the checks, goals and verdict lines of its `make signoff`; `signoff.csv` now holds run `b10`'s figures, written by `signoff run --record` (`7bffc8a`).
