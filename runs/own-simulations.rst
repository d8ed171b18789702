Own simulations
===============

The two simulations of ``tests/sim`` were run once on the design as it
stood at commit 9f48b85 (RTL last changed at ed3974d), each once more on a
broken copy to see it fail, and neither is in CI.

.. code-block:: text

   make sim-reset-x
   make sim-scan-tile FLOW_WORK=build/tileroute/work

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - reset, RTL
     - ``design.json``'s files, the SRAM models of ``tb/models``, the kit's
       clock gate model
     - pass: 2,579 core and 300 ring samples, no failure
   * - reset, broken RTL
     - the result arbiter's ``fill[tile]`` without its reset
     - fail: 2,548 failures, exit 1
   * - scan shift, routed tile
     - ``6_final.v`` of the tile's first pass (sha256 52c6eb8f8e01),
       chains from ``scan_chains.rpt`` (1f28e7e4fef7)
     - pass: 6,712 bits checked on each chain
   * - scan shift, broken netlist
     - the same netlist with two SI nets swapped
     - fail on chain 0, exit 1

Reset from an unknown start
---------------------------

Every register, both reset inputs and the SRAM words start unknown. Both
resets fall at 5 ns and rise at 45 ns, the minimum length of the
Lashings-NFA specification, section Resets. The clock gates are the kit's own
model, which the simulator ran with its timing blocks off, so no model of
the gate was written.

.. code-block:: text

   reset_x: 4 of 4 control outputs unknown before reset, 2579 core samples, 300 ring samples, 0 failures

The broken copy was made in ``build/`` from the RTL by

.. code-block:: text

   sed -i '/if (!rst_n) begin/,/end else begin/{/^        fill\[tile\] <= .0;$/d}' nfa_result_arb.sv

and run with ``SIM_RTL_DIR`` pointing at it. The arbiter's per-tile count
then stays unknown, and so does ``m_res_valid``:

.. code-block:: text

   m_res_valid is x at 49.392 ns
   reset_x: 4 of 4 control outputs unknown before reset, 2579 core samples, 300 ring samples, 2548 failures

A second copy, with the reset taken from ``fill`` in the tile's result FIFO
(``nfa_accept_reduce``), passed. The tile's ``res_valid`` does go unknown
after release, but the arbiter tests it in ``if`` statements, which take an
unknown as false, and with no traffic nothing else carries it to a port. The
bench sees a tile's control outputs only through the cluster's ports, so a
tile register without its reset can pass it.

Scan shift through the tile
---------------------------

The routed netlist was taken from the tile's first pass, not the placed one.
Its 6,712 ``SDFH`` flops are all on the two chains of 3,356. The kit's
Verilog models could not run it: they hold RVT cells only, and the netlist
has LVT cells (1,208 instances without a module). Every cell was modelled
instead from its TT Liberty function, 129 models, with flops and the clock
gate latches updating by nonblocking assignments. With ``scan_en`` at 1 and
a 10 ns shift clock, both chains passed, each length even, so the output is
not inverted:

.. code-block:: text

   +chain0=3356
   +chain1=3356
   scan_shift: chain 0, 3356 flops, 6712 bits checked, 0 known bits before the length
   scan_shift: chain 1, 3356 flops, 6712 bits checked, 0 known bits before the length

The broken copy swapped the SI nets of ``u_ctx.save_data[15]`` (flop 101 of
chain 0) and ``u_cfg.g_state[252].start_bit`` (flop 2,001), by a short
script that edited the two ``.SI`` connections in a copy in ``build/``. It
was run with ``SCAN_TILE_NETLIST`` pointing at the copy. Chain 0 became a
path of 1,456 flops and a loop:

.. code-block:: text

   chain 0: bit 1 out as 1 after 3357 edges, expected 0
   scan_shift: chain 0, 3356 flops, 6712 bits checked, 1900 known bits before the length
   chain 0: scan_out known before 3356 edges
   scan_shift: chain 1, 3356 flops, 6712 bits checked, 0 known bits before the length

Not checked
-----------

- The cluster's ten chains, which need the routed top, and the tile's chains
  as segments of them.
- Shift at speed or with delays: the models have no timing, so hold on the
  shift paths rests on sign-off's shift mode only. Capture with ``scan_en``
  at 0 between shifts was not simulated.
- The reset on a netlist: the reset run is on RTL only.
- A tile register's reset that shows at no cluster port while the cluster
  is idle, as above. No traffic was offered after release.
- A single seed of each run; the start is unknown rather than random, so
  no random start was tried.
