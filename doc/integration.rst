Integration notes
=================

The DWC engine is one flat block, ``dwc``, placed once in each of the four
NPU tiles. It is a rectangle of 236.736 by 157.824 um that takes its input
stream on the west edge, sends its output stream from the east edge and is
clocked from the southwest corner. Its supply pins are M9 straps, which the
tile's M9 straps overlay.

The block has two speed grades on one layout, 1,066 MHz (``clk`` at 938 ps,
sign-off configuration ``dwc``) and 1,200 MHz (833 ps, ``dwc_1200``). Only
the period of ``clk`` differs between them. The port budgets are absolute
and the same at both grades, and ``scan_clk`` runs at 10 ns at either. The
flow builds the layout against 833 ps. The layout, netlist, parasitics and
Liberty views serve both grades, and the constraints are written for each.
Run ``b6`` was built against 938 ps. Its sign-off at 1,200 MHz misses setup
at SS by 103.52 ps on 182 endpoints, so release 1.1 holds the 1,066 MHz
grade only. Release 1.2 (run ``b8a``) passed sign-off at both grades under the limits
of its release: setup
+111.1 ps at 1,066 MHz and +6.1 ps at 1,200 MHz at SS, hold +9.1 ps at FF,
and every port of its views within 1.47 ps of the netlist at both grades.
Release 1.3 (run ``b9``) rebuilds the clock tree and the scan chains on the
same placement: setup +118.4 ps and +13.4 ps at SS, hold +9.2 ps at FF, and
348.7 ps of insertion delay at SS. A tile with release 1.3 should balance to
run ``b9``'s clock figures below. The tables below give run ``b6``'s figures
unless they name another run.

Figures name the run that made them. Run ``b6`` is the run of release 1.1
that passed sign-off under the limits of its release. Run ``b4`` is the run
of release 1.0 that passed sign-off under the limits of its release, and run
``b4v`` its views written again for release 1.0.1. Runs ``b2``, ``b3`` and
``b5`` are routed runs that are not signed off, and run ``b5v`` is ``b5``'s
views written again with the flow of release 1.1. Each run's figures come from its final database with
extracted parasitics and from its ``signoff run``. The memories have a typical timing view only, so
every timing figure through them is an estimate.

Views
-----

``make handoff`` writes the views into ``build/handoff/`` from the final
database, and ends with the check that no file there names the withdrawn
``fakeram_256x128``. ``make handoff-check`` then times the block from the
hand-off files alone, at each grade, and compares every endpoint with the
sign-off run of that grade, and every port of each Liberty view with the
netlist's timing and with sign-off (see Reading the views).

.. list-table::
   :header-rows: 1
   :widths: 30 12 14 9 35

   * - File
     - Grade
     - Mode
     - Corner
     - Contents
   * - ``dwc.gds``
     - both
     - all
     - all
     - Layout, with the ten memories as empty cells named ``fakeram_256x64``
   * - ``dwc.lef``
     - both
     - all
     - all
     - Abstract: size, signal pins on M4 and M5, supply pins on M9, obstructions over the whole outline on M1 to M8
   * - ``dwc.v``
     - both
     - all
     - all
     - Netlist with the scan chains, without fill, tap and decap cells
   * - ``dwc_slow.spef``, ``dwc_fast.spef``
     - both
     - all
     - SS, FF
     - Parasitics. ASAP7 has one extraction rule set, so the two are equal
   * - ``dwc_slow.lib``, ``dwc_fast.lib``
     - both
     - ``func``
     - SS, FF
     - Timing model for max analysis: setup and hold checks, latest clock-to-output delays
   * - ``dwc_slow_min.lib``, ``dwc_fast_min.lib``
     - both
     - ``func``
     - SS, FF
     - The same model with the earliest clock-to-output delays, for min analysis
   * - ``dwc_shift_slow.lib``, ``dwc_shift_fast.lib``
     - both
     - test (``test_mode`` 1)
     - SS, FF
     - Timing model for max analysis, clocked by ``scan_clk``, with ``scan_en`` free
   * - ``dwc_shift_slow_min.lib``, ``dwc_shift_fast_min.lib``
     - both
     - test (``test_mode`` 1)
     - SS, FF
     - The same model with the earliest clock-to-output delays, for min analysis
   * - ``dwc_func_slow.sdc``, ``dwc_func_fast.sdc``
     - 1,066 MHz
     - ``func``
     - SS, FF
     - Constraints with ``clk`` at 938 ps, and the clock arrivals of the port budgets written as numbers
   * - ``dwc_shift_slow.sdc``, ``dwc_shift_fast.sdc``
     - 1,066 MHz
     - ``shift``
     - SS, FF
     - Constraints, likewise
   * - ``dwc_1200_func_slow.sdc``, ``dwc_1200_func_fast.sdc``
     - 1,200 MHz
     - ``func``
     - SS, FF
     - Constraints with ``clk`` at 833 ps, and the clock arrivals written as numbers
   * - ``dwc_1200_shift_slow.sdc``, ``dwc_1200_shift_fast.sdc``
     - 1,200 MHz
     - ``shift``
     - SS, FF
     - Constraints, likewise. Shift mode does not use ``clk``, so they equal those of 1,066 MHz

SS is 0.63 V and 100 C. Each Liberty view is written in an OpenROAD session
of its own mode and corner, since with both corners loaded the fast view
takes the slow corner's clock-to-output delays.

Every functional arc is the period less the block's own slack, timed with
zero port delays and no uncertainty, so no arc depends on the period. ``make
views`` therefore also writes the functional views at 833 ps
(``dwc_1200_slow.lib``, ``dwc_1200_fast.lib`` and their ``_min`` copies) in
``build/dwc/``, and ``make views-compare``, which ``make handoff`` runs
first, holds every table of them to the views of 1,066 MHz within 0.001 ps,
the timer's rounding. Only then is the one set handed off for both grades.
On run ``b6``'s final database the two sets differ by at most 0.00024 ps.

