Hold buffers of run b6
======================

The routed database of run ``b6`` (release 1.1) holds 2,656 hold buffers, all
named ``hold<N>`` by the resizer. The timing repair after the chains are
stitched inserted 2,626 of them, and the repairs at global route and in the
ECO added 30 more. The only other instance names that contain ``hold`` are the
two ``scheduler/staging_hold`` flops.

.. list-table::
   :header-rows: 1

   * - Stage
     - Log (RSZ-0032)
     - In the database
     - New
   * - ``cts``, ``stitch``
     - none
     - 0
     - 0
   * - ``repair``
     - 2,626
     - 2,626
     - 2,626
   * - ``grt``
     - 12
     - 2,638
     - 12
   * - ``route``
     - none
     - 2,638
     - 0
   * - ``eco``, ``final``
     - 18
     - 2,656
     - 18

The census was taken with ``flow/scripts/hold_census.tcl``, one OpenROAD
session with one thread for each corner, with the flow's environment and
``CENSUS_BEFORE`` (``stitch.odb``), ``CENSUS_AFTER`` (``repair.odb``),
``CENSUS_LATER`` (``grt.odb eco.odb``, at FF only), ``CENSUS_CORNER``,
``CENSUS_REPORT`` and ``CENSUS_TABLE`` set. It stops when the second
database holds no hold buffer that the first lacks. It walks each buffer of
the repair stage from its output to its load pins, through any hold
buffers that follow, and shares the buffer evenly among those pins, so the
shares add up to 2,626. The 2,626 buffers reach 1,902 load pins. Of these,
562 are inputs of gates rather than timing endpoints, and each is assigned to
the endpoint with the least hold slack that the gate reaches, which gives
1,575 endpoints. Each endpoint's worst hold path was then timed on
``stitch.odb``, the database that the repair stage reads, in one session per
corner. The sessions read the flow's libraries with the clock gate condition
taken out, as the timing stage reads them, run ``b6``'s ``constraints/flow.sdc``
with ``test_mode`` and ``scan_en`` free, and the repair stage's parasitics
(placement estimate, ``setRC.tcl`` with M8 and M9 added, clock wires at M5's
resistance). The census finds 1,702 endpoints under the 15 ps margin at FF,
exactly the figure of the repair stage's own log::

   [INFO RSZ-0046] Found 1702 endpoints with hold violations.
   Iteration | Resized | Buffers | Cloned Gates |   Area   |   WNS   |   TNS   | Endpoint
           0 |       0 |       0 |            0 |    +0.0% | -65.249 | -5608.825 | reset_release/second_stage/SETN
       final |       0 |    2626 |            0 |    +1.0% |  15.004 |   0.000 | output_stream/queue[1]$_DFF_P_/SI
   [INFO RSZ-0032] Inserted 2626 hold buffers.
   repair: 2626 hold buffers, 1148 of them driving a scan input

   endpoints under 15 ps of hold slack at fast: 1702, worst -54.1 ps
   endpoints under 15 ps of hold slack at slow: 238, worst -68.7 ps

Cause
-----

The fast corner sets the count. A hold path keeps its data delay less the
capture clock's lead over the launch clock (after the common path credit),
the cell's hold time and the 8 ps of hold uncertainty, and the repair adds
buffers until 15 ps are left. At FF a scan path between neighbouring flops
has a mean data delay of 33.1 ps against an SI hold time of 4.4 ps, so it
keeps 20.7 ps with no skew and falls under the margin once the capture clock
is 6 ps later than the launch clock. The leaves of the tree differ by more
than that. At FF the early arrival of ``clk`` spans 192.9 to 216.2 ps over the
gated registers and 163.0 to 226.4 ps over the free ones, and at 7 ps a
buffer the repair then takes one or two buffers per path.

