Lashings-NFA release 1.6
========================

Release 1.6 mends a fault of the dispatcher that releases 1.2 to 1.5 carry
(ECO 3). A first beat may bind to a tile that was enabled when the beat was
accepted, and a tile is not drained while a beat accepted under its enable
waits in the dispatcher's input register or its skid entry (Lashings-NFA
specification, section Dispatcher, and Lashings-NFA interface
specification, sections Cluster registers and Changes by release). In
releases 1.2 to 1.5 a one-beat packet that found no tile and waited while
its tile was disabled waited for good behind an open packet whose TLAST
beat stood behind it, the disabled tile read drained, and the stream
stopped until software enabled the tile again. Ports, the register map,
results, latency and throughput are those of release 1.5, and so are the
tile and both abstracts. Every figure comes from the release 1.6 run,
``make signoff`` of commit 8df2343 in a clean checkout with an empty build
folder (run record Release 1.6 sign-off run), unless another run is named.

Changes from release 1.5
------------------------

Each beat of the dispatcher's input register and skid entry carries the
eight tile enables of the cycle in which it was accepted, 16 registers in
all. Rule 3 offers a first beat the tiles enabled then or now, a tile's
drain status waits for every beat accepted under its enable in either
entry, continuation beats included, and a tile's live save waits while
such a beat is in the input register, so that a save never starts in the
cycle of a new binding to that tile.

The change needs registers that the top's spare flops, one in each group,
can't give near the dispatcher, so the top is laid out again: the
release's own flow on the synthesis of ECO 3's patched RTL (ECO 1's and
ECO 2's changes included), with release 1.4's tile views and GDS, and the
spare stage of release 1.4 on the new routed top. The floorplan, pins and
outline come out as release 1.2's, and the new top's LEF is byte for byte
release 1.2's. The tile is release 1.4's. ``KEEP_ERROR`` is now built from
synthesized cells, and the new spare groups are all free.

The sign-off configuration ``nfa_cluster_eco3`` includes the top's locked
limits and freezes the new run's own top before the spare stage (ports,
pins, pin order, outline, clock tree and placement, and the layers V0 and
V7 to Pad), as release 1.4's froze release 1.3's. Its goals ask for
exactly the 3,135 spare and tie cells of 209 groups, nothing removed,
resized or moved, and at most 1,672 nets moved aside.

The testbench gains the ``late_disable`` test, run at the end of the
``directed`` run: the fault's input with one-beat and two-beat packets, and
a first beat waiting in the input register and in the skid entry. Every
case fails on release 1.5's RTL and passes on release 1.6's (run record
ECO 3 function checks). The change was read by a reader with no part in it
(Lashings-NFA design review, section First beats and disabled tiles
(ECO 3), cases E1 to E9).

ECO 1's top stage, the spare stage on release 1.3's top and ECO 2's metal
stage are not used by release 1.6. They stay in the tree, outside ``make
signoff`` and CI, and run as ``make signoff`` ran them at commit 1d9c197.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.5 (run of 3f5b651)
     - Release 1.6 (this run)
   * - setup at SS, hold at FF
     - +91.3 ps, +15.5 ps
     - +48.9 ps, +12.9 ps
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.23 ps, +7.45 ps
     - +48.57 ps, +7.45 ps
   * - flat clock at SS, sign-off parasitics
     - 619.5 ps, 106.4 ps (fail, pending)
     - 635.6 ps, 112.5 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 595.9 ps, 109.8 ps (skew fails)
   * - clock slew at TT
     - 29.02 ps
     - 34.85 ps
   * - synthesized cells of the top
     - 22,375 (release 1.2's netlist, which ECO 1 and ECO 2 changed in
       place)
     - 22,362
   * - spare groups, spare and tie cells, all free
     - 211, 3,165 (28 in service)
     - 209, 3,135
   * - top flops in scan chains 0 to 8
     - 672 a chain (673 in chain 2, 667 in chain 7)
     - 674 a chain (668 in chain 7)

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the patches of ECO 3
     - ``eco/eco3/``, applied by ``eco/eco3.mk``
   * - the new run of the top and its spare stage, make targets
     - ``tools/update_eco3.mk``, with the top's rules of ``tools/flow.mk``,
       ``tools/route.mk`` and ``tools/update_spares.mk``
   * - sign-off configuration of release 1.6
     - ``signoff/nfa_cluster_eco3.toml``; the tile's is
       ``signoff/nfa_tile_spares.toml``
   * - GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF and SDC of release
       1.4's tile and the new top
     - ``make hand-off-eco3``, built into ``build/hand-off-eco3/`` and not
       committed

Results of the release run
--------------------------

The tile's three configurations (release 1.2's, ECO 1's and the spares')
and ``nfa_cluster_eco3`` give SIGNOFF PASS, the last with its frozen check
against the new run's own top (14 items, the clock tree with the 209 spare
flops excepted) and its goals. On the release 1.6 design, flat timing
passes in both modes at SS and FF on both extractions (setup +48.57 ps at
SS and hold +7.45 ps at FF on the sign-off parasitics, +38.86 ps and
+7.45 ps on the flow's extraction). The flat clock report misses both
limits on the sign-off parasitics (635.6 ps and 112.5 ps) and the skew on
the flow's extraction (595.9 ps and 109.8 ps), which stood in for the
sign-off parasitics in releases 1.2 to 1.5 and met both there; at FF both
pass (425.9 ps and 94.9 ps, 378.1 ps and 87.0 ps). Scan shift through every
chain, the four-state reset run and BIST pass on the final netlist, and the
layout checks pass with 241 spare flops tied (98.95% of the flat flops
behind clock gates). The power ratios are 10.8% idle and 29.9% for two
tiles at SS (7.9% and 27.5% at TT), and IR at 1.25 times full load is
1.98% on VDD and 2.51% on VSS. The spare groups reach every covered cell of
the top within 16.55 um, and the one gate given apart within 43.52 um. The
hand-off views read back within 0.71 ps (tile) and 1.05 ps
(top) of the routed design, and the top's LEF is byte for byte release
1.2's. The function checks of the patched design (bench, coverage 100% of
lines and 398 of 399 branches, mutants 30 of 30 and 19 of 20) pass in the
top's sign-off.

Open items
----------

The flat clock insertion on the sign-off parasitics stays in
``signoff/pending`` with a tool reason. The flat clock skew stays there
too, but release 1.6 misses it on the flow's extraction as well: the swap
controller's registers below its work gate arrive about 15 ps after the
rest of the top, behind two leaf buffers that the post-route balance sized
up on a 165 um net, and the south tiles' clock pins arrive 6 to 9 ps before
the north tiles' (run record Release 1.6 sign-off run, section Flat clock
of the new top). A clock stage on the new top's routed database, with hold
repaired after it, is not yet written.

The review of ECO 3 found two faults that every release carries and that
this release does not mend: a flow reset is answered while a first beat of
its flow waits in the skid entry, so that packet runs on the initial
context (case E2, serious), and a waiting flow reset holds every live save
and drops a disabled tile's resident flow without a save, where the
specification says that it waits for that save (case E8). A directed case
of ``CTRL`` written to 0 while a first beat waits (case E6) is not written.
The live save's hold by a beat in the input register shows at no port, so
removing it fails no test, and no mutant of the sign-off's draw lies in the
new logic; the drain and binding terms were each removed by hand and caught.
