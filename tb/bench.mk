# Stannite-NRX testbench builds

BENCH_DIR ?= build/bench
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS ?= $(wildcard rtl/macros/*.v) tests/unit/infra/icg_model.sv
BENCH_FILES = tb/nrx_ref_pkg.sv tb/nrx_tb.sv
BENCH_INCLUDES = $(wildcard tb/*.svh)
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD ?= 1.0
LATENCY_FILES = tb/nrx_ref_pkg.sv tests/latency/nrx_latency_tb.sv

BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-UNOPTFLAT -j 4 --x-initial unique --x-assign unique -Itb \
	-CFLAGS -O1 $(BENCH_VERILATOR_FLAGS)

.PHONY: bench latency latency-short gates gates-bad line-rate

$(BENCH_DIR)/obj/nrx_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES)
	mkdir -p $(BENCH_DIR)
	$(BENCH_VERILATOR) --top-module nrx_tb --Mdir $(BENCH_DIR)/obj -o nrx_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(BENCH_DIR)/build.log 2>&1 || (tail -30 $(BENCH_DIR)/build.log; false)

# every run of the list, each with its verdict and time
bench: $(BENCH_DIR)/obj/nrx_tb
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/nrx_tb +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  printf '%-32s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
	done < $(BENCH_RUNS); \
	exit $$failed

$(BENCH_DIR)/latency/nrx_latency_tb: $(BENCH_RTL) $(LATENCY_FILES)
	mkdir -p $(BENCH_DIR)/latency
	$(BENCH_VERILATOR) --top-module nrx_latency_tb --Mdir $(BENCH_DIR)/latency -o nrx_latency_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(LATENCY_FILES) > $(BENCH_DIR)/latency/build.log 2>&1 || \
		(tail -30 $(BENCH_DIR)/latency/build.log; false)

# FIFO read to first W beat, with misaligned buffers and input gaps, over several seeds of the stimulus, in three
# phases: the stream alone, the stream with commands and write errors, and the stream with W and AW stalls, whose
# beats read under a stall are not judged. The sweep records every run's verdict and fails only on a run that gives
# none; the latency target fails on any miss.
LATENCY_SEEDS ?= $(shell seq 1 20)
LATENCY_PHASES ?= stream commands stalls

$(BENCH_DIR)/latency/sweep.txt: $(BENCH_DIR)/latency/nrx_latency_tb
	@rm -f $@.part; \
	for phase in $(LATENCY_PHASES); do \
	  echo "latency: $$phase phase, seeds $(firstword $(LATENCY_SEEDS)) to $(lastword $(LATENCY_SEEDS))"; \
	  for seed in $(LATENCY_SEEDS); do \
	    log=$(BENCH_DIR)/latency/$$phase$$seed.log; \
	    $(BENCH_DIR)/latency/nrx_latency_tb +period_ns=$(BENCH_PERIOD) +seed=$$seed +phase=$$phase > $$log 2>&1; \
	    verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	    [ -n "$$verdict" ] || { echo "latency: $$phase seed $$seed gave no verdict" >&2; exit 1; }; \
	    judged=$$(sed -n 's/^latency: \([0-9]*\) beats judged.*/\1/p' $$log); \
	    excluded=$$(sed -n 's/^latency: \([0-9]*\) beats excluded by stalls.*/\1/p' $$log); \
	    worst=$$(sed -n 's/^FIGURE latency_cycles //p' $$log); \
	    over=$$(sed -n 's/^latency: \([0-9]*\) beats over the bound.*/\1/p' $$log); \
	    printf 'latency: seed %2d  %-8s  %5s judged  %4s excluded  worst byte %s cycles  %s beats over the bound  %s\n' \
	      $$seed $$phase "$${judged:-?}" "$${excluded:-?}" "$${worst:-?}" "$${over:-?}" "$${verdict#BENCH }" >> $@.part; \
	  done; \
	  passed=$$(grep -c " $$phase .* PASS$$" $@.part); \
	  echo "latency: $$passed of $(words $(LATENCY_SEEDS)) seeds within the bound of 10 cycles ($$phase)" >> $@.part; \
	done; \
	cp $(BENCH_DIR)/latency/$(firstword $(LATENCY_PHASES))$(firstword $(LATENCY_SEEDS)).log $(BENCH_DIR)/latency/run.log; \
	mv $@.part $@

latency: $(BENCH_DIR)/latency/sweep.txt
	@grep -E 'latency|first W|BENCH' $(BENCH_DIR)/latency/run.log
	@cat $<
	@! grep -q ' FAIL' $<

# The same bench with short C2HData PDUs of two commands taking turns on each of four queues (32, 40 and 48 bytes,
# seed 1): a stream that keeps placement busy and misses the 10-cycle bound. It prints each size's figures and
# fails on any beat later than LATENCY_SHORT_BOUND, the worst figure that the plan gives for it (section Latency).
LATENCY_SHORT_SIZES ?= 32 40 48
LATENCY_SHORT_BOUND ?= 20

latency-short: $(BENCH_DIR)/latency/nrx_latency_tb
	@failed=0; \
	for size in $(LATENCY_SHORT_SIZES); do \
	  $(BENCH_DIR)/latency/nrx_latency_tb +period_ns=$(BENCH_PERIOD) +seed=1 +short=$$size +bound=$(LATENCY_SHORT_BOUND) \
	    > $(BENCH_DIR)/latency/short$$size.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/latency/short$$size.log | tail -1); \
	  [ -n "$$verdict" ] || { echo "latency-short: $$size bytes gave no verdict" >&2; exit 1; }; \
	  [ "$$verdict" = "BENCH PASS" ] || failed=1; \
	  printf 'latency-short: %s bytes  %s  %s\n' $$size \
	    "$$(sed -n 's/^latency: \([0-9]*\) beats judged, worst first W \([0-9]*\) cycles, worst byte \([0-9]*\).*/\1 beats, worst first W \2, worst byte \3 cycles/p' $(BENCH_DIR)/latency/short$$size.log)" \
	    "$$(sed -n 's/^latency: \([0-9]*\) beats over the bound.*/\1 over the bound/p' $(BENCH_DIR)/latency/short$$size.log)"; \
	done; \
	exit $$failed

