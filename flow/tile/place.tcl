source [file dirname [info script]]/../common.tcl
read_db $results/6_stitched.odb

# MODES
# Functional mode holds scan_en low. The shift mode leaves it free, so that its tree is
# repaired and timed.
read_sdc -mode func $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
set libraries [lmap library [get_libs *] {get_name $library}]
define_scene func -mode func -liberty $libraries
define_scene shift -mode shift -liberty $libraries
set_mode func
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# PORT BUFFERS
# Every switching port gets its own buffer, which setup repair must then leave in place.
estimate_parasitics -placement
buffer_ports -inputs -outputs
set block [ord::get_db_block]
set port_buffers {}
foreach term [$block getBTerms] {
    set net [$term getNet]
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] != 1} continue
    set inst [[lindex [$net getITerms] 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
        lappend port_buffers [$inst getName]
    }
}
set_dont_touch [get_cells $port_buffers]

# REPAIR
repair_design
repair_timing -setup

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING AT SS
estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/7_placed_setup.rpt
report_checks -path_delay min -digits 1 > $results/7_placed_hold.rpt
report_design_area

# FLOW CHECKS
# The placed tile must have every endpoint timed in both modes and every supply pin on its net.
foreach mode {shift func} {
    set_mode $mode
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
    if {[string trim $unconstrained] ne ""} {
        puts $unconstrained
        error "place: unconstrained endpoints or unclocked registers in $mode mode"
    }
}
set open_supplies 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach term [$inst getITerms] {
        if {[$term getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            incr open_supplies
        }
    }
}
if {$open_supplies > 0} {
    error "place: $open_supplies supply pins are not connected"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/7_placed.odb
write_def $results/7_placed.def
write_verilog $results/7_placed.v
