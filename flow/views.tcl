set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set results build/flow/results
set views build/flow/views
file mkdir $views

# one corner a session
# With both corners loaded, the fast model would take the slow clock-to-output and hide hold
# misses at the chip level.
set corner $::env(CORNER)
set view [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set macro_view [dict get {slow slow_1p08V_125C fast fast_1p32V_m55C} $corner]
read_liberty $platform/lib/sg13g2_stdcell_$view.lib
foreach macro {
  RM_IHPSG13_1P_512x64_c2_bm_bist
  RM_IHPSG13_1P_256x64_c2_bm_bist
  RM_IHPSG13_1P_256x48_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
} {
  read_liberty build/flow/lib/${macro}_$macro_view.lib
}
read_db $results/final.odb
read_spef $results/final_$corner.spef

# functional constraints
# The model is written without the port drivers, because the chip's own drivers take their
# place and a driver here would be counted into every arc.
set ::clock_tree_built 1
rename set_driving_cell set_driving_cell_in_sdc
proc set_driving_cell {args} {}
read_sdc constraints/tipton_rdd_func.sdc
rename set_driving_cell {}
rename set_driving_cell_in_sdc set_driving_cell
set_propagated_clock [all_clocks]

# timing model
write_timing_model -library_name tipton_rdd_$corner -cell_name tipton_rdd $views/tipton_rdd_$corner.lib

# abstract and constraints
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/tipton_rdd.lef
  foreach mode {func shift interface} {
    file copy -force constraints/tipton_rdd_$mode.sdc $views/tipton_rdd_$mode.sdc
  }
}
