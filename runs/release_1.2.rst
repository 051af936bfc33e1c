Release 1.2: run ``b8a``
========================

Release 1.2 signs off one layout at two speed grades, 1,066 MHz (938 ps,
``signoff/dwc.toml``) and 1,200 MHz (833 ps, ``signoff/dwc_1200.toml``).
The RTL is release 1.1's (``b0e59c9``). The flow builds the layout against
833 ps (``constraints/flow.sdc`` and the synthesis clock), the ECO repairs
setup to 10 ps of margin, and a scripted stage after the ECO moves the last
misses of the extracted database to SLVT (``flow/scripts/vt.tcl``). The
attempts that led to it are in ``speed_grade_1200.rst``.

How the run was made
--------------------

Run ``b8a`` is a clean clone beside the locked files (both limits and the
testbench) with an empty ``build/``. ``make grt FLOW_THREADS=4`` built it to
global route on commit ``6cfe643``. The clone was then brought to
``ff32e84`` (ECO margin), whose content stamps showed no input of those
stages changed, and ``make signoff THREADS=8`` routed it and ran the ECO.
That run was stopped by hand after the final stage's extraction read
-1.93 ps at 833 ps. The clone was brought to ``5680af7`` and then to
``5c7fdc9`` (the Vt stage and its slew repair), each time with ``make
signoff THREADS=8`` from the Vt stage on. The run on ``5680af7`` reached
+6.12 ps at 833 ps and was stopped in the hand-off, when a ``signoff run
--record`` of its final database, run beside it, failed the electrical check
on two pins 1.4 ps over the slew limit at SS (``former/_21753_/A`` and
``former/_21386_/A``, 321.4 ps against 320 ps). No stage before the Vt stage
ran twice, and no input of any stage differs from ``5c7fdc9``'s.

Verdicts
--------

``signoff run --record`` of each grade on the build, side by side at 4
threads each (about 45 minutes), wrote ``runs/signoff.csv`` and ended in::

   SIGNOFF PASS dwc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS dwc_1200: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

With that file committed (``0500aed``), a plain ``signoff run`` of each grade
on the same build ended in::

   SIGNOFF PASS dwc: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS dwc_1200: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

with ``record`` among the passed checks.

The two plain runs that ``make signoff`` starts were ended by hand once they
had started, since they compared with release 1.1's record and the record
runs above were already under way. The watcher that ended them also matched
the recipe's own shell, so ``make signoff`` stopped before its hand-off
check, own checks and scan shift. These were run as their own targets on the
same build (``make handoff-check`` against the record runs' timing,
``make own-checks``, ``make scan-shift``):

- The hand-off check passed at both grades: the stand-alone constraints of
  each grade, mode and corner timed every endpoint within 0.009 ps of
  sign-off, and every port of the views lay within 1.47 ps of the netlist
  (1.46 and 1.47 ps in ``func``, 1.42 and 1.43 ps in test mode, the same at
  both grades). ``views-compare`` held the views written at 833 ps to those
  of 938 ps, so one set is handed off.
- The own checks failed on one item at both grades: the clock insertion
  delay at SS is 351.7 ps against 350 ps (36 of 10,724 sinks over, the latest
  ``input_stream/beat_data[86]``), with 75.9 ps of skew; at FF 242.4 and
  59.1 ps. Utilization (53.45%), aspect, pins, SLVT share (23.87%), memory
  views and the four-state simulation passed.
- The scan shift passed: 16 chains of 734 bits each flushed through the
  routed netlist (1,404 shifts).

The acceptance timing of ``make timing`` (one OpenROAD session a mode,
grade and corner, on the final database and its SPEF)::

   timing: func  1,066 MHz   slow setup    111.1 ps, TNS       0.0 ps, hold    13.2 ps, TNS      0.0 ps, line-buffer read 175.100937 ps
   timing: func  1,066 MHz   fast setup    291.2 ps, TNS       0.0 ps, hold     9.1 ps, TNS      0.0 ps, line-buffer read 334.861816 ps
   timing: func  1,200 MHz   slow setup      6.1 ps, TNS       0.0 ps, hold    13.2 ps, TNS      0.0 ps, line-buffer read 70.100922 ps
   timing: func  1,200 MHz   fast setup    186.2 ps, TNS       0.0 ps, hold     9.1 ps, TNS      0.0 ps, line-buffer read 229.861801 ps
   timing: shift both grades slow setup   7509.9 ps, TNS       0.0 ps, hold    12.2 ps, TNS      0.0 ps
   timing: shift both grades fast setup   7692.9 ps, TNS       0.0 ps, hold     9.1 ps, TNS      0.0 ps


Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Figure
     - Release 1.1 (``b6``)
     - Release 1.2 at 1,066 MHz
     - Release 1.2 at 1,200 MHz
   * - Setup at SS, ``func``
     - +1.5 ps (-103.5 ps at 833 ps)
     - +111.1 ps
     - +6.1 ps
   * - Setup TNS at SS
     - 0 (-5,575.6 ps at 833 ps)
     - 0
     - 0
   * - Hold at SS, TT, FF
     - +29.1, +19.0, +11.1 ps
     - +13.2, +13.9, +9.1 ps
     - the same
   * - Clock insertion at SS and FF
     - 341.1, 237.1 ps
     - 351.7, 242.4 ps (limit 350)
     - the same
   * - Clock skew at SS and FF
     - 71.9, 58.7 ps
     - 75.9, 59.1 ps
     - the same
   * - Port skew at SS
     - 33.0 ps
     - 33.4 ps (limit 46.9)
     - 33.4 ps (limit 41.7)
   * - Hold buffers: after the tree, global route, ECO
     - 2,626, 12, 18
     - 2,754, 52, 24
     - the same
   * - Cells moved to SLVT by the Vt stage
     - none (no such stage)
     - 12
     - the same
   * - SLVT share
     - 23.84%
     - 23.87%
     - the same
   * - Placed cells, cell area
     - 89,429, 12,601.4 um2
     - 89,588, 12,614.5 um2
     - the same
   * - Wire length
     - 753,638 um
     - 736,968 um
     - the same
   * - Power, workload
     - 99.5 mW
     - 99.4 mW
     - 111.8 mW
   * - IR drop, VSS and VDD
     - 1.67%, 1.24%
     - 2.11%, 1.06%
     - 2.37%, 1.19%
   * - Slew at SS
     - 312.3 ps
     - 309.9 ps
     - the same

The synthesis netlist is byte for byte release 1.1's (83,922 cells): the
synthesis clock of 833 ps changed nothing in it, so the utilization at the
floorplan is 53.45% again. Stage times at 4 threads to global route
and 8 after: synthesis 184 s, placement 1,738 s, tree repair 368 s, global
route 412 s, detailed route 3,176 s, ECO 2,874 s, Vt stage 174 s, final 200 s.

Endpoint slack by unit at both grades is in ``speed_grade_1200.rst``.

What stays open
---------------

- The clock insertion delay misses the own check's 350 ps by 1.7 ps at SS.
  Sign-off has no insertion limit of its own and passed its clock checks.
- The bottom rows still miss the 20-cycle bound, as in release 1.1.
- The hold buffers (about 2,750 after the tree) and the free registers'
  subtree, whose skew the staging read select path pays, were left as built.

