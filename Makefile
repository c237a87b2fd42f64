# Stannite-NRX implementation flow

include tools/tools.mk
include tb/bench.mk
include model/Makefile

.DEFAULT_GOAL := all

TOP := nrx
BUILD := build/flow
SUMS := $(BUILD)/sums

RTL ?= $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")
MACROS := fakeregfile_64x64 fakeram_256x128 fakeram_256x64 fakeram7_256x256 fakeram7_64x256
export MACROS

FUNC_SDC := constraints/func.sdc
SHIFT_SDC := constraints/shift.sdc

NETLIST := $(BUILD)/synth/$(TOP).v
FLOORPLAN_DEF := $(BUILD)/floorplan/$(TOP).def
PLACE_DEF := $(BUILD)/place/$(TOP).def
PLACE_NETLIST := $(BUILD)/place/$(TOP).v
CTS_DEF := $(BUILD)/cts/$(TOP).def
GROUTE_DEF := $(BUILD)/groute/$(TOP).def
ROUTE_DEF := $(BUILD)/route/$(TOP).def
ECO_DEF := $(BUILD)/eco/$(TOP).def
FINAL_DEF := $(BUILD)/final/$(TOP).def
FINAL_GDS := $(BUILD)/final/$(TOP).gds
VIEWS_DIR := build/views
VIEW_SPEFS := $(foreach corner,SS TT FF,$(VIEWS_DIR)/$(TOP)_$(corner).spef)

SETUP_TCL := flow/setup.tcl flow/settings.tcl
FLOORPLAN_TCL := flow/floorplan.tcl flow/macros.tcl flow/pins.tcl flow/power.tcl flow/scan_swap.tcl \
  flow/clock_root.tcl flow/regions.tcl
PLACE_TCL := flow/place.tcl flow/scan_stitch.tcl flow/report.tcl
CTS_TCL := flow/cts.tcl flow/corners.tcl flow/clock_branches.tcl flow/timing_report.tcl
GROUTE_TCL := flow/route.tcl flow/corners.tcl flow/clock_branches.tcl flow/timing_report.tcl
ROUTE_TCL := flow/detail_route.tcl flow/corners.tcl flow/clock_branches.tcl flow/timing_report.tcl
STREAM := klayout -zz -r flow/stream.py


.PHONY: eco release views port-table check-views clock-report-final picture-final signoff signoff-record final-checks final-netlist-checks final-scan-flush all synth floorplan place cts clock-report groute route final equiv early check-floorplan checks picture scan-flush ci ci-layout bench-signoff clean FORCE

all: place

# A stage runs again only when the content of its inputs changes. Each sum file is rewritten only when the
# checksums differ, so its date moves only then.
define content_sum
@mkdir -p $(@D)
@md5sum $(1) > $@.new
@cmp -s $@.new $@ || mv $@.new $@
@rm -f $@.new
endef

# synthesis
synth: $(NETLIST)

