Run ``b5``: first closure of the release 1.1 RTL
================================================

Run ``b5`` is ``make signoff`` on a clean clone of commit ``3d94917``, the
group scheduler of release 1.1 with the testbench that holds the bottom rows
to their new figures, beside the locked files, with an empty ``build/``, at 8
threads. It began at 02:30 and reached ``signoff run`` at about 05:25. It is
not a release run: the four-state simulation of the project's own checks does
not accept the RTL of that commit (fixed in ``b0e59c9``, a change of coding
only), and the sign-off run failed on the clock check below.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - ``b4`` (s)
     - ``b5`` (s)
     - ``b5``
   * - Synthesis
     - 203
     - 194
     - 83,922 cells by sign-off's count (83,968 in ``b4``)
   * - Placement
     - 2,008
     - 2,126
     -
   * - Resize, clock tree, stitch, repair
     - 639
     - 600
     - 2,740 hold buffers in repair (2,542 in ``b4``)
   * - Global route
     - 348
     - 334
     - 89 hold buffers (23); +10.1 ps setup, +10.0 ps hold with global-route parasitics
   * - Detailed route
     - 2,693
     - 3,027
     - 0 violations
   * - ECO
     - 2,936
     - 2,864
     - Before: -17.4 ps setup, -6.2 ps hold with the routed SPEF; 77 hold buffers (47); after: +4.7 ps, +10.0 ps
   * - Final
     - 216
     - 211
     -

Timing
------

From ``make timing`` on the final database, as sign-off reads it:

.. code-block:: text

   timing: func  slow setup      5.6 ps, TNS       0.0 ps, hold    14.6 ps, TNS      0.0 ps, line-buffer read 154.335205 ps
   timing: func  fast setup    268.0 ps, TNS       0.0 ps, hold     8.8 ps, TNS      0.0 ps, line-buffer read 326.776489 ps
   timing: shift slow setup   7407.7 ps, TNS       0.0 ps, hold    13.7 ps, TNS      0.0 ps
   timing: shift fast setup   7654.0 ps, TNS       0.0 ps, hold     8.8 ps, TNS      0.0 ps

Setup at SS fell from +36.1 ps to +5.6 ps, and the line-buffer read from
+185.7 ps to +154.3 ps; hold held.

Sign-off
--------

``signoff run`` passed lock, placement, size, structure, grid, crossings,
design, equivalence, macros, bench, coverage, LVS, parasitics, electrical,
corners, slack, rtl, exceptions, constrained, sdc, power and routing, and
failed clocks:

.. code-block:: text

   FAIL  clocks       7 of 10 items passed, 780 s
           fail port_skew/func/SS/clk: 0.055791 ns (at most 0.0469), former/window[53]$_DFF_P_/CLK at 0.3558, mean 0.3; 2 of 308 port registers over
           fail port_skew/func/TT/clk: 0.049704 ns (at most 0.0469), former/window[53]$_DFF_P_/CLK at 0.2844, mean 0.2347; 2 of 308 port registers over
           fail port_skew/func/FF/clk: 0.047051 ns (at most 0.0469), former/window[53]$_DFF_P_/CLK at 0.2473, mean 0.2002; 1 of 308 port registers over

A window register now counts as a port register, with its clock 355.8 ps
late at SS, which is also over the insertion limit of 350 ps. The run then
ended in ``SIGNOFF FAIL dwc (not signed off): 27 passed; failed: clocks,
record``, with IR drop, gate simulation, DRC and mutants passed. The record
check failed as it should once figures move: setup +5.6 ps against +36.1 ps
recorded, wire length 753,710 um against 722,079 um, and the new figure
``bench_flush_latency_cycles`` (898), which is not in ``signoff.csv``. Cell
area was 12,579 um2 (12,566 in ``b4``) and power 98.3 mW (98.1).

The rest of ``make signoff``
----------------------------

