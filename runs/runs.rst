Runs
====

Each row is one layout run. Slack is in ps, setup at SS and hold at FF with
5% OCV and the 30/10 ps uncertainty, from the flow's own timing reports
unless the row says sign-off. Overflow counts global-route edges over the
20% reserve (none went over the physical tracks). DRC is the router's count.
Area is the standard-cell area in um2 without fill. Runs 1 to 7 were made
while the flow was written, from the working tree near the commits named.
Run 8 and later are builds of the commit named, by ``make layout``, and
runs 10 and later by ``make signoff``, ``make release`` or ``make release-grades`` in a fresh clone,
but for runs 17 to 20 and 23, which were made while the 1.25 GHz grade's
flow was written.
Runs 17 to 20, 22, 23, 25, 28, 29, 31, 33, 35, 37, 39, 41 and 43 are of
the 1.25 GHz grade, with setup at SS against 800 ps. Run 26 was made at a
commit of the working tree, to try the pin map before it was frozen. Runs
32 to 39 were made from the working tree between commits 452eb07 and
1ab310b while the hold recovery was written, each with the sign-off
command's slack check on the recovered layout, and their global-route
overflow was not kept. Runs 44 to 47 were made from the working tree
while the reference enable ECO was written, on release 1.3's databases;
their rows give what decided them. Runs 44 to 50 were made on an earlier
machine of the same kind, whose commits were lost when it was replaced.
Their files were committed again as c0ea634 to 76a3c50, and run 51 rebuilt
the ECO databases of runs 48 and 49 from them byte for byte. Runs 53 and
54 were made from the working tree while the write hold was written, on
release 1.3's databases rebuilt by ``make layout``.

The RTL was frozen at commit 157918d, after run 8, and the outline was fixed
then at 5,115 sites by 852 rows of core (278.37 x 232.20 um of die). Later
RTL changes need a reason from a report, a review or a failing test.

