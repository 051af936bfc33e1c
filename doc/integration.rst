Integration notes
=================

The DWC engine is one flat block, ``dwc``, placed once in each of the four
NPU tiles. This chapter gives what the tile needs to place, clock and connect
it. The hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built
yet, so the figures below come from the placed database and are estimates.

Outline and pins
----------------

The block is a rectangle of 3:2. At the current floorplan the die is
236.7 x 157.8 um, from 54% utilization of standard cells and macros on the
scan-swapped netlist (commit ``7bd25d1``). The outline is fixed at RTL freeze,
which has not been declared yet.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
   * - ``in_tdata``, ``in_tvalid``, ``in_tready``, ``in_tlast``, ``in_tuser``
     - West, middle
   * - ``out_tdata``, ``out_tvalid``, ``out_tready``, ``out_tlast``, ``out_tuser``, ``cfg_error``
     - East, middle
   * - ``clk``, ``scan_clk``, ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in``, ``scan_out``
     - South, west end

Signals use M1 to M7. The supply pins of the block are its M9 straps, which
the tile's grid meets; M8 carries horizontal straps under them.

Clocks and budgets
------------------

``clk`` runs at 938 ps and ``scan_clk`` at 10 ns, never together. The stream
budgets count from the mean clock arrival at the block's registers and are set
by port direction, not by name prefix:

.. list-table::
   :header-rows: 1

   * - Port
     - Budget outside the block
     - Reason
   * - ``in_tdata``, ``in_tvalid``, ``in_tlast``, ``in_tuser``
     - 420 ps input delay
     - DMA buffer across the tile
   * - ``in_tready``
     - 420 ps output delay
     - returns across the tile to the DMA buffer
   * - ``out_tdata``, ``out_tvalid``, ``out_tlast``, ``out_tuser``, ``cfg_error``
     - 375 ps output delay
     - adjacent pointwise engine
   * - ``out_tready``
     - 420 ps input delay
     - the larger of the two stream budgets, since the ready arrives late in the neighbour's cycle

Insertion delay must stay at or under 350 ps and skew at or under 80 ps, to balance with
the neighbouring engines; neither is measured yet.

Reset and test
--------------

``rst_n`` may be asserted at any time and must stay low for at least four
``clk`` cycles. Ports close at once when it falls, and ``in_tready`` rises at
the third rising edge after it rises. In operation ``test_mode`` and
``scan_en`` are held at 0. Scan shift uses sixteen chains on ``scan_in`` and
``scan_out`` with ``test_mode`` and ``scan_en`` at 1. The chains are not
stitched yet, so ``scan_out`` is tied low in the current netlist.

Power
-----

Static IR drop must stay under 3% per rail with 3 mW in each SRAM macro. The
limit is shared with the tile's own grid, since the drops add.
