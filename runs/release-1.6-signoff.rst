Release 1.6 sign-off run
========================

One ``make signoff`` run built release 1.6 from a clean checkout of commit
8df2343, with an empty build folder: release 1.4's tile (release 1.2's
flow, ECO 1 and the spare stage, each signed off), release 1.2's top for
its abstract alone, and the new run of the top on ECO 3's patched RTL with
the spare stage on it, signed off as ``nfa_cluster_eco3``, with the
project's own scripts, the spare reach, the views, the hand-off and its
readback. It started at 03:33:29 and ended after 11,970 s
(3 h 20 min), on 15 cores. A development build ran the new top's stages
and sign-off first; its new top's DEF, netlist, SPEF and scan chain report
are byte for byte those of this run. A test-command run in another clean
clone (four jobs) shared the machine from 04:34 to 05:27.

.. code-block:: text

   ok    sources (2 s)
   ok    tile-layout (121 s)
   ok    tile-eco1-layout (53 s)
   ok    tile-spares-layout (33 s)
   ok    tile-eco1-scope (36 s)
   ok    tile-signoff (1632 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (13 s)
   ok    cluster-layout (265 s)
   ok    tile-spares-signoff (2689 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-signoff (2700 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (13 s)
   ok    tile-spares-views (12 s)
   ok    cluster-eco3-layout (461 s)
   ok    eco3-spare-reach (16 s)
   ok    eco3-spare-reach-probe (17 s)
   ok    cluster-eco3-signoff (3393 s)
         SIGNOFF PASS nfa_cluster_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    cluster-eco3-views (19 s)
   ok    eco3-flat-timing (101 s)
   ok    eco3-flat-timing-flow-extraction (103 s)
   FAIL  eco3-flat-clock (31 s)
   ok    eco3-flat-clock-fast (31 s)
   FAIL  eco3-flat-clock-flow-extraction (29 s)
   ok    eco3-flat-clock-flow-extraction-fast (31 s)
   ok    eco3-layout-checks (28 s)
   ok    hand-off-eco3 (660 s)
   ok    eco3-power-report (886 s)
   ok    eco3-ir-report (15 s)
   ok    eco3-sim-reset-x (6 s)
   ok    eco3-sim-scan-tile (28 s)
   ok    eco3-sim-scan-cluster (47 s)
   ok    eco3-sim-bist-cluster (47 s)
   ok    eco3-extraction-compare (123 s)
   ok    eco3-hand-off-readback (4488 s)
   failed steps: eco3-flat-clock eco3-flat-clock-flow-extraction 
   31 passed, 2 failed

Every configuration gives SIGNOFF PASS: the tile's three (release 1.2's,
ECO 1's and the spares') and ``nfa_cluster_eco3`` (30 checks passed), the
last with its frozen check against the new run's own top before the spare
stage and its goals. The two failed steps are the flat clock reports at SS,
on the sign-off parasitics and on the flow's extraction (section Flat clock
of the new top); both flat clock limits stand in ``signoff/pending``. The
new top's views repeat release 1.2's abstract byte for byte.

Figures of release 1.6
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.5 (run of 3f5b651)
     - Release 1.6 (this run)
   * - tile sign-off: setup at SS, hold at FF
     - +69.3 ps, +7.5 ps
     - +69.3 ps, +7.5 ps
   * - top sign-off: setup at SS, hold at FF
     - +91.3 ps, +15.5 ps
     - +48.9 ps, +12.9 ps
   * - spare stage: cells added, removed, resized, moved
     - 3,165, 0, 0, 0 (release 1.4)
     - 3,135, 0, 0, 0
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +59.23 ps, +7.45 ps
     - +48.57 ps, +7.45 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +64.60 ps, +7.45 ps
     - +38.86 ps, +7.45 ps
   * - flat timing, shift mode at SS
     - +4,868.2 ps
     - +4,740.5 ps
   * - flat clock at SS, sign-off parasitics
     - 619.5 ps, 106.4 ps (fail, pending)
     - 635.6 ps, 112.5 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 568.9 ps, 89.9 ps
     - 595.9 ps, 109.8 ps (skew fails)
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 411.9 ps, 80.8 ps and 353.2 ps, 71.1 ps
     - 425.9 ps, 94.9 ps and 378.1 ps, 87.0 ps
   * - flops behind clock gates, flat
     - 98.95%
     - 98.95% (59,634 of 60,265), 241 spare flops tied and left out
   * - idle and two-tile power at SS, full load of standard cells
     - 10.5%, 29.6%, 31.5 mW
     - 10.8%, 29.9%, 32.1 mW
   * - IR at 1.25 times full load, VDD and VSS
     - 2.04%, 2.02%
     - 1.98%, 2.51%
   * - spare reach, tile and top
     - 15.88 um, 17.04 um
     - 15.88 um, 16.55 um (one gate given apart at 43.52 um)
   * - hand-off readback, tile and top
     - 0.71 ps, 1.07 ps
     - 0.71 ps, 1.05 ps

Flat clock of the new top
-------------------------

The new run of the top misses the flat clock skew on the flow's extraction,
which stood in for the sign-off parasitics in releases 1.2 to 1.5 and met
both limits there (568.9 ps and 89.9 ps). On the flow's extraction at SS the
latest clock pin is ``u_swap_ctrl.op_flow[7]`` at 595.9 ps and the earliest
a flop of tile 3 at 473.8 ps, so the skew with the common path credited is
109.8 ps against 100 ps; the insertion, 595.9 ps, stays under 600 ps.

.. code-block:: text

   flat_clock: nfa_cluster core_clk SS top     6068   523.8  534.1  567.5  43.8  482.1  595.9  113.8
   flat_clock: nfa_cluster core_clk SS u_tile3 6712   519.9  532.5  546.9  27.0  473.8  574.2  100.5
   flat_clock: nfa_cluster core_clk SS u_tile4 6712   530.0  542.6  556.9  27.0  483.1  584.8  101.7
   flat_clock: nfa_cluster core_clk SS insertion 595.900 ps, skew 109.8 ps with the common path credited

Two things set it, both in the top's clock after routing:

* The 43 registers of the swap controller below its work gate
  (``u_swap_ctrl.u_work_gate``) arrive at 595.5 to 595.9 ps, late-derated,
  where every other register of the top arrives by 581.0 ps. Their leaf
  buffers ``clkbuf_leaf_3__11755_`` and ``clkbuf_leaf_4__11755_`` stand some
  45 um from the gate's subtree root ``clkbuf_0__11755_``, whose net carries
  165 um of wire, and their inputs see 106 ps of slew. The post-route balance
  sized both leaves up to ``BUFx16f`` before routing them again, which by
  its estimate gave their registers 555.7 and 557.6 ps against its 556.7 ps
  target; on the routed wires they came out at 595.8 ps, about 38 ps later,
  behind the larger input pins on the long net. The stage's own report after
  routing gives it (``top registers and SRAMs at 549.8 to 595.8 ps against
  a target of 556.7 ps``; release 1.2: 536.8 to 567.4 ps against 545.1 ps)
  but does not act on it, and its rule for a long wire covers register
  clock pins over 60 ps of slew, not the inputs of leaf buffers.
* The tile pins arrive in two bands, 320.4 to 322.7 ps in the south row and
  328.4 to 330.9 ps in the north row (release 1.2: 311.5 to 314.0 ps). The
  balance took the north band buffer down to ``BUFx10``, which moved its
  pins from 308.1 to 327.4 ps against the south band's 322.0 ps, and the
  other sizes miss by more. A tile pin buffer is given only to a tile over
  10 ps ahead, so the south tiles keep their 6 to 9 ps lead.

Without the work gate's registers the latest pin would be a flop of tile 4
at 584.8 ps and the skew about 99 ps; with the south tiles brought to the
north band as well, about 92 ps.

The long net is a detour. The pins of ``clknet_0__11755_`` span 61.7 um
between their centres, over the 60 um under which the balance holds a net
below M6, and the balance routed it again, with no layer rule, together
with the other nets it changed.
In a trial session on this run's new top, outside the build, routing that
one net again alone gave 85 um of wire, 41 ps of slew at the leaf inputs
and the top's latest register at 581.0 ps, the dispatcher's; sizing the
two leaves or the subtree's root instead, or a buffer on the branch, gave
592.4 ps at best. The balance already routes a trunk or H-tree net once
more when the router lengthened it; the same rule for every clock net that
it changed, and a stage that matches the two tile bands, with hold
repaired after them, are the next step. Neither is in this run.

Not run
-------

The flat checks at TT and the protocol models. The top's sign-off ran the
bench's ``directed`` run, which ends with the ``late_disable`` cases, on the
synthesized and the final netlist from four start states each, and it
passed. The sign-off configurations of releases 1.2 to 1.5's
tops are not run by ``make signoff`` any more; their last run is the
release 1.5 run.
