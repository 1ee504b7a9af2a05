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

proc microns {dbu} {
    return [ord::dbu_to_microns $dbu]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

proc box {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc read_list {path} {
    set handle [open $path]
    set lines [lsearch -all -inline -not -exact [split [read $handle] "\n"] ""]
    close $handle
    return $lines
}

# PARTITION TARGETS
# Starting utilization of a partition is 53%, held to within what one step of the outline's width gives: no
# width a step wider or narrower may come closer to the target. A partition whose width is set by its north pins
# (two M5 tracks each, 1 um from each corner and 0.5 um from core_clk) sits below the target and must then be
# exactly as wide as the pins need.
set utilization_target 53.0
set width_step 0.432
set pin_pitch [expr {2 * 0.048}]

# SLICE TARGETS
set ratio_low 1.9
set ratio_high 2.1

# Plain channel width at both levels
set channel_limit 12.0

# The loads that a net reaches through buffers and inverters: output port names as port:NAME, and input pins
proc loads {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending current]
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found "port:[$bterm getName]"
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } else {
                lappend found $iterm
            }
        }
    }
    return $found
}

# The next scan inputs (flop or port) on a chain
proc chain_step {net} {
    set found {}
    foreach load [loads $net] {
        if {[string match port:scan_out* $load]} {
            lappend found $load
        } elseif {![string match port:* $load]} {
            set inst [$load getInst]
            if {[string match SDFH* [[$inst getMaster] getName]] && [[$load getMTerm] getName] eq "SI"} {
                lappend found $inst
            }
        }
    }
    return $found
}

# The port net behind a tree of buffers, and of clock gates with CLOCK_GATES set
proc chain_source {net {through {}}} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return NULL
        }
        set master_name [[$driver getMaster] getName]
        if {[regexp {^(BUF|HB)} $master_name]} {
            set net [[$driver findITerm A] getNet]
        } elseif {$through ne "" && [string match ICG* $master_name]} {
            set net [[$driver findITerm CLK] getNet]
        } else {
            return NULL
        }
    }
    return $net
}

# Follows chain CHAIN from scan_in to scan_out and records each flop in ON_CHAIN. Returns the length and,
# for a broken chain, where it ends.
proc trace_chain {block chain scan_enable on_chain_name} {
    upvar $on_chain_name on_chain
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    while {1} {
        set next [chain_step $net]
        if {[llength $next] != 1} {
            return [list $length "net [$net getName] reaches [llength $next] scan inputs"]
        }
        set next [lindex $next 0]
        if {[string match port:* $next]} {
            set port [string range $next 5 end]
            return [list $length [expr {$port eq "scan_out\[$chain\]" ? "" : "ends at $port"}]]
        }
        if {[dict exists $on_chain $next]} {
            return [list $length "[$next getName] twice"]
        }
        set enable [[$next findITerm SE] getNet]
        if {$enable ne $scan_enable && [chain_source $enable] ne $scan_enable} {
            return [list $length "[$next getName] SE not on scan_en"]
        }
        dict set on_chain $next $chain
        incr length
        set net [[$next findITerm QN] getNet]
    }
}

# The highest routing level that a detailed route reaches, through its paths and the top layers of its vias
proc wire_top_level {wire} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set paths [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT]
    set top 0
    while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$opcode in $paths} {
            set layer [$decoder getLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_TECH_VIA} {
            set layer [[$decoder getTechVia] getTopLayer]
        } elseif {$opcode == $::odb::dbWireDecoder_VIA} {
            set layer [[$decoder getVia] getTopLayer]
        } else {
            continue
        }
        set top [tcl::mathfunc::max $top [$layer getRoutingLevel]]
    }
    $decoder -delete
    return $top
}

