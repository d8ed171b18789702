Lashings-NFA release 1.4
========================

Release 1.4 is release 1.3 with spare cells at both levels, so that the next
late change can be made in metal alone with the base layers kept. Function,
ports, register map, timing views' pins, outlines and the scan chains are
those of release 1.3. Every figure comes from the release 1.4 run, ``make
signoff`` of commit 77051b4 in a clean checkout with an empty build folder,
which built release 1.2's databases, ECO 1 on them and the spare cells on
those in one command (run record Release 1.4 sign-off run), unless another
run is named. A first run of release 1.4 (commit 38994eb, run record
Release 1.4 first sign-off run) covered at the top only the logic regions'
registers and clock gates; the top's spares were planned again for this
run.

Changes from release 1.3
------------------------

Each level holds groups of 13 spare cells and two tie cells in the fill
space of release 1.3's routed layout: three inverters, two NAND2, two NOR2,
an AOI22, an OAI22, an AO22 (a multiplexer with an inverter on the select),
an XOR2, a BUFx4f and an SDFHx1 flop, all RVT, with every input tied low
through a tie cell of the group (Lashings-NFA specification, section Spare
cells). The tile has 32 groups, which reach every one of its cells within
15.9 um. The top has 211 groups in its logic regions, which reach the
registers, clock gates and gates of those regions within 17.1 um, against
a reach of 20 um at both levels. Six gates in the 4.98 um gap between
class memories 0 and 5, where no group fits, lie 24.2 to 44.5 um from a
spare and are reported apart. The spare flops take no clock and are in no scan
chain. Spare instances are named ``spare_gNNN_KIND_I``.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare and tie cells
     - Area
     - Share of cells, of cell area
     - Rows used, without and with spares
   * - tile
     - 32
     - 480
     - 43.9 um2
     - 1.93%, 0.99%
     - 64.52%, 65.16% (57.81% at the floorplan)
   * - top, own cells
     - 211
     - 3,165
     - 289.2 um2
     - 7.01%, 4.71%
     - 9.22%, 9.64%

The top's rows are mostly the channels and the spine, so its share of used
rows is low. The tile's LEF is byte for byte release 1.3's, and both
outlines are unchanged.

The stage
---------

The stage runs on release 1.3's final databases. At the top a first step
lists the cells to cover: the logic regions' registers and clock gates by
name, and each numbered gate by the registers, clock gates and memories that
it feeds (review case S9). A planner chooses the sites from the final DEF,
the stage script takes out the fill under them, places the spares and ties
with every start cell held, routes the tie nets incrementally, lays the fill
again beside the groups and writes the database, and the flow's final stage
writes GDS, DEF, netlist and SPEF. The top takes the tile's views and GDS
with spares. The router moves some neighbours' wires aside to reach the tie
pins, so the sign-off configurations hold only the layers that the tie
routing leaves as they were (V0 in the tile, V7 and above at the top).

The reach report (``make spare-reach``) gives each covered cell's distance
to the nearest spare of every kind. Its probe takes one group out of each
level's DEF and fails unless the report then fails (run record Spare stage
trials). A unit test of the spare scripts on a small synthetic layout runs
in CI (``make spare-test``). The stage was read by a reader who had no part
in it (Lashings-NFA design review, section Spare cells (release 1.4), cases
S1 to S12), and so was the top's cover (section Top cover by module, cases
S13 to S19). The Lashings-NFA integration notes, section Using a spare in a
metal-only change, describe how a later change takes a spare gate or flop
into service.

Each level has its own sign-off configuration, ``nfa_tile_spares`` and
``nfa_cluster_spares``. Both include the level's locked limits and freeze
release 1.3's layout in a ``[frozen]`` table: ports, pins, pin order,
outline, clock tree and placement, with the spare flops excepted from the
clock tree. Their goals ask for exactly the spare and tie cells added, none
removed, resized or moved, at most four nets routed again for each tie net,
and slack within 3 ps of release 1.3's setup and 2 ps of its hold.

.. list-table::
   :header-rows: 1

   * - Level
     - Cells added, removed, resized, moved
     - Nets routed again (bound)
     - Setup at SS, release 1.3 to 1.4
     - Hold at FF, release 1.3 to 1.4
   * - tile
     - 480, 0, 0, 0
     - 183 (256)
     - +69.3 ps to +69.3 ps
     - +7.5 ps to +7.5 ps
   * - top
     - 3,165, 0, 0, 0
     - 721 (1,688)
     - +91.3 ps to +90.7 ps
     - +15.5 ps to +15.5 ps

Release 1.3 closed
------------------

The top's ECO 1 configuration has no ``[frozen]`` table from this release
on, since ECO 1 makes no change in the top's own layout, and gives SIGNOFF
PASS in this run. A comparison of the routed tile netlists proves that ECO 1
changed only its 136 registers (run record Scope of ECO 1).

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the spare group, planner, stage, reach report and make targets
     - ``flow/spares/``, ``scripts/spare_*.py``, ``tools/update_spares.mk``
   * - sign-off configurations of release 1.4
     - ``signoff/nfa_tile_spares.toml``, ``signoff/nfa_cluster_spares.toml``
   * - GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF and SDC of both
       levels with spares
     - ``make hand-off-spares``, built into ``build/hand-off-spares/`` and
       not committed

Results of the release run
--------------------------

Each of the six configurations (release 1.2's, ECO 1's and the spares' at
both levels) gives SIGNOFF PASS. On the design with spares, flat timing
passes in both modes at SS and FF on both extractions of the top (setup
+59.23 ps at SS and hold +7.45 ps at FF on the sign-off parasitics), the
flat clock report meets both limits on the flow's extraction (568.9 ps and
89.9 ps at SS) and misses them on the sign-off parasitics (619.5 ps and
106.4 ps, pending as before), the power ratios are 10.5% idle and 29.6% for
two tiles at SS with the spares' 6.7 uW of leakage in, and IR at 1.25 times
full load is 2.04% on VDD and 2.02% on VSS. Scan shift through every chain,
the four-state reset run and BIST pass on the final netlists, and the
layout checks pass with the 243 spare flops tied. The hand-off views of
both levels read back within 0.71 ps (tile) and 1.07 ps (cluster) of the
routed design. In scan shift mode the tile keeps +4,524.0 ps of setup at SS
and the top +4,868.6 ps, against +4,524.0 ps and +4,868.4 ps for release 1.3
in the same run. The run record Release 1.4 sign-off run gives each other
figure beside release 1.3's.

Open items
----------

The flat clock limits on the sign-off parasitics stay in ``signoff/pending``
with a tool reason, as in releases 1.2 and 1.3; ``signoff/pending`` holds
nothing else. The review of the stage (Lashings-NFA design review, sections
Spare cells (release 1.4) and Top cover by module) leaves these limits:
six covered gates in the gap between class memories 0 and 5 lie 24.2 to
44.5 um from a spare, since no group fits there; the repeaters on the
covered modules' routes are not covered; and the router moves some
neighbours' wires beside the tie pins, so the frozen tables hold only V0 in
the tile and V7 and above at the top. No change that uses a spare has been
made yet.
