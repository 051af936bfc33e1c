Integration notes
=================

The DWC engine is one flat block, ``dwc``, placed once in each of the four
NPU tiles. This chapter gives what the tile needs to place, clock and connect
it. ``make handoff`` builds the views in ``build/handoff/``: GDS, an abstract
LEF, Liberty for the slow and fast corners (each written in a session of its
own), the netlist, SPEF and the two mode SDCs. The figures below come from run
``b2``, which is routed but not signed off. The memories have a typical timing
view only, so every figure that passes through them is an estimate. The SDCs
source ``/opt/signoff/sdc.tcl`` for the mean clock arrival of the budgets.

Outline and pins
----------------

The block is a rectangle of 3:2. The die is 236.736 x 157.824 um
(37,362.6 um2), from 54% utilization of standard cells and macros on the
scan-swapped netlist of the frozen RTL (commit ``ec39916``), and stays fixed
from RTL freeze on.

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
the neighbouring engines. The routed block of run ``b2`` does not meet either: 447 ps of
insertion and 153 ps of skew at SS, 311 ps and 110 ps at FF, with the memories the latest
sinks. Integration must allow for these figures until the tree is rebuilt.

Reset and test
--------------

``rst_n`` may be asserted at any time and must stay low for at least four
``clk`` cycles. Ports close at once when it falls, and ``in_tready`` rises at
the third rising edge after it rises. In operation ``test_mode`` and
``scan_en`` are held at 0. Scan shift uses sixteen chains on ``scan_in`` and
``scan_out`` with ``test_mode`` and ``scan_en`` at 1. Chain ``i`` runs from
``scan_in[i]`` to ``scan_out[i]``, 665 or 666 flops long, and inverts, since the scan flops
have only an inverted output; chain 15 starts with the reset synchronizer.

Power
-----

Static IR drop must stay under 3% per rail with 3 mW in each SRAM macro. The
limit is shared with the tile's own grid, since the drops add.
