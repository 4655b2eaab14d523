set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)
set name [string tolower $corner]
file mkdir $views

# LIBRARIES OF THE CORNER
# Each corner is written in a session of its own. With several corners loaded, every view
# takes the slow corner's clock-to-output, which hides hold misses at the top.
foreach flavor {L R SL} {
    foreach file [list \
        INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
        SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz \
        AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
        OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${flavor}VT_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_db $results/9_route.odb

# CONSTRAINTS WITHOUT DRIVERS
# A driving cell on the clock port would be counted into every arc of the model, so the view
# is timed from a copy of the constraints without the set_driving_cell lines.
set source [open $::env(SDC)]
set model_sdc $views/mlse_tile_$name.sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
set ::clock_tree_built 1
read_sdc $model_sdc
# The view is written with scan_en free, so that it keeps the setup and hold arcs of scan_en
# that the top's shift mode times. The top's functional mode holds scan_en low itself.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results/9_route.spef

# VIEWS
write_timing_model -library_name mlse_tile_$name $views/mlse_tile_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mlse_tile.lef
}
