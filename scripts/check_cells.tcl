set passed 0
set failed 0

proc result {ok name detail} {
    global passed failed
    if {$ok} {
        incr passed
        puts "PASS $name: $detail"
    } else {
        incr failed
        puts "FAIL $name: $detail"
    }
}

# LEVEL TARGETS
set hold_limit 10.0
set slvt_limit 35.0

proc run_checks {} {
    global hold_limit slvt_limit
    set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/6_final.odb"}]
    if {![file exists $odb]} {
        error "no database at $odb"
    }
    read_db $odb
    set block [ord::get_db_block]

    # STANDARD CELLS
    # Taps, fill, decaps and antenna diodes carry no logic and stay out of both shares, as do the SRAMs and
    # partitions. Repair names every hold buffer that it inserts hold<N>, and the slice's last ECO round
    # (slice_eco_fix.tcl) its own eco_fix_hold_<N>.
    set cells 0
    set area 0.0
    set vt_counts [dict create L 0 R 0 SL 0]
    set hold_cells 0
    set hold_area 0.0
    set hold_masters [dict create]
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isCore] || [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        set cell_area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
        incr cells
        set area [expr {$area + $cell_area}]

        if {[regexp {_(L|R|SL)$} [$master getName] -> vt]} {
            dict incr vt_counts $vt
        } else {
            dict incr vt_counts other
        }

        if {[regexp {^(hold[0-9]+|eco_fix_hold_[0-9_]+)$} [$inst getName]]} {
            incr hold_cells
            set hold_area [expr {$hold_area + $cell_area}]
            dict incr hold_masters [$master getName]
        }
    }
    set mix [join [lmap {vt count} $vt_counts {string cat "$vt $count"}] {, }]
    result [expr {$cells > 0}] cells \
        [format "%d standard cells of %.1f um2 without taps, fill, decaps and antenna diodes (%s)" $cells $area $mix]
    if {$cells == 0} {
        return
    }

    # HOLD BUFFERS
    set hold_share [expr {100.0 * $hold_area / $area}]
    set detail [format "%d buffers of %.1f um2, %.2f%% of the cell area (under %.0f%%)" \
        $hold_cells $hold_area $hold_share $hold_limit]
    dict for {name count} $hold_masters {
        append detail ", $count $name"
    }
    result [expr {$hold_share < $hold_limit}] "hold buffers" $detail

    # A flow log that reports hold buffers where the database has none means the names have changed.
    set logged 0
    if {![info exists ::env(CHECK_ODB)] && [info exists ::env(LOG_DIR)]} {
        foreach log [glob -nocomplain -directory $::env(LOG_DIR) {[456]_*.log}] {
            set handle [open $log]
            foreach {line count} [regexp -all -inline -line {Inserted (\d+) hold buffers} [read $handle]] {
                incr logged $count
            }
            close $handle
        }
        result [expr {$hold_cells > 0 || $logged == 0}] "hold buffer names" \
            "$logged inserted by the flow's logs, $hold_cells named hold<N> in the database"
    }

    # THRESHOLD VOLTAGE
    set slvt [dict get $vt_counts SL]
    set slvt_share [expr {100.0 * $slvt / $cells}]
    result [expr {$slvt_share <= $slvt_limit}] slvt \
        [format "%d of %d cells, %.2f%% (at most %.0f%%)" $slvt $cells $slvt_share $slvt_limit]
}

if {[catch run_checks message]} {
    puts "FAIL check_cells: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
