Lashings-NFA release 1.7
========================

Release 1.7 mends a fault of the dispatcher that releases 1.2 to 1.6 carry
(ECO 4). A flow reset now waits for a first beat of its flow in the
dispatcher's skid entry as well as in its input register, and a packet of
the flow taken in the core cycle in which the reset completes starts the
flow at offset 0 (Lashings-NFA specification, section Swap controller and
context store, and Lashings-NFA interface specification, sections Where
requests meet and Changes by release). In releases 1.2 to 1.6 the reset was
answered while such a packet waited in the skid entry, and the packet then
ran on the initial context, its results starting again at offset 0 where
they should have continued from the flow's saved offset. A packet taken in
the completion cycle restored the context that the reset had just cleared,
so the reset was answered and had no effect. Ports, the register map,
results, latency and throughput are those of release 1.6, and so are the
tile and both abstracts. Every figure comes from the release 1.7 run,
``make signoff`` of commit 14659c6 in a clean checkout with an empty build
folder (run record Release 1.7 sign-off run), unless another run is named.

Changes from release 1.6
------------------------

``nfa_dispatch`` holds a flow reset while the skid entry holds a beat of the
reset's flow, as it did for the input register. The flow's valid bit is
cleared in the cycle after the reset completes, so a beat of the flow that
binds in that cycle reads it still set. Such a beat now binds as unsaved,
and the restore gives the flow's initial context. No register is added.

The change is laid out once with ECO 3's: the top is a new run of the
release's flow on the synthesis of ECO 4's patched RTL (ECO 1's to ECO 3's
changes included), with release 1.4's tile views and GDS and the spare
stage on the new routed top, as in release 1.6. The floorplan, pins and
outline come out as release 1.2's, and the new top's LEF is byte for byte
release 1.2's. The tile is release 1.4's.

The flow changes the clock trunk and H-tree for this run (run record Clock
of ECO 4's top). Each band of the H-tree has a root buffer and a net of its
own, where one root net drove both bands and the router had joined the
south band through the north one on release 1.6's top (82 um from the root
to the south band, where it was 163 um). The wide clock rule keeps 0.2 um
to other wires, where 0.072 um let signal wires take up to 11 fF of
coupling on a band net. Release 1.2's top, laid out for its abstract, comes
out with the same LEF as before. The spare planner may put a group on the
free sites under a channel's soft blockage when a covered cell that timing
repair left there has no room outside it within 10 um.

The sign-off configuration ``nfa_cluster_eco4`` includes the top's locked
limits and freezes the new run's own top before the spare stage, as release
1.6's did. Its goals ask for exactly the 3,105 spare and tie cells of
207 groups, nothing removed, resized or moved, and at most 1,656 nets
moved aside.

The testbench gains the ``reset_skid`` test, run at the end of the
``directed`` run: the fault's input with the packet in the skid entry and in
the input register, and a packet taken in the cycle in which the reset
completes and in the cycle before it. The skid entry case fails on release
1.6's RTL and the completion cycle case on the first change alone, and
every case passes on release 1.7's (run record ECO 4 function checks).

Release 1.6's top (``tools/update_eco3.mk``, ``signoff/nfa_cluster_eco3.toml``)
is not used by release 1.7. It stays in the tree outside ``make signoff`` and
CI and runs as ``make signoff`` ran it at commit be56b9f. ECO 1's top
stage, the spare stage on release 1.3's top and ECO 2's metal stage run as
``make signoff`` ran them at commit 1d9c197.

