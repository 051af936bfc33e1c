Clock tree
==========

The first tree was built below a buffer of the project's own at the centre of
the die, placed with ``insert_buffer`` on the clock mux output, so that the
mux-to-buffer wire would be the trunk. The tree builder then skipped the
whole register net:

.. code-block:: text

   [WARNING CTS-0105] Net "core_clk" already has clock buffer clock_trunk. Skipping...

Only the long-wire repair ran on that net, with fanouts of 73 to 113 and an
``ICGx1_ASAP7_75t_R`` taking 150 ps at the slow corner. Latency ran from 272 to
775 ps, with 500 ps of setup skew. The own buffer was dropped: the tree
builder starts its tree at the centre of the sinks, so the wire from the mux to
its root is the trunk. A second trial showed that the builder also moved the
mux itself to the centre, which turned the trunk into the ``clk`` port net, so
the mux is now held at the southwest corner (``FIRM``) before the tree is
built.

The wrappers name the smallest RVT clock gate and an RVT mux. Both are moved
to SLVT (``ICGx3`` and ``AO22x2``) ahead of the tree, 102 cells in all. Trials
on the same placed database compared tree buffers and sink clusters; the
figures are late latencies at the slow corner over all 10,654 flops, with
placement parasitics and the tree's wires estimated on M5.

.. list-table::
   :header-rows: 1

   * - Trial
     - Latency of most flops (ps)
     - Flop range (ps)
     - Memories (ps)
   * - LVT buffers, clusters of 24 within 40 um
     - 400 to 440
     - 360 to 480
     - 465 to 555
   * - LVT buffers, clusters of 16 within 25 um
     - 380 to 420
     - 340 to 500
     - 423 to 516
   * - SLVT buffers, clusters of 16 within 25 um (kept)
     - 320 to 380
     - 300 to 460
     - 396 to 479

The tree builder pads the free branches with delay buffers (37 in the kept
trial) to meet the gated ones, so the deepest gated branch sets the insertion
delay. After the tree the own check of the clock-tree database read the
following (run ``b2``, RTL of commit ``ec39916``, placement parasitics with the
platform's clock wire figure):

.. code-block:: text

   clock: slow corner, 10664 sinks (10 macros), late latency 358.5 to 510.3 ps, early from 308.5 ps
   clock: latest buffer/g_slot[0].macro/macro/clk, earliest buffer/g_staging[0].g_beat[1].beat_register[28]$_DFF_P_/CLK
   clock: fast corner, 10664 sinks (10 macros), late latency 260.6 to 377.4 ps, early from 225.3 ps

Both limits, 350 ps of insertion and 80 ps of skew, are missed. The latest
sinks are the memories, which are hung on the nearest free leaf after the tree
is built and lie 45 to 65 um from it. Setup after the tree was met at +18 ps
and hold at +10 ps, after 8,376 hold buffers, most of them on scan paths.

The router takes one layer range for all clock nets, and re-routing the trunk
incrementally with a narrower range left it on M4 and M5. The trunk is
therefore routed while it is the only net marked as clock, with the clock
range set to M6 and M7; the other tree nets take the signal range during
that route. In a trial the three trunk nets came out as 12.5 and 8.0 um, 58.7
and 53.0 um, and 53.6 and 33.1 um on M6 and M7.

Not done: a tree that meets 350 ps and 80 ps. The next steps are a dedicated
buffer for each memory's clock pin, driven from a branch of the register tree
with the latency of the flops, and fewer levels below the clock gates.
