# ECO on the routed layout of nrx: hold in shift mode at the fast corner alone

# The routing stage times both corners in one session, where the port budgets of shift mode take their reference
# pin from a single scene. At the fast corner that pin's clock arrives about 13 ps after the mean arrival that
# sign-off counts from, one corner at a time, so a port path that the routing stage left with 15 ps of hold
# slack read -3 ps at sign-off (run s10: scan_in[39] to the first flop of its chain). This stage gives shift mode
# the fast corner alone, as sign-off does, times it on extracted wires, and repairs hold with the stage's margin,
# which also covers the rest of the difference from sign-off's view. Each round's new cells are placed and routed
# before the next. Shift-mode hold also binds at the functional data pins behind the ports, so functional mode
# is timed beside it at the slow corner, and a hold buffer never takes the setup slack of a functional path.

source [file dirname [info script]]/settings.tcl

# Hold margin of this stage, in ps. On the same port path this stage read 9.8 ps more hold slack than sign-off
# (run s10's layout: +6.8 against -3.0 ps from scan_in[39]), since sign-off extracts on its own and takes
# another register as the mean arrival; the margin covers that and leaves about 10 ps.
set eco_hold_margin 20
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set report_dir $::env(OUT_DIR)
set_thread_count $thread_count
source $::env(LAYOUT_HOOKS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
set fast_libraries {}
set slow_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set fast [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
    read_liberty $fast
    lappend fast_libraries $fast
    set slow [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    read_liberty $slow
    lappend slow_libraries $slow
  }
}
set macro_libraries {}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
  lappend macro_libraries $lib_dir/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
# Give each mode one scene, so that its port budgets take their reference pin from that corner alone, as
# sign-off's do. Without functional mode the repair put two buffers on the stem of m_axi_wready (run s19), which
# cost 70 ps on a functional path with 33 ps of setup slack.
set ::clock_tree_built 1
set_mode shift
define_scene shift_fast -mode shift -liberty [concat $fast_libraries $macro_libraries]
read_sdc -mode shift $::env(SHIFT_SDC)
set_mode func
define_scene func_slow -mode func -liberty [concat $slow_libraries $macro_libraries]
read_sdc -mode func $::env(FUNC_SDC)
set_mode shift

set rules $platform/rcx_patterns.rules
proc worst_hold {} {
  extract_for_timing $::rules
  return [sta::worst_slack -min]
}

set before [worst_hold]
puts [format "eco: functional mode, slow corner: worst setup slack %.1f ps before" [sta::worst_slack -max]]
set cells_before [llength [$block getInsts]]
puts [format "eco: shift mode, fast corner: worst hold slack %.1f ps before, margin %s ps" $before $eco_hold_margin]

if {$before < $eco_hold_margin} {
  # room for the new cells, then repair and route round by round, then fill as the routing stage does
  remove_fillers
  repair_routed_hold $rules $eco_hold_margin
  filler_placement $filler_cells
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
  check_placement -verbose
  detailed_route -output_drc $report_dir/fill_drc.rpt -verbose 1
}

set faults [check_routed $report_dir/eco_check.rpt]
puts "eco: $faults wiring faults"
set after [worst_hold]
puts [format "eco: shift mode, fast corner: worst hold slack %.1f ps after, %d cells added with fill" $after \
  [expr {[llength [$block getInsts]] - $cells_before}]]
puts [format "eco: functional mode, slow corner: worst setup slack %.1f ps after" [sta::worst_slack -max]]
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded > $report_dir/hold_shift_FF.rpt

write_def $report_dir/nrx.def
write_verilog -remove_cells [list TAPCELL* {*}$filler_cells] $report_dir/nrx.v
