Irkut-CMS integration notes
===========================

Irkut-CMS is delivered as one flat hard block, ``irkut_cms``, of
278.37 x 232.20 um, and the encoder chip places four instances, one per encode
pipeline. Its ports, registers and behaviour are given in the Irkut-CMS
interface document, and its design in the Irkut-CMS specification. These
notes give what the chip must provide round the block.

Clocking
--------

``clk`` enters at the southwest corner, where the encoder's clock spine
arrives from the motion-compensation neighbour. The chip delivers it there
and balances its neighbours' trees to the block's insertion delay. Inside,
the tree may add at most 350 ps to ``clk`` sinks and 420 ps to the sinks
behind the AXI clock divider, with at most 80 ps of skew, at every corner.
The tree of run 16, measured from the ``clk`` pin on the extracted final
database without on-chip variation, is as follows.

.. list-table:: Clock tree of run 16 (ps, limit in brackets)
   :header-rows: 1

   * - Corner
     - ``clk`` insertion
     - ``clk`` skew
     - ``axi_clk`` insertion
     - ``axi_clk`` skew
   * - SS
     - 329.8 (350)
     - 53.2 (80)
     - 309.6 (420)
     - 7.0 (80)
   * - TT
     - 256.3 (350)
     - 39.8 (80)
     - 237.4 (420)
     - 6.0 (80)
   * - FF
     - 214.9 (350)
     - 32.7 (80)
     - 196.7 (420)
     - 5.5 (80)

``clk`` reaches 15,393 sinks and ``axi_clk`` 102. The earliest ``clk``
sinks are the SRAM macros (276.6 ps at SS, 182.2 ps at FF).

The block makes its 500 MHz AXI clock itself, and the chip has no second
clock for it. The neighbour's AXI master runs on ``clk`` with
``aclk_phase`` as its enable. It drives the AXI inputs, and samples the AXI
outputs, only on a ``clk`` edge that ends a cycle in which ``aclk_phase`` is
high. Every AXI path between the master and the block is therefore a
two-cycle path on ``clk``, and the chip's constraints give it as one.

While both resets of the block are asserted, its AXI clock follows ``clk``
internally and ``aclk_phase`` is held low, so the neighbour's AXI master
sees no AXI edge and waits. It may stay out of reset.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous and active low, and are
synchronized inside, so the chip may drive them from its reset controller
without timing them to ``clk``. The wire from each pin to the first stage
of its synchronizer is bounded to 500 ps inside the block. ``clk`` must run
while a reset is asserted. How long a reset takes to act, and when the ports
respond after it, are given in the interface document, section Clocks and
resets.

At power-up both resets are asserted together, with the neighbour's AXI
master also in reset, and are released together. Software then writes the
rate tables and the other registers (section `Software sequence`_).

Either reset may later be asserted alone:

* A core reset clears the queues, the blocks in flight and the configuration
  registers other than the rate tables. Software resends the commands whose
  results did not arrive and the loads that were not confirmed, and writes
  CONTROL, LAMBDA and the order hints again. Bank contents, the rate tables
  and an AXI write waiting to be applied are kept.
* An AXI reset drops a write waiting to be applied without a response, so
  the AXI master must be reset with it. Scoring goes on.

Port timing
-----------

The block is constrained with the following delays outside it. Each counts
from the mean clock arrival at the registers on either side, so the
neighbour's register-to-pin or pin-to-register path, wire included, must fit
in it. The minimum delay outside is 0, so the block's hold checks are met
for any path outside.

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
     - AXI clock, 2,000 ps period
     - 1,100
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500
   * - every port, scan shift at 100 MHz
     - ``clk``
     - 4,000

A ready output has the budget of its interface's data. Every input is
assumed to be driven by an RVT ``BUFx4`` cell and every output to see 4 fF.
The budgets inside the block are derived in the Irkut-CMS specification,
section Port budgets.

Pins and layers
---------------

``clk`` is on the south edge at the southwest corner. The prediction port
is on the west edge, the source and command ports on the north edge and the
result port on the east edge. The AXI port, ``aclk_phase``, the resets and
the scan ports are on the south edge. The exact ranges and layers are given
in the Irkut-CMS specification, section Floorplan.

The block routes signals on M1 to M7 and its power grid on M8 and M9, so the
chip routes nothing over it. Its LEF obstructs every layer over the outline
except the pins.

Power
-----

VDD and VSS are pins on the block's M9 straps, and the chip grid connects to
them there. The straps run north to south over the full height of 232.20 um.
The figures below are read from the LEF of run 16.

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
0.7 V supply, holds from the supply source to every cell. Sign-off of run 16
measured a worst drop of 3.57 mV (0.51%) inside the block, which is 17% of
the limit. The chip's grid up to the M9 pins may therefore
drop at most 2.49% (17.4 mV) on each rail, since the two drops add.

For IR analysis each 256x256 macro draws 6 mW and the 64x256 macro 3 mW at
1.0 GHz, 45 mW an instance and 180 mW for the four. The power of the logic
is measured on the sustained workload run of the testbench and is recorded
with the run.

Hand-off views
--------------

``make handoff`` builds the views from the final routed database into
``build/handoff/``, checks them, and writes the tables of this section to
``irkut_cms_handoff.rpt`` there. A failing check leaves that report as
``irkut_cms_handoff.rpt.new``.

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
     - Vt mix and leakage at the typical corner before and after recovery,
       and the Vt mix of the routed database at both points

The kit has no layout for the SRAM macros, so the GDS is complete only once
the chip merges their layouts into those cells. The chain file lists flops
alone. Every scan flop has only an inverting output, and a link can pass
through inverters, so the polarity along a chain is read from the netlist.
The extraction rules of the kit have a single model, so one SPEF serves
both corners.

