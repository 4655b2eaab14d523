# CLOCK
create_clock -name lane_clk -period 10000.0 [get_ports lane_clk]
set_clock_uncertainty -setup 300.0 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.0 [get_clocks lane_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n win_in_* res_in_* scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports lane_clk]
set_load 4.0 [all_outputs]

# SCAN PORTS
# The tester's scan ports get 20% of the 10 ns period outside on each side.
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set scan_inputs [get_ports {scan_mode scan_in*}]
set_input_delay {*}$lane -max 2000.0 $scan_inputs
set_input_delay {*}$lane -min 0.0 $scan_inputs
set_output_delay {*}$lane -max 2000.0 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.0 [get_ports scan_out*]

# SCAN ENABLE
# This mode has no case analysis. scan_en is left free, so that its tree is timed into every
# scan flop and every clock gate's test enable. It reaches the tile through the top's tree,
# which gets 1.0 ns after the top's own 2.0 ns budget.
set_input_delay {*}$lane -max 3000.0 [get_ports scan_en]
set_input_delay {*}$lane -min 0.0 [get_ports scan_en]

# LANE PORTS
# The lane ports keep the functional shares of the period.
set lane_inputs [get_ports {rst_n win_in_* res_in_*}]
set lane_outputs [get_ports {win_out_* res_out_*}]
set_input_delay {*}$lane -max 3000.0 $lane_inputs
set_input_delay {*}$lane -min 0.0 $lane_inputs
set_output_delay {*}$lane -max 7500.0 $lane_outputs
set_output_delay {*}$lane -min 0.0 $lane_outputs
