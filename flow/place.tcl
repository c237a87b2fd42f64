# Placement of nrx

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

read_def $::env(DEF_IN)
read_sdc $::env(SDC)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# place once without scan, then stitch the chains by location
global_placement -timing_driven -density $place_density -skip_io
source $flow_dir/scan_stitch.tcl

# repair slew, load and fan-out, buffer scan_en, then mend the worst setup paths
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

source $flow_dir/report.tcl

write_def $::env(OUT_DIR)/nrx.def
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/nrx.v
