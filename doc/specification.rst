Irkut-CMS specification
=======================

Irkut-CMS chooses the compound prediction of a 16x16 luma block in an AV1
encoder. It scores all 256 compound candidates of the block and returns the
one with the lowest cost. The encoder chip carries four instances, one per
encode pipeline. The block is hardened flat on ASAP7 with a 1.0 GHz core
clock, seven 256x256 prediction banks and one 64x256 source bank. What is
seen at the ports and in the registers, the arithmetic included, is given in
the Irkut-CMS interface document. This specification describes the design
behind it.

Function
--------

A candidate is one of 16 reference pairs, one of 8 compound modes and one of
2 weightings, the average and the distance weighting. Twelve pairs are
forward-backward and four are same-direction. The numbering of pairs, modes
and candidates is given in the interface document, section Candidates.

For every candidate the block blends two predicted 4x4 groups with the AV1
weights and rounding, takes the difference with the source, and sums the
absolute values of its 4x4 Hadamard transform over the 16 groups of the
block. It adds lambda times the rate of the candidate's reference, mode and
weighting symbols, and keeps the candidate with the lowest cost. The formulas
are in the interface document, section Scoring. With the two scoring pipes of
this design a block takes 2,048 cycles.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit (module)
     - Function
     - Place
   * - load paths (``irkut_load_path``)
     - input queues of the prediction and source ports, write pipeline,
       waits of the ordering rules
     - west end of the band, source path beside the source bank
   * - bank channels (``irkut_bank``)
     - address, write data and output registers of each macro, with their
       clock gate
     - channels beside the macros
   * - command queue (``irkut_command_queue``)
     - queued commands and the state of the four slots
     - below the source bank
   * - sequencer (``irkut_sequencer``, ``irkut_weights``)
     - block start, couple walk, distance weights, configuration apply,
       result credits
     - band, west of centre
   * - crossbar (``irkut_crossbar``)
     - one-hot 7:1 select of two bank words, shared operand registers
     - band centre
   * - scoring lane (``irkut_lane``, ``irkut_pipe``)
     - shared first blend stage, then two pipes with blend, difference,
       Hadamard transform and SATD accumulators
     - pipe 0 north of the select, pipe 1 south
   * - rate unit (``irkut_rate``)
     - contexts, 134 rate entries, products of lambda and rate
     - band, east
   * - selector and result queue (``irkut_select``,
       ``irkut_result_queue``)
     - cost, minimum, two-entry result queue
     - east edge
   * - clock generator (``irkut_clkgen``)
     - AXI clock divider, reset synchronizers, ``aclk_phase``
     - southwest corner
   * - configuration (``irkut_config``, ``irkut_axi_slave``)
     - AXI4-Lite slave on ``axi_clk``, configuration registers on ``clk``
     - southwest corner (slave), band (registers)

The SRAM macros, clock gates and synchronizers are instantiated only through
their wrappers (``irkut_sram_256x256``, ``irkut_sram_64x256``,
``irkut_clock_gate`` and ``irkut_sync``).

Job pipeline
------------

The sequencer issues one job every cycle. A job is a pair, a group and a
mode. It reads one word from each of the pair's two banks, at the
predictions that the mode names, and carries its pair, side, mode, group and
distance weight down the pipe. Pipe 0 scores the job with the average
weighting and pipe 1 with the distance weighting. The cycles of a job are
named from T0, the cycle in which the bank address register drives the
macro.

.. list-table::
   :header-rows: 1
   :widths: 10 56 34

   * - Cycle
     - Work, and the register taken at the end of the cycle
     - Place
   * - T-1
     - sequencer forms the job, bank address registers
     - sequencer
   * - T0
     - address and chip enable at the macro, which takes them at the end of
       the cycle
     - bank channel
   * - T1
     - SRAM read, bank output register
     - bank channel
   * - T2
     - crossbar select over up to 150 um of wire, operand registers
     - band centre
   * - T3
     - samples extended to 17 bits, ``d = P0 - P1`` and
       ``16 x P1 + 128`` (shared by both pipes)
     - lane
   * - T4
     - ``w0 x d`` in carry-save form
     - each pipe
   * - T5
     - final add, shift by 8, clip to 0..1023, blended samples
     - each pipe
   * - T6
     - difference with the source word, 11 bits signed
     - each pipe
   * - T7 on
     - Hadamard transform in rows then columns, sum of absolute values,
       accumulation, cost and selection
     - pipes, rate unit, selector

The blended sample is registered at the end of T5, six cycles after its
address. The specification's latency limit from bank read address to
blended sample is six cycles, so no stage can be added before T6.

The blend rests on ``w0 + w1 = 16``, so that
``w0 x P0 + w1 x P1 = 16 x P1 + w0 x (P0 - P1)``. The addition ahead of the
multiply leaves one subtraction and one 4-bit multiplication a sample. The
average uses the same data path with ``w0 = 8``. A single-stage blend was
estimated at about 990 ps in RVT at the slow corner, over the stage budget
(section `Timing budget`_), which is why the blend has three stages.

Stages after T6 are pipelined as timing needs. A candidate must be complete
and have reached the selector within 40 cycles of the T3 of its last job. Each pipe has 16 accumulators, one for each pair and mode of the
current couple. The SATD of a candidate is at most 4,190,208, below 2^22, so
22-bit accumulators never saturate. A candidate is complete after its
sixteenth group.

The source word of a group is read from the source bank once every 16
cycles, when the walk enters the group, and is held in a register beside
the source bank. It is at the pipes in T6 of every job of its group.

Couple walk
-----------

Each bank is single-ported, and loads for later blocks share it with the
reads of the block being scored. The walk is arranged so that no bank is
read in more than two cycles running. The 16 pairs are grouped into eight
fixed couples of two pairs that share no bank.

.. list-table::
   :header-rows: 1

   * - Couple
     - Side 0 pair
     - Banks
     - Side 1 pair
     - Banks
   * - 0
     - 0 (LAST-BWDREF)
     - 0, 4
     - 10 (GOLDEN-ALTREF2)
     - 3, 5
   * - 1
     - 1 (LAST-ALTREF2)
     - 0, 5
     - 11 (GOLDEN-ALTREF)
     - 3, 6
   * - 2
     - 2 (LAST-ALTREF)
     - 0, 6
     - 6 (LAST3-BWDREF)
     - 2, 4
   * - 3
     - 12 (LAST-LAST2)
     - 0, 1
     - 15 (BWDREF-ALTREF)
     - 4, 6
   * - 4
     - 13 (LAST-LAST3)
     - 0, 2
     - 5 (LAST2-ALTREF)
     - 1, 6
   * - 5
     - 14 (LAST-GOLDEN)
     - 0, 3
     - 3 (LAST2-BWDREF)
     - 1, 4
   * - 6
     - 4 (LAST2-ALTREF2)
     - 1, 5
     - 8 (LAST3-ALTREF)
     - 2, 6
   * - 7
     - 7 (LAST3-ALTREF2)
     - 2, 5
     - 9 (GOLDEN-BWDREF)
     - 3, 4

