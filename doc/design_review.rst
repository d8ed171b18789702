Lashings-NFA design review
==========================

The plan was reviewed before design work by readers who had no part in it and
were given only the requirements and the plan. Each fault below was shown with
a failing case, and the plan was changed as stated. A second reading of the
plan against the requirements added the cases R14 to R18, and the cycle model
of the flow-context protocol found R19 to R21 before the swap controller was
written. No requirement was eased. Bench runs are named by their plusargs (``test=config``); the protocol
models are run by ``make model``.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Nine open packets with beats in round robin: the ninth first beat finds
       no free next slot, ``s_axis_tready`` falls, the TLAST beats of the
       eight bound packets wait behind it and the stream deadlocks. The same
       happens with eight open packets after one tile is disabled.
     - serious
     - Stream contract of at most one open packet per enabled tile, lowered
       before a tile is disabled. Only a first beat can stall for want of a
       next slot.
     - ``test=throughput`` (eight open packets from 64 flows); the bench's
       assertion of the contract; ``test=config`` (tiles disabled under
       traffic)
   * - R2
     - Flow F is resident in tile 0 with its packet closed, flow G takes tile
       0's next slot, and F's next packet, still bound to tile 0, joins the
       FIFO behind G's beats and runs on G's context.
     - serious
     - Beats follow a binding only while the flow's packet is open. A first
       beat of a flow that is live behind a queued flow waits for its save
       and binds afresh.
     - protocol models; ``test=directed`` (case directed_r2)
   * - R3
     - Valid and ready across a boundary registered on both sides: the
       arbiter sees a result twice, and two tiles' save beats overlap on the
       OR bus and are written into one row.
     - serious
     - Results cross on credits. The OR bus merges a tile's save beat only in
       the cycle of its registered grant, and a tile drives zeros otherwise.
     - ``test=directed`` (case directed_r3)
   * - R4
     - A flow matches on every byte while ``m_res_ready`` is low; bytes
       already issued when the stall is seen overflow a four-entry result
       FIFO.
     - serious
     - Result FIFO depth and ``res_full`` threshold derived from the loop in
       the specification, section Tile boundary timing.
     - ``test=backpressure``
   * - R5
     - A full-load rule set whose accepting states are always active asks for
       eight results per cycle against one, so power is taken at the wrong
       rate.
     - serious
     - Rated and full-load rule sets fire about once per packet.
     - ``test=workload``, ``test=throughput``, ``test=two_tiles``
   * - R6
     - At power-up an idle tile's root gate is off, so its synchronously reset
       flops never reset.
     - serious
     - Every gate whose flops have a reset is forced on while the reset is
       asserted.
     - four-state reset simulation; gate-level runs from all ones
   * - R7
     - A core reset alone clears the crossing FIFO's read pointer but not its
       write pointer, and stale entries replay.
     - serious
     - Both pointers reset by either reset; each side idle until the other is
       released; requests lost to a core reset answered ``ABORTED``.
     - ``test=resets_core``, ``test=resets_ring``, ``test=resets_both``
   * - R8
     - The ring ports had no ready, so frames offered during or just after a
       ring reset were lost.
     - serious
     - ``ring_in_ready`` and ``ring_out_ready`` added; ready is 0 in reset.
     - ``test=resets_ring``
   * - R9
     - Clock insertion of 580 ps nominal is 609 ps with the 5% derate, and a
       tree branching at the corner adds about 55 ps of skew under OCV.
     - serious
     - One trunk to the spine centre, an H-tree from there; budgets of 540 ps
       and 60 ps nominal.
     - flat clock report after the first routed pass (not run yet)
   * - R10
     - With LVT flops and SLVT loop logic, idle leakage at SS 100 C is about
       20% of full load (limit 15%).
     - serious
     - Configuration flops and slack-rich logic in RVT, the loop in LVT,
       SLVT only where needed; ratios judged at SS 100 C.
     - own power script on the idle, two-tile and workload runs (not run yet)
   * - R11
     - Byte 7 of an 8-byte beat is matched 17 cycles after the beat.
     - serious as worded
     - The limit applies to the first byte of a beat; the wait of later bytes
       is contention and is reported separately.
     - ``test=latency`` (both figures)
   * - R12
     - The cell ceilings read as 40,000 and 36,000 while the size check
       allows 1.5 times ``cells``.
     - minor
     - ``cells`` is twice each level's estimate on purpose.
     - first synthesis counts in runs/
   * - R13
     - With one bump array shared by both rails, each rail has half the
       bumps and the top's drop under the SRAM pairs roughly doubles.
     - minor
     - Checkerboard of VDD and VSS bumps at 50 um assumed.
     - sign-off IR at both levels (not run yet)
   * - R14
     - A flow's context stays resident after its packet (lazy save), software
       resets the flow, its ID is reused and the next packet continues from
       the old state, or the old context is saved after the reset.
     - serious
     - A flow reset waits for the flow's open or queued packet and its save,
       drops a resident copy without saving it, and clears the valid bit.
     - protocol models; ``test=directed`` (cases directed_r14, murphi_1,
       murphi_2); ``test=config``
   * - R15
     - An idle tile with a resident flow is disabled, counts as drained, and
       the flow's next packet can go nowhere else, so the input blocks.
     - serious
     - A disabled idle tile saves its live flow without a next flow, and is
       drained only after that save.
     - protocol models; ``test=directed`` (cases directed_r15, murphi_3);
       ``test=config``
   * - R16
     - A counter's exit enable reaches every state of its group, and a fixed
       exit target would skip the epsilon hops (``a{3}b?c`` misses
       ``aaac``).
     - serious
     - Each counter names a counting state and an exit state, and the exit
       enters ``h0`` of the exit state ahead of both epsilon hops.
     - reference model unit tests; ``test=directed`` (case directed_r16)
   * - R17
     - One tile is loaded with a new rule set while the others run the old
       one, and a context saved under the old rules is restored under the new.
     - serious
     - One rule set in every tile. Rule writes only while every tile is
       disabled and drained; all valid bits cleared before a tile is enabled
       again.
     - protocol models; ``test=directed`` (case directed_r17);
       ``test=config`` (a rule write under traffic is rejected)
   * - R18
     - A ring reset alone leaves a configuration read in the core, whose old
       response later answers a new request; a half-assembled class row is
       completed by the next load.
     - serious
     - The configuration controller abandons its request, discards the
       response and clears the row buffer when it sees a ring reset.
     - ``test=resets_ring``
   * - R19
     - A flow's TLAST beat is placed in the cycle in which byte issue moves
       that flow from next to live; the close is lost, the packet stays open
       and the tile takes no other flow.
     - serious
     - The open bit moves with its flow, a write in that cycle included.
     - cycle model; ``test=directed`` (case murphi_0)
   * - R20
     - A flow reset releases a resident flow in the cycle of the exchange that
       starts its save, or of its disabled tile's live-save request; the next
       flow's binding is lost, or the old context is written back after the
       reset.
     - serious
     - The flow reset waits for any save that it could meet.
     - cycle model; ``test=directed`` (cases murphi_1, murphi_2)
   * - R21
     - A one-beat packet is accepted and a tile is disabled before the beat is
       placed; the beat waits behind an open packet whose TLAST beat is stuck
       behind it, and the stream deadlocks.
     - serious
     - A first beat binds to any tile that was enabled when it was accepted,
       and that tile is not drained while the beat waits.
     - cycle model; ``test=directed`` (case murphi_3)

Clock balance at the tile pins
------------------------------

The buffers that the flow puts at the early tiles' clock pins after detailed
routing changed the clock structure, so the specification's clocking section
and the scripts that build the top's clock were read again by a reader who
had no part in the change, with the requirements and those files only. The
reader also ran the stage's commands on the flow's stock example design in
OpenROAD.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The clocking table adds 350 ps and 190 ps, but the tile's tree takes
       up to 233 ps, so the plan's own figures give 612 ps of derated
       insertion, over the 600 ps limit, and a pin buffer can end a tile
       pin up to 10 ps after the latest one.
     - serious
     - The table now gives the measured figures beside the plan. The
       insertion limit is missed and stays open in ``signoff/pending``.
     - ``make flat-clock``
   * - C2
     - Extracting the wires and then routing again in the same session
       crashed OpenROAD's detailed router on the stock example design.
     - serious
     - None in this release. With the team's layout tool the stage completed
       on the full design, and the final layout passes sign-off's routing,
       DRC and LVS checks. Splitting the stage into a session that decides
       and one that edits and routes is listed as open.
     - sign-off's ``routing``, ``drc`` and ``lvs`` checks of the top
   * - C3
     - The buffer is sized before its nets have wires, and nothing measures
       the pins again after the reroute, so an overshoot would be seen only
       at sign-off.
     - moderate
     - The stage now extracts the wires again after the reroute, reports
       the tile pins' arrivals and the largest register clock slew, and
       fails when the pins spread over 20 ps or the slew exceeds its bound.
       On the full design the delay added after the reroute had matched the
       sized one within 2 ps.
     - ``make flat-clock`` (tile pin arrivals)
   * - C4
     - The pins are balanced to the latest tile, not to the top's registers,
       so eight equally early tiles get no buffer, and a late tile pulls
       the others after it.
     - moderate
     - None in this release. In the final build the latest tile's flops lie
       inside the span of the top's. Balancing to the top's registers less
       the tile's view insertion is listed as open.
     - ``make flat-clock`` (tile and top spans)
   * - C5
     - The section said that the leaf's route stays as it was, but the leaf
       net is routed again, and a leaf that drove two tile pins would be
       measured after the first edit.
     - moderate
     - Wording corrected. Each tile pin has a leaf of its own in the final
       build.
     - ``make flat-clock``
   * - C6
     - Hold is not repaired after the edit, and the buffered tiles take
       their clock up to 10 ps later at FF.
     - moderate
     - No change. The boundary paths into the tiles keep 57 ps or more of
       hold slack at FF.
     - sign-off's ``slack`` check at FF; ``make flat-timing``
   * - C7
     - With no pin to buffer the stage still locks every cell and routes
       again, and its second detailed route leaves out the flow's router
       options.
     - minor
     - With nothing to edit, the stage now leaves the routing as it was.
       The flow's own detailed route passes no options beyond its reports
       and verbosity in this configuration, so the second route differs
       from it only there.
     - not exercised, since every build so far had pins to buffer
   * - C8
     - The section says more than 10 ps while the script buffers at 10 ps
       exactly, and the tool may add a number to the given cell names.
     - minor
     - Wording corrected to 10 ps or more.
     -


Leaf buffer copies at far registers
-----------------------------------

