Release 1.1: run ``b6``
=======================

Release 1.1 is the group scheduler with overlapped row steps (commits
``f8d1901``, ``a208b8c`` and ``b0e59c9``, an RTL change after the freeze for
the listed miss of the bottom rows), on the frozen outline, with 6 lanes, and
the flow changes that run ``b5`` showed it needs (``b5_trial_1.1.rst``):

- the clock tree's buffers are BUFx12f and BUFx16f only, and a clock gate's
  share of registers is split again at its widest gap of 10 um or more where
  it spans over 30 um (``6785d6a``, comment ``9d1043e``);
- the Liberty views' port arcs are timed at the slews of the constraints'
  drivers (``527c229``);
- the own utilization check holds the core to the frozen one and the
  utilization within one point of 54% (``8145b2a``).

How the run was made
--------------------

Run ``b6`` is ``make signoff THREADS=8`` in a clean clone of commit
``6dc3398`` beside a copy of the locked files, with an empty ``build/``. The
clone was brought to commit ``9d1043e`` while placement ran, before the clock
tree stage began; the stamps of synthesis, scan swap, floorplan, grid,
placement and resize hold none of the files that changed between the two, so
those stages are what a clean build of ``9d1043e`` makes, and every stage
from the clock tree on ran the flow of ``9d1043e``. Main's RTL, constraints
and flow are still those of ``9d1043e``; only documents and records changed
after it. The clock figures of the routed database were read before the ECO
(insertion 342.4 ps at SS), and those of the final database by the own clock
check.

.. list-table:: Stage times (s), 8 threads
   :header-rows: 1

   * - Stage
     - ``b4`` (release 1.0)
     - ``b5``
     - ``b6``
   * - Synthesis
     - 203
     - 194
     - 170
   * - Placement
     - 2,008
     - 2,126
     - 1,644
   * - Resize, clock tree, stitch, repair
     - 639
     - 600
     - 497
   * - Global route
     - 348
     - 334
     - 282
   * - Detailed route
     - 2,693
     - 3,027
     - 2,412
   * - ECO
     - 2,936
     - 2,864
     - 2,804
   * - Final
     - 216
     - 211
     - 220

Before the ECO, with the routed SPEF, setup was -36.9 ps at one endpoint and
hold -21.5 ps; the ECO repaired 21 slew and 1 capacitance misses (24
buffers), found no setup miss after them, put in 18 hold buffers and routed
again (+6.2 ps setup and +10.6 ps hold with its own parasitics; +1.5 ps and
+11.1 ps at sign-off).

Verdicts
--------

``make signoff`` ran ``signoff run`` on the build at 8 threads (its slowest
check, mutants, took 1,509 s):

