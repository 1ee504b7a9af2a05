set flat_load_only 1
source [file join [file dirname [info script]] flat_timing.tcl]

set clock core_clk
set insertion_limit 595.0
set partition_skew_limit 80.0
set slice_skew_limit 100.0
# The budgets of the plan (Clocking). The bank's was 310 ps, its own routed tree's latest arrival from an ideal edge
# at its pin, and the top's 285 ps. Flat at SS in run r20b, the banks driven by a BUFx12 beside their pins took
# 314.8 to 315.4 ps, because the pin's net inside the bank runs 11 ps of wire to the tree's root, and a real
# driver gives it 55 ps of slew there. The bank's budget is 320 ps from a driver beside its pin, and the top's
# 275 ps to the banks' pins and 345 ps to the overflow's, so that the sums stay as they were.
set partition_budgets {dir_bank 320.0 dir_overflow 260.0}
set pin_budgets {dir_bank 275.0 dir_overflow 345.0}

# SINKS
# Every register and SRAM clock pin must be reached by one of the two clocks.
set sinks [all_registers -clock_pins -clock $clock]
set clocked {}
foreach pin [concat $sinks [all_registers -clock_pins -clock ring_clk]] {
    dict set clocked [get_full_name $pin] 1
}
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {![dict exists $clocked [get_full_name $pin]]} {
        lappend unclocked [get_full_name $pin]
    }
}
if {[llength $unclocked]} {
    fail "[llength $unclocked] register clock pins are reached by neither clock, among them [lrange $unclocked 0 4]"
}

# ARRIVALS
# The insertion is judged on the late arrival. Skew and the budgets are judged midway between the early and
# late arrivals, where the derates cancel, because the budgets leave the derates to the insertion limit.
set partitions {}
foreach instance [get_cells -filter "is_hierarchical == 1" *] {
    lappend partitions [get_full_name $instance] [get_property $instance ref_name]
}

proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
        fail "no $::clock arrival at [get_full_name $pin]"
    }
    return [list $early $late [expr {($early + $late) / 2.0}]]
}

set listing [open $reports/flat_clock_arrivals_$corner.txt w]
puts $listing [format "%-10s %-6s %9s %9s  %s" group kind early late pin]
set groups {}
foreach pin $sinks {
    set name [get_full_name $pin]
    set group top
    dict for {instance module} $partitions {
        if {[string match "$instance/*" $name]} {
            set group $instance
            break
        }
    }
    set kind [expr {[string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]] ? "sram" : "flop"}]
    lassign [arrival $pin] early late middle
    dict lappend groups $group [list $kind $early $late $middle]
    puts $listing [format "%-10s %-6s %9.1f %9.1f  %s" $group $kind $early $late $name]
}
close $listing

# Loads of the partition's clock port net inside the partition, which stand for its clock pin.
proc pin_arrivals {instance} {
    set arrivals {}
    foreach pin [get_pins -of_objects [get_nets $instance/$::clock]] {
        if {[get_property [get_cells -of_objects $pin] is_hierarchical]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend arrivals [list pin {*}[arrival $pin]]
        }
    }
    if {![llength $arrivals]} {
        fail "nothing inside $instance is clocked from its $::clock pin"
    }
    return $arrivals
}

proc column {rows index function} {
    return [tcl::mathfunc::$function {*}[lmap row $rows {lindex $row $index}]]
}

proc table_row {label rows} {
    if {![llength $rows]} {
        return [format "  %-22s %6d" $label 0]
    }
    set figures {}
    foreach index {1 2 3} {
        lappend figures [column $rows $index min] [column $rows $index max]
    }
    return [format "  %-22s %6d %10.1f %10.1f %10.1f %10.1f %10.1f %10.1f" $label [llength $rows] {*}$figures]
}

proc table_head {title} {
    puts ""
    puts $title
    puts [format "  %-22s %6s %10s %10s %10s %10s %10s %10s" point pins "early min" "early max" "late min" "late max" \
        "mid min" "mid max"]
}

# TABLES
puts ""
puts "$clock arrival at the $corner corner, ps from the slice's $clock pin"
set results {}
dict for {instance module} $partitions {
    set instance_sinks [dict get $groups $instance]
    set pins [pin_arrivals $instance]
    table_head "$instance ($module)"
    puts [table_row "clock pin (its loads)" $pins]
    puts [table_row "flip-flops" [lsearch -all -inline -index 0 $instance_sinks flop]]
    puts [table_row "SRAM clock pins" [lsearch -all -inline -index 0 $instance_sinks sram]]
    puts [table_row "all sinks" $instance_sinks]
    set latency [expr {[column $instance_sinks 3 max] - [column $pins 3 min]}]
    set skew [expr {[column $instance_sinks 3 max] - [column $instance_sinks 3 min]}]
    puts [format "  latency from the clock pin %.1f, skew %.1f" $latency $skew]
    lappend results [list "partition latency, $instance" $latency [dict get $partition_budgets $module]]
    lappend results [list "skew in $instance" $skew $partition_skew_limit]
    lappend results [list "top latency to the $instance clock pin" [column $pins 3 max] [dict get $pin_budgets $module]]
}

set top_sinks [dict get $groups top]
table_head "top ($top)"
puts [table_row "flip-flops" [lsearch -all -inline -index 0 $top_sinks flop]]
puts [table_row "SRAM clock pins" [lsearch -all -inline -index 0 $top_sinks sram]]
puts [format "  skew %.1f" [expr {[column $top_sinks 3 max] - [column $top_sinks 3 min]}]]

set all_sinks [concat {*}[dict values $groups]]
table_head "slice ($top)"
puts [table_row "all sinks" $all_sinks]
lappend results [list "insertion, late arrival" [column $all_sinks 2 max] $insertion_limit]
lappend results [list "skew across the slice" [expr {[column $all_sinks 3 max] - [column $all_sinks 3 min]}] \
    $slice_skew_limit]

# SUMMARY
puts ""
puts "SUMMARY $clock at the $corner corner"
puts [format "%-46s %10s %10s  %s" check ps limit result]
set failures {}
foreach result $results {
    lassign $result label figure limit
    set verdict [expr {$figure <= $limit ? "PASS" : "FAIL"}]
    if {$verdict eq "FAIL"} {
        lappend failures $label
    }
    puts [format "%-46s %10.1f %10.1f  %s" $label $figure $limit $verdict]
}
puts "arrivals of every sink: $reports/flat_clock_arrivals_$corner.txt"
puts ""
if {[llength $failures]} {
    set failures [list "[llength $failures] of [llength $results] clock checks at the $corner corner"]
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
puts "PASS clock checks at the $corner corner"
