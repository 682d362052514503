Release 1.2: the fixed footprint
================================

Release 1.2 gives both grades one footprint. Every signal pin comes from the
committed pin map (``flow/pin_map.tsv``), the result queue is rebuilt so that
``res_ready`` no longer reaches the result word's registers, and both grades
are built again from the map. Slack is at SS for setup and at FF for hold,
with 5% OCV and 30/10 ps of uncertainty.

The pin map on one floorplan (run 26)
-------------------------------------

Before the map was frozen its sizes were tried on the 1.0 GHz grade at
commit d92d3b8, which has the map and the release 1.1 result queue. The
floorplan created all 776 pins from the map, and the footprint check found
each at its exact shape in the floorplan and in the routed DEF. The router
reached every pin::

    [INFO DRT-0199]   Number of violations = 0.
    route: 0 antenna violations after detailed routing
    PASS placed pins build/flow/5_route.def: 776 pins where the map puts them, at its sizes

Global routing ended with 5 tracks of overflow over the 20% reserve and
none over the physical tracks, as in release 1.1. Setup at routing was
+70.7 ps and hold +10.0 ps, from the flow's reports. The M7 pins are 69 nm
deep and the M5 pins 84 nm, the minimum area on the 1 nm grid, so the 1 nm
difference seen in run 23 between the placer's pins and its abstract does
not arise.

The result queue
----------------

The queue was rebuilt as the plan's section on the fixed footprint
describes, after its review (Q1 and Q2 in the design review table). The
release 1.1 queue kept its head in one register, which loaded either the new
word or the second entry, so ``res_ready`` reached all 48 result registers'
multiplexers and clock gate enable. The new queue loads each entry only on
a push, selects the word by a read pointer kept in six equal registers (one
for each byte of ``res_data``), and takes ``res_valid`` from either valid
bit. The released testbench passed unchanged (12 runs), and sign-off's
bench, coverage and mutant checks passed on the new RTL. One of the 54
drawn mutants fell in the queue (``valid_next[0]`` stuck at 0) and was
caught, and the three surviving control mutants are those of release 1.0
(97, 99 and 102). The queue's assertions (copies equal, head valid, no push
into a full queue without a transfer) run in every bench run.

The ``res_data`` outputs now pass through the pointer's inverters and the
multiplexer. Their worst paths and those of ``res_ready`` in the sign-off
timing, at SS for setup and at FF for hold::

    1.0 GHz   res_data  +151.9  result_queue.read_pointer[3] -> res_data[26]
              res_ready  +99.5  res_ready -> result_queue.read_pointer[3]   hold +22.1 (valid[0])
    1.25 GHz  res_data   +61.9  result_queue.read_pointer[5] -> res_data[47]
              res_ready  +29.9  res_ready -> result_queue.read_pointer[4]   hold +19.6 (valid[0])

The 1.25 GHz path from the pointer to ``res_data[47]`` in the flow's
extracted report (slack +26.6 ps there, against the sign-off timer's
+61.9)::

    335.70  result_queue.read_pointer[5]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_SL)
    384.99  result_queue.read_pointer[5]$_DFF_P_/QN
    421.21  _07959_/Y (INVx2_ASAP7_75t_R)        fanout 9
    470.11  rebuffer7043/Y (INVx2_ASAP7_75t_R)   fanout 9
    495.83  _07976_/Y (OAI21x1_ASAP7_75t_R)      the multiplexer
    547.44  output7014/Y (BUFx2_ASAP7_75t_R)     port buffer
    550.28  res_data[47]

In release 1.1 the ``res`` group's worst end was +7.5 ps at the end of the
1.25 GHz flow, on ``res_ready`` into the result word. It is now +25.8 ps.
The hold ECO left one ``res_ready`` end, ``result_queue.valid[0]``, short
of its 20 ps port margin, since a delay cell there would have cost 6.8 ps
of functional setup, and the sign-off timer gives that end +19.6 ps of
hold.

The 1.0 GHz grade (run 27)
--------------------------

