set top ""
set out ""
set sdc ""
set blackboxes {}
set kept {}
set flavors {L R}
set threads 8
set by_unit 0
set sources {}
for {set i 0} {$i < [llength $argv]} {incr i} {
    set word [lindex $argv $i]
    switch -- $word {
        -top      { set top [lindex $argv [incr i]] }
        -out      { set out [lindex $argv [incr i]] }
        -sdc      { set sdc [lindex $argv [incr i]] }
        -blackbox { lappend blackboxes [lindex $argv [incr i]] }
        -keep     { lappend kept [lindex $argv [incr i]] }
        -vt       { set flavors [lindex $argv [incr i]] }
        -threads  { set threads [lindex $argv [incr i]] }
        -units    { set by_unit 1 }
        default   { lappend sources $word }
    }
}
if {$top eq "" || $out eq "" || $sdc eq "" || ![llength $sources]} {
    error "synth.tcl: -top, -out, -sdc and the sources are required"
}
file mkdir $out
set_thread_count $threads

# SLOW CORNER LIBRARIES
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor $flavors {
    read_liberty [list \
        $lib_dir/asap7sc7p5t_INVBUF_${flavor}VT_SS_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${flavor}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_AO_${flavor}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${flavor}VT_SS_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${flavor}VT_SS_nldm_220123.lib]
}

# CELLS
# Every flop must have a scan twin for the swap after the floorplan, so the QN flops stay and
# DFFHQx4, the negative-edge, set-reset and latch cells go. The scan flops are placed by the
# swap itself. The smallest cells are barred because their pins are hard to reach.
set_dont_use {DFFHQx4* DFFLQ* DFFASR* DHL* DLL* SDF* *x1p*_ASAP7* *xp*_ASAP7*}
set first_flavor [lindex $flavors 0]
set_tie_cells -high [list TIEHIx1_ASAP7_75t_$first_flavor H] -low [list TIELOx1_ASAP7_75t_$first_flavor L]

# CLOCK GATE CELL
# The clock_gate wrapper is a latch and an AND gate in the RTL. Synthesis reads a version of it
# that instantiates the kit's ICG, whose test enable takes the wrapper's test_enable.
set gate_file $out/clock_gate_cell.v
set handle [open $gate_file w]
puts $handle "module clock_gate (input clk, input enable, input test_enable, output gated_clk);"
puts $handle "  ICGx1_ASAP7_75t_$first_flavor u_icg (.CLK(clk), .ENA(enable), .SE(test_enable), .GCLK(gated_clk));"
puts $handle "endmodule"
close $handle
set rtl {}
foreach source $sources {
    if {[file tail $source] eq "clock_gate.sv"} {
        lappend rtl $gate_file
    } else {
        lappend rtl $source
    }
}

# DESIGN
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
if {$by_unit} {
    set_keep_hierarchy -all
} elseif {[llength $kept]} {
    set_keep_hierarchy {*}$kept
}
set read_options [list -top $top]
foreach box $blackboxes {
    lappend read_options -blackbox $box
}
read_rtl {*}$read_options {*}$rtl
read_sdc -read_dir /opt/signoff $sdc

# BUILD
# Port budgets count from the mean clock arrival at the registers, so the estimate adds no
# tree latency to the port paths.
set_layout_estimate -figures {latency 0}
synthesize -stages $out/stages

# RESULTS
report_results > $out/synth_results.txt
report_cell_usage > $out/synth_cells.txt
report_checks -path_count 20 -group_path_count 20 > $out/synth_timing.txt
write_register_record $out/synth_registers.tsv
write_netlist -flat -paths $out/synth.v
