Floorplan checker on a bad tile
===============================

The placed tile of the tile placement run was copied with one change: pin
``cls_row[0]`` moved from the south edge to the north edge (``FIXED ( 4188
64560 ) S`` in place of ``FIXED ( 4188 240 ) N``). The checker was run on the
copy with the tile's flow settings:

.. code-block:: text

   python3 scripts/check_floorplan.py --def build/flow/trial/bad/3_place_north_pin.def \
     --config flow/nfa_tile/config.mk --signoff signoff/nfa_tile.toml \
     --lef asap7sc7p5t_28_R_1x_220121a.lef --lef asap7sc7p5t_28_L_1x_220121a.lef \
     --lef asap7sc7p5t_28_SL_1x_220121a.lef

It failed with exit code 1:

.. code-block:: text

   PASS utilization 0.610 of a 124.47 x 62.64 um core, target 0.58 within 0.03
   PASS every cell inside the core and every macro inside the die
   PASS no cell on a hard blockage or within 0 x 0 um of a macro
   FAIL 903 signal pins on their edges: 1 not, such as cls_row[0] at (4.19, 64.56) is not on the S edge
   PASS core_clk at (63.32, 0.24), within 0.5 um of (63.31, 0.00)
   PASS 7706 scan flops and no plain flop
   PASS 2 chains set in SCAN_CHAIN_CLOCKS
   PASS chain 0: scan_in[0] to scan_out[0] through 3853 flops on core_clk
   PASS chain 1: scan_in[1] to scan_out[1] through 3853 flops on core_clk
   PASS every scan flop on a chain
   PASS scan_en tree of 320 nets, largest fanout 51, at most 64
   PASS the flow routes signals up to M6, the limit is M6
   PASS signal pins at or below M6
   PASS 2 supply pins on M6, limit M6
   check_floorplan: 1 of 14 checks failed on build/flow/trial/bad/3_place_north_pin.def

The unchanged DEF passed all 14 checks. The checker's own tests
(``scripts/test_check_floorplan.py``) break a small layout in seven more
ways: the clock off its spot, a broken chain, a flop left off every chain, a
cell outside the core, a signal pin above the top layer and utilization off
target.
