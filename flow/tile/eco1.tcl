source [file dirname [info script]]/corners.tcl
source [file dirname [info script]]/eco1_slvt.tcl
read_db $::env(BASE)/9_route.odb
set block [ord::get_db_block]
set db [ord::get_db]
source $::env(EDITS)

# The netlist writes a name such as g_engine[0].u_engine.x, which the database keeps escaped.
proc find_inst {name} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "eco1: no instance $name"
    }
    return $inst
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc engine_of {name} {
    if {![regexp {^g_engine\[([0-9]+)\]} $name -> engine]} {
        error "eco1: $name is in no engine"
    }
    return $engine
}

remove_fillers
set_routing_layers -signal M2-M6 -clock M2-M6
global_route -start_incremental
set touched {}

# REMOVED REGISTERS
# Each removed register leaves a slot in its scan chain. The chain's data enters the slot on the
# removed register's scan input and leaves on the net that its output drove.
set slots {}
set sweep {}
set removed_names {}
foreach name $eco_removed {
    set inst [find_inst $name]
    lappend removed_names [$inst getName]
    set engine [engine_of $name]
    foreach pin {SI CLK SE} {
        dict set touched [[[$inst findITerm $pin] getNet] getName] 1
    }
    dict lappend slots $engine [dict create \
        entry [[$inst findITerm SI] getNet] \
        exit [[$inst findITerm QN] getNet] \
        clock [[$inst findITerm CLK] getNet] \
        enable [[$inst findITerm SE] getNet] \
        place [center $inst]]
    lappend sweep [[[$inst findITerm D] getNet] getName]
    odb::dbInst_destroy $inst
}

# ADDED REGISTERS
# A new register becomes the scan twin of its synthesized flop, on the clock and scan enable of
# the register that it replaces in its engine, and starts where that register stood. Each slot
# of the engine takes an equal share of the new registers.
set added {}
set kept {}

# CLOCK LEAVES
# The new registers of an engine share a leaf buffer of their own, a copy of the removed
# registers' leaf buffer on the same branch, because on the old leaves they would clock every
# other register there late.
proc engine_clock {engine old_leaf} {
    global clock_leaves touched
    if {[dict exists $clock_leaves $engine]} {
        return [dict get $clock_leaves $engine]
    }
    set block [ord::get_db_block]
    set buffer ""
    foreach term [$old_leaf getITerms] {
        if {[$term isOutputSignal]} {
            set buffer [$term getInst]
        }
    }
    if {$buffer eq ""} {
        error "eco1: clock leaf [$old_leaf getName] has no driver"
    }
    set input ""
    foreach term [$buffer getITerms] {
        if {[$term isInputSignal]} {
            set input [$term getNet]
        }
    }
    set copy [odb::dbInst_create $block [$buffer getMaster] "eco1_clkbuf_$engine"]
    set leaf [odb::dbNet_create $block "eco1_clk_$engine"]
    $leaf setSigType CLOCK
    foreach term [$copy getITerms] {
        if {[$term isInputSignal]} {
            $term connect $input
        } elseif {[$term isOutputSignal]} {
            $term connect $leaf
        }
    }
    lassign [center $buffer] x y
    $copy setLocation $x $y
    $copy setPlacementStatus PLACED
    dict set touched [$input getName] 1
    dict set clock_leaves $engine $leaf
    lappend ::clock_buffers $copy
    return $leaf
}
set clock_leaves {}
set clock_buffers {}
foreach target $eco_targets {
    lassign $target name master state reference
    if {$state eq "kept"} {
        lappend kept $name $reference
        continue
    }
    if {![regsub {^DFFHQN(x[0-9]+)} $master {SDFH\1} twin]} {
        error "eco1: $master has no scan twin"
    }
    set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    set engine [engine_of $name]
    set count [llength [lsearch -all -index 0 $added $engine]]
    set engine_slots [dict get $slots $engine]
    set slot [lindex $engine_slots [expr {$count % [llength $engine_slots]}]]
    [$inst findITerm CLK] connect [engine_clock $engine [dict get $slot clock]]
    [$inst findITerm SE] connect [dict get $slot enable]
    set output [odb::dbNet_create $block "eco1_q[llength $added]"]
    [$inst findITerm QN] connect $output
    lassign [dict get $slot place] x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend added [list $engine [expr {$count % [llength $engine_slots]}] $inst $reference]
}

