source [file dirname [info script]]/../common.tcl
read_db $results/2_scan.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

# Port names split into base and bit, so that buses sort by bit.
proc bit_order {names} {
    lsort -command {apply {{a b} {
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
    }}} $names
}

# LANE PORTS
# Both lanes cross the tile from west to east. Each output sits at exactly the height of its
# input, so that abutting tiles join straight across the channel. The two lanes are interleaved
# evenly over the height, which spreads their wiring over every engine.
set window {}
set result {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[string match win_in_* $name]} {
        lappend window $name
    } elseif {[string match res_in_* $name]} {
        lappend result $name
    }
}
set window [bit_order $window]
set result [bit_order $result]
set ranked {}
foreach lane [list $window $result] {
    set count [llength $lane]
    set index 0
    foreach name $lane {
        lappend ranked [list [expr {($index + 0.5) / $count}] $name]
        incr index
    }
}
set ranked [lsort -real -index 0 $ranked]

set edge_space 3.0
set track_pitch 0.048
set track_offset 0.012
set step [expr {($die_height - 2 * $edge_space) / [llength $ranked]}]
set index 0
foreach entry $ranked {
    set west [lindex $entry 1]
    regsub {_in_} $west {_out_} east
    set y [expr {$edge_space + ($index + 0.5) * $step}]
    set y [expr {$track_offset + round(($y - $track_offset) / $track_pitch) * $track_pitch}]
    place_pin -pin_name $west -layer M4 -location [list 0 $y] -force_to_die_boundary
    place_pin -pin_name $east -layer M4 -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# CLOCK AND CONTROL PORTS
# The clock pin is at the middle of the north edge, where the top's tree reaches it from the
# channel between the rows. Reset and scan ports sit beside it, alternating left and right.
set vertical_pitch 0.048
set middle [expr {$track_offset + round(($die_width / 2 - $track_offset) / $vertical_pitch) * $vertical_pitch}]
place_pin -pin_name lane_clk -layer M5 -location [list $middle $die_height] -force_to_die_boundary
set control {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {![regexp {^(win|res)_(in|out)_} $name] && $name ne "lane_clk"} {
        lappend control $name
    }
}
set control [bit_order $control]
set control_pitch 0.96
set index 0
foreach name $control {
    set side [expr {$index % 2 ? 1 : -1}]
    set x [expr {$middle + $side * ($index / 2 + 1) * $control_pitch}]
    place_pin -pin_name $name -layer M5 -location [list $x $die_height] -force_to_die_boundary
    incr index
}
puts "pins: [llength $ranked] lane pairs on west and east, clock and [llength $control] control pins on north"

write_db $results/3_pins.odb
write_def $results/3_pins.def
