Release 1.5 sign-off run
========================

One ``make signoff`` run built release 1.2's databases, ECO 1 on them
(release 1.3), the spare cells on those (release 1.4) and ECO 2 on release
1.4's top (release 1.5) from a clean checkout of commit 3f5b651, with an
empty build folder. It started at 13:53:11 and ended after 12,039 s
(3 h 21 min), on 15 cores. The chains of the four releases ran side by side,
each step once its inputs had ended, with at most two top-level sign-off
runs at a time; a test-command run in another clean clone (three jobs)
shared the machine from 14:27 to 15:17. A first start at dd6614c (13:46)
was stopped after five minutes, when the review of ECO 2 found that the
stage's timing report read the port delays from time 0 (design review, case
M6); nothing of it was used.

.. code-block:: text

   ok    tile-layout (87 s)
   ok    tile-eco1-layout (42 s)
   ok    tile-eco1-scope (27 s)
   ok    tile-spares-layout (30 s)
   ok    tile-signoff (1244 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (12 s)
   ok    cluster-layout (221 s)
   ok    tile-eco1-signoff (2019 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-spares-signoff (2021 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (9 s)
   ok    tile-spares-views (11 s)
   ok    cluster-eco1-layout (35 s)
   ok    cluster-spares-layout (131 s)
   ok    spare-reach (12 s)
   ok    spare-reach-probe (13 s)
   ok    cluster-eco2-layout (206 s)
   ok    eco2-scope (8 s)
   ok    eco2-scope-probe (7 s)
   ok    cluster-signoff (3343 s)
         SIGNOFF PASS nfa_cluster: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    flat-timing (83 s)
   ok    flat-timing-flow-extraction (91 s)
   FAIL  flat-clock (23 s), see build/signoff-all/flat-clock.log
         FLAT CLOCK FAIL
   ok    flat-clock-fast (27 s)
   ok    flat-clock-flow-extraction (34 s)
   ok    flat-clock-flow-extraction-fast (29 s)
   ok    layout-checks (20 s)
   ok    hand-off (574 s)
   ok    cluster-spares-signoff (3420 s)
         SIGNOFF PASS nfa_cluster_spares: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    power-report (642 s)
   ok    ir-report (13 s)
   ok    spares-flat-timing (97 s)
   ok    sim-reset-x (6 s)
   ok    sim-scan-tile (30 s)
   ok    sim-scan-cluster (39 s)
   ok    spares-flat-timing-flow-extraction (107 s)
   ok    sim-bist-cluster (45 s)
   FAIL  spares-flat-clock (37 s), see build/signoff-all/spares-flat-clock.log
         FLAT CLOCK FAIL
   ok    spares-flat-clock-fast (38 s)
   ok    spares-flat-clock-flow-extraction (34 s)
   ok    extraction-compare (101 s)
   ok    spares-flat-clock-flow-extraction-fast (37 s)
   ok    spares-layout-checks (27 s)
   ok    hand-off-spares (606 s)
   ok    spares-power-report (629 s)
   ok    spares-ir-report (13 s)
   ok    spares-sim-reset-x (5 s)
   ok    spares-sim-scan-tile (23 s)
   ok    spares-sim-scan-cluster (36 s)
   ok    spares-sim-bist-cluster (36 s)
   ok    hand-off-readback (1447 s)
   ok    cluster-eco2-signoff (3486 s)
         SIGNOFF PASS nfa_cluster_eco2: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    eco2-flat-timing (70 s)
   ok    eco2-flat-timing-flow-extraction (84 s)
   FAIL  eco2-flat-clock (28 s), see build/signoff-all/eco2-flat-clock.log
         FLAT CLOCK FAIL
   ok    eco2-flat-clock-fast (26 s)
   ok    eco2-flat-clock-flow-extraction (28 s)
   ok    eco2-flat-clock-flow-extraction-fast (29 s)
   ok    eco2-layout-checks (25 s)
   FAIL  eco2-power-report (3 s), see build/signoff-all/eco2-power-report.log
         ...
         TypeError: ring_text() missing 1 required positional argument: 'reads'
   FAIL  eco2-ir-report (3 s), see build/signoff-all/eco2-ir-report.log
         missing input build/power-eco2/summary.json
   ok    eco2-sim-reset-x (4 s)
   ok    eco2-sim-scan-tile (24 s)
   ok    eco2-sim-scan-cluster (36 s)
   ok    eco2-sim-bist-cluster (29 s)
   ok    hand-off-eco2 (513 s)
   ok    cluster-eco1-signoff (3299 s)
         SIGNOFF PASS nfa_cluster_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   ok    eco1-flat-timing (74 s)
   ok    eco1-flat-timing-flow-extraction (70 s)
   FAIL  eco1-flat-clock (20 s), see build/signoff-all/eco1-flat-clock.log
         FLAT CLOCK FAIL
   ok    eco1-flat-clock-fast (24 s)
   ok    eco1-flat-clock-flow-extraction (22 s)
   ok    eco1-flat-clock-flow-extraction-fast (22 s)
   ok    eco1-layout-checks (20 s)
   ok    hand-off-eco1 (490 s)
   ok    spares-hand-off-readback (3383 s)
   ok    eco1-power-report (488 s)
   ok    eco1-ir-report (10 s)
   ok    eco1-sim-reset-x (4 s)
   ok    eco1-sim-scan-tile (21 s)
   ok    eco1-sim-scan-cluster (33 s)
   ok    eco1-sim-bist-cluster (37 s)
   ok    eco1-hand-off-readback (1148 s)
   ok    eco2-hand-off-readback (3128 s)
   failed steps: flat-clock spares-flat-clock eco2-flat-clock eco2-power-report eco2-ir-report eco1-flat-clock 
   77 passed, 6 failed

Every configuration of the four releases gives SIGNOFF PASS, ``nfa_cluster_eco2``
with its frozen check (``base_layers`` kept, layers V0 and V4 to Pad held)
and its goals. Four of the failed steps are the flat clock reports on the
sign-off parasitics, whose limits stand in ``signoff/pending`` with a tool
reason (release 1.5: 619.5 ps against 600 ps and 106.4 ps against 100 ps,
as in release 1.4); the stand-in on the flow's extraction passes with
568.9 ps and 89.9 ps. The other two are the ECO 2 power and IR reports,
which stopped at once: the power cases script called the ECO 2 model's ring
writer as release 1.2's, without the reads that the patched model's ring
files carry. The script was mended in commit 6a5cd9d, the checkout was
brought to that commit while the readbacks still ran, and both steps were
run again there with the run's layouts and sign-off runs, taken as made:

.. code-block:: text

   ratio of standard-cell power    limit  SS (judged)           TT
   idle / full load                  15%        10.5%         7.6%
   two_tiles / full load             40%        29.6%        27.3%
   POWER RATIOS PASS
   VDD      13.30   1.73%     2.44   0.32%    15.74   2.04%      3.0
   VSS      13.00   1.69%     2.52   0.33%    15.52   2.02%      3.0
   IR DROP PASS

So the one-command run itself is not clean. The ECO 2 layout, plan, wire
list and timing reports of this run are byte for byte those of the stage's
development run (run record ECO 2 stage on release 1.4's top), and so are
its final DEF and netlist. Every release 1.2 to 1.4 figure equals that of
the release 1.4 run. The side-by-side schedule took 12,039 s against the
15,439 s of the release 1.4 run, which had one release fewer; the schedule
test predicted 12,292 s.

Figures of release 1.5
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.4 (this run)
     - Release 1.5 (this run)
   * - top sign-off: setup at SS, hold at FF
     - +90.7 ps, +15.5 ps
     - +91.3 ps, +15.5 ps; the worst path is release 1.4's own, from
       ``m_res_ready``
   * - frozen figures: cells added, removed, resized, moved; nets routed
       again
     -
     - 0, 0, 0, 0; 58 (bound 75)
   * - mask list (``layers.txt``)
     -
     - M1 V1 M2 V2 M3 V3 M4
   * - inputs the change connects, flow's extraction at SS
     -
     - worst setup slack +97.3 ps, largest slew 262.6 ps (limit 320 ps);
       20 connections on nets whose new wire is longer than 20 um, up to
       62.1 um, none failing
   * - new scan links, shift mode at FF
     -
     - +48.2 ps and +46.9 ps
   * - scope proof
     -
     - 34,856 points, 34,853 equal, exactly the 3 listed differ; the probe
       without the response bit fails
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.23 ps, +7.45 ps
     - +59.23 ps, +7.45 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +64.60 ps, +7.45 ps
     - +64.60 ps, +7.45 ps
   * - flat clock at SS, sign-off parasitics
     - 619.5 ps, 106.4 ps (fail, pending)
     - 619.5 ps, 106.4 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 568.9 ps, 89.9 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 411.9 ps, 80.8 ps and 353.2 ps, 71.1 ps
     - 411.9 ps, 80.8 ps and 353.2 ps, 71.1 ps
   * - flops behind clock gates, flat
     - 98.95%
     - 98.95% (59,618 of 60,249), 242 spare flops tied and left out
   * - idle and two-tile power at SS, full load of standard cells
     - 10.5%, 29.6%, 31.5 mW
     - 10.5%, 29.6%, 31.5 mW (run again after the run)
   * - IR at 1.25 times full load, FF
     - VDD 2.04%, VSS 2.02%
     - VDD 2.04%, VSS 2.02% (run again after the run)
   * - scan shift, four-state reset, BIST on the final netlists
     - pass
     - pass; chain 2 at 7,386 flops, not inverted
   * - bench, coverage, mutants of the top
     - pass
     - pass; lines 100%, branches 398 of 399, mutants 30 of 30 and 19 of 20
   * - hand-off readback, largest difference of the views against the
       routed design
     - tile 0.71 ps, cluster 1.07 ps
     - tile 0.71 ps, cluster 1.07 ps
   * - top LEF against release 1.2
     - byte for byte the same
     - byte for byte the same (the views step's ``cmp``)

Not run: the flat checks at TT.

