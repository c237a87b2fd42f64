# Picture of nrx

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)
set block [ord::get_db_block]

# leave the fill out, so that the logic shows between the empty rows
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# units in the order of the data flow, one highlight colour each
set units {u_ing u_prs u_crc u_plc u_rcl u_txrd u_regs u_crg}
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp {^(u_[a-z]+)[./]} $name -> unit] && $unit in $units} {
    dict set unit_of $name $unit
  } elseif {![[$inst getMaster] isBlock]} {
    lappend open $inst
  }
}
puts "picture: [dict size $unit_of] cells named by unit, [llength $open] to assign"

# Synthesis names only registers and macros by unit. Give every other cell the unit of a cell that it drives,
# pass by pass, so that logic and buffers take the colour of the registers they feed.
for {set pass 1} {$pass <= 30 && [llength $open] > 0} {incr pass} {
  set left {}
  foreach inst $open {
    set found ""
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        continue
      }
      foreach sink [$net getITerms] {
        set sink_name [[$sink getInst] getName]
        if {[dict exists $unit_of $sink_name]} {
          set found [dict get $unit_of $sink_name]
          break
        }
      }
      if {$found ne ""} {
        break
      }
    }
    if {$found ne ""} {
      dict set unit_of [$inst getName] $found
    } else {
      lappend left $inst
    }
  }
  if {[llength $left] == [llength $open]} {
    break
  }
  set open $left
}
puts "picture: [llength $open] cells left grey (clock tree, ports and cells that drive no unit)"

# colour the cells by unit
set counts [dict create]
dict for {name unit} $unit_of {
  gui::highlight_inst $name [lsearch $units $unit]
  dict incr counts $unit
}
foreach unit $units {
  puts [format "picture: %-7s highlight group %d, %6d cells" $unit [lsearch $units $unit] \
    [expr {[dict exists $counts $unit] ? [dict get $counts $unit] : 0}]]
}

# label each macro with its unit and memory, and each unit at the centre of its cells
set dbu [$block getDefUnits]
set sums [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set parts [split $name .]
    set memory [regsub {^[ug]_} [lindex $parts 1] ""]
    add_label -position [list $x $y] -anchor center -color white -size 9 \
      "[regsub {^u_} [lindex $parts 0] ""] $memory"
  } elseif {[dict exists $unit_of $name]} {
    set unit [dict get $unit_of $name]
    dict lappend sums $unit $x $y
  }
}
dict for {unit points} $sums {
  set sum_x 0.0
  set sum_y 0.0
  foreach {x y} $points {
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set count [expr {[llength $points] / 2}]
  add_label -position [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]] -anchor center -color white \
    -size 16 [string toupper [regsub {^u_} $unit ""]]
}

# Hide every routing and cut layer, the supply straps with them, so that the placement shows.
set options {}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    lappend options -display_option [list Layers/[$layer getName] false]
  }
}
# The window has no size of its own here, so give the picture the die's area.
set die [$block getDieArea]
gui::fit
save_image -resolution 0.25 -area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]] \
  {*}$options $::env(IMAGE)
exit