Reading the views
~~~~~~~~~~~~~~~~~

The kit ships only an abstract of ``fakeram_256x64``, so the GDS holds an
empty cell of that name for each memory, and the tile's merge must place the
memory layout under the same name. The LEF is read after the kit's technology
and cell LEFs. Its obstructions cover the pin shapes as well, as OpenROAD's
own abstracts do, so routes reach the pins from outside the outline.

The Liberty views hold one cell, ``dwc``. Their arcs count from the clock
pin and include the clock tree, whose delay the clock pin also gives as its
clock tree path (without derates), so a tile that times the block by its
Liberty needs no latency figure of its own.

.. list-table::
   :header-rows: 1

   * - Views
     - ``test_mode``
     - ``scan_en``
     - Clock pin
     - Pins without arcs
   * - ``dwc_slow``, ``dwc_fast`` and their ``_min`` copies
     - 0
     - 0
     - ``clk``
     - ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_in[15]``
   * - ``dwc_shift_slow``, ``dwc_shift_fast`` and their ``_min`` copies
     - 1
     - free
     - ``scan_clk``
     - ``clk``, ``test_mode``

``test_mode`` is a static pin and must be tied as the table gives while a
view is in use. The test-mode views leave ``scan_en`` free, so they hold its
setup and hold against ``scan_clk`` (2.11 ns of setup at SS in run ``b4``,
through the buffer tree to every scan flop) besides the arcs of shift, where
``scan_en`` is 1. With ``scan_en`` at 0 they also time capture at
``scan_clk``, which no sign-off mode does.

Each port arc is set from the block's own timing, with its 5% derates (10% on
the memories), so the tile must give the ``dwc`` instance derates of 1.0
(``set_timing_derate -early 1.0`` and ``-late 1.0``, ``-cell_delay``, on the
instance). The model writer of OpenROAD leaves the derates out of every arc,
keeps false paths to the outputs and uses one clock-to-output table for min
and max analysis, so its arcs are only the frame that ``flow/scripts/liberty.tcl``
fills: each setup and hold value and each clock-to-output delay at every load
of the table is timed again on the full netlist with zero port delays and no
uncertainty. The ``_min`` copy carries the earliest clock-to-output delays and
is read for min analysis (``read_liberty -min`` in OpenSTA), the plain view
for max analysis. Uncertainty, port budgets and the tile's drivers come from
the tile.

