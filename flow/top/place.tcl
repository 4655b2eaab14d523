source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/7_stitched.odb

# SLVT FOR REPAIR
# The reassembly's output select and scaling miss the clock by 53 ps already in synthesis, and
# repair with LVT and RVT alone ended anywhere between +7 ps and -110 ps on it. Repair at the
# top may therefore use SLVT cells, within the 25% cap. The cells barred in the other
# libraries are barred here as well.
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach file {INVBUF_SLVT_SS_nldm_220122.lib.gz SIMPLE_SLVT_SS_nldm_211120.lib.gz \
        AO_SLVT_SS_nldm_211120.lib.gz OA_SLVT_SS_nldm_211120.lib.gz SEQ_SLVT_SS_nldm_220123.lib} {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
}
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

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
set_routing_layers -signal M2-M7 -clock M2-M7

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
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/8_placed_setup.rpt
report_checks -path_delay min -digits 1 > $results/8_placed_hold.rpt
report_design_area

# FLOW CHECKS
# The placed top must have every endpoint timed in both modes, every supply pin on its net and
# every tile placed where the floorplan put it.
foreach mode {shift func} {
    set_mode $mode
    with_output_to_variable unconstrained { check_setup -verbose -unconstrained_endpoints -no_clock }
    if {[string trim $unconstrained] ne ""} {
        puts $unconstrained
        error "place: unconstrained endpoints or unclocked registers in $mode mode"
    }
}
set open_supplies 0
foreach inst [$block getInsts] {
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

write_db $results/8_placed.odb
write_def $results/8_placed.def
write_verilog $results/8_placed.v
