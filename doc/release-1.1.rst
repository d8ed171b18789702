Lashings-NFA release 1.1
========================

Release 1.1 hands the cluster to chip integration with both levels passing
the sign-off command. It misses one target of the specification, the core
clock's insertion across the hierarchy, so the design is not signed off at
its targets. Its layout inputs are those of commit a51c774, from which one
``make signoff`` run in a clean checkout built every result (run record
Release 1.1 sign-off run). Later commits change documents and records only.

Changes from release 1.0
------------------------

The clock balance stage after detailed routing gives every register that
repair left far from its leaf buffer a copy of that buffer beside it, fed
from the leaf's input, and measures the tile pins and the clock slew again
after its reroute. Two registers of the swap controller moved so, which
cleared the top's clock slew miss at TT (61.39 ps before, 41.99 ps now,
against 60 ps) and took the flat skew from 106.1 ps to 99.3 ps with the
common path credited, under its limit of 100 ps. The top's worst setup path
lost 11 ps, to +64.6 ps at SS. The stage was reviewed (Lashings-NFA design
review, section Leaf buffer copies at far registers).

Cluster mutant survivor 13 of the release 1.0 run is closed. The mutant
changes no output in functional mode, and the mutants check sets it aside
when its proof gets its time (run record Function coverage and mutants,
section Cluster survivor 13).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL, testbench, reference model and vectors
     - ``rtl/``, ``tb/``, ``model/``, ``tests/cases/``
   * - constraints for the functional and scan shift modes of both levels
     - ``constraints/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree,
       routing and clock balance scripts
     - ``flow/``, ``scripts/``, ``tools/``
   * - sign-off configuration and the open item
     - ``signoff/``
   * - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF,
       and SDC for each mode, of both levels
     - ``make hand-off``, built into ``build/hand-off/`` and not committed
   * - power, IR and clock figures for integration
     - the Lashings-NFA integration notes

Results of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - duration
     - 1 h 37 min on 15 cores, from 03:07:32 to 04:44:07
   * - tile sign-off
     - SIGNOFF PASS, 26 checks passed
   * - top sign-off
     - SIGNOFF PASS, 28 checks passed
   * - flat timing, both modes at SS and FF
     - pass: setup +64.43 ps at SS, hold +6.93 ps at FF
   * - flat clock insertion and skew
     - fail on insertion: 707.9 ps against 600 ps; skew 99.3 ps against
       100 ps
   * - layout checks, power ratios, IR, scan shift, reset, BIST, hand-off
       and its readback
     - pass: idle 10.0% and two tiles 28.8% of full load at SS; IR 2.30%
       on VDD and 1.85% on VSS at 1.25 times full load; scan shift through
       every chain, the four-state reset run and BIST on the final netlist;
       the cluster's views within 3.98 ps of its routed design

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - flat clock insertion
     - 707.9 ps late-derated at SS, limit 600 ps
     - the tile's configuration words behind two gates (205 to 233 ps of
       tile tree) and the top's tree to the tile pins at 423 to 435 ps
   * - flat clock skew margin
     - 99.3 ps, 0.7 ps under the limit
     - only the trunk is common to every pair; any change to the top's
       tree must be judged by the flat clock report again
   * - tile mutant 100
     - proved on a cut of the tile in 461 s; the whole-tile proof
       undecided
     - the two tiles' shadow vectors differ after a reset until the first
       pair of restore beats, so only a cut with a strengthening closes;
       the step from the cut to the whole tile is argued, not proved (run
       record Function coverage and mutants)
   * - tile timing views without derates
     - input checks up to 18 ps optimistic at the top
     - the timer derates a model's delay arcs but not its checks; the
       affected paths have 57 ps or more of hold slack, and flat timing
       passes
   * - clock balance stage
     - review cases C2, C4 and F10
     - the stage edits and routes in the session that extracts, balances
       to the latest tile, and copies the leaf's own cell
