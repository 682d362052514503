Irkut-CMS release 1.2
=====================

Release 1.2 of ``irkut_cms`` holds the 1.0 GHz grade (sign-off configuration
``irkut_cms``) and the 1.25 GHz grade (``irkut_cms_1250``) with one fixed
footprint. Both are built from commit 9c96e24 with the same RTL,
floorplan, outline, pins and grid, and differ in the core clock period, the
synthesis and layout settings of ``flow/grade_1250.mk``, and their layouts.
Each grade was signed off by ``make release`` and ``make release-1250`` in
one fresh clone of that commit, runs 30 and 31, which rebuilt it from its
sources to GDS, ran the project's own checks and the hand-off, and ran the
sign-off command with the release bars, under which no item may be open and
every figure must lie within 2% of ``runs/signoff.csv``. Both gave SIGNOFF PASS. The
runs' record is ``runs/12_release_1_2.rst``.

Changes from release 1.1
------------------------

* Every signal pin moved once. In release 1.1 each grade's floorplan placed
  its pins with the placer's pin assignment on its own netlist, within the
  same edge regions, so 769 of the 776 pins differed between the grades'
  LEFs and any rebuild could move them again. From this release every pin
  stands where the committed pin map (``flow/pin_map.tsv``) puts it, on the
  same edge and in the same region as before, with every bus in bit order.
  The two grades' LEFs are equal, and the footprint stays unchanged in
  every later release. A chip floorplan made for release 1.1 must take the
  new pin places once (integration notes, section Footprint).
* The result queue selects the result word from its two entries by a read
  pointer, so ``res_ready`` reaches only the pointer and the valid bits.
  ``res_data`` now passes a multiplexer after its registers, and is defined
  only while ``res_valid`` is high. The interface's valid/ready behaviour,
  the queue's two entries and its credit to the sequencer are unchanged.
* The 1.25 GHz grade's clock tree holds its stages to a 50 ps slew.
* The scan stitch removes the tie cells and buffers that drove the scan
  outputs in the RTL, and the hold report counts a cell by the start of its
  path.

Targets
-------

The README's table gives every target against both grades, from the
record runs 27 and 29, which the release runs repeat. The grades' main
figures are these.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz grade
     - 1.25 GHz grade
   * - setup slack at SS, functional (sign-off)
     - +26.2 ps
     - +20.0 ps
   * - hold slack at FF, functional and shift (sign-off)
     - +10.7 ps, +10.7 ps
     - +10.4 ps, +10.4 ps
   * - clock insertion at SS, TT, FF
     - 340.4, 257.8, 213.3 ps
     - 338.6, 263.2, 221.3 ps
   * - clock skew at SS, TT, FF
     - 40.9, 28.2, 25.7 ps
     - 29.8, 25.9, 24.0 ps
   * - cells synthesized, routed
     - 45,919, 57,751
     - 47,112, 58,334
   * - RVT after recovery, largest SLVT share
     - 96.3%, 2.81%
     - 93.4%, 3.95%
   * - leakage at TT of the standard cells, before and after recovery
     - 19.0, 14.5 uW
     - 28.7, 19.6 uW
   * - workload power (sign-off, SRAMs estimated)
     - 91.6 mW
     - 116.0 mW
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
   About 123,000 to 125,000 markers lie in 13 rules that stock ASAP7 blocks break too,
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

Hold cells at the SRAM inputs
   The grade has 3,547 delay cells on paths into the SRAM macros, 1,676
   more than in release 1.1, because its macros' clocks arrive later
   against the registers on the rebuilt tree (309.7 to 322.5 ps at SS,
   against 278.0 ps for the earliest in release 1.1). Hold is met with
   +10.7 ps.

Known limitations of the 1.25 GHz grade
---------------------------------------

Setup and hold margins
   Setup at SS has +20.0 ps and hold at FF +10.4 ps. The port paths are
   the narrowest: their delays count from the mean clock arrival, which
   shares no clock path with the capturing register, so OCV on the
   insertion takes about 30 ps from both sides. The hold ECO leaves a few
   port ends short of its 20 ps port margin, never of zero, where a delay
   cell would make a functional setup path fail.

Utilization
   The grade keeps the 1.0 GHz outline. Its floorplan utilization is
   47.5% and is reported, not held to the starting 47%.