The views are written without the constraints' driving cell, which the
model writer would otherwise count into every arc, the clock pin's too (4.7
ps on the clock-to-output arcs at FF of run ``b3``). Each port arc is instead
timed at the slew that the constraints' driver, ``BUFx2_ASAP7_75t_R``, gives
at that pin with the block's own load: a first session of each view reads the
constraints with their drivers and writes those slews (11 to 34 ps at SS in
run ``b5v``), and the session that writes the view sets them on the pins
as input transitions. A tile that drives the pins with the same cell therefore
reads each port as sign-off does; a tile whose drivers give other slews reads
the arcs at these. With ideal edges, as in release 1.0.1, the views read a
port up to 4.72 ps apart from sign-off at SS (run ``b4v``) and 5.49 ps on run
``b5``'s netlist, optimistic on setup. With the drivers' slews (run ``b5v``,
the views written again on run ``b5``'s final database) they read every port
within 1.54 ps of the netlist at SS and 1.46 ps at FF (``func``), 1.49 and
1.42 ps (test mode), against 5 ps allowed by ``make handoff-check``; run
``b6``'s views, of release 1.1, within 1.42 and 1.35 ps (``func``), 1.38 and
1.31 ps (test mode), at either grade.

The views of release 1.0 were the model writer's own arcs. Read with the
tile's 5% derates on the instance and compared port by port with run
``b4``'s netlist at SS (``func``), in the same way as the check, they gave
``in_tdata`` setup 20.5 to 25.2 ps optimistic, output hold 11.7 to 20.4 ps
optimistic, ``in_tready`` hold 174 ps optimistic, and ``out_tvalid`` and
``cfg_error`` 347 to 402 ps off, because the writer kept the false path from
the reset synchronizer. A tile timed with those views must be timed again
with the views of release 1.0.1.

The netlist is read with the kit's cell Liberty of the corner and
``fakeram_256x64.lib``, linked as ``dwc``, and annotated with the SPEF of the
same corner. The SDCs are self-contained. They propagate the clocks, set the
5% derates (10% on the memories), the case analysis of the mode, the port
drivers and loads, and each port budget as an explicit delay. To time the
block as sign-off does, the timer must also run on-chip variation analysis
with recovery, removal and clock-gating checks enabled, and must read the
kit's ``SEQ`` Liberty files without the ``when`` condition on the clock
gates' clock arcs. With the stock files OpenSTA leaves every register behind
a gate whose enable is held at 1 untimed, and in mode ``shift`` of run ``b2``
it timed 1,435 of 22,303 endpoints. ``make handoff-check`` reads the views in
exactly this way in a fresh ``sta`` session for each mode and corner. In runs
``b6`` (release 1.1) and ``b4`` (release 1.0) every endpoint agreed with
sign-off within 0.005 ps:

.. list-table:: Stand-alone timing of run ``b6`` against sign-off
   :header-rows: 1

   * - Mode and corner
     - Setup worst
     - Hold worst
     - Failing endpoints
   * - ``func`` SS
     - 1.48 ps
     - 29.06 ps
     - 0
   * - ``func`` FF
     - 267.80 ps
     - 11.08 ps
     - 0
   * - ``shift`` SS
     - 7,402.96 ps
     - 28.11 ps
     - 0
   * - ``shift`` FF
     - 7,647.69 ps
     - 11.08 ps
     - 0

.. list-table:: Stand-alone timing of run ``b4`` against sign-off
   :header-rows: 1

   * - Mode and corner
     - Setup worst
     - Hold worst
     - Failing endpoints
   * - ``func`` SS
     - 36.14 ps
     - 29.95 ps
     - 0
   * - ``func`` FF
     - 264.87 ps
     - 7.77 ps
     - 0
   * - ``shift`` SS
     - 7,366.95 ps
     - 29.95 ps
     - 0
   * - ``shift`` FF
     - 7,632.65 ps
     - 7.04 ps (sign-off 7.03 ps)
     - 0

At 1,200 MHz, the same files with the ``dwc_1200`` constraints agreed with
the sign-off of ``dwc_1200`` on run ``b6``'s final database within 0.005 ps
at every endpoint, the 182 failing ones included:

.. list-table:: Stand-alone timing of run ``b6`` at 1,200 MHz against sign-off
   :header-rows: 1

   * - Mode and corner
     - Setup worst
     - Setup total
     - Hold worst
     - Failing endpoints
   * - ``func`` SS
     - -103.52 ps
     - -5,575.60 ps
     - 29.06 ps
     - 182
   * - ``func`` FF
     - 162.80 ps
     - 0
     - 11.08 ps
     - 0
   * - ``shift`` SS
     - 7,402.96 ps
     - 0
     - 28.11 ps
     - 0
   * - ``shift`` FF
     - 7,647.69 ps
     - 0
     - 11.08 ps
     - 0

Run ``b2``, which was not signed off, agreed as closely:

.. list-table:: Stand-alone timing of run ``b2`` against sign-off
   :header-rows: 1

   * - Mode and corner
     - Setup worst
     - Setup total
     - Hold worst
     - Hold total
   * - ``func`` SS
     - -97.04 ps
     - -2,133.49 ps on 60 endpoints
     - 21.76 ps
     - 0
   * - ``func`` FF
     - 246.42 ps
     - 0
     - -6.66 ps
     - -6.66 ps on 1 endpoint
   * - ``shift`` SS
     - 7,431.68 ps
     - 0
     - 20.98 ps
     - 0
   * - ``shift`` FF
     - 7,669.88 ps
     - 0
     - -6.66 ps
     - -6.66 ps on 1 endpoint

Outline and pins
----------------

The die is 236.736 x 157.824 um (37,362.6 um2), from 54% utilization of
standard cells and macros on the scan-swapped netlist of the frozen RTL
(commit ``ec39916``), and stays fixed from RTL freeze on. The core runs from
(2.160, 2.160) to (234.576, 152.280) um.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_tdata``, ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser``
     - West, middle, on M4
   * - ``out_tdata``, ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tuser``, ``cfg_error``
     - East, middle, on M4
   * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, west end, on M5

Signals use M1 to M7. Every signal pin is a shape 24 nm wide and 84 nm deep
at the edge. The tables below are generated from the final database of run
``b2`` by ``scripts/handoff/pin_table.tcl`` (``make handoff-pins``), with each
pin's centre along its edge.

West edge
~~~~~~~~~

.. csv-table:: 132 pins on the west edge, by y
   :header: Pin, Direction, Layer, y (um)
   :widths: 40, 20, 15, 25

   ``in_tdata[107]``, input, M4, 65.148
   ``in_tdata[75]``, input, M4, 65.244
   ``in_tdata[127]``, input, M4, 66.396
   ``in_tdata[102]``, input, M4, 68.316
   ``in_tdata[98]``, input, M4, 69.276
   ``in_tdata[123]``, input, M4, 69.564
   ``in_tdata[101]``, input, M4, 69.852
   ``in_tdata[82]``, input, M4, 69.948
   ``in_tdata[120]``, input, M4, 70.044
   ``in_tdata[94]``, input, M4, 70.140
   ``in_tdata[83]``, input, M4, 70.236
   ``in_tdata[104]``, input, M4, 70.332
   ``in_tdata[72]``, input, M4, 70.428
   ``in_tdata[88]``, input, M4, 70.524
   ``in_tdata[99]``, input, M4, 70.620
   ``in_tdata[76]``, input, M4, 70.716
   ``in_tdata[89]``, input, M4, 70.812
   ``in_tdata[70]``, input, M4, 70.908
   ``in_tdata[77]``, input, M4, 71.004
   ``in_tdata[111]``, input, M4, 71.100
   ``in_tdata[74]``, input, M4, 71.196
   ``in_tdata[103]``, input, M4, 71.292
   ``in_tdata[71]``, input, M4, 71.388
   ``in_tdata[114]``, input, M4, 71.484
   ``in_tdata[95]``, input, M4, 71.580
   ``in_tdata[86]``, input, M4, 71.676
   ``in_tdata[121]``, input, M4, 71.772
   ``in_tdata[65]``, input, M4, 71.868
   ``in_tdata[119]``, input, M4, 71.964
   ``in_tdata[106]``, input, M4, 72.060
   ``in_tdata[68]``, input, M4, 72.156
   ``in_tdata[66]``, input, M4, 72.252
   ``in_tdata[126]``, input, M4, 72.348
   ``in_tdata[84]``, input, M4, 72.444
   ``in_tdata[96]``, input, M4, 72.540
   ``in_tdata[81]``, input, M4, 72.636
   ``in_tdata[87]``, input, M4, 72.732
   ``in_tdata[64]``, input, M4, 72.828
   ``in_tdata[105]``, input, M4, 72.924
   ``in_tdata[73]``, input, M4, 73.020
   ``in_tdata[112]``, input, M4, 73.116
   ``in_tdata[79]``, input, M4, 73.212
   ``in_tdata[91]``, input, M4, 73.308
   ``in_tdata[67]``, input, M4, 73.404
   ``in_tdata[85]``, input, M4, 73.500
   ``in_tdata[97]``, input, M4, 73.596
   ``in_tdata[118]``, input, M4, 73.692
   ``in_tdata[49]``, input, M4, 73.788
   ``in_tdata[117]``, input, M4, 73.884
   ``in_tdata[110]``, input, M4, 73.980
   ``in_tdata[80]``, input, M4, 74.076
   ``in_tdata[113]``, input, M4, 74.172
   ``in_tdata[93]``, input, M4, 74.268
   ``in_tdata[92]``, input, M4, 74.364
   ``in_tdata[122]``, input, M4, 74.460
   ``in_tdata[90]``, input, M4, 74.556
   ``in_tdata[116]``, input, M4, 74.652
   ``in_tdata[109]``, input, M4, 74.748
   ``in_tdata[115]``, input, M4, 74.844
   ``in_tdata[125]``, input, M4, 74.940
   ``in_tdata[108]``, input, M4, 75.036
   ``in_tdata[124]``, input, M4, 75.132
   ``in_tdata[78]``, input, M4, 75.228
   ``in_tdata[100]``, input, M4, 75.324
   ``in_tdata[41]``, input, M4, 79.356
   ``in_tdata[51]``, input, M4, 79.836
   ``in_tdata[38]``, input, M4, 85.980
   ``in_tdata[62]``, input, M4, 86.172
   ``in_tdata[28]``, input, M4, 87.900
   ``in_tdata[60]``, input, M4, 89.340
   ``in_tdata[31]``, input, M4, 89.532
   ``in_tdata[54]``, input, M4, 90.780
   ``in_tdata[35]``, input, M4, 92.220
   ``in_tdata[46]``, input, M4, 93.564
   ``in_tdata[20]``, input, M4, 93.660
   ``in_tdata[21]``, input, M4, 93.852
   ``in_tdata[48]``, input, M4, 96.060
   ``in_tdata[1]``, input, M4, 99.228
   ``in_tdata[25]``, input, M4, 99.324
   ``in_tdata[61]``, input, M4, 99.420
   ``in_tdata[47]``, input, M4, 99.516
   ``in_tdata[58]``, input, M4, 99.612
   ``in_tdata[37]``, input, M4, 99.708
   ``in_tdata[11]``, input, M4, 99.804
   ``in_tdata[13]``, input, M4, 99.900
   ``in_tdata[29]``, input, M4, 99.996
   ``in_tdata[52]``, input, M4, 100.092
   ``in_tdata[30]``, input, M4, 100.188
   ``in_tdata[63]``, input, M4, 100.284
   ``in_tdata[18]``, input, M4, 100.380
   ``in_tdata[69]``, input, M4, 100.476
   ``in_tdata[33]``, input, M4, 100.572
   ``in_tdata[7]``, input, M4, 100.668
   ``in_tdata[16]``, input, M4, 100.764
   ``in_tdata[32]``, input, M4, 100.860
   ``in_tdata[15]``, input, M4, 101.052
   ``in_tdata[27]``, input, M4, 101.532
   ``in_tdata[17]``, input, M4, 101.724
   ``in_tdata[53]``, input, M4, 101.820
   ``in_tdata[59]``, input, M4, 102.204
   ``in_tdata[22]``, input, M4, 102.876
   ``in_tdata[57]``, input, M4, 103.260
   ``in_tdata[56]``, input, M4, 103.932
   ``in_tdata[14]``, input, M4, 104.604
   ``in_tready``, output, M4, 104.700
   ``in_tdata[36]``, input, M4, 104.796
   ``in_tvalid``, input, M4, 104.892
   ``in_tuser``, input, M4, 104.988
   ``in_tdata[43]``, input, M4, 105.084
   ``in_tdata[23]``, input, M4, 105.660
   ``in_tdata[10]``, input, M4, 106.140
   ``in_tdata[26]``, input, M4, 106.236
   ``in_tdata[40]``, input, M4, 106.332
   ``in_tdata[9]``, input, M4, 106.428
   ``in_tdata[50]``, input, M4, 106.524
   ``in_tdata[12]``, input, M4, 106.620
   ``in_tdata[8]``, input, M4, 106.716
   ``in_tdata[6]``, input, M4, 106.812
   ``in_tdata[44]``, input, M4, 106.908
   ``in_tlast``, input, M4, 107.004
   ``in_tdata[2]``, input, M4, 107.100
   ``in_tdata[34]``, input, M4, 107.196
   ``in_tdata[42]``, input, M4, 107.292
   ``in_tdata[4]``, input, M4, 107.388
   ``in_tdata[5]``, input, M4, 107.484
   ``in_tdata[19]``, input, M4, 107.580
   ``in_tdata[39]``, input, M4, 107.676
   ``in_tdata[3]``, input, M4, 107.772
   ``in_tdata[24]``, input, M4, 107.868
   ``in_tdata[45]``, input, M4, 107.964
   ``in_tdata[55]``, input, M4, 108.060
   ``in_tdata[0]``, input, M4, 108.156

East edge
~~~~~~~~~

.. csv-table:: 140 pins on the east edge, by y
   :header: Pin, Direction, Layer, y (um)
   :widths: 40, 20, 15, 25

   ``out_tdata[25]``, output, M4, 94.812
   ``out_tvalid``, output, M4, 94.908
   ``out_tuser[7]``, output, M4, 95.004
   ``out_tuser[6]``, output, M4, 95.100
   ``out_tuser[5]``, output, M4, 95.196
   ``out_tuser[4]``, output, M4, 95.292
   ``out_tuser[3]``, output, M4, 95.388
   ``out_tuser[2]``, output, M4, 95.484
   ``out_tuser[1]``, output, M4, 95.580
   ``out_tuser[0]``, output, M4, 95.676
   ``out_tready``, input, M4, 95.772
   ``out_tlast``, output, M4, 95.868
   ``out_tdata[9]``, output, M4, 95.964
   ``out_tdata[99]``, output, M4, 96.060
   ``out_tdata[98]``, output, M4, 96.156
   ``out_tdata[97]``, output, M4, 96.252
   ``out_tdata[96]``, output, M4, 96.348
   ``out_tdata[95]``, output, M4, 96.444
   ``out_tdata[94]``, output, M4, 96.540
   ``out_tdata[93]``, output, M4, 96.636
   ``out_tdata[92]``, output, M4, 96.732
   ``out_tdata[91]``, output, M4, 96.828
   ``out_tdata[90]``, output, M4, 96.924
   ``out_tdata[8]``, output, M4, 97.020
   ``out_tdata[89]``, output, M4, 97.116
   ``out_tdata[88]``, output, M4, 97.212
   ``out_tdata[87]``, output, M4, 97.308
   ``out_tdata[86]``, output, M4, 97.404
   ``out_tdata[85]``, output, M4, 97.500
   ``out_tdata[84]``, output, M4, 97.596
   ``out_tdata[83]``, output, M4, 97.692
   ``out_tdata[82]``, output, M4, 97.788
   ``out_tdata[81]``, output, M4, 97.884
   ``out_tdata[80]``, output, M4, 97.980
   ``out_tdata[7]``, output, M4, 98.076
   ``out_tdata[79]``, output, M4, 98.172
   ``out_tdata[78]``, output, M4, 98.268
   ``out_tdata[77]``, output, M4, 98.364
   ``out_tdata[76]``, output, M4, 98.460
   ``out_tdata[75]``, output, M4, 98.556
   ``out_tdata[74]``, output, M4, 98.652
   ``out_tdata[73]``, output, M4, 98.748
   ``out_tdata[72]``, output, M4, 98.844
   ``out_tdata[71]``, output, M4, 98.940
   ``out_tdata[70]``, output, M4, 99.036
   ``out_tdata[6]``, output, M4, 99.132
   ``out_tdata[69]``, output, M4, 99.228
   ``out_tdata[68]``, output, M4, 99.324
   ``out_tdata[67]``, output, M4, 99.420
   ``out_tdata[66]``, output, M4, 99.516
   ``out_tdata[65]``, output, M4, 99.612
   ``out_tdata[64]``, output, M4, 99.708
   ``out_tdata[63]``, output, M4, 99.804
   ``out_tdata[62]``, output, M4, 99.900
   ``out_tdata[61]``, output, M4, 99.996
   ``out_tdata[60]``, output, M4, 100.092
   ``out_tdata[5]``, output, M4, 100.188
   ``out_tdata[59]``, output, M4, 100.284
   ``out_tdata[58]``, output, M4, 100.380
   ``out_tdata[57]``, output, M4, 100.476
   ``out_tdata[56]``, output, M4, 100.572
   ``out_tdata[55]``, output, M4, 100.668
   ``out_tdata[54]``, output, M4, 100.764
   ``out_tdata[53]``, output, M4, 100.860
   ``out_tdata[52]``, output, M4, 100.956
   ``out_tdata[51]``, output, M4, 101.052
   ``out_tdata[50]``, output, M4, 101.148
   ``out_tdata[4]``, output, M4, 101.244
   ``out_tdata[49]``, output, M4, 101.340
   ``out_tdata[48]``, output, M4, 101.436
   ``out_tdata[47]``, output, M4, 101.532
   ``out_tdata[46]``, output, M4, 101.628
   ``out_tdata[45]``, output, M4, 101.724
   ``out_tdata[44]``, output, M4, 101.820
   ``out_tdata[43]``, output, M4, 101.916
   ``out_tdata[42]``, output, M4, 102.012
   ``out_tdata[41]``, output, M4, 102.108
   ``out_tdata[40]``, output, M4, 102.204
   ``out_tdata[3]``, output, M4, 102.300
   ``out_tdata[39]``, output, M4, 102.396
   ``out_tdata[38]``, output, M4, 102.492
   ``out_tdata[37]``, output, M4, 102.588
   ``out_tdata[36]``, output, M4, 102.684
   ``out_tdata[35]``, output, M4, 102.780
   ``out_tdata[34]``, output, M4, 102.876
   ``out_tdata[33]``, output, M4, 102.972
   ``out_tdata[32]``, output, M4, 103.068
   ``out_tdata[31]``, output, M4, 103.164
   ``out_tdata[30]``, output, M4, 103.260
   ``out_tdata[2]``, output, M4, 103.356
   ``out_tdata[29]``, output, M4, 103.452
   ``out_tdata[28]``, output, M4, 103.548
   ``out_tdata[27]``, output, M4, 103.644
   ``out_tdata[26]``, output, M4, 103.740
   ``cfg_error``, output, M4, 103.836
   ``out_tdata[11]``, output, M4, 103.932
   ``out_tdata[102]``, output, M4, 104.028
   ``out_tdata[15]``, output, M4, 104.124
   ``out_tdata[24]``, output, M4, 104.220
   ``out_tdata[14]``, output, M4, 104.316
   ``out_tdata[0]``, output, M4, 104.412
   ``out_tdata[100]``, output, M4, 104.508
   ``out_tdata[110]``, output, M4, 104.604
   ``out_tdata[1]``, output, M4, 104.700
   ``out_tdata[115]``, output, M4, 104.796
   ``out_tdata[19]``, output, M4, 104.892
   ``out_tdata[118]``, output, M4, 104.988
   ``out_tdata[16]``, output, M4, 105.084
   ``out_tdata[10]``, output, M4, 105.180
   ``out_tdata[112]``, output, M4, 105.276
   ``out_tdata[105]``, output, M4, 105.372
   ``out_tdata[12]``, output, M4, 105.468
   ``out_tdata[121]``, output, M4, 105.564
   ``out_tdata[18]``, output, M4, 105.660
   ``out_tdata[126]``, output, M4, 105.756
   ``out_tdata[17]``, output, M4, 105.852
   ``out_tdata[106]``, output, M4, 105.948
   ``out_tdata[108]``, output, M4, 106.044
   ``out_tdata[22]``, output, M4, 106.140
   ``out_tdata[21]``, output, M4, 106.236
   ``out_tdata[123]``, output, M4, 106.332
   ``out_tdata[122]``, output, M4, 106.428
   ``out_tdata[116]``, output, M4, 106.524
   ``out_tdata[23]``, output, M4, 106.620
   ``out_tdata[113]``, output, M4, 106.716
   ``out_tdata[114]``, output, M4, 106.812
   ``out_tdata[107]``, output, M4, 106.908
   ``out_tdata[124]``, output, M4, 107.004
   ``out_tdata[111]``, output, M4, 107.100
   ``out_tdata[120]``, output, M4, 107.196
   ``out_tdata[103]``, output, M4, 107.292
   ``out_tdata[101]``, output, M4, 107.388
   ``out_tdata[13]``, output, M4, 107.484
   ``out_tdata[117]``, output, M4, 107.580
   ``out_tdata[104]``, output, M4, 107.676
   ``out_tdata[125]``, output, M4, 107.772
   ``out_tdata[109]``, output, M4, 107.868
   ``out_tdata[20]``, output, M4, 107.964
   ``out_tdata[127]``, output, M4, 108.060
   ``out_tdata[119]``, output, M4, 108.156

South edge
~~~~~~~~~~

.. csv-table:: 37 pins on the south edge, by x
   :header: Pin, Direction, Layer, x (um)
   :widths: 40, 20, 15, 25

   ``scan_in[0]``, input, M5, 2.172
   ``scan_in[10]``, input, M5, 2.268
   ``scan_in[11]``, input, M5, 2.364
   ``scan_in[12]``, input, M5, 2.460
   ``scan_in[13]``, input, M5, 2.556
   ``scan_in[14]``, input, M5, 2.652
   ``scan_in[1]``, input, M5, 2.748
   ``scan_en``, input, M5, 2.844
   ``scan_in[2]``, input, M5, 2.940
   ``scan_in[3]``, input, M5, 3.036
   ``scan_in[4]``, input, M5, 3.132
   ``scan_in[5]``, input, M5, 3.228
   ``scan_in[6]``, input, M5, 3.324
   ``scan_in[7]``, input, M5, 3.420
   ``scan_in[8]``, input, M5, 3.516
   ``scan_in[9]``, input, M5, 3.612
   ``clk``, input, M5, 13.212
   ``test_mode``, input, M5, 13.308
   ``scan_out[9]``, output, M5, 13.404
   ``scan_out[8]``, output, M5, 13.500
   ``scan_out[7]``, output, M5, 13.596
   ``scan_out[6]``, output, M5, 13.692
   ``scan_out[5]``, output, M5, 13.788
   ``scan_out[4]``, output, M5, 13.884
   ``scan_out[3]``, output, M5, 13.980
   ``scan_out[2]``, output, M5, 14.076
   ``scan_out[1]``, output, M5, 14.172
   ``scan_out[15]``, output, M5, 14.268
   ``scan_out[14]``, output, M5, 14.364
   ``scan_out[13]``, output, M5, 14.460
   ``scan_out[12]``, output, M5, 14.556
   ``scan_out[11]``, output, M5, 14.652
   ``scan_out[10]``, output, M5, 14.748
   ``scan_out[0]``, output, M5, 14.844
   ``scan_in[15]``, input, M5, 14.940
   ``scan_clk``, input, M5, 15.036
   ``rst_n``, input, M5, 15.132

Clock
-----

``clk`` enters on M5 at x = 13.212 um of the south edge and ``scan_clk`` at
x = 15.036 um. Both meet in ``clock_mux`` at the southwest corner, where
``test_mode`` selects ``scan_clk``. A trunk on M6 and M7 with twice the
normal spacing carries the mux output to the root of the tree at the centre
of the die, and the ten memories hang on the nearest free leaves.

Insertion delay is the latest rising arrival of ``clk`` at any flop or memory
clock pin, late as derated, with the parasitics of the final database. Skew
is the spread of those arrivals. The project's check ``clock`` (``make
own-clock``) measures both at each corner. They must stay at or under 350 ps
and 80 ps at both speed grades, to balance with the neighbouring engines.
The tree does not depend on the period, so the check gives the same figures
at both grades.

