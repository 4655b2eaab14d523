# Settings of the router's own, sourced by stage scripts that look for them.

# SETUP REPAIR EFFORT
# By default the repair stops once a step buys 1% of the period for more than 1.2% of cell
# area. The top's strips are mostly empty, so a step may cost up to 20%.
proc repair_setup_effort {} {
    set_opt_config -area_per_period 20
}
