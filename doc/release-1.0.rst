Lashings-NFA release 1.0
========================

Release 1.0 hands the cluster to chip integration from the best routed
layouts, without sign-off. Its layout inputs are those of commit e07d065,
from which one ``make signoff`` run in a clean checkout built every result
(run record Release 1.0 sign-off run). Later commits change documents,
records, the hand-off target and the project's own checks only.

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
   * - sign-off configuration and the open items
     - ``signoff/``
   * - GDS, LEF, Liberty at SS, TT and FF, netlist, SPEF at SS, TT and FF,
       and SDC for each mode, of both levels
     - ``make hand-off``, built into ``build/hand-off/`` and not committed
   * - power, IR and clock figures for integration
     - the Lashings-NFA integration notes

Closed
------

* The Lashings-NFA specification, interface specification and integration
  notes, and the design review with every finding of the plan's review, of
  the protocol models and of the review of the tile clock pin buffers.
* The flow-context protocol models (``make model``), the reference model
  with its unit tests, and the generated vectors.
* The whole RTL at full size (eight tiles of 256 states with sixteen
  counters each, and all twelve SRAM macros) with ``WINDOW`` = 6, frozen at
  commit ed3974d. The tile's size is planned at its routed 24,308 instances
  at that window.
* The self-checking testbench, with every run passing at both levels,
  coverage and mutants in CI, and the configuration controller's branches
  reached from the ports (run record Function coverage and mutants).
* Constraints for both levels and modes, synthesis, scan stitched by
  location, early sign-off of both levels, equivalence of the placed tile
  with its RTL, and the placed-design checker in CI.
* Both levels to GDS from one ``make signoff`` run, with the tile's
  sign-off passing every check and the top's passing all but the clock
  slew.
* The top's repeaters. The layout tool's crosstalk buffering, which no
  limit asks for, is off at the top, and design repair on global routes
  runs only where a limit breaks. The top went from 65,131 to 42,895 cells
  (run record Top-level repeaters).
* Flat hold. The flat run counts the port budgets from the register that
  the top's own sign-off takes, so flat hold at FF (+6.93 ps) matches the
  top's (+6.94 ps) (run record Flat clock skew and the flat hold gap).
* Power and IR on steady windows of 64-byte packets (run record Power and
  static IR drop), and scan shift through every chain, the four-state reset
  run and BIST on the final netlist, each seen to fail on a bad input.
* The hand-off views with each level's sign-off netlist and SPEF for SS, TT
  and FF, and the readback of the cluster's views (run record Hand-off views
  and their readback).

Results of the release run
--------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - duration
     - 3 h 46 min on 15 cores, from 19:16:45 to 23:02:36
   * - tile sign-off
     - SIGNOFF PASS, 26 checks passed
   * - top sign-off
     - SIGNOFF FAIL on the clock slew at TT, 27 checks passed
   * - flat timing, both modes at SS and FF
     - pass: setup +69.34 ps at SS, hold +6.93 ps at FF
   * - flat clock insertion and skew
     - fail: 709.0 ps and 106.1 ps against 600 ps and 100 ps
   * - layout checks, power ratios, IR, scan shift, reset, BIST, hand-off
     - pass: idle 10.0% and two tiles 28.8% of full load at SS; IR 2.23%
       on VDD and 1.83% on VSS at 1.25 times full load; scan shift through
       every chain, the four-state reset run and BIST on the final netlist

Open items
----------

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
     - Cause
   * - flat clock insertion
     - 709.0 ps late-derated at SS, limit 600 ps
     - the tile's configuration words behind two gates (205 to 233 ps of
       tile tree) and the top's tree to the tile pins at 423 to 435 ps
   * - flat clock skew
     - 106.1 ps with the common path credited, limit 100 ps
     - only the trunk is common to every pair, and the top's registers
       spread over 40 ps nominal
   * - clock slew at the top
     - 61.39 ps at TT on 2 of 6,552 clock pins, bar 60 ps
     - a long wire from one gated leaf buffer to ``u_swap_ctrl.rest_waiting[1]``
   * - tile mutant 100
     - proof undecided after 3,141 s
     - the two tiles' shadow vectors differ after a reset until the first
       pair of restore beats
   * - cluster mutant survivor 13
     - survived the release run's draw
     - no test yet kills ``u_tile3.core_rst_n`` stuck at 1 in the logic of
       ``cls_first_q``
   * - tile timing views without derates
     - input checks up to 18 ps optimistic at the top
     - the timer derates a model's delay arcs but not its checks; the
       affected paths have 57 ps or more of hold slack
   * - tile clock pin buffers
     - review cases C2, C3, C4 and C7
     - the stage edits and routes in the session that extracts, sizes
       before the new nets have wires, balances to the latest tile and
       routes again when there is nothing to buffer