The copies of a leaf buffer that the clock balance stage places beside far
registers were read in the same way, by a reader who had no part in them,
with the requirements, the clocking section, the stage's script and settings,
and the run record's section on the slew miss. The reader timed one small
netlist in OpenROAD and checked the rest against the commands' sources.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - The stage turns the timer's names into database objects by name.
       OpenROAD stores an escaped name with brackets differently and finds
       no instance or net, so the stage stops there after it has already
       cut a pin from its net.
     - serious
     - The stage now takes every database object from the timer's handle.
       The rebuilt layout's DEF and netlist equal those built before the
       change.
     - the stage's log (FLW-0980 names each added buffer)
   * - F2
     - The copy's input joins the leaf's input net, so a long wire could
       move onto that branch, which the stage does not measure.
     - moderate
     - No change. On the full design the branch buffer stands 6 um from
       the two registers, its five loads see at most 45.4 ps of slew at SS,
       and the copy's input 29.7 ps.
     - sign-off's ``electrical`` check; the run record
   * - F3
     - The moved registers take their clock earlier and the leaf's other
       registers a few ps earlier too, and no hold repair follows.
     - moderate
     - No change. The moved registers' clock moved from the leaf's 678 ps to
       657 ps at SS, hold out of them had 58.8 ps at FF, and the top's hold
       stayed at +6.94 ps.
     - sign-off's ``slack`` check at FF; ``make flat-timing``
   * - F4
     - Far registers on two sides of a leaf get one copy at their centre,
       near the leaf, and nothing improves.
     - moderate
     - None. The stage fails after the reroute (FLW-0977).
     - the stage's check
   * - F5
     - When every load of a leaf is far, the old leaf buffer is left with no
       load.
     - moderate
     - The stage now stops with an error on such a leaf (FLW-0979). Not
       seen on the full design.
     - the stage's check
   * - F6
     - A leaf driven by a clock gate or an inverter, or a register fed from
       a port, stops the stage with an error rather than a repair.
     - moderate
     - No change: the stage fails on such a leaf instead of leaving the
       slew.
     - the stage's error (FLW-0974 or the buffer command's)
   * - F7
     - The stage's own reroute writes a DRC report that nothing reads, and
       no antenna repair follows it.
     - moderate
     - No change in the stage. Sign-off checks routing and DRC of the
       final layout.
     - sign-off's ``routing`` and ``drc`` checks
   * - F8
     - SRAM and tile clock pins count as register clock pins, while the
       text speaks of registers only.
     - minor
     - Wording corrected in the clocking section.
     -
   * - F9
     - The tiles' target is read before the copies are placed.
     - minor
     - No change. A copy sits on a leaf of the top's registers, not on a
       tile pin's path.
     - FLW-0976 after the reroute
   * - F10
     - The copy takes the leaf's own cell, a BUFx12 for two registers.
     - minor
     - No change in this release.
     -
   * - F11
     - The buffer command appends an index to the given name
       (``clock_far_130076``), and the log gives the requested location,
       not the legal one.
     - minor
     - The stage now logs each added buffer's name, cell and legal
       location (FLW-0980).
     - the stage's log
   * - F12
     - The threshold of 60 ps at SS stands for the TT limit through one
       pin's ratio, and the 20 ps spread bound is twice the buffering
       threshold.
     - minor
     - No change. The ratio of TT to SS slew on the five slowest pins was
       0.79 to 0.86, so 60 ps at SS keeps 52 ps or less at TT.
     - sign-off's ``clocks`` check at TT
   * - F13
     - The script's comment said that the far registers take their clock
       with the leaf's other registers, and the record that no long wire
       stays in their path in every case.
     - minor
     - Wording corrected.
     -

Designed clock distribution and leaf balance
--------------------------------------------

The placed trunk and H-tree, and the clock balance stage that delays the
top's leaves and resizes the band buffers, were read by a reader who had no
part in them, with the requirements, the specification's clocking section,
the layout scripts and settings of the top, both SDC files, the earlier
sections of this review and the run records on the clock. The reader timed
the trial build's routed top at SS, TT and FF on the flow's extraction and
on the sign-off command's extraction, ran the flat clock report on the
sign-off parasitics, and read the stage's log and the partial sign-off
report of the same build.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D1
     - The stage and the clocking section's figures rest on the flow's
       extraction, which gives a 197 um span of the 0.16 um trunk 714 ohm
       and 47.6 fF. The sign-off command's extraction of the same net
       gives 2,637 ohm and 25.7 fF, 13.4 ohm a micron, the default width's.
       On the sign-off parasitics the flat clock report fails both limits
       (645.5 ps and 130.9 ps on the trial build).
     - serious
     - The sign-off command's build of the extractor takes the wide rule's
       wires at the default width: on the same DEF, rules and via
       resistances it gives them 3.2 to 3.9 times the layout flow's
       resistance, and other nets agree within 1% (run record Sign-off
       extraction of the wide clock rule). The default width gave tile pins
       50 ps later on a trial, so the rule stays. The flat clock report
       runs on both extractions, both limits stay in ``signoff/pending``
       with the sign-off extraction as their reason, and the report on the
       flow's extraction stands in (568.1 ps and 89.9 ps in the release run
       of f53da28).
     - ``make flat-clock``, ``make flat-clock-flow-extraction`` and ``make
       extraction-compare``
   * - D2
     - Nothing checked the clock slew at the tile pins: the stage's final
       check skipped them and the sign-off command checks register pins
       only. The trial had 65.2 ps at SS at the tile pins, and the band
       resize chose by arrival alone, down to BUFx8.
     - moderate
     - The stage fails above 75 ps at SS at a tile pin (about 60 ps at TT,
       FLW-0985), and the band resize takes no cell that leaves more.
     - FLW-0976 and FLW-0985 in the route log
   * - D3
     - The leaf target was taken before the band buffer was resized, which
       set it some 9 ps early, and the worst pair is a tile's latest flop
       against the top's earliest register.
     - moderate
     - The band buffers are resized first and the target taken after.
     - FLW-0984, FLW-0982 in the route log; ``make flat-clock-flow-extraction``
   * - D4
     - The leaves are not measured again after the reroute and the hold
       repair. On the trial 118 of 535 leaves ended more than 7 ps after
       the target, up to 20.9 ps, and a leaf's mean leaves the early sinks
       of a wide leaf early.
     - moderate
     - The stage now reports the top's arrivals against the target after
       the reroute (FLW-0986). It does not fail on them, because the flat
       clock report judges the result, and leaves are still aimed by
       their mean.
     - FLW-0986; ``make flat-clock-flow-extraction``
   * - D5
     - The budget table did not add up (315 ps plus 245 ps is 588 ps
       derated, not 580 ps), and its 55 ps range for the tile tree exceeds
       the 35 ps spread that the section derives.
     - moderate
     - The table now sums its rows, and the tile's own spread is taken
       from the flat report.
     - the clocking section
   * - D6
     - The stage reads the view's clock paths without the library's time
       unit, and the 1.05 late derate is a setting that repeats the SDC.
     - minor
     - No change in this release. Both levels' views are written in ps by
       the flow, and the setting names the SDC's figure.
     -
   * - D7
     - The clocking table gave 63 um from the root to the band buffers
       (about 83 um), the route settings still said 40 ps for the top's
       tree, and a comment named the wrong buffer as its root.
     - minor
     - Corrected.
     -

The open cases C2, C4 and F10 are not closed. The stage now extracts, adds
some 600 delay buffers, routes, repairs and extracts again in one session,
so C2 covers more than it did. The leaf delays answer the part of C4 that
concerns the top's registers, and the band resize the part that concerns
the tile pins. The far register copy still takes its leaf's cell (F10),
though no far register was found in the trial build.

Several cases were worked through without a fault. The scan shift SDC
forces every gate on, which leaves every clock arrival as in the functional
mode, and shift hold at FF passes with 13.3 ps. Tile configuration words
are written only when every tile is drained, so a ring write never meets a
running tile. At FF on the flow's extraction the top's registers span
307.0 to 339.1 ps against 299.9 to 336.0 ps for the tile flops, and the
top's hold at FF passes with 13.3 ps after the stage's hold buffers. Of the
603 delay buffers of the trial, 72 sit on ungated leaves and toggle while
the tiles are idle (0.16 mW at TT), and the trunk and H-tree cells take
0.33 mW.

Not checked by the reader: flat setup and hold at FF and in shift mode, a
second run of the stage, a build with no leaf to delay, and DRC, LVS and
antennas after the stage's reroute. The release run covers the flat timing
and the sign-off checks.

Balance both ways
-----------------

The second reading covers the stage's change after release 1.2: the tree
builder held to 40 ps, late leaves taken up in size, the short nets that
the stage routes again held to M2 to M6, and the flat clock report on the
flow's extraction standing in for the limits (run records Clock insertion
across the hierarchy, section Balance both ways, and Sign-off extraction
of the wide clock rule). The reader worked the cases on the trial build of
5887fcc.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D8
     - The clocking section and the extraction record said the two limits
       stay pending with a reason that names the sign-off command's
       extraction, but the pending rows still gave the release 1.2 figures
       and no such reason.
     - serious
     - The rows now give the release run's figures on both extractions
       and the reason.
     - ``signoff/pending``
   * - D9
     - The credited skew of the trial is 90.0 ps, 10 ps under the limit. A
       top leaf may end 7 ps either side of the target, upsized leaves end
       up to 8.7 ps later than the stage logs (D10), and the target sits
       about 5 ps early because the view's shortest path starts 12 ps
       before the flat report's. A top 10 ps later than on the trial gives
       about 100.5 ps.
     - serious
     - Open. The stage reports the top's range against the target
       (FLW-0986) but fails on nothing there.
     - ``make flat-clock-flow-extraction`` in ``make signoff``
   * - D10
     - The stage reads each upsized leaf once, right after its own swap.
       Siblings upsized later load the same parent: under ``_11763_`` four
       of six leaves were upsized and the leaves end 6.8 to 8.7 ps later
       than logged, one of them later than before its swap (554.5 ps
       against 552.1 ps). Over the 97 upsized leaves the median drift is
       +2.3 ps.
     - minor
     - Open. Measuring every swapped leaf again after all swaps, and
       undoing a swap that leaves it later, would remove it.
     - ``make flat-clock-flow-extraction``
   * - D11
     - A trunk or H-tree net that comes out longer is routed once more,
       but a second failure is only logged (FLW-0989), and a net already
       long before the stage is not seen: one pair net is 175.1 um against
       170.1 to 170.2 um for the others (5 um match asked), with the
       router's warning on it at both detailed routes.
     - minor
     - Open. The tile pins' spread check (20 ps) and the flat clock report
       bound the effect.
     - FLW-0978, ``make flat-clock-flow-extraction``
   * - D12
     - The extraction comparison says all other nets agree within 1%; that
       holds for resistance. Their capacitance is 7.6% higher in the flow's
       extractor (356.4 pF against 329.2 pF), so the stand-in gives the
       top's default-width tree 5 to 8% more load than the sign-off
       parasitics.
     - minor
     - The clocking section and the record now say so. The difference
       makes the stand-in's figures later, not earlier.
     - ``make extraction-compare``

