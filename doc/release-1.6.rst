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
tile and both abstracts. Every figure comes from the second release 1.6
run, ``make signoff`` of commit 84cbcba in a clean checkout with an empty
build folder (run record Release 1.6 second sign-off run), unless another
run is named.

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

The flow's clock balance after routing changes for this run of the top.
The H-tree's two band buffers are sized together for the least spread of
the tile clock pins, where the early band's buffer alone was sized down
before, and a clock net that the balance's routing lengthens by more than
a tenth plus 10 um is routed once more alone. On the new top the first
rule takes the bands from 6 to 9 ps apart to within 3.4 ps, and the second
routes the work gate's subtree net of the swap controller again (167.4 um
to 87.8 um), which had put its 43 registers about 15 ps after the rest of
the top. The first release 1.6 run, without them, missed the flat clock
skew on the flow's extraction (109.8 ps; run record Release 1.6 sign-off
run). Release 1.2's top comes out of the changed balance byte for byte as
before.

The sign-off configuration ``nfa_cluster_eco3`` includes the top's locked
limits and freezes the new run's own top before the spare stage (ports,
pins, pin order, outline, clock tree and placement, and the layers V0 and
V7 to Pad), as release 1.4's froze release 1.3's. Its goals ask for
exactly the 3,150 spare and tie cells of 210 groups, nothing removed,
resized or moved, and at most 1,680 nets moved aside.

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
     - +48.8 ps, +14.0 ps
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.23 ps, +7.45 ps
     - +48.51 ps, +7.45 ps
   * - flat clock at SS, sign-off parasitics
     - 619.5 ps, 106.4 ps (fail, pending)
     - 634.0 ps, 111.4 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 581.6 ps, 91.4 ps
   * - clock slew at TT
     - 29.02 ps
     - 34.87 ps
   * - synthesized cells of the top
     - 22,375 (release 1.2's netlist, which ECO 1 and ECO 2 changed in
       place)
     - 22,362
   * - spare groups, spare and tie cells, all free
     - 211, 3,165 (28 in service)
     - 210, 3,150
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
   * - the clock balance after routing, with the band match and the
       second routing of lengthened nets
     - ``flow/nfa_cluster/clock_balance.tcl`` and its settings in
       ``flow/nfa_cluster/route.mk``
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
against the new run's own top (14 items, the clock tree with the 210 spare
flops excepted) and its goals. On the release 1.6 design, flat timing
passes in both modes at SS and FF on both extractions (setup +48.51 ps at
SS and hold +7.45 ps at FF on the sign-off parasitics, +38.78 ps and
+7.45 ps on the flow's extraction). The flat clock report meets both
limits on the flow's extraction (581.6 ps and 91.4 ps at SS, 356.0 ps and
65.4 ps at FF), and misses both on the sign-off parasitics at SS (634.0 ps
and 111.4 ps; 424.0 ps and 92.9 ps at FF). Scan shift through every
chain, the four-state reset run and BIST pass on the final netlist, and
the layout checks pass with 242 spare flops tied (98.95% of the flat flops
behind clock gates). The power ratios are 10.8% idle and 29.9% for two
tiles at SS (7.9% and 27.5% at TT), and IR at 1.25 times full load is
1.98% on VDD and 2.51% on VSS. The spare groups reach every covered cell
of the top within 16.79 um, and the one gate given apart within 43.52 um.
The hand-off views read back within 0.71 ps (tile) and
1.05 ps (top) of the routed design, and the top's LEF is byte for
byte release 1.2's. The function checks of the patched design (bench,
coverage 100% of lines and 398 of 399 branches, mutants 30 of 30 and 19 of
20) pass in the top's sign-off.

Open items
----------

The flat clock insertion and skew on the sign-off parasitics stay in
``signoff/pending`` with a tool reason: the sign-off command's extraction
takes the trunk's and H-tree's 0.16 um wires at the default width, which
puts the tile clock pins 33 to 46 ps later than the flow's extraction of
the same layout and 16.4 ps apart (run record Release 1.6 second sign-off
run, section Clock of the new top). The flow's extraction stands in, as in
releases 1.2 to 1.5.

The changed clock balance was read by a reader with no part in it
(Lashings-NFA design review, section Band sizing and lone reroute in the
clock balance). Four cases stay open: a net that the balance creates, or
whose loads it changes, is not held to a length (D13, moderate), a net
routed again alone is not checked again (D14), both band nets end a little
over the stage's own length bound after the trunk's second route (D15), and
a trunk or H-tree net caught by the new rule would keep its looser limit
(D16). The run meets both flat clock limits on the flow's extraction with
them.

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
