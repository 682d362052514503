Clean rebuild and the surviving mutants
=======================================

``make signoff`` was run as one command in a fresh clone of commit 60d9e49,
with an empty build folder (run 10). It synthesized the RTL, built the
layout with the hold ECO and Vt recovery, measured the clock tree, shifted a
pattern through every chain on the placed and final netlists, ran the
four-state reset simulation, wrote and checked the hand-off views, and ran
the whole sign-off with eight jobs. Synthesis and layout took 6 minutes, the
project's checks and views 2 minutes, and the sign-off 49 minutes.

The layout came out the same as run 9, which was built in a working
checkout: 62,098 cells, 97.0% RVT after recovery, and the same clock figures
(349.0 ps of insertion and 71.4 ps of skew at SS). Every figure that run 9
recorded in ``runs/signoff.csv`` was measured again unchanged, so the record
check passed::

    clk      sinks  15393  insertion  349.0 ps (limit 350)  earliest  277.6 ps  skew  71.4 ps (limit 80)
    scan_shift: PASS build/flow/6_final.v
    x_reset: pass
    handoff: 0 failures
    PASS  mutants      2 of 2 items passed, 2892 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irkut_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Surviving mutants
-----------------

Three mutants in the control draw survived runs 9 and 10 (17 caught, 2 set
aside, 3 survived, against a bar of 14 of 20). Each was worked through
against the interface document, and each was run beside the unmutated RTL on
the bench's own stimulus with every output compared in every cycle. That
comparison is not part of the project. Two tests were then added to the
``reset_core`` run to reach the cases where the mutants act.

Mutant 97 holds the sequencer's couple start out of reset. It differs only
when a core reset starts in the cycle after a couple's first decode, and
then only ``couple_start`` is 1 for that cycle. Every other register that
reads it gives the reset priority, except the rate unit's pair registers,
which the next couple start writes again 62 cycles before their products are
formed. The new reset sweep resets the core on twelve consecutive cycles
around the start of a block's second couple, each with a LAMBDA write
waiting and a checked block after it, and one of the twelve resets lands on
that cycle. No output differs.

Mutant 99 sets the source path's write stage valid at reset. After the reset
the stage writes its held word to its held address, before any new load can
reach the bank. If that word was already written, the bank holds it already.
It differs only when the unmutated RTL lost that word to the reset, and the
interface allows a word that was accepted but not yet written at a core
reset to be written or not. The new test resets the core while source words
stream in and then scores that slot without a reload: the unmutated RTL
loses two words and the mutant one, the results differ, and the bench
accepts both, as it must.

Mutant 102 inverts the rate unit's wait flag. The couple's products then
start later, and a second start comes before the next couple, which the next
couple start cancels. Bank reads never wait, so the walk never stalls and
these times are fixed, counted in cycles from the couple start:

.. list-table::
   :header-rows: 1

   * - Event
     - RTL
     - Mutant 102
   * - products start
     - 63
     - 125
   * - last product store written
     - 176
     - 238
   * - the couple's completions
     - 255 to 269
     - 255 to 269
   * - second start
     - none
     - 252
   * - its first product store written
     - none
     - 275

The second start's first write comes 6 cycles after the couple's last
completion, and every couple writes all its product stores again before its
own first completion. The side-by-side comparison ran 48 blocks with gaps of
0 to 117 cycles and of 200 to 900 cycles after each result, with LAMBDA and
rate table writes between blocks, and no output differed. No test was added
for it.

With the two new tests in the bench (commit a786246), ``make signoff`` was
run again in another fresh clone (run 11, 53 minutes in all). The layout's
DEF was byte for byte that of run 10, every recorded figure was measured
again unchanged, and the sign-off passed with the same three survivors::

    PASS  bench        15 of 15 items passed, 1026 s
    PASS  coverage     3 of 3 items passed, 1118 s
    PASS  gatesim      24 of 24 items passed, 1934 s
    PASS  mutants      2 of 2 items passed, 2725 s
    SIGNOFF PASS irkut_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The three stay survivors: none of them changes what the ports show within
the interface's rules. The bench still takes every load after the newest
finished command as possibly lost at a core reset, because the interface
gives no bound on how long a write takes after it is accepted.

What the sign-off left uncovered
--------------------------------

The sign-off's notes on runs 10 and 11 name what it did not judge. Its
equivalence of the final netlist against the RTL is not a full proof: 17 of
48,657 compare points, bits of pipe 0's absolute-sum rows, rest on 20,000
random cycles. The project's own equivalence run in CI is a full proof, but
of the placed netlist, before the tree, routing, ECO and recovery. Both
compare with ``scan_en`` at 0 and leave the scan outputs out, which the scan
shift simulation covers. The DRC deck ran on 135 of the die's 672 windows
(another seed draws others), and 127,582 markers in 13 rules that stock
blocks also break were not judged. The kit has no LVS deck, so LVS traced
the metal and vias to the cells' pins and extracted no device. The SRAMs
have no layout, and DRC and LVS took them as their LEF pins. The crossing
check did not search the shift mode.