Cases worked without a fault: flat hold at FF on both extractions in both
modes is 7.8 to 7.9 ps at its worst, inside a tile on scan inputs, and
paths from or to the registers of upsized leaves have at least 17.0 ps;
upsizing a leaf below a clock gate changes nothing that the shift mode
sees; the DEF carries the 0.16 um rule and the GDS draws the trunk at
0.160 um, so the two extractions read the same wires. Not checked by the
reader: setup at SS on the flow's extraction, and the count of the
stage's hold buffers against the top's cell limit.

Band sizing and lone reroute in the clock balance
-------------------------------------------------

Release 1.6's second run changes the clock balance after routing in two
ways (commit e3e602c). Both
band buffers of the H-tree are now sized together over every pair of the
listed cells. A clock net of the stage that its routing lengthened by more
than a tenth plus 10 um is then routed again alone. The change was read by a
reader who had no part in it, with the stage's script and settings, the
earlier sections of this review, the run record of the first release 1.6
run and the draft record of the second, and the new top's route logs of both
runs. The reader ran the stage again on a copy of the second run's database
after global routing, with length dumps after each of its routes, and it gave
the release run's log lines exactly. The band sizes were also timed on a copy
of the database after the stage, with the stage's own extraction.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - D13
     - The lone reroute compares a net only with its own length before the
       stage, so every net that the stage creates is skipped. Of the 552
       nets routed again in the release run (FLW-0973), 370 are new nets of
       delay buffers. They are two thirds of the batch in which
       ``clknet_0__11755_`` went from 75.6 to 167.4 um, and none of them is
       compared. A net whose loads the stage changes is held to its old
       length, so a leaf input net that gains a far-register copy (F2) would
       be routed again to a limit that its new branch cannot meet. In the
       trial no new net came out more than 3.3 um over the span of its pins,
       and neither run made a far copy.
     - moderate
     - Open. Holding nets without a length before the stage, and nets whose
       pins the stage moved, to 1.1 times their pin span plus 10 um, as the
       trunk and tile nets are held before global routing, would remove it.
     - ``make flat-clock-flow-extraction``
   * - D14
     - After the lone reroute the stage logs the new length (FLW-0991) and
       goes on, although the router keeps a length limit only as far as it
       can. A net that comes out long again leaves its registers late, as in
       the first run (595.8 ps against 581.0 ps for the rest of the top),
       and FLW-0986 fails on nothing (D9). In the release run the net met
       its limit, 87.8 um against 93.2 um.
     - minor
     - Open. Failing the stage when a net routed alone is still over its
       limit would remove it.
     - FLW-0991 in the route log; ``make flat-clock-flow-extraction``
   * - D15
     - Both band buffers now change size, so both band nets are routed
       again, and the trunk pass after the hold repair routes both once more
       (FLW-0989: 276.5 and 272.0 um against 269.2 and 264.7 um). The first
       run routed only the north one there. ``clock_tile_south19792`` ends
       at 274.7 um, still over the stage's own bound of 2% (5.4 um), with
       0.42 um of wire off M6 and M7. The router's warning on routing rules
       names two nets after the trunk pass, where the stage's earlier routes
       and the whole first run named only ``clock_tile_root19796``. The
       flow's extraction gives the south band net 1,192.5 ohm against
       983.8 ohm in the first run, 21% more for 2% more wire (extraction
       comparison of each run). The tile pins still end within 3.4 ps
       (FLW-0976).
     - minor
     - Open. Failing FLW-0989 when a net is still over its bound, or off
       its layers, after the second route would remove it.
     - FLW-0989 in the route log; ``make extraction-compare``
   * - D16
     - The lone reroute sets a maximum length on every net that it catches,
       trunk and H-tree nets too, and that replaces the limit of 1.1 times
       the pin span plus 10 um that those nets take before global routing.
       On a copy of the stage's database the call took
       ``clock_tile_south19792`` from 298.1 to 306.0 um and kept its layers
       and match group. The trunk pass sets the limits back only when it
       routes again, so a band net caught by FLW-0991 and brought within 2%
       keeps the looser limit for every later route. Neither run caught a
       trunk or H-tree net there.
     - minor
     - Open. Leaving ``clock_trunk_*`` and ``clock_tile_*`` nets to the
       trunk pass, or keeping the smaller of the two limits, would remove
       it.
     - FLW-0991 and FLW-0989 in the route log
   * - D17
     - The script's comment says that sizing the early band alone moved the
       pins by 19 ps between neighbouring sizes. The 19 ps is the move from
       ``BUFx24`` to ``BUFx10`` (308.1 to 327.4 ps, FLW-0982 of the first
       run). On the wires after the stage, the old list's neighbouring sizes
       ``BUFx16f``, ``BUFx12f``, ``BUFx10`` and ``BUFx8`` move the north
       band's mean by 4.7, 14.1 and 14.4 ps (trial).
     - minor
     - Corrected: the comment gives the move from ``BUFx24`` to
       ``BUFx10``.
     -
   * - D18
     - The draft record says that the balance sized up two leaves of
       ``clknet_0__11755_``. In the second run FLW-0987 sized up three of
       its five leaves (``clkbuf_leaf_1__11755_`` to ``BUFx24``, leaf 3 to
       ``BUFx12f`` and leaf 4 to ``BUFx16f``), and the legalizer moved
       leaf 1, new in this run, by 3.3 um before the reroute (its warning in
       the route log).
     - minor
     - Corrected: the record names the three leaves.
     - run record Release 1.6 second sign-off run
   * - D19
     - The draft record says that the two extractions differ only on the
       trunk and H-tree's 0.16 um wires. This run's extraction comparison
       gives the other 48,860 nets 360,476 fF in the flow's extraction
       against 332,173 fF, 8.5% more, as D12 found on the trial build.
     - minor
     - Corrected: the record says that the other nets' capacitance differs
       too.
     - ``make extraction-compare``
   * - D20
     - The first run's record explains the detour by the balance routing
       ``clknet_0__11755_`` again below M6 with the other short nets. The
       net's pins span 61.7 um between centres, over the 60 um of
       ``CLOCK_BALANCE_LOW_SPAN``, and neither run's database gives it a
       layer rule (trial), so in both runs it was routed again without the
       M2 to M6 rule. FLW-0973 counts 532 and 531 nets held low.
     - minor
     - Corrected in that record's section Flat clock of the new top.
     - run record Release 1.6 sign-off run

Several cases were worked through without a fault. The loop counts through
the 36 pairs of six cells once each. On the wires before the stage the
least spread was 3.46 ps for ``BUFx16f`` and ``BUFx12``, and the next,
3.50 ps for ``BUFx12f`` and ``BUFx10``, had its latest pin 4.4 ps later, so
the half-ps window chose by the latest pin as written. On the wires after
the stage the same pair stays best at 3.4 ps, and the choice made before
the reroute held to 0.1 ps of spread and 1.9 ps at the latest pin (325.6
against 327.5 ps). No pair exceeded the 75 ps slew limit (67.0 ps at most).
Each band cell and its two nets are freed and then held again, also at an
unchanged size, and release 1.2's top, whose south buffer kept its
``BUFx24``, has the first run's DEF, netlist and SPEF byte for byte. All
1,201 clock nets of the new top are found by ``get_nets`` under their
database names. In the trial the lone reroute lengthened no other clock
net, the hold repair's route no clock net by more than 0.3 um, and the
trunk pass none by more than 1.4 um. The main route lengthened no clock net
that the stage had not touched by more than 2.5 um, and ``clknet_0__11755_``
kept its 87.8 um to the end of the stage. The trunk pass moved the tile
pins 0.2 to 0.8 ps earlier after the hold repair. A maximum length added to
a net keeps its layer rule, so a net held low stays on M2 to M6 when it is
routed alone. The 36 pairs took 1.6 s in the stage (about 45 ms each). At that
rate four bands would take about a minute and eight about 21 hours, and
the floorplan has two. The draft record's stage lines, flat clock figures at SS
and FF on both extractions, flat timing, and byte-for-byte claims (DEF, netlist, SPEF and scan chain
report) agree
with the logs, and its 167.4 um "as in the first run" agrees with the
165.0 um that the first run's database holds after the stage. At FF the
tile pins spread over 5.3 ps in both runs, since the sizes are chosen at
SS, and the flat clock at FF passes with 65.4 ps. On the sign-off
parasitics the bands stay 16.4 ps apart, which D1 covers.

Not checked by the reader: setup and hold after the trunk pass (the trial's
slack readout gave no figure), a build with far registers, with bands
within 3 ps, or with a clock net whose name the timer spells differently,
the run time of more than two bands beyond the estimate above, the spare
stage's routes with the maximum length that stays on ``clknet_0__11755_``,
and the sign-off checks of the new layout beyond the release run's log.

Highest accepting state (ECO 1)
-------------------------------

ECO 1 makes the match ID the highest active accepting state instead of the
lowest (Lashings-NFA specification, section Accept reduction). The change was
read by a reader who had no part in it, given the specification and the
change. The reader worked each case through the accept reducer of release
1.2 (16 groups of 16 states, the stage registers ``reduce_*`` and the
eight-entry result FIFO) and the reference model of commit 32ba493, and took
the results after ECO 1 from a copy of that model, outside the repository,
whose match ID is the highest state. On that copy the vector check finds 117
results changed in 12 vector files, which are all the results with two
accepting states (no result has three), and the vector figures unchanged.
Three of the model's 43 unit tests then fail because they expect the lowest
state, and the fault tests still pass on the regenerated vectors. The reader
ran no RTL, bench, netlist or scan simulation.