.. list-table::
   :header-rows: 1

   * - Run and corner
     - Insertion delay
     - Skew
     - Latest sink
   * - Run ``b9``, SS
     - 348.7 ps
     - 69.5 ps
     - ``former/read_slot_select[23]$_SDFF_PN0_``
   * - Run ``b9``, FF
     - 238.8 ps
     - 53.6 ps
     - ``former/read_slot_select[23]$_SDFF_PN0_``
   * - Run ``b8a``, SS
     - 351.7 ps
     - 75.9 ps
     - ``input_stream/beat_data[86]$_DFF_P_``
   * - Run ``b8a``, FF
     - 242.4 ps
     - 59.1 ps
     - ``input_stream/beat_data[86]$_DFF_P_``
   * - Run ``b6``, SS
     - 341.1 ps
     - 71.9 ps
     - ``former/window[641]$_DFF_P_``
   * - Run ``b6``, FF
     - 237.1 ps
     - 58.7 ps
     - ``former/read_slot_select[62]$_SDFF_PN0_``
   * - Run ``b4``, SS
     - 347.1 ps
     - 63.8 ps
     - ``taps/lane_operands[0].column[0].selected[1]$_DFF_P_``
   * - Run ``b4``, FF
     - 238.2 ps
     - 52.0 ps
     - ``former/read_slot_select[65]$_SDFF_PN0_``
   * - Run ``b3``, SS
     - 348.8 ps
     - 72.4 ps
     - ``taps/lane_operands[0].column[0].selected[1]$_DFF_P_``
   * - Run ``b3``, FF
     - 237.8 ps
     - 50.2 ps
     - ``former/read_slot_select[65]$_SDFF_PN0_``
   * - Run ``b2``, SS
     - 447.1 ps
     - 152.6 ps
     - ``buffer/g_slot[4].macro/macro/clk``
   * - Run ``b2``, FF
     - 311.1 ps
     - 110.2 ps
     - ``buffer/g_slot[4].macro/macro/clk``

