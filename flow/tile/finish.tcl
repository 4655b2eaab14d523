source [file dirname [info script]]/corners.tcl
read_db $results/9_eco.odb

# ANTENNAS
# The kit's LEF states no antenna rules, so this is expected to find nothing.
check_antennas

# FILLER
filler_placement {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_* \
    DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL DATABASE
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/9_route.odb
write_def $results/9_route.def
write_verilog -remove_cells {DECAP* FILLER* TAPCELL*} $results/9_route.v

# TIMING ON EXTRACTED WIRES
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
write_spef $results/9_route.spef
report_corner_slacks
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/9_route_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -digits 1 > $results/9_route_hold.rpt
report_clock_skew -digits 1
puts [format "mean clock arrival at SS: %.1f ps" [mean_clock_arrival lane_clk slow]]
report_design_area
