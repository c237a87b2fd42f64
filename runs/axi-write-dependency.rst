AXI write channels: W waits for its AW to be taken
===================================================

The write master raises ``m_axi_wvalid`` for a write only once the write's
AW has been taken (``nrx_plc_out``: W is valid while ``aw_ahead``, the count
of AWs taken ahead of their W, is above zero). AXI4 forbids a master to wait
for AWREADY before it asserts WVALID, and allows a slave to wait for WVALID
before it asserts AWREADY. Against such a slave the block stops: AW waits
for AWREADY, the slave waits for WVALID, and W waits for the AW. The
Stannite-NRX interface states "each write's W with or after its AW", which
an integrator can read as the same-cycle case that AXI4 allows, but the RTL
does not offer W before the AW is taken.

Test
----

The main bench takes ``+aw_waits_for_w``, with which its write slave raises
AWREADY only while ``m_axi_wvalid`` is 1 or a W beat waits for its AW. The
run ``+test=workload +aw_waits_for_w`` is in ``tb/runs.txt``, so ``make
bench`` runs it. It is not among the twelve sign-off runs, which are at
their limit. On the RTL of commit 6400ecc it fails (``make bench``, commit
23a3c47)::

  watchdog: run workload still going after 200 us
  BENCH FAIL workload: watchdog

Seen passing on a changed master
--------------------------------

To show that the run can pass, a copy of the RTL (not committed) let W be
valid while its AW is at the port::

  assign m_axi_wvalid = w_valid && ((aw_ahead != '0) || aw_valid) && rst_n;

With it, ``+test=workload +aw_waits_for_w`` passes. The same copy fails
seven other runs of ``make bench`` (``line_rate_write_stalls``, ``queues``,
``write_errors``, ``reset_alone``, ``reset_min``, ``soak`` and
``write_errors`` with seed 17), with lines such as
``MISMATCH W beat 1033 taken before its AW``: when AWREADY stalls and WREADY
does not, W is taken first and ``aw_ahead``, which is unsigned, wraps. The
change is therefore not a fix.

Fix, not yet in the RTL
-----------------------

A W may be offered once its AW has been offered. ``aw_ahead`` then counts
AWs taken less W beats taken and may fall to -1, and W is valid while that
count is above zero, or zero with the AW at the port::

  assign m_axi_wvalid = w_valid && !aw_ahead[4] && (aw_ahead != '0 || aw_valid) && rst_n;

The bench's check then accepts a W that is taken while no AW waits for a
W and the AW is offered. ``runs/axi-write-dependency/fix.patch`` is the
``git diff`` of both changes on commit 8828638. With it, every run of
``make bench`` passes, the run with the waiting slave among them. The W of
a write can now leave with its AW, so the figures move:

=========================================  ============  =========
Figure (``make bench``)                    RTL 6400ecc   With fix
=========================================  ============  =========
``workload`` cycles                        48,187        44,879
Short PDUs, two commands, 32 bytes         193 Gb/s      198 Gb/s
Short PDUs, two commands, 40 bytes         165 Gb/s      165 Gb/s
One-beat segments switching queues         129 Gb/s      126 Gb/s
Short PDUs of one command, 25 bytes        188 Gb/s      192 Gb/s
Latency bench, seeds within the bound      0 of 20       5 of 20
Latency bench, late beats over 20 seeds    1,162         36
=========================================  ============  =========

One-beat segments fall to 126 Gb/s, below the 128 Gb/s that the plan
states as the parser's limit, and this was not traced. The change touches
the write port's output logic, so it also needs synthesis, layout,
equivalence and the whole sign-off before it can enter the RTL.

Until it is fixed, connect the block only to an interconnect whose slave
port accepts AW without waiting for W. The item stands open in
``signoff/pending`` and in the integration notes, section Known limits.

Not checked
-----------

- The fix was simulated with ``make bench`` and ``make latency`` alone.
  Mutants, the four-state reset run, synthesis and layout were not run on it.
- The other eleven sign-off runs were not repeated with the waiting slave.
