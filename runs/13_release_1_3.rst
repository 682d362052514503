Release 1.3: hold recovery
==========================

Release 1.2 closed both grades with 6,057 and 5,640 hold and delay cells,
about a tenth of the routed cells. Release 1.3 removes those that the
specification's hold target does not need, with the same RTL, floorplan,
outline, pins and grid. Slack is at SS for setup and at FF for hold, with
5% OCV and 30/10 ps of uncertainty.

Release 1.2 rebuilt and measured
--------------------------------

Both grades were rebuilt from release 1.2's commit 9c96e24 in a fresh
clone (``make layout hold-report clock-check handoff`` and the same for
``-1250``). Their hold reports gave 6,057 and 5,640 cells as runs 27 and 29
did, and their LEFs were equal to each other. The hold report now classes a
padded path by its end (scan input, SRAM input, output port), then by an
input port at its start, and counts the stage that inserted each cell. On
these databases it gives release 1.2's counts (design review row H4)::

    1.0 GHz   class      cells  area um2   tree  routing  ECO
              scan link    175      10.4     56      118    1
              SRAM pins   3547     262.1   2386     1161    0
              ports       1667     125.4   1025      516  126
              register     668      39.0    416      252    0
              all hold    6057     436.9   3883     2047  127
    1.25 GHz  scan link    204      12.1     66      131    7
              SRAM pins   2147     160.7   2088       59    0
              ports       1914     138.0    971      640  303
              register    1375      80.5    618      757    0
              all hold    5640     391.4   3743     1587  310

Three causes stood out.

* 624 of the 1.0 GHz grade's cells were port buffers and setup repair's
  buffers that the repairs had sized to HB1xp67 and HB2xp67, because the
  delay cells were free for every repair of the tree and routing stages.
* The tree stage repaired hold on the placement estimate, whose clock tree
  reads about 25 ps slow at SS, and both repairs kept slack in hand at ends
  that already met their margin. The SRAM pins kept 27 to 53 ps of slack at
  FF after padding, where 9 ps is enough.
* The macro clocks arrived after the registers that launch into them, by
  13 to 35 ps at FF (``make hold-correlation``), so each of the 2,126 live
  SRAM pins needed 38 to 74 ps of delay cells.

The 1.0 GHz grade's macro clocks came out later in release 1.2 than in
release 1.1 because of the rule that hung them. It fed each macro's buffer
from the input of the nearest leaf buffer or from one level above,
whichever brought it closer to the earliest register's arrival at SS on the
placement estimate. At the tree stage that earliest register was at 321.0
ps in release 1.1 and 322.4 ps in release 1.2, so the tree did not move.
With two sources to choose from, the macro landed within 1 to 25 ps of the
aim on either side. In release 1.1 five macros landed 2 to 13 ps before
it, and the earliest came out at 278.0 ps on the routed tree. In release
1.2 all eight landed after it and came out at 309.7 to 322.5 ps.

The flow's FF hold slack was set beside the sign-off timer's at the same
ends, in both modes. Over every end under 100 ps the flow reads up to
12.7 ps better. At the ends under 25 ps, the only ones that a margin can
decide, the largest differences were 2.2 to 2.3 ps at scan inputs, 5.1 to
6.5 ps at SRAM pins, 4.4 to 8.3 ps on port paths and 2.2 to 3.0 ps
elsewhere. Setting the platform's via resistances on the cut layers before
extraction changed no resistance in the flow's SPEF, and its clock nets'
resistance lies within 1% of the sign-off extraction's, so the difference
lies in the timers' delay calculation. The specification's section Hold
gives the decomposition of the SRAM pins' and the port groups' hold, the
margins and the class budgets derived from these figures.

The layouts
-----------

Each layout below was one ``make layout`` of each grade from the working
tree between commits 452eb07 and 1ab310b, followed by the sign-off
command's slack check on the recovered layout. They are runs 32 to 39.

