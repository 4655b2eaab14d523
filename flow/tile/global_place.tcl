source [file dirname [info script]]/../common.tcl
read_db $results/4_grid.odb

# CONSTRAINTS
# Anything that the constraints print here is a name that matches nothing, so the stage stops.
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
if {[string trim $sdc_messages] ne ""} {
    puts $sdc_messages
    error "global_place: the constraints name objects that the netlist lacks"
}
# Placement is driven by the functional mode alone, which holds scan_en low. The scan enable's
# tree is built in the next placement stage, where the shift mode is read as well.
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# GLOBAL PLACEMENT
global_placement -timing_driven -density 0.65

# The engine fences have done their work once the engines stand in their bands.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

write_db $results/5_global.odb
write_def $results/5_global.def
