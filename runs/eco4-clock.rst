Clock of ECO 4's top
====================

Release 1.6's new top took its tile clock pins 13 ps later than releases 1.2
to 1.5 on the layout flow's extraction (324.1 to 327.5 ps against 311.5 to
314.0 ps, late-derated at SS), and on the sign-off command's parasitics the
flat clock read 634.0 ps and 111.4 ps against the 619.5 ps and 106.4 ps
listed for releases 1.4 and 1.5 (run record Release 1.6 second sign-off
run). ECO 4 lays the top out once more, so the cause was looked for on
release 1.6's layout first, and the fixes were tried on ECO 4's first
development run.

Cause on release 1.6's top
--------------------------

The H-tree's root drove both band buffers on one net. On release 1.6's top
the router took that net from the root north, across to the north band
buffer, and from there down the whole spine to the south band buffer: 189.8
um against 163.5 um on release 1.2's top, and 163 um from the root to the
south band against 82 um. The south band buffer, still a BUFx24, then put
its pins at 322.0 ps before the balance, the north one at 308.1 ps, and the
balance slowed the north band to meet the south. Timed stage by stage in
OpenSTA with the tile's view on the flow's extraction, the root's net took
13.2 ps to the south band (7.1 ps on release 1.2's top), and the pins came
at 292.0 to 295.4 ps against 279.8 to 282.1 ps (nominal, from the port
without its driving cell).

Each band now has a root buffer and a net of its own at the root, both held
to the same length (commit 1f7d955). On ECO 4's first development run the
two root nets came out at 82.0 and 82.4 um, and the tile pins at 309.7 to
311.4 ps.

On the same run the south band's net carried 73.3 fF on the flow's
extraction against 61.3 fF for the north one, and 11.5 fF of it was
coupling to signal wires on the tracks beside it (6.1 fF for the north). At
the width table's 0.072 um spacing a wide clock net has signal wires on the
next track. The spacing is now 0.2 um (commit 6a60d83), and the coupling of
each trunk and H-tree net fell to about 1 fF.

Trials
------

Every trial started from the placement of ECO 4's first development run,
whose RTL held the first change of ECO 4 alone, and ran the clock tree,
routing and the final report again, at three or four threads. The flat clock report ran on
the flow's extraction (``make flat-clock-flow-extraction``) and on the
sign-off command's parasitics (``signoff run --only parasitics`` on the
trial's final DEF, then ``make flat-clock``), both at SS with the tile of
release 1.4. Figures are insertion and skew with the common path credited.

.. list-table::
   :header-rows: 1

   * - Build
     - Flow's extraction
     - Sign-off parasitics
     - Kept
   * - release 1.6's top (second release 1.6 run)
     - 581.6, 91.4 ps
     - 634.0, 111.4 ps
     -
   * - a root for each band, spacing 0.072 um (first development run)
     - 565.4, 92.6 ps
     - 622.0, 118.0 ps
     - yes
   * - the same, spacing 0.2 um
     - 560.3, 93.7 ps
     - 616.7, 114.7 ps
     - yes
   * - the same, early leaves delayed from 3 ps before the target, target
       6 ps later
     - 567.4, 98.8 ps
     - 620.4, 111.3 ps
     - no
   * - the same, target 4 ps later
     - 567.4, 99.7 ps
     - not run
     - no
   * - spacing 0.2 um, target 8 ps later
     - 567.4, 99.6 ps
     - 621.5, 113.0 ps
     - no
   * - spacing 0.2 um, the top tree's root net on the wide rule
     - 560.2, 95.1 ps
     - 619.8, 124.2 ps
     - no
   * - the same, early leaves delayed from 3 ps before the target
     - 602.9, 137.9 ps
     - not run
     - no
   * - one root for both bands (release 1.6's), spacing 0.2 um, early
       leaves from 3 ps, target 4 ps later
     - 574.2, 93.4 ps
     - not run
     - no
   * - the same, target 6 ps later
     - 574.8, 94.7 ps
     - 644.3, 123.2 ps
     - no

On the sign-off parasitics the worst pair is a tile's latest flop against
the top's earliest register, or, once the top is aimed later, a south tile's
latest flop against a north tile's earliest. That extraction gives the wide
wires the default width's resistance, so the tile pins come 44 to 52 ps
later than on the flow's extraction, where the top's registers, below
default-width wires, come about 40 ps later. It also spreads the tile pins
over 10 to 15 ps where the flow's extraction has 3 to 5 ps. Aiming the top's leaves
later takes the first pair down but the second one binds, and on the flow's
extraction the top's latest registers (a dispatcher FIFO fill count among
them) then come against the tiles' earliest flops, within 1 ps of the
limit. With one root for both bands the cross-band pairs would have the
root's output in common, but the router detoured that net again (187.5 um
against its bound of 169.9 um, and routed once more alone it came out the
same), and the south tiles came 15 ps after the north ones on the sign-off
parasitics. The wide rule on the top tree's root net made that net faster
on both extractions and moved the top's registers earlier against the tiles
on the sign-off parasitics. None of these was kept.

