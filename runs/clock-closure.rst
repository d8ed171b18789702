Clock insertion across the hierarchy
====================================

The flat clock report of the first pass missed both limits of the
specification's clocking section: 646.1 ps of late-derated insertion and
123.8 ps of skew at SS, against 600 ps and 100 ps
(``cluster-first-pass.rst``). This record gives the breakdown of that
insertion, the three attempts at a shorter tree, and what was kept.

Skew with the common path credited
----------------------------------

The specification derives the skew limit with the derate of the common clock
path removed, while the report took the latest late arrival less the earliest
early arrival over all sinks. ``scripts/flat_clock.tcl`` now walks the tree
from the port and takes, for the worst pair of sinks, the late arrival of one
less the early arrival of the other, less the derate difference at their last
common pin, as the timer does for a path (``flat-clock-and-hold.rst`` has the
cross-checks and the failing runs). On the first-pass layouts it reads
93.3 ps, so only the insertion misses.

Where the insertion goes
------------------------

Nominal arrivals at SS on the first-pass layouts, from the port with its
driving cell:

.. list-table::
   :header-rows: 1

   * - Segment
     - Plan (ps)
     - Measured (ps)
   * - trunk, port to the root at the spine's centre, 5 BUFx24 at 120 um
     - 140
     - 223
   * - tree, root to the tile clock pins, three buffer levels
     - 210
     - 150
   * - tile tree, pin to flops
     - 190
     - 205 to 233
   * - latest flop
     - 540
     - 615.3 (646.1 derated)

The tile's tree is the part over its plan. 4,454 of the tile's 6,712 flops
are configuration words, and each sits behind two gates, the configuration
gate (``u_cfg.u_config_gate``) and its word's gate. The latest tile flop is
a configuration bit, whose path on the routed tile is the gate at the pin
(31 ps), two buffer levels to the 272 word gates (76 ps), the word gate
(25 ps) and two buffer levels to the word's 16 flops (77 ps), which lie
60 um apart at the median because each bit is placed near the state logic
that reads it. The tree builder balances every other branch of the tile to
that path, so the working logic, whose flops sit behind the root gate and a
unit gate, arrives within 27 ps of it.

Attempt 1: the tile's tree
--------------------------

Each variant was judged by the tile's clock tree step alone, on the placed
tile, at SS with placement parasitics (latest flop, ps):

.. list-table::
   :header-rows: 1

   * - Variant
     - Latest
   * - as built
     - 260.8
   * - unit gates on the ungated clock, the root enable ANDed into each
     - 264.5
   * - every gate in LVT
     - 261.6
   * - no BUFx4 in the tree
     - 263.3
   * - slew aim 30 ps
     - 277.5
   * - smaller sink clusters (12 sinks, 30 um)
     - 282.4
   * - word gates ICGx4 driving their flops without buffers
     - 272.8

A single gate level for the working logic (an RTL change, with each unit
gate taking the root gate's enable beside its own) took nothing off,
because the configuration words set the tile's insertion. Those words
would need their gates on the ungated clock, which clocks 2,176 word gates
in every cycle: about 0.5 mW a tile at SS by the gates' clock-pin load and
the wire, which puts idle at about 20% of full load against the 15% limit
(full load 35.3 mW, ``power-ir.rst``). The RTL change was not kept, and the
RTL stays at its frozen commit.

Attempt 2: the trunk
--------------------

The trunk's BUFx24 stages spent 37 ps in the cell and 15 ps in 120 um of
wire. Longer spans on a wider wire cut the number of stages. Each variant
was a full build of the top from its placement with the first-pass tile,
timed flat with the flow's own extraction (ps; the flow's extraction reads
about 8 ps under sign-off's):

.. list-table::
   :header-rows: 1

   * - Trunk
     - Tile pin (nominal)
     - Insertion
     - Skew, credited
     - Spread, nominal
   * - 5 stages of 120 um, default width (as built)
     - 372.7
     - 638.3
     - 92.0
     - 42.0
   * - 3 stages of 213 um, default width
     - 368.8
     - 661.0
     - 116.7
     - 62.3
   * - 3 stages of 213 um, 0.16 um wide, 0.072 um spacing
     - 337.3
     - 609.2
     - 103.5
     - 48.3
   * - the same, with the tile's views of attempt 3
     - 354.0
     - 631.8
     - 109.9
     - 54.5
   * - 4 stages of 160 um, 0.16 um wide
     - 363.8
     - 632.1
     - 97.0
     - 44.9
   * - 3 stages of 213 um, spacing 0.096 um only
     - 371.0
     - 666.1
     - 119.8
     - 65.2

The wide trunk took up to 35 ps off the tile pins, but the router took its
span over the SRAM row on detours of 80 to 150 um around the spine's buses
on M6, so the gain moved by 20 ps from build to build. A shorter trunk also
leaves less of the insertion common to every pair, so the credited skew
rose over the limit in every variant that shortened the insertion. The tree
builder's own settings (BUFx24 in its tree, full-width rules on every
level, a 20 ps skew aim, evening out after the tree) gave 609 to 663 ps.

