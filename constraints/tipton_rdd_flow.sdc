source constraints/tipton_rdd_func.sdc

# test controls
# The flow leaves scan_en and test_mode free, so that placement and repair see the shift
# paths beside the functional ones, and sign-off holds both by case analysis in each mode.
# Both are static while the clocks run, so they carry a plain budget and no hold check.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set_input_delay 0.0 -clock clk_core [get_ports {scan_en test_mode}]
set_false_path -hold -from [get_ports {scan_en test_mode}]

# scan ports
# Functional mode holds scan_in by case analysis and leaves scan_out unjudged, so the flow
# would see the chain ends as constants. It times them instead against the functional
# clocks with a 2 ns budget each way, which keeps their wires repaired and their hold paths
# visible; sign-off judges them in shift mode against its 8 ns of the 40 ns period.
unset_case_analysis [get_ports scan_in*]
unset_path_exceptions -to [get_ports scan_out*]
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_acq 5 clk_acq 6 clk_cfg 7 clk_pix} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 2.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 2.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