.. list-table::
   :header-rows: 1

   * - Figure of the top
     - Release 1.6 (second release 1.6 run)
     - Release 1.7 (this run)
   * - setup at SS, hold at FF
     - +48.8 ps, +14.0 ps
     - +26.0 ps, +15.9 ps
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +48.51 ps, +7.45 ps
     - +25.46 ps, +7.41 ps
   * - flat clock at SS, sign-off parasitics
     - 634.0 ps, 111.4 ps (fail, pending)
     - 636.2 ps, 123.1 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 581.6 ps, 91.4 ps
     - 562.4 ps, 93.6 ps
   * - clock slew at TT
     - 34.87 ps
     - 38.03 ps
   * - synthesized cells of the top
     - 22,362
     - 22,470
   * - spare groups, spare and tie cells, all free
     - 210, 3,150
     - 207, 3,105
   * - top flops in scan chains 0 to 8
     - 674 a chain (668 in chain 7)
     - 674 a chain (668 in chain 7)

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the patches of ECO 4
     - ``eco/eco4/``, applied by ``eco/eco4.mk``
   * - the new run of the top and its spare stage, make targets
     - ``tools/update_eco4.mk``, with the top's rules of ``tools/flow.mk``,
       ``tools/route.mk`` and ``tools/update_spares.mk``
   * - the clock trunk and H-tree with a root buffer for each band, and the
       wide rule's spacing
     - ``flow/nfa_cluster/clock_trunk.tcl``,
       ``flow/nfa_cluster/pre_global_route.tcl`` and
       ``flow/nfa_cluster/route.mk``
   * - the spare planner's groups under a soft blockage
     - ``scripts/spare_plan.py``, ``scripts/spare_cells.py``
   * - sign-off configuration of release 1.7
     - ``signoff/nfa_cluster_eco4.toml``; the tile's is
       ``signoff/nfa_tile_spares.toml``
   * - GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF and SDC of release
       1.4's tile and the new top
     - ``make hand-off-eco4``, built into ``build/hand-off-eco4/`` and not
       committed

Results of the release run
--------------------------

The tile's three configurations (release 1.2's, ECO 1's and the spares')
and ``nfa_cluster_eco4`` give SIGNOFF PASS, the last with its frozen check
against the new run's own top (14 items, the clock tree with the 207 spare
flops excepted) and its goals (3,105 cells added, 775 nets moved aside). On
the release 1.7 design, flat timing passes in both modes at SS and FF on
both extractions (setup +25.46 ps at SS and hold +7.41 ps at FF on the
sign-off parasitics, +32.86 ps and +7.45 ps on the flow's extraction). The
flat clock report meets both limits on the flow's extraction (562.4 ps and
93.6 ps at SS, 359.6 ps and 79.9 ps at FF), and misses both on the
sign-off parasitics at SS (636.2 ps and 123.1 ps; 428.2 ps and 88.4 ps at
FF). Scan shift through every chain, the four-state reset run and BIST
pass on the final netlist, and the layout checks pass with 239 spare flops
tied (98.95% of the flat flops behind clock gates). The power ratios are
10.3% idle and 29.4% for two tiles at SS (7.4% and 27.1% at TT), and IR at
1.25 times full load is 2.32% on VDD and 2.29% on VSS. The spare groups
reach every covered cell of the top within 18.09 um, and the three gates
given apart within 43.66 um. The hand-off views read back within 0.71 ps (tile) and
1.12 ps (top) of the routed design, and the top's LEF is byte for byte
release 1.2's. The function checks of
the patched design (bench, coverage 100% of lines and 398 of 399 branches,
mutants 30 of 30 and 19 of 20) pass in the top's sign-off.

Open items
----------

The flat clock insertion and skew on the sign-off parasitics stay in
``signoff/pending`` with a tool reason, and both are worse than release
1.6's. The sign-off command's extraction takes the trunk's and H-tree's
0.16 um wires at the default width, which puts the tile clock pins 47 to
67 ps later than the flow's extraction of the same layout and 21.9 ps
apart; a branch that jogs on its way to a tile pin costs several times
more there than on the flow's extraction, which the balance reads (run
record Release 1.7 sign-off run, section Clock of the new top). The flow's
extraction stands in, as in releases 1.2 to 1.6. The trials of the clock
found no change that brings the sign-off parasitics to the 619.5 ps and
106.4 ps of releases 1.4 and 1.5 while the skew limit holds on the flow's
extraction (run record Clock of ECO 4's top).

The top's setup slack fell to +26.0 ps at SS on the path from
``m_res_ready`` into the result arbiter, and the cause was not looked into.

The change was read by a reader with no part in it (Lashings-NFA design
review, section Flow reset and waiting beats (ECO 4)), who found no fault
in the RTL. Open from it: the reset's answer is not ordered against the
flow's results still in the result path (G3), and the completion-cycle
search checks the whole outcome only at its last two delays (H3). The
protocol models clear the valid bit a cycle earlier than the RTL and were
not run again, and no mutant of the sign-off's draw lies in the new terms.
Case E8 of release 1.6's review (a waiting flow reset holds every live save
and drops a disabled tile's resident flow without a save) is not mended.
The clock trunk's root buffers and spacing were not read by a reader with
no part in them.
