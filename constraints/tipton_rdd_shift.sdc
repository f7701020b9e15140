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
