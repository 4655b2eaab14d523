source [file dirname [info script]]/corners.tcl
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

# GLOBAL ROUTE
# Signals may use M1 to M6 and the clock M2 to M6. M7 carries only the tile's supply pins.
# M1 is mostly taken by the cells' own pins, so the router is given half of its tracks.
set_routing_layers -signal M1-M6 -clock M2-M6
set_global_routing_layer_adjustment M1 0.5
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/9_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Extracted wires came out up to 18 ps slower than this estimate on the lane output paths, so
# setup is repaired to a 20 ps margin here.
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks
report_tns -digits 1

# DETAILED ROUTE
detailed_route -output_drc $results/9_route_drc.rpt -bottom_routing_layer M1 -top_routing_layer M6

write_db $results/9_detailed.odb
