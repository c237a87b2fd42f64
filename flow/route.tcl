# Global routing of nrx

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]
source $flow_dir/clock_branches.tcl

read_def $::env(DEF_IN)
source $flow_dir/corners.tcl
add_mode shift $::env(SHIFT_SDC)
set block [ord::get_db_block]
set report_dir $::env(OUT_DIR)
set_routing_layers -signal $signal_layers -clock $clock_layers

# Route every net and keep the result even with overflow, so that the crowded gcells can be read.
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_iterations $route_iterations \
  -congestion_report_file $report_dir/congestion.rpt
write_guides $report_dir/nrx.guide

# count the gcell edges over capacity by 20 um tile, the most crowded first
set report [open $report_dir/congestion.rpt]
set tiles {}
set edges 0
foreach {-> x y} [regexp -all -inline {bbox = \(([0-9.]+), ([0-9.]+)\)} [read $report]] {
  dict incr tiles [format "%3d %3d" [expr {int($x / 20) * 20}] [expr {int($y / 20) * 20}]]
  incr edges
}
close $report
puts "groute: $edges crowded gcell edges in the congestion report"
foreach {tile count} [lrange [lsort -stride 2 -index 1 -integer -decreasing $tiles] 0 15] {
  puts [format "groute: tile at %s um, %d edges" $tile $count]
}

# time the routed estimate
estimate_parasitics -global_routing
set stage groute
source $flow_dir/timing_report.tcl

# clk_core insertion per branch on the routed estimate
dict for {name net} [clk_core_branches] {
  lassign [spread [insertions [branch_sinks $net]]] count low mean high
  puts [format "groute: clk_core %-6s %5d sinks, insertion %.1f to %.1f ps, mean %.1f ps" $name $count \
    $low $high $mean]
}

write_def $report_dir/nrx.def
