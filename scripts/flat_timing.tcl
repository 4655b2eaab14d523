set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set insertion_limit 595.0
set skew_limit 100.0

# CORNERS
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

# NETLISTS AND PARASITICS
# The top and every tile copy are read flat, each tile with its own SPEF under its instance.
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mlse_top
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != 8} {
    error "flat timing: [llength $tiles] tile instances, 8 expected"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

set failures {}
proc judge {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        lappend failures $text
    }
}

# Worst slack over the path groups of one corner, in ps.
proc worst_slack {delay corner} {
    with_output_to_variable text { report_checks -path_delay $delay -scenes $corner -format slack_only -digits 1 }
    set slacks [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*$} $text]
    set values [lmap {match value} $slacks {set value}]
    if {![llength $values]} {
        error "flat timing: no $delay paths at $corner"
    }
    tcl::mathfunc::min {*}$values
}

# SLACK
foreach corner {slow fast} {
    set setup [worst_slack max $corner]
    set hold [worst_slack min $corner]
    judge [expr {$setup >= 0}] [format "%s %s setup WNS %.1f ps" $mode $corner $setup]
    judge [expr {$hold >= 0}] [format "%s %s hold WNS %.1f ps" $mode $corner $hold]
}
with_output_to_variable text { report_tns -max -digits 1 }
puts "$mode [string trim $text] ps over both corners"
report_checks -path_delay max -scenes slow -group_path_count 3 -digits 1
report_checks -path_delay min -scenes fast -group_path_count 3 -digits 1

# LANE CLOCK ARRIVALS
# Each register's arrival is taken midway between its early and late latency, as the port
# budgets count it, from lane_clk at the corner entry to the clock pin.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(lane_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
foreach corner {slow fast} {
    set times {tiles {} top {}}
    foreach pin [all_registers -clock lane_clk -rise_clock lane_clk -edge_triggered -clock_pins] {
        set name [get_full_name $pin]
        set time [arrival $name $corner]
        if {$time eq ""} continue
        dict lappend times [expr {[string match g_tile* $name] ? "tiles" : "top"}] $time
    }
    set all [concat {*}[dict values $times]]
    set latest [tcl::mathfunc::max {*}$all]
    set skew [expr {$latest - [tcl::mathfunc::min {*}$all]}]
    dict for {part values} $times {
        puts [format "%s %s lane_clk at %d %s registers: %.1f to %.1f ps, mean %.1f" $mode $corner \
            [llength $values] $part [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    judge [expr {$latest < $insertion_limit}] [format "%s %s insertion delay %.1f ps (under %.0f)" $mode $corner $latest $insertion_limit]
    judge [expr {$skew <= $skew_limit}] [format "%s %s skew across tiles and top %.1f ps (at most %.0f)" $mode $corner $skew $skew_limit]
}

if {[llength $failures]} {
    error "flat timing: [llength $failures] failed"
}
puts "flat timing: all passed"
