Release 1.4: the reference enable ECO
=====================================

Release 1.4 adds ``REF_ENABLE`` at 0x01C as a functional ECO on the routed
and signed-off release 1.3 database of each grade. The RTL under ``rtl/``
and the flow of release 1.3 are unchanged, and the change stands in
``eco/ref_enable`` as patches to a copy of the RTL, the testbench and the
reference model, and in ``flow/eco_ref_enable.tcl`` as a script on the
database (specification, section Reference enable ECO). Slack is at SS for
setup and at FF for hold, with 5% OCV and 30/10 ps of uncertainty, from the
flow's timer unless marked as the sign-off timer's.

The base
--------

Each grade's base is release 1.3 as ``make layout`` rebuilds it. The
development runs used the databases of the release 1.3 release run (runs 42
and 43), whose final DEFs have the MD5 sums
``98c3c4aa80f683f028f475b2b6fdb8c0`` (1.0 GHz) and
``f7aee1905398c6e3a82343a57a14aef7`` (1.25 GHz), the sums of release 1.3.

The change, as first derived
----------------------------

The patched RTL keeps every release 1.3 register under its name and adds
30 registers: the seven bits of the register, the block's mask in the
sequencer, and a job enable bit that follows each job through five
sequencer and eleven lane stages to the selector (review finding E1). The
netlist change was written before the first layout run as 149 cells: the
30 scan flops and 119 gates, with the decode on the slave's address
registers and an OR gate on each of pipe 0's 48 key inputs.

Runs that failed, and what followed
-----------------------------------

Runs 44 to 47 were made from the working tree while the script was
written, on copies of the release databases, each to the routed ECO
database and some to the sign-off command's checks.

* The first layouts (149 cells) lost setup in three places. In the 1.0 GHz
  grade a new flop's scan link of 31 um hung on a crossbar register's
  output raised its slew to 133 ps, and the path to ``lane.difference[34]``
  fell to -22.1 ps. In the 1.25 GHz grade the OR gate on a key input left
  ``select.cost_key[30]`` at +1.5 ps even in SLVT, where the sign-off timer
  had read +26.6 ps before the change. The write decode loaded each address
  register's output with 3.7 fF more, which slowed it by 29 ps and left
  ``config_registers.cfg_ref_hint[16]`` at -18.5 ps (+26.8 before). Seven
  new sinks on one leaf of the configuration registers' clock delayed that
  leaf and cost the paths it launches up to 10 ps.

  Pipe 0's key registers now load all ones through their scan multiplexer,
  so the sum's path to D has no new gate. The address is compared at the
  AXI ports into two new flags (``write_target`` and ``read_target``), so
  the address registers take no load, and the RTL patch was changed to
  match. A scan link longer than 15 um is buffered at both ends, and a new
  register takes the leaf with the fewest new sinks within 40 um of the
  nearest.
* The block mask's clock gate has a single leaf, which stopped the first
  rule that capped the new sinks a leaf. The rule was changed as above.
* The job enable, taken at first after the hold cells on ``read_banks`` D
  and driven by an RVT gate over 6.6 fF, missed the 40 ps setup margin of
  the 1.25 GHz grade by 90 ps. Loading the core reset at its register made
  ``res_valid`` lose 28 ps. The enable now starts from the logic ahead of the
  hold cells, and a signal with a buffer tree is taken from the copy of the
  same polarity whose driver has the most slack.
* The sign-off command could not read the first ECO netlist: a net and a
  cell were both named ``eco_ref_enable_dist_masked``. Nets are now named
  apart from cells.
* The second sign-off of both grades passed equivalence, the RTL check and
  slack, and failed three items. The clock tree had 32 added sinks, the new
  registers, which are now listed under ``except``. 37 pins (1.0 GHz) and 24
  (1.25 GHz) broke the 320 ps slew limit on ``scan_en`` nets, because a new
  flop took ``scan_en`` from the next flop of a distant link, and it now
  takes it from the nearest flop whose net has no new load yet. 21 and 16
  AXI ports met logic with no buffer, because their input buffers had
  been sized to delay cells and the flags were hung on the ports, and the
  ports are now read after the delay cell too.
* The project's equivalence check of the ECO's final netlist against the
  patched RTL found no relation between the registers within 900 s, with
  the patched synthesis's hints and with release 1.3's. Compared with the
  patched synthesized netlist register by register, the final netlist
  differed only in the new register's next state where its clock gate is
  shut. The load now takes the gate's enable, and the check is two proofs,
  each a pass: the final netlist against the patched synthesized netlist,
  register by register, in 15 s, and that netlist against the patched RTL.
* The floorplan and scan check and the scan shift simulation's trace of the
  chains stopped at the OR gates on the key registers' links. Both now
  follow such a gate when its other input is ``scan_en`` inverted, and both
  were seen to fail when that input was moved to a functional net.
