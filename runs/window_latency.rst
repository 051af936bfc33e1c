Window latency without the deduction
====================================

The latency bound of the requirements is 20 cycles from the input beat that
completes a 3x3 window to its output beat, plus one cycle for each further
pass: 20, 22, 25 and 28 cycles for 3x3 to 9x9. Releases 1.0 to 1.3 measured
it less ``P(k)-1`` cycles for each lane group that waited on the beat (review
finding R7), which allowed 20, 28, 40 and 52 cycles, so the testbench figure
read 18 for every kernel. That deduction is withdrawn, and the locked limits
now hold the worst output beat of each kernel, and the bottom rows of a frame,
to the bounds as the requirements state them.

Measurement
-----------

Testbench run ``latency`` (seed 2) on the RTL of release 1.3 (``b0e59c9``,
unchanged on main), at both grades with the same cycles. One channel of each
kernel, frame height ``h + 2``, the output always ready. Each input row is sent
as beat 0, 150 idle cycles, beat 1, 150 idle cycles, beat 2, 150 idle cycles,
beat 3 and 250 idle cycles, so each beat arrives once all work that does not
wait on it has issued. Each output beat of output rows 0 and 1 is counted from
the handshake of the input beat that completes its last window (input beat
``b+1`` for output beat ``b`` below 3, input beat 3 for output beat 3).

.. list-table:: Worst over the rows of row steps with input, in cycles
   :header-rows: 1

   * - Kernel
     - Output beat 0
     - Output beat 1
     - Output beat 2
     - Output beat 3
     - Bound
   * - 3x3
     - 15
     - 16
     - 15
     - 18
     - 20
   * - 5x5
     - 17
     - 20
     - 17
     - 26
     - 22
   * - 7x7
     - 20
     - 26
     - 20
     - 38
     - 25
   * - 9x9
     - 23
     - 32
     - 23
     - 50
     - 28

The bottom rows of a frame, counted from the frame's last input beat with
nothing deducted, take 29, 92, 236 and 446 cycles for one channel of 3x3 to
9x9, and 1,623, 3,240, 4,626 and 5,418 cycles in the quarter mix, where that
beat is sent once channels 0 to 30 of the last row step have left.

Cause
-----

A lane group issues only when every word that its window needs is present,
and its ``P(k)`` passes issue in consecutive cycles into one accumulator a
lane. All passes of lane groups 7 to 10 therefore wait on input beat 3, and
those of groups 4 and 5 on input beat 2, and the row's last output beat leaves
``14 + 4P(k)`` cycles after its beat. Only the passes that read the newest
window row need the beat: pass 2 at 5x5, passes 4 and 5 at 7x7 and pass 8 at
9x9.

Not repaired
------------

Issuing the other passes before the beat would need, in every lane, a partial
sum for each lane group that waits (four at 6 lanes, against one accumulator
now), and a second issue of those groups once the beat has arrived. That
second issue must rebuild each group's newest window rows, which the window
former has already shifted past, and read again the coefficient word that the
first pass of the late ones shares with the pass before it. It touches the
group scheduler, window former, coefficient store and lanes, and the accumulator
path at 1,200 MHz, where setup has 13.4 ps to spare in run ``b9``. The RTL is
unchanged in this step and the miss is listed: goals
``bench_max_latency_5x5_cycles`` to ``bench_max_latency_9x9_cycles`` and
``bench_max_bottom_latency_3x3_cycles`` to ``bench_max_bottom_latency_9x9_cycles``
stand in ``signoff/pending`` with their figures. The testbench run
``latency_bound`` (``make latency-bound``) holds each figure to its bound and
fails on this design, as a listed miss under its own key.
