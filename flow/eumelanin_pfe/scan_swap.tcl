# eumelanin_pfe scan flops: each flop becomes its scan twin

source flow/eumelanin_pfe/load.tcl
open_stage 2_1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has QN alone, as DFFHQN has, so D, CLK and QN keep their nets and each
# flop keeps its name and region. SE joins scan_en now, and SI is stitched by
# location after global placement.
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQN(x[123])(_ASAP7_75t_[RLS]+)$} [[$inst getMaster] getName] -> size flavour]} {
    continue
  }
  set name [$inst getName]
  set region [$inst getRegion]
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
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  incr swapped
}

# The tiles and the SRAM are clocked too, but are no flops
set flops 0
foreach register [all_registers -edge_triggered] {
  if {![[[$block findInst [get_full_name $register]] getMaster] isBlock]} {
    incr flops
  }
}
puts "eumelanin_pfe: $swapped of $flops flops swapped for scan flops"
if {$swapped != $flops} {
  error "eumelanin_pfe: [expr {$flops - $swapped}] flops have no scan twin"
}

write_db $results/2_2_scan.odb
