Scan chains ordered by clock leaf
=================================

Run 12 routed 62,508 cells where synthesis gave 46,093, and 9,522 of them
were hold and delay cells. Counted by the kind of path that each one pads
(``make hold-report``, on the final database), 4,384 sat on scan links. The
chains were stitched by location after the first global placement, before
the clock tree existed, so 8,059 of the 15,479 links joined two flops on
different leaves of the tree. A link is a bare wire from QN to SI, and its
hold slack at FF is the clock-to-output less the hold time, the 10 ps
uncertainty and the amount by which the capturing flop is clocked later.
Within one leaf that amount is a few ps, and 25 of the 7,420 links inside a
leaf needed a delay cell. Between leaves it reaches the skew, and 3,463 of
the 8,059 links between leaves needed 4,415 cells. Links whose capturing
leaf was clocked up to 8 ps earlier by the placement estimate still needed
cells in about a third of cases, so the estimate of a leaf's arrival only
ranks leaves and does not make a crossing safe.

Fix
---

The clock tree stage now stitches the chains again once the tree is built,
before any hold repair (``flow/scan_flops.tcl``, ``flow/scan_chains.py
--by-leaf``, ``flow/scan_restitch.tcl``). Each flop is grouped under the
cell that drives its clock pin, a leaf buffer or the clock gate of a gated
branch, which gives 376 leaves. The leaves are cut west to east into eight
chains of 1,935 or 1,936 flops. Within a chain the leaves follow in falling
arrival, taking the nearest among those within 2 ps of the latest one left,
the chain opens on the leaf nearest its ``scan_in`` pin and closes on the
earlier-clocked leaf nearest its ``scan_out`` pin, and within a leaf each
flop is followed by the nearest one. A chain crosses between leaves once
per leaf it holds, 375 times in all, against 8,059 before. No chain ends on
a synchronizer's first stage or on a flop whose output drives more than
four loads or an output port. The chain definitions of the final order are
written by the clock tree stage and handed off.

The restitch keeps each chain's head net from ``scan_in`` and moves only
the input of the port buffer in front of ``scan_out``. A first version
followed the old tail back through any cell to the flop, and where repair
had put a buffer there that also drove functional loads, it moved that
buffer's input and broke the function. The equivalence proof of the final
netlist, which ``make signoff`` now runs, found it (``NOT-EQUIVALENT``, a
difference at ``axi_rdata[22]``), and the repaired script passed it.

Run 13 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
e0700d4, which is the first commit with the new order.

Before and after
----------------

Hold and delay cells are counted by ``make hold-report`` on the final
database (``scripts/hold_cells.tcl``). A cell counts as a scan link if its
run of hold cells ends on an SI pin, then SRAM pins, then ports (a port or
a port buffer at either end), and else as register to register. Delay cells
that repair used as buffers count too.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Run 12
     - Run 13
   * - hold and delay cells on scan links
     - 4,384
     - 149
   * - on SRAM pins
     - 2,973
     - 3,041
   * - at ports
     - 1,869
     - 2,111
   * - register to register
     - 296
     - 386
   * - all hold and delay cells
     - 9,522
     - 5,687
   * - cells after routing, ECO and recovery
     - 62,508
     - 58,798
   * - standard-cell area (um2, no fill)
     - 9,966.6
     - 9,752.6
   * - cell leakage at TT after recovery (flow)
     - 13.06 uW
     - 13.06 uW
   * - leakage at TT with the SRAM macros (sign-off)
     - 1.045 mW
     - 1.045 mW
   * - power on the workload at TT (sign-off)
     - 91.77 mW
     - 91.63 mW
   * - RVT / LVT / SLVT after recovery
     - 97.13 / 2.63 / 0.24%
     - 97.02 / 2.70 / 0.28%
   * - ``clk`` insertion / skew at SS, TT, FF (ps)
     - 330.6 / 54.7, 258.1 / 42.4, 217.5 / 36.2
     - 329.8 / 53.2, 256.3 / 39.8, 214.9 / 32.7
   * - global-route edges over the 20% reserve
     - 7
     - 5
   * - routed wire length (sign-off)
     - 717,852 um
     - 725,321 um
   * - setup, func, SS / FF (sign-off)
     - +22.7 / +255.6 ps
     - +24.6 / +259.5 ps
   * - hold, func, SS / FF (sign-off)
     - +20.8 / +7.7 ps
     - +29.7 / +5.9 ps
   * - setup, shift, SS / FF (sign-off)
     - +425.2 / +462.2 ps
     - +424.3 / +461.8 ps
   * - hold, shift, SS / FF (sign-off)
     - +20.8 / +7.9 ps
     - +29.7 / +5.9 ps
   * - port skew at SS / clock slew at TT (sign-off)
     - 15.4 / 39.7 ps
     - 15.4 / 39.4 ps

