Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was shown with a failing case,
and the plan in the Specification chapter carries its fix. The last column
names the testbench run or flow run that covers it. A second reading of the
plan against the design as built raised R11 to R16. Each was given a directed
test or a constraint and run; where the design already held, it was left as
it was and the rule was written into the Specification or Interface chapter.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - 16 channels of 3x3 and 16 of 7x7: with nothing holding the input back, row ``n+2`` of channel 31 overwrote row ``n-6`` before the 7x7 window of row step ``n`` read it. Back-to-back 3x3 frames of 10 rows: the next frame restarted the slot index and overwrote row 8 while flush step 10 still read it.
     - critical
     - One row counter runs through flush rows and across frames and gives the slot. Rows outside the output row's frame are masked. Row ``n+1`` is accepted only after row step ``n`` has started.
     - Testbench run ``rows`` (mixes without 9x9, back-to-back frames of 1 to 12 rows)
   * - R2
     - One 3x3 channel row, beats back to back: the newest row went through the macro, the last beat completes three lane groups, and requantizers at half the lane rate took two cycles a group. Latency came to 23 to 29 cycles.
     - critical
     - The newest row is read from its staging row, lane groups issue on per-word readiness, and two requantizers take one lane group a cycle. The pipeline gives 17 cycles.
     - Testbench run ``latency`` and the goal ``bench_max_latency_3x3_cycles``
   * - R3
     - All channels 3x3: issue looked only at FIFO occupancy, so the 8-entry FIFO was full at cycle 23 with 12 groups still in the pipeline. With ``out_tready`` low for 100 cycles, 9x9 channels issued unchecked.
     - serious
     - Requantizers run at the lane rate, and the scheduler counts lane groups from issue until they leave the FIFO and stops issuing at the FIFO depth.
     - Testbench runs ``all3x3`` and ``backpressure``
   * - R4
     - Quarter mix, 16 rows: issuing every channel at each of 20 row steps cost 1.25 times the ideal.
     - serious
     - Kernel ``k`` runs at frame row step ``r`` only for ``h <= r <= H-1+h``, and the throughput figure is measured over back-to-back 16-row frames, fill and flush included.
     - Testbench run ``workload`` and the goal ``throughput_ratio``
   * - R5
     - The nearest-to-50,000 rule picked 7 lanes, which needs 10 lane groups a row: 1.105 of the ideal with the barrier. 9 and 10 lanes give 1.125 and 1.109.
     - serious
     - ``LANES`` is 6 or 8 only.
     - Goal ``bench_lanes`` and ``throughput_ratio`` at the built ``LANES``
   * - R6
     - ``rst_n`` falling 100 ps after an edge with both streams moving: a synchronizer of scan flops cleared the port registers three edges later, so three transfers completed during reset, and a gated configuration register kept a stale value.
     - serious
     - ``reset_sync`` uses ``DFFASRHQNx1`` with scan multiplexers, its output gates ``in_tready``, ``out_tvalid`` and ``cfg_error`` directly, and clock gates in front of reset registers are enabled during reset.
     - Testbench runs ``reset_traffic`` and ``reset_min``, and the four-state simulation
   * - R7
     - A 9x9 last input beat completes three lane groups of nine passes each; deducting only the output beat's own passes left 9x9 eight cycles over on an ideal pipeline.
     - serious
     - Withdrawn. The bound is counted with nothing deducted, 20 cycles plus one for each further pass of the kernel, and the completing beat is sent only once the work that does not depend on it has issued. The design misses it at 5x5 to 9x9 (26, 38 and 50 cycles against 22, 25 and 28), which stands as a listed miss; the Specification (Pipeline) gives the cause.
     - Testbench runs ``latency`` and ``latency_bound``, goals ``bench_max_latency_5x5_cycles`` to ``bench_max_latency_9x9_cycles``
   * - R8
     - 32 channels of 9x9 needed 288 words of nine taps and were rejected, as were 28 of 9x9 and 4 of 7x7 (276 words).
     - moderate
     - Word 0 of a channel holds its requantization fields and the taps of pass 0, the other taps are packed sixteen to a word, and the last word read is held. Every layer fits in 192 words.
     - Testbench runs ``all9x9`` and ``workload``
   * - R9
     - A hand-built trunk with ``-clk_nets`` over about 60 clock gates left gated branches unbalanced: 84 ps of skew against 80 ps.
     - moderate
     - The trunk carries the clock only to the centre of the die, and the tree builder balances every leaf net below it.
     - Clock-tree run, insertion and skew script (not yet run)
   * - R10
     - 8,000 to 9,000 scan flops at 0.3645 um2 took most of the planned 5,300 um2 of cells.
     - moderate
     - About 6,900 um2 of cells and a core of about 197 x 131 um, with 54% measured on the scan-swapped netlist at the floorplan.
     - First synthesis and floorplan, utilization check of the floorplan script
   * - R11
     - 31 channels of 3x3 and channel 31 of 9x9, one input beat every four cycles: channel 31 issues last in row step 15, and flush step 16 issues it first, while its row 15 may still be on its way from the staging row to macro 7.
     - critical
     - Held as built: a channel is not ready while its previous row is still in a staging row, in flush steps too. Release 1.1 replaces the rule: each read of an older row still in a staging row waits until its word is written to the slot (Specification, Group scheduler).
     - Testbench run ``review`` (slow input with a 9x9 channel last, and one-channel 9x9 layers)
   * - R12
     - Back-pressure in the cycles of a pending staged write: a lane pipeline held by its clock gates would lose the word that the macro read in the last cycle before the hold.
     - serious
     - Held as built: nothing after issue is held. The scheduler only stops issuing lane groups, and the credits already reserve the FIFO places of the groups in flight.
     - Testbench run ``review`` (``out_tready`` low for 1 to 20 cycles at many offsets, mixed 3x3 and 9x9)
   * - R13
     - A frame abandoned after row 5, or a configuration packet sent inside a frame: the frame could not drain, the header waited for an idle engine, and only a reset recovered.
     - serious
     - Fixed: a configuration header that arrives while a frame is open abandons that frame (Interface chapter, Abandoned frames). Rows of earlier frames are still sent in full.
     - Testbench runs ``abandon`` and ``reset_traffic``
   * - R14
     - Budgets bound by the prefixes ``in_`` and ``out_`` miss ``in_tready`` (an output), ``out_tready`` (an input) and ``cfg_error``.
     - serious
     - Budgets are set by port direction: 420 ps on ``out_tready`` and ``in_tready``, 375 ps on ``cfg_error``, in the constraints and in the sign-off port table.
     - Sign-off timing, port budgets
   * - R15
     - A window register of ``LANES+8`` columns refilled with one word a lane group cannot keep the columns that the next group needs, so each 3x3 group would take two cycles; at 6 lanes groups also start off the word boundaries.
     - serious
     - Held as built: each window row is a 24-column register that shifts by ``LANES`` a group and takes at most one word. An all-3x3 row step took 359 cycles against 352 ideal, and takes 352 in release 1.1, where the next channel is committed behind the last one of the row step before.
     - Testbench run ``review`` (row-step rate of all-3x3 and all-9x9 layers)
   * - R16
     - Requantization rounding, order and field widths left open, so the compiler could round differently from the engine.
     - moderate
     - Held as built: the Interface chapter (Result) gives one bit-exact formula, round half up, offset added before saturation, and now states that ``shift`` is unsigned.
     - Testbench runs ``review`` (shifts 41 to 63) and ``workload``

Release 1.1 changed the row-step transition of the group scheduler to bring
the bottom rows of a frame to their floor. The changed chapters (Row steps,
Line buffer, Group scheduler, Abandoned frames, Pipeline, Throughput, and the
Interface's Abandoned frames, Ordering and Throughput and latency) were
reviewed once by a reviewer who had only the requirements and those chapters,
and who worked each case by hand. N1 to N6 were then given directed tests in
the testbench. Each passed on the RTL as built, so each was a fault of the
plan's wording, and the chapters were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - N1
     - 32 channels of 3x3, ``H`` = 4, frames back to back at full rate: the acceptance rule was written for rows within a frame, so frame B's first row could take A's last row number and overwrite A's row ``m`` before row step ``m`` read it; likewise one 7x7 channel overwriting row ``m-7``, and ``H`` = 1.
     - critical
     - Wording: the rule applies to every row, the first row of a frame included, and at most one row starts in a row step (Specification, Row steps).
     - Testbench run ``rows`` (32 channels of 3x3 with ``H`` = 4, one 7x7 channel with ``H`` = 8, eight one-row 5x5 frames, B's first beat swept over 90 cycles)
   * - N2
     - Channels of 3x3 and 5x5, ``H`` = 1, with a pause before channel 1's part of the row: a flush step after the first could start while the row still arrived, and channel 1 would read its part from the slot before it came.
     - serious
     - Wording: only the first flush step starts before the frame is complete; later flush steps wait for it (Specification, Row steps).
     - Testbench run ``review`` (pauses of 40 and 200 cycles, quarter mix with ``H`` = 2 and 3 and a 2,000-cycle pause before channel 30)
   * - N3
     - A header that abandons a frame in the cycle of a pick: the picked channel would be committed a cycle later and wait for words of a discarded staging row.
     - serious
     - Held as built: no channel is committed or started in the abandon cycle, and the pick is cleared.
     - Testbench run ``abandon`` (header swept over 0 to 8 cycles of gap and after each beat of a row)
   * - N4
     - A header while the channel in progress waits for a word: the channel could hang or leave a partial beat in the packer.
     - moderate
     - Held as built: the channel ends after its current lane group, and rows of the abandoned frame leave as whole beats only.
     - Testbench run ``abandon`` (one 3x3 channel, header after beats 1 to 3 of the last row)
   * - N5
     - A header just after a lane group issues: a mask taken from the emptied record would zero rows of groups already issued.
     - moderate
     - Held as built: the row mask is taken at commit and travels with the channel.
     - Testbench run ``abandon`` (one 9x9 channel, header swept over the 99 cycles of its issue)
   * - N6
     - Frame A, then row 0 of frame B and a long pause: A's later flush steps wait for B's rows, and a source that holds B back until A's output is complete deadlocks.
     - moderate
     - Stated in the Interface (Throughput and latency): once the next frame has started, the bottom rows wait on its rows 0 to ``h-1``, and a configuration packet lets them end.
     - Testbench run ``rows`` (quarter mix, pauses of 4,000 cycles before B's rows 1 and 2)
   * - N7
     - Quarter mix at full input rate: about 284 lane groups follow the last beat, not 4, so the bottom rows come about 280 cycles later than the table.
     - moderate
     - The Specification (Bottom rows of a frame) states the input timing of its figures: the last beat is sent once the work that does not wait on it has issued.
     - Testbench run ``latency`` (quarter mix, per kernel)
   * - N8
     - The deduction was defined as "each lane group that waits on the beat" in one chapter and "each lane group issued after it" in another.
     - minor
     - Withdrawn with the deduction (R7). The Interface (Throughput and latency) counts every bound from the completing beat with nothing deducted.
     - Testbench run ``latency``
   * - N9
     - The plan's formula gives 1.094 at 7 and 10 lanes, not 1.105 and 1.109.
     - minor
     - Corrected: lane work alone is 1.094; the row-step barrier of release 1.0 added about 1% (Specification, Throughput).
     - Document only
   * - N10
     - Line buffer and Ordering wording: row ``n-8`` for ``n-7``, a 1,216-cycle row step at 6 lanes, and flush-step channel order.
     - minor
     - Reworded.
     - Document only


The 1,200 MHz speed grade added the Speed grades chapter of the
Specification, with its cycle budget, and the paragraphs on the two grades in
the Integration notes. A reviewer who had only the requirements and those
chapters worked each row of the budget through its path on run ``b6``'s
layout timed at 833 ps (path reports of ``flow/scripts/stage_paths.tcl``, the
``dwc_1200`` sign-off of that layout, and read-only timer sessions on it). G1
to G7 were shown on those paths, and the chapters were corrected.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The port rows allowed 350 ps after an input and 600 ps to a clock-gate enable. The input delay counts from the reference register's late arrival (309.9 ps) with no common credit, so ``out_tready`` to ``out_tuser[3]`` had 301.0 ps, and failed by 32.6 ps with 333.7 ps of logic, under the stated allowance. ``out_tready`` to the output gate's enable had 239.0 ps, where the table implied 388.8 ps to spare.
     - serious
     - The chapter derives port budgets from the reference's late arrival and the capture's early arrival, and gives each row the time left on ``b6``. Clock-gate enables from ports and from registers are separate rows.
     - ``make stages`` on the final layout; ``signoff run`` of ``dwc_1200``, timing
   * - G2
     - The chapter said the 182 failing endpoints lay in four stages. They lie in six: the coefficient store's address pins (-14.1 and -6.1 ps) and ``configuration/kernels[55]`` to ``buffer/free_row`` (-16.9 ps) too, and the output ``in_tready`` kept only 16.7 ps. The stage script took ``free_row``'s worst path from the scheduler only.
     - serious
     - Corrected text; rows added for configuration to line buffer and for ``in_tready``.
     - ``make stages`` (``flow/scripts/stage_paths.tcl``)
   * - G3
     - Three stages were 70 to 150 ps over their allowance and the chapter named no change: the staging read select (800.0 ps of logic, 334.6 ps of it in an INVx1 and two BUFx2 of fanout 10), the shift and saturate (236.7 ps in six buffers after ``value_shift[0]``) and the scheduler (747.1 ps).
     - serious
     - The layout is built and repaired against 833 ps. RTL copies of the three select registers were worked out and kept unapplied, since the layout built at 833 ps met at global route without them (``runs/speed_grade_1200.rst``).
     - ``signoff run`` of ``dwc_1200`` on run ``b8a``'s final database: +6.1 ps at SS, the staging read select the worst
   * - G4
     - Hold buffers on failing setup paths: two add 52.1 ps to ``out_tready`` to ``out_tuser[3]``, where every path into that pin keeps 41.5 ps of hold at FF; two add 68.6 ps at ``addr_in[0]`` of a coefficient memory.
     - moderate
     - Setup and hold are repaired at 833 ps in every stage, so hold buffers go in only where setup allows. The chapter notes the hold buffers on these paths.
     - ``signoff run`` of ``dwc_1200``, timing (setup at SS, hold at FF)
   * - G5
     - The fixed terms behind an allowance of about 650 ps did not hold: clock-to-output ran from 64.1 to 123.8 ps and setup from 19.4 to 50.6 ps, and the time left on the paths ran from 585.0 to 704.0 ps, so no slack equalled the allowance less the logic.
     - moderate
     - Each row now gives the time left on ``b6`` (logic plus slack), and the text gives the ranges of the terms.
     - ``make stages`` on the final layout
   * - G6
     - The Clock tree chapter described one tree below the root. The free registers hang on a subtree of their own that leaves the trunk beside the root, so a path between a free and a gated register gets only 12.0 ps of common credit, and ``kernels[55]`` to ``free_row`` lost 71.6 ps to its clock.
     - moderate
     - The Clock tree and Speed grades chapters describe the subtree and its clock cost. The subtree is built as in release 1.1.
     - ``make own-clock`` and ``make stages`` on the final layout
   * - G7
     - No run backed the power and IR statements of the 1,200 MHz grade, and the chapter did not say that the cells' power is also taken at 833 ps.
     - minor
     - Stated. On ``b6``'s layout the grade reads 111.9 mW and 1.88% of IR drop, on ``b8a``'s 111.8 mW and 2.37% (``runs/speed_grade_1200.rst``).
     - ``signoff run`` of ``dwc_1200``, power and ir

Release 1.3 changed the Clock tree chapter (branches moved after the tree,
the insertion margin) and added the Scan chains chapter (chain order, hold
margin). A reviewer who had only the requirements, those chapters and the
flow scripts that carry them out worked the plan through trial ``h4`` of
``runs/release_1.3.rst`` (the plan as it then stood, on run ``b8a``'s
placement) and through run ``b8a``'s census and hold slacks, with read-only
timer sessions on ``h4``'s repair and stitch databases. K1 to K9 were shown
there. The release run was already building when they came in, so the table
says which fix is in release 1.3 and which came after it.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 33 20

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - K1
     - The port hold check launches at the reference register's early arrival and captures at the input register's late arrival, so 40 ps of lead on late arrival at SS is too little. In ``h4`` at FF ``in_tdata[45]`` to ``input_stream/beat_data[45]`` had -36.1 ps, and even the clone that moved 24 ps kept -16.6 ps; about 59 ps at SS is needed.
     - serious
     - Release 1.3 gives the input stream 50 ps. A lead of 60 ps was tried on the tree stage (trial ``h7``) and reached 41.9 ps, since the nets near the west edge limit it; the lead is not raised in release 1.3.
     - ``hold_census.tcl`` on run ``b9``: 258 buffers on the input ports at the repair stage (729 on run ``b8a``), open
   * - K2
     - A move that finds no better net is skipped without a message, and nothing checks the leads afterwards. In ``h4`` nine of 16 staging gates and two of three input gates ended within 5 ps of the mean.
     - serious
     - The staging gates no longer move. Reporting each group's lead after the moves was tried in ``h7`` and is not in release 1.3; the release's lead is read from ``make census`` (``clock_cts_slow.txt``).
     - ``make census`` on the release run
   * - K3
     - The line buffer's memories are written from ``buffer/write_data`` and ``buffer/write_address`` behind ``buffer/write_gate``, which did not move, so the staging branches moved early launched into them (278 buffers in ``h4``, 250 on ``write_data``).
     - serious
     - The staging registers stay at the mean in release 1.3 (commit ``0a20cf7``).
     - ``hold_census.tcl`` on run ``b9``: 135 buffers on the line buffer's staging inputs at the repair stage
   * - K4
     - A move was kept whenever it landed nearer its target, with no bound on overshoot: ``g_staging[1].g_beat[1]`` went to 276.0 ps against about 303.5 ps, and the tree stage spanned 86.5 ps at SS (84.0 ps in ``h1``).
     - serious
     - No move aims more than 5 ps ahead of its target or lands more than 10 ps ahead (commit ``b0e2d4f``). The tree stage has no skew check of its own; the own clock check reads skew at SS and FF on the final database.
     - ``make own-clock`` on run ``b9``'s final database: skew 69.5 ps at SS and 53.6 ps at FF
   * - K5
     - The insertion margin compared the latest sink at the tree stage with a different latest sink at sign-off. Sink by sink, ``b8a``'s final latest sink moved only 7 to 8.5 ps, so ``h4``'s 361.8 ps would end near 353 ps. The stage's figure also left out the memory clock pins.
     - serious
     - The chapter now derives the allowance sink by sink (about 357 ps at the tree stage). ``clock_report.tcl`` counts the memory clock pins. The tree stage of release 1.3 reads 360.1 ps on ``b8a``'s placement (trial ``h6``), over that allowance, so the final figure is expected near 350 ps.
     - ``make own-clock`` on run ``b9``'s final database: 348.7 ps at SS, 1.3 ps to spare
   * - K6
     - The repeater nets made by early moves took late branches too, so one net carried two branches of 105 to 128 um (``memory_clock_0`` with ``former/g_row[8].window_gate``), and the memories ended 1.7 to 3.9 ps later than judged. Leaf buffers of the main tree that drive gates move too, which the chapter did not say.
     - moderate
     - The chapter now says that any leaf buffer of the tree above the gates can move. After release 1.3 (commit ``9fe7cd2``) an instance that another branch hangs on is not moved itself, which kept a free leaf from ending at 360.0 ps behind a moved parent. Marking each repeater net as taken was tried in ``h7`` and is not in the flow.
     - Tree-stage log of the release run
   * - K7
     - Each step between branches leaves the earliest leaf of one branch for the latest leaf of the next. ``lanes[2].unit/partial_valid`` (free leaf, 174.6 ps early at FF) to ``lanes[2].unit/sum[12]/SI`` (247.6 ps late) had -45.9 ps at FF. Of 628 steps between branches, 47 had more than 10 ps of skew.
     - moderate
     - Not in release 1.3. After it (commit ``9fe7cd2``) the branches of each half strip are taken by bands of 30 um, latest first; with the K9 change, trial ``h8`` put in 838 hold buffers at repair (233 on scan inputs) against 1,058 (308).
     - ``make census`` (scan inputs by branch)
   * - K8
     - The 9.1 ps loss is the largest among endpoints already within 20 ps of hold slack. Endpoints between 20 and 30 ps lost up to 13.5 ps, the largest loss over all endpoints was 31.8 ps, and the data cover FF and the functional mode on ``b8a``'s tree only.
     - serious
     - The chapter states what the figure covers. The margin stays at 10 ps, since the global-route stage and the ECO repair hold again to 10 ps on their own parasitics, the ECO on extracted ones; sign-off hold on the release run shows whether that holds.
     - ``signoff run`` of both grades on run ``b9``: hold +9.2 ps at FF; its ECO started from -8.5 ps and added 239 buffers, open
   * - K9
     - The repair stage's hold repair ends at 10 ps, but after detailed placement ``h4`` read 4.58 ps, and global route then added 135 hold buffers (52 in ``b8a``).
     - moderate
     - Not in release 1.3. After it (commit ``9fe7cd2``) the repair stage repairs hold again after legalization (15 buffers in trial ``h8``), and global route added 100 against 109.
     - Repair and global-route logs of the release run
