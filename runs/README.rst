Runs
====

One row for each run that decided something, newest last. Timing is at SS
with 5% derates and 35 ps of setup uncertainty; before the clock tree the
clocks are ideal and the parasitics are placement estimates. Overflow is the
global route's, where one was run. The records beside this file give the
paths, the causes and the fixes.

.. list-table::
   :header-rows: 1

   * - Record
     - Level, commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Instances, area
   * - ``2026-12-23-tile-synthesis.rst``
     - tile, 2297632, WINDOW 6 to 12
     - synthesis, placement at 6 to 8
     - +1 to +14 (synthesis estimate)
     - 0
     - not run
     - not run
     - not routed
     - 19,687 to 25,838 cells; 3,450 to 4,809 um2
   * - ``tile-placement.rst``, SDF cells barred
     - tile, WINDOW 8
     - detailed placement
     - -33.2
     - -33.2
     - +38.6
     - not run
     - not routed
     - 25,856
   * - ``tile-placement.rst``, SDFH free
     - tile, WINDOW 8
     - detailed placement
     - +67.8
     - 0
     - +39.4
     - not run
     - not routed
     - 25,856
   * - ``tile-placement.rst``, window of 6
     - tile, c5f0ebc
     - detailed placement
     - +37.2
     - 0
     - +38.0
     - within the free tracks (global route outside the flow)
     - not routed
     - 23,120; 61% utilization
   * - ``cluster-placement.rst``, 140 um spine
     - cluster, 12df266
     - detailed placement
     - -1,708
     - -1,570,000
     - +35.4
     - within the free tracks
     - not routed
     - 69,126
   * - ``cluster-placement.rst``, spine crossings pipelined
     - cluster, ed3974d
     - detailed placement
     - -103.4
     - -240
     - +38.3
     - 4.1% of the die over capacity (outside the flow)
     - not routed
     - 73,066
   * - ``cluster-placement.rst``, scan output budget
     - cluster, 9e37929
     - detailed placement
     - +127.4
     - 0
     - +36.2
     - not run
     - not routed
     - 70,777
   * - ``check-floorplan-failing.rst``
     - tile, bad input
     - placed-design checker
     - 
     - 
     - 
     - 
     - 
     - fails as it must on a moved pin
   * - ``2026-12-23-early-signoff.rst``
     - both levels
     - early sign-off
     - 
     - 
     - 
     - 
     - 
     - partial, nothing failing
   * - ``tile-first-pass.rst``
     - tile, 9f9541a (files of 2479d61)
     - GDS and one whole sign-off: every check passes but ``record``
     - +70.5 (SS), every mode and corner met
     - 0
     - +7.9 (FF)
     - within the free tracks
     - 0
     - 24,308 cells, 4,397 um2, 64.5% utilization
   * - ``own-simulations.rst``
     - cluster RTL and the routed tile netlist
     - four-state reset simulation, scan shift through the tile's chains
     - 
     - 
     - 
     - 
     - 
     - both pass; each fails on its bad input
   * - ``cluster-first-pass.rst``, the flow's design repair at global route
     - cluster
     - global route
     - -111.4
     - -6,223
     - met
     - within the real tracks
     - not routed
     - 27,453 buffers added there
   * - ``cluster-first-pass.rst``, timing repair only at global route
     - cluster
     - global route
     - +48.2
     - 0
     - +11.5
     - within the real tracks
     - not routed
     - 
   * - ``cluster-first-pass.rst``, first grid
     - cluster
     - GDS and a sign-off run without coverage, mutants and DRC
     - +82.1 (SS, sign-off)
     - 0
     - +6.8 (FF)
     - within the real tracks
     - 0 (router)
     - fails ir: VDD drop 7.99%
   * - ``cluster-first-pass.rst``
     - cluster, 61deb54
     - GDS and a whole sign-off run: every check passes
     - +86.1 (SS), every mode and corner met
     - 0
     - +7.3 (FF)
     - within the real tracks
     - 0
     - 65,131 placed cells, 8,751 um2, 59.9% utilization with the macros
   * - ``cluster-first-pass.rst``, flat clock
     - both levels' sign-off views
     - flat clock report
     - 
     - 
     - 
     - 
     - 
     - fails: 646.1 ps insertion, 123.8 ps skew with derates
   * - ``power-ir.rst``
     - both levels' final layouts
     - power ratios and static IR
     - 
     - 
     - 
     - 
     - 
     - pass: 13.6% and 36.6%; 1.80% and 1.76%
   * - ``function-coverage.rst``
     - both levels, RTL
     - bench, coverage, mutants
     - 
     - 
     - 
     - 
     - 
     - pass at both levels
   * - ``hand-off-views.rst``
     - both levels, fcd8a7f, intermediate build
     - hand-off views and the cluster's view readback
     - 
     - 
     - 
     - 
     - 
     - pass: every port within 3.97 ps of the routed design but the
       resets; fails on a removed and a shifted arc
   * - ``flat-clock-and-hold.rst``
     - both levels, first-pass layouts; 103d317 rebuilt
     - flat clock with the common path credited; flat hold traced and fixed
     - 
     - 
     - +1.07 (FF, flat reference); +7.62 (FF, the top's reference)
     - 
     - 
     - skew 93.3 ps credited against 123.8 ps without
   * - ``cluster-repeaters.rst``
     - top, 0dd7a8a
     - detailed route
     - +67.0 (global route)
     - 0
     - +10.8 (global route)
     - 
     - 
     - 41,872 repair buffers before, 18,147 after
   * - ``clock-closure.rst``, attempts on insertion
     - both levels, 5f8304d and trial builds
     - tile tree step; top to GDS
     - 
     - 
     - 
     - 
     - 
     - best 609.2 ps insertion at 103.5 ps skew; kept 634.8 ps, 92.3 ps
   * - ``clock-closure.rst``, skew after the repeater change
     - top, 103d317 to e07d065
     - GDS
     - +56.5 (flat)
     - 0
     - +7.62 (flat, FF)
     - 
     - 0 (router)
     - skew 117.8 ps before, 104.6 ps with the tile clock pin buffers
   * - ``release-1.0-signoff.rst``
     - both levels, e07d065, clean checkout
     - ``make signoff``: GDS, sign-off of both levels, own scripts, hand-off
     - +70.5 (tile), +75.8 (top), +69.3 (flat)
     - 0
     - +7.9 (tile), +6.9 (top), +6.93 (flat)
     - 
     - 0
     - tile 24,308 cells; top 42,895 cells, 5,913 um2, 58.1%; tile PASS,
       top FAIL on clock slew, flat clock fails
   * - ``clock-closure.rst``, clock slew at the far registers
     - top, c91406d, trial build
     - GDS; sign-off's slack and clocks checks, flat clock
     - +64.6 (top)
     - 0
     - +6.94 (top, FF)
     - 
     - not run
     - clock slew 61.39 to 41.99 ps at TT; flat skew 106.1 to 99.3 ps
   * - ``release-1.1-signoff.rst``
     - both levels, a51c774 (and 63fb9ef, same layout), clean checkout
     - ``make signoff``: GDS, sign-off of both levels, own scripts, hand-off
     - +70.5 (tile), +64.6 (top), +64.4 (flat)
     - 0
     - +7.9 (tile), +6.9 (top), +6.93 (flat)
     - 
     - 0
     - tile 24,308 cells; top 42,896 cells, 5,913 um2, 58.1%; both levels
       PASS, flat clock fails on insertion (707.9 ps), skew 99.3 ps
   * - ``hand-off-views.rst``, derates in the tile's views
     - both levels, f96cd1c and 22cbb87; release tile, top rebuilt from
       its clock tree
     - GDS; sign-off's timing and macro checks, flat timing, hand-off
     - +79.8 (top), +69.25 (flat)
     - 0
     - +9.06 (top), +7.90 (flat)
     - 
     - 0 (router)
     - tile views within 0.70 ps, cluster views within 1.08 ps of the
       routed designs; handed-off SDC equal to the project's
   * - ``release-1.2-signoff.rst``
     - both levels, c2e53ee, clean checkout
     - ``make signoff``: GDS, sign-off of both levels, own scripts, hand-off
     - +70.5 (tile), +88.2 (top), +59.87 (flat)
     - 0
     - +7.9 (tile), +11.1 (top), +25.74 (flat)
     - 
     - 0
     - tile 24,308 cells; top 42,990 cells, 58.2%; both levels PASS; flat
       clock fails on both extractions (648.6 ps and 132.4 ps on the
       sign-off parasitics, 613.8 ps and 131.9 ps on the flow's)
   * - ``clock-closure.rst``, balance both ways
     - top, 5887fcc and trial builds on the placement of c2e53ee
     - detailed route and the stage after it; sign-off's parasitics, slack
       and clocks checks on the kept build
     - 
     - 0
     - +15.9 (stage, after its repair)
     - 
     - 
     - flat clock on the flow's extraction 613.8 to 568.0 ps, skew 131.9
       to 90.0 ps; 618.6 ps and 105.5 ps on the sign-off parasitics
   * - ``signoff-extraction.rst``
     - top, DEF of c2e53ee and of the trial of 5887fcc
     - extraction in both builds of the extractor
     - 
     - 
     - 
     - 
     - 
     - wide-rule clock nets 3.2 to 3.9 times the resistance in the sign-off
       command's build; other nets within 1%
   * - ``release-1.2-signoff.rst``, run of f53da28
     - both levels, f53da28, clean checkout
     - ``make signoff``: GDS, sign-off of both levels, own scripts, hand-off
     - +70.5 (tile), +91.3 (top), +59.31 (flat)
     - 0
     - +7.9 (tile), +15.5 (top), +7.84 (flat, FF)
     - 
     - 0
     - tile 24,308 cells; top 42,006 cells, 58.1%; both levels PASS; flat
       clock 568.1 ps and 89.9 ps on the flow's extraction (pass), 618.6 ps
       and 105.5 ps on the sign-off parasitics (fail, pending with a tool
       reason)
   * - ``flat-flow-extraction.rst``
     - both levels, release 1.2 build of f53da28; scripts of da2bb6a
     - flat timing in both modes at SS and FF, flat clock at SS and FF,
       each on the sign-off parasitics and on the flow's extraction
     - +64.69 (flat, flow's extraction), +59.31 (flat, sign-off
       parasitics)
     - 0
     - +7.90 (flat, FF, flow's extraction), +7.84 (flat, FF, sign-off
       parasitics)
     - 
     - 
     - flat clock on the flow's extraction passes at SS (568.1 ps,
       89.9 ps) and FF (353.2 ps, 71.1 ps); mean clock arrival 512.8 ps
       and 319.1 ps against 546.6 ps and 359.6 ps
   * - ``eco1-function.rst``
     - both levels, ECO 1 on 966d8f1, RTL
     - bench, coverage, mutants of ECO 1 and of the release
     - 
     - 
     - 
     - 
     - 
     - pass at both levels; coverage, mutants, latency (11 cycles) and
       stream rate (8.000 bytes per cycle) as in the release
   * - ``eco1-layout.rst``
     - tile and top, ECO 1 on release 1.2, af6ffce
     - the tile's ECO stage, its final stage and views; the top's final
       stage with the new tile GDS
     - +69.3 (tile), +91.3 (top)
     - 0
     - +7.5 (tile, FF), +15.5 (top, FF)
     -
     - 0
     - tile: 305 cells removed, 385 added, 0 resized or moved, 1,557 nets
       routed again, 24,388 cells; top DEF byte for byte release 1.2's;
       tile SIGNOFF PASS with its frozen check and goals
   * - ``release-1.3-signoff.rst``, run of af6ffce
     - both levels of release 1.2 and of ECO 1, af6ffce, clean checkout
     - ``make signoff``: release 1.2's GDS, ECO 1, sign-off of all four
       configurations, own scripts and hand-off of both designs
     - +69.3 (tile), +91.3 (top), +59.20 and +64.58 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +15.5 (top), +7.47 (flat, FF, both extractions)
     -
     - 0
     - 36 passed, 5 failed: the flat clock on the sign-off parasitics
       (619.4 ps, 106.3 ps, pending), the ECO'd top's frozen check
       (refused, pending) and the ECO's hand-off (ordering fault, run again
       after the run)
   * - ``eco1-scope.rst``
     - tile, release 1.2 against ECO 1, f12fef0 on the netlists of the
       run of af6ffce
     - ``make eco1-scope``: both routed tile netlists compared register by
       register
     -
     -
     -
     -
     -
     - 28,062 compare points: 27,926 proved equal, 136 differ, exactly the
       listed registers' data pins, 0 undecided; fails with a register
       left off the list
   * - ``spares-stage.rst``
     - both levels, on the release 1.3 build of af6ffce, stage scripts of
       38994eb
     - spare plan, stage and final stage; frozen check only at the top
     -
     -
     -
     -
     - 0
     - tile 32 groups, 480 cells, reach 15.88 um; top 79 groups, 1,185
       cells, reach 15.82 um; 183 and 327 nets routed again; fill names
       refused in the frozen except list; top cover by module (22a3406, 32786df)
       on the same build: 182 then 211 groups, 3,165 cells, reach 17.04 um,
       721 nets routed again, checks placement, frozen, slack and routing
       passed
   * - ``release-1.4-first-run.rst``, run of 38994eb
     - both levels of releases 1.2, 1.3 and 1.4, 38994eb, clean checkout
     - ``make signoff``: release 1.2's GDS, ECO 1, spare cells, sign-off of
       all six configurations, own scripts and hand-off of each design
     - +69.3 (tile), +90.1 (top), +59.23 and +64.60 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +15.5 (top), +7.45 (flat, FF, both extractions)
     -
     - 0
     - 54 passed, 7 failed: the flat clock on the sign-off parasitics
       (pending), three own checks on the design with spares and the ECO's
       hand-off (script faults, fixed and run again after the run); every
       configuration SIGNOFF PASS
   * - ``release-1.4-signoff.rst``, run of 77051b4
     - both levels of releases 1.2, 1.3 and 1.4, 77051b4, clean checkout
     - ``make signoff`` with the top's spares over its logic regions' gates
       (211 groups): release 1.2's GDS, ECO 1, spare cells, sign-off of all
       six configurations, own scripts, hand-off of each design and their
       readbacks
     - +69.3 (tile), +90.7 (top), +59.23 and +64.60 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +15.5 (top), +7.45 (flat, FF, both extractions)
     -
     - 0
     - 61 passed, 3 failed: the three flat clock steps on the sign-off parasitics (pending); every configuration SIGNOFF PASS; readback tile 0.71 ps, cluster 1.07 ps
   * - ``eco2-function.rst``
     - top, ECO 2 on ce0aef0, RTL
     - bench, coverage, mutants of ECO 2
     -
     -
     -
     -
     -
     - pass; lines 100% (995), branches 99.75% (398 of 399), mutants 30 of
       30 and 19 of 20, latency 11 cycles, stream rate 8.000 bytes per
       cycle
   * - ``eco2-stage.rst``
     - top, ECO 2 on release 1.4's layouts, 634227a to 577be97, copy of the
       1.4 run's build
     - metal-only stage, final stage, scope proof, sign-off of
       ``nfa_cluster_eco2``
     - +90.0 (sign-off, the flag's set path)
     -
     - +15.5
     -
     - passed
     - 27 gates and 1 flop from 9 groups; only M1 to M4 and V1 to V3
       changed, 58 nets; first sign-off failed electrical (no buffer on
       ``s_axis_tkeep[0]``), fixed with a spare ``BUFx4f``; routing all
       nets below M4 by a top-layer limit gave 180,016 violations
   * - ``release-1.5-signoff.rst``, run of 3f5b651
     - both levels of releases 1.2 to 1.5, 3f5b651, clean checkout
     - ``make signoff`` with the four releases' chains side by side:
       release 1.2's GDS, ECO 1, spare cells, ECO 2 on the top in metal
       alone, sign-off of all seven configurations, own scripts, hand-off
       of each release and their readbacks
     - +69.3 (tile), +91.3 (top with ECO 2), +59.23 and +64.60 (flat,
       sign-off parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +15.5 (top), +7.45 (flat, FF, both extractions)
     -
     - 0
     - 77 passed, 6 failed: four flat clock steps on the sign-off
       parasitics (pending) and ECO 2's power and IR (script fault, passed
       when run again); every configuration SIGNOFF PASS; ECO 2: 0 cells
       changed, 58 nets routed again, only M1 to M4 and V1 to V3 changed
   * - ``throughput-interleave.rst``
     - top, ECO 3 RTL, each beat from a random open packet, seeds 1, 2, 3
       and 7
     - bench ``throughput`` run, ``make throughput-interleave``
     -
     -
     -
     -
     -
     - 5.337, 5.378, 5.313 and 5.336 bytes per cycle, outside the rated
       case (8.000 in turn); fails on a seed folder with no cases
   * - ``eco3-function.rst``
     - top, ECO 3 on de6d87b, RTL
     - bench, coverage, mutants of ECO 3; the ``late_disable`` cases on
       ECO 2's and ECO 3's RTL
     -
     -
     -
     -
     -
     - pass; lines 100% (997), branches 99.75% (398 of 399), mutants 30 of
       30 and 19 of 20, latency 11 cycles, stream rate 8.000 bytes per
       cycle; the four cases fail on ECO 2's RTL and pass on ECO 3's
   * - ``release-1.6-signoff.rst``, run of 8df2343
     - release 1.4's tile and release 1.6's new top, 8df2343, clean
       checkout
     - ``make signoff``: the tile's three stages and sign-offs, release
       1.2's top for its abstract, a new run of the top on ECO 3's RTL with
       the spare stage, its sign-off, own scripts, hand-off and readback
     - +69.3 (tile), +48.9 (top), +48.57 and +38.86 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +12.9 (top), +7.45 (flat, FF, both extractions)
     -
     - 0
     - 31 passed, 2 failed: the flat clock at SS on both extractions (skew
       112.5 and 109.8 ps); every configuration SIGNOFF PASS; spare stage
       3,135 cells added, the top's LEF release 1.2's
   * - ``release-1.6-signoff-2.rst``, run of 84cbcba
     - release 1.4's tile and release 1.6's new top, 84cbcba, clean
       checkout
     - ``make signoff`` as the first release 1.6 run, with the clock
       balance's band match and its second routing of lengthened nets
     - +69.3 (tile), +48.8 (top), +48.51 and +38.78 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +14.0 (top), +7.45 (flat, FF, both extractions)
     -
     - 0
     - 32 passed, 1 failed: the flat clock at SS on the sign-off parasitics; every configuration SIGNOFF PASS; flat clock on the
       flow's extraction 581.6 ps and 91.4 ps (sign-off parasitics 634.0
       and 111.4 ps, pending with a tool reason); spare stage 3,150 cells
       added, the top's LEF release 1.2's
   * - ``eco4-function.rst``
     - top, ECO 4 on eeefff8, RTL
     - bench and coverage of ECO 4; the ``reset_skid`` cases on ECO 3's
       RTL, on ECO 4's first change alone and on ECO 4's
     -
     -
     -
     -
     -
     - pass; lines 100% (997), branches 99.75% (398 of 399), latency 11
       cycles, stream rate 8.000 bytes per cycle; mutants not run; the
       skid entry case fails on ECO 3's RTL, the completion cycle case on
       the first change alone, and every case passes on ECO 4's
   * - ``eco4-clock.rst``
     - top, ECO 4's first development run, from its placement
     - clock tree, routing and final report of nine trials of the clock
       trunk, H-tree and leaf balance; flat clock on both extractions
     -
     -
     -
     -
     - 0
     - kept: a root buffer for each band and 0.2 um spacing of the wide
       clock rule (flat clock 560.3 and 93.7 ps on the flow's extraction,
       616.7 and 114.7 ps on the sign-off parasitics, against 565.4 and
       92.6, 622.0 and 118.0 without the spacing); no trial meets 106.4 ps
       on the sign-off parasitics with the skew limit on the flow's
   * - ``release-1.7-signoff.rst``, run of 14659c6
     - release 1.4's tile and release 1.7's new top, 14659c6, clean
       checkout
     - ``make signoff``: the tile's three stages and sign-offs, release
       1.2's top for its abstract, a new run of the top on ECO 4's RTL with
       a root buffer for each band and 0.2 um clock spacing, the spare
       stage, its sign-off, own scripts, hand-off and readback
     - +69.3 (tile), +26.0 (top), +25.46 and +32.86 (flat, sign-off
       parasitics and flow's extraction)
     - 0
     - +7.5 (tile), +15.9 (top), +7.41 and +7.45 (flat, FF)
     -
     - 0
     - 32 passed, 1 failed: the flat clock at SS on the sign-off parasitics; every
       configuration SIGNOFF PASS; flat clock on the flow's extraction
       562.4 ps and 93.6 ps (sign-off parasitics 636.2 and 123.1 ps,
       pending with a tool reason); spare stage 3,105 cells added, the
       top's LEF release 1.2's
   * - ``eco4-clock.rst``, trials from release 1.7's placement
     - top, release 1.7's placed top from the run of 14659c6, trial flows
       on 347059f
     - clock tree, routing and final report of a control and nine trials
       of the trunk's line, the band lines, the band match and the top's
       leaf balance; flat clock on both extractions; clock stages and wires
       of release 1.7's top
     - not read
     - not read
     - not read
     -
     - not read
     - control equal to the release run to 0.01 ps; best trial 561.9 and
       96.7 ps on the flow's extraction, 615.7 and 117.9 ps on the sign-off
       parasitics, with one register at 65.2 ps of clock slew over the
       flow's 60 ps bound; none kept
