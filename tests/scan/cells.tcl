# ASAP7 cell models for simulation

yosys -import

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(CELLS_OUT)

# read the functions of every cell group in each threshold flavour
foreach flavour {RVT LVT SLVT} {
  foreach file [glob $lib_dir/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_${flavour}_TT_nldm_*.lib*] {
    read_liberty -ignore_miss_func $file
  }
}

write_verilog -noattr $out
