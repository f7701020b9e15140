source flow/load.tcl
read_db $results/2_floorplan.odb

# scan replacement
# This runs before the power grid, because scan_replace fails on IHP once the grid exists.
# Chains are stitched after placement, so the scan inputs stay open until then.
scan_replace

set counts {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && ![$master isBlock]} {
    dict incr counts [$master getName]
  }
}
dict for {name count} $counts {
  puts "scan: $count $name"
}
foreach name [dict keys $counts] {
  if {[string match sg13g2_dfrbp* $name]} {
    error "scan: [dict get $counts $name] flops of $name have no scan twin"
  }
}

write_db $results/3_scan.odb