.. code-block:: text

   FAIL  record       16 of 19 items passed, 0 s
           fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_flush_latency_cycles
           fail setup_slack_ns: 0.001483, recorded as 0.036139 (within 0.0188)
           fail wire_length_um: 7.5364e+05, recorded as 7.2208e+05 (within 1.44e+04)
   SIGNOFF FAIL dwc (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed, ``lock`` among them. The record check compares with
the figures of release 1.0 until they are written again. The rest of ``make
signoff``:

.. code-block:: text

   handoff-check: failed: none
   own checks: 7 run, failed: none
   PASS scan shift: 16 chains, 734 bits each, 1404 shifts
   make signoff: failed: signoff

``signoff run --record`` on the same build (started beside the run above, at
6 threads) wrote ``runs/signoff.csv`` and ended in ``SIGNOFF PASS dwc: 28
passed; not applicable: frozen, antenna, rebuilt, levels, faults, record``.
With that file committed (``4d373eb``), a plain ``signoff run`` on the build
and ``signoff run --release`` on it, each at 6 threads and side by side,
ended in ``SIGNOFF PASS dwc: 29 passed; not applicable: frozen, antenna,
rebuilt, levels, faults``, with ``record`` passed (20 of 20 items) and
nothing open.

Figures, release 1.0 against release 1.1
-----------------------------------------

Testbench figures are those of ``flush_latency.rst`` (before: RTL ``ec39916``;
after: commit ``837832e``), which ``signoff run`` measured again on run
``b6``'s RTL (``bench_latency_cycles`` 18, ``bench_flush_latency_cycles``
898, ``bench_pixel_cycles`` 26.291). Sign-off figures are runs ``b4`` and
``b6``; clock figures come from the own clock check on each final database.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - Bottom rows, one channel, 3x3, 5x5, 7x7, 9x9 (cycles)
     - 38, 54, 72, 101
     - 29, 40, 51, 62 (the in-order floor ``18 + 11h``)
   * - Bottom rows, quarter mix, worst of flush steps 1 to 4 (cycles)
     - 586, 857, 1,040, 1,135
     - 370, 634, 810, 898
   * - Bottom rows, quarter mix, worst of 3x3, 5x5, 7x7, 9x9 (cycles)
     - not measured by kernel
     - 348, 623, 810, 898
   * - Rows of row steps with input (cycles)
     - 18
     - 18
   * - Throughput, quarter mix (cycles a pixel, ratio)
     - 26.401 (1.042)
     - 26.291 (1.038)
   * - Cells after synthesis (sign-off's count)
     - 83,968
     - 83,922
   * - Standard-cell area (um2)
     - 12,566.3
     - 12,601.4
   * - Setup at SS, ``func`` (ps)
     - +36.1
     - +1.5
   * - Hold at SS, TT, FF, ``func`` (ps)
     - +29.9, +16.9, +7.8
     - +29.1, +19.0, +11.1
   * - Line-buffer read at SS, FF (ps)
     - +185.7, +340.7
     - +175.4, +329.6
   * - Clock insertion at SS, FF (ps)
     - 347.1, 238.2
     - 341.1, 237.1
   * - Clock skew at SS, FF (ps)
     - 63.8, 52.0
     - 71.9, 58.7
   * - Port skew at SS (ps, at most 46.9)
     - not recorded here
     - 33.0
   * - Clock-pin slew at TT (ps)
     - 41.4
     - 29.8
   * - IR drop, VSS and VDD
     - 2.08%, 1.10%
     - 1.67%, 1.24%
   * - Power (mW)
     - 98.1
     - 99.5
   * - Wire length (um)
     - 722,079
     - 753,638
   * - Hold buffers: after the tree, global route, ECO
     - 2,542, 23, 47
     - 2,626, 12, 18
   * - SLVT share
     - 25.94%
     - 23.84%
   * - Views against the netlist, largest port difference, SS and FF
       (``func``)
     - 4.72, 2.19 ps (run ``b4v``)
     - 1.42, 1.35 ps

Setup at SS fell to +1.5 ps, on the kind of path that was release 1.0's
worst too: from the window former's staging select
(``former/staging_read_select[11]``; ``[8]`` in ``b4``) into a window
register. The
latest sink of the tree is a window-former register (``former/window[641]``).

Repeat from the tag (run ``b7``)
--------------------------------

Run ``b7`` is ``make signoff THREADS=8`` in a clean clone of tag ``v1.1``
(``809bfa7``) with an empty ``build/``, beside the locked limits of release
1.1 alone, the first build of the tagged commit from one checkout. It was
stopped by hand once detailed routing had ended, so that the release 1.2
layout could route, since two detailed routes (29 GB each at 8 threads) do
not fit in the machine's 47 GB together. Its ECO, final stage and sign-off
were not run.

Up to that point it repeated run ``b6`` exactly. The synthesis and scan
netlists are byte for byte the same, every stage log gives the same worst
slack, total and count of resized cells and of buffers (placement repair
+40.12 ps, tree repair +16.50 ps with 2,626 hold buffers, global route
-10.33 ps before and +11.65 ps after its repair with 12 hold buffers), the
detailed router went through the same 20 iterations from 36,072 violations
to 0, and the routed SPEF is the same but for its header. The ECO and final
stages read nothing else, so run ``b6``'s figures stand for the tag. Stage
times were 5 to 20% longer than ``b6``'s (placement 1,811 s, detailed routing
2,732 s), with another build beside it.

The 1,200 MHz grade's before figures were read on run ``b6``'s final
database (``speed_grade_1200.rst``).

What stays open
---------------

The bottom rows still miss the 20-cycle bound at every kernel, at the
in-order floor for one channel; in the quarter mix 3x3 to 7x7 stay above
their in-order floors because the flush steps keep release 1.0's channel
order (``flush_latency.rst``, attempts 2 and 3, worked out but not built).
