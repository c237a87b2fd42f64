# Scan flop swap of nrx

# Flops with an asynchronous reset have no twin and stay as they are, which leaves the reset synchronizers out
# of the chains. The scan input stays open until the chains are stitched after placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Z]+x[0-9]+)(_ASAP7_75t_[A-Z]+)$} $master_name -> kind flavour]} continue
  set index [lsearch -exact $scan_flops $kind]
  if {$index < 0 || $index % 2} continue
  set twin [[ord::get_db] findMaster "[lindex $scan_flops [expr {$index + 1}]]$flavour"]

  # note the connections, then rebuild the instance around its twin
  set name [$inst getName]
  set connections {}
  foreach pin {CLK D QN} {
    lappend connections $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $connections {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "floorplan: $swapped flops swapped for scan flops"
