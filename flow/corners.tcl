# Slow and fast corners of nrx

# Read the fast libraries beside the slow ones and time both, so that hold is repaired where it binds. The
# memories have one view, which serves both corners.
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
define_scene slow -liberty [concat $slow_libraries $macro_libraries]
define_scene fast -liberty [concat $fast_libraries $macro_libraries]
