Release 1.5: the write hold ECO
===============================

Release 1.5 holds block starts from the ``axi_clk`` edge that accepts a
configuration write, as the interface document's rule 5 of section
Ordering requires. It is a second functional change in the ECO level of
each grade, made by the same stage on release 1.3's routed database
(specification, section Write hold ECO). Slack is at SS for setup and at FF
for hold, with 5% OCV and 30/10 ps of uncertainty, from the flow's timer
unless marked as the sign-off timer's.

The fault
---------

In releases 1.3 and 1.4 the sequencer's start term read the slave's write
request, which the slave raises at the ``axi_clk`` edge after the one that
accepts the write. A block could therefore start at either of the two core
edges after the acceptance and be scored without the write, and a write
accepted while blocks streamed was applied a whole block later. The bench
did not see it: it checked a block against the writes accepted before its
command's edge, and in a stream the command comes a block ahead of the
start.

The patched bench (``eco/write_hold/tb.patch``) checks every block against
the writes accepted at or before its command's edge, and its new test bounds
each block's start from the result edges and checks the exact
configuration. On the release 1.4 RTL, with the reference enable patches
alone, its run fails with 20 errors in each pipe configuration, among them::

    ERROR edge 235813 [command at the write's edge + 0]: write_hold_idle seed 1: block 1, command 0 cycles after a LAMBDA write's acceptance, was costed with the earlier LAMBDA 1000: seen index 76 cost 15900952, expected index 17 cost 2915620 with LAMBDA 4
    ERROR edge 238366 [command at the write's edge + 1]: write_hold_idle seed 1: block 2, command 1 cycles after a LAMBDA write's acceptance, was costed with the earlier LAMBDA 1000: seen index 199 cost 15361072, expected index 129 cost 3909812 with LAMBDA 4
    ERROR edge 276532 [check]: write_hold_burst seed 1: block 5 started at edge 266140 or later, but the write of 0xe5000002 to 0x00c accepted at edge 266139 was applied at edge 268191, after that start
    ERROR edge 276532 [check]: write_hold_burst seed 1: no block started after burst 1, whose first write was answered at edge 276457

With the repair every run passes in both configurations, and the bursts of
10 and 11 writes cost 79 and 88 cycles, eight a write at most. The
sign-off configurations plant the old start term as the fault
``start_without_hold``, which the bench must catch.

Runs that failed, and what followed
-----------------------------------

Run 53 took the hold from the three slave registers that describe an
accepted write (``address_full``, ``data_full``, ``response_valid``), ORed
into the start logic's load of the request by three gates. The start logic
and the request's register sit at about (50, 70) um, and the three
registers by the AXI pins at about (40, 3) um. In the 1.25 GHz grade the
64 ``command_queue.head_command`` registers, which load at a block start,
fell to -246.4 ps, and after 54 swaps to faster flavours they stayed at
-9.7 ps with the new gates in SLVT, so the hold ECO stopped on setup::

    eco: command_queue.head_command[6]$_DFF_P_/D at -246.4 ps, floor 26.2
    eco: eco_write_hold_start_0/Y AND2x2_ASAP7_75t_SL setup -9.7 hold 149.8
    eco: func misses after the round, setup -9.7 hold 7.2 ps

The 1.0 GHz grade routed at +20.6 ps on the same path, within its margin.
The RTL patch was changed to a register copy, ``write_held``, which loads
the next state of the three registers, and the script now places it on the
request's register. The start logic reads it as it read the request.

Run 54 (working tree of 452d1d0 with the bench patch in progress) built
both grades' ECO databases with the register copy, ran the ECO checks on
both (flow check, hold report, the patched netlist's equivalence with the
patched RTL, the final netlist's with the patched netlist, clock check,
scan shift, four-state reset, hand-off, footprint) and the sign-off
command's slack and electrical checks. Every check passed:

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 GHz
     - 1.25 GHz
   * - cells added by the script (write hold, link buffers)
     - 206 (3, 34)
     - 208 (3, 36)
   * - hold cells of the ECO (shift, scan links)
     - 3
     - 3
   * - new register's next state, before and after swaps
     - +310.7 ps
     - -20.0 ps, then +46.3 ps
   * - setup and hold at SS and FF (sign-off, slack check)
     - +26.6, +4.5 ps
     - +15.3, +6.0 ps

The script's checks of the start load were seen to fail once on a bad
input: run on the ECO database itself, where the start no longer reads the
request, the stage stopped with ``eco: no load of the write request
reaches the block start``, and on the release 1.3 database it found the
load ``_08020_/A1`` with 92 ends behind it.

What the script changed
-----------------------

The ECO level now adds 209 cells in the 1.0 GHz grade and 211 in the 1.25
GHz grade (400 at most): the reference enable's 169 cells other than link
buffers, the write hold's three, 34 and 36 link buffers for the 33 new
flops, and 3 hold cells in each grade, all on scan links in the shift mode.
The 1.0 GHz grade's two AXI port ends that release 1.4 padded now clear
their margin. In the 1.0 GHz grade two base cells took a faster flavour
(setup was at the margin before the change) and in the 1.25 GHz grade the
recovery left 7 of 46 resized base cells faster than before. The new
register sits 3.7 um (1.0 GHz) and 18.4 um (1.25 GHz) from its clock leaf
driver on the divider's tree, and joined chain 2 in both grades, with a
buffer at each end of its link.

The release run
---------------

Run 55 was ``make release`` in a fresh clone of d1d154f beside the
checkout's lock, in 4,519 s (1 hour 15 minutes). It rebuilt the release
1.3 bases to their release DEFs (MD5 ``98c3c4aa80f683f028f475b2b6fdb8c0``
and ``f7aee1905398c6e3a82343a57a14aef7``) and the ECO databases to run 54's
(``518f7b9dabb21bb60f456ec4b6f8d619`` and
``cf4a06c0d32a6e17020f69afea7b7ce7``), ran every project check on each
level, the patched bench with two pipes and with one (24 runs, 0 failed),
and the sign-off command with the release bars::

    SIGNOFF PASS irkut_cms: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS irkut_cms_1250: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS irkut_cms_ref_enable: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS irkut_cms_1250_ref_enable: 31 passed; not applicable: antenna, rebuilt, levels
    PASS  frozen       7 of 7 items passed        (note: clock_tree: frozen.except allows 33 changes)
    PASS  faults       2 of 2 items passed        (apply_any_phase, start_without_hold)
    footprint: 0 failed                           (four LEFs and release 1.2's, 6,431 lines)

The mutant check passed at both ECO levels with three control survivors,
the same three sites as in release 1.4 (``sequencer.couple_start``'s reset,
``source_path.stage_valid``'s reset value and ``rate.waiting``), now
numbered 98, 100 and 103. The worst hold end of the 1.0 GHz ECO in
sign-off is the reference enable's scan link from
``sequencer.issue_enabled`` to ``prediction_bank[5].bank.read_data[197]``,
at +4.5 ps (+3.3 ps in release 1.4).

.. list-table:: Before (release 1.4, run 51) and after (run 55)
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.4
     - 1.0 GHz, 1.5
     - 1.25 GHz, 1.4
     - 1.25 GHz, 1.5
   * - cells added, removed, resized, moved
     - 210, 0, 0, 0
     - 209, 0, 2, 0
     - 209, 0, 7, 0
     - 211, 0, 7, 0
   * - nets rerouted
     - 448
     - 450
     - 416
     - 424
   * - setup at SS, functional and shift (sign-off)
     - +26.6, +411.6 ps
     - +26.6, +411.6 ps
     - +15.9, +405.2 ps
     - +15.3, +405.1 ps
   * - hold at FF, functional and shift (sign-off)
     - +3.3, +3.3 ps
     - +4.5, +4.5 ps
     - +6.0, +6.0 ps
     - +6.0, +6.0 ps
   * - standard cells and area
     - 55,313, 9,561.1 um2
     - 55,312, 9,561.3 um2
     - 56,641, 9,750.3 um2
     - 56,643, 9,750.7 um2
   * - RVT and SLVT after recovery
     - 96.00%, 0.53%
     - 96.00%, 0.53%
     - 92.52%, 0.88%
     - 92.52%, 0.88%
   * - workload power (sign-off), TT leakage of the standard cells
     - 91.67 mW, 13.3 uW
     - 91.67 mW, 13.3 uW
     - 116.07 mW, 20.1 uW
     - 116.07 mW, 20.1 uW
   * - hold and delay cells (hold report)
     - 2,513
     - 2,510
     - 2,997
     - 2,997

CI (``.ci/run`` with an empty ``HOME`` and a plain ``PATH``, in a fresh
clone of d1d154f, niced beside run 55) passed in 915 s.

Not checked
-----------

* The bench's one-pipe build runs outside the sign-off command, which runs
  the two-pipe design only.
* The write hold test bounds each block's start from the result edges, and
  that bound is loose by the pipeline's latency, about 20 cycles.
* Three pipes were not built.
* Release 1.4's and 1.3's limitations stand (release notes): the SRAM
  models are typical only, DRC ran on 135 of 672 windows, and there is no
  device-level LVS.

.. image:: images/run55_layout.png
   :width: 400
   :alt: routed 1.0 GHz ECO layout of run 55

.. image:: images/run55_1250_layout.png
   :width: 400
   :alt: routed 1.25 GHz ECO layout of run 55