The sequencer walks the couples in this order, then the groups 0 to 15,
then the modes 0 to 7, and alternates side 0 and side 1 in every cycle. A
couple takes 16 x 8 x 2 = 256 cycles and a block 8 x 256 = 2,048 cycles.
Within a couple, side 0 reads its banks in even cycles and side 1 in odd
cycles, so each bank is read at most every other cycle.

A bank is read in two cycles running only where it belongs to side 1 of one
couple and to side 0 of the next. It cannot be read in a third cycle,
because the two pairs of a couple share no bank.

.. list-table::
   :header-rows: 1

   * - Boundary
     - Bank read in two cycles running
   * - couple 0 to 1
     - ALTREF2
   * - couple 1 to 2
     - ALTREF
   * - couple 2 to 3, 3 to 4, 4 to 5
     - none
   * - couple 5 to 6
     - LAST2
   * - couple 6 to 7
     - LAST3
   * - couple 7 to couple 0 of the next block
     - BWDREF (when blocks follow without a gap)

A load therefore waits at most two cycles for its bank. The load path is in
order, so in the worst case every word of a block waits its two cycles, and
the 448 prediction words of a block take at most 3 x 448 = 1,344 cycles, well
inside the 2,048 cycles of the block being scored.

If the design is built with a single pipe, each job is scored twice. The
order is then side 0 average, side 1 average, side 0 distance, side 1
distance, so that the banks still alternate, and a block takes 4,096 cycles.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 18 22 30 30

   * - Bank
     - Macro
     - Address
     - Contents
   * - 0 to 6
     - ``fakeram7_256x256``
     - slot (2 bits), prediction (2 bits), group (4 bits)
     - NEAREST, NEAR, NEW and GLOBAL predictions of reference n for four
       blocks
   * - source
     - ``fakeram7_64x256``
     - slot (2 bits), group (4 bits)
     - source of four blocks

Bank n holds reference n. A block uses 64 words of each prediction bank and
16 words of the source bank, and the four slots are the four blocks in
flight. The source of the next block is loaded while the current one is
scored.

Both macros are single-ported, with one read or one write a cycle. Their
only timing view is typical, in which read data is valid 218 ps after the
clock. Timing derates them by 10% at every corner, which gives 240 ps, and
every figure that rests on these models is an estimate. When a read and a
load meet on one bank, the read is served and the load waits. Write data of
loads reaches a bank through two register stages, one at the west end of the
band and one in the bank's channel. Chip enable is held low while
``scan_en`` is high, so that shift neither reads nor writes a macro.

The kit ships no simulation model of the 64x256 macro. The project has its
own behavioural models of both macros, with the kit's pin names. Read data
appears one cycle after an edge with chip enable high and is unknown
otherwise. The design takes read data only in the cycle after a read.

Rate unit
---------

When a block starts, the rate unit forms the reference and weighting
contexts from the neighbours in the command and takes the mode context of
each pair from its command field. Its tables hold 58 reference-bit, 64 mode
and 12 weighting entries, 134 entries of 12 bits in registers on ``clk``
that are written over AXI. The tables sit behind one clock gate, enabled by
a table write, and have no reset.

A rate is the sum of at most seven entries, so it is below 7 x 4,096 and
fits 15 bits. Lambda has 24 bits, so a product has 39 bits and
``256 x SATD + lambda x rate`` stays below 2^40. The cost is exact.

The products are formed during the couple's own cycles, from the
configuration of the block. The rate unit keeps lambda x mode rate for the
16 (side, mode) pairs of the couple and lambda x (reference rate + weighting
rate) for its 4 (side, weighting) pairs, and the selector adds one of each
into the cost. A shift-and-add multiplier takes three bits of the rate a
cycle. Counting couple cycles from the T0 of the couple's first job, the
products are written from cycle 64 and are complete by about cycle 177. The
bounds follow from the pipeline:

* The last job of the previous couple is issued at its cycle 255, and its
  candidates reach the selector 17 cycles after T0, by cycle 17 of the
  current couple. Until then they read the old products. An assertion
  checks that no product is written while a completion reads it.
* The first candidate of the current couple completes only after its
  sixteenth group, whose jobs start at couple cycle 240.

Selector and result credits
---------------------------

The selector keeps the lowest (cost, index) pair of the block, comparing
cost first and the index on a tie. The result does not depend on the order
in which the pipes finish. When distance weighting is not in effect, the
odd candidates are scored and kept out of the comparison. At the end of the
block the selector writes the index and cost into the two-entry result
queue.

A block is in flight from its first job until its result is written, up to
43 cycles after the T0 of its last job. The next block can start in
that time. A block starts only when the free entries of the result queue
outnumber the blocks in flight, so that every block that has started has a
place for its result. Back pressure on ``res_ready`` therefore stops the
walk at a block boundary and never inside the pipeline.

The result queue holds its two entries in fixed registers, each behind its
own clock gate. A push loads the entry named by the write pointer, and the
word at ``res_data`` is selected from the two entries by the read pointer,
which a transfer advances. ``res_ready`` therefore reaches only the read
pointer and the two valid bits, and never the 48 data registers, whose
window between setup at SS and hold at FF was narrower than one delay cell
at 1.25 GHz when they were loaded through a shift multiplexer. The read
pointer is kept in six equal registers, each selecting one byte of
``res_data``, so that no buffer tree stands between a pointer and its
multiplexers on the output path. ``res_valid`` is high while either entry
is valid, since the head entry is valid whenever any entry is. Assertions in
the queue hold that the copies agree, that the head entry is valid whenever
an entry is, and that a push meets a full queue only in a cycle with a
transfer.

Configuration apply
-------------------

The AXI slave runs on ``axi_clk`` and the configuration registers on
``clk``. An accepted write waits as pending until the sequencer applies it
in a cycle between two blocks, when no job is issued. The apply is made only
in a core cycle that ends on an ``axi_clk`` edge, at which the slave drops
the request and raises the response. The rate tables and configuration
registers therefore change only at ``axi_clk`` edges, and the constraints
give the paths from the slave's write registers into the tables, and from
the tables into the read data register, two core cycles. An assertion in
the configuration registers fails on an apply in any other cycle.

The slave raises its request at the ``axi_clk`` edge after the one that
accepts a write, where it decides the response. Block starts are therefore
held by a register of the slave's own, ``write_held``, which is set at the
accepting edge and cleared with the response, and not by the request. A
write that gets SLVERR is answered at the deciding edge, so it holds starts
for at most two cycles. The apply still waits for the request, so every
apply falls at least two core cycles after the slave's write registers
load, which the rate tables' two-cycle paths need. After an
apply the sequencer waits four cycles, during which the weights unit
recomputes the distance weight and the equal-distance flag of every pair,
and then starts the next block.

A block never sees two configurations. Each job carries its own distance
weight, the distance enable is taken at block start, and the rate unit forms
its products within the block's cycles. The outcome at the ports is given in
the interface document, section Ordering.

Clocks
------

