Release 1.6 second sign-off run
===============================

The first release 1.6 run (run record Release 1.6 sign-off run, of
8df2343) left the new top's flat clock skew at 109.8 ps on the layout
flow's extraction, over the 100 ps limit, for two causes in the flow's
clock balance after routing. Commit e3e602c changes the balance for both:
the H-tree's two band buffers are sized together for the least spread of
the tile pins, where only the early band's buffer was sized down before,
and a clock net of the balance that its routing lengthened by more than a
tenth plus 10 um is routed once more alone. The new top's clock changed,
the spare stage then placed 210 groups where it had placed 209, and commit
84cbcba sets the sign-off configuration's goals to them.

One ``make signoff`` run built release 1.6 from a clean checkout of commit
84cbcba, with an empty build folder: release 1.4's tile (release 1.2's
flow, ECO 1 and the spare stage, each signed off), release 1.2's top for
its abstract alone, and the new run of the top on ECO 3's patched RTL with
the spare stage on it, signed off as ``nfa_cluster_eco3``, with the
project's own scripts, the spare reach, the views, the hand-off and its
readback. It started at 08:41:58 and ended after 9,493 s (2 h 38 min),
on 15 cores. A development build ran the new top's stages and sign-off
first, whose sign-off failed only its ``cells_added`` goal (3,150 against
3,135) before 84cbcba; its new top's DEF, netlist and SPEF and the scan
chain report are byte for byte those of this run, and release 1.2's top is
byte for byte that of the first release 1.6 run. A test-command run in
another clean clone (four jobs) shared the machine from 09:36 to 10:20,
and a trial session of the design review (four threads) for some minutes
during the readback.

