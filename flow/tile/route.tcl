source [file dirname [info script]]/corners.tcl
read_db $results/8_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# GLOBAL ROUTE
# Wires run on M2 to M6, and M7 carries only the tile's supply pins. M1 is left to the cells'
# pins because a router wire on M1 came with a patch beside a cell's V0, which breaks the
# kit's rule that V0 is exactly as wide as the M1 across it (V0.M1.AUX.3).
set_routing_layers -signal M2-M6 -clock M2-M6
set_global_routing_layer_adjustment M2-M6 0.25
global_route -congestion_report_file $results/9_congestion.rpt -verbose

# REPAIR AT GLOBAL ROUTE
# Extracted wires came out up to 18 ps slower than this estimate on the lane output paths, so
# setup is repaired to a 20 ps margin here. The routed clock takes several ps of hold from
# scan paths between clock gate branches, so hold gets 12 ps here, and the ECO stage pads
# what is still short on extracted wires.
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20
repair_timing -hold -hold_margin 12
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks
report_tns -digits 1

# DETAILED ROUTE
detailed_route -output_drc $results/9_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

write_db $results/9_detailed.odb
