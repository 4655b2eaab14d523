source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/4_pins.odb
source [file dirname [info script]]/sizes.tcl

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]

# TAPS
# Rows are cut around the tiles and their halo, and a tap every 25 um keeps every cell within
# the kit's 30 um reach.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $halo -halo_width_y $halo

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# RAILS AND M7 STRAPS
# M7 is the tiles' own pin layer, so the core grid's M7 straps stop at each tile and its halo
# and remain only in the strips and channels. The rails are too narrow to carry current far,
# so the straps come every 2.7 um. The last strap of the west strip lies against the halo of
# the first column, because the clock buffers and the distributor's registers crowd that edge
# and the rails would otherwise carry their current up to 1.7 um.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
set m7_pitch 2.7
set m7_width 0.544
set m7_offset [expr {fmod($west_strip - $halo - $m7_width / 2 - 0.01, $m7_pitch)}]
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing [expr {$m7_pitch / 2 - $m7_width}] \
    -pitch $m7_pitch -offset $m7_offset

# M8 STRAPS
# The drop analysis feeds each tile at one node on the middle line of its M7 pins, so the
# drop there is set by how fast the current spreads from that node. Eleven pairs of 0.48 um
# straps, the widest that may stand 40 nm apart, run across the die at a 1.04 um pitch
# around each row's middle line, with a strap of each net 20 nm from the line, so that every
# tile pin meets a strap of its net every 1.04 um for 5.5 um on either side of its feed node.
# In a drop run of the grid alone with the tiles at their virus power, a single pair there
# left 1.59% on VDD and 1.62% on VSS, eleven pairs 1.34% and 1.36%, and 21 pairs no less.
# The 2 um straps keep the 1 um that their width needs from the outermost pairs, and fill the
# bands between and beyond the two rows with pairs at least 6 um apart. Every band starts and
# ends on a strap edge, so the south strip and the channel between the rows keep their pairs.
# With 50 nm to spare, a band strap that the grid moved up by 12 nm made pdngen drop an entry
# strap without a message, so the spare is 100 nm and the entry straps are counted after
# pdngen.
set pin_box [lindex [[lindex [[$tile findMTerm VDD] getMPins] 0] getGeometry] 0]
set pin_middle [ord::dbu_to_microns [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]
set entries [list [expr {[lindex $row_y 0] + $pin_middle}] [expr {[lindex $row_y 1] + $tile_height - $pin_middle}]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
set entry_width 0.48
set entry_spacing 0.04
set entry_pitch [expr {2 * ($entry_width + $entry_spacing)}]
set entry_pairs 11
set entry_reach [expr {($entry_pairs - 1) / 2 * $entry_pitch + $entry_spacing / 2 + $entry_width}]
set m8_width 2.0
set m8_spacing 1.0
set clearance [expr {$entry_reach + $m8_spacing + 0.1}]

proc m8_band {bottom top} {
    global m8_width m8_spacing
    set pair [expr {2 * $m8_width + $m8_spacing}]
    set pairs [expr {int(floor(($top - $bottom - $pair) / 6.0)) + 1}]
    set pitch [expr {($top - $bottom - $pair) / ($pairs - 1)}]
    add_pdn_stripe -grid core -layer M8 -width $m8_width -spacing $m8_spacing -pitch $pitch \
        -offset [expr {$bottom + $m8_width / 2}] -number_of_straps $pairs -starts_with POWER -extend_to_boundary
    puts [format "M8 band %.3f to %.3f um: %d pairs, pitch %.3f um" $bottom $top $pairs $pitch]
}
m8_band 0.0 [expr {[lindex $entries 0] - $clearance}]
m8_band [expr {[lindex $entries 0] + $clearance}] [expr {[lindex $entries 1] - $clearance}]
m8_band [expr {[lindex $entries 1] + $clearance}] $die_height
foreach entry $entries {
    set first [expr {$entry - $entry_spacing / 2 - $entry_width / 2 - ($entry_pairs - 1) / 2 * $entry_pitch}]
    add_pdn_stripe -grid core -layer M8 -width $entry_width -spacing $entry_spacing -pitch $entry_pitch \
        -offset $first -number_of_straps $entry_pairs -starts_with POWER -extend_to_boundary
}

# M9 STRAPS
# The bumps stand on a 50 um checkerboard centred on the die, with a column over each of the
# west and east strips. Eight pairs of M9 straps to a bump pitch put two straps of each net
# under every 16 um bump pad, or one where the pad overhangs the die edge.
set bump_pitch 50.0
set bump_columns [expr {int(ceil($die_width / $bump_pitch))}]
set first_bump [expr {($die_width - ($bump_columns - 1) * $bump_pitch) / 2}]
set m9_pitch [expr {$bump_pitch / 8}]
set m9_width 2.0
set m9_spacing [expr {$m9_pitch / 2 - $m9_width - 0.01}]
set m9_offset [expr {fmod($first_bump - $m9_pitch / 4, $m9_pitch)}]
add_pdn_stripe -grid core -layer M9 -width $m9_width -spacing $m9_spacing -pitch $m9_pitch \
    -offset $m9_offset -starts_with POWER -extend_to_boundary

# VIAS
# The default arrays put the V6 cuts of the stack from M2 to M7 34 nm apart, against the
# kit's 45 nm, and break the cut spacing between M8 and M9 as well, so both get a wider pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# TILES
# The M8 straps cross the tiles and meet their M7 supply pins.
define_pdn_grid -macro -cells mlse_tile -name tiles -voltage_domains CORE -halo $halo
add_pdn_connect -grid tiles -layers {M7 M8}
pdngen

# ENTRY STRAPS
set entry_dbu [ord::microns_to_dbu $entry_width]
set reach_dbu [ord::microns_to_dbu $entry_reach]
set die_dbu [[$block getDieArea] xMax]
foreach name {VDD VSS} {
    foreach entry $entries {
        set line [ord::microns_to_dbu $entry]
        set found 0
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
                if {[$box yMax] - [$box yMin] != $entry_dbu || [$box xMax] - [$box xMin] != $die_dbu} continue
                if {abs(([$box yMin] + [$box yMax]) / 2 - $line) < $reach_dbu} {
                    incr found
                }
            }
        }
        if {$found != $entry_pairs} {
            error [format "pdn: %d of %d %s entry straps at the tile middle line %.3f um" $found $entry_pairs $name $entry]
        }
    }
}
puts "pdn: $entry_pairs entry straps of each net at each tile middle line"

