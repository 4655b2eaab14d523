source [file dirname [info script]]/../common.tcl
read_db $results/1_floorplan.odb

# SCAN FLOPS
# Every flop becomes its scan twin of the same drive, with the scan enable from the port, and
# stays in its engine's fence. The twin has the same D, CLK and QN pins, so the function is
# unchanged while scan_en is low. Scan inputs stay open until the chains are stitched after
# global placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} twin_name]} {
        continue
    }
    set twin [$db findMaster $twin_name]
    set inst_name [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {D CLK QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    if {$group ne "NULL"} {
        $group addInst $inst
    }
    dict for {pin net} $nets {
        [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable
    incr swapped
}
set plain 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && ![string match SDF* [[$inst getMaster] getName]] && ![string match ICG* [[$inst getMaster] getName]]} {
        incr plain
    }
}
puts "scan swap: $swapped flops replaced, $plain sequential cells without scan"
if {$plain > 0} {
    error "scan swap: $plain flops have no scan twin"
}

write_db $results/2_scan.odb
write_def $results/2_scan.def
