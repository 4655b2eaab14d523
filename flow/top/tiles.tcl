source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)
read_db $results/2_scan.odb
source [file dirname [info script]]/sizes.tcl

# TILES
# Tile t sits in row t / 4 and column t % 4, the numbering of the window and result lanes.
# The north row is mirrored about the x axis, so that every clock pin faces the channel
# between the rows.
set block [ord::get_db_block]
set tiles [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "mlse_tile" ? [$inst getName] : [continue]}
}]]
if {[llength $tiles] != 8} {
    error "tiles: [llength $tiles] mlse_tile instances, 8 expected"
}
set index 0
foreach name $tiles {
    set row [expr {$index / 4}]
    set column [expr {$index % 4}]
    set orientation [expr {$row == 0 ? "R0" : "MX"}]
    place_macro -macro_name $name -orientation $orientation \
        -location [list [lindex $column_x $column] [lindex $row_y $row]]
    [$block findInst $name] setPlacementStatus FIRM
    puts "tiles: $name at column $column, row $row, $orientation"
    incr index
}

# KEEP-OUTS
# Each tile and its halo are closed to cells, so that the strips and channels alone take the
# top's logic.
set die_height [ord::dbu_to_microns [[$block getDieArea] yMax]]
foreach name $tiles {
    set box [[$block findInst $name] getBBox]
    create_blockage -region [list \
        [expr {max(0, [ord::dbu_to_microns [$box xMin]] - $halo)}] \
        [expr {max(0, [ord::dbu_to_microns [$box yMin]] - $halo)}] \
        [expr {[ord::dbu_to_microns [$box xMax]] + $halo}] \
        [expr {min($die_height, [ord::dbu_to_microns [$box yMax]] + $halo)}]]
}

write_db $results/3_tiles.odb
write_def $results/3_tiles.def
