# Clock branches of nrx

# the net that an output pin drives, or NULL
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# the pin that drives a net, or an empty string
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A buffer or inverter of the tree passes the clock on; gates, registers and macros end a branch.
proc is_clock_repeater {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [regexp {^(BUF|INV|HB|CKINV)} [$master getName]]}
}

# clk_core branches by name: the four regional gates and the ungated buffer beside the root
proc clk_core_branches {} {
  set block [ord::get_db_block]
  set branches {}
  foreach region {parse crc place recall} {
    set gate [$block findInst u_crg.u_cg_$region.u_icg]
    dict set branches $region [[$gate findITerm GCLK] getNet]
  }
  dict set branches free [$block findNet clk_core_free]
  return $branches
}

# clock pins below a net, through the buffers and inverters of the tree
proc branch_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# nets below a net that reach clock pins directly, with their drivers
proc branch_leaves {net} {
  set leaves {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    set feeds_sink 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      if {[is_clock_repeater $inst]} {
        set next [output_net $inst]
        if {$next ne "NULL"} {
          lappend nets $next
        }
      } else {
        set feeds_sink 1
      }
    }
    if {$feeds_sink} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# latest rising arrival at each pin, in the corner loaded
proc insertions {iterms} {
  set values {}
  foreach iterm $iterms {
    set arrival [get_property [get_pins [pin_name $iterm]] arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF" && $arrival > -1e9} {
      lappend values $arrival
    }
  }
  return $values
}

# sinks, minimum, mean and maximum of a list of arrivals
proc spread {values} {
  if {![llength $values]} {
    return {0 0 0 0}
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  list [llength $values] [lindex $sorted 0] $mean [lindex $sorted end]
}
