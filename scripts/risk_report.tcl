# Known risks of nrx on the final layout

source [file dirname [info script]]/../flow/settings.tcl
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set_thread_count $thread_count

# read one corner with the hand-off parasitics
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
read_def $::env(DEF_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)
puts "risk: $::env(DEF_IN) at $corner, wires of $::env(SPEF), propagated clocks"

set failed 0

# worst setup and hold slack of the paths from one set of pins to another
proc worst {label from to} {
  if {![llength $from] || ![llength $to]} {
    puts "risk: FAIL $label: no pins found"
    incr ::failed
    return
  }
  set paths [find_timing_paths -from $from -to $to -path_delay max -group_path_count 1]
  set hold_paths [find_timing_paths -from $from -to $to -path_delay min -group_path_count 1]
  if {![llength $paths] || ![llength $hold_paths]} {
    puts "risk: FAIL $label: no timed path"
    incr ::failed
    return
  }
  set path [lindex $paths 0]
  set hold_path [lindex $hold_paths 0]
  set setup [expr {[get_property $path slack] * 1.0}]
  set hold [expr {[get_property $hold_path slack] * 1.0}]
  set endpoint [get_full_name [get_property $path endpoint]]
  puts [format "risk: %-34s setup %7.1f ps  hold %7.1f ps  worst setup at %s" $label $setup $hold $endpoint]
}

# the CRC state loop of back-to-back segments of one queue
set crc_state [get_cells -quiet {u_crc.partial* u_crc.partial_place*}]
worst "crc state loop" $crc_state $crc_state

# regional enables, each into its gate, against the gate's own clock arrival
foreach region {parse crc place recall} {
  set gate u_crg.u_cg_$region.u_icg
  worst "enable of region $region" [all_registers -clock_pins] [get_pins -quiet $gate/ENA]
}

if {$failed} {
  puts "risk: FAIL, $failed queries found nothing"
  exit 1
}
puts "risk: done"
