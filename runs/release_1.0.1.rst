Release 1.0.1: hand-off views of run ``b4``
===========================================

Release 1.0.1 changes the hand-off and the records of release 1.0. The RTL,
the floorplan and the routed database are those of run ``b4``. Its views
were written again from ``b4``'s final database by ``make handoff`` and timed
by ``make handoff-check``, with the flow of commit ``f6c509f``, in a copy of
``b4``'s build folder (run ``b4v``). Every stage before the views kept its
content stamp, so nothing before them was built again.

Liberty views
-------------

The views of release 1.0 were never compared with sign-off port by port.
A first comparison, with the tile's 5% derates on the instance, showed the
model writer's arcs apart from the block's own timing at SS:

.. list-table:: Release 1.0 views against run ``b4``'s netlist, ``func`` at SS
   :header-rows: 1

   * - Ports
     - Setup, view minus netlist
     - Hold, view minus netlist
   * - ``in_tdata``
     - +20.5 to +25.2 ps
     - +17.6 to +20.5 ps
   * - ``out_tdata``, ``out_tlast``, ``out_tuser``, ``scan_out``
     - +2.7 to +3.3 ps
     - +11.7 to +20.4 ps
   * - ``in_tready``
     - +2.9 ps
     - +174.1 ps
   * - ``out_tvalid``, ``cfg_error``
     - -401.8 and -362.5 ps
     - +370.7 and +346.8 ps

A positive difference is optimism. The writer leaves the derates out of
every arc, so setup and hold at the inputs lose the 5% of the data and clock
paths. It has one clock-to-output table for min and max analysis, so the
early side of each output takes the latest path. It also keeps the false
path from the reset synchronizer to ``out_tvalid`` and ``cfg_error``.

``flow/scripts/liberty.tcl`` now keeps the writer's file only as a frame.
In the same session it sets zero port delays and no uncertainty, times
every port on the full netlist, and writes each setup and hold value, and
each clock-to-output delay at the seven loads of the table, from that
timing. The plain view has the latest delays and the ``_min`` copy the
earliest. The arcs hold the derates, so the tile sets those of the ``dwc``
instance to 1.0. The sequential cells are now read without the clock gates'
``when`` condition, as sign-off reads them. Test mode has views of its own
(``dwc_shift_slow.lib``, ``dwc_shift_fast.lib`` and their copies), with
``test_mode`` at 1, ``scan_clk`` as the clock and ``scan_en`` free.

``make handoff-check`` gained a second step for each mode and corner. The
netlist session, once its endpoints match sign-off, writes every port's
worst setup and hold slack, with ``scan_en`` freed for test mode. A second
session links a design of one ``dwc`` instance from the two views, reads
the same constraints and compares every port with those slacks, and every
output with sign-off's own slack, within 5 ps.

.. list-table:: Views of run ``b4v`` against the netlist and sign-off
   :header-rows: 1

   * - Views
     - Port slacks
     - Largest difference
     - Outputs against sign-off
   * - ``dwc_slow``, ``func`` SS
     - 611
     - 4.72 ps
     - 3.58 ps
   * - ``dwc_fast``, ``func`` FF
     - 611
     - 2.19 ps
     - 1.78 ps
   * - ``dwc_shift_slow``, test SS
     - 612
     - 4.27 ps
     - 4.01 ps
   * - ``dwc_shift_fast``, test FF
     - 612
     - 2.03 ps
     - 1.91 ps

The differences that remain come from the ideal edges of the views: sign-off
drives every input, ``clk`` too, with ``BUFx2``, whose slew slows the first
stage. With ``HANDOFF_BAD_VIEW=1`` the check reads views with 20 ps more
setup at ``in_tvalid``, and failed at all four, for example ``miss: in_tvalid
max: view 221.32 ps, netlist 238.65 ps``. The views of release 1.0, read
with derates of 1.0 as the new check reads views, failed with 919 port
slacks apart.

The netlist session's endpoint comparison was unchanged: every endpoint of
both modes at both corners within 0.007 ps of sign-off.

Constraints
-----------

The stand-alone SDCs kept two comments about the flow's session, where
both modes are read together. ``resolve_sdc.tcl`` now replaces them with
what holds in a session of one mode, heads each file with its mode and the
levels of ``test_mode`` and ``scan_en``, and stops on any other comment
that names the flow.

Record
------

``signoff run --record`` on run ``b4``'s build, in a checkout beside the
locked files, wrote ``signoff.csv`` with ``SIGNOFF PASS dwc: 28 passed``
and ``lock`` passed (setup +36.1 ps, hold +7.0 ps, 12,566 um2, 98.1 mW), so
the record and the README now name the same run. The record that ``b3``
left read -9.5 ps of hold.

Repeat of the release run
-------------------------

A clean checkout of commit ``f692675``, with the locked files in their place
beside it and an empty ``build/``, was built once with ``make signoff`` at 8
threads (run ``b4r``): 11,326 s, ``SIGNOFF PASS dwc: 29 passed; not
applicable: frozen, antenna, rebuilt, levels, faults``, so ``lock`` passed,
and ``make signoff: failed: none``. Every figure of the README's target table
came out the same as run ``b4`` to the printed digit: setup +36.1 ps, hold
+7.8 and +7.0 ps at FF, insertion 347.1 and 238.2 ps, skew 63.8 and 52.0 ps,
SLVT 25.94%, utilization 53.52%, throughput 1.0421, latency 18 and 83,968
cells. Its logs are not kept here.

Not run
-------

``make signoff`` was not run again on the release commit of 1.0.1, since
only the view stage and its check changed. ``signoff run`` does not read
the Liberty views. The tile's own use of the ``_min`` views was not tried
outside OpenSTA.
