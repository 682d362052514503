Irkut-CMS release 1.1
=====================

Release 1.1 of ``irkut_cms`` holds two speed grades of the same block, built
from commit f98eec7: the 1.0 GHz grade (sign-off configuration
``irkut_cms``) and the 1.25 GHz grade (``irkut_cms_1250``) for the chip's
faster bin. Both come from the same RTL, floorplan, outline, pins and grid,
and differ in the core clock period, the synthesis and layout settings of
``flow/grade_1250.mk``, and their layouts. Each grade was signed off by
``make release`` and ``make release-1250`` in a fresh clone of that commit,
runs 24 and 25, which rebuilt it from its sources to GDS, ran
the project's own checks and the hand-off, and ran the sign-off command with
the release bars, under which no item may be open and every figure must lie
within 2% of ``runs/signoff.csv``. Both gave SIGNOFF PASS. The runs' record
is ``runs/11_release_1_1.rst``.

Changes from release 1.0
------------------------

* A configuration write is applied only in a core cycle that ends on an
  ``axi_clk`` edge, and ``axi_bvalid`` rises at that edge. The response
  comes no later than in release 1.0. The paths into and out of the rate
  tables are two-cycle paths, and an assertion checks the apply's phase.
* The hold ECO places each delay cell at the load pin of the short path that
  has the most functional setup slack, and hold repair keeps the setup
  margin. The 1.0 GHz grade was rebuilt and signed off again with these
  changes, so its layout and figures differ from release 1.0's.
* The 1.25 GHz grade and its targets (``make TARGET-1250``).

Targets
-------

The README's table gives every target against both grades, from the
record runs 21 and 22, which the release runs repeat. The grades' main
figures are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - setup slack at SS, functional (sign-off)
     - +26.2 ps
     - +12.1 ps
   * - hold slack at FF, functional and shift (sign-off)
     - +10.0 ps, +10.0 ps
     - +6.8 ps, +7.2 ps
   * - clock insertion at SS, TT, FF
     - 343.4, 261.3, 215.2 ps
     - 328.2, 253.8, 212.4 ps
   * - clock skew at SS, TT, FF
     - 65.4, 47.6, 38.0 ps
     - 42.9, 34.2, 30.1 ps
   * - cells synthesized, routed
     - 46,201, 56,891
     - 46,821, 58,334
   * - RVT after recovery, largest SLVT share
     - 96.2%, 1.70%
     - 93.1%, 4.41%
   * - leakage at TT of the standard cells, before and after recovery
     - 18.5, 14.1 uW
     - 27.1, 19.7 uW
   * - workload power (sign-off, SRAMs estimated)
     - 91.6 mW
     - 115.3 mW
   * - static IR drop, worst rail (sign-off, estimate)
     - 0.51%
     - 0.63%

Hand-off views
--------------

``make handoff`` and ``make handoff-1250`` build each grade's views from its
final routed database into ``build/handoff/`` and ``build/1250/handoff/``,
check them, and write the tables of the integration notes to
``irkut_cms_handoff.rpt``. The views of both grades carry the module name
``irkut_cms`` and the same file names, so the chip takes the folder of the
grade that it uses.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - View
     - Files
   * - layout
     - ``irkut_cms.gds``
   * - abstract
     - ``irkut_cms.lef``
   * - netlist and parasitics
     - ``irkut_cms.v``, ``irkut_cms.spef``
   * - timing models
     - ``irkut_cms_func_ss.lib``, ``irkut_cms_func_ff.lib``,
       ``irkut_cms_shift_ss.lib``, ``irkut_cms_shift_ff.lib``
   * - constraints
     - ``irkut_cms_func.sdc``, ``irkut_cms_shift.sdc``, which read on their
       own
   * - scan chains
     - ``irkut_cms_scan.txt``, the eight chains in their final order
   * - Vt mix and leakage
     - ``irkut_cms_vt.rpt``, the Vt mix at every stage and the leakage at TT
       before and after recovery

