# PARTITION TRUNK
# core_clk runs from the west pin up to a lane near the strip's north edge, east along it to above the farthest
# partition clock pin and down to that pin, over a chain of inverters. The other partitions take the trunk where it
# passes above their pins. The tree of the top's own registers hangs on the root buffer behind a delay chain, so
# that the top's registers are clocked with the partitions' registers.
set block [ord::get_db_block]
set root_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
set repeater_master [[ord::get_db] findMaster INVx13_ASAP7_75t_SL]
set tap_inverter [[ord::get_db] findMaster INVx4_ASAP7_75t_SL]
set delay_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
set stage_delay 20.0

proc clock_buffer {name master input_net x y} {
    set block [ord::get_db_block]
    set inst [odb::dbInst_create $block $master $name]
    set output_net [odb::dbNet_create $block "${name}_net"]
    $output_net setSigType CLOCK
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $input_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $output_net
        }
    }
    return $output_net
}

proc microns_xy {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Each partition's insertion at the slow corner, from the clock tree paths of its timing view.
proc view_latency {master} {
    foreach lib $::env(ADDITIONAL_LIBS) {
        if {[file tail $lib] eq "${master}_slow.lib"} {
            set channel [open $lib]
            set text [read $channel]
            close $channel
            set pattern {timing_type\s*:\s*%s_clock_tree_path\s*;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)}
            if {[regexp [format $pattern min] $text -> low] && [regexp [format $pattern max] $text -> high]} {
                return [list $low $high]
            }
        }
    }
    utl::error FLW 952 "no clock tree paths for $master in ADDITIONAL_LIBS"
}

set port [$block findBTerm core_clk]
set port_net [$port getNet]
set port_x [ord::dbu_to_microns [lindex [$port getFirstPinLocation] 1]]
set trunk_y [ord::dbu_to_microns [lindex [$port getFirstPinLocation] 2]]
set core [$block getCoreArea]
set lane_y [expr {[ord::dbu_to_microns [$core yMax]] - $::env(TRUNK_LANE_DEPTH)}]

# The tree's own loads move behind the root buffer.
set register_loads [$port_net getITerms]
set root_x [expr {$port_x + 1.0}]
set root_net [clock_buffer clock_root $root_master $port_net $root_x $trunk_y]
foreach iterm $register_loads {
    $iterm connect $root_net
}

set latencies {}
foreach pin $::partition_clocks {
    lappend latencies [view_latency [[[$pin getInst] getMaster] getName]]
}

# TRUNK
# In the routed slice of run r18b the strip's M6 is 45 to 70% used from the partitions up to about 50 um above
# them, and at most 25% in the top 10 um, where the mesh pins' wires stay on M5. A trunk along the middle of the
# strip was detoured by the global router up to 14 um north and back, and reached the farthest bank 34 ps later
# than estimated. Along the lane the global route is straight and within 13 ps of the estimate.
set far_pin ""
set far_length 0.0
foreach pin $::partition_clocks {
    lassign [microns_xy $pin] pin_x pin_y
    set length [expr {abs($lane_y - $trunk_y) + abs($pin_x - $root_x) + abs($lane_y - $pin_y - 2.0)}]
    if {$length > $far_length} {
        set far_pin $pin
        set far_length $length
    }
}
lassign [microns_xy $far_pin] far_x far_y
set far_y [expr {$far_y + 2.0}]
set corners [list [list $root_x $trunk_y] [list $root_x $lane_y] [list $far_x $lane_y] [list $far_x $far_y]]