What was not done
-----------------

No trial meets 106.4 ps of skew on the sign-off parasitics together with the
limit on the flow's extraction. An ECO on release 1.5's top, whose clock
gave 619.5 ps and 106.4 ps, was not tried: ECO 3 needs 16 registers that
the top's spare flops, one in each group, can't give near the dispatcher
(Lashings-NFA release 1.6), and ECO 4 adds to it. The trials ran on one
placement only. Trials that changed only the top's leaves moved the latest
tile pin on the sign-off parasitics from 343.9 to 348.5 ps, through the
routes that the balance changes.

Release 1.7's top on the sign-off parasitics
--------------------------------------------

The release 1.7 run (run record Release 1.7 sign-off run, of 14659c6) put
the flat clock at 636.2 ps and 123.1 ps on the sign-off parasitics and at
562.4 ps and 93.6 ps on the flow's extraction. ``make eco4-clock-stages``
and ``make eco4-clock-wires`` were run on that run's build after it (the
netlist of its sign-off, both SPEFs and its final database). Arrivals below
are the latest rising arrival of ``core_clk`` at SS without derates, from
the port with its driving cell.

.. list-table::
   :header-rows: 1

   * - Pin
     - Sign-off parasitics (ps)
     - Flow's extraction (ps)
   * - root buffers' inputs (end of the trunk)
     - 164.3
     - 124.0
   * - north band buffer, input / output (BUFx12f)
     - 223.3 / 255.9
     - 172.1 / 216.9
   * - south band buffer, input / output (BUFx24)
     - 223.1 / 259.6
     - 172.1 / 216.0
   * - pair buffers' inputs, north-west / north-east
     - 275.0 / 275.4
     - 227.8 / 228.9
   * - pair buffers' inputs, south-west / south-east
     - 283.8 / 280.9
     - 229.2 / 227.7
   * - tile pins 0, 1 (south-west pair)
     - 359.2, 355.5
     - 292.7, 291.5
   * - tile pins 2, 3 (south-east pair)
     - 346.9, 345.8
     - 288.6, 287.9
   * - tile pins 4 to 7 (north)
     - 337.5 to 340.0
     - 289.7 to 291.4

Both extractions put the two bands' inputs within 0.2 ps of each other;
the sign-off parasitics' 21.9 ps spread of the tile pins arises after the
band buffers, in three places:

- The south band net carries 44.0 fF of wire on the sign-off parasitics
  against 35.0 fF for the north one (67.6 and 59.0 fF on the flow's
  extraction), for the same 261.6 um of M6 and 43 and 45 vias. Beside its
  M6 wire lie 2,183 um of signal wire within 1 um against 1,755 um, and
  528 um of supply strap within 2 um (nearest 0.24 um) against 323 um
  (0.69 um); 1,263 signal wires on M5 cross it against 1,113.
- On the flow's extraction, with both band buffers BUFx24, the north
  band's tile pins came at 296.8 ps and the south's at 304.5 ps, so the
  balance sized the north band buffer down to BUFx12f, which brought them
  to 304.1 ps. On the sign-off parasitics the band net's resistance, 3.2 to
  3.3 times the flow's, shields the buffer from its load, so the smaller
  buffer delays the north band less than the balance counted on: its pair
  buffers' inputs come 5.5 to 8.8 ps before the south ones.
- The south-west pair net reaches tile 0 over 1,470 ohm against 1,151 to
  1,272 ohm for the other tile pins (432 against 316 to 378 ohm on the
  flow's extraction); its wire to tile 0 makes a U-shaped detour of 12 um of
  M7 with four vias at x 155 um, and its wire delay to tile 0 is 18.7 ps
  against 7.4 to 16.1 ps (wire capacitance only). The trunk's east run,
  on the south band's line, also takes the M6 tracks at y 83.3 to 84.4 um
  between x 136 and 266 um, where the south band net's west half changes
  track four times.

The top's registers take their clock behind ``clock_top_root``, a net of
the default width, whose resistance the two extractions give alike
(3,511 and 3,489 ohm), so their arrivals move by some 48 ps between the
extractions where the tile pins move by 47 to 67 ps: on the sign-off
parasitics the worst pair is tile 0's latest flop against the top's
earliest register.

Trials from release 1.7's placement
-----------------------------------

Each trial copied the release 1.7 run's placed top (``3_place.odb`` with
its synthesis netlist and floorplan) and release 1.4's tile as that run
made it into a build of its own, and ran ``make flow-cluster-final`` with
``CLUSTER_VARIANT`` set to the trial and the tile's views and GDS given as
made, then ``make flat-clock-flow-extraction``, ``signoff run
signoff/nfa_cluster_eco4.toml --only parasitics`` on the trial's DEF, and
``make flat-clock`` on those parasitics. ``eco4-clock-trials.patch`` beside
this file is the last trial's flow as a patch on commit 347059f: the
trunk's east run moved by ``CLOCK_TRUNK_LINE`` um from the south band line,
the band lines midway between two M6 strap pairs, the band match made on
the root buffers, and the flow's clock slew bound at 70 ps, with which the
trials' clocks were read where the 60 ps bound stopped them; the other
trials leave out parts of it or change the values, as the table says. The
first row reran release 1.7's own flow at six threads and gave the release
run's figures to 0.01 ps; the fifth trial's balance reported the same
arrivals and slews at six and at eight threads. Figures are insertion and
skew at SS with the common path credited.

