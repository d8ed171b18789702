Scope of ECO 1
==============

ECO 1 takes release 1.2's routed tile and changes the fan-in of 136
registers of the accept reducer (run record ECO 1 on release 1.2). This run
shows that the routed tile changed nowhere else. Release 1.2's routed tile
netlist and the ECO'd one are compared register by register, with registers
paired by name, which the ECO keeps. Every register pin and every output
port is a compare point. ``scan_en`` is held at 0 and the scan outputs are
left out, as in the tile's equivalence check with its RTL.

The run is ``make eco1-scope`` at commit f12fef0, on the two routed tile
netlists that the release 1.3 run of af6ffce wrote (run record Release 1.3
sign-off run), passed by ``ECO1_SCOPE_RELEASE`` and ``ECO1_SCOPE_ECO``.
Their SHA-256 sums begin with 52c6eb8f (release 1.2) and 7bfc8bf8 (ECO 1).
In ``make signoff`` the target reads the run's own netlists, as the step
``tile-eco1-scope`` after the ECO's tile layout.

Method
------

A comparison of two netlists that differ stops at a verdict of not equal.
It lists the points found to differ but proves nothing of the rest, so the
check runs twice. In the first pair, the data pin of each listed register is
cut to an input of its own in both netlists. That pair must be proved equal,
which covers every other point. The second pair is the two netlists as they
are. It must differ at exactly the listed data pins, with no point
undecided and no point left uncompared. A listed register found equal fails
the check, as does a difference that is not listed.

The list (``eco/eco1_scope.txt``) names the registers in full. They are the
registers of the tile that match the ECO stage's ``ECO1_REGISTERS``, found
alike in both netlists:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
   * - ``u_accept_reduce.reduce_lowest[0]`` to ``[63]``
     - 64
   * - ``u_accept_reduce.g_entry[0..7].stored[16]`` to ``[23]``
     - 64
   * - ``u_accept_reduce.res_data[16]`` to ``[23]``
     - 8

The only output ports in the combinational fan-out of these registers are
``res_data[16]`` to ``res_data[23]``, found by tracing both netlists. Each
is read from its ``res_data`` register through an inverter and an output
buffer, the same cells in both netlists. Since registers are paired, their compare points are equal, and
their values change only through the listed registers. The list names them
as ports, which must stay equal.

Results
-------

.. code-block:: text

   eco_scope: 28062 compare points (323 outputs), 27926 proved equal, 136 of 136 listed differences found, 0 unlisted, 0 undecided; listed ports found to differ: 0 of 8
   eco_scope: the two netlists differ at exactly the listed points
   eco_scope_list: eco/eco1_scope.txt matches

.. list-table::
   :header-rows: 1

   * - Quantity
     - Figure
   * - compare points
     - 28,062: 323 output ports and 27,739 pins of 6,712 scan flops and 297
       clock gates
   * - proved equal
     - 27,926, the 8 listed ports among them
   * - listed differences found
     - 136 of 136, each a register's data pin
   * - differences not listed
     - 0
   * - undecided
     - 0
   * - wall time
     - 1.0 s for the cut pair, 1.9 s for the whole pair, 5.1 s for the
       target with the list check

The wall budget is 600 s for each pair (``ECO1_SCOPE_WALL``). A run that
uses it up fails, as does one that is stopped 60 s past it.

Checks seen to fail
-------------------

Each probe below ran the target at f12fef0 on the same netlists, with a
changed copy of the list or a changed budget.

.. list-table::
   :header-rows: 1

   * - Probe
     - Result
   * - ``reduce_lowest[37]`` left off the list
     - fails: the cut pair is not equal, and the whole pair differs at
       ``u_accept_reduce.reduce_lowest[37]$_DFF_P_:data``, which is not
       listed
   * - ``reduce_any[0]``, which the ECO leaves as it is, added to the list
     - fails: listed but not found to differ
   * - list check alone, on the list without ``reduce_lowest[37]``
     - fails: one register missing
   * - wall budget of 1 s
     - fails: the whole pair stops at its first difference, and its report
       has no count of undecided points
   * - wall budget of 0 s
     - refused before the comparison

The first probe gave these lines:

.. code-block:: text

   eco_scope: 28062 compare points (323 outputs), none proved equal, 135 of 135 listed differences found, 1 unlisted, 0 undecided; listed ports found to differ: 0 of 8
   eco_scope: FAIL cut: differs outside the list: u_accept_reduce.reduce_lowest[37]$_DFF_P_:data
   eco_scope: FAIL full: differs but not listed: u_accept_reduce.reduce_lowest[37]$_DFF_P_:data
   make: *** [tools/update_eco1.mk:81: eco1-scope] Error 1

Note that under the 1 s budget the whole pair reported a single difference
and marked its list as complete. The check fails there on the missing
counts, and it would also fail on the 135 listed points not reported.

Not checked
-----------

The comparison is combinational between paired registers. It shows that
every register outside the list takes the same next state from the same
register values and inputs, and that every output port is the same
function of them. The new behaviour of the listed registers is judged by
the function checks (run record ECO 1 function), not here. With
``scan_en`` held at 0, the scan inputs of the flops are compared as points
and found equal, but shifting is not. The tile has one clock, so no
crossing is judged. The step ``tile-eco1-scope`` of ``make signoff`` has
not yet run in a full sign-off run, and the figures above come from the
release 1.3 run's netlists only.
