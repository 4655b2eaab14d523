source [file dirname [info script]]/../common.tcl
read_liberty $::env(TILE_LIB)

# NETLIST
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(TILE_LEF)
read_verilog $::env(NETLIST)
link_design mlse_top
read_sdc $::env(SDC)

source [file dirname [info script]]/sizes.tcl

# OUTLINE
set die_width [expr {$west_strip + 4 * $tile_width + 3 * $column_channel + $east_strip}]
set die_width [expr {round($die_width * 1000) / 1000.0}]
set rows [expr {int(ceil(($south_strip + 2 * $tile_height + $row_channel) / $row_height - 1e-6))}]
set die_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform/openRoad/make_tracks.tcl
puts [format "floorplan: die %.3f x %.3f um, %d rows, tile %.3f x %.3f um, channels %.3f and %.3f um" \
    $die_width $die_height $rows $tile_width $tile_height $column_channel $row_channel]

# ROUTING LAYERS
set_routing_layers -signal M2-M7 -clock M2-M7

write_db $results/1_floorplan.odb
write_def $results/1_floorplan.def