``clk`` is the 1.0 GHz core clock and enters at the southwest corner.
``axi_clk`` is ``clk`` through a clock gate whose enable toggles every
cycle, so each of its rising edges is a ``clk`` rising edge. It is declared
as a clock generated on the gate output from edges 1, 2 and 5 of ``clk``,
and is high for the first half of every second ``clk`` cycle. Only the AXI
slave runs on ``axi_clk``. Paths between the two clocks are timed as
synchronous paths of one ``clk`` period. There are no asynchronous clocks.

``aclk_phase`` is high in each ``clk`` cycle that ends on an ``axi_clk``
edge. It comes from a register next to its pin and is timed on ``clk`` like
a result output. A neighbour on ``clk`` uses it to find the cycles in which
it drives and samples the AXI ports.

In the ``shift`` mode ``scan_en`` opens the divider's gate, so ``axi_clk``
follows ``clk`` at 100 MHz.

The clock tree is built and balanced by the tree builder from the ``clk``
pin, gated branches included, with LVT buffers (BUFx12, BUFx16f and
BUFx24), leaf clusters of 96 registers, a 70 ps slew target and skew bounded
at 50 ps. Clock gates with more than 8 registers are upsized to ICGx4
before the tree is built. An ICGx1 in front of 9 to 32 registers got a
buffer below it, which put about 35 ps more insertion on the deepest
branches and left 1 ps of margin under the insertion limit at SS.
Clock wires are estimated on M5 and above. At every corner the insertion delay
is at most 350 ps to ``clk`` sinks and 420 ps to sinks behind the divider,
and the skew is at most 80 ps. The project's clock check measures both on
the routed and extracted tree, because the estimate right after the tree is
built reads about 25 ps slow at SS. The longest reach is to the clock pin of
GOLDEN at the top of the north row, about 464 um from the pin.

The SRAM macros are clocked early by design. Every live macro input has
50 ps of hold in the macro's view, and the channel registers that launch
into it sit beside its pins, so a macro clocked with its registers needs
about 35 ps of delay on every pin. The SRAM clock pins are taken off the net
before the tree is built. Each macro is then driven by a BUFx12 that stands
beside the driver of a net of the ungated tree, directly or through a
second BUFx12 beside the macro's pin edge. The net is the one, within
150 um of the macro's pin edge, that brings the macro's clock closest to
45 ps ahead of the earliest register that launches into it at FF. The
second buffer fills the gaps between the tree's levels, and the tree net
sees one more input pin and no long wire, so its own registers are not
delayed. The skew over registers and macros
bounds the lead: the macro is no earlier than 45 ps ahead of the latest
register at SS and at FF, which keeps 10 ps of the 80 ps limit in hand and
25 ps for the placement estimate, which read the skew over registers and
macros 8 to 21 ps short of the routed tree's. The macro clock pin's slew
is held to 60 ps at SS. The macros then capture their inputs earlier, which
costs setup only on the short paths from the channel registers, and launch
their read data earlier into the channel's output registers. The clock
check reports every macro's arrival at every corner.

Resets
------

``rst_n`` resets the core and ``aresetn`` the AXI slave. Both are
asynchronous and active low, and each passes through a synchronizer whose
last stage changes only on ``axi_clk`` edges. Both domains therefore enter
and leave reset on AXI edges. All other registers have synchronous, active
high resets, because the ASAP7 scan flops have no asynchronous reset.

While both resets are asserted, the divider holds its clock gate open, so
that the AXI slave sees edges and takes its reset even from an unknown
state. ``aclk_phase`` comes from a register of its own that is held low for
that time, so a neighbour never sees AXI edges 1 ns apart. The divider starts
its phase when the resets are released, and ``aclk_phase`` follows it from
the second AXI edge on. A reset of one domain alone never moves the phase of
``axi_clk``.

A core reset alone clears the command and result queues, the slot state,
the load paths, the sequencer, the pipes, the selector and the configuration
registers other than the rate tables. Bank contents are kept. A write
pending in the AXI slave is kept and is applied after the reset, before any
block starts. An AXI reset alone returns the slave to idle and drops a
pending write without a response, while the configuration and scoring go
on.

Each ready output and ``res_valid`` is gated by the synchronized reset of
the logic behind it. The AXI address and write readies are gated by both
resets, because the registers behind them are on the core side. What the
ports show during and after each reset is given in the interface document,
sections Clocks and resets, and Resets.

Clock gating
------------

Clocks are gated by register group:

* the address and output registers of each bank channel,
* the operand registers and the pipe registers, which are idle between
  blocks,
* the rate tables, behind one gate with the write selection inside,
* the configuration registers,
* the AXI clock divider.

Every gate is an ``ICGx*`` cell behind the clock gate wrapper, with its test
enable on ``scan_en``. Gating by group keeps the number of gated branches
small enough for the tree builder to balance.

Scan
----

Every register is on one of eight balanced chains of ``SDFH*`` scan flops.
Their QN output inverts the chain at each such stage, and the chain
definitions record it. The flops are swapped for scan flops after the
floorplan, and the chains are stitched by location after the first global
placement, so that the placement sees them. Once the clock tree is built
they are stitched again, leaf by leaf, before any hold repair. A chain never
ends on the first stage of a synchronizer, whose value follows an
asynchronous input. The SRAM macros are not scanned.

Shift runs at 100 MHz from ``clk`` with ``scan_en`` high, which opens every
clock gate, so the AXI registers shift on every ``clk`` edge. The ``shift``
mode's constraints hold ``scan_en`` at 1 by case analysis and the ``func``
mode's hold it at 0. The design has 15,487 flops, so a chain holds 1,935
or 1,936 of them and one load takes about 19.4 us.

A scan link is a wire from one flop's QN to the next flop's SI, so its hold
slack is the clock-to-output less the hold time and the amount by which the
capturing flop is clocked later. Within one leaf of the clock tree that
amount is a few ps, and between two leaves it reaches the skew. The final
order therefore groups the flops by their clock leaf, the leaf buffer or
the clock gate of a gated branch that drives the clock pin. The leaves are
taken west to east by their centre and cut into eight chains of equal
length, so that a leaf is split between two chains only at a cut. Within a
chain the leaves follow in falling clock arrival, so that a link between
two leaves runs from the later clock to the earlier one. Among leaves
within 2 ps of the latest one left, the nearest comes next, which keeps the
links between leaves short. The leaf nearest the chain's ``scan_in`` pin
opens the chain, and the earlier-clocked leaf nearest its ``scan_out`` pin
closes it, so that the port paths stay short. Within a leaf each flop is
followed by the nearest one not yet taken. A chain also never ends on a
flop whose output drives more than four loads or an output port, since the
wire to ``scan_out`` would slow its functional paths.

The clock tree stage restitches the chains in this order before any hold
repair and writes the final chain definitions, which are handed off with
the views. ``scan_en`` is buffered as a tree, whose slew is repaired with
its case analysis lifted.

Floorplan
---------

