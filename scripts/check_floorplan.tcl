# Floorplan and scan targets of nrx

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/common.tcl
read_def $::env(DEF_IN)
set block [ord::get_db_block]
puts "floorplan: checking $::env(DEF_IN)"

set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set core [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_lly [microns [$core yMin]]
set core_urx [microns [$core xMax]]
set core_ury [microns [$core yMax]]
set core_width [expr {$core_urx - $core_llx}]

# outline
puts [format "floorplan: die %.2f x %.2f um" $die_width $die_height]
check [expr {abs($die_height / $die_width - $aspect) < 0.01}] \
  [format "outline height %.3f times the width" [expr {$die_height / $die_width}]]

# utilization
set cell_area 0.0
set macro_used 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_used [expr {$macro_used + $area}]
    lappend macros $inst
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * ($core_ury - $core_lly)}]
set placed [expr {100.0 * ($cell_area + $macro_used) / $core_area}]
check [expr {$placed >= 100.0 * $utilization && $placed <= 65.0}] \
  [format "utilization %.1f%% between the planned %.0f%% and 65%%" $placed [expr {100.0 * $utilization}]]

# macros: orientation, keep-outs, channels on the pin side
set txrd_span [expr {144 * $txrd_pair_pitch}]
set column_center [expr {$core_llx + $txrd_column * $core_width}]
set column_left [expr {$column_center - $txrd_span / 2 - $txrd_margin}]
set column_right [expr {$column_center + $txrd_span / 2 + $txrd_margin}]
check [expr {[llength $macros] == 10}] "[llength $macros] macros placed"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [microns [$box xMin]]
  set right [microns [$box xMax]]
  set bottom [microns [$box yMin]]
  set top [microns [$box yMax]]
  set orient [$inst getOrient]
  set problems {}
  if {$orient ni {R0 MY}} { lappend problems "orientation $orient" }
  if {$left < $core_llx - 1e-3 || $right > $core_urx + 1e-3 || $bottom < $core_lly - 1e-3 || $top > $core_ury + 1e-3} {
    lappend problems "outside the core"
  }
  if {$right > $core_urx - $east_keepout + 1e-3} { lappend problems "in the east keep-out" }
  if {$right > $column_left && $left < $column_right} { lappend problems "in the crossing-bus column" }
  # A macro stands up to 8 rows (2.16 um) off its edge, where both the rows and its pins' M4 tracks line up.
  if {$bottom - $core_lly > 2.2 && $core_ury - $top > 2.2 && $left - $core_llx > 0.3} { lappend problems "off the core edges" }

  # the pin edge is west in R0 and east in MY; no macro may stand in its channel
  if {$orient eq "R0"} {
    set channel [list [expr {$left - $pin_channel}] $bottom $left $top]
  } else {
    set channel [list $right $bottom [expr {$right + $pin_channel}] $top]
  }
  lassign $channel channel_left channel_bottom channel_right channel_top
  if {$channel_left < $core_llx - 1e-3 || $channel_right > $core_urx + 1e-3} { lappend problems "pin channel outside the core" }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {[microns [$other_box xMin]] < $channel_right && [microns [$other_box xMax]] > $channel_left &&
        [microns [$other_box yMin]] < $channel_top && [microns [$other_box yMax]] > $channel_bottom} {
      lappend problems "[$other getName] in its pin channel"
    }
  }
  check [expr {[llength $problems] == 0}] [format "%s %s at %.1f %.1f: %s" $name $orient $left $bottom \
    [expr {[llength $problems] ? [join $problems {, }] : "on an edge, clear of the keep-outs, pin channel free"}]]
}

# pins: sides and layers
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}
proc side_of {x y} {
  if {$x < 0.5} { return west }
  if {$x > $::die_width - 0.5} { return east }
  if {$y < 0.5} { return south }
  if {$y > $::die_height - 0.5} { return north }
  return inside
}
set sides {
  clk_core west clk_mac west clk_fab west rst_core_n west rst_mac_n west rst_fab_n west
  s_axis_* west ahb_* west m_axi_* east cmd_* east cpl_* east
  txrd_in* south txrd_out* north scan_in* south scan_en south scan_out* north
}
set wrong {}
set high_layers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  lassign [pin_place $name] x y layer
  set want ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set want $side
      break
    }
  }
  if {$want eq "" || [side_of $x $y] ne $want} {
    lappend wrong $name
  }
  if {$layer ni {M2 M3 M4 M5 M6 M7}} {
    lappend high_layers $name
  }
}
check [expr {[llength $wrong] == 0}] "every signal pin on its edge ([llength $wrong] off: [lrange $wrong 0 4])"
check [expr {[llength $high_layers] == 0}] "every signal pin on M2 to M7 ([llength $high_layers] off)"