Cases E1, E2, E4, E7 and E8 hold no fault and are kept in the table for
their coverage. Results are given as ``m_res_data`` words, before and after
ECO 1. The ECO vectors are those in ``tests/cases/eco1``, read by the patched
testbench with ``+cases=tests/cases/eco1``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - No accepting state is active after a byte. Neither release gives a
       result. ``reduce_valid`` is 1 with ``reduce_any`` at 0, so nothing is
       pushed, ``res_valid`` stays 0 and ``res_data`` keeps its last word.
       ``reduce_several`` and every ``reduce_lowest`` hold 0, which the new
       member encoder must keep for an empty group so that the register
       holds what it held in release 1.2.
     - none
     - None needed. The patched encoder starts each group at 0 and only a
       hit member overwrites it.
     - ECO vectors ``match_none``, ``idle`` and the bytes without a match in
       every case; sign-off's ``equiv`` check of the final netlist against
       the patched synthesis (passed in the release 1.3 run)
   * - E2
     - One accepting state. State 255 of flow 0 at offset 0xCF
       (``throughput``) gives ``0x00FF00CF`` in both releases, with
       ``reduce_any`` = 0x8000, ``reduce_several`` = 0 and
       ``reduce_lowest[15]`` = 15.
     - none
     - None needed. Not one of the 9,422 single-state results of
       ``throughput``, ``counters``, ``window`` and ``hops`` changes.
     - ECO vectors ``throughput``, ``counters``, ``window``, ``hops`` and
       ``match_one`` (passed in the release 1.3 run)
   * - E3
     - Two states in one group, 50 and 54 (group 3, members 2 and 6), flow 1
       at offset 1 (``murphi_0``), give ``0x01328001`` before and
       ``0x01368001`` after. ``reduce_lowest[3]`` moves from 2 to 6 and is
       the one register whose content changes. The bench's BIST sweep
       expects the dwell state as the match ID where the dwell's epsilon
       side path also accepts, so 134 of the 379 results of its pass 0
       (pairs such as 35 and 37, in groups 1 to 4 and 6 to 13) fail against
       correct ECO 1 RTL.
     - serious
     - The patched testbench expects the dwell state plus the hop, with bit
       15 set, at a dwell state that has a hop.
     - ECO vectors ``latency``, ``murphi_0``, ``murphi_1``, ``config``,
       ``directed_r2``, ``directed_r3`` and ``match_group``; the BIST sweep
       (``test=bist``) after its fix in the patched testbench (both passed
       in the release 1.3 run, the sweep also on the final netlists, ``make
       eco1-sim-bist-cluster``)
   * - E4
     - Two states in different groups. States 95 and 255 of flow 1 at offset
       24 (``backpressure``) give ``0x015F8018`` before and ``0x01FF8018``
       after. ``reduce_any`` = 0x8020 and ``reduce_lowest[5]`` =
       ``reduce_lowest[15]`` = 15 in both, and only the selected group
       moves from 5 to 15.
     - none
     - None needed. Bit 15 is the selected group's ``reduce_several`` ORed
       with more than one group having a hit, which is the same whichever
       group is selected.
     - ECO vectors ``backpressure`` (12 results change), ``config``,
       ``directed_r2`` and ``directed_r3`` (group pairs 3 and 5, 3 and 15, 4
       and 15, 5 and 15), and ``match_groups`` (passed in the release 1.3
       run)
   * - E5
     - States 0 and 255 together. Flow 0x2A at offset 2 gives
       ``0x2A008002`` before and ``0x2AFF8002`` after. The field holds a
       4-bit group and a 4-bit member, so 255 fits, but no vector of release
       1.2 has both ends active at once, and neither encoder is tested at
       both ends together.
     - minor
     - ``match_ends`` added. Its bytes ``c`` and ``d`` set states 0 and 255
       and expect 255, and ``a`` and ``e`` set each end alone. The patched
       testbench runs the match cases in ``test=directed`` from its own
       list.
     - ECO vectors ``match_ends`` (passed in the release 1.3 run)
   * - E6
     - A counter's exit state accepts. ``aaab`` on ``a{3}b`` (exit state 1)
       gives ``0x00010003`` in both. The exit enters ``h0`` of the exit
       state ahead of both epsilon hops and the class AND, so it reaches
       ``a'`` like any other state, but none of the 4,627 exit matches of
       the vectors has another accepting state beside it, and the order is
       untested for exits.
     - minor
     - ``match_counter`` added. ``v`` sets state 130 and, after ``uu``,
       counter 8's exit state 143 above it. ``x`` sets state 150 and, after
       ``ww``, counter 9's exit state 145 below it.
     - ECO vectors ``match_counter`` (passed in the release 1.3 run)
   * - E7
     - A match in the first byte after a restore. Flow 0's warm-up packet
       ends in ``k`` (state 8 saved), and its measured beat starts with
       ``n`` (``latency`` phase 1). States 0 and 9 are active at offset 8,
       ``0x00008008`` before and ``0x00098008`` after, and the flag is set
       only because state 8 was restored. The ``cls_first`` byte is computed
       from the shadow context, and ``update_offset`` and ``update_flow``
       take the shadow's offset and flow at the same edge, so the reducer
       does not see the swap.
     - none
     - None needed. Eight of the 16 results of ``latency`` phase 1 change.
       The bench matches latency by flow and offset, so the figure stays at
       11 cycles. ``match_restore`` added, in which the restored state lies
       above the new one for some flows and below it for others.
     - ECO vectors ``latency`` and ``match_restore`` (passed in the
       release 1.3 run)
   * - E8
     - The result FIFO holds results (``res_full`` is 1 whenever it holds
       one) and the tile has used its four credits. A result made with no
       credit is written whole into ``g_entry[write_pointer].stored`` and
       leaves unchanged when a credit returns (``0x01FF8018`` after ECO 1).
       Push, send, fill, credits and ``res_full`` read none of bits 23:15.
     - none
     - None needed while the reduction keeps two stages. The eight entries
       and the threshold of one (Lashings-NFA specification, section Result
       FIFO depth) count the reduction in cycles k+2 and k+3, and a
       highest-first encoder is as deep as a lowest-first one.
       ``match_fifo_full`` added, in which every byte of every tile gives a
       result with bit 15 set.
     - ECO vectors ``backpressure`` (``m_res_ready`` low for 100 to 200
       cycles at a time, 1,694 results) and ``match_fifo_full``, both in
       ``test=backpressure``; sign-off's ``equiv`` check (passed in the
       release 1.3 run)
   * - E9
     - Scan shift through the changed registers. Of the reducer's 447 flops,
       ``reduce_lowest`` (64) changes function, and bits 23:16 of the eight
       FIFO entries and of ``res_data`` (72) carry the new ID. Names, count
       and chain order stay only if the change reverses the two encoders and
       nothing else, and the routed chains are not stitched again. Reversing
       the hit vector instead would also change ``reduce_any`` and
       ``reduce_several``. The shift simulations prove the chains, not the
       function, and read the release's netlists unless they are given the
       ECO's.
     - moderate
     - The RTL patch reverses the two loops only, and a comment at
       ``reduce_lowest`` says that it holds the highest member and keeps its
       name. The netlist step gives every register of the new netlist its
       scan cell and scan input from the layout, and the scan outputs, so
       the chains keep their order without a new stitch. No proof against
       release 1.2 that only the 136 registers differ is made. The
       ``frozen`` check holds every cell outside the release's fan-in of
       those registers, and equivalence holds the function.
     - the scan shift simulations on the ECO's netlists with the release's
       chain reports (``make eco1-sim-scan-tile`` and ``make
       eco1-sim-scan-cluster``); sign-off's ``frozen`` check of the tile's
       ECO configuration and its ``equiv`` check; the ECO stage's cone
       check (all passed in the release 1.3 run)
   * - E10
     - Text and checks that assume the lowest state. The specification
       named it in sections Automaton and Results, and the interface
       specification referred to it. The reducer's comment read "lowest
       group and result word". The model's match ID and three of its unit
       tests expect the lowest state. Twelve result files change
       (``latency.1``, ``backpressure.0``, ``config.0`` to ``config.3``,
       ``directed_r2.0`` and ``.1``, ``directed_r3.0`` and ``.1``,
       ``murphi_0.0`` and ``murphi_1.1``), and the bench's sweep (E3) and
       its comment assume the lowest state too.
     - moderate
     - The specification's sections Automaton, Results and Accept
       reduction, and the interface specification's sections Where
       requests meet and Changes by release, give both releases. The
       patches change the reducer's comment, the model, its tests, the
       bench's sweep and its comment. ``group_lowest`` and ``first_group``
       name no register and keep their names. The ECO 1 vectors are
       generated into ``tests/cases/eco1``.
     - ``make eco1-model-test`` and ``make eco1-vectors-check``, which pass
       at commit 0c4ded3 (44 unit tests, all 198 vector files match); the
       BIST sweep and ``test=directed`` on the ECO vectors (passed in the
       release 1.3 run)
   * - E11
     - Checks that read the checkout's release files. The CI steps
       ``model-unit``, ``vectors`` and ``eq-tile`` read ``model/``,
       ``tests/cases`` and ``rtl/`` of the checkout, and ``make
       sim-bist-cluster`` compiles the bench by a fixed path. A stale vector
       or bench fails on ECO 1 RTL with an unexpected and a missing result,
       so nothing passes silently, but none of these steps judges the ECO.
     - moderate
     - The ECO's design descriptions name the patched RTL, bench and model
       in ``build/eco1/src`` and the vectors in ``tests/cases/eco1``, so the
       sign-off command's function, netlist simulation and equivalence
       checks of both ECO configurations read the copy. The CI steps keep
       reading the frozen release, which must still rebuild. ``make
       sim-bist-cluster`` takes the bench as ``SIM_BENCH``, and ``make
       eco1-sim-bist-cluster`` runs the patched one on the ECO's netlists.
     - the sign-off runs of ``signoff/nfa_tile_eco1.toml`` (SIGNOFF PASS)
       and ``signoff/nfa_cluster_eco1.toml`` (every function, netlist and
       equivalence check passed; its frozen check is pending) in the
       release 1.3 run; ``make eco1-sim-bist-cluster``;
       ``make eco1-model-test`` and ``make eco1-vectors-check``

At commit 0c4ded3 the patched model passes its 44 unit tests, and a fresh
run of its generator matches every file in ``tests/cases/eco1`` and its
figures (``make eco1-model-test`` and ``make eco1-vectors-check`` in a build
of that commit). In the release 1.3 run (``make signoff`` of af6ffce, run
record Release 1.3 sign-off run) every one of the 305 cells that left the
tile lies in the release's fan-in of the 136 changed registers, the bench
on the ECO vectors, coverage, mutants, the netlist simulations and
equivalence pass at both levels, the tile's ``frozen`` check passes, and
the scan shift, four-state reset and BIST simulations pass on the ECO's
netlists. The top's ``frozen`` check is refused by the sign-off command
because ECO 1 leaves the top's DEF byte for byte as released, and stays
pending with a byte comparison standing in.

Spare cells (release 1.4)
-------------------------