* An edit of the tools' make include changed the synthesis stamp, so
  synthesis ran again with a netlist equal to the old one, and the date-based
  layout stages then started anew in the working build. The floorplan and
  placement came out byte for byte as before and the tree stage was stopped.

What the script changed
-----------------------

The final script adds 204 cells in the 1.0 GHz grade and 206 in the 1.25
GHz grade before hold repair: 32 scan flops, the gates of the flags, the
responses, the register, the mask, the job enable and the key mask, and 35
and 37 link buffers. It reroutes 393 and 398 nets. The release's hold ECO
adds 6 and 3 delay cells. In the 1.0 GHz grade they pad four scan links,
three of them at new flops, and the AXI port ends ``axi_wdata[3]`` and
``axi_araddr[1]``, each up to 0.1 ps short of its 16 ps margin. In the 1.25
GHz grade they pad three scan links at new flops. Setup needed
no swap in the 1.0 GHz grade. In the 1.25 GHz grade 630 ends were already
under the 40 ps setup margin before the change, and 56 cells on paths that
the change slowed took a faster flavour in place, 49 of them cells of the
base. The ECO's recovery then put 43 of the 54 new or swapped cells in LVT
or SLVT back to RVT.

.. list-table:: Cells of the ECO
   :header-rows: 1

   * - Grade
     - added by the script
     - hold cells
     - cells after
     - area um2 after
   * - 1.0 GHz
     - 204
     - 6
     - 55,313 (was 55,103)
     - 9,561.1 (was 9,535.2)
   * - 1.25 GHz
     - 206
     - 3
     - 56,641 (was 56,432)
     - 9,750.3 (was 9,724.5)

The new flops went to the chains in turn, and the chains hold 1,940 and
1,941 flops in both grades (was 1,936 and 1,937).

Record runs
-----------

