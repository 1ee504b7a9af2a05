# ECO, last round on the slice: the few hold and pin capacitance misses that the repair rounds leave, mended cell by
# cell on the routed database of the round before (6_1_fill), with every other wire kept as routed.
#
# Why a round of its own: each repair round (eco.tcl) routes every signal net again on its guides, and that moves
# short paths by up to 16 ps at FF. Run r22's second round ended its hold repair at +10.0 ps on its estimate, and
# the routed result missed hold by 5.8 ps at 5 endpoints (the worst two scan paths from a flip-flop's QN straight
# into the next one's SI), and one AOI21x1 exceeded its capacitance limit by 0.47 fF. A third repair round with
# only the touched nets routed again stopped in repair_design (RSZ-3006), on a load that its guard for nets with
# broken guides holds dont_touch. Here nothing is held dont_touch, each hold miss gets buffers at its endpoint, and
# only the nets of the cells that change are routed again.
#
# ECO_FIX_HOLD_MARGIN (ps, the SDC's unit) is the hold slack that each endpoint is brought to at FF on the
# extracted wires, and ECO_FIX_SETUP_GUARD (ps) the setup slack that an endpoint must keep to get a hold buffer.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set hold_margin [expr {[info exists ::env(ECO_FIX_HOLD_MARGIN)] ? $::env(ECO_FIX_HOLD_MARGIN) : 6}]
set setup_guard [expr {[info exists ::env(ECO_FIX_SETUP_GUARD)] ? $::env(ECO_FIX_SETUP_GUARD) : 40}]
# The hold buffer is the slowest buffer that the flow may use.
set hold_cell [expr {[info exists ::env(ECO_FIX_HOLD_CELL)] ? $::env(ECO_FIX_HOLD_CELL) : "BUFx2_ASAP7_75t_R"}]
if {[[ord::get_db] findMaster $hold_cell] eq "NULL"} {
    utl::error FLW 990 "ECO fix cell $hold_cell is not in the libraries"
}

remove_fillers
source $::env(FASTROUTE_TCL)
global_route -start_incremental
# The extraction of the round before (eco_extract.tcl) is read over an estimate by placement, which then times
# the new cells' short nets. read_spef without -corner annotates every corner (on r22's second round: hold at FF
# -5.80 ps read once, -5.77 ps read for each corner).
estimate_parasitics -placement
read_spef $::env(RESULTS_DIR)/eco_start.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

# CAPACITANCE AND SLEW
# Sign-off extracts the wires itself and read r22's AOI21x1 at 23.51 fF against a limit of 23.04 fF at FF, where
# the flow's timer, on the round's extraction, reads it under the limit. repair_design mends every driver within
# ECO_FIX_CAP_MARGIN percent of its capacitance limit (and the slews, with the flow's SLEW_MARGIN), on the flow's
# list of cells not to use.
set cap_margin [expr {[info exists ::env(ECO_FIX_CAP_MARGIN)] ? $::env(ECO_FIX_CAP_MARGIN) : 5}]
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
set_dont_use $::env(DONT_USE_CELLS)
repair_design -cap_margin $cap_margin -slew_margin $slew_margin

# HOLD
# Each endpoint under the margin at FF gets one buffer ahead of it, beside its pin, and the paths are timed again,
# up to four buffers an endpoint. An endpoint whose setup slack is under the guard is left and reported.
set hold_count 0
set left_alone {}
for {set pass 1} {$pass <= 4} {incr pass} {
    set ends [find_timing_paths -path_delay min -slack_max $hold_margin -group_path_count 1000 -endpoint_path_count 1]
    if {![llength $ends]} {
        break
    }
    # The path ends are read before anything else is timed, since a later search frees them (a segmentation fault
    # in getProperty when they were read one by one between setup queries).
    set rows [lmap end $ends {list [get_full_name [get_property $end endpoint]] [get_property $end slack]}]
    set inserted 0
    foreach row $rows {
        lassign $row name hold
        if {$name in $left_alone} {
            continue
        }
        if {[get_ports -quiet $name] ne ""} {
            lappend left_alone $name
            utl::warn FLW 994 "$name: hold slack $hold ps at a port; left"
            continue
        }
        set pin [get_pins $name]
        set setup [get_property $pin slack_max]
        if {$setup < $setup_guard} {
            lappend left_alone $name
            utl::warn FLW 994 "$name: hold slack $hold ps, setup slack $setup ps under the guard; left"
            continue
        }
        lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
        incr hold_count
        insert_buffer -buffer_cell $hold_cell -load_pins [list $pin] \
            -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
            -buffer_name eco_fix_hold_$hold_count -net_name eco_fix_hold_net_$hold_count
        incr inserted
    }
    utl::info FLW 995 "hold pass $pass: [llength $ends] endpoints under $hold_margin ps, $inserted buffers"
    if {!$inserted} {
        break
    }
}
report_worst_slack -max
report_worst_slack -min

# LEGALIZATION, as in eco.tcl: the cells that are unchanged are locked while the new ones are placed.
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING: the nets of every new or moved cell, and those of the unchanged cells beside them (within 0.5 um), whose
# pins a new cell can take the access points of (DRT-1231 in run r17), lose their wires and are routed again.
set touched [dict create]
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
set reach [ord::microns_to_dbu 0.5]
set neighbours 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller] || $inst in $changed} {
        continue
    }
    set box [$inst getBBox]
    foreach other $changed {
        set near [$other getBBox]
        if {[$box xMax] >= [$near xMin] - $reach && [$box xMin] <= [$near xMax] + $reach
            && [$box yMax] >= [$near yMin] - $reach && [$box yMin] <= [$near yMax] + $reach} {
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                    dict set touched [$net getName] $net
                    grt::add_net_to_route $net
                    incr neighbours
                }
            }
            break
        }
    }
}
set unrouted 0
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 996 "[llength $changed] cells changed, [dict size $touched] nets routed again ($neighbours of neighbours,\
    $unrouted had wires)"
global_route -end_incremental -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/eco_fix_congestion.rpt
detailed_route -output_drc $::env(REPORTS_DIR)/eco_fix_drc.rpt -verbose 1

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
