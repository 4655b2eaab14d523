# CLOCK
create_clock -name lane_clk -period 941.176 [get_ports lane_clk]
set_clock_uncertainty -setup 28.3 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.0 [get_clocks lane_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable low, which also releases the clock gates to their own enables.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set data_inputs [get_ports {rst_n win_in_* res_in_* scan_en scan_mode scan_in*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports lane_clk]
set_load 4.0 [all_outputs]

# LANE PORTS
# Each lane hop runs from a register in one tile to a register in the next. The sending tile
# gets 235 ps (25% of the period) from its clock to the port, for the clock-to-output delay
# of the feedthrough or merge register and the wire to the east edge. The gap between tiles,
# or between the top's strips and the end tiles, gets 50 ps. So an input arrives at
# 235 + 50 = 285 ps, and an output must leave 941 - 235 = 706 ps for the channel and the
# receiving tile, which has 941 - 285 = 656 ps for its own fanout to the five engines.
source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set lane_inputs [get_ports {win_in_* res_in_*}]
set lane_outputs [get_ports {win_out_* res_out_*}]
set_input_delay {*}$lane -max 285.0 $lane_inputs
set_input_delay {*}$lane -min 0.0 $lane_inputs
set_output_delay {*}$lane -max 706.0 $lane_outputs
set_output_delay {*}$lane -min 0.0 $lane_outputs

# RESET
# rst_n comes from the top's lane reset synchronizer, up to about 400 um away, and is
# registered at the tile's edge, so the top gets half the period.
set_input_delay {*}$lane -max 470.0 [get_ports rst_n]
set_input_delay {*}$lane -min 0.0 [get_ports rst_n]

# SCAN PORTS
# The chains pass from top port to top port through one tile, so the scan ports share the
# period as the shift mode does (20% outside on each side).
set scan_inputs [get_ports {scan_en scan_mode scan_in*}]
set_input_delay {*}$lane -max 188.0 $scan_inputs
set_input_delay {*}$lane -min 0.0 $scan_inputs
set_output_delay {*}$lane -max 188.0 [get_ports scan_out*]
set_output_delay {*}$lane -min 0.0 [get_ports scan_out*]
