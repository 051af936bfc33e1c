Bottom rows of a frame
======================

Release 1.0 met the latency bound of 20 cycles for the rows of row steps with
input (18 cycles) but listed the bottom rows of a frame as missed: the flush
steps paid a row-step barrier of about 10 cycles each, and the first flush
step waited for the frame to close. The Specification (Pipeline, Bottom rows
of a frame) now derives two floors for one channel at 6 lanes: ``14 + 4(h+1)``
cycles for an engine that keeps the output order with a reorder buffer, and
``18 + 11h`` for one that issues in output order, as this one does.

Cause and fix
-------------

A row step ended only when its last channel had issued every lane group.
Readiness, pick, commit, the three-cycle read of the coefficient base and the
prefill of the next step's first channel then followed one another, and the
last input row had to be written and freed before the first flush step. The
group scheduler now commits the first channel of row step ``n+1`` while the
last channel of row step ``n`` still issues, carries each channel's own row
step (window rotation, staging ages), lets a read of an older row wait word
by word for its write to the slot, holds a 9x9 row until its row step has read
the last word of the row it replaces, holds the input while a channel of the
step before still issues, and starts the first flush step while the frame's
last row still arrives. The RTL commits say that they change the RTL after its
freeze, for this listed miss.

Figures
-------

Testbench run ``latency`` (seed 2) and ``workload`` (seed 1). Before: the RTL
of release 1.0 (``ec39916``) with the testbench of commit ``ca0e329``. After:
commit ``3d94917``. Latency is counted from the frame's last input beat, less
``P(k)-1`` cycles for each lane group that waits on it.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - In-order floor
     - Reorder floor
   * - Row of the last row step, each kernel
     - 18
     - 18
     - 18
     - 18
   * - Flush rows, one 3x3 channel
     - 38
     - 29
     - 29
     - 22
   * - Flush rows, one 5x5 channel
     - 36, 54
     - 29, 40
     - 40
     - 26
   * - Flush rows, one 7x7 channel
     - 36, 54, 72
     - 29, 40, 51
     - 51
     - 30
   * - Flush rows, one 9x9 channel
     - 47, 65, 83, 101
     - 29, 40, 51, 62
     - 62
     - 34
   * - Quarter mix, worst row of flush steps 1 to 4
     - 586, 857, 1,040, 1,135
     - 370, 634, 810, 898
     -
     -
   * - Quarter mix, worst bottom row of 3x3, 5x5, 7x7, 9x9
     - not measured by kernel
     - 348, 623, 810, 898 (commit ``837832e``)
     - 106, 458, 722, 898
     -
   * - Workload, cycles a pixel (ratio to ``152/6``)
     - 26.401 (1.042)
     - 26.291 (1.038)
     -
     -
   * - Row step, 32 channels of 3x3 / 9x9
     - 359 / 3,175
     - 352 / 3,168
     - 352 / 3,168
     -
   * - Cells after synthesis
     - 83,968 (run ``b4``)
     - 83,922 (run ``b5``)
     -
     -

The quarter mix of release 1.0 is not quite comparable: there, channels 28 to
30 of the last row step were still queued behind channel 31 when the held
beat was sent, and the bench counts their lane groups as waiting on it.

Attempts
--------

1. Commit of the next row step during the last channel of the step before,
   and the first flush step started while the last row arrives (built, commit
   ``f8d1901`` and after). One channel reaches the in-order floor at every
   kernel. In the quarter mix only 9x9 reaches it: the flush steps take the
   9x9 channels first and the others in channel order, so the bottom rows of
   3x3 to 7x7 wait behind channels that are due in the same flush step.
2. Smaller kernels first within a flush step (worked out on the Specification's
   figures, not built). It would bring the quarter mix to 106, 458, 722 and
   898 cycles, but it changes the order of the output stream, which release
   1.1 keeps.
3. A reorder buffer that issues lane groups 0 to 6 of each flush row before
   the last beat and holds their results until the rows above have left (not
   built). For one channel it would reach 22 to 34 cycles, still above 20, and
   it needs up to ``7 x h`` lane-group results of six pixels in a buffer
   beside the result FIFO. For the quarter mix the 320 output beats of the
   flush steps leave at one a cycle after channel 31's row, so no buffer
   brings those rows near the bound.

The best figures are those of attempt 1. What limits them is the output order
(one channel) and the channel order within flush steps (quarter mix). No lane
count from 6 to 10 brings the flush rows of 5x5 to 9x9 within 20 cycles
(Specification, Bottom rows of a frame).
