# Power grid of nrx

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: rails on M1 and M2, straps up to M9, block supply pins on M9
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 4.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.0 -pitch 10.8 -offset 3.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The deck wants wider spacing between V6 and between V8 cuts than the default arrays give.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# A core M5 strap that falls on a macro's halo is cut there, so beside some macros the rows run up to 10.5 um
# from the nearest M5 pair, against 5.4 um in the open core. The worst static drop sat in such gaps (runs s4 and
# s5). Give every gap wider than half the pitch and a pair one more M5 pair, 1 um outside the halo.
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core_left [expr {double([[$block getCoreArea] xMin]) / $dbu}]
set strap_pitch 10.8
set strap_offset 2.0
set pair_width [expr {0.12 + 0.072 + 0.12}]
set halo 1.0
set bus_left 1e9
set bus_right -1e9
foreach bterm [$block getBTerms] {
  if {[string match txrd_* [$bterm getName]]} {
    set box [$bterm getBBox]
    set bus_left [expr {min($bus_left, double([$box xMin]) / $dbu)}]
    set bus_right [expr {max($bus_right, double([$box xMax]) / $dbu)}]
  }
}
set extra_straps {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {double([$box xMin]) / $dbu - $halo}]
  set right [expr {double([$box xMax]) / $dbu + $halo}]
  set west_end [expr {$core_left + $strap_offset + $strap_pitch * floor(($left - $pair_width - $core_left - $strap_offset) / $strap_pitch) + $pair_width}]
  set east_start [expr {$core_left + $strap_offset + $strap_pitch * ceil(($right - $core_left - $strap_offset) / $strap_pitch)}]
  if {$left - $west_end > $strap_pitch / 2 + $pair_width && $left - 1.0 - $pair_width > $core_left} {
    lappend extra_straps [format %.3f [expr {$left - 1.0 - $pair_width}]]
  }
  if {$east_start - $right > $strap_pitch / 2 + $pair_width && $east_start < double([[$block getCoreArea] xMax]) / $dbu} {
    lappend extra_straps [format %.3f [expr {$right + 1.0}]]
  }
}
foreach x [lsort -unique -real $extra_straps] {
  if {$x + $pair_width > $bus_left - 0.5 && $x < $bus_right + 0.5} {
    error "power: an extra M5 pair at x $x um would cross the crossing bus (x $bus_left to $bus_right um)"
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch \
    -offset [expr {$x - $core_left}] -number_of_straps 1
  puts [format "power: extra M5 pair at x %.3f um beside a macro" $x]
}

# sort the macros by master: the ingress FIFO's register files stand in one column and draw the most
set fifo {}
set memories {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [[$inst getMaster] getName]
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[string match u_ing.* [$inst getName]]} {
    set fifo [lsort -unique [concat $fifo $master]]
  } else {
    set memories [lsort -unique [concat $memories $master]]
  }
}
if {[llength $fifo] != 1 || $fifo in $memories} {
  error "power: the FIFO's macros share a master with other memories: $fifo / $memories"
}

# memory grid: M5 straps across each macro's M4 supply pins, joined to the core's M6. Its halo is 1 um at the
# sides and 0.5 um above and below. The rows stop 1 um from a macro, and with a 1 um halo above the parser's
# header staging macro the core's M5 straps ended at the first row's M2 rail without a via to it (PDN-0257): that
# row, 32 um long, was fed only from its ends and gave the block's worst VDD drop (2.80% in run i3).
define_pdn_grid -macro -cells $memories -name memories -halo {1.0 0.5 1.0 0.5} -voltage_domains CORE
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}

# The FIFO column joined the core only through the core's M6 and one M7 strap above it, and dropped 3.1%. Its
# grid carries its own M6 and M7 straps down to the M5 straps, so that each macro's current spreads over
# several V6 and V7 arrays to the M8 straps.
define_pdn_grid -macro -cells $fifo -name fifo -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_stripe -grid fifo -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_stripe -grid fifo -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid fifo -layer M7 -width 0.544 -spacing 0.128 -pitch 4.32 -offset 1.0
add_pdn_connect -grid fifo -layers {M4 M5}
add_pdn_connect -grid fifo -layers {M5 M6}
add_pdn_connect -grid fifo -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid fifo -layers {M7 M8}

pdngen

# report the share of M7 tracks that the supply straps take, over the core and over the FIFO column
set block [ord::get_db_block]
set m7 [[ord::get_db_tech] findLayer M7]
set tracks [$block findTrackGrid $m7]
set first [lindex [$tracks getGridX] 0]
set pitch [expr {[lindex [$tracks getGridX] 1] - $first}]
set keep [expr {[$m7 getSpacing] + [$m7 getWidth] / 2}]
set core [$block getCoreArea]
set column_right 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $fifo} {
    set column_right [expr {max($column_right, [[$inst getBBox] xMax])}]
  }
}
set taken 0
set taken_column 0
foreach net {VDD VSS} {
  foreach swire [[$block findNet $net] getSWires] {
    foreach box [$swire getWires] {
      if {[$box getTechLayer] ne $m7 || [$box isVia]} {
        continue
      }
      set low [expr {int(ceil(double([$box xMin] - $keep - $first) / $pitch))}]
      set high [expr {int(floor(double([$box xMax] + $keep - $first) / $pitch))}]
      set length [expr {[$box yMax] - [$box yMin]}]
      set taken [expr {$taken + ($high - $low + 1) * $length}]
      if {[$box xMin] < $column_right} {
        set taken_column [expr {$taken_column + ($high - $low + 1) * $length}]
      }
    }
  }
}
set core_height_dbu [expr {[$core yMax] - [$core yMin]}]
set core_tracks [expr {([$core xMax] - [$core xMin]) / $pitch}]
set column_tracks [expr {($column_right - [$core xMin]) / $pitch}]
puts [format "power: M7 tracks under supply straps: %.1f%% of the core, %.1f%% over the FIFO column" \
  [expr {100.0 * $taken / ($core_tracks * $core_height_dbu)}] \
  [expr {100.0 * $taken_column / ($column_tracks * $core_height_dbu)}]]