The scan chains take 1,493 of the buffers, on 1,149 SI pins. The chains are
stitched by clock leaf (see the Clocks and reset section of the
Specification), which gave 1,734 runs of one leaf over 16 chains and so 1,718
steps from one leaf to another. 1,117 of those steps carry a buffer, nearly
all where the next leaf is clocked later, at a median skew of 12 ps. Only 29
buffered SI pins share a leaf with the flop before them. These are not paths
of shift mode alone. The SI hold check of the SDFH cells applies in both
modes, and at FF 1,881 of the 1,902 load pins are under the margin with the
functional case analysis and with the shift one. Only 6 load pins (13
buffers, the reset synchronizer's paths from ``test_mode`` and ``scan_en``) are
under it in shift mode alone.

The input stream takes 622 buffers on 130 D pins, 4.7 on each. Its ports have
a minimum input delay of 0 at the mean clock arrival, the path from the pin to
the register takes 18 ps, and the gated leaves of ``input_stream`` are
clocked 26.5 ps after the reference register at FF, so each path needs about
36 ps. This is the only large group that also fails at SS, where the lead is
47 ps.

The memory inputs take 228.5 buffers on 129 pins. Their 50 ps hold time
alone does not call for a buffer, since a memory input path keeps 31 ps at
FF on average with no skew. The need comes from the memory clock pins, which
are clocked 35 ps after the launching registers on average, with medians of
53 ps from free registers and 26 ps from gated ones. Paths that need a
buffer with no skew at all are rare. There are 7 such load pins with 7
buffers, all on chains in ``output_stream`` and ``requantizers``.

Buffers by kind and unit
------------------------

Endpoints under the margin are counted before the repair. A gate input
counts for the endpoint assigned to it.

.. list-table::
   :header-rows: 1

   * - Kind
     - Unit
     - Endpoints
     - Buffers
     - Under 15 ps at FF
     - Under 15 ps at SS
   * - scan input (SI)
     - ``results``
     - 445
     - 529.5
     - 440
     - 17
   * - scan input (SI)
     - ``former``
     - 195
     - 296.0
     - 193
     - 29
   * - scan input (SI)
     - ``taps``
     - 100
     - 143.5
     - 100
     - 15
   * - scan input (SI)
     - ``buffer``
     - 123
     - 132.0
     - 119
     - 3
   * - scan input (SI)
     - ``lanes``
     - 84
     - 125.0
     - 81
     - 6
   * - scan input (SI)
     - ``coefficients``
     - 64
     - 82.5
     - 64
     - 4
   * - scan input (SI)
     - ``output_stream``
     - 64
     - 80.0
     - 62
     - 3
   * - scan input (SI)
     - ``requantizers``
     - 49
     - 53.5
     - 49
     - 0
   * - scan input (SI)
     - ``configuration``
     - 10
     - 33.0
     - 10
     - 6
   * - scan input (SI)
     - ``scheduler``, ``input_stream``, ``lane_reset``
     - 15
     - 18.0
     - 15
     - 0
   * - functional D
     - ``input_stream``
     - 130
     - 622.0
     - 130
     - 130
   * - functional D
     - ``output_stream``
     - 92
     - 110.0
     - 90
     - 0
   * - functional D
     - ``taps``
     - 18
     - 59.5
     - 18
     - 13
   * - functional D
     - ``buffer``
     - 8
     - 37.0
     - 8
     - 7
   * - functional D
     - ``former``
     - 13
     - 23.5
     - 12
     - 0
   * - functional D
     - ``requantizers``, ``results``, ``scheduler``, ``reset_release``
     - 34
     - 44.5
     - 31
     - 1
   * - SRAM input
     - ``buffer``
     - 112
     - 187.5
     - 111
     - 0
   * - SRAM input
     - ``coefficients``
     - 17
     - 41.0
     - 17
     - 1
   * - other (synchronizer set and reset)
     - ``reset_release``
     - 2
     - 8.0
     - 2
     - 2
   * - total
     -
     - 1,575
     - 2,626
     - 1,552
     - 237

No buffer protects a clock gate enable. Of the 12 buffers of global route,
9 sit on chains, 2 before gate inputs in the line buffer and 1 before a scan
input buffer. Of the 18 buffers of the ECO, 11 sit before the scan input
buffers (``scan_in_buffer_*``), 2 before input buffers, 4 on chains and 1
before a repeater.

By clock branch at FF, with the launch branch first (a register is gated
when a clock gate drives its leaf, and a memory is clocked through its own
driver):

.. list-table::
   :header-rows: 1

   * - Launch and capture
     - Load pins
     - Buffers
     - Median skew at FF (ps)
   * - gated, gated (other gate)
     - 1,143
     - 1,350.0
     - 12.1
   * - port, gated
     - 265
     - 628.0
     - 26.2
   * - free, gated
     - 99
     - 236.0
     - 49.0
   * - gated, memory
     - 140
     - 136.5
     - 26.1
   * - free, memory
     - 110
     - 92.0
     - 53.2
   * - gated, free
     - 41
     - 67.5
     - 35.6
   * - free, free
     - 35
     - 39.5
     - 32.4
   * - same leaf or same gate
     - 52
     - 51.5
     - 0.3 and 2.5
   * - port, free
     - 17
     - 25.0
     - 53.2

What the tree could change
--------------------------

The figures below scale each endpoint's buffers by the part of its need that
would remain, which matches the repair's count at about 7 ps a buffer at FF.
They are estimates from one database, not tree trials.

.. list-table::
   :header-rows: 1

   * - Skew held to
     - Every path
     - Leaf to leaf under other gates
     - Into memory clock pins
     - From the ports
   * - 0 ps
     - 187
     - 1,275
     - 2,388
     - 2,146
   * - 5 ps
     - 489
     - 1,435
     - 2,390
     - 2,232
   * - 10 ps
     - 1,208
     - 2,022
     - 2,404
     - 2,318
   * - 20 ps
     - 2,094
     - 2,562
     - 2,497
     - 2,493

The leaf-to-leaf skew between gated branches is the largest lever, but the
tree would have to hold it to about 5 ps at FF to remove 1,190 buffers. At
10 ps it removes 600, and the median of these paths is 12.1 ps today. The
free registers arrive 17 ps earlier than the gated ones on average at FF
(early means 188.4 and 205.6 ps). Building their clusters 17 ps later removes
about 90 buffers, net of what the 41 gated-to-free paths then need, by the
same scaling applied to the census table. Clocking the input stream's gated
registers no later than the reference register of the port budget removes
about 480, and memory clock pins clocked no later than their launching
registers remove about 240. These two are particular branches, so
``cts.tcl`` could treat them apart, for instance by building the input
stream's gates as early sinks. Note that the port budget refers to the
register nearest the mean arrival, which ``at_mean_arrival`` picks from the
tree, so it moves with the tree.

Two changes outside the tree would act on more buffers. The chains could
step from a later leaf to an earlier one wherever they leave a leaf, since
with no positive skew 1,482 of the 1,493 chain buffers would go. The 15 ps
margin and the 8 ps uncertainty also count. With slack under 0 ps as the
test, 370 endpoints carrying 1,264 of the buffers fail at FF, and with the
uncertainty left out of the margin 695 endpoints carrying 1,749.

Not checked
-----------

- The census times ``stitch.odb`` without the repair stage's electrical
  repair (106 buffers on 40 nets) and setup repair (6 cells resized). Its
  worst slack is -54.1 ps at FF and -68.7 ps at SS, where the resizer read
  -65.2 ps on both corners together. The difference was not traced.
- The common path credit is taken as what is left of the required time after
  capture clock, hold time and 8 ps of uncertainty, since the path ends of
  this OpenROAD build report no credit of their own.
- The 562 gate inputs were assigned by the least hold slack among the
  endpoints within eight gates. Their 830 buffers may protect other
  endpoints as well.
- Buffers that only the slow corner called for were not separated out. At
  SS the endpoints under the margin carry about 994 buffers, most of them on
  the input stream.
- The hold cell masters and their delays were not listed. The 7 ps a buffer
  is the ratio of need to buffers over all endpoints.
- No tree, stitch or repair was rerun, and no routed or extracted figure was
  used.
