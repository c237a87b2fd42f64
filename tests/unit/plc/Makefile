# Placement and recall unit bench

ROOT := ../../..
BUILD ?= $(ROOT)/build/plcdbg/unit
RTL := $(ROOT)/rtl/nrx_pkg.sv $(ROOT)/rtl/nrx_clock_gate.sv $(ROOT)/rtl/nrx_ram_256x128.sv \
	$(ROOT)/rtl/nrx_ram_64x256.sv $(ROOT)/rtl/macros/fakeram_256x128.v $(ROOT)/rtl/macros/fakeram7_64x256.v \
	$(ROOT)/tests/unit/infra/icg_model.sv $(ROOT)/rtl/nrx_plc_out.sv $(ROOT)/rtl/nrx_plc.sv $(ROOT)/rtl/nrx_rcl.sv

.PHONY: all run

all: run

$(BUILD)/tb_plc: tb_plc.sv tb_plc_tests.svh $(RTL)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
		--x-initial unique --x-assign unique --top-module tb_plc --Mdir $(BUILD)/obj -o tb_plc \
		-I. $(RTL) tb_plc.sv > $(BUILD)/build.log 2>&1 || (tail -30 $(BUILD)/build.log; false)
	cp $(BUILD)/obj/tb_plc $@

run: $(BUILD)/tb_plc
	$(BUILD)/tb_plc +verilator+rand+reset+2 +verilator+seed+1
