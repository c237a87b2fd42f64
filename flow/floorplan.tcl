# Floorplan of nrx

source [file dirname [info script]]/setup.tcl
set flow_dir [file dirname [info script]]

read_verilog $::env(NETLIST)
link_design nrx
read_sdc $::env(SDC)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# measure the synthesized cells
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}

# size the core so that cells and macros fill the planned share, and the die is 1.4 times as high as wide
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set margin2 [expr {2 * $core_margin}]
set a $aspect
set b [expr {-$margin2 * (1 + $aspect)}]
set c [expr {$margin2 * $margin2 - $core_area}]
set die_width [expr {(-$b + sqrt($b * $b - 4 * $a * $c)) / (2 * $a)}]
set site_width 0.054
set row_height 0.270
set die_width [expr {ceil($die_width / $site_width) * $site_width}]
set die_height [expr {ceil($die_width * $aspect / $row_height) * $row_height}]
puts [format "floorplan: outline from this netlist %.3f x %.3f um" $die_width $die_height]

# Take the outline fixed at RTL freeze, so that a later netlist moves no edge.
if {[llength $frozen_outline]} {
  lassign $frozen_outline die_width die_height
}
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

set core [$block getCoreArea]
set core_llx [expr {[$core xMin] / double($dbu)}]
set core_lly [expr {[$core yMin] / double($dbu)}]
set core_urx [expr {[$core xMax] / double($dbu)}]
set core_ury [expr {[$core yMax] / double($dbu)}]
set core_width [expr {$core_urx - $core_llx}]
set core_height [expr {$core_ury - $core_lly}]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, die %.3f x %.3f um, core %.3f x %.3f um" \
  $cell_area $macro_area $die_width $die_height $core_width $core_height]

source $flow_dir/macros.tcl

# cut the rows at the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source $flow_dir/pins.tcl
source $flow_dir/power.tcl
source $flow_dir/scan_swap.tcl
source $flow_dir/clock_root.tcl
source $flow_dir/regions.tcl

# report the filled share of the core
set std_area 0.0
set macro_used 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_used [expr {$macro_used + $area}]
  } else {
    set std_area [expr {$std_area + $area}]
  }
}
puts [format "floorplan: utilization %.1f%% (cells %.0f um2 with scan flops and taps)" \
  [expr {100.0 * ($std_area + $macro_used) / ($core_width * $core_height)}] $std_area]

write_def $::env(OUT_DIR)/nrx.def
