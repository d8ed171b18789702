Flat clock skew and the flat hold gap
=====================================

The flat clock report (``make flat-clock``) times ``core_clk`` across the
hierarchy at SS in the functional mode, with the top's and the tile's
sign-off netlists and parasitics and every copy of the tile read flat. Its
sinks are every flop and SRAM clock pin, the tiles' flops included. The flat
timing report (``make flat-timing``) reads the same inputs at SS and FF in
both modes. Neither level's layout changed for this record.

Inputs
------

Every run below used these sign-off outputs of both levels, the scripts as
committed in d5781ee and 0b9ad85, and the layout tool's timer on two
threads. The two failing runs of the skew check used a draft that printed
the credit with more digits. The top's and the tile's parasitics are
one extraction each, read at every corner.

.. list-table::
   :header-rows: 1

   * - Input
     - sha256
   * - top, ``layout/final.v``
     - 6572a34164d9
   * - top, ``layout/final.odb``
     - aa54fb0b8607
   * - top, ``parasitics/SS.spef`` and ``FF.spef``
     - 1204203c267a
   * - tile, ``layout/final.v``
     - 5d2fb6b6afec
   * - tile, ``parasitics/SS.spef`` and ``FF.spef``
     - a707cc66362f
   * - tile, fast timing view ``nfa_tile_fast.lib``
     - 17fe475b4e45

Skew with the common path credited
----------------------------------

The specification (section Clocking) derives the on-chip variation part of
the skew from the insertion that two sinks do not share, because the 5%
derates cancel on their common path. The report took the latest late
arrival over all sinks minus the earliest early arrival, with no credit, and
so read 123.8 ps against the 100 ps limit.

The script now walks the clock network from the ``core_clk`` port through
wires, buffers and clock gates, across each tile's clock pin, to every
sink. It fails when a sink is not reached, when a pin is reached from two
parents, or when an arrival can't be parsed. For a pair of sinks the
figure is the late arrival at one minus the early arrival at the other,
less the difference between late and early arrival at their last common
pin, as the timer's clock reconvergence pessimism removal credits a path.
Because the network is a tree, the worst pair is found at the branch
points: below each one, the latest late and the earliest early arrival of
each child's subtree are combined over distinct children. The nominal
spread and the figure without the credit are still reported, and the
insertion is still the latest late arrival.

``make flat-clock FLAT_THREADS=2`` took 18 s and printed:

.. code-block:: text

   group     sinks    entry      min     mean      max   spread      early       late late-early
   top        6051        -    584.3    602.3    615.3     31.0      533.1      646.1    113.0
   sram         12        -    591.3    600.8    608.9     17.6      544.4      639.3     94.9
   u_tile2    6712    370.4    573.5    587.3    601.5     28.0      522.3      631.5    109.3
   u_tile6    6712    381.0    586.7    599.8    613.9     27.3      534.7      644.6    109.9
   all       59759        -    573.5    595.5    615.3     41.8      522.3      646.1    123.8
   65020 pins timed, 5261 of them branch points
   worst pair: late 644.618 ps at u_tile6/u_cfg.g_state[34].g_window[5].g_source.eps_bit$_DFF_P_/CLK, early 522.278 ps at u_tile2/u_ctx.save_data[94]$_DFF_P_/CLK
   last common pin clock_trunk_452887/Y, derate difference 29.1 ps credited
   insertion 646.062 ps, skew 93.3 ps with the common path credited, 123.8 ps without, 41.8 ps nominal
   fail: late insertion 646.062 ps over the 600 ps limit
   FLAT CLOCK FAIL

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After
     - Limit
   * - insertion, latest late arrival
     - 646.1 ps
     - 646.1 ps
     - 600 ps
   * - skew judged
     - 123.8 ps, no credit
     - 93.3 ps, common path credited
     - 100 ps
   * - nominal spread
     - 41.8 ps
     - 41.8 ps
     -
   * - verdict
     - insertion and skew fail
     - insertion fails
     -

The worst pair shares the trunk up to its last buffer at the centre of the
spine, where the late and early arrivals are 244.7 and 215.7 ps. Below it,
the late branch to the flop in ``u_tile6`` takes 399.9 ps and the early
branch to the flop in ``u_tile2`` takes 306.6 ps. The credited skew exceeds
the nominal spread by 51.5 ps, where the specification estimates about
40 ps for the derates. The insertion still misses by 46.1 ps.

Checks of the new figure
~~~~~~~~~~~~~~~~~~~~~~~~

The timer's own ``report_checks`` agreed with the script's arrivals and
credit, to the digits printed, on two pairs that have a path:

.. list-table::
   :header-rows: 1

   * - Launch, capture
     - Common pin
     - Credit in the path
     - Script's credit
   * - ``u_dispatch.g_fifo[6].g_entry[3].slot_entry[11]``,
       ``u_tile2/rest_data_q[23]``
     - ``clock_trunk_452887/Y``
     - 29.051 ps
     - 29.051 ps
   * - ``u_tile2/u_state_array.state[5]``,
       ``u_tile2/u_counter_bank.g_counter[1].live_running``
     - ``u_tile2/clkbuf_leaf_0__06722_/Y``
     - 60.873 ps
     - 60.872 ps

The launch arrivals (632.993 and 616.760 ps) and capture arrivals (532.587
and 528.240 ps after the period) matched as well. The worst pair itself
has no path between its flops (``No paths found``), so the early arrival at
its capture flop (522.278 ps) was checked on another path into that flop.
``report_clock_skew`` was not comparable, because it takes a clock gate's
clock pin as the target and adds the uncertainty (258.2 ps for setup). The
tree and arrivals were also written out from the session and the worst pair
recomputed outside it, once by walking up from every sink and once over
all pairs of the 400 latest and 400 earliest sinks. Both gave the same pair
and 93.289 ps.

The new figure was seen to fail twice. A copy of the functional SDC under
``/tmp`` added 30 ps of wire delay to the clock pin of the worst pair's late
flop (``set_assigned_delay -net`` from ``u_tile6/clkbuf_leaf_0__06785_/Y``),
and ``make flat-clock FLAT_SDC_DIR=<that folder> FLAT_NAME=fault_sink``
printed ``skew 124.2 ps over the 100 ps limit`` and ``FLAT CLOCK FAIL``.
``make flat-clock FLAT_SKEW_LIMIT_PS=90 FLAT_NAME=fault_limit`` printed
``skew 93.3 ps over the 90 ps limit``. The first attempt at the delayed
sink used a command that the timer does not have, and the script failed on
the SDC error, as it should.

The hold gap at FF
------------------

The flat hold at FF is +1.07 ps in both modes, where the top's own sign-off
reads +7.3 ps and the tile's +7.9 ps. The worst flat hold paths run from
the input ports into top flops:

.. code-block:: text

   scan_in[3] (input)        u_dispatch.skid[59]$_DFFE_PP_/SI   1.07
   scan_in[1] (input)        u_dispatch.head[45]$_DFFE_PP_/SI   1.23
   s_axis_tdata[11] (input)  u_dispatch.skid[23]$_DFFE_PP_/D    3.58

The SDC sets each input delay against the clock arrival at the register
nearest the mean arrival over all rising-edge registers. At the top's own
sign-off the tiles are timing views, so the mean counts only the top's
registers. Flat, it counts the tiles' 53,696 flops as well. At FF those
arrive about 14 ps earlier than the top's, so the mean falls and the
reference becomes a tile flop. The flat sessions now print that register
(``note: input delays of core_clk count from ...``) and keep the
constraints as read in ``constraints.sdc`` beside their reports.

The sign-off session of the top at FF was repeated in OpenROAD, as the
sign-off command reads it (final database, the tile's fast view, the same
SDC). It gave the sign-off's worst hold of 7.254 ps and its reference pin.

.. list-table::
   :header-rows: 1

   * - Session at FF
     - Reference pin of ``core_clk``
     - Early : late arrival
     - Mean arrival
   * - flat
     - ``u_tile0/cls_row_q[162]$_SDFF_PP0_/CLK``
     - 345.459 : 395.179 ps
     - 370.3 ps
   * - top alone, as at sign-off
     - ``u_dispatch.g_fifo[3].g_entry[1].slot_entry[55]$_DFF_P_/CLK``
     - 355.938 : 409.764 ps
     - 382.8 ps

.. list-table::
   :header-rows: 1

   * - Hold path at FF
     - Flat
     - Flat, sign-off's reference pin
     - Top alone, as at sign-off
   * - ``scan_in[3]`` to ``u_dispatch.skid[59]/SI``
     - 1.067 ps
     - 11.607 ps
     - 11.650 ps
   * - ``scan_in[1]`` to ``u_dispatch.head[45]/SI``
     - 1.226 ps
     - 11.765 ps
     - 11.800 ps
   * - ``s_axis_tdata[11]`` to ``u_dispatch.skid[23]/D``
     - 3.576 ps
     - 14.115 ps
     - 14.517 ps
   * - ``s_axis_tdata[2]`` to ``u_dispatch.skid[14]/D``
     - 4.718 ps
     - 15.258 ps
     - 15.625 ps
   * - worst of the session
     - 1.07 ps
     - 7.27 ps
     - 7.254 ps

