Specification
=============

The DWC engine is the depthwise convolution block of one NPU tile. It takes
INT8 activations on a 128-bit AXI4-Stream port, convolves each channel with
its own 3x3, 5x5, 7x7 or 9x9 kernel, requantizes the sums to INT8 and sends
them on a second 128-bit stream. In MixConv layers the channel groups of one
layer use different kernel sizes at the same time, and the engine runs them
together. It is one flat level named ``dwc`` on ASAP7, clocked at 1,066 MHz
(938 ps), with about 50,000 standard cells and ten ``fakeram_256x64`` macros.

The ports, packet formats, arithmetic and ordering rules are in the Interface
chapter. This chapter describes how the engine produces that behaviour.

Data flow
---------

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - Function
   * - ``stream_in``
     - Input skid register, packet parser, row, channel and beat counters
   * - ``config_unit``
     - Layer configuration, kernel code and coefficient base of each channel, coefficient load, ``cfg_error``
   * - ``line_buffer``
     - Eight macros, one row slot each, staging rows and their write queue, read-before-write ordering
   * - ``window_former``
     - Row rotation and the window register of nine rows by ``LANES+8`` columns
   * - ``group_scheduler``
     - Row steps, per-word readiness, choice of the next channel, pass and lane-group sequencing, result credits
   * - ``tap_select``
     - For each pass, one window row for each of the nine multiplier slots, then each lane's column
   * - ``coef_store``
     - Two macros read as one 128-bit word, the last word held, tap alignment, tap registers copied for each pair of lanes
   * - ``lane`` (``LANES`` copies)
     - Nine signed 8x8 multipliers, adder tree and 24-bit accumulator
   * - ``result_fifo``
     - Lane-group results waiting for a requantizer
   * - ``requantizer`` (two copies)
     - Scale, round, shift and saturate to INT8, half a lane group a cycle each
   * - ``stream_out``
     - Packs sixteen pixels into a beat, output skid register
   * - wrappers
     - ``sram_256x64``, ``clock_gate``, ``reset_sync`` and ``clock_mux`` around kit cells

``LANES`` is the sizing parameter in the package ``dwc_pkg``. A channel row
takes ``GROUPS = ceil(64/LANES)`` lane groups. The first synthesis took 6 or 8,
because 7, 9 and 10 need as many lane groups as a smaller count and so waste
lanes (see Throughput). The first synthesis sets ``LANES`` to 6 or 8,
whichever comes nearer 50,000 cells.

Row steps
---------

The engine works in row steps numbered by one row counter ``n``, which keeps
counting through flush rows and across frames. At row step ``n`` each channel
with kernel size ``k`` and half-size ``h = (k-1)/2`` computes output row
``y = n - h`` from the newest ``k`` rows, ``n-k+1`` to ``n``.

The input numbers each row as it starts: a row whose first beat is accepted
during row step ``n`` is row ``n+1``. For each row the engine records whether
it is a real row of a frame and its index ``r`` within that frame.

Row step ``n+1`` starts once every channel due in row step ``n`` has been
committed and the last of them has started to issue, and once row ``n+1`` has
started or no further row of the open frame can come before it. That is the
case when the last frame received is complete or abandoned, and, for the
first flush step of a frame only, when the row in progress is the last row of
its frame and started before row step ``n``. Later flush steps wait until the
frame is complete, so a channel that is first due in them never reads a part
of the last row that has not arrived.
The last channel of row step ``n`` therefore still issues while the first
channel of row step ``n+1`` is committed (see Group scheduler). Row step
``n+2`` does not start before that channel has issued its last lane group.

Row ``n+1`` is accepted only after row step ``n`` has started and the last
channel of row step ``n-1`` has issued its last lane group, whether or not it
is the first row of a frame, so at most one row starts in a row step. The
line buffer thus never runs more than one row ahead of the row step being
committed. The second condition protects a 7x7 or 9x9 channel of row step
``n-1``, which reads row ``n-7`` from the slot that row ``n+1`` takes.

A channel is due at row step ``n`` when its output row ``y`` is a real row.
This gives the skip rule of the plan: kernel ``k`` runs at frame row step
``r`` only for ``h <= r <= H-1+h``, so every output row is computed exactly
once and fill and flush steps cost only the work that is due in them. Row
``i`` of the window is used when it is a real row of the same frame as ``y``,
that is when ``r(i) - r(y) = i - y``; otherwise the window former masks it to
zero. Frames follow one another without a gap: the first row of a frame may
arrive during the flush steps of the one before.

Line buffer
-----------

Line-buffer macro ``m`` holds row slot ``m``. Row ``n`` is stored in slot
``n mod 8``, at address ``8c + w`` for channel ``c`` and pixel word ``w``
(pixels ``8w`` to ``8w+7``, pixel ``8w+i`` in bits ``8i+7`` to ``8i``). A
full slot is exactly one frame row of 32 channels.

.. list-table:: Line-buffer memory map
   :header-rows: 1

   * - Macro
     - Contents
     - Address
     - Bits
   * - ``m`` (0 to 7)
     - Row slot ``m``: rows ``n`` with ``n mod 8 = m``
     - ``8c + w``, channel ``c`` 0 to 31, word ``w`` 0 to 7
     - Pixel ``8w+i`` in ``8i+7:8i``

