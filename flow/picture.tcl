# Picture of nrx

set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(DEF_IN)

# leave the fill out, so that the logic shows between the empty rows
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}

# show cells and macros under the top straps only, since the rails hide the cells; at coarser steps
# than 0.25 um a pixel the rows are not drawn
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
  lappend options -display_option [list Layers/$layer false]
}
save_image -resolution 0.25 {*}$options $::env(IMAGE)