Run 27 was ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit 167d62f. It rebuilt the grade to GDS, passed the project's checks and
the hand-off, footprint check included, and gave SIGNOFF PASS: 28 checks passed, and lock, frozen, antenna, rebuilt, levels
and record had nothing to judge (the clone stood outside the folder that
holds the lock, and the run recorded its figures rather than comparing
them). The clock
tree stayed within its limits at every corner (340.4, 257.8 and 213.3 ps of
insertion, 40.9, 28.2 and 25.7 ps of skew at SS, TT and FF).

The 1.25 GHz grade (runs 28 and 29)
-----------------------------------

Run 28 was the same for the 1.25 GHz grade, and it stopped at the clock
check::

    clk      sinks  15399  insertion  351.4 ps (limit 350)  earliest  297.6 ps  skew  53.8 ps (limit 80)
             latest   result_queue.second_data[4]$_DFF_P_/CLK
    FAIL: clk insertion 351.4 ps is over 350 ps

Every register of the tree was reached between 335 and 351.4 ps, so the
tree was late as a whole and not on one branch. The latest were the result
queue's second entry, behind its gate at the east edge, ten stages from the
pin::

      5.2  clk (in)
     28.5  clkbuf_0_clk (BUFx24)
     35.3  clkbuf_1_0_0_clk (BUFx16f)
     48.2  clkbuf_2_0_0_clk (BUFx24)
     35.7  clkbuf_3_1__f_clk (BUFx24)
     32.3  clkbuf_leaf_3_clk (BUFx24)
     34.9  clkbuf_leaf_10_clk (BUFx16f)
     50.9  clkbuf_leaf_17_clk (BUFx16f)     fanout 10
     31.4  result_queue.second_gate (ICGx4)
     28.5  clkbuf_leaf_0_result_queue__003_ (BUFx16f)

The tree builder's own estimate was 339.6 to 369.3 ps. Three changes to
the tree were built from run 28's placement, each to the end of the layout:

.. list-table::
   :header-rows: 1

   * - Tree setting
     - Builder's estimate (ps)
     - ``clk`` insertion, skew at SS (ps)
     - Setup, hold in the flow (ps)
   * - run 28: clusters of 64 within 100 um, 70 ps slew
     - 339.6 to 369.3
     - 351.4, 53.8
     - +16.9, +10.1
   * - clusters within 60 um
     - 327.1 to 364.9
     - 355.0, 66.7
     - not read
   * - clusters of 32
     - 321.9 to 361.3
     - 338.8, 40.2
     - +4.5, +10.3
   * - 50 ps slew
     - 327.7 to 354.0
     - 338.6, 29.8
     - +16.8, +5.9

A smaller cluster diameter moved the latest sinks and did not shorten the
path. Smaller clusters met the limit but cost 12 ps of setup. Holding every
stage of the tree to a 50 ps slew shortened the slow stages, met the limit
with the least skew, and kept setup. Its flow hold figure, +5.9 ps on
``scan_in[7]`` into the first flop of chain 7, where the hold ECO could not
add a delay cell without breaking functional setup, is +10.4 ps in the
sign-off timer, which counts a port's minimum delay from another
reference. The grade's settings take the 50 ps slew (commit 008a6dd).

Run 29 was ``make signoff-1250 SIGNOFF_FLAGS=--record`` in a fresh clone of
008a6dd, and gave SIGNOFF PASS: 28 checks passed, and lock, frozen, antenna, rebuilt, levels
and record had nothing to judge (the clone stood outside the folder that
holds the lock, and the run recorded its figures rather than comparing
them).

Endpoints by port group
-----------------------

At the first placement (ideal clocks, and the 1.25 GHz grade with 130 ps
of setup uncertainty) no endpoint failed. Endpoints under 200 ps, from
``make endpoint-classes ENDPOINT_STAGE=3_place ENDPOINT_BOUND=200``, by
port group with the worst slack:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, release 1.1
     - 1.0 GHz, run 27
     - 1.25 GHz, release 1.1 (run 17)
     - 1.25 GHz, run 29
   * - ``pred``
     - not recorded
     - 8 (+111.7)
     - 28 (+107.1)
     - 31 (+91.0)
   * - ``src``
     - not recorded
     - 4 (+93.4)
     - 15 (+121.7)
     - 14 (+115.2)
   * - ``cmd``
     - not recorded
     - 4 (+103.0)
     - 50 (+111.9)
     - 56 (+93.6)
   * - ``res``
     - not recorded
     - 33 (+103.7)
     - 101 (+111.7)
     - 57 (+97.7)
   * - ``scan``
     - not recorded
     - 4 (+142.1)
     - 15 (+116.5)
     - 13 (+111.7)
   * - ``aclk_phase``
     - not recorded
     - 0
     - 1 (+163.1)
     - 1 (+151.3)
   * - AXI
     - not recorded
     - 0
     - 0
     - 0
   * - all classes
     - not recorded
     - 669
     - 1,515
     - 2,254

