# pfe_tile scan flops: each flop becomes its scan twin

source flow/pfe_tile/setup.tcl
open_stage 2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has QN alone, as DFFHQN has, so D, CLK and QN keep their nets and each
# flop keeps its name. SE joins scan_en now, and SI is stitched by location
# after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_[RLS]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFH$size$flavour] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
check_supplies -floorplanning

set flops [llength [all_registers -edge_triggered]]
puts "pfe_tile: $swapped of $flops flops swapped for scan flops"
if {$swapped != $flops} {
  error "pfe_tile: [expr {$flops - $swapped}] flops have no scan twin"
}

write_db $build/2_2_scan.odb
