# Hold ECO on the routed layout of nrx

source [file dirname [info script]]/settings.tcl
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

# The fast corner is read alone, as sign-off times one corner a session. With both corners loaded the port
# budgets took their reference pin from one scene, whose clock at the fast corner came 13 ps after sign-off's
# mean arrival, and a scan input missed hold at sign-off by 3 ps (run s10).
set fast_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    set library [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
    read_liberty $library
    lappend fast_libraries $library
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
  lappend fast_libraries $lib_dir/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE)

read_def $::env(DEF_IN)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# one fast scene for each mode, made before the mode's constraints
set ::clock_tree_built 1
set modes [dict create func $::env(SDC) shift $::env(SHIFT_SDC)]
dict for {mode sdc} $modes {
  set_mode $mode
  define_scene ${mode}_fast -mode $mode -liberty $fast_libraries
  read_sdc -mode $mode $sdc
}
set_mode func

# Hold margin in ps, the same in both modes. On scan_in[39] of run s10's layout this stage read 9.8 ps more
# than sign-off (+6.8 against -3.0 ps), since sign-off extracts on its own and counts from another register.
set eco_hold_margin 20
set rules $platform/rcx_patterns.rules

proc report_hold {when} {
  extract_for_timing $::rules
  foreach mode [dict keys $::modes] {
    puts [format "eco: %s mode, fast corner: worst hold slack %.1f ps %s" $mode \
      [sta::worst_slack -min -scene ${mode}_fast] $when]
  }
  return [sta::worst_slack -min]
}

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $::filler_cells} {
      incr count
    }
  }
  return $count
}

set before [report_hold before]
set cells_before [logic_cells]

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
report_hold after
puts "eco: [expr {[logic_cells] - $cells_before}] cells added, margin $eco_hold_margin ps in both modes"
dict for {mode sdc} $modes {
  report_checks -path_delay min -scenes ${mode}_fast -group_path_count 5 -format full_clock_expanded \
    > $report_dir/hold_${mode}_FF.rpt
}

write_def $report_dir/nrx.def
write_verilog -remove_cells [list TAPCELL* {*}$filler_cells] $report_dir/nrx.v
