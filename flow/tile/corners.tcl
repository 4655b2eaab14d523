set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)

# CORNERS
# Setup is repaired at SS and hold at both SS and FF. The kit has one set of wire values, so
# the corners differ only in their libraries.
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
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
}

# CELLS
# SLVT cells are read for the clock tree alone, which takes its buffers from them.
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7* *_ASAP7_75t_SL}

# MODES
# The functional and shift constraints are read as two modes, each with a scene at SS and FF,
# so that repair and the reports see both. Functional mode holds scan_en low, so only the shift
# mode times the scan enable's tree. Commands without a scene stay in functional mode.
proc read_modes {} {
    read_sdc -mode func $::env(SDC)
    read_sdc -mode shift $::env(SHIFT_SDC)
    define_scene shift_slow -mode shift -liberty [lmap library [get_libs *_SS_*] {get_name $library}]
    define_scene shift_fast -mode shift -liberty [lmap library [get_libs *_FF_*] {get_name $library}]
    foreach mode {shift func} {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
}

# Worst setup and hold slack of each scene.
proc report_corner_slacks {} {
    foreach scene [lmap scene [sta::scenes] {$scene name}] {
        foreach delay {max min} {
            with_output_to_variable text { report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1 }
            puts "worst slack $scene $delay [lindex $text end]"
        }
    }
}
