Release 1.2 sign-off run
========================

One ``make signoff`` run built both levels from a clean checkout of commit
c2e53ee, with an empty build folder. It started at 10:52:13 and ended at
12:50:38, 1 h 58 min, on 15 cores with eight layout threads and six sign-off
jobs, with a test run of the CI command beside it for its first 23 minutes.
Its layout inputs differ from release 1.1 in the top's clock (placed trunk
and H-tree, balance after routing, run record Clock insertion across the
hierarchy) and in the tile's views, which now carry the tile SDC's derates
and come from its sign-off parasitics (run record Hand-off views and their
readback).

.. code-block:: text

   ok    tile-layout (100 s)
   ok    tile-signoff (1204 s)
         SIGNOFF PASS nfa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (8 s)
   ok    cluster-layout (177 s)
   ok    cluster-signoff (3091 s)
         SIGNOFF PASS nfa_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ok    flat-timing (67 s)
   FAIL  flat-clock (21 s)
         flat_clock: nfa_cluster core_clk SS insertion 648.630 ps, skew 132.4 ps with the common path credited, 146.9 ps without, 62.4 ps nominal
   FAIL  flat-clock-flow-extraction (23 s)
         flat_clock: nfa_cluster core_clk SS insertion 613.805 ps, skew 131.9 ps with the common path credited, 144.4 ps without, 69.2 ps nominal
   ok    layout-checks (20 s)
   ok    power-report (592 s)
   ok    ir-report (10 s)
   ok    sim-reset-x (2 s)
   ok    sim-scan-tile (21 s)
   ok    sim-scan-cluster (30 s)
   ok    sim-bist-cluster (34 s)
   ok    hand-off (489 s)
   ok    hand-off-readback (1215 s)
   failed steps: flat-clock flat-clock-flow-extraction
   15 passed, 2 failed

Figures
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - tile sign-off
     - setup +70.5 ps at SS, hold +7.9 ps at FF, 24,308 cells, 64.5%,
       clock slew 38.87 ps at TT
   * - top sign-off
     - setup +88.2 ps, hold +11.1 ps at FF, 42,990 cells, 58.2%, clock slew
       42.24 ps at TT
   * - flat timing
     - pass; func at SS setup +59.87 ps, hold +25.74 ps
   * - flat clock, sign-off parasitics
     - fail: insertion 648.6 ps, skew 132.4 ps credited (62.4 ps nominal)
   * - flat clock, the flow's extraction
     - fail: insertion 613.8 ps, skew 131.9 ps credited (69.2 ps nominal)
   * - idle power
     - 11.1% of full load at SS (8.3% at TT), limit 15%
   * - IR at 1.25 times full load
     - VDD 2.07% (top 1.75%, tile 0.32%), VSS 2.03% (top 1.70%, tile
       0.33%)

Cause
-----

The clock balance stage logged the tile pins at 316.0 to 326.4 ps and the
top's registers and SRAMs at 570.5 to 613.7 ps against a target of 550.7 ps
(FLW-0976, FLW-0986, late-derated at SS on the flow's extraction), and
delayed no leaf:

.. code-block:: text

   [INFO FLW-0984] tile pins at 318.6 ps, view clock paths 200.3 to 241.7 ps at 65.7 ps of slew, top leaves aim at 550.7 ps
   [INFO FLW-0981] 0 of 532 top leaves delayed toward 550.7 ps
   [INFO FLW-0986] top registers and SRAMs at 570.5 to 613.7 ps against a target of 550.7 ps

On this placement, which followed from the new tile views, the tree builder
held to 25 ps of skew grew the top's tree some 50 ps later than on the
trials' placement (latency up to 643.4 ps on its estimates against 573.1 ps),
so the top's registers came after the tile flops, and the stage can only
delay. Rebuilt from the same placement with the top's tree held to 40 ps,
as in release 1.1, the stage delayed 63 of 385 leaves and the flat clock
report on the flow's extraction read 572.7 ps of insertion and 95.4 ps of
credited skew (34.7 ps nominal). That setting was not taken through a whole
run and is not committed. The sign-off parasitics read some 35 ps more
insertion than the flow's because their rules give the 0.16 um clock wires
the default width's resistance (Lashings-NFA design review, case D1).

Not run: the flat clock report on the sign-off parasitics of the 40 ps
trial, and any sign-off check of it.
