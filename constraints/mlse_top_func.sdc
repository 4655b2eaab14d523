# CLOCKS
create_clock -name lane_clk -period 941.176 [get_ports lane_clk]
set_clock_uncertainty -setup 28.3 [get_clocks lane_clk]
set_clock_uncertainty -hold 8.0 [get_clocks lane_clk]

create_clock -name hclk -period 2500.0 [get_ports hclk]
set_clock_uncertainty -setup 75.0 [get_clocks hclk]
set_clock_uncertainty -hold 8.0 [get_clocks hclk]

# CLOCK CROSSINGS
# lane_clk and hclk are asynchronous. Every crossing is a request and acknowledge handshake
# with held data, or a status bit, into a sync_cell. The held words must settle within one
# lane clock so that they are stable when the synchronized request is sampled, so setup is
# bounded at that period without clock latency and hold is not checked across.
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks lane_clk] -to [get_clocks hclk]
set_max_delay 941.176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks lane_clk]
set_false_path -hold -from [get_clocks lane_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks lane_clk]

# DERATES
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# MODE
# Functional mode holds the scan enable and the scan mode low.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# DRIVERS AND LOADS
set data_inputs [get_ports {lane_rst_n smp_* ahb_* scan_*}]
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y $data_inputs
set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports {lane_clk hclk}]
set_load 4.0 [all_outputs]

source /opt/signoff/sdc.tcl
set lane [at_mean_arrival lane_clk]
set host [at_mean_arrival hclk]

# SAMPLE INPUT
set_input_delay {*}$lane -max 425.0 [get_ports smp_*]
set_input_delay {*}$lane -min 0.0 [get_ports smp_*]

# LLR OUTPUT
set_output_delay {*}$lane -max 470.0 [get_ports llr_*]
set_output_delay {*}$lane -min 0.0 [get_ports llr_*]

# LANE RESET
# lane_rst_n comes from the PHY without timing and enters only the first stage of its
# sync_cell. The bound keeps that wire within one lane clock and hold is not checked.
set_input_delay {*}$lane 0.0 [get_ports lane_rst_n]
set_max_delay 941.176 -ignore_clock_latency -from [get_ports lane_rst_n]
set_false_path -hold -from [get_ports lane_rst_n]

# AHB
set ahb_inputs [get_ports {ahb_hresetn ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}]
set ahb_outputs [get_ports {ahb_hreadyout ahb_hresp ahb_hrdata*}]
set_input_delay {*}$host -max 1000.0 $ahb_inputs
set_input_delay {*}$host -min 0.0 $ahb_inputs
set_output_delay {*}$host -max 1000.0 $ahb_outputs
set_output_delay {*}$host -min 0.0 $ahb_outputs

# SCAN PORTS
# Chains 0 to 33 are clocked by lane_clk and chain 34 by hclk. They carry nothing in this
# mode and keep the shift mode's share of the period (20% outside on each side).
set host_scan_in [get_ports {scan_in[34]}]
set host_scan_out [get_ports {scan_out[34]}]
set lane_scan_in [delete_from_list [get_ports {scan_in[*]}] $host_scan_in]
set lane_scan_out [delete_from_list [get_ports {scan_out[*]}] $host_scan_out]
set_input_delay {*}$lane -max 188.0 [concat $lane_scan_in [get_ports {scan_en scan_mode}]]
set_input_delay {*}$lane -min 0.0 [concat $lane_scan_in [get_ports {scan_en scan_mode}]]
set_output_delay {*}$lane -max 188.0 $lane_scan_out
set_output_delay {*}$lane -min 0.0 $lane_scan_out
set_input_delay {*}$host -max 500.0 $host_scan_in
set_input_delay {*}$host -min 0.0 $host_scan_in
set_output_delay {*}$host -max 500.0 $host_scan_out
set_output_delay {*}$host -min 0.0 $host_scan_out
