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

# stop on an untimed endpoint, an unclocked register or a loop
check_setup -unconstrained_endpoints -no_clock -loops -verbose > $::env(OUT_DIR)/untimed.rpt
if {[file size $::env(OUT_DIR)/untimed.rpt] > 0} {
  error "place: untimed endpoints, unclocked registers or loops, see untimed.rpt"
}

# stop on a cell or macro whose supply pins are not on the grid
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "place: [$inst getName] has its supply pin [[$iterm getMTerm] getName] unconnected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(OUT_DIR)/grid_$net.rpt
}

write_def $::env(OUT_DIR)/nrx.def
write_verilog -remove_cells {TAPCELL*} $::env(OUT_DIR)/nrx.v
