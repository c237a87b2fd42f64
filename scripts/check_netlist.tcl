# Netlist targets of nrx

source [file dirname [info script]]/../flow/setup.tcl
source [file dirname [info script]]/common.tcl
read_def $::env(DEF_IN)
set block [ord::get_db_block]
puts "netlist: checking $::env(DEF_IN)"

# count clk_core flops behind a regional gate
set gated 0
set free 0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
  incr cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
  if {![is_flop $inst] || [string match ICG* [$master getName]]} continue
  lassign [clock_origin [$inst findITerm CLK]] port behind_gate
  if {$port ne "clk_core"} continue
  if {$behind_gate} {
    incr gated
  } else {
    incr free
  }
}
set share [expr {100.0 * $gated / max(1, $gated + $free)}]
puts [format "netlist: clk_core flops %d behind a regional gate, %d ungated (%.1f%% gated)" $gated $free $share]
check [expr {$share >= 75.0}] [format "at least 75%% of clk_core flops behind a regional gate (%.1f%%)" $share]

# count threshold flavours over the cells, taps left out
set slvt_share [expr {100.0 * $slvt / max(1, $cells)}]
puts [format "netlist: %d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_share]
check [expr {$slvt_share <= 28.0}] [format "SLVT at most 28%% of cells (%.1f%%)" $slvt_share]

finish netlist