proc partition_checks {block macros cells} {
    global utilization_target width_step pin_pitch channel_limit
    lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    lassign [box [$block getCoreArea]] core_x0 core_y0 core_x1 core_y1
    set die_centre [expr {($die_x0 + $die_x1) / 2}]

    # UTILIZATION
    # Starting utilization is read from the floorplan database of the same results (cells after the scan swap, taps
    # and SRAMs), since placement and later stages add buffers.
    set floorplan_odb "[file dirname $::checked_odb]/2_floorplan.odb"
    if {![file exists $floorplan_odb]} {
        error "no floorplan database at $floorplan_odb"
    }
    set floorplan_db [odb::dbDatabase_create]
    odb::read_db $floorplan_db $floorplan_odb
    set used 0
    foreach inst [[[$floorplan_db getChip] getBlock] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] ni {CORE_SPACER CORE_ANTENNACELL}} {
            set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
        }
    }
    odb::dbDatabase_destroy $floorplan_db
    set core_width [microns [expr {$core_x1 - $core_x0}]]
    set core_height [microns [expr {$core_y1 - $core_y0}]]
    set utilization [expr {100.0 * $used / ($core_width * $core_height)}]
    set wider [expr {100.0 * $used / (($core_width + $width_step) * $core_height)}]
    set narrower [expr {100.0 * $used / (($core_width - $width_step) * $core_height)}]
    set off [expr {abs($utilization - $utilization_target)}]
    set on_target [expr {$off <= abs($wider - $utilization_target) && $off <= abs($narrower - $utilization_target)}]

    set west_pins 0
    set east_pins 0
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            lassign [box [$bpin getBBox]] x0
            if {[$bterm getName] eq "core_clk" || [$bterm getSigType] in {POWER GROUND}} {
                continue
            }
            if {$x0 < $die_centre} {
                incr west_pins
            } else {
                incr east_pins
            }
        }
    }
    set pin_width [expr {2 * ([tcl::mathfunc::max $west_pins $east_pins] * $pin_pitch + 1.5)}]
    set pin_width [expr {$width_step * ceil($pin_width / $width_step - 1e-6)}]
    set width [microns [expr {$die_x1 - $die_x0}]]
    set pin_limited [expr {abs($width - $pin_width) < 1e-6}]
    if {$pin_limited && $utilization < $utilization_target} {
        result 1 utilization [format "%.1f%% at the floorplan, width %.3f um set by %d pins a half" \
            $utilization $width [tcl::mathfunc::max $west_pins $east_pins]]
    } else {
        result $on_target utilization \
            [format "%.2f%% at the floorplan, %.2f%% a width step wider, %.2f%% narrower (target %.0f%%, pins need %.3f um)" \
                $utilization $wider $narrower $utilization_target $pin_width]
    }

    # MACROS
    set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
    set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
    result [expr {[llength $macros] > 0}] macros "[llength $macros] SRAMs"
    foreach macro $macros {
        set name [$macro getName]
        lassign [box [$macro getBBox]] x0 y0 x1 y1

        set inside [expr {$x0 >= $die_x0 && $y0 >= $die_y0 && $x1 <= $die_x1 && $y1 <= $die_y1}]
        set flush [expr {$x0 == $die_x0 || $x1 == $die_x1}]
        result [expr {$inside && $flush && [$macro isFixed]}] "macro $name" \
            "fixed at ([microns $x0], [microns $y0]) [$macro getOrient], flush with the die edge: $flush"

        set pin_x 0.0
        set pins 0
        foreach iterm [$macro getITerms] {
            if {[$iterm getSigType] in {POWER GROUND}} {
                continue
            }
            set pin_x [expr {$pin_x + [[$iterm getBBox] xMin]}]
            incr pins
        }
        set pin_x [expr {$pin_x / max($pins, 1)}]
        set pin_side [expr {abs($pin_x - $x0) < abs($pin_x - $x1) ? "west" : "east"}]
        set logic_side [expr {($x0 + $x1) / 2 < $die_centre ? "east" : "west"}]
        result [expr {$pins > 0 && $pin_side eq $logic_side}] "pin edge $name" \
            "pins on the $pin_side edge, logic to the $logic_side"

        set keep_out [list [expr {$x0 - $halo_x}] [expr {$y0 - $halo_y}] [expr {$x1 + $halo_x}] [expr {$y1 + $halo_y}]]
        set intruders {}
        foreach inst $cells {
            if {[$inst isPlaced] && [overlaps $keep_out [box [$inst getBBox]]]} {
                lappend intruders [$inst getName]
            }
        }
        foreach other $macros {
            if {$other ne $macro && [overlaps [box [$macro getBBox]] [box [$other getBBox]]]} {
                lappend intruders [$other getName]
            }
        }
        result [expr {![llength $intruders]}] "keep-out $name" \
            "[llength $intruders] cells within [microns $halo_x] x [microns $halo_y] um [lrange $intruders 0 4]"
    }

    # CHANNELS
    # Each side of an SRAM faces the next SRAM or the die edge across a gap. A gap wider than the limit must
    # hold logic, since otherwise it is a plain channel.
    set gaps [dict create]
    foreach macro $macros {
        lassign [box [$macro getBBox]] x0 y0 x1 y1
        set west [list $die_x0 $y0 $x0 $y1]
        set east [list $x1 $y0 $die_x1 $y1]
        set south [list $x0 $die_y0 $x1 $y0]
        set north [list $x0 $y1 $x1 $die_y1]
        foreach other $macros {
            lassign [box [$other getBBox]] other_x0 other_y0 other_x1 other_y1
            if {$other_y0 < $y1 && $y0 < $other_y1} {
                if {$other_x1 <= $x0 && $other_x1 > [lindex $west 0]} {
                    lset west 0 $other_x1
                }
                if {$other_x0 >= $x1 && $other_x0 < [lindex $east 2]} {
                    lset east 2 $other_x0
                }
            }
            if {$other_x0 < $x1 && $x0 < $other_x1} {
                if {$other_y1 <= $y0 && $other_y1 > [lindex $south 1]} {
                    lset south 1 $other_y1
                }
                if {$other_y0 >= $y1 && $other_y0 < [lindex $north 3]} {
                    lset north 3 $other_y0
                }
            }
        }
        foreach gap [list $west $east] {
            dict set gaps $gap [expr {[lindex $gap 2] - [lindex $gap 0]}]
        }
        foreach gap [list $south $north] {
            dict set gaps $gap [expr {[lindex $gap 3] - [lindex $gap 1]}]
        }
    }
    set logic {}
    foreach inst $cells {
        if {[[$inst getMaster] getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            lappend logic [box [$inst getBBox]]
        }
    }
    set plain {}
    set with_logic {}
    set too_wide {}
    dict for {gap width} $gaps {
        if {$width <= 0} {
            continue
        }
        set width [microns $width]
        if {$width <= $channel_limit} {
            lappend plain $width
            continue
        }
        set holds_logic 0
        foreach cell $logic {
            if {[overlaps $gap $cell]} {
                set holds_logic 1
                break
            }
        }
        if {$holds_logic} {
            lappend with_logic $width
        } else {
            lappend too_wide $width
        }
    }
    set detail "[join [lsort -real -unique $plain] {, }] um at the SRAMs (at most $channel_limit um), wider gaps of\
        [join [lsort -real -unique $with_logic] {, }] um hold logic"
    if {[llength $too_wide]} {
        append detail ", [join [lsort -real -unique $too_wide] {, }] um hold none"
    }
    result [expr {![llength $too_wide]}] channels $detail

    # PINS
    set off_north {}
    set wrong_layer {}
    set clock_x ""
    set pin_count 0
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr pin_count
        foreach bpin [$bterm getBPins] {
            foreach shape [$bpin getBoxes] {
                if {[$shape yMax] != $die_y1} {
                    lappend off_north [$bterm getName]
                }
                set level [[$shape getTechLayer] getRoutingLevel]
                if {[[$shape getTechLayer] getDirection] ne "VERTICAL" || $level > $::top_level} {
                    lappend wrong_layer [$bterm getName]
                }
                if {[$bterm getName] eq "core_clk"} {
                    set clock_x [expr {([$shape xMin] + [$shape xMax]) / 2}]
                }
            }
        }
        if {![llength [$bterm getBPins]]} {
            lappend off_north [$bterm getName]
        }
    }
    result [expr {![llength $off_north]}] "pins north" \
        "[expr {$pin_count - [llength $off_north]}] of $pin_count on the north edge [lrange $off_north 0 4]"
    result [expr {![llength $wrong_layer]}] "pin layers" \
        "[llength $wrong_layer] pins not on a vertical layer up to $::top_layer [lrange $wrong_layer 0 4]"
    result [expr {$clock_x ne "" && abs($clock_x - $die_centre) <= [ord::microns_to_dbu 0.5]}] "clock pin" \
        "core_clk [expr {$clock_x eq "" ? "missing" : "at x = [microns $clock_x] um"}], centre [microns $die_centre] um"

    # SCAN
    set scan_enable [[$block findBTerm scan_en] getNet]
    set flops {}
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    set on_chain [dict create]
    set lengths {}
    set broken {}
    for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
        lassign [trace_chain $block $chain $scan_enable on_chain] length end
        lappend lengths $length
        if {$end ne ""} {
            lappend broken "chain $chain: $end"
        }
    }
    set missing [expr {[llength $flops] - [dict size $on_chain]}]
    result [expr {![llength $broken] && $missing == 0}] "scan chains" \
        "$::env(SCAN_CHAINS) chains of [join $lengths {, }] flops, $missing flops on no chain [lrange $broken 0 2]"
    set spread [expr {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths]}]
    result [expr {$spread <= 1}] "chain balance" "lengths differ by $spread"
}