At the end (recovered and extracted), endpoints under 100 ps, from
``ENDPOINT_STAGE=5_recover ENDPOINT_BOUND=100``:

.. list-table::
   :header-rows: 1

   * - Group
     - 1.0 GHz, release 1.1
     - 1.0 GHz, run 27
     - 1.25 GHz, release 1.1 (run 22)
     - 1.25 GHz, run 29
   * - ``pred``
     - not recorded
     - 9 (+30.7)
     - 58 (+19.5)
     - 56 (+21.0)
   * - ``src``
     - not recorded
     - 5 (+22.7)
     - 536 (+13.9)
     - 539 (+16.8)
   * - ``cmd``
     - not recorded
     - 3 (+78.6)
     - 117 (+20.2)
     - 124 (+17.3)
   * - ``res``
     - not recorded
     - 2 (+82.2)
     - 101 (+7.5)
     - 57 (+25.8)
   * - ``scan``
     - not recorded
     - 0
     - 15 (+9.8)
     - 16 (+20.8)
   * - ``aclk_phase``
     - not recorded
     - 0
     - 1 (+68.6)
     - 0
   * - AXI
     - not recorded
     - 0
     - 45 (+50.8)
     - 53 (+27.8)
   * - all classes
     - not recorded
     - 1,133
     - 3,349
     - 3,692

The 1.0 GHz grade of release 1.1 was not counted by port group at either
stage. No port missed in either grade, so
no first register was moved and no register was put at a pin. In the
1.25 GHz grade ``src`` keeps most of the port endpoints under 100 ps at the
end (539, worst +16.8 ps), as in release 1.1: recovery swaps cells to RVT
down to the smallest slack it starts from, so most classes end near it.

Worst paths
-----------

The three worst setup paths of each mode at SS and the worst hold ends at
FF, from the sign-off timing (slack in ps)::

    1.0 GHz (run 27)
    func  SS setup  +26.2  crossbar.operand_p0[64] -> lane.difference[88]
                    +28.3  hadamard.column_first[14] -> hadamard.coefficient[148]  (pipe 0)
                    +28.7  hadamard.column_first[112] -> hadamard.coefficient[13]  (pipe 0)
    func  FF hold   +10.7  sequencer.blk_cmd[14] -> sequencer.blk_cmd[9]/SI
                    +11.2  sequencer.blk_cmd[13] -> sequencer.blk_cmd[8]/SI
                    +11.2  abs_sum.partial_carry[0] -> hadamard.coefficient[0]/SI  (pipe 1)
    shift SS setup +382.8  rst_n -> clkgen.core_sync.first_stage   (bounded reset wire)
                   +412.2  aresetn -> clkgen.axi_sync.first_stage
                  +5442.7  pred_valid -> command_queue.pred_wait[0][1]
    shift FF hold   +10.7  the same ends as in the functional mode

    1.25 GHz (run 29)
    func  SS setup  +20.0  src_valid -> command_queue.src_wait[1][1]
                    +21.4  hadamard.row_second[65] -> hadamard.column_first[26]  (pipe 1)
                    +21.7  hadamard.row_first[120] -> hadamard.row_second[115]  (pipe 1)
    func  FF hold   +10.4  rate.operand[2] -> rate.operand[1]/SI
                    +10.6  rate.operand[1] -> rate.operand[0]/SI
                    +10.6  result_queue.second_data[47] -> result_queue.second_data[45]/SI
    shift SS setup +392.7  rst_n -> clkgen.core_sync.first_stage
                   +403.2  aresetn -> clkgen.axi_sync.first_stage
                  +5536.0  axi_wvalid -> config_registers.slave.write_data[10]
    shift FF hold   +10.4  the same ends as in the functional mode

