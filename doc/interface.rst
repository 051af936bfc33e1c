Interface
=========

The DWC engine is seen from outside as two 128-bit AXI4-Stream ports, a status
output, one clock, one reset and the test pins. This chapter gives everything
that a testbench or an integrator needs to drive the block and to predict
every output beat. Internal structure is in the specification chapter.

Ports
-----

All ports are synchronous to ``clk`` except ``rst_n`` (asserted
asynchronously), ``scan_clk`` and the test pins.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - Core clock, 1,066 MHz (938 ps)
   * - ``scan_clk``
     - in
     - 1
     - Test clock, 100 MHz, used for scan shift only
   * - ``rst_n``
     - in
     - 1
     - Reset, active low, asserted asynchronously, released synchronously inside
   * - ``test_mode``
     - in
     - 1
     - Selects ``scan_clk`` and holds the reset synchronizer out of reset; 0 in operation
   * - ``scan_en``
     - in
     - 1
     - Scan shift enable; 0 in operation
   * - ``scan_in``
     - in
     - 16
     - Scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - Scan chain outputs
   * - ``in_tdata``
     - in
     - 128
     - Input beat: sixteen INT8 pixels, or one configuration word
   * - ``in_tvalid``
     - in
     - 1
     - Input beat valid
   * - ``in_tready``
     - out
     - 1
     - Input beat accepted when both ``in_tvalid`` and ``in_tready`` are high
   * - ``in_tlast``
     - in
     - 1
     - Last beat of a configuration packet or of a frame row
   * - ``in_tuser``
     - in
     - 1
     - High on every beat of a configuration packet
   * - ``out_tdata``
     - out
     - 128
     - Output beat: sixteen requantized INT8 pixels of one channel
   * - ``out_tvalid``
     - out
     - 1
     - Output beat valid
   * - ``out_tready``
     - in
     - 1
     - Output beat taken when both ``out_tvalid`` and ``out_tready`` are high
   * - ``out_tlast``
     - out
     - 1
     - Last beat of one channel's output row (beat 3)
   * - ``out_tuser``
     - out
     - 8
     - Channel index, beat index and frame start flag of the beat
   * - ``cfg_error``
     - out
     - 1
     - A malformed configuration packet was seen; the engine is unconfigured

Both streams follow AXI4-Stream handshake rules. Once ``out_tvalid`` is high
it stays high, with ``out_tdata``, ``out_tlast`` and ``out_tuser`` stable,
until the beat is taken. ``in_tready`` and ``out_tvalid`` are driven by
registers and never depend combinationally on ``in_tvalid`` or ``out_tready``.

Pixel and word layout
---------------------

Pixels are signed INT8 in two's complement. In a 128-bit beat, pixel ``i``
(0 to 15) is in bits ``8i+7`` to ``8i``. A tile row is 64 pixels wide, so one
channel row is four beats, and beat ``b`` carries pixels ``16b`` to ``16b+15``.

Input stream
------------

Configuration packet
~~~~~~~~~~~~~~~~~~~~

A configuration packet has ``in_tuser`` high on every beat and ``in_tlast``
high on its last beat only. Beat 0 is the header:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Meaning
   * - 5:0
     - ``C``
     - Number of channels, 1 to 32
   * - 7:6
     - reserved
     - Ignored
   * - 15:8
     - ``H``
     - Frame height in rows, 1 to 255
   * - 16+2c+1:16+2c
     - ``kernel[c]``
     - Kernel code of channel ``c`` (0 to 31): 0 is 3x3, 1 is 5x5, 2 is 7x7, 3 is 9x9
   * - 127:80
     - reserved
     - Ignored

Kernel codes of channels ``c >= C`` are ignored. Beats 1 to ``W`` are
coefficient words, written to the coefficient store from address 0, where
``W`` is the sum over channels ``0`` to ``C-1`` of the word count of each
channel's kernel:

.. list-table::
   :header-rows: 1

   * - Kernel
     - Code
     - Size ``k``
     - Taps ``k*k``
     - Passes ``P``
     - Words
   * - 3x3
     - 0
     - 3
     - 9
     - 1
     - 1
   * - 5x5
     - 1
     - 5
     - 25
     - 3
     - 2
   * - 7x7
     - 2
     - 7
     - 49
     - 6
     - 4
   * - 9x9
     - 3
     - 9
     - 81
     - 9
     - 6

The words of channel ``c`` start at its base address, the sum of the word
counts of channels ``0`` to ``c-1``. A layer of 32 channels of 9x9 takes 192
words, so every layer fits the 256-word store.

