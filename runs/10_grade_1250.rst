The 1.25 GHz grade
==================

The grade is the same block at an 800 ps core clock, built beside release
1.0 from the same RTL, floorplan, pins and grid (``make TARGET-1250``, in
``build/1250``). Runs 17 to 20 were made from the working tree while the
grade's flow was written, between commits dcc98a4 and 5785158, and runs 22
and later by ``make signoff-1250`` or ``make release-1250`` in a fresh clone
of the commit named. Slack is at SS for setup and at FF for hold, with 5%
OCV and 30/10 ps of uncertainty.

First synthesis and placement (run 17)
--------------------------------------

Synthesis and placement timed the grade with 130 ps of setup uncertainty,
100 ps over the constraints' 30 ps. Synthesis gave 46,808 cells (46,093 at
1.0 GHz) and estimated the 800 ps clock missed by 188 ps under that
uncertainty, about 88 ps under the constraints' own, on the reset gating of
``src_ready``. The placement stage, which repairs setup under the same
margin in this grade only, left every functional endpoint with at least
104 ps of setup slack with ideal clocks. No endpoint failed, so the table
counts the endpoints under 200 ps (``make endpoint-classes-1250
ENDPOINT_BOUND=200``)::

    class                            endpoints  worst_ps  worst path
    ports                                  210     107.1  pred_valid -> command_queue.pred_wait[0][1]
    rate tables, clk and axi_clk            10     180.0  slave.write_address[7] -> cfg_lambda[0]
    SRAM read                                0         -
    SRAM write                               0         -
    crossbar                                 5     186.0  crossbar.select_p0_q[3] -> operand_p0[219]
    adders, lane and pipes                 934     104.2  hadamard.column_first[70] -> coefficient[208]
    selector and result                    128     127.5  rate.refwt_product[141] -> select.cost_key[93]
    rate unit                              129     112.8  cfg_lambda[0] -> rate.accumulate_high[18]
    weights and sequencer                   93     111.4  cfg_ref_hint[40] -> weights.distance[5][6]
    bank channels and load paths             6     173.0  prediction_path.write_data[157] -> write_word[157]
    all                                   1515

By port group, the ports' 210 endpoints were ``pred`` 28 (worst
+107.1 ps), ``src`` 15 (+121.7), ``cmd`` 50 (+111.9), ``res`` 101 (+111.7),
``scan`` 15 (+116.5) and ``aclk_phase`` 1 (+163.1), and no AXI port was
under 200 ps. ``src_valid`` into the command queue's wait register, which
the plan expected to fail by about 100 ps (G3), had more than 121 ps here.

The rate tables' class holds only configuration registers, because the
paths into and out of the tables are now two-cycle paths (below), and no
table endpoint is within 200 ps. At 1.0 GHz the plan counted 1,471 table
endpoints under 200 ps. The ports' class has the least slack, and the
adders', the most endpoints. Vt at placement: 78.1% RVT, 17.5% LVT,
4.4% SLVT of 53,109 cells.

After the tree the worst setup path was ``cmd_data[46]`` into the command
queue's head register at +1.4 ps, and the next ones were ``res_ready`` into
the result queue, all port paths, with hold at +27.6 ps at SS.

Causes and fixes, by class
--------------------------

Adders. Synthesis has no option that picks an adder's form. Under the margin
it used 3,467 full and half adder cells where the 1.0 GHz netlist has 4,003,
and its estimate of the widest sums came about 10% sooner. The blend's
subtract still ripples through ten full adders with one carry skip, and at
the end it has +7.6 ps, so the class needed no change.

Rate tables between ``clk`` and ``axi_clk`` (G4). RTL change: a
configuration write is applied only in a core cycle that ends on an
``axi_clk`` edge, and the slave takes the apply at that edge. The tables
therefore load only at ``axi_clk`` edges, and the constraints give the paths
from the slave's write registers into the tables and from the tables into
the read data register two core cycles, with their reason. An assertion in
the configuration registers fails on an apply in any other cycle, and the
sign-off fault ``tests/faults/apply_any_phase.patch``, which removes the
phase term, fails the bench through it (faults check, 1 of 1). The change
keeps the latency and the block time, and the write response comes no later
than before (bench: 12 of 12 runs pass).

