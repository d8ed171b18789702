Release 1.2 sign-off run
========================

One ``make signoff`` run built both levels from a clean checkout of commit
f53da28, with an empty build folder. It started at 15:31:26 and ended at
17:34:31, 2 h 3 min, on 15 cores with eight layout threads and six sign-off
jobs. Its layout inputs differ from the first run of this release (below)
in the top's clock tree and its balance after routing (run record Clock
insertion across the hierarchy, section Balance both ways), and it runs the
comparison of the two extractions (run record Sign-off extraction of the
wide clock rule).

.. code-block:: text

   ok    tile-layout (99 s)
   ok    tile-signoff (1242 s)
         SIGNOFF PASS nfa_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (10 s)
   ok    cluster-layout (195 s)
   ok    cluster-signoff (3256 s)
         SIGNOFF PASS nfa_cluster: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   ok    flat-timing (67 s)
   FAIL  flat-clock (24 s), see build/signoff-all/flat-clock.log
         flat_clock: nfa_cluster core_clk SS insertion 618.644 ps, skew 105.5 ps with the common path credited, 129.7 ps without, 47.7 ps nominal
         flat_clock: nfa_cluster core_clk SS fail: late insertion 618.644 ps over the 600 ps limit
         flat_clock: nfa_cluster core_clk SS fail: skew 105.5 ps over the 100 ps limit
   ok    flat-clock-flow-extraction (19 s)
   ok    extraction-compare (84 s)
   ok    layout-checks (25 s)
   ok    power-report (478 s)
   ok    ir-report (7 s)
   ok    sim-reset-x (2 s)
   ok    sim-scan-tile (23 s)
   ok    sim-scan-cluster (34 s)
   ok    sim-bist-cluster (33 s)
   ok    hand-off (488 s)
   ok    hand-off-readback (1298 s)
   failed steps: flat-clock
   17 passed, 1 failed

The flat clock report on the flow's extraction (``build/signoff-all/flat-clock-flow-extraction.log``):

.. code-block:: text

   flat_clock: nfa_cluster core_clk SS worst pair: late 567.556 ps at u_byte_issue2.byte_index[1]$_DFFE_PP_/CLK, early 465.365 ps at u_tile5/u_ctx.save_data[94]$_DFF_P_/CLK
   flat_clock: nfa_cluster core_clk SS insertion 568.094 ps, skew 89.9 ps with the common path credited, 102.7 ps without, 29.9 ps nominal
   FLAT CLOCK PASS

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
     - setup +91.3 ps, hold +15.5 ps at FF, 42,006 cells, 58.1%, clock
       slew 29.02 ps at TT
   * - flat timing
     - pass; func at SS setup +59.31 ps, hold +25.58 ps; func at FF hold
       +7.84 ps
   * - flat clock, the flow's extraction
     - pass: insertion 568.1 ps, skew 89.9 ps credited (29.9 ps nominal)
   * - flat clock, sign-off parasitics
     - fail: insertion 618.6 ps, skew 105.5 ps credited (47.7 ps nominal)
   * - extraction comparison
     - trunk and H-tree nets 3.21 to 3.90 times the resistance and 0.55 to
       0.61 times the capacitance in the sign-off command's build; other
       nets 1.007 and 0.924
   * - idle and two-tile power
     - 10.4% and 29.6% of full load at SS (7.6% and 27.3% at TT)
   * - IR at 1.25 times full load
     - VDD 2.04% (top 1.73%, tile 0.32%), VSS 2.02% (top 1.69%, tile
       0.33%)
   * - hand-off readback
     - pass: the tile's views within 0.70 ps and the cluster's within
       1.08 ps of their routed designs; every handed-off SDC gives the
       project's slack

The clock balance stage logged the same figures as the trial build of
5887fcc on the same placement:

.. code-block:: text

   [INFO FLW-0984] tile pins at 312.5 ps, view clock paths 200.8 to 242.2 ps at 69.6 ps of slew, top leaves aim at 545.1 ps
   [INFO FLW-0981] 63 of 385 top leaves delayed toward 545.1 ps
   [INFO FLW-0988] 97 of 385 top leaves taken up in size toward 545.1 ps
   [INFO FLW-0973] 161 clock buffers added, 209 nets routed again, 182 of them on M2-M6
   [INFO RCX-0911] Round 1 kept: setup slack 98.596, total 0.000, hold slack 15.754, pins at or over limits 0.
   [INFO FLW-0976] tile clock pins at 311.5 to 314.0 ps with up to 69.6 ps of slew, largest register clock slew 39.5 ps at u_cfg_ctrl.tile_cfg_wdata[6]$_DFF_P_/CLK
   [INFO FLW-0986] top registers and SRAMs at 536.8 to 567.4 ps against a target of 545.1 ps

On the flow's extraction the latest arrival is a tile's configuration bit
(568.1 ps) and the worst credited pair the top's latest register against a
tile's earliest flop. On the sign-off parasitics the tile pins come at
327.5 to 346.4 ps against 299.5 to 301.8 ps, the far tiles latest, because
that extraction takes the wide rule's wires at the default width. Both
flat clock limits stay in ``signoff/pending`` with that reason, and the
report on the flow's extraction stands in.

Not run in this release: the flat clock report at FF, and hold on the
flow's extraction (flat timing reads the sign-off parasitics).

First run of c2e53ee
--------------------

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

Its figures:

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

The cause:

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
