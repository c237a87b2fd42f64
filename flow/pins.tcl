# Pin placement of nrx

# crossing bus: bit 0 westmost, even bits on M5 and odd bits on M7, the same span and order on both edges
set txrd_left [expr {$column_center - $txrd_span / 2}]
for {set bit 0} {$bit < 288} {incr bit} {
  set pair [expr {$bit / 2}]
  set x [expr {$txrd_left + $pair * $txrd_pair_pitch + ($bit % 2) * $txrd_pair_pitch / 2}]
  set layer [expr {$bit % 2 ? "M7" : "M5"}]
  place_pin -pin_name "txrd_in\[$bit\]" -layer $layer -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "txrd_out\[$bit\]" -layer $layer -location [list $x $die_height] -force_to_die_boundary
}

proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        lappend names $name
        break
      }
    }
  }
  return $names
}

proc span {from to} {
  format "%.2f-%.2f" $from $to
}

# west edge: clk_core at mid-height among the stream, AHB below
set middle [expr {$die_height / 2}]
place_pin -pin_name clk_core -layer M4 -location [list 0 $middle] -force_to_die_boundary
set_io_pin_constraint -region left:[span [expr {$middle - 60}] [expr {$middle + 60}]] \
  -pin_names [ports_matching {s_axis_* clk_mac rst_mac_n}]
set_io_pin_constraint -region left:[span 10 [expr {$middle - 62}]] \
  -pin_names [ports_matching {ahb_* clk_fab rst_fab_n rst_core_n}]

# east edge: write master on the upper two thirds, commands and completions below
set third [expr {$die_height / 3}]
set_io_pin_constraint -region right:[span [expr {$third + 2}] [expr {$die_height - 10}]] \
  -pin_names [ports_matching {m_axi_*}]
set_io_pin_constraint -region right:[span 10 $third] -pin_names [ports_matching {cmd_* cpl_*}]

# scan: inputs south and outputs north, spread evenly beside the crossing bus so that each chain can run
# straight up its own strip
set scan_count [llength [ports_matching {scan_in*}]]
set usable [expr {$die_width - 20 - $txrd_span - 8}]
set step [expr {$usable / $scan_count}]
for {set chain 0} {$chain < $scan_count} {incr chain} {
  set x [expr {10 + ($chain + 0.5) * $step}]
  if {$x > $txrd_left - 4} {
    set x [expr {$x + $txrd_span + 8}]
  }
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $die_height] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer M5 -location [list 10 0] -force_to_die_boundary

# keep the rest off the crossing bus span
set txrd_keep [span [expr {$txrd_left - 2}] [expr {$txrd_left + $txrd_span + 2}]]
place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical \
  -exclude bottom:$txrd_keep -exclude top:$txrd_keep
