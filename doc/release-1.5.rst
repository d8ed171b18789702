Lashings-NFA release 1.5
========================

Release 1.5 is release 1.4 with one register bit added at the top in metal
alone (ECO 2). ``STATUS`` bit 16, ``KEEP_ERROR``, is set after a core cycle
that accepts a beat whose ``s_axis_tkeep`` is not contiguous from lane 0,
and is cleared by writing 1 to it or by a core reset (Lashings-NFA interface
specification, sections Cluster registers, Where requests meet and Changes
by release). Results, ``s_axis_tready``, latency, throughput, the ports,
both abstracts and the tile are those of release 1.4. Every figure comes
from the release 1.5 run, ``make signoff`` of commit 3f5b651 in a clean
checkout with an empty build folder, which built releases 1.2, 1.3 and 1.4
and ECO 2 on release 1.4's top in one command (run record Release 1.5
sign-off run), unless another run is named.

Changes from release 1.4
------------------------

The top gains one register and its logic, built from 27 spare gates and one
spare flop of nine of the top's spare groups (Lashings-NFA integration
notes, section ECO 2 (release 1.5), which maps each spare to its function).
The flop is clocked from a leaf of the free-running core tree, with its
reset and enable in its data input, and is stitched into scan chain 2, which
grows to 7,386 flops. ``s_axis_tkeep[0]``, which no cell read before, now
enters through a spare ``BUFx4f`` and is read by the flag alone. Every cell
and fill cell stays where release 1.4 put it. The change's wiring and the
few wires that the router moved aside lie on M1 to M4 and the vias V1 to V3,
so the mask list of the change is M1, V1, M2, V2, M3, V3 and M4; V0 and
every layer from V4 up are release 1.4's. The tile, its views and the top's
LEF are release 1.4's byte for byte.

The stage
---------