.. list-table::
   :header-rows: 1
   :widths: 5 11 9 9 7 9 9 6 10 25

   * - Run
     - Commit
     - Stage
     - Setup WNS
     - TNS
     - Hold WNS
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - 7d41dfc
     - placement
     - +80.5 (ideal clock)
     - 0
     - -11.7 (SS, before the tree)
     - 0
     - n/a
     - 9,093
     - `First placement`_
   * - 2
     - 0b85416
     - clock tree
     - +28.9
     - 0
     - +6.1
     - n/a
     - n/a
     - +3.2%
     - `Clock tree`_
   * - 3
     - 0b85416
     - clock tree
     - +42.8
     - 0
     - +8.9
     - n/a
     - n/a
     - n/a
     - `Clock tree`_
   * - 4
     - 0b85416
     - GDS
     - not read
     - n/a
     - not read
     - 4
     - 0
     - n/a
     - `Routing to sign-off timing`_
   * - 5
     - 4870a41
     - GDS
     - +44.0
     - 0
     - +7.8
     - 4
     - 0
     - 10,084
     - `Routing to sign-off timing`_
   * - 6
     - 193c148
     - GDS
     - +37.7
     - 0
     - +4.9
     - 2
     - 0
     - n/a
     - `Routing to sign-off timing`_
   * - 7
     - 695ddfd
     - GDS
     - +40.6 (sign-off +44.0)
     - 0
     - +5.3 (sign-off +4.5, shift)
     - 3
     - 0
     - 10,116
     - `Routing to sign-off timing`_
   * - 8
     - 157918d
     - GDS
     - +65.8
     - 0
     - +7.4 (sign-off -1.4, shift)
     - 3
     - 0
     - 9,925
     - `First full sign-off`_
   * - 9
     - 85dd6c0
     - GDS, ECO and recovery
     - +20.1 (sign-off in record)
     - 0
     - +9.2
     - 3
     - 0
     - 9,929
     - `Hold ECO and Vt recovery`_
   * - 10
     - 60d9e49
     - GDS, ECO, recovery and sign-off, by ``make signoff`` in a clean clone
     - +20.1 (sign-off +23.9)
     - 0
     - +9.2 (sign-off +8.5)
     - 3
     - 0
     - 9,929
     - `Clean rebuild`_
   * - 11
     - a786246
     - as run 10, with the bench's two new reset tests
     - +20.1 (sign-off +23.9)
     - 0
     - +9.2 (sign-off +8.5)
     - 3
     - 0
     - 9,929
     - `Clean rebuild`_
   * - 12
     - 86f906f
     - as run 10, with clock gates of more than 8 registers upsized
     - +20.0 (sign-off +22.7)
     - 0
     - +7.5 (sign-off +7.7)
     - 7
     - 0
     - 9,967
     - `Clock gate upsizing`_
   * - 13
     - e0700d4
     - as run 10, with the chains stitched again by clock leaf after the tree
     - +20.1 (sign-off +24.6)
     - 0
     - +10.1 (sign-off +5.9)
     - 5
     - 0
     - 9,753
     - `Scan chains by clock leaf`_
   * - 14
     - dc2aaca
     - ``make release``, layout and own checks passed, sign-off refused ``--release`` with ``--record``
     - not judged
     - n/a
     - not judged
     - 5
     - 0
     - 9,753
     - `Release run`_
   * - 15
     - 1773d2c
     - ``make release``, sign-off refused two pending lists
     - not judged
     - n/a
     - not judged
     - 5
     - 0
     - 9,753
     - `Release run`_
   * - 16
     - abd6d61
     - ``make release`` in a fresh clone, release 1.0
     - +20.1 (sign-off +24.6)
     - 0
     - +10.1 (sign-off +5.9)
     - 5
     - 0
     - 9,753
     - `Release run`_
   * - 17
     - near a4027c0
     - 1.25 GHz, placement, synthesis and placement with 130 ps of setup uncertainty
     - +104.2 (ideal clock)
     - 0
     - n/a
     - n/a
     - n/a
     - 9,347
     - `The 1.25 GHz grade`_
   * - 18
     - near a4027c0
     - 1.25 GHz, routed, stopped in the hold ECO at -44.5 ps of functional setup
     - +17.9 routed, -44.5 in the ECO
     - n/a
     - +7.0
     - n/a
     - 0
     - n/a
     - `The 1.25 GHz grade`_
   * - 19
     - near a4027c0
     - 1.25 GHz, GDS, ECO guarded by functional setup, clk insertion 354.4 ps at SS
     - +11.6 (sign-off +12.0)
     - 0
     - +7.1 (sign-off +7.0)
     - n/a
     - 0
     - 9,785
     - `The 1.25 GHz grade`_
   * - 20
     - 5785158
     - 1.25 GHz, GDS, clock tree of BUFx16f and BUFx24, setup margin 40 ps
     - +7.5 (sign-off +12.1)
     - 0
     - +8.0 (sign-off +6.8)
     - n/a
     - 0
     - 9,847
     - `The 1.25 GHz grade`_
   * - 21
     - a4027c0
     - 1.0 GHz, ``make signoff`` in a fresh clone, after the RTL change; sign-off failed the exception reasons
     - +20.4 (sign-off +26.2)
     - 0
     - +10.1 (sign-off +10.0)
     - 15
     - 0
     - 9,604
     - `Release 1.1`_
   * - 22
     - 5785158
     - 1.25 GHz, ``make signoff-1250`` in a fresh clone; sign-off failed the exception reasons and the power run's clock
     - +7.5 (sign-off +12.1)
     - 0
     - +8.0 (sign-off +6.8)
     - 5
     - 0
     - 9,847
     - `Release 1.1`_
   * - 23
     - e0dceed
     - 1.25 GHz with the 1.0 GHz grade's pin places, stopped in the shift hold ECO at -4.7 ps
     - +22.6 (route stage)
     - 0
     - -4.7 (shift, after the ECO round)
     - n/a
     - 0
     - n/a
     - `The 1.25 GHz grade`_
   * - 24
     - f98eec7
     - 1.0 GHz, ``make release`` in a fresh clone, release 1.1, SIGNOFF PASS
     - +20.4 (sign-off +26.2)
     - 0
     - +10.1 (sign-off +10.0)
     - 15
     - 0
     - 9,604
     - `Release 1.1`_
   * - 25
     - f98eec7
     - 1.25 GHz, ``make release-1250`` in a fresh clone, release 1.1, SIGNOFF PASS
     - +7.5 (sign-off +12.1)
     - 0
     - +8.0 (sign-off +6.8)
     - 5
     - 0
     - 9,847
     - `Release 1.1`_
   * - 26
     - d92d3b8
     - 1.0 GHz, pins from the map, release 1.1 result queue, to routing
     - +70.7
     - 0
     - +10.0
     - 5
     - 0
     - 9,612
     - `Release 1.2`_
   * - 27
     - 167d62f
     - 1.0 GHz, ``make signoff`` in a fresh clone, SIGNOFF PASS
     - +20.4 (sign-off +26.2)
     - 0
     - +10.9 (sign-off +10.7)
     - 6
     - 0
     - 9,737
     - `Release 1.2`_
   * - 28
     - 167d62f
     - 1.25 GHz, ``make signoff-1250`` in a fresh clone, stopped at the clock check (351.4 ps)
     - +16.9
     - 0
     - +10.1
     - 2
     - 0
     - 9,764
     - `Release 1.2`_
   * - 29
     - 008a6dd
     - 1.25 GHz, ``make signoff-1250`` in a fresh clone, SIGNOFF PASS
     - +16.8 (sign-off +20.0)
     - 0
     - +5.9 (sign-off +10.4)
     - 1
     - 0
     - 9,870
     - `Release 1.2`_
   * - 30
     - 9c96e24
     - 1.0 GHz, ``make release`` in a fresh clone, release 1.2, SIGNOFF PASS
     - +20.4 (sign-off +26.2)
     - 0
     - +10.9 (sign-off +10.7)
     - 6
     - 0
     - 9,737
     - `Release 1.2`_
   * - 31
     - 9c96e24
     - 1.25 GHz, ``make release-1250`` in a fresh clone, release 1.2, SIGNOFF PASS
     - +16.8 (sign-off +20.0)
     - 0
     - +5.9 (sign-off +10.4)
     - 1
     - 0
     - 9,870
     - `Release 1.2`_
   * - 32
     - working tree
     - 1.0 GHz, first hold recovery layout, slack check
     - +20.0 (sign-off +26.2)
     - 0
     - +7.3 (sign-off +1.7)
     - not kept
     - 0
     - 9,508
     - `Release 1.3`_
   * - 33
     - working tree
     - 1.25 GHz, as run 32
     - +3.9 (sign-off +8.9)
     - 0
     - +6.3 (sign-off +5.8)
     - not kept
     - 0
     - 9,699
     - `Release 1.3`_
   * - 34
     - working tree
     - 1.0 GHz, class margins, second macro buffer
     - +20.0 (sign-off +26.1)
     - 0
     - +8.6 (sign-off +2.6)
     - not kept
     - 0
     - 9,531
     - `Release 1.3`_
   * - 35
     - working tree
     - 1.25 GHz, as run 34
     - +12.0 (sign-off +7.5)
     - 0
     - +5.9 (sign-off +5.9)
     - not kept
     - 0
     - 9,681
     - `Release 1.3`_
   * - 36
     - working tree
     - 1.0 GHz, port paths padded at routing, reserve 35 ps
     - +20.0 (sign-off +26.1)
     - 0
     - +8.2 (sign-off +7.2)
     - not kept
     - 0
     - 9,507
     - `Release 1.3`_
   * - 37
     - working tree
     - 1.25 GHz, as run 36
     - +10.1 (sign-off +10.9)
     - 0
     - +6.5
     - not kept
     - 0
     - 9,777
     - `Release 1.3`_
   * - 38
     - working tree
     - 1.0 GHz, recovery keeps its margin where it was
     - +20.0 (sign-off +26.1)
     - 0
     - +8.2 (sign-off +7.2)
     - not kept
     - 0
     - 9,507
     - `Release 1.3`_
   * - 39
     - working tree
     - 1.25 GHz, as run 38
     - +10.1 (sign-off +12.3)
     - 0
     - +6.5 (sign-off +5.8)
     - not kept
     - 0
     - 9,777
     - `Release 1.3`_
   * - 40
     - 8a65131
     - 1.0 GHz, ``make signoff`` record, SIGNOFF PASS
     - +20.1 (sign-off +26.6)
     - 0
     - +6.2 (sign-off +5.6)
     - 8
     - 0
     - 9,535
     - `Release 1.3`_
   * - 41
     - 8a65131
     - 1.25 GHz, ``make signoff-1250`` record, SIGNOFF PASS
     - +17.4 (sign-off +15.9)
     - 0
     - +7.1 (sign-off +6.0)
     - 1
     - 0
     - 9,725
     - `Release 1.3`_
   * - 42
     - 53a43bc
     - 1.0 GHz, ``make release-grades`` in a fresh clone, release 1.3, SIGNOFF PASS
     - +20.1 (sign-off +26.6)
     - 0
     - +6.2 (sign-off +5.6)
     - 8
     - 0
     - 9,535
     - `Release 1.3`_
   * - 43
     - 53a43bc
     - 1.25 GHz, the same ``make release-grades``, release 1.3, SIGNOFF PASS
     - +17.4 (sign-off +15.9)
     - 0
     - +7.1 (sign-off +6.0)
     - 1
     - 0
     - 9,725
     - `Release 1.3`_
   * - 44
     - working tree
     - both grades, first ECO layouts (149 cells), not signed off
     - -22.1 and +1.5 at new or masked ends
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.4`_
   * - 45
     - working tree
     - both grades, key mask through the scan multiplexer, ECO sign-off: name clash in the netlist
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.4`_
   * - 46
     - working tree
     - both grades, address flags at the ports; ECO sign-off: equiv and slack pass, slew and port buffers fail
     - +20.1 and +17.4
     - 0
     - 
     - 
     - 0
     - 
     - `Release 1.4`_
   * - 47
     - working tree
     - both grades, scan_en and leaf spread; ECO sign-off without the bench: every run check passes
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.4`_
   * - 48
     - not kept
     - 1.0 GHz ECO level, make eco-layout and eco-checks, sign-off --record, SIGNOFF PASS
     - +20.1 (sign-off +26.6)
     - 0
     - +6.2 (sign-off +3.3)
     - 
     - 0
     - 9,561
     - `Release 1.4`_
   * - 49
     - not kept
     - 1.25 GHz ECO level, the same, SIGNOFF PASS
     - +13.9 (sign-off +15.9)
     - 0
     - +7.2 (sign-off +6.0)
     - 
     - 0
     - 9,750
     - `Release 1.4`_
   * - 50
     - not kept
     - make release, all four levels; bases and ECO databases equal to runs 42, 43, 48, 49; stopped in its base sign-offs when the machine was replaced
     - 
     - 
     - 
     - 
     - 0
     - 
     - `Release 1.4`_

   * - 51
     - 76a3c50
     - make release, all four levels, SIGNOFF PASS at each; bases and ECO databases equal to runs 42, 43, 48, 49
     - +20.1 and +13.9 (sign-off +26.6 and +15.9)
     - 0
     - +6.2 and +7.2 (sign-off +3.3 and +6.0)
     - 
     - 0
     - 9,561 and 9,750
     - `Release 1.4`_
   * - 52
     - fae78ec
     - make signoff, all four levels, SIGNOFF PASS at each; databases and sign-off figures equal to run 51
     - +20.1 and +13.9 (sign-off +26.6 and +15.9)
     - 0
     - +6.2 and +7.2 (sign-off +3.3 and +6.0)
     - 
     - 0
     - 9,561 and 9,750
     - `Release 1.4`_

   * - 53
     - a6d59b3
     - ECO layout of both grades, write hold ORed from the slave's registers; 1.25 GHz hold ECO stopped on setup
     - +20.6 at the new gates and -9.7
     - 
     - not kept and +7.2
     - 
     - 0
     - 
     - `Release 1.5`_
   * - 54
     - 452d1d0
     - ECO layout and checks of both grades with the register copy, sign-off slack and electrical checks passed
     - +20.1 and +13.9 (sign-off +26.6 and +15.3)
     - 0
     - +7.1 and +7.2 (sign-off +4.5 and +6.0)
     - 
     - 0
     - 9,561 and 9,751
     - `Release 1.5`_
   * - 55
     - d1d154f
     - make release, all four levels, SIGNOFF PASS at each; bases equal to runs 42 and 43, ECO databases to run 54
     - +20.1 and +13.9 (sign-off +26.6 and +15.3)
     - 0
     - +7.1 and +7.2 (sign-off +4.5 and +6.0)
     - 
     - 0
     - 9,561 and 9,751
     - `Release 1.5`_

.. _First placement: 01_first_placement.rst
.. _Clock tree: 02_clock_tree.rst
.. _Routing to sign-off timing: 03_routing.rst
.. _First full sign-off: 04_first_signoff.rst
.. _Hold ECO and Vt recovery: 05_eco_recovery.rst
.. _Clean rebuild: 06_clean_rebuild.rst
.. _Clock gate upsizing: 07_clock_gates.rst
.. _Scan chains by clock leaf: 08_scan_order.rst
.. _Release run: 09_release.rst
.. _The 1.25 GHz grade: 10_grade_1250.rst
.. _Release 1.1: 11_release_1_1.rst
.. _Release 1.2: 12_release_1_2.rst
.. _Release 1.3: 13_release_1_3.rst
.. _Release 1.4: 14_reference_enable.rst
.. _Release 1.5: 15_write_hold.rst
