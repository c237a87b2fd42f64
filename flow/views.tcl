# Hand-off views of nrx, one corner a session

source [file dirname [info script]]/settings.tcl
set corner $::env(CORNER)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set out_dir $::env(OUT_DIR)
set_thread_count $thread_count

# read the views of this corner alone, so that no other corner's delays reach the model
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
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# timing model of this corner
write_timing_model -library_name nrx_$corner -cell_name nrx $out_dir/nrx_$corner.lib
puts "views: timing model $out_dir/nrx_$corner.lib"

# The abstract, the parasitics and the constraints are the same at every corner, so the slow session writes them.
if {$corner eq "SS"} {
  write_abstract_lef $out_dir/nrx.lef
  write_spef $out_dir/nrx.spef
  write_sdc -map_hpins $out_dir/nrx.sdc
  puts "views: abstract, parasitics and constraints in $out_dir"
}