The macros sit in two rows, flush with the north and south edges of the
core, and the logic fills the band between them and the channels beside the
macros. Forward references are in the north row and backward references in
the south row, so a forward-backward pair reads one word from each side.
North macros stand upright so that their read-data pins, in the lowest
37 um of the pin edge, face the band. South macros are mirrored about the x
axis for the same reason.

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 14 48

   * - Macro
     - x (um)
     - y (um)
     - Orientation
     - Pins face
   * - LAST
     - 0
     - 146.04
     - MY
     - east, into a channel shared with LAST2
   * - LAST2
     - 55.25
     - 146.04
     - R0
     - west, into the same channel
   * - source
     - 112.095
     - 183.24
     - MY
     - east, toward the source and command pins
   * - LAST3
     - 187.19
     - 146.04
     - MY
     - east, into a channel shared with GOLDEN
   * - GOLDEN
     - 242.69
     - 146.04
     - R0
     - west, into the same channel
   * - BWDREF
     - 72.095
     - 0
     - R180
     - east, into a channel shared with ALTREF2
   * - ALTREF2
     - 127.345
     - 0
     - MX
     - west, into the same channel
   * - ALTREF
     - 242.69
     - 0
     - MX
     - west, toward the centre

Each 256x256 macro is 33.25 um wide and 84 um tall, and the 64x256 macro is
33.25 um wide and 46.8 um tall. The band runs from y = 84 to 146.04 um. The
channels between facing macros are 22 um wide with a 1 um halo round each
macro, which leaves rows of 20 um, wide enough for taps. Macro
coordinates are given in the core, and the die adds a margin of 1.08 um, a
whole number of rows and sites, on every side. The x positions keep the
plan's distances from the west edge, the centre line and the east edge on
the measured core width. The core has a number of rows that is 4 modulo 8,
so that both macro rows, flush with the core's edges, put their pins on M4
tracks. A channel holds the
address, write data and output registers of its two banks and their hold
buffers. The area below the source bank holds the source register and the
command queue.

The units have no fences, so the placer arranges them in the band by their
connections. The figure shows the final layout, with the standard cells
coloured by unit. The prediction input queue and the first write stage lie
at the west end of the band, and the rate unit west of centre, beside the
configuration registers and the AXI slave that write its tables. The select
and the shared operand registers sit at the centre with the first blend
stage among them, and the two pipes fill the band east of them, pipe 1 to
the north and pipe 0 to the south. The selector and the result queue lie by
the east edge above ALTREF, and the source register and the command queue
beside the source bank. The plan had put the rate unit at the east end and
the pipes north and south of the select, and the placer's arrangement is
kept because it meets timing and routes (see the runs). The southwest
corner is kept free of macros for the clock entry, the divider and the AXI
slave. The macros obstruct M1 to M4 only, so crossbar wires may cross them
on M5 to M7.

.. figure:: images/floorplan.png
   :width: 100%
   :alt: final layout, macros labelled by reference, standard cells coloured by unit

   The final 1.0 GHz layout of release 1.2 without its wiring, drawn by
   the script of ``make floorplan-picture`` from the final DEF of run 30. Tap and fill
   cells are not drawn.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - Edge
     - Ports, and where on the edge
     - Layers
   * - south
     - ``clk``, 2 um from the southwest corner
     - M5
   * - west
     - ``pred_*``, in the band
     - M4, M6
   * - north
     - ``src_*`` and ``cmd_*``, between the source bank and LAST3
     - M5, M7
   * - east
     - ``res_*``, in the band
     - M4, M6
   * - south
     - ``axi_*``, ``aclk_phase``, ``rst_n`` and ``aresetn``, west of BWDREF
     - M5, M7
   * - south
     - ``scan_en``, ``scan_in`` and ``scan_out``, between ALTREF2 and
       ALTREF
     - M5, M7

Pins keep the kit's preferred directions, horizontal on the west and east
edges and vertical on the north and south edges.

Pin map
~~~~~~~

From release 1.2 every signal pin stands where the committed pin map
(``flow/pin_map.tsv``) puts it, in every grade and every build. The map has a
row for each of the 776 signal pins with its edge, layer, centre along the
edge, width and depth. ``flow/pin_map.py`` writes it from the port list of
``rtl/irkut_cms.sv`` and stops when a port falls in no group or in two, or
when a group's pin count differs from the table below. The floorplan creates
each pin from the map at exactly its size and runs no pin assignment, so the
pins no longer depend on a netlist.

.. list-table::
   :header-rows: 1

   * - Group
     - Edge
     - Span (um, die)
     - Pins
     - Layers
     - Order along the edge
   * - ``clk``
     - south
     - x = 3.084
     - 1
     - M5
     - 
   * - AXI
     - south
     - x 7.08 to 71.31
     - 109
     - M5, M7
     - ``rst_n``, ``aresetn``, ``aclk_phase``, then the AW, W, B, AR and R
       channels, each valid and ready before its buses
   * - scan
     - south
     - x 163.81 to 242.04
     - 17
     - M5, M7
     - ``scan_en``, ``scan_in``, ``scan_out``
   * - prediction
     - west
     - y 87.08 to 145.12
     - 269
     - M4, M6
     - ``pred_valid``, ``pred_ready``, ``pred_bank``, ``pred_cand``,
       ``pred_word``, ``pred_data``
   * - source and command
     - north
     - x 148.56 to 186.54
     - 330
     - M5, M7
     - ``src_valid``, ``src_ready``, ``src_word``, ``src_data``,
       ``cmd_valid``, ``cmd_ready``, ``cmd_data``
   * - result
     - east
     - y 87.08 to 145.12
     - 50
     - M4, M6
     - ``res_valid``, ``res_ready``, ``res_data``

The spans are those of release 1.1. Along the west and east edges the order
runs from south to north, and along the north and south edges from west to
east. Every bus is in bit order with its lowest index first, ``src_data``
included, since it reaches the source bank only through three registers and
the bank's pin order does not bind it. A group's pins are spread evenly
over its span, and neighbours in order alternate between the group's two
layers, the first on M4 or M5. Each centre is moved to the nearest routing
track of its layer. A pin has its layer's minimum width (24 nm on M4 and M5,
32 nm on M6 and M7) and the smallest depth on the 1 nm grid that meets the
layer's minimum area: 84 nm on M4 and M5 and 69 nm on M6 and M7.

.. list-table:: Capacity of the map's spans
   :header-rows: 1

   * - Span
     - Tracks (first and second layer)
     - Pins a layer
     - Closest pins on a layer (tracks)
     - Pins that fit with one free track between
   * - west, prediction
     - 1,209 M4, 906 M6
     - 135, 134
     - 8, 6
     - 1,057
   * - north, source and command
     - 791 M5, 593 M7
     - 165, 165
     - 4, 3
     - 691
   * - east, result
     - 1,209 M4, 906 M6
     - 25, 25
     - 48, 36
     - 1,057
   * - south, AXI
     - 1,338 M5, 1,003 M7
     - 55, 54
     - 24, 18
     - 1,170
   * - south, scan
     - 1,629 M5, 1,222 M7
     - 9, 8
     - 191, 143
     - 1,425

The north span is the densest. Its pins leave at least three free M5 tracks
and two free M7 tracks between neighbours on a layer, where the map's script
requires at least one. The sizes were first tried on one floorplan of the
1.0 GHz grade, which routed with no violation (run 26), before the map was
frozen.

