Release run
===========

Run 14 was the first try at the release run, ``make release`` in a fresh
clone of commit dc2aaca. It rebuilt the design and passed the project's own
checks and the hand-off, but the sign-off command refused to start::

    make signoff SIGNOFF_FLAGS="--release --record"
    SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

A release run compares the figures with ``runs/signoff.csv`` and never
writes them. ``make release`` now passes ``--release`` alone (commit
15fabd9), and ``runs/signoff.csv`` keeps the figures that run 13 recorded,
which the release run's record check compares with its own.

Run 15, ``make release`` in a fresh clone of commit 1773d2c, stopped at the
same point::

    SIGNOFF ERROR: there are two lists of open items, tb/pending and signoff/pending; keep one

An empty ``tb/pending`` had been added beside the empty ``signoff/pending``,
and the sign-off command takes one list. It was removed (commit abd6d61).
Both failures were in the sign-off command's reading of its options and
lists, so neither run judged the design.

Run 16 is ``make release`` in a fresh clone of commit abd6d61, the commit of
release 1.0. Between run 13 and that commit only the documents, the
records, the release target and the pending lists changed, so the build
inputs were the same, and the final DEF and the chain definitions came out
byte for byte those of run 13.

The project's own checks passed::

    PASS chain wiring: 0 chains broken
    Verdict: EQUIVALENT (exit 0) ... assuming inputs held at constants: scan_en=0
    PASS: insertion and skew within the limits at SS
    scan_shift: PASS build/flow/6_final.v
    x_reset: pass
    handoff views: 0 failures

The sign-off command passed with the release bars::

    PASS  slack        36 of 36 items passed, 563 s
    PASS  clocks       13 of 13 items passed, 1977 s
    PASS  drc          3 of 3 items passed, 3179 s
    PASS  mutants      2 of 2 items passed, 3209 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS irkut_cms: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off report (``build/handoff/irkut_cms_handoff.rpt``) found no
unconstrained endpoint and no unmatched object for the standalone
constraints, in either mode at either corner, and every arc of the four
timing views within 0.7 ps of the block's own timing. It is written before
the sign-off runs, so its sign-off columns read "not given", and the
integration notes take those figures from this run's sign-off report. In
writing the views, the input tables were set to the timer's checks, and the
largest moves were ``pred_valid``'s setup at SS (149.2 to 164.7 ps) and
``cmd_valid``'s hold in the shift mode at SS (141.9 to 129.0 ps).

The comparison of the views with the block was seen to fail on bad
views while it was written. With one arc of ``irkut_cms_func_ff.lib``
raised by 10 ps (``cmd_data[22]``'s first setup entry, -41.45 to
-31.45 ps), it reported::

    FAIL func ff: cmd_data[22] setup at the inputs: view -31.4 ps, block -41.4 ps

and with one table of a shift view moved by 6 ps after the correction of
the input tables::

    FAIL shift ff: axi_wdata[3] setup at the inputs: view -58.8 ps, block -52.8 ps

The readback of the standalone constraints failed on a copy of the
functional SDC without the result port's output delays and with a false
path from a port that does not exist (``FAIL func ss: 50 unconstrained
endpoints, 2 unmatched objects``).

Every figure that the sign-off command measured equals run 13's, apart
from the simulation time of the bench, so ``runs/signoff.csv`` holds this
run's figures as well. What the checks left out is the same as for run 13
(``runs/08_scan_order.rst``) and is listed in the release notes.
