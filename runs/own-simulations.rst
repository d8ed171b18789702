Own simulations
===============

The simulations of ``tests/sim`` were run at commit eea737e, each once more
on a broken copy to see it fail, and none is in CI. The RTL was last changed
at ed3974d. The netlists were those of the layouts as they stood:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Source
     - Cells
   * - tile, routed
     - ``6_final.v`` of the tile's first pass (sha256 52c6eb8f8e01), chains
       from its ``scan_chains.rpt`` (1f28e7e4fef7)
     - 24,308
   * - top, placed
     - written from ``3_place.odb`` (7d97e9874791) of the current RTL, scan
       stitched, with no clock tree and no routing (f62bd560b74a), chains
       from its ``scan_chains.rpt`` (ca1f333b1679)
     - 58,110, with 12,647 tap cells besides
   * - cluster, flat
     - the top with the tile's netlist in each of ``u_tile0`` to
       ``u_tile7``, and the SRAM models of ``tb/models``
     - 252,574

.. code-block:: text

   make sim-reset-x
   make sim-scan-tile SIM_TILE_WORK=build/tileroute/work
   make sim-cluster-netlist FLOW_WORK=build/topclose/flow
   make sim-scan-cluster sim-bist-cluster sim-reset-x-netlist FLOW_WORK=build/topclose/flow \
       SIM_TILE_WORK=build/tileroute/work SIM_CLUSTER_NETLIST=build/ownsims/cluster_layout/nfa_cluster.v

On the final layouts, with both levels routed in the flow's work folder, the
same targets need no variables:

.. code-block:: text

   make sim-scan-tile sim-scan-cluster sim-bist-cluster sim-reset-x-netlist

Results
-------

.. list-table::
   :header-rows: 1

   * - Run
     - Input
     - Result
   * - reset, RTL
     - ``design.json``'s files, the SRAM models, the kit's clock gate model
     - pass: 2,579 core and 300 ring samples, no failure
   * - reset, broken RTL
     - the result arbiter's ``fill[tile]`` without its reset
     - fail: 2,548 failures, exit 1
   * - scan shift, tile
     - routed tile
     - pass: 6,712 bits checked on each chain
   * - scan shift, broken tile
     - two SI nets swapped in the tile
     - fail on chain 0, exit 1
   * - scan shift, cluster
     - flat cluster
     - pass: all ten chains, 120,496 bits checked
   * - scan shift, crossed chains
     - SI nets of flop 300 of chains 2 and 5 swapped in the top
     - fail on chains 2 and 5, exit 1
   * - scan shift, tile bypassed
     - ``u_tile3`` with both scan inputs on chain 3's top segment
     - fail on chain 3, exit 1
   * - BIST, cluster
     - flat cluster
     - pass: ``BIST`` reads ``0x00000006``, both sweeps pass
   * - BIST, class SRAM fault
     - ``fakeram7_256x256`` model with bit 130 of word 77 stuck at 0
     - fail: fail mask ``0x0ff``, bench fails
   * - BIST, context SRAM fault
     - ``fakeram_256x128`` model with bit 5 of word 200 stuck at 1
     - fail: fail mask ``0xf00``, bench fails
   * - reset, cluster netlist
     - flat cluster
     - pass: 2,579 core and 300 ring samples, no failure
   * - reset, broken netlist
     - ``u_result_arb.fill[3]`` to ``fill[5]`` with D tied to their own QN
     - fail: 2,548 failures, exit 1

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

The routed tile has 6,712 ``SDFH`` flops, all on its two chains of 3,356.
The kit's Verilog models could not run it: they hold RVT cells only, and the
netlist has LVT cells (1,208 instances without a module). Every cell is
modelled instead from its TT Liberty function, with flops and the clock gate
latches updating by nonblocking assignments. With ``scan_en`` at 1 and a
10 ns shift clock, both chains pass, each length even, so the output is not
inverted:

.. code-block:: text

   scan_shift: chain 0, 3356 flops, 6712 bits checked, 0 known bits before the length, not inverted
   scan_shift: chain 1, 3356 flops, 6712 bits checked, 0 known bits before the length, not inverted