The steps after ``signoff run`` ended before the scan shift, when the session
stopped. Read from the log the next day:

.. code-block:: text

   handoff-check: failed: view_func_slow view_shift_slow
     miss: in_tdata[48] max: view 7755.11 ps, netlist 7750.02 ps   (test mode, SS; 5.49 ps at most)
   miss: utilization 53.45% outside 53.5 to 54.5%
   clock: slow corner, 10724 sinks (10 macros), late latency 278.3 to 382.1 ps, early from 239.5 ps
   clock: latest former/window[38]$_DFF_P_/CLK, earliest lanes[2].unit/products[56]$_DFF_P_/CLK
   miss: insertion 382.1 ps over 350 ps
   miss: skew 103.8 ps over 80 ps
   clock: fast corner, 10724 sinks (10 macros), late latency 184.9 to 265.1 ps, early from 160.2 ps
   miss: skew 80.2 ps over 80 ps
   fourstate: rtl/group_scheduler.sv:315: error: A reference to a net or variable (`s') is not allowed in a constant expression.
   own checks: 7 run, failed: own-utilization own-clock own-fourstate

Diagnosis
---------

Clock. 1,230 sinks ended over 350 ps at SS, all in the west of the block:
the window former (326) and the line buffer (904). The tree stage's
placement estimate had put the same sinks within its target (364 ps, the
deepest branch without delay buffers, 362.9 ps in ``b4``). Stage by stage on
the branch of ``former/window[38]``, placement estimate after the tree against
the extracted final database:

.. list-table::
   :header-rows: 1

   * - Pin
     - Cell, place (um)
     - After the tree (ps)
     - Final (ps)
   * - ``clkbuf_0_core_clk/A``
     - BUFx16f, (120.8, 85.6)
     - 124.2
     - 106.2
   * - ``delaybuf_43_clk/A``
     - BUFx16f, (65.2, 84.5)
     - 180.0
     - 157.0
   * - ``delaybuf_32_clk/A``
     - BUFx16f, (36.3, 78.0)
     - 229.0
     - 209.0
   * - ``clkbuf_leaf_0_core_clk/A``
     - BUFx8, (34.6, 51.0)
     - 259.6
     - 255.7
   * - gate ``former/g_row[0].window_gate``, CLK
     - ICGx3, (31.7, 52.4)
     - 292.5
     - 296.8
   * - ``clkbuf_3_5_0_former/g_row[0].window_clk/A``
     - BUFx12f, (50.2, 49.7)
     - 343.4
     - 356.8
   * - ``former/window[38]``, CLK
     - register, (59.7, 47.8)
     - 365.6
     - 382.1

Above the leaf buffer the routed branch came out 20 ps earlier than
estimated, like the rest of the tree; from the BUFx8 leaf buffer down it came
out 21 ps later. The leaf buffer, a BUFx8, drives 6 loads, and the gate's
registers now spread east of it: ``window[38]`` and ``window[53]`` lay within
8 um of the gate in ``b4`` and 26 to 28 um east of it in ``b5``, so its
subtree nets are long (88 um on the net below the gate's first buffer, on M6
and M7). The global-route estimate showed the same branch at 391 ps.
Run ``b4`` had 2.9 ps of margin against the limit, so a branch that routing
makes 20 ps slower than its estimate is enough to miss.

The deepest branch without delay buffers, which sets the tree's target, was
a requantizer's product gate: the flow's clone of that gate held a share of
registers of which 8 lay 27 to 49 um east of the others, among the other
requantizer's registers; the clone sat at the centre of its share, between
the two groups, and its subtree reached the far group from up to 40 um away.

Views. With ideal edges at their pins the views read ``in_tdata`` up to 5.49
ps apart from the netlist at SS, over the 5 ps of the check (4.72 ps in
``b4v``): the inputs' real slews, 11 to 34 ps from sign-off's ``BUFx2``
drivers, slow the first stage of each path.

Utilization. The frozen outline gives release 1.1's smaller netlist 53.45%,
0.05 points under the band the own check held at RTL freeze; the CI
floorplan check holds it within one point of 54%.

Fixes, each tried on run ``b5``'s databases
--------------------------------------------

- Views: a first session of each view writes the slew that the constraints'
  driver gives at each input, and the view's arcs are timed at those slews
  (commit ``527c229``). Written again on ``b5``'s final database (run
  ``b5v``), every port read within 1.54 ps of the netlist, and ``make
  handoff-check`` passed (``runs/b5v_handoff_check.txt``); with
  ``HANDOFF_BAD_VIEW=1`` it failed on ``in_tvalid`` in all four views.
- Utilization: the own check holds the core to the frozen one and the
  utilization within one point of 54% (commit ``8145b2a``); on ``b5``'s
  floorplan it passed at 53.45%, and failed with a wrong frozen core.
- Clock tree: the tree's buffers are BUFx12f and BUFx16f only, and a clock
  gate's share of registers is split again at its widest gap of 10 um or
  more where it spans over 30 um (commit ``6785d6a``). From ``b5``'s resized
  database to global route, alone, the buffer sizes took the global-route
  estimate of the tree from 299.3-391.2 ps to 287.5-361.7 ps (the window
  former's branch from 391.2 to 355.9 ps); with those sizes, the split took
  the placement estimate of the deepest branch without delay buffers from
  366.3 to 360.1 ps.
- Tried and dropped: taking delay buffers off again at global route, judged
  on global-route parasitics. Removed by hand, the nets stayed on the
  estimator's list and the next repair stopped (``EST-0104 inconsistent
  parasitics state``); removed by the resizer, a rerouted branch came out at
  397 ps, since a delay buffer on a long net also repeats it.

Trials of the tree on run ``b5``'s resized database
----------------------------------------------------

Each trial ran the stages from the clock tree to global route at 4 threads
from ``b5``'s resized database, with the flow scripts of the trial. Latencies
are late arrivals at SS in mode ``func``, derates included, with placement
parasitics after the tree and global-route parasitics after global route, so
they are estimates. ``b5``'s own global-route database read 299.3 to 391.2 ps.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Deepest branch without delay buffers, after the tree (ps)
     - Tree at global route (ps)
   * - e1
     - delay buffers judged again at global route, removed by hand
     - 364.2
     - stopped: ``EST-0104 inconsistent parasitics state`` in the repair
   * - e3
     - as e1, removed through the resizer (``remove_buffers``)
     - 364.2
     - the deepest branch without delay buffers rose to 397.3 ps
   * - e2
     - tree buffers BUFx12f and BUFx16f only
     - 366.3
     - 287.5 to 361.7
   * - e4
     - as e2, with a gate's share split at its widest gap of 10 um or more
       where it spans over 30 um (the flow from commit ``6785d6a``)
     - 360.1
     - 287.1 to 362.4
   * - e5
     - as e4, a share over 30 um split at its middle where it has no gap
       (200 gate clones, against 122)
     - 370.0
     - not run
   * - e6
     - as e4, each gate's own root buffer taken out and the gate made an
       ICGx5
     - 358.4
     - not run: an ICGx5 drove its branch buffers 54 ps across 16 um
   * - e8
     - as e4, delay buffers named inside a module (``results/delaybuf_0_clk``)
       also counted by the trim
     - 360.1, the same tree
     - not run

The trunk's two BUFx12f repeaters made BUFx16f on e4's global-route
database read 4 ps later once the parasitics were estimated again; without
that estimate the timer read 34 ps earlier, from nets left without
parasitics. e4 was taken into the flow. After its tree the deepest branch
without delay buffers is a gate of the result stage
(``results/head_half[0]``); at global route the latest sinks are those of a
window-former gate, whose registers lie in a strip 120 um long between the
memory rows, shared by two clones of 60 um each.
