# Views of the ECO'd tile: release 1.1's view script (views.tcl, which stays as it is), with the
# SLVT library of the corner read first, for the gates that ECO 1's threshold swap changed.
source [file dirname [info script]]/eco1_slvt.tcl
foreach file [eco1_slvt_libraries $::env(CORNER)] {
    read_liberty $file
}
source [file dirname [info script]]/views.tcl
