# Parser and data digest unit bench

ROOT := ../../..
BUILD ?= $(ROOT)/build/prsfix/prs
RTL := $(ROOT)/rtl
SOURCES := $(RTL)/nrx_pkg.sv $(RTL)/nrx_prs_check.sv $(RTL)/nrx_prs.sv $(RTL)/nrx_crc_lane.sv \
  $(RTL)/nrx_crc.sv $(RTL)/nrx_ram_256x128.sv $(RTL)/nrx_ram_256x256.sv $(RTL)/nrx_ram_256x64.sv \
  $(RTL)/macros/fakeram_256x128.v $(RTL)/macros/fakeram7_256x256.v $(RTL)/macros/fakeram_256x64.v tb_prs.sv
SEEDS ?= 1 2 3 4 5 6

.PHONY: run build

run: build
	@for s in $(SEEDS); do echo "run seed $$s"; $(BUILD)/Vtb_prs +seed=$$s | tail -12 || exit 1; done

build: $(BUILD)/Vtb_prs

$(BUILD)/Vtb_prs: $(SOURCES)
	mkdir -p $(BUILD)
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --top-module tb_prs \
	  --Mdir $(BUILD) -o Vtb_prs $(SOURCES)
