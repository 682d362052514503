Irkut-CMS interface
===================

Irkut-CMS scores the 256 compound candidates of a 16x16 luma block and
returns the one with the lowest cost. This document gives everything that is
seen at the ports and in the registers, and is the reference for the
testbench and the reference model. Arithmetic follows the AV1 Bitstream and
Decoding Process Specification, whose section numbers are cited where a rule
comes from it.

Clocks and resets
-----------------

``clk`` is the 1.0 GHz core clock. ``axi_clk`` is generated inside the block
from ``clk`` by a clock gate that is open in every second cycle, so every
``axi_clk`` rising edge is a ``clk`` rising edge. All ``axi_`` ports are
synchronous to ``axi_clk``, and all other ports to ``clk``. ``aclk_phase`` is
high in each ``clk`` cycle that ends on an ``axi_clk`` rising edge, so a
neighbour on ``clk`` samples and drives the AXI ports in those cycles.

``rst_n`` (core) and ``aresetn`` (AXI) are asynchronous, active low, and
synchronized inside. Each must be held asserted for at least three ``clk``
cycles. A shorter pulse may be ignored. The synchronized resets enter and
leave their asserted state only on ``axi_clk`` edges, so a reset takes
effect within five ``clk`` cycles of its assertion, and the logic leaves
reset within five ``clk`` cycles of the deassertion, counted from the first
``clk`` rising edge after the pin changes. While both resets are asserted,
the divider's gate is held open so that the AXI logic takes its reset on
every ``clk`` edge, and ``aclk_phase`` is held low. When the first of them
is released the divider starts from a fixed phase, and ``aclk_phase`` pulses
again from the second ``axi_clk`` edge after that release. A neighbour
therefore never sees two AXI edges less than 2 ns apart. A reset of one
domain alone does not move the phase of ``axi_clk``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 20 6 8 66

   * - Port
     - Dir
     - Width
     - Function
   * - ``clk``
     - in
     - 1
     - core clock, 1.0 GHz
   * - ``rst_n``
     - in
     - 1
     - core reset, asynchronous, active low
   * - ``aresetn``
     - in
     - 1
     - AXI reset, asynchronous, active low
   * - ``pred_valid``, ``pred_ready``
     - in, out
     - 1
     - prediction load handshake
   * - ``pred_data``
     - in
     - 256
     - one 4x4 group of prediction samples
   * - ``pred_bank``
     - in
     - 3
     - reference 0 to 6 (bank); a load with 7 is accepted and discarded
   * - ``pred_cand``
     - in
     - 2
     - prediction: 0 NEAREST, 1 NEAR, 2 NEW, 3 GLOBAL
   * - ``pred_word``
     - in
     - 6
     - slot in bits 5:4, group in bits 3:0
   * - ``src_valid``, ``src_ready``
     - in, out
     - 1
     - source load handshake
   * - ``src_data``
     - in
     - 256
     - one 4x4 group of source samples
   * - ``src_word``
     - in
     - 6
     - slot in bits 5:4, group in bits 3:0
   * - ``cmd_valid``, ``cmd_ready``
     - in, out
     - 1
     - block command handshake
   * - ``cmd_data``
     - in
     - 64
     - block command (see `Block command`_)
   * - ``res_valid``, ``res_ready``
     - out, in
     - 1
     - result handshake
   * - ``res_data``
     - out
     - 48
     - candidate index in bits 47:40, cost in bits 39:0
   * - ``axi_awvalid``, ``axi_awready``, ``axi_awaddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite write address
   * - ``axi_wvalid``, ``axi_wready``, ``axi_wdata``, ``axi_wstrb``
     - in, out, in, in
     - 1, 1, 32, 4
     - AXI4-Lite write data
   * - ``axi_bvalid``, ``axi_bready``, ``axi_bresp``
     - out, in, out
     - 1, 1, 2
     - AXI4-Lite write response
   * - ``axi_arvalid``, ``axi_arready``, ``axi_araddr``
     - in, out, in
     - 1, 1, 12
     - AXI4-Lite read address
   * - ``axi_rvalid``, ``axi_rready``, ``axi_rdata``, ``axi_rresp``
     - out, in, out, out
     - 1, 1, 32, 2
     - AXI4-Lite read data
   * - ``aclk_phase``
     - out
     - 1
     - high in the ``clk`` cycle that ends on an ``axi_clk`` edge
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8 each
     - scan chain inputs and outputs

