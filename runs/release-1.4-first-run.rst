Release 1.4 first sign-off run
==============================

The first ``make signoff`` run of release 1.4 built release 1.2's databases, ECO 1 on them
(release 1.3) and the spare cells on those (release 1.4) from a clean
checkout of commit 38994eb, with an empty build folder. It started at
02:12:33 and ended after 11,884 s (3 h 18 min), on 15 cores with eight
layout threads and six sign-off jobs; for its first 15 minutes a trial
sign-off of the tile with spares and, until 02:25, an earlier sign-off of
the ECO'd top shared the machine, and that sign-off was ended by the
kernel's out-of-memory killer. ECO 1's and the spares' steps run beside the
release's, each once its inputs exist, so the lines below interleave.

.. code-block:: text

   ok    tile-layout (146 s)
   ok    tile-eco1-layout (61 s)
   ok    tile-eco1-scope (10 s)
   ok    tile-spares-layout (44 s)
   ok    tile-signoff (2098 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (13 s)
   ok    tile-eco1-signoff (2127 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (10 s)
   ok    tile-spares-signoff (2117 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-spares-views (9 s)
   ok    cluster-layout (225 s)
   ok    cluster-eco1-layout (34 s)
   ok    cluster-signoff (3439 s)
         SIGNOFF PASS nfa_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    cluster-eco1-signoff (3454 s)
         SIGNOFF PASS nfa_cluster_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat-timing (85 s)
   ok    eco1-flat-timing (82 s)
   ok    cluster-spares-layout (88 s)
   ok    spare-reach (7 s)
   ok    spare-reach-probe (4 s)
   ok    flat-timing-flow-extraction (81 s)
   FAIL  flat-clock (23 s), see build/signoff-all/flat-clock.log
   ok    eco1-flat-timing-flow-extraction (79 s)
   ok    flat-clock-fast (24 s)
   FAIL  eco1-flat-clock (31 s), see build/signoff-all/eco1-flat-clock.log
   ok    flat-clock-flow-extraction (29 s)
   ok    eco1-flat-clock-fast (24 s)
   ok    flat-clock-flow-extraction-fast (26 s)
   ok    eco1-flat-clock-flow-extraction (28 s)
   ok    eco1-flat-clock-flow-extraction-fast (27 s)
   ok    eco1-layout-checks (22 s)
   ok    extraction-compare (85 s)
   ok    layout-checks (21 s)
   ok    eco1-power-report (678 s)
   ok    eco1-ir-report (12 s)
   ok    eco1-sim-reset-x (2 s)
   ok    power-report (674 s)
   ok    ir-report (10 s)
   ok    sim-reset-x (1 s)
   ok    eco1-sim-scan-tile (26 s)
   ok    sim-scan-tile (26 s)
   ok    eco1-sim-scan-cluster (35 s)
   ok    sim-scan-cluster (35 s)
   ok    eco1-sim-bist-cluster (35 s)
   ok    sim-bist-cluster (37 s)
   ok    hand-off (567 s)
   ok    cluster-spares-signoff (3519 s)
         SIGNOFF PASS nfa_cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    spares-flat-timing (77 s)
   ok    spares-flat-timing-flow-extraction (77 s)
   FAIL  spares-flat-clock (24 s), see build/signoff-all/spares-flat-clock.log
   ok    spares-flat-clock-fast (24 s)
   ok    spares-flat-clock-flow-extraction (29 s)
   ok    spares-flat-clock-flow-extraction-fast (25 s)
   FAIL  spares-layout-checks (23 s), see build/signoff-all/spares-layout-checks.log
   FAIL  spares-power-report (527 s), see build/signoff-all/spares-power-report.log
   FAIL  spares-ir-report (3 s), see build/signoff-all/spares-ir-report.log
   ok    spares-sim-reset-x (2 s)
   ok    spares-sim-scan-tile (27 s)
   ok    spares-sim-scan-cluster (35 s)
   ok    spares-sim-bist-cluster (35 s)
   FAIL  hand-off-eco1 (20 s), see build/signoff-all/hand-off-eco1.log
   ok    hand-off-readback (1387 s)
   failed steps: flat-clock eco1-flat-clock spares-flat-clock spares-layout-checks spares-power-report spares-ir-report hand-off-eco1 
   54 passed, 7 failed

Every configuration of the three releases gives SIGNOFF PASS: release 1.2's
tile and top, ECO 1's tile with its frozen check and goals, ECO 1's top,
whose configuration now has no ``[frozen]`` table, and both levels with
spares with their frozen checks and goals. Each release 1.2 and release 1.3
figure of this run equals that of the release 1.3 run of af6ffce (run record
Release 1.3 sign-off run), and the ECO 1 scope check passes on the run's own
netlists.

Failed steps and their causes
-----------------------------

The three flat clock steps on the sign-off parasitics fail as in releases
1.2 and 1.3, on the limits that stand in ``signoff/pending`` (release 1.4:
619.5 ps and 106.3 ps).

``spares-layout-checks`` failed because the gated-flop check traced every
flop's clock to a port, and the 111 spare flops have their clock tied low:

.. code-block:: text

   FAIL every clock pin traced to a port: 111 not, such as spare_g000_tielo_flop (TIELOx1_ASAP7_75t_R) drives the clock of spare_g000_flop_0

The check now takes flops with a given prefix as spares, requires their
clock to be driven by a tie-low cell and leaves them out of the gated share
(commit 1244d76). ``spares-power-report`` failed because the power check
counted the spare cells' open outputs as nets without parasitics, and
``spares-ir-report`` stopped on that report:

.. code-block:: text

   failed: idle.SS: 4385 of 247727 nets have no parasitics, over 1%

The power script now counts drivers without any load apart (4,384 of the
4,385 here), and the check judges the rest (commit 1244d76).
``hand-off-eco1`` failed on a missing run-time copy of the sequential
cells' Liberty in its own folder, which only the readback step made. In the
release 1.3 run the readback had run first and hidden the fault. The ECO's
and the spares' hand-offs now make their own copies (commit d0019f4). The
rest of that chain (``eco1-hand-off-readback``, ``hand-off-spares``,
``spares-hand-off-readback``) was stopped after ``hand-off-eco1`` failed and
did not run in the run.

Steps run after the run
-----------------------

In the same checkout, updated to commit d0019f4 (script fixes and
documents only; the planner change of ffc9c07 writes both plans byte for
byte as before), with the layouts of the run taken as made:

.. code-block:: text

   ok    spares-layout-checks (22 s)
   ok    hand-off-eco1 (522 s)
   ok    hand-off-spares (529 s)
   ok    spares-power-report (598 s)
   ok    spares-ir-report (11 s)
   ok    eco1-hand-off-readback (1443 s)
   ok    spares-hand-off-readback (2313 s)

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
     - +90.1 ps, +15.5 ps, 43,191 (1,185 spare and tie cells)
   * - frozen figures: cells added, removed, resized, moved; nets routed
       again
     -
     - tile 480, 0, 0, 0; 183 (bound 256). Top 1,185, 0, 0, 0; 327 (bound
       632)
   * - reach, farthest covered cell from a spare of its worst kind
     -
     - tile 15.88 um over all 24,388 cells; top 15.82 um over the 6,015
       registers and clock gates of the logic regions
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.20 ps, +7.47 ps
     - +59.23 ps, +7.45 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +64.58 ps, +7.47 ps
     - +64.60 ps, +7.45 ps
   * - flat clock at SS, sign-off parasitics
     - 619.4 ps, 106.3 ps (fail, pending)
     - 619.5 ps, 106.3 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 568.9 ps, 89.9 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 411.8 ps, 80.7 ps and 353.2 ps, 71.1 ps
     - 411.9 ps, 80.8 ps and 353.2 ps, 71.1 ps
   * - idle and two-tile power at SS, full load of standard cells
     - 10.4%, 29.6%, 31.5 mW
     - 10.5%, 29.6%, 31.5 mW; the spares' leakage is 4.8 uW at SS
   * - IR at 1.25 times full load, FF
     - VDD 2.04%, VSS 2.02%
     - VDD 2.04%, VSS 2.02%
   * - scan shift, four-state reset, BIST on the final netlists
     - pass
     - pass
   * - bench, coverage, mutants at both levels
     - pass
     - pass; mutants tile 100% and 90%, cluster 100% and 95%
   * - hand-off readback, largest difference of the views against the
       routed design
     - tile 0.69 ps, cluster 1.08 ps (run after the run)
     - tile 0.71 ps, cluster 1.07 ps (run after the run)
   * - tile LEF against release 1.3, top LEF against release 1.2
     -
     - both byte for byte the same (the views steps' ``cmp``)

Not run: the flat checks at TT, and any change that uses a spare.
