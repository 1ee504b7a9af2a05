source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "6_1_fill"}]
load_design $input.odb $input.sdc
set spef $::env(ESTIMATE_CHECK_SPEF)
if {![file readable $spef]} {
    utl::error FLW 981 "extracted parasitics $spef not found"
}
set out $::env(REPORTS_DIR)/estimate_check
file mkdir $out

# ESTIMATE
# ESTIMATE_BY=placement times every net as a second ECO round does, and the capacitance scale of each estimate
# applies as in eco.tcl.
set by_placement [expr {[info exists ::env(ESTIMATE_BY)] && $::env(ESTIMATE_BY) eq "placement"}]
set scale_name [expr {$by_placement ? "ECO_PLACEMENT_CAP_SCALE" : "ECO_WIRE_CAP_SCALE"}]
set scale [expr {[info exists ::env($scale_name)] ? $::env($scale_name) : 1.0}]
if {$scale != 1.0} {
    rename set_layer_rc check_set_layer_rc
    rename set_wire_rc check_set_wire_rc
    proc check_scaled_rc {command arguments} {
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
            lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $::scale}]
        }
        $command {*}$arguments
    }
    proc set_layer_rc {args} {
        check_scaled_rc check_set_layer_rc $args
    }
    proc set_wire_rc {args} {
        check_scaled_rc check_set_wire_rc $args
    }
    source $::env(LAYER_PARASITICS_FILE)
}
if {$by_placement} {
    estimate_parasitics -placement
} else {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
    estimate_parasitics -global_routing
}
set_propagated_clock [all_clocks]
set scene [sta::cmd_scene]

proc write_caps {file} {
    set channel [open $file w]
    foreach net [get_nets -hierarchical *] {
        if {[llength [get_pins -quiet -of_objects $net]] < 2} {
            continue
        }
        puts $channel "[get_full_name $net] [$net wire_capacitance $::scene max]"
    }
    close $channel
}
proc write_paths {file} {
    report_checks -path_delay max -group_path_count 400 -endpoint_path_count 1 -fields {input_pin net cap} \
        -digits 4 > $file
}
# NETS AND PATHS
puts "estimate [expr {$by_placement ? {by placement} : {by global route}}], $scale_name $scale"
write_caps $out/cap_estimate.txt
write_paths $out/paths_estimate.rpt
read_spef $spef
write_caps $out/cap_extracted.txt
write_paths $out/paths_extracted.rpt
utl::info FLW 982 "estimate and extraction written to $out"
