Irkut-CMS integration notes
===========================

Irkut-CMS is delivered as one flat hard block, ``irkut_cms``, of
278.37 x 232.20 um, and the encoder chip places four instances, one per encode
pipeline. Its ports, registers and behaviour are given in the Irkut-CMS
interface document, and its design in the Irkut-CMS specification. These
notes give what the chip must provide round the block.

The block is built in two speed grades from the same RTL, floorplan,
outline, pins and power grid. Both hand off a module ``irkut_cms`` with the
same ports and the same footprint, and they differ only in their clocks and
in the figures below. From release 1.4 the views handed off are those of
the reference enable ECO on each grade's release 1.3 database, in
``build/ref_enable/handoff/`` and ``build/1250/ref_enable/handoff/``
(section Reference enable, release 1.4). The figures of the sections before
it are release 1.3's.

.. list-table:: Speed grades
   :header-rows: 1

   * - Grade
     - Sign-off configuration
     - ``clk`` period (ps)
     - AXI clock
     - Views
     - Figures in these notes
   * - 1.0 GHz
     - ``irkut_cms``
     - 1,000
     - 500 MHz
     - ``build/handoff/``
     - run 42
   * - 1.25 GHz
     - ``irkut_cms_1250``
     - 800
     - 625 MHz
     - ``build/1250/handoff/``
     - run 43

Scan shift runs at 100 MHz in both grades.

Clocking
--------

``clk`` enters at the southwest corner, where the encoder's clock spine
arrives from the motion-compensation neighbour. The chip delivers it there
and balances its neighbours' trees to the block's insertion delay. Inside,
the tree may add at most 350 ps to ``clk`` sinks and 420 ps to the sinks
behind the AXI clock divider, with at most 80 ps of skew, at every corner
and in both grades. The trees of run 42 and run 43, measured from the
``clk`` pin on the extracted final database without on-chip variation, are
as follows. Skew is over the registers and the SRAM macros.

.. list-table:: Clock tree of runs 42 and 43 (ps, limit in brackets)
   :header-rows: 1

   * - Grade
     - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``axi_clk`` insertion
     - ``axi_clk`` skew
   * - 1.0 GHz
     - SS
     - 333.5 (350)
     - 49.4 (80)
     - 319.3 (420)
     - 5.4 (80)
   * - 1.0 GHz
     - TT
     - 254.9 (350)
     - 37.5 (80)
     - 245.1 (420)
     - 4.7 (80)
   * - 1.0 GHz
     - FF
     - 212.2 (350)
     - 32.4 (80)
     - 203.6 (420)
     - 4.6 (80)
   * - 1.25 GHz
     - SS
     - 340.1 (350)
     - 51.1 (80)
     - 332.0 (420)
     - 12.7 (80)
   * - 1.25 GHz
     - TT
     - 264.5 (350)
     - 40.3 (80)
     - 257.1 (420)
     - 10.7 (80)
   * - 1.25 GHz
     - FF
     - 222.4 (350)
     - 35.1 (80)
     - 215.4 (420)
     - 10.0 (80)

In both grades ``clk`` reaches 15,399 sinks and ``axi_clk`` 102. From
release 1.3 the SRAM macros are clocked early by design, ahead of the
registers that launch into them, so that their 50 ps of input hold needs
fewer delay cells. They are the earliest ``clk`` sinks of both grades, and
their clock pins are reached at these times:

.. list-table:: SRAM clock arrivals of runs 42 and 43 (ps, SS, TT, FF)
   :header-rows: 1

   * - Macro
     - 1.0 GHz
     - 1.25 GHz
   * - ``prediction_bank[0]``
     - 288.9, 222.0, 184.2
     - 311.8, 238.0, 196.4
   * - ``prediction_bank[1]``
     - 286.8, 220.3, 182.8
     - 308.2, 234.9, 193.8
   * - ``prediction_bank[2]``
     - 284.1, 217.4, 179.8
     - 313.6, 243.0, 203.1
   * - ``prediction_bank[3]``
     - 284.8, 218.3, 180.7
     - 289.0, 224.1, 187.4
   * - ``prediction_bank[4]``
     - 299.2, 231.6, 192.9
     - 304.7, 233.5, 193.5
   * - ``prediction_bank[5]``
     - 289.2, 223.1, 185.3
     - 298.9, 230.4, 191.6
   * - ``prediction_bank[6]``
     - 290.4, 225.4, 188.5
     - 289.0, 224.1, 187.4
   * - ``source_bank``
     - 297.5, 226.4, 186.3
     - 301.4, 233.2, 194.7