Run ``b2`` missed the insertion limit at SS and the skew limit at both
corners. Run ``b3``'s tree, with the memories as sinks of the balanced tree,
meets both limits at both corners, with 1.2 ps to spare on insertion at SS,
and run ``b4``'s with 2.9 ps. Run ``b5``, the first build of release 1.1's
RTL with run ``b4``'s flow, missed both at SS (382.1 and 103.8 ps) and skew at
FF (80.2 ps); run ``b6``, with the tree's weaker buffers left out and the
gates' shares split at their gaps, has 8.9 ps to spare on insertion at SS.
Run ``b8a`` missed the insertion limit at SS by 1.7 ps, and run ``b9``
meets it with 1.3 ps to spare. The mean clock arrival of the port budgets is
294.6 ps at SS on run ``b9`` (293.8 ps on run ``b8a``), and the input stream's
registers are clocked ahead of it. A tile with release 1.3 should balance to
run ``b9``'s figures, one with release 1.2 to run ``b8a``'s, one with release
1.1 to run ``b6``'s, and one with release 1.0 or 1.0.1 to run ``b4``'s.

Port budgets
------------

``clk`` runs at 938 ps at 1,066 MHz and at 833 ps at 1,200 MHz, and
``scan_clk`` at 10 ns, never together with ``clk``. The budgets are the same
at both grades. The stream budgets are set by port direction, not by name
prefix:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the block
     - Reason
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tuser``
     - 420 ps input delay
     - DMA buffer across the tile
   * - ``in_tready``
     - 420 ps output delay
     - Returns across the tile to the DMA buffer
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``cfg_error``
     - 375 ps output delay
     - Adjacent pointwise engine
   * - ``out_tready``
     - 420 ps input delay
     - The larger of the two stream budgets, since the ready arrives late in the neighbour's cycle
   * - ``scan_in``, ``scan_out``
     - 420 ps input and 375 ps output delay in mode ``func``, 2 ns each in mode ``shift``
     - Scan flop pins whose checks stay active in both modes

