Early sign-off of the constraints
=================================

Both levels' constraints were held to the sign-off command's early checks
(sdc, constrained, exceptions) in the functional and shift modes, first on
the synthesized netlists and then on trial placements made with the layout
flow of ``tools/flow.mk`` in a scratch folder. The tile was at commit 2704029
with ``WINDOW`` = 6, the top level at commit bfcdeee with the tile as a black
box. Structure and crossings were run on the trial placements through a
scratch configuration that adds the placed DEF to each level's own.

Failures and fixes
------------------

The early run of the synthesized tile failed ``sdc`` because the tile's
limits give no port budgets. The tile's configuration now gives them (each
side of a port about half the period, 0.6 ns in functional mode), and the
driving cell is set on the clock input as well.

After the chains were stitched in the trial placement, the flow's placed
report found two unconstrained endpoints: the SI pins of the first flop of
each tile chain, fed from ``scan_in`` with no input delay in functional
mode. The scan inputs now share the other ports' budget.

At the top, cutting ``scan_out`` with a false path in functional mode was
refused once the tile had a timing view:

.. code-block:: text

   fail output_delay/func: 8 outputs have no set_output_delay: scan_out[0], ...
   fail paths: 1 of 15 exceptions match no path in any mode: set_false_path ...

The scan ports now have half-period budgets in functional mode, and the false
path is gone. The placed top also showed the four reset synchronizers' first
stages as unconstrained endpoints, because a reset port bounded only by
``set_max_delay`` has no arrival for the timer. Each reset port now has a zero
input delay on its own clock, which the bound then covers.

The crossing search on the trial placement listed 56 unlisted crossings, all
from the tile's read-data bits 25 to 31, which the tile ties low and its timing
view leaves without an arc. They are listed as static. A shift-mode entry for
the resets matched nothing, because the shift mode is not searched, and was
removed. Structure found ``s_axis_tkeep[0]`` unread, which the keep rule
implies, and it is listed.

The early run of the placed top with a single slow timing view of the tile
copied to all three corners failed the derate rule for typical-only views.
With the tile's views written one corner to a session it passes.

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - tile, synthesized netlist
     - sdc failed (8 items)
     - partial, nothing failing
   * - tile, trial placement
     - 2 unconstrained endpoints
     - partial, nothing failing; structure and crossings pass
   * - top, synthesized netlist, tile without views
     - sdc and constrained failed
     - partial, nothing failing
   * - top, synthesized netlist with a tile view
     - sdc, constrained and exceptions failed
     - partial, nothing failing with per-corner views
   * - top, trial placement
     - 4 unconstrained endpoints; crossings and structure failed
     - partial, nothing failing; structure and crossings pass

The sign-off equivalence and RTL checks of the tile's trial placement, which
pair registers by name with the synthesized netlist and with the RTL, pass
with ``scan_en`` held at 0 and the scan outputs left out.

Unchecked
---------

Slack was not judged, as early runs use ideal clocks. The trial placement of
the top misses the core clock by 1.79 ns on paths inside the dispatcher
(``read_ptr`` to ``write_ptr`` and the skid register), which is a matter for
its RTL and floorplan, not for its constraints. The tile's views were written
from the functional constraints with their driving cell, which adds the
driver's delay to every arc.