Taps are signed INT8, numbered ``t = k*i + j`` in row-major order, where ``i``
is the kernel row (0 at the top) and ``j`` the kernel column (0 at the left).
The first word of a channel holds:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Field
     - Meaning
   * - 8t+7:8t
     - tap ``t``
     - Taps 0 to 8 (``t`` from 0 to 8); for 3x3 these are all the taps
   * - 87:72
     - ``scale``
     - Requantization multiplier, signed 16 bits
   * - 93:88
     - ``shift``
     - Requantization right shift, unsigned 6 bits, 0 to 63
   * - 101:94
     - ``offset``
     - Output offset, signed 8 bits
   * - 127:102
     - reserved
     - Ignored

Word ``1 + q`` of the channel (``q`` from 0) holds taps ``9 + 16q`` to
``24 + 16q``, tap ``t`` in bits ``8u+7`` to ``8u`` with ``u = (t - 9) mod 16``.
Bytes beyond the last tap of the kernel are ignored.

The packet is accepted as a whole when its last beat arrives with
``in_tlast`` high at beat ``W``. It is malformed, and sets ``cfg_error``, when

* ``C`` is 0 or greater than 32, or ``H`` is 0 (seen on beat 0),
* ``in_tlast`` is high on a beat before beat ``W`` (too short),
* ``in_tlast`` is low on beat ``W`` (too long), or
* a beat with ``in_tuser`` low arrives as beat 1 to ``W`` of the packet.

``cfg_error`` rises within four cycles of the beat that makes a packet
malformed; for a header, counted from the cycle in which it leaves the input
register. After that beat, unless it has ``in_tlast`` high itself, the engine
discards beats up to and including the next beat with ``in_tlast`` high, and
the next beat with ``in_tuser`` high then starts a configuration packet. ``cfg_error`` stays high, and data beats
are discarded, until a valid packet has been accepted; it falls within four
cycles of that packet's last beat.

A configuration packet is accepted only when the engine is idle (see
Ordering). Its first beat waits in the input register, with ``in_tready``
low, until every complete frame has been computed and sent and an open frame
has been abandoned (see Abandoned frames), so no later beat of the packet is
taken before then.

Frames
~~~~~~

Data beats have ``in_tuser`` low. A frame is ``H`` rows; a row is ``4C`` beats,
channel 0 first, four beats per channel in pixel order. ``in_tlast`` is
expected on the last beat of each row but is not used for framing: the engine
counts ``4C`` beats a row and ``H`` rows a frame. Frames follow one another with
the same configuration until the next configuration packet. Data beats that
arrive while the engine is unconfigured (after reset or after an error) are
accepted and discarded.

A row that ends early is not detected, and the beats that follow are counted
as the rest of it. A sender that stops a frame part way must therefore send a
configuration packet next, which may repeat the current layer.

Abandoned frames
~~~~~~~~~~~~~~~~

A frame is open from its first data beat until the last beat of its row
``H-1``. A configuration header that arrives while a frame is open abandons
that frame. The header waits in the input register, so no further data beat is
taken, and the output of the abandoned frame is cut short:

* Every frame completed before the abandoned one is still sent in full.
* Which channel rows of the abandoned frame are sent depends on timing. The
  rows sent for each channel are consecutive from its row 0. Each one
  consists of beats 0 to ``b`` for some ``b``, in order, and may lack its last
  beats, including the one with ``out_tlast``.
* Every beat that is sent holds the result defined under Result for the pixels
  received. A beat whose input did not all arrive is never sent.

The header is accepted once the engine is idle, and the packet is then taken as
usual. The next frame starts with the frame start flag, so a receiver can tell
that the abandoned frame ended before ``H`` rows.

Output stream
-------------

Each output beat carries sixteen requantized pixels of one channel's output
row: beat ``b`` carries pixels ``16b`` to ``16b+15`` in the layout above.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Bits
     - Field
     - Meaning
   * - ``out_tuser[4:0]``
     - channel
     - Channel index ``c``
   * - ``out_tuser[6:5]``
     - beat
     - Beat index ``b`` within the channel row, 0 to 3
   * - ``out_tuser[7]``
     - frame start
     - High on the four beats of a channel's output row 0 of a frame
   * - ``out_tlast``
     - row end
     - High on beat 3 of every channel row

Every frame gives exactly ``H`` output rows for each of its ``C`` channels.

Result
------

For channel ``c`` with kernel ``k``, half-size ``h = (k-1)/2``, input pixels
``p[y][x]`` of the frame (zero when ``y`` or ``x`` lies outside the frame, that
is outside ``0..H-1`` or ``0..63``), taps ``w[i][j]`` and requantization fields
``scale``, ``shift`` and ``offset``, output pixel ``(y, x)`` is

.. code-block:: text

   acc = sum over i, j in 0..k-1 of p[y-h+i][x-h+j] * w[i][j]      (exact, fits 24 bits signed)
   prod = acc * scale                                               (40 bits signed)
   r = prod                                 if shift = 0
   r = (prod + 2^(shift-1)) >> shift        otherwise, arithmetic shift
   out = clamp(r + offset, -128, 127)

