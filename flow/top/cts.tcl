source [file dirname [info script]]/corners.tcl
read_db $results/8_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
source [file dirname [info script]]/sizes.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

proc mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# A clock buffer or inverter at x, y (um), on the site grid of the row below, driven by the
# net input. It returns the net that it drives.
proc clock_cell {name master x y input} {
    global block db site_width row_height
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    set x [expr {round($x / $site_width) * $site_width}]
    set y [expr {floor($y / $row_height) * $row_height}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_out]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    return $output
}

# CLOCK GATES
# Placement leaves a clock gate near its enable logic, which can be 170 um from its registers.
# Each gate is moved to the middle of its registers, so that the tree below it is short.
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set points [lmap term [[[$inst findITerm GCLK] getNet] getITerms] {
        expr {[$term isInputSignal] ? [lrange [$term getAvgXY] 1 2] : [continue]}
    }]
    set x [expr {round([mean [lmap point $points {lindex $point 0}]])}]
    set y [expr {round([mean [lmap point $points {lindex $point 1}]])}]
    $inst setLocation $x $y
}

# SINKS OF THE LANE CLOCK
# Every pin on the port's net is taken off it and sorted: the tile clock pins, and for each
# half of the die the top's registers and, apart from them, its clock gates. A gate's
# registers sit a gate and a tree below it, so the gates get a tap of their own that their
# registers can be balanced by.
set port_net [$block findNet lane_clk]
set tile_pins {}
# The registers within 150 um of the entry get a tap of their own. In one tree with the rest of
# the west strip, their long branches came out 10 to 20 ps earlier after routing than on
# placement estimates, while the branches near the tap came out later.
set sinks {west_corner {} west_strip {} west_gates {} east_strip {} east_gates {}}
set entry_box [[$block findBTerm lane_clk] getBBox]
set corner_radius [ord::microns_to_dbu 150.0]
foreach term [$port_net getITerms] {
    set inst [$term getInst]
    if {[[$inst getMaster] isBlock]} {
        lappend tile_pins $term
        continue
    }
    lassign [$term getAvgXY] -> x y
    set half [expr {$x < [ord::microns_to_dbu [expr {$die_width / 2}]] ? "west" : "east"}]
    set kind [expr {[string match ICG* [[$inst getMaster] getName]] ? "gates" : "strip"}]
    if {$kind eq "strip" && hypot($x - [$entry_box xMin], $y - [$entry_box yMin]) < $corner_radius} {
        set kind corner
    }
    dict lappend sinks ${half}_$kind $term
}
foreach term [concat $tile_pins {*}[dict values $sinks]] {
    $term disconnect
}
puts "lane_clk sinks: [llength $tile_pins] tile pins, [join [lmap {group terms} $sinks {expr {"[llength $terms] $group"}}] {, }]"

# TRUNK
# The trunk runs east along the middle of the south strip, clear of the distributor in the
# west strip, then north up the channel between the second and third columns to the middle of
# the channel between the rows. Its buffers stand about 107 um apart. Nets that reach no
# register or tile are routed on M6 and M7, where the wire is fastest.
# The buffers on the way to the tile pins are SLVT, because the trunk and the tile's tree
# together must stay under the insertion limit. With LVT buffers the trunk took about 355 ps at
# SS. The root and the branches drive two to five loads, about twice the others, and get a
# BUFx16f. The taps stay LVT like the trees below them.
set trunk_buffer BUFx12f_ASAP7_75t_SL
set branch_buffer BUFx16f_ASAP7_75t_SL
set tap_buffer BUFx12f_ASAP7_75t_L
set entry_x [ord::dbu_to_microns [[[$block findBTerm lane_clk] getBBox] xMin]]
set south_y [expr {$south_strip / 2}]
set middle_x [expr {[lindex $column_x 2] - $column_channel / 2}]
set middle_y [expr {[lindex $row_y 0] + $tile_height + $row_channel / 2}]
set_routing_layers -signal M2-M7 -clock M6-M7

