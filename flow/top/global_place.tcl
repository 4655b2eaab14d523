source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/5_grid.odb
source [file dirname [info script]]/sizes.tcl

# CONSTRAINTS
# A name that matches nothing stops the stage. Other warnings are only shown.
with_output_to_variable sdc_messages { read_sdc $::env(SDC) }
puts $sdc_messages
if {[regexp {not found|does nothing} $sdc_messages]} {
    error "global_place: the constraints name objects that the netlist lacks"
}
# Placement is driven by the functional mode alone, which holds scan_en low. The scan enable's
# tree is built in the next placement stage, where the shift mode is read as well.
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M2-M7

set block [ord::get_db_block]
set die_width [ord::dbu_to_microns [[$block getDieArea] xMax]]
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]

# UNITS BY STRIP
# The registers of each unit go to its strip, and so does every gate whose fan-out reaches
# registers of that strip alone. A gate with no register ahead, such as the inverter between
# a launch register and its tile pin, goes by its fan-in. Gates that serve several strips are
# left free, and would otherwise be kept out of every strip.
set strips [dict create \
    west [list 0 0 $west_strip $die_height] \
    east [list [expr {$die_width - $east_strip}] 0 $die_width $die_height] \
    south [list 0 0 [lindex $column_x 1] $south_strip]]
set units [dict create \
    u_smp_in west u_win_dist west \
    u_llr_reasm east u_cnt_bank east \
    u_ahb_regs south u_cfg_cdc south u_lane_rst_sync south]

proc register_strip {inst} {
    global units
    regexp {^([^.]+)\.} [$inst getName] -> unit
    expr {[info exists unit] && [dict exists $units $unit] ? [dict get $units $unit] : "none"}
}

# Strips of the registers that a gate reaches, forward through its outputs or backward
# through its inputs.
proc reached {inst direction} {
    global reach
    set key "$direction [$inst getId]"
    if {[info exists reach($key)]} { return $reach($key) }
    set reach($key) {}
    set found {}
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {$direction eq "forward" ? ![$term isOutputSignal] : ![$term isInputSignal]} continue
        foreach other [$net getITerms] {
            if {$direction eq "forward" ? ![$other isInputSignal] : ![$other isOutputSignal]} continue
            set cell [$other getInst]
            set master [$cell getMaster]
            if {[$master isBlock]} {
                continue
            } elseif {[string match SDFH* [$master getName]]} {
                lappend found [register_strip $cell]
            } else {
                lappend found {*}[reached $cell $direction]
            }
        }
    }
    set reach($key) [lsort -unique $found]
}

set members {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE" || [$master isBlock]} continue
    if {[string match SDFH* [$master getName]]} {
        set strip [register_strip $inst]
    } else {
        set strip [reached $inst forward]
        if {![llength $strip]} {
            set strip [reached $inst backward]
        }
    }
    if {[llength $strip] == 1 && [dict exists $strips $strip]} {
        dict lappend members $strip $inst
    }
}
dict for {strip box} $strips {
    set region [odb::dbRegion_create $block $strip]
    $region setRegionType INCLUSIVE
    lassign [lmap value $box {ord::microns_to_dbu $value}] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
    set group [odb::dbGroup_create $region $strip]
    foreach inst [dict get $members $strip] {
        $group addInst $inst
    }
    puts "strip $strip: [llength [dict get $members $strip]] cells"
}

# GLOBAL PLACEMENT
# The placer keeps the netlist as it is, because buffers that it added would be kept out of
# the strips. The strips steer this placement alone and are dropped after it, so that later
# buffers can sit beside the cells they serve.
global_placement -timing_driven -density 0.6 -keep_resize_below_overflow 0
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

# TIE CELLS
# One tie cell holds the result lane inputs of both west tiles low. Each input gets its own,
# placed next to its pin.
repair_tie_fanout TIELOx1_ASAP7_75t_L/L
repair_tie_fanout TIEHIx1_ASAP7_75t_L/H

write_db $results/6_global.odb
write_def $results/6_global.def