A transfer takes place on a rising edge at which both valid and ready are
high. Ready may depend on valid. Valid, once raised, must be held with its
payload until the transfer. Outputs follow the same rule.

Sample words
------------

A 256-bit word holds a 4x4 group of 16-bit samples. Sample (row r, column c)
of the group is in bits ``16*(4*r+c)+15 : 16*(4*r+c)``. The 16 groups of a
16x16 block are numbered in raster order, so group g covers rows
``4*(g/4)`` to ``4*(g/4)+3`` and columns ``4*(g%4)`` to ``4*(g%4)+3``. The
grouping only has to be the same for the predictions and the source, since
SATD is taken group by group.

A prediction sample is the low 16 bits of the AV1 compound intermediate value
of 10-bit content (section 7.11.3.2, InterRound0 = 3, InterRound1 = 7). That
value lies between -24,576 and 40,959, which is more than a signed 16-bit
field holds. The block extends each sample s to 17 bits before the blend, with
bit 16 equal to ``s[15] & (s[14] | s[13])``. The word 0x9000 (36,864) is
therefore positive and 0xA000 is -24,576.

A source sample holds the 10-bit pixel value in bits 9:0. Bits 15:10 are
ignored.

Block command
-------------

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 1:0
     - slot of the block (bank words and source words of this slot)
   * - 4:2
     - above neighbour, first reference
   * - 7:5
     - above neighbour, second reference
   * - 8
     - above neighbour, compound_idx
   * - 11:9
     - left neighbour, first reference
   * - 14:12
     - left neighbour, second reference
   * - 15
     - left neighbour, compound_idx
   * - 16+3p+2 : 16+3p
     - compound mode context (0 to 7) of pair p, for p = 0 to 15

Neighbour references are AV1 RefFrame values: 0 intra, 1 LAST, 2 LAST2,
3 LAST3, 4 GOLDEN, 5 BWDREF, 6 ALTREF2, 7 ALTREF. A second reference of 0
marks a single-reference or intra neighbour. A second reference of 1 (LAST)
marks an unavailable neighbour, whose other two fields are then ignored. No
coded block has LAST as its second reference. The neighbour's compound_idx
is its AV1 value: 1 for the average, 0 for distance weighting.

Result
------

``res_data[39:0]`` is the cost of the winning candidate and
``res_data[47:40]`` its index. Results leave in command order, one a block.
``res_data`` is defined only while ``res_valid`` is high, and can change or
be unknown in any other cycle.

Candidates
----------

References are numbered 0 to 6 in AV1 order (LAST, LAST2, LAST3, GOLDEN,
BWDREF, ALTREF2, ALTREF), and bank n holds reference n. A candidate index is
``16*pair + 2*mode + weighting``.

.. list-table:: Reference pairs
   :header-rows: 1

   * - Pair
     - First reference (P0)
     - Second reference (P1)
   * - 0 to 11
     - 0 + (pair / 3): LAST, LAST2, LAST3, GOLDEN
     - 4 + (pair % 3): BWDREF, ALTREF2, ALTREF
   * - 12
     - LAST
     - LAST2
   * - 13
     - LAST
     - LAST3
   * - 14
     - LAST
     - GOLDEN
   * - 15
     - BWDREF
     - ALTREF

.. list-table:: Compound modes
   :header-rows: 1

   * - Mode
     - AV1 mode
     - P0 prediction
     - P1 prediction
   * - 0
     - NEAREST_NEARESTMV
     - NEAREST
     - NEAREST
   * - 1
     - NEAR_NEARMV
     - NEAR
     - NEAR
   * - 2
     - NEAREST_NEWMV
     - NEAREST
     - NEW
   * - 3
     - NEW_NEARESTMV
     - NEW
     - NEAREST
   * - 4
     - NEAR_NEWMV
     - NEAR
     - NEW
   * - 5
     - NEW_NEARMV
     - NEW
     - NEAR
   * - 6
     - GLOBAL_GLOBALMV
     - GLOBAL
     - GLOBAL
   * - 7
     - NEW_NEWMV
     - NEW
     - NEW

