set corner $::env(FLAT_CORNER)
set top $::env(FLAT_TOP)
set reports $::env(FLAT_REPORTS)
set with_parasitics [expr {$::env(FLAT_PARASITICS) ne "none"}]
file mkdir $reports

proc fail {message} {
    puts "FAIL $message"
    exit 1
}

# The command's messages are returned to be judged, and printed unless they are a listing.
proc with_messages {command result_name {print 1}} {
    upvar 1 $result_name result
    sta::redirect_string_begin
    set status [catch {uplevel 1 $command} result]
    set messages [sta::redirect_string_end]
    if {$print} {
        puts -nonewline $messages
    }
    if {$status} {
        error $result
    }
    return $messages
}

# INPUTS
set inputs [concat $::env(FLAT_LIBS) $::env(FLAT_NETLISTS) $::env(FLAT_SDC)]
if {$with_parasitics} {
    lappend inputs $::env(FLAT_TOP_SPEF)
    dict for {module spef} $::env(FLAT_PARTITION_SPEFS) {
        lappend inputs $spef
    }
}
foreach input $inputs {
    if {![file readable $input]} {
        fail "missing $input"
    }
}

# LIBRARIES
# The ASAP7 Liberty files put timing groups on some output pins, which OpenSTA ignores with a warning each.
suppress_msg 1212
foreach library $::env(FLAT_LIBS) {
    read_liberty $library
}

# NETLISTS
foreach netlist $::env(FLAT_NETLISTS) {
    read_verilog $netlist
}
set messages [with_messages {link_design -no_black_boxes $top} linked]
if {!$linked || [regexp {not found} $messages]} {
    fail "$top does not link: every cell needs its Liberty cell or a netlist"
}

# PARASITICS
# The top's SPEF is read first. Each partition's port nets are then joined to the top's networks at the
# partition pins, and a later read of the top would replace those networks.
if {$with_parasitics} {
    set messages [with_messages {read_spef $::env(FLAT_TOP_SPEF)} read]
    dict for {module spef} $::env(FLAT_PARTITION_SPEFS) {
        set instances [get_cells -quiet -filter "ref_name == $module" *]
        if {![llength $instances]} {
            fail "no instance of $module in $top"
        }
        foreach instance $instances {
            append messages [with_messages {read_spef -path [get_full_name $instance] $spef} read]
        }
    }
    if {[regexp {Warning} $messages]} {
        fail "the parasitics do not match the netlists"
    }

    # A driver without a net (a tree's dummy load) or alone on its net (an unused SRAM output bit) has no
    # wire and needs none.
    set messages [with_messages {report_parasitic_annotation -report_unannotated} report 0]
    set counts [regexp -all -inline -line {^Found \d+ .*$} $messages]
    if {[llength $counts] != 2} {
        fail "no annotation count from report_parasitic_annotation"
    }
    puts [join $counts \n]
    set listed 0
    set unannotated {}
    foreach line [split $messages \n] {
        if {![regexp {^ (\S+)$} $line -> name]} {
            continue
        }
        incr listed
        set net [get_nets -quiet -of_objects [get_pins $name]]
        if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] > 1} {
            lappend unannotated $name
        }
    }
    if {[llength $unannotated]} {
        fail "[llength $unannotated] nets with loads are not annotated, among them [lrange $unannotated 0 4]"
    }
    puts "every net with a load is annotated, and $listed drivers without a load have no wire"
}

# CONSTRAINTS
# The clocks are propagated through the built trees, and the port budgets count from the mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(FLAT_SDC)
set_propagated_clock [all_clocks]

if {[info exists flat_load_only]} {
    return
}

# SLACK
# Setup is judged at the slow corner and hold at the fast one.
set check [dict get {slow max fast min} $corner]
set kind [dict get {max setup min hold} $check]
set paths $reports/flat_${kind}_$corner.rpt
report_checks -path_delay $check -group_path_count 50 -format full_clock_expanded \
    -fields {slew capacitance fanout} -digits 1 > $paths
report_checks -path_delay $check -group_path_count 3 -format full_clock -digits 1
report_checks -path_delay $check -group_path_count 1000 -format end -digits 1 > $reports/flat_${kind}_${corner}_endpoints.rpt

set worst [sta::time_sta_ui [sta::worst_slack_cmd $check]]
set total [sta::time_sta_ui [sta::total_negative_slack_cmd $check]]
set violations [sta::endpoint_violation_count $check]

# PARTITION BOUNDARIES
# Worst slack at the cells on each partition's port nets inside it: the loads of its inputs and the drivers
# of its outputs.
puts ""
puts [format "%-12s %14s %14s" "instance" "inputs (ps)" "outputs (ps)"]
foreach instance [get_cells -filter "is_hierarchical == 1" *] {
    set name [get_full_name $instance]
    set worst_at {input {} output {}}
    foreach port [get_pins $name/*] {
        set direction [get_property $port direction]
        set net [get_nets -quiet $name/[get_property $port name]]
        if {![llength $net]} {
            continue
        }
        foreach pin [get_pins -of_objects $net] {
            if {[get_property [get_cells -of_objects $pin] is_hierarchical]
                || [get_property $pin direction] ne $direction} {
                continue
            }
            set slack [get_property $pin slack_$check]
            if {[string is double -strict $slack] && abs($slack) < 1e6} {
                dict lappend worst_at $direction $slack
            }
        }
    }
    set row {}
    foreach direction {input output} {
        set slacks [dict get $worst_at $direction]
        lappend row [expr {[llength $slacks] ? [format %.1f [tcl::mathfunc::min {*}$slacks]] : "none"}]
    }
    puts [format "%-12s %14s %14s" $name {*}$row]
}

# VERDICT
puts ""
puts [format "%s at the %s corner: worst slack %.1f ps, total negative slack %.1f ps, %d failing endpoints" \
    $kind $corner $worst $total $violations]
puts "paths: $paths"
set failures {}
if {$violations} {
    lappend failures "$kind at the $corner corner"
}
if {!$with_parasitics} {
    lappend failures "no parasitics"
}
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "PASS $kind at the $corner corner"
