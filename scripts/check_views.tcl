# Check of the hand-off views of nrx

source [file dirname [info script]]/../flow/settings.tcl
set side $::env(SIDE)
set platform $::env(PLATFORM_DIR)
set lib_dir $platform/lib/NLDM
set work_dir $::env(WORK_DIR)
set_thread_count $thread_count
file mkdir $work_dir

# Anything that cannot be read fails the check.
proc fail {message} {
  puts "views: FAIL, $message"
  exit 1
}

proc readable {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  return $path
}

proc read_text {path} {
  set file [open [readable $path]]
  set text [read $file]
  close $file
  return $text
}

# port budgets of the functional mode: clock, budget in ps, inputs, outputs
set groups {
  s_axis clk_mac 576 {s_axis_tdata* s_axis_tkeep* s_axis_tlast s_axis_tuser* s_axis_tvalid} {s_axis_tready}
  ahb clk_fab 1250 {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
    {ahb_hreadyout ahb_hresp ahb_hrdata*}
  m_axi clk_core 500 {m_axi_awready m_axi_wready m_axi_bvalid m_axi_bresp*}
    {m_axi_awvalid m_axi_awaddr* m_axi_wvalid m_axi_wdata* m_axi_wstrb* m_axi_bready}
  cmd_cpl clk_core 450 {cmd_valid cmd_data* cpl_ready} {cmd_ready cpl_valid cpl_data*}
  txrd clk_core 550 {txrd_in*} {txrd_out*}
}
set clocks {clk_core {1000 30} clk_mac {1280 30} clk_fab {2500 75}}

# Budgets count from the mean arrival at the registers, which the clock report of the same layout gives for
# each clock: the late mean for setup and the early mean for hold.
set report [read_text $::env(CLOCK_REPORT)]
foreach {clock row} {clk_core all clk_mac clk_mac clk_fab clk_fab} {
  if {![regexp -line "^clock: $row +- +(\\d+)( +\[-\\d.\]+){6}\$" $report line]} {
    fail "no row $row in $::env(CLOCK_REPORT)"
  }
  lassign [lrange $line 3 end] sinks early early_mean low mean high
  dict set arrival $clock [dict create early $early early_mean $early_mean low $low mean $mean high $high]
}

# the constraints that both sides time with
proc apply_budgets {} {
  global groups clocks arrival
  dict for {clock figures} $clocks {
    lassign $figures period uncertainty
    create_clock -name $clock -period $period [get_ports $clock]
    set_clock_uncertainty -setup $uncertainty [get_clocks $clock]
    set_clock_uncertainty -hold 8 [get_clocks $clock]
  }
  set_propagated_clock [all_clocks]
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
  set_load 5 [all_outputs]
  foreach {name clock budget inputs outputs} $groups {
    set late [dict get $arrival $clock mean]
    set early [dict get $arrival $clock early_mean]
    set_input_delay -clock $clock -max [expr {$late + $budget}] [get_ports $inputs]
    set_input_delay -clock $clock -min $early [get_ports $inputs]
    set_output_delay -clock $clock -max [expr {$budget - $late}] [get_ports $outputs]
    set_output_delay -clock $clock -min [expr {-$early}] [get_ports $outputs]
  }
}

# worst slack of the paths that start or end at a group's ports
proc worst_slack {side ports args} {
  set paths [find_timing_paths $side [get_ports $ports] {*}$args -group_path_count 1]
  if {![llength $paths]} {
    fail "no timed path [string range $side 1 end] $ports"
  }
  tcl::mathfunc::min {*}[lmap path $paths {get_property $path slack}]
}

proc port_figures {} {
  global groups
  set figures {}
  foreach {name clock budget inputs outputs} $groups {
    dict set figures $name [list \
      [worst_slack -from $inputs -path_delay max] [worst_slack -from $inputs -path_delay min] \
      [worst_slack -to $outputs -path_delay max] [worst_slack -to $outputs -path_delay min]]
  }
  return $figures
}

if {$side eq "flat"} {
  # flat timing of the final layout on the hand-off parasitics, with the sign-off derates
  read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
  foreach vt {R L SL} {
    read_lef [readable $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef]
  }
  foreach macro $::env(MACROS) {
    read_lef [readable $platform/lef/$macro.lef]
  }
  foreach vt {RVT LVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
      read_liberty [lindex [glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib*] 0]
    }
  }
  foreach macro $::env(MACROS) {
    read_liberty [readable $lib_dir/$macro.lib]
  }
  read_def [readable $::env(DEF_IN)]
  apply_budgets
  set_case_analysis 0 [get_ports {scan_en scan_in*}]
  set_timing_derate -early 0.95 -cell_delay
  set_timing_derate -late 1.05 -cell_delay
  set_timing_derate -early 0.95 -net_delay
  set_timing_derate -late 1.05 -net_delay
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram* */fakeregfile*}]
  read_spef [readable $::env(SPEF)]

  set out [open $work_dir/flat.txt w]
  dict for {name figures} [port_figures] {
    puts $out "$name $figures"
    puts [format "views: flat %-8s %8.1f %8.1f %8.1f %8.1f" $name {*}$figures]
  }
  close $out
  puts "views: flat figures in $work_dir/flat.txt"
  exit 0
}