Release 1.4 places groups of spare cells in the fill space of release 1.3's
routed layouts (Lashings-NFA specification, sections Spare cells and Scan).
The stage was read apart from its writing, with the group file
``flow/spares/group.json``, the planner ``scripts/spare_plan.py`` and its
layout reader ``scripts/spare_cells.py``, the reach report
``scripts/spare_reach.py``, the stage script ``flow/spares/spare_layout.tcl``,
its make targets and both sign-off configurations. The cases were worked
through the layouts with small scripts kept outside the repository, on the
DEF files, netlists, LEF and Liberty of the kit.

Tile figures come from the tile built by ``make flow-tile-spares-final`` at
commit bbbb0cc on release 1.3's routed tile, and from the sign-off run of
``signoff/nfa_tile_spares.toml`` on that build, which gives SIGNOFF PASS.
Top figures come from a trial of the same stage on release 1.3's routed top,
with the tile's release 1.3 views, and from a run of the sign-off command's
frozen check alone on that trial. The planner of commit bbbb0cc writes both
plans byte for byte as the two builds used them, and so does the planner
after the fix of S7 and S8 (commit ffc9c07). The reach report was run on
both layouts and gives 15.88 um at the tile and 15.82 um at the top against
20 um. Not run: the top's sign-off with spares, which waits for a top built
by make, the scan shift, four-state reset and BIST simulations on the
netlists with spares, the flat clock report, and any change that puts a
spare into service.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Case
     - Risk
     - Fix or note
     - Covered by
   * - S1
     - A tie cell's fan-out and wire. Every logic tie drives 26 pins (the
       specification said 24), 13.25 fF of pin capacitance at SS, and every
       flop tie drives 4. The longest tie net is ``spare_g017_logic_tie``
       at the tile, 9.60 um on M2 to M4, and ``spare_g041_logic_tie`` at the
       top, 10.52 um on M2 to M6. All 64 and 158 tie nets are routed, and no
       tie wire leaves its group's outline by more than 0.37 um (tile) or
       0.20 um (top). ``TIELOx1`` has no capacitance or transition limit and
       no timing arc in the Liberty files, and the constraints set no fanout
       limit, so no limit applies. Sign-off's worst judged load is 10.73 fF
       (``remap4764/Y``), and the tie nets, at about 15 fF, are not judged.
     - low
     - None needed in this kit. A kit with a tie fanout or load limit would
       take a second logic tie per group. The specification now gives 26
       pins.
     - sign-off's ``routing`` and ``electrical`` checks of the tile's spare
       configuration (passed); not run at the top
   * - S2
     - A spare flop's clock pin. ``CLK`` lies on ``spare_gNNN_flop_tie``, a
       signal net shared with ``D``, ``SE`` and ``SI``, and sign-off's
       clock check counts the release's 6,712 clock pins and no spare. The
       nearest leaf buffer is 1.0 to 6.7 um away at the tile (median 3.1)
       and 0.4 to 11.0 um at the top (median 2.7). But 381 of the tile's
       470 leaf nets lie below ``u_cfg.u_config_gate``, and for 22 of the 32
       spare flops the nearest leaf is one of them, which clocks only on
       configuration writes. The nearest leaf outside that gate is a median
       8.3 um and at most 33.0 um away (``spare_g031_flop_0`` to
       ``clknet_leaf_2__06727_``, a ``BUFx4`` below ``u_ctx.u_live_gate``
       with 15 sinks). That wire and the 0.45 fF clock pin add about 6 fF,
       which makes the leaf's sinks about 8 ps later at SS. At the top the
       nearest leaf of 10 of the 79 spare flops is on the ring clock (for
       ``spare_g000`` and ``spare_g001`` one below
       ``u_ring_node.u_out_gate``), and the nearest ungated core clock leaf
       is a median 9.8 um and at most 52.9 um away.
     - moderate
     - The specification's section Spare cells now says that the flop is
       clocked from a leaf of the gate that its register needs and that the
       flat clock report is taken again. The scan paragraph already asks for
       the stitch.
     - open until a change uses a spare flop, then sign-off's ``clocks`` and
       ``slack`` checks and ``make spares-flat-clock``
   * - S3
     - Open outputs and antennas. No output of the 416 logic and flop spares
       of the tile or the 1,027 of the top has a net, and the netlists list
       their input pins only. The technology LEF and the cell LEF hold no
       antenna statement, and sign-off's ``antenna`` check is not applicable
       ("the kit has no antenna rules"). The tie nets join gates to the tie
       cell's output within 10.5 um. A later change that takes a spare input
       off its tie and runs an upper-metal wire to a far driver is checked
       by nothing here.
     - low
     - No check is possible in this kit. A port to a kit with antenna rules
       must repair antennas after every metal change.
     - open (the kit has no rules)
   * - S4
     - A group beside a tap, an end cap or a row end. Every spare is on the
       site grid with its row's orientation (N or FS), no cell overlaps
       another, and no site is left empty in either layout. At the tile
       ``spare_g003_inv_0`` abuts ``TAP_TAPCELL_ROW_23_482`` and no spare
       lies within 1 um of a row end. At the top 8 spares abut taps
       (``spare_g007_nand2_0`` and ``_1`` on both sides of
       ``TAP_TAPCELL_ROW_253_11029``) and 24 lie within 1 um of a row end,
       the nearest 0.59 um (``spare_g000_nor2_1`` in ``ROW_211_1``, which
       ends beside ``u_tile0`` at 32.24 um), with fill between it and the
       end cap ``PHY_EDGE_ROW_211_1_Right_2435``. The farthest spare from a
       tap in its own row is 24.9 um (tile) and 24.8 um (top), and the
       nearest to a macro is 7.9 um (group 35 and ``u_cls_mem0``).
     - none
     - None needed.
     - sign-off's ``placement`` check of the tile (legal, taps at most
       12.4 um from any cell against 30 um) and the router's 0 violations
       in the stage log; not run at the top
   * - S5
     - A group under a strap. No spare lies in an M5 band, and the nearest
       spare edge is exactly 0.150 um from a strap edge at both levels
       (``spare_g000_ao22_0`` beside the strap at 6.972 um in the tile,
       ``spare_g003_aoi22_0`` beside the one at 39.372 um at the top). The
       via stacks under the M5 straps reach 0.06 um from the strap's centre,
       its own half width, and the M3 fill beside them 0.045 um. The top's
       106 M7 straps meet only M6 and M8, so the 90 spares under them have
       no stack over them, nor have the spares under M6 straps (102 and
       80). No signal pin of a spare overlaps a power shape on M1 to M3.
     - none
     - None needed.
     - the planner's band rule; sign-off's ``routing`` check of the tile
       (passed)
   * - S6
     - Equivalence and scan with spares present. Sign-off's ``equiv`` proves
       all 6,712 registers and 323 outputs of the tile equal to the
       synthesis, which has no spares, and leaves nothing unproved. The 32
       spare flops drive nothing and have no counterpart, so they are left
       out. Against release 1.3's chain reports (two chains of 3,356 at the
       tile, ten at the top) every chain member is in the netlist with
       spares, no spare flop is in a chain, the spare flops (32 and 79) are
       the only scan flops outside the chains, and the ``SI``, ``SE``,
       ``CLK`` and ``QN`` nets of all 6,712 and 6,552 release flops are
       unchanged.
     - low
     - None needed. The spare flops are untestable until a change stitches
       them (section Scan).
     - sign-off's ``equiv``, ``rtl`` and ``structure`` checks of the tile
       (passed); ``make spares-sim-scan-tile`` and ``make
       spares-sim-scan-cluster`` (not run)
   * - S7
     - A region where no group fits. Between the back-to-back ``u_cls_mem0``
       (N) and ``u_cls_mem5`` (FN) the rows run from 138.24 to 141.16 um in
       319 segments, and between ``u_cls_mem2`` and ``u_cls_mem7`` from
       437.35 to 440.32 um. They hold fill and repeaters only (348 and 164
       cells) and no spare. An M5 strap pair crosses each strip (at 139.6
       and 139.8 um in the first) and leaves spans of 1.0 to 1.1 um,
       narrower than ``SDFHx1`` (1.35 um), so no group fits. With three of
       the repeaters at 139 to 141 um as the cover, the planner of commit
       bbbb0cc wrote an empty plan, printed "covered by the extra groups"
       for each point and exited 0, because it looked for cells out of reach
       only from kinds that already had a spare.
     - moderate
     - Commit ffc9c07 counts a kind with no spare as out of reach. The same
       probe now stops with "no room for a group within 10.0 um of (140.9,
       177.5)". Covering every cell of the top stops the same way at (415.6,
       272.6), in the channel between ``u_tile6`` and ``u_tile7``. The
       specification gives the span rule.
     - the planner's own error; the plans of both levels, unchanged by the
       fix
   * - S8
     - A grid point whose group fits only in part. The members placed before
       the miss stayed in the plan while their sites were freed, and took
       the number of the next group or no tie at all. With a 1 um window the
       tile's plan held 439 cells for 25 groups, 12 names twice, and with
       1.5 um 469 cells with 79 names twice. In release 1.4 every grid
       point took a whole group (32 at the tile, 79 at the top, no extra
       group), so the layouts are not affected.
     - moderate
     - Commit ffc9c07 keeps a group's cells only when the whole group fits.
       The 1 um plan now has 29 whole groups (435 cells) and the 1.5 um plan
       25 (375 cells), with no name twice.
     - the planner's unit tests (``make spare-test``, in CI), which check
       that every planned cell sits on a free site and that only fill
       leaves; sign-off's ``structure`` check would find a stray cell's
       untied inputs
   * - S9
     - Gates at the top. The top's cover matches cells by name, and in the
       flat netlist only the registers and clock gates keep their module's
       name (6,015 cells). The gates are named ``_NNNNN_``. Of the 7,341
       gates whose nets lead mainly to the six covered modules, 2,822 lie
       farther than 20 um from a spare of some kind, up to 73.0 um
       (``_35850_`` at (291.1, 195.9), which feeds
       ``u_ctx_store.save_beat[181]``). They lie in the west strip (x below
       40 um, y 80 to 240 um) and above the context memories (x 240 to
       320 um). The reach report reads the same cover, so it gives 15.82 um.
     - moderate
     - The top's cover now takes each module's gates by what they feed
       (``scripts/spare_cover.py``), and the planner and the reach report
       read the same list. A second reading of that cover follows, cases
       S13 to S19.
     - ``make spare-reach`` and ``make spare-reach-probe``; cases S13 to
       S19
   * - S10
     - A change the size of ECO 1. ECO 1 added 385 functional cells to the
       tile (158 ``INVx1`` and 165 AND-OR and OR-AND cells) between x 71.4
       and 115.4 um and y 9.3 and 39.8 um. Within 20 um of any of them lie 41
       inverters, 58 NAND2 and NOR2, 40 AOI22, OAI22 and AO22, 14 XOR2, 14
       buffers and 14 flops, and the whole tile has 96 inverters.
     - low
     - The group follows ECO 1's mix, not its count. About a quarter of
       ECO 1 fits in that region, and a repeat of it needs new base layers.
     - open
   * - S11
     - Nets that the router moved and the frozen layers. A comparison of the
       wires finds 119 of the tile's 24,969 nets changed (sign-off counts
       183 against the goal of 256) and 169 of the top's 47,305 (the trial's
       frozen check counts 327 against 632). Three of them are clock nets at
       the tile (``clknet_0__06894_``, ``clknet_0__06966_`` and
       ``clknet_leaf_4__06726_``) and eight at the top
       (``clknet_leaf_3__11744_`` grew 0.27 um). The changes reach M6 at the
       tile (6 nets through V5) and M7 at the top (2 nets through V6), so
       the tile can hold V0 only and the top V7 to Pad. Both lists are true,
       but no wire of either layout uses V0, so the tile's holds nothing.
       Supply wiring is unchanged and no start cell moved. The tile's worst
       setup slack moves from 69.299 to 69.297 ps and its worst hold slack
       from 7.522 to 7.507 ps at FF.
     - low
     - The specification now says that clock wires may move while the
       tree's cells stay. The configurations' rates of 1.9 and 1.1 moved
       nets per tie net are the wire comparison's, and sign-off's counts
       are 2.9 and 2.1, still within the bounds.
     - sign-off's ``frozen``, ``goals``, ``slack`` and ``clocks`` checks of
       the tile (passed, skew 26.3 ps); the trial's frozen check at the top
       (V0 and V7 to Pad unchanged, M1 to M7 changed)
   * - S12
     - Fill taken out and laid again. At the tile 547 fill cells (70.4 um2,
       66.6 um2 of it decoupling) left and 439 came back (26.6 um2) beside
       43.9 um2 of spares, so the decoupling area falls from 2,163.8 to
       2,118.2 um2. At the top 1,092 left (201.8 um2) and 1,340 came back
       (93.5 um2), and the decoupling area falls from 61,064.8 to 60,946.9
       um2. The cells that left are exactly those in ``fill_removed.txt``,
       and no site is empty before or after.
     - none
     - None needed. Static drop does not depend on decoupling (0.07% at the
       tile in sign-off).
     - sign-off's ``placement`` and ``drc`` checks of the tile (passed); not
       run at the top

