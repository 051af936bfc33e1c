1,200 MHz speed grade
=====================

The second grade runs ``clk`` at 833 ps on the layout of the 1,066 MHz
grade, with the same port budgets and the same function in every cycle. It
is judged by ``signoff/dwc_1200.toml``, and both grades by one ``make
signoff``. Figures are at SS, 5% OCV and 28 ps of setup uncertainty unless
stated.

Before
------

Release 1.1's layout (run ``b6``, built against 938 ps) was timed at 833 ps
by ``signoff run signoff/dwc_1200.toml --only design,timing`` on its final
database: setup -103.52 ps at SS with a total of -5,575.6 ps on 182
endpoints, hold +11.1 ps at FF. Every setup path loses exactly 105 ps against
the 1,066 MHz grade (+1.48 ps), port paths included, because the port delays
are absolute. The same run with ``signoff/dwc.toml`` and the grade's
constraints as changed for this job read +1.48 ps, as release 1.1 did.

Endpoint setup slack by unit (``scripts/slack_by_unit.py`` on that run's
``timing/func/SS/sta.tsv``, each endpoint's worst path; bins count endpoints
from each lower edge, in ps):

::

   clk period 833 ps, 22544 setup endpoints
   unit                      ends     WNS      TNS  < -80    -80    -40    -20     +0    +20    +50   +100
   stream in                  309   117.1      0.0      0      0      0      0      0      0      0    309
   line buffer               3030   -16.9    -16.9      0      0      0      1      4      1      0   3024
   window former             3769  -103.5  -2492.3      2     29     14     23     16     23     34   3628
   tap select                2805    71.2      0.0      0      0      0      0      0      0      7   2798
   coefficient store         1250   -14.1    -20.1      0      0      0      2     12      2      1   1233
   multipliers               1771     0.4      0.0      0      0      0      0      8     24    112   1627
   adder trees                570   114.8      0.0      0      0      0      0      0      0      0    570
   accumulators               294   135.1      0.0      0      0      0      0      0      0      0    294
   result FIFO               4825   208.1      0.0      0      0      0      0      0      0      0   4825
   requantizers              1695   -69.9  -1751.1      0     21     15      8      1      2      3   1645
   packer and stream out     1169   -32.6   -119.4      0      0      1      6      0      4      3   1155
   scheduler                  636   -69.9  -1175.8      0      3     16     41     21     61     23    471
   configuration              258    73.7      0.0      0      0      0      0      0      0      1    257
   reset                        7   242.0      0.0      0      0      0      0      0      0      0      7
   output ports               156    16.7      0.0      0      0      0      0      1      0      1    154
   clock-gate enables         223    27.8      0.0      0      0      0      0      0      2      0    221
   from input ports           166   -32.6   -119.4      0      0      1      6      0      4      3    152
   all                      22544  -103.5  -5575.6  (182 failing)

The stage table of the Specification (Speed grades, Cycle budget) gives the
worst path of each stage on the same database (``flow/scripts/stage_paths.tcl``).
The misses sit in six groups: behind the window former's staging read select
(-103.5 ps), in the requantizer's shift and saturate (-69.9 ps, 237 ps of it
in a chain of six fanout-10 buffers that synthesis left on
``value_shift[0]``), in the group scheduler (-69.9 ps), behind ``out_tready``
(-32.6 ps), at two address pins of the coefficient store (-14.1 ps) and at
``free_row`` behind the configuration (-16.9 ps). None of these paths had
been repaired beyond 0 ps at 938 ps, so their low-drive cells were never
sized.

On the same database the 1,200 MHz grade's power is 111.9 mW (99.5 mW at
1,066 MHz), with the workload run at 0.833 ns, and the static IR drop 1.88%
with 3.4 mW in each SRAM (1.67% at 1,066 MHz): ``signoff run
signoff/dwc_1200.toml --only power,ir``, both passed.

Attempts
--------