proc slice_checks {block partitions cells} {
    global ratio_low ratio_high channel_limit
    set tech [[ord::get_db] getTech]
    lassign [box [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
    set grid [$tech getManufacturingGrid]

    # OUTLINE
    set width [microns [expr {$die_x1 - $die_x0}]]
    set height [microns [expr {$die_y1 - $die_y0}]]
    set ratio [expr {$width / $height}]
    result [expr {$ratio >= $ratio_low && $ratio <= $ratio_high}] outline \
        [format "%.2f x %.2f um, %.2f:1 with the long edge north (%.1f to %.1f)" $width $height $ratio $ratio_low $ratio_high]

    # PARTITION ROW
    set row {}
    foreach inst $partitions {
        lappend row [list [[$inst getBBox] xMin] $inst]
    }
    set row [lmap entry [lsort -integer -index 0 $row] {lindex $entry 1}]
    set names [lmap inst $row {$inst getName}]
    result [expr {$names eq $::env(PARTITION_ORDER)}] "partition order" "west to east: $names"

    set problems {}
    set bottoms {}
    set tops {}
    foreach inst $row {
        set name [$inst getName]
        lassign [box [$inst getBBox]] x0 y0 x1 y1
        lappend bottoms $y0
        lappend tops $y1
        if {![$inst isFixed]} {
            lappend problems "$name not fixed"
        }
        if {[$inst getOrient] ne "R0"} {
            lappend problems "$name is [$inst getOrient]"
        }
        if {$x0 < $die_x0 || $y0 < $die_y0 || $x1 > $die_x1 || $y1 > $die_y1} {
            lappend problems "$name outside the die"
        }
        if {$x0 % $grid || $y0 % $grid} {
            lappend problems "$name off the manufacturing grid"
        }
        foreach other $row {
            if {$other ne $inst && [overlaps [box [$inst getBBox]] [box [$other getBBox]]]} {
                lappend problems "$name overlaps [$other getName]"
            }
        }

        # Every signal pin of the partition lies on its north edge, facing the strip.
        set master [$inst getMaster]
        set off_north 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] in {POWER GROUND}} {
                continue
            }
            foreach mpin [$mterm getMPins] {
                foreach shape [$mpin getGeometry] {
                    if {[$shape yMax] != [$master getHeight]} {
                        incr off_north
                    }
                }
            }
        }
        if {$off_north} {
            lappend problems "$name has $off_north pin shapes off its north edge"
        }
    }
    set one_row [expr {[llength [lsort -unique $bottoms]] == 1 && [llength [lsort -unique $tops]] == 1}]
    if {!$one_row} {
        lappend problems "partitions not in one row: bottoms [lmap y $bottoms {microns $y}]"
    }
    result [expr {![llength $problems]}] "partition placement" \
        "[llength $row] partitions fixed, unmirrored, one row, pins facing the strip [lrange $problems 0 3]"

    # CHANNELS
    set gaps [list [microns [expr {[[[lindex $row 0] getBBox] xMin] - $die_x0}]]]
    for {set i 1} {$i < [llength $row]} {incr i} {
        lappend gaps [microns [expr {[[[lindex $row $i] getBBox] xMin] - [[[lindex $row $i-1] getBBox] xMax]}]]
    }
    lappend gaps [microns [expr {$die_x1 - [[[lindex $row end] getBBox] xMax]}]]
    set channels [lrange $gaps 1 end-1]
    set edges [list [lindex $gaps 0] [lindex $gaps end]]
    set channel_ok [expr {[tcl::mathfunc::max {*}$channels] <= $channel_limit && [tcl::mathfunc::min {*}$channels] > 0}]
    set edge_ok [expr {[tcl::mathfunc::max {*}$edges] <= $channel_limit / 2}]
    result [expr {$channel_ok && $edge_ok}] channels \
        "channels [join $channels {, }] um, edges [join $edges {, }] um (channel at most $channel_limit um, abutted slices included)"

    # STRIP
    set strip_bottom [tcl::mathfunc::max {*}$tops]
    set strip [microns [expr {$die_y1 - $strip_bottom}]]
    result [expr {abs($strip - $::env(STRIP_HEIGHT)) < 0.001}] strip \
        [format "%.2f um from the partitions' north edge to the die's, %.2f um planned" $strip $::env(STRIP_HEIGHT)]

    set below {}
    set area 0.0
    foreach inst $cells {
        if {[[$inst getMaster] getType] in {CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        if {[[$inst getBBox] yMin] < $strip_bottom} {
            lappend below [$inst getName]
        }
        set area [expr {$area + double([[$inst getMaster] getWidth]) * [[$inst getMaster] getHeight]}]
    }
    set row_area 0.0
    foreach site_row [$block getRows] {
        lassign [box [$site_row getBBox]] x0 y0 x1 y1
        set row_area [expr {$row_area + double($x1 - $x0) * ($y1 - $y0)}]
    }
    result [expr {![llength $below]}] "strip cells" \
        [format "%d cells below the strip %s; the cells fill %.1f%% of the strip's rows" \
            [llength $below] [lrange $below 0 4] [expr {100.0 * $area / max($row_area, 1)}]]

    # Over the partition row the top keeps off M1 to M5, except in the band of partition pins. M6 is open to the
    # top between the partitions' straps, which their abstracts show.
    set uncovered {}
    set needed [list $die_x0 $die_y0 $die_x1 [expr {$strip_bottom - [ord::microns_to_dbu $::env(PIN_BAND)]}]]
    foreach layer {M1 M2 M3 M4 M5} {
        set covered 0
        foreach obstruction [$block getObstructions] {
            set shape [$obstruction getBBox]
            if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getName] eq $layer} {
                lassign [box $shape] x0 y0 x1 y1
                lassign $needed nx0 ny0 nx1 ny1
                if {$x0 <= $nx0 && $y0 <= $ny0 && $x1 >= $nx1 && $y1 >= $ny1} {
                    set covered 1
                }
            }
        }
        if {!$covered} {
            lappend uncovered $layer
        }
    }
    result [expr {![llength $uncovered]}] "row obstructions" \
        "M1 to M5 obstructed over the partition row up to the pin band: [expr {[llength $uncovered] ? "not $uncovered" : "all"}]"

    # PINS
    set sides [dict create]
    set layers [dict create]
    set positions [dict create]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} {
            continue
        }
        set side none
        foreach bpin [$bterm getBPins] {
            lassign [box [$bpin getBBox]] x0 y0 x1 y1
            if {$y1 == $die_y1} {
                set side north
            } elseif {$x0 == $die_x0} {
                set side west
            } elseif {$x1 == $die_x1} {
                set side east
            } elseif {$y0 == $die_y0} {
                set side south
            }
            foreach shape [$bpin getBoxes] {
                dict set layers [$bterm getName] [$shape getTechLayer]
            }
            dict set positions [$bterm getName] [list [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]]
        }
        dict set sides [$bterm getName] $side
    }

    set mesh_pins [read_list $::env(PIN_ORDER_FILE)]
    set misplaced {}
    set previous_x ""
    set out_of_order {}
    foreach name $mesh_pins {
        if {![dict exists $sides $name] || [dict get $sides $name] ne "north"} {
            lappend misplaced $name
            continue
        }
        set x [lindex [dict get $positions $name] 0]
        if {$previous_x ne "" && $x <= $previous_x} {
            lappend out_of_order $name
        }
        set previous_x $x
    }
    result [expr {![llength $misplaced] && ![llength $out_of_order]}] "mesh pins" \
        "[llength $mesh_pins] pins of the written order on the north edge, west to east: [llength $misplaced] elsewhere\
        [lrange $misplaced 0 2], [llength $out_of_order] out of order [lrange $out_of_order 0 2]"

    foreach {side patterns} [list west $::env(WEST_PINS) east $::env(EAST_PINS)] {
        set wrong {}
        set count 0
        foreach pattern $patterns {
            foreach name [dict keys $sides $pattern] {
                incr count
                set y [lindex [dict get $positions $name] 1]
                if {[dict get $sides $name] ne $side || $y < $strip_bottom} {
                    lappend wrong $name
                }
            }
        }
        result [expr {$count > 0 && ![llength $wrong]}] "$side pins" \
            "$count pins on the $side edge beside the strip, [llength $wrong] elsewhere [lrange $wrong 0 4]"
    }
    set listed $mesh_pins
    foreach pattern [concat $::env(WEST_PINS) $::env(EAST_PINS)] {
        lappend listed {*}[dict keys $sides $pattern]
    }
    set unlisted {}
    foreach name [dict keys $sides] {
        if {$name ni $listed} {
            lappend unlisted $name
        }
    }
    result [expr {![llength $unlisted]}] "pin sides" "[llength $unlisted] ports on no listed side [lrange $unlisted 0 4]"

    set clock_y [lindex [dict get $positions core_clk] 1]
    set strip_middle [expr {($strip_bottom + $die_y1) / 2}]
    result [expr {abs($clock_y - $strip_middle) <= [ord::microns_to_dbu 1.0]}] "clock pin" \
        [format "core_clk at y = %.2f um, middle of the strip %.2f um" [microns $clock_y] [microns $strip_middle]]

    set wrong_layer {}
    dict for {name layer} $layers {
        set expected [expr {[dict get $sides $name] eq "north" ? "VERTICAL" : "HORIZONTAL"}]
        if {[$layer getDirection] ne $expected || [$layer getRoutingLevel] > $::top_level} {
            lappend wrong_layer $name
        }
    }
    result [expr {![llength $wrong_layer]}] "pin layers" \
        "[llength $wrong_layer] pins not on a layer across their edge up to $::top_layer [lrange $wrong_layer 0 4]"

    # SCAN
    # Chains 0 to 19 pass through the partitions, four to each in the order of their names. The top's
    # own flops are on chain 20 (core_clk) and chain 21 (ring_clk).
    set broken {}
    set chain 0
    foreach name [lsort -dictionary $::env(PARTITION_ORDER)] {
        set inst [$block findInst $name]
        for {set i 0} {$i < 4} {incr i} {
            set into [loads [[$block findBTerm "scan_in\[$chain\]"] getNet]]
            set expected [$inst findITerm "scan_in\[$i\]"]
            if {$into ne [list $expected]} {
                lappend broken "scan_in\[$chain\] does not reach $name/scan_in\[$i\] alone"
            }
            set out [loads [[$inst findITerm "scan_out\[$i\]"] getNet]]
            if {$out ne [list "port:scan_out\[$chain\]"]} {
                lappend broken "$name/scan_out\[$i\] does not reach scan_out\[$chain\] alone"
            }
            incr chain
        }
    }
    result [expr {![llength $broken]}] "partition chains" "chains 0 to [expr {$chain - 1}] [lrange $broken 0 2]"

    set scan_enable [[$block findBTerm scan_en] getNet]
    set on_chain [dict create]
    set flops {}
    foreach inst $cells {
        if {[string match SDFH* [[$inst getMaster] getName]]} {
            lappend flops $inst
        }
    }
    foreach {chain clock} {20 core_clk 21 ring_clk} {
        set seen [dict size $on_chain]
        lassign [trace_chain $block $chain $scan_enable on_chain] length end
        set clock_net [[$block findBTerm $clock] getNet]
        set foreign 0
        dict for {inst number} $on_chain {
            if {$number == $chain && [chain_source [[$inst findITerm CLK] getNet] through_gates] ne $clock_net} {
                incr foreign
            }
        }
        result [expr {$end eq "" && $foreign == 0}] "chain $chain" \
            "$length flops on $clock, $foreign on another clock $end"
    }
    set missing [expr {[llength $flops] - [dict size $on_chain]}]
    result [expr {$missing == 0}] "scan flops on chains" "$missing of [llength $flops] flops on no chain"
}