proc along_path {corners distance} {
    foreach start [lrange $corners 0 end-1] end [lrange $corners 1 end] {
        lassign $start x0 y0
        lassign $end x1 y1
        set piece [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        if {$distance <= $piece || $end eq [lindex $corners end]} {
            set fraction [expr {$piece > 0 ? min(1.0, $distance / $piece) : 0.0}]
            return [list [expr {$x0 + ($x1 - $x0) * $fraction}] [expr {$y0 + ($y1 - $y0) * $fraction}]]
        }
        set distance [expr {$distance - $piece}]
    }
}

# The stages are INVx13 at most TRUNK_STAGE_LENGTH um apart, an even number of them, and the last one stands beside
# the far pin. On estimates INVx13 stages 81 um apart took 0.37 ps a um and BUFx24 stages 121 um apart 0.42 ps a um.
# Fewer and longer stages of either had 90 ps of slew or more at their inputs.
set stages [expr {int(ceil($far_length / $::env(TRUNK_STAGE_LENGTH)))}]
if {$stages % 2} {
    incr stages
}
set trunk_net $root_net
set trunk_taps [list [list $root_x $root_net 0]]
for {set stage 1} {$stage <= $stages} {incr stage} {
    lassign [along_path $corners [expr {$far_length * $stage / $stages}]] x y
    set trunk_net [clock_buffer clock_trunk_$stage $repeater_master $trunk_net $x $y]
    lappend trunk_taps [list $x $trunk_net [expr {$stage % 2}]]
}
# The far partition's pin gets a driver beside it too, so that every partition is clocked through the same kind
# of stage, and every balanced branch has a stage that the trim below can resize.
set far_name [[$far_pin getInst] getName]
set far_drive_net [clock_buffer clock_${far_name}_drive $delay_master $trunk_net $far_x [expr {$far_y + 1.0}]]
$far_pin connect $far_drive_net
utl::info FLW 953 [format "%s at the end of the trunk, %d stages over %.1f um" [[$far_pin getInst] getName] $stages \
    $far_length]

# BRANCHES
# Every other partition takes the trunk net that passes above its pin through a stage of its own on the lane, so
# that the trunk carries one small load for each. A tap on an inverted net is an inverter.
set branch_nets {}
foreach pin $::partition_clocks {
    if {$pin eq $far_pin} {
        lappend branch_nets $far_drive_net
        continue
    }
    set name [[$pin getInst] getName]
    lassign [microns_xy $pin] pin_x pin_y
    foreach tap $trunk_taps {
        lassign $tap x net inverted
        if {($far_x > $root_x && $x <= $pin_x) || ($far_x < $root_x && $x >= $pin_x)} {
            set tap_net $net
            set tap_inverted $inverted
        }
    }
    set tap_master [expr {$tap_inverted ? $tap_inverter : $delay_master}]
    set net [clock_buffer clock_${name}_tap $tap_master $tap_net $pin_x $lane_y]
    # The partition's clock pin is driven from beside it. In the routed slice of run r20b bank 2, the only
    # partition then driven over the 60 um from the lane, saw 68 ps of slew at its first clock buffer's input
    # and 96 ps at its tree's root, against 29 to 33 ps and 55 to 56 ps in the banks driven from beside their pins,
    # and its registers were clocked 6.5 ps later after their pin.
    set net [clock_buffer clock_${name}_drive $delay_master $net $pin_x [expr {$pin_y + 2.0}]]
    $pin connect $net
    lappend branch_nets $net
}


# WIRE ESTIMATES FOR THE BALANCE
# The balance counts arrivals on placement estimates, and one clock wire setting cannot serve both trees. On the
# tree database of run r21b, compared with its routed and extracted slice (SS, late):
#   - the trunk and branches, routed on M6 and M7 at minimum spacing, were faster than their estimate on M6: the
#     partitions' pins came 8 to 26 ps earlier, the farthest the most, so bank 0 came 31.7 ps after bank 3 where
#     the balance had counted 13.7 ps. With M6's resistance and 0.13 fF/um (CLOCK_TRUNK_WIRE_RC) the estimate put
#     bank 3's pin at 204.9 ps (routed 202.0 ps), and each other partition within 3.5 ps of its routed lead over bank 3;
#   - the top's register tree, whose leaves route on M2 to M5, was slower than its estimate on M6: its registers'
#     mean came at 535.9 ps, 49 ps after the estimate. Estimated on M3 (REGISTER_TREE_WIRE_LAYER) the mean read
#     539.7 ps.
# The slice's own setting (LAYER_PARASITICS_FILE) is read again once the balance is made.
# The variables that the procedures below share are global, since the flow sources this script inside a procedure.
lassign $::env(CLOCK_TRUNK_WIRE_RC) ::trunk_resistance ::trunk_capacitance
set ::lane_block $block
set ::lane_delay_master $delay_master
set ::lane_partitions $::partition_clocks
set ::lane_latencies $latencies

# Each partition's registers are clocked at its pin's arrival plus the midpoint of its view's insertion.
proc partition_arrivals {} {
    set_wire_rc -clock -resistance $::trunk_resistance -capacitance $::trunk_capacitance
    estimate_parasitics -placement
    set arrivals {}
    foreach pin $::lane_partitions latency $::lane_latencies {
        set arrival [get_property [get_pins [[$pin getInst] getName]/core_clk] arrival_max_rise]
        lappend arrivals [expr {$arrival + [tcl::mathop::+ {*}$latency] / 2.0}]
    }
    return $arrivals
}

proc register_arrival {} {
    set_wire_rc -clock -layer $::env(REGISTER_TREE_WIRE_LAYER)
    estimate_parasitics -placement
    set total 0.0
    set count 0
    foreach pin $::lane_register_pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

# DELAY CHAINS
# A chain of BUFx12 stages PREFIX_1 to PREFIX_N, 1 um apart, runs from BASE to the loads. chain_set gives it COUNT
# stages, adding or removing them at the loads' end.
proc chain_length {prefix} {
    set count 0
    while {[$::lane_block findInst ${prefix}_[expr {$count + 1}]] ne "NULL"} {
        incr count
    }
    return $count
}

proc chain_set {prefix base loads x y count} {
    set length [chain_length $prefix]
    while {$length > $count} {
        set inst [$::lane_block findInst ${prefix}_$length]
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $input
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr length -1
    }
    while {$length < $count} {
        set input [expr {$length ? [[[$::lane_block findInst ${prefix}_$length] findITerm Y] getNet] : $base}]
        incr length
        set net [clock_buffer ${prefix}_$length $::lane_delay_master $input [expr {$x + $length}] $y]
        foreach iterm $loads {
            $iterm disconnect
            $iterm connect $net
        }
    }
}

# TRIM
# A stage that drives another stage can be resized among the buffers below, which changes its branch's delay by a
# few picoseconds. On r21b's tree database a BUFx12 stage so resized ranged from 6.8 ps faster (BUFx6f) to 1.7 ps
# slower (BUFx24). The effect of each size is measured once, on the first stage that can be trimmed, and each chain
# then takes, one stage at a time, the size that brings it closest to its target. The stage that drives a
# partition pin or the register tree keeps its size, so that the slew there does not change.
set ::trim_masters {}
foreach name {BUFx4f BUFx6f BUFx8 BUFx10 BUFx16f BUFx24} {
    lappend ::trim_masters [[ord::get_db] findMaster ${name}_ASAP7_75t_SL]
}

proc trim_plan {stages error} {
    set swaps {}
    set used {}
    while 1 {
        set best_error [expr {abs($error)}]
        set best {}
        foreach inst $stages {
            if {$inst in $used} {
                continue
            }
            foreach master $::trim_masters change $::trim_changes {
                if {abs($error + $change) < $best_error - 0.5} {
                    set best_error [expr {abs($error + $change)}]
                    set best [list $inst $master $change]
                }
            }
        }
        if {![llength $best]} {
            return $swaps
        }
        lassign $best inst master change
        lappend used $inst
        lappend swaps $inst $master
        set error [expr {$error + $change}]
    }
}

# BRANCH BALANCE
# The earlier partitions get delay stages ahead of the pin, up to the latest partition, which gets none. The
# stages are counted at about 20 ps and counted again, once, from their estimated effect; then trimmed.
detailed_placement
set arrivals [partition_arrivals]
set latest [tcl::mathfunc::max {*}$arrivals]
foreach pin $::partition_clocks arrival $arrivals {
    if {$arrival == $latest} {
        set reference $pin
    }
}
set chains {}
foreach pin $::partition_clocks arrival $arrivals net $branch_nets {
    if {$pin eq $reference} {
        continue
    }
    set name [[$pin getInst] getName]
    lassign [microns_xy $pin] pin_x pin_y
    set chain [list clock_${name}_delay $net [list $pin] $pin_x [expr {$pin_y + 2.0}]]
    chain_set {*}$chain [expr {round(($latest - $arrival) / $stage_delay)}]
    lappend chains $pin $chain
}
detailed_placement
set arrivals [partition_arrivals]
set target [lindex $arrivals [lsearch -exact $::partition_clocks $reference]]
set recount 0
foreach {pin chain} $chains {
    set arrival [lindex $arrivals [lsearch -exact $::partition_clocks $pin]]
    set length [chain_length [lindex $chain 0]]
    set change [expr {round(($target - $arrival) / $stage_delay)}]
    if {$change != 0 && $length + $change >= 0} {
        chain_set {*}$chain [expr {$length + $change}]
        incr recount
    }
}
if {$recount} {
    detailed_placement
    set arrivals [partition_arrivals]
    set target [lindex $arrivals [lsearch -exact $::partition_clocks $reference]]
}

# Trimmable stages: the pin's driver and every delay stage but the last
set trimmable {}
foreach {pin chain} $chains {
    set name [[$pin getInst] getName]
    set length [chain_length [lindex $chain 0]]
    set stages {}
    if {$length > 0} {
        lappend stages [$block findInst clock_${name}_drive]
    }
    for {set stage 1} {$stage < $length} {incr stage} {
        lappend stages [$block findInst clock_${name}_delay_$stage]
    }
    lappend trimmable $pin $stages
}
set ::trim_changes {}
foreach {pin stages} $trimmable {
    if {![llength $stages]} {
        continue
    }
    set probe [lindex $stages 0]
    set index [lsearch -exact $::partition_clocks $pin]
    set original [$probe getMaster]
    foreach master $::trim_masters {
        $probe swapMaster $master
        lappend ::trim_changes [expr {[lindex [partition_arrivals] $index] - [lindex $arrivals $index]}]
    }
    $probe swapMaster $original
    utl::info FLW 957 "stage resizes measured on [$probe getName]: [join [lmap master $::trim_masters change $::trim_changes {format {%s %+.1f ps} [$master getName] $change}] {, }]"
    break
}
if {[llength $::trim_changes]} {
    foreach {pin stages} $trimmable {
        set arrival [lindex $arrivals [lsearch -exact $::partition_clocks $pin]]
        foreach {inst master} [trim_plan $stages [expr {$arrival - $target}]] {
            $inst swapMaster $master
        }
    }
}
set before $arrivals
set arrivals [partition_arrivals]
foreach pin $::partition_clocks arrival $arrivals counted $before {
    set name [[$pin getInst] getName]
    utl::info FLW 955 [format "%s: %d delay stages, registers at %.1f ps, %.1f ps once trimmed (the latest partition %.1f ps), pin at %.1f ps" \
        $name [chain_length clock_${name}_delay] $counted $arrival $target \
        [get_property [get_pins $name/core_clk] arrival_max_rise]]
}

# REGISTER DELAY
# The register tree's delay chain is sized so that the top's registers see, on average, the mean arrival of the
# partitions' registers plus REGISTER_TREE_OFFSET ps (config.mk). A stage moves the trunk too, since the chain takes
# the register tree's load off the root net, so both are measured again after each count.
set ::lane_register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_name [get_property $pin clocks]] eq "core_clk"} {
        lappend ::lane_register_pins $pin
    }
}
# TOP LEAF BALANCE
# The tree builder balances the top's gated and free branches coarsely. On r22's tree database, estimated on M3, the
# registers of the 691 leaf nets had means from 495 to 545 ps, the gated subtrees of the dispatch and in-flight
# tables at both ends; routed (r21b, flat) the top's registers spread over 76 ps. A leaf net whose registers' mean
# is more than TOP_LEAF_SPREAD ps after the registers' median has its driver moved up to the net that feeds the
# driver's own driver, which skips one stage, and the move is kept only if it does not land the leaf more than
# TOP_LEAF_SPREAD ps before the median. A leaf net more than TOP_LEAF_SPREAD ps before the median gets delay stages
# beside its driver ahead of its registers. TOP_LEAF_SPREAD = 0 leaves the tree as built.
proc leaf_groups {} {
    set arrival_of [dict create]
    foreach pin $::lane_register_pins {
        dict set arrival_of [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
    }
    set groups [dict create]
    foreach inst [$::lane_block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] eq "NULL" || ![dict exists $arrival_of $iterm]} {
            continue
        }
        dict lappend groups [[$iterm getNet] getName] [list $iterm [dict get $arrival_of $iterm]]
    }
    set result [dict create]
    dict for {net members} $groups {
        set total 0.0
        foreach member $members {
            set total [expr {$total + [lindex $member 1]}]
        }
        dict set result $net [list [expr {$total / [llength $members]}] [lmap member $members {lindex $member 0}]]
    }
    return $result
}

