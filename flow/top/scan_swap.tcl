source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/1_floorplan.odb

# SCAN FLOPS
# Every flop of the top becomes its scan twin of the same drive, with the scan enable from
# the port. The tiles have their own scan flops and are left alone. Scan inputs stay open
# until the chains are stitched after global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    if {![regsub {^DFFHQN(x[0-9]+)} [[$inst getMaster] getName] {SDFH\1} twin_name]} {
        continue
    }
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block [$db findMaster $twin_name] $inst_name]
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}

set plain {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE" && [$master isSequential] && ![regexp {^(SDF|ICG)} [$master getName]]} {
        lappend plain [$inst getName]
    }
}
puts "scan swap: $swapped flops replaced, [llength $plain] sequential cells without scan"
if {[llength $plain]} {
    error "scan swap: no scan twin for [lrange $plain 0 9]"
}

write_db $results/2_scan.odb
write_def $results/2_scan.def
