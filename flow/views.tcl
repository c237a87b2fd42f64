# Hand-off views of nrx, one mode and corner a session

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(OUT_DIR)
set spef $out_dir/nrx_$corner.spef
set_thread_count $thread_count

# Read this corner's libraries alone. With a second corner loaded, the model of the fast corner was seen to take
# the slow clock-to-output.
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

# extract once a corner, in the functional session, and time on the written file
if {$mode eq "func"} {
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  puts "views: parasitics $spef"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $spef

# timing model of this mode and corner
set lib $out_dir/nrx_${mode}_$corner.lib
write_timing_model -library_name nrx_${mode}_$corner -cell_name nrx $lib
puts "views: timing model $lib"

# constraints of this mode with the port drivers back, and the abstract, from the slow session
if {$corner eq "SS"} {
  read_sdc $::env(DRIVERS)
  write_sdc -map_hpins -digits 2 $out_dir/nrx_$mode.sdc
  puts "views: constraints $out_dir/nrx_$mode.sdc"
  if {$mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/nrx.lef
    puts "views: abstract $out_dir/nrx.lef"
  }
}