.. list-table::
   :header-rows: 1
   :widths: 6 34 30 30

   * - Run
     - Change
     - 1.0 GHz
     - 1.25 GHz
   * - 32, 33
     - macro clocks from any ungated tree net, reserve 15 ps; no hold
       repair at the tree stage; missed-only repair at routing; ECO margins
       5 and 20 ps, HB1xp67 taken at 40 ps of setup
     - 2,048 cells; sign-off +26.2 ps setup, +1.7 ps hold; skew 72.6 ps at SS
     - sign-off +8.9 ps setup, +5.8 ps hold
   * - 34, 35
     - missed-only repair at the tree stage; class margins 9, 6, 6 and
       16 ps; a second macro buffer; reserve 25 ps; HB1xp67 at 50 ps
     - 2,407 cells; +26.1 ps, +2.6 ps; skew 72.7 ps, insertion 345.4 ps
     - 2,121 cells; +7.5 ps, +5.9 ps; insertion 349.9 ps
   * - 36, 37
     - port paths topped up at routing ahead of a last setup repair;
       reserve 35 ps
     - 2,143 cells; +26.1 ps, +7.2 ps; skew 54.9 ps
     - +10.9 ps, not counted
   * - 38, 39
     - recovery keeps 20 ps of setup where it was
     - as run 36
     - 3,160 cells; +12.3 ps, +5.8 ps; insertion 345.5 ps

Run 32 met the cell target by far, but the macros, aimed 15 ps inside the
skew limit's 10 ps reserve on the placement estimate, came out with 72.6 ps
of skew on the routed tree, and the port path from ``scan_in[0]`` kept
only +1.7 ps of hold in sign-off because the ECO gave it the scan class's
margin. Ports now take the port margin wherever they end. The macros'
arrivals on the placement estimate read 8 to 21 ps later than on the routed
tree, against 4 to 11 ps for the latest register, so the reserve went to
25 and then to 35 ps.

The 1.25 GHz grade's setup was the hard part. In run 33 the ECO, allowed to
take 40 ps of setup for an HB1xp67, left the source path at +0.3 ps in the
flow. In runs 35 and 37 the paths from ``scan_in[2]``, ``cmd_valid`` and
``src_word`` ended at +7.5 to +13.1 ps in sign-off::

    7.5  scan_in[2] -> prediction_bank[5].bank.write_word[245]$_DFF_P_/SI
   10.9  cmd_valid -> command_queue.pred_wait[0][0]$_DFF_P_/D
   12.3  src_word[5] -> source_path.entry[1].stored_target[0]$_DFF_P_/D

Two causes were found. Recovery kept the worst setup slack where it
started, so once a port path padded for hold sat at +10.1 ps, every other
path was swapped down to it: ``cmd_valid`` fell from +27.6 ps in release
1.2 to +10.9 ps with 53 ps of hold. Recovery now adds its 20 ps margin to
the setup uncertainty and lets the total negative slack not grow. And the
delay cells sized on the global routes left the ``src_word`` ends 11 ps
over the port margin in sign-off (+27.1 ps of hold against +19.2 ps in
release 1.2). Routing now pads a port end only where its setup margin stays
on top of the cell's cost, and the ECO gives the rest their shortfall on
the extracted wires.

The tree builder's own registers also came later: with the macro buffers
fed at the far end of a long wire from a leaf net, the leaf that also
clocks bank 3's write registers put 7 ps on the latest register (345.5 ps
at SS in run 39 against 338.6 ps in release 1.2). The buffer on the tree net
now stands beside the net's driver.

Lead from the channel registers
   The plan allows the channel registers that launch into a macro to hang
   on a later branch. It was not tried. The macro clocks alone brought the
   SRAM pins to 921 and 1,076 cells, under half the budget, and the
   channel's write and address registers are among the latest registers
   already (``prediction_bank[3].bank.write_word[6]`` is the latest in the
   1.25 GHz grade), within 10 to 17 ps of the 350 ps insertion limit at SS.

The record runs (runs 40 and 41)
--------------------------------

Runs 40 and 41 were ``make signoff SIGNOFF_FLAGS=--record`` and
``make signoff-1250 SIGNOFF_FLAGS=--record`` in two fresh clones of commit
8a65131. Each rebuilt its grade to GDS, passed the project's checks and the
hand-off with its footprint check, and gave SIGNOFF PASS (29 checks passed;
frozen, antenna, rebuilt, levels and record had nothing to judge). Their
layouts equal, but for one net's name, the last trial layouts of the flow,
made from the working tree of commit 1ab310b and not numbered. A first pair of record runs, of commit 1ab310b, was stopped when the
sign-off command's netlist reader refused a net and an instance that both
took the name ``macro_clock_delay_0`` (commit 8a65131 renames the net). In
both grades the sign-off timer's hold check before the last ECO found no
end under 0 ps, so that ECO added no cell::

    func FF: 33061 hold ends, worst 5.6 ps, 0 under 0 ps      (1.0 GHz)
    func FF: 33061 hold ends, worst 6.0 ps, 0 under 0 ps      (1.25 GHz)

