source $::env(FLOW_DIR)/lib/common.tcl
source $flow_dir/$level/setup.tcl

read_views
read_db $build/floorplan.odb
read_constraints

# Plain flops become mux-scan flops of the same drive and Vt. DFFHQN and
# SDFH both give QN, so D, CLK and QN keep their nets and the function is
# unchanged while scan_en is 0. SI takes the flop's own QN until the chains
# are stitched; flops with an asynchronous reset have no scan twin and stay.
set scan_enable [[[block] findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  error "no scan_en port"
}
set swaps {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}
set db [ord::get_db]
set swapped 0
foreach inst [[block] getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([A-Z]+x[0-9])_ASAP7_75t_(R|L|SL)$} [$master getName] -> kind vt]} {
    continue
  }
  if {![dict exists $swaps $kind]} {
    continue
  }
  set scan_master [$db findMaster [dict get $swaps $kind]_ASAP7_75t_$vt]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create [block] $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  set qn [dict get $nets QN]
  if {$qn eq "NULL"} {
    set qn [odb::dbNet_create [block] ${name}_qn]
    [$scan_inst findITerm QN] connect $qn
  }
  [$scan_inst findITerm SI] connect $qn
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  incr swapped
}
connect_supplies
puts "scan: $swapped flops swapped to scan flops"
write_stage scan
