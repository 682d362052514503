Irkut-CMS release 1.5
=====================

Release 1.5 holds block starts from the ``axi_clk`` edge that accepts a
configuration write, so a block whose command follows a write at once is
scored with that write (interface document, section Ordering, rule 5). In
releases 1.3 and 1.4 a block could start in the two core cycles after a
write's acceptance and be scored without it, and a write accepted while
blocks streamed waited a whole block. The change is a second functional
ECO on the signed-off release 1.3 database of each grade, made by the same
stage as the reference enable: the RTL under ``rtl/`` and the layout flow
are those of release 1.3, the change stands in ``eco/write_hold`` as
patches to the same copy, applied after ``eco/ref_enable``, and
``flow/eco_write_hold.tcl`` makes it on the database. All four levels were
signed off by one ``make release`` in a fresh clone of commit d1d154f, run
55, which rebuilt every level from its sources to GDS, ran the project's
own checks, the hand-off and the patched bench in both pipe configurations,
ran the sign-off command with the release bars, and compared the four LEFs
with release 1.2's. Every level gave SIGNOFF PASS. The run's record is
``runs/15_write_hold.rst``.

Changes from release 1.4
------------------------

* A write holds block starts from the edge that accepts it until it is
  applied, or until its response if it gets SLVERR. An applied write still
  costs at most eight cycles between two blocks, and a write that gets
  SLVERR delays a block start by at most two cycles.
* The ECO level adds one scan flop, ``config_registers.slave.write_held``,
  on the AXI clock, with an inverter and an AND3 for its next state.
* The patched bench checks every block against the writes accepted at or
  before its command's edge, and also builds with one pipe.
* The interface document and the integration notes give a least reset
  pulse of three ``clk`` cycles and close nine other open or wrong
  sentences (reset timing, SLVERR writes, STATUS bits 0 and 1, read
  timing, the loads to resend after a core reset, the all-ones result).
* The hand-off views are the ECO's, as in release 1.4, and the four LEFs
  are equal line for line to release 1.2's.

Before and after
----------------

Release 1.4's figures are those of run 51, release 1.5's those of run 55.
Setup and hold slack, the cell changes, power and the frozen check are the
sign-off command's, the rest come from the project's scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.5
     - 1.25 GHz, 1.4
     - 1.25 GHz, 1.5
   * - cells added, removed, resized, moved (target 400 added, 0 moved)
     - 210, 0, 0, 0
     - 209, 0, 2, 0
     - 209, 0, 7, 0
     - 211, 0, 7, 0
   * - nets rerouted
     - 448
     - 450
     - 416
     - 424
   * - setup at SS, functional and shift (target +21.6 and +10.9 ps)
     - +26.6, +411.6 ps
     - +26.6, +411.6 ps
     - +15.9, +405.2 ps
     - +15.3, +405.1 ps
   * - hold at FF, functional and shift
     - +3.3, +3.3 ps
     - +4.5, +4.5 ps
     - +6.0, +6.0 ps
     - +6.0, +6.0 ps
   * - standard cells, routed
     - 55,313
     - 55,312
     - 56,641
     - 56,643
   * - standard-cell area
     - 9,561.1 um2
     - 9,561.3 um2
     - 9,750.3 um2
     - 9,750.7 um2
   * - RVT and SLVT share, before and after the ECO's recovery
     - 96.00%, 0.53% (both)
     - 96.00%, 0.53% (both)
     - 92.44% and 92.52%, 0.88%
     - 92.45% and 92.52%, 0.88%
   * - leakage at TT of the standard cells
     - 13.3 uW
     - 13.3 uW
     - 20.1 uW
     - 20.1 uW
   * - workload power
     - 91.67 mW
     - 91.67 mW
     - 116.07 mW
     - 116.07 mW
   * - hold and delay cells (hold report)
     - 2,513
     - 2,510
     - 2,997
     - 2,997
   * - clock insertion at SS, TT, FF
     - 333.4, 254.8, 212.2 ps
     - 333.4, 254.8, 212.2 ps
     - 340.1, 264.5, 222.4 ps
     - 340.2, 264.5, 222.4 ps
   * - ``axi_clk`` insertion at SS
     - 320.8 ps
     - 321.4 ps
     - 332.6 ps
     - 332.7 ps
   * - scan chains
     - 8 of 1,940 to 1,941
     - 8 of 1,940 to 1,941
     - 8 of 1,940 to 1,941
     - 8 of 1,940 to 1,941
   * - static IR drop, worst rail (estimate)
     - 0.51%
     - 0.51%
     - 0.63%
     - 0.63%

