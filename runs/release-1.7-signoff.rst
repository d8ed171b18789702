Release 1.7 sign-off run
========================

Release 1.7 carries ECO 4: a flow reset waits for a beat of its flow in the
dispatcher's skid entry, and a beat of the flow taken in the cycle in which
the reset completes binds as unsaved (run record ECO 4 function checks).
The top is laid out again on the patched RTL, with a root buffer for each
band of the H-tree and the wide clock rule at 0.2 um spacing (run record
Clock of ECO 4's top).

One ``make signoff`` run built release 1.7 from a clean checkout of commit
14659c6, with an empty build folder: release 1.4's tile (release 1.2's
flow, ECO 1 and the spare stage, each signed off), release 1.2's top for
its abstract alone, and the new run of the top on ECO 4's patched RTL with
the spare stage on it, signed off as ``nfa_cluster_eco4``, with the
project's own scripts, the spare reach, the views, the hand-off and its
readback. It started at 13:32:42 and ended after 10,525 s (2 h 55 min), on 15 cores. A
development build ran the new top's stages first; its new top's DEF,
netlist and SPEF are byte for byte those of this run, and its sign-off
parasitics (``signoff run --only parasitics``) gave the same flat clock
figures. Release 1.2's top changed with the flow's clock changes, and its
LEF is byte for byte that of the second release 1.6 run. Two test-command
runs in other clean clones (three jobs from 13:33 to 14:35, four from 14:36
to 15:20), the design review's bench runs (four threads) and one trial of
the clock (four threads) shared the machine.

.. code-block:: text

   ok    sources (2 s)
   ok    tile-layout (104 s)
   ok    tile-eco1-layout (45 s)
   ok    tile-eco1-scope (30 s)
   ok    tile-spares-layout (34 s)
   ok    tile-signoff (1649 s)
         SIGNOFF PASS nfa_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   ok    tile-views (9 s)
   ok    cluster-layout (281 s)
   ok    tile-eco1-signoff (2449 s)
         SIGNOFF PASS nfa_tile_eco1: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-eco1-views (11 s)
   ok    tile-spares-signoff (2551 s)
         SIGNOFF PASS nfa_tile_spares: 28 passed; not applicable: macros, antenna, rebuilt, levels, faults, record
   ok    tile-spares-views (11 s)
   ok    cluster-eco4-layout (563 s)
   ok    eco4-spare-reach (13 s)
   ok    eco4-spare-reach-probe (15 s)
   ok    cluster-eco4-signoff (2788 s)
         SIGNOFF PASS nfa_cluster_eco4: 30 passed; not applicable: antenna, rebuilt, faults, record
   ok    cluster-eco4-views (17 s)
   ok    eco4-flat-timing (90 s)
   ok    eco4-flat-timing-flow-extraction (86 s)
   FAIL  eco4-flat-clock (29 s), see build/signoff-all/eco4-flat-clock.log
   ok    eco4-flat-clock-fast (29 s)
   ok    eco4-flat-clock-flow-extraction (26 s)
   ok    eco4-flat-clock-flow-extraction-fast (29 s)
   ok    eco4-layout-checks (24 s)
   ok    hand-off-eco4 (593 s)
   ok    eco4-power-report (758 s)
   ok    eco4-ir-report (15 s)
   ok    eco4-sim-reset-x (7 s)
   ok    eco4-sim-scan-tile (25 s)
   ok    eco4-sim-scan-cluster (38 s)
   ok    eco4-sim-bist-cluster (37 s)
   ok    eco4-extraction-compare (98 s)
   ok    eco4-hand-off-readback (3815 s)
   failed steps: eco4-flat-clock
   32 passed, 1 failed

Every configuration gives SIGNOFF PASS: the tile's three (release 1.2's,
ECO 1's and the spares') and ``nfa_cluster_eco4`` (30 checks passed), the
last with its frozen check against the new run's own top before the spare
stage and its goals (3,105 cells added, none removed, resized or moved,
775 nets moved aside). The failed step is the flat clock report at SS on
the sign-off parasitics, which misses both limits (section Clock of the
new top); both flat clock limits stand in ``signoff/pending`` with a tool
reason. On the flow's extraction, which stands in, the flat clock passes
at SS and FF. The new top's views repeat release 1.2's abstract byte for
byte.

