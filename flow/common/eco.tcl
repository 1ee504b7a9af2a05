# ECO on the routed database, in place of the fill stage: timing and slew repair with the extracted parasitics, a
# buffer of its own for each clock sink far from its leaf driver, and a new route. ECO_REROUTE chooses the route:
#   all      every signal net loses its wires and is routed again from a new global route (every level);
#   touched  only the nets of new and resized instances and of their neighbours are routed again, on incremental
#            guides, and every other wire stays as routed;
#   guides   the nets of new and resized instances get incremental guides, every other net keeps the guides of its
#            first route, and every signal net loses its wires and is routed again on those guides.
# ECO_INPUT names the routed database: 5_route, or 6_1_fill for a second round on the result of the first.
source $::env(SCRIPTS_DIR)/load.tcl
set input [expr {[info exists ::env(ECO_INPUT)] ? $::env(ECO_INPUT) : "5_route"}]
load_design $input.odb $input.sdc
set block [ord::get_db_block]
set reroute [expr {[info exists ::env(ECO_REROUTE)] ? $::env(ECO_REROUTE) : "all"}]
if {$reroute ni {all touched guides}} {
    utl::error FLW 964 "ECO_REROUTE is '$reroute', not all, touched or guides"
}
set incremental [expr {$reroute in {touched guides}}]

remove_fillers

# STARTING POINT
# The routed wires' parasitics come from a session of their own (eco_extract.tcl), so that repair sees the slack
# that sign-off sees. They are read over an estimate, which the repair then keeps up to date on the nets that it
# changes. With the extracted parasitics alone, the slice's repair of run r13 timed those nets with wire load
# models (EST-0027) and read +0.46 ps where the routed result read -74.5 ps. Supply pins are connected only after
# the route, because global_connect in between leaves the estimate inconsistent (EST-0104).
# A second round estimates by placement. The first round's database has guides on every net, but on r18b those of 46
# nets that it changed miss a pin (EST-0026), and the repair stopped on them with RSZ-0074.
# The estimates time long nets lighter than their extraction once routed, so the layers' wire capacitance is scaled
# (LAYER_PARASITICS_FILE read again with the factor): by ECO_WIRE_CAP_SCALE for the estimate by global route and by
# ECO_PLACEMENT_CAP_SCALE for the estimate by placement. make <level>-eco-estimate gives the figures that set them.
set by_route [expr {$incremental && $input eq "5_route"}]
set scale_name [expr {$by_route ? "ECO_WIRE_CAP_SCALE" : "ECO_PLACEMENT_CAP_SCALE"}]
set ::eco_cap_scale [expr {[info exists ::env($scale_name)] ? $::env($scale_name) : 1.0}]
if {$::eco_cap_scale != 1.0} {
    rename set_layer_rc eco_set_layer_rc
    rename set_wire_rc eco_set_wire_rc
    proc eco_scaled_rc {command arguments} {
        set index [lsearch -exact $arguments -capacitance]
        if {$index >= 0} {
            lset arguments [expr {$index + 1}] [expr {[lindex $arguments [expr {$index + 1}]] * $::eco_cap_scale}]
        }
        $command {*}$arguments
    }
    proc set_layer_rc {args} {
        eco_scaled_rc eco_set_layer_rc $args
    }
    proc set_wire_rc {args} {
        eco_scaled_rc eco_set_wire_rc $args
    }
    source $::env(LAYER_PARASITICS_FILE)
    rename set_layer_rc ""
    rename set_wire_rc ""
    rename eco_set_layer_rc set_layer_rc
    rename eco_set_wire_rc set_wire_rc
    utl::info FLW 969 "wire capacitance of the estimates scaled by $::eco_cap_scale ($scale_name)"
}
if {$incremental} {
    source $::env(FASTROUTE_TCL)
    global_route -start_incremental
}