Runs 48 and 49 were ``make eco-layout`` and ``make eco-checks`` in a
working build, on release 1.3's databases (final DEF MD5 sums as above),
then the sign-off command with ``--record`` on each ECO level. They were
made on an earlier machine of the same kind, whose commits were lost when
it was replaced. Their files were committed again as c0ea634 to 76a3c50,
and the release run below rebuilt both ECO databases from them byte for
byte. Both gave SIGNOFF PASS: 30 checks passed, and antenna, rebuilt,
levels and record had nothing to judge. Every project check passed on both
ECO databases: the floorplan and scan check, the hold report, the clock
check at SS, TT and FF, the scan shift simulation through all eight chains,
the four-state reset run of the patched RTL, both equivalence proofs, the
hand-off views and their checks, and the footprint check (each LEF equal
line for line to release 1.2's, 6,431 lines). The final ECO DEFs have the
MD5 sums ``04e9bbf91c9668eba53ef2e2341afe68`` (1.0 GHz) and
``e209235bec752f0e5fe72e9fea2efb87`` (1.25 GHz).

::

    irkut_cms_ref_enable       SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, record
    irkut_cms_1250_ref_enable  SIGNOFF PASS: 30 passed; not applicable: antenna, rebuilt, levels, record
    frozen (both): 7 of 7 items passed; goals: cells_moved 0 (max 0), cells_added 210 and 209 (max 400)

.. list-table:: Before (release 1.3, runs 42 and 43) and after (runs 48 and 49)
   :header-rows: 1

   * - Figure
     - 1.0 GHz, 1.3
     - 1.0 GHz, 1.4
     - 1.25 GHz, 1.3
     - 1.25 GHz, 1.4
   * - cells added, removed, resized, moved (sign-off)
     - 
     - 210, 0, 0, 0
     - 
     - 209, 0, 7, 0
   * - nets rerouted (sign-off)
     - 
     - 448
     - 
     - 416
   * - setup at SS, functional and shift (sign-off)
     - +26.6, +411.6 ps
     - +26.6, +411.6 ps
     - +15.9, +405.5 ps
     - +15.9, +405.2 ps
   * - hold at FF, functional and shift (sign-off)
     - +5.6, +5.6 ps
     - +3.3, +3.3 ps
     - +6.0, +6.0 ps
     - +6.0, +6.0 ps
   * - standard cells, routed
     - 55,103
     - 55,313
     - 56,432
     - 56,641
   * - standard-cell area
     - 9,535.2 um2
     - 9,561.1 um2
     - 9,724.5 um2
     - 9,750.3 um2
   * - RVT, SLVT share (ECO: before and after its recovery)
     - 95.99%, 0.54%
     - 96.00%, 0.53% both
     - 92.51%, 0.88%
     - 92.44% and 92.52%, 0.88%
   * - leakage at TT of the standard cells
     - 13.3 uW
     - 13.3 uW
     - 20.0 uW
     - 20.1 uW
   * - workload power (sign-off)
     - 91.63 mW
     - 91.67 mW
     - 116.01 mW
     - 116.07 mW
   * - clock insertion SS, TT, FF; skew SS, TT, FF
     - 333.5, 254.9, 212.2; 49.4, 37.5, 32.4 ps
     - 333.4, 254.8, 212.2; 49.4, 37.5, 32.4 ps
     - 340.1, 264.5, 222.4; 51.1, 40.3, 35.1 ps
     - 340.1, 264.5, 222.4; 51.1, 40.3, 35.1 ps
   * - hold and delay cells (hold report)
     - 2,507
     - 2,513
     - 2,994
     - 2,997

The worst hold end of the 1.0 GHz ECO in sign-off is a new scan link, from
``sequencer.issue_enabled`` to ``prediction_bank[5].bank.read_data[197]``,
at +3.3 ps, where the flow read it at its 6 ps margin. The worst setup
paths of both grades are release 1.3's.

The release run
---------------

``make release`` was first started on the earlier machine (run 50). It
rebuilt both bases and both ECO databases to the DEFs above, and stopped in
its base sign-offs when that machine was replaced.

Run 51 was ``make release`` in a fresh clone of 76a3c50 on the new machine,
with the release bars: the four levels side by side, each with its
project checks, then the footprint check of all four LEFs against release
1.2's. It rebuilt the bases to release 1.3's final DEFs
(``98c3c4aa80f683f028f475b2b6fdb8c0`` and
``f7aee1905398c6e3a82343a57a14aef7``) and the ECO databases to those of
runs 48 and 49 (``04e9bbf91c9668eba53ef2e2341afe68`` and
``e209235bec752f0e5fe72e9fea2efb87``), byte for byte, and every level gave
SIGNOFF PASS (routed pictures of both ECO layouts below)::

    irkut_cms                  SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    irkut_cms_1250             SIGNOFF PASS: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    irkut_cms_ref_enable       SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, levels
    irkut_cms_1250_ref_enable  SIGNOFF PASS: 31 passed; not applicable: antenna, rebuilt, levels
    frozen (both ECO levels): 7 of 7 items passed; goals: cells_moved 0 (at most 0),
        cells_added 210 and 209 (at most 400), setup 0.026592 and 0.015855 ns (at least 0.0216 and 0.0109)
    footprint: four LEFs and release 1.2's equal line for line (6431 lines), 0 failed

The ECO levels now pass ``record`` too (19 of 19 items, against the
figures of runs 48 and 49 in ``runs/signoff.csv``), which had nothing to
judge in runs 48 and 49. Every figure that ``runs/signoff.csv`` keeps for
the four levels (from runs 42, 43, 48 and 49) came out equal to the six
digits kept there. The sustained workload with a mask written between blocks measured
2,048 cycles a block, and 2,056 for a block that follows an applied write,
within the eight cycles that the interface allows a configuration write.

The whole run took 1 hour 42 minutes: the four layouts 8 minutes, the base
sign-offs at three jobs beside the ECO's checks 55 minutes, and the ECO
sign-offs at six jobs 37 minutes. Release 1.4 is tagged ``v1.4`` on the commit that records this run. CI (``.ci/run`` with
an empty HOME and a plain PATH, in a fresh clone of 76a3c50, beside the
release run) passed in 19 minutes 23 seconds.

Run 52 was ``make signoff`` in a fresh clone of fae78ec, the commit that
first recorded run 51 and differs from 76a3c50 only in records, documents
and pictures. It rebuilt the same four final DEFs byte for byte, every
level gave SIGNOFF PASS (30, 30, 31 and 31 checks passed), the project's
checks and the footprint check of the four LEFs passed, and every sign-off
figure equalled run 51's but for the bench's simulation time. It took 1
hour 52 minutes.

Not checked or weak
-------------------

* The ECO's final netlist is proved equal to the patched RTL in two steps,
  since the direct proof found no relation within its budget.
* Hold at FF in the 1.0 GHz ECO is +3.3 ps in sign-off, at a new scan
  link that the flow read at its 6 ps margin.
* Pipe 0's key registers take the mask through their scan multiplexer, so
  their SE pins carry a functional signal in capture mode.
* The layout stages are redone by date, not by content.
* Release 1.3's own limitations stand (integration notes, section Known
  limitations): the SRAM models are typical only, DRC ran on 135 of 672
  windows, and there is no device-level LVS.

.. image:: images/run51_layout.png
   :width: 400
   :alt: routed 1.0 GHz ECO layout of run 51

.. image:: images/run51_1250_layout.png
   :width: 400
   :alt: routed 1.25 GHz ECO layout of run 51
