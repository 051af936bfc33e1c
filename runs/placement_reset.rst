Placement and the reset net
===========================

The first placements at eight lanes (RTL of commit ``60045c3``) and at six
lanes (commit ``746c9ee`` with the back-end timing edits that followed) both
ended with the worst setup path from the reset synchronizer to an east port.
From the six-lane run, at the slow corner with 5% derates and 28 ps
uncertainty, after the placer's repair:

.. code-block:: text

   Startpoint: reset_release/second_stage
   Endpoint: cfg_error (output port clocked by clk)
     108 ps  reset_release/second_stage/QN
     ...     15 buffers across the die
     671 ps  _02_/Y (AND2x2_ASAP7_75t_SL)
   -375 ps   output external delay
   slack -139.16 ps

   reset_release/second_stage/QN  out_tvalid (output)   -101.95
   buffer/staging_valid[0]  scheduler/read_enable[6]/D  -40.16

The synchronizer sits by the reset pin at the southwest corner, and its one
output net carried both the port gates and the synchronous clear of every
control register, so it spanned the die within one cycle. Two changes
followed:

* One ``reset_stage`` register for each region (front end, lanes, back end)
  takes the synchronous clear. The placer puts each among its loads. The
  reset's minimum length of four cycles already allows for the stage.
* The gate of ``out_tvalid`` and ``cfg_error`` only closes the ports when
  ``rst_n`` falls, which is asynchronous. Both raw registers are clear in the
  cycle that the synchronizer releases, so that clocked path is a false path
  in the constraints. An assertion in ``dwc`` checks that cycle in every
  testbench run. It was seen to fail once, on a copy of ``stream_out`` whose
  valid register was not cleared by reset (``reset_traffic`` run, seed 9), and
  it passes on the design.

``in_tready`` keeps a timed path: its gate now also waits for the front end's
reset stage, so that no beat is taken in the cycle before ``stream_in``
leaves reset.

.. list-table::
   :header-rows: 1

   * - Run
     - Lanes
     - Cells after synthesis
     - Die (um)
     - Utilization
     - WNS (ps)
     - TNS (ps)
   * - 8-lane placement
     - 8
     - 96,441
     - 247.0 x 164.7
     - 54.0%
     - -115.4
     - -140.8
   * - 6-lane placement
     - 6
     - 85,760
     - 236.8 x 157.9
     - 54.0%
     - -139.2
     - -810.8
   * - 6-lane, reset stages
     - 6
     - 85,735
     - 236.7 x 157.8
     - 54.0%
     - -35.7
     - -166.9

After the change, from a clean checkout of commit ``7bd25d1``, the reset
paths are gone from the worst list and setup is within 5% of the period:

.. code-block:: text

   worst slack max -35.74
   tns max -166.87
   former/staging_read_select[7]  former/window[1005]/D                 -35.74
   former/staging_read_select[7]  former/g_row[8].window_register[122]  -30.63
   former/staging_read_select[8]  former/window[1004]/D                 -24.85

The worst paths now run from the window former's staging read select into
row 8 of the window, where six lanes need one more multiplexer level than
eight. They are left to the repair after the clock tree.
