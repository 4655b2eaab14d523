set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)
set views $::env(VIEWS)
set corner $::env(CORNER)
set name [string tolower $corner]
file mkdir $views

# LIBRARIES OF THE CORNER
# One corner a session, as for the tile: with several loaded, every view takes the slow
# corner's clock-to-output. The tile's view of the same corner stands in for its cells.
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
read_liberty $::env(TILE_VIEWS)/mlse_tile_$name.lib
read_db $results/final.odb

# CONSTRAINTS WITHOUT DRIVERS
set source [open $::env(SDC)]
set model_sdc $views/mlse_top_$name.sdc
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
# for a shift mode above it. A functional mode there holds scan_en low itself.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
read_spef $results/mlse_top.spef

# VIEWS
write_timing_model -library_name mlse_top_$name $views/mlse_top_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mlse_top.lef
}