Known limitations of both grades
--------------------------------

SRAM macros
   The kit has no layout for ``fakeram7_256x256`` and ``fakeram7_64x256``,
   so DRC, LVS and the GDS take them as their LEF pins, and the chip must
   merge their layouts. Their Liberty view is typical only, so sign-off
   derates their delays by 10% at every corner and marks the paths that
   touch them as estimates. Their power comes from that view and the
   specification's figures (6 mW and 3 mW a macro at 1.0 GHz, 7.5 mW and
   3.75 mW at 1.25 GHz), so the workload power and the IR drop are
   estimates.

DRC
   The flow's ASAP7 KLayout deck ran on 135 of the die's 672 windows of
   10 um, drawn at random, and found no marker in the rules that it judges.
   About 128,000 markers lie in 13 rules that stock ASAP7 blocks break too,
   and are not judged. The other 537 windows were not checked.

LVS
   ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to every
   cell pin and compared the connections with the database, and extracted
   no device.

Antenna and routing rules
   The kit has no antenna rules, so that check does not apply. The clock
   tree's nets carry a non-default rule of double spacing, and the routing
   check held them to the LEF's spacing alone.

Power
   The activity comes from a simulation without cell delays, so glitch
   power is left out.

Surviving control mutants
   Three of the 20 control mutants survive (17 caught, against a bar of 14;
   all 30 of the other draw are caught), the same three as in release 1.0.
   None of them changes what the ports show within the interface's rules
   (``runs/06_clean_rebuild.rst``).

Timing models
   The model writer leaves out arcs from one output of a cell to another,
   such as a full adder's carry to its sum output, so the input tables of
   each Liberty view are set to the timer's own checks at zero slew. For
   these input arcs the hand-off's comparison tests the timer against a
   second timer session and not the writer.

Rate table multicycle paths
   The sign-off command does not prove the four two-cycle paths into and
   out of the rate tables. They rest on the RTL assertion that a write is
   applied only in a cycle that ends on an ``axi_clk`` edge, which the
   bench exercises in every run and which the sign-off fault shows failing
   on a write applied in the other phase.

Equivalence
   Every proof holds ``scan_en`` low and leaves out the scan outputs. The
   chains are checked by the scan shift simulation through all eight, on
   the placed, clock tree and final netlists.

Checks in CI
   CI's flow ends at global placement, so its floorplan and scan check sees
   the chains in their order by location. The final order is checked on the
   final layout by ``make signoff``.

Known limitations of the 1.0 GHz grade
--------------------------------------

Clock tree
   ``clk``'s insertion at SS is 343.4 ps against the limit of 350 ps, with
   65.4 ps of skew against 80 ps, both closer to their limits than in
   release 1.0 (329.8 and 53.2 ps). The tree builder's placement of the
   same buffers changed with the rebuilt placement.

Known limitations of the 1.25 GHz grade
---------------------------------------

Setup and hold margins
   Setup at SS has +12.1 ps and hold at FF +6.8 ps, the least of any
   release. The port paths are the narrowest: their delays count from the
   mean clock arrival, which shares no clock path with the capturing
   register, so OCV on the insertion takes about 30 ps from both sides.
   The hold ECO leaves an end short of its 20 ps port margin, never of
   zero, where a delay cell would make a functional setup path fail.

Utilization
   The grade keeps the 1.0 GHz outline. Its floorplan utilization is
   47.2% and is reported, not held to the starting 47%.

Pins
   The grade's pins are on the same edges and in the same groups as the
   1.0 GHz grade's, but its floorplan places them on its own netlist, so
   769 of the 776 signal pins stand elsewhere or on another layer. The two
   grades are therefore not interchangeable in one chip floorplan. With the
   1.0 GHz grade's pin places the grade's hold ECO ended at -4.7 ps on
   ``res_ready`` into the result queue (run 23).
