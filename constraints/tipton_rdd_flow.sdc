source constraints/tipton_rdd_func.sdc

# test controls
# The flow leaves scan_en and test_mode free, so that placement and repair see the shift
# paths beside the functional ones, and sign-off holds both by case analysis in each mode.
# Both are static while the clocks run, so they carry a plain budget and no hold check.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]
