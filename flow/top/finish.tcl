source [file dirname [info script]]/corners.tcl
read_db $results/10_eco.odb
set ::clock_tree_built 1
read_modes

# FILL
# Every row is filled, with the filler of each flavor's own implant.
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect

# CHECKS
check_placement -verbose
check_antennas
check_power_grid -net VDD
check_power_grid -net VSS

# FINAL VIEWS
# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $results/final.odb
write_def $results/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $results/final.v

# EXTRACTION
# The kit has one set of wire rules, so one SPEF serves every corner.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/mlse_top.spef
read_spef $results/mlse_top.spef
read_modes

# TIMING
report_corner_slacks
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/final_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/final_hold.rpt
report_design_area

# SLEW
# Neither repair stage checks slew after its last hold repair, so the final views are checked
# here on the extracted wires.
with_output_to_variable slews { report_check_types -max_slew -violators }
puts $slews
if {[regexp {VIOLATED} $slews]} {
    error "finish: pins over their slew limit"
}