Hold and delay cells
--------------------

``make hold-report`` now takes a cell's class from the start of its path:
a cell whose input cone reaches a port counts as a port's, else an SRAM's,
else a register's, and a scan link keeps its own class. Release 1.1's
counts below used the old rule, which walked back only through other hold
cells, so side-input delay cells on port paths counted as register to
register. On one routed database of the 1.0 GHz grade the new rule moved
119 cells from register to ports with the same total.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz, run 24 (release 1.1, old rule)
     - 1.0 GHz, run 27
     - 1.25 GHz, run 25 (release 1.1, old rule)
     - 1.25 GHz, run 29
   * - scan link
     - 164
     - 175
     - 141
     - 204
   * - SRAM pins
     - 1,871
     - 3,547
     - 2,548
     - 2,147
   * - ports
     - 2,335
     - 1,667
     - 1,519
     - 1,914
   * - register
     - 1,161
     - 668
     - 1,504
     - 1,375
   * - all
     - 5,531
     - 6,057
     - 5,712
     - 5,640

The 1.0 GHz grade took 1,676 more SRAM pin cells than in release 1.1, and
the 1.25 GHz grade 401 fewer. The macros' clocks are hung on the tree at the
leaf buffer nearest each macro after the tree is built. In run 27 they
arrive at 309.7 to 322.5 ps at SS, where release 1.1's earliest macro was at
278.0 ps with the registers' latest at 343.4 ps, so the macros now capture
later against the registers that launch their inputs, which then need more
delay at FF. Why the leaves near the macros came out later was not traced.

The release runs (runs 30 and 31)
---------------------------------

Commit 9c96e24 adds the figures of runs 27 and 29 to ``runs/signoff.csv``,
and its sources are those of runs 27 (1.0 GHz) and 29 (1.25 GHz). Runs 30
and 31 were ``make release`` and ``make release-1250`` in one fresh clone of
it, side by side, with ``SIGNOFF_JOBS=6`` for the sign-off command and four
threads for the layout. The project's own checks passed in both::

    PASS: 0 faults                                  (floorplan and scan check, final layout)
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS: insertion and skew within the limits at SS (and at TT and FF)
    scan_shift: PASS build/flow/6_final.v           (and the placed and clock tree netlists)
    x_reset: pass
    handoff views: 0 failures
    PASS abstract build/handoff/irkut_cms.lef: 776 pins and the size as the map gives them, supplies VDD and VSS
    footprint: 0 failed

The sign-off command passed in both with the release bars::

    irkut_cms (run 30)
    PASS  slack        36 of 36 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 3858 s
    PASS  drc          3 of 3 items passed, 3969 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS irkut_cms: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    irkut_cms_1250 (run 31)
    PASS  slack        36 of 36 items passed, 941 s
    PASS  mutants      2 of 2 items passed, 3980 s
    PASS  drc          3 of 3 items passed, 3988 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS irkut_cms_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The runs took 82 and 83 minutes, beside CI's run of commit 45e2e46 for the
first 25 of them. Every figure that the sign-off command measured equals
what runs 27 and 29 recorded, and the final DEFs and the hand-off reports
of both grades are the same files as those of runs 27 and 29. After both
runs ``make footprint-grades`` in the same clone compared the two grades'
LEFs::

    PASS abstracts build/handoff/irkut_cms.lef and build/1250/handoff/irkut_cms.lef: equal line for line (6432 lines) but for the cell name: size, pins, obstructions, supplies

The routed layouts of runs 30 and 31, drawn from their final DEFs by the script and settings of ``make route-picture``:

.. image:: images/run30_layout.png
   :width: 320
   :alt: routed layout of run 30, 1.0 GHz

.. image:: images/run31_layout.png
   :width: 320
   :alt: routed layout of run 31, 1.25 GHz

Not checked
-----------

The sign-off DRC deck ran on 135 of the die's 672 windows in each grade.
The comparison of the two grades' LEFs is not part of ``make release``,
which builds one grade, and was run by hand after both runs. The first
placement of the 1.0 GHz grade in release 1.1 was not counted by port
group, so its columns above are empty.
