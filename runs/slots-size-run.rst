SLOTS size run (sz1, sz2, sz3, sz2u)
====================================

This run asks what the parser's ``SLOTS`` parameter costs in size and in
rate on the RTL frozen at commit aa8403b. The block holds 131,815 cells after
synthesis against a first estimate of 50,000, and the plan kept ``SLOTS = 2``
on the claim that one slot halves the parser's rate, with no run behind it.

How it was run
--------------

``SLOTS = 2`` is the committed RTL, synthesized by ``make synth``. For 1 and 3
the RTL folder was copied into ``build/slots/s1`` and ``build/slots/s3`` and
only the value in ``nrx_pkg.sv`` was changed there. Each copy went through
the same synthesis script, through ``make synth BUILD=build/slots/sN
RTL=...``. Synthesis ran at 4 threads. The bench was built with Verilator
5.046 from the committed RTL (``make bench``) and from the copy at
``SLOTS = 1`` (``make bench BENCH_RTL=... BENCH_DIR=build/slots/s1/bench``)
and ran every run of ``tb/runs.txt``. No bench run measured
back-to-back CapsuleResp PDUs, so run ``line_rate_capsule_resp`` was added.
It sends 2,000 CapsuleResp PDUs of 24 bytes on one queue, and then 1,100
C2HData PDUs of one command at 25 and at 28 bytes.

The split by unit comes from ``make unit-size``. It runs synthesis again with
the eight units and the macro wrappers kept apart, and
``scripts/unit_size.py`` then reads both reports and the flat netlist and
writes the table in ``doc/unit_size.rst``. The same synthesis was run on the
copies at ``SLOTS = 1`` and 3, in their own build folders.

Size
----

========  =========  ==========  ===================  ================
SLOTS     Cells      Registers   Cell area (um2)      Against SLOTS 2
========  =========  ==========  ===================  ================
1 (sz1)   123,893    22,302      17,282.2             -6.0%
2 (sz2)   131,815    23,259      18,434.0
3 (sz3)   141,331    24,155      19,772.6             +7.2%
========  =========  ==========  ===================  ================

Cell area is the standard cells alone. The synthesis report adds the macros'
10,002.4 um2 from their Liberty views. Synthesis estimates that the layout
misses ``clk_core`` by 70, 63 and 53 ps at 1, 2 and 3 slots. These are
estimates before any repair, and no variant went into layout.

With the units kept apart (cells):

=================  ========  ========  ========
Unit               SLOTS 1   SLOTS 2   SLOTS 3
=================  ========  ========  ========
Ingress            5,715     5,665     5,662
Parser             39,090    45,191    50,678
CRC                10,129    9,972     10,134
Placement          36,517    38,757    41,447
Recall             27,336    29,680    30,284
Registers          2,913     2,952     2,971
Crossing bus       1,152     1,152     1,152
Clocks, resets     66        68        67
Macro wrappers     14        14        14
Top level          97        98        96
Total, kept        123,029   133,549   142,505
Total, flat        123,893   131,815   141,331
=================  ========  ========  ========

Each slot adds about 5,800 cells to the parser, 2,500 to placement and 1,500
to recall. Everything else stays within a few hundred cells. Kept borders
stop logic from merging or moving between units, and synthesis times each
unit differently, so the kept total is 1.3% above the flat one at 2 slots
and 0.7% below it at 1 slot. Registers match the flat netlist in every unit
but the parser (5,072 against 5,018) and the clock and reset unit (23
against 19). ``make unit-size`` printed::

  unit-size: Parser              45,191 cells   5,072 registers    5,706.4 um2
  unit-size: Placement           38,757 cells   9,360 registers    5,749.1 um2
  unit-size: Recall              29,680 cells   6,054 registers    4,361.1 um2
  unit-size: flat netlist 131,815 cells, 23,259 registers, 28,436.4 um2; wrote doc/unit_size.rst

Rates
-----