The broken copy swapped the SI nets of ``u_ctx.save_data[15]`` (flop 101 of
chain 0) and ``u_cfg.g_state[252].start_bit`` (flop 2,001), by a short
script that edited the two ``.SI`` connections in a copy in ``build/``.
Chain 0 became a path of 1,456 flops and a loop:

.. code-block:: text

   chain 0: bit 1 out as 1 after 3357 edges, expected 0
   scan_shift: chain 0, 3356 flops, 6712 bits checked, 1900 known bits before the length, not inverted
   chain 0: scan_out known before 3356 edges

The tile's bench now shares its checker with the cluster's, and the marker
ends in the chain's number. Both runs gave the same figures as with the
earlier marker.

Scan shift through the cluster
------------------------------

Chains 0 to 7 run through the top's flops near tile k, then through both of
that tile's chains, which the RTL links in series through the tile's
``scan_out[0]`` and ``scan_in[1]``. Chain 8 holds the rest of the core
domain and chain 9 the ring domain. The lengths come from the two stitch
reports. Each report gives a chain's flop count, which is checked against
the flops that it lists, and a chain that goes on into ``u_tileK/scan_in[0]``
gets the tile's 6,712 flops added:

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Top flops
     - Tile flops
     - Length
     - Output
   * - 0 to 6
     - ``core_clk``
     - 673
     - 6,712
     - 7,385
     - inverted
   * - 7
     - ``core_clk``
     - 667
     - 6,712
     - 7,379
     - inverted
   * - 8
     - ``core_clk``
     - 673
     - 
     - 673
     - inverted
   * - 9
     - ``ring_clk``
     - 501
     - 
     - 501
     - inverted

Every stage takes QN, so a chain inverts when its length is odd, which all
ten are here. Both clocks run together at 10 ns with ``scan_en`` at 1 and
the resets inactive, as in the shift mode of the Lashings-NFA specification,
section Levels, clocks and modes. Each chain gets a 16-bit marker ending in
its own number, then ``1100`` repeated, for twice its length. Every bit must
leave after exactly the chain's length with the chain's polarity, and no
known value may appear at ``scan_out`` before then. A wrong polarity, an
unknown, a length off by one or any shift of the pattern fails. All ten
chains passed:

.. code-block:: text

   scan_shift: chain 0, 7385 flops, 14770 bits checked, 0 known bits before the length, inverted
   scan_shift: chain 7, 7379 flops, 14758 bits checked, 0 known bits before the length, inverted
   scan_shift: chain 8, 673 flops, 1346 bits checked, 0 known bits before the length, inverted
   scan_shift: chain 9, 501 flops, 1002 bits checked, 0 known bits before the length, inverted

The 60,248 flops on the chains are every flop of the two netlists, since
both hold ``SDFH`` flops only.

Two broken copies of the top's netlist were made in ``build/`` by short
scripts. The first swapped the SI nets of ``u_mbist.address[1]`` and
``u_dispatch.g_fifo[5].g_entry[1].slot_entry[62]``, flop 300 of chains 2 and
5, so that both chains keep their lengths and exchange their tails. Only the
chain number in the marker shows it:

.. code-block:: text

   chain 2: bit 13 out as 0 after 7398 edges, expected 1
   chain 5: bit 13 out as 1 after 7398 edges, expected 0

The second gave ``u_tile3`` its top segment's net on both scan inputs, so
that chain 3 skips the tile's chain 0 and is 4,029 long. The 3,356 flops
skipped are a multiple of four, so the repeated part still matched and the
marker and the early bits failed the run:

.. code-block:: text

   chain 3: bit 1 out as 0 after 7386 edges, expected 1
   scan_shift: chain 3, 7385 flops, 14770 bits checked, 3356 known bits before the length, inverted
   chain 3: scan_out known before 7385 edges

A stitch report whose count for a chain did not match its list stopped the
length step before the simulation (``chain 0 gives 674 flops and lists
673``).

BIST on the netlists
--------------------

The bench's run ``test=bist`` was run unchanged on the flat cluster. The
bench reaches the design through its ports alone. The one name it takes from
the design is ``WINDOW`` from the RTL package ``nfa_pkg``, which is compiled
beside the netlists, so neither a define nor a change to the bench was
needed. The run checks, at the ports:

- with tile 0 enabled, a BIST start and the last word of a class row are
  answered ``REJECTED``
