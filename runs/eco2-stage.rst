ECO 2 stage on release 1.4's top
================================

ECO 2 adds ``KEEP_ERROR`` (``STATUS`` bit 16) to release 1.4's routed top
with the top's spare cells, in metal alone. This record covers the stage's
method and its development run, made with ``make flow-cluster-eco2-final``,
``make eco2-scope`` and ``signoff run signoff/nfa_cluster_eco2.toml`` at
commits 634227a to 8d94bb0 on the layouts of the release 1.4 run (run record
Release 1.4 sign-off run) in a copy of that run's build folder. The release
1.5 run repeats every step from a clean checkout.

Holding layers, not nets
------------------------

The router may move other nets to make room for the change, but only on the
layers whose masks the change remakes. The first trial limited the router to
M2 to M4 with ``detailed_route -top_routing_layer M4`` on the whole top. The
router then treats every net with wire above the limit as unrouted:

.. code-block:: text

   [WARNING DRT-9675] 21759 nets have wire above the top routing layer and are routed anew.
   [WARNING DRT-9910] 180016 violations are left after 0 rounds; this layout does not close.

It was stopped after 12 minutes. The stage now holds every net that has wire
on M5 or above (23,190 of the top's nets) as fixed shapes for the route: its
wire is detached, copied into special wiring of the same net, and attached
again afterwards, so its shapes come back byte for byte. Nets below M5 stay
free, and those within 10 um of the change, and every net that the change
alters, are routed on M2 to M4 (``set_net_routing -layers M2-M4``). A held net
that gains a pin gets a branch: a temporary net from the held net's own pin
nearest to the new pins, whose wiring is appended to the held net's wire once
it is attached again. The route then takes 4 s and the whole stage about 10 s.

A net that loses a pin is routed anew, so it must lie below M5. The planner
takes no spare whose tie net reaches M5 (one group's does), and it stops if
any other net that loses a pin has wire there; none has in this change. The
flop tie of group 103 keeps its tie cell with nothing left to drive.

The patch and its spares
------------------------

``eco/eco2/patch.json`` gives the flag as 27 gates of the spare kinds and
one spare flop, written from the RTL difference (``eco/eco2/rtl.patch``):
a buffer takes ``s_axis_tkeep[0]``, which no cell read before, seven
inverters and four ``OAI22`` find a hole or lane 0 clear in the mask, two
``NOR2`` and an ``AOI22`` make the set term from the accepted beat, five
gates make the clear term of a ``STATUS`` write, a ``NOR2`` and an ``AO22``
take the next state with the core reset, and five gates put the flag on the
response bit. ``scripts/eco_points.py`` finds every release net that carries
one of the patch's 15 inputs by simulating the release netlist on 4,096
random samples twice. ``scripts/eco_plan.py`` binds each gate to the nearest
free spare of its kind, then moves and swaps spares while the estimated wire
falls.

.. list-table::
   :header-rows: 1

   * - Function
     - Spares (group)
   * - input buffer of lane 0
     - ``buf`` of 113
   * - mask inverters, lanes 1 to 7
     - ``inv`` of 113 (3), 124 (2), 134 (2)
   * - holes in the mask
     - ``oai22`` of 113, 114, 124, 134
   * - legal mask, set term
     - ``nor2`` of 113 and 124, ``aoi22`` of 113
   * - clear term
     - ``nor2`` of 115 and 126, ``nand2`` of 115 (2), ``inv`` of 115
   * - next state with reset
     - ``nor2`` and ``ao22`` of 115
   * - response bit 16
     - ``nor2`` of 116 and 126, ``nand2`` of 116 and 127, ``ao22`` of 127
   * - flag register
     - ``flop`` of 103

.. figure:: nfa_cluster_eco2.png
   :width: 600

   The top of release 1.5 (``make eco2-picture``): spare and tie cells in
   red, the 28 in service in green, all in the west strip beside the
   stream ports and the configuration controller.

The flop joins ``clknet_leaf_46_clock_top_root19136``, a leaf of the
free-running core tree, and chain 2 between ``u_dispatch.tile_drained[6]``
and ``u_dispatch.tile_drained[7]``, which sit on the same leaf. Its reset and
enable are in its data input.

Results of the development run
------------------------------

The first plan read ``s_axis_tkeep[0]`` straight into two ``OAI22``, and the
sign-off's electrical check failed on it:

.. code-block:: text

   fail port_buffers: 1 ports meet logic with no buffer or pad between: s_axis_tkeep[0]

Every other input has the buffer that the layout flow put on each port, but
this port was read by no cell before. The patch now takes it through a spare
``BUFx4f`` next to the port, and the stage was run again:

.. code-block:: text

   nets with other pins: 57
   nets with other wiring: 58
   mask list: M1 V1 M2 V2 M3 V3 M4
   scan link u_dispatch.tile_drained[6]$_DFF_P_ -> spare_g103_flop_0: hold slack 48.2 ps at the fast corner, pass
   scan link spare_g103_flop_0 -> u_dispatch.tile_drained[7]$_DFF_P_: hold slack 46.9 ps at the fast corner, pass
   eco_scope: 34856 compare points (68 outputs), 34853 proved equal, 3 of 3 listed differences found, 0 unlisted, 0 undecided

Cells, pins and special nets are unchanged, and the router moved one net
beside the change. Four new wires are longer than the spares' 20 um reach.
Each was judged by the setup slack and slew of its paths at SS on the flow's
extraction, against the kit's 320 ps slew limit, and none needed a buffer:

.. list-table::
   :header-rows: 1

   * - Wire
     - Length
     - Setup slack
     - Slew
   * - accepted beat (``net17646``) to ``spare_g113_aoi22_0``
     - 61.3 um
     - 591.9 ps
     - 123.5 ps
   * - ``eco2_keep0_port``
     - 32.2 um
     - 665.8 ps
     - 52.9 ps
   * - ``eco2_keep_set``
     - 30.1 um
     - 591.9 ps
     - 262.6 ps
   * - lane 7 (``net131``) to ``spare_g113_inv_1``
     - 20.3 um
     - 645.6 ps
     - 54.7 ps

The scope proof fails, as it must, when the response bit is left off the
list (``make eco2-scope-probe``).
