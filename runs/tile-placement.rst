Tile placement
==============

The first placed tiles, from the synthesized netlist of 21,925 cells (7,706
flops) through the scan swap, the stitch and detailed placement. The runs
below used ``make -f tools/flow.mk flow-tile-check
FLOW_WORK=build/flow/trial/work TILE_SDC=build/flow/trial/tile.sdc``, with 8
threads, where ``tile.sdc`` is the tile's functional SDC plus an input delay
of 600 ps on ``scan_in``. The committed SDC has no delay on those ports, so
the stitched chains' first SI pins are unconstrained there, and the placed
report stops with FLW-923 on them. Sign-off's early run on the same DEF fails
``constrained`` for the same reason (``2 inputs have no set_input_delay:
scan_in[0], scan_in[1]``); the SDC needs that delay before this step can run
in CI unchanged.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - cell area with scan flops, before placement
     - 4,482 um2, and 41 um2 of taps
   * - die
     - 126.63 x 64.80 um
   * - core
     - 124.47 x 62.64 um, 1.08 um inside the die
   * - utilization at the floorplan
     - 58%
   * - utilization placed
     - 61% (port buffers and repair)
   * - placed instances
     - 25,856, of which 932 taps
   * - signal pins
     - 903 on the south edge, ``core_clk`` at x = 63.32 um

Scan
----

Every DFFHQN became an SDFH, and the two chains hold 3,853 flops each, both
on ``core_clk``. ``scan_en`` reaches its 7,706 flops and the clock gates
through a tree of 320 nets, the largest with a fan-out of 51.

Timing
------

The first run missed by 33 ps, on one endpoint:

.. code-block:: text

   Startpoint: u_state_array.state[156]$_DFF_P_
   Endpoint: u_counter_bank.g_counter[10].live_running$_DFF_P_
        5   12.5  201.5  158.8  158.8 ^ u_state_array.state[156]$_DFF_P_/QN (SDFHx1_ASAP7_75t_R)
                                 -33.2   slack (VIOLATED)

The platform bars every SDF cell from repair, so the swapped flops stayed at
SDFHx1 whatever they drive. With SDFH freed (SDFL and the clock gates still
barred), repair upsized 147 flops.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
   * - SDF cells barred
     - -33.2
     - -33.2
     - 38.6
   * - SDFH free
     - +67.8
     - 0
     - 39.4

The worst path after the change runs from ``group_first_q[12]`` to
``u_counter_bank.g_counter[12].live_at_lo`` (1,031 ps of arrival against
1,099 ps required). Both figures are at SS with ideal clocks, placement
parasitics, 35 ps of setup uncertainty and the SDC's 5% derate.

The CI part (floorplan to detailed placement, the placed report and the
check) took 36 s.

Predecessor window of 6
-----------------------

With ``WINDOW`` at 6 the tile was synthesized again by the project's synthesis
script into ``build/flow/trial/syn`` and placed by the same command with
``TILE_NETLIST=build/flow/trial/syn/nfa_tile.v``.

.. list-table::
   :header-rows: 1

   * - Quantity
     - W = 8
     - W = 6
   * - synthesized cells (flops)
     - 21,925 (7,706)
     - 19,687 (6,712)
   * - die (um)
     - 126.63 x 64.80
     - 119.23 x 60.75
   * - placed instances
     - 25,856
     - 23,120
   * - utilization placed
     - 61%
     - 61%
   * - WNS, TNS (ps)
     - +67.8, 0
     - +37.2, 0

The worst path at W = 6 runs from ``u_state_array.state[79]`` to
``u_counter_bank.g_counter[5].live_running`` (1,073 ps of arrival against
1,110 ps required). A global route of this placement, outside the flow,
ended with 1,871 tracks over the adjusted capacity on 1,829 gcell edges, all
within the free tracks, and 5.9% of the die above 100% of what detailed
routing can fill, the tightest near (47, 42) um in the middle of the tile.

With the committed constraints
------------------------------

Once the tile's functional SDC budgeted ``scan_in``, ``make flow-tile-check``
ran unchanged on the committed RTL (``WINDOW`` = 6) in 34 s: the placed
report found no unconstrained endpoint and no open supply, all 14 checks
passed, and the figures matched the W = 6 column above (WNS +37.2 ps, hold
+38.0 ps). ``make flow-tile-early`` on the placed DEF gave:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  placement    2 of 2 items passed, 4 s
           note: only taps were judged, by the rows and by the 22248 of 22248 cells that lie on one
   PASS  exceptions   3 of 3 items passed, 98 s
   PASS  constrained  19 of 19 items passed, 99 s
   PASS  sdc          20 of 20 items passed, 99 s
   SIGNOFF PARTIAL nfa_tile (not signed off): 5 passed; ...

Not run
-------

No clock tree, routing or extraction. The tile's abstract and timing model
for the cluster come from this placed database, so the cluster's view of the
tile has no clock insertion yet.
