# Setup and hold of ECO 1's own paths, flat: the top with every tile copy, as scripts/flat_timing.tcl
# reads them. The patch's paths are those that end at or start from the registers whose fan-in
# the patch changed (u_exchange.error_count and u_slicer.nearest in every engine of every tile).
# Their cones and repair buffers lie between such registers. Aims from the ECO's plan: at least
# SETUP_MIN ps of setup at SS and HOLD_MIN ps of hold at FF.
set platform $::env(FLOW_HOME)/platforms/asap7
set mode $::env(MODE)
set setup_min $::env(SETUP_MIN)
set hold_min $::env(HOLD_MIN)

# CORNERS
define_corners slow fast
foreach {corner suffix} {slow SS fast FF} {
    foreach flavor {L R SL} {
        foreach file [list \
            INVBUF_${flavor}VT_${suffix}_nldm_220122.lib.gz \
            SIMPLE_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            AO_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            OA_${flavor}VT_${suffix}_nldm_211120.lib.gz \
            SEQ_${flavor}VT_${suffix}_nldm_220123.lib] {
            read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_$file
        }
    }
}

# NETLISTS AND PARASITICS
read_verilog $::env(TILE_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design mlse_top
read_spef $::env(TOP_SPEF)
set tiles [get_cells -filter "ref_name == mlse_tile" *]
if {[llength $tiles] != 8} {
    error "patch paths: [llength $tiles] tile instances, 8 expected"
}
foreach tile $tiles {
    read_spef -path [get_full_name $tile] $::env(TILE_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# THE PATCH'S REGISTERS
set registers {}
foreach pattern {*u_exchange.error_count* *u_slicer.nearest*} {
    foreach cell [get_cells -hierarchical $pattern] {
        if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
            lappend registers $cell
        }
    }
}
set expected [expr {8 * $::env(REGISTERS_PER_TILE)}]
if {[llength $registers] != $expected} {
    error "patch paths: [llength $registers] registers found, $expected expected"
}
puts "patch paths: $mode, [llength $registers] registers of the patch in 8 tiles"

set failures {}
proc judge {ok text} {
    global failures
    puts "[expr {$ok ? "pass" : "FAIL"}]  $text"
    if {!$ok} {
        lappend failures $text
    }
}

# Worst slack of the paths that one option selects, in ps, with the path's ends.
proc worst {delay corner option} {
    global registers
    with_output_to_variable text {
        report_checks -path_delay $delay -scenes $corner $option $registers -format end -digits 1
    }
    set rows [regexp -all -inline -line {^(\S+)\s+\(\S+\)\s+-?[0-9.]+\s+-?[0-9.]+\s+(-?[0-9]+\.[0-9]+)} $text]
    if {![llength $rows]} {
        error "patch paths: no $delay path $option the patch's registers at $corner"
    }
    set best ""
    foreach {match endpoint slack} $rows {
        if {$best eq "" || $slack < [lindex $best 0]} {
            set best [list $slack $endpoint]
        }
    }
    return $best
}

foreach {delay corner limit what} [list max slow $setup_min setup min fast $hold_min hold] {
    foreach {option words} {-to "into" -from "out of"} {
        lassign [worst $delay $corner $option] slack endpoint
        judge [expr {$slack >= $limit}] [format "%s %s %s of paths %s the patch's registers: %.1f ps (at least %.0f), at %s" \
            $mode $corner $what $words $slack $limit $endpoint]
    }
}

if {[llength $failures]} {
    error "patch paths: [llength $failures] failed"
}
puts "patch paths: all passed"
