# clk_core insertion and skew of nrx

source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $thread_count

# read the views of one corner
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_*.lib*] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
source $platform/setRC.tcl
set_wire_rc -clock -layer M5

read_def $::env(DEF_IN)
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_sdc $::env(SDC)

# extracted wires on a routed layout, estimated ones before
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {$routed} {
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
puts "clock: clk_core at $corner in mode $mode on $::env(DEF_IN), [expr {$routed ? "extracted" : "estimated"}] wires"

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

# Walk a tree from its port: buffers pass the clock on, and a regional gate names the branch below it. The sinks
# come back grouped by branch.
proc tree_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set nets [list [list [[$block findBTerm $port] getNet] ungated]]
  while {[llength $nets]} {
    set nets [lassign $nets entry]
    lassign $entry net branch
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set name [$inst getName]
      if {[is_repeater $inst]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} {
          lappend nets [list [$output getNet] $branch]
        }
      } elseif {[regexp {^u_crg\.u_cg_(\w+)\.u_icg$} $name -> region]} {
        lappend nets [list [[$inst findITerm GCLK] getNet] $region]
      } else {
        if {$branch eq "ungated" && [string match u_txrd.* $name]} {
          set group crossing
        } else {
          set group $branch
        }
        dict lappend sinks $group "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}
set sinks [tree_sinks clk_core]

# latest rising arrival and worst slew at each sink
set all {}
set worst_slew 0.0
set rows {}
foreach group {parse crc place recall ungated crossing} {
  set arrivals {}
  foreach name [expr {[dict exists $sinks $group] ? [dict get $sinks $group] : {}}] {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    # a sink that the clock does not reach has no arrival, and fails the report
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "clock: FAIL, no clock arrival at $name"
      exit 1
    }
    lappend arrivals $arrival
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  lappend all {*}$arrivals
  lappend rows [list $group $arrivals]
}
lappend rows [list all $all]

# one row a branch, and one for all sinks
set failures 0
puts [format "clock: %-10s %6s %9s %9s %9s %9s" Branch Sinks "Min ps" "Mean ps" "Max ps" "Skew ps"]
foreach row $rows {
  lassign $row group arrivals
  if {![llength $arrivals]} {
    puts [format "clock: %-10s %6d" $group 0]
    continue
  }
  set sorted [lsort -real $arrivals]
  set low [lindex $sorted 0]
  set high [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  puts [format "clock: %-10s %6d %9.1f %9.1f %9.1f %9.1f" $group [llength $arrivals] $low $mean $high \
    [expr {$high - $low}]]
  if {$high > $clock_insertion_limit || $high - $low > $clock_skew_limit} {
    incr failures
  }
}
puts [format "clock: worst slew at a sink %.1f ps" $worst_slew]

# the other two clocks, for the record
foreach clock {clk_mac clk_fab} {
  set arrivals {}
  foreach name [dict get [tree_sinks $clock] ungated] {
    lappend arrivals [get_property [get_pins $name] arrival_max_rise]
  }
  set sorted [lsort -real $arrivals]
  puts [format "clock: %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock [llength $arrivals] [lindex $sorted 0] \
    [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end] \
    [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}

if {$failures} {
  puts "clock: FAIL, $failures rows over $clock_insertion_limit ps of insertion or $clock_skew_limit ps of skew"
  exit 1
}
puts "clock: pass, insertion at most $clock_insertion_limit ps and skew at most $clock_skew_limit ps"