Every budget counts from the mean clock arrival at the block's registers, not
from the ``clk`` pin. The committed constraints take, at each corner, the
register whose arrival is nearest the mean over all registers, and give its
clock pin as the reference pin of every port delay. The hand-off SDCs carry
the same timing as numbers. An input delay is the budget plus the reference
register's arrival, late for ``-max`` and early for ``-min``, and an output
delay is the budget less it. A neighbour therefore meets the input budget
when its data reaches the pin at most 420 ps after the clock edge reaches
that register.

.. list-table:: Reference registers of the port budgets
   :header-rows: 1

   * - Run, mode and corner
     - Reference register
     - Early arrival
     - Late arrival
     - Mean of all registers
   * - Run ``b6``, ``func``, SS
     - ``requantizers[0].unit/partial[83]$_DFF_P_``
     - 265.09 ps
     - 309.87 ps
     - 287.48 ps
   * - Run ``b6``, ``func``, FF
     - ``output_stream/partial[28]$_DFF_P_``
     - 178.65 ps
     - 208.28 ps
     - 193.47 ps
   * - Run ``b6``, ``shift``, SS
     - ``requantizers[0].unit/partial[83]$_DFF_P_``
     - 267.29 ps
     - 313.02 ps
     - 290.16 ps
   * - Run ``b6``, ``shift``, FF
     - ``output_stream/partial[28]$_DFF_P_``
     - 180.00 ps
     - 210.36 ps
     - 195.18 ps
   * - Run ``b4``, ``func``, SS
     - ``output_stream/queue[31]$_DFF_P_``
     - 268.14 ps
     - 312.03 ps
     - 290.09 ps
   * - Run ``b4``, ``func``, FF
     - ``taps/operands[109]$_DFF_P_``
     - 178.54 ps
     - 206.43 ps
     - 192.48 ps
   * - Run ``b4``, ``shift``, SS
     - ``output_stream/queue[31]$_DFF_P_``
     - 270.40 ps
     - 315.24 ps
     - 292.83 ps
   * - Run ``b4``, ``shift``, FF
     - ``taps/operands[109]$_DFF_P_``
     - 179.91 ps
     - 208.53 ps
     - 194.22 ps
   * - Run ``b3``, ``func``, SS
     - ``requantizers[0].unit/pixels[17]$_DFF_P_``
     - 269.07 ps
     - 312.39 ps
     - 290.73 ps
   * - Run ``b3``, ``func``, FF
     - ``results/storage[782]$_DFF_P_``
     - 179.19 ps
     - 207.11 ps
     - 193.15 ps
   * - Run ``b3``, ``shift``, SS
     - ``requantizers[0].unit/pixels[17]$_DFF_P_``
     - 271.22 ps
     - 315.47 ps
     - 293.35 ps
   * - Run ``b3``, ``shift``, FF
     - ``results/storage[782]$_DFF_P_``
     - 180.51 ps
     - 209.16 ps
     - 194.84 ps
   * - Run ``b2``, ``func``, SS
     - ``buffer/g_staging[0].g_beat[2].beat_register[4]$_DFF_P_``
     - 303.06 ps
     - 350.19 ps
     - 326.63 ps
   * - Run ``b2``, ``func``, FF
     - ``results/storage[1738]$_DFF_P_``
     - 204.66 ps
     - 236.01 ps
     - 220.34 ps
   * - Run ``b2``, ``shift``, SS
     - ``buffer/g_staging[0].g_beat[2].beat_register[4]$_DFF_P_``
     - 304.24 ps
     - 352.15 ps
     - 328.19 ps
   * - Run ``b2``, ``shift``, FF
     - ``results/storage[1738]$_DFF_P_``
     - 205.53 ps
     - 237.55 ps
     - 221.55 ps

