Hold lost between global route and the routed database
======================================================

Run ``b10``'s ECO stage added 99 hold buffers. It read -12.9 ps of hold on the
routed database with its SPEF, where the global-route stage had left every
endpoint with at least 10 ps on its own estimate. To find what moved,
``make hold-compare`` was run on run ``b10``'s build at commit ``c79833d``.
It reads ``grt.odb`` with the global-route estimate, as the global-route stage
ended, and ``route.odb`` with ``route.spef``, as the ECO starts. Both use the
flow's constraints (both modes, ``clk`` at 833 ps), and the worst hold path of
every endpoint within 30 ps is taken at SS and at FF. The same endpoint's two
paths are then compared. The launch clock of a path from a port is the port's
reference, the mean clock arrival of the registers in that session.

.. list-table:: Endpoints by hold slack, run ``b10``
   :header-rows: 1

   * - Database
     - Within 10 ps at SS
     - Below 0 at SS
     - Within 10 ps at FF
     - Below 0 at FF
   * - Global route, estimated
     - 0
     - 0
     - 0
     - 0
   * - Routed, extracted
     - 1
     - 1
     - 66
     - 3

Each endpoint has a path in the group of ``clk`` and one in that of
``scan_clk``, since the flow's constraints carry both modes, and each path is
compared with the same endpoint and clock at global route. At FF 131 such
paths are within 10 ps on the routed database. Eleven of them had more than
30 ps at global route. For the other 120 the mean change is as follows
(``make hold-compare``):

.. list-table:: Mean change at FF, ps
   :header-rows: 1

   * - Start
     - Endpoints
     - Slack
     - Data path
     - Launch clock
     - Capture clock
   * - Ports
     - 28
     - -11.83
     - -2.29
     - -14.32
     - -8.67
   * - Registers
     - 92
     - -5.44
     - -1.46
     - -14.27
     - -10.97

The worst endpoint at SS is the one that the ECO started from::

   endpoint                        clock     routed     grt  change    data  launch capture  start
   former/window[238]$_SDFF_PP0_   clk       -12.91   17.86  -30.77  -21.55  -25.76  -17.87  scan_in[10]

Its path is ``scan_in[10]``, then ``scan_in_buffer_10``, then the register's
scan input. The wire after the buffer took 38.1 ps on the estimate and 24.7 ps
extracted, and the buffer took 44.1 and 37.4 ps.

Cause
-----

The clock network is faster with extracted wires than with the global-route
estimate. The mean clock arrival fell by 17.0 ps at FF and by 25.8 ps at SS,
while the capturing registers of the short paths fell by only 8 to 11 ps at FF.
Those registers sit late on the tree, such as the window former's, at 351.0 ps
at SS on the estimate. Every port budget is taken from the mean arrival, so a
path from a port loses the difference. Between registers the launching
branches fell about 3 ps more than the capturing ones. The data paths also
shortened by 1.5 to 2.3 ps, and by 21.5 ps on the long scan-input wire above.
The global-route stage's hold repair therefore aimed at slacks that routing
then took back. This run does not show whether the estimate's clock wires or
its signal wires are the larger share of the difference. The setup side and
the TT corner were not compared.

Capacitance of the estimate
---------------------------

To test whether the estimate's capacitance alone makes the difference, the
global-route database was timed again with the capacitance of M2 to M7 scaled
(``HOLD_PATHS_CAP_SCALE`` in ``flow/scripts/hold_paths.tcl``, then
``scripts/hold_compare.py`` against the same routed reports). The table gives
the mean change at FF from the scaled estimate to the routed database.

.. list-table:: Mean change at FF with the estimate's capacitance scaled, ps
   :header-rows: 1

   * - Scale
     - Start
     - Paths
     - Slack
     - Data path
     - Launch clock
     - Capture clock
   * - 1.0
     - Ports
     - 28
     - -11.83
     - -2.29
     - -14.32
     - -8.67
   * - 1.0
     - Registers
     - 92
     - -5.44
     - -1.46
     - -14.27
     - -10.97
   * - 0.8
     - Ports
     - 28
     - -10.95
     - -0.17
     - -2.80
     - +4.38
   * - 0.8
     - Registers
     - 94
     - -5.00
     - +0.04
     - -3.36
     - +1.56
   * - 0.7
     - Ports
     - 28
     - -10.15
     - +1.62
     - +4.49
     - +11.02
   * - 0.7
     - Registers
     - 94
     - -4.62
     - +0.73
     - +2.38
     - +7.92

With 0.8 the data paths and both clocks agree to within 4.4 ps.
With 0.7 the mean clock arrival agrees to within 1.4 ps at SS and 0.2 ps at FF
(``former/window[238]``'s path: 267.2 against 268.6 ps, and 181.1 against
181.3 ps). The loss in slack stays at 10 to 11 ps from ports and about 5 ps
between registers at every scale. A uniform scale moves the launch and capture
clocks together, but routing delays the late capturing branches relative to
the rest. So a single capacitance fit at global route would not have put these
buffers at the global-route stage, and the difference lies in the branches'
own routes. Which of those wires differ was not traced.

Not tried
---------

A larger hold margin at global route, either on paths from ports or on paths
into the latest branches, was not built. Neither was a fit of each layer's
resistance and capacitance.
