Clock tree inside the tile
==========================

The tile's clock pin reaches its latest register in 231.8 ps at SS, nominal,
and its earliest in 188.2 ps. The aim of these trials was about 170 ps for the
latest, with the earliest, the gated flops, idle power and every sign-off bar
as they were. The best placed tree reached 204.1 ps, but the spread between the
tile's earliest and latest register grew from 43.6 ps to 49.8 ps, which the
flat skew (99.3 ps against 100 ps in the release) cannot take. Nothing was
kept, and the tile is built with the release's tree.

All figures come from the routed tile with the flow's extraction, read by
``make flow-tile-clock-paths`` (``scripts/tile_clock_paths.tcl``), which times
the pin as the timing views do: no driving cell and no derates. Its earliest
and latest registers equal the views' ``min_clock_tree_path`` and
``max_clock_tree_path`` at the smallest input transition, so the SS columns
below are both.

The paths before
----------------

Release flow (commit 8771c57, the flow of ae16e44), ``make FLOW_WORK=build/flow
FLOW_THREADS=8 synth-tile flow-tile-final flow-tile-views flow-tile-clock-paths``:

.. code-block:: text

   tile_clock_paths: words  4454 registers, earliest 192.0 ps, latest 231.8 ps at u_cfg.g_state[34].g_window[5].g_source.eps_bit
   tile_clock_paths: others 2258 registers, earliest 188.2 ps, latest 226.5 ps at u_ctx.shadow_running[15]
       28.1 ps  u_cfg.u_config_gate.u_icg/GCLK                   ICGx1_ASAP7_75t_R      fanout 1
       66.3 ps  clkbuf_0__07009_/Y                               BUFx12_ASAP7_75t_L     fanout 14
      116.6 ps  clkbuf_leaf_6__07009_/Y                          BUFx8_ASAP7_75t_L      fanout 8
      147.3 ps  u_cfg.g_state[34].u_word_gate.u_icg/GCLK         ICGx1_ASAP7_75t_R      fanout 1
      185.8 ps  clkbuf_0__06785_/Y                               BUFx8_ASAP7_75t_L      fanout 3
      231.2 ps  clkbuf_leaf_0__06785_/Y                          BUFx4_ASAP7_75t_L      fanout 6

A configuration word passes six cells, each 28 to 50 ps at SS: the
configuration gate, two buffer levels to the 272 word gates, the word gate and
two levels to its 16 registers. The working logic also passes two gates and
four buffers, so the tree builder pads it to within 6 ps of the words.

Trials
------

Every trial kept the netlist's gates on the ungated clock and added none
there. Those gates were only resized and moved (the clock pin of ICGx1 to
ICGx5 takes 2.1 to 2.2 fF in every Vt).

1. The tree builder's own copies of clock gates (``-clone_clock_gates``) made
   none, and the tree stage read the same 247.3 ps with the SDC's driving
   cell. Copies of the word gates by location (registers within 20 um, at
   most 12 a copy: 537 copies, 809 word gates in all) under the stock tree
   builder gave 255.2 ps at the tree stage. The tree builder put four BUFx12
   levels between the configuration gate and the word gates, because each
   gate's clock pin weighs as much as 4.6 registers.

2. An own tree, placed by ``flow/nfa_tile/pre_cts.tcl`` (commit 2178a25):
   the configuration gate at the registers' centre, two BUFx24, eight BUFx24
   and 64 BUFx16f in halves by location, and the 809 word gates (ICGx4) each
   at its registers with no buffer after it. The root gate drives the unit
   gates directly, the tree builder grows only the nets at registers
   (``-clk_nets``), and delay buffers at the tops of the early trees match
   them to the words after the tree. Without the global-route step of that
   commit (build ``build/flow-e1``) the latest fell by 17 ps, the earliest
   by 30 ps. Delay buffers matched on placement estimates came out up to
   18 ps early on the routed wires, most on the long branch to the accept
   reducer.

3. The same commit with the match repeated on global routes (build
   ``build/flow``, since rebuilt) put the latest back to 224.4 ps and left
   TT and FF later than the release's. The sign-off command's slack,
   electrical and clocks checks were run on it (``build/signoff/trial-3``):
   electrical and clocks passed, and hold missed by 0.7 ps at SS, 1.6 ps at
   TT and 7.2 ps at FF on 32 endpoints, from configuration words to the scan
   inputs of the state registers. Its equivalence checks could not read the
   netlist, because a new cell and its net had the same name. The scan shift
   passed on both chains (``make sim-scan-tile``, 3,356 flops each).