``scripts/check_footprint.py`` compares the map with a DEF or a hand-off LEF:
every signal pin on its layer at its exact shape, no pin that the map lacks,
the outline, and every bus in bit order along its edge. Given two LEFs it
also requires them to be equal line for line but for the cell name, which
covers the obstructions and the supply pins. CI runs it on the floorplans of
both grades (``make footprint-floorplan``), and ``make handoff`` on the
floorplan, the final DEF and the LEF of each grade. ``make footprint-grades``
compares the two grades' LEFs once both are built. ``make footprint-faults``
shows the map's script stopping on a port list with ``aclk_phase`` left out
and the check failing on a map with ``src_data[7]`` moved by one track.

Power grid
----------

M1 and M2 rails follow the rows. Straps run on M5 (0.12 um pairs every
2.7 um) and M6 (0.288 um every 5.4 um) across the core, and M7 straps
(0.544 um every 10.8 um) lead up to M8 (1.6 um every 10.8 um) and M9 (1.6 um
every 21.6 um), whose M9 straps are the block's power pins. M7 is denser
than a sparse layer because the rate unit's rows above the south macros
dropped 1.9% on VSS with M5 at 5.4 um and M7 at 21.6 um. Each macro's M4 rails are joined by M5 straps over the
macro, which are tied into the core's M6 straps. Signals stay on M7 and
below, and M8 and M9 carry only power.

Threshold voltages
------------------

The logic is synthesized in LVT and RVT cells with RVT flops. SLVT cells are
used only where repair needs them, and never above 25% of the cells. The
clock tree is built in LVT.

A recovery stage on the routed database swaps logic cells that have slack to
RVT until at least 35% of all cells are RVT, with setup and hold still met.
The clock tree is left out of the swap and is counted in the mix. The mix
and the leakage at the typical corner are reported before and after
recovery, and the RVT share is measured on the routed database.

Before recovery the routed database holds hold-repair cells from the ECO
that follows routing. That ECO times the shift mode in a session of its own
and puts delay cells in front of the hold endpoints that the functional
repair left short, then reroutes only the touched nets. Recovery swaps cells
in slack bands from 300 ps down to 50 ps and keeps the hold slack at FF
where it was. For setup, the grade's setup margin (20 ps at 1.0 GHz, 40 ps
at 1.25 GHz) is added to the uncertainty while cells are swapped, and the
total negative slack may not grow. An endpoint that had the margin keeps
it, and one that started under it, such as a port's path padded for hold,
gets no worse. On run 12 recovery took the RVT share from 90.7% to 97.1%
and the SLVT share from 1.7% to 0.24%, and cut the standard cells' leakage
at TT by a third.

Sizes
-----

.. list-table::
   :header-rows: 1
   :widths: 56 22 22

   * - Unit
     - Plan's estimate
     - First synthesis
   * - two pipes (blend, difference, Hadamard, SATD)
     - 27,000
     - 18,836
   * - crossbar and shared operand registers
     - 3,500
     - 2,607
   * - bank channels, write pipeline, input queues
     - 7,500
     - 8,931
   * - rate unit and tables
     - 5,000
     - 8,772
   * - sequencer, command queue, weights, selector, result queue
     - 3,000
     - 4,363
   * - AXI slave, configuration, divider, synchronizers
     - 1,500
     - 1,651
   * - glue at the top level
     - none
     - 692
   * - total
     - 47,500
     - 45,852

The rate unit is larger than planned because each of its 1,608 table bits
holds its value through a multiplexer behind the one table clock gate, and
the table has two read ports (AXI read-back and the product engine).

The first synthesis with two pipes gave 45,852 cells (15,487 of them
registers) and 8,714 um2 of cell area once the flops are counted as their
scan twins. With the macros at

    7 x 33.25 x 84 + 33.25 x 46.8 = 19,551 + 1,556 = 21,107 um2,

the design occupies 29,821 um2. At the starting utilization of 47%, counted
with the macros, the core needs 29,821 / 0.47 = 63,449 um2, which at 1.2:1
is 275.93 um by 229.94 um. On the kit's grid of 0.054 um sites and 0.27 um
rows the core is 275.94 x 230.04 um (5,110 sites by 852 rows), at 46.98%
utilization and a ratio of 1.1995. The die is 278.10 x 232.20 um. The
outline is fixed at RTL freeze.

Pipe count
~~~~~~~~~~

The number of scoring pipes (``NUM_PIPES``) moves the size most. The
specification plans about 52,000 cells and accepts one to three pipes, and
the count is the one whose design comes nearest that size. The first
synthesis with two pipes gave 45,852 cells, of which the lane with its two
pipes is 18,836. One pipe would remove about 9,000 cells and miss the
2,048-cycle block time. A third pipe needs a second lane on bank-disjoint
pairs, with its own select and operand registers, and would add about
12,000 cells, to about 58,000. Two pipes are nearer 52,000 before layout,
and the placed design, with scan flops, taps and repair buffers, holds
51,769 cells. ``NUM_PIPES`` is 2, and the frozen RTL synthesizes to 46,093
cells.

The planned size stays about 52,000 cells. The sign-off limits of both
grades carry a ``cells`` entry of 104,000, twice the planned size. The size
check holds the synthesized netlist to at most 1.5 times that entry, and
both grades' netlists (46,201 and 46,821 cells) are also within 1.5 times
the planned 52,000, so the entry changes no verdict.

Timing budget
-------------

.. list-table::
   :header-rows: 1
   :widths: 45 25 30

   * - Figure
     - Value
     - Derivation
   * - stage budget, slow corner
     - about 920 ps
     - (1,000 - 30) x 0.95
   * - SRAM read into the bank output register
     - about 300 ps
     - 218 x 1.1 = 240 ps, with setup and the channel's wire
   * - crossbar hop
     - about 400 ps
     - the plan's estimate
   * - single-stage blend
     - about 990 ps
     - the plan's estimate, hence three stages

The period is 1,000 ps. At the slow corner (SS, 0.63 V, 100 C) the setup
uncertainty takes 30 ps and the 5% derate takes 5% of the remaining 970 ps,
which leaves about 920 ps of logic and wire in a stage.

The crossbar hop runs from a bank output register to an operand register.
It holds the register's clock-to-output delay, up to 150 um of repeated
wire, a fanout of four and the 7:1 one-hot select. At the plan's estimate of
400 ps it keeps about 520 ps of margin, which is left for detours round the
macros and the slower RVT share after recovery.

Port budgets
~~~~~~~~~~~~

A port's budget inside the block is its clock period less the delay
outside. Port delays count from the mean clock arrival at the block's
registers, so the insertion delay does not shorten them. A ready output has
the budget of its interface's data.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside (ps)
     - Inside (ps)
     - Inside, less uncertainty and derate (ps)
   * - ``pred_*``
     - ``clk``
     - 400
     - 600
     - 541
   * - ``src_*``, ``cmd_*``
     - ``clk``
     - 450
     - 550
     - 494
   * - ``res_*``, ``aclk_phase``
     - ``clk``
     - 500
     - 500
     - 446
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 500
     - 500
     - 446
   * - ``axi_*``
     - ``axi_clk``
     - 1,100
     - 900
     - 826
   * - every port, ``shift`` mode
     - ``clk`` at 10 ns
     - 4,000
     - 6,000
     - 5,671