Top cover by module
~~~~~~~~~~~~~~~~~~~

The fix of S9 was read apart from its writing, with
``scripts/spare_cover.py``, the changed planner and reach report, and the
make rules. The first version gave each gate the module of the named cells
nearest to it through the netlist in either direction. It was worked
through on release 1.3's top from the build of the release 1.4 run, with
that version's cover (14,459 cells), plan (182 groups) and a trial layout
of the stage (commit 22a3406). Cases S13 to S19 give what that reading
found. Figures after a fix come from the trial of the fixed cover at commit
32786df on the same top: 15,045 covered cells, 211 groups and 3,165 spare
and tie cells, with the sign-off command's ``placement``, ``frozen``,
``slack`` and ``routing`` checks passed (``--only``) and a reach of
17.04 um. Cases S1, S2, S11 and S12 above give the top's figures of the
79-group layout.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Case
     - Risk
     - Fix or note
     - Covered by
   * - S13
     - The earlier example is taken. ``_35850_`` (``OR3x2`` at (291.1,
       195.9), the data input of ``u_ctx_store.save_beat[181]``) is listed
       and lies 5.6 um from a spare of its worst kind, against 73.0 um in
       the 79-group layout. Traced back three levels from every register of
       the six modules, 5,314 of 6,054 gates were listed. Of all 8,902
       gates that feed the six modules, 107 lay beyond 20 um (up to
       46.4 um), against 4,549 (up to 79.7 um) in the 79-group layout.
     - none
     - None needed beyond S14.
     - ``make spare-reach``
   * - S14
     - Gates beside a macro were lost. 1,986 gates of the covered modules
       were not listed, 105 of them beyond 20 um, mostly the context
       store's save path near the context memories (``_35532_``,
       ``AO332x1`` at (338.2, 227.2), 37.0 um). 1,664 of them lost the
       vote to a memory or tile pin one net away, because every macro
       counted as a named cell outside the covered modules, the context
       memories too, although their wrappers are inside ``u_ctx_store``.
     - moderate
     - Fixed. A gate now belongs to what it feeds, found downstream over
       every net but the clocks. A memory belongs to the module of its
       instance and a tile to none, and a gate that feeds only tiles and
       ports belongs to what feeds it. ``_35532_`` and the others are
       listed, and the trial's reach is 17.04 um over 15,045 cells.
     - unit test ``test_cover_owns_a_gate_by_what_it_feeds``, which
       fails on the first version; ``make spare-reach``
   * - S15
     - Gates of other modules were taken in. 1,273 listed gates feed only
       other units: 1,161 the byte issue units' head byte select, fed by
       the dispatcher's FIFO data (``_32428_``, ``AND5x1`` at (59.5,
       205.3)), 64 the class memories' write and test paths, 43 the memory
       test controller and 5 none of the six modules.
     - low
     - Fixed by the rule of S14. The five named examples are no longer
       listed.
     - ``make spare-reach``
   * - S16
     - Repeaters are left out. By the rule of S14, 15,567 repeaters feed
       the covered modules (rebuffer, load and slew buffers, hold buffers),
       and 1,718 of them lie beyond 20 um, up to 78.4 um
       (``load_slew475`` at (541.0, 149.4), on a route to the east ports),
       each at least 8.6 um from a covered cell. None is a clock tree cell.
     - low
     - A change on a long route is made at one of its ends, where the
       covered logic is, so leaving the repeaters out is the reading of
       "logic regions" that the specification gives. The integration notes
       say so.
     - the integration notes' section Spare cells (release 1.4)
   * - S17
     - The gap between class memories 0 and 5. ``u_cls_mem0`` (N) ends at
       x 137.200 um and ``u_cls_mem5`` (FN) begins at 142.182 um over y
       103.68 to 187.68 um. The rows run from 138.240 to 141.156 um inside
       the 1 um halos, the M5 pair bars 139.386 to 139.998 um and the taps
       stand at both row ends, which leaves spans of about 1.04 um, too
       narrow for ``SDFHx1`` (1.35 um). No pin edge faces the gap, so the
       specification's reason was wrong. The gap also holds 20 registers
       and 28 gates of the top's ``g_column[0]`` configuration stage and
       280 repeaters, which no covered module owns.
     - low
     - The specification now gives the halos, the taps and the strap pair
       as the cause. The six covered gates in the gap lie 24.2 to 44.5 um
       from a spare and are given apart, and the reach report now fails
       when such a cell lies beyond 50 um.
     - unit test ``test_reach_gives_gap_cells_apart``; ``make
       spare-reach``
   * - S18
     - Placement rules and size. In the 182-group trial no spare lies
       within a macro's 1 um halo (nearest 1.050 um), within 5 um of a
       memory's pin edge (nearest 5.022 um), under an M5 strap's via band
       (nearest edge exactly 0.150 um) or under one of the 12 placement
       blockages, every spare is on the site grid in its row's
       orientation, no start cell moved and the 2,337 fill cells taken out
       are the plan's. The size is set by the 16 um grid, not by the
       reach: 150 of the 182 groups could each be taken out alone and the
       report still passes, and a 20 um grid gives 137 groups.
     - low
     - The specification now says why the grid is 16 um: at least two
       groups within reach of nine covered cells in ten at both levels,
       three at the median (trial at 32786df).
     - sign-off's ``placement`` and ``frozen`` checks of the top with
       spares
   * - S19
     - What the reach report cannot see. It judges only the listed cells,
       so a cover that misses cells passes, and cells given apart were
       never judged. The narrow-gap test looks only at blocks side by side
       in x, the pin reserve takes the west edge of an unmirrored memory,
       true of both memory views, and the layout reader took only the
       first rectangle of a placement blockage (all 12 have one).
     - moderate
     - The cover comes from the rule of S14, and cells given apart are
       bounded at 50 um. The layout reader now takes every rectangle of a
       blockage. The report still judges only the listed cells.
     - unit tests (``make spare-test``); open for a cover other than the
       rule's

Keep-mask error flag (ECO 2)
----------------------------

ECO 2 adds ``KEEP_ERROR`` in ``STATUS`` bit 16 (Lashings-NFA interface
specification, sections Cluster registers and Where requests meet) and is
made in metal alone on release 1.4's routed top. The bound patch takes 26
spare gates from eight groups and the spare flop of group 103. The flop
joins the core clock leaf ``clknet_leaf_46_clock_top_root19136`` and chain 2
between ``u_dispatch.tile_drained[6]`` and ``u_dispatch.tile_drained[7]``,
and the read path enters at one moved pin, ``_33900_/A2``, in front of
``u_cfg_ctrl.rsp_rdata[16]``.

The review of the plan's section on ECO 2 gave cases M1 to M4 before the
stage was written. The stage was then read by a reader who had no part in
it, with the RTL patch, the gate-level patch ``eco/eco2/patch.json``, the
point finder, the planner, the layout and report scripts in ``flow/eco2``,
the mask list, the scope proof and the sign-off configuration of commit
e13916d. The cases were worked through a development build of the stage
whose patches match commit e13916d byte for byte: its final netlist, DEF
and database, its plan and reports, release 1.4's top from the same build,
the synthesis of the patched RTL, and a full run of the sign-off command on
``signoff/nfa_cluster_eco2.toml`` in that build. The reader's own runs used
scripts kept outside the repository:

* a trace of every tapped net back to registers and ports in the final
  netlist, compared with its point for every value of its inputs
* an equivalence check of the final netlist against the synthesis of the
  patched RTL, register by register, with ``scan_en`` held at 0, the scan
  outputs removed and the tiles' ``scan_in`` pins tied to 0 in both, and a
  probe with one pin moved
* static timing of the final database and of release 1.4's with the flow's
  parasitics, the functional and shift constraints read with the clock tree
  built, at SS and FF
* the router's own violation check and the wiring check on the final
  database, with a probe
* ``make sim-scan-cluster`` on the final netlist with the chain report that
  ``scripts/eco_chains.py`` writes for the plan's chain position
* a comparison of the routed nets of the final DEF with release 1.4's

Not run by the reader: the four-state reset and BIST simulations of the
final netlist and the flat clock and flat timing reports.

