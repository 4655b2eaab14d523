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

# Worst setup and hold slack of each corner.
proc report_corner_slacks {} {
    foreach corner {slow fast} {
        foreach delay {max min} {
            puts "$corner $delay: [string trim [report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1]]"
        }
    }
}