Attempt 3: own branches to the tile columns
-------------------------------------------

One buffer for each half of the die and one for each tile column, on the
wide wire, with the tree builder growing the rest from the four column taps,
gave 745.0 ps of insertion and 169.1 ps of skew. Each BUFx24 drove two wide
branches of 130 to 170 um and spent 50 to 65 ps in the cell, and the tree
builder no longer balanced the column taps against each other. The tree
builder also balances the top's registers against the tile pins through the
tile's model: a copy of the views whose latest clock path was set to the
mean of the earliest and latest made it delay the tile pins by 29 ps, and
the insertion rose to 670.3 ps.

Skew after the top's repeaters
------------------------------

With the layout tool's crosstalk buffering off at the top
(``cluster-repeaters.rst``), the top kept 18,147 of its 41,872 repair
buffers, and the tree builder grew a different tree on the new placement.
Its H-tree for the top's 6,071 sinks took one more buffer level with a
fanout of one below the root, the tile pins moved 35 to 55 ps later, and
the four tiles nearest the root (``u_tile2``, ``u_tile3``, ``u_tile6``,
``u_tile7``) took their clock 13 to 19 ps before the other four on routed
wires. Their first flops then came 16 ps ahead of the top's earliest, and
the credited skew rose over the limit again. Each build below is the top
from its placement with the tile of commit 103d317, timed flat with the
flow's own extraction (ps):

.. list-table::
   :header-rows: 1

   * - Build
     - Tile pins (nominal)
     - Insertion
     - Skew, credited
     - Spread, nominal
   * - crosstalk buffering on, as in the first pass
     - 372.7 (mean)
     - 634.8
     - 92.3
     - 40.9
   * - crosstalk buffering off (103d317)
     - 407.2 to 426.1
     - 705.8
     - 117.8
     - 57.6
   * - crosstalk buffering on for the tree step only
     - 407.8 to 427.8
     - 701.7
     - 113.1
     - 53.0
   * - leaf buffers resized on extracted wires after routing, hold repaired
     - 411.2 to 433.6
     - 704.8
     - 111.2
     - 51.2
   * - a buffer at the four early tiles' clock pins after routing (kept)
     - 419.9 to 432.3
     - 705.8
     - 104.6
     - 45.6

The tree step's own log shows the same tree with and without the crosstalk
buffering in that step (554 buffers, 17 levels, the same fanouts), so the
setting changes the tree only through the placement. The tile pins'
arrivals at the tree step, on placement estimates, spread over 9 ps, and
the global route's estimates ranked the tiles in another order than the
routed wires, so neither can place a correction. After detailed routing the
flow now extracts the wires, and each tile more than 10 ps ahead of the
latest one gets a buffer at its clock pin (``flow/nfa_cluster/clock_balance.tcl``).
A buffer there adds about 20 ps at SS. The leaf net is routed again, but
its end moves by only a micron or so, so the delay added after the reroute
matched the one sized on the extracted wires within 2 ps.
Resizing the leaf buffers instead changed their routes, overshot one tile by
14 ps, and needed 668 hold buffers on the extracted wires, so it was not
kept. The flat setup and hold figures were the same before and after the
pin buffers (func at SS +56.52 ps and +27.99 ps, at FF hold +7.62 ps).