The minimum delay outside is 0 for every port. Ports are driven by an RVT
``BUFx4`` and see a load of 4 fF. The resets are asynchronous and have no
budget against a clock. Their wire from the pin to the first synchronizer
stage is bounded to 500 ps, without a hold check.

Hold
~~~~

Hold is checked at FF in both modes, with 10 ps of uncertainty. The layout
repairs it in four places. The tree stage repairs only the ends that miss
outright, with no margin, so that the setup repair after global routing
sees their cells. The routing stage repairs the ends under 10 ps on the
global routes and pads no end that meets that. It then tops the paths from
ports up to the port margin, wherever a cell leaves the setup margin on top
of its cost, ahead of a last setup repair, because the ports' setup and
hold windows are the narrowest. The ECO then times the
extracted wires and gives every end under its class's margin a delay cell,
the smallest that covers the shortfall at FF within the end's setup room at
SS. Last, the layout's hold is timed by the sign-off timer at FF in both
modes. The ECO pads any end that it reads short by the shortfall and 3 ps,
and the class's margin is then raised for the next build.

A padded path is counted by its end, a scan input, an SRAM input or an
output port, and otherwise by its start, an input port. The rest are the
registers'. Release 1.2 counted its hold and delay cells so, by the stage
that inserted them:

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz: tree, routing, ECO
     - 1.0 GHz: all (area um2)
     - 1.25 GHz: tree, routing, ECO
     - 1.25 GHz: all (area um2)
   * - scan link
     - 56, 118, 1
     - 175 (10.4)
     - 66, 131, 7
     - 204 (12.1)
   * - SRAM pins
     - 2,386, 1,161, 0
     - 3,547 (262.1)
     - 2,088, 59, 0
     - 2,147 (160.7)
   * - ports
     - 1,025, 516, 126
     - 1,667 (125.4)
     - 971, 640, 303
     - 1,914 (138.0)
   * - register
     - 416, 252, 0
     - 668 (39.0)
     - 618, 757, 0
     - 1,375 (80.5)
   * - all
     - 3,883, 2,047, 127
     - 6,057 (436.9)
     - 3,743, 1,587, 310
     - 5,640 (391.4)

In the 1.0 GHz grade 624 of these were port buffers and setup repair's
buffers that the repairs had sized to HB1xp67 and HB2xp67, because the delay
cells were free for every repair of the tree and routing stages. They are
now free for hold repair alone. The repairs also kept slack in hand beyond
their margin at ends that met it. Every SRAM pin needs 50 ps of hold in the
macro's view and 10 ps of uncertainty, 60 ps in all. In release 1.2 the
macro clocks arrived 13 to 35 ps after their launching registers at FF
(medians 21 to 31 ps by macro), and the pins carried 38 to 74 ps of delay
cells at the median and kept 27 to 53 ps of slack.

The port ends' hold is the register's hold time and the uncertainty, 12 to
19 ps, plus the capture register's clock arrival after the reference
register from which the input delay counts, 21 to 38 ps at the median. The
input delay, 1 to 2 ps, and the wire, under 5 ps, give little, and the
rest comes from the port's logic and from delay cells. At the median, by
group, in the 1.0 GHz grade of release 1.2:

.. list-table::
   :header-rows: 1

   * - Group
     - Ends
     - Required (ps)
     - Clock after the reference (ps)
     - Logic (ps)
     - Delay cells (ps)
     - Slack left (ps)
   * - ``pred_*``
     - 542
     - 15.6
     - 24.2
     - 19.4
     - 40.6
     - 22.8
   * - ``src_*``
     - 531
     - 15.3
     - 30.7
     - 0.0
     - 70.4
     - 37.0
   * - ``cmd_*``
     - 139
     - 15.9
     - 20.8
     - 27.9
     - 42.8
     - 36.1
   * - ``res_ready``
     - 7
     - 12.1
     - 26.6
     - 58.7
     - 18.2
     - 43.5
   * - ``axi_*``, ``aclk_phase``, resets
     - 65
     - 17.5
     - 27.8
     - 18.9
     - 48.2
     - 27.0
   * - ``scan_*``
     - 8
     - 18.9
     - 27.0
     - 0.0
     - 62.7
     - 24.8

Margins
^^^^^^^

The flow's timer reads hold at FF up to 12.7 ps better than the sign-off
timer at the same ends, over every end under 100 ps, and up to 8.5 ps
better at the ends under 25 ps. Only an end near a margin can end short in
sign-off or be padded, so each class's margin is the largest difference
seen at its ends under 25 ps, in both modes of the four databases below,
with a guard of 2 ps, and never below the ECO's own 5 ps. A path from a port
takes the port's margin wherever it ends. The port's difference includes
the offset between the two timers' reference registers (4.8 to 5.2 ps in
the 1.0 GHz grade, 0.5 ps in the 1.25 GHz grade), and a new tree can move
that offset by up to 10 ps, so the port margin is the largest difference
less its offset, plus 10 ps and the guard. That is 10 ps above the ECO's
own.

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.2, 1.0 GHz (ps)
     - Release 1.2, 1.25 GHz (ps)
     - First 1.3 layout, 1.0 GHz, run 32 (ps)
     - Margin (ps)
   * - scan link
     - 2.2
     - 2.3
     - 3.8
     - 6
   * - SRAM pins
     - 6.5
     - 5.1
     - 4.2
     - 9
   * - ports
     - 8.3
     - 4.4
     - 8.5
     - 16
   * - register
     - 2.2
     - 3.0
     - 3.1
     - 6

The figures are the largest difference, flow minus sign-off, at the ends
under 25 ps of flow slack (``make hold-correlation``). On the release's
layouts (runs 40 and 41) they were 3.7 and 3.9 ps at scan inputs, 7.5 and
4.5 ps at SRAM pins, 8.0 and 2.5 ps on port paths and 2.9 and 3.5 ps
elsewhere. The 1.0 GHz grade's SRAM pins keep 1.5 ps of guard under their
9 ps margin, less than the 2 ps of the rule, so that margin is to be
raised to 10 ps in the next build. The sign-off timer reads every SRAM pin
of both grades at +5.7 ps of hold or more. The platform's via
resistances were tried in the flow's extraction and changed no figure, so
the difference lies in the timers' delay calculation.

Budgets
^^^^^^^

Each class's budget is the number of ends that it pads times the cells that
an end needs, from the figures above.