set lef [readable $::env(LEF)]
set lib [readable $::env(LIB)]
puts "views: checking $lef and $lib against $::env(DEF_IN)"
set failures 0
proc check {ok message} {
  puts "views: [expr {$ok ? "pass" : "FAIL"}]  $message"
  if {!$ok} {
    incr ::failures
  }
}

# the abstract and the slow model in a top of one instance, with the kit's buffers to drive its inputs
read_lef [readable $platform/lef/asap7_tech_1x_201209.lef]
read_lef $lef
read_liberty $lib
read_liberty [lindex [glob $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_*.lib*] 0]
set master [[ord::get_db] findMaster nrx]
if {$master eq "NULL"} {
  fail "no macro nrx in $lef"
}

# The top's ports follow the abstract's signal pins, buses by their highest bit.
set widths {}
set directions {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
    set bit -1
  }
  dict set widths $bus [expr {max($bit, [expr {[dict exists $widths $bus] ? [dict get $widths $bus] : -1}])}]
  dict set directions $bus [string tolower [$mterm getIoType]]
}
set top [open $work_dir/top.v w]
puts $top "module nrx_top ([join [dict keys $widths] ", "]);"
dict for {bus high} $widths {
  set range [expr {$high >= 0 ? "\[$high:0\] " : ""}]
  puts $top "  [dict get $directions $bus] $range$bus;"
}
puts $top "  nrx u_nrx ([join [lmap bus [dict keys $widths] {string cat ".$bus" "($bus)"}] ", "]);"
puts $top "endmodule"
close $top
read_verilog $work_dir/top.v
link_design nrx_top

set block [ord::get_db_block]
set inst [$block findInst u_nrx]
$inst setOrigin 0 0
$inst setPlacementStatus FIRM
set box [$inst getBBox]
set units [$block getDefUnits]
puts [format "views: nrx placed at 0 0 in nrx_top, %.3f x %.3f um" [expr {[$box dx] / double($units)}] \
  [expr {[$box dy] / double($units)}]]