proc run_checks {} {
    set odb [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : "$::env(RESULTS_DIR)/3_place.odb"}]
    if {![file exists $odb]} {
        error "no database at $odb"
    }
    set ::checked_odb $odb
    read_db $odb
    set block [ord::get_db_block]
    set tech [[ord::get_db] getTech]

    set limits_file "$::env(PROJECT_ROOT)/signoff/$::env(DESIGN_NAME).limits.toml"
    set limits [join [read_list $limits_file] "\n"]
    if {![regexp {\ntop_layer\s*=\s*"(\w+)"} $limits -> ::top_layer]
        || ![regexp {\ntop_supply_layer\s*=\s*"(\w+)"} $limits -> top_supply_layer]} {
        error "no \[routing\] layers in $limits_file"
    }
    set ::top_level [[$tech findLayer $::top_layer] getRoutingLevel]
    set supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]

    set macros {}
    set cells {}
    set unplaced 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend macros $inst
        } else {
            lappend cells $inst
        }
        if {![$inst isPlaced]} {
            incr unplaced
        }
    }
    result [expr {$unplaced == 0}] placed "$unplaced instances unplaced"

    # The slice's configuration names its partition row; a partition's has SRAM columns.
    if {[info exists ::env(PARTITION_ORDER)]} {
        slice_checks $block $macros $cells
    } else {
        partition_checks $block $macros $cells
    }

    # ROUTING LAYERS
    set max_layer [$tech findLayer $::env(MAX_ROUTING_LAYER)]
    result [expr {[$max_layer getRoutingLevel] <= $::top_level}] "routing layers" \
        "flow routes $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), limit $::top_layer"
    set high_wires {}
    set routed 0
    foreach net [$block getNets] {
        set limit [expr {[$net isSpecial] ? $supply_level : $::top_level}]
        foreach swire [$net getSWires] {
            foreach shape [$swire getWires] {
                if {[$shape getTechLayer] ne "NULL" && [[$shape getTechLayer] getRoutingLevel] > $limit} {
                    lappend high_wires [$net getName]
                }
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            incr routed
            if {[wire_top_level $wire] > $limit} {
                lappend high_wires [$net getName]
            }
        }
    }
    set high_wires [lsort -unique $high_wires]
    result [expr {![llength $high_wires]}] "wire layers" \
        "[llength $high_wires] nets above $::top_layer (supply $top_supply_layer), $routed nets with routed wires\
        [lrange $high_wires 0 4]"

    # FLOW SETTINGS
    set dont_use [expr {[info exists ::env(DONT_USE_CELLS)] ? $::env(DONT_USE_CELLS) : ""}]
    result [expr {[lsearch -exact $dont_use DFFHQx4*] >= 0}] "dont use" "DFFHQx4* in DONT_USE_CELLS: $dont_use"
    set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : ""}]
    result [expr {"slow" in $corners && "fast" in $corners}] corners "CORNERS = $corners"

    set plain {}
    foreach inst $cells {
        if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
            lappend plain [$inst getName]
        }
    }
    result [expr {![llength $plain]}] "scan flops" "[llength $plain] flops without scan [lrange $plain 0 4]"
}

if {[catch run_checks message]} {
    puts "FAIL check_floorplan: $message"
    incr failed
}
puts "$passed passed, $failed failed"
exit [expr {$failed ? 1 : 0}]
