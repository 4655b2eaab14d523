set platform $::env(FLOW_HOME)/platforms/asap7
set results $::env(RESULTS)

# SLOW CORNER LIBRARIES
foreach flavor {L R} {
    foreach file [list \
        INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
        SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
        AO_${flavor}VT_SS_nldm_211120.lib.gz \
        OA_${flavor}VT_SS_nldm_211120.lib.gz \
        SEQ_${flavor}VT_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}

# CELLS
# Repair may not bring back what synthesis barred: the smallest cells, flops without a scan
# twin, and latches.
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* *x1p*_ASAP7* *xp*_ASAP7*}