# CLOCK DELAY STAGES
# ECO_REMOVE_CLOCK_BUFFERS names delay stages that the routed tree shows to be too many. Each one's loads move to its
# input net, which is routed again with the touched nets. A name that is not in the database was removed by an
# earlier round. The change comes after the incremental route has begun, which then routes the net again, and
# before the estimates, since a change after them leaves their state inconsistent (EST-0104). Made before the
# incremental route began, the net would keep guides that miss the moved loads.
set bypassed {}
foreach name [expr {[info exists ::env(ECO_REMOVE_CLOCK_BUFFERS)] ? $::env(ECO_REMOVE_CLOCK_BUFFERS) : ""}] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        utl::info FLW 985 "$name is not in the database"
        continue
    }
    set input_net [[$inst findITerm A] getNet]
    set output_net [[$inst findITerm Y] getNet]
    foreach iterm [$output_net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
            $iterm connect $input_net
        }
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
    lappend bypassed $input_net
    utl::info FLW 986 "clock buffer $name removed, its loads moved to [$input_net getName]"
}

# FAR CLOCK SINKS
# A clock sink more than ECO_CLOCK_REACH um from its leaf driver gets a buffer beside the driver, so that the long
# wire hangs on a driver of its own and the rest of the leaf keeps a short net. A leaf with no load within reach is
# left as it is, because a buffer beside its driver would drive the same wire one stage later. A far leaf of the tree
# stage can be such a net, since its buffer stands at the centre of far flops that may lie far apart.
# The split comes after the incremental route has begun and before the estimates, as the removal of delay stages
# does. The router reads the first route's guides before the split, because it reads none while a net has no
# guides (EST-0005).
set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
set leaves {}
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
    set near 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {abs($x - $driver_x) + abs($y - $driver_y) <= $reach} {
            incr near
        } elseif {[regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lappend far $iterm
        }
    }
    if {![llength $far]} {
        continue
    }
    if {!$near} {
        utl::info FLW 960 "[$net getName]: [llength $far] far sinks and no load within reach, not split"
        continue
    }
    lappend leaves [list $net $driver_x $driver_y $far]
}
if {$incremental && [llength $leaves]} {
    grt::have_routes
}
set clock_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
set split_buffers {}
set split_nets {}
foreach leaf $leaves {
    lassign $leaf net driver_x driver_y far
    set name "eco_clock_[expr {[llength $split_buffers] + 1}]"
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
    lappend split_buffers $name
    lappend split_nets $net $far_net
    utl::info FLW 961 "[$net getName]: [llength $far] far sinks moved behind $name"
}

# NETS WITH BROKEN GUIDES
# After a round of the guides mode, some nets have a pin outside their guides (EST-0026 from an estimate by global
# route, 46 nets on r18b and 73 on r19a). The third round (r19b) stopped twice with GRT-0703 in its repair, and ran
# through once these nets and their cells were kept as they are.
if {$incremental && !$by_route} {
    utl::teeStringBegin
    estimate_parasitics -global_routing
    set messages [utl::teeStringEnd]
    set broken [dict create]
    foreach {match name} [regexp -all -inline {EST-0026\] Missing route to pin \S+ in net (\S+)\.} $messages] {
        dict set broken $name 1
    }
    foreach name [dict keys $broken] {
        set net [get_nets -quiet $name]
        if {$net eq ""} {
            utl::error FLW 987 "net $name of EST-0026 not found"
        }
        set_dont_touch $net
        set_dont_touch [get_cells -quiet -of_objects $net]
    }
    utl::info FLW 988 "[dict size $broken] nets with a pin outside their guides kept as they are, with their cells"
}
if {$by_route} {
    estimate_parasitics -global_routing
} else {
    estimate_parasitics -placement
}
read_spef $::env(RESULTS_DIR)/eco_start.spef
set_propagated_clock [all_clocks]
# The extraction still holds the far sinks on their leaf net, and the new nets have no route until the repair's
# incremental route, so the split nets are estimated by placement.
foreach net $split_nets {
    est::estimate_parasitic_net [get_nets [$net getName]]
}
report_worst_slack -max
report_worst_slack -min
report_tns

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
# The split buffers count as new cells, so that they are legalized and their nets are routed again.
foreach name $split_buffers {
    dict unset before $name
}

# REPAIR
# Slew repair keeps SLEW_MARGIN percent below the limit, as the flow's repair does: after a full route the slews
# move by a few picoseconds (run r12: one overflow pin 0.9 ps over the 0.32 ns limit after an ECO without it).
# The flow's list of cells not to use holds here too. Without it, the slice's ECO of run r13 repeated long wires with
# HB1xp67 delay cells (0.51 ns of slew, -295.7 ps of setup after the route).
set_dont_use $::env(DONT_USE_CELLS)
set slew_margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
repair_design -slew_margin $slew_margin
# ECO_SETUP_MARGIN covers the nets that the repair changes, which are timed on estimates until they are routed.
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 0}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)