Hold and delay cells by class and by the stage that inserted them, beside
the specification's budgets (``make hold-report``)::

    1.0 GHz   class      cells  area um2   tree  routing  ECO   budget  release 1.2
              scan link     67       4.3     14       51    2      175          175
              SRAM pins    921      66.7    569      311   41    2,126        3,547
              ports       1470     113.5    993      454   23    1,284        1,667
              register      49       3.4     36       13    0      415          668
              all hold    2507     187.8   1612      829   66    4,000        6,057
    1.25 GHz  scan link     72       4.5     12       51    9      204          204
              SRAM pins   1076      74.7    553      499   24    2,126        2,147
              ports       1680     126.5    849      750   81    1,315        1,914
              register     166      11.6     36      130    0    1,155        1,375
              all hold    2994     217.3   1450     1430  114    4,800        5,640

Both totals and both SRAM-pin counts are within their targets. The port
class is over its budget in both grades: the budget counted one cell for
each port end, and the tree stage's repair of the port ends that miss hold
outright on the placement estimate put 849 and 993 cells there.

The macro arrivals at SS, TT and FF and the skew over registers and macros
(``make clock-check``, extracted, without OCV)::

    1.0 GHz   clk insertion 333.5 / 254.9 / 212.2 ps, skew 49.4 / 37.5 / 32.4 ps
              macros at SS 284.1 to 299.2 ps, TT 217.4 to 231.6 ps, FF 179.8 to 192.9 ps
    1.25 GHz  clk insertion 340.1 / 264.5 / 222.4 ps, skew 51.1 / 40.3 / 35.1 ps
              macros at SS 289.0 to 313.6 ps, TT 224.1 to 243.0 ps, FF 187.4 to 203.1 ps

Release 1.2 reached its macros at 309.7 to 322.5 ps at SS in the 1.0 GHz
grade and from 308.8 ps in the 1.25 GHz grade, with skews of 40.9 and
29.8 ps at SS. The macros are now the earliest ``clk`` sinks of both grades.
Against their launching registers at FF, with OCV, the macros' medians by
macro moved from -21 to -31 ps in release 1.2 to -15 to +1 ps (1.0 GHz) and
from -19 to -28 ps to -16 to +1 ps (1.25 GHz) (``make hold-correlation``).

The largest flow-to-sign-off hold differences at the ends under 25 ps,
measured again on these layouts, were 3.7 and 3.9 ps at scan inputs, 7.5
and 4.5 ps at SRAM pins, 8.0 and 2.5 ps on port paths and 2.9 and 3.5 ps
elsewhere. On the first layout, run 32, the SRAM pins' had been 4.2 ps. The
1.0 GHz grade's 7.5 ps leaves 1.5 ps of guard under the 9 ps SRAM margin,
less than the specification's 2 ps, and the margin is to be raised to
10 ps in the next build. It was not raised here, since the sign-off timer
reads every SRAM pin at +5.7 ps of hold or more.

Worst paths in the sign-off timing, before (runs 30 and 31) and after::

    1.0 GHz, func, SS setup
      before  26.2  crossbar.operand_p0[64] -> lane.difference[88]
              28.3  hadamard.column_first[14] -> hadamard.coefficient[148]   (pipe 0)
              28.7  hadamard.column_first[112] -> hadamard.coefficient[13]   (pipe 0)
      after   26.6  crossbar.operand_p1[240] -> lane.difference[286]
              27.7  blend.sample[13].partial_carry[1] -> blend.blended[137]  (pipe 1)
              27.7  crossbar.operand_p1[48] -> lane.difference[70]
      into a macro   545.2 -> 556.5  (bank 1 address[7])
      out of a macro 558.9 -> 595.7  (bank 6 rd_out[192])
    1.0 GHz, FF hold, both modes
      before  10.7  sequencer.blk_cmd[14] -> sequencer.blk_cmd[9]/SI
      after    5.6  weights.distance[3][7] -> config_registers.cfg_ref_hint[34]/SI
               5.7  bank 6 write_word[245] -> SRAM wd_in[245]
    1.25 GHz, func, SS setup
      before  20.0  src_valid -> command_queue.src_wait[1][1]
              21.4  hadamard.row_second[65] -> hadamard.column_first[26]    (pipe 1)
              21.7  hadamard.row_first[120] -> hadamard.row_second[115]     (pipe 1)
      after   15.9  scan_in[7] -> bank 6 write_word[236]/SI
              19.3  cmd_data[1] -> command_queue.issued_count[5]
              19.4  pred_valid -> command_queue.pred_wait[0][1]
      into a macro   362.7 -> 374.8  (bank 5 address[6])
      out of a macro 390.8 -> 417.6  (bank 6 rd_out[185])
    1.25 GHz, FF hold, both modes
      before  10.4  rate.operand[2] -> rate.operand[1]/SI
      after    6.0  bank 1 address[6] -> bank 0 address[7]/SI
               6.3  result_queue.second_data[46] -> abs_sum.row[4][17]/SI    (pipe 1)

