Release 1.3: the clock tree and the hold buffers
=================================================

Release 1.2 (run ``b8a``) signs off both grades, but its clock insertion delay
at SS is 351.7 ps against the 350 ps of the own check, and the repair after the
tree puts in 2,754 hold buffers. This release builds the tree and the scan
chains so that the hold buffers go, and takes the tail of the tree's arrivals.
The RTL and the testbench are those of release 1.2.

Before: run ``b8a``
-------------------

The figures below were read on run ``b8a``'s build (release 1.2), with
``flow/scripts/clock_report.tcl`` (``make census``) on its final database and
extracted parasitics, and ``flow/scripts/hold_census.tcl`` on its stage
databases, one corner a session.

Clock arrival of ``clk`` in mode ``func``, late as derated::

   clock arrival at slow (SS), extracted, final.spef, final.odb, clk at 938 ps
   sinks 10724, late 275.8 to 351.7 ps, skew 75.9 ps

   kind                    sinks late min late mean late max early mean
   free                      683    275.8    294.3    344.1    254.0
   input stream, free         23    281.6    282.7    286.1    244.5
   memory                     10    296.7    325.1    342.4    283.0
   gated                    9878    300.8    317.5    348.1    272.5
   input stream, gated       130    312.6    331.1    351.7    284.4

   clock arrival at fast (FF), extracted, final.spef, final.odb, clk at 938 ps
   sinks 10724, late 183.3 to 242.4 ps, skew 59.1 ps

The ten latest sinks at SS are all data registers of the input stream
(``input_stream/beat_data[86]``, ``[90]``, ``[121]``, ``[108]``, ``[117]``,
``[92]``, ``[107]``, ``[123]``, ``[67]`` and ``[84]``, 351.7 to 351.1 ps), on
one branch::

    37.5  clock_select/select_cell                     AO22x2_ASAP7_75t_SL    (3.2, 2.4)
    58.9  wire7802                                     BUFx12f_ASAP7_75t_SL   (13.9, 9.7)
    95.2  wire7801                                     BUFx12f_ASAP7_75t_SL   (77.6, 42.7)
   130.1  clkbuf_0_core_clk                            BUFx16f_ASAP7_75t_SL   (118.0, 85.3)
   156.8  clkbuf_1_0_0_core_clk                        BUFx16f_ASAP7_75t_SL   (82.7, 85.6)
   180.4  clkbuf_2_0_0_core_clk                        BUFx16f_ASAP7_75t_SL   (84.2, 67.2)
   213.6  clkbuf_3_0__f_core_clk                       BUFx16f_ASAP7_75t_SL   (59.0, 57.0)
   266.6  clkbuf_leaf_1_core_clk                       BUFx16f_ASAP7_75t_SL   (10.4, 59.7)
   288.4  delaybuf_41_clk                              BUFx16f_ASAP7_75t_SL   (8.3, 61.8)
   308.9  input_stream/data_gate/gate_cell             ICGx3_ASAP7_75t_SL     (5.6, 71.0)
   329.4  clkbuf_0_input_stream\/data_gated_clk        BUFx16f_ASAP7_75t_SL   (5.6, 71.3)
   350.2  clkbuf_2_2__f_input_stream\/data_gated_clk   BUFx16f_ASAP7_75t_SL   (4.3, 72.4)

The tree runs from the clock pins at the southwest corner to the root at the
centre and back out to the west edge, and the tree builder padded this branch
with a delay buffer of 21.8 ps. At FF the ten latest are seven of the same
registers and three free registers of the window former
(``former/read_slot_select[14]``, ``[46]`` and ``[43]``), 242.4 to 242.2 ps.
The next branches at SS are window-former gates in the west half (348.1 to
343.8 ps).

Hold buffers, by stage and at FF by cause (the census of
``runs/hold_buffers_b6.rst``, rerun on ``b8a``):

.. list-table::
   :header-rows: 1

   * - Stage
     - Hold buffers
     - Cell area of all hold buffers (um2)
   * - repair after the tree
     - 2,754
     - 200.8
   * - global route
     - 52
     - 204.6
   * - ECO
     - 24
     - 206.3

