# CLOCKS
create_clock -name lane_clk -period 10000.0 [get_ports lane_clk]
set_clock_uncertainty -setup 300.0 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.0 [get_clocks lane_clk]

create_clock -name hclk -period 10000.0 [get_ports hclk]
set_clock_uncertainty -setup 300.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# CLOCK CROSSINGS
# The clocks stay asynchronous in shift and no chain crosses between them. The functional
# crossings keep their bound, now one shift period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks hclk]
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks lane_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Shift mode holds scan_mode high. scan_en is left free, so that its tree is timed into every
# scan flop, every clock gate's test enable and every tile.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set data_inputs [get_ports {lane_rst_n smp_* ahb_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {lane_clk hclk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set host [at_mean_arrival hclk]

# SCAN PORTS
# The tester's scan ports get 20% of the 10 ns period outside on each side.
set host_scan_in [get_ports {scan_in[34]}]
set host_scan_out [get_ports {scan_out[34]}]
set lane_scan_in [delete_from_list [get_ports {scan_in[*]}] $host_scan_in]
set lane_scan_out [delete_from_list [get_ports {scan_out[*]}] $host_scan_out]
set_input_delay {*}$lane -max 2000.0 [concat $lane_scan_in [get_ports scan_mode]]
set_input_delay {*}$lane -min 0.0 [concat $lane_scan_in [get_ports scan_mode]]
set_output_delay {*}$lane -max 2000.0 $lane_scan_out
set_output_delay {*}$lane -min 0.0 $lane_scan_out
set_input_delay {*}$host -max 2000.0 $host_scan_in
set_input_delay {*}$host -min 0.0 $host_scan_in
set_output_delay {*}$host -max 2000.0 $host_scan_out
set_output_delay {*}$host -min 0.0 $host_scan_out

# SCAN ENABLE
# scan_en drives the scan flops and clock gates of both clocks, so it is timed against each.
set_input_delay {*}$lane -max 2000.0 [get_ports scan_en]
set_input_delay {*}$lane -min 0.0 [get_ports scan_en]
set_input_delay {*}$host -max 2000.0 -add_delay [get_ports scan_en]
set_input_delay {*}$host -min 0.0 -add_delay [get_ports scan_en]

# FUNCTIONAL PORTS
# The functional ports keep their functional shares of the period.
set_input_delay {*}$lane -max 4500.0 [get_ports smp_*]
set_input_delay {*}$lane -min 0.0 [get_ports smp_*]
set_output_delay {*}$lane -max 5000.0 [get_ports llr_*]
set_output_delay {*}$lane -min 0.0 [get_ports llr_*]

set_input_delay {*}$lane 0.0 [get_ports lane_rst_n]
# lane_rst_n stays asynchronous in shift: bounded at one period, no hold check.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$host -max 4000.0 $ahb_inputs
set_input_delay {*}$host -min 0.0 $ahb_inputs
set_output_delay {*}$host -max 4000.0 $ahb_outputs
set_output_delay {*}$host -min 0.0 $ahb_outputs