Ports (G3). The port paths are the grade's narrowest. Their delays count from
the mean clock arrival, which shares no clock path with the capturing
register, so 5% OCV on about 300 ps of insertion takes about 30 ps from the
setup side and as much from the hold side. Hold repair had put delay cells
on the shared trunk of ``res_ready``'s fanout of 48 and on the common part of
``src_word``'s paths, which cost every load its setup slack. Sizing and Vt
left them at +1.4 to +15 ps after the tree, so no pin register was needed,
and the fixes went into hold repair (run 18 and 19).

Vt. Synthesis uses RVT and LVT, and SLVT comes only from repair. The share
stayed under 5% at every stage (table below).

Placement. The operand registers and select stay at the band's centre, and
placement carries the margin. Nothing further was needed.

Hold ECO against functional setup (runs 18 and 19)
---------------------------------------------------

Run 18 routed with +17.9 ps of setup by extraction, and then stopped in the
hold ECO: the functional round began at -44.5 ps. The shift round, which
times only the shift mode, had put two delay cells in front of
``source_path.entry[0].stored_target[1]``, whose shift hold was 9.9 ps
against the ports' 20 ps margin, on a functional path that had 15 ps::

    src_word[4] (in)                                813.91
    hold12930/Y (HB2xp67_ASAP7_75t_R)              1030.95
    eco_hold_shift_015476/Y (HB1xp67_ASAP7_75t_R)  1065.58
    eco_hold_shift_5915535/Y (HB1xp67_ASAP7_75t_R) 1097.72
    data required time                             1053.21
    slack (VIOLATED)                                -44.54

The hold and the setup path to that register start at different bits of
``src_word``: bit 5 reaches it through one gate, bit 4 through three. A delay
cell at the register pads both, where one at the short path's own input of
``source_path._1163_`` (106 ps of setup slack there) pads only bit 5.

Fixes, tried in this order within run 19:

* A functional session before the shift round writes the setup slack of
  every load pin under 200 ps (``flow/eco_setup_slack.tcl``), and a delay
  cell goes in only where it leaves that slack above the cell's cost. With a
  cost of 40 ps the functional round began at -2.2 ps (``src_valid`` into
  ``command_queue.src_wait[0][1]``, 41.7 ps before a 37.6 ps cell and the
  reroute); with 50 ps it began at +17.9 ps.
* Each delay cell goes at the load pin of the short path with the most
  setup slack, as read live in the functional round. In the shift round,
  which knows the functional slack only as it was, two ends chose pins on
  one shared path and took it to -26.9 ps, so that round pads the end
  itself.
* Hold repair after the tree and after global routing keeps the setup
  margin (``repair_timing -hold ... -setup_margin``). Without it, delay cells
  on ``res_ready``'s trunk took the setup slack of all 48 result registers.

Ends whose setup cannot pay for a cell are left short of the hold margin,
and logged, but never below zero. Run 19 then routed to GDS with +11.6 ps of
setup and +7.1 ps of hold (flow). Sign-off's timing checks on it (``--only
slack,clocks,electrical``) passed with +12.0 ps setup at SS and +7.0 ps hold
at FF, but the project's clock check failed at SS::

    clk      sinks  15392  insertion  354.4 ps (limit 350)  earliest  307.4 ps  skew  47.0 ps
             latest   prediction_bank[2].bank.address[5]$_DFF_P_/CLK
    FAIL: clk insertion 354.4 ps is over 350 ps

Clock tree and grade settings (run 20)
--------------------------------------

The latest register, a bank address register by LAST3 in the northeast, was
reached through nine stages: the BUFx24 root, five BUFx16f, two BUFx12 at 37
to 44 ps each, and the bank's clock gate. Built from BUFx16f and BUFx24
alone, the tree stage reported 314.9 to 344.8 ps (329.4 to 355.3 before);
building leaf clusters of 60 um instead of 100 um gave 329.8 to 358.2 ps and
was dropped.