Known limitations of release 1.5
--------------------------------

* The bench's own check bounds a block by its command's edge, which in a
  stream comes a block ahead of the start, so a block scored without a
  write accepted after its command is caught only by the write hold test,
  which bounds each start from the result edges. That bound is loose by
  the pipeline's latency, about 20 cycles, so a write accepted just after
  a start and wrongly taken into that block would pass.
* The bench runs the one-pipe design only in ``make signoff`` and
  ``make eco-bench``. The sign-off command runs the two-pipe design, and its
  bench does not see the one-pipe build's parameter, which a define sets.
* The limitations of release 1.4 below stand, but for the hold at FF of
  the 1.0 GHz ECO, now +4.5 ps.

Irkut-CMS release 1.4
=====================

Release 1.4 adds the reference enable register ``REF_ENABLE`` at 0x01C, with
which the encoder's firmware can leave references out of the search frame
by frame. It is a functional ECO on the signed-off release 1.3 database of
each grade: the RTL under ``rtl/`` and the layout flow are those of release
1.3, the change stands in ``eco/ref_enable`` as patches to a copy of the
RTL, the testbench and the reference model, and ``flow/eco_ref_enable.tcl``
makes it on the routed database. All four levels (the release 1.3 base and
the ECO of each grade) were signed off by one ``make release`` in a fresh
clone of commit 76a3c50, run 51, which rebuilt every level from its sources
to GDS, ran the project's own checks and the hand-off on each, ran the
sign-off command with the release bars, and compared the four LEFs with
release 1.2's. Every level gave SIGNOFF PASS. The run's record is
``runs/14_reference_enable.rst``.

Changes from release 1.3
------------------------

* ``REF_ENABLE`` (bits 6:0 in AV1 reference order) is reset to 0x7F by a
  core reset and kept by an AXI reset alone. Release 1.3 answered SLVERR at
  this address. A candidate whose pair uses a disabled reference is scored
  but never selected, and a block with no selectable candidate returns all
  48 result bits set (interface document, sections Scoring and Registers).
* The sequencer captures the mask at block start and carries it with each
  job, so a write takes effect between blocks.
* At its reset value the block behaves as release 1.3 did, so nothing
  changes for an integrator who never writes the register.
* The hand-off views are the ECO's, in ``build/ref_enable/handoff/`` and
  ``build/1250/ref_enable/handoff/``. The footprint is unchanged: the four
  LEFs are equal line for line to release 1.2's.

Before and after
----------------