.. list-table::
   :header-rows: 1

   * - Cause at FF
     - Load pins
     - Buffers
     - Median skew (ps)
   * - input ports into the input stream's registers
     - 283
     - 762.0
     - 35.6
   * - skew between leaves (1,493 on scan inputs)
     - 1,681
     - 1,959.5
     - 13.7
   * - memory inputs, hold time alone
     - 21
     - 15.5
     - 21.7
   * - other
     - 18
     - 17.0
     -

By kind and unit at FF, the repair stage's 2,754 on 2,003 load pins:

.. list-table::
   :header-rows: 1

   * - Kind and unit
     - Load pins
     - Buffers
     - Median skew (ps)
   * - input stream data, from the ports
     - 260
     - 729.0
     - 35.6
   * - scan inputs, ``results``
     - 463
     - 561.5
     - 11.6
   * - scan inputs, ``former``
     - 191
     - 294.5
     - 13.1
   * - memory inputs, ``buffer``
     - 286
     - 208.5
     - 28.6
   * - scan inputs, ``buffer``, ``taps``, ``lanes``, ``coefficients``
     - 396
     - 477.0
     - 11.4 to 15.1
   * - scan inputs, other units
     - 112
     - 161.0
     -
   * - data and other inputs, ``results``, ``taps``, ``output_stream``, other units
     - 260
     - 296.0
     -
   * - memory inputs, ``coefficients``
     - 35
     - 26.5
     - 36.6

Timing and power of run ``b8a`` (``signoff run``):

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,066 MHz
     - 1,200 MHz
   * - Setup WNS at SS, TNS
     - +111.1 ps, 0
     - +6.1 ps, 0
   * - Hold at SS, TT, FF
     - +13.2, +13.9, +9.1 ps
     - the same
   * - Power, workload
     - 99.4 mW
     - 111.8 mW
   * - Cells, cell area
     - 89,588, 12,614.5 um2
     - the same

Insertion margin
----------------

The own check reads insertion on the final database with extracted wires, and
the tree stage on placement wires with M5's resistance. The latest sink moved
from 367.9 ps at the tree stage to 341.1 ps at sign-off in run ``b6``
(-26.8 ps), and from 364.8 ps to 351.7 ps in run ``b8a`` (-13.1 ps).

Trials
------

Each trial took run ``b8a``'s placed database (``resize.odb``, placed at 4
threads) through the tree, the chains, the repair and global route of the
flow as it then stood, at 4 threads, and was judged on the tree stage's clock
arrival (``clock_report.tcl`` on placement wires at SS), on the hold buffers
of the repair and global-route stages, and on setup at 833 ps after global
route. Trials ``e1`` to ``g1`` chose the nets for the moved branches among
every clock net, so a branch could land below another unit's clock gate,
which changes the function. They count only for the chain order and the
margin, and the flow now keeps every move on the tree above the gates and
checks that each register keeps its clock gate.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Latest and skew at the tree stage (ps)
     - Hold buffers, repair and global route
     - Setup at 833 ps after global route
   * - ``b8a``
     - release 1.2
     - 364.8, 78.2
     - 2,754 and 52
     - +10.1 ps
   * - ``e2``
     - chains in bands of 30 um, leaves from the latest at FF; margin 15 ps
     - 363.5, 76.9
     - 2,020 (955 on scan inputs) and 49
     - +10.3 ps
   * - ``e4``
     - ``e2``'s tree; chains by clock branch, then leaf; margin 10 ps
     - as ``e2``
     - 1,012 (243 on scan inputs)
     - not run
   * - ``f1``
     - free registers in clusters of 16 behind a BUFx12f of their own,
       joined to the gates' tree (review finding G6); moves tried and undone
     - 365.7, 58.8
     - 1,074 and 106
     - +9.9 ps
   * - ``f3``
     - ``f1`` with the repair's slew margin at 50% (160 ps)
     - as ``f1``
     - 1,080 and 91; 961 repair buffers more
     - +10.5 ps
   * - ``g2``
     - moves only on the tree above the gates; input stream 50 ps and
       memories 40 ps ahead; free clusters
     - 367.9, 66.8
     - 1,115 and 156
     - +10.3 ps
   * - ``g3``
     - ``g2`` with drivers over 140 ps of slew sized up (606 cells)
     - as ``g2``
     - 1,112 and 66
     - +10.2 ps
   * - ``g4``
     - ``g2`` with a BUFx16f of its own for a branch moved to a farther net
     - 368.7, 74.3
     - 872
     - not run
   * - ``h1``
     - no free clusters; input stream 50 ps ahead, memories 25 ps; late gates
       to the mean; drivers sized
     - 365.3, 84.0
     - 955 (267 on scan inputs) and 167
     - +8.3 ps
   * - ``h4``
     - ``h1`` with the staging registers and line-buffer memories moved with
       the input stream (40 ps), late gates and free leaves 4 ps before the
       mean in two passes, buffers left without a load removed
     - 361.7, 85.5
     - 1,215 (280 on scan inputs) and 135
     - +6.1 ps
   * - ``h6``
     - the flow of release 1.3 (commit ``0a20cf7``): ``h4`` with the staging
       registers left at the mean, the input stream 50 ps ahead and every
       memory 25 ps, no move aimed over 5 ps ahead of its target
     - 360.1, 68.7
     - 1,058 (308 on scan inputs) and 109
     - +11.1 ps
   * - ``h8``
     - ``h6`` with chains taken by bands of 30 um from the latest branch,
       hold repaired again after legalization, and no move for an instance
       that another branch hangs on (commit ``9fe7cd2``, after the release)
     - 357.4
     - 838 (233 on scan inputs) and 100
     - +10.0 ps
   * - ``h7``
     - ``h6``'s tree stage with the input stream 60 ps ahead, late branches
       10 ps before the mean, and each repeater net taken once made
     - 361.6
     - not run
     - not run