The rounding and shift are exact, so ``r`` is 0 for every shift above 40.

The convolution is a correlation, as is usual for convolution layers: tap
``w[0][0]`` meets the pixel at the top left of the window.

Ordering
--------

Outputs are produced in row steps. Row step ``n`` of the engine's row counter
computes, for each channel with half-size ``h``, the output row ``n - h``
(when that row belongs to a frame). Every channel due in row step ``n`` is
issued before any channel of row step ``n+1``, so all beats of row step ``n``
leave before any beat of row step ``n+1``.

Within a row step, the order of channels is chosen by the group scheduler and
is free as far as the receiver is concerned: a 9x9 channel goes as soon as its
input row is staged, any other channel in the order in which its input row
arrived, and in flush steps the channels that are not 9x9 go in channel order. The receiver places each beat by its ``out_tuser`` fields and counts
rows per channel from the frame start flag. Within a channel, the four beats
of a row leave in beat order, and its rows leave in row order.

Where requests meet on one resource, the outcome is as follows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests
     - Outcome
   * - Line-buffer write and read, same macro, same cycle
     - The read goes first; the write waits in its staging row
   * - Line-buffer write of row ``n`` of a 9x9 channel, and the read of row ``n-8`` on the same address
     - The read goes first, and the row stays staged until that channel's row step ``n`` has read the last word of row ``n-8``
   * - Coefficient load and pass reads
     - Cannot meet: a configuration packet is accepted only when the engine is idle
   * - Configuration packet and data in flight
     - The header waits in the input register until every complete frame has been sent
   * - Configuration packet inside a frame (fewer than ``H`` rows received)
     - The frame is abandoned (see Abandoned frames), and the header waits in the input register until the engine is idle
   * - Data beats after a row that ended early (``in_tlast`` before beat ``4C-1``)
     - The beats are counted as the rest of that row
   * - Reset and a transfer in the same cycle
     - The transfer does not take place: ``in_tready`` and ``out_tvalid`` fall as ``rst_n`` falls

Reset
-----

``rst_n`` must be held low for at least four ``clk`` cycles. Its falling edge
takes ``in_tready``, ``out_tvalid`` and ``cfg_error`` low at once, without a
clock. The reset clears every control register: the engine comes out of reset
unconfigured, idle, with empty pipelines and with the row counter at 0. Data
in flight, the line buffer and the coefficient store are lost. ``in_tready`` rises at the third rising edge of ``clk`` after ``rst_n``
rises, so the first beat is taken at the fourth, when ``rst_n`` rises well
clear of an edge. A fall of ``test_mode`` while ``rst_n`` is low acts as the
falling edge of ``rst_n``.
Output beats that were not taken before the reset are not sent. ``clk`` is the
only clock in operation, so the reset of that domain is the whole reset.

Throughput and latency
----------------------

With eight channels of each kernel size, 32 channels in all, and ``L`` lanes,
an output pixel of all channels takes ``152/L`` cycles of lane work, and at
most 10% more is allowed over back-to-back frames of 16 rows. The block is
built with ``L`` = 6: a 64-pixel row is eleven lane groups of six pixels, so
lane work takes 26.1 cycles an output pixel (1,672 cycles a row step, 1.031 of
``152/6``), and the limit of 1.10 allows 27.9. The plan's figure of 8 lanes
would give 19 cycles, with 21 allowed. The input port takes at most one beat
every two cycles while it writes the line buffer.

The input beat that completes an output beat's windows must reach that output
beat in at most 20 cycles for a 3x3 kernel, plus one cycle for each further
pass of the kernel: 22, 25 and 28 cycles for 5x5, 7x7 and 9x9. The count runs
from the handshake of the input beat to the handshake of the output beat, with
the output always ready and each input beat sent only once the work that does
not wait on it has issued. Nothing is deducted for other lane groups. The
engine meets this at 3x3 and misses it at 5x5 to 9x9. The figures of each
output beat and their cause are given in the Pipeline section of the
Specification chapter.

The bound covers the output rows of row steps that take input. The bottom
``h`` output rows of each channel of a frame are computed in the flush steps,
whose lane groups issue after those of the last row step and so wait on its
last beat. The same bound applies to them, counted from that beat, and they
miss it for every kernel. Their figures are given in the Specification chapter
(Bottom rows of a frame).

Once the first row of the next frame has started, each further flush step of
the frame before waits for the next row of the new frame, because that row
could still come before the step. The bottom ``h`` rows of a frame therefore
wait on rows 0 to ``h-1`` of the next frame when one has started, and a source
must not hold the next frame's rows back until the previous frame's output is
complete. A source that pauses between frames does so before the first beat of
the next frame, and the flush steps then run without input. A configuration
packet sent instead abandons the next frame, and the flush steps of the frame
before then run to their end.