proc leaf_median {groups} {
    set weighted {}
    dict for {net group} $groups {
        lassign $group mean iterms
        lappend weighted [list $mean [llength $iterms]]
    }
    set weighted [lsort -real -index 0 $weighted]
    set total [tcl::mathop::+ {*}[lmap entry $weighted {lindex $entry 1}]]
    set count 0
    foreach entry $weighted {
        incr count [lindex $entry 1]
        if {2 * $count >= $total} {
            return [lindex $entry 0]
        }
    }
}

# The clock input of a leaf driver that the balance may move: a buffer's A or a clock gate's CLK, fed by a buffer
# of the tree builder's (not the trunk's, a chain's or a partition's).
proc leaf_input {net} {
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "" || [string match clock_* [$driver getName]]} {
        return ""
    }
    set master [[$driver getMaster] getName]
    set input [expr {[string match BUF* $master] ? [$driver findITerm A] :
                     [string match ICG* $master] ? [$driver findITerm CLK] : "NULL"}]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return ""
    }
    set feed ""
    foreach iterm [[$input getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            set feed [$iterm getInst]
        }
    }
    if {$feed eq "" || ![string match BUF* [[$feed getMaster] getName]] || [string match clock_* [$feed getName]]} {
        return ""
    }
    return [list $driver $input [[$feed findITerm A] getNet]]
}