.. list-table::
   :header-rows: 1

   * - Trial
     - Flow's extraction
     - Sign-off parasitics
     - Tile pins in the flat reports, sign-off / flow (ps, nominal)
     - Top registers after the balance (flow, ps)
   * - release 1.7's flow (control)
     - 562.4, 93.6
     - 636.2, 123.1
     - 340.2 to 362.1 / 290.7 to 295.4
     - 529.0 to 561.4
   * - trunk's east run about 10 um above the band line, midway to the
       SRAM row
     - stopped by the flow's clock slew check (71.2 ps)
     - not run
     -
     - 525.5 to 592.7
   * - trunk's east run about 10 um below the band line, midway to the
       tile row
     - 608.2, 144.7
     - 649.4, 144.6
     - 329.8 to 342.2 / 284.7 to 285.8
     - 519.5 to 608.0
   * - band lines midway between M6 straps, trunk 5.4 um above
     - slew check (63.4 ps); with it at 70 ps: 569.2, 106.8
     - 613.7, 113.2
     - 329.7 to 341.9 / 283.9 to 285.6
     - 520.4 to 569.1
   * - band lines midway, trunk 11 um below
     - 651.3, 186.3
     - 686.6, 181.3
     - 330.2 to 342.4 / 286.3 to 293.1
     - 525.3 to 651.1
   * - band lines midway, trunk 11 um above
     - slew check (65.2 ps); with it at 70 ps: 561.9, 96.7
     - 615.7, 117.9
     - 323.9 to 343.3 / 286.2 to 289.5
     - 522.6 to 561.8
   * - the same, top leaves delayed from 3 ps before the target
     - 578.0, 113.0 (slew check at 70 ps)
     - 616.0, 117.4
     - 323.8 to 343.5 / 285.9 to 290.2
     - 527.2 to 577.8
   * - band lines midway, trunk 11 um above, band match on the root
       buffers
     - slew check (66.7 ps); with it at 70 ps: 579.3, 114.2
     - 613.6, 118.2
     - 327.8 to 341.2 / 285.8 to 289.0
     - 521.5 to 579.1

Moving the trunk off the band line took the latest tile pin 19 to 21 ps
earlier on the sign-off parasitics (362.1 ps in the control, 341.2 to 343.5
ps in the trials). The band lines midway between the straps took the south
band net from 46.0 to 40.9 fF on the sign-off parasitics (trunk below the
band line), and the band match on the root buffers, which drive 82 um nets,
brought the bands' means within 6.1 ps of each other there (12.0 ps with the
band buffers matched, trunk above). The pins of each band still come later
from east to west, 6 to 9 ps across a band. In every trial but the fifth the
top's tree left registers 40 to 120 ps after the target (24 ps in the
control), the latest leaves among the same few: ``clkbuf_leaf_127``,
``clkbuf_leaf_128`` and ``clkbuf_leaf_121`` at the root among the SRAMs, and
the leaves below three clock gates (nets ``_11762_``, ``_11764_``, the
context store's save gate, and ``_11770_``); and in four trials one register
of the context store or the swap controller came over the flow's own 60 ps
clock slew bound. No trial meets 106.4 ps of skew on the sign-off parasitics
with the flow's checks and limits met on its own extraction; the best (the
fifth) reads 615.7 ps and 117.9 ps there. None was kept, and release 1.7's
flow is unchanged.

Not done in these trials: why those leaves come late after each change of
the trunk or H-tree was not examined net by net (the root's leaves lie where
the trunk, both root nets and the top's root net, three of them on the wide
rule, climb between the SRAMs). One path was read: in the fourth trial the
latest register, ``u_mbist.bist_we``, took its clock through nine buffers of
the top's tree from its eastern first branch, 83.6 ps on the first stage and
86.9 ps on the last, into ``clkbuf_leaf_127`` near the root from a buffer
whose ten loads carry 52 fF. The balance's copy of a leaf buffer beside far
registers, started at 52 ps of clock slew in place of 60 ps, was tried with
the sixth and the last trials' flows and changed nothing, since no register
was over 52 ps before the balance (these two runs are not in the table). An
H-tree held to fixed, mirrored wires, or run on M8 and M9, was not tried.
