source [file dirname [info script]]/corners.tcl
read_db $results/9_detailed.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# HOLD ON EXTRACTED WIRES
# The routed clock tree reaches some gated branches up to 9 ps later than its global route
# foretold, which leaves scan paths between branches short of the 6 ps hold margin. Those
# paths are padded here on extracted wires and routed again.
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks
global_route -start_incremental
repair_timing -hold -hold_margin 6
detailed_placement
check_placement -verbose
global_route -end_incremental
detailed_route -output_drc $results/9_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

write_db $results/9_eco.odb