# LEGALIZATION
# For an incremental route, the cells that the repair left as they were are locked while the new and resized cells
# are legalized, so that no net loses its pins or its guides.
set locked {}
if {$incremental} {
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
            && [dict get $before $name] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    utl::info FLW 965 "[llength $locked] unchanged instances locked for legalization"
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ROUTING
# The nets of every new, resized or moved instance are the touched nets. With ECO_REROUTE = all, every signal net
# loses its wires and is routed again from a new global route of the repaired placement. In run r11 the touched
# nets alone were routed again and the detailed router's first iteration diverged (619,166 violations at 30%); that
# session had extracted the wires before it routed, which drops the router's patches from every net (run r13), and
# it legalized with nothing locked. With ECO_REROUTE = touched, only the touched nets lose their wires, and the
# incremental global route gives them guides.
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
foreach net $bypassed {
    dict set touched [$net getName] $net
}
utl::info FLW 962 "[dict size $touched] nets touched by the ECO"

# NEIGHBOURS OF CHANGED CELLS
# A new or resized cell can take the access points of a pin on the unchanged cell beside it. In run r17 the
# slice's detailed route of the touched nets stopped 12 minutes in with DRT-1231 on such a pin
# (u_inflight.g_entry[22].place[6]/D). With ECO_REROUTE = touched, the nets of every unchanged cell within
# ECO_NEIGHBOUR_REACH um of a changed one are routed again too.
if {$reroute eq "touched"} {
    set reach [ord::microns_to_dbu [expr {[info exists ::env(ECO_NEIGHBOUR_REACH)] ? $::env(ECO_NEIGHBOUR_REACH) : 0.5}]]
    set bin [ord::microns_to_dbu 5]
    set changed [dict create]
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name]
            || [dict get $before $name] ne [list [[$inst getMaster] getName] [$inst getLocation]]} {
            set box [$inst getBBox]
            set key [expr {[$box yMin] / $bin}],[expr {[$box xMin] / $bin}]
            dict lappend changed $key [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
                [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
        }
    }
    set neighbours 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || [[$inst getMaster] isFiller]} {
            continue
        }
        set box [$inst getBBox]
        set row [expr {[$box yMin] / $bin}]
        set column [expr {[$box xMin] / $bin}]
        set near 0
        foreach r [list [expr {$row - 1}] $row [expr {$row + 1}]] {
            foreach c [list [expr {$column - 1}] $column [expr {$column + 1}]] {
                if {![dict exists $changed $r,$c]} {
                    continue
                }
                foreach area [dict get $changed $r,$c] {
                    lassign $area x0 y0 x1 y1
                    if {[$box xMax] >= $x0 && [$box xMin] <= $x1 && [$box yMax] >= $y0 && [$box yMin] <= $y1} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                break
            }
        }
        if {!$near} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $touched [$net getName]]} {
                dict set touched [$net getName] $net
                grt::add_net_to_route $net
                incr neighbours
            }
        }
    }
    utl::info FLW 966 "$neighbours nets of neighbouring cells added, [dict size $touched] nets routed again in all"
}
set unrouted 0
if {$reroute eq "all"} {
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
} else {
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unrouted
        }
    }
    utl::info FLW 963 "$unrouted nets routed again"
    global_route -end_incremental -allow_congestion -verbose \
        -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt
}

# A route of the touched nets alone can leave a pin beside a changed cell without an access point (DRT-1231), and a
# new global route of every net changes the critical wires: in run r18 it took the slice from +21 ps on the
# repair's estimate to -198 ps once routed. With ECO_REROUTE = guides every wire goes, and the detailed router
# follows the first route's guides wherever the repair left a net alone.
if {$reroute eq "guides"} {
    set unwired 0
    foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
            incr unwired
        }
        if {![$net isSpecial] && [llength [$net getGuides]] == 0
            && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            utl::error FLW 967 "[$net getName] has no guides for the detailed route"
        }
    }
    utl::info FLW 968 "wires of $unwired more nets removed, every signal net routed again on its guides"
}
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1

# FILL
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