.. code-block:: text

   ok    sources (2 s)
   ok    tile-layout (116 s)
   ok    tile-eco1-layout (46 s)
   ok    tile-spares-layout (28 s)
   ok    tile-eco1-scope (34 s)
   ok    tile-signoff (1286 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (10 s)
   ok    cluster-layout (201 s)
   ok    tile-spares-signoff (2048 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-signoff (2087 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (10 s)
   ok    tile-spares-views (9 s)
   ok    cluster-eco3-layout (397 s)
   ok    eco3-spare-reach (16 s)
   ok    eco3-spare-reach-probe (16 s)
   ok    cluster-eco3-signoff (2813 s)
         SIGNOFF PASS nfa_cluster_eco3: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    cluster-eco3-views (13 s)
   ok    eco3-flat-timing (68 s)
   ok    eco3-flat-timing-flow-extraction (81 s)
   FAIL  eco3-flat-clock (29 s)
   ok    eco3-flat-clock-fast (32 s)
   ok    eco3-flat-clock-flow-extraction (30 s)
   ok    eco3-flat-clock-flow-extraction-fast (30 s)
   ok    eco3-layout-checks (26 s)
   ok    hand-off-eco3 (529 s)
   ok    eco3-power-report (611 s)
   ok    eco3-ir-report (13 s)
   ok    eco3-sim-reset-x (5 s)
   ok    eco3-sim-scan-tile (23 s)
   ok    eco3-sim-scan-cluster (33 s)
   ok    eco3-sim-bist-cluster (37 s)
   ok    eco3-extraction-compare (95 s)
   ok    eco3-hand-off-readback (3424 s)
   failed steps: eco3-flat-clock 
   32 passed, 1 failed

Every configuration gives SIGNOFF PASS: the tile's three (release 1.2's,
ECO 1's and the spares') and ``nfa_cluster_eco3`` (30 checks passed), the
last with its frozen check against the new run's own top before the spare
stage and its goals (3,150 cells added, none removed, resized or moved,
723 nets moved aside). The failed step is the flat clock report at SS on
the sign-off parasitics, which misses both limits for the sign-off
command's extraction of the wide clock wires (section Clock of the new
top); both flat clock limits stand in ``signoff/pending`` with that
reason. On the flow's extraction, which stands in, the flat clock passes
at SS and FF. The new top's views repeat release 1.2's abstract byte for
byte.

Figures of release 1.6
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - First run (8df2343)
     - This run
   * - tile sign-off: setup at SS, hold at FF
     - +69.3 ps, +7.5 ps
     - +69.3 ps, +7.5 ps
   * - top sign-off: setup at SS, hold at FF
     - +48.9 ps, +12.9 ps
     - +48.8 ps, +14.0 ps
   * - spare stage: groups, cells added, removed, resized, moved
     - 209, 3,135, 0, 0, 0
     - 210, 3,150, 0, 0, 0
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +48.57 ps, +7.45 ps
     - +48.51 ps, +7.45 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +38.86 ps, +7.45 ps
     - +38.78 ps, +7.45 ps
   * - flat timing, shift mode at SS (sign-off parasitics)
     - +4,740.5 ps
     - +4,740.0 ps
   * - flat clock at SS, sign-off parasitics
     - 635.6 ps, 112.5 ps (fail, pending)
     - 634.0 ps, 111.4 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 595.9 ps, 109.8 ps (skew fails)
     - 581.6 ps, 91.4 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 425.9 ps, 94.9 ps and 378.1 ps, 87.0 ps
     - 424.0 ps, 92.9 ps and 356.0 ps, 65.4 ps
   * - clock slew at TT, top
     - 34.85 ps
     - 34.87 ps
   * - flops behind clock gates, flat
     - 98.95% (59,634 of 60,265), 241 spare flops tied and left out
     - 98.95% (59,634 of 60,265), 242 spare flops tied and left out
   * - idle and two-tile power at SS, full load of standard cells
     - 10.8%, 29.9%, 32.1 mW
     - 10.8%, 29.9%, 32.1 mW
   * - IR at 1.25 times full load, VDD and VSS
     - 1.98%, 2.51%
     - 1.98%, 2.51%
   * - spare reach, tile and top
     - 15.88 um, 16.55 um (one gate given apart at 43.52 um)
     - 15.88 um, 16.79 um (one gate given apart at 43.52 um)
   * - hand-off readback, tile and top
     - 0.71 ps, 1.05 ps
     - 0.71 ps, 1.05 ps

Clock of the new top
--------------------

The balance's lines for the new top (``tools/logs/eco3-layout.txt``) show
both changes. The south band buffer became a ``BUFx16f`` and the north one
a ``BUFx12``, from ``BUFx24`` each; in the first run the north one alone
became a ``BUFx10``, which moved its pins 19 ps. The work gate's subtree net
``clknet_0__11755_``, three of whose five leaves the balance sized up
(leaf 1 to ``BUFx24``, leaf 3 to ``BUFx12f`` and leaf 4 to ``BUFx16f``),
came out of its routing at 167.4 um against 75.6 um before it, as in the
first run, and was routed again alone to 87.8 um. After the balance the tile pins
arrive at 324.1 to 327.5 ps (320.2 to 330.6 ps in the first run) and the
top's registers and SRAMs at 548.9 to 580.9 ps (549.8 to 595.8 ps), on
the flow's extraction at SS.

On the flow's extraction the flat clock report gives:

.. code-block:: text

   flat_clock: nfa_cluster core_clk SS top        6068        -    522.9    533.2    553.3     30.5      480.3      581.0    100.7
   flat_clock: nfa_cluster core_clk SS u_tile0    6712    312.6    525.1    537.7    552.1     27.0      478.6      579.7    101.1
   flat_clock: nfa_cluster core_clk SS all       59776        -    522.9    537.0    553.9     31.0      477.3      581.6    104.3
   flat_clock: nfa_cluster core_clk SS insertion 581.562 ps, skew 91.4 ps with the common path credited, 104.3 ps without, 31.0 ps nominal

The tile pins lie within 3.2 ps of each other there (311.5 to 314.7 ps
nominal), and the latest register is a tile flop at 581.6 ps. On the
sign-off parasitics the same tile pins read 344.4 to 360.8 ps, 33 to 46 ps
later and 16.4 ps apart, the south band the later, and the top's
registers 555.4 to 584.8 ps (522.9 to 553.3 ps):

.. code-block:: text

   flat_clock: nfa_cluster core_clk SS top        6068        -    555.4    565.2    584.8     29.5      508.3      614.1    105.7
   flat_clock: nfa_cluster core_clk SS u_tile2    6712    360.8    576.8    589.6    603.8     27.0      521.8      634.0    112.2
   flat_clock: nfa_cluster core_clk SS u_tile6    6712    344.4    558.4    571.1    585.3     27.0      504.7      614.6    109.9
   flat_clock: nfa_cluster core_clk SS insertion 633.961 ps, skew 111.4 ps with the common path credited, 129.2 ps without, 48.4 ps nominal

The two extractions differ most on the trunk and H-tree's 0.16 um wires,
which the sign-off command's extraction takes at the default width, with
3.2 to 3.9 times the resistance that the flow's extraction gives them (run
record Sign-off extraction of the wide clock rule; this run's
``eco3-extraction-compare``). The other nets agree within 1% in resistance,
and the flow's extraction gives them 8.5% more capacitance, which makes its
figures later, not earlier. The worst pair there is tile 2's latest flop
against a register of the configuration controller at 508.3 ps, early
derated. In releases 1.4 and 1.5 the same report read 619.5 ps and
106.4 ps.

Not run
-------

The flat checks at TT and the protocol models. The top's sign-off ran the
bench's ``directed`` run, which ends with the ``late_disable`` cases, on
the synthesized and the final netlist from four start states each, and it
passed. The sign-off configurations of releases 1.2 to 1.5's tops are not
run by ``make signoff``; their last run is the release 1.5 run.
