Irkut-CMS design review
=======================

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. R1 to R15 are the findings of that review
and S1 to S6 the cases of a second reading. G1 to G5 are the findings of a
review of the 1.25 GHz grade's budgets, made before its first synthesis.
P1 to P4 are the findings of a review of the fixed footprint of release 1.2,
and Q1 and Q2 those of a review of the rebuilt result queue, made before its
RTL was written. H1 to H4 are the findings of a review of the hold recovery
of release 1.3, made before its runs, and E1 to E4 those of a review of the
reference enable ECO of release 1.4, made before its RTL patch was written.
Every fix below is in the
Irkut-CMS specification or the Irkut-CMS interface document. Bench runs are
named by their ``+test`` value and layout runs by their number in the run
table. Every test and run named here exists and passes on the current
design.

.. list-table::
   :header-rows: 1
   :widths: 5 37 7 29 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - Walking one pair at a time kept a bank busy for 128 to 384 cycles
       running, and a load waiting for it stopped the in-order load path.
       With prediction-major loading only 224 of the 448 words of a block
       landed in time, and a block took 4,096 cycles.
     - serious
     - Pairs are walked in eight couples of bank-disjoint pairs that
       alternate every cycle. A bank is read at most every other cycle, and
       a load waits at most two cycles.
     - ``load_bank_major``, ``load_pred_major`` and ``workload``, each at
       2,048 cycles a block
   * - R2
     - With both resets asserted the cleared divider closed its clock gate.
       The AXI slave saw no edge during reset and left it with unknown
       outputs.
     - serious
     - The gate is held open while both resets are asserted, and the divider
       starts its phase at release.
     - four-state reset simulation, both resets released together, no AXI
       control output unknown
   * - R3
     - The AXI readies could not follow a core reset synchronized on
       ``clk``, so a write could be accepted on the next AXI edge while the
       registers behind it were in reset.
     - serious
     - Reset synchronizers end in a stage that changes only on AXI edges,
       and each ready is gated by the synchronized reset of the logic behind
       it.
     - ``reset_core``, ``reset_axi``
   * - R4
     - With ``res_ready`` low the two-entry result queue overflowed, because
       a block started on one free entry while another block was still in
       flight.
     - serious
     - A block starts only when the free entries outnumber the blocks in
       flight.
     - ``result_stall``
   * - R5
     - A configuration write at a block boundary costed the next block's
       first pair with the old lambda and rates, while jobs already issued
       blended with the new weights.
     - serious
     - Each couple's products are formed in its own cycles from the block's
       configuration, and each job carries its weight.
     - ``config_stream``
   * - R6
     - Hints that wrap (0, 127 and 2 at 7 bits) swapped the weights, and
       with order hints off a distance candidate that cannot be coded could
       win.
     - serious
     - ORDER_HINT_BITS and DIST_EN are registers, distances use
       get_relative_dist, and distance candidates not in effect are never
       selected.
     - ``hints``, ``directed``
   * - R7
     - The weighting context needs each neighbour's compound_idx, which the
       command did not carry.
     - serious
     - The command carries it, and codes an unavailable neighbour in its
       reference fields.
     - ``directed``
   * - R8
     - An RVT clock tree was estimated at about 364 ps of insertion delay,
       over the 350 ps limit.
     - serious
     - The tree is built in LVT, left out of recovery and counted in the
       mix.
     - clock check on the routed tree at SS, TT and FF (run 7: 340.8 ps
       at SS)
   * - R9
     - Channels of 17.75 um less 2 um halos left rows too narrow for taps,
       and the strip east of GOLDEN was 12.75 um.
     - serious
     - Channels are 22 um with 1 um halos, and the macros are flush with the
       core's edges.
     - tap check in the flow's placement and the early sign-off run
   * - R10
     - Separate crossbar selects at two side-by-side pipes put about 2,560
       nets across the middle of the band, more than its horizontal tracks.
     - serious
     - One select and one pair of operand registers feed both pipes, placed
       north and south of it. Crossbar wires may cross the macros on M5 to
       M7.
     - global route without overflow, congestion map in the run record
       (runs 1 and 7)
   * - R11
     - A hand-built trunk leaves gated branches unbalanced, and the plan had
       over 100 gates.
     - serious
     - The tree builder balances the whole tree from the pin, and gates are
       per register group.
     - clock check, skew against 80 ps at SS, TT and FF (run 7: 44.8 ps
       at SS)
   * - R12
     - ``axi_phase`` and ``axi_rst_n`` fell under the 1.1 ns outside budget
       of the ``axi_`` ports, which a core-clock output cannot meet.
     - serious
     - The ports are ``aclk_phase``, from a register at the pin, and
       ``aresetn``. No other port starts with ``axi_``.
     - early sign-off run on the constraints, in CI
   * - R13
     - The mode was the compound mode value less 13, which is four off.
     - minor
     - The mode is YMode less NEAREST_NEARESTMV.
     - ``directed``, NEW_NEWMV on pair 5 as candidate 95
   * - R14
     - Both pipes had their own operand registers and first blend stage for
       the same words.
     - minor
     - Shared, as in R10.
     - R10's runs
   * - R15
     - A single-stage blend was estimated at about 990 ps in RVT at the slow
       corner, over the stage budget.
     - minor
     - The blend has three stages within the six-cycle latency.
     - slow-corner timing after placement, in CI's flow and the early
       sign-off run
   * - S1
     - The weighting bit is the inverse of AV1's compound_idx. Rates written
       in AV1 order charged average candidates the distance rate, and a
       neighbour's weighting fed back as compound_idx got the wrong context.
     - serious
     - compound_idx is 1 - weighting. Weighting rates are indexed by
       compound_idx, and the command's neighbour fields hold AV1 values.
     - ``directed``, unequal weighting rates and compound neighbours of each
       weighting
   * - S2
     - A sharp half-sample filter on a 0 and 1023 pattern gives an
       intermediate of 36,956. Read as signed 16 bits it is -28,580, and the
       blend clips to 0 where AV1 gives 1023.
     - serious
     - A word holds the low 16 bits and is extended to 17 bits with bit 16
       equal to ``s[15] & (s[14] | s[13])``.
     - ``directed``, samples 0x9000 and 0xA000
   * - S3
     - A core reset alone while an accepted AXI write waited for the block
       boundary left the write with no outcome. Dropped, it hangs the bus.
       Applied in reset, it is answered OKAY while lambda stays 0.
     - serious
     - The write is kept through the core reset, applied after it before any
       block starts, and then answered.
     - ``reset_core``
   * - S4
     - A word accepted in the same cycle as its block's command fell under
       neither ordering rule 2 nor 3, so the block could read the old word
       in early couples and the new one later.
     - serious
     - A word accepted in the command's cycle counts as accepted before it.
     - ``ordering``
   * - S5
     - With distance weighting off, candidates still paid a weighting rate
       that AV1 does not code, and its context differs between pairs. With
       lambda 256, rates 900 and 100 and SATDs of 1,000 and 1,500, the worse
       pair won.
     - serious
     - The weighting rate counts only while distance weighting is in effect.
     - ``hints``, ``directed``
   * - S6
     - Holding the divider's gate open while both resets are asserted gave
       AXI edges 1 ns apart, and ``aclk_phase`` stayed high, so a neighbour
       out of reset would step its 2 ns AXI logic every nanosecond.
     - serious
     - ``aclk_phase`` is a register of its own, held low while both resets
       are asserted. The gate stays open inside, where only registers in
       reset are clocked, so that the AXI slave still leaves an unknown
       start.
     - four-state reset run, and ``reset_core``, ``reset_axi`` check
       ``aclk_phase`` in every run
   * - G1
     - The grade's stage budget of 730 ps left out skew, OCV on the clock
       paths and the setup time. Release 1.0's worst path used about 825 ps
       of 1,000 with +24.6 ps of slack, so 0.8 ns leaves about 625 ps, and a
       700 ps path fails by about 75 ps.
     - serious
     - The specification states about 625 ps. Synthesis and placement time
       the grade with 130 ps of setup uncertainty, 100 ps over the
       constraints' 30 ps.
     - the grade's placed and routed timing at SS, and its sign-off setup
       slack, with the margin in the run record
   * - G2
     - Port delays scaled with the clock (320, 360, 400 and 880 ps) gave the
       block 80 to 220 ps that the requirements' figures in picoseconds do
       not, although the neighbour's clock-to-output does not scale.
     - serious
     - The grade keeps 400, 450, 450, 500 ps and 1.1 ns outside, which leaves
       400, 350, 350 and 300 ps and 0.5 ns of AXI inside.
     - sign-off slack in the func mode of ``irkut_cms_1250``
   * - G3
     - With 350 ps inside, ``src_valid`` into the command queue's wait
       register (447 ps inside at 1.0 GHz placement) fails by about 100 ps,
       and the plan had no step for port paths.
     - serious
     - Ports are a class of their own: synthesis and placement margin,
       sizing and Vt first, and a register at the pin only if a report shows
       the need.
     - placed timing by port group in the grade's first placement record,
       and sign-off slack
   * - G4
     - The rate tables are written from the AXI slave and read into its read
       data register in one core cycle, through decode and fanout, so the
       1,471 table endpoints under 200 ps at 1.0 GHz fail at 0.8 ns.
     - serious
     - A write is applied only in a core cycle that ends on an ``axi_clk``
       edge, and both directions get two core cycles. The tables stay beside
       the slave.
     - the sign-off fault ``apply_any_phase`` (the apply's assertion fails
       the bench), and sign-off slack
   * - G5
     - A larger netlist cannot be at 47% starting utilization in the fixed
       outline, so the floorplan check would fail for the grade.
     - minor
     - The grade keeps the 1.0 GHz outline, and its utilization is reported
       and not held to 47%.
     - the grade's floorplan and scan check (``make flow-check-1250``)
   * - P1
     - Ordering ``src_data`` by the source bank's write-data pins, which run
       from bit 0 at y = 203.86 um to bit 255 at 216.10 um on the mirrored
       bank's east face, would put bit 255 at the west end of the north edge,
       the reverse of every other bus, although the bus reaches the bank only
       through three registers.
     - serious
     - Every bus is in plain bit order along its edge, ``src_data``
       included.
     - the footprint check's map order (``make footprint-floorplan``), and
       placed timing of the ``src`` port group in both grades
   * - P2
     - The region table counted 326 north pins and 111 south AXI pins, where
       the port list has 330 and 109.
     - minor
     - The table is corrected, and the map's script counts the ports from
       the RTL and stops on a port that no group or two groups take.
     - ``make footprint-faults``: the script stops on a port list with
       ``aclk_phase`` left out
   * - P3
     - The placer drew M7 pins 70 nm deep where the abstract that it copied
       had 69 nm, so a check against a map at the minimum-area depth would
       fail by 1 nm on every M7 pin.
     - minor
     - The map gives each pin its width and depth on the 1 nm grid, and the
       floorplan creates each pin at exactly that size.
     - the footprint check on both grades' floorplans, final DEFs and
       hand-off abstracts
   * - P4
     - A plain register at a handshake pin breaks valid/ready. A registered
       ``res_ready`` keeps ``res_valid`` high one cycle longer with the same
       word, and a registered input valid lets the load path take a third
       word.
     - minor
     - A register at a handshake pin is a full two-entry skid buffer, and a
       plain register goes only on a data bit whose valid is registered with
       it.
     - the released testbench, unchanged, on any port so changed (no port
       needed one in release 1.2)
   * - Q1
     - With one read pointer selecting the result word, the pointer drives
       about 52 loads through a buffer tree, then the multiplexer and the
       port buffer. At 1.25 GHz that takes about 240 ps of the 252 ps left
       inside the block after uncertainty and OCV, so the ``res_data``
       outputs fail at placement with its extra margin.
     - serious
     - The read pointer is kept in six equal registers, one for each byte of
       ``res_data``, and ``res_valid`` is taken from either valid bit, since
       the head entry is valid whenever any entry is.
     - the queue's assertions that the copies agree and that the head is
       valid, in every bench run, and the ``res_data`` output paths at SS in
       both grades' sign-off
   * - Q2
     - After the only word is taken, the read pointer names an entry that was
       never written, so ``res_data`` is unknown while ``res_valid`` is low,
       where the old queue kept showing the last word.
     - minor
     - ``res_data`` is specified only while ``res_valid`` is high, and is not
       a control output of the four-state reset run.
     - the released testbench, unchanged, and the four-state reset run
   * - H1
     - With the macros 70 ps ahead of the latest register at SS, they lead
       their launching channel registers by about 30 ps at FF. A pin needs
       50 ps of hold and 10 ps of uncertainty against about 25 ps of
       clock-to-output, plus about 2 ps of OCV on the unshared clock and the
       ECO's 5 ps, so each of the 2,126 live pins stays about 12 ps short
       and takes one cell. A target of 500 would need about 95 ps of lead at
       SS, over the 80 ps skew limit.
     - serious
     - The SRAM-pin budget is one cell for each live pin, fewer where the
       lead clears a pin. Each macro's clock source is chosen by its FF
       arrival against its own launching registers.
     - the clock check's macro arrivals at SS, TT and FF, and the hold
       report's SRAM-pin class, in both grades
   * - H2
     - The port margin covers a reference register for the input delays
       that the sign-off timer picks up to 10 ps from the flow's. It is one
       value for the database, which a new tree or ECO can move, so a margin
       set near a sample of 4 ps would leave up to 1,914 port ends about
       6 ps short in sign-off. The SRAM pins' difference was measured with
       the macros at a leaf and changes once their clocks split higher in
       the tree.
     - serious
     - The port margin stays at least 10 ps above the ECO's own. The other
       margins take the largest difference seen plus a guard, measured
       again on the first routed layout of release 1.3. Each grade ends
       with its hold timed by the sign-off timer and any short end padded
       by the ECO.
     - sign-off hold at FF in both modes of both grades, and the margin
       table in the specification
   * - H3
     - A total of 3,000 hold cells cannot be met in the 1.25 GHz grade: its
       port, register and scan-link classes alone hold 3,493 cells, and
       margins are the only lever on them, the port margin bounded below.
     - serious
     - Each class gets a budget derived before the runs, and the totals
       (4,000 at 1.0 GHz, 4,800 at 1.25 GHz) are their sum.
     - the hold report's counts by class beside the budgets in the release
       record
   * - H4
     - A padded path classed by its start would count a path from a channel
       register into a macro, or a scan link, as a register's, and release
       1.2's SRAM-pin and scan-link figures could not be reproduced.
     - minor
     - A path is classed by its end (SRAM input, scan input, output port),
       then a path from an input port is a port's, and the rest are the
       registers'.
     - the hold report on a rebuild of release 1.2, which gives that
       release's counts in both grades
   * - E1
     - A mask taken where a block's first candidates reach the selector is
       still the old value in the cycle that candidates 0 and 1 of the next
       block arrive, because the taking register loads in that very cycle.
       A write of 0 applied between blocks N and N+1 would then let one of
       them win, and block N+1 would return its cost instead of all ones.
       Reading the register in the selector would judge the last candidates
       of block N, which arrive after the boundary, with the new mask. A
       random write in mid-block would rarely show either.
     - serious
     - The sequencer takes the mask at block start, beside the
       distance-weighting enable, and each job carries its own enable bit
       to the selector.
     - two directed bench runs on the patched RTL: block N's winner among
       its last candidates disabled by a write applied at the boundary,
       and a mask change between back-to-back blocks with the new block's
       best candidate at index 0 or 1
   * - E2
     - The ECO had setup and hold repair but no Vt recovery, while the Vt
       mix is judged on the final routed database, now the ECO's. LVT
       decode and repair cells, or LVT swaps on new paths, lower the RVT
       share with nothing to restore it. Release 1.3 stands at 96.0% and
       92.5% RVT, so a few hundred cells cannot bring it near 35%, but the
       target must be measured where it is judged.
     - minor
     - New logic is built in RVT, takes a faster flavour only where setup
       needs it, and the ECO ends with a recovery by in-place swaps. The
       ECO levels' targets hold SLVT and RVT on the ECO database.
     - the Vt report of each grade's ECO database before and after its
       recovery
   * - E3
     - The targets asked for every level in one ``make signoff`` run, while
       the plan kept the 1.25 GHz grade under a target of its own, so no
       single run could show it.
     - minor
     - ``make signoff`` rebuilds and signs off the base and ECO levels of
       both grades side by side. Each grade's own targets stay for daily
       work.
     - the release run of ``make signoff`` from a clean checkout (run 51)
   * - E4
     - Stitching each new flop into its nearest chain puts the new
       registers, which are placed together, on one or two chains, so one
       chain grows by seven to fourteen flops and the chains are no longer
       balanced.
     - minor
     - The new flops are handed to the chains in turn, each at its chain's
       nearest link, so that the lengths differ by at most one.
     - the floorplan and scan check's chain lengths and the scan shift
       simulation on each grade's ECO database
