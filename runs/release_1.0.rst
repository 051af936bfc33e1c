Release 1.0: run ``b4``
=======================

Run ``b4`` is ``make signoff`` on a clean clone of commit ``9e79216``, with
``build/`` a link to an empty folder, on this machine at 8 threads. It began
at 15:49 and ended at 19:08 (11,980 s) and printed ``make signoff: failed:
none``. Its ``signoff run`` ended in ``SIGNOFF PASS dwc: 28 passed; not
applicable: lock, frozen, antenna, rebuilt, levels, faults``. The clone lay
outside this checkout's parent folder, so ``lock`` found no locked limits
there and compared nothing; ``signoff lock`` in this checkout, whose locked
files are the same at that commit, printed ``LOCK PASS``.

Stages
------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - What it did
   * - Synthesis
     - 203
     - 83,968 cells
   * - Scan swap, floorplan, grid
     - 96
     - 53.52% utilization, die 236.736 x 157.824 um
   * - Placement
     - 2,008
     - Two timing-driven passes (``runs/placement_time.rst``)
   * - Resize, clock tree, stitch, repair
     - 639
     - 2,542 hold buffers in repair
   * - Global route
     - 348
     - One early register and one register on a branch net given clock buffers of their own; +7.4 ps setup, +10.2 ps hold with global-route parasitics
   * - Detailed route
     - 2,693
     - 0 violations
   * - ECO
     - 2,936
     - Before: +37.2 ps setup, -5.1 ps hold with the routed SPEF; 18 buffers on 17 slew nets, 47 hold buffers, no input left over the slew limit; every signal net routed again, 0 violations
   * - Final
     - 216
     - Database, GDS, netlist, LEF, extracted SPEF

Sign-off figures
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run ``b4``
   * - Setup, ``func``, SS / TT / FF
     - +36.1 / +199.4 / +264.9 ps
   * - Hold, ``func``, SS / TT / FF
     - +29.9 / +16.9 / +7.8 ps
   * - Hold, ``shift``, FF
     - +7.0 ps
   * - Setup, ``shift``, SS
     - +7,367.0 ps
   * - Clock-pin slew at TT
     - 41.4 ps (limit 60)
   * - Worst slew at SS
     - 315.7 ps (limit 320), ``former/_14244_/C1``
   * - Port-register spread from the mean
     - 30.0 ps at SS (limit 46.9)
   * - IR drop
     - 2.08% (14.6 mV) on ``VSS``, 1.10% (7.73 mV) on ``VDD`` (limit 3%)
   * - Power at TT
     - 98.1 mW, of which 60.5 mW in the memories
   * - Cell area, wire length
     - 12,566 um2, 722,079 um
   * - Throughput, latency
     - 26.401 cycles a pixel (ratio 1.042), 18 cycles at 3x3

The line-buffer read path (memory clock to window register) has +185.7 ps
of slack at SS and +340.7 ps at FF with no exception on it
(``b4_line_buffer_read_*.rpt``). ``b4_setup_func_slow.rpt`` and
``b4_hold_func_*.rpt`` are the worst paths at those corners from ``make
timing``.

Project checks in the same run
------------------------------

- Hand-off: every view built from the final database; the fakeram check
  found no ``fakeram_256x128`` in any of the 11 files; ``make
  handoff-check`` timed both modes at both corners from the views alone
  and matched sign-off at every endpoint within 0.005 ps.
- Own checks: utilization 53.52%, aspect, pins, SLVT 25.94% (limit 32%),
  four-state, and the clock check on the final database with extracted
  parasitics: insertion 347.1 ps and skew 63.8 ps at SS, 238.2 ps and
  52.0 ps at FF (limits 350 and 80).
- Scan shift on the routed netlist: 16 chains, 1,402 shifts, passed.

Release bars
------------

``signoff run --release`` on the same build, once, with its own output
folder (2,208 s, at 4 jobs beside the end of ``make signoff``): ``SIGNOFF
PASS dwc: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels,
faults``, with the release bars on and nothing open. The record check
passed in both runs against ``signoff.csv`` (run ``b3``'s figures).