M5 is a fault that fails sign-off: the sign-off run gives SIGNOFF FAIL on
its ``electrical`` check (and on a missing row in ``runs/signoff.csv``,
because the run was not recorded). Every other check passed, among them
``equiv`` (6,553 of 6,553 registers), ``frozen``, ``structure``, ``drc``
(0 violations, the deck on 330 of the die's 1,650 windows), ``lvs`` and
``goals``.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - M1
     - Holding every other net's wiring leaves a used spare no landing, and a
       touched net routed again in full changes M5 and M6. The final DEF
       differs from release 1.4's in 58 nets, all of them on M1 to M4 and the
       vias ``VIA12`` to ``VIA34``. Components, pins and special nets are
       identical. The four held nets that gain pins (``_00877_``,
       ``_13252_``, ``_13297_`` and ``net4690``) keep every shape they had
       and gain a branch. The mask list (V1, M1, V2, M2, V3, M3, M4) and the
       ``[frozen]`` layers (V0, V4 and up) are complementary.
     - none
     - Held by layer, as planned. The 58 nets are 56 of the change's own and
       two neighbours (``_00511_`` and ``_00593_``).
     - sign-off's ``frozen`` check (passed, ``nets_rerouted`` 58 against
       74)
   * - M2
     - The flop's two scan links are flop to flop, and no cell can be added.
       Both links lie on one free-running leaf. At FF in shift mode their
       hold slacks are 48.2 ps (``tile_drained[6]`` to the spare) and
       47.5 ps (the spare to ``tile_drained[7]``), against 47.1 ps for the
       link that they replace, as the stage's ``timing_shift.txt`` gives.
     - none
     - None needed. No spare is needed as hold delay.
     - ``timing_shift.txt``; sign-off's ``slack`` check (hold 15.5 ps
       over both modes)
   * - M3
     - A wire beyond the reach is judged by its path's slack and slew. The
       rule was applied with the wrong slack (M6), and the planner measures
       a pin's distance to the nearest other pin of its net, not the wire
       that the change adds (M11).
     - moderate
     - See M6 and M11.
     - the stage's ``timing_func.txt`` from commit 577be97 on
   * - M4
     - The flat clock reports. The stand-ins on the flow's extraction must
       be taken again on the ECO's layout at SS and FF: late-derated
       insertion (568.9 ps in release 1.4), credited skew (89.9 ps) and the
       mean clock arrival that the port budgets count from. The leaf that the
       flop joins arrives 2.1 to 2.4 ps later at SS (M12), so the figures
       move by at most that much, and only if this leaf is at an end of the
       worst pair. The two ``tool:`` rows in ``signoff/pending`` must then
       name release 1.5's figures.
     - moderate
     - Commit 8d94bb0 adds the ``eco2-`` targets of the project's own
       scripts, which commit e13916d lacks.
     - ``eco2-flat-clock*`` in the release 1.5 run
   * - M5
     - An input port without a buffer. Release 1.4 reads no
       ``s_axis_tkeep[0]``, so the port has no input buffer, and the change
       ties it straight to ``spare_g113_oai22_0/A1`` and
       ``spare_g124_oai22_0/B1`` and ``B2``. Sign-off's ``electrical``
       check fails with "1 ports meet logic with no buffer or pad between:
       s_axis_tkeep[0]". The plan lists the tap with no wire (M0), and no
       step of the stage looks at port nets.
     - serious
     - In metal, through the free ``BUFx4f`` of the same group,
       ``spare_g113_buf_0``, 11.8 um from the port pin. Its delay adds to a
       path with 202.1 ps of setup slack and 47.0 ps of hold slack (M9).
       The planner should refuse a port as a tap unless a buffer lies
       between. Fixed in commit 20a40bd: the patch takes the port through
       ``spare_g113_buf_0``. The planner still takes a port as a tap.
     - sign-off's ``electrical`` check
   * - M6
     - Stream paths timed from the ideal clock edge. The stage's timing
       report reads the functional constraints without marking the clock
       tree as built, so the stream ports' input delays count from time 0
       instead of the mean clock arrival, about 550 ps later at SS. Read that
       way, the timer gives exactly the report's 614.1, 586.3 and 627.2 ps.
       Read as the constraints mean, the path from ``s_axis_tkeep[4]``
       through ``spare_g134_oai22_0`` (34.4 um of wire to group 113),
       ``spare_g113_nor2_0``, ``spare_g113_aoi22_0`` (33.5 um to group 115)
       and ``spare_g115_ao22_0`` has 64.8 ps of setup slack at SS on the
       flow's parasitics, against 96.9 ps for release 1.4's worst path in the
       same timing. In sign-off the same kind of path, from
       ``s_axis_tkeep[6]``, is the top's worst at 90.0 ps, against 90.7 ps
       in release 1.4 and the goal of 87.7 ps. The two ``xp5`` gates that
       drive the long wires take 106.6 and 146.0 ps with slews of 213.7 and
       271.9 ps. The configuration's comment on the goal rests on "over
       0.5 ns".
     - moderate
     - The report must mark the clock tree as built before it reads the
       constraints, as the flat timing does. A spare ``BUFx4f`` on the two
       long wires, or gates bound closer, restores the margin, and the goal's
       comment should give the measured figure.
       Fixed in commit 577be97: the report reads the constraints with the
       tree built, and the comment gives 90.0 ps. No buffer was added,
       since every path passes.
     - sign-off's ``goals`` check (passed by 2.3 ps); the stage's
       ``timing_func.txt``
   * - M7
     - The set and the clear in one cycle. In the final netlist
       ``eco2_keep_next`` is ``net4823`` and (``eco2_keep_set`` or
       ``eco2_keep_hold``), with ``eco2_keep_set`` the accepted beat with a
       bad mask (all 1,024 cases of its ten inputs) and ``eco2_keep_hold``
       the flag without ``eco2_clear``. The set term does not depend on the
       clear, so a bad beat in the clear's cycle leaves the flop at 1. An
       all-zero mask is caught by ``hole7``, which takes the inverse of
       ``s_axis_tkeep[0]``. The flop's QN is the inverted flag in
       ``keep_hold`` and ``flag_ready``. The moved pin gives
       ``rsp_rdata[16]`` the old value or the flag, because ``net9811`` is
       0 in every EXECUTE cycle out of core reset (all 128 cases of its
       inputs).
     - none
     - None needed.
     - equivalence of the final netlist with the patched RTL's synthesis
       (proved, 20,910 points); the bench's ``keep_masks`` and
       ``keep_traffic`` cases and its set-and-clear trials
   * - M8
     - Each reset alone. A core reset holds ``net4823`` (the buffered
       ``u_core_sync.stage2``) at 0, and the flop's clock is not gated, so
       the flop loads 0 on every edge of the reset. The dispatcher's reset
       is one register later, so ``s_axis_tready`` can still be 1 in the
       first two cycles of the core reset. A bad beat taken then is lost to
       the core reset like any beat in flight and is not flagged, as the row "cleared"
       of the interface specification asks. In the first cycle after the
       reset ends the controller runs while ``s_axis_tready`` is still 0,
       and a STATUS read executes two cycles after the release at the
       earliest and returns 0. A ring reset alone gates only the clear,
       through ``net4818`` (``u_ring_in_core_sync.stage2``), and leaves the
       flag. A bad beat in the first cycle after it sets the flag as usual.
     - none
     - None needed. The flop has no reset pin and needs none.
     - the equivalence of M7; the bench's ``resets_core``, ``resets_ring``
       and ``resets_both`` runs with the ECO vectors
   * - M9
     - Hold into the flop from the stream ports. At FF the worst is 47.0 ps
       from ``s_axis_tkeep[0]`` (M5). The other keep bits give 64.9 to
       113.5 ps and ``s_axis_tvalid`` 87.9 ps, and the top's worst hold stays
       15.8 ps in the same timing. The response bit's data pin has 139.4 ps
       of setup at SS and 99.8 ps of hold at FF.
     - none
     - None needed.
     - sign-off's ``slack`` check (passed)
   * - M10
     - A point equal only under the random samples. The point finder keeps
       a net that matches on 2 x 4,096 samples and proves nothing. Each of
       the 15 nets tapped in the build matches its point on every value of
       its inputs, up to the 16 address bits behind ``_13284_`` (65,536
       cases).
     - low
     - None needed for this build. The equivalence of M13 closes the gap
       for any later binding.
     - the equivalence of M13
   * - M11
     - Long wires. The planner lists seven pins on four nets beyond 20 um,
       but the wire that the change adds is longer, and some long nets are
       not listed: ``net17646`` gains 62.1 um, ``net128`` 39.2 um (listed at
       23.4 um), ``eco2_hole34`` 34.4 um, ``eco2_keep_set`` 33.5 um,
       ``eco2_keep_error_n`` 32.4 um, ``s_axis_tkeep[0]`` 28.8 um, and the
       buffered keep bits ``net125`` to ``net130`` 21.4 to 23.9 um. The
       worst slew at a new input is 272.3 ps at SS, against 320 ps.
     - low
     - The record should list each new net's routed length from the DEF and
       judge it by the slack of M6. Fixed in commit 577be97: the stage
       writes the new wire of every net that the change touches
       (``wires.txt``), and the report judges every input that the change
       connects.
     - sign-off's ``electrical`` slew items (passed); the stage's
       ``timing_func.txt``
   * - M12
     - The leaf. ``clkbuf_leaf_46_clock_top_root19136`` (``BUFx4``) is fed
       from ``core_clk`` through buffers alone, so the flop is on the
       free-running clock that the RTL names. Its sinks go from 8 to 9, and
       their arrival rises by 2.1 to 2.4 ps at SS (549.1 to about 551.3 ps)
       and by 1.0 to 1.2 ps at FF. The flop arrives at 551.6 and 347.7 ps,
       within 0.4 ps of the others. The top's latest arrival, 567.6 ps, lies
       on another leaf.
     - none
     - None needed. The flat reports of M4 remain.
     - sign-off's ``equiv`` clocks (6,553 of 6,553) and ``clocks`` checks;
       flat clock reports (open)
   * - M13
     - Equivalence with the new register. The scope proof compares release
       1.4's top with the ECO's and proves every point equal but the flop's
       data and clock and the response bit's data. It says nothing of the
       new function, gives the flop the ``core_clk`` port in both netlists,
       and holds ``scan_en`` at 0 with the scan outputs removed, so neither
       the leaf nor the chain is checked. Against the patched RTL's
       synthesis the final netlist is proved equal register by register,
       the checker pairing ``spare_g103_flop_0`` with
       ``u_cfg_ctrl.keep_error`` by behaviour and leaving 210 spare flops
       unpaired. With ``keep_next``'s A1 moved to the inverted reset net the
       check does not pass.
     - none
     - None needed. Sign-off pairs the flop too.
     - sign-off's ``equiv`` check (6,553 of 6,553 registers' next states,
       clocks and resets)
   * - M14
     - Tie cells. ``spare_g103_tielo_flop`` lost all four pins and drives
       nothing. The eight logic ties of the used groups keep 13 to 22 of
       their 26 pins. No used spare has an input left on a tie. Release 1.4
       already has two tie cells without loads (``_43146__1`` and
       ``_43147__2``).
     - low
     - None needed. The tie stays as an open output, like an unused spare's.
     - sign-off's ``structure`` check (passed)
   * - M15
     - The held-net branch. While the router runs, the held shapes over each
       tap pin are taken away, and the route's report lists three minimum-area
       violations on the branch nets ``_00877_`` (M4), ``_13297_`` and
       ``net4690`` (M2). Once the held wiring is back, the router's own
       check finds no violation in the final database and the wiring check
       finds no open. A probe that lays 0.1 um of ``net4690`` over
       ``_13297_`` on M2 gives five violations, a short among them. The
       stage does not check that no other net was routed where a tap's
       shapes were taken away.
     - low
     - The record should quote the check of the final database, not the
       route's report, and the stage should run that check. The record
       quotes the sign-off's checks. The stage still does not run it.
     - sign-off's ``drc`` and ``lvs`` checks (passed)
   * - M16
     - The chain. Chain 2 holds 673 top flops and 7,386 in all, an even
       length, so its output is no longer inverted. The scan shift
       simulation of the final netlist with the chain report of
       ``scripts/eco_chains.py`` passes all ten chains. At commit e13916d
       no make rule writes that report or runs the project's own scripts on
       ECO 2, the specification still gives release 1.3's chains, and the
       gated-flop check would fail on the flop as a spare whose clock is not
       tied.
     - moderate
     - Commits 8d94bb0, f7347ef and e783dd3 add the chain report and the
       ``eco2-`` targets, release 1.5's chain lengths and the list of spares
       in service.
     - ``make sim-scan-cluster`` on the build (passed); ``make
       eco2-sim-scan-cluster`` on the development build (passed) and in the
       release 1.5 run