Each input channel row (four beats, eight words) is first assembled in one of
two staging rows of 512 bits. A row of a channel with ``k`` up to 7 is
written from its staging row to slot ``(n+1) mod 8`` at once, word by word as
the write port is free, because it replaces row ``n-7``, which those kernels
do not use at row step ``n``. A row of a 9x9 channel stays in its staging row
until that channel's row step has read the last word of row ``n-7``, which
its slot still holds (see Group scheduler for the exact rule). Reads have priority over writes on
each macro. A staging row is freed when all its words are written and no
issued lane group still reads it. The single port takes one word a cycle, so
the input takes at most one beat every two cycles while it writes; the 128
beats of a 32-channel row take 256 cycles of a quarter-mix row step of
1,672.

The newest row of a channel is read from its staging row while it is there,
and from its slot afterwards, so a lane group can issue as soon as the input
words that it needs have been staged.

Window former
-------------

The window register holds nine rows, ``n-8`` (row 0) to ``n`` (row 8), and
``LANES+8`` columns, from pixel ``x0-4`` to ``x0+LANES+3`` of lane group
``g`` with ``x0 = LANES * g``. Columns outside 0 to 63 and masked rows are
zero. Each window row is built from three consecutive words, so each lane
group needs at most one new word from each row, read in the cycle that the
group issues; the first group of a channel also needs a prefill word, which is
read in the free read slot of the previous channel's last group where one
exists. A macro output is captured in the cycle after its read, since the
macro does not hold its output when it is not enabled. The row rotation maps
macro ``(n-8+i) mod 8`` to window row ``i``; row 8 comes from the staging row
or from macro ``n mod 8``.

Passes and tap selection
------------------------

A kernel of size ``k`` takes ``P(k) = ceil(k*k/9)`` passes: 1, 3, 6 and 9.
Taps are taken in row-major order, nine a pass. In pass ``p``, multiplier
slot ``s`` (0 to 8) takes tap ``t = 9p + s``, at kernel row ``i = t / k`` and
column ``j = t mod k``; a slot with ``t >= k*k`` gets a zero tap. Lane ``l``
of slot ``s`` multiplies window row ``9 - k + i`` at column ``l + j - h + 4``
by the tap. All lanes work on the same channel, lane group and pass, so each
pass broadcasts nine taps to all lanes and each kernel row to 72 multipliers
at 8 lanes. The passes of one lane group issue in consecutive cycles.

Coefficient store
-----------------

The coefficient store is macro 0 for bits 63 to 0 and macro 1 for bits 127
to 64, with one address for both. Channel ``c`` starts at its base address,
the sum of the word counts of channels ``0`` to ``c-1``.

.. list-table:: Coefficient store memory map
   :header-rows: 1

   * - Word of the channel
     - Bits 127:72
     - Bits 71:0
   * - 0
     - ``scale`` (87:72), ``shift`` (93:88), ``offset`` (101:94), reserved
     - Taps 0 to 8
   * - ``1+q``
     - Taps ``9+16q`` to ``24+16q``, tap ``t`` at byte ``(t-9) mod 16``
     - (same word)

Pass ``p`` reads word ``0`` for ``p = 0`` and word ``1 + (9p-1)/16``
otherwise, the word holding its last tap. Its first taps lie in that word or
in the word read by the pass before, which ``coef_store`` holds, so each pass
needs exactly one read. Word 0 is read again by pass 0 of every lane group,
and its requantization fields travel with the group to the requantizer.

Lanes, results and requantization
---------------------------------

Each lane has nine signed 8x8 multipliers, an adder tree of nine 16-bit
products to 20 bits, and a 24-bit accumulator that loads on the first pass
and adds on the others. After the last pass the lane-group result (``LANES``
sums) enters the result FIFO of ``FIFO_DEPTH`` entries. The two requantizers
each take half of a lane group a cycle, so together they take one lane group a
cycle, the peak rate of the lanes, and 3x3 bursts never wait for them. Each
computes the 24x16 product over two stages, then rounds, shifts, adds the
offset and saturates, as the Interface chapter defines. ``stream_out`` packs
sixteen pixels of one channel into a beat.

Group scheduler
---------------

Channels with ``k`` up to 7 are ready once their row is written to the line
buffer or staged, and 9x9 channels once their row is staged, with lane group
``g`` issued only when the words that its window needs are present. The
scheduler issues a ready 9x9 channel first, so that the staging rows drain and
the input keeps moving, and otherwise the ready channel whose row arrived
first. A channel whose newest row is masked is ready without input, unless the
row before it is the last row of the open frame and still arrives. The channel
then waits until its own part of that row has started.

The scheduler holds two channels: the next channel, which is committed, and
the channel in progress, which issues. Readiness is registered, and the
channel is picked in the following cycle and committed in the cycle after.
Its coefficient base arrives three cycles after commit. The word 0 that the
next channel's first lane group needs (its prefill) is read in the free read
slot of the last lane group of the channel in progress, which reads no word.
The next channel starts in the cycle after that group's last pass, once its
coefficient base is in and a result credit is free. The
first channel of a row step is committed while the last channel of the row
step before still issues, so lane groups follow one another without a gap
across row steps as they do within one. Each channel carries its own row step,
which gives its window rotation and the ages of its staging rows, because the
row counter may have moved on while it issues.

