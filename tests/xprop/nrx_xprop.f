rtl/nrx_pkg.sv
rtl/nrx_sync.sv
rtl/nrx_reset_sync.sv
rtl/nrx_clock_gate.sv
rtl/nrx_ram_256x128.sv
rtl/nrx_ram_256x64.sv
rtl/nrx_ram_256x256.sv
rtl/nrx_ram_64x256.sv
rtl/nrx_regfile_64x64.sv
rtl/nrx_crg.sv
rtl/nrx_txrd.sv
rtl/nrx_ing.sv
rtl/nrx_prs_check.sv
rtl/nrx_prs.sv
rtl/nrx_crc_lane.sv
rtl/nrx_crc.sv
rtl/nrx_plc_out.sv
rtl/nrx_plc.sv
rtl/nrx_rcl.sv
rtl/nrx_regs.sv
rtl/nrx.sv
rtl/macros/fakeram7_256x256.v
rtl/macros/fakeram7_64x256.v
rtl/macros/fakeram_256x128.v
rtl/macros/fakeram_256x64.v
rtl/macros/fakeregfile_64x64.v
tests/unit/infra/icg_model.sv
tests/xprop/nrx_xprop_tb.sv
