Runs s8 and rel4, stopped
=========================

Run s8 was ``make signoff-record SIGNOFF_JOBS=7`` and run rel4 ``make release
SIGNOFF_JOBS=7``, side by side on two clean clones of commit fe3b47f. That
commit had the RTL of run s7 (commit 938751c) and a main bench with two new
checks: the hold of ``ahb_hrdata`` after a read, and a clock-gate checker
bound to the gate cell ``ICGx4_ASAP7_75t_L``. An earlier ``signoff run
--only mutants`` with that bench had given 26 of 30 over all modules.

Both flows reached the GDS and the same DEF as run s7. In both runs
sign-off's design check failed within three minutes::

  FAIL  design       13 of 14 items passed, 158 s
          fail bench/inside: 1 places where the bench reaches inside the design: tb/nrx_tb.sv:1314 bind ICGx4_ASAP7_75t_L

Sign-off's bench may not reach inside the design, so neither run could end
better than SIGNOFF FAIL. Both were stopped about an hour in, after 17
checks of s8 (slack 42 of 42, ir 2 of 2, gatesim 24 of 24 among them) and
13 of rel4 had passed; no row was recorded and no views were built.

What followed: the checker moved to ``tests/gates`` and ``make gates``
(commit c09eadb), outside sign-off's bench, and the 26 of 30 of the earlier
``--only`` run no longer stands; with the final bench the draw gives 25 of
30 (run record Mutant survivors). Run s9 then signed off the final bench
(run record Closing run s9). The layout picture of these runs is
``runs/final.png`` (run s7's DEF, which both built unchanged).