A channel reads its newest row from the staging row while the row is there,
and its older rows from their slots. An older row may still be in its staging
row when the channel starts, for example the last input row of a frame in the
first flush step, or a held row of a 9x9 channel. Each read of such a row
waits until its word has been written to the slot, and the prefill and the
start of a channel wait for words 0 and 1 in the same way.

Row ``n`` of a 9x9 channel is written to the slot of row ``n-8``, which the
same channel reads at each row step up to ``n``. The row stays in its staging
row while the row counter is below ``n``, while the channel is due in row
step ``n`` and not yet committed, while it is committed for a row step up to
``n``, and while it issues a row step before ``n``. In row step ``n`` itself
the row is released once the lane group that reads the last word of row
``n-8`` has issued (group 8 at 6 lanes). Its eight words are then written
while groups 9 and 10 take their 18 passes.

The scheduler counts lane groups from issue until they leave the result FIFO,
and issues no new lane group while that count equals ``FIFO_DEPTH``, so no
result is lost while ``out_tready`` is low. ``FIFO_DEPTH`` covers the lane
pipeline, so the lanes run at full rate while the output is ready.

Abandoned frames
~~~~~~~~~~~~~~~~

A configuration header that waits in the input register while a frame is open
abandons that frame, as the Interface chapter defines. In that cycle
``stream_in`` clears its row counters, and the scheduler removes the rows of
the open frame from its record and clears its registered readiness, so no
further channel of that frame is committed. No channel is committed or started
in that cycle. A committed channel of that frame is dropped, and a channel of
that frame in progress ends after its current lane group. These channels may
read an older row whose staging row is discarded before all its words reach
the slot, and no input can arrive behind the header. Channels of earlier
frames run on.

The line buffer marks the staging rows of the open frame and discards them
once no issued lane group reads them and no write of theirs is in flight.
Rows of earlier frames are kept, so their flush steps run as usual, and the
engine becomes idle and takes the header when they are done.

Pipeline
--------

.. list-table:: Pipeline of one lane group, counted from the input handshake
   :header-rows: 1
   :widths: 12 30 58

   * - Edge
     - Register
     - Contents
   * - 0
     - input register
     - The beat, in ``stream_in``
   * - 1
     - staging row, issue register
     - Word written to staging; lane group issued, macro addresses
   * - 2
     - macro
     - Macros take the address
   * - 3
     - window register
     - Nine rows by ``LANES+8`` columns
   * - 4
     - row select register
     - Nine window rows, one for each multiplier slot; coefficient word aligned
   * - 5
     - operand registers
     - Each lane's nine pixels, tap registers
   * - 6
     - product registers
     - Nine 16-bit products per lane
   * - 7
     - adder tree register
     - One 20-bit sum per lane
   * - 8
     - accumulator
     - 24-bit sum after the pass
   * - 9
     - result FIFO
     - Lane-group result
   * - 10 to 12
     - requantizer
     - Product, then round, shift and saturate
   * - 13
     - packer
     - Sixteen pixels of one channel
   * - 14
     - output register
     - The output beat

The last beat of a row completes the lane groups whose windows reach pixel
48 or beyond, four at 6 lanes (groups 7 to 10) and three at 8 lanes. Each
stage of the table holds a lane group for one cycle, and the ``P(k)`` passes of
a lane group issue in consecutive cycles, so the last of these groups reaches
the accumulator at edge ``7 + 4P(k)``. The row's last output beat is in the
output register six edges later and leaves at the next edge, ``14 + 4P(k)``
cycles after the input beat. For a 3x3 kernel that is 18 cycles against the
limit of 20 (17 cycles at 8 lanes). Output beat 1 waits in the same way on
input beat 2, which completes groups 4 and 5, and output beats 0 and 2 on the
first lane group that input beats 1 and 3 complete.

.. list-table:: Latency of the rows of row steps with input, one channel, 6 lanes, in cycles from the completing input beat
   :header-rows: 1

   * - Kernel
     - Output beat 0
     - Output beat 1
     - Output beat 2
     - Output beat 3
     - Limit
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

The limit holds at 3x3 and is missed at 5x5 to 9x9, at output beat 3 and, at
7x7 and 9x9, at output beat 1 as well. Only the passes that read the newest
window row need the completing beat: pass 2 at 5x5, passes 4 and 5 at 7x7 and
pass 8 at 9x9. The other passes of the waiting lane groups cannot issue
earlier, because a lane has one accumulator and a lane group issues only once
its whole window is present. Meeting the limit would take a partial sum for
each waiting lane group in every lane (four at 6 lanes), and a second pass
over those groups' newest window rows and coefficient words once the beat has
arrived.

The testbench holds the design to exactly these figures, so a stage added
anywhere on the path is seen, for example a second cycle between a macro and
the window register.

Bottom rows of a frame
~~~~~~~~~~~~~~~~~~~~~~

The last input row of a frame also completes the windows of the bottom ``h``
output rows of each channel, which are computed in the flush steps. The same
limit applies to them, counted from the frame's last input beat. That beat
completes lane groups 7 to 10 in each of the rows ``H-1-h`` to ``H-1``, so the
lane array has at least ``4P(k)(h+1)`` passes to issue after it, and the limit
can hold only for the row of the row step that takes the beat.

