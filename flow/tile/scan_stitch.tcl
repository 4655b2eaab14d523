source [file dirname [info script]]/../common.tcl
read_db $results/5_global.odb

set block [ord::get_db_block]
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
    }
}

# CHAIN ORDER
# The flops are cut by place into one column per chain, west to east, with equal counts.
# Each chain runs south along the west half of its column and back north along the east
# half, so that it starts and ends near its ports on the north edge.
set chains [llength [lsearch -all -glob [lmap term [$block getBTerms] {$term getName}] {scan_in\[*}]]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
set orders {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set column [lrange $flops [expr {$chain * $count / $chains}] [expr {($chain + 1) * $count / $chains - 1}]]
    set half [expr {[llength $column] / 2}]
    set down [lsort -integer -decreasing -index 1 [lrange $column 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 1 [lrange $column $half end]]
    lappend orders [lmap entry [concat $down $up] {lindex $entry 2}]
}

# STITCHING
# SDFH has only QN, so the shifted data is inverted at every stage of a chain.
for {set chain 0} {$chain < $chains} {incr chain} {
    set source [[$block findBTerm "scan_in\[$chain\]"] getNet]
    foreach inst [lindex $orders $chain] {
        [$inst findITerm SI] connect $source
        set source [[$inst findITerm QN] getNet]
    }
    set out_port [$block findBTerm "scan_out\[$chain\]"]
    set idle [list [$out_port getNet]]
    $out_port disconnect
    $out_port connect $source

    # The tie cell and buffers that held the port low go as well, once they drive nothing.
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
    puts "scan chain $chain: [llength [lindex $orders $chain]] flops"
}

write_db $results/6_stitched.odb
write_def $results/6_stitched.def