================================================  ===========================  =============  ============
Stream                                            Bench run                    SLOTS 2        SLOTS 1
================================================  ===========================  =============  ============
Sustained workload                                ``workload``                 200            123
W and AW stalls                                   ``line_rate_write_stalls``   200            118
C2HData of one command, 32, 40, 48 bytes          ``line_rate_short_c2hdata``  200, 200, 200  85, 107, 110
Two commands alternating on one bank, same sizes  ``line_rate_short_c2hdata``  195, 165, 200  85, 107, 110
One-beat segments switching queues                ``segments``                 129            117
CapsuleResp of 24 bytes, back to back             ``line_rate_capsule_resp``   48             48
C2HData of one command, 25 and 28 bytes           ``line_rate_capsule_resp``   188, 200       98, 101
================================================  ===========================  =============  ============

All figures are Gb/s at the stream input. At ``SLOTS = 1`` the runs
``workload``, ``line_rate_write_stalls``, ``line_rate_short_c2hdata`` and
``segments`` end in BENCH FAIL, and every mismatch is a rate bound::

  [26179.713 ns] MISMATCH ingress rate 123 Gb/s is below line rate
  [7520.713 ns] MISMATCH 32-byte PDUs of one command run at 85 Gb/s, below line rate
  [3662.713 ns] MISMATCH one-beat segments run at 117 Gb/s, below the stated 128

Records, writes and host data matched the model in every run at both
settings.

The parser causes the loss. With one slot its split test takes the coarse
form, which holds for every beat of eight bytes or more, so the parser
closes its input for a cycle behind nearly every beat and takes at most one
beat every two cycles (128 Gb/s). A beat whose start finishes its header is
also cut into two items. The sustained workload needed 66,936 writes at one
slot against 45,302 at two, which fits the flush of placement's realignment
carry at every input bubble.

The CapsuleResp stream runs at 48 Gb/s with either setting. Each CapsuleResp
posts a ``HEADER`` record of four words, and the completion channel moves
one word a cycle, so 24 bytes can enter every four cycles at most. Every
PDU other than C2HData has the same limit, so back to back it can keep line
rate only from 100 bytes on.

Decision
--------

``SLOTS`` stays 2. At ``SLOTS = 1`` the engine is below 200 Gb/s on every
stream measured, including the sustained workload of 256 to 4,096-byte
PDUs, and the saving would be 7,922 cells (6.0%). The parser, placement and
recall hold 113,628 of the 133,549 cells with the units kept apart, and most
of that does not depend on ``SLOTS``. The planned size is therefore the size
at freeze, 131,815 cells.

Checks seen failing
-------------------

``scripts/unit_size.py`` exited 1 and wrote no table on each bad input. The
inputs were kept in ``build/units/bad``.

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - The units report with one cell line garbled (``1?? DFFHQNx1_ASAP7_75t_R``)
     - ``FAIL build/units/bad/garbled.log:100: unparsed line in block nrx_crg``
   * - The flat report given as the units report
     - ``FAIL build/flow/synth/synth.log: unit nrx_ing was not kept apart``
   * - The units report given as the flat report
     - ``FAIL build/units/synth/synth.log: the top level holds submodules, so
       the report is not flat``
   * - A units report that does not exist
     - ``FAIL cannot read build/units/bad/missing.log: No such file or
       directory``

The bound in ``line_rate_capsule_resp`` was checked the same way. A copy of
the bench that drops ``cpl_ready`` in half the cycles measured 23 Gb/s and
ended in ``BENCH FAIL line_rate_capsule_resp: 1 mismatches``.

Weaknesses and what was not done
--------------------------------

- At ``SLOTS = 2`` the engine does not keep line rate for every PDU of 16
  bytes or more. Back-to-back PDUs other than C2HData are held to the
  completion channel's 48 Gb/s at 24 bytes, and 25-byte C2HData PDUs of one
  command run at 188 Gb/s. The cause of the 188 Gb/s was not analysed.
- The rate bounds of the top-level bench are those of two slots (line rate,
  the stated 128, 160 and 192 Gb/s, and the 128 Gb/s of one-beat segments),
  so every run at ``SLOTS = 1`` that asserts a rate fails. Nothing else in
  the bench depends on ``SLOTS``. The ``registers`` run accepts PARAMS of 1
  to 3.
- ``line_rate_capsule_resp`` is in the list of ``make bench`` but not in
  sign-off's bench list, so sign-off's bench, coverage and mutant checks do
  not run it. Its C2HData phases report their rates and assert none.
- The unit benches were not run at ``SLOTS = 1``, and no bench was run at
  ``SLOTS = 3``.
- No variant was placed or timed beyond synthesis's estimate.