Two floors follow for a frame of one channel. An engine that keeps the output
order of the Interface chapter needs at least ``14 + 4P(k)(h+1)`` cycles, and
it reaches this only with a reorder buffer, because it must issue lane groups
0 to 6 of the flush rows before the last beat and hold their results until the
rows above have left. An engine that issues in output order, as this one does,
issues all eleven lane groups of every flush row after the last beat. Its
floor is ``14 + P(k)(4 + 11h)`` cycles.

The design meets the in-order floor. The first flush step is committed while
the last input row still arrives, and its first lane group issues in the
cycle after the last lane group of the row step before. The figures below
count from the handshake of the last beat of the frame to the last output
beat of each row. That beat is sent only once the work that does not wait on
it has issued, which for the quarter mix means that channel 31's row of the
last row step arrives after the other 31 channels of that row step have
issued. At the full input rate the held 9x9 rows stall the input, channel 31's
row completes while other channels of the row step still wait to issue, and
those lane groups also follow the beat. The testbench reports the flush rows
on their own.

.. list-table:: Latency of the rows that the last input row completes, 6 lanes, in cycles from the last input beat
   :header-rows: 1

   * - Kernel
     - Row of the last row step
     - Flush rows ``H-h`` to ``H-1``, one channel
     - Floor with a reorder buffer, one channel
     - Worst bottom row, quarter mix
     - Limit
   * - 3x3
     - 18
     - 29
     - 22
     - 1,623
     - 20
   * - 5x5
     - 26
     - 59, 92
     - 50
     - 3,240
     - 22
   * - 7x7
     - 38
     - 104, 170, 236
     - 110
     - 4,626
     - 25
   * - 9x9
     - 50
     - 149, 248, 347, 446
     - 194
     - 5,418
     - 28

Both floors exceed the limit for every kernel at 6 lanes, and no other lane
count from 6 to 10 brings the flush rows of 5x5 to 9x9 within it. At 8 and 10 lanes the
last beat completes three lane groups of a row, so the reorder floor is 20
cycles for 3x3 but 41 for 5x5. At 7 and 9 lanes it completes four, as at 6.

The quarter mix is that of the workload, in which channel ``c`` has kernel
code ``c mod 4``. The last beat of the frame belongs to channel 31, a 9x9
channel, and every lane group of the flush steps issues after it: 352, 264,
176 and 88 lane groups in flush steps 1 to 4, behind the 36 passes of channel
31's own row. The in-order floor of a kernel's bottom row is reached with
that kernel's channels first in its last flush step, at 138, 1,986, 3,834 and
5,418 cycles for 3x3 to 9x9. The scheduler takes the 9x9 channels of a flush
step first and the others in channel order, which gives the figures of the
table. A reorder buffer would not bring them near the limit either, because
the Interface order sends the 320 output beats of the flush steps after
channel 31's row of the last row step, at one beat a cycle.

Throughput
----------

With eight channels at each size, a row step costs
``8 x (1+3+6+9) x GROUPS`` cycles, 1,216 at 8 lanes, which is 19 cycles per
output pixel of all 32 channels against 21 allowed. At 6 lanes it is 1,672
cycles, 26.1 per pixel, or 1.031 of the ideal 152/6. The lane work alone is
1.094 of the ideal at 7 and at 10 lanes (10 and 7 lane groups) and 1.125 at
9 lanes. With the row-step barrier of release 1.0, about 1% more, 7 and 10
lanes missed the limit of 1.10, which is why the first synthesis chose between
6 and 8.

The window prefill and the commit of a channel are hidden behind the channel
before it, within a row step and across row steps, so a row step costs exactly
its lane work while its input has arrived: 352 cycles for 32 channels of 3x3
and 3,168 for 32 of 9x9. With back-to-back frames the flush steps of one frame
carry the fill steps of the next, and every row step of the quarter mix has
its full 1,672 cycles of work. What remains is the fill of the first frame of
a sequence, about 500 cycles, most of them while its first two rows arrive,
and the drain of the pipeline after the last frame. Over three frames of 16
rows that is 0.6%, or 26.29 cycles per pixel, 1.038 of ``152/6``.

Clocks and reset
----------------

``clk`` and ``scan_clk`` enter at the southwest corner and meet in
``clock_mux``, which selects ``scan_clk`` when ``test_mode`` is high. The two
clocks are never active together. Mode ``func`` has ``test_mode`` and
``scan_en`` at 0; mode ``shift`` has both at 1 and times ``scan_clk`` alone.

``rst_n`` is asserted asynchronously and released synchronously by
``reset_sync``, two ``DFFASRHQNx1`` flops with a scan multiplexer on each D
input, because ASAP7 has no scan flop with an asynchronous reset. Its output
gates ``in_tready``, ``out_tvalid`` and ``cfg_error`` directly, so no port
takes a transfer once ``rst_n`` is low, and it resets all control state
synchronously. Every clock gate in front of registers with a reset is enabled
during reset. Data registers have no reset, apart from ``out_tlast`` and
``out_tuser``, which are cleared with ``out_tvalid`` so that no control output
is unknown after reset. In test mode the synchronizer is
held out of reset. The reset must last at least four ``clk`` cycles: two for
the synchronizer, one for the synchronous clear of every control register,
and one of margin.