Weighting 0 is the average and weighting 1 the distance weighting. The AV1
syntax element compound_idx is ``1 - weighting``. NEW_NEWMV with distance
weighting on pair 5 is therefore candidate 95.

Scoring
-------

For candidate (pair, mode, weighting) of a block in slot s, P0 and P1 are the
words at (slot s, prediction, group) of the pair's two banks, with the
predictions of the mode, and S is the source word at (slot s, group).

Blend. For each sample, with p0 and p1 extended to 17 bits::

    blend = Clip3(0, 1023, (w0*p0 + (16 - w0)*p1 + 128) >> 8)

The shift is arithmetic. For the average w0 = 8, which equals AV1's
``Round2(p0 + p1, 5)`` (section 7.11.3.15 with InterPostRound = 4). For
distance weighting w0 is FwdWeight of the distance weights process
(section 7.11.3.15)::

    d(h)   = Clip3(0, 31, Abs(get_relative_dist(h, CUR_HINT)))
    dist0  = d(hint of P0's reference), dist1 = d(hint of P1's reference)
    a = dist1, b = dist0, order = (a <= b)
    if a == 0 or b == 0: i = 3
    else: first i in 0..2 with  order and a*W[i][order] >  b*W[i][1-order]
                            or  not order and a*W[i][order] <  b*W[i][1-order],
          else i = 3
    w0 = L[i][order]
    W = {2,3}, {2,5}, {2,7}, {1,31}     L = {9,7}, {11,5}, {12,4}, {13,3}

Equal non-zero distances give w0 = 7, and a distance of 0 on P0's side
gives w0 = 13.

get_relative_dist(x, y) is 0 when ORDER_HINT_BITS is 0. Otherwise, with
n = ORDER_HINT_BITS and m = 2^(n-1), it is ``(diff & (m-1)) - (diff & m)``
for ``diff = x - y``, so hints that wrap at n bits are handled.

SATD. For each group the difference ``blend - S[9:0]`` (11 bits, signed) goes
through the 4x4 Hadamard transform, rows then columns, with no
normalization. The group's SATD is the sum of the absolute values of the 16
coefficients, at most 64 x 1,023 = 65,472. The candidate's SATD is the sum
over the 16 groups, at most 1,047,552.

Rate. The rate of a candidate is the sum of 12-bit table entries:

* each reference bit of the pair under its context (`Reference rates`_),
* MODE_RATE[ctx][mode], where ctx is the pair's mode context from the
  command,
* WT_RATE[ctx][compound_idx] (`Weighting rate`_), only while distance
  weighting is in effect.

Cost. ``cost = 256*SATD + LAMBDA*rate``, exact, below 2^40.

Selection. The result is the candidate with the lowest cost. Between equal
costs the lower index wins. Distance weighting is in effect when DIST_EN is 1
and ORDER_HINT_BITS is not 0. When it is not, the odd candidates are scored
but can never be selected. In the same way, a candidate whose pair uses a
reference that is disabled in REF_ENABLE is scored but can never be selected.

A block none of whose candidates can be selected returns the result word
with all 48 bits set. No selectable candidate gives this word, because every
cost is below 2^39 + 2^28 (256 x 1,047,552 plus LAMBDA x rate, at most (2^24
- 1) x 7 x 4,095), so its bits 39:0 are never all set. This happens whenever
no pair has both of its references enabled, for example when REF_ENABLE is 0
or leaves a single reference enabled.

Reference rates
~~~~~~~~~~~~~~~