# Each new leaf buffer starts in the middle of its registers.
foreach buffer $clock_buffers {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach term [[[lindex [$buffer getITerms] 0] getInst] getITerms] {
        if {![$term isOutputSignal]} continue
        foreach sink [[$term getNet] getITerms] {
            if {[$sink getInst] eq $buffer} continue
            lassign [center [$sink getInst]] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr count
        }
    }
    $buffer setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# The first new register of each slot holds the chain's entry net until the chains are stitched.
dict for {engine engine_slots} $slots {
    set index 0
    foreach slot $engine_slots {
        foreach entry $added {
            lassign $entry added_engine added_slot inst
            if {$added_engine == $engine && $added_slot == $index} {
                [$inst findITerm SI] connect [dict get $slot entry]
                break
            }
        }
        incr index
    }
}

# KEPT REGISTERS
foreach {name reference} $kept {
    set term [[find_inst $name] findITerm D]
    lappend sweep [[$term getNet] getName]
    $term disconnect
}

# DEAD GATES
# A gate whose outputs drive nothing goes, and the nets into it are looked at again. Registers
# and clock gates stay.
set removed_cells 0
while {[llength $sweep]} {
    set sweep [lassign $sweep net_name]
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    dict set touched $net_name 1
    if {[llength [$net getBTerms]]} continue
    set driver ""
    set loads 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} continue
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [string match ICG* [$master getName]]} continue
    set busy 0
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL" && [$term getNet] ne $net} {
            set busy 1
        }
    }
    if {$busy} continue
    foreach term [$driver getITerms] {
        if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
            lappend sweep [[$term getNet] getName]
        }
    }
    lappend removed_names [$driver getName]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed_cells
}
puts "eco1: [llength $eco_removed] registers and $removed_cells gates removed"
set handle [open $::env(RESULTS)/removed.txt w]
puts $handle [join [lsort $removed_names] "\n"]
close $handle

# CONE CELLS
proc resolve {reference} {
    lassign $reference kind name
    set block [ord::get_db_block]
    set net [resolve_net $kind $name $reference]
    dict set ::touched [$net getName] 1
    return $net
}

proc resolve_net {kind name reference} {
    set block [ord::get_db_block]
    switch -- $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
            return $net
        }
        reg {
            set net [[[find_inst $name] findITerm QN] getNet]
            if {$net eq "NULL"} {
                error "eco1: register $name drives no net"
            }
            return $net
        }
        port {
            return [[$block findBTerm $name] getNet]
        }
        default {
            error "eco1: no tie cells are expected, found $reference"
        }
    }
}

set new_cells {}
foreach cell $eco_cells {
    lassign $cell name master source connections
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    foreach {pin reference} $connections {
        [$inst findITerm $pin] connect [resolve $reference]
    }
    lappend new_cells $inst
}
foreach {name reference} $kept {
    [[find_inst $name] findITerm D] connect [resolve $reference]
}
foreach entry $added {
    [[lindex $entry 2] findITerm D] connect [resolve [lindex $entry 3]]
}
global_connect
puts "eco1: [llength $new_cells] cone cells and [llength $added] registers added"

# FIRST PLACES
# A new cell starts at the mean of the placed cells it connects to, and then at the mean of all
# its neighbours, which pulls each cone between its registers.
set movable {}
foreach inst [concat $new_cells $clock_buffers [lmap entry $added {lindex $entry 2}]] {
    dict set movable [$inst getName] 1
}
foreach inst $new_cells {
    $inst setPlacementStatus PLACED
}
for {set round 0} {$round < 6} {incr round} {
    foreach inst $new_cells {
        set sum_x 0
        set sum_y 0
        set count 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
            foreach other [$net getITerms] {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {$round == 0 && [string match eco1_* [$neighbour getName]]} continue
                lassign [center $neighbour] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
        }
    }
}

# LEGAL PLACES
# Every start cell is locked, so that only the new cells move into free sites.
set statuses {}
foreach inst [$block getInsts] {
    if {[dict exists $movable [$inst getName]]} continue
    dict set statuses $inst [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
}
detailed_placement
dict for {inst status} $statuses {
    $inst setPlacementStatus $status
}
check_placement -verbose

# CHAIN STITCHING
# Each slot's new registers follow on from its entry in order of distance, nearest first, and
# the last of them drives what the removed register's output drove.
dict for {engine engine_slots} $slots {
    set index 0
    foreach slot $engine_slots {
        set members {}
        foreach entry $added {
            lassign $entry added_engine added_slot inst
            if {$added_engine == $engine && $added_slot == $index} {
                lappend members $inst
            }
        }
        set entry [dict get $slot entry]
        set here [dict get $slot place]
        set order {}
        while {[llength $members]} {
            set best -1
            set best_distance 0
            for {set i 0} {$i < [llength $members]} {incr i} {
                lassign [center [lindex $members $i]] x y
                set distance [expr {abs($x - [lindex $here 0]) + abs($y - [lindex $here 1])}]
                if {$best < 0 || $distance < $best_distance} {
                    set best $i
                    set best_distance $distance
                }
            }
            set inst [lindex $members $best]
            set members [lreplace $members $best $best]
            lappend order $inst
            set here [center $inst]
        }
        set source $entry
        foreach inst $order {
            set term [$inst findITerm SI]
            if {[$term getNet] ne "NULL"} { $term disconnect }
            $term connect $source
            set source [[$inst findITerm QN] getNet]
        }
        set exit [dict get $slot exit]
        foreach term [$exit getITerms] {
            $term disconnect
            $term connect $source
        }
        dict set touched [$source getName] 1
        odb::dbNet_destroy $exit
        puts "eco1: engine $engine slot $index: [llength $order] registers"
        incr index
    }
}

# Every input of a signal net must have a driver once the chains are stitched.
set open 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]]} continue
    set drivers 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} { incr drivers }
    }
    if {$drivers != 1 && [llength [$net getITerms]] > 0} {
        incr open
        if {$open <= 10} { puts "eco1: net [$net getName] has $drivers drivers" }
    }
}
if {$open} {
    error "eco1: $open nets without exactly one driver"
}

