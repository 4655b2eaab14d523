set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_def $::env(DEF)
source [file dirname [info script]]/sizes.tcl

set block [ord::get_db_block]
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
proc microns {value} {
    ord::dbu_to_microns $value
}
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]

# TILES
# Eight tiles in two rows of four, numbered row by row from the southwest, the north row
# mirrored about x so that every clock pin faces the channel between the rows.
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "mlse_tile" ? [$inst getName] : [continue]}
}]]
judge [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"
set misplaced {}
set boxes {}
set index 0
foreach name $tiles {
    set inst [$block findInst $name]
    set box [$inst getBBox]
    lappend boxes $box
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    set clock [microns [lindex [[$inst findITerm lane_clk] getAvgXY] 2]]
    set edge [expr {$row == 0 ? [microns [$box yMax]] : $y}]
    set facing [expr {abs($clock - $edge) < 0.5}]
    if {abs($x - [lindex $column_x $column]) > 0.001 || abs($y - [lindex $row_y $row]) > 0.001
            || [$inst getOrient] ne $orientation || !$facing} {
        lappend misplaced $name
    }
    incr index
}
judge [expr {[llength $misplaced] == 0}] "tiles in name order, north row mirrored, clock pins facing the middle; misplaced: $misplaced"

# CHANNELS
set column_gaps [lmap left [lrange $boxes 0 2] right [lrange $boxes 1 3] {
    expr {[microns [$right xMin]] - [microns [$left xMax]]}
}]
set row_gap [expr {[microns [[lindex $boxes 4] yMin]] - [microns [[lindex $boxes 0] yMax]]}]
judge [expr {[tcl::mathfunc::max {*}$column_gaps $row_gap] <= 10.0}] \
    [format "channels %s and %.3f um (at most 10 um)" [lmap gap $column_gaps {format %.3f $gap}] $row_gap]

# KEEP-OUTS AND UTILIZATION
# Every cell of the top lies in a strip or channel, clear of each tile and its halo.
set intruders {}
set areas [dict create west 0.0 east 0.0 south 0.0 channels 0.0]
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set box [$inst getBBox]
    foreach tile $boxes {
        if {[$box xMax] > [$tile xMin] - [ord::microns_to_dbu $halo] && [$box xMin] < [$tile xMax] + [ord::microns_to_dbu $halo]
                && [$box yMax] > [$tile yMin] - [ord::microns_to_dbu $halo] && [$box yMin] < [$tile yMax] + [ord::microns_to_dbu $halo]} {
            lappend intruders [$inst getName]
        }
    }
    if {[$master getType] ne "CORE"} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
        incr slvt
    }
    set x [microns [$box xMin]]
    set y [microns [$box yMin]]
    set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {$x < $west_strip} {
        dict set areas west [expr {[dict get $areas west] + $area}]
    } elseif {$x >= $die_width - $east_strip} {
        dict set areas east [expr {[dict get $areas east] + $area}]
    } elseif {$y < $south_strip} {
        dict set areas south [expr {[dict get $areas south] + $area}]
    } else {
        dict set areas channels [expr {[dict get $areas channels] + $area}]
    }
}
judge [expr {[llength $intruders] == 0}] "no cell within a tile or its halo: [lrange $intruders 0 9]"
set strip_areas [dict create west [expr {$west_strip * $die_height}] east [expr {$east_strip * $die_height}] \
    south [expr {$south_strip * ($die_width - $west_strip - $east_strip)}]]
dict for {strip area} $strip_areas {
    set share [expr {100.0 * [dict get $areas $strip] / $area}]
    judge [expr {$share <= 60.0}] [format "%s strip at %.1f%% (at most 60%%)" $strip $share]
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
judge [expr {$share <= 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# PIN SIDES
# Samples on the west edge, LLRs on the east edge, and the clocks, reset, AHB and scan ports
# on the south edge, lane_clk first, within the west strip.
set misplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    set box [$term getBBox]
    if {[string match smp_* $name]} {
        set ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {[string match llr_* $name]} {
        set ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set ok [expr {[$box yMin] == [$die yMin]}]
    }
    if {!$ok} {
        lappend misplaced $name
    }
}
judge [expr {[llength $misplaced] == 0}] "samples west, LLRs east, clocks, AHB and scan south; misplaced: [lrange $misplaced 0 9]"
set clock_x [microns [[[$block findBTerm lane_clk] getBBox] xMin]]
judge [expr {$clock_x < $west_strip}] [format "lane_clk at x %.2f, in the southwest corner" $clock_x]

# LAYERS
# Signal pins and wires stay on M1 to M7, and M8 and M9 carry only the supply.
set high {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in {M8 M9 Pad}} { lappend high [$term getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    foreach shape [[$net getWire] getShapes] {
        if {![$shape isVia] && [[$shape getTechLayer] getName] in {M8 M9 Pad}} {
            lappend high [$net getName]
            break
        }
    }
}
judge [expr {[llength $high] == 0}] "no signal above M7: [lrange $high 0 9]"

# SCAN CHAINS
# Chains 32 to 34 run from their scan_in port to their scan_out port through the top's scan
# flops, SI after QN with only buffers and inverters between, cover every scan flop once and
# do not end on a synchronizer's first stage.
proc chain_steps {net} {
    set steps {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach port [$net getBTerms] {
            if {[string match scan_out* [$port getName]]} { lappend steps [list port [$port getName]] }
        }
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } elseif {[[$load getMTerm] getName] eq "SI"} {
                lappend steps [list flop $inst]
            }
        }
    }
    return $steps
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
foreach chain {32 33 34} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set last ""
    set ending "no port"
    while {$net ne "NULL"} {
        set steps [chain_steps $net]
        if {[llength $steps] != 1} break
        lassign [lindex $steps 0] kind object
        if {$kind eq "port"} {
            set ending $object
            break
        }
        set last [$object getName]
        incr length
        set net [[$object findITerm QN] getNet]
    }
    incr chained $length
    judge [expr {$ending eq "scan_out\[$chain\]" && ![string match *first_stage* $last] && $length > 0}] \
        "chain $chain: $length flops to $ending, last $last"
}
judge [expr {$chained == $flops}] "$chained of $flops scan flops on the top's chains"

if {$failures} {
    error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