set spread [expr {[info exists ::env(TOP_LEAF_SPREAD)] ? $::env(TOP_LEAF_SPREAD) : 0}]
if {$spread > 0} {
    set_wire_rc -clock -layer $::env(REGISTER_TREE_WIRE_LAYER)
    estimate_parasitics -placement
    set groups [leaf_groups]
    set median [leaf_median $groups]
    set moved {}
    dict for {net group} $groups {
        lassign $group mean iterms
        if {$mean > $median + $spread} {
            set move [leaf_input [$block findNet $net]]
            if {[llength $move]} {
                lassign $move driver input upper
                set lower [$input getNet]
                $input disconnect
                $input connect $upper
                lappend moved $net $input $lower
            }
        }
    }
    estimate_parasitics -placement
    set after [leaf_groups]
    set kept 0
    foreach {net input lower} $moved {
        if {[lindex [dict get $after $net] 0] < $median - $spread} {
            $input disconnect
            $input connect $lower
        } else {
            incr kept
        }
    }
    # Buffers that the moves left without a load go.
    set removed 0
    set lower_names [lsort -unique [lmap {net input lower} $moved {$lower getName}]]
    foreach name $lower_names {
        set lower [$block findNet $name]
        set loads 0
        set driver ""
        foreach iterm [$lower getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            } elseif {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$loads == 0 && $driver ne ""} {
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $lower
            incr removed
        }
    }
    estimate_parasitics -placement
    set groups [leaf_groups]
    set padded 0
    set index 0
    dict for {net group} $groups {
        lassign $group mean iterms
        set stages [expr {round(($median - $mean) / $stage_delay)}]
        if {$mean < $median - $spread && $stages > 0} {
            set driver ""
            foreach iterm [[$block findNet $net] getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq ""} {
                continue
            }
            lassign [$driver getLocation] x y
            chain_set clock_leaf_[incr index]_delay [$block findNet $net] $iterms [ord::dbu_to_microns $x] \
                [ord::dbu_to_microns $y] $stages
            incr padded
        }
    }
    detailed_placement
    estimate_parasitics -placement
    set groups [leaf_groups]
    set means [lmap {net group} $groups {lindex $group 0}]
    utl::info FLW 959 [format "top leaf balance: median %.1f ps; %d of %d late leaves moved up a stage, %d buffers left without a load removed, %d early leaves delayed; leaf means now %.1f to %.1f ps" \
        $median $kept [expr {[llength $moved] / 3}] $removed $padded [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means]]
}

