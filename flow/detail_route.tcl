# Detailed routing of nrx

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/clock_branches.tcl
source $::env(LAYOUT_HOOKS)

read_def $::env(DEF_IN)
source $flow_dir/corners.tcl
add_mode shift $::env(SHIFT_SDC)
set block [ord::get_db_block]
set report_dir $::env(OUT_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $route_adjustment

# The global stage ends with a few pins over the slew limit and some hold slack spent by the routed estimate.
# Mend both on the routed estimate before the wires are drawn, then route the touched nets again. Slew keeps 10%
# in hand, since sign-off's extraction read pins up to 3.6% over the limit where the flow's saw none.
global_route -congestion_iterations $route_iterations
estimate_parasitics -global_routing
global_route -start_incremental
repair_design -slew_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_iterations $route_iterations
check_placement -verbose

# draw the wires
detailed_route -output_drc $report_dir/route_drc.rpt -verbose 1

# Repair on extracted parasitics, routing each round's edits, with the same margins as before the tree.
repair_routed $platform/rcx_patterns.rules $setup_margin $hold_margin

# Fill every gap in the rows, widest cells first. The decap cells' M1 can stand too close to the wires, so the
# router goes over the filled layout once more and mends what they broke.
filler_placement $filler_cells
# The supply rules of the floorplan do not travel with the DEF, so the fillers' pins are tied by rules given again.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
check_placement -verbose
detailed_route -output_drc $report_dir/fill_drc.rpt -verbose 1

# check the wiring and the router's own markers
set faults [check_routed $report_dir/route_check.rpt]
puts "route: $faults wiring faults"
write_def $report_dir/nrx.def
write_verilog -remove_cells [list TAPCELL* {*}$filler_cells] $report_dir/nrx.v

# time the routed layout on extracted parasitics
extract_for_timing $platform/rcx_patterns.rules
set stage route
source $flow_dir/timing_report.tcl

dict for {name net} [clk_core_branches] {
  lassign [spread [insertions [branch_sinks $net]]] count low mean high
  puts [format "route: clk_core %-6s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $name $count \
    $low $high $mean]
}