Figures of release 1.7
----------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Release 1.6 (second release 1.6 run)
     - This run
   * - tile sign-off: setup at SS, hold at FF
     - +69.3 ps, +7.5 ps
     - +69.3 ps, +7.5 ps
   * - top sign-off: setup at SS, hold at FF
     - +48.8 ps, +14.0 ps
     - +26.0 ps, +15.9 ps
   * - spare stage: groups, cells added, removed, resized, moved; nets
       moved aside
     - 210, 3,150, 0, 0, 0; 723
     - 207, 3,105, 0, 0, 0; 775
   * - flat timing, sign-off parasitics: setup at SS, hold at FF
     - +48.51 ps, +7.45 ps
     - +25.46 ps, +7.41 ps
   * - flat timing, flow's extraction: setup at SS, hold at FF
     - +38.78 ps, +7.45 ps
     - +32.86 ps, +7.45 ps
   * - flat timing, shift mode at SS (sign-off parasitics)
     - +4,740.0 ps
     - +4,756.4 ps
   * - flat clock at SS, sign-off parasitics
     - 634.0 ps, 111.4 ps (fail, pending)
     - 636.2 ps, 123.1 ps (fail, pending)
   * - flat clock at SS, flow's extraction
     - 581.6 ps, 91.4 ps
     - 562.4 ps, 93.6 ps
   * - flat clock at FF, sign-off parasitics and flow's extraction
     - 424.0 ps, 92.9 ps and 356.0 ps, 65.4 ps
     - 428.2 ps, 88.4 ps and 359.6 ps, 79.9 ps
   * - clock slew at TT, top
     - 34.87 ps
     - 38.03 ps
   * - flops behind clock gates, flat
     - 98.95% (59,634 of 60,265), 242 spare flops tied and left out
     - 98.95% (59,634 of 60,265), 239 spare flops tied and left out
   * - idle and two-tile power at SS (TT), full load of standard cells
     - 10.8% (7.9%), 29.9% (27.5%), 32.1 mW
     - 10.3% (7.4%), 29.4% (27.1%), 31.9 mW
   * - IR at 1.25 times full load, VDD and VSS
     - 1.98%, 2.51%
     - 2.32%, 2.29%
   * - spare reach, tile and top
     - 15.88 um, 16.79 um (one gate given apart at 43.52 um)
     - 15.88 um, 18.09 um (three gates given apart, up to 43.66 um)
   * - coverage and mutants of the top
     - 100% of lines, 398 of 399 branches; 30 of 30 and 19 of 20
     - 100% of lines, 398 of 399 branches; 30 of 30 and 19 of 20
   * - hand-off readback, tile and top
     - 0.71 ps, 1.05 ps
     - 0.71 ps, 1.12 ps

The top's setup slack fell from +48.8 ps to +26.0 ps at SS. Its worst path
runs from ``m_res_ready`` into the result arbiter's ``last_pick``
registers, which had 79.9 ps in release 1.6 (whose worst path, at
+48.8 ps, ran from a beat FIFO's read pointer into the byte issue). The
port's budget counts from a tile register, and the top's registers aim at
an earlier target on the new clock; the path was not looked into further.

Clock of the new top
--------------------

The trunk and H-tree lines and the balance's lines for the new top are in
``tools/logs/eco4-layout.txt``. The two root nets came out at 82.4 um and
83.8 um, the band nets at 269.4 um and 267.5 um, and the balance took the
north band buffer from ``BUFx24`` to ``BUFx12f``, which brought the bands
to within 0.4 ps. The tile pins arrive at 302.2 to 307.2 ps and the top's registers
and SRAMs at 529.0 to 561.4 ps against a target of 537.2 ps, late-derated
on the flow's extraction at SS.

On the flow's extraction the flat clock report gives:

.. code-block:: text

   top        6068        -    503.9    513.4    534.8     30.9      456.4      561.6    105.1
   u_tile0    6712    295.4    508.6    521.3    535.6     27.0      462.5      562.4     99.9
   all       59776        -    502.4    517.2    535.6     33.2      456.4      562.4    105.9
   insertion 562.366 ps, skew 93.6 ps with the common path credited, 105.9 ps without, 33.2 ps nominal

The tile pins lie within 4.7 ps of each other there (290.7 to 295.4 ps
nominal). On the sign-off parasitics they read 340.2 to 362.1 ps, 47 to
67 ps later and 21.9 ps apart, tiles 0 and 1 the latest, and the top's
registers 551.7 to 583.4 ps:

.. code-block:: text

   top        6068        -    551.7    561.2    583.4     31.7      498.2      612.5    114.4
   u_tile0    6712    362.1    578.9    591.8    605.9     27.0      523.1      636.2    113.1
   u_tile7    6712    342.0    555.8    568.5    582.7     27.0      500.9      611.9    111.0
   insertion 636.231 ps, skew 123.1 ps with the common path credited, 138.1 ps without, 54.2 ps nominal

Timed in OpenSTA with the tile's view, the south-west pair buffer's net
takes 31.0 ps to tile 0's pin on the sign-off parasitics against 14.5 ps
on the flow's extraction, and 20.8 ps against 10.6 ps from the south-east
pair to tile 2. Its route to tile 0 dips 5.8 um down the channel beside the
tile and back, and the resistance along that path is 1,470 ohm on the
sign-off parasitics (432 ohm on the flow's), against 1,151 to 1,272 ohm for
the other tile pins. The sign-off command's extraction takes the wide
wires at the default width (``eco4-extraction-compare``: 3.07 to 3.91 times the flow's resistance
and 0.54 to 0.65 times its capacitance on the trunk and H-tree nets, other
nets within 0.7% in resistance), so a
jog on one branch costs several times more there than the flow's
extraction shows, and the balance, which reads the flow's, cannot see it.
Both figures on the sign-off parasitics are worse than release 1.6's
(634.0 ps and 111.4 ps), and neither reaches the 619.5 ps and 106.4 ps of
releases 1.4 and 1.5.

Not run
-------

The flat checks at TT and the protocol models. The top's sign-off ran the
bench's ``directed`` run, which ends with the ``late_disable`` and
``reset_skid`` cases, on the synthesized and the final netlist, and it
passed. No mutant of the sign-off's draw lies in ECO 4's new terms. The
sign-off configurations of releases 1.2 to 1.6's tops are not run by
``make signoff``; their last runs are the release 1.5 run and the second
release 1.6 run.
