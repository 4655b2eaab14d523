source [file dirname [info script]]/../common.tcl

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_verilog $::env(NETLIST)
link_design mlse_tile
read_sdc $::env(SDC)

# OUTLINE
# The core holds the netlist at 58% once every flop has become its scan twin, and the tile
# stands upright with its height twice its width.
set utilization 0.58
set site_width 0.054
set row_height 0.270
set margin 1.08
set block [ord::get_db_block]
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[regsub {^DFFHQN(x[0-9]+)} $name {SDFH\1} twin]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set cell_area [expr {$cell_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set core_width [expr {sqrt($cell_area / $utilization / 2.0)}]
set core_width [expr {ceil($core_width / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {2 * $die_width}]
set rows [expr {int(($die_height - 2 * $margin) / $row_height)}]
set core_height [expr {$rows * $row_height}]
set core_bottom [expr {round(($die_height - $core_height) / 2.0 * 1000) / 1000.0}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $margin $core_bottom [expr {$margin + $core_width}] [expr {$core_bottom + $core_height}]]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: cells %.1f um2 with scan, die %.3f x %.3f um, core %.3f x %.3f um, %d rows" \
    $cell_area $die_width $die_height $core_width $core_height $rows]

# ENGINE FENCES
# The engines are stacked north to south in bands of equal height, engine 0 at the north, so
# that the lanes cross every engine. The lane stage and the capture decode stay outside the
# bands, in a 6 um strip at the east pins and a narrow strip at the west pins. Global
# placement removes the fences again, so that repair and the clock tree may place anywhere.
set engines {}
foreach inst [$block getInsts] {
    if {[regexp {^g_engine\\?\[([0-9]+)\\?\]\.u_engine\.} [$inst getName] -> index]} {
        dict lappend engines $index $inst
    }
}
set west_strip 1.08
set east_strip 6.0
set core [$block getCoreArea]
set band [expr {[$core dy] / [dict size $engines]}]
dict for {index members} $engines {
    set region [odb::dbRegion_create $block engine_$index]
    $region setRegionType INCLUSIVE
    set top [expr {[$core yMax] - $index * $band}]
    odb::dbBox_create $region [expr {[$core xMin] + [ord::microns_to_dbu $west_strip]}] [expr {$top - $band}] \
        [expr {[$core xMax] - [ord::microns_to_dbu $east_strip]}] $top
    set group [odb::dbGroup_create $region engine_$index]
    foreach inst $members {
        $group addInst $inst
    }
}
puts "floorplan: [dict size $engines] engine fences of [format %.1f [ord::dbu_to_microns $band]] um"

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
