# Macro placement of nrx

proc find_macros_of {unit master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [$master getName] eq $master_name && [string match "$unit.*" [$inst getName]]} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]
}

proc put_macro {inst x y orientation} {
  # Snap to the placement grid, so that the rows beside it stay whole, and to a row edge on the M4 track grid,
  # so that every pin on the west or east edge lies on a track. The pins stand 0.012 um above a multiple of the
  # track pitch from the macro's origin, as the tracks do from the die's.
  set x [expr {$::core_llx + round(($x - $::core_llx) / 0.054) * 0.054}]
  set row [expr {int(floor(($y - $::core_lly) / 0.270 + 1e-6))}]
  for {set step 0} {$step < 8} {incr step} {
    set candidate [expr {$row - $step}]
    if {$candidate < 0} {
      set candidate [expr {$row + $step}]
    }
    set y [expr {$::core_lly + $candidate * 0.270}]
    set tracks [expr {$y / 0.048}]
    if {abs($tracks - round($tracks)) < 1e-6} break
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "floorplan: macro %s %s at %.2f %.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# The pins of a memory are on its west edge in R0 and on its east edge in MY. Places along an edge are shares of
# the core width, so the arrangement follows the core's size.

# ingress FIFO: a column on the west edge, two above and two below the clock entry, pins east to the read side
set fifo [find_macros_of u_ing fakeregfile_64x64]
lassign [macro_size [lindex $fifo 0]] fifo_width fifo_height
set entry_gap 14.04
set slot [expr {ceil($fifo_height / 0.27) * 0.27}]
set middle [expr {$core_lly + round($core_height / 2 / 0.27) * 0.27}]
set fifo_y [list \
  [expr {$middle + $entry_gap / 2 + $slot}] \
  [expr {$middle + $entry_gap / 2}] \
  [expr {$middle - $entry_gap / 2 - $slot}] \
  [expr {$middle - $entry_gap / 2 - 2 * $slot}]]
foreach inst $fifo y $fifo_y {
  put_macro $inst $core_llx $y MY
}

# crossing-bus column, kept free of macros
set txrd_span [expr {144 * $txrd_pair_pitch}]
set column_center [expr {$core_llx + $txrd_column * $core_width}]
set column_left [expr {$column_center - $txrd_span / 2 - $txrd_margin}]
set column_right [expr {$column_center + $txrd_span / 2 + $txrd_margin}]

# parser: tracker north, header staging south, pins east toward the parser's logic
set tracker [find_macros_of u_prs fakeram_256x128]
lassign [macro_size $tracker] tracker_width tracker_height
set tracker_x [expr {$core_llx + 0.14 * $core_width}]
put_macro $tracker $tracker_x [expr {$core_ury - $tracker_height}] MY
set staging [find_macros_of u_prs fakeram7_256x256]
put_macro $staging [expr {$core_llx + 0.13 * $core_width}] $core_lly MY

# CRC partials: north, east of the tracker's channel, pins east toward the CRC lanes
set partials [find_macros_of u_crc fakeram_256x64]
lassign [macro_size $partials] width height
put_macro $partials [expr {$tracker_x + $tracker_width + $pin_channel + 2.0}] [expr {$core_ury - $height}] MY

# placement: two context banks north facing each other across a shared channel, write staging south
set banks [find_macros_of u_plc fakeram_256x128]
lassign [macro_size [lindex $banks 0]] bank_width bank_height
set bank_x [expr {$column_right + 2.0}]
put_macro [lindex $banks 0] $bank_x [expr {$core_ury - $bank_height}] MY
put_macro [lindex $banks 1] [expr {$bank_x + $bank_width + $pin_channel + 2.0}] [expr {$core_ury - $bank_height}] R0
set write_staging [find_macros_of u_plc fakeram7_64x256]
put_macro $write_staging $bank_x $core_lly MY

# check the east edge and the crossing-bus column
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set left [expr {[$box xMin] / double($dbu)}]
  set right [expr {[$box xMax] / double($dbu)}]
  if {$right > $core_urx - $east_keepout} {
    error "floorplan: [$inst getName] reaches into the east keep-out"
  }
  if {$left < $column_right && $right > $column_left} {
    error "floorplan: [$inst getName] stands in the crossing-bus column"
  }
}
