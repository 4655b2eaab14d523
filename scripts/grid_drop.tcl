# Static drop of the top's grid alone, with every tile at its virus power and the bumps as the
# only feeds, before any cell of the top is placed. Run in OpenROAD on the grid stage's DEF.
set platform $::env(FLOW_HOME)/platforms/asap7
set net_name $::env(NET)
set tile_watts [expr {$::env(TILE_MW) / 1000.0}]

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
read_lef $::env(TILE_LEF)
read_def $::env(GRID_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SHEET AND CUT RESISTANCES
# The platform's wire resistances per um times each layer's least width, in ohms. The LEF gives
# none, and the platform none for M8 and M9, which take M7's.
foreach {layer ohms} {M1 1.268 M2 0.832 M3 0.654 M4 0.487 M5 0.463 M6 0.38 M7 0.401 M8 0.401 M9 0.401
                      V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3} {
    [$tech findLayer $layer] setResistance $ohms
}

# LOADS
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
foreach inst [$block getInsts] {
    set watts [expr {[[$inst getMaster] getName] eq "mlse_tile" ? $tile_watts : 0.0}]
    psm::set_inst_power $inst [sta::cmd_scene] $watts
}

# BUMP FEEDS
# The net's pins become plain wires, and a pin of 2 x 2 um on M9 stands at each bump point of
# the net, so that the solver feeds the grid there alone.
set net [$block findNet $net_name]
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] {
    foreach pin [$port getBPins] {
        foreach box [$pin getBoxes] {
            odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
        }
        odb::dbBPin_destroy $pin
    }
}
set text [read [open $::env(BUMPS)]]
regexp "$net_name = \\\[(.*?)\\n\\\]" $text -> body
set pin [odb::dbBPin_create [lindex [$net getBTerms] 0]]
set points 0
foreach {match layer x y} [regexp -all -inline {\["(\w+)", ([0-9.]+), ([0-9.]+)\]} $body] {
    set x [ord::microns_to_dbu $x]
    set y [ord::microns_to_dbu $y]
    odb::dbBox_create $pin [$tech findLayer $layer] [expr {$x - 1000}] [expr {$y - 1000}] [expr {$x + 1000}] [expr {$y + 1000}]
    incr points
}
if {!$points} {
    error "grid drop: no $net_name bump points in $::env(BUMPS)"
}
$pin setPlacementStatus FIRM
puts "grid drop: $net_name fed at $points bump points, tiles at $::env(TILE_MW) mW"

analyze_power_grid -net $net_name -voltage_file $::env(OUT)