write_db $::env(RESULTS)/9_eco1_placed.odb

# WIRES OF TOUCHED NETS
# Every net that gained or lost a pin loses its wires and is routed again.
set rerouted 0
dict for {name value} $touched {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr rerouted
    }
}
global_route -end_incremental
puts "eco1: [dict size $touched] touched nets, $rerouted of them routed before"

# REPAIR AT GLOBAL ROUTE
# Only the patch's cells may be sized, and buffers go only on the patch's own nets and on the
# nets whose pins it changed, so that no path outside the patch gets new cells. The margins
# are those of the tile's own route stage. REPAIR_OPTIONS keep repair from moving any cell or
# changing the clock tree, which would move start cells.
set ::clock_tree_built 1
read_sdc $::env(SDC)
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set before {}
set statuses {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    dict set before $name 1
    if {[string match eco1_* $name] || [string match *u_slicer.nearest* $name]} continue
    dict set statuses $inst [list [$inst getPlacementStatus] [$inst getLocation]]
    $inst setPlacementStatus LOCKED
    $inst setDoNotTouch 1
}
foreach net [$block getNets] {
    set name [$net getName]
    $net setDoNotTouch [expr {![string match eco1_* $name] && ![dict exists $touched $name]}]
}
estimate_parasitics -global_routing
report_corner_slacks
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 20 -skip_last_gasp {*}$::env(REPAIR_OPTIONS)
repair_timing -hold -hold_margin 12 {*}$::env(REPAIR_OPTIONS)
detailed_placement

# Start cells stay locked through repair and legalization, and must be where they started.
set moved 0
dict for {inst saved} $statuses {
    lassign $saved status location
    if {[$inst getLocation] ne $location} {
        incr moved
        puts "eco1: start cell [$inst getName] moved from $location to [$inst getLocation]"
    }
    $inst setPlacementStatus $status
}
if {$moved} {
    error "eco1: $moved start cells moved"
}
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_corner_slacks
report_tns -digits 1

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net [$block getNets] {
    $net setDoNotTouch 0
}

# NAMES OF REPAIR CELLS
set renamed 0
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        $inst rename eco1_[$inst getName]
        incr renamed
    }
}
puts "eco1: $renamed repair cells added"

# DETAILED ROUTE
detailed_route -output_drc $::env(RESULTS)/9_eco1_drc.rpt -bottom_routing_layer M2 -top_routing_layer M6

# THRESHOLD SWAP ON EXTRACTED WIRES
# The patch's new wires run beside paths outside the patch and slow some of them by coupling,
# which repair at global route cannot see. On extracted wires, each gate whose output lies on a
# path with less than swap_slack of setup slack at SS takes the SLVT cell of the same function
# and drive, as the specification's Vt mix allows (SLVT at most 25% of cells). The cells of all
# three flavours have the same outline and pin shapes, so no cell moves and no wire changes.
# A gate whose output has less than swap_hold of hold slack keeps its cell. The window is
# release 1.1's worst slack on the router's own extraction (+31.2 ps) and 15 ps more, the
# window within which the ECO record compares endpoints.
set swap_slack 46.0
set swap_hold 20.0
read_lef [eco1_slvt_lef]
eco1_read_slvt_corners
extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
report_corner_slacks
set swapped {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isSequential] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} continue
    set fast [$db findMaster ${stem}SL]
    if {$fast eq "NULL"} continue
    set chosen 0
    foreach term [$inst getITerms] {
        if {![$term isOutputSignal]} continue
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        set pin [get_pins -quiet "[$inst getName]/[[$term getMTerm] getName]"]
        if {[llength $pin] != 1} {
            error "eco1: no timing pin for [$inst getName]/[[$term getMTerm] getName]"
        }
        set setup [get_property $pin slack_max]
        set hold [get_property $pin slack_min]
        if {$setup ne "INF" && $setup < $swap_slack && ($hold eq "INF" || $hold >= $swap_hold)} {
            set chosen 1
        }
    }
    if {$chosen} {
        lappend swapped $inst $fast
    }
}
foreach {inst fast} $swapped {
    $inst swapMaster $fast
}
puts "eco1: [expr {[llength $swapped] / 2}] gates take the SLVT flavour"
set handle [open $::env(RESULTS)/swapped.txt w]
foreach {inst fast} $swapped {
    puts $handle "[$inst getName] [$fast getName]"
}
close $handle
report_corner_slacks

write_db $::env(RESULTS)/9_eco.odb
