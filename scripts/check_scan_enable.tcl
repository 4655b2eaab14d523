set platform $::env(FLOW_HOME)/platforms/asap7
foreach flavor {L R SL} {
    foreach file [list \
        INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
        SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
        AO_${flavor}VT_SS_nldm_211120.lib.gz \
        OA_${flavor}VT_SS_nldm_211120.lib.gz \
        SEQ_${flavor}VT_SS_nldm_220123.lib] {
        read_liberty $platform/lib/NLDM/asap7sc7p5t_$file
    }
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_def $::env(DEF)

# SHIFT CONSTRAINTS
# Behind a clock tree the port budgets count from the mean clock arrival.
set tree [expr {[info exists ::env(TREE)] && $::env(TREE)}]
if {$tree} {
    set ::clock_tree_built 1
}
read_sdc $::env(SDC)
if {$tree} {
    set_propagated_clock [all_clocks]
}
source $platform/setRC.tcl
estimate_parasitics -placement

set failures 0
proc judge {ok text} {
    global failures
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr failures
    }
}

# SCAN ENABLE PORT
set port_pin [sta::get_port_pin [get_ports scan_en]]
set value [sta::pin_case_logic_value $port_pin]
judge [expr {$value eq "X"}] "scan_en is free in shift mode (case value $value)"

# SCAN ENABLE TREE
# SE pins reached through buffers and inverters
set reached {}
set nets [get_nets [[[[ord::get_db_block] findBTerm scan_en] getNet] getName]]
while {[llength $nets]} {
    set next {}
    foreach net $nets {
        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            if {[$pin is_top_level_port]} continue
            if {[get_property $pin lib_pin_name] eq "SE"} {
                dict set reached [get_full_name $pin] $pin
                continue
            }
            set cell [get_lib_cells -of_objects [get_cells -of_objects $pin]]
            if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
                set output [get_pins -of_objects [get_cells -of_objects $pin] -filter "direction == output"]
                lappend next {*}[get_nets -of_objects $output]
            }
        }
    }
    set nets $next
}

# ENDPOINTS
# Each SE pin of a scan flop or clock gate must be on the tree, switch in this mode and have
# both a setup and a hold check.
set flops 0
set gates 0
set off_tree 0
set constant 0
set untimed 0
set worst_setup INF
set worst_hold INF
foreach pin [get_pins -hierarchical */SE] {
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
        incr gates
    } else {
        incr flops
    }
    if {![dict exists $reached [get_full_name $pin]]} {
        incr off_tree
    }
    if {[sta::pin_sim_logic_value $pin] ne "X"} {
        incr constant
        continue
    }
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {$setup eq "INF" || $hold eq "INF"} {
        incr untimed
        if {$untimed <= 10} {
            puts "      untimed: [get_full_name $pin]"
        }
        continue
    }
    if {$worst_setup eq "INF" || $setup < $worst_setup} {
        set worst_setup $setup
    }
    if {$worst_hold eq "INF" || $hold < $worst_hold} {
        set worst_hold $hold
    }
}
puts [format "scan enable pins: %d scan flops, %d clock gates, %d reached from scan_en" $flops $gates [dict size $reached]]
judge [expr {$flops + $gates > 0 && $off_tree == 0}] "every scan enable pin hangs on the scan_en tree ($off_tree do not)"
judge [expr {$constant == 0}] "no scan enable pin is constant ($constant are)"
judge [expr {$untimed == 0}] "every scan enable pin has a setup and a hold check ($untimed have not)"
if {$worst_setup ne "INF"} {
    puts [format "worst slack from scan_en at SS: setup %.1f ps, hold %.1f ps" $worst_setup $worst_hold]
}

if {$failures > 0} {
    error "$failures scan enable checks failed"
}