# The regional clock gates, judged by a checker bound to the gate cells (tests/gates): closed while the engine is
# idle, open in every cycle with scan_en at 1. Every run of the bench list ends with both windows, and a run passes
# only with BENCH PASS and all four gates judged.
GATES_FILES = tests/gates/nrx_gate_bind.sv
GATES_CASE = tests/cases/gates/recall_test_enable_inverted.patch

$(BENCH_DIR)/gates/obj/nrx_tb: $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(GATES_FILES)
	mkdir -p $(BENCH_DIR)/gates
	$(BENCH_VERILATOR) --top-module nrx_tb --Mdir $(BENCH_DIR)/gates/obj -o nrx_tb \
		$(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) $(GATES_FILES) > $(BENCH_DIR)/gates/build.log 2>&1 || \
		(tail -30 $(BENCH_DIR)/gates/build.log; false)

gates: $(BENCH_DIR)/gates/obj/nrx_tb
	@failed=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  log=$(BENCH_DIR)/gates/$$name.log; \
	  $(BENCH_DIR)/gates/obj/nrx_tb +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $$log | tail -1); \
	  judged=$$(grep '^clock gates: 4 gates' $$log); \
	  if [ "$$verdict" = "BENCH PASS" ] && [ -n "$$judged" ]; then state=PASS; else state=FAIL; failed=1; fi; \
	  printf 'gates: %-32s %s  %s\n' "$$name" $$state "$${judged:-the gates were not judged} ($${verdict:-no verdict})"; \
	done < $(BENCH_RUNS); \
	[ $$failed -eq 0 ] && echo "gates: PASS" || { echo "gates: FAIL"; exit 1; }

# The same check on a copy of the RTL with the recall gate's test enable inverted: it must fail every run it makes.
gates-bad: $(GATES_CASE) $(BENCH_RTL) $(BENCH_FILES) $(BENCH_INCLUDES) $(GATES_FILES)
	rm -rf $(BENCH_DIR)/gates-bad && mkdir -p $(BENCH_DIR)/gates-bad
	cp -r rtl $(BENCH_DIR)/gates-bad/rtl
	patch -d $(BENCH_DIR)/gates-bad -p1 < $(GATES_CASE)
	$(BENCH_VERILATOR) --top-module nrx_tb --Mdir $(BENCH_DIR)/gates-bad/obj -o nrx_tb \
		$(BENCH_MODELS) $(addprefix $(BENCH_DIR)/gates-bad/,$(BENCH_RTL)) $(BENCH_FILES) $(GATES_FILES) \
		> $(BENCH_DIR)/gates-bad/build.log 2>&1 || (tail -30 $(BENCH_DIR)/gates-bad/build.log; false)
	@caught=0; \
	for args in "+test=queues" "+test=registers"; do \
	  name=$$(echo "$$args" | tr -d '+'); \
	  log=$(BENCH_DIR)/gates-bad/$$name.log; \
	  $(BENCH_DIR)/gates-bad/obj/nrx_tb +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $$log 2>&1; \
	  grep -m1 'clock gate .* passed an edge\|clock gate .* held an edge' $$log | sed "s/^/gates-bad: $$name: /"; \
	  grep -q '^BENCH FAIL' $$log && grep -q 'clock gates passed\|clock gates held' $$log && caught=$$((caught + 1)); \
	done; \
	[ $$caught -eq 2 ] && echo "gates-bad: PASS (the check failed both runs on the bad input)" || \
	  { echo "gates-bad: FAIL (the check missed the bad input in $$((2 - caught)) runs)"; exit 1; }

# Line-rate runs: streams that the engine does not carry at 200 Gb/s, and the figures of its stated limits. Each
# run prints its figures and fails below line rate, so the list stays out of make bench. A run without a verdict
# fails the target too.
LINE_RATE_RUNS = tb/line_rate_runs.txt

$(BENCH_DIR)/obj/nrx_tb $(BENCH_DIR)/gates/obj/nrx_tb gates-bad: tb/nrx_tb_line_rate.svh

line-rate: $(BENCH_DIR)/obj/nrx_tb $(LINE_RATE_RUNS)
	@failed=0; runs=0; \
	while read -r args; do \
	  [ -z "$$args" ] && continue; \
	  runs=$$((runs + 1)); \
	  name=$$(echo "$$args" | tr -d '+' | tr ' ' ','); \
	  start=$$(date +%s.%N); \
	  $(BENCH_DIR)/obj/nrx_tb +verilator+seed+1 $$args +period_ns=$(BENCH_PERIOD) > $(BENCH_DIR)/$$name.log 2>&1; \
	  end=$$(date +%s.%N); \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/$$name.log | tail -1); \
	  [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  printf '%-44s %6.1f s  %s\n' "$$name" $$(echo "$$end - $$start" | bc) "$${verdict:-no verdict}"; \
	  grep '^FIGURE' $(BENCH_DIR)/$$name.log | sed 's/^/    /'; \
	done < $(LINE_RATE_RUNS); \
	[ $$runs -gt 0 ] || { echo "line-rate: no run in $(LINE_RATE_RUNS)"; exit 1; }; \
	[ $$failed -eq 0 ] && echo "line-rate: PASS, $$runs runs" || { echo "line-rate: FAIL, $$failed of $$runs runs"; exit 1; }
