# A trial on the ECO'd tile, not a stage of the flow: route some nets of the routed ECO database
# again with a non-default rule, and time the result on extracted wires. It also serves to time
# a routed database (MODE endpoints or paths) for the trial's comparisons.
#
#   MODE=endpoints  DB SPEF OUT: setup slack of every register endpoint under 60 ps at SS
#   MODE=paths      DB SPEF ENDPOINTS OUT: the paths to the listed endpoints, with net names
#   MODE=reroute    DB CLOCK_NETS AGGRESSORS WIDE OUT: clock nets with twice the spacing (and
#                   twice the width on M3 to M6 when WIDE is 1), aggressors with twice the
#                   spacing, all routed again after the rest; then the endpoints as above.
source [file dirname [info script]]/corners.tcl
read_db $::env(DB)
set block [ord::get_db_block]

proc read_list {path} {
    if {$path eq ""} {
        return {}
    }
    set handle [open $path]
    set names [split [string trim [read $handle]] "\n"]
    close $handle
    return $names
}

proc report_endpoints {path} {
    report_checks -path_delay max -scenes slow -to [all_registers -data_pins] -group_path_count 3000 \
        -endpoint_path_count 1 -slack_max 60 -format end -digits 2 > $path
}

if {$::env(MODE) eq "reroute"} {
    set_routing_layers -signal M2-M6 -clock M2-M6
    create_ndr -name trial_space -spacing {M2:M6 *2}
    if {$::env(WIDE)} {
        create_ndr -name trial_clock -spacing {M2:M6 *2} -width {M3:M6 *2}
    } else {
        create_ndr -name trial_clock -spacing {M2:M6 *2}
    }
    global_route -start_incremental
    set unrouted 0
    foreach {path rule} [list $::env(CLOCK_NETS) trial_clock $::env(AGGRESSORS) trial_space] {
        foreach name [read_list $path] {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
            if {$net eq "NULL"} {
                error "trial: no net $name"
            }
            assign_ndr -ndr $rule -net [$net getName]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
                incr unrouted
            }
        }
    }
    puts "trial: $unrouted nets routed again"
    global_route -end_incremental
    detailed_route -output_drc $::env(OUT)/drc.rpt -bottom_routing_layer M2 -top_routing_layer M6
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {$::env(MODE) eq "reroute"} {
    extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
    report_corner_slacks
    report_endpoints $::env(OUT)/ends.txt
} else {
    read_spef $::env(SPEF)
    if {$::env(MODE) eq "endpoints"} {
        report_endpoints $::env(OUT)
    } else {
        set pins [lmap name [read_list $::env(ENDPOINTS)] {get_pins $name}]
        report_checks -path_delay max -scenes slow -to $pins -group_path_count 1000 -endpoint_path_count 1 \
            -format full_clock_expanded -fields {net} -digits 2 > $::env(OUT)
    }
}
