set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_def $::env(DEF)

# Cells and pins with the M7 straps, which are the tile's supply pins. The other layers hide
# the placement.
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 V1 V2 V3 V4 V5 V6 V7} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
lappend options -display_option {Misc/Instances/Blockages false}
save_image -width 500 {*}$options $::env(IMAGE)
