Irkut-CMS release 1.0
=====================

Release 1.0 of ``irkut_cms`` is built from commit abd6d61 and signed off by
run 16, ``make release`` in a fresh clone of that commit. The run rebuilt
the block from its sources to GDS, hold ECO and Vt recovery included, ran
the project's own checks and the hand-off, and ran the sign-off command
with the release bars, under which no item may be open. The sign-off
command gave SIGNOFF PASS, with 29 checks passed and 5 that had nothing to
judge. Every figure that it measured equals run 13's, which are those in
``runs/signoff.csv``, and the run's record is ``runs/09_release.rst``.

Targets
-------

Every figure below is from run 16. "Sign-off" marks a figure that the
sign-off command measured, and the others come from the project's own
scripts or the flow's reports.

.. list-table::
   :header-rows: 1
   :widths: 36 22 30 12

   * - Target (the specification's)
     - Limit
     - Measured
     - State
   * - core clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty
     - 1.0 GHz
     - +24.6 ps slack (sign-off)
     - met
   * - hold at FF, 10 ps uncertainty, functional and shift modes
     - 0 ps
     - +5.9 ps functional, +5.9 ps shift (sign-off)
     - met
   * - scan shift at 100 MHz, setup at SS
     - 10 ns
     - +424.3 ps slack (sign-off)
     - met
   * - AXI clock, divided by two inside
     - 500 MHz
     - every ``axi_clk`` path met in the sign-off slack check
     - met
   * - clock insertion delay at SS, TT, FF
     - 350 ps (420 through the divider)
     - 329.8, 256.3, 214.9 ps (``axi_clk`` 309.6 at SS)
     - met
   * - clock skew at SS, TT, FF
     - 80 ps
     - 53.2, 39.8, 32.7 ps
     - met
   * - block time, two pipes
     - 2,048 cycles
     - 2,048 cycles (sign-off bench)
     - met
   * - blend latency from bank address
     - 6 cycles
     - 6 cycles (T0 to T5, by design)
     - met
   * - SLVT share, every stage
     - at most 25%
     - 1.98% at placement, 1.90% routed, 0.28% recovered
     - met
   * - RVT share after recovery, routed
     - at least 35%
     - 97.0%
     - met
   * - starting utilization, outline ratio
     - 47%, about 1.2:1
     - 47.0%, 1.20
     - met
   * - static IR drop per rail
     - 3%
     - 0.49% VDD, 0.51% VSS (sign-off, an estimate on the SRAMs' power)
     - met
   * - signal layers
     - M1 to M7
     - no signal net above M7 (sign-off routing check)
     - met
   * - scan
     - 8 chains, shift at 100 MHz
     - 8 chains of 1,935 to 1,936 flops, shift simulation passes
     - met
   * - planned size
     - about 52,000 cells
     - 46,093 after synthesis, 58,798 after routing with the tree, hold and
       repair cells
     - met

Sign-off also measured 91.6 mW on the workload run (69.2 mW of it the SRAM
macros, an estimate), leakage of 1.05 mW at TT, 100% of lines and 99% of
branches covered, and 100% of mutants caught (85% in control logic).

Hand-off views
--------------

``make handoff`` builds the views from the final routed database into
``build/handoff/`` and checks them, and ``make release`` runs it before
sign-off. The integration notes give each view's use and the tables that
the check writes to ``irkut_cms_handoff.rpt``.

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
     - ``irkut_cms_vt.rpt``, before and after recovery

Known limitations
-----------------

The limitations below are those of run 16.

SRAM macros
   The kit has no layout for ``fakeram7_256x256`` and ``fakeram7_64x256``,
   so DRC, LVS and the GDS take them as their LEF pins, and the chip must
   merge their layouts. Their Liberty view is typical only, so sign-off
   derates their delays by 10% at every corner and marks the paths that
   touch them as estimates. Their power comes from that view and the
   specification's figures of 6 mW and 3 mW a macro at 1.0 GHz, so the
   workload power (69.2 mW of the 91.6 mW is the macros) and the IR drop
   are estimates.

DRC
   The flow's ASAP7 KLayout deck ran on 135 of the die's 672 windows of
   10 um, drawn at random, and found no marker in the rules that it judges.
   127,553 markers lie in 13 rules that stock ASAP7 blocks break too, and
   are not judged. The other 537 windows were not checked.

LVS
   ASAP7 has no LVS deck. Sign-off traced the GDS's metal and vias to every
   cell pin and compared the connections with the database (0 opens, 0
   shorts, every port labelled), and extracted no device.

Antenna and routing rules
   The kit has no antenna rules, so that check does not apply. The clock
   tree's nets carry a non-default rule of double spacing, and the routing
   check held them to the LEF's spacing alone.

Power
   The activity comes from a simulation without cell delays, so glitch
   power is left out.

Hold margin at FF
   The worst hold slack at FF is +5.9 ps in both modes, on an SRAM
   write-data pin (``prediction_bank[2].bank.write_word[8]`` to
   ``wd_in[8]``). The hold ECO's margin on such ends is 5 ps. Flat timing at
   the chip can read hold inside a block a few ps worse than the block
   alone, so the chip should time the block flat with its netlist and SPEF
   before it relies on this margin.

Surviving control mutants
   Three of the 20 control mutants survive (17 caught, against a bar of 14;
   all 30 of the other draw are caught). Mutant 97 holds the sequencer's
   couple start out of reset for one cycle, whose only reader is written
   again before use. Mutant 99 rewrites a held source word after a core
   reset, which the bank already holds or which the interface lets a reset
   keep or drop. Mutant 102 starts the rate unit's products later and adds
   a redundant start whose writes all land after the couple's last
   completion. None of them changes what the ports show within the
   interface's rules (``runs/06_clean_rebuild.rst``).

Timing models
   The model writer leaves out arcs from one output of a cell to another,
   such as a full adder's carry to its sum output, so the input tables of
   each Liberty view are set to the timer's own checks at zero slew, and
   the shape of each table over slew stays the writer's. On run 16 this
   moved ``pred_valid``'s setup by 15.5 ps and ``cmd_valid``'s shift-mode
   hold by 12.9 ps at SS. For these input arcs the hand-off's comparison
   tests the timer against a second timer session and not the writer.

Standalone constraints
   The port delays of the standalone SDC count from one reference register
   of each clock, chosen over SS and FF together, where sign-off chooses one
   at each corner and extracts its own parasitics. Read back on the
   hand-off netlist and SPEF, the worst hold at FF is 10.1 ps against
   sign-off's 5.9 ps, and setup at SS 20.1 ps against 24.6 ps.

Equivalence
   Every proof holds ``scan_en`` low and leaves out the scan outputs. The
   chains are checked by the scan shift simulation through all eight, on
   the placed, clock tree and final netlists.

Checks in CI
   CI's flow ends at global placement, so its floorplan and scan check sees
   the chains in their order by location. The final order is checked on the
   final layout by ``make signoff``.