Reset
-----

``rst_n`` is active low. It is asserted asynchronously and released through
``reset_sync`` at the southwest corner, and it must stay low for at least
four ``clk`` cycles: two for the synchronizer, one for the synchronous clear
of every control register and one of margin. Its wire from the pin to the
synchronizer is held to one ``clk`` period (938 or 833 ps, by grade), and it
has no hold check, since the release is resynchronized. The Liberty views
carry that bound as a setup arc against ``clk``.

The reset clears every control register. The engine comes out of it
unconfigured and idle, with empty pipelines and the row counter at 0, and a
configuration packet must come before the next frame. Data in flight, the
line buffer and the coefficient store are lost, and output beats not taken
before the reset are never sent.

.. list-table::
   :header-rows: 1

   * - Port
     - While ``rst_n`` is low
     - After ``rst_n`` rises
   * - ``in_tready``
     - 0 from the falling edge of ``rst_n``, without a clock
     - Rises at the third rising edge of ``clk``, so the first beat is taken at the fourth
   * - ``out_tvalid``, ``cfg_error``
     - 0 from the falling edge of ``rst_n``, without a clock
     - 0 until the first output beat or malformed packet
   * - ``out_tlast``, ``out_tuser``
     - Cleared by the synchronous clear
     - Valid with ``out_tvalid``
   * - ``out_tdata``
     - Not defined
     - Valid with ``out_tvalid``