# The entry buffer stands 12 um east of the pin, out of the first 20 um of the corner, which
# the distributor's leaf buffers fill.
set net [clock_cell lane_clk_entry $trunk_buffer [expr {$entry_x + 12.0}] $south_y $port_net]
set net [clock_cell lane_clk_south $trunk_buffer [expr {($entry_x + $middle_x) / 2}] $south_y $net]
set net [clock_cell lane_clk_turn $trunk_buffer $middle_x $south_y $net]
set net [clock_cell lane_clk_north $trunk_buffer $middle_x [expr {($south_y + $middle_y) / 2}] $net]
set root [clock_cell lane_clk_root $branch_buffer $middle_x $middle_y $net]

# H-TREE
# Each half of the middle channel has a branch point midway between its two tile columns.
# The branch drives a leaf buffer between each column's pair of clock pins, and a tap in its
# side strip for the top's own registers.
set tile_x [lmap x $column_x {expr {$x + $tile_width / 2}}]
set west_branch [clock_cell lane_clk_west $branch_buffer \
    [expr {([lindex $tile_x 0] + [lindex $tile_x 1]) / 2}] $middle_y $root]
set east_branch [clock_cell lane_clk_east $branch_buffer \
    [expr {([lindex $tile_x 2] + [lindex $tile_x 3]) / 2}] $middle_y $root]

set leaf_nets {}
foreach column {0 1 2 3} {
    set branch [expr {$column < 2 ? $west_branch : $east_branch}]
    dict set leaf_nets $column [clock_cell lane_clk_column_$column $trunk_buffer \
        [lindex $tile_x $column] $middle_y $branch]
}
foreach term $tile_pins {
    set x [ord::dbu_to_microns [[[$term getInst] getBBox] xMin]]
    $term connect [dict get $leaf_nets [expr {round(($x - $west_strip) / $column_pitch)}]]
}

set strip_x [dict create west [expr {$west_strip / 2}] east [expr {$die_width - $east_strip / 2}]]
set branches [dict create west $west_branch east $east_branch]
set branch_x [dict create west [expr {([lindex $tile_x 0] + [lindex $tile_x 1]) / 2}] \
    east [expr {([lindex $tile_x 2] + [lindex $tile_x 3]) / 2}]]
set taps {}
set tap_nets {}
dict for {group terms} $sinks {
    set half [lindex [split $group _] 0]
    set tap [clock_cell lane_clk_$group $tap_buffer [dict get $strip_x $half] $middle_y [dict get $branches $half]]
    foreach term $terms {
        $term connect $tap
    }
    lappend taps lane_clk_$group
    lappend tap_nets [$tap getName]
}

# Legal places and supplies for the trunk before the trees grow around it.
detailed_placement
global_connect

# TREES BELOW THE TAPS
# The builder grows trees only on the nets that it is given. These are the four taps, the
# gated clocks behind the top's clock gates, and hclk, which stays in the south strip.
set gated {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        lappend gated [[[$inst findITerm GCLK] getNet] getName]
    }
}
# Every cell below the taps is LVT, like the taps, so that the branches keep their balance
# from SS to FF. With RVT below the taps the gated branches came 35 ps apart at FF.
set_wire_rc -clock -layer M5
set tree_buffers [lmap size {4 6f 8 12f 16f} {expr {"BUFx${size}_ASAP7_75t_L"}}]
# The west strip's taps serve the distributor's registers, which crowd the southwest corner
# where the lane clock enters. Their trees get clusters of up to 40 registers within 60 um,
# driven by BUFx12f leaves. With the builder's own choice the leaves were BUFx6f, whose slew
# aim cut the clusters to about 19 registers, and 20 of them stood within 60 um of the entry.
# hclk's registers sit in the south strip beside the corner, and its tree gets clusters of up
# to 48 within 60 um, which took its leaves there from five to two. The other trees keep
# clusters of 24 within 40 um.
set west_taps [lsearch -all -inline $tap_nets lane_clk_west_\[cs\]*]
clock_tree_synthesis -clk_nets [list {*}[lmap net $tap_nets {expr {$net in $west_taps ? [continue] : $net}}] {*}$gated] \
    -buf_list $tree_buffers -sink_clustering_size 24 -sink_clustering_max_diameter 40 -max_skew 30 -apply_ndr none
clock_tree_synthesis -clk_nets hclk -buf_list $tree_buffers \
    -sink_clustering_size 48 -sink_clustering_max_diameter 60 -max_skew 30 -apply_ndr none
clock_tree_synthesis -clk_nets $west_taps -buf_list $tree_buffers \
    -sink_clustering_size 40 -sink_clustering_max_diameter 60 -max_skew 30 -apply_ndr none \
    -sink_clustering_buffer BUFx12f_ASAP7_75t_L
