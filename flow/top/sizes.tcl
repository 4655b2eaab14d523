set site_width 0.054
set row_height 0.270

# STRIPS
# The strips are sized from the synthesized area of the top's units, with every flop counted
# as its scan twin: 858 um2 for smp_in and win_dist, 1,285 um2 for llr_reasm and cnt_bank, and
# 230 um2 for ahb_regs, cfg_cdc and the lane reset synchronizer. At 58% and with as much again
# for the buffers of the lanes that turn into the rows, the west and east strips need 7.1 um
# and 10.6 um along the 420 um of the tile rows, and both round up to 10.8 um. The east strip
# also carries the 502 result lane bits of both rows and the 251 LLR outputs along its length,
# and at 10.8 um and 16.2 um it overflowed in a trial global route by up to 3.7 times. With
# 10.8 um west and 21.6 um east the global route closed almost, but the detailed route left
# over 60,000 violations, nearly all in the middle third of both side strips, where the
# sample and LLR buses converge on their registers under the stacked vias of the M7 straps.
# Both side strips therefore get 10.8 um more. The south strip needs 4 um under the first
# column alone, but it carries the clock trunk along its whole length and gets 10.8 um.
set west_strip 21.6
set east_strip 32.4
set south_strip 10.8

# HALO
# No cell, rail or strap of the top comes within 0.54 um of a tile, which keeps the lane pins
# on the tile edges free to reach.
set halo 0.54

# TILE
set tile [[ord::get_db] findMaster mlse_tile]
set tile_width [ord::dbu_to_microns [$tile getWidth]]
set tile_height [ord::dbu_to_microns [$tile getHeight]]

# CHANNELS
# A tile must sit on the site grid with its pins on the top's routing tracks, or the macro
# placer shifts it. Across, both grids meet every 0.432 um, so the column pitch is the multiple
# of 0.432 um nearest to the tile width and 8 um. Up, the mirrored north row must start on a
# row boundary at which its lane pins land on the M4 tracks (48 nm apart, 12 nm up), and the
# channel between the rows is the width of at most 10 um nearest to 8 um that allows this.
set column_pitch [expr {round(($tile_width + 8.0) / 0.432) * 0.432}]
set column_channel [expr {$column_pitch - $tile_width}]
set south_top [expr {$south_strip + $tile_height}]
set height_nm [expr {round($tile_height * 1000)}]
set row_channel ""
for {set rows [expr {int(ceil($south_top / $row_height))}]} {$rows * $row_height - $south_top <= 10.0} {incr rows} {
    set gap [expr {$rows * $row_height - $south_top}]
    if {($rows * 270 + $height_nm - 24) % 48 == 0 && ($row_channel eq "" || abs($gap - 8.0) < abs($row_channel - 8.0))} {
        set row_channel $gap
    }
}
if {$row_channel eq ""} {
    error "sizes: no channel of at most 10 um puts the north row on its tracks"
}

# TILE GRID
set column_x {}
for {set column 0} {$column < 4} {incr column} {
    lappend column_x [expr {$west_strip + $column * $column_pitch}]
}
set row_y [list $south_strip [expr {$south_top + $row_channel}]]
set tiles_top [expr {[lindex $row_y 1] + $tile_height}]
