Top-level congestion at global route
====================================

The first global route of the top in the flow (``flow-cluster-grt`` on the
placement of ``b4f6386``) found no access point on any of the SRAMs' 5,252
pins (DRT-0073). The pair row stood at y = 89.64 um, half an M4 pitch off
the track grid that the pins' centres need. ``scripts/cluster_floorplan.py``
now moves the row down by whole rows until every pin centre is on a track
(88.56 um, ``f343830``).

With the pins reachable, the global route failed on congestion (GRT-0232):

::

   [WARNING GRT-9012] 11% of the die asks for more than detailed routing can
   fill, up to 545% near (90.1, 92.3) um.
   [WARNING GRT-1285] 6903 nets must cross the edge of the area from
   (71.2, 0.0) to (89.5, 151.6) um, but at these settings the router counts
   3986 tracks across it

The routed tile's abstract closes M1 to M6 over each tile, and M7 runs north
and south, so every east-west wire of the top runs in the spine. Over the
SRAM row only M6 runs east and west. The column logic (byte issue, beat
FIFOs, the column's register stages) stood in the 17 um gap between each
SRAM pair, beside the pairs' 1,046 pin stubs, so the gaps overflowed in
both directions. The placement abstract used in the earlier trial route had
left the tiles' upper layers open, which hid this.

Variants were judged by a global route alone on each placement (outside the
flow, M2 to M7, the platform's 25% adjustment unless stated, WNS on
global-route parasitics with ideal clocks, at SS):

.. list-table::
   :header-rows: 1

   * - Variant
     - Spine cells (um)
     - West strip (um)
     - Column logic in
     - Overflow (tracks)
     - WNS (ps)
   * - flow, first route
     - 56
     - 20
     - gaps of 17.28 um
     - 181,863 (failed)
     - not timed
   * - v1
     - 56
     - 20
     - gaps of 22 um and bands
     - 4,280
     - -127.8
   * - v2
     - 76
     - 20
     - gaps and bands
     - 2,810
     - -88.1
   * - v3
     - 96
     - 20
     - gaps and bands
     - 2,724
     - +24.1
   * - v4
     - 76
     - 32
     - gaps and bands
     - 2,127
     - -40.7
   * - v5
     - 96
     - 32
     - gaps and bands
     - 4,435
     - -127.6
   * - v6
     - 76
     - 44
     - gaps and bands
     - 6,227
     - -256.2
   * - v7
     - 76
     - 32
     - bands only
     - 1,826
     - -85.2
   * - v8
     - 86
     - 32
     - bands only
     - 1,366
     - -45.2
   * - v8, M5 to M7 at 10%
     - 86
     - 32
     - bands only
     - 12
     - -27.5

A rerun of v4 (as v9) gave the same 2,127 tracks, so the placements repeat
exactly at a pinned thread count and the differences are the variants'. In
v2 the rest of the overflow lay in the 20 um west strip's north end and
over the first SRAM east of it, which the 32 um strip relieved. From v7 on
the pair gaps hold only the SRAM wrappers' own logic (write data select and
BIST compare), which the placer keeps beside the pins.

The overflow left in v8 lay on M6 over the SRAM row. M5 to M7 hold no cell
pins, so their reserve was cut from the platform's 25% to 10%; M2 to M4 keep
25%. The flow takes v8 with that setting: a die of 547.07 x 293.76 um, a spine
of 170.1 um, a 32 um west strip and 22 um pair gaps.
