#!/usr/bin/env tclsh

proc fail {message} {
    puts stderr "scan shift: $message"
    exit 1
}

# ARGUMENTS
set usage "shift.tcl -level tile|top -chains N -out DIR \[-seed N\] NETLIST..."
set level ""
set chains 0
set out ""
set seed 1
while {[string match -* [lindex $argv 0]]} {
    set argv [lassign $argv option value]
    switch -- $option {
        -level  { set level $value }
        -chains { set chains $value }
        -out    { set out $value }
        -seed   { set seed $value }
        default { fail "unknown option $option\n$usage" }
    }
}
set netlists $argv
if {$level ni {tile top} || ![string is integer -strict $chains] || $chains < 1 || $out eq "" || ![llength $netlists]} {
    fail $usage
}
foreach name {SCAN_SIMULATOR FLOW_HOME} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
    }
}
set design [dict get {tile mlse_tile top mlse_top} $level]
file mkdir $out

# CELL MODELS
# The flow's ASAP7 platform has behavioural models of the RVT cells only. The LVT and SLVT
# cells have the same function, so the run-time copy repeats every model under each suffix.
# Each flop and latch output gets 10 ps of delay. The models run without their specify paths
# and are zero-delay, so a flop behind a deeper clock branch could otherwise take its
# neighbour's new value in the same time step.
set models [file join $::env(FLOW_HOME) platforms asap7 verilog stdcell]
set sources {}
foreach pattern {asap7sc7p5t_*.v empty.v} {
    lappend sources {*}[lsort [glob -directory $models $pattern]]
}
set cells [open [file join $out cells.v] w]
foreach suffix {R L SL} {
    foreach source $sources {
        set channel [open $source]
        set text [read $channel]
        close $channel
        regsub -all {_ASAP7_75t_R\M} $text "_ASAP7_75t_$suffix" text
        regsub -all -line {^(\s*)buf \((QN?), } $text {\1buf #0.01 (\2, } text
        puts $cells $text
    }
}
close $cells

# SCAN FLOPS IN THE NETLISTS
# Count SDFH cells module by module, then through the instances of netlist modules (the
# tiles in the top), so that the chains can be checked to hold every scan flop.
set keywords {module input output inout wire reg assign endmodule}
set flops [dict create]
set children [dict create]
set widths [dict create]
foreach netlist $netlists {
    if {![file readable $netlist]} {
        fail "cannot read $netlist"
    }
    set channel [open $netlist]
    set module ""
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*module\s+(\S+?)\s*\(} $line -> module]} {
            dict set flops $module 0
            dict set children $module {}
        } elseif {[regexp {^\s*output\s+\[(\d+):0\]\s+scan_out\s*;} $line -> msb]} {
            dict set widths $module [expr {$msb + 1}]
        } elseif {[regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_]\S*)\s*\(} $line -> master]} {
            if {$master in $keywords} {
                continue
            }
            if {[string match SDFH* $master]} {
                dict incr flops $module
            } elseif {![string match *_ASAP7_* $master]} {
                dict lappend children $module $master
            }
        }
    }
    close $channel
}

proc scan_flops {module} {
    set total [dict get $::flops $module]
    foreach child [dict get $::children $module] {
        if {![dict exists $::flops $child]} {
            fail "$module instantiates $child, which no netlist given defines"
        }
        incr total [scan_flops $child]
    }
    return $total
}

if {![dict exists $flops $design]} {
    fail "no netlist given defines $design"
}
if {![dict exists $widths $design] || [dict get $widths $design] != $chains} {
    fail "$design has [expr {[dict exists $widths $design] ? [dict get $widths $design] : 0}] scan outputs, not $chains"
}
set total [scan_flops $design]
puts "scan shift: $design, $chains chains, $total scan flops"

# SIMULATION
set bench [file join [file dirname [info script]] scan_tb.sv]
set arguments [open [file join $out files.f] w]
puts $arguments "+define+SCAN_CHAINS=$chains"
if {$level eq "top"} {
    puts $arguments "+define+SCAN_TOP"
}
puts $arguments [file normalize [file join $out cells.v]]
foreach netlist $netlists {
    puts $arguments [file normalize $netlist]
}
puts $arguments [file normalize $bench]
puts $arguments "+flops=$total"
puts $arguments "+seed=$seed"
close $arguments

set log [file join $out shift.log]
set status [catch {exec {*}$::env(SCAN_SIMULATOR) -f [file join $out files.f] > $log 2>@1} error]

# RESULT
set channel [open $log]
set text [read $channel]
close $channel
foreach line [split $text \n] {
    if {[regexp {^(SCAN|ERROR)} $line]} {
        puts $line
    }
}
if {![regexp -line {^SCAN PASS} $text]} {
    fail "FAILED, see $log"
}
if {$status} {
    fail "the simulator ended with an error ([lindex [split $error \n] 0]), see $log"
}
