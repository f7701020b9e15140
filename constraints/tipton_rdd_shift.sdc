# shift clocks
# The tester drives every clock port, clk_cfg included, at the 25 MHz shift rate.
foreach name {clk_core clk_cfg clk_acq clk_pix} {
  create_clock -name $name -period 40.0 [get_ports $name]
  set_clock_uncertainty -setup 1.2 [get_clocks $name]
  set_clock_uncertainty -hold 0.05 [get_clocks $name]
}

# test controls
# Shift mode holds every scan flop on its scan input and every regional clock gate open.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source constraints/tipton_rdd_interface.sdc

# scan ports
# Chains 0 to 3 shift on clk_core, 4 and 5 on clk_acq, 6 on clk_cfg and 7 on clk_pix.
foreach {chain clock} {0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_acq 5 clk_acq 6 clk_cfg 7 clk_pix} {
  set outside [at_mean_arrival $clock]
  set_input_delay {*}$outside -max 8.0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0.0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 8.0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0.0 [get_ports "scan_out\[$chain\]"]
}
