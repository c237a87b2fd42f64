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

# Put a buffer between every port that switches and its logic. The buffering command leaves out the ports held
# by case analysis in this mode (the scan inputs), which switch in shift mode, so those get one by hand.
buffer_ports -inputs -outputs
set clock_ports {clk_core clk_mac clk_fab}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getName] in $clock_ports || [$bterm getSigType] in {POWER GROUND}} continue
  set bare 0
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$bterm getIoType] eq "INPUT" || [$iterm isOutputSignal]} {
      if {![regexp {^BUF} [$master getName]]} {
        set bare 1
      }
    }
  }
  if {$bare} {
    set name port_[string map {[ _ ] {}} [$bterm getName]]
    insert_buffer -buffer_cell $port_buffer_cell -net [$net getName] -buffer_name $name -net_name $name
    incr added
  }
}
puts "place: $added ports buffered by hand"

# repair slew, load and fan-out, buffer scan_en, then mend the worst setup paths
# Slew keeps 10% in hand: sign-off's extraction read the scan enable's branches 3.6% over the limit at SS.
estimate_parasitics -placement
repair_design -slew_margin 10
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
