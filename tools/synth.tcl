# Synthesis of nrx

# arguments: netlist, stages folder, constraints, then the sources
lassign $argv netlist stages sdc
set sources [lrange $argv 3 end]
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count 4

# read the slow corner, every flavour, macros last
foreach vt {LVT RVT SLVT} {
  foreach group {SEQ INVBUF SIMPLE AO OA} {
    read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
  }
}
foreach macro $::env(MACROS) {
  read_liberty $lib_dir/$macro.lib
}
read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}

# bar cells that break the scan swap or the router
set_dont_use $::env(DONT_USE)

# keep every register of the source by name, so that sign-off and eqcheck pair them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# keep the named modules apart, for the size of each unit only
if {[info exists ::env(KEEP_MODULES)] && $::env(KEEP_MODULES) ne ""} {
  set_keep_hierarchy -in_place {*}$::env(KEEP_MODULES)
}

# read the design and its functional constraints
# units whose submodules the file list lacks are found in the RTL folder
read_rtl -top nrx -library_dir rtl $sources
read_sdc -read_dir /opt/signoff $sdc

# keep the four regional gates as instantiated
set_dont_touch [get_cells -hierarchical *u_icg]

synthesize -stages $stages
report_results
report_cell_usage
write_netlist $netlist