What remains is the top's own tree. Its registers spread from 630.4 to
672.2 ps nominal, and their worst pair alone gives 99.3 ps of credited
skew, because only the trunk (222.6 ps) is common to every pair. The pin
buffers cannot lower that, and the four later tiles' first flops now set
the earliest arrival. The skew therefore stays open in
``signoff/pending`` with its figure from the last sign-off run.

Clock slew at the far registers
-------------------------------

The release run's top failed its clock check at TT on two pins, with
61.39 ps of slew against 60 ps at ``u_swap_ctrl.rest_waiting[1]`` and
``u_swap_ctrl.save_start[2]``. Both hang on the gated leaf
``clknet_leaf_2__11737_``, whose BUFx12 sits at (311, 148) among 21
registers, while repair after the tree had left these two at (270, 150),
41 um away. The edge at the end of that wire read 69.7 ps at SS on the
flow's extracted wires (59.8 ps at TT), and the two registers were also the
top's latest sinks.

.. code-block:: text

   NET clknet_leaf_2__11737_   Wire capacitance: 23.34   Number of loads: 23
   clkbuf_leaf_2__11737_/Y output (BUFx12_ASAP7_75t_L) (311, 148)
   u_swap_ctrl.rest_waiting[1]$_DFF_P_/CLK input (SDFHx4_ASAP7_75t_L) (270, 150)
   u_swap_ctrl.save_start[2]$_DFF_P_/CLK input (SDFHx1_ASAP7_75t_R) (270, 149)

The clock balance stage after detailed routing now looks at every register
clock pin on the extracted wires. Where the slew at SS exceeds 60 ps, which
came to about 52 ps at TT here, the far registers of that leaf get a copy of
the leaf buffer placed at their centre and fed from the leaf's input. Here
the leaf's input comes from the branch buffer ``clkbuf_0__11737_`` at
(270, 144), 6 um from the two registers, so no long wire stays in their
clock path. The copy (``clock_far_130076``, a BUFx12 legalized at (266.7,
151.7)) sees 29.7 ps of slew at its input, and the two registers now take
their clock at 657 ps at SS against 678 ps for the leaf's other registers
(flow extraction, with derates). The new buffer is legalized alone and its three nets are routed again with the tile
pin buffers. The stage then extracts the wires once more, reports the tile
pins and the largest register clock slew, and fails if the slew is still over
60 ps at SS or the tile pins spread over 20 ps. This also answers cases C3 and
C7 of the design review's section on the tile pin buffers.

The paths through the two registers had room for the earlier clock: setup
into them kept 297 ps at SS and hold out of them 58.8 ps at FF before the
change. Taking the long wire off the leaf made its 21 other registers a few
ps earlier, and the top's worst setup path, which now ends at one of them
(``u_swap_ctrl.ctx_rest_flow[7]``), lost 11 ps.

.. list-table::
   :header-rows: 1

   * - Build
     - Clock slew at TT
     - Flat insertion
     - Flat skew, credited
     - Top setup at SS
     - Top hold at FF
   * - release run (e07d065)
     - 61.39 ps, 2 pins over
     - 709.0 ps
     - 106.1 ps
     - +75.8 ps
     - +6.94 ps
   * - far registers on a copy of their leaf (c91406d)
     - 41.99 ps
     - 707.9 ps
     - 99.3 ps
     - +64.6 ps
     - +6.94 ps

The second row comes from a trial build of c91406d, timed by the sign-off
command's ``slack`` and ``clocks`` checks alone at both levels and by
``make flat-clock`` on their parasitics. The stage's own lines from that
build:

.. code-block:: text

   [INFO FLW-0975] 2 registers of clknet_leaf_2__11737_ with up to 69.7 ps of clock slew moved to a copy of clkbuf_leaf_2__11737_ at (270.1, 149.6)
   [INFO FLW-0973] 5 clock buffers added, 11 nets routed again
   [INFO FLW-0976] tile clock pins at 438.4 to 452.0 ps, largest register clock slew 53.3 ps at u_ctx_store.save_beat[238]$_DFF_P_/CLK

The flat skew's worst pair is now ``u_swap_ctrl.op_flow[2]`` late at
702.2 ps against a flop of ``u_tile1`` early at 572.6 ps, with 30.3 ps of
derate credited on the trunk, so the limit of 100 ps is met with 0.7 ps to
spare. The insertion is set by the SRAM test register
``u_ctx_store.u_ctx_mem1.test_addr[1]`` at 707.9 ps and stays open.

What was kept
-------------

The copies of a leaf buffer beside its far registers are kept, with the
measurement after the reroute. The tile's timing views are now written
without the SDC's derates, which
the top's SDC applies to the model's arcs once more. With the first-pass
trunk, that build read 634.8 ps of insertion and 92.3 ps of credited skew
(40.9 ps nominal spread). The trunk and the tree stay as built. The
insertion limit stays open in ``signoff/pending`` with its figure from the
last sign-off run, because meeting it needs the tile's configuration words
behind one gate level, which the idle power limit rules out, or a tile tree
that reaches 4,454 scattered flops in under 190 ps through two gates.

Not done: the wide trunk was not taken through sign-off's DRC, and the
column branches were judged on one build only.

Designed distribution
---------------------

Release 1.1 missed only the insertion limit: 707.9 ps against 600 ps, with
the tile pins at 438 to 452 ps (late-derated, flow extraction) behind five
trunk buffers of BUFx24 at 120 um spans and a grown tree. The trials below
replaced the top's tree to the tile pins by a placed structure
(``flow/nfa_cluster/clock_trunk.tcl``) and then balanced the top's own tree
against the tile flops on routed wires (``flow/nfa_cluster/clock_balance.tcl``).
Each was built from the release placement through detailed routing and
judged by ``make flat-clock`` on the flow's extraction, with the release
tile. Insertion and skew are late-derated at SS. The tile pins are the flat
report's nominal entries, except in the first two rows, which give the
flow's own derated figures.

The first H-tree kept four trunk buffers on the centre line and let the
tree builder put its root buffer between the trunk and the H-tree. Its tile
pins came at 419 to 431 ps, no better than before. The extracted wires show
why:

.. code-block:: text

   clock_trunk_120951   in  55.8  out  98.0   wire 207.0 um  (122 um apart)
   clock_trunk_220950   in 116.5  out 165.5   wire 211.5 um  (129 um apart)
   clock_tile_root      in 247.0  out 280.3   (after the tree builder's root buffer)
   u_tile0/core_clk     430.5 ps, 62.9 ps of slew

The wide wire itself was fast (9 ps for a 145 um span, about 3.4 ohm a
micron against 11.9 at the default width), but each BUFx24 cost 40 to 55 ps
and there were eight in series. The router also took the centre-line spans
down under the SRAM row and back up, 85 um longer than their pins' box,
because both ends lay on the same line. The kept trunk has two buffers, one
beside the port and one midway on the straight line to the root, so each
span can be routed monotone through the west strip and the south band, and
the H-tree's root and the top tree's own root buffer both hang on the
second trunk net. The spans then came out at 196 to 197 um for 196 um apart.

.. list-table::
   :header-rows: 1

   * - Build
     - Tile pins
     - Top's registers, nominal
     - Insertion
     - Skew, credited
   * - release 1.1 (a51c774)
     - 438 to 452
     - 630 to 672
     - 707.9
     - 99.3
   * - H-tree behind four trunk buffers
     - 419 to 431
     - 657 to 673
     - 716.4 (tree step)
     - 90.7 (tree step)
   * - two trunk buffers, own top root (1335ea4)
     - 298 to 307
     - 464 to 517
     - 572.6
     - 136.9
   * - the same, top's tree held to 25 ps
     - 300 to 312
     - 487 to 541
     - 577.7
     - 118.2
   * - top leaves delayed on global routes
     - 305 to 314
     - 525 to 571
     - 599.0
     - 119.6
   * - top leaves delayed on extracted wires, repair after (5206cfd)
     - 308 to 313
     - 518 to 545
     - 579.5
     - 95.3

With its own root the top's tree no longer waits for the tiles, and its
registers came 50 ps before the tile flops, so the insertion met the limit
and the skew broke it. A buffer chain at the top root to make up the
difference moved the tree builder's tree by 96 ps instead of the 30 ps that
the chain takes, because the tree it grew from a weak driver was another
tree. Holding the tree builder to 25 ps of skew moved the top 20 ps later,
but its registers still spread over 54 ps after routing: on placement
estimates they lay within 23 ps, and on routed wires the west strip came
some 40 ps before the registers among the SRAMs at the centre. Building the
tree without timing spread them over 97 ps, and copies of the clock gates
and zero useful skew changed nothing.

Delaying the early leaves on global-route estimates overshot: those
estimates put the centre 70 ps after the west strip, twice what the routed
wires showed, and the west strip ended 20 ps late. The kept stage waits for
detailed routing. On the extracted wires every leaf driver of the top whose
sinks lead the middle of the tile flops' band by over 7 ps gets up to three
sized delay buffers, the north band buffer of the H-tree is taken down to a
BUFx12f (the north pins led by 6 to 11 ps on every build), and setup and
hold are repaired on the new wires. Taking a pair buffer down instead left
94 ps of slew at the north tile pins, and aiming the leaves at the 99th
percentile of the top's own arrivals overshot to 101.8 ps of skew.

.. code-block:: text

   [INFO FLW-0984] tile pins at 317.8 ps, view clock paths 200.8 to 243.4 ps at 65.2 ps of slew, top leaves aim at 551.0 ps
   [INFO FLW-0981] 489 of 535 top leaves delayed toward 551.0 ps
   [INFO FLW-0982] clock_tile_north20947, now a BUFx12f_ASAP7_75t_L, moves its tile pins from 312.1 to 318.1 ps against 323.4 ps
   [INFO FLW-0973] 604 clock buffers added, 781 nets routed again
   [INFO RCX-0911] Round 1 kept: setup slack 52.394, total 0.000, hold slack 13.333, pins at or over limits 0.

The repair after the balance added about 1,000 hold buffers, which took the
top from 42,896 to 45,505 placed cells. The sign-off command's timing,
clock, electrical, equivalence and placement checks of that build passed
(setup +68.8 ps at SS, hold +13.3 ps at FF, clock slew 43.9 ps at TT). The
worst credited pair is still a tile's latest configuration bit against the
top's earliest register, so the skew keeps under 5 ps of margin.

The tile's own tree was tried in the same round (run record Clock tree
inside the tile): copies of the word gates at their registers brought the
latest register from 231.8 ps to 204.1 ps but widened the tile's spread, and
the tile keeps its tree. The figures of the release run are in run record
Release 1.2 sign-off run.

Balance both ways
-----------------

The release 1.2 run of c2e53ee missed both limits on both extractions
(run record Release 1.2 sign-off run): on its placement the tree builder,
held to 25 ps of skew, padded the top's tree so that its registers came at
570.5 to 613.7 ps against a target of 550.7 ps (late-derated, the stage's
own figures), and the balance, which could only delay, delayed no leaf. The
trials below start from that run's placement (``build/flow`` with the
release's ``3_place.odb``, equal by checksum) and rebuild the clock tree,
global and detailed route. They were judged by ``make flat-clock`` with the
release tile on the stage's own final extraction
(``5_2_clock_balance_after.spef`` with a netlist written from
``5_route.odb``), which agrees within 1% on every clock net with the
flow's extraction of the final DEF; insertion and skew are
late-derated at SS, the tile pins the flat report's nominal entries.

