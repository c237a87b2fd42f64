Release run, stopped (rel1)
===========================

Run rel1 is ``make release`` on a clean clone of commit 7a18fd5, the same
commit as the closing run s4, started ten seconds after it so that both
would end within the working day. The flow built the same layout as s4
(its GDS was streamed at the same stage), and sign-off then ran with
``--release`` at four cores beside s4's sign-off at four.

The machine has 47 GB. The two sign-off runs together left under 8 GB free
after 88 minutes, and a memory guard written for this run stopped rel1, the
expendable one, at 18:44 so that s4 could finish. Sign-off had reported
these checks by then::

  PASS  size         2 of 2 items passed, 114 s
  PASS  structure    7 of 7 items passed, 162 s
  PASS  grid         7 of 7 items passed, 213 s
  PASS  design       14 of 14 items passed, 255 s
  PASS  placement    4 of 4 items passed, 274 s
  PASS  crossings    10 of 10 items passed, 476 s
  PASS  lvs          7 of 7 items passed, 961 s
  PASS  electrical   13 of 13 items passed, 3703 s
  PASS  parasitics   3 of 3 items passed, 3713 s
  PASS  slack        42 of 42 items passed, 3721 s
  PASS  corners      11 of 11 items passed, 3723 s
  PASS  equiv        6 of 6 items passed, 3941 s

The run gave no verdict, so it is no release. The views and their check
that ``make release`` runs after sign-off did not start. With items still in
the pending list (the mutant score over all modules, and the project's own
rows), a release run cannot pass, since the release bars allow nothing open.
A release run needs the machine to itself: run it alone after the closing
run, which at four cores takes about two hours.
