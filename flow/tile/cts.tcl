source [file dirname [info script]]/corners.tcl
read_db $results/7_placed.odb
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M6 -clock M2-M6

# CLOCK TREE
# The platform prices clock wire at 51 ohm/um, while the tree is routed mostly on M5 at 19, so
# the tree is estimated on M5. The skew bound keeps the builder from spending skew on setup,
# because the port registers must stay within 30 ps of the mean arrival.
# The tree is built of SLVT buffers, which take about 40% less delay than RVT at SS. With the
# builder's own choice of RVT buffers the tree took 345 ps, behind a trunk of about 355 ps at
# the top, against an insertion limit of 595 ps.
set_wire_rc -clock -layer M5
set tree_buffers [lmap size {4 6f 8 12f 16f 24} {expr {"BUFx${size}_ASAP7_75t_SL"}}]
unset_dont_use [get_lib_cells $tree_buffers]
clock_tree_synthesis -max_skew 30 -sink_clustering_size 24 -sink_clustering_max_diameter 40 \
    -buf_list $tree_buffers -root_buf BUFx24_ASAP7_75t_SL
set_dont_use [get_lib_cells $tree_buffers]
report_clock_skew -digits 1

# PORT BUDGETS AFTER THE TREE
# The constraints count the port delays from the mean clock arrival once the tree stands.
set ::clock_tree_built 1
read_modes

# REPAIR
# Hold is padded to 6 ps because hold inside the tile reads 4 to 6 ps worse when the top is
# timed flat.
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 5
repair_timing -hold -hold_margin 6

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

# TIMING
estimate_parasitics -placement
report_corner_slacks
report_tns -digits 1
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $results/8_cts_setup.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $results/8_cts_hold.rpt
report_clock_skew -digits 1
puts [format "mean clock arrival at SS: %.1f ps" [mean_clock_arrival lane_clk slow]]
report_design_area

write_db $results/8_cts.odb
write_def $results/8_cts.def