Run 20 also found that the grade's settings had not all taken: through
``make TARGET-1250`` the parent make had exported flow.mk's 1.0 GHz values,
so the ``?=`` lines of ``flow/grade_1250.mk`` left ``SETUP_MARGIN`` at 20 ps
in runs 18 and 19 (the synthesis and placement margins, which flow.mk does
not set, did take). The settings are now set outright.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup SS (ps)
     - Hold FF (ps)
     - clk insertion SS / skew (ps)
     - Cells
     - RVT after recovery
   * - 19
     - +11.6 (sign-off +12.0)
     - +7.1 (sign-off +7.0)
     - 354.4 / 47.0
     - 57,808
     - 92.97%
   * - 20
     - +7.5
     - +8.1
     - 328.2 / 42.9
     - 58,334
     - 93.08%

Vt mix by stage (run 22)
------------------------

Counted by ``scripts/vt_mix.py`` on each stage's netlist or database, the
clock tree and taps included. The limits are at most 25% SLVT at every stage
and at least 35% RVT after recovery.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - RVT
     - LVT
     - SLVT
   * - synthesis
     - 46,821
     - 88.27%
     - 11.73%
     - 0.00%
   * - placement
     - 53,109
     - 78.14%
     - 17.45%
     - 4.41%
   * - clock tree
     - 56,739
     - 84.19%
     - 13.65%
     - 2.16%
   * - routing
     - 58,084
     - 84.55%
     - 13.33%
     - 2.12%
   * - recovery
     - 58,334
     - 93.08%
     - 6.09%
     - 0.82%