# MISSING RAIL STACKS
# pdngen leaves out the stack from M2 to M7 on the west strip's last strap, beside the first
# column's halo, at every VSS rail under a VDD M8 strap (150 of 790). Those rails fed their
# cells from the next VSS strap 2.7 um away, and a clock buffer there read 3.6 mV on VSS. Each
# missing stack in the west strip above the south strip is a copy of the nearest complete one
# on the same strap. pdngen leaves out others at straps that end at the tiles in the south
# strip and the channels too, but there some stand on the top's pins, so those stay out.
set strip_right [ord::microns_to_dbu [expr {$west_strip - $halo}]]
set strip_bottom [ord::microns_to_dbu $south_strip]
set rail_height 18
set strap_width [ord::microns_to_dbu $m7_width]
foreach name {VDD VSS} {
    set added 0
    foreach swire [[$block findNet $name] getSWires] {
        set straps {}
        set rails {}
        set shapes {}
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                set definition [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
                set bottom [[$definition getBottomLayer] getName]
                if {$bottom in {M2 M3 M4 M5 M6}} {
                    lappend shapes [list via $box $bottom]
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M7" && [$box xMax] - [$box xMin] == $strap_width} {
                lappend straps $box
            } elseif {$layer eq "M2" && [$box yMax] - [$box yMin] == $rail_height} {
                lappend rails $box
            } elseif {$layer in {M5 M6} && [$box yMax] - [$box yMin] < 100} {
                lappend shapes [list wire $box $layer]
            }
        }
        # Each stack shape under its strap, by the rail's middle.
        set straps [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $straps]
        set lefts [lmap strap $straps {$strap xMin}]
        set by_strap {}
        foreach shape $shapes {
            set box [lindex $shape 1]
            set index [lsearch -sorted -integer -bisect $lefts [$box xMin]]
            if {$index < 0} continue
            set strap [lindex $straps $index]
            if {[$box xMax] > [$strap xMax] || [$box yMax] < [$strap yMin] || [$box yMin] > [$strap yMax]} continue
            set middle [expr {round(([$box yMin] + [$box yMax]) / 20.0) * 10}]
            dict lappend by_strap $index $middle $shape
        }
        set index -1
        foreach strap $straps {
            incr index
            set left [$strap xMin]
            set right [$strap xMax]
            set stacks {}
            if {[dict exists $by_strap $index]} {
                foreach {middle shape} [dict get $by_strap $index] {
                    dict lappend stacks $middle $shape
                }
            }
            if {$right > $strip_right} continue
            foreach rail $rails {
                if {[$rail xMin] > $left || [$rail xMax] < $right || [$rail yMin] < $strip_bottom} continue
                set middle [expr {round(([$rail yMin] + [$rail yMax]) / 20.0) * 10}]
                if {[dict exists $stacks $middle]} continue
                set best ""
                foreach key [dict keys $stacks] {
                    if {[llength [dict get $stacks $key]] != 7} continue
                    if {$best eq "" || abs($key - $middle) < abs($best - $middle)} {
                        set best $key
                    }
                }
                if {$best eq ""} continue
                set shift [expr {$middle - $best}]
                foreach shape [dict get $stacks $best] {
                    lassign $shape kind box
                    if {$kind eq "via"} {
                        set via [$box getBlockVia]
                        set definition [expr {$via eq "NULL" ? [$box getTechVia] : $via}]
                        lassign [$box getViaXY] x y
                        odb::dbSBox_create $swire $definition $x [expr {$y + $shift}] STRIPE
                    } else {
                        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [expr {[$box yMin] + $shift}] \
                            [$box xMax] [expr {[$box yMax] + $shift}] STRIPE
                    }
                }
                dict set stacks $middle {}
                incr added
            }
        }
    }
    puts "$name: $added stacks added where pdngen left them out"
}

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/5_grid.odb
write_def $results/5_grid.def