Clock tree
----------

The clock mux is held at the southwest corner, next to the clock pins. Its
output runs to the root of the tree at the centre of the die as the trunk,
through two BUFx12f repeaters, on M6 and M7 with twice the normal spacing.
The tree builder balances three kinds of sink: the clock gates, a BUFx12f
driver beside each memory's clock pin, and the leaf clusters of the free
registers (at most 16 within 25 um). The gates and the memory drivers lie
below the root, and the free registers on a subtree of their own that leaves
the trunk beside the root. The wrappers' RVT clock gates and mux are moved to
SLVT ahead of the tree, and every tree buffer is an SLVT BUFx12f or BUFx16f:
with BUFx8 leaf buffers, a gate's branch whose registers spread 30 um from it
came out 21 ps later than its estimate once routed (run ``b5``).

A clock gate with more than 64 registers is cloned before the tree is built,
each clone on the same clock, enable and test enable and placed at the centre
of its share of the registers. A share, or a gate's whole set, that spans more
than 30 um is split again at its widest gap where that gap is 10 um or more,
so that no clone sits between two distant groups of registers. Below a gate of
up to 64 registers the tree has two levels. The tree builder pads each
shallower branch with delay buffers of about 18 ps and can overshoot by one,
so a delay buffer is taken off again wherever the latest sink below it lies
more than half its delay beyond the deepest branch without one.

After the tree is built, three groups of branches are moved on it. Each move
takes a clock gate's or a memory driver's clock input off its tree net and
puts it on another net of the tree above the gates, the one whose arrival,
with the wire to it and the branch's own delay, brings the branch's sinks
nearest a target. A net can take one branch, and a net up to twice as far as
the reach can drive the branch through a BUFx16f of its own beside the net's
driver. An instance that another branch hangs on is not moved itself. No
move aims more than 5 ps ahead of its target. The moves are timed
together on placement wires, and a move whose sinks do not come nearer the
target, or come more than 10 ps ahead of it, is undone. The input stream's
gates choose first. Tree buffers left without a load are removed, and the
stage then checks that every register is behind the clock gate it had.

.. list-table:: Branches moved after the tree
   :header-rows: 1

   * - Branches
     - Target, late at SS on placement wires
     - Reach
     - Reason
   * - Clock gates of the input stream
     - 50 ps before the mean of the registers
     - 60 um
     - ``in_*`` have a minimum input delay of 0 from the mean arrival
   * - The ten memory drivers
     - 25 ps before the mean
     - 60 um
     - The memories hold their inputs for 50 ps, and their inputs come from
       registers at about the mean
   * - Every other clock gate, and every leaf buffer of the tree above the
       gates (the free registers' leaves and the main tree's leaves that
       drive gates), whose latest register lies beyond the mean
     - 4 ps before the mean, in two passes
     - 60 um
     - The tail of the arrivals sets the insertion delay

