Release 1.1
===========

Release 1.1 holds the 1.0 GHz grade, built again after the RTL change of
the 1.25 GHz grade, and the 1.25 GHz grade (``runs/10_grade_1250.rst``).
Slack is at SS for setup and at FF for hold, with 5% OCV and 30/10 ps of
uncertainty.

The 1.0 GHz grade after the RTL change (run 21)
-----------------------------------------------

The configuration write's phase (commit dcc98a4) changes the RTL, and the
hold ECO's choice of pin and hold repair's setup margin (commit a4027c0)
change the flow, so the 1.0 GHz grade's layout could not stay that of
release 1.0. Run 21 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh
clone of a4027c0. It rebuilt the grade to GDS and passed the project's
checks. The sign-off command then failed one check that the layout does
not enter, the same as in run 22 (``runs/10_grade_1250.rst``): the
exception check found four of the eight exceptions without a reason line,
because the four multicycle paths had one reason above the group. Commit
bddfd9b gives each path its line. Every other check passed, and the run
wrote the grade's figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 16 (release 1.0)
     - Run 21
   * - setup at SS, functional (sign-off)
     - +24.6 ps
     - +26.2 ps
   * - hold at FF, functional and shift (sign-off)
     - +5.9, +5.9 ps
     - +10.0, +10.0 ps
   * - shift setup at SS (sign-off)
     - +424.3 ps
     - +425.2 ps
   * - ``clk`` insertion at SS, TT, FF
     - 329.8, 256.3, 214.9 ps
     - 343.4, 261.3, 215.2 ps
   * - ``clk`` skew at SS, TT, FF
     - 53.2, 39.8, 32.7 ps
     - 65.4, 47.6, 38.0 ps
   * - cells synthesized, routed
     - 46,093, 58,798
     - 46,201, 56,891
   * - hold and delay cells
     - 5,687
     - 5,531
   * - RVT after recovery, SLVT at placement
     - 97.0%, 1.98%
     - 96.2%, 1.70%
   * - leakage at TT of the standard cells, after recovery
     - 13.1 uW
     - 14.1 uW
   * - workload power, IR drop (sign-off, estimates)
     - 91.6 mW, 0.51%
     - 91.6 mW, 0.51%

Hold at FF rose from +5.9 to +10.0 ps. Hold repair now keeps the setup
margin, and the ECO chooses each delay cell's pin by the functional setup
slack. The SRAM write-data pins, release 1.0's worst hold ends, now have at
least 10 ps, and the worst hold ends are register paths and scan links at
the 10 ps margin. The tree's insertion at SS rose by 13.6 ps and its skew
by 12.2 ps with the rebuilt placement, and both stay within their limits.

The three worst setup paths of each mode at SS and the worst hold ends at
FF, from the sign-off timing reports of run 24, whose layout and figures
are run 21's::

    func  SS setup  +26.2  crossbar.operand_p1[208] -> lane.difference[250]
                    +26.4  pred_valid -> command_queue.pred_wait[0][1]
                    +30.8  hadamard.column_first[126] -> hadamard.coefficient[28]  (pipe 0)
    func  FF hold   +10.0  satd_acc.prior[0] -> abs_sum.partial_sign[1]  (pipe 1)
                    +10.4  crossbar.operand_p1[176] -> crossbar.operand_p0[183]
                    +10.7  source_bank.read_data[129] -> source_bank.read_data[130]
    shift SS setup +425.2  aresetn -> clkgen.axi_sync.first_stage   (bounded reset wire)
                   +426.2  rst_n -> clkgen.core_sync.first_stage
                  +5425.0  pred_valid -> command_queue.pred_wait[0][1]
    shift FF hold   +10.0  the same ends as in the functional mode

The worst functional path is the blend's subtract, which ripples through
the full adders' carries from the operand register::

    crossbar.operand_p1[208]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_L)   0.3426
    lane._3623_/CON (FAx1_ASAP7_75t_R)                          0.5126
    lane._3644_/CON (FAx1_ASAP7_75t_L)                          0.8808
    lane._3665_/SN (FAx1_ASAP7_75t_L)                           1.2067
    lane.difference[250]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)         1.2219
    data required time                                          1.2481

The release runs (runs 24 and 25)
---------------------------------

A first start of both release runs, of commit 031a2f1, was cut off by a
shutdown of the machine while the sign-off command ran, and gave no
verdict. Runs 24 and 25 were then ``make release`` and ``make release-1250``
in one fresh clone of commit f98eec7. The commits after 031a2f1 add records,
documents and the floorplan's ``PIN_PLACEMENT`` option, which neither grade
sets, so the build inputs were those of runs 21 and 22 apart from the
exception reasons and the 1.25 GHz grade's power run. Each run rebuilt its
grade from the sources to GDS, with ``SIGNOFF_JOBS=6`` for the sign-off
command and four threads for the layout, and the two ran side by side.

The project's own checks passed in both::

    PASS: 0 faults                                  (floorplan and scan check, final layout)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS: insertion and skew within the limits at SS (and at TT and FF)
    scan_shift: PASS build/flow/6_final.v           (and the placed and clock tree netlists)
    x_reset: pass
    handoff views: 0 failures

The sign-off command passed in both with the release bars::

    irkut_cms (run 24)
    PASS  slack        36 of 36 items passed, 1125 s
    PASS  clocks       13 of 13 items passed, 3167 s
    PASS  drc          3 of 3 items passed, 4087 s
    PASS  mutants      2 of 2 items passed, 4088 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS irkut_cms: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    irkut_cms_1250 (run 25)
    PASS  slack        36 of 36 items passed, 1153 s
    PASS  clocks       13 of 13 items passed, 3237 s
    PASS  drc          3 of 3 items passed, 4182 s
    PASS  mutants      2 of 2 items passed, 4224 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS irkut_cms_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The 1.0 GHz run took 85 minutes and the 1.25 GHz run 90, the first 25 of
them beside CI's run of the same commit.

Every figure that the sign-off command measured equals those that runs 21
and 22 recorded (apart from the simulation time of the bench), and the
clock check, the Vt mix, the hold cell counts and the worst paths above and
in ``runs/10_grade_1250.rst`` came out the same, so ``runs/signoff.csv``
holds these runs' figures as well. The hand-off of each grade found no
unconstrained endpoint and no unmatched object for the standalone
constraints, and every arc of its four timing views within 0.8 ps (1.0 GHz) and
0.5 ps (1.25 GHz) of the block's own timing.

What the checks left out is the same in both runs, and the release notes
list it: DRC ran on 135 of the die's 672 windows, LVS traced the GDS's metal
and vias to the cells' pins and extracted no device, the SRAM macros were
taken as their LEF pins with a typical timing view and an estimated power,
the power run left out glitch power, every equivalence proof held
``scan_en`` low, and the sign-off command did not prove the four two-cycle
paths of the rate tables, which rest on the RTL assertion. The mutant check
caught all 30 of its draw and 17 of the 20 control mutants, with the same
three survivors as in release 1.0 (97, 99 and 102).

.. image:: images/run24_layout.png
   :width: 480
   :alt: routed layout of the 1.0 GHz grade, run 24

The routed layout of run 24, drawn by ``make route-picture``.
