# Modes and corners of nrx behind the clock tree

# Time each mode at both corners, so that hold is repaired wherever it binds. The fast libraries are read
# beside the slow ones, and the memories' single view serves both.
set slow_libraries {}
set fast_libraries {}
foreach vt {RVT LVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    lappend slow_libraries [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    set fast [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_FF_nldm_*.lib*] 0]
    read_liberty $fast
    lappend fast_libraries $fast
  }
}
set macro_libraries [lmap macro $::env(MACROS) {string cat $lib_dir/$macro.lib}]

# A mode gets its scenes before its constraints are read, because the port budgets are taken from the tree's
# mean arrival in every scene.
proc add_mode {mode sdc} {
  set_mode $mode
  define_scene ${mode}_slow -mode $mode -liberty [concat $::slow_libraries $::macro_libraries]
  define_scene ${mode}_fast -mode $mode -liberty [concat $::fast_libraries $::macro_libraries]
  read_sdc -mode $mode $sdc
  set_mode func
}

set ::clock_tree_built 1
add_mode func $::env(SDC)
