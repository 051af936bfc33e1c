First synthesis and the lane count
==================================

The architecture plans eight lanes and lets the first synthesis choose six or
eight, whichever comes nearer 50,000 cells. Both were synthesized with the
project's ORFS settings (``flow/config.mk``: hierarchical, LVT and SLVT,
``-noabc`` with an empty adder map, corner WC) from commit ``60045c3``, the
eight-lane run by ``make synth`` and the six-lane run with only ``LANES``
changed in the package.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - Cells (Yosys stat)
     - Area with macros (um2)
     - ``pixel_cycles``
     - Throughput ratio
     - ``latency_cycles``
   * - 8
     - 96,441
     - 19,484
     - 19.288
     - 1.015
     - 17
   * - 6
     - 85,365
     - 17,845
     - 26.401
     - 1.042
     - 18

The ten macros take 6,880 um2 of the area. Six lanes come nearer 50,000, so
``LANES`` is 6. Both counts lie well above the plan's estimate of about
50,000 cells. The largest units at eight lanes were the window former
(9,560 cells), the tap select (9,437), the result FIFO (8,857) and each
requantizer (about 8,300), beside 4,007 for each lane. Both are within the
sign-off size limit of 1.5 times the 100,000 cells of the locked limits.

The testbench figures come from the ten testbench runs in Verilator at each
lane count (eight lanes through ``signoff run --only
lock,design,bench,mutants``, six lanes by the same testbench built with the
six-lane package); every run passed at both counts.
