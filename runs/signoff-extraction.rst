Sign-off extraction of the wide clock rule
==========================================

The trunk and the H-tree to the tile pins run on M6 and M7 under the
non-default rule ``clock_wide``: 0.16 um wide, five times the layers'
default width (specification, Clocking). On every build since that rule
came in, the flat clock report read 35 to 57 ps more insertion on the
sign-off command's parasitics than on the layout flow's own extraction.
This record finds where the difference comes from.

What was run
------------

Both extractors are OpenRCX with the kit's ``rcx_patterns.rules``. The
sign-off command runs its own OpenROAD build (it writes databases of schema
0.129, which the layout flow's build, at 0.139, refuses to read), and reads
the top's ``6_final.def``. The same DEF was extracted in both builds, with
the same LEFs, rules and via resistances:

1. By hand, on the DEF of the release run of c2e53ee, with the via
   resistances that the sign-off run's own extraction script sets.
2. By ``make extraction-compare`` (``scripts/extract_def.tcl`` in both
   builds, with the platform's layer RC script for the vias, and
   ``scripts/spef_compare.py``), on the DEF of the trial build of 5887fcc
   (run record Clock insertion across the hierarchy, section Balance both
   ways). The script exits 1 on a missing or cut-short SPEF: given the
   flow's SPEF cut at 3 MB, it stopped with "listed nets in one file only".
   The release run of f53da28 ran the same target on its own layout, equal
   to the trial's, and gave the same figures (excerpt in
   ``tools/logs/extraction-compare.txt``).

Results
-------

Summed resistance and total capacitance of each net, the flow's extractor
first (run 2):

.. list-table::
   :header-rows: 1

   * - Net
     - Rule
     - R, flow
     - R, sign-off
     - C, flow
     - C, sign-off
   * - ``clock_trunk_0``
     - wide
     - 660.5 ohm
     - 2,579.0 ohm
     - 43.0 fF
     - 23.6 fF
   * - ``clock_trunk_1``
     - wide
     - 824.9 ohm
     - 2,775.9 ohm
     - 48.5 fF
     - 26.5 fF
   * - ``clock_tile_root``
     - wide
     - 748.1 ohm
     - 2,400.7 ohm
     - 41.7 fF
     - 22.8 fF
   * - ``clock_tile_south``
     - wide
     - 954.4 ohm
     - 3,498.2 ohm
     - 67.3 fF
     - 38.5 fF
   * - four pair nets
     - wide
     - 592.3 to 658.5 ohm
     - 2,282.6 to 2,328.0 ohm
     - 36.5 to 43.4 fF
     - 19.9 to 25.3 fF
   * - ``clock_top_root``
     - default
     - 3,733.2 ohm
     - 3,754.5 ohm
     - 39.3 fF
     - 36.9 fF
   * - the other 47,288 nets
     - default
     - 45.76 Mohm in all
     - 46.08 Mohm (1.007)
     - 356.4 pF in all
     - 329.2 pF (0.924)

Run 1 gave the same picture on the release DEF: ``clock_trunk_0`` 679.6 ohm
and 45.0 fF against 2,612.2 ohm and 25.9 fF, the default-width
``clock_top_root`` 2,931.3 against 2,944.0 ohm, and the other 48,272 nets
within 0.8% in resistance.

Every net of the wide rule reads 3.2 to 3.9 times the resistance and 0.55
to 0.62 times the capacitance in the sign-off command's build, while nets
of the default width agree within 1% in resistance. Its 2,579 ohm over the
196 um of ``clock_trunk_0`` is 13.2 ohm a micron, the default width's
figure with vias (about 11.9 ohm a micron, specification, Clocking), where
the sheet resistance at 0.16 um gives about 2.4 before vias. The sign-off
command's extraction therefore takes the wide rule's wires at the default
width, in resistance and in capacitance. The two builds also differ in the
capacitance of ordinary nets, 7.6% more in the layout flow's, which makes
the stand-in's arrivals later, not earlier.

Effect on the flat clock report
-------------------------------

On the trial build of 5887fcc, ``make flat-clock`` with the sign-off
command's parasitics read 618.6 ps of insertion and 105.5 ps of credited
skew, with the tile pins at 327.5 to 346.4 ps; on the flow's extraction of
the same layout, 568.0 ps and 90.0 ps with the tile pins at 299.3 to
301.7 ps. The far tiles lose most, since their wide nets are the longest.

Decision
--------

The sign-off command cannot serve a clock built on a wide rule. Narrowing
the rule to the default width to suit it would slow the real wires: on a
trial the tile pins came 50 ps later (section Designed distribution of run
record Clock insertion across the hierarchy). So ``flat_clock_insertion``
and ``flat_clock_skew`` stay in ``signoff/pending`` with a reason that
starts with 'tool:', and the flat clock report on the flow's own
extraction (``make flat-clock-flow-extraction``) stands in for them. Both
reports run in ``make signoff``, the one on the sign-off parasitics as a
listed miss.