The change is written as a gate-level patch in the spare kinds
(``eco/eco2/patch.json``), from the RTL difference (``eco/eco2/rtl.patch``).
A point finder simulates release 1.4's top netlist to find the nets that
carry each input of the patch, a planner binds each gate to the nearest
free spare of its kind and puts the flop between two flops of one chain on
one free-running leaf, and the stage routes the change on release 1.4's
routed top with every net that has wire on M5 or above held as fixed shapes
(run record ECO 2 stage on release 1.4's top). A held net that gains a pin
keeps its wiring and gains a branch. The stage writes the new wire of every
net it touches, and a report judges every input that the change connects
by the setup slack and slew of its paths at SS, and both new scan links by
their shift-mode hold at FF. No wire needed a spare buffer.

The sign-off configuration ``nfa_cluster_eco2`` includes the top's locked
limits and freezes release 1.4's top DEF: ports, pins, pin order, outline,
``base_layers`` (every cell and fill cell in place) and the clock tree, with
the flop excepted as a new sink, and the layers V0 and V4 to Pad. Its goals
ask for no cell added, removed, resized or moved, at most 75 nets routed
again (the change's 57 own nets and 18 for the neighbours, at four times the
spare stage's rate of moved nets per new pin), and slack within 3 ps of
release 1.4's. ``s_axis_tkeep[0]`` is no longer an allowed unread input.

A scope proof (``make eco2-scope``) compares release 1.4's top netlist with
the ECO'd one register by register and finds them equal at every point but
the flop's data and clock and ``u_cfg_ctrl.rsp_rdata[16]``'s data; it fails,
as it must, with the response bit left off the list. The change was read by
a reader with no part in it (Lashings-NFA design review, section Keep-mask
error flag (ECO 2), cases M5 to M16), whose findings are covered as that
section gives.

.. list-table::
   :header-rows: 1

   * - Figure of ``nfa_cluster_eco2``
     - Release 1.4 (this run)
     - Release 1.5 (this run)
   * - setup at SS, hold at FF
     - +90.7 ps, +15.5 ps
     - +91.3 ps, +15.5 ps
   * - cells added, removed, resized, moved
     -
     - 0, 0, 0, 0
   * - nets routed again (bound)
     -
     - 58 (75)
   * - layers changed
     -
     - M1, V1, M2, V2, M3, V3, M4
   * - worst setup slack at an input the change connects, flow's
       extraction at SS; largest slew there
     -
     - +97.3 ps; 262.6 ps (limit 320 ps)
   * - shift-mode hold of the two new scan links at FF
     -
     - +48.2 ps and +46.9 ps

Delivered
---------

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - the patches of ECO 2 and its vectors
     - ``eco/eco2/``, ``tests/cases/eco2/``
   * - the patch in spare kinds, point finder, planner, stage, timing
       report, mask list, chain report and make targets
     - ``eco/eco2/patch.json``, ``scripts/eco_*.py``, ``flow/eco2/``,
       ``tools/update_eco2.mk``
   * - sign-off configuration of release 1.5
     - ``signoff/nfa_cluster_eco2.toml``
   * - GDS, LEF, netlist, Liberty at SS, TT and FF, SPEF and SDC of release
       1.4's tile and the ECO'd top
     - ``make hand-off-eco2``, built into ``build/hand-off-eco2/`` and not
       committed

Results of the release run
--------------------------

Each of the seven configurations (release 1.2's, ECO 1's and the spares' at
both levels, and ECO 2's top) gives SIGNOFF PASS. On the release 1.5 design,
flat timing passes in both modes at SS and FF on both extractions of the top
(setup +59.23 ps at SS and hold +7.45 ps at FF on the sign-off parasitics,
as in release 1.4). The flat clock report gives release 1.4's figures on
both extractions: it meets both limits on the flow's extraction (568.9 ps
and 89.9 ps at SS, so the stand-in keeps 10.1 ps of skew margin) and misses
them on the sign-off parasitics (619.5 ps and 106.4 ps, pending as before).
The flop's leaf arrives about 2 ps later than before at SS, and no pair that
sets the flat figures lies on it. Scan shift through every chain (chain 2 at
7,386 flops, its output no longer inverted), the four-state reset run and
BIST pass on the final netlist, and the layout checks pass with 242 spare
flops tied and the flag's flop counted as a functional flop (98.95% of the
flat flops behind clock gates). The power ratios are 10.5% idle and 29.6% for two tiles at SS
(7.6% and 27.3% at TT), and IR at 1.25 times full load is 2.04% on VDD and
2.02% on VSS, as in release 1.4. The hand-off views read back within
0.71 ps (tile) and 1.07 ps (top) of the routed design, and the top's LEF is
byte for byte release 1.2's. The scope proof passes on 34,856 compare points
and its probe fails as it must. The run took 3 h 21 min with the four
releases' chains side by side. The function checks of the patched
design (bench, coverage 100% of lines and 398 of 399 branches, mutants 30 of
30 and 19 of 20) pass in the ECO's sign-off.

Open items
----------

The flat clock limits on the sign-off parasitics stay in ``signoff/pending``
with a tool reason, as in releases 1.2 to 1.4, and ``signoff/pending`` holds
nothing else. In the run the ECO 2 power and IR reports stopped at once on a
fault of the power cases script, which called the patched model's ring
writer as release 1.2's; the script was mended (commit 6a5cd9d) and both
reports were run again in the run's checkout with the run's layouts and
passed, with the figures above. The ECO 2 bench was made stricter after the
run's commit (the aligned read and clear must be answered OK, and the read
data is compared with ``!==``); the stricter bench passes on the patched RTL
with coverage and mutants, and in a gate-level run on a final netlist byte
for byte the run's (run record ECO 2 function checks), but the run itself
used the earlier bench. The review of ECO 2 leaves two points open: the
planner takes a port as a tap without a buffer (case M5, met in this change
by the patch's own buffer), and the stage does not run the router's check
on its final database (case M15, met by the sign-off's drc and lvs). No
mutant of the sign-off's draw lies in the new logic; twelve faults put into
it by hand were each caught by the bench.