- the tiles drain after they are disabled, the class row is then written,
  and ``CLASS_ROW`` reads back
- in every tile, a state word, a low state word and a counter word written
  with all ones read back exactly their stored bits
- a BIST start is accepted, a tile write and a second start during BIST are
  rejected, and ``BIST`` then reads running and not done
- ``BIST`` is polled every 50 ring cycles until done, and must read done,
  pass and a fail mask of 0 over all twelve macros
- two sweeps then write the rules of every tile, read one state and one
  counter word of each tile back, and stream traffic through all eight
  tiles, and every result must be one that the bench expects, in order
  within its packet

.. code-block:: text

   BIST read 00000006 after 5 polls
   sweep pass 0: 784 beats, 6064 results at window 6
   sweep pass 1: 528 beats, 4096 results at window 6
   FIGURE cycles 28731
   BENCH PASS

The run passes only when its last line is ``BENCH PASS`` and no line starts
with ``ERROR`` or ``BENCH FAIL``, because the bench reports a failure by
printing it and ends with exit 0 either way. A stuck bit in a copy of the
class SRAM model failed all eight class macros, and one in the context SRAM
model all four context macros, because every macro of a kind uses the same
model:

.. code-block:: text

   BIST read 00000ff2 after 5 polls
   ERROR at 8628.1 ns: BIST failed, fail mask 0ff
   BIST read 0000f002 after 5 polls
   ERROR at 8628.1 ns: BIST failed, fail mask f00

The sign-off's gate-level runs simulate the top's netlist with each tile as
its RTL. This run has the tile's routed netlist in every tile, and four
states.

Reset on the netlists
---------------------

The reset bench of the RTL run was run on the flat cluster, with every flop,
latch and SRAM word unknown at the start. It passed with the same sample
counts as on RTL. In the broken copy, the three bits of tile 1's count in the
result arbiter (``u_result_arb.fill[3]`` to ``fill[5]``) had D tied to their
own QN, so that they keep their unknown start:

.. code-block:: text

   m_res_valid is x at 49.392 ns
   reset_x: 4 of 4 control outputs unknown before reset, 2579 core samples, 300 ring samples, 2548 failures

Simulator and run times
-----------------------

Every run is four-state. On the flat cluster the four-state simulator took
4 s for the BIST run, where the two-state build of the same files took 7.9 s
to compile and 3.4 s to run. The scan and reset checks need unknowns to see
a short path or an unreset register, and in the BIST run an unknown handshake
fails instead of taking a random value. The sign-off's gate-level runs are
already two-state from random starts.

Times are with 4 threads on a machine shared with other jobs (load about 12
on 15 cores), so they varied by up to half between runs:

.. list-table::
   :header-rows: 1

   * - Run
     - Simulated
     - Time
     - Memory
   * - cell models, both netlists
     - 171 cells from Liberty
     - 14 s
     - 
   * - scan shift, tile
     - 10,068 shift cycles
     - 1 s
     - 0.14 GB
   * - scan shift, cluster
     - 22,155 shift cycles
     - 24 to 35 s
     - 0.96 GB
   * - BIST, cluster
     - 28,731 core cycles
     - 4 to 6 s
     - 0.66 GB
   * - reset, cluster netlist
     - 3.05 us
     - 1.5 to 2.3 s
     - 0.46 GB

The three cluster targets together, with the netlist written from the
placed database, took 49 s.

Not checked
-----------

- The routed top. The top's netlist is the placed one, without its clock
  tree, hold buffers and routing repairs, so the runs must be repeated on
  ``6_final.v`` of the top.
- Timing. The models have no delays, so hold on the shift paths rests on
  sign-off's shift mode, and the BIST run shows function only. Capture with
  ``scan_en`` at 0 between shifts was not simulated.
- The SRAMs are the bench's behavioural models. The BIST run shows that the
  controller, its muxes and the status path in the netlist work, not that a
  real macro passes.
- A tile register's reset that shows at no cluster port while the cluster
  is idle, as above. No traffic was offered after release in the reset runs.
- The other bench runs (workload, resets mid-traffic, configuration and
  others) were not run on the flat netlist.
- A single seed of each run; the start is unknown rather than random, so
  no random start was tried.