.. list-table::
   :header-rows: 1

   * - Class
     - 1.0 GHz
     - 1.25 GHz
     - Derivation
   * - SRAM pins
     - 2,126
     - 2,126
     - one cell on each live pin, 7 x 266 + 264, with the macro clock
       30 ps or more ahead of its launching registers at FF
   * - ports
     - 1,284
     - 1,315
     - one cell on each port end: 12 to 19 ps of hold, 21 to 38 ps of clock
       and the 16 ps margin, less 20 to 30 ps of logic, leave 30 to 45 ps,
       one HB3xp67 or HB4xp67 (28 and 36 ps at FF)
   * - register
     - 415
     - 1,155
     - release 1.2's 668 and 1,375 without the padding beyond the margin,
       which was 88% of the routing stage's cells in release 1.0 (1,829
       against 212 with the padding off); the figure is what the totals
       leave
   * - scan link
     - 175
     - 204
     - release 1.2's counts, since the chains and their restitch by clock
       leaf are unchanged
   * - all
     - 4,000
     - 4,800
     - the targets

IR drop
~~~~~~~

The specification's limit is a static drop of 3% on each rail. The analysis
runs at the typical corner, where the ASAP7 supply is 0.7 V, which gives
21 mV on VDD and 21 mV on VSS. The grid is designed to keep the drop below
18.9 mV, which is 3% of the slow corner's 0.63 V as well. For the analysis each 256x256 macro draws 6 mW
and the 64x256 macro 3 mW at 1.0 GHz, 45 mW in all, or about 64 mA at
0.7 V. The power of the logic comes from the sustained workload run of the
testbench.

Speed grade 1.25 GHz
--------------------

The same design is also built for a 1.25 GHz core clock, from the same RTL,
floorplan, outline, pins and grid. Its constraints differ only in the
period, which the entry file ``constraints/irkut_cms_1250_func.sdc`` sets to
800 ps, so ``axi_clk`` runs at 625 MHz. Scan shift stays at 100 MHz. Its
sign-off configuration is ``irkut_cms_1250``, and ``make TARGET-1250`` builds
any target of it in ``build/1250``.

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Figure
     - Value
     - Derivation
   * - usable logic and wire in a stage, slow corner
     - about 625 ps
     - 800 less 30 ps of uncertainty, 5% OCV on both clock paths of about
       330 ps, up to 55 ps of skew, the setup time and the clock-to-output
   * - ``pred_*`` inside
     - 400 ps
     - 800 - 400
   * - ``src_*``, ``cmd_*`` inside
     - 350 ps
     - 800 - 450
   * - ``res_*``, ``aclk_phase`` inside
     - 300 ps
     - 800 - 500
   * - ``axi_*`` inside
     - 500 ps
     - 1,600 - 1,100
   * - SRAM power for the IR analysis
     - 7.5 and 3.75 mW
     - the 1.0 GHz figures times 1.25

The port delays outside stay those of the 1.0 GHz grade in picoseconds,
because a neighbour's clock-to-output and the skew between blocks do not
shrink with the clock. Synthesis and placement time the grade with 130 ps
of setup uncertainty, 100 ps more than the constraints, because the clock
tree's OCV and skew and the detailed routing take about that much back. The
repair after the tree and after global routing keeps 40 ps of setup slack
for the same reason. The grade's clock tree is built from BUFx16f and BUFx24
alone, because with BUFx12 stages the path to the northeast banks came to
354 ps at SS, over the insertion limit. Its stages are held to a 50 ps slew,
where the 1.0 GHz grade takes 70 ps. On the placement with the fixed pins,
70 ps let the builder string stages of up to 51 ps, and every register was
reached between 335 and 351.4 ps at SS. At 50 ps the latest register is
reached at 338.6 ps.

Synthesis has no option that picks an adder's form and builds each sum for
the clock it is given. At 0.8 ns with the margin it uses 3,467 full and half
adder cells, against 4,003 at 1.0 GHz, and its estimate of the widest sums
comes about 10% sooner. The blend's subtract in the lane still ripples
through ten full adders with one carry skip, and meets the clock with the
other lane paths, so it is left as synthesis builds it.

Port paths hold the least slack in this grade. Their delays count from the
mean clock arrival, which carries no common clock path with the capturing
register, so 5% OCV on about 300 ps of insertion takes about 30 ps from both
the setup and the hold side of every port path. The hold ECO therefore
places each delay cell at the load pin of the short path that has the most
setup slack, and leaves an end short of its hold margin, though not of zero,
rather than make a functional setup path fail.

Reference enable ECO
--------------------

Release 1.4 adds the ``REF_ENABLE`` register of the interface document as a
functional ECO on the signed-off release 1.3 database of each grade. The
RTL under ``rtl/`` and the layout scripts and constraints of release 1.3 are
frozen, so ``make`` still rebuilds release 1.3 and signs it off with its
recorded figures. The change is a patch set in ``eco/ref_enable``, which
make applies in name order to a copy of ``rtl/``, ``tb/``, ``model/``,
``tests/`` and ``sim/`` under ``build/ref_enable/src``. The patched RTL is
synthesized by the unchanged synthesis script, and that netlist is the ECO's
reference for equivalence. The ECO itself is a script on each grade's routed
release 1.3 database, ``flow/eco_ref_enable.tcl``, which holds the netlist
change, since no tool computes it.

Function
~~~~~~~~

A candidate whose pair uses a disabled reference is scored as before and
kept out of the comparison, as the distance-weighted candidates are while
distance weighting is not in effect. Review finding E1 rules out judging a
candidate by the register itself or by a copy taken where the block's first
candidates reach the selector. The sequencer therefore takes the mask at
block start, in the register ``blk_ref_enable`` beside the distance-weighting
enable, and the job carries one enable bit from the decode stage on. The bit
is computed from the banks that the job's read opens (the D inputs of
``read_banks``, which are zero in reset) against the block's mask, and it
follows the job through four sequencer stages and the eleven stages of the
lane's tag to the selector, where a disabled job sets both pipes' keys to all
ones. A block whose keys are all ones leaves the running minimum at its
start value, so its result word has all 48 bits set.

.. list-table::
   :header-rows: 1
   :widths: 34 12 24 30

   * - Register
     - Bits
     - Clock gate
     - Loaded
   * - ``config_registers.cfg_ref_enable``
     - 7
     - ``register_gate``
     - 0x7F at a core reset, a write of 0x01C with strobe 0
   * - ``sequencer.blk_ref_enable``
     - 7
     - ``block_gate``
     - at block start
   * - ``sequencer.decode_enabled`` to ``operand_enabled``
     - 5
     - ``job_gate``
     - every job
   * - ``lane.enabled_chain``
     - 11
     - ``lane_gate``
     - every job

The slave's write and read decisions change only at 0x01C. A flag of its
own, ``write_target`` or ``read_target``, is loaded as the slave takes an
address, true when the address is 0x01C. A write there is then no error, so
its request is raised and its response is OKAY, and the register loads at
the write's apply. A read there returns the register with OKAY. The flags
keep the new decode off the slave's address registers, whose paths into the
configuration registers hold about 27 ps of setup slack at 1.25 GHz.

Netlist change
~~~~~~~~~~~~~~