The check at the end of ``make handoff`` fails unless the netlist, the LEF
and the four timing models have every port of the RTL with its direction,
the LEF's size equals the die of 278.37 x 232.20 um, the GDS lies within it,
and each model's library gives its corner's voltage and temperature.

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
SS and FF, and the file's header gives that arrival at each corner.

Each standalone file is read back with ``read_sdc`` in a fresh timer
session on the hand-off netlist and SPEF, one session a corner. The check
fails on an error, on an object that a constraint names but the netlist
lacks, and on an unconstrained endpoint. Sign-off extracts its own
parasitics and picks a reference register at each corner alone, so its
slack differs by a few ps.

.. list-table:: Standalone constraints of run 16, worst slack (ps)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
     - Sign-off setup
     - Sign-off hold
   * - func
     - SS
     - 20.1
     - 29.9
     - 24.6
     - 29.7
   * - func
     - FF
     - 257.7
     - 10.1
     - 259.5
     - 5.9
   * - shift
     - SS
     - 424.1
     - 29.9
     - 424.3
     - 29.7
   * - shift
     - FF
     - 461.8
     - 10.1
     - 461.8
     - 5.9

Every session found no unconstrained endpoint and no unmatched object.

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

``make handoff`` compares every arc of every port with the block's own
timing at the same corner and mode. That timing is measured in a timer
session on the hand-off netlist and SPEF with the standalone constraints,
without the port driving cell and, for setup and hold, without clock
uncertainty. The views are read at zero slew on the data and clock pins, and
at the output's pin capacitance plus the 4 fF load. The comparison is made
port by port and fails on any difference over 5 ps, or on an arc that only
one side has. The table gives the worst arc over each group's ports, and the
largest difference of a single port.

.. list-table:: Functional views of run 16 against the block (ps)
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
     - 164.7
     - 164.7
     - -0.0
     - 42.4
     - 42.4
     - +0.0
   * - ``pred``
     - hold
     - 226.7
     - 226.7
     - -0.0
     - 148.5
     - 148.5
     - +0.0
   * - ``pred``
     - clock to output
     - 703.4
     - 703.1
     - +0.3
     - 392.2
     - 392.2
     - +0.1
   * - ``src``
     - setup
     - 162.9
     - 162.9
     - +0.0
     - 45.5
     - 45.5
     - +0.0
   * - ``src``
     - hold
     - 169.8
     - 169.8
     - +0.0
     - 134.8
     - 134.8
     - +0.0
   * - ``src``
     - clock to output
     - 654.2
     - 653.5
     - +0.6
     - 371.2
     - 370.9
     - +0.3
   * - ``cmd``
     - setup
     - 162.5
     - 162.5
     - -0.0
     - 36.0
     - 36.0
     - +0.0
   * - ``cmd``
     - hold
     - 164.1
     - 164.1
     - -0.0
     - 132.1
     - 132.1
     - +0.0
   * - ``cmd``
     - clock to output
     - 700.6
     - 700.8
     - -0.2
     - 395.8
     - 395.6
     - +0.2
   * - ``res``
     - setup
     - 82.1
     - 82.1
     - +0.0
     - 2.2
     - 2.2
     - +0.0
   * - ``res``
     - hold
     - 158.3
     - 158.3
     - +0.0
     - 128.4
     - 128.4
     - -0.0
   * - ``res``
     - clock to output
     - 657.7
     - 657.4
     - +0.4
     - 369.3
     - 369.0
     - +0.3
   * - ``axi``
     - setup
     - 171.1
     - 171.1
     - +0.0
     - 37.8
     - 37.8
     - +0.0
   * - ``axi``
     - hold
     - 190.9
     - 190.9
     - +0.0
     - 141.6
     - 141.6
     - +0.0
   * - ``axi``
     - clock to output
     - 691.2
     - 690.7
     - +0.6
     - 380.6
     - 380.2
     - +0.4
   * - ``aclk_phase``
     - clock to output
     - 455.8
     - 455.3
     - +0.5
     - 266.1
     - 265.9
     - +0.2
   * - ``scan``
     - setup
     - -2.7
     - -2.7
     - -0.0
     - -57.6
     - -57.7
     - +0.0
   * - ``scan``
     - hold
     - 219.2
     - 219.2
     - -0.0
     - 146.8
     - 146.9
     - +0.0
   * - ``scan``
     - clock to output
     - 561.6
     - 561.4
     - +0.5
     - 324.8
     - 324.8
     - +0.3

Clock to output is given late. Its early arcs, which the chip's hold checks
at the outputs use, agree within 0.7 ps. The shift views of run 16 give the
same arcs as the functional ones, port by port, and the report lists them.

The model writer leaves out timing arcs from one output of a cell to
another, such as a full adder's carry output to its sum output. The setup
arcs of ``pred_valid`` and ``src_valid``, whose worst paths pass through
such arcs of the command queue's counters, came out 15.5 and 5.9 ps short
at SS on run 16, and in the shift mode the hold arc of ``cmd_valid`` came
out 12.9 ps above any check that the timer makes. The session that writes a view
therefore moves each input's setup and hold tables so that their zero-slew
entry equals the timer's own check at that corner, with on-chip variation
and without clock uncertainty, and logs every move of 1 ps or more. The
shape of each table over slew stays the writer's. The comparison above is
then made in a separate timer session, on the hand-off netlist and SPEF
with the standalone constraints, so it still fails on a wrong netlist,
parasitics, corner or constraint, but for the moved input arcs it no
longer tests the writer itself.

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
To apply new order hints or lambda from a chosen block on, software waits
for the results of all earlier blocks, writes the registers, and then sends
the block's command. STATUS shows whether a block is being scored, whether a
command waits and how many results wait.