The chain order removed most of the scan buffers at once: ``e2``'s bands took
the chains' buffers from 1,493 to 955, and ordering by clock branch, then by
leaf from the latest, to 243. Between branches a step still carries the
on-chip variation of both clock paths below their common point.

The staging-select path of ``b8a``'s 1,200 MHz report
(``former/staging_read_select[7]`` to ``former/g_row[8].window_register``),
timed on placement wires at 833 ps on the global-route databases, had 33.4 ps
in ``b8a``, 49.5 ps in ``g2`` (its launch register on the shared tree) and
60.0 ps in ``g3``, whose only change from ``g2`` is the sizing of the drivers
(the INVx1 and BUFx2 of fanout 10 on that path among them). The sizing is in
the repair stage. The repair's slew margin at 50% (``f3``) also reaches these
drivers, but by 961 buffers more, so it was not taken.

Free registers on the gates' tree (G6)
--------------------------------------

Trials ``f1`` to ``g4`` hung the free registers in clusters of at most 16
within 20 um, each behind a BUFx12f, so that every sink of the mux's net was a
gate or a driver and the tree builder put all of them on one tree. The tree
builder then built a two-level subtree below each cluster driver, and the
free clusters became the latest sinks of the tree (367.9 ps at the tree stage
in ``g2``, where the free registers' own subtree reached 361.9 ps in ``f2``);
moved to earlier nets, the late ones came no nearer the mean than 352 to
358 ps. The hold buffers did not fall either (``g2`` 1,115 against ``h1``'s
955). The free registers therefore keep their own subtree, and its late
leaves are moved towards the mean like the late gates.

After: run ``b9``
-----------------

Run ``b9`` is ``make signoff THREADS=8`` on a clean clone of commit
``0a20cf7`` beside the locked files, with an empty ``build/``, started once
and run to its end. Its synthesis, scan, floorplan, grid, placement and
resized database are byte for byte those of run ``b8a``, and its tree stage
repeated trial ``h6`` (112 moves, 360.1 ps at the tree stage). Detailed
routing ended with 0 violations (2,301 s), and the ECO with 0 after 16
rounds of the router's stubborn tiles (2,250 s). The Vt stage moved no cell.

Clock arrival of ``clk`` on the final database (``clock_report.tcl``)::

   clock arrival at slow (SS), extracted, final.spef, final.odb, clk at 938 ps
   sinks 10724, late 279.2 to 348.7 ps, skew 69.5 ps

   kind                    sinks late min late mean late max early mean
   free                      683    279.2    300.3    348.7    258.9
   input stream, gated       130    282.5    287.3    291.9    248.1
   memory                     10    287.4    302.1    314.6    263.1
   input stream, free         23    287.5    289.1    294.4    249.6
   gated                    9878    300.3    318.5    347.2    273.5

   clock arrival at fast (FF), extracted, final.spef, final.odb, clk at 938 ps
   sinks 10724, late 185.2 to 238.8 ps, skew 53.6 ps

The ten latest sinks at both corners are free registers of the window former
(``former/read_slot_select[23]``, ``[21]``, ``[22]``, ``[20]``, ``[41]``,
``[64]``, ``[19]``, ``[42]``, ``[16]`` and ``[45]``, 348.7 to 348.4 ps at SS
and 238.8 to 238.4 ps at FF), on one leaf::

    38.1  clock_select/select_cell                     AO22x2_ASAP7_75t_SL    (3.2, 2.4)
    60.0  wire7802                                     BUFx12f_ASAP7_75t_SL   (13.9, 9.7)
    96.9  wire7801                                     BUFx12f_ASAP7_75t_SL   (77.6, 42.7)
   131.4  clkbuf_0_core_clk                            BUFx16f_ASAP7_75t_SL   (118.0, 85.3)
   158.2  clkbuf_1_0_0_core_clk                        BUFx16f_ASAP7_75t_SL   (82.7, 85.6)
   182.2  clkbuf_2_0_0_core_clk                        BUFx16f_ASAP7_75t_SL   (84.2, 67.2)
   217.9  clkbuf_3_0__f_core_clk                       BUFx16f_ASAP7_75t_SL   (59.0, 57.0)
   250.0  clkbuf_leaf_4_core_clk                       BUFx16f_ASAP7_75t_SL   (69.3, 70.2)
   272.2  former/delaybuf_39_clk                       BUFx16f_ASAP7_75t_SL   (69.6, 69.4)
   303.5  clkbuf_leaf_11_core_clk_regs                 BUFx16f_ASAP7_75t_SL   (49.0, 91.5)
   347.1  clkbuf_leaf_7_core_clk_regs                  BUFx16f_ASAP7_75t_SL   (4.4, 78.0)

The leaf ``clkbuf_leaf_7_core_clk_regs`` was moved in the first pass onto
the net of another free leaf, ``clkbuf_leaf_11_core_clk_regs``, which the
second pass then moved behind a delay buffer. The flow after the release
keeps an instance that carries another branch where it is (trial ``h8``). The
next branches are window-former gates in the west half (347.2 to 344.0 ps),
as in run ``b8a``. The input stream's registers are now among the earliest
(282.5 to 291.9 ps at SS).

Hold buffers of run ``b9`` (``hold_census.tcl``, FF):

.. list-table::
   :header-rows: 1

   * - Stage
     - ``b8a``
     - ``b9``
     - Cell area of all hold buffers, ``b9`` (um2)
   * - repair after the tree
     - 2,754
     - 1,058
     - 77.1
   * - global route
     - 52
     - 109
     - 85.1
   * - ECO
     - 24
     - 239
     - 102.5
   * - total
     - 2,830 (206.3 um2)
     - 1,406
     - 102.5

.. list-table:: Repair-stage buffers by kind at FF
   :header-rows: 1

   * - Kind
     - ``b8a``
     - ``b9``
   * - input stream data, from the ports
     - 729.0
     - 258.0
   * - scan inputs
     - 1,494.0
     - 398.0
   * - memory inputs
     - 235.0
     - 27.5
   * - other data inputs
     - 296.0
     - 374.1

The remaining groups of ``b9`` at FF are the input ports (216 load pins at a
median of 12.2 ps), the line buffer's staging inputs behind the early input
stream (135 buffers at 57.7 ps), and scan and data paths between branches
(``results``, ``taps``, ``former``, ``lanes``). The ECO's 239 buffers are more
than ``b8a``'s 24: its hold repair started from -8.5 ps on the extracted
database (``b8a``: -3.6 ps).

Timing, power and area of run ``b9`` (``signoff run`` and ``make timing``),
with run ``b8a``'s in parentheses:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1,066 MHz
     - 1,200 MHz
   * - Setup WNS at SS, TNS
     - +118.4 ps (+111.1), 0
     - +13.4 ps (+6.1), 0
   * - Hold at SS, TT, FF (func)
     - +18.8, +16.9, +9.2 ps (+13.2, +13.9, +9.1)
     - the same
   * - Line-buffer read at SS
     - +190.6 ps (+175.1)
     - +85.6 ps (+70.1)
   * - Power, workload
     - 99.8 mW (99.4)
     - 112.3 mW (111.8)
   * - IR drop on VSS and VDD
     - 2.13% and 1.11% (2.11% and 1.06%)
     - 2.40% and 1.25% (2.37% and 1.19%)
   * - Cells, cell area
     - 88,148 (89,588), 12,518.7 um2 (12,614.5)
     - the same
   * - Wire
     - 742,341 um (736,968)
     - the same

The worst path at 1,200 MHz is still the staging read select
(``former/staging_read_select[2]`` to ``former/g_row[8].ahead_register[2]``,
``runs/b9_setup_1200_func_slow.rpt``). Its inverter of fanout 10 is now an
INVx2 at 77.6 ps of slew (an INVx1 at 249.9 ps in ``b8a``), and the path
keeps 13.4 ps, over the ECO's own margin of 10 ps. Its launch register is a
free register, clocked 35.1 ps after its capturing register.

Sign-off
--------

``signoff run --record`` of each grade on run ``b9``'s build, from a second
clone of ``0a20cf7`` beside the locked files, wrote ``runs/signoff.csv``
(commit ``f0fde54``) and ended in ``SIGNOFF PASS dwc: 28 passed`` and
``SIGNOFF PASS dwc_1200: 28 passed`` (not applicable: frozen, antenna,
rebuilt, levels, faults, record). The plain ``signoff run`` of each grade inside ``make signoff``
compared with release 1.2's record, within the command's tolerances, and
ended in ``SIGNOFF PASS dwc: 29 passed`` and ``SIGNOFF PASS dwc_1200: 29
passed`` (not applicable: frozen, antenna, rebuilt, levels, faults).
``make signoff`` then ended in ``failed: none``::

   clock: insertion 348.7 ps, limit 350 ps
   clock: skew 69.5 ps, limit 80 ps
   clock: insertion 238.8 ps, limit 350 ps       (fast corner)
   clock: skew 53.6 ps, limit 80 ps
   slvt: 21423 of 88148 cells are SLVT, 24.30%, limit 32%
   utilization: 53.45%, target 53 to 55%
   timing: 611 port slacks against the netlist, largest difference 1.57 ps
   PASS scan shift: 16 chains, 734 bits each, 1404 shifts
   own checks: 7 run, failed: none
   make signoff: failed: none

The own checks ran at each grade with the same figures, and the hand-off
check at each grade read at most 1.57 ps at SS and 1.48 ps at FF (func), and
1.52 and 1.44 ps (test mode). A plain ``signoff run`` of each grade with run
``b9``'s own record committed (``f0fde54``), on the same build from a second
clone, ended in ``SIGNOFF PASS dwc: 29 passed`` and ``SIGNOFF PASS dwc_1200:
29 passed``, ``record`` among them.

Not checked
-----------

- The margin of 10 ps for the repair stage's hold rests on run ``b8a``'s
  tree, at FF and in the functional mode (review finding K8). Run ``b9``'s
  ECO started from -8.5 ps of hold on the extracted database and put in 239
  buffers; which branches lost the most between the repair stage and the
  extraction was not traced.
- The flow after the release (commit ``9fe7cd2``) was judged at global route
  on run ``b8a``'s placement only (trial ``h8``); its ECO, final database and
  sign-off were not run.
- The insertion margin of the Specification rests on two runs (``b6`` and
  ``b8a``); run ``b9`` moved its latest sink from 360.0 ps at the tree stage
  to 348.7 ps at sign-off (-11.3 ps).