The script finds every register, clock gate, port and net that it changes
by name and by connection, and each step makes one change of the netlist.
New cells are RVT. A register's inverted output is used directly wherever
an inverting gate serves, since the scan flops give QN alone.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Step
     - Change
     - Cells
   * - address flags
     - for each side, the compare of the address port with 0x01C, the slave
       taking it (valid, not busy, out of both resets) and a scan flop on
       ``axi_clk`` that loads the compare when an address is taken
     - 20, 2 of them flops
   * - write response
     - error and valid D ANDed with the inverted decision on 0x01C, request
       D ORed with it
     - 6
   * - read response
     - error D cleared and read data D bits 6:0 ORed with the register,
       when the read of 0x01C is answered
     - 9
   * - register
     - seven scan flops on ``register_gate`` with their next state, 0x7F in
       a core reset
     - 32, 7 of them flops
   * - block mask
     - seven scan flops on ``block_gate``
     - 7
   * - job enable
     - the enable from the logic on ``read_banks`` D and the mask, and 16
       scan flops with an inverter between stages
     - 34, 16 of them flops
   * - pipe 1
     - the distance-weighting enable at the tag's last stage is ANDed with
       the job enable ahead of its loads
     - 1
   * - pipe 0
     - the 48 key registers load all ones through their scan multiplexer:
       SE is ``scan_en`` OR the inverted enable, and SI the chain link OR
       NOT ``scan_en``, in four groups by x
     - 60
   * - scan links
     - a buffer at each end of a new link longer than 15 um, for the new
       flops of both changes
     - 34 and 36
   * - hold
     - delay cells of the hold ECO, in both modes (scan links in the shift
       mode)
     - 3 and 3

With the write hold (section Write hold ECO), the 1.0 and 1.25 GHz grades
take 209 and 211 cells in all, of which 33 are scan flops.

The expected size was derived from the patch before the first layout run as
149 cells: 30 scan flops and 119 gates, with the decode on the slave's
address registers and an OR gate on each of pipe 0's 48 key inputs. The
first runs of both grades showed the causes of the later changes. An OR gate
on a key input cost up to 25 ps of setup in the 1.25 GHz grade even in SLVT,
against 27 ps of slack, so pipe 0's keys take the mask through the scan
multiplexer, which adds no gate to the sum's path. An address register's
output, loaded by the decode, slowed by 29 ps on a configuration path with
27 ps of slack, so the address is compared at the port into two new flags.
The new flops' scan links are handed to distant chains by review finding E4,
and a link of 31 um hung on a crossbar register's functional output cost
50 ps, so a long link is buffered at both of its ends. The hold ECO was
estimated at about 50 cells and took 3 in each grade. The specification's bound is
400 cells a grade.

Layout
~~~~~~

Fill is removed, and every new cell starts on the register that it serves,
or at the mean of its placed neighbours, and is legalized into free sites
with every other cell locked, so no cell of the release moves. A signal
with a buffer tree, such as the core reset, is taken from the copy in the
tree whose driver has the most setup slack, because loaded at the root the
core reset slowed the ready outputs by up to 28 ps. A new register hangs on
a leaf of its clock gate's tree: among the leaves within 40 um of the
nearest, the one with the fewest new sinks, since seven sinks on one leaf
of the configuration registers delayed every register on it and cost the
paths that it launches up to 10 ps. The new flops are handed to the chains
in turn, each to one of the shortest chains at the link register nearest
to it, so that the chain lengths stay within one (review finding E4). A
link register with less than 100 ps of setup slack on the placement
estimate is passed over, and the chain definitions are written again. Only
the nets whose pins changed are rerouted, by the incremental global route
and the detailed router.

Setup is then timed on the extracted wires. Every end keeps its slack from
before the change less 3 ps for the noise of rerouting, or the setup
margin, whichever is lower, and a new end keeps the setup margin. An end
below that gets a faster flavour in place for the cell with the largest
delay on its worst path, new cells first. A swap keeps the footprint, so no
cell moves and no wire changes. Hold on the new paths is padded by the
release's hold ECO with its class margins, in both modes. The ECO's Vt
recovery then tries every new or swapped cell back in RVT, keeping the
worst setup slack with the recovery's margin, the total negative slack and
the worst hold slack (review finding E2). The ECO's database, GDS and
hand-off views are written as the release's are.

Sign-off
~~~~~~~~

Each grade's ECO level has its own configuration, ``irkut_cms_ref_enable``
and ``irkut_cms_1250_ref_enable``, which includes the grade's locked limits
file, names the patched design and testbench, the ECO's database and the
patched synthesized netlist, and keeps the release 1.3 database frozen in
its ports, pins, pin order, outline, placement and clock tree. Its
``except`` entries name the new registers, which are added clock sinks, and
the fill cells removed for the new cells. Goals hold the cells moved at 0
and the cells added at 400. ``make signoff`` rebuilds every level from a
clean checkout and signs off the base and ECO levels of both grades side by
side (review finding E3), with the project's own checks on the ECO
databases as on the base.

Write hold ECO
--------------

Release 1.5 holds block starts from the edge that accepts a configuration
write, as the interface document requires (section Ordering, rule 5). The
release 1.3 level, which the ECO starts from, holds them only from the
slave's request, two core cycles after the acceptance, so a block starting
in those cycles is scored without the write.

The change is the patch set ``eco/write_hold``, which make applies after
``eco/ref_enable`` to the same copy, so the copy, its synthesized netlist
and its bench carry both changes. Its netlist change is
``flow/eco_write_hold.tcl``, which the reference enable ECO's script runs
after its own changes and before it places the new cells. Both changes
therefore share one placement, clock, route, repair, hold ECO and recovery,
and one ECO level a grade, whose configurations keep their names.

Function
~~~~~~~~

``write_held`` loads the next state of the three slave registers that
describe an accepted write: both halves held (``address_full`` and
``data_full``) and no response (``response_valid`` low). The sequencer's
start term takes ``write_held`` in place of the request, and the apply keeps
the request, so applies keep their edges. In the netlist the start logic
reads the request through one load of the request's buffer tree. The
script finds it as the only load whose logic cone reaches
``sequencer.walk_valid``, and stops if that load also reaches the
configuration registers' clock gate or shares an end with another load. The
load moves to the new register's output. The register's next state is the
AND of the logic on the D pins of ``address_full`` and ``data_full`` with
the inverted logic on the D pin of ``response_valid``, taken ahead of any
delay cells there. The register sits on the request's register, beside the
start logic, on a leaf of the divider's clock gate, and joins a scan chain
by the rule of review finding E4.

The expected size, derived before the first layout run from a patch that
ORed the three registers into the start, was three gates. Those registers
sit by the AXI pins, 66 um from the start logic, and in that run the gates
missed setup at 1.25 GHz by 9.7 ps after every swap. The register copy
costs three cells too: one scan flop, an inverter and an AND3 for its next
state, which has the AXI cycle less the port's budget from the ports, as
the slave's own registers have. Its inverted output has the start load's
polarity, so the load takes it without a gate.

.. list-table::
   :header-rows: 1
   :widths: 26 52 22

   * - Step
     - Change
     - Cells
   * - write hold
     - ``write_held`` with its next state, and the start load moved to it
     - 3, 1 of them a flop

Levels
------

The design is flat. ``irkut_cms`` is the only level, and it is timed whole,
from its ports, with the macros by their timing models. All of the 3% IR
drop budget belongs to this level.