# pins of the abstract as placed: layer, side and shapes, in database units
proc side_of {xl yl xh yh width height} {
  if {$xl == 0} { return west }
  if {$xh == $width} { return east }
  if {$yl == 0} { return south }
  if {$yh == $height} { return north }
  return over
}
set abstract {}
foreach iterm [$inst getITerms] {
  set mterm [$iterm getMTerm]
  foreach mpin [$mterm getMPins] {
    foreach shape [$mpin getGeometry] {
      set layer [[$shape getTechLayer] getName]
      dict lappend abstract [$mterm getName] [list $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
}

# pins of the final DEF, read as text up to the end of its pin section
set def [open [readable $::env(DEF_IN)]]
set scale 1
set die {}
set placed {}
set name ""
set in_pins 0
while {[gets $def line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> def_units]} {
    set scale [expr {$units / $def_units}]
  } elseif {[regexp {^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    set die [list $x0 $y0 $x1 $y1]
  } elseif {[regexp {^PINS } $line]} {
    set in_pins 1
  } elseif {!$in_pins} {
    continue
  } elseif {[regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set shapes {}
  } elseif {[regexp {^\s*\+ PORT} $line]} {
    set shapes {}
  } elseif {[regexp {\+ LAYER (\S+) .*\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> layer x0 y0 x1 y1]} {
    lappend shapes [list $layer $x0 $y0 $x1 $y1]
  } elseif {[regexp {\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\S+)} $line -> status x y orient]} {
    if {$orient ne "N"} {
      fail "pin $name of $::env(DEF_IN) has orientation $orient, which this check does not turn"
    }
    foreach shape $shapes {
      lassign $shape layer x0 y0 x1 y1
      dict lappend placed $name [list $layer {*}[lmap value [list [expr {$x + $x0}] [expr {$y + $y0}] \
        [expr {$x + $x1}] [expr {$y + $y1}]] {expr {$value * $scale}}]]
    }
  } elseif {[regexp {^END PINS} $line]} {
    break
  }
}
close $def
if {![llength $die] || ![dict size $placed]} {
  fail "no die area or pins in $::env(DEF_IN)"
}
lassign [lmap value $die {expr {$value * $scale}}] die_x0 die_y0 die_x1 die_y1
check [expr {[$box dx] == $die_x1 - $die_x0 && [$box dy] == $die_y1 - $die_y0}] \
  "abstract outline equals the DEF's die"

# every pin: the same name, layer, side and shapes
set missing {}
foreach name [dict keys $placed] {
  if {![dict exists $abstract $name]} {
    lappend missing $name
  }
}
set extra {}
foreach name [dict keys $abstract] {
  if {![dict exists $placed $name]} {
    lappend extra $name
  }
}
check [expr {![llength $missing]}] "every DEF pin is in the abstract ([llength $missing] missing)"
check [expr {![llength $extra]}] "the abstract has no pin the DEF lacks ([llength $extra] extra)"
foreach name [lrange [concat $missing $extra] 0 9] {
  puts "views:        $name"
}
set moved {}
set sides {}
dict for {name shapes} $placed {
  if {![dict exists $abstract $name]} continue
  set from_lef [lsort [dict get $abstract $name]]
  if {[lsort $shapes] ne $from_lef} {
    lappend moved "$name: abstract [lindex $from_lef 0], DEF [lindex [lsort $shapes] 0] (database units)"
  }
  lassign [lindex $shapes 0] layer xl yl xh yh
  set side [side_of [expr {$xl - $die_x0}] [expr {$yl - $die_y0}] [expr {$xh - $die_x0}] [expr {$yh - $die_y0}] \
    [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}]]
  lassign [lindex $from_lef 0] layer xl yl xh yh
  set lef_side [side_of $xl $yl $xh $yh [$box dx] [$box dy]]
  dict incr sides "$side [lindex $shapes 0 0]"
  if {$side ne $lef_side} {
    lappend moved "$name on the $lef_side side against $side"
  }
}
check [expr {![llength $moved]}] "every pin's layer, side and shapes equal the DEF's ([llength $moved] differ)"
foreach difference [lrange $moved 0 9] {
  puts "views:        $difference"
}
dict for {place count} $sides {
  puts [format "views: %-8s %-3s %5d pins" {*}$place $count]
}
foreach supply {VDD VSS} {
  set layers [lsort -unique [lmap shape [expr {[dict exists $abstract $supply] ? [dict get $abstract $supply] : {}}] \
    {lindex $shape 0}]]
  check [expr {$layers eq "M9"}] "$supply pins on M9 alone ($layers)"
}

# port budgets on the abstract against the flat layout
apply_budgets
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay

# Clock latency as the top reads it: the driver's arrival at the block's clock pin, and the model's insertion
# at the slew there, derated as a cell delay. The model's tables carry no derate, like its other delay arcs.
# They must match the clock report of the same layout within 5 ps. The model holds each port net as one pin
# capacitance, so the driver sees no wire resistance: on clk_mac, whose port net carries 16 fF to the west
# edge, the early insertion reads 4 ps late. The rest is the linear reading of the tables between slew points.
set tolerance 5.0
set liberty [read_text $lib]
proc table_at {liberty pin type slew} {
  set start [string first "pin(\"$pin\")" $liberty]
  set end [string first "pin(\"" $liberty [expr {$start + 1}]]
  set at [string first "timing_type : $type;" $liberty $start]
  if {$start < 0 || $at < 0 || ($end > 0 && $at > $end)} {
    fail "no $type on pin $pin of the model"
  }
  if {![regexp -start $at {cell_rise\((\w+)\) \{\s*values\("([^"]+)"\)} $liberty -> template values]} {
    fail "no table for $type on pin $pin of the model"
  }
  set at [string first "lu_table_template($template)" $liberty]
  if {$at < 0 || ![regexp -start $at {variable_1 : (\w+);\s*index_1\("([^"]+)"\)} $liberty -> variable index]
      || $variable ne "input_net_transition"} {
    fail "no slew index for template $template of the model"
  }
  set index [split $index ,]
  set values [split $values ,]
  for {set point 1} {$point < [llength $index] - 1 && [lindex $index $point] < $slew} {incr point} {}
  set x0 [lindex $index [expr {$point - 1}]]
  set x1 [lindex $index $point]
  set y0 [lindex $values [expr {$point - 1}]]
  set y1 [lindex $values $point]
  expr {$y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}
}
foreach clock {clk_core clk_mac clk_fab} {
  set pin [get_pins u_nrx/$clock]
  set model_max [expr {[get_property $pin arrival_max_rise] + 1.05 * [table_at $liberty $clock max_clock_tree_path \
    [get_property $pin slew_max_rise]]}]
  set model_min [expr {[get_property $pin arrival_min_rise] + 0.95 * [table_at $liberty $clock min_clock_tree_path \
    [get_property $pin slew_min_rise]]}]
  set report_max [dict get $arrival $clock high]
  set report_min [dict get $arrival $clock early]
  check [expr {abs($model_max - $report_max) <= $tolerance && abs($model_min - $report_min) <= $tolerance}] \
    [format "%s insertion: model %.1f to %.1f ps, report %.1f to %.1f ps, within %.0f ps" $clock $model_min \
    $model_max $report_min $report_max $tolerance]
}

set flat {}
foreach line [split [read_text $work_dir/flat.txt] "\n"] {
  if {$line eq ""} continue
  if {[llength $line] != 5 || ![string is double -strict [lindex $line 1]]} {
    fail "unreadable line in $work_dir/flat.txt: $line"
  }
  dict set flat [lindex $line 0] [lrange $line 1 end]
}
puts [format "views: %-8s %-10s %8s %8s %8s %8s" Group Side "In set" "In hold" "Out set" "Out hold"]
dict for {name figures} [port_figures] {
  if {![dict exists $flat $name]} {
    fail "no flat figures for $name"
  }
  set reference [dict get $flat $name]
  puts [format "views: %-8s %-10s %8.1f %8.1f %8.1f %8.1f" $name abstract {*}$figures]
  puts [format "views: %-8s %-10s %8.1f %8.1f %8.1f %8.1f" "" flat {*}$reference]
  set worst 0.0
  foreach value $figures other $reference {
    set worst [expr {max($worst, abs($value - $other))}]
  }
  check [expr {$worst <= 10.0}] [format "%s within 10 ps of the flat slack (%.1f ps apart)" $name $worst]
}

if {$failures} {
  puts "views: FAIL, $failures checks"
  exit 1
}
puts "views: PASS"
