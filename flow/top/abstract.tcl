set platform $::env(FLOW_HOME)/platforms/asap7
set corner $::env(CORNER)
set views $::env(VIEWS)
file mkdir $views

# LIBRARIES OF THE CORNER
foreach flavor {L R} {
    foreach file [list \
        INVBUF_${flavor}VT_${corner}_nldm_220122.lib.gz \
        SIMPLE_${flavor}VT_${corner}_nldm_211120.lib.gz \
        AO_${flavor}VT_${corner}_nldm_211120.lib.gz \
        OA_${flavor}VT_${corner}_nldm_211120.lib.gz \
        SEQ_${flavor}VT_${corner}_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}

# PLACED TILE
read_db $::env(TILE_DB)

# CONSTRAINTS
# The view is written from the tile's constraints without their input drivers, because a
# driving cell on the clock port would be counted into every arc of the model.
set source [open $::env(SDC)]
set model_sdc $views/mlse_tile_[string tolower $corner].sdc
set target [open $model_sdc w]
foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
        puts $target $line
    }
}
close $source
close $target
read_sdc $model_sdc
source $platform/setRC.tcl
estimate_parasitics -placement

# VIEWS
set name [string tolower $corner]
write_timing_model -library_name mlse_tile_$name $views/mlse_tile_$name.lib
if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $views/mlse_tile.lef
}