Release 1.3's figures are those of runs 42 and 43, release 1.4's those of
run 51. Setup and hold slack, the cell changes, power and the frozen check
are the sign-off command's, the rest come from the project's scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - 1.25 GHz, 1.3
     - 1.25 GHz, 1.4
   * - cells added, removed, resized, moved (target 400 added, 0 moved)
     - 
     - 210, 0, 0, 0
     - 
     - 209, 0, 7, 0
   * - nets rerouted
     - 
     - 448
     - 
     - 416
   * - setup at SS, functional and shift (target +21.6 and +10.9 ps)
     - +26.6, +411.6 ps
     - +26.6, +411.6 ps
     - +15.9, +405.5 ps
     - +15.9, +405.2 ps
   * - hold at FF, functional and shift
     - +5.6, +5.6 ps
     - +3.3, +3.3 ps
     - +6.0, +6.0 ps
     - +6.0, +6.0 ps
   * - standard cells, routed
     - 55,103
     - 55,313
     - 56,432
     - 56,641
   * - standard-cell area
     - 9,535.2 um2
     - 9,561.1 um2
     - 9,724.5 um2
     - 9,750.3 um2
   * - RVT and SLVT share, before and after the ECO's recovery
     - 95.99%, 0.54%
     - 96.00%, 0.53% (both)
     - 92.51%, 0.88%
     - 92.44% and 92.52%, 0.88%
   * - leakage at TT of the standard cells
     - 13.3 uW
     - 13.3 uW
     - 20.0 uW
     - 20.1 uW
   * - workload power
     - 91.63 mW
     - 91.67 mW
     - 116.01 mW
     - 116.07 mW
   * - clock insertion at SS, TT, FF
     - 333.5, 254.9, 212.2 ps
     - 333.4, 254.8, 212.2 ps
     - 340.1, 264.5, 222.4 ps
     - 340.1, 264.5, 222.4 ps
   * - clock skew over registers and macros, SS, TT, FF
     - 49.4, 37.5, 32.4 ps
     - 49.4, 37.5, 32.4 ps
     - 51.1, 40.3, 35.1 ps
     - 51.1, 40.3, 35.1 ps
   * - scan chains
     - 8 of 1,936 to 1,937
     - 8 of 1,940 to 1,941
     - 8 of 1,936 to 1,937
     - 8 of 1,940 to 1,941
   * - static IR drop, worst rail (estimate)
     - 0.51%
     - 0.51%
     - 0.63%
     - 0.63%

Known limitations of release 1.4
--------------------------------

* The ECO's final netlist is proved equal to the patched RTL in two steps,
  against the patched synthesized netlist register by register and that
  netlist against the RTL, since the direct proof found no relation within
  its budget.
* Hold at FF in the 1.0 GHz ECO is +3.3 ps, at a new scan link.
* Pipe 0's key registers take the mask through their scan multiplexer, so
  their SE pins carry a functional signal in capture mode.
* The limitations of release 1.3 below stand.

Irkut-CMS release 1.3
=====================

Release 1.3 of ``irkut_cms`` holds the 1.0 GHz grade (sign-off configuration
``irkut_cms``) and the 1.25 GHz grade (``irkut_cms_1250``) with the fixed
footprint of release 1.2 and far fewer hold cells. Both are built from
commit 53a43bc with the same RTL, floorplan, outline, pins and grid as
release 1.2, and differ in the core clock period, the synthesis and layout
settings of ``flow/grade_1250.mk``, and their layouts. Both grades were
signed off by ``make release-grades`` in one fresh clone of that commit,
runs 42 and 43, which rebuilt each grade from its sources to GDS, ran the
project's own checks and the hand-off, ran the sign-off command with the
release bars, under which no item may be open and every figure must lie
within 2% of ``runs/signoff.csv``, and compared both grades' LEFs with each
other and with release 1.2's. Both gave SIGNOFF PASS. The runs' record is
``runs/13_release_1_3.rst``.

Changes from release 1.2
------------------------

* The SRAM macros are clocked early by design. Each macro's clock buffer is
  fed from the ungated tree net that brings it closest to 45 ps ahead of
  its launching registers at FF, within the skew limit with 10 ps in hand.
  The macros are now the earliest ``clk`` sinks, and the integration notes
  give their arrivals at every corner.
* Hold is repaired where the wires are final. The tree stage mends only
  ends that miss outright, routing pads ends under 10 ps and the narrow
  port paths to their margin, and the ECO gives every class of end its own
  margin on the extracted wires. The margins come from the largest
  difference seen between the flow's hold slack and the sign-off timer's
  (specification, section Hold).
* The layout's hold is timed by the sign-off command before the last ECO,
  which pads any end that it reads short.
* Recovery keeps 20 ps of setup where an endpoint had it.
* The hold report counts cells by the end of the padded path and by the
  stage that inserted them, with their area.
* The footprint is unchanged: both grades' hand-off LEFs are equal line for
  line to release 1.2's.

Before and after
----------------

