source [file dirname [info script]]/corners.tcl
read_db $results/10_routed.odb
set ::clock_tree_built 1
read_modes
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M6-M7

# TIMING ON EXTRACTED WIRES
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_routed.spef
read_spef $results/10_routed.spef
read_modes
report_corner_slacks

# BALANCE ON EXTRACTED WIRES
# Routing still moves a branch by a few picoseconds from its balance on the global routes.
# Every tap or clock gate whose registers' middle comes out more than 10 ps from its aim gets
# one delay buffer more or less, and only the nets of those chains are routed again. The aim is
# 5.5 ps after the tiles' target, where flat timing put the tiles' registers on release 1.0.
set aim 5.5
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

proc hold_floor {} {
    with_output_to_variable text { report_checks -path_delay min -scenes fast -format slack_only -digits 1 }
    tcl::mathfunc::min {*}[lmap {match value} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*$} $text] {set value}]
}
report_balance before
set moves {}
set target [expr {[target] + $aim}]
dict for {name pins} $by_head {
    set offset [expr {[middle $pins] - $target}]
    if {$offset > 10.0 || $offset < -10.0} {
        dict set moves $name $offset
    }
}
unset_dont_touch [get_cells lane_clk_delay*]
global_route -start_incremental
set touched {}
set done 0
# One delay buffer moves a branch by 17 to 19 ps at SS, so a branch gets one move for every
# 18 ps of its offset, rounded, and at least one.
foreach pair [lsort -index 1 -real -decreasing [lmap {name offset} $moves {list $name [expr {abs($offset)}]}]] {
    set name [lindex $pair 0]
    set offset [dict get $moves $name]
    set head [$block findInst $name]
    set steps [expr {max(1, round(abs($offset) / 18.0))}]
    set moved 0
    while {$moved < $steps} {
        set nets [expr {$offset > 0 ? [shorten $head] : [lengthen $head]}]
        if {![llength $nets]} break
        lappend touched {*}$nets
        # Hold is repaired again below on the extracted wires, so only a move that takes hold
        # at FF below zero is taken back.
        set hold [hold_floor]
        if {$hold < 0.0} {
            lappend touched {*}[expr {$offset > 0 ? [lengthen $head] : [shorten $head]}]
            puts [format "eco: %s stopped after %d of %d buffers (%+.1f ps), hold at FF would fall to %.1f ps" \
                $name $moved $steps $offset $hold]
            break
        }
        incr moved
    }
    if {$moved} {
        puts [format "eco: %d buffer(s) %s ahead of %s (%+.1f ps)" $moved [expr {$offset > 0 ? "out" : "in"}] $name $offset]
        incr done
    }
}
# A net of a chain that a later move removed is gone, and is skipped.
foreach net [lsort -unique $touched] {
    if {[catch {$net getWire} wire] || $wire eq "NULL"} continue
    odb::dbWire_destroy $wire
}

# SETUP ON EXTRACTED WIRES
# Setup is repaired on the global routes with 5 ps of margin, and the moves above shift the
# launching and capturing branches of the top's own paths. Sign-off's extraction read the
# top's paths into tile pins up to 24 ps slower than this stage's, so paths under 45 ps at SS
# on the routed parasitics are repaired here, ahead of hold. The strips have room, so a hook
# of the router, where it has one, lets the repair spend more area on slack.
if {[info exists ::env(PNR_HOOKS)]} {
    source $::env(PNR_HOOKS)
}
if {[llength [info commands repair_setup_effort]]} {
    repair_setup_effort
}
proc setup_floor {} {
    with_output_to_variable text { report_checks -path_delay max -scenes slow -format slack_only -digits 1 }
    tcl::mathfunc::min {*}[lmap {match value} [regexp -all -inline -line {\s(-?[0-9]+\.[0-9]+)\s*$} $text] {set value}]
}
set setup_before [setup_floor]
repair_timing -setup -setup_margin 45
puts [format "eco: setup at SS %.1f ps before the repair, %.1f ps after" $setup_before [setup_floor]]

# HOLD ON EXTRACTED WIRES
# Hold is repaired on the global routes with 8 ps of margin, and extraction left a scan hop
# in the distributor's drop delay line at 7.8 ps at FF. Paths under 10 ps on the routed
# parasitics get their delay cells here, and only their nets are routed again.
set hold_before [hold_floor]
repair_timing -hold -hold_margin 10
puts [format "eco: hold at FF %.1f ps before the repair, %.1f ps after" $hold_before [hold_floor]]

# SLEW AFTER HOLD
# A hold delay cell with three loads left 322 ps of slew against the 320 ps limit, which the
# hold repair does not look at. Slew is repaired once more, and hold again behind it.
repair_design
repair_timing -hold -hold_margin 10
puts [format "eco: setup at SS %.1f ps, hold at FF %.1f ps after the slew repair" [setup_floor] [hold_floor]]

# SETUP AFTER SLEW
# The slew and hold repairs buffer long wires without looking at setup. On the sample valid's
# path into the beat gate they took setup from over 45 ps to 6.3 ps here and to -2.3 ps in
# sign-off's timing. Setup is repaired to the same margin once more, then hold and slew behind
# it.
repair_timing -setup -setup_margin 45
repair_timing -hold -hold_margin 10
repair_design
puts [format "eco: setup at SS %.1f ps, hold at FF %.1f ps after the second setup repair" [setup_floor] [hold_floor]]

detailed_placement
global_route -end_incremental -congestion_report_file $results/10_congestion_eco.rpt
set_dont_touch [get_cells lane_clk_*]

# DETAILED ROUTE
detailed_route -output_drc $results/10_eco_drc.rpt -droute_end_iter 64 -verbose 1

# TIMING AFTER
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $results/10_eco.spef
read_spef $results/10_eco.spef
read_modes
report_corner_slacks
report_balance after
puts "eco: $done of [dict size $moves] branches off by more than 10 ps moved"

write_db $results/10_eco.odb
write_def $results/10_eco.def