.. list-table::
   :header-rows: 1

   * - Build
     - Tile pins
     - Top's registers, nominal
     - Insertion
     - Skew, credited
   * - release run of c2e53ee (tree held to 25 ps)
     - 303.9 to 313.6
     - 543.5 to 584.6
     - 613.8
     - 131.9
   * - tree held to 40 ps, leaves only delayed
     - 299.2 to 301.7
     - 511.4 to 545.4
     - 572.7
     - 95.4
   * - late leaves also taken up in size
     - 302.8 to 308.7
     - 511.2 to 540.4
     - 575.3
     - 94.1
   * - the same, short nets routed again held to M2 to M5
     - stage stopped: 152.7 ps of clock slew at a register near an SRAM
     -
     -
     -
   * - the same, held to M2 to M6 (5887fcc)
     - 299.3 to 301.7
     - 511.3 to 540.4
     - 568.0
     - 90.0

A looser bound for the tree builder brought its latest register 40 ps
earlier, since the builder pads every branch toward its slowest one; the
balance then delayed 63 of 385 leaves toward the target. The latest
register was then the top's own, 4 ps after the latest tile flop, behind
leaves that the builder had left 10 to 30 ps after the rest, most of them
BUFx8 and BUFx12 with 15 to 37 registers each below a clock gate:

.. code-block:: text

   mean  572.7 max  572.7 clkbuf_leaf_139_clock_top_root19136  BUFx4_ASAP7_75t_L   n=  2 in 545.6
   mean  570.0 max  570.7 clkbuf_leaf_1__11746_                BUFx12_ASAP7_75t_L  n= 34 in 518.1
   mean  569.7 max  570.2 clkbuf_leaf_0__11746_                BUFx12_ASAP7_75t_L  n= 37 in 518.3
   mean  562.7 max  563.6 clkbuf_leaf_0__11787_                BUFx8_ASAP7_75t_L   n= 23 in 522.1

So the stage now also takes every leaf more than 7 ps after the target up
in size, to the buffer that brings its registers nearest the target with
their clock slew within 60 ps (FLW-0987, 97 leaves on this placement). The
first build of it moved the tile pins 3 to 7 ps later: the detailed router,
routing the 209 changed nets again, took up the H-tree's root net and gave
it back 23 um longer (163.4 to 186.3 um), north around the M6 and M7 tracks
that the changed nets now held. Routing that net once more alone found the
same way, because the global router saw those tracks taken. Holding the
short nets that the stage routes again (pins within 60 um) below M6 cured
the root's net but left one leaf near an SRAM with 152.7 ps of clock slew;
below M7 kept both, and the stage still routes any trunk or H-tree net that
comes out longer once more (FLW-0989; none did on this build).

The stage's log of the kept build:

.. code-block:: text

   [INFO FLW-0984] tile pins at 312.5 ps, view clock paths 200.8 to 242.2 ps at 69.6 ps of slew, top leaves aim at 545.1 ps
   [INFO FLW-0981] 63 of 385 top leaves delayed toward 545.1 ps
   [INFO FLW-0988] 97 of 385 top leaves taken up in size toward 545.1 ps
   [INFO FLW-0973] 161 clock buffers added, 209 nets routed again, 182 of them on M2-M6
   [INFO FLW-0976] tile clock pins at 311.5 to 314.0 ps with up to 69.6 ps of slew, largest register clock slew 39.5 ps at u_cfg_ctrl.tile_cfg_wdata[6]$_DFF_P_/CLK
   [INFO FLW-0986] top registers and SRAMs at 536.8 to 567.4 ps against a target of 545.1 ps

The latest register is now a tile's configuration bit (568.0 ps), and the
worst credited pair is the top's latest register against a tile's earliest
flop. On the flow's extraction both limits hold, with 32 ps and 10 ps of
margin. The sign-off command's parasitics of the same build (``signoff run
--only parasitics,slack,clocks``, which passed) read 618.6 ps and 105.5 ps,
with the tile pins at 327.5 to 346.4 ps: its extractor gives the wide rule's
nets the default width's resistance (run record Sign-off extraction of the
wide clock rule).