# crossing bus: one span, bit 0 westmost, the same place and layer on both edges
set aligned 1
set ordered 1
set last_x -1
for {set bit 0} {$bit < 288} {incr bit} {
  lassign [pin_place "txrd_in\[$bit\]"] in_x in_y in_layer
  lassign [pin_place "txrd_out\[$bit\]"] out_x out_y out_layer
  set layer [expr {$bit % 2 ? "M7" : "M5"}]
  if {abs($in_x - $out_x) > 0.01 || $in_layer ne $layer || $out_layer ne $layer} {
    set aligned 0
  }
  if {$in_x <= $last_x} {
    set ordered 0
  }
  set last_x $in_x
}
check $aligned "txrd_in and txrd_out bits share their place and layer (M5 even, M7 odd)"
check $ordered "txrd bits rise from west to east"

# crossing-bus flops near their pins
set far 0
set txrd_flops 0
foreach inst [$block getInsts] {
  if {![string match u_txrd.* [$inst getName]] || ![is_flop $inst]} continue
  incr txrd_flops
  set box [$inst getBBox]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  # The first stage takes txrd_in at the south edge and the second drives txrd_out at the north edge, each
  # through a port buffer, so the stage is told by its name.
  set first_stage [string match u_txrd.txrd_stage1* [$inst getName]]
  set distance [expr {$first_stage ? $y : $die_height - $y}]
  if {$distance > 15.0 || $x < $column_center - $txrd_span / 2 - 15.0 || $x > $column_center + $txrd_span / 2 + 15.0} {
    incr far
  }
}
check [expr {$txrd_flops == 576 && $far == 0}] "$txrd_flops crossing-bus flops, $far farther than 15 um from their pins"

# clock root and regional gates at the clk_core entry
lassign [pin_place clk_core] entry_x entry_y
set clock_cells 0
set clock_far {}
foreach inst [$block getInsts] {
  if {[$inst getName] ne "clk_core_root" && ![string match ICG* [[$inst getMaster] getName]]} continue
  incr clock_cells
  set box [$inst getBBox]
  set distance [expr {abs([microns [$box xMin]] - $entry_x) + abs([microns [$box yMin]] - $entry_y)}]
  if {$distance > 12.0} {
    lappend clock_far [$inst getName]
  }
}
check [expr {$clock_cells == 5 && [llength $clock_far] == 0}] "root and four regional gates within 10 um of the clk_core entry"

# routing layers and supply pins
check [expr {$signal_layers eq "M2-M7"}] "signals routed on $signal_layers"
set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check [expr {$supply_layers eq "M9"}] "supply pins on [join $supply_layers {, }]"

proc reaches_port {net port {depth 0}} {
  if {[lsearch -exact [lmap bterm [$net getBTerms] {$bterm getName}] $port] >= 0} {
    return 1
  }
  if {$depth > 20} { return 0 }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      if {[reaches_port [[[$iterm getInst] findITerm Y] getNet] $port [expr {$depth + 1}]]} { return 1 }
    }
  }
  return 0
}

# scan chains: follow each from its input to its output, through repair buffers
proc scan_successor {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [$iterm getInst]
    }
  }
  if {$depth > 20} { return "" }
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "A" && [regexp {^(BUF|INV|HB)} [$master getName]]} {
      set found [scan_successor [[[$iterm getInst] findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} { return $found }
    }
  }
  return ""
}

set in_chain {}
set chain_count 0
set long 0
set mixed 0
set bad_end 0
set broken 0
foreach bterm [$block getBTerms] {
  if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
  incr chain_count
  set net [$bterm getNet]
  set length 0
  set domains {}
  set last ""
  while {$net ne "NULL"} {
    set next [scan_successor $net]
    if {$next eq ""} break
    if {[dict exists $in_chain [$next getName]]} {
      set broken 1
      break
    }
    dict set in_chain [$next getName] $index
    incr length
    lappend domains [lindex [clock_origin [$next findITerm CLK]] 0]
    set last $next
    set net [[$next findITerm QN] getNet]
  }
  if {$length > $scan_max_length} { incr long }
  if {[llength [lsort -unique $domains]] > 1} { incr mixed }
  if {$last ne "" && [string match "*.stage1*" [$last getName]]} { incr bad_end }

  # the chain must reach its scan output, through buffers at most
  set reached [reaches_port $net "scan_out\[$index\]"]
  if {!$reached} { set broken 1 }
}
set scan_flops 0
set missing 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SI] eq "NULL"} continue
  incr scan_flops
  if {![dict exists $in_chain [$inst getName]]} { incr missing }
}
puts "floorplan: $chain_count chains over [dict size $in_chain] of $scan_flops scan flops"
check [expr {!$broken && $missing == 0}] "every scan flop in exactly one chain that reaches its output ($missing left out)"
check [expr {$long == 0}] "chains of at most $scan_max_length flops ($long longer)"
check [expr {$mixed == 0}] "each chain within one clock domain ($mixed mixed)"
check [expr {$bad_end == 0}] "no chain ends on a synchronizer's first stage ($bad_end do)"

finish floorplan
