First full pass
===============

Run ``b2`` took the RTL of commit ``ec39916`` through every stage to GDS with the
flow of commit ``0481434`` on 8 threads, and then through ``signoff run`` in both
modes at every corner.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - synthesis
     - 208
     -
     -
     - 85,374 cells, 10,654 flops
   * - global placement
     - 2,036
     -
     -
     - unbuffered, not timed
   * - stitch and resize
     - 89
     - -31.3
     -
     - sixteen chains of 665 or 666 flops, 21,223 um of scan wire
   * - clock tree and repair
     - 534
     - +18.2
     - +10.3
     - 8,376 hold buffers, most on scan paths
   * - global route and repair
     - 307
     - -46.3
     - -9.5
     - no overflow, 26.8% of the resources
   * - detailed route
     - 3,255
     -
     -
     - 0 violations after 32 iterations, 762,358 um
   * - ECO
     - 696
     - +122.8 before repair
     - -52.9 before repair
     - failed, below
   * - final, views, GDS
     - about 400
     -
     -
     - 58% utilization, 97,942 cells

The flow's own figures after routing come from one session with both corners
loaded. ``signoff run``, one corner at a time, reads worse:

.. code-block:: text

   fail setup/func/SS: -0.097042 ns (at least 0), former/staging_read_select[4]$_SDFF_PP0_/QN to former/window[1004]$_DFF_P_/D; 60 of 22146 endpoints miss, by 2.133 ns in all
   fail hold/func/FF: -0.006664 ns (at least 0), buffer/g_staging[1].g_beat[1].beat_register[82]$_DFF_P_/QN to input_stream/beat_data[6]$_DFF_P_/SI; 1 of 22146 endpoints miss
   fail rule/M6.W.2: 23 of 'Max. vertical width of M6 : 640nm' at (43.18, 39.26) in dwc, (45.34, 39.26) in dwc, (47.50, 39.26) in dwc and 20 more; stock blocks have none
   fail slew/func/TT: 91.289 ps (at most 60), former/read_slot_select[34]$_SDFF_PN0_/CLK; 16 of 10654 pins over

The worst setup path runs from the staging read select through an RVT inverter
and two RVT buffers of fanout 10 (130 to 150 ps each) into the window's row 8:

.. code-block:: text

    10   24.3287    0.1953    0.0872    0.5156 ^ former/_12230_/Y (INVx2_ASAP7_75t_R)
    10   19.5495    0.1583    0.1482    0.6637 ^ buffer/_4507_/Y (BUFx2_ASAP7_75t_R)
    10   20.4580    0.1692    0.1313    0.7950 ^ buffer/_4508_/Y (BUFx2_ASAP7_75t_R)
     6   30.8316    0.3434    0.1235    1.0829 ^ former/_15627_/Y (OR3x1_ASAP7_75t_SL)
                                        1.3048   data arrival time
                                       -0.0970   slack (VIOLATED)

The ECO stage repaired hold on the routed database (345 endpoints to +1.4 ps)
and found no setup miss with its two-corner view, but the incremental global
route ended in congestion (GRT-0116) until it was allowed, and the detailed
route then reported 190 broken nets and the session ended with signal 11. The
final database is therefore the routed one without the ECO, and the misses
above stand in ``signoff/pending``.

The cause was the stage's own extraction at its start: ``extract_parasitics``
drops the router's patches, so the patched nets read as broken. A second run
on a copy of the routed database estimated from the global routes instead and
kept the routed cells locked. It repaired hold with 152 buffers, rerouted 330
nets and routed to 0 violations in 13 minutes, then stopped on a missing
report folder before writing its database:

.. code-block:: text

   [INFO RSZ-0032] Inserted 152 hold buffers.
   eco: 330 nets rerouted
   [INFO DRT-0199]   Number of violations = 0.
   [ERROR ODB-0269] Unable to open /var/cache/dwc-build/ecotry/reports/eco_drc.rpt to write markers

The folder is now created by the stage; the stage has not been run since.

Passed in the same run: lock, design, bench, gatesim on both netlists,
coverage, mutants, size, equivalence with the synthesized netlist, structure,
crossings, placement, macros, grid, routing, LVS, constraints, exceptions,
power (97.9 mW) and IR drop (1.96%). The own checks passed for utilization,
outline, pin sides, SLVT share (31.90%), the withdrawn memory shape and the
four-state simulation, and the scan shift simulation flushed all sixteen chains
of the routed netlist. The own clock check failed (``runs/clock_tree.rst``).
