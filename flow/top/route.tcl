source [file dirname [info script]]/corners.tcl
read_db $results/9_cts.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl

# LAYERS
# Signals use M2 to M7. The trunk's nets, which reach no register or tile, stay on M6 and M7.
# M8 and M9 carry only the supply.
set_routing_layers -signal M2-M7 -clock M6-M7

# GLOBAL ROUTE
# The route must close without overflow, or the stage stops here.
global_route -congestion_iterations 100 -congestion_report_file $results/10_congestion.rpt -verbose

# BALANCE ON GLOBAL ROUTES
# The tree stage balanced every tap and clock gate on placement estimates, and routing later
# moved branches by up to 25 ps from there. The balance is measured again here on the global
# routes, and each branch whose middle is off its aim by more than 10 ps gets one delay buffer
# more or less ahead of its tap or gate. The aim is 12.5 ps after the tiles' target. On the
# release 1.0 top, the global routes read the branches 7 ps later against the tiles than
# extraction did (between -15 and +4 ps, branch by branch), and flat timing put the tiles'
# registers 5.5 ps after the target that their view gives.
set aim 12.5
set block [ord::get_db_block]
set taps {lane_clk_west_corner lane_clk_west_strip lane_clk_east_strip lane_clk_west_gates lane_clk_east_gates}

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}
proc arrival {pin} {
    with_output_to_variable text { report_arrival -scene slow -digits 3 $pin }
    if {[regexp {\(lane_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
proc driver_of {term} {
    foreach other [[$term getNet] getITerms] {
        if {[$other isOutputSignal]} {
            return [$other getInst]
        }
    }
    return ""
}
proc clock_input {inst} {
    set input [$inst findITerm A]
    expr {$input eq "NULL" ? [$inst findITerm CLK] : $input}
}

# The clock gate or strip tap above every top register.
proc head_of {inst} {
    global taps
    while {![string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $taps} {
        set inst [driver_of [clock_input $inst]]
        if {$inst eq ""} {
            return ""
        }
    }
    return [$inst getName]
}
set by_head {}
foreach pin [all_registers -clock lane_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    dict lappend by_head [head_of $inst] [get_full_name $pin]
}

# The tiles' registers see the clock at their pin plus the insertion that their view gives,
# read at the smallest slew as in the tree stage.
set view [read [open $::env(TILE_LIB)]]
set pattern {_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)}
set tile_insertion [mean [lmap kind {max min} {expr {[regexp $kind$pattern $view -> value] ? $value : 0.0}}]]
proc target {} {
    global tile_insertion
    set pins [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile" *] -filter "name == lane_clk"]
    expr {[mean [lmap pin $pins {arrival [get_full_name $pin]}]] + $tile_insertion}
}
# A branch is balanced when the middle of its registers' spread meets the tiles' target.
proc middle {pins} {
    set times [lmap pin $pins {arrival $pin}]
    expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}
proc report_balance {label} {
    global by_head
    puts [format "%s: tiles %.1f ps" $label [target]]
    dict for {head pins} $by_head {
        set times [lmap pin $pins {arrival $pin}]
        puts [format "%s: %-50s %3d registers, %.1f to %.1f ps, mean %.1f" $label $head [llength $pins] \
            [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] [mean $times]]
    }
}

# A late branch loses the delay buffer ahead of the last one of its chain, since the last one
# drives the long wire into the gate or tap. An early branch gets a buffer beside that one.
proc shorten {head} {
    set last [driver_of [clock_input $head]]
    if {![string match lane_clk_delay* [$last getName]]} {
        return {}
    }
    set buffer [driver_of [$last findITerm A]]
    if {![string match lane_clk_delay* [$buffer getName]]} {
        return [drop_last $head $last]
    }
    set upstream [[$buffer findITerm A] getNet]
    set downstream [[$buffer findITerm Y] getNet]
    # The chain is dont_touch from the tree stage, and odb refuses to reconnect its pins.
    $buffer setDoNotTouch 0
    $last setDoNotTouch 0
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    [$last findITerm A] connect $upstream
    $last setDoNotTouch 1
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $downstream
    return [list $upstream]
}
# A chain of one buffer loses that buffer, and the gate or tap takes its wire.
proc drop_last {head last} {
    set upstream [[$last findITerm A] getNet]
    set downstream [[$last findITerm Y] getNet]
    set input [clock_input $head]
    set kept [$head isDoNotTouch]
    $last setDoNotTouch 0
    $head setDoNotTouch 0
    [$last findITerm A] disconnect
    [$last findITerm Y] disconnect
    $input disconnect
    $input connect $upstream
    $head setDoNotTouch $kept
    odb::dbInst_destroy $last
    odb::dbNet_destroy $downstream
    return [list $upstream]
}
proc lengthen {head} {
    set last [driver_of [clock_input $head]]
    set load [expr {[string match lane_clk_delay* [$last getName]] ? [$last findITerm A] : [clock_input $head]}]
    set upstream [$load getNet]
    [$load getInst] setDoNotTouch 0
    set location [lmap value [$last getLocation] {ord::dbu_to_microns $value}]
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [[$load getInst] getName]/[[$load getMTerm] getName]] \
        -location $location -buffer_name lane_clk_delay -net_name lane_clk_delay
    return [list $upstream [$load getNet]]
}

estimate_parasitics -global_routing
report_balance "global route"
unset_dont_touch [get_cells lane_clk_delay*]
global_route -start_incremental
set changed 0
for {set round 0} {$round < 4} {incr round} {
    set target [expr {[target] + $aim}]
    set moves 0
    dict for {name pins} $by_head {
        set offset [expr {[middle $pins] - $target}]
        set head [$block findInst $name]
        if {$offset > 10.0 && [llength [shorten $head]]} {
            puts [format "balance: one buffer out ahead of %s (%+.1f ps)" $name $offset]
            incr moves
        } elseif {$offset < -10.0 && [llength [lengthen $head]]} {
            puts [format "balance: one buffer in ahead of %s (%+.1f ps)" $name $offset]
            incr moves
        }
    }
    if {!$moves} break
    incr changed $moves
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    global_route -start_incremental
}
global_route -end_incremental -congestion_report_file $results/10_congestion_balance.rpt
set_dont_touch [get_cells lane_clk_*]
estimate_parasitics -global_routing
report_balance "balanced"
puts "balance on global routes: $changed buffers moved"

# REPAIR ON GLOBAL ROUTES
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
# Repaired here without margin, hold at FF ended 3.0 to 6.5 ps above zero in flat timing after
# extraction, and moved by a few picoseconds with every change to the tree, so it keeps 8 ps.
repair_timing -hold -hold_margin 8
detailed_placement
global_route -end_incremental -congestion_report_file $results/10_congestion_repair.rpt

# ANTENNAS
# The kit's LEF has no antenna rules, so the check finds nothing to repair. The router still
# cures any that a future LEF brings.
check_antennas

# DETAILED ROUTE
detailed_route -output_drc $results/10_route_drc.rpt -droute_end_iter 64 -verbose 1

write_db $results/10_routed.odb
write_def $results/10_routed.def
