Tile synthesis and the predecessor window
=========================================

The predecessor window (``WINDOW``) is the one parameter that moves the tile's
size, and the specification allows 6 to 12. It is chosen so that a placed tile
comes nearest 20,000 instances.

Runs
----

Every run used the tile's RTL at commit 2297632 with only ``WINDOW`` changed
in a copy of the package, the synthesis script of ``tools/`` at the slow
corner with LVT and RVT cells, and the functional constraints of the tile.
The placed counts come from the layout flow of ``tools/flow.mk`` run through
global placement and resizing on each netlist, with the floorplan that its
script derives from that netlist. They include tap cells and the buffers that
placement adds.

.. list-table::
   :header-rows: 1

   * - ``WINDOW``
     - Synthesized cells
     - Registers
     - Cell area (um2)
     - Estimated setup slack (ps)
     - Placed instances
   * - 6
     - 19,687
     - 6,712
     - 3,450
     - 14
     - 23,171
   * - 7
     - 20,698
     - 7,210
     - 3,677
     - 10
     - 24,574
   * - 8
     - 21,925
     - 7,706
     - 3,920
     - 5
     - 25,828
   * - 9
     - 22,591
     - 8,200
     - 4,124
     - 6
     - not placed
   * - 10
     - 23,777
     - 8,692
     - 4,356
     - 3
     - not placed
   * - 12
     - 25,838
     - 9,676
     - 4,809
     - 1
     - not placed

Each step of the window adds about 500 configuration registers (two bits per
state) with their read multiplexers, which is about 1,000 synthesized cells
and 1,300 placed instances. Placement adds about 18% to the synthesized count
(870 to 930 tap cells and 2,000 to 2,300 buffers).

Choice
------

``WINDOW`` = 6 is proposed. It gives the placed tile nearest 20,000
instances, although still about 3,200 above it, and it is the smallest value
allowed. The tile's cell limit is met at every value tried. Every value meets
the core clock by the synthesis estimate. The worst paths run from the
first-byte flag registers into the counter bank, about 1,120 ps of logic
against 1,129 ps allowed.

Unchecked
---------

The placed counts are from global placement, before the clock tree, timing
repair and hold buffers, which will add to them. ``WINDOW`` = 9, 10 and 12
were not placed.
