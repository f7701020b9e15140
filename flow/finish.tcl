source flow/load.tcl
read_db $results/7_route.odb
source $platform/setRC.tcl

# constraints
# Once the clocks propagate, the timer warns that no path joins the clk_core and clk_cfg
# ports. The divider sits outside the block, so the warning is silenced, and the constraint
# check still stops on any other warning.
suppress_message STA 1062
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# fill and supply
# The route stage placed the fill, so every row must be full and every cell on the grid.
check_placement -verbose
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# final database, layout and netlist
# Both are written before extraction, which drops the router's patches from the database.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $results/final.v

# parasitics per corner
# The kit's extraction rules are nominal. Its other rule sets spread the capacitance by about
# 12% each way, which the slow and fast files take on.
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $results/final_slow.spef
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $results/final_fast.spef
read_spef -corner slow $results/final_slow.spef
read_spef -corner fast $results/final_fast.spef

# timing per clock and corner
set report [open $reports/8_final_timing.txt w]
foreach clock [lsort [get_name [all_clocks]]] {
  foreach corner {slow fast} {
    foreach {side word} {max setup min hold} {
      set worst [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
        -group_path_count 1]
      set failing [find_timing_paths -path_delay $side -corner $corner -to [get_clocks $clock] \
        -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0.0]
      set total 0.0
      foreach path $failing {
        set total [expr {$total + [get_property $path slack]}]
      }
      set worst [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : 0.0}]
      set line [format "final %s %s %s wns %.3f tns %.3f failing %d" $clock $corner $word $worst $total \
        [llength $failing]]
      puts $line
      puts $report $line
    }
  }
}
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# picture
save_image -resolution 4.0 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Instances/Physical/Fill cell false} $reports/8_final.png
