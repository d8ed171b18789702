ECO 1 on release 1.2
====================

ECO 1 makes the match ID the highest active accepting state (the Lashings-NFA
specification, section Accept reduction). The RTL change lies in the accept
reducer of the tile. It reaches 136 registers of each tile: the group member
of each of the 16 groups (``reduce_lowest``, 64 flops, which keeps its name)
and bits 23:16 of the eight result FIFO entries and of ``res_data`` (72
flops). It is made on release 1.2's routed databases, and every figure here
comes from the ``make signoff`` run of commit af6ffce in a clean checkout
(run record Release 1.3 sign-off run), unless another run is named.

Tile
----

The patched RTL is synthesized by the release's script (19,619 cells against
19,687). That netlist has plain flops and tied scan outputs, so
``scripts/eco_netlist.py`` gives each register the scan cell that the routed
tile holds, its scan input from the same register or port, and the scan
outputs from the chains' last flops. The layout tool's netlist update then
takes the routed tile onto this netlist. Its solver proves equal every net
that still serves and keeps the cells and wires behind it. Every cell of the
start is held in place, so the new cells go only into the gaps the fillers
leave. The router wires the changed nets, the fillers are laid again and the
flow's own final stage writes the GDS, DEF, netlist and SPEF. Two checks
follow the stage. ``scripts/eco_cones.py`` fails when a removed cell lies
outside the release's fan-in of the 136 registers, and
``scripts/eco_except.py`` fails when the removed cells differ from the
configuration's ``[frozen]`` except list.
The routed tile netlist is then compared with the release's point by point
(run record Scope of ECO 1).

Two trials on a copy of the release build set the stage's form. Without the
hold, the legalizer shifted 49 start cells by one or two sites (0.054 um
each) to make room, a clock buffer among them, which the frozen check's
clock tree item caught. With the hold, 48 new cells still took the numbered
names of removed cells of other kinds, and the check read them as 48 moved
and 45 resized start cells. The netlist step now prefixes the numbered
names of synthesis with ``eco1_``, and both figures are 0.

.. code-block:: text

   [INFO ECO-0020] Of 28064 inputs of registers, blocks and output ports 96 get another signal.
     204 gates of the new netlist come, 0 signals are mended by a few gates, 57 inputs of gates move.
     The solver proved 1642 nets equal and gave up on 0.
   [INFO ECO-0023] Of 25180 cells 305 go and 381 come; 88 pins of cells that stay change nets
   [INFO RSZ-0038] Inserted 4 buffers in 4 nets.
   [INFO ECO-0033] 24875 of 25180 cells keep their places, 23971 of 24878 nets their wires
   eco_cones: 136 registers, 819 gates in their cones after the patch and 1039 in the release
   eco_cones: 305 cells removed, 0 of them outside the release's cones
   PASS  frozen       7 of 7 items passed
   SIGNOFF PASS nfa_tile_eco1: 27 passed

.. list-table::
   :header-rows: 1

   * - Tile
     - Release 1.2
     - ECO 1
     - Goal
   * - setup slack, SS
     - +70.5 ps
     - +69.3 ps
     - >= +64.5 ps
   * - hold slack, FF
     - +7.9 ps
     - +7.5 ps
     - >= +5.0 ps
   * - cells added, removed
     -
     - 385, 305
     - <= 819, <= 1039
   * - cells resized, moved
     -
     - 0, 0
     - 0, 0
   * - nets rerouted
     -
     - 1,557
     - <= 2,906
   * - placed cells, utilization
     - 24,308, 64.47%
     - 24,388, 64.52%
     -
   * - wire length, vias
     - 282,776 um, 358,977
     - 284,709 um, 362,616
     -
   * - clock slew (TT), skew
     - 38.87 ps, 25.4 ps
     - 38.91 ps, 26.3 ps
     -
   * - router and DRC violations
     - 0, 0
     - 0, 0
     -

The goals come from the patched synthesis. Its fan-in of the 136 registers
holds 819 gates and 1,453 nets, and the release layout's holds 1,039 cells.
Setup may give up the 6 ps by which the patched synthesis estimates its
latest path later than the release's. The tile's LEF is byte for byte
release 1.2's (the views' step compares them), and its Liberty, GDS,
netlist and SPEF are new.

The ECO's tile step (synthesis, netlist step, ECO stage and final stage)
took 75 s, against 130 s for the whole tile from synthesis to GDS in the
same run, both under the load of the run's other steps. The tile's sign-off
took 2,215 s beside the release tile's 2,200 s.

Top
---

The top's routed database is release 1.2's own. Its final stage runs again
only to merge the tile's new GDS, and the DEF it writes is byte for byte
the release's, which the stage checks with ``cmp``. The sign-off command's
frozen check refuses such a start:

.. code-block:: text

   ERROR frozen       0 of 1 items passed, 16 s
           error run: frozen.start is the final layout itself

The same check, run with ``--only frozen`` on a copy of the start that
differs only by a comment line, passes all 29 items (ports, netlist, logic,
clock tree, placement, base layers, pins, pin order, outline and the 20
layers). The refusal is right: a frozen check judges a change against the
layout it started from, and ECO 1 makes no change in the top's own layout.
The top's ECO configuration therefore has no ``[frozen]`` table and no goals
on its figures, and the byte comparison of the stage is the project's check
that the top's layout is release 1.2's. Run whole with ``--record`` in the
release 1.4 run (``make signoff`` of 38994eb), the configuration gives:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   SIGNOFF PASS nfa_cluster_eco1: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Checks seen to fail
-------------------

``scripts/eco_cones.py`` failed on a removed-cell list with two names
outside the cones, ``scripts/eco_except.py`` on a configuration with one
name left out of the except list, and ``scripts/eco_netlist.py`` on the
layout's escaped register names before it read them (registers differ
between layout and netlist). ``cmp`` of the ECO'd tile's DEF with the
release's fails, as it must.

Not checked
-----------

The ECO stage's own timing figures (setup +55.3 ps, hold +8.1 ps, both
corners loaded in one session) are the layout tool's and are not used. The
result FIFO is tested at seven entries, the most it reaches (run record
ECO 1 function).
