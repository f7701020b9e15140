# variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# Port budgets count from the mean clock arrival at the registers once the tree is built.
source /opt/signoff/sdc.tcl

# acquisition tap, clk_acq
set outside [at_mean_arrival clk_acq]
set inputs [get_ports acq_*]
set_input_delay {*}$outside -max 3.2 $inputs
set_input_delay {*}$outside -min 0.0 $inputs

# read request and read data, clk_core
set outside [at_mean_arrival clk_core]
set inputs [get_ports rd_* -filter "direction == input"]
set outputs [get_ports rd_* -filter "direction == output"]
set_input_delay {*}$outside -max 3.4 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 3.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# column output, clk_pix
set outside [at_mean_arrival clk_pix]
set inputs [get_ports col_* -filter "direction == input"]
set outputs [get_ports col_* -filter "direction == output"]
set_input_delay {*}$outside -max 5.4 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 5.4 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# configuration, clk_cfg
set outside [at_mean_arrival clk_cfg]
set inputs [get_ports cfg_* -filter "direction == input"]
set outputs [get_ports cfg_* -filter "direction == output"]
set_input_delay {*}$outside -max 8.5 $inputs
set_input_delay {*}$outside -min 0.0 $inputs
set_output_delay {*}$outside -max 8.5 $outputs
set_output_delay {*}$outside -min 0.0 $outputs

# resets
# Each reset is asserted asynchronously and released through a synchronizer in every domain
# that it clears, so the raw input is bounded by one clk_acq period and has no hold check.
set_max_delay 8.0 -ignore_clock_latency -from [get_ports rst_*_n]
set_false_path -hold -from [get_ports rst_*_n]

# clk_acq and clk_core
# Entry FIFO pointers and word counts cross Gray-coded through two-flop synchronizers, so
# each bit needs only a bound of one clk_acq period.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_acq] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_acq] -to [get_clocks clk_core]
# Read pointers and the count-clear handshake return through two-flop synchronizers.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_acq]

# clk_cfg to clk_acq
# Run and mode bits reach clk_acq through two-flop synchronizers, and clk_acq captures the
# settings that they qualify only after the synchronized run bit rises.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_clocks clk_acq]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_clocks clk_acq]

# clk_core and clk_pix
# Output FIFO pointers cross Gray-coded, and its words are read only behind a synchronized
# pointer.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_pix]
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_pix] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_pix] -to [get_clocks clk_core]