A chip that times the block flat, or from its timing models, sees these
arrivals as they are. The macros' pins are internal, so no chip path ends
at them.

The block makes its AXI clock itself, 500 MHz in the 1.0 GHz grade and
625 MHz in the 1.25 GHz grade, and the chip has no second clock for it. The
neighbour's AXI master runs on ``clk`` with ``aclk_phase`` as its enable. It
drives the AXI inputs, and samples the AXI outputs, only on a ``clk`` edge
that ends a cycle in which ``aclk_phase`` is high. Every AXI path between
the master and the block is therefore a two-cycle path on ``clk`` in either
grade, and the chip's constraints give it as one.

While both resets of the block are asserted, its AXI clock follows ``clk``
internally and ``aclk_phase`` is held low, so the neighbour's AXI master
sees no AXI edge and waits. It may stay out of reset.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low, and are
synchronized inside, so the chip may drive them from its reset controller
without timing them to ``clk``. Each must be held asserted for at least
three ``clk`` cycles. A shorter pulse may be ignored. The wire from each pin
to the first stage of its synchronizer is bounded to 500 ps inside the
block. ``clk`` must run while a reset is asserted. How long a reset takes to
act, and when the ports respond after it, are given in the interface
document, section Clocks and resets.

At power-up both resets are asserted together, with the neighbour's AXI
master also in reset, and are released together. Software then writes the
rate tables and the other registers (section `Software sequence`_).

Either reset may later be asserted alone:

* A core reset clears the queues, the blocks in flight and the configuration
  registers other than the rate tables. Software resends the commands whose
  results did not arrive and every load accepted after the command of the
  last block whose result arrived, and writes
  CONTROL, LAMBDA and the order hints again. Bank contents, the rate tables
  and an AXI write waiting to be applied are kept.
* An AXI reset drops a write waiting to be applied without a response, so
  the AXI master must be reset with it. Scoring goes on.

Port timing
-----------

The block is constrained with the following delays outside it, which are
the same in picoseconds in both grades. Each counts from the mean clock
arrival at the registers on either side, so the neighbour's
register-to-pin or pin-to-register path, wire included, must fit in it. The
minimum delay outside is 0, so the block's hold checks are met for any path
outside.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Delay outside (ps)
   * - ``pred_*``
     - ``clk``
     - 400
   * - ``src_*``, ``cmd_*``
     - ``clk``
     - 450
   * - ``res_*``, ``aclk_phase``
     - ``clk``
     - 500
   * - ``axi_*``
     - AXI clock
     - 1,100
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500
   * - every port, scan shift at 100 MHz
     - ``clk``
     - 4,000

A ready output has the budget of its interface's data. Every input is
assumed to be driven by an RVT ``BUFx4`` cell and every output to see 4 fF.
Because a neighbour's clock-to-output does not shrink with the clock, the
1.25 GHz grade keeps these delays and leaves the block less time inside, as
the table below gives. The budgets are derived in the Irkut-CMS
specification, sections Port budgets and Speed grade 1.25 GHz.

.. list-table:: Budget inside the block in functional mode (ps)
   :header-rows: 1

   * - Ports
     - 1.0 GHz
     - 1.25 GHz
   * - ``pred_*``
     - 600
     - 400
   * - ``src_*``, ``cmd_*``
     - 550
     - 350
   * - ``res_*``, ``aclk_phase``
     - 500
     - 300
   * - ``axi_*``
     - 900
     - 500
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - 500
     - 300

Pins and layers
---------------

``clk`` is on the south edge at the southwest corner. The prediction port
is on the west edge, the source and command ports on the north edge and the
result port on the east edge. The AXI port, ``aclk_phase``, the resets and
the scan ports are on the south edge. The exact ranges and layers are given
in the Irkut-CMS specification, section Floorplan.

Footprint
~~~~~~~~~