A neighbour is counted only if it is available. It is inter if its first
reference is not 0, and compound if its second reference is 2 or more.
count(r) is the number of times reference r appears among the first and
second references of the available inter neighbours. A neighbour whose
first reference is 0 is intra, and single, whatever its second reference. ``rc(a, b)`` is 0 when
a < b, 1 when a = b and 2 when a > b. A reference is backward when it is
BWDREF, ALTREF2 or ALTREF. A compound neighbour is unidirectional when its
two references are both backward or both forward.

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Bit
     - Entries
     - Context
   * - comp_ref_type
     - 0 to 9
     - see below (0 to 4)
   * - uni_comp_ref
     - 10 to 15
     - rc(count(LAST)+count(LAST2)+count(LAST3)+count(GOLDEN),
       count(BWDREF)+count(ALTREF2)+count(ALTREF))
   * - uni_comp_ref_p1
     - 16 to 21
     - rc(count(LAST2), count(LAST3)+count(GOLDEN))
   * - uni_comp_ref_p2
     - 22 to 27
     - rc(count(LAST3), count(GOLDEN))
   * - comp_ref
     - 28 to 33
     - rc(count(LAST)+count(LAST2), count(LAST3)+count(GOLDEN))
   * - comp_ref_p1
     - 34 to 39
     - rc(count(LAST), count(LAST2))
   * - comp_ref_p2
     - 40 to 45
     - rc(count(LAST3), count(GOLDEN))
   * - comp_bwdref
     - 46 to 51
     - rc(count(BWDREF)+count(ALTREF2), count(ALTREF))
   * - comp_bwdref_p1
     - 52 to 57
     - rc(count(BWDREF), count(ALTREF2))

The entry for a bit is ``first + 2*ctx + value``. The comp_ref_type context
follows libaom's ``av1_get_comp_reference_type_context``:

* Both neighbours available, both intra: 2.
* Both available, one intra: 2 if the inter one is single, else
  1 + 2 x (it is unidirectional).
* Both inter and single: 1 + 2 x (their first references are both backward
  or both forward).
* Both inter, one single and one compound: 1 if the compound one is
  bidirectional, else 3 + (the two first references are both backward or
  both forward).
* Both compound: 0 if both bidirectional, 2 if one is, else
  3 + (first references both BWDREF or both not BWDREF).
* One neighbour available: 2 if it is intra or single, else
  4 x (it is unidirectional).
* None available: 2.

The bits coded for each pair are:

.. list-table::
   :header-rows: 1

   * - Pair
     - Bits (value)
   * - forward f, backward b
     - comp_ref_type (1), comp_ref (f is LAST3 or GOLDEN), then comp_ref_p1
       (f is LAST2) if comp_ref is 0, else comp_ref_p2 (f is GOLDEN);
       comp_bwdref (b is ALTREF), then comp_bwdref_p1 (b is ALTREF2) if
       comp_bwdref is 0
   * - LAST-LAST2
     - comp_ref_type (0), uni_comp_ref (0), uni_comp_ref_p1 (0)
   * - LAST-LAST3
     - comp_ref_type (0), uni_comp_ref (0), uni_comp_ref_p1 (1),
       uni_comp_ref_p2 (0)
   * - LAST-GOLDEN
     - comp_ref_type (0), uni_comp_ref (0), uni_comp_ref_p1 (1),
       uni_comp_ref_p2 (1)
   * - BWDREF-ALTREF
     - comp_ref_type (0), uni_comp_ref (1)

Weighting rate
~~~~~~~~~~~~~~

The context follows AV1 (section 8.3.2, compound_idx). It is 3 when
``Abs(get_relative_dist(P0 hint, CUR_HINT))`` equals the same for P1's
hint, else 0. Each available neighbour then adds its compound_idx if it is
compound, or 1 if it is single with ALTREF as its first reference. The
context is 0 to 5 and the entry is ``WT_RATE[2*ctx + compound_idx]``.

Registers
---------

The registers are 32 bits wide at word addresses. Bytes whose ``axi_wstrb``
bit is low keep their value. Reserved bits read as 0 and ignore writes. An
address that is not in the table, including one whose bits 1:0 are not 0,
gets the SLVERR response, and so does a write to a read-only register. A
write that gets SLVERR changes nothing and is answered without waiting for a
block boundary. Other accesses get OKAY. The slave serves one write and one
read at a time. A read returns the register as it is one ``axi_clk`` cycle
after its address is accepted.

