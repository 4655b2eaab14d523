set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)

# CORNERS
# Setup is repaired at SS and hold at SS and FF. The tile's own view of each corner stands in
# for its cells.
define_corners slow fast
foreach {corner suffix tile_lib} [list slow SS $::env(TILE_LIB) fast FF $::env(TILE_FAST_LIB)] {
    foreach flavor {L R SL} {
        foreach file [list \
            INVBUF_${flavor}VT_${suffix}_nldm_220122.lib.gz \
            SIMPLE_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            AO_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            OA_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            SEQ_${flavor}VT_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
    read_liberty -corner $corner $tile_lib
}

# CELLS
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}

# MODES
# The functional and shift constraints are read as two modes, each with a scene at SS and FF,
# so that repair and the reports see both. Functional mode holds scan_en low, so only the shift
# mode times the scan enable's tree into the top's flops, its clock gates and the tiles. Commands
# without a scene stay in functional mode.
# The port delays count from the mean clock arrival at the port registers when the constraints
# are read, so a stage reads them again once it has loaded extracted wires.
proc read_modes {} {
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    if {"shift_slow" ni [lmap scene [sta::scenes] {$scene name}]} {
        set slow_libraries [lmap library [get_libs *_SS_*] {get_name $library}]
        set fast_libraries [lmap library [get_libs *_FF_*] {get_name $library}]
        define_scene shift_slow -mode shift -liberty [concat $slow_libraries $::env(TILE_LIB)]
        define_scene shift_fast -mode shift -liberty [concat $fast_libraries $::env(TILE_FAST_LIB)]
    }
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Worst setup and hold slack of each scene.
proc report_corner_slacks {} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach delay {max min} {
            puts "$scene $delay: [string trim [report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1]]"
        }
    }
}
