set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(DEF)

# Signal wires on M2 to M6 over the cells, without the supply grid, fill and names.
set options {}
foreach layer {M1 M7 M8 M9 V1 V6 V7 V8} {
    lappend options -display_option [list "Layers/$layer" false]
}
lappend options -display_option {Nets/Power false}
lappend options -display_option {Nets/Ground false}
lappend options -display_option {Instances/Physical/* false}
lappend options -display_option {Misc/Instances/Names false}
lappend options -display_option {Misc/Instances/Pins false}
save_image -width 500 {*}$options $::env(IMAGE)