Each attempt was judged at global route on the grade's timing, with the
flow's own parasitic estimates, before any detailed route. The stage figures
are the worst setup slack at 833 ps over both corners, as each stage's log
prints it.

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 15 15 16

   * - Stage
     - ``b6`` at 938 ps
     - ``b8a``: flow at 833 ps
     - ``b8b``: and no synthesis buffers
     - ``b8c``: ``b8a`` with the RTL copies
     - Parasitics
   * - After placement repair (``resize``)
     - +40.1
     - -66.4
     - -555.0
     - +37.0
     - placement, ideal clock
   * - After the tree and timing repair (``repair``)
     - +16.5
     - -4.7 (TNS -20.0)
     - -40.8 (TNS -415.8)
     - +17.2
     - placement, propagated clock
   * - Global route, before its repair
     - -10.3
     - -30.8
     - -140.7
     - -9.9
     - global route
   * - Global route, after its repair
     - +11.7
     - +10.1
     - +2.2
     - +10.2
     - global route
   * - Hold buffers, tree repair and global route
     - 2,626 and 12
     - 2,754 and 52
     - 2,568 and 16
     - 2,407 and 17
     -
   * - Cells and SLVT share at global route
     - 89,387, 23.82%
     - 89,546, 23.84%
     - 83,948, 21.60%
     - 90,535, 26.41%
     -
   * - Placement time
     - 1,644 s at 8 threads
     - 1,738 s at 4 threads
     - 277 s at 4 threads
     - 1,825 s at 4 threads
     -

Attempt 1 (run ``b8a``, commit ``6cfe643``) builds the layout against 833 ps:
the flow's constraints set ``clk_period_ps`` to 833 and synthesis takes the
same clock, which left the synthesis netlist byte for byte as it was. Nothing
else changed. The repair after the tree brought the
worst path to -4.7 ps with placement parasitics, and the global-route repair
to +10.1 ps, its 10 ps margin, with no overflow. On ``grt.odb`` with the
global-route parasitics the 159 endpoints under 40 ps all lie between +10.1
and +40 ps: requantizers 43, scheduler 58, multipliers 36, window former 11,
output stream 7. The six groups that failed on release 1.1's layout all met,
at global route by sizing, buffering and swaps to SLVT alone, and the SLVT
share stayed at 23.84%.

Attempt 2 (run ``b8b``, attempt 1 with ``remove_buffers`` ahead of global
placement, as the stock flow does) took out the 8,851 buffers that synthesis
leaves in fanout-10 chains, so that repair would buffer each net by where its
loads are placed. Placement took 277 s in place of 1,738 s, and the layout
had 5,600 fewer cells, but timing was worse at every stage: -40.8 ps after
the tree's repair and +2.2 ps after the global-route repair, short of its
margin. The placer's timing-driven passes then see the high-fanout nets
unbuffered, and the repairs that follow bring them back less well than the
chains that synthesis built. The change was not taken, and its placement time
is noted as a way to shorten CI.

Attempt 3 (run ``b8c``) is attempt 1 with the RTL changes that the Speed
grades chapter allows, worked out because
three stages were 70 to 104 ps over on release 1.1's layout: eight copies of
``staging_read_select`` (one for each byte of the staging word), one copy of
``value_shift`` for each requantizer pixel, and a row-step compare of the
group scheduler registered when a channel starts. With all three in, the bench
kept its figures (26.291 cycles a pixel, latency 18, flush 898), 29 of 30
drawn mutants were caught (the survivor is the known ``commit_rows[4]``), and
synthesis gave 1,479 more cells.
The three changes are kept as patches against commit ``ff32e84``, applied in
their numbered order, in
``runs/rtl_1200/``. Built to global route from commit ``3aa8144`` with the
patches applied, they took the placement figure from -66.4 to +37.0 ps and
the tree repair's from -4.7 to +17.2 ps, and 347 fewer hold buffers went in.
After the global-route repair both runs stood at their 10 ps margin, and the
SLVT share rose to 26.41%. Attempt 1 closed at sign-off without them
(below), so no report calls for them, and the RTL was not changed.

Routing and the last misses (run ``b8a``)
-----------------------------------------

