set site_width 0.054
set row_height 0.270

# STRIPS
# The strips are sized from the synthesized area of the top's units, with every flop counted
# as its scan twin: 858 um2 for smp_in and win_dist, 1,285 um2 for llr_reasm and cnt_bank, and
# 230 um2 for ahb_regs, cfg_cdc and the lane reset synchronizer. At 58% and with as much again
# for the buffers of the lanes that turn into the rows, the west and east strips need 7.1 um
# and 10.6 um along the 419 um of the tile rows. Both get 10.8 um, two pitches of the M7 straps.
# The south strip needs 4 um under the first column alone, but it carries the clock trunk
# along its whole length and gets 10.8 um as well.
set west_strip 10.8
set east_strip 10.8
set south_strip 10.8

# CHANNELS
# A tile must sit on the site grid and keep its pins on the routing tracks of the top, or the
# macro placer shifts it. Both grids meet every 0.432 um across and every 2.16 um up, and the
# mirrored north row, 761.6 rows high, lands on its tracks only 1.08 um above such a line.
# The channels nearest 8 um that allow this are 8.208 um between columns and 7.128 um between
# the rows.
set column_channel 8.208
set row_channel 7.128

# HALO
# No cell, rail or strap of the top comes within 0.54 um of a tile, which keeps the lane pins
# on the tile edges free to reach.
set halo 0.54

# TILE GRID
set tile [[ord::get_db] findMaster mlse_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_strip + $column * ($tile_width + $column_channel)}]
}
set row_y [list $south_strip [expr {$south_strip + $tile_height + $row_channel}]]
set tiles_top [expr {[lindex $row_y 1] + $tile_height}]