Release 1.2's figures are those of runs 30 and 31, release 1.3's those of
runs 42 and 43. Setup and hold slack, power and IR drop are the sign-off
command's; the rest come from the project's scripts.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.2
     - 1.0 GHz, 1.3
     - 1.25 GHz, 1.2
     - 1.25 GHz, 1.3
   * - hold and delay cells (target 4,000 and 4,800)
     - 6,057
     - 2,507
     - 5,640
     - 2,994
   * - of them on SRAM pins (target 2,126)
     - 3,547
     - 921
     - 2,147
     - 1,076
   * - hold cell area
     - 436.9 um2
     - 187.8 um2
     - 391.4 um2
     - 217.3 um2
   * - standard cells, routed
     - 57,751
     - 55,103
     - 58,334
     - 56,432
   * - standard-cell area
     - 9,736.8 um2
     - 9,535.2 um2
     - 9,870.3 um2
     - 9,724.5 um2
   * - setup at SS (target +21.2 and +15.0 ps)
     - +26.2 ps
     - +26.6 ps
     - +20.0 ps
     - +15.9 ps
   * - hold at FF, functional and shift
     - +10.7, +10.7 ps
     - +5.6, +5.6 ps
     - +10.4, +10.4 ps
     - +6.0, +6.0 ps
   * - clock insertion at SS, TT, FF
     - 340.4, 257.8, 213.3 ps
     - 333.5, 254.9, 212.2 ps
     - 338.6, 263.2, 221.3 ps
     - 340.1, 264.5, 222.4 ps
   * - clock skew over registers and macros, SS, TT, FF
     - 40.9, 28.2, 25.7 ps
     - 49.4, 37.5, 32.4 ps
     - 29.8, 25.9, 24.0 ps
     - 51.1, 40.3, 35.1 ps
   * - SLVT at synthesis, placement, tree, routing, recovery
     - 0, 2.81, 1.42, 1.39, 0.54%
     - 0, 2.81, 1.27, 1.27, 0.54%
     - 0, 3.95, 2.55, 2.50, 0.76%
     - 0, 3.95, 2.61, 2.58, 0.88%
   * - RVT after recovery
     - 96.30%
     - 95.99%
     - 93.41%
     - 92.51%
   * - leakage at TT of the standard cells, before and after recovery
     - 19.0, 14.5 uW
     - 16.7, 13.3 uW
     - 28.7, 19.6 uW
     - 28.7, 20.0 uW
   * - workload power, in all and of the standard cells
     - 91.6, 22.4 mW
     - 91.6, 22.4 mW
     - 116.0, 29.9 mW
     - 116.0, 29.9 mW
   * - static IR drop, worst rail (estimate)
     - 0.51%
     - 0.51%
     - 0.63%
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
   About 124,000 to 126,000 markers lie in 13 rules that stock ASAP7 blocks break too,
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

Hold margins
   Hold at FF is met with +5.6 ps in the 1.0 GHz grade and +6.0 ps in the
   1.25 GHz grade in sign-off, against +10.7 and +10.4 ps in release 1.2,
   because the repairs no longer keep slack beyond each class's margin. The
   margins cover the largest difference seen between the flow's timer and
   the sign-off timer at the ends that they decide, with 2 ps of guard, and
   the layout's last step pads any end that the sign-off timer reads short.

Port class over its budget
   The port class holds 1,470 cells in the 1.0 GHz grade and 1,680 in the
   1.25 GHz grade, against budgets of 1,284 and 1,315 that counted one cell
   for each port end. The tree stage's repair of the ends that miss hold
   outright on the placement estimate puts 849 to 993 cells on port paths.
   Both totals are well within their targets.

Known limitations of the 1.25 GHz grade
---------------------------------------

Setup margin
   Setup at SS has +15.9 ps, 0.9 ps above the release's bar of +15.0 ps
   (release 1.2 less 5 ps) and 4.1 ps below release 1.2. The narrowest
   paths are from the scan inputs and ``src_word`` to the registers that
   the hold ECO pads, whose setup and hold windows are the block's
   narrowest.

Utilization
   The grade keeps the 1.0 GHz outline. Its floorplan utilization is
   47.5% and is reported, not held to the starting 47%.
