Release 1.0
===========

Release 1.0 is commit 9d756bf. It is not signed off. Its layout is run s11's,
and release run rel5 (``make release`` on a clean clone of commit 2dc37f3)
stands for it: rel5 ended in SIGNOFF FAIL under the release bars on the
mutant score alone, with every other check passing, and ``make views`` and
``make check-views`` passed on it (run record Release run rel5).

No commit after 2dc37f3 up to the release commit changed a file that
synthesis, the flow, the benches, the target scripts or sign-off read. The
commits between them changed the README, the plan, the integration notes,
the design review, the run records and table, and the pending list, which
the release bars do not use. The plan is the file that ``design.json``
names as the specification, and sign-off's design check asks only that it
exist (``signoff help function``). The difference, as given by ``git diff
--stat 2dc37f3..9d756bf``::

   README.rst                 | 108 ++++++++++++++++++++++++++++++++++++++-------
   doc/design_review.rst      |   2 +-
   doc/integration.rst        |   8 ++--
   doc/plan.rst               |   5 ++-
   runs/rel5-release-run.rst  |  51 +++++++++++++++++++++
   runs/runs.csv              |   1 +
   runs/s10-s11-line-rate.rst |   5 ++-
   signoff/pending            |   1 +
   8 files changed, 156 insertions(+), 25 deletions(-)

The same command limited to the RTL, the flow, the scripts, the benches, the
constraints, the tools, the models, the sign-off folder, ``design.json``, the
Makefile and ``.ci`` lists ``signoff/pending`` alone.

What the release holds
----------------------

The README's section Release 1.0 lists the views and the make target that
builds each, the per-region clock report (``runs/s11-clock-report.txt``),
the integration notes, the stated limits of function and rate, and the three
targets that stay open: the mutant score (25 of 30 over all modules), the
10-cycle latency bound (33 beats at 11 cycles over seeds 1 to 20 of ``make
latency``, up to 21 cycles in ``make latency-short``) and the rate of short
PDUs with B responses after 40 cycles.