Leakage at TT of the standard cells fell from 27.1 to 19.7 uW in recovery
(1,058.3 to 1,050.9 uW with the SRAMs' typical view), with setup kept at
+7.5 ps and hold at +8.0 ps by the flow's timer.

Hold and delay cells by class
-----------------------------

From ``make hold-report-1250`` on the final database of run 22, beside the
1.0 GHz grade's of run 21 and release 1.0's (run 16):

.. list-table::
   :header-rows: 1

   * - Class
     - Run 16 (1.0 GHz, release 1.0)
     - Run 21 (1.0 GHz)
     - Run 22 (1.25 GHz)
   * - scan link
     - 149
     - 164
     - 141
   * - SRAM pins
     - 3,041
     - 1,871
     - 2,548
   * - ports
     - 2,111
     - 2,335
     - 1,519
   * - register
     - 386
     - 1,161
     - 1,504
   * - all hold and delay cells
     - 5,687
     - 5,531
     - 5,712
   * - all cells
     - 58,798
     - 56,891
     - 58,334

The report takes a cell's class from the cells on either side of its run of
delay cells. Since runs 21 and 22 the ECO places a delay cell at the side
input of a gate where that keeps the setup slack of a longer path, and such
a cell is driven by logic, which the report counts as register to register
even where the path starts at a port. The rise of that class and the fall of
the port class come from that, and from hold repair keeping the setup margin.

The release's extra hold cells
------------------------------

Release 1.0's record left open why the repair after global routing added
about 400 more non-scan hold cells in run 13 than in run 12. Repeated in a
session of its own on run 16's databases, the route stage's hold repair
found 804 ends below the 10 ps margin and inserted 1,829 cells. With the
repair told to keep no slack in hand at ends that already meet the margin,
the same session inserted 212 and reached the same worst hold of 10.0 ps at
FF. 752 of the 1,966 cells that the stage added sat at SRAM input pins whose
hold slack before repair was 22 ps at the median. Counted that way, the
non-scan hold cells of runs 12 and 13 come out equal (3,799 and 3,787), so
the 420 extra cells were all padding of ends that met the margin, and only
the amount of padding differed between the runs. The notes' traps of a
divided clock's latency and of a SPEF read once with several corners do not
apply: ``axi_clk``'s latency at FF differs by 0.4 ps between one corner and
two, and the route stage reads no SPEF.

The padding is kept in both grades. Without it the release layout came to
4,119 hold cells, and sign-off's timing checks passed on it, but the worst
hold at FF fell from 5.9 to 4.5 ps at the SRAM write-data pins, which
sign-off reads 3 to 8 ps below the flow's own extraction. ``tools/README.rst``
names the repair's option.

At the end
----------

On the recovered database of run 22 (``make endpoint-classes-1250
ENDPOINT_STAGE=5_recover``, SS, extracted) no endpoint fails. The endpoints
under 100 ps, by class::

    class                            endpoints  worst_ps  worst path
    ports                                  873       7.5  res_ready -> result_queue.res_data[19]
    rate tables, clk and axi_clk           378      11.2  slave.write_address[6] -> cfg_lambda[13]
    SRAM read                                0         -
    SRAM write                               0         -
    crossbar                                23      74.2  crossbar.select_p1_q[1] -> operand_p1[220]
    adders, lane and pipes                1629       7.5  hadamard.column_first[0] -> coefficient[13]
    selector and result                    177       8.5  lane.tag_chain[10][5] -> select.cost_key[42]
    rate unit                              129       7.9  sequencer.blk_cmd[7] -> rate.block_bit_context[6]
    weights and sequencer                  110       9.2  cfg_ref_hint[33] -> weights.distance[4][5]
    bank channels and load paths            30       8.2  sequencer.walk[6] -> command_queue.head_command[7]
    all                                   3349

By port group at the end: ``pred`` 58 (worst +19.5 ps), ``src`` 536
(+13.9), ``cmd`` 117 (+20.2), ``res`` 101 (+7.5), ``scan`` 15 (+9.8), AXI 45
(+50.8) and ``aclk_phase`` 1 (+68.6).

Recovery swaps cells to RVT down to the smallest slack it starts from
(+7.5 ps here), so most classes end near that figure. The rate tables'
class again holds only the configuration registers, which are written from
the slave's registers in one core cycle. They stay single-cycle paths,
because they are reset at any core edge.

Pins shared with the 1.0 GHz grade (run 23)
-------------------------------------------

Run 23 built the grade with the 1.0 GHz grade's pin places, written from
that grade's floorplan by ``scripts/pins_from_def.py`` and taken by the
floorplan through ``PIN_PLACEMENT``. The pins came out at the same places,
though place_pin drew the M7 pins 70 nm tall where the source had 69 nm.
The tree stage reported 313.1 to 350.9 ps, the route stage +22.6 ps of
setup, and the hold ECO stopped in its shift round::

    eco: res_ready to result_queue.res_data[2]$_DFF_P_/D, hold 1.7 ps, wanted 20
    eco: result_queue.res_data[39]$_DFF_P_/D left short, functional setup would fall to -16.1 ps
    eco: shift misses after the round, setup 431.3 hold -4.7 ps

``res_ready`` moves the two-entry result queue, and so reaches all 48 data
registers through its fanout tree. With the 1.0 GHz grade's pin for it, the
window between the functional setup at SS and the hold at FF on those
registers is narrower than one delay cell, so 39 ends were left short and
one fell below zero. The likely cure is structural (a result queue whose
output does not shift on ``res_ready``, so that the port drives only a
pointer register), which is an RTL change that needs its review first, and
it was not made in this release. The grade is released with its own pin
places.

Sign-off (run 22)
-----------------

``make signoff-1250 SIGNOFF_FLAGS=--record`` of 5785158 in a fresh clone
rebuilt the grade to GDS and passed the project's checks (floorplan and
scan check on the final layout, equivalence of the final netlist, clock
check at SS, TT and FF, scan shift on three netlists, four-state reset, and
the hand-off with its checks). The sign-off command then failed three
checks that the layout does not enter. Its exception check wanted a reason
line right above each of the four multicycle paths, whose reason stood
above the group. Its power run ran the workload at the design's 1 ns where
the grade signs off 0.8 ns, so the power and IR checks had no figure.
Commit bddfd9b gives each path its line and the grade's power run
``+period_ns=0.8``. The power and IR checks then ran again on the same
database, whose final DEF is byte for byte the working tree's: power
115.3 mW (86.0 mW of it the SRAMs, an estimate) and an IR drop of 4.44 mV
(0.63%). Every other check passed::

    PASS  slack        36 of 36 items passed
    PASS  clocks       13 of 13 items passed
    FAIL  exceptions   2 of 3 items passed
            fail reasons: 4 of 8 exceptions have no reason (a comment of three
            words or more right above or after it, or -comment): set_multicycle_path
            at constraints/irkut_cms_func_mode.sdc:61, ...
    FAIL  power        2 of 3 items passed
            fail period/clk: the workload test=workload runs clk at 1 ns, and the
            mode func signs it off at 0.8 ns; pass the bench that period in power.workload
    ERROR ir           0 of 1 items passed
    SIGNOFF FAIL irkut_cms_1250 (not signed off): 26 passed; failed: power, ir, exceptions