4. The same tree with SLVT gates and buffers, SLVT barred from every other
   step (commits 3b7fa54 and f718130, build ``build/flow-t5``): the latest
   fell to 204.5 ps, and the earliest to 143.9 ps. The sign-off command's
   equiv, rtl, parasitics, slack, clocks and electrical checks all passed on
   it (``build/signoff/trial-5``, setup +68.1 ps and hold +6.4 ps), so
   copies of a word gate by location prove equal to the RTL. The tile then
   holds 1,095 SLVT cells, 4.4% of its instances.

5. The match repeated once more on the extracted wires after detailed
   routing, routing only the new delay buffers' nets again (commit 02efee8,
   build ``build/flow-t6``): 154.3 to 204.1 ps. The latest register is now
   in the working logic, behind the tree builder's two LVT levels below the
   save gate:

   .. code-block:: text

         71.3 ps  u_root_gate.u_icg/GCLK                           ICGx5_ASAP7_75t_SL     fanout 19
        107.2 ps  u_ctx.u_save_gate.u_icg/GCLK                     ICGx5_ASAP7_75t_SL     fanout 1
        148.1 ps  clkbuf_0__06749_/Y                               BUFx12_ASAP7_75t_L     fanout 11
        201.6 ps  clkbuf_leaf_7__06749_/Y                          BUFx8_ASAP7_75t_L      fanout 29

   and the words reach 195.5 ps through the gate, three buffer levels, one
   delay buffer and the word gate.

6. SLVT buffers for the tree builder's trees too, and the routed match aimed
   at the latest register of any kind (commit 0a512ee, build ``build/flow``,
   since rebuilt): each delay buffer added more than the 25 ps step once
   routed, the aim crept up, and the latest moved to 212.7 ps.

.. list-table::
   :header-rows: 1

   * - Tile tree (commit, build)
     - Latest, SS
     - Earliest, SS
     - View TT, min to max
     - View FF, min to max
   * - release (8771c57, ``build/flow``)
     - 231.8
     - 188.2
     - 135.3 to 167.2
     - 105.8 to 130.6
   * - own tree, matched after the tree (2178a25 without the global-route
       step, ``build/flow-e1``)
     - 214.5
     - 158.0
     - 118.7 to 161.2
     - 96.5 to 132.6
   * - matched again on global routes (2178a25)
     - 224.4
     - 175.8
     - 128.6 to 169.0
     - 102.1 to 138.0
   * - SLVT gates and buffers (f718130, ``build/flow-t5``)
     - 204.5
     - 143.9
     - 108.5 to 153.7
     - 89.1 to 130.6
   * - matched again on routed wires (02efee8, ``build/flow-t6``)
     - 204.1
     - 154.3
     - 118.1 to 153.8
     - 96.2 to 131.7
   * - SLVT register trees, aim at any register (0a512ee)
     - 212.7
     - 165.6
     - 125.7 to 165.4
     - 103.6 to 139.9

All values are in ps.

Why about 170 ps was not reached
--------------------------------

The words need two gates, and the configuration gate must reach 809 word-gate
pins (1.7 pF) across the tile, so their path holds the gate, three buffer
levels and the word gate. At SS each of these costs 30 to 45 ps in LVT and 25
to 38 ps in SLVT, with 10 to 15 ps more on the 40 to 50 um branches from the
centre. That leaves about 195 ps in SLVT and 210 ps in LVT. About 170 ps needs
one cell fewer on that path, which the gating allows only with more gates on
the ungated clock. The working logic needs the root gate, a unit gate and two
buffer levels for 256 registers spread over the tile, about the same.

The earliest register fell further than the latest in every trial. The early
and late arrivals of a gate's output differ with its load, and the root gate,
which drives the unit gates directly in the trials, showed 54.6 and 63.2 ps in
build ``build/flow-e1`` against 30.8 and 34.6 ps in the release, so every tree
below it keeps a wider range. A spread within the release's 43.6 ps would need the match to aim at
the early arrivals on the routed wires, which no trial did. With the SDC's
BUFx4 driving cell at the pin, the own tree also read 263.1 ps against 255.0
ps in the release (build ``build/flow-e1``), because the pin's net runs to the
gates at the centre.

Unchecked
---------

No kept layout changed, so the release's sign-off stands. On the trials, the
gated-flops check, idle power, the two-tile ratio and the SLVT share at the
top were not run. The copies hang below the configuration gate and no gate was
added on the ungated clock, but the ungated register buffer and its delay
buffers were new cells on that clock. The sign-off runs of trials 3 and 4
covered only the checks named above. Changing ``ASAP7_USE_VT`` in the tile's
``config.mk`` does not rebuild ``1_synth.odb``, so a build folder that kept it
lacks the new cells until it is removed.
