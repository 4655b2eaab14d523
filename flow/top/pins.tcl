source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/3_tiles.odb
source [file dirname [info script]]/sizes.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die xMax]]

# Ports whose names start with one of the prefixes, with buses in bit order.
proc ports {args} {
    set names {}
    foreach term [[ord::get_db_block] getBTerms] {
        set name [$term getName]
        foreach prefix $args {
            if {[string match $prefix* $name]} {
                lappend names $name
                break
            }
        }
    }
    lsort -command {apply {{a b} {
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $a -> base_a bit_a
        regexp {^([^\[]*)(?:\[([0-9]+)\])?$} $b -> base_b bit_b
        if {$base_a ne $base_b} { return [string compare $base_a $base_b] }
        expr {($bit_a eq "" ? 0 : $bit_a) - ($bit_b eq "" ? 0 : $bit_b)}
    }}} $names
}

# Pins spread evenly from start to end along the x or y axis, on the layer's tracks.
proc spread {names layer axis edge start end pitch offset} {
    set step [expr {($end - $start) / [llength $names]}]
    set index 0
    foreach name $names {
        set position [expr {$start + ($index + 0.5) * $step}]
        set position [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
        set location [expr {$axis eq "x" ? [list $position $edge] : [list $edge $position]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# SAMPLE AND LLR PORTS
# The samples enter on the west edge and the LLRs leave on the east edge, each bus spread
# over the height of the tile rows that its lanes feed or come from.
set samples [ports smp_valid smp_data]
set llrs [ports llr_valid llr_data]
set rows_bottom [lindex $row_y 0]
spread $samples M4 y 0 $rows_bottom $tiles_top 0.048 0.012
spread $llrs M4 y $die_width $rows_bottom $tiles_top 0.048 0.012

# CLOCK CORNER
# lane_clk enters in the middle of the west strip at the south edge, and the reset from the
# PHY, hclk, the AHB bus and the scan ports follow it eastward along the south strip, so that
# the register file and its crossings sit beside their pins.
set south_pitch 0.96
set south [concat lane_clk lane_rst_n hclk [ports ahb_] [ports scan_en scan_mode scan_in scan_out]]
set first [expr {$west_strip / 2}]
spread $south M5 x 0 [expr {$first - $south_pitch / 2}] \
    [expr {$first + ([llength $south] - 0.5) * $south_pitch}] 0.048 0.012
puts "pins: [llength $samples] west, [llength $llrs] east, [llength $south] south from x $first"

# UNPLACED PORTS
set unplaced [lmap term [$block getBTerms] {
    expr {[llength [$term getBPins]] ? [continue] : [$term getName]}
}]
if {[llength $unplaced]} {
    error "pins: no place for [lrange $unplaced 0 9]"
}

write_db $results/4_pins.odb
write_def $results/4_pins.def