With ``test_mode`` at 1 the synchronizer is held out of reset, so ``rst_n``
has no effect during scan shift. The Interface chapter, section Reset, is the
reference for this behaviour.

Test
----

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clock
   * - ``func``
     - 0
     - 0
     - ``clk`` at 938 ps (1,066 MHz) or 833 ps (1,200 MHz), ``scan_clk`` stopped
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` at 10 ns or slower, ``clk`` stopped

Every flop but the two stages of ``reset_sync`` is a scan flop, and every
clock gate takes its test enable from ``scan_en``. No capture mode is
constrained. With ``test_mode`` at 1 and ``scan_en`` at 0 every flop captures
on ``scan_clk``. No sign-off mode times that setting, but the test-mode
Liberty views include it (see Views).

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``, with both ends by
the scan pins at the west end of the south edge. The Specification, section
Clocks and reset, gives the order of the flops. The scan flops have only an
inverted output, so a chain of odd length returns the complement of the bits
shifted in. Chain 15 starts with the two stages of ``reset_sync``, which
count as flops of the chain and invert as well. The lengths follow from
``build/dwc/scan_chains.txt`` of the run.

.. list-table::
   :header-rows: 1

   * - Run and chains
     - Flops each
     - What ``scan_out`` returns
   * - Run ``b4``, 0 to 8
     - 669
     - Its complement
   * - Run ``b4``, 9 to 15
     - 668
     - The bit shifted in
   * - Run ``b3``, 0 to 8
     - 669
     - Its complement
   * - Run ``b3``, 9 to 15
     - 668
     - The bit shifted in
   * - Run ``b2``, 0 to 13
     - 666
     - The bit shifted in
   * - Run ``b2``, 14 and 15
     - 665
     - Its complement

Power
-----

The block has one supply, ``VDD`` at 0.7 V nominal (0.63 V at SS), and
``VSS``. Its supply pins are the vertical M9 straps of its grid, which run
from about y = 2.1 um to 152.3 um and which the tile's M9 straps must
overlay.

.. list-table::
   :header-rows: 1

   * - Net
     - Straps
     - Width
     - Centre of the first
     - Pitch
   * - ``VDD``
     - 17
     - 1.0 um
     - x = 10.750 um
     - 13.824 um
   * - ``VSS``
     - 17
     - 1.0 um
     - x = 8.750 um
     - 13.824 um
   * - ``VSS``
     - 4, over the memory rows (y 2.120 to 44.320 um and 109.580 to 152.320 um)
     - 0.25 um
     - x = 39.636 um and 81.076 um
     -

Inside the block, M8 carries only the memories' own horizontal straps over
the two memory rows. The abstract obstructs M8 over the whole outline, so the
tile's M8 straps stop at the block's edge and meet it through M9.

Sign-off measures the static drop with 3 mW in each SRAM and the activity of
the testbench's sustained workload, with every M9 supply pin held at the
nominal supply along its whole length. The limit of 3% per rail is shared
with the tile, since the drops add.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst drop
     - Share of the 3% budget
     - Left for the tile
   * - Run ``b4``
     - 2.08% (14.6 mV) on ``VSS``, 1.10% (7.73 mV) on ``VDD``
     - 69%
     - 0.92% (6.4 mV) from the tile's bumps to the block's M9 pins
   * - Run ``b3``
     - 2.09% (14.7 mV) on ``VSS``, 1.10% (7.73 mV) on ``VDD``
     - 70%
     - 0.91% (6.3 mV) from the tile's bumps to the block's M9 pins
   * - Run ``b2``
     - 1.96% (13.7 mV) on ``VSS``, 1.06% (7.45 mV) on ``VDD``
     - 65%
     - 1.04% (7.3 mV) from the tile's bumps to the block's M9 pins

Memories
--------

The bit layout of the ten memories is given by the line-buffer and
coefficient store memory maps of the Specification, sections Line buffer and
Coefficient store.

.. list-table::
   :header-rows: 1

   * - Instance
     - Contents
   * - ``buffer/g_slot[m].macro/macro``, ``m`` from 0 to 7
     - Line-buffer row slot ``m``, rows ``n`` with ``n mod 8 = m``
   * - ``coefficients/macro[0].memory/macro``
     - Coefficient store bits 63:0
   * - ``coefficients/macro[1].memory/macro``
     - Coefficient store bits 127:64, at the same address as bits 63:0

The withdrawn ``fakeram_256x128`` was to hold the line buffer as four banks
of two row slots each, two slots to a 128-bit word, and the coefficient store
as one macro. In its place every row slot has a ``fakeram_256x64`` of its
own, with the address and bit layout of the line-buffer map, so the two slots
of a former bank no longer share one port, and a write to one slot goes ahead
in the cycle that its neighbour is read. The coefficient store keeps its
128-bit word in two ``fakeram_256x64`` that share address and enable. A read still
takes one cycle from the address register to the window register (218 ps of
access in the typical view, then the wire and the row rotation), so the
rebanking adds no cycle to the pipeline of the Specification, section
Pipeline.
