# Placement regions of nrx

# Each stage of the crossing bus gets a region over the pin span at its edge, which other cells may share.

proc make_region {name x1 y1 x2 y2 insts} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "floorplan: region %s %.2f %.2f %.2f %.2f with %d flops" $name $x1 $y1 $x2 $y2 [llength $insts]]
}

# sort the crossing-bus flops by stage: the first reads a port
set first_stage {}
set second_stage {}
foreach inst [$block getInsts] {
  if {![string match "u_txrd.*" [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SE] eq "NULL"} continue
  set data_net [[$inst findITerm D] getNet]
  if {[llength [$data_net getBTerms]]} {
    lappend first_stage $inst
  } else {
    lappend second_stage $inst
  }
}
set region_left [expr {$txrd_left - 4.0}]
set region_right [expr {$txrd_left + $txrd_span + 4.0}]
make_region txrd_south $region_left $core_lly $region_right [expr {$core_lly + $txrd_band}] $first_stage
make_region txrd_north $region_left [expr {$core_ury - $txrd_band}] $region_right $core_ury $second_stage

# The placer ignores the pins, so the register bridge's clk_fab flops followed the clk_core half of u_regs to the
# east edge, some 250 um from their AHB pins. Hold them in a region beside those pins.
set bridge_flops {}
foreach iterm [[[$block findBTerm clk_fab] getNet] getITerms] {
  set inst [$iterm getInst]
  if {[string match "u_regs.*" [$inst getName]]} {
    lappend bridge_flops $inst
  }
}
set ahb_low 1e9
set ahb_high -1e9
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {![string match ahb_* [$bterm getName]] || $net eq "NULL" || ![llength [$net getITerms]]} continue
  set box [$bterm getBBox]
  set ahb_low [expr {min($ahb_low, [$box yMin] / double($dbu))}]
  set ahb_high [expr {max($ahb_high, [$box yMax] / double($dbu))}]
}
if {![llength $bridge_flops] || $ahb_low > $ahb_high} {
  error "floorplan: no clk_fab flops in u_regs ([llength $bridge_flops]) or no AHB pin"
}
make_region ahb_bridge $core_llx [expr {max($core_lly, $ahb_low - $bridge_margin)}] \
  [expr {$core_llx + $bridge_width}] [expr {$ahb_high + $bridge_margin}] $bridge_flops