set_propagated_clock [all_clocks]

# SPREAD AT THE CORNER
# The distributor's registers, the register file and the crossings crowd the southwest corner
# where the lane clock enters, and 32 clock cells stood within 60 um of the entry. Every clock
# cell within 80 um of it keeps 8 free sites on either side, so that their current spreads over
# more of the rails.
set entry_y [ord::dbu_to_microns [[[$block findBTerm lane_clk] getBBox] yMin]]

# A tree cell that drives only other clock cells has no reason to stand at the corner. Each
# one within 60 um of the entry is moved out to 64 um, north along the west strip or east along
# the south strip, where that is at most 15 um from where the builder put it. Moving the
# distributor's two inner tree cells 27 and 43 um north spread the west strip's registers
# from 29 to 42 ps after routing.
set moved 0
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
    if {hypot($x - $entry_x, $y - $entry_y) > 60.0} continue
    set loads [lmap term [[[$inst findITerm Y] getNet] getITerms] {
        expr {[$term isInputSignal] ? [[$term getInst] getName] : [continue]}
    }]
    if {[llength [lsearch -all -inline -not -regexp $loads {^clkbuf_}]]} continue
    set old [list $x $y]
    if {$x < $west_strip} {
        set y [expr {$entry_y + sqrt(64.0 ** 2 - ($x - $entry_x) ** 2)}]
    } else {
        set x [expr {$entry_x + sqrt(64.0 ** 2 - ($y - $entry_y) ** 2)}]
    }
    if {hypot($x - [lindex $old 0], $y - [lindex $old 1]) > 15.0} continue
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    incr moved
}
puts "corner tree cells moved out: $moved"

set corner_cells {}
foreach inst [$block getInsts] {
    if {![regexp {^(clkbuf_|lane_clk_)} [$inst getName]]} continue
    lassign [lmap value [$inst getLocation] {ord::dbu_to_microns $value}] x y
    if {hypot($x - $entry_x, $y - $entry_y) <= 80.0} {
        lappend corner_cells [$inst getName]
    }
}
set_placement_padding -instances [get_cells $corner_cells] -left 8 -right 8
detailed_placement
puts "corner clock cells padded: [llength $corner_cells]"
estimate_parasitics -placement