set chain [list clock_registers_delay $root_net $register_loads [expr {$port_x + 1.0}] [expr {$trunk_y - 1.0}]]
set offset $::env(REGISTER_TREE_OFFSET)
for {set round 1} {$round <= 4} {incr round} {
    set target [expr {[tcl::mathop::+ {*}[partition_arrivals]] / [llength $::partition_clocks] + $offset}]
    set arrival [register_arrival]
    set length [chain_length clock_registers_delay]
    set change [expr {round(($target - $arrival) / $stage_delay)}]
    utl::info FLW 958 [format "register tree behind %d delay stages: mean register arrival %.1f ps, target %.1f ps" \
        $length $arrival $target]
    if {$change == 0 || $length + $change < 0} {
        break
    }
    chain_set {*}$chain [expr {$length + $change}]
    detailed_placement
}
set length [chain_length clock_registers_delay]
if {[llength $::trim_changes] && $length > 1} {
    set stages {}
    for {set stage 1} {$stage < $length} {incr stage} {
        lappend stages [$block findInst clock_registers_delay_$stage]
    }
    foreach {inst master} [trim_plan $stages [expr {$arrival - $target}]] {
        $inst swapMaster $master
    }
}
set target [expr {[tcl::mathop::+ {*}[partition_arrivals]] / [llength $::partition_clocks] + $offset}]
utl::info FLW 954 [format "register tree behind %d delay stages: mean register arrival %.1f ps, %.1f ps once trimmed, target %.1f ps (the partitions' registers plus %s ps)" \
    $length $arrival [register_arrival] $target $offset]

source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement
global_connect

source $::env(PROJECT_ROOT)/flow/common/cts_post.tcl
