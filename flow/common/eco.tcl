# ECO on the routed database, in place of the fill stage: timing and slew repair with the extracted parasitics, a
# buffer of its own for each clock sink far from its leaf driver, and a new global and detailed route of every
# signal net.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set block [ord::get_db_block]

# STARTING POINT
# The routed wires are extracted so that repair sees the slack that sign-off sees.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/eco_start.spef
read_spef $::env(RESULTS_DIR)/eco_start.spef
set_propagated_clock [all_clocks]
report_worst_slack -max
report_worst_slack -min
report_tns

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}

remove_fillers

# FAR CLOCK SINKS
# A clock sink more than ECO_CLOCK_REACH um from its leaf driver gets a buffer beside the driver, so that the long
# wire hangs on a driver of its own and the rest of the leaf keeps a short net.
set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set split 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        }
    }
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far $iterm
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set name "eco_clock_[incr split]"
    set inst [odb::dbInst_create $block $clock_buffer $name]
    set far_net [odb::dbNet_create $block "${name}_net"]
    $far_net setSigType CLOCK
    $inst setLocation [expr {int($driver_x)}] [expr {int($driver_y)}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $far_net
        }
    }
    foreach iterm $far {
        $iterm connect $far_net
    }
    utl::info FLW 961 "[$net getName]: [llength $far] far sinks moved behind $name"
}
global_connect

# REPAIR
# Slew repair keeps SLEW_MARGIN percent below the limit, as the flow's repair does: after a full route the slews
# move by a few picoseconds (run r12: one overflow pin 0.9 ps over the 0.32 ns limit after an ECO without it).
# The flow's list of cells not to use holds here too. Without it, the slice's ECO of run r13 repeated long wires with
# HB1xp67 delay cells (0.51 ns of slew, -295.7 ps of setup after the route).
set_dont_use $::env(DONT_USE_CELLS)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose

# ROUTING
# Every signal net loses its wires and is routed again, from a new global route of the repaired placement. In run
# r11 only the nets of new, resized or moved instances were routed again, after an incremental global route: the
# detailed router then took the other nets' wires as obstacles without guides, and its first iteration diverged
# (619,166 violations at 30%). The count of touched nets is reported for the record.
set touched {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] [$inst getLocation]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
}
utl::info FLW 962 "[dict size $touched] nets touched by the ECO"
set unrouted 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
        incr unrouted
    }
}
utl::info FLW 963 "$unrouted nets routed again"
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
