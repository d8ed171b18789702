Top-level clock tree
====================

The core clock enters at the south-west corner. The plan runs it as one
trunk to the centre of the spine and branches it there, with the tile pins
balanced by the tiles' own insertion from their timing views. These trials
were run on the placed top of ``ed3974d`` with the routed tile's views,
outside the flow, each a trunk script (``flow/nfa_cluster/clock_trunk.tcl``)
followed by the tree builder. Latencies are at SS with the 5% derates on
placement parasitics, before any timing repair; the tile's flops add
188 to 232 ps behind its pin (slow view).

.. list-table::
   :header-rows: 1

   * - Trial
     - Trunk
     - Tree options
     - Tile pins (ps)
     - Latest sink (ps)
   * - D
     - none (tree from the port)
     - BUFx4 to BUFx16f
     - 348 to 520
     - 764
   * - A
     - BUFx16f every 120 um, M5 to M7
     - BUFx4 to BUFx12
     - 376 to 534
     - 795
   * - E
     - BUFx16f every 120 um, M5 to M7
     - BUFx4 to BUFx16f, skew limit 40 ps
     - 385 to 390
     - 642
   * - H
     - BUFx24 every 100 um, M6 and M7
     - as E
     - 376 to 381
     - 635
   * - F
     - BUFx24 every 140 um, M6 and M7
     - as E
     - 364 to 373
     - 625
   * - G
     - as F
     - as E, upper clock levels estimated on M6
     - 360 to 361
     - 617

Without a skew limit the tree builder left the far tiles' pins 160 ps apart
(trial A: tile 0 at 534 ps, tile 3 at 376 ps), and the top's flops came
200 ps after the tiles' flops. The 40 ps limit balanced the pins within
5 ps. The trunk costs about 210 ps in every variant, since its 380 um from
the port to the spine's centre line are fixed by the floorplan and each
120 um span takes some 50 ps. Setting the trunk on M6 and M7 and the tree's
estimate on M6 took 25 ps off the latest sink.

The flow uses G's settings with a 120 um span (five BUFx24 buffers). In the
flow's own clock tree stage on the placement of ``b4f6386`` the tree builder
reported 352 to 600 ps including the tiles' insertion. The latest sinks are
the top's flops and SRAMs, balanced to the tiles' flops. With the tiles'
planned 190 ps the flat insertion would be about 560 ps; the routed tile
has 232 ps at its slowest flop, so the flat figure stands at the
requirements' limit of 600 ps and must be judged on the routed top by the
flat clock script.

The trials also showed that each tile's scan output, in functional mode,
ran from the tile's last scan flop through some 400 um of wire to its port
at the south-west corner, 570 ps over the scan outputs' budget once the
clocks were propagated. Each tile's chain now ends on the top flop nearest
its port (``SCAN_CHAIN_TERMINAL``), so that wire is a full-period path
between two registers.
