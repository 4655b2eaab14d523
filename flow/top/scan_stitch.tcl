source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/6_global.odb
read_sdc $::env(SDC)

set block [ord::get_db_block]

# CHAINS BY CLOCK
# The tiles' own chains already run from port to port. The top's flops form chains 32 and 33
# in lane_clk, split west and east at the middle of their spread, and chain 34 in hclk.
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set host {}
foreach cell [all_registers -clock hclk -edge_triggered] {
    set inst [$block findInst [get_full_name $cell]]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        lappend host [list {*}[centre $inst] $inst]
    }
}
set host_insts [lmap entry $host {lindex $entry 2}]
set lane {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && $inst ni $host_insts} {
        lappend lane [list {*}[centre $inst] $inst]
    }
}
set lane [lsort -integer -index 0 $lane]
set half [expr {[llength $lane] / 2}]
set chains [dict create \
    32 [lrange $lane 0 [expr {$half - 1}]] \
    33 [lrange $lane $half end] \
    34 $host]

# CHAIN ORDER
# Each chain runs out along the long side of its flops' spread on one half and back on the
# other, so that it starts and ends near its ports on the south edge. A synchronizer's first
# stage must not end a chain, so such a flop trades places with the one before it.
dict for {chain flops} $chains {
    set xs [lsort -integer [lmap entry $flops {lindex $entry 0}]]
    set ys [lsort -integer [lmap entry $flops {lindex $entry 1}]]
    set across [expr {[lindex $xs end] - [lindex $xs 0] > [lindex $ys end] - [lindex $ys 0] ? 1 : 0}]
    set along [expr {1 - $across}]
    set flops [lsort -integer -index $across $flops]
    set half [expr {[llength $flops] / 2}]
    set out [lsort -integer -index $along [lrange $flops 0 [expr {$half - 1}]]]
    set back [lsort -integer -decreasing -index $along [lrange $flops $half end]]
    set order [lmap entry [concat $out $back] {lindex $entry 2}]
    if {[string match *first_stage* [[lindex $order end] getName]]} {
        set order [lreplace $order end-1 end [lindex $order end] [lindex $order end-1]]
    }
    dict set chains $chain $order
}

# STITCHING
# SDFH has only QN, so the shifted data is inverted at every stage of a chain.
dict for {chain order} $chains {
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set source [$in_port getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $in_port connect $source
    }
    foreach inst $order {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set idle [list [$out_port getNet]]
    $out_port disconnect
    $out_port connect $source

    # The tie cell and buffer that held the port low go as well, once they drive nothing.
    while {[llength $idle]} {
        set idle [lassign $idle net]
        if {[llength [$net getBTerms]] || [llength [$net getITerms]] != 1} continue
        set output [lindex [$net getITerms] 0]
        if {![$output isOutputSignal]} continue
        set driver [$output getInst]
        foreach term [$driver getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} { lappend idle [$term getNet] }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
    }
    puts "scan chain $chain: [llength $order] flops, last [[lindex $order end] getName]"
}

write_db $results/7_stitched.odb
write_def $results/7_stitched.def