# BALANCE
# The tiles' registers see the clock at their pin plus the insertion that their view gives.
# The top's registers under each tap, and then under each clock gate, are brought to the mean
# of that, within 10 ps, by delay buffers ahead of the tap or gate. Where all of the top is
# later, the column leaves are delayed instead.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\(lane_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2}]
    }
    return ""
}
set pattern {_clock_tree_path;\s*cell_rise\(\w+\)\s*\{\s*values\("([0-9.]+)}
set insertion {}
foreach {corner view} [list slow $::env(TILE_LIB) fast $::env(TILE_FAST_LIB)] {
    set text [read [open $view]]
    set paths [lmap kind {max min} {
        expr {[regexp $kind$pattern $text -> value] ? $value : 0.0}
    }]
    dict set insertion $corner [mean $paths]
}
puts [format "tile insertion: %.1f ps at SS, %.1f ps at FF" {*}[dict values $insertion]]

# The taps and clock gates above a register, found back through the tree.
proc heads_of {inst} {
    global taps
    set heads {}
    while {[$inst getName] ni $taps} {
        set input [$inst findITerm A]
        if {$input eq "NULL"} {
            set input [$inst findITerm CLK]
        }
        set driver ""
        foreach other [[$input getNet] getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst $driver
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set heads [list [$inst getName]]
        }
    }
    return [linsert $heads 0 [$inst getName]]
}
set by_tap {}
set by_gate {}
foreach pin [all_registers -clock lane_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} continue
    lassign [heads_of $inst] tap gate
    if {$gate eq ""} {
        dict lappend by_tap $tap [get_full_name $pin]
    } else {
        dict lappend by_gate $gate [get_full_name $pin]
    }
}

proc spread {pins {corner slow}} {
    set times [lmap pin $pins {arrival $pin $corner}]
    list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc tile_arrival {{corner slow}} {
    global insertion
    set times [lmap pin [get_pins -of_objects [get_cells -filter "ref_name == mlse_tile" *] -filter "name == lane_clk"] {
        expr {[arrival [get_full_name $pin] $corner] + [dict get $insertion $corner]}
    }]
    list [mean $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}
proc report_balance {label groups {corner slow}} {
    set figures [dict create tiles [tile_arrival $corner]]
    dict for {head pins} $groups {
        dict set figures $head [spread $pins $corner]
    }
    puts "$label at $corner: [join [lmap {group times} $figures {format "%s %.1f (%.1f to %.1f)" $group {*}$times}] {, }] ps"
}

# A delay buffer ahead of the tap or gate. It is placed in the channel between the rows,
# midway between the branch and the strip of its half, out of the crowded strips. The first
# buffer of a chain drives the long wire into the gate or tap, and a BUFx2 there left 150 ps
# of slew at a clock gate, whose setup time then grew by 22 ps in sign-off's timing, so it is
# a BUFx6f. Later buffers of the chain go beside it, ahead of its input.
proc delay_ahead {name} {
    global block strip_x branch_x middle_x middle_y
    set inst [$block findInst $name]
    set input [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
    set driver ""
    foreach other [[$input getNet] getITerms] {
        if {[$other isOutputSignal]} {
            set driver [$other getInst]
        }
    }
    if {$driver ne "" && [string match lane_clk_delay* [$driver getName]]} {
        set location [lmap value [$driver getLocation] {ord::dbu_to_microns $value}]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins [$driver getName]/A] \
            -location $location -buffer_name lane_clk_delay -net_name lane_clk_delay
        return
    }
    set half [expr {[lindex [$inst getLocation] 0] < [ord::microns_to_dbu $middle_x] ? "west" : "east"}]
    if {[string match lane_clk_column_* $name]} {
        set location [lmap value [$inst getLocation] {ord::dbu_to_microns $value}]
    } else {
        set location [list [expr {([dict get $strip_x $half] + [dict get $branch_x $half]) / 2}] $middle_y]
    }
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $name/[[$input getMTerm] getName]] \
        -location $location -buffer_name lane_clk_delay -net_name lane_clk_delay
}

# The taps of the registers first, then each clock gate. The gates' taps get no delay of their
# own, because the gates below them differ by up to 60 ps.
set added 0
foreach {level groups} [list taps $by_tap gates $by_gate] {
    for {set round 0} {$round < 20} {incr round} {
        set target [lindex [tile_arrival] 0]
        set early [lmap {head pins} $groups {
            expr {$target - [lindex [spread $pins] 0] > 10.0 ? $head : [continue]}
        }]
        if {![llength $early]} break
        foreach name $early {
            delay_ahead $name
            incr added
        }
        detailed_placement
        estimate_parasitics -placement
    }
    report_balance "balance of the $level after $round rounds" $groups
}

# Where all of the top is later than the tiles, the tiles wait for it instead.
for {set round 0} {$round < 10} {incr round} {
    set target [lindex [tile_arrival] 0]
    set late [lmap {head pins} $by_tap {
        expr {[lindex [spread $pins] 0] - $target > 10.0 ? $head : [continue]}
    }]
    if {[llength $late] < [dict size $by_tap]} break
    foreach column {0 1 2 3} {
        delay_ahead lane_clk_column_$column
        incr added
    }
    detailed_placement
    estimate_parasitics -placement
}
puts "balance: $added delay buffers"
report_balance "balance" [dict merge $by_tap $by_gate]
set_dont_touch [get_cells lane_clk_*]

# PORT BUDGETS AFTER THE TREE
# Both modes are read again with the tree in place, so that the port delays count from the mean
# clock arrival. The shift mode times scan_en and the shift paths, for setup and hold, at the
# shift period.
set ::clock_tree_built 1
read_modes

# REPAIR
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
# The samples' hold budget counts from the mean clock arrival, which the timer takes early
# while the input registers' own clock is late, so every sample input needs about 45 ps at FF.
# The kit's delay cells give that in one cell where buffers take three or four, so hold
# repair may use them.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing -hold -hold_margin 0

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_corner_slacks
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/9_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/9_cts_hold.rpt
report_clock_skew -digits 1
report_balance "after repair" [dict merge $by_tap $by_gate]
report_balance "after repair" [dict merge $by_tap $by_gate] fast
report_design_area

write_db $results/9_cts.odb
write_def $results/9_cts.def
