Release run rel6
================

Run rel6 is ``make release SIGNOFF_JOBS=12`` on a clean clone of commit
2437e84 with an empty HOME, the release commit of release 1.1, which holds
run s15's row of ``runs/signoff.csv``. It builds the layout from the
committed files, runs sign-off with the release bars, under which nothing
may stand open, and then ``make views`` and ``make check-views``.

Sign-off
--------

Every check passed under the release bars, the record check among them,
which compared the run's figures with s15's row::

  PASS  slack        42 of 42 items passed
  PASS  mutants      2 of 2 items passed, 2290 s
  PASS  clocks       16 of 16 items passed, 5001 s
  PASS  record       48 of 48 items passed, 0 s
  SIGNOFF PASS nrx: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

Views and their check
---------------------

``make views`` built the abstract LEF, the timing models of both modes at
SS, TT and FF (one session a corner), the SPEF of each corner, the
constraints of both modes, the netlist and the GDS into ``build/views/``,
and ``make check-views`` passed::

  views: pass  every pin's layer, side and shapes equal the DEF's (0 differ)
  views: pass  clk_core insertion: model 221.9 to 292.8 ps, report 221.4 to 292.7 ps, within 5 ps
  views: pass  s_axis within 10 ps of the flat slack (0.6 ps apart)
  views: pass  txrd within 10 ps of the flat slack (0.8 ps apart)
  views: PASS
  make release: PASS

The five port groups lie 0.5 to 0.8 ps from flat timing. The run took 95
minutes, 84 of them in sign-off, with a CI run beside it for 14 of them.

Release
-------

Release 1.1 is commit 2437e84. Sign-off passes under the release bars, but
the block is not signed off: the target script ``make latency`` of ``make
signoff`` fails (run record Closing runs of the read admission, s12 to s15),
and ``make release`` does not run it. The commits after 2437e84 change only
documents and run records, as ``git diff --stat 2437e84..0f3d3f4`` shows
(this record and the README's naming of the run come after that). The plan
is the file that ``design.json`` names as the specification, and sign-off's
design check asks only that it exist::

   README.rst                      | 188 +++++++-------
   doc/design_review.rst           |   6 +-
   doc/integration-ports.rst       | 134 +++++-----
   doc/integration.rst             |  36 ++-
   doc/plan.rst                    |  36 +--
   runs/final.png                  | Bin 122402 -> 121032 bytes
   runs/runs.csv                   |   4 +
   runs/s12-s15-read-admission.rst | 112 ++++++++
   runs/s15-clock-report.txt       | 121 +++++++++
   runs/s15-drc-windows.rst        | 549 ++++++++++++++++++++++++++++++++++++++++
   runs/s15-risks.txt              |  91 +++++++
   11 files changed, 1073 insertions(+), 204 deletions(-)