Attempt 1 was routed: 0 violations after 28 iterations (3,176 s at 8
threads). With the routed SPEF the ECO stage read -51.0 ps at 833 ps, TNS
-607.1 ps, on 35 endpoints, every one behind the window former's staging
read select, where global route had read +10 ps. The path is release 1.1's
worst: ``staging_read_select[7]`` drives an INVx1 and two buffers of fanout
10 that spread it over the line buffer's and-or, with 23 fF and 188 ps of
slew at the first, and its launch register sits on the free registers'
subtree 34 ps later than the capturing window register. The ECO resized 25
cells and reached +11.1 ps with its own parasitics, and put in 24 hold
buffers; routed again from the guides it ended with 0 violations (2,874 s).

The final stage's extraction then read -1.93 ps at one endpoint,
``former/window[993]``, on the same path. A scripted stage between the ECO
and the final stage (``flow/scripts/vt.tcl``) now extracts the ECO database
as the final stage does and moves the LVT logic cells of the worst path to
SLVT, round by round, until it keeps 3 ps. Its first trial on ``b8a``'s ECO
database moved 11 cells in two rounds and gave +6.12 ps, with hold
unchanged at +8.86 ps. An SLVT cell has the LVT cell's footprint and pins,
so the final stage applies the swaps to the routed database with no new
wire.

After (run ``b8a``)
-------------------

With the Vt stage, the final stage's extraction read +6.12 ps at 833 ps
and +8.86 ps of hold, and the sign-off of both grades on that database is
recorded in ``release_1.2.rst``. Endpoint setup slack by unit at 833 ps, from
the ``dwc_1200`` sign-off's ``timing/func/SS/sta.tsv`` (``--record`` run):

::

   clk period 833 ps, 22541 setup endpoints
   unit                      ends     WNS      TNS  < -80    -80    -40    -20     +0    +20    +50   +100
   stream in                  309   105.0      0.0      0      0      0      0      0      0      0    309
   line buffer               3030    28.8      0.0      0      0      0      0      0      2      4   3024
   window former             3764     6.1      0.0      0      0      0      0      8     34     51   3671
   tap select                2804    41.2      0.0      0      0      0      0      0      2      6   2796
   coefficient store         1251    26.4      0.0      0      0      0      0      0      5     11   1235
   multipliers               1772    27.0      0.0      0      0      0      0      0     26    115   1631
   adder trees                571   163.6      0.0      0      0      0      0      0      0      0    571
   accumulators               294   148.3      0.0      0      0      0      0      0      0      0    294
   result FIFO               4825   184.6      0.0      0      0      0      0      0      0      0   4825
   requantizers              1695    33.3      0.0      0      0      0      0      0     41      8   1646
   packer and stream out     1169    24.0      0.0      0      0      0      0      0      7      8   1154
   scheduler                  636    17.1      0.0      0      0      0      0      5     53     99    479
   configuration              258   129.0      0.0      0      0      0      0      0      0      0    258
   reset                        7   314.4      0.0      0      0      0      0      0      0      0      7
   output ports               156    81.1      0.0      0      0      0      0      0      0      3    153
   clock-gate enables         220    60.6      0.0      0      0      0      0      0      0      2    218
   from input ports           166    24.0      0.0      0      0      0      0      0      7      8    151
   all                      22541     6.1      0.0  (0 failing)

Every unit now keeps at least 6 ps at 833 ps; at 938 ps the same layout keeps
111.1 ps. The worst path is still the staging read select into a window
register of row 8, at +6.1 ps.

Hold buffers
------------

Run ``b6`` inserted 2,626 hold buffers after the tree; the census is in
``runs/hold_buffers_b6.rst``. The fast corner sets the count, and nearly all
come from ordinary leaf-to-leaf skew of 10 to 30 ps at FF against the repair's
15 ps margin and 8 ps of hold uncertainty: 1,493 on scan chains where a chain
steps to a later-clocked leaf (median skew 12 ps), 622 on the input stream's
130 registers (the port's hold budget counts from the mean arrival, and the
gated input registers are clocked 26.5 ps after it), and 228 before the
memories, whose clock pins are 35 ps later than the launching registers on
average. Only 7 would be needed with no skew at all. Attempt 1's tree is
built as release 1.1's is, and it inserted 2,754. The census estimates that
holding the skew between gated leaves to 5 ps would remove about 1,190 of
them, and stitching each chain from later-clocked leaves to earlier ones
about 1,480; neither was built in this job.
