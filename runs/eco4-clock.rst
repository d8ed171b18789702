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
