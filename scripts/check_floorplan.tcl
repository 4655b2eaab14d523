set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(DEF)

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

# OUTLINE
# The tile stands upright, exactly twice as high as wide. The core was sized for 58% of the
# scan netlist, and port buffers, taps and repair may add up to 3 points.
set die [$block getDieArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]
set aspect [expr {$die_height / $die_width}]
judge [expr {abs($aspect - 2.0) <= 0.005}] [format "aspect %.3f (height over width, 2.000 wanted)" $aspect]

set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
set cell_area 0.0
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW CORE_ANTENNACELL}} {
        continue
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master getType] ne "CORE_WELLTAP"} {
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
}
set utilization [expr {100.0 * $cell_area / $core_area}]
judge [expr {$utilization >= 57.0 && $utilization <= 61.0}] [format "utilization %.1f%% (58%% sized, 57 to 61 allowed)" $utilization]

# THRESHOLD VOLTAGES
set share [expr {100.0 * $slvt / $cells}]
judge [expr {$share <= 25.0}] [format "SLVT %d of %d cells, %.1f%% (at most 25%%)" $slvt $cells $share]

# PIN SIDES
# Lane inputs on the west edge and outputs on the east edge at the same heights, the clock at
# the middle of the north edge, and every other port on the north edge.
set west {}
set east {}
set misplaced {}
foreach term [$block getBTerms] {
    set name [$term getName]
    set box [$term getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[regexp {^(win|res)_in_} $name]} {
        if {[$box xMin] != [$die xMin]} { lappend misplaced $name }
        dict set west $name [$box yMin]
    } elseif {[regexp {^(win|res)_out_} $name]} {
        if {[$box xMax] != [$die xMax]} { lappend misplaced $name }
        dict set east $name [$box yMin]
    } elseif {$name eq "lane_clk"} {
        judge [expr {[$box yMax] == [$die yMax] && abs($x - $die_width / 2) <= 0.5}] \
            [format "clock pin at x %.2f of %.2f on the north edge" $x $die_width]
    } elseif {[lsearch {VDD VSS} $name] < 0 && [$box yMax] != [$die yMax]} {
        lappend misplaced $name
    }
}
judge [expr {[llength $misplaced] == 0}] "[dict size $west] lane inputs west, [dict size $east] outputs east, control north; misplaced: [lrange $misplaced 0 9]"
set unmatched {}
dict for {name y} $west {
    regsub {_in_} $name {_out_} partner
    if {![dict exists $east $partner] || [dict get $east $partner] != $y} {
        lappend unmatched $name
    }
}
judge [expr {[llength $unmatched] == 0 && [dict size $west] == [dict size $east]}] "lane outputs at the heights of their inputs; unmatched: [lrange $unmatched 0 9]"

# ROUTING LAYERS
# Signals and their pins stay on M1 to M6, and M7 carries only the supply.
set high_layers {M7 M8 M9 Pad}
set high_signals {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] in {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getName] in $high_layers} { lappend high_signals [$term getName] }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getName] in $high_layers} { lappend high_signals [$net getName]; break }
        }
    }
}
judge [expr {[llength $high_signals] == 0}] "no signal above M6: [lrange $high_signals 0 9]"
set supply_pins {}
foreach term [$block getBTerms] {
    if {[[$term getNet] getSigType] ni {POWER GROUND}} continue
    foreach pin [$term getBPins] {
        foreach box [$pin getBoxes] { dict incr supply_pins [[$box getTechLayer] getName] }
    }
}
judge [expr {[dict keys $supply_pins] eq {M7}}] "supply pins by layer: $supply_pins (M7 only)"

# SCAN CHAINS
# Each chain runs from scan_in[i] to scan_out[i] through scan flops alone, SI after QN, with
# nothing but buffers and inverters between them, and every scan flop is on exactly one chain.
proc buffered_loads {net} {
    set loads {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach load [$net getITerms] {
            if {![$load isInputSignal]} continue
            set inst [$load getInst]
            if {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend nets [$output getNet] }
                }
            } else {
                lappend loads $load
            }
        }
        foreach port [$net getBTerms] { lappend loads $port }
    }
    return $loads
}
set flops 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} { incr flops }
}
set chained 0
set broken {}
foreach term [$block getBTerms] {
    if {![regexp {^scan_in\[([0-9]+)\]$} [$term getName] -> chain]} continue
    set net [$term getNet]
    set length 0
    set ends_at_port 0
    while {$length <= $flops} {
        set next ""
        foreach load [buffered_loads $net] {
            if {[$load getName] eq "scan_out\[$chain\]"} {
                set ends_at_port 1
            } elseif {[string match *SI [$load getName]] && [[$load getMTerm] getName] eq "SI"} {
                set next [$load getInst]
            }
        }
        if {$next eq ""} break
        incr length
        set net [[$next findITerm QN] getNet]
    }
    if {!$ends_at_port} { lappend broken $chain }
    puts "      chain $chain: $length flops"
    incr chained $length
}
judge [expr {$chained == $flops && [llength $broken] == 0}] "$chained of $flops scan flops on chains; chains not reaching their port: $broken"

if {$failures > 0} {
    puts "floorplan check: $failures failed"
    exit 1
}
puts "floorplan check: all passed"
