Release 1.4 sign-off run
========================

One ``make signoff`` run built release 1.2's databases, ECO 1 on them
(release 1.3) and the spare cells on those (release 1.4) from a clean
checkout of commit 77051b4, with an empty build folder. It started at
07:28:00 and ended after 15,439 s (4 h 17 min), on 15 cores with eight
layout threads and six sign-off jobs; a test-command run in another clean clone shared the
machine from 08:41 to 09:10. It is the second run of release 1.4. The first
(run record Release 1.4 first sign-off run) covered at the top only the
logic regions' registers and clock gates, and this one plans the top's
spares over their gates too (run record Spare stage trials, section Top
cover by module). ECO 1's and the spares' steps run beside the release's,
each once its inputs exist, so the lines below interleave.

.. code-block:: text

   ok    tile-layout (88 s)
   ok    tile-eco1-layout (37 s)
   ok    tile-eco1-scope (6 s)
   ok    tile-spares-layout (23 s)
   ok    tile-signoff (1286 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (8 s)
   ok    tile-eco1-signoff (1292 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-spares-signoff (1276 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (7 s)
   ok    tile-spares-views (7 s)
   ok    cluster-layout (162 s)
   ok    cluster-eco1-layout (28 s)
   ok    cluster-signoff (2713 s)
         SIGNOFF PASS nfa_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    cluster-eco1-signoff (2725 s)
         SIGNOFF PASS nfa_cluster_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat-timing (56 s)
   ok    eco1-flat-timing (56 s)
   ok    flat-timing-flow-extraction (59 s)
   FAIL  flat-clock (19 s), see build/signoff-all/flat-clock.log
   ok    flat-clock-fast (21 s)
   ok    cluster-spares-layout (119 s)
   ok    eco1-flat-timing-flow-extraction (64 s)
   ok    spare-reach (12 s)
   ok    flat-clock-flow-extraction (22 s)
   ok    spare-reach-probe (10 s)
   FAIL  eco1-flat-clock (22 s), see build/signoff-all/eco1-flat-clock.log
   ok    flat-clock-flow-extraction-fast (27 s)
   ok    eco1-flat-clock-fast (25 s)
   ok    eco1-flat-clock-flow-extraction (23 s)
   ok    eco1-flat-clock-flow-extraction-fast (28 s)
   ok    eco1-layout-checks (20 s)
   ok    extraction-compare (80 s)
   ok    layout-checks (21 s)
   ok    eco1-power-report (521 s)
   ok    power-report (502 s)
   ok    eco1-ir-report (10 s)
   ok    eco1-sim-reset-x (2 s)
   ok    ir-report (9 s)
   ok    sim-reset-x (2 s)
   ok    eco1-sim-scan-tile (22 s)
   ok    sim-scan-tile (20 s)
   ok    eco1-sim-scan-cluster (35 s)
   ok    sim-scan-cluster (38 s)
   ok    eco1-sim-bist-cluster (31 s)
   ok    sim-bist-cluster (30 s)
   ok    hand-off (524 s)
   ok    cluster-spares-signoff (3404 s)
         SIGNOFF PASS nfa_cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    spares-flat-timing (81 s)
   ok    spares-flat-timing-flow-extraction (93 s)
   FAIL  spares-flat-clock (26 s), see build/signoff-all/spares-flat-clock.log
   ok    spares-flat-clock-fast (30 s)
   ok    spares-flat-clock-flow-extraction (28 s)
   ok    spares-flat-clock-flow-extraction-fast (30 s)
   ok    spares-layout-checks (20 s)
   ok    spares-power-report (692 s)
   ok    spares-ir-report (12 s)
   ok    spares-sim-reset-x (3 s)
   ok    spares-sim-scan-tile (28 s)
   ok    spares-sim-scan-cluster (40 s)
   ok    spares-sim-bist-cluster (41 s)
   ok    hand-off-eco1 (523 s)
   ok    hand-off-readback (1383 s)
   ok    eco1-hand-off-readback (1435 s)
   ok    hand-off-spares (678 s)
   ok    spares-hand-off-readback (3836 s)
   failed steps: flat-clock eco1-flat-clock spares-flat-clock
   61 passed, 3 failed

Every configuration of the three releases gives SIGNOFF PASS. The only
failed steps are the three flat clock reports on the sign-off parasitics,
whose limits stand in ``signoff/pending`` with a tool reason (release 1.4:
619.5 ps against 600 ps and 106.4 ps against 100 ps). The layout flow's own
extraction of the same top, which stands in, meets both (568.9 ps and
89.9 ps). ``make extraction-compare`` ran again on the sign-off command of
this machine (version 1.6d) and still finds the wide clock nets' resistance
3.2 to 3.9 times the flow's.

Each release 1.2 and release 1.3 figure of this run equals that of the
first release 1.4 run, and so do the tile's figures with spares. The top's
spare stage writes a plan and a DEF byte for byte those of its trial at
32786df.

Figures of release 1.4
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.3 (this run)
     - Release 1.4 (this run)
   * - tile sign-off: setup at SS, hold at FF, cells
     - +69.3 ps, +7.5 ps, 24,388
     - +69.3 ps, +7.5 ps, 24,868 (480 spare and tie cells)
   * - top sign-off: setup at SS, hold at FF, cells
     - +91.3 ps, +15.5 ps, 42,006
     - +90.7 ps, +15.5 ps, 45,171 (3,165 spare and tie cells)
   * - frozen figures: cells added, removed, resized, moved; nets routed
       again
     -
     - tile 480, 0, 0, 0; 183 (bound 256). Top 3,165, 0, 0, 0; 721 (bound
       1,688)
   * - reach, farthest covered cell from a spare of its worst kind
     -
     - tile 15.88 um over all 24,388 cells; top 17.04 um over 15,045 cells
       of the logic regions, and 24.2 to 44.5 um for the six cells in the
       gap between class memories 0 and 5 (bound 50 um)
   * - spare share of cells and of cell area; rows used without and with
       spares
     -
     - tile 1.93%, 0.99%; 64.52%, 65.16%. Top 7.01%, 4.71%; 9.22%, 9.64%
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.20 ps, +7.47 ps
     - +59.23 ps, +7.45 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +64.58 ps, +7.47 ps
     - +64.60 ps, +7.45 ps
   * - flat clock at SS, sign-off parasitics
     - 619.4 ps, 106.3 ps (fail, pending)
     - 619.5 ps, 106.4 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 568.9 ps, 89.9 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 411.8 ps, 80.7 ps and 353.2 ps, 71.1 ps
     - 411.9 ps, 80.8 ps and 353.2 ps, 71.1 ps
   * - flops behind clock gates, flat
     - 98.95%
     - 98.95%, the 243 spare flops (32 in the tile, 211 at the top) tied
       and left out
   * - idle and two-tile power at SS, full load of standard cells
     - 10.4%, 29.6%, 31.5 mW
     - 10.5%, 29.6%, 31.5 mW; the spares' leakage is 6.7 uW at SS
       (7,005 cells flat)
   * - IR at 1.25 times full load, FF
     - VDD 2.04%, VSS 2.02%
     - VDD 2.04%, VSS 2.02%
   * - scan shift, four-state reset, BIST on the final netlists
     - pass
     - pass
   * - bench, coverage, mutants at both levels
     - pass
     - pass
   * - hand-off readback, largest difference of the views against the
       routed design
     - tile 0.69 ps, cluster 1.08 ps
     - tile 0.71 ps, cluster 1.07 ps
   * - tile LEF against release 1.3, top LEF against release 1.2
     -
     - both byte for byte the same (the views steps' ``cmp``)

Not run: the flat checks at TT, and any change that uses a spare.
