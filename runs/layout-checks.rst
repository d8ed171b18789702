Layout checks
=============

Four targets of the requirements are not measured by the sign-off command:
the tile's outline and utilization, the channels between tiles, the SLVT
share and the share of flops behind clock gates. Each has a script in
``scripts/`` and a make target, and ``make layout-checks`` runs all four on
the final layouts of both levels. The top level is not routed yet, so this
run took the routed tile of ``tile-first-pass.rst`` and the placed top of
``cluster-placement.rst``, at commit c311a79:

.. code-block:: text

   make check-cluster-placed-netlist FLOW_WORK=build/topclose/flow
   make -k layout-checks FLOW_WORK=build/topclose/flow \
       CHECK_TILE_RESULTS=build/tileroute/work/results/asap7/nfa_tile/base \
       CHECK_TILE_LEF=build/tileroute/work/results/asap7/nfa_tile/base/views/nfa_tile.lef \
       CHECK_CLUSTER_DEF=build/topclose/flow/results/asap7/nfa_cluster/base/3_place.def \
       CHECK_CLUSTER_NETLIST=build/checks/nfa_cluster_placed.v

The first target writes the placed top's netlist from its database with
``tools/write_netlist.tcl``, because the placed top has no netlist of its
own. Once both levels are routed in one flow folder, ``make -k
layout-checks`` needs no variable, or only ``FLOW_WORK``. Every check passed.
The four scripts took under 4 s each on one thread.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - tile, ``6_final.def``
     - 0f41ecc5e1bd
   * - tile, ``3_place.def``
     - e2cd2970da1a
   * - tile, ``1_2_yosys.v`` (the floorplan's netlist)
     - 6509fbad2d4a
   * - tile, ``6_final.v``
     - 52c6eb8f8e01
   * - top, ``3_place.def``
     - f68bad61c28e
   * - top, netlist written from ``3_place.odb`` (7d97e9874791)
     - f62bd560b74a
   * - tile abstract, ``views/nfa_tile.lef`` of the routed tile, equal to
       the one that the top was placed with
     - 025c33a4e49c

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Limit
     - Measured
     - Result
   * - tile outline
     - ratio 2.0 within 0.05
     - 119.232 x 60.750 um, ratio 1.963 (core 117.072 x 58.590 um, 1.998)
     - pass
   * - tile utilization at the floorplan
     - 58% within 0.5%
     - 57.81%
     - pass
   * - tile utilization placed and routed
     - reported only
     - 60.85% placed, 64.47% routed (64.10% without taps)
     -
   * - channels between tiles
     - 12 um, no overlapping macros
     - 6 channels of 11.988 um, 20 macros apart
     - pass
   * - SLVT share, all instances
     - 32% at each level and flat
     - 0% of 70,757 (top), 51,348 (tile) and 481,541 (flat)
     - pass
   * - SLVT share without fillers, decaps and taps
     - reported only
     - 0% of 58,110 (top), 24,308 (tile) and 252,574 (flat)
     -
   * - flops behind clock gates, flat
     - at least 92%
     - 98.95% (59,618 of 60,248)
     - pass
   * - flops behind clock gates, per level
     - reported only
     - tile 99.87% (6,703 of 6,712), top 91.48% (5,994 of 6,552)
     -
   * - SRAM clock pins behind clock gates
     - reported only
     - 0 of 12
     -

Utilization is the area of the standard cells and taps over the core area,
where the core is the extent of the rows. Fillers and decaps are left out.
At the floorplan the cells are those of the netlist that the floorplan was
sized for, each ``DFFHQN`` counted as the ``SDFH`` that replaces it, with the
taps of the routed tile. The core is rounded up to whole rows of 0.27 um,
which lowers the figure by up to 0.27 points, and the floorplan's tap
estimate (38.0 um2) exceeded the taps placed (25.4 um2) by 0.18 points, so
the tolerance is 0.5 points. The ratio is taken on the die. The floorplan
makes the core 2:1 and adds a margin of 1.08 um on each side, which brings
the die to 1.963 at this core height, so the tolerance is 0.05.

Two tiles are neighbours where their edges face each other and no other
macro lies between them. The four column pairs face each other across the
spine's memories at 140.13 um, which the script reports and does not judge.

The SLVT share counts every standard-cell instance by the suffix of its
master (``_SL``, ``_L``, ``_R``), fillers, decaps and taps included. Each
of the eight tile instances counts as the routed tile's instances, and the
twelve SRAMs are left out.

Every flop's clock pin is traced back through buffers, inverters and clock
gates to a port, and a flop is gated when at least one clock gate lies on
that path whose ``ENA`` and ``SE`` are not tied high. In the flat figure a
tile's flop is gated when its own path in the tile or the path to the
tile's clock pin at the top has such a gate. The nine ungated tile flops
are the boundary registers of the valid, grant, live and credit inputs,
``tile_busy`` and the reset register. The top's 558 ungated flops are mostly
the dispatcher's per-tile control, the BIST and SRAM test address
registers, the columns' read control, the reset stages and the
synchronizers of the ring crossing. The top's clock reaches every tile and
SRAM without a gate. A copy of the tile's netlist with the root gate's
``ENA`` tied to ``1'b1`` counted that gate as always on and the 17 flops
directly behind it as ungated.

.. code-block:: text

   tile: 6703 of 6712 flops gated (99.87%), 297 clock gates, 0 always on, 0 latches; roots core_clk 6712
   top: 5994 of 6552 flops gated (91.48%), 140 clock gates, 0 always on, 0 latches; roots core_clk 6051, ring_clk 501
   memories: 0 of 12 clock pins gated at the top
   PASS flat: 59618 of 60248 flops behind clock gates (98.95%), at least 92%

Failing inputs
--------------

Each check was run once more on a broken copy in ``build/checks/bad``,
through its make target with ``CHECKS_DIR`` pointing there, and each target
exited with an error. The default inputs, with neither level routed in
``build/flow``, also failed at once on the missing ``6_final`` files.

.. list-table::
   :header-rows: 1

   * - Copy
     - Edit
     - Failure
   * - tile DEF, taller
     - ``DIEAREA`` height 63.75 um
     - ``FAIL outline 119.232 x 63.750 um, ratio 1.8703``
   * - tile DEF, fewer rows
     - rows 211 to 216 deleted
     - ``FAIL floorplan utilization 59.45%``
   * - top DEF, tile moved
     - ``u_tile1`` 1 um east
     - ``FAIL channel u_tile1 east of u_tile0: 12.988 um``
   * - top DEF, tiles overlapping
     - ``u_tile1`` 12 um west
     - ``FAIL 20 macros, none overlapping; u_tile0 overlaps u_tile1``
   * - tile DEF in SLVT
     - every ``_ASAP7_75t_R`` master renamed ``_SL``
     - ``FAIL flat all instances: SLVT 77.85% of 481541``
   * - tile netlist without its root gate
     - ``u_root_gate.u_icg`` deleted
     - ``FAIL every clock pin traced to a port: 1650 not``
   * - top netlist without clock gates
     - each of the 140 ICGs replaced by a BUFx2 from ``CLK`` to ``GCLK``
     - ``FAIL flat: 53624 of 60248 flops behind clock gates (89.01%)``

Not checked
-----------

- The routed top. The placed top has no clock tree, no fillers and no hold
  buffers yet, so its instance counts, its SLVT share and the paths of its
  clock will change.
- Whether a clock gate ever turns off. The gating check is structural, so a
  gate whose enable is logic that is always true still counts. No gate had
  an enable or ``SE`` tied high.
- The top's own share of 91.48%, which is under 92%. Only the flat figure
  is held to the limit.
- The distance between the two rows of tiles, and the gaps between tiles
  and the memories.
- The pin edge and routing layers of the tile, which the placed-design
  checker holds in CI.
