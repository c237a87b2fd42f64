# Clock root of nrx

# insert the root buffer behind the clk_core pin
set entry_net [[$block findBTerm clk_core] getNet]
set root [odb::dbInst_create $block [[ord::get_db] findMaster $clock_root_cell] clk_core_root]
set root_net [odb::dbNet_create $block clk_core_trunk]
$root_net setSigType CLOCK
foreach iterm [$entry_net getITerms] {
  $iterm disconnect
  $iterm connect $root_net
}
[$root findITerm A] connect $entry_net
[$root findITerm Y] connect $root_net
global_connect

# place the root beside the pin and the gates around it, in the gap of the FIFO column
proc put_cell {inst x y} {
  set dbu [[ord::get_db_block] getDefUnits]
  set x [expr {$::core_llx + round(($x - $::core_llx) / 0.054) * 0.054}]
  set y [expr {$::core_lly + round(($y - $::core_lly) / 0.270) * 0.270}]
  set orient R0
  foreach row [[ord::get_db_block] getRows] {
    if {[[$row getBBox] yMin] == round($y * $dbu)} {
      set orient [$row getOrient]
      break
    }
  }
  $inst setOrient $orient
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $inst setPlacementStatus FIRM
  puts [format "floorplan: clock cell %s at %.2f %.2f" [$inst getName] $x $y]
}
set entry_y [expr {$die_height / 2}]
put_cell $root [expr {$core_llx + 2.0}] $entry_y
set gate_x [expr {$core_llx + 5.0}]
set gate_y [expr {$entry_y - 2.7}]
foreach inst [$block getInsts] {
  if {[string match "ICG*" [[$inst getMaster] getName]]} {
    put_cell $inst $gate_x $gate_y
    set gate_y [expr {$gate_y + 1.35}]
  }
}
