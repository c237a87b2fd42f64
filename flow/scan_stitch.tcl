# Scan stitching of nrx

set dbu [$block getDefUnits]

# find the clock port behind a clock pin, through the root buffer, regional gates and any buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$net ne "NULL" && $depth < 64} {incr depth} {
    set ports [$net getBTerms]
    if {[llength $ports]} {
      return [[lindex $ports 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} break
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return none
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_of_inst {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
}

# group the scan flops by clock domain and edge
set groups {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master findMTerm SE] eq "NULL" || [$master findMTerm SI] eq "NULL"} continue
  set domain [clock_source [$inst findITerm CLK]]
  set edge [expr {[string match SDFL* [$master getName]] ? "fall" : "rise"}]
  dict lappend groups "$domain $edge" $inst
}

# share the chains out: each group first what the length limit needs, then each further chain to the group
# with the longest chains
set ports {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend ports $index
  }
}
set chain_count [llength $ports]
set total 0
dict for {key insts} $groups {
  incr total [llength $insts]
}
set shares {}
set given 0
dict for {key insts} $groups {
  set share [expr {max(1, int(ceil([llength $insts] / double($scan_max_length))))}]
  dict set shares $key $share
  incr given $share
}
while {$given < $chain_count} {
  set best ""
  dict for {key share} $shares {
    set load [expr {[llength [dict get $groups $key]] / double($share)}]
    if {$best eq "" || $load > $best_load} {
      set best $key
      set best_load $load
    }
  }
  dict incr shares $best
  incr given
}
if {$given > $chain_count} {
  error "scan: $total flops need $given chains of at most $scan_max_length, but the design has $chain_count"
}

# a chain must not end on the first stage of a synchronizer
proc first_sync_stage {inst} {
  string match "*.stage1*" [$inst getName]
}

# cut each group into strips by x, and order each strip from its scan input in the south to its output in the north
set chains {}
dict for {key insts} $groups {
  set share [dict get $shares $key]
  set by_x [lsort -integer -index 1 [lmap inst $insts {list $inst [lindex [location $inst] 0]}]]
  set size [llength $by_x]
  for {set strip 0} {$strip < $share} {incr strip} {
    set first [expr {$strip * $size / $share}]
    set last [expr {($strip + 1) * $size / $share - 1}]
    set members [lmap pair [lrange $by_x $first $last] {lindex $pair 0}]
    set by_y [lsort -integer -index 1 [lmap inst $members {list $inst [lindex [location $inst] 1]}]]
    set order [lmap pair $by_y {lindex $pair 0}]
    for {set end [expr {[llength $order] - 1}]} {$end > 0 && [first_sync_stage [lindex $order $end]]} {incr end -1} {}
    if {$end < [llength $order] - 1} {
      set moved [lindex $order $end]
      set order [linsert [lreplace $order $end $end] end $moved]
    }
    set center [expr {[lindex [location [lindex $order 0]] 0]}]
    lappend chains [list $center $key $order]
  }
}

# give the chains to the scan ports from west to east
set port_x {}
foreach index $ports {
  set box [[$block findBTerm "scan_in\[$index\]"] getBBox]
  lappend port_x [list $index [$box xMin]]
}
set port_order [lmap pair [lsort -integer -index 1 $port_x] {lindex $pair 0}]
set chains [lsort -integer -index 0 $chains]

set report [open $::env(OUT_DIR)/scan_chains.txt w]
puts $report "# chain domain edge length first last"
set tie_cells {}
foreach chain $chains index $port_order {
  lassign $chain center key order
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach inst $order {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # the scan output was tied low, mostly through a buffer: feed the buffer, or the port itself, from the chain
  set port [$block findBTerm "scan_out\[$index\]"]
  set driver [driver_of [$port getNet]]
  set buffer_input [[$driver getInst] findITerm A]
  if {$buffer_input ne "NULL"} {
    set tie_net [$buffer_input getNet]
    $buffer_input disconnect
    $buffer_input connect $previous
  } else {
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
  }
  set tie [driver_of $tie_net]
  if {$tie ne "" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
    lappend tie_cells [$tie getInst]
  }
  puts $report "$index $key [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
foreach tie [lsort -unique $tie_cells] {
  set net [[driver_of_inst $tie] getNet]
  odb::dbInst_destroy $tie
  odb::dbNet_destroy $net
}
close $report
puts "place: [llength $chains] scan chains over $total flops, shares [dict values $shares]"