The 10.48 ps between the two reference pins' early arrivals accounts for
the 10.58 ps between the flat and sign-off slack of ``scan_in[3]``. The
rest is the port's driving cell and the path, which differ by 2.16 and
2.14 ps in opposite directions. With the sign-off's reference pin in a
copy of the SDC, the flat hold at FF is 7.27 ps, on the top's own worst
path (``u_byte_issue3.issue_byte[1]`` to
``u_dispatch.g_fifo[3].g_entry[0].slot_entry[67]/SI``), and the next eight
paths are the tile's own worst path at 7.90 ps in every copy. Flat timing
therefore adds nothing to either level's hold but the change of reference.
At SS the flat reference is also a tile flop, but the worst setup and hold
paths lie inside the tiles, and the same substitution left both unchanged
(+69.34 ps and +25.86 ps).

The tile's timing view at the boundary
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The hold slack of every tile pin at FF was compared between the flat
session and a session of the top alone with the tile's fast view. For an
input, the flat figure is the worst slack at the tile's own loads of that
pin. For an output, it is the worst slack at the top's loads. Both are the
worst hold path through the pin. The eight ``scan_out[0]`` pins feed their
own tile's ``scan_in[1]``, so they are counted as inputs only.

.. list-table::
   :header-rows: 1

   * - Pins
     - Count
     - Worst, flat
     - Worst, with the view
     - Flat minus view: min, median, max
     - View optimistic on
   * - tile inputs
     - 4,544
     - 57.00 ps
     - 55.34 ps
     - -18.23, +1.24, +9.06 ps
     - 555 pins
   * - tile outputs
     - 2,536
     - 61.08 ps
     - 63.34 ps
     - -6.70, -1.94, +2.00 ps
     - 2,520 pins

The view is optimistic for hold on almost every output, by a median of
1.9 ps and at most 6.7 ps (``u_tile5/cfg_rdata[18]``, 120.5 ps flat against
127.2 ps). On ``u_tile0/scan_out[1]``, the worst output flat, the view's
clock-to-output arc puts the pin 2.46 ps later than the flat path does, of
which 1.14 ps is the top's last clock buffer, which sees the view's clock
pin load in place of the tile's own tree. On the inputs the view is
pessimistic in the median. It is optimistic on 555 pins, by up to 18.2 ps
on the context restore pins (``u_tile0/ctx_rest_beat``, 315.2 ps flat
against 333.5 ps), and by at most 3.2 ps on the pins with under 100 ps of
slack. No boundary path comes near the limit, because the worst has 57 ps
of hold slack in either view. The view is therefore not the cause of the
gap, and its optimism of up to 7 ps on outputs and 18 ps on inputs is worth
knowing only where a boundary path has little slack.

Fix
~~~

The flat and sign-off hold figures differ only because of the reference
pin, so the flat run now counts the port budgets from the top's own
registers. For each mode and corner, ``make flat-timing`` first reads the
top alone with the tile's view of that corner, its parasitics and its SDC,
as the top's sign-off does, and keeps the register that the port delays
count from (``scripts/top_reference.tcl``). The flat session reads the SDC
as before, then removes each port delay of that clock and sets it again
against the top's register, writes the result beside its reports
(``constraints_top_reference.sdc``), and fails unless every port delay of
the clock then counts from that register alone. The budgets are the ones
that integration receives, because the top's views and SDC are what the
neighbouring clusters are timed against.

On the layouts rebuilt at commit 103d317 (flow extraction), flat hold at
FF in the functional mode moved from +4.82 ps with the flat reference to
+7.62 ps with the top's (``u_cfg_ctrl.g_class_word[7].word_value[18]``),
and the worst hold paths are again the tiles' own (8.64 ps in every copy).
At SS the reference changes too, and the worst paths lie inside the tiles.
On the build with the tile pin buffers (``clock-closure.rst``) setup and
hold at SS read +56.52 ps and +27.99 ps with the top's reference, as with
the flat one (+56.5 ps and +28.0 ps). A references file that names a register missing from the
design stopped the session::

   flat_timing: nfa_cluster func FF error: unparsed line in .../badref.txt: core_clk u_no_such_register/CLK
   FLAT TIMING FAIL

The tile's views were left as they are. Their optimism at the boundary,
up to 7 ps on outputs and 18 ps on inputs, lies on paths with 57 ps or more
of hold slack at FF, and no flat path through a tile pin is among the
worst hold paths.

Not checked
-----------

* The skew credit was checked on ``core_clk`` at SS only. ``ring_clk`` has
  no limit across the hierarchy and is not reported.
* The script's errors for a pin reached twice and for a sink that the walk
  misses were not seen on a bad input, since the network here is a tree
  that reaches every sink.
* The tile pins were compared at FF in the functional mode only, and
  against the fast view only. The slow view was not compared with flat
  setup.
* The figures in this record rest on the layouts listed above. The README
  and the pending list still give the old skew of 123.8 ps.