.. list-table::
   :header-rows: 1
   :widths: 12 18 10 60

   * - Address
     - Name
     - Access
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x49524B43
   * - 0x004
     - STATUS
     - RO
     - bit 0: a block is in flight, from its start until its result is
       written; bit 1: a command waits in the queue, whether or not its
       words are loaded; bits 3:2: results waiting in the result queue
   * - 0x008
     - CONTROL
     - RW
     - bits 3:0 ORDER_HINT_BITS (0 disables order hints; 9 to 15 are
       stored as 8); bit 8 DIST_EN
   * - 0x00C
     - LAMBDA
     - RW
     - bits 23:0
   * - 0x010
     - CUR_HINT
     - RW
     - bits 7:0, order hint of the current frame
   * - 0x014
     - REF_HINT_0
     - RW
     - order hints of LAST (7:0), LAST2 (15:8), LAST3 (23:16) and GOLDEN
       (31:24)
   * - 0x018
     - REF_HINT_1
     - RW
     - order hints of BWDREF (7:0), ALTREF2 (15:8) and ALTREF (23:16)
   * - 0x01C
     - REF_ENABLE
     - RW
     - bits 6:0, one enable for each reference in AV1 order (bit 0 LAST to
       bit 6 ALTREF). Reset value 0x7F.
   * - 0x100 + 4i
     - REF_RATE[i]
     - RW
     - bits 11:0, i = 0 to 57 (`Reference rates`_)
   * - 0x200 + 4(8c + m)
     - MODE_RATE[c][m]
     - RW
     - bits 11:0, context c and mode m, 0 to 7 each
   * - 0x300 + 4i
     - WT_RATE[i]
     - RW
     - bits 11:0, i = 2 x context + compound_idx, 0 to 11

A core reset sets CONTROL, LAMBDA and the hint registers to 0 and REF_ENABLE
to 0x7F. An AXI reset alone changes none of them. The rate tables have no
reset and must be written before the first block.

REF_ENABLE is new in release 1.4. Release 1.3 answers SLVERR at 0x01C, and
behaves as release 1.4 does with REF_ENABLE at its reset value.

Ordering
--------

These are the cases where requests meet on one address or resource.

1. A bank read and a load to the same bank in one cycle: the read is served
   and the load waits, in order with the loads behind it. A load waits at
   most two cycles for its bank while blocks are scored.
2. A block is scored with the last word written to each of its addresses
   among the words accepted before its command, or in the same cycle as its
   command. The command waits until those words are in the banks.
3. A load for a slot whose block is queued or being scored, accepted after
   that block's command, is held at the head of its load path until the
   block's last bank read. Loads behind it on the same path wait in order.
   The prediction and source paths are separate.
4. Two loads to one address: the later accepted one stands.
5. A configuration write is applied between two blocks, so every candidate
   of a block is scored and selected with one configuration, REF_ENABLE
   included. A write waits from the ``axi_clk`` edge at which its address
   and data have both been accepted until it is applied, or until its
   response if it gets SLVERR. While a write waits, no block starts. While
   no block is being scored, a write is applied within four cycles of its
   acceptance. The apply falls in a core cycle that ends on an ``axi_clk``
   edge, and ``axi_bvalid`` rises at that edge. A read does not see a write
   that has not been applied.
6. An AXI read and write to one register in the same ``axi_clk`` cycle: the
   read returns the value before the write.
7. Results and commands: results leave in command order. A block starts only
   when the result queue has room for its result and the results of the
   blocks already started, so a result is never lost while ``res_ready`` is
   low.

Resets
------

A core reset alone clears the command queue, the slot state, the load paths,
the sequencer, the pipes, the selector, the result queue and the registers
other than the rate tables. Loads that were accepted but not yet written may
or may not be written. Loads accepted before the command of a block whose
result has arrived are in the banks. The bank contents are kept. An AXI
write that was accepted and not yet applied is kept, and is applied after
the core reset ends, before any block starts. Its response then follows.

An AXI reset alone returns the AXI slave to idle and drops a write that has
not been applied, without a response. A write whose apply falls in the same
``axi_clk`` cycle as the reset's assertion may or may not take effect. All
registers keep their values, and scoring goes on.

``pred_ready``, ``src_ready``, ``cmd_ready`` and ``res_valid`` are low in
every cycle in which the core logic is in reset. ``axi_awready``,
``axi_wready`` and ``axi_arready`` are low while either reset is in effect,
and ``axi_bvalid`` and ``axi_rvalid`` while the AXI reset is. An access whose
valid is high in the first cycle after a reset ends is accepted in that cycle
when the logic behind it has room.

Throughput
----------

With two scoring pipes a block takes 2,048 cycles. Blocks follow each other
without a gap while the next command is waiting, its words are loaded, the
result queue has room and no configuration write waits. An applied
configuration write costs at most eight cycles between two blocks, and a
write that gets SLVERR delays a block start by at most two cycles.