From release 1.2 the footprint is fixed: the outline, every signal pin's
edge, layer, position and shape, the obstructions and the supply pins are
the same in both grades and stay unchanged in every later release. The
grades' LEFs are equal line for line, with the same cell name
``irkut_cms``. Every signal pin is taken from the pin map
``flow/pin_map.tsv``, which has a row for each of the 776 pins. Its columns
are the port, its group, the edge, the layer, the pin's centre along the
edge (x on the north and south edges, y on the west and east edges, in um
from the die's lower left corner), its width along the edge and its depth
into the die. A pin's shape is the rectangle of that width and depth whose
outer side lies on the die edge. For example, ``clk`` is the M5 rectangle
from (3.072, 0) to (3.096, 0.084), and ``res_data[0]`` the M4 rectangle from
(278.286, 89.952) to (278.370, 89.976).

Each bus runs in bit order, lowest index first, from south to north on the
west and east edges and from west to east on the north and south edges, so
the chip can reach it without crossing its own wires. Within a group the
pins are spread evenly, each on the routing track nearest its share of the
span, and neighbours alternate between the group's two layers, so the
table below gives each port's first and last pin and the map gives every
pin. ``make pin-map`` checks that the map and this table are what the
script writes from the RTL's port list. The rule that writes the map, and the capacity of
each span, are given in the Irkut-CMS specification, section Pin map.

.. include:: pin_table.rst

Neighbouring pins on one layer are at least 0.192 um apart on M5 and M7
(the north edge) and 0.384 um on M4 and M6 (the west edge).

The block routes signals on M1 to M7 and its power grid on M8 and M9, so the
chip routes nothing over it. Its LEF obstructs M1 to M9 over the whole
outline, so the chip reaches each signal pin from outside the outline on
the pin's own layer.

Power
-----

VDD and VSS are pins on the block's M9 straps, and the chip grid connects to
them there. The straps run north to south over the full height of 232.20 um.
The figures below are read from the LEFs of runs 42 and 43, which are
equal.

.. list-table:: Supply pins on M9
   :header-rows: 1

   * - Net
     - Straps
     - Width (um)
     - Left edges, x (um)
   * - VDD
     - 13
     - 1.6
     - 13.68 + 21.6 k, k = 0 to 12 (last strap 272.88 to 274.48)
   * - VSS
     - 13
     - 1.6
     - 11.08 + 21.6 k, k = 0 to 12 (last strap 270.28 to 271.88)

The specification's limit on static IR drop, 3% per rail or 21 mV at the
0.7 V supply, holds from the supply source to every cell, and the chip's
grid up to the M9 pins takes what the block leaves of it, since the two
drops add.

.. list-table:: Static IR drop inside the block and the chip's share
   :header-rows: 1

   * - Grade
     - Measured on
     - Worst drop inside
     - Share of the limit
     - Chip's grid may drop
   * - 1.0 GHz
     - sign-off of run 27
     - 3.57 mV (0.51%)
     - 17%
     - 17.4 mV (2.49%)
   * - 1.25 GHz
     - sign-off of run 29
     - 4.44 mV (0.63%)
     - 21%
     - 16.6 mV (2.37%)

The worst drop of both grades is on VSS at the source macro. Both figures
are estimates, because the SRAM macros' power is only what their timing
models and the analysis figures below state.

For IR analysis the SRAM macros draw the following power, which scales with
the clock.

.. list-table:: SRAM power for IR analysis (mW)
   :header-rows: 1

   * - Grade
     - 256x256 macro
     - 64x256 macro
     - Instance
     - Four instances
   * - 1.0 GHz
     - 6
     - 3
     - 45
     - 180
   * - 1.25 GHz
     - 7.5
     - 3.75
     - 56.25
     - 225

The power of the logic is measured on the sustained workload run of the
testbench and is recorded with the run.

Hand-off views
--------------

``make handoff`` builds the views of the 1.0 GHz grade from its final
routed database into ``build/handoff/``, and ``make handoff-1250`` builds
those of the 1.25 GHz grade into ``build/1250/handoff/``. Each target checks
its views and writes the tables of this section to ``irkut_cms_handoff.rpt`` in
its folder. A failing check leaves that report as
``irkut_cms_handoff.rpt.new``. The two folders hold the same file names,
and the netlist, LEF and timing models of both name the module
``irkut_cms``, so every view of an instance must come from one folder.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - View
     - File
     - Use
   * - layout
     - ``irkut_cms.gds``
     - the chip's GDS merge, with the SRAM macros as empty cells of their
       own names
   * - abstract
     - ``irkut_cms.lef``
     - chip floorplan and routing: outline, signal pins, M9 supply pins,
       obstructions
   * - netlist
     - ``irkut_cms.v``
     - flat timing and equivalence at the chip, with the macros as cells and
       the tap, fill and decap cells
   * - parasitics
     - ``irkut_cms.spef``
     - flat timing with the netlist, at both corners
   * - timing models
     - ``irkut_cms_func_ss.lib``, ``irkut_cms_func_ff.lib``,
       ``irkut_cms_shift_ss.lib``, ``irkut_cms_shift_ff.lib``
     - chip timing with the block as one cell, in functional and scan shift
       mode, at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
   * - constraints
     - ``irkut_cms_func.sdc``, ``irkut_cms_shift.sdc``
     - the block's own timing on the netlist and SPEF, in each mode
   * - scan chains
     - ``irkut_cms_scan.txt``
     - the eight chains in their final order, each from its ``scan_in`` bit
       to its ``scan_out`` bit, flop by flop in shift order
   * - Vt mix and leakage
     - ``irkut_cms_vt.rpt``
     - the Vt mix after synthesis, placement, the clock tree, routing and
       recovery, and the leakage at the typical corner before and after
       recovery

The kit has no layout for the SRAM macros, so the GDS is complete only once
the chip merges their layouts into those cells. The chain file lists flops
alone. Every scan flop has only an inverting output, and a link can pass
through inverters, so the polarity along a chain is read from the netlist.
The extraction rules of the kit have a single model, so one SPEF serves
both corners.

The check at the end of ``make handoff`` fails unless the netlist, the LEF
and the four timing models have every port of the RTL with its direction,
the LEF's size equals the die of 278.37 x 232.20 um, the GDS lies within it,
and each model's library gives its corner's voltage and temperature. The
same check ends ``make handoff-1250``.

Standalone constraints
~~~~~~~~~~~~~~~~~~~~~~

The constraints of the block source the sign-off command's SDC library for
their port delays, so the hand-off carries its own copy of each mode, in
plain SDC with times in ps and capacitances in fF. It is generated from the
final database by ``flow/standalone_sdc.tcl`` and says so in its first line.
The generator runs the mode's constraints on the database, records each SDC
command with the line that issued it, and writes the commands with the
comments of their group, so the exceptions keep their written reasons. The
clocks, the generated AXI clock on the divider gate, the case analysis on
``scan_en``, the derates, the port driver and load and the reset exceptions
are those of sign-off. The port delays are numbers against a named
reference register, the register nearest its clock's mean arrival at both
SS and FF, and the file's header gives that arrival at each corner. The
functional file of the 1.25 GHz grade gives ``clk`` an 800 ps period.

Each standalone file is read back with ``read_sdc`` in a fresh timer
session on the hand-off netlist and SPEF, one session a corner. The check
fails on an error, on an object that a constraint names but the netlist
lacks, and on an unconstrained endpoint. Sign-off extracts its own
parasitics and picks a reference register at each corner alone, so its
slack differs by a few ps.

.. list-table:: Standalone constraints of runs 42 and 43, worst slack (ps)
   :header-rows: 1

   * - Grade
     - Mode
     - Corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - 1.0 GHz
     - func
     - SS
     - 20.1
     - 24.8
     - 26.6
     - 24.4
   * - 1.0 GHz
     - func
     - FF
     - 257.4
     - 6.2
     - 266.3
     - 5.6
   * - 1.0 GHz
     - shift
     - SS
     - 409.5
     - 24.8
     - 411.6
     - 24.4
   * - 1.0 GHz
     - shift
     - FF
     - 455.3
     - 6.2
     - 456.3
     - 5.6
   * - 1.25 GHz
     - func
     - SS
     - 15.2
     - 29.1
     - 15.9
     - 28.3
   * - 1.25 GHz
     - func
     - FF
     - 143.8
     - 7.1
     - 144.8
     - 6.0
   * - 1.25 GHz
     - shift
     - SS
     - 403.4
     - 29.1
     - 405.5
     - 28.3
   * - 1.25 GHz
     - shift
     - FF
     - 454.1
     - 7.1
     - 454.9
     - 6.0

Every session of both runs found no unconstrained endpoint and no unmatched
object.

Timing models
~~~~~~~~~~~~~

Each timing model is written in a session that loads its corner alone,
because a session with several corners gives the fast model the slow
clock-to-output. The models are written from the standalone constraints of
their mode without the port driving cell, since the model would otherwise
add that cell's delay into every arc and the chip's own drivers would count
twice. They also take ``axi_clk`` as ``clk`` itself. The model keeps only
one launching clock for an output, and where both clocks launch it, it
dropped the slower paths (``pred_ready`` from the reset synchronizer on
``axi_clk`` was 94 ps short at SS). Both clocks rise at the same ``clk``
edges, so no arc changes otherwise.

The setup and hold arcs include the block's on-chip variation and leave out
the clock uncertainty, which the chip's constraints add. The clock-to-output
arcs are nominal, and the chip's derate applies to them as to any cell. The
arcs of ``rst_n`` and ``aresetn`` stand for their bounded reset wires, and
``scan_en`` has none, since each mode holds it by case analysis.

``make handoff`` and ``make handoff-1250`` compare every arc of every port
with the block's own timing at the same corner and mode. That timing is measured in a timer
session on the hand-off netlist and SPEF with the standalone constraints,
without the port driving cell and, for setup and hold, without clock
uncertainty. The views are read at zero slew on the data and clock pins, and
at the output's pin capacitance plus the 4 fF load. The comparison is made
port by port and fails on any difference over 5 ps, or on an arc that only
one side has. The tables give the worst arc over each group's ports, and the
largest difference of a single port, for each grade.

.. list-table:: Functional views of run 42, 1.0 GHz, against the block (ps)
   :header-rows: 1

   * - Group
     - Arc
     - SS view
     - SS block
     - SS largest difference
     - FF view
     - FF block
     - FF largest difference
   * - ``pred``
     - setup
     - 154.7
     - 154.7
     - -0.0
     - 58.6
     - 58.6
     - -0.0
   * - ``pred``
     - hold
     - 245.9
     - 245.9
     - -0.0
     - 163.4
     - 163.4
     - +0.0
   * - ``pred``
     - clock to output
     - 640.1
     - 640.0
     - +0.1
     - 371.6
     - 371.6
     - +0.0
   * - ``src``
     - setup
     - 158.2
     - 158.2
     - +0.0
     - 44.4
     - 44.4
     - -0.0
   * - ``src``
     - hold
     - 211.0
     - 211.0
     - +0.0
     - 153.9
     - 153.9
     - -0.0
   * - ``src``
     - clock to output
     - 661.5
     - 661.5
     - +0.0
     - 377.3
     - 377.2
     - +0.1
   * - ``cmd``
     - setup
     - 82.1
     - 82.1
     - -0.0
     - 7.8
     - 7.8
     - +0.0
   * - ``cmd``
     - hold
     - 237.9
     - 237.9
     - -0.0
     - 159.7
     - 159.7
     - -0.0
   * - ``cmd``
     - clock to output
     - 682.5
     - 682.3
     - +0.2
     - 386.3
     - 386.3
     - +0.0
   * - ``res``
     - setup
     - 39.8
     - 39.8
     - -0.0
     - -25.8
     - -25.7
     - -0.0
   * - ``res``
     - hold
     - 204.4
     - 204.4
     - -0.0
     - 147.5
     - 147.5
     - -0.0
   * - ``res``
     - clock to output
     - 668.1
     - 667.7
     - +0.5
     - 385.5
     - 385.1
     - +0.4
   * - ``axi``
     - setup
     - 57.5
     - 57.5
     - +0.0
     - -16.9
     - -16.9
     - +0.0
   * - ``axi``
     - hold
     - 218.5
     - 218.5
     - -0.0
     - 158.9
     - 158.9
     - -0.0
   * - ``axi``
     - clock to output
     - 637.7
     - 637.7
     - +0.4
     - 364.9
     - 364.7
     - +0.3
   * - ``aclk_phase``
     - clock to output
     - 476.4
     - 476.4
     - -0.0
     - 275.2
     - 275.0
     - +0.1
   * - ``scan``
     - setup
     - -59.8
     - -59.8
     - +0.0
     - -79.5
     - -79.5
     - -0.0
   * - ``scan``
     - hold
     - 222.4
     - 222.4
     - -0.0
     - 152.7
     - 152.7
     - -0.0
   * - ``scan``
     - clock to output
     - 595.5
     - 595.6
     - +0.5
     - 336.9
     - 336.8
     - +0.3


.. list-table:: Functional views of run 43, 1.25 GHz, against the block (ps)
   :header-rows: 1

   * - Group
     - Arc
     - SS view
     - SS block
     - SS largest difference
     - FF view
     - FF block
     - FF largest difference
   * - ``pred``
     - setup
     - 9.8
     - 9.8
     - -0.0
     - -29.2
     - -29.3
     - +0.0
   * - ``pred``
     - hold
     - 225.7
     - 225.7
     - -0.0
     - 159.4
     - 159.4
     - +0.0
   * - ``pred``
     - clock to output
     - 576.0
     - 576.0
     - +0.0
     - 348.7
     - 348.3
     - +0.4
   * - ``src``
     - setup
     - -36.3
     - -36.3
     - -0.0
     - -58.4
     - -58.4
     - -0.0
   * - ``src``
     - hold
     - 233.3
     - 233.3
     - -0.0
     - 160.7
     - 160.7
     - +0.0
   * - ``src``
     - clock to output
     - 535.3
     - 535.2
     - +0.0
     - 321.4
     - 321.4
     - +0.1
   * - ``cmd``
     - setup
     - -45.5
     - -45.5
     - -0.0
     - -56.3
     - -56.3
     - -0.0
   * - ``cmd``
     - hold
     - 234.6
     - 234.6
     - +0.0
     - 161.3
     - 161.3
     - +0.0
   * - ``cmd``
     - clock to output
     - 537.3
     - 536.8
     - +0.5
     - 323.3
     - 323.1
     - +0.2
   * - ``res``
     - setup
     - -124.4
     - -124.4
     - -0.0
     - -98.8
     - -98.8
     - +0.0
   * - ``res``
     - hold
     - 226.5
     - 226.5
     - -0.0
     - 159.3
     - 159.3
     - -0.0
   * - ``res``
     - clock to output
     - 508.9
     - 508.9
     - +0.3
     - 302.5
     - 302.4
     - +0.3
   * - ``axi``
     - setup
     - 74.3
     - 74.3
     - -0.0
     - -17.4
     - -17.4
     - +0.0
   * - ``axi``
     - hold
     - 208.0
     - 208.0
     - -0.0
     - 160.6
     - 160.6
     - +0.0
   * - ``axi``
     - clock to output
     - 619.6
     - 619.5
     - +0.3
     - 375.2
     - 374.9
     - +0.3
   * - ``aclk_phase``
     - clock to output
     - 430.8
     - 430.7
     - +0.0
     - 259.2
     - 259.1
     - +0.1
   * - ``scan``
     - setup
     - -85.9
     - -85.9
     - +0.0
     - -92.8
     - -92.8
     - +0.0
   * - ``scan``
     - hold
     - 219.1
     - 219.1
     - -0.0
     - 158.3
     - 158.3
     - +0.0
   * - ``scan``
     - clock to output
     - 497.8
     - 497.7
     - +0.4
     - 295.9
     - 295.9
     - +0.3


Clock to output is given late. Its early arcs, which the chip's hold checks
at the outputs use, agree within 0.6 ps on run 42 and within 0.4 ps on
run 43. The shift views of both runs give the same worst arcs as the
functional ones, group by group, and each report lists them.

The model writer leaves out timing arcs from one output of a cell to
another, such as a full adder's carry output to its sum output. On run 42
the setup arcs of ``pred_valid`` and ``src_valid``, whose worst paths pass
through such arcs of the command queue's counters, came out 12.1 and 9.3 ps
short at SS, and no hold arc moved by 1 ps or more. On run 43 no arc came
out short. Its largest move was the hold arc of ``axi_bready``, 12.9 ps
above the timer's check at SS, whose setup arc moved by 6.3 ps, and in the
shift mode the hold arcs of ``src_valid`` and ``cmd_valid`` came out up to
3.3 ps above the check. The session that writes a view therefore moves each input's setup and hold
tables so that their zero-slew entry equals the timer's own check at that
corner, with on-chip variation and without clock uncertainty, and logs
every move of 1 ps or more. The shape of each table over slew stays the
writer's. The comparison above is then made in a separate timer session,
on the hand-off netlist and SPEF with the standalone constraints, so it
still fails on a wrong netlist, parasitics, corner or constraint, but for
the moved input arcs it no longer tests the writer itself.

Reference enable, release 1.4
-----------------------------

Release 1.4 adds ``REF_ENABLE`` at 0x01C (interface document, sections
Selection and Registers). Its reset value, 0x7F, enables every reference,
and with it the block behaves as release 1.3 did, except that 0x01C answers
OKAY and reads 0x7F where release 1.3 answered SLVERR. An integrator who
never writes it sees no other change. Ports, pins, the LEF and the power
grid are release 1.3's: the ECO moved no cell, and both grades' LEFs are
equal line for line to release 1.2's.

The ECO level adds 33 scan flops, 32 for the reference enable and one for
the write hold of release 1.5, which are clock sinks of the trees of their
clock gates, so ``clk`` reaches 15,429 sinks and ``axi_clk`` 105. Insertion
and skew of ``clk`` stayed within 0.1 ps of release 1.3's at every corner,
and ``axi_clk`` within 2.1 ps, and the SRAM clock arrivals moved by 0.2 ps
at most. The chains hold 1,940 or 1,941 flops. The ECO's timing models are
written from its own database as release 1.3's were, and its figures of port
timing and power are those of the release notes.

Write hold, release 1.5
-----------------------

From release 1.5 a configuration write holds block starts from the
``axi_clk`` edge that accepts it (interface document, section Ordering,
rule 5), so software may send a block's command in the same cycle as the
write, or right after it, without waiting for the response. The hold adds
no cycle to an applied write, which still costs at most eight cycles
between two blocks. A write that gets SLVERR holds starts until its
response, two cycles at most. Ports, pins, the LEF and the power grid are
unchanged.

Software sequence
-----------------

The rate tables have no reset, so after power-up software writes all of
them (REF_RATE, MODE_RATE and WT_RATE, 134 entries) before the first block.
It then writes CONTROL, LAMBDA and the order hints. The register map is in
the interface document, section Registers.

For each block, software chooses a slot, loads the slot's 448 prediction
words and 16 source words, and sends the command. Words accepted before the
command, or in the same cycle, are the ones scored. The result carries the
winner's index, and the neighbour's compound_idx for later commands is
1 minus the low bit of that index.

A slot is busy from the acceptance of its command until the last bank read
of its block. A load for a busy slot is held at the head of its path, and
every load behind it waits too. To keep loads away from busy slots, software
loads a slot only after the result of the slot's previous block has
arrived. With four slots, one block can be scored while the next waits in
the command queue and two more are loaded. Loading a block takes at most
1,344 cycles, less than the 2,048 cycles of the block being scored, so the
banks keep up when a command is always waiting.

Configuration is written between blocks. A write is applied at the next
block boundary after it is accepted, and holds the next block until then.
The apply is made in a core cycle that ends on an ``axi_clk`` edge, and
``axi_bvalid`` rises at that edge, so waiting for the edge does not delay
the write response. To apply new order hints or lambda from a chosen block
on, software waits for the results of all earlier blocks, writes the
registers, and then sends the block's command, which may follow the last
write at once. STATUS shows whether a block
is being scored, whether a command waits and how many results wait.

REF_ENABLE follows the same rule. A frame whose references exclude some,
because one duplicates another or error resilience forbids it, writes the
mask before its first block's command. Every candidate of a block is judged
with the mask that was in force when the block started, and an applied
write costs at most eight cycles between two blocks. A block whose result
has all 48 bits set had no candidate that the mask allowed.
