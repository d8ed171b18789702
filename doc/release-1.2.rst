Lashings-NFA release 1.2
========================

Release 1.2 hands the cluster to chip integration with both levels passing
the sign-off command and a designed clock distribution at the top. On the
layout flow's extraction the clock insertion and skew across the hierarchy
meet the specification's limits. On the sign-off command's parasitics they
miss them, because its extraction takes the clock's wide wires at the
default width, so the design is not signed off. Its layout inputs are those
of commit f53da28, from which one ``make signoff`` run in a clean checkout
built every result (run record Release 1.2 sign-off run). Later commits
change documents and records only.

Changes from release 1.1
------------------------

The top's clock no longer grows from the port as one tree. Two placed
BUFx24 carry it along the west strip and the south band to the root at the
centre of the spine, and a placed H-tree of BUFx24 on a 0.16 um rule
reaches the eight tile pins over equal wire. The top's own tree grows from
its root buffer beside the H-tree's root, held to 40 ps of skew, and a
stage after detailed routing balances its leaves to the middle of the tile
flops' band, delaying the early ones and taking the late ones up in size
(Lashings-NFA specification, section Clocking). The tile pins moved from
423 to 435 ps to about 300 ps, and the latest late-derated arrival from
707.9 ps to 568.1 ps on the flow's extraction (run record Clock insertion
across the hierarchy).

The tile's timing views now carry its SDC's derates in their checks and are
written from its sign-off parasitics, and each level hands off an SDC for
every mode and corner that stands alone. The readback times both levels'
views against their sign-off netlist and SPEF, and each handed-off SDC
against the project's (run record Hand-off views and their readback). The
top's synthesis and the tile's layout are unchanged. The top's 42,006 cells
exceed the 40,522 that the specification plans by hold buffers and the 161
buffers of the clock balance stage.

The structure and the stage were read by a reader who had no part in them
(Lashings-NFA design review, sections Designed clock distribution and leaf
balance, and Balance both ways).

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
   * - synthesis, scan, floorplan, power grid, placement, clock trunk and
       H-tree, clock tree, routing and clock balance scripts
     - ``flow/``, ``scripts/``, ``tools/``
   * - sign-off configuration and the open items
     - ``signoff/``
   * - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF,
       and SDC for each mode and corner, of both levels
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
     - 2 h 3 min on 15 cores, from 15:31:26 to 17:34:31
   * - tile sign-off
     - SIGNOFF PASS, 26 checks passed; setup +70.5 ps at SS, hold +7.9 ps
       at FF
   * - top sign-off
     - SIGNOFF PASS, 28 checks passed; setup +91.3 ps at SS, hold +15.5 ps
       at FF, 42,006 cells, clock slew 29.02 ps at TT
   * - flat timing, both modes at SS and FF
     - pass: setup +59.31 ps at SS, hold +7.84 ps at FF
   * - flat clock on the flow's extraction
     - pass: insertion 568.1 ps, skew 89.9 ps with the common path credited
   * - flat clock on the sign-off parasitics
     - fail: insertion 618.6 ps, skew 105.5 ps
   * - layout checks, power ratios, IR, scan shift, reset, BIST, hand-off
       and its readback
     - pass: idle 10.4% and two tiles 29.6% of full load at SS; IR 2.04%
       on VDD and 2.02% on VSS at 1.25 times full load; scan shift through
       every chain, the four-state reset run and BIST on the final netlist;
       the tile's views within 0.70 ps and the cluster's within 1.08 ps
       of their routed designs

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - flat clock insertion and skew on the sign-off parasitics
     - 618.6 ps and 105.5 ps late-derated at SS, limits 600 ps and 100 ps
     - the sign-off command's extraction gives the trunk's and H-tree's
       0.16 um wires 3.2 to 3.9 times the resistance that the layout flow
       gives them, while other nets agree within 1% (run record Sign-off
       extraction of the wide clock rule)
   * - flat clock skew margin
     - 89.9 ps on the flow's extraction, 10 ps under the limit
     - the tile's own flops spread over 26 ps, and the 5% derates on some
       500 ps below the trunk add about 60 ps; review cases D9 and D10
   * - tile mutant 100
     - proved on a cut of the tile; the whole-tile proof undecided
     - the step from the cut to the whole tile is argued, not proved (run
       record Function coverage and mutants)
   * - clock balance stage
     - review cases C2, C4, F10, D4, D6, D10 and D11
     - the stage edits and routes in the session that extracts, copies the
       leaf's own cell for far registers, reads upsized leaves once, and
       fails on no lengthened trunk or H-tree net
