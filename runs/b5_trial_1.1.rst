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
late at SS, which is also over the insertion limit of 350 ps. The path from a
port to it, and why the tree placed it late, were not read in this session.
The run then ended in ``SIGNOFF FAIL dwc (not signed off): 27 passed; failed:
clocks, record``, with IR drop, gate simulation, DRC and mutants passed. The
record check failed as it should once figures move: setup +5.6 ps against
+36.1 ps recorded, wire length 753,710 um against 722,079 um, and the new
figure ``bench_flush_latency_cycles`` (898), which is not in ``signoff.csv``.
Cell area was 12,579 um2 (12,566 in ``b4``) and power 98.3 mW (98.1). The
project's own checks, the hand-off check and the scan shift that ``make
signoff`` runs after ``signoff run`` had not ended when this record was
written.

Next
----

Read the port path into ``former/window[53]`` (it was not a port register in
run ``b4``) and the tree's branch to it, fix the cause in the flow or the RTL,
and build release 1.1 with ``make signoff`` on a clean checkout of main.
