Where placement spends its time
===============================

CI runs the flow through global placement, and placement is most of its
time: 1,528 s of 1,847 s on commit ``6843dda``. To find where that time goes,
the placement stage (``flow/scripts/place.tcl``) was run once more on run
``b3``'s power-grid database, with a time stamp on every line of its log and a
mark between its commands, at 6 threads (the flow pins 8; the other cores
were busy with the release run). The stage wrote the same kind of database;
nothing from this run was kept.

.. list-table:: Placement of run ``b3``'s netlist, 6 threads
   :header-rows: 1

   * - Step
     - Time (s)
     - Share
   * - Placement without timing, before the pins (``global_placement -skip_io``)
     - 30
     - 2%
   * - Pins beside their cells
     - 0.3
     - 0%
   * - Timing-driven placement, up to its first timing pass
     - 25
     - 1%
   * - First timing pass: virtual ``repair_design`` (1,144 buffers in 87 nets)
     - 24
     - 1%
   * - First timing pass: no log output, between the repair and the buffer sweep
     - 122
     - 7%
   * - First timing pass: buffer sweep (7,301 removed, 1,273 inserted, over 75,533 pins)
     - 649
     - 36%
   * - First timing pass: net weights
     - 18
     - 1%
   * - Placement and routability passes between the timing passes
     - 79
     - 4%
   * - Second timing pass: virtual ``repair_design`` (1,285 buffers in 142 nets)
     - 26
     - 1%
   * - Second timing pass: no log output, between the repair and the buffer sweep
     - 134
     - 7%
   * - Second timing pass: buffer sweep (7,397 removed, 2,208 inserted)
     - 666
     - 37%
   * - Second timing pass: net weights
     - 19
     - 1%
   * - Rest of the placement after the second pass
     - 3
     - 0%
   * - Reports, database and picture
     - 20
     - 1%
   * - Total
     - 1,815
     -

The two timing passes take 1,658 s, 91% of the stage, and their buffer
sweeps alone 1,315 s, 72%. The sweep runs on one core whatever the thread
count. Both passes are virtual: the placer undoes their buffers and keeps
only the net weights that their slacks give, so the passes decide where
the cells go. Removing them, or changing how their repair is done, would
change the placement and every stage after it, so CI keeps them and stays
at about 31 minutes, over its aim of 20.
