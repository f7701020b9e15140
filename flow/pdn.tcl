source flow/load.tcl
read_db $results/3_scan.odb

# supply nets
# VDDARRAY! feeds the bit cells of each macro and joins the core supply.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid
# Metal1 rails reach the TopMetal1 straps, which are the block's supply pins, by via stacks.
# Metal5 runs parallel to the rails and would join none of them, so it carries only the
# macro grids. Nothing is drawn on TopMetal2, which belongs to the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 50.4 -offset 12.6
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# macro grids
# Each macro has upright Metal4 bars for VDD! low in the array, VDDARRAY! above them and VSS!
# throughout. Metal5 stripes 12 um apart cross every band, and the core's TopMetal1 straps
# land on them.
define_pdn_grid -name macros -macro -cells $macros -voltage_domains CORE -halo 2.0
add_pdn_stripe -grid macros -layer Metal5 -width 2.0 -pitch 12.0 -offset 3.0
add_pdn_connect -grid macros -layers {Metal4 Metal5}
add_pdn_connect -grid macros -layers {Metal5 TopMetal1}

pdngen

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $results/4_pdn.odb