In shift mode the three worst setup paths at SS are the resets' bounded
paths and one port path at the 10 ns shift clock::

    1.0 GHz   before  382.8 rst_n, 412.2 aresetn, 5442.7 pred_valid -> command_queue.pred_wait[0][1]
              after   411.6 rst_n, 411.8 aresetn, 5475.0 pred_valid -> command_queue.pred_wait[0][1]
    1.25 GHz  before  392.7 rst_n, 403.2 aresetn, 5536.0 axi_wvalid -> slave.write_data[10]
              after   405.5 aresetn, 419.8 rst_n, 5558.7 axi_arvalid -> slave.read_address[8]

The worst hold ends at FF are the same in both modes. The macros launch their
read data earlier, and the worst paths out of them gained 37 and 27 ps. The
worst paths into them, from registers beside their pins, keep over 370 ps.

Before and after, from the sign-off command (power, cell area) and the
project's scripts (Vt mix, leakage at TT)::

                                    1.0 GHz 1.2   1.0 GHz 1.3   1.25 GHz 1.2  1.25 GHz 1.3
    standard cells, routed             57,751        55,103        58,334        56,432
    standard-cell area (um2)          9,736.8       9,535.2       9,870.3       9,724.5
    SLVT share, recovery                0.54%         0.54%         0.76%         0.88%
    RVT share, recovery                96.30%        95.99%        93.41%        92.51%
    leakage at TT before/after (uW)  19.0/14.5     16.7/13.3     28.7/19.6     28.7/20.0
    workload power, all (mW)            91.63         91.63        116.00        116.01
    workload power, std cells (mW)      22.39         22.41         29.88         29.88

The workload power did not move: the hold cells switch with their paths,
and 3,550 and 2,646 fewer of them are a small part of the standard cells'
22 and 30 mW. Leakage fell with the cells in the 1.0 GHz grade, and rose
slightly after recovery in the 1.25 GHz grade, whose recovery now keeps
20 ps on every path that had it.

Checks seen to fail
   ``scripts/signoff_hold_ends.py`` stopped on a sign-off table cut short
   (no end line) and on a hold line whose slack did not read. The
   comparison with release 1.2's LEF failed on a copy whose M1 obstruction
   ended 0.07 um short of the die (``make footprint-faults``, in CI). The
   ECO from the sign-off timer's list was run once on a copy of the last
   trial layout of the 1.0 GHz grade with three ends made up as short (an SRAM write-data pin and an
   output port in the functional mode, a scan input in shift), and padded
   all three.

The release runs (runs 42 and 43)
---------------------------------

Runs 42 and 43 were one ``make release-grades`` in a fresh clone of commit
53a43bc, which changes only ``runs/signoff.csv`` from 8a65131: ``make
release`` of each grade side by side, with the sign-off command's release
bars, and then the comparison of both grades' LEFs with each other and with
release 1.2's.
Both grades gave SIGNOFF PASS, 30 checks passed in each and frozen,
antenna, rebuilt and levels had nothing to judge, and every figure lay
within the record's 2%. The final DEFs and the hand-off reports are byte
for byte those of runs 40 and 41. The LEFs compared equal::

    SIGNOFF PASS irkut_cms: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS irkut_cms_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    PASS abstracts build/handoff/irkut_cms.lef and build/1250/handoff/irkut_cms.lef: equal line for line (6431 lines) but for the cell name and comments
    PASS abstracts build/handoff/irkut_cms.lef and tests/cases/release_1_2.lef: equal line for line (6431 lines) but for the cell name and comments

The whole command took 89 minutes, beside CI's run of the same commit
(``.ci/run`` with a plain ``PATH`` and an empty ``HOME``), which passed in
24 minutes.

.. image:: images/run40_layout.png
   :width: 320
   :alt: routed layout of run 40, 1.0 GHz

.. image:: images/run41_layout.png
   :width: 320
   :alt: routed layout of run 41, 1.25 GHz

The pictures are of runs 40 and 41, whose final DEFs runs 42 and 43 repeat.

What was not run
   The channel registers were not hung on later branches. The SRAM margin
   was not raised to 10 ps (see above). DRC ran on 135 of the die's 672
   windows in each grade, as the sign-off command draws them.


