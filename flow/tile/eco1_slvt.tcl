# ECO 1's threshold swap (flow/tile/eco1.tcl) gives gates of the ECO'd tile the SLVT flavour.
# Release 1.1's stage scripts read the LVT and RVT libraries only and stay as they are, so every
# script that times the ECO'd tile reads these as well: the cells' LEF once into the database,
# and the Liberty of each corner that the script times.
proc eco1_slvt_lef {} {
    return $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}

proc eco1_slvt_libraries {suffix} {
    set files {}
    foreach file [list INVBUF_SLVT_${suffix}_nldm_220122.lib.gz SIMPLE_SLVT_${suffix}_nldm_211120.lib.gz \
            AO_SLVT_${suffix}_nldm_211120.lib.gz OA_SLVT_${suffix}_nldm_211120.lib.gz \
            SEQ_SLVT_${suffix}_nldm_220123.lib] {
        lappend files $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_$file
    }
    return $files
}

# The slow and fast corners that corners.tcl defines.
proc eco1_read_slvt_corners {} {
    foreach {corner suffix} {slow SS fast FF} {
        foreach file [eco1_slvt_libraries $suffix] {
            read_liberty -corner $corner $file
        }
    }
}
