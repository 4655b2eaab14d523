source [file dirname [info script]]/../common.tcl
read_db $results/3_pins.odb

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_width [ord::dbu_to_microns [$core dx]]

# TAPS
# A tap every 25 um keeps every cell well within the kit's 30 um reach along both wells.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# GRID
# Rails on M1 and M2 under the rows, straps on M5 and M6 every 5.4 um, and M7 straps every
# 10.8 um that are the tile's power pins. In each engine band the window buffer sits at the
# west, by the lane inputs, and the register-exchange array east of the metrics, from about
# 40% to 90% of the width. Stacked north to south, the arrays form one column that carries
# most of the current, so that column gets a second set of M5 and M7 straps halfway between
# the first.
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

set m5_pitch 5.4
set m5_offset 0.3
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

set m7_pitch 10.8
set m7_offset 2.7
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch $m7_pitch -offset $m7_offset

set dense_start [expr {0.4 * $core_width}]
set dense_width [expr {0.5 * $core_width}]
set first [expr {int(ceil(($dense_start - $m5_offset) / $m5_pitch))}]
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$m5_offset + ($first + 0.5) * $m5_pitch}] \
    -number_of_straps [expr {int($dense_width / $m5_pitch)}]
set first [expr {int(ceil(($dense_start - $m7_offset) / $m7_pitch))}]
add_pdn_stripe -grid core -layer M7 -width 0.288 -spacing 0.352 -pitch $m7_pitch \
    -offset [expr {$m7_offset + ($first + 0.5) * $m7_pitch}] \
    -number_of_straps [expr {int($dense_width / $m7_pitch)}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# The default M6 to M7 via array puts cuts 34 nm apart against the kit's 45 nm rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $results/4_grid.odb
write_def $results/4_grid.def
