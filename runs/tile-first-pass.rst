Tile first pass
===============

The placed tile of ``tile-placement.rst`` (``WINDOW`` = 6, netlist of 19,687
cells) was taken through the clock tree, global and detailed routing, the
final stage and the GDS merge, and then through one whole sign-off. The tile
was built at commit 9f9541a with 6 threads, and judged with the
``[files]`` of commit 2479d61, by

.. code-block:: text

   make flow-tile-final FLOW_WORK=build/tileroute/work FLOW_THREADS=6
   signoff run signoff/nfa_tile.toml -j 6 --out build/tileroute/signoff

and the picture ``nfa_tile_routed.png`` by ``make flow-tile-routed-image``
with the same settings. The placement was the one that CI builds, with the
same DEF. The flow took 49 s from the floorplan to the GDS, and the sign-off
run took 19 minutes.

Clock tree
----------

The tree was built from ``core_clk`` through the root gate
(``u_root_gate``) at the slow and fast corners, sized for M5 wires, with
BUFx4, BUFx8 and BUFx12 cells. The SDC was read again once the tree was
built, so that the port budgets count from its mean arrival, and timing was
repaired after that with 10 ps of hold margin. ``scan_en`` was left free
from the tree on, so the shift paths also got hold repair.

.. code-block:: text

   [INFO CTS-0010]  Clock net "core_clk" has 6712 sinks.
   [INFO CTS-0018]     Created 605 clock buffers.
   [INFO CTS-0102]  Path depth 5 - 6
   [INFO CTS-0901]  Latency 229.6 - 247.3 ps, skew 17.7 ps, largest slew at a register 45.4 ps, wire 28894 um

The insertion misses the tile's share of 190 ps nominal at SS from the
specification's section Clocking. The latest sinks lie behind two clock
gates in series, the root gate and a gate of its own unit, and both are the
ICGx1 that the RTL instantiates, which repair does not resize:

.. code-block:: text

   14.7   14.7 ^ core_clk (in)
   45.7   60.4 ^ u_root_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   46.4  106.9 ^ clkbuf_leaf_0__06722_/Y (BUFx12_ASAP7_75t_L)
   37.6  144.5 ^ u_ctx.u_save_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
   38.7  183.1 ^ clkbuf_0__06749_/Y (BUFx12_ASAP7_75t_L)
   63.4  246.5 ^ clkbuf_leaf_8__06749_/Y (BUFx8_ASAP7_75t_L)

Eight other trees were built on the same placement, with larger buffers
only, larger or smaller sink clusters, a looser slew aim, a shorter buffer
distance and a skew bound. Their latest sinks came at 248 to 264 ps, so the
first tree was kept. With the planned 350 ps
of the top's tree, the flat insertion would be about 580 ps nominal and
610 ps with the 5% late derate, over the limit of 600 ps. Stronger root and
unit gates, or a shorter top tree, are needed before the cluster's tree is
balanced.

Results
-------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Note
   * - placement, ideal clocks
     - +37.2
     - +38.0
     - ``tile-placement.rst``
   * - clock tree, after repair
     - +31.9
     - +10.0
     - 941 hold buffers
   * - global route, after repair
     - +31.5
     - +10.6
     - 467 more hold buffers
   * - final stage, flow's own report
     - +56.5
     - +8.6
     - slow and fast corners in one session

Sign-off times each mode and corner alone, on extracted parasitics. TNS was
0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - func
     - SS
     - +70.5
     - +17.8
   * - func
     - TT
     - +244.5
     - +16.5
   * - func
     - FF
     - +320.0
     - +7.9
   * - shift
     - SS
     - +4,524.7
     - +17.8
   * - shift
     - TT
     - +4,668.5
     - +16.5
   * - shift
     - FF
     - +4,744.0
     - +7.9

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - die (outline)
     - 119.232 x 60.750 um, 7,243 um2
   * - core
     - 6,859 um2
   * - placed cells, without taps and fill
     - 24,308
   * - cell area
     - 4,397 um2
   * - utilization
     - 64.5%
   * - global route
     - 801 gcell edges over the adjusted capacity by 855 tracks, all
       within the free tracks
   * - detailed route
     - 0 violations after 6 passes (3,599 after the first), 282,776 um of
       wire and 358,977 vias
   * - sign-off DRC
     - 0 judged markers
   * - clock arrival, mean at SS, TT, FF
     - 229.6, 164.1, 126.8 ps
   * - clock skew, port skew, clock slew at TT
     - 25.4 ps, 11.7 ps, 38.9 ps
   * - static IR drop
     - 0.07% (limit 0.6%)
   * - power of the bench's run
     - 0.285 mW

The global route's first pass left 7.9% of the die above 100% of what
detailed routing can fill, the tightest at (63.8, 27.4) um, 108%. Detailed
routing cleared it.

Sign-off
--------

.. code-block:: text

   PASS  drc          3 of 3 items passed, 911 s
           note: the deck ran on 36 of the die's 84 windows; --seed draws others
           note: 25031 markers lie in 12 rules that stock blocks break too, and are not judged
   PASS  mutants      2 of 2 items passed, 1146 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nfa_tile: run once with --record, and commit it
   SIGNOFF FAIL nfa_tile (not signed off): 26 passed; failed: record; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Every check that judges the design passed: placement, size, grid, structure,
design, crossings, lvs, equiv, routing, electrical, parasitics, corners,
slack, coverage, clocks, constrained, rtl, sdc, bench, power, drc, ir,
gatesim and mutants. The one failure is ``record``, because this run was
not made with ``--record`` and ``runs/signoff.csv`` holds no row for the
tile. The mutant check passed with survivors, among them stuck-at faults on
``u_state_array.hop1`` and on the enables of the configuration word gates.

Not run
-------

The DRC deck ran on 36 of 84 windows, as sign-off draws them. The insertion
budget is not a sign-off item at the tile, so its miss stands only here.
No flat timing with the cluster, no scan shift simulation through the
chains and no check of the full-load power and its IR drop were run. The
tile's abstract and timing views for the cluster were not written again
from the routed tile. A second build from the floorplan gave the same DEF
and netlist, and a GDS whose layout KLayout's comparison found equal to
the signed one.

Recorded run
------------

The same layout was judged once more with ``--record``, at commit
f7e1eda of the sources and with the testbench of that commit, by
``signoff run signoff/nfa_tile.toml -j 6 --record``. It took 18 minutes
and wrote the main figures to ``runs/signoff.csv``:

.. code-block:: text

   PASS  lvs          7 of 7 items passed, 112 s
   PASS  slack        30 of 30 items passed, 322 s
   PASS  coverage     3 of 3 items passed, 601 s
   PASS  clocks       10 of 10 items passed, 608 s
   PASS  power        3 of 3 items passed, 726 s
   PASS  ir           2 of 2 items passed, 816 s
   PASS  drc          3 of 3 items passed, 827 s
   PASS  gatesim      24 of 24 items passed, 879 s
   PASS  mutants      2 of 2 items passed, 1068 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nfa_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

This is the tile's sign-off at the level of the tile. The tile's clock
insertion of 229.6 ps against its planned share of 190 ps is not a check of
the tile's own run, and it stays open until the cluster's flat clock report
is made. The layout itself is rebuilt from committed files by
``make flow-tile-final FLOW_WORK=build/tileroute/work``; CI does not run
the whole sign-off.
