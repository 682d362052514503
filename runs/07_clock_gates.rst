Clock gate upsizing for insertion margin
========================================

Runs 9 to 11 met the clock insertion limit with 1 ps to spare at SS
(349.0 ps against 350). The latest sink was a SATD accumulator register of
pipe 0. Its clock path at SS, with the 5% derate, from the final database of
run 11::

    clkbuf_leaf_26_clk/Y (BUFx16f_ASAP7_75t_L)                          285.4
    lane.pipe[0].score.satd_acc.entry[8].entry_gate.gate/GCLK (ICGx1)   325.1
    clkbuf_0_lane_pipe_0__score_satd_acc__0389_/Y (BUFx24_ASAP7_75t_L)  361.6
    lane.pipe[0].score.satd_acc.entry[8].value[21]$_DFF_P_/CLK          366.5

The accumulator entry's gate is an ICGx1 in front of 22 registers. Only
gates with more than 32 registers were upsized to ICGx4 before the tree was
built, so the tree builder put a BUFx24 below this one, and the gate and
buffer added about 75 ps to a branch that the rest of the tree was then
balanced to. The threshold was lowered to 8 registers, which upsized 40
more gates (41 to 81 ICGx4, one ICGx1 left). Nothing else changed.

Run 12 is ``make signoff`` of commit 86f906f in a fresh clone. The tree
needed 46 fewer buffers, and the insertion fell by 18 ps at SS. The hold ECO
had more to do in shift mode, because the tree's arrivals moved, and added
173 delay cells where run 11 added 66:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 11
     - Run 12
   * - ICGx4 / ICGx1 gates
     - 41 / 41
     - 81 / 1
   * - clock tree buffers
     - 494
     - 448
   * - ``clk`` insertion / skew at SS (limit 350 / 80 ps)
     - 349.0 / 71.4 ps
     - 330.6 / 54.7 ps
   * - at TT
     - 264.7 / 47.7 ps
     - 258.1 / 42.4 ps
   * - at FF
     - 217.5 / 34.7 ps
     - 217.5 / 36.2 ps
   * - ``axi_clk`` insertion at SS (limit 420 ps)
     - 323.4 ps
     - 310.6 ps
   * - hold ECO delay cells (shift / func)
     - 66 / 0
     - 167 / 6
   * - cells after routing
     - 62,098
     - 62,508
   * - RVT / LVT / SLVT after recovery
     - 97.01 / 2.75 / 0.24%
     - 97.13 / 2.63 / 0.24%
   * - cell leakage at TT after recovery
     - 13.23 uW
     - 13.06 uW
   * - global route edges over the 20% reserve
     - 3
     - 7
   * - setup, func SS (sign-off)
     - +23.9 ps
     - +22.7 ps
   * - hold, func FF / shift FF (sign-off)
     - +8.5 / +8.5 ps
     - +7.7 / +7.9 ps
   * - power on the workload, TT (sign-off)
     - 91.9 mW
     - 91.8 mW

The sign-off command passed on run 12, with every figure within 2% of the
recorded ones::

    PASS  slack        36 of 36 items passed, 1031 s
    PASS  clocks       13 of 13 items passed, 2646 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irkut_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The sign-off's port skew at SS is 15.4 ps on ``clk`` (limit 50) and the
worst clock slew at TT 39.7 ps (limit 60). Static IR drop is 0.48% on VDD
and 0.51% on VSS. No global route edge went over the physical tracks, and
detailed routing, DRC and LVS found no fault. The shift round of the ECO left 6
port inputs up to 1.2 ps under its own 20 ps margin, which sign-off does not
see as a miss. The price is 0.8 ps of hold margin at FF. The worst hold ends are an SRAM chip enable in the functional
mode and a scan input in shift mode.

A second whole sign-off run on the same layout, with ``--record``, wrote run
12's figures into ``runs/signoff.csv``. It passed again with the record
check not applicable, since that run writes the record::

    SIGNOFF PASS irkut_cms: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. image:: images/run12_layout.png
   :width: 360
   :alt: routed layout of run 12

The routed layout of run 12, drawn from its final database by the small
layout picture target of the flow.