$(SUMS)/synth.sum: FORCE
	$(call content_sum,$(sort $(RTL) $(wildcard rtl/*.sv)) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(NETLIST): $(SUMS)/synth.sum
	@mkdir -p $(@D)
	@echo "synth: $(words $(RTL)) sources"
	@rm -rf $(BUILD)/synth/stages
	$(SYNTH) $(abspath $@) $(abspath $(BUILD)/synth/stages) $(FUNC_SDC) $(RTL) > $(BUILD)/synth/synth.log 2>&1 \
	  || { tail -30 $(BUILD)/synth/synth.log; exit 1; }
	@grep -E "FLOW-040|FLOW-042" $(BUILD)/synth/synth.log || true

# Size of each unit: synthesis with the units kept apart, in a folder of its own, then the table in doc/. Its
# constraints name the kept units' cells across the border (u_ing/side), where the flat netlist has u_ing.side.
UNIT_BUILD := build/units
UNIT_MODULES := nrx_crg nrx_txrd nrx_ing nrx_prs nrx_crc nrx_plc nrx_rcl nrx_regs \
  nrx_ram_256x128 nrx_ram_256x64 nrx_ram_256x256 nrx_ram_64x256 nrx_regfile_64x64
.PHONY: unit-size
unit-size: $(NETLIST)
	@mkdir -p $(UNIT_BUILD)
	sed -E 's/([[{ ])u_(crg|txrd|ing|prs|crc|plc|rcl|regs)\./\1u_\2\//g' $(FUNC_SDC) > $(UNIT_BUILD)/func.sdc
	$(MAKE) synth BUILD=$(UNIT_BUILD) FUNC_SDC=$(UNIT_BUILD)/func.sdc KEEP_MODULES="$(UNIT_MODULES)"
	python3 scripts/unit_size.py --flat $(BUILD)/synth/synth.log --netlist $(NETLIST) \
	  --units $(UNIT_BUILD)/synth/synth.log --out doc/unit_size.rst

# floorplan, pins, macros, power grid and scan flops
floorplan: $(FLOORPLAN_DEF)

$(SUMS)/floorplan.sum: $(NETLIST) FORCE
	$(call content_sum,$(NETLIST) $(FUNC_SDC) $(SETUP_TCL) $(FLOORPLAN_TCL))

$(FLOORPLAN_DEF): $(SUMS)/floorplan.sum
	@mkdir -p $(@D)
	NETLIST=$(NETLIST) OUT_DIR=$(@D) SDC=$(FUNC_SDC) $(PNR) flow/floorplan.tcl > $(@D)/floorplan.log 2>&1 \
	  || { tail -30 $(@D)/floorplan.log; exit 1; }
	@$(LOG_CHECK) $(@D)/floorplan.log
	@grep -E "^floorplan:" $(@D)/floorplan.log || true

# global placement, scan stitching and placed timing
place: $(PLACE_DEF)

$(SUMS)/place.sum: $(FLOORPLAN_DEF) FORCE
	$(call content_sum,$(FLOORPLAN_DEF) $(FUNC_SDC) $(SETUP_TCL) $(PLACE_TCL))

$(PLACE_DEF): $(SUMS)/place.sum
	@mkdir -p $(@D)
	DEF_IN=$(FLOORPLAN_DEF) OUT_DIR=$(@D) SDC=$(FUNC_SDC) $(PNR) flow/place.tcl > $(@D)/place.log 2>&1 \
	  || { tail -30 $(@D)/place.log; exit 1; }
	@$(LOG_CHECK) $(@D)/place.log
	@grep -E "^place:" $(@D)/place.log || true

$(PLACE_NETLIST): $(PLACE_DEF)

# Whole sign-off: every stage to GDS, the sign-off command, then the project's own target scripts on the final
# layout and netlist. Every part runs even when an earlier one fails, and the target fails unless all pass. Four
# cores keep the sign-off run of this size within the machine's memory.
SIGNOFF_JOBS ?= 4
SIGNOFF_FLAGS ?=
signoff: final
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) signoff/$(TOP).toml | tee $(BUILD)/final/signoff.txt || status=1; \
	tail -1 $(BUILD)/final/signoff.txt | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) -k final-checks || status=1; \
	[ $$status -eq 0 ] && echo "make signoff: PASS" || { echo "make signoff: FAIL (see above)"; exit 1; }

# The one whole run after a change that moves the main figures: it writes the row that later runs are compared with,
# so commit runs/signoff.csv from it.
signoff-record:
	$(MAKE) signoff SIGNOFF_FLAGS=--record

# Release: the whole sign-off with the release bars, under which nothing may stand open, then the hand-off views
# and their check, each run even when the sign-off fails.
release: final
	@status=0; \
	signoff run -j $(SIGNOFF_JOBS) --release signoff/$(TOP).toml | tee $(BUILD)/final/release.txt || status=1; \
	tail -1 $(BUILD)/final/release.txt | grep -q "^SIGNOFF PASS" || status=1; \
	$(MAKE) -k views check-views || status=1; \
	[ $$status -eq 0 ] && echo "make release: PASS" || { echo "make release: FAIL (see above)"; exit 1; }

# the project's own targets on the final layout and netlist
FINAL_CLOCK_REPORTS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(BUILD)/final/clock_$(mode)_$(corner).rpt))
final-checks: $(FINAL_CLOCK_REPORTS) final-netlist-checks final-scan-flush latency latency-short line-rate

# The reports read the hand-off parasitics, so that they give the insertion that the timing models carry.
$(BUILD)/final/clock_%.rpt: $(FINAL_GDS) $(VIEW_SPEFS) scripts/clock_report.tcl flow/settings.tcl
	@mode=$$(echo $* | cut -d_ -f1); corner=$$(echo $* | cut -d_ -f2); \
	  [ $$mode = func ] && sdc=$(FUNC_SDC) || sdc=$(SHIFT_SDC); \
	  DEF_IN=$(FINAL_DEF) SDC=$$sdc MODE=$$mode CORNER=$$corner ROUTED=1 SPEF=$(VIEWS_DIR)/$(TOP)_$$corner.spef \
	  $(PNR) scripts/clock_report.tcl > $@.log 2>&1; status=$$?; grep "^clock:" $@.log; \
	  [ $$status -eq 0 ] && grep "^clock:" $@.log > $@

# every mode and corner in one file, named by its generator, for the run records (RUN names the run)
clock-report-final: $(FINAL_CLOCK_REPORTS)
	@{ echo "# Generated by make clock-report-final (scripts/clock_report.tcl, one session a mode and corner)" \
	  "on the final layout$(if $(RUN), of run $(RUN),) at commit $$(git rev-parse --short HEAD)"; \
	  for report in $(FINAL_CLOCK_REPORTS); do echo; cat $$report; done; } > $(BUILD)/final/clock_report.txt
	@echo "clock-report-final: $(BUILD)/final/clock_report.txt"

final-netlist-checks: $(FINAL_GDS)
	DEF_IN=$(FINAL_DEF) $(PNR) scripts/check_floorplan.tcl
	DEF_IN=$(FINAL_DEF) $(PNR) scripts/check_netlist.tcl

final-scan-flush: $(FINAL_GDS)
	$(MAKE) scan-flush SCAN_NETLIST=$(BUILD)/final/$(TOP).v SCAN_RUN=$(SCAN_DIR)/final

# clock trees, timing repair behind them, and the clk_core insertion report at both corners
cts: $(CTS_DEF) clock-report

$(SUMS)/cts.sum: $(PLACE_DEF) FORCE
	$(call content_sum,$(PLACE_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SETUP_TCL) $(CTS_TCL) tools/tools.mk)

$(CTS_DEF): $(SUMS)/cts.sum
	@mkdir -p $(@D)
	DEF_IN=$(PLACE_DEF) OUT_DIR=$(@D) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/cts.tcl > $(@D)/cts.log 2>&1 \
	  || { tail -30 $(@D)/cts.log; exit 1; }
	@$(LOG_CHECK) $(@D)/cts.log
	@grep -E "^cts:" $(@D)/cts.log | grep -v -E "own buffer|pass [0-9]" || true

# each corner in a session of its own; a report over the limits is not kept, so make fails again
clock-report: $(BUILD)/cts/clock_SS.rpt $(BUILD)/cts/clock_FF.rpt

$(BUILD)/cts/clock_%.rpt: $(CTS_DEF) scripts/clock_report.tcl flow/settings.tcl
	@DEF_IN=$(CTS_DEF) SDC=$(FUNC_SDC) CORNER=$* $(PNR) scripts/clock_report.tcl > $@.log 2>&1; \
	  status=$$?; grep "^clock:" $@.log; [ $$status -eq 0 ] && grep "^clock:" $@.log > $@

# global routing of the clocked layout
groute: $(GROUTE_DEF)

$(SUMS)/groute.sum: $(CTS_DEF) FORCE
	$(call content_sum,$(CTS_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SETUP_TCL) $(GROUTE_TCL))

$(GROUTE_DEF): $(SUMS)/groute.sum
	@mkdir -p $(@D)
	DEF_IN=$(CTS_DEF) OUT_DIR=$(@D) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/route.tcl > $(@D)/groute.log 2>&1 \
	  || { tail -30 $(@D)/groute.log; exit 1; }
	@$(LOG_CHECK) $(@D)/groute.log
	@grep -E "^groute:|GRT-0096|GRT-9010|GRT-9011|^Total " $(@D)/groute.log || true

# detailed routing, repair on extracted parasitics, fill
route: $(ROUTE_DEF)

$(SUMS)/route.sum: $(GROUTE_DEF) FORCE
	$(call content_sum,$(GROUTE_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SETUP_TCL) $(ROUTE_TCL) $(LAYOUT_HOOKS))

$(ROUTE_DEF): $(SUMS)/route.sum
	@mkdir -p $(@D)
	DEF_IN=$(GROUTE_DEF) OUT_DIR=$(@D) SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/detail_route.tcl \
	  > $(@D)/route.log 2>&1 || { tail -30 $(@D)/route.log; exit 1; }
	@$(LOG_CHECK) $(@D)/route.log
	@grep -E "^route:|wiring faults|Total violations" $(@D)/route.log | grep -v "^route: groute" || true

# ECO on the routed layout: hold of shift mode at the fast corner alone, as sign-off times it
eco: $(ECO_DEF)

$(SUMS)/eco.sum: $(ROUTE_DEF) FORCE
	$(call content_sum,$(ROUTE_DEF) $(FUNC_SDC) $(SHIFT_SDC) $(SETUP_TCL) flow/eco_hold.tcl $(LAYOUT_HOOKS))

$(ECO_DEF): $(SUMS)/eco.sum
	@mkdir -p $(@D)
	DEF_IN=$(ROUTE_DEF) OUT_DIR=$(@D) FUNC_SDC=$(FUNC_SDC) SHIFT_SDC=$(SHIFT_SDC) $(PNR) flow/eco_hold.tcl > $(@D)/eco.log 2>&1 \
	  || { tail -30 $(@D)/eco.log; exit 1; }
	@$(LOG_CHECK) $(@D)/eco.log
	@grep -E "^eco:" $(@D)/eco.log || true

# final views: the DEF and netlist after the ECO, and the GDS streamed with the cells' layouts
final: $(FINAL_GDS)

$(SUMS)/final.sum: $(ECO_DEF) FORCE
	$(call content_sum,$(ECO_DEF) $(BUILD)/eco/$(TOP).v flow/stream.py flow/settings.tcl)

$(FINAL_GDS): $(SUMS)/final.sum
	@mkdir -p $(@D)
	cp $(ECO_DEF) $(FINAL_DEF)
	cp $(BUILD)/eco/$(TOP).v $(@D)/$(TOP).v
	$(STREAM) -rd def_file=$(FINAL_DEF) -rd gds_file=$@.part -rd platform=$(PLATFORM_DIR) -rd macros="$(MACROS)" \
	  > $(@D)/stream.log 2>&1 || { tail -30 $(@D)/stream.log; exit 1; }
	@grep -E "^stream:" $(@D)/stream.log || true
	mv $@.part $@

# equivalence of the placed netlist with the RTL
equiv: $(PLACE_NETLIST)
	$(EQUIV) $(PLACE_NETLIST) $(BUILD)/synth/stages $(BUILD)/equiv $(RTL)

# sign-off's early checks on the placed layout
early: $(PLACE_DEF)
	signoff run signoff/$(TOP).toml --early $(PLACE_DEF)

# floorplan, scan and netlist targets
check-floorplan: $(PLACE_DEF)
	DEF_IN=$(PLACE_DEF) $(PNR) scripts/check_floorplan.tcl

checks: check-floorplan
	DEF_IN=$(PLACE_DEF) $(PNR) scripts/check_netlist.tcl

# picture of the placed design
picture: $(BUILD)/place/$(TOP).png

$(BUILD)/place/$(TOP).png: $(PLACE_DEF) flow/picture.tcl
	DEF_IN=$(PLACE_DEF) IMAGE=$(BUILD)/place/$(TOP)_full.png $(PICTURE) flow/picture.tcl > $(BUILD)/place/picture.log 2>&1
	convert $(BUILD)/place/$(TOP)_full.png -resize 60% -colors 16 PNG8:$@
	@echo "picture: $@"

# Hand-off views: abstract, a timing model for each mode and corner, parasitics, constraints, netlist and GDS. A
# model is written from its mode's constraints without their port drivers, since a driver's delay would go into
# every arc and the top would read hold from the block too well. The written constraints get the drivers back.
VIEW_MODELS := $(foreach mode,func shift,$(foreach corner,SS TT FF,$(VIEWS_DIR)/$(TOP)_$(mode)_$(corner).lib))
views: $(VIEW_MODELS) $(VIEWS_DIR)/$(TOP).v $(VIEWS_DIR)/$(TOP).gds
	@ls -l $(VIEWS_DIR) | grep -v -E "\.log$$|views_|drivers_"

$(VIEWS_DIR)/views_%.sdc $(VIEWS_DIR)/drivers_%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	grep -v "set_driving_cell" $< > $(VIEWS_DIR)/views_$*.sdc
	grep "set_driving_cell" $< > $(VIEWS_DIR)/drivers_$*.sdc

# Each session holds one corner. The functional one extracts and writes that corner's parasitics, which the
# shift session then reads.
define view_session
	DEF_IN=$(FINAL_DEF) SDC=$(VIEWS_DIR)/views_$(1).sdc DRIVERS=$(VIEWS_DIR)/drivers_$(1).sdc MODE=$(1) CORNER=$(2) \
	  OUT_DIR=$(VIEWS_DIR) $(PNR) flow/views.tcl > $(VIEWS_DIR)/views_$(1)_$(2).log 2>&1 \
	  || { tail -20 $(VIEWS_DIR)/views_$(1)_$(2).log; exit 1; }
	@$(LOG_CHECK) $(VIEWS_DIR)/views_$(1)_$(2).log
	@grep "^views:" $(VIEWS_DIR)/views_$(1)_$(2).log
endef

$(VIEWS_DIR)/$(TOP)_func_%.lib: $(FINAL_GDS) $(VIEWS_DIR)/views_func.sdc flow/views.tcl
	$(call view_session,func,$*)

$(VIEWS_DIR)/$(TOP)_shift_%.lib: $(FINAL_GDS) $(VIEWS_DIR)/views_shift.sdc $(VIEWS_DIR)/$(TOP)_%.spef flow/views.tcl
	$(call view_session,shift,$*)

$(VIEWS_DIR)/$(TOP)_%.spef: $(VIEWS_DIR)/$(TOP)_func_%.lib ;
$(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func.sdc: $(VIEWS_DIR)/$(TOP)_func_SS.lib ;
$(VIEWS_DIR)/$(TOP)_shift.sdc: $(VIEWS_DIR)/$(TOP)_shift_SS.lib ;

$(VIEWS_DIR)/$(TOP).v: $(FINAL_GDS)
	cp $(FINAL_DEF:.def=.v) $@

$(VIEWS_DIR)/$(TOP).gds: $(FINAL_GDS)
	cp $< $@

# The figures that answer the hand-off sheet's known risks on the final layout, for the run records (RUN names
# the run): the crossing bus's column in the global route's congestion, its stages' clock arrivals, the CRC state
# loop's slack, the regional enables' slack with propagated clocks, and the latency bench.
.PHONY: risk-report
risk-report: $(FINAL_GDS) $(BUILD)/final/clock_func_SS.rpt scripts/risk_report.tcl scripts/bus_congestion.py \
  $(BENCH_DIR)/latency/sweep.txt
	@{ echo "# Generated by make risk-report (scripts/risk_report.tcl, scripts/bus_congestion.py, the clock report" \
	  "and the latency bench) on the final layout$(if $(RUN), of run $(RUN),) at commit $$(git rev-parse --short HEAD)"; \
	  DEF_IN=$(FINAL_DEF) SDC=$(FUNC_SDC) CORNER=SS SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef $(PNR) scripts/risk_report.tcl \
	    > $(BUILD)/final/risk.log 2>&1 || { tail -5 $(BUILD)/final/risk.log >&2; exit 1; }; \
	  grep "^risk:" $(BUILD)/final/risk.log; \
	  python3 scripts/bus_congestion.py --def $(FINAL_DEF) --report $(BUILD)/groute/congestion.rpt || exit 1; \
	  grep -E "Branch|txrd_|^clock: (parse|crc|place|recall) " $(BUILD)/final/clock_func_SS.rpt; \
	  grep -E "^latency|first W|^BENCH|^FIGURE" $(BENCH_DIR)/latency/run.log; \
	  cat $(BENCH_DIR)/latency/sweep.txt; } > $(BUILD)/final/risks.txt
	@cat $(BUILD)/final/risks.txt

# The DRC windows and rules that a whole sign-off run judged, from its drc folder and report (RUN names the run;
# SIGNOFF_OUT takes another run's folder). It fails on a run whose drc did not finish.
SIGNOFF_OUT ?= build/signoff/$(TOP)
.PHONY: drc-windows
drc-windows:
	$(PYTHON_EXE) scripts/drc_windows.py --drc $(SIGNOFF_OUT)/drc --report $(SIGNOFF_OUT)/report.json \
	  --run $(or $(RUN),$(error drc-windows: give RUN=NAME)) --out runs/$(RUN)-drc-windows.rst

# the ports table of the integration notes, from the final DEF (RUN names the run)
port-table: $(FINAL_GDS) scripts/port_table.py
	python3 scripts/port_table.py --def $(FINAL_DEF) --run $(or $(RUN),$(error port-table: give RUN=NAME)) \
	  --out doc/integration-ports.rst

# Check of the views: the abstract and the slow functional model against the final layout, flat on the same
# parasitics in a session of its own. VIEW_LEF and VIEW_LIB take other views, to see the check fail.
VIEW_CHECK := $(VIEWS_DIR)/check
VIEW_LEF ?= $(VIEWS_DIR)/$(TOP).lef
VIEW_LIB ?= $(VIEWS_DIR)/$(TOP)_func_SS.lib
VIEW_CHECK_ENV = WORK_DIR=$(VIEW_CHECK) DEF_IN=$(FINAL_DEF) SPEF=$(VIEWS_DIR)/$(TOP)_SS.spef \
  CLOCK_REPORT=$(BUILD)/final/clock_func_SS.rpt LEF=$(VIEW_LEF) LIB=$(VIEW_LIB)
check-views: $(VIEWS_DIR)/$(TOP).lef $(VIEWS_DIR)/$(TOP)_func_SS.lib $(BUILD)/final/clock_func_SS.rpt \
  scripts/check_views.tcl
	@mkdir -p $(VIEW_CHECK)
	@rm -f $(VIEW_CHECK)/flat.txt
	@echo "check-views: flat timing of $(FINAL_DEF) with $(VIEWS_DIR)/$(TOP)_SS.spef"
	@$(VIEW_CHECK_ENV) SIDE=flat $(PNR) scripts/check_views.tcl > $(VIEW_CHECK)/flat.log 2>&1; status=$$?; \
	  grep "^views:" $(VIEW_CHECK)/flat.log; [ $$status -eq 0 ] \
	  || { grep -q "^views: FAIL" $(VIEW_CHECK)/flat.log || tail -5 $(VIEW_CHECK)/flat.log; exit 1; }
	@echo "check-views: $(VIEW_LEF) and $(VIEW_LIB) in a top of one instance"
	@$(VIEW_CHECK_ENV) SIDE=abstract $(PNR) scripts/check_views.tcl > $(VIEW_CHECK)/abstract.log 2>&1; status=$$?; \
	  grep "^views:" $(VIEW_CHECK)/abstract.log; [ $$status -eq 0 ] \
	  || { grep -q "^views: FAIL" $(VIEW_CHECK)/abstract.log || tail -5 $(VIEW_CHECK)/abstract.log; exit 1; }

# picture of the final layout
picture-final: $(BUILD)/final/$(TOP).png

$(BUILD)/final/$(TOP).png: $(FINAL_GDS) flow/picture.tcl
	DEF_IN=$(FINAL_DEF) IMAGE=$(BUILD)/final/$(TOP)_full.png $(PICTURE) flow/picture.tcl > $(BUILD)/final/picture.log 2>&1
	convert $(BUILD)/final/$(TOP)_full.png -resize 60% -colors 64 PNG8:$@
	@echo "picture: $@"

# scan shift simulation
SCAN_DIR := build/scan
SCAN_NETLIST ?= $(PLACE_NETLIST)
SCAN_REPORT ?= $(BUILD)/place/scan_chains.txt
SCAN_RUN ?= $(SCAN_DIR)/flush
SCAN_MODELS = $(SCAN_DIR)/cells.v tests/scan/clock_gate_cell.v $(foreach macro,$(MACROS),rtl/macros/$(macro).v)
SCAN_SIM ?= verilator
SCAN_VERILATOR = $(SCAN_SIM) --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4 -CFLAGS -O1

$(BUILD)/place/scan_chains.txt: $(PLACE_DEF)

$(SCAN_DIR)/cells.v: tests/scan/cells.tcl
	@mkdir -p $(@D)
	CELLS_OUT=$@ yosys -q -c tests/scan/cells.tcl

$(SCAN_RUN)/obj/scan_flush_tb: $(SCAN_NETLIST) $(SCAN_REPORT) $(SCAN_MODELS) tests/scan/chains.py tests/scan/scan_flush_tb.sv
	@mkdir -p $(SCAN_RUN)
	python3 tests/scan/chains.py --netlist $(SCAN_NETLIST) --report $(SCAN_REPORT) --svh $(SCAN_RUN)/chains.svh \
	  --copy $(SCAN_RUN)/nrx.v > $(SCAN_RUN)/chains.log; cat $(SCAN_RUN)/chains.log
	@echo "scan flush: building the simulation of $(SCAN_NETLIST)"
	$(SCAN_VERILATOR) --top-module scan_flush_tb --Mdir $(SCAN_RUN)/obj -o scan_flush_tb -I$(SCAN_RUN) \
	  $(SCAN_MODELS) $(SCAN_RUN)/nrx.v tests/scan/scan_flush_tb.sv > $(SCAN_RUN)/build.log 2>&1 \
	  || { tail -30 $(SCAN_RUN)/build.log; exit 1; }

# The bench must deliver every chain of the stitching report, with the report's count of flops.
scan-flush: $(SCAN_RUN)/obj/scan_flush_tb
	$< | tee $(SCAN_RUN)/run.log
	@chains=$$(grep -vc '^#' $(SCAN_REPORT)); flops=$$(awk '!/^#/ {sum += $$4} END {print sum}' $(SCAN_REPORT)); \
	  grep -q '^chains: PASS' $(SCAN_RUN)/chains.log \
	  && grep -q "^scan flush: $$chains of $$chains chains delivered their pattern, $$flops flops" $(SCAN_RUN)/run.log \
	  && echo "scan-flush: PASS, $$chains chains and $$flops flops as stitched" \
	  || { echo "scan-flush: FAIL against $$chains chains and $$flops flops as stitched"; exit 1; }

# the checks that every landing runs: sign-off's source checks, then the flow to global placement
# CI runs the sources' sign-off checks beside the layout checks and the clock-gate runs (make gates). The mutant
# draw is most of its time (23 minutes at four cores), so that stream gets eight cores and the flow's stages keep
# their pinned four.
CI_SIGNOFF_JOBS ?= 11
ci:
	$(MAKE) -j 3 --output-sync=line bench-signoff ci-layout gates SIGNOFF_JOBS=$(CI_SIGNOFF_JOBS)

ci-layout: xprop place equiv early check-floorplan checks

# Sign-off's lock, design, bench, coverage and mutant checks need only the sources.
bench-signoff:
	signoff run -j $(SIGNOFF_JOBS) signoff/$(TOP).toml --only lock,design,bench,coverage,mutants

clean:
	rm -rf $(BUILD)

FORCE:
