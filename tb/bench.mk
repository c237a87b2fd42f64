# Stannite-NRX testbench builds

BENCH_DIR ?= build/bench
BENCH_RTL ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_MODELS ?= $(wildcard rtl/macros/*.v) tests/unit/infra/icg_model.sv
BENCH_FILES = tb/nrx_ref_pkg.sv tb/nrx_tb.sv
BENCH_RUNS = tb/runs.txt
BENCH_PERIOD ?= 1.0
LATENCY_FILES = tb/nrx_ref_pkg.sv tests/latency/nrx_latency_tb.sv

BENCH_VERILATOR = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-TIMESCALEMOD -Wno-UNOPTFLAT -j 4 --x-initial unique --x-assign unique -Itb \
	-CFLAGS -O1 $(BENCH_VERILATOR_FLAGS)

.PHONY: bench latency

$(BENCH_DIR)/obj/nrx_tb: $(BENCH_RTL) $(BENCH_FILES) tb/nrx_tb_runs.svh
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

# FIFO read to first W beat, with misaligned buffers and input gaps, over several seeds of the stimulus. The sweep
# records every seed's verdict and fails only on a run that gives none; the latency target fails on any miss.
LATENCY_SEEDS ?= $(shell seq 1 20)

$(BENCH_DIR)/latency/sweep.txt: $(BENCH_DIR)/latency/nrx_latency_tb
	@rm -f $@.part; \
	for seed in $(LATENCY_SEEDS); do \
	  $(BENCH_DIR)/latency/nrx_latency_tb +period_ns=$(BENCH_PERIOD) +seed=$$seed > $(BENCH_DIR)/latency/seed$$seed.log 2>&1; \
	  verdict=$$(grep -E '^BENCH (PASS|FAIL)' $(BENCH_DIR)/latency/seed$$seed.log | tail -1); \
	  [ -n "$$verdict" ] || { echo "latency: seed $$seed gave no verdict" >&2; exit 1; }; \
	  worst=$$(sed -n 's/^FIGURE latency_cycles //p' $(BENCH_DIR)/latency/seed$$seed.log); \
	  over=$$(sed -n 's/^latency: \([0-9]*\) beats over the bound.*/\1/p' $(BENCH_DIR)/latency/seed$$seed.log); \
	  printf 'latency: seed %2d  worst byte %s cycles  %s beats over the bound  %s\n' \
	    $$seed "$${worst:-?}" "$${over:-?}" "$${verdict#BENCH }" >> $@.part; \
	done; \
	passed=$$(grep -c ' PASS$$' $@.part); \
	echo "latency: $$passed of $(words $(LATENCY_SEEDS)) seeds within the bound of 10 cycles" >> $@.part; \
	cp $(BENCH_DIR)/latency/seed1.log $(BENCH_DIR)/latency/run.log; \
	mv $@.part $@

latency: $(BENCH_DIR)/latency/sweep.txt
	@grep -E 'latency|first W|BENCH' $(BENCH_DIR)/latency/run.log
	@cat $<
	@! grep -q ' FAIL' $<
