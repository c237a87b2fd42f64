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

# Take the hand-off parasitics where they are given, so that the report and the timing models read the same
# wires. The timer's own extraction read the insertion about 7 ps shorter than the written SPEF did.
set routed [expr {[info exists ::env(ROUTED)] && $::env(ROUTED)}]
if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
  set wires "wires of $::env(SPEF)"
} elseif {$routed} {
  source $::env(LAYOUT_HOOKS)
  extract_for_timing $platform/rcx_patterns.rules
  set wires "extracted wires"
} else {
  estimate_parasitics -placement
  set wires "estimated wires"
}
set block [ord::get_db_block]
set mode [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
foreach clock [all_clocks] {
  if {"clk_core" in [lmap source [get_property $clock sources] {get_full_name $source}]} {
    set clock_name [get_name $clock]
  }
}
puts "clock: clk_core ($clock_name) at $corner in mode $mode on $::env(DEF_IN), $wires"

proc is_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

# Walk a tree from its port: buffers pass the clock on, and a regional gate names the branch below it. The sinks
# come back grouped by branch, and the head of each gated branch with them.
proc tree_sinks {port} {
  set block [ord::get_db_block]
  set sinks {}
  set heads {}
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
        dict set heads $region "$name/[[$iterm getMTerm] getName]"
      } else {
        dict lappend sinks $branch "$name/[[$iterm getMTerm] getName]"
      }
    }
  }
  return [list $sinks $heads]
}
lassign [tree_sinks clk_core] sinks heads

# The ungated branch starts at a buffer of its own beside the root.
set free_net [$block findNet clk_core_free]
if {$free_net ne "NULL"} {
  foreach iterm [$free_net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    foreach input [$driver getITerms] {
      if {[$input isInputSignal]} {
        dict set heads ungated "[$driver getName]/[[$input getMTerm] getName]"
      }
    }
  }
}

# The crossing-bus flops must all hang on the ungated branch. They are listed as two stages of it.
set failures 0
set crossing {txrd_south {} txrd_north {}}
dict for {branch names} $sinks {
  foreach name $names {
    if {![string match u_txrd.* $name]} continue
    if {$branch ne "ungated"} {
      puts "clock: FAIL, crossing-bus flop $name behind the $branch gate"
      incr failures
    } elseif {[string match u_txrd.txrd_stage1* $name]} {
      dict lappend crossing txrd_south $name
    } elseif {[string match u_txrd.txrd_stage2* $name]} {
      dict lappend crossing txrd_north $name
    }
  }
}

# Late rising arrival at each sink for insertion and skew, the early one beside it, and the worst slew. A sink that the clock does not reach has no arrival and fails the report.
set worst_slew 0.0
proc branch_row {label head pins {judged 1}} {
  global worst_slew failures clock_insertion_limit clock_skew_limit
  set late {}
  set early {}
  foreach name $pins {
    set pin [get_pins $name]
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "clock: FAIL, no clock arrival at $name"
      exit 1
    }
    lappend late $arrival
    lappend early [get_property $pin arrival_min_rise]
    set worst_slew [expr {max($worst_slew, [get_property $pin slew_max])}]
  }
  set head_time [expr {$head eq "" ? "" : [format %.1f [get_property [get_pins $head] arrival_max_rise]]}]
  set head_name [expr {$head eq "" ? "-" : [file dirname $head]}]
  if {![llength $late]} {
    puts [format "clock: %-11s %-24s %6s %6d" $label $head_name $head_time 0]
    return
  }
  set low [tcl::mathfunc::min {*}$late]
  set high [tcl::mathfunc::max {*}$late]
  set mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
  set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
  puts [format "clock: %-11s %-24s %6s %6d %7.1f %7.1f %7.1f %7.1f %7.1f %7.1f" $label $head_name $head_time \
    [llength $late] [tcl::mathfunc::min {*}$early] $early_mean $low $mean $high [expr {$high - $low}]]
  if {$judged && ($high > $clock_insertion_limit || $high - $low > $clock_skew_limit)} {
    incr failures
  }
}

# one row a branch, the two crossing-bus stages of the ungated one, and one for all sinks
puts "clock: arrivals in ps, of the early edge under Early and of the late edge in the rest"
puts [format "clock: %-11s %-24s %6s %6s %7s %7s %7s %7s %7s %7s" Branch Head Head Sinks Early "E mean" Min Mean Max \
  Skew]
set all {}
foreach branch {parse crc place recall ungated} {
  set pins [expr {[dict exists $sinks $branch] ? [dict get $sinks $branch] : {}}]
  branch_row $branch [expr {[dict exists $heads $branch] ? [dict get $heads $branch] : ""}] $pins
  lappend all {*}$pins
}
dict for {stage pins} $crossing {
  branch_row $stage "" $pins
}
branch_row all "" $all
puts [format "clock: worst slew at a sink %.1f ps" $worst_slew]

# The other two clocks, for the record. The FIFO memories' write clocks are listed apart, because a timing
# model counts only the clock pins that launch data.
foreach port {clk_mac clk_fab} {
  set flops {}
  set memories {}
  foreach name [dict get [lindex [tree_sinks $port] 0] ungated] {
    if {[[[$block findInst [file dirname $name]] getMaster] isBlock]} {
      lappend memories $name
    } else {
      lappend flops $name
    }
  }
  branch_row $port "" $flops 0
  if {[llength $memories]} {
    branch_row $port/mem "" $memories 0
  }
}

# Where each tree starts: the port's driver counts into every figure above, and a model written without it
# gives the insertion less this arrival.
foreach port {clk_core clk_mac clk_fab} {
  foreach pin [get_pins -of_objects [get_nets -of_objects [get_ports $port]]] {
    puts [format "clock: entry %-8s at %s, %.1f ps late, %.1f ps early, %.1f ps slew, port slew %.1f ps" $port \
      [get_full_name $pin] [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise] \
      [get_property $pin slew_max] [get_property [get_ports $port] slew_max]]
  }
}

if {$failures} {
  puts "clock: FAIL, $failures rows over $clock_insertion_limit ps of insertion or $clock_skew_limit ps of skew,\
or crossing-bus flops off the ungated branch"
  exit 1
}
puts "clock: pass, insertion at most $clock_insertion_limit ps and skew at most $clock_skew_limit ps"