The scan links now need 149 delay cells, 48 of them from the repair after
the tree and the rest from the repair after global routing, on the few
links between leaves whose order the 2 ps tolerance or a chain's first and
last leaf turned against the clock, and on links within a leaf. The other
classes grew by 400 cells in all. After the tree they were as before (2,289
on SRAM pins, 665 at ports and 118 register to register, against 2,291, 667
and 110), and the growth comes from the repair after global routing (3,041,
2,018 and 327, against 2,973, 1,758 and 235), which was not looked into
further. The worst hold end at FF is now
an SRAM write-data pin, ``prediction_bank[2].bank.write_word[8]`` to
``wd_in[8]``, at +5.9 ps, where run 12's was the same bank's chip enable at
+7.7 ps. The ECO's margin on such ends is 5 ps.

The sign-off command passed on run 13 and wrote its figures into
``runs/signoff.csv``::

    PASS  slack        36 of 36 items passed, 697 s
    PASS  clocks       13 of 13 items passed, 2451 s
    PASS  drc          3 of 3 items passed, 3449 s
    PASS  mutants      2 of 2 items passed, 3487 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS irkut_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its RTL check proved all 15,519 register next states and 94 outputs this
time, with no compare point left to random simulation (run 12 left 17).

The project's own checks of run 13 passed. The floorplan and scan check on
the final layout, with the final chains::

    PASS chain balance: lengths 1935 to 1936
    PASS chain wiring: 0 chains broken
    PASS chain ends: 0 chains end on a synchronizer's first stage

The proof of the final netlist against the RTL (``make equivalence-final``)::

    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0

The scan shift simulation passed on ``3_place.v`` with the placement's
chains, and on ``4_cts.v`` and ``6_final.v`` with the final chains. With two
neighbouring flops of chain 0 swapped in a copy of the final chain
definitions, it failed as it should::

    scan_shift: chain 0: 0 scan_out errors, 1698 flop errors
    scan_shift: chain 0: no path from rate._00606_ to SI of flop 500 (lane.pipe[1].score.blend.blended[24]$_DFF_P_)
    scan_shift: FAIL: 6 problems on .../6_final.v

and the chain wiring check of the floorplan and scan check failed on the
same copy (``FAIL chain wiring: 1 chains broken``). That check first failed
on the good final layout too, because it followed only buffers and
inverters along a link, and the final layout has delay cells on the
``scan_in`` paths. It now follows delay cells as well.

CI still checks the chains at placement, in their order by location,
because its flow ends at global placement. The same check runs on the final
layout in ``make signoff``.

The sign-off report's own notes say what its checks read and left out.

* The DRC deck ran on 135 of the die's 672 windows of 10 um, and 127,553
  markers in 13 rules that stock blocks break too were not judged.
* LVS traced metal and vias to the cells' pins and extracted no device,
  since ASAP7 has no LVS deck.
* DRC and LVS took the SRAM macros as their LEF pins.
* The antenna check does not apply, since the kit has no antenna rules.
* Routing held the clock tree's nets to the LEF's spacing, not to their
  non-default rule's.
* Power leaves out glitches, and takes the macros' power from their view
  and the specification's figures.

.. image:: images/run13_layout.png
   :width: 360
   :alt: routed layout of run 13

The routed layout of run 13, drawn from its final database by
``make route-picture``.
