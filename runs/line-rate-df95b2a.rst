Line-rate streams of the RTL of commit df95b2a
==============================================

``make line-rate`` measures the streams that the engine does not carry at
200 Gb/s and the figures of its stated limits. This record is its first run,
at commit 4eb0417, whose RTL is that of commit df95b2a. The plan's section
Line rate gives the figures and their causes, and the sign-off's pending
list the three missed streams.

What was run
------------

``make line-rate`` and ``make bench`` on the simulator's build of the bench
(4 threads, about 11 minutes). ``make line-rate`` took 44 s for its eight
runs, the longest being ``line_rate_isolated_stalls`` at 14.4 s, and
``make bench`` passed its 15 runs. Before the window of
``line_rate_short_c2hdata`` was moved, the same run was made on the bench of
commit f460722 for comparison.

Window of line_rate_short_c2hdata
---------------------------------

The run measured 900 to 1,100 beats from beat 100 of each phase. A shortfall
first fills the FIFO's 61 free entries, and a few percent take longer than
that window to fill them, so the run passed. Its phases now measure 5,600
beats from beat 12,800.

.. list-table::
   :header-rows: 1

   * - Two commands taking turns on one bank, 32, 40, 48 bytes
     - Old window (Gb/s)
     - Long window (Gb/s)
   * - B after 10 to 40 cycles
     - 200, 200, 200
     - 200.0, 194.3, 200.0
   * - B after 10 to 44 cycles
     - 200, 200, 200
     - 190.9, 194.3, 200.0
   * - B after 10 to 100 cycles
     - 100, 120, 142
     - 99.0, 119.0, 140.7

PDUs of one command kept 200 Gb/s in both windows with B within 44 cycles.
The run now fails, so both of its lines left ``make bench`` for ``make
line-rate``.

Output
------

The verdicts and rate figures of ``make line-rate`` (W-port figures and the
older bits-over-time figures left out)::

  test=line_rate_queue_switch                     3.1 s  BENCH FAIL line_rate_queue_switch: 6 mismatches
      FIGURE switch_3_queues_2_beats_gbps 151.7
      FIGURE switch_3_queues_3_beats_gbps 193.3
      FIGURE switch_4_queues_2_beats_gbps 155.8
      FIGURE switch_4_queues_3_beats_gbps 193.3
      FIGURE switch_7_queues_2_beats_gbps 148.4
      FIGURE switch_7_queues_3_beats_gbps 193.3
  test=line_rate_two_commands                     2.9 s  BENCH FAIL line_rate_two_commands: 4 mismatches
      FIGURE two_commands_32_gbps 190.6
      FIGURE two_commands_40_gbps 194.3
      FIGURE two_commands_32_b44_gbps 185.0
      FIGURE two_commands_32_own_segments_gbps 186.1
  test=line_rate_many_commands                    3.9 s  BENCH FAIL line_rate_many_commands: 10 mismatches
      FIGURE commands_3_one_bank_32_gbps 128.0
      FIGURE commands_3_one_bank_40_gbps 128.0
      FIGURE commands_3_one_bank_48_gbps 153.6
      FIGURE commands_4_one_bank_32_gbps 109.7
      FIGURE commands_4_one_bank_40_gbps 116.3
      FIGURE commands_4_one_bank_48_gbps 127.9
      FIGURE commands_4_both_banks_32_gbps 195.2
      FIGURE commands_4_both_banks_40_gbps 184.1
      FIGURE commands_4_both_banks_48_gbps 200.0
      FIGURE commands_8_both_banks_32_gbps 191.1
      FIGURE commands_8_both_banks_40_gbps 195.8
      FIGURE commands_8_both_banks_48_gbps 200.0
  test=line_rate_short_c2hdata                    7.7 s  BENCH FAIL line_rate_short_c2hdata: 1 mismatches
      FIGURE short_one_32_ready_gbps 200.0
      FIGURE short_alternating_32_ready_gbps 200.0
      FIGURE short_one_40_ready_gbps 200.0
      FIGURE short_alternating_40_ready_gbps 194.3
      FIGURE short_one_48_ready_gbps 200.0
      FIGURE short_alternating_48_ready_gbps 200.0
      FIGURE digest_end_ready_gbps 200.0
  test=line_rate_short_c2hdata,b_delay_max=44     4.8 s  BENCH FAIL line_rate_short_c2hdata: 2 mismatches
      FIGURE short_one_32_ready_gbps 200.0
      FIGURE short_alternating_32_ready_gbps 190.9
      FIGURE short_one_40_ready_gbps 200.0
      FIGURE short_alternating_40_ready_gbps 194.3
      FIGURE short_one_48_ready_gbps 200.0
      FIGURE short_alternating_48_ready_gbps 200.0
      FIGURE digest_end_ready_gbps 200.0
  test=line_rate_short_c2hdata,b_delay_max=100    5.6 s  BENCH FAIL line_rate_short_c2hdata: 6 mismatches
      FIGURE short_one_32_ready_gbps 104.3
      FIGURE short_alternating_32_ready_gbps 99.0
      FIGURE short_one_40_ready_gbps 126.4
      FIGURE short_alternating_40_ready_gbps 119.0
      FIGURE short_one_48_ready_gbps 150.9
      FIGURE short_alternating_48_ready_gbps 140.7
      FIGURE digest_end_ready_gbps 200.0
  test=line_rate_relayed                          1.1 s  BENCH FAIL line_rate_relayed: 4 mismatches
      FIGURE relayed_32_gbps 64.0
      FIGURE relayed_64_gbps 128.0
      FIGURE relayed_68_gbps 193.7
      FIGURE relayed_96_gbps 193.7
  test=line_rate_isolated_stalls                 14.4 s  BENCH PASS
      FIGURE stall_56_held 0
      FIGURE stall_56_tready_low_after_max 0
      FIGURE stall_80_held 96
      FIGURE stall_80_tready_low_after_max 12
  line-rate: FAIL, 7 of 8 runs

The stall run passes. Its checks failed as they should with
``+stall_short=80 +stall_after_max=5``: all 96 stalls of 80 cycles held
``s_axis_tready`` low, for up to 14 cycles after their end.

Not checked
-----------

- The sign-off's bench list in ``design.json`` still holds
  ``line_rate_short_c2hdata``, which now fails and takes 7.7 s instead of
  under a second. The sign-off's bench, gate simulation and mutant checks
  were not run with it.
- No stream with an injected shortfall of 0.5% was run. The long window's
  reach follows from the FIFO's 61 entries.
- The 25-byte phase of ``line_rate_capsule_resp`` prints 191 Gb/s (191.8 by
  the share of offered cycles) and does not judge it.