In run ``b8a`` the input stream's gated registers were clocked 26.5 ps after
the reference register of the port budget at FF (run ``b6``'s census), and
729 of its 2,754 hold buffers sat on their 130 data inputs. The memory clock
pins were 35 ps after their launching registers on average (run ``b6``).
The line buffer's staging registers, which take the beat from the input
stream, stay at the mean. Clocked with the input stream, they moved the hold
repair to the registers after them (trial ``h4`` of ``runs/release_1.3.rst``),
and left at the mean they take part of it at their own inputs (202 buffers in
trial ``h1``), since the input stream's registers are then launched ahead of
them.

The insertion delay is the late arrival of the rising edge at a flop or
memory clock pin, derates included, and must be at most 350 ps at SS and FF,
with at most 80 ps between the earliest and the latest sink. The tree stage
reads it on placement wires with M5's resistance, and the own check on the
final database with extracted wires. Sink by sink, the final latest sink of
run ``b8a`` (``input_stream/beat_data[86]``) came out 7 to 8.5 ps earlier at
sign-off than at the repair stage, while the reset synchronizer moved about
22 ps, and the latest sink of the whole tree moved by -26.8 ps in run ``b6``
and by -13.1 ps in run ``b8a``. With the smallest of these moves, 7 ps, a
tree whose latest sink reads 357 ps at the tree stage ends at about 350 ps,
and the margin that a tree brings is its tree-stage figure's distance under
357 ps. The moves above cannot take every branch there: on run ``b8a``'s
placement the tree stage read 360.1 ps with the flow of release 1.3, whose
latest sink was a free leaf moved behind another leaf that moved later, and
357.4 ps once an instance that carries another branch stays where it is
(trial ``h8``), so the final figure is expected near 350 ps, with no margin.

The budget below takes each stage of the latest sink of run ``b3``
(``taps/lane_operands[0].column[0].selected[1]``) at SS, late as derated,
with extracted wires: each stage's delay is its cell and the wire it drives.
The free branches and the memories' drivers are balanced to the same total.
The wires into the pin and after the mux are short: the delay lies in the
trunk and in the stages below the root.

.. list-table:: Insertion budget of the deepest branch at SS (run ``b3``)
   :header-rows: 1

   * - Stage
     - Cells
     - Delay (ps)
     - Arrival (ps)
   * - Clock pin and its wire
     - ``clk`` port
     - 9.6
     - 9.6
   * - Clock mux, southwest corner
     - AO22x2 (SLVT)
     - 27.8
     - 37.4
   * - Trunk to the centre, M6 and M7
     - two BUFx12f repeaters
     - 57.0
     - 94.3
   * - Root
     - BUFx16f
     - 33.3
     - 127.6
   * - Distribution to the regions
     - two levels of BUFx12f
     - 52.0
     - 179.7
   * - Balancing
     - one BUFx16f delay buffer
     - 36.5
     - 216.2
   * - Leaf buffer of the gates
     - BUFx8
     - 43.7
     - 259.8
   * - Clock gate, beside its registers
     - ICGx3 (SLVT)
     - 29.4
     - 289.2
   * - Below the gate
     - two levels of BUFx16f
     - 46.0
     - 335.2
   * - Wire to the register's clock pin
     -
     - 13.6
     - 348.8

Scan chains
-----------

Every flop other than the synchronizer's is a scan flop (``SDFHx*``, which has
only an inverted output, so the chains invert). Clock gates are
``clock_gate`` instances around ``ICGx*`` cells, each in front of a whole
register group, with their test enable on ``scan_en``. Sixteen chains of 669
or 670 flops are stitched after the clock tree is built. Each scan port has a
buffer at its pin. Chain 15 starts with the two synchronizer stages
(``scan_in[15]`` to the first stage's multiplexer, then the second stage), so
that no chain ends on the first stage.

The die is cut into sixteen vertical strips of equal flop count, and each
chain runs up the west half of its strip and back down the east half, so both
of its ends lie near the scan pins at the west end of the south edge. Along
the way a chain takes the flops of one clock branch together (a clock gate,
or a leaf of the free registers). Each half strip is cut into bands of 30 um,
and within a band the chain takes the branches from the latest clock at FF
to the earliest, on placement wires. Within a branch it takes the flops of
each leaf together, again from the latest leaf to the earliest.

A shift step from one leaf to another of one branch then goes to a leaf
clocked no later, on a clock path common down to the branch, and needs no
hold buffer. The SI hold check applies in both modes, and a step between
branches carries the on-chip variation of both clock paths below their
common point: at FF a step between neighbouring flops has a data delay of
33.1 ps against an SI hold time of 4.4 ps and 8 ps of uncertainty (run
``b6``). In run ``b8a``, whose chains took the leaves in placement order,
1,493 of the 2,754 hold buffers sat on scan inputs, 1,117 of them where the
next leaf was clocked later, at a median of 12 ps.

The hold repair after the tree keeps 10 ps of margin at both corners, on
placement wires, and runs again after the hold buffers are legalized. On run ``b8a``, of the endpoints within 20 ps of hold slack
after that stage, none lost more than 9.1 ps at FF between the stage and
sign-off's extracted database (the 1st percentile lost 3.2 ps), so 10 ps
covers the largest loss seen among them. The figure covers FF and the
functional mode on run ``b8a``'s tree only, and endpoints further from the
margin lost more (up to 13.5 ps between 20 and 30 ps of slack, 12.8 ps at the
99th percentile of all endpoints). The stages after the repair, global route
and the ECO, repair hold to 10 ps again on their own parasitics, the ECO on
extracted ones, and they take what the margin leaves.

Speed grades
------------

The block has two speed grades on one layout: 1,066 MHz, with
``clk`` at 938 ps, and 1,200 MHz, with ``clk`` at 833 ps, the LPDDR5X-9600
rate divided by eight. Only the period differs. The function and every cycle
figure are the same at both grades, and so are the port budgets (``in_*``
420 ps and ``out_*`` 375 ps from the mean clock arrival), because the wire and
logic of the DMA buffer and of the pointwise engine do not shrink with the
clock. ``scan_clk`` runs at 10 ns in both. The functional constraints take
the period from ``clk_period_ps``, 938 ps unless it is set. The flow builds
and repairs the layout at 833 ps, so every path of the 1,066 MHz grade has
105 ps more than the flow aimed for.

Cycle budget
~~~~~~~~~~~~

A path between two registers at SS has the period less 28 ps of setup
uncertainty, less the setup time of the capturing flop (19 to 46 ps for
``SDFHx1``, 41 to 51 ps at an ``ICG`` enable, 50 ps at a memory input), less
the launching flop's clock-to-output (64 to 124 ps, with the load), less the
clock cost. The clock cost is the launch clock's late arrival less the
capture clock's early arrival, less the credit for the part of the tree that
both share. The 5% derates alone make it 12 to 25 ps between two registers
of one branch. The free registers hang on a subtree of their own, which the
tree builder starts from the trunk ahead of the root, so a path between a
free register and a gated one has only 12 ps of credit, and its cost also
carries the skew between the two subtrees (up to 72 ps on run ``b6``). On
the paths below, the time left after the startpoint's output came to 585 to
704 ps between registers. A memory read takes 218 ps, 240 ps with the 10%
derate of its typical view, in place of the clock-to-output.

A port budget counts from the late arrival of the reference register that
``at_mean_arrival`` picks (310 ps at SS on run ``b6``), with no common
credit. An input at 420 ps therefore leaves a register 833 - 420 - 28 ps
less its setup and less the lead of the reference over the register's early
clock, about 300 ps into a free register and 240 ps into a clock gate's
enable. An output leaves 833 - 375 - 28 = 430 ps after the reference for the
register's clock-to-output, the wire and the port buffer.

The table gives, for the worst path of each stage on run ``b6``'s layout
(release 1.1, built against 938 ps) timed at 833 ps with its extracted
parasitics, the time left after the startpoint's output, the logic and wire
that used it, and the slack (``flow/scripts/stage_paths.tcl``, ``make
stages``), and the slack of the stage's worst path on run ``b8a``, the
layout of release 1.2, built against 833 ps. Every stage holds one cycle at
both grades, and each figure at 938 ps is 105 ps more.

.. list-table:: Stages at 833 ps, SS, 5% OCV, 28 ps uncertainty, runs ``b6`` and ``b8a``
   :header-rows: 1
   :widths: 20 36 11 11 11 11

   * - Stage
     - Path
     - Time left, ``b6`` (ps)
     - Logic and wire, ``b6`` (ps)
     - Slack, ``b6`` (ps)
     - Slack, ``b8a`` (ps)
   * - Line-buffer read
     - Memory clock, 218 ps access, and-or of the eight slot words and the
       row rotation, into a window or read-ahead register
     - 518.0
     - 468.9
     - +49.2
     - +70.1
   * - Staging read select and bypass
     - ``staging_read_select`` through the and-or of 16 staging words in the
       line buffer, row 8's merge with the slot word and the shift, into a
       window register
     - 696.5
     - 800.0
     - -103.5
     - +6.1
   * - Window to row select
     - ``window_tag`` to the row select registers of the tap select
     - 702.3
     - 631.1
     - +71.2
     - +41.2
   * - Tap select broadcast
     - ``column_select`` to the operand registers of the 54 multipliers
     - 639.3
     - 245.9
     - +393.4
     - +387.0
   * - Multiplier
     - Operand registers to the product registers
     - 646.7
     - 608.0
     - +38.7
     - +50.9
   * - Adder tree
     - Products to the 20-bit sum of a lane
     - 661.5
     - 399.0
     - +262.5
     - +248.8
   * - Accumulator
     - Sum to the 24-bit accumulator
     - 666.7
     - 531.6
     - +135.1
     - +148.3
   * - Result FIFO
     - Accumulators to the FIFO head
     - 639.1
     - 162.1
     - +477.0
     - +445.4
   * - Requantizer, product
     - FIFO head to the scaled product
     - 640.9
     - 542.1
     - +98.8
     - +106.0
   * - Requantizer, round
     - Product to the rounded value
     - 704.0
     - 608.8
     - +95.2
     - +79.0
   * - Requantizer, shift and saturate
     - ``value_shift`` and the value to the output pixels
     - 660.8
     - 730.7
     - -69.9
     - +33.3
   * - Packer
     - Output pixels to the output queue
     - 692.3
     - 226.5
     - +465.8
     - +468.9
   * - Group scheduler
     - ``current_step`` to ``read_enable``
     - 677.2
     - 747.1
     - -69.9
     - +17.9
   * - Configuration to line buffer
     - ``kernels`` to ``free_row``, free register behind the configuration's
       gate to a free register of the other subtree
     - 629.2
     - 646.1
     - -16.9
     - +28.8
   * - Coefficient store write
     - Input register to a memory address pin
     - 585.0
     - 599.1
     - -14.1
     - +26.4
   * - Input ports
     - ``in_*`` through the port buffer to a register or a clock gate
     - 239.4
     - 122.3
     - +117.1
     - +105.0
   * - ``out_tready``
     - To the output registers
     - 301.1
     - 333.7
     - -32.6
     - +24.0
   * - Clock-gate enables
     - From a register (``current_step``) to a line-buffer beat gate
     - 627.6
     - 515.2
     - +112.4
     - +158.4
   * - Clock-gate enables, ports
     - ``out_tready`` to the output gate
     - 239.0
     - 211.2
     - +27.8
     - +60.6
   * - Output ports
     - ``out_tdata`` register to its port
     - 341.9
     - 85.1
     - +256.8
     - +248.7
   * - ``in_tready``
     - The reset synchronizer's output through three repeaters to the port
     - 230.3
     - 213.6
     - +16.7
     - +81.1

On run ``b6``'s layout 182 endpoints fail at 833 ps, in six groups: 68 behind
the staging read select, 44 in the requantizer's shift and saturate, 60 in
the group scheduler, 7 behind ``out_tready``, 2 memory address pins of the
coefficient store and ``free_row`` behind the configuration. Much of the
staging, requantizer and scheduler delay lies in synthesis buffer chains of
fanout 10 that spread one select register (six buffers, 237 ps, after
``value_shift[0]``), and in low-drive cells that a repair against 938 ps had
no reason to size. Hold buffers that cover the memories' 50 ps hold and the
clock-tree skew also sit on some of these paths (52 ps on ``out_tready`` to
``out_tuser``). The flow therefore builds the layout against 833 ps and repairs
setup and hold at 833 ps in every stage, and a last stage after the ECO moves
the logic cells of the worst paths, and the drivers of pins over the slew
limit, from LVT to SLVT on the extracted database, which needs no new wire. A path that still fails after that may be changed in the RTL only by
copying a select register for its loads, restructuring a mux tree, or
decoding a select a cycle early where its value is known then. On run
``b8a`` every stage met 833 ps without such a change, the staging read
select with the least to spare.

The clock tree is the same at both grades. Its insertion delay must stay at
or under 350 ps and its skew at or under 80 ps at SS and FF, as at 1,066 MHz,
since the neighbouring engines balance to it. Run ``b8a``'s tree, built as
release 1.1's, reached 351.7 ps at SS, 1.7 ps over, at the input stream's
data registers. Run ``b9``'s, built as the Clock tree chapter describes,
reaches 348.7 ps at SS and 238.8 ps at FF, with 69.5 and 53.6 ps of skew. The
drivers of more than 140 ps of slew are sized up in the repair after the
tree, which gave the staging read select 13.4 ps at 833 ps on run ``b9``
(6.1 ps on run ``b8a``).

The faster grade changes three other figures. Repair at 833 ps could swap
more cells to SLVT, whose share must stay at or under 32%; on run ``b9`` it
is 24.30%, against 23.87% on run ``b8a`` and 23.84% on run ``b6``. Dynamic
power rises
with the clock: the 1,200 MHz power figure runs the workload with ``clk`` at
833 ps. The static IR drop of that grade takes every cell's power from that
run and 3.4 mW in each SRAM in place of 3 mW, scaled with the access rate,
and must stay within 3% on each rail. On run ``b9`` the workload draws 99.8 mW
at 1,066 MHz and 112.3 mW at 1,200 MHz, and the drop on VSS is 2.13% and
2.40% (run ``b8a``: 99.4 and 111.8 mW, 2.11% and 2.37%).

Power grid
----------

The block has one supply pair, VDD and VSS, and its supply pins are the M9
straps of the grid, which meet the tile's grid above them. The grid has two
parts: a core grid over the standard-cell rows and a macro grid over each of
the ten ``fakeram_256x64`` macros. Straps run in pairs of one VDD and one VSS
strap, one strap width apart on M8 and M9 and 0.072 um apart on M5.

.. list-table:: Grid layers
   :header-rows: 1

   * - Layer
     - Grid
     - Direction
     - Width (um)
     - Pitch of a pair (um)
   * - M1, M2
     - core
     - horizontal, along the rows
     - 0.018
     - 0.54
   * - M5
     - macro
     - vertical
     - 0.12
     - 2.16
   * - M8
     - macro
     - horizontal
     - 1.0
     - 10.8
   * - M9
     - core
     - vertical
     - 1.0
     - 13.824

Core grid
~~~~~~~~~

The M1 and M2 rails follow the rows and are joined to each other along
their length. The M9 pairs are centered on the two pin channels of each
memory row, three pitches apart, so that a pair also falls over each memory
and in the west gap. This places the first VSS strap at x = 8.25 um and
gives 17 pairs. The rails are joined to the M9 straps directly by via stacks
from M2 to M9, with cuts at a pitch of 0.114 um in both directions and at
most four columns.

M8 straps across the whole core are not used. With them, pdngen could not
join the M2 rails to M9 (PDN-0179), because an M8 strap over the rows lies
between a rail and its M9 strap. M8 is therefore used over the memories
only, and the rails reach M9 without it.

In each pin channel the rows begin 12 nm east of the west edge of the VSS
strap, so the strap does not cover the rails' full width there and gets no
stack to them. pdngen repairs the four channels with a VSS strap on M9 of
0.25 um (at x = 39.51 um and x = 80.95 um, over each memory row). VSS
therefore has 21 pin shapes and VDD has 17.

Macro grid
~~~~~~~~~~

The macro grid covers each memory and its 2 um halo. M5 straps cross the
memory's M4 supply pins and are joined to them by vias. M8 straps cross the
M5 straps and are joined to the M9 straps of the core grid.

The M5 to M8 stacks have cuts at a pitch of 0.114 um and at most five rows.
Because M6 is horizontal, a stack that filled the whole crossing of an M5
strap and a 1 um M8 strap would leave an M6 pad 0.97 um tall, over the
deck's limit of 0.64 um for M6 (M6.W.2). With five rows the M6 and M7 pads
are 0.51 um tall. The M8 to M9 vias also have cuts at a pitch of 0.114 um.
Above M6 this pitch is required, because pdngen's default cut arrays break
the deck's spacing rules for V6 and V8.

IR drop
~~~~~~~

Static IR drop is analysed at sign-off with 3 mW in each SRAM and the M9
pin shapes as ideal supplies. The limit is 3% of the supply on each rail.

.. list-table:: Static IR drop of run ``b4`` (release 1.0)
   :header-rows: 1

   * - Rail
     - Drop (%)
     - Drop (mV)
     - Worst point
     - Limit (%)
   * - VDD
     - 1.10
     - 7.73
     - ``clkbuf_0_taps/select_row[3].row_clk`` (156.4, 55.4 um)
     - 3
   * - VSS
     - 2.08
     - 14.6
     - ``clkbuf_3_2__f_coefficients/word_clk`` (120.9, 19.4 um)
     - 3

RTL freeze
----------

The RTL is frozen from commit ``ec39916``. The outline that the 54%
utilization gives on that netlist is fixed from then on: a die of 236.736 by
157.824 um (37,362.6 um2) with a core of 232.416 by 150.120 um. A later RTL
change needs a reason from a report, a review or a failing test.