The three worst setup paths at SS and hold ends at FF, from the sign-off
timing reports (the setup report gives the worst path of each group)::

    func  SS setup  +12.1  hadamard.row_second[182] -> hadamard.column_first[152]  (pipe 1)
                    +12.4  hadamard.column_first[71] -> hadamard.coefficient[209]   (pipe 0)
                    +13.0  crossbar.operand_p1[64] -> lane.difference[88]
    func  FF hold    +6.8  res_ready -> result_queue.res_data[18]
                     +6.9  res_ready -> result_queue.res_data[17]
                     +7.0  res_ready -> result_queue.res_data[20]
    shift SS setup +422.3  rst_n -> clkgen.core_sync.first_stage    (bounded reset wire)
                   +423.6  aresetn -> clkgen.axi_sync.first_stage
                  +5559.9  axi_wvalid -> config_registers.slave.write_data[10]
    shift FF hold    +7.2  res_ready -> result_queue.res_data[18]
                     +7.3  res_ready -> result_queue.res_data[17]
                     +7.4  res_ready -> result_queue.res_data[20]

The worst hold ends are ``res_ready`` into the result queue, which the hold
ECO left short of its 20 ps port margin where a delay cell would have cost
the functional setup of the same registers.

RTL changes
-----------

One change, from the class of rate tables (G4). The sequencer applies a
configuration write only in a core cycle that ends on an ``axi_clk`` edge,
and the AXI slave drops its request at that edge, which removes the
``write_applied`` register. The reason is the placement report of the plan
(1,471 table endpoints under 200 ps at 1.0 GHz) and the grade's 0.8 ns
core cycle, which the table paths cannot meet through decode and fanout
from the southwest corner. The change keeps the latency, the 2,048 cycles
of a block and the interface's behaviour, with the write response no later
than before. It is the plan's own fix for finding G4, so it needed no new
review. The 1.0 GHz grade was built and signed off again with it (run 21).

Open and weak
-------------

* Nothing in ``signoff/pending``.
* Hold at FF has +6.8 ps (functional) and +7.2 ps (shift), and setup at SS
  +12.1 ps, the smallest margins of any grade.
* The grades' pins are on the same edges and in the same groups, but each
  grade's floorplan places them on its own netlist, so 769 of the 776 signal
  pins differ in position or layer between the two LEFs. A chip that swaps
  one grade for the other needs the same places in both, and run 23 shows
  that the 1.25 GHz grade does not yet close with the 1.0 GHz grade's.
* The hold report counts delay cells at the side inputs of gates as
  register to register.
* CI's flow for both grades took 27 minutes on a loaded machine (run beside
  two sign-off runs), against an aim of 20.

.. image:: images/run22_layout.png
   :width: 480
   :alt: routed layout of the 1.25 GHz grade, run 22

The routed layout of run 22, drawn by ``make route-picture-1250``.