After the review the patch gained the port buffer of M5, so the bound patch
takes 27 spare gates from nine groups (run record ECO 2 stage on release
1.4's top), and the report and stage changed for M6 and M11. A second
development sign-off was not run; the release 1.5 run signs the change off.

First beats and disabled tiles (ECO 3)
--------------------------------------

ECO 3 lets a first beat bind to a tile that was enabled when the beat was
accepted. Each beat in the input register and the skid entry carries the
tile enables of its acceptance cycle, rule 3 offers the tiles enabled then
or now, a tile is not drained while such a beat waits in either entry, and
a live save of a tile waits while the beat in the input register may still
bind to it. The change was read by a reader who had no part in it, with the
RTL patch, the rest of ``nfa_dispatch``, the swap controller's ordering of
saves and restores, the pipeline model and the specification. The reader
ran the fault's input and the cases below in a copy of the testbench kept
outside the repository, with monitors on the dispatcher, and the sign-off
command's ``lock``, ``design`` and ``bench`` checks of
``signoff/nfa_cluster_eco3.toml`` (all passed). Not run by the reader: the
two-beat form of E2, E6 in simulation, a core reset while a beat with old
enables waits, gate-level and equivalence runs and the protocol models.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The enables travel with every beat, so drained and the live save
       are held for continuation beats too, where the pipeline model counts
       first beats only. With results held and a flow's continuation beats
       waiting in both entries, a disabled tile with nothing bound reads
       undrained until they move.
     - minor
     - The documents say "no beat accepted while it was enabled". The
       pipeline model still counts first beats only.
     - reader's run (``STATUS`` 0x1fc while the beats waited, 0x1fe after)
   * - E2
     - A flow reset is answered while a first beat of that flow waits in
       the skid entry, because the reset checks only the input register.
       The beat then binds on the initial context, so the packet's offsets
       restart at 0 where the specification gives the reset after it.
       Releases 1.2 to 1.5 behave the same.
     - serious
     - Fixed in release 1.7 (ECO 4): the reset also waits for a beat of its
       flow in the skid entry.
     - reader's run (offsets 0 to 7 twice); the bench's ``reset_skid`` test
       (run record ECO 4 function checks)
   * - E3
     - A live save can start while a first beat accepted under the tile's
       enable waits in the skid entry, and the beat then binds the tile
       during the save, a timing that the pipeline model cannot reach.
     - none
     - None: the swap controller holds the restore until the tile's own
       save has started, and runs one operation at a time.
     - reader's runs (packets of 8 to 24 bytes, every one complete and in
       order)
   * - E4
     - The live save is held for as long as the beat waits, where the model
       holds it only in the cycle of placement. No wait of the beat needs
       that save: a tile ready for a live save is a free slot, its beat
       FIFO is empty, and a flow waits only for its own save.
     - none
     - None.
     - reading
   * - E5
     - Rule 3 also offers tiles enabled after the beat was accepted, where
       the model offers the acceptance enables only.
     - none
     - None: such a tile is enabled, and a live save needs it disabled.
     - reading
   * - E6
     - ``CTRL`` written to 0 while a first beat waits is legal and must
       finish. The pipeline model does not check it: its stuck check is off
       with no tile enabled and its regular run keeps tile 0 enabled.
     - minor
     - Not done: a directed case with a rule write answered ``REJECTED``
       while the beat waits, and a model run with no tile always enabled.
     - not covered
   * - E7
     - ECO 3 first carried no testbench change.
     - minor
     - ``eco/eco3/tb.patch`` adds the fault's input, one-beat and two-beat
       (run record ECO 3 function).
     - the bench's ``late_disable`` test
   * - E8
     - While any flow reset waits, every live save is held, and the reset
       releases a disabled tile's resident flow without a save, where the
       specification says that the reset waits for that save and does not
       hold the swap controller. The outcome for the flow is the same.
       Releases 1.2 to 1.5 behave the same.
     - minor
     - Not fixed. Listed as open.
     - reading
   * - E9
     - Resets and BIST while a beat with old enables waits: the beat's
       valid bits are reset and qualify every use, and BIST and rule writes
       wait for every tile to drain.
     - none
     - None.
     - the bench's reset tests; no directed case

Flow reset and waiting beats (ECO 4)
------------------------------------

ECO 4 holds a flow reset while a beat of its flow waits in the dispatcher's
skid entry, and binds a beat taken in the cycle in which the reset completes
as unsaved. The cases below were found while the change and its test were
written, by runs of the bench with the fault's input, a search over the
delay of a packet behind the reset, and reading of ``nfa_dispatch``. A
reader with no part in the change then read the patch with the rest of
``nfa_dispatch``, the swap controller and the context store's valid bits,
and ran the sign-off command's ``lock``, ``design`` and ``bench`` checks
(passed) and a copy of the bench with monitors: at every restore the saved
flag against the valid bit, and at every ready reset no beat of its flow
in a beat FIFO or the placement register. Over eight bench runs it saw
1,775 restores and 26 resets without a mismatch, and on the first change
alone it caught G1. It found no fault in the RTL (cases H1 to H5). Not
run by the reader: mutants, coverage, gate-level, four-state and layout
checks, the protocol models, and three variants read only: a
completion-cycle beat that lands in the skid entry, a completion-cycle
bind of a flow resident on a tile with an older saved context, and a ring
reset while a reset waits on a skid-entry beat.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 28 24

   * - #
     - Case
     - Severity
     - Fix
     - Covered by
   * - G1
     - A packet of the flow taken in the cycle in which the reset completes
       reaches the input register a cycle later and binds while the flow's
       valid bit is being cleared. It reads the bit still set and restores
       the cleared context, so the reset is answered ``OK`` and has no
       effect: the flow's next packet continued at offset 29, not 0.
       Releases 1.2 to 1.6 and ECO 4's first change alone behave the same.
     - serious
     - ``head_saved`` in ``nfa_dispatch``: a beat of the flow that the
       valid-bit clear names binds as unsaved, and its packet starts the
       flow afresh.
     - the bench's ``reset_skid`` test, completion cycle case (fails on
       the first change alone)
   * - G2
     - The live save of a disabled tile looks at the input register alone.
       When the live flow's first beat waits in the skid entry, the save
       starts, and the beat then waits under rule 2 and binds again on the
       context just saved.
     - none
     - None: only the tile chosen and the timing differ, and the drain
       status looks at both entries.
     - bench runs; no case places the exact cycle
   * - G3
     - The reset is answered once the flow's bytes have passed the tile's
       state update, not once their results have left ``m_res_data``. With
       results held, the answer can come before them. The specifications
       do not say whether that order is fixed.
     - minor
     - Not fixed. Listed as open.
     - the ``reset_skid`` test orders the answer after the results only
       through the ring clock's crossing delay (28 to 30 cycles of margin)
   * - G4
     - The input register case of ``reset_skid`` cannot show at the ports
       that the packet still waits there when the reset is sent; that rests
       on the tiles' occupancy. The skid entry case checks
       ``s_axis_tready`` at 0 before the release.
     - minor
     - None.
     - the test's own ``s_axis_tready`` check
   * - H1
     - The pipeline model clears the flow's valid bit in the step that
       finds the reset ready, the RTL a cycle later, so the model could not
       reach G1 and does not model ``head_saved``.
     - minor
     - The specification says so (section Flow-context protocol). The
       model is unchanged and was not run again for ECO 4.
     - reading
   * - H2
     - The interface specification named the completion cycle, which no
       port shows.
     - minor
     - The outcome is stated at the ports: every packet taken before the
       answer is waited for and continues the saved context, or starts at
       offset 0.
     - reading
   * - H3
     - The completion-cycle search checks only the next packet's first
       offset at the delays it tries, and the whole outcome only at the
       last two.
     - minor
     - Not changed: each trial could require one of the two allowed
       outcomes at no cost in run time. Listed as open.
     - reading
   * - H4
     - A comment of ``nfa_dispatch`` said that a binding flow's valid bit
       holds until the restore, which the completion-cycle bind
       contradicts.
     - none
     - The comment names the reset's clear (comments of the patch only).
     - reading
   * - H5
     - The reset was seen ready 3 cycles after its flow's last beat left
       the FIFO, with that byte in the tile's boundary register and its
       state update at the end of the cycle. The tile's context is dropped
       without a save, so no harm results.
     - none
     - The specification says "no byte that has left the byte issue and not
       yet reached the tile's state update".
     - reader's monitor on ``directed``
