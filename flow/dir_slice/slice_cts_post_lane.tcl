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
$far_pin connect $trunk_net
utl::info FLW 953 [format "%s at the end of the trunk, %d stages over %.1f um" [[$far_pin getInst] getName] $stages \
    $far_length]

# BRANCHES
# Every other partition takes the trunk net that passes above its pin through a stage of its own on the lane, so
# that the trunk carries one small load for each. A tap on an inverted net is an inverter.
set branch_nets {}
foreach pin $::partition_clocks {
    if {$pin eq $far_pin} {
        lappend branch_nets $trunk_net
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

# BRANCH BALANCE
# The branches differ in length and the partitions in insertion. Each partition's registers are clocked at its
# pin's arrival plus the mean of its view's insertion, and the earlier ones get delay stages ahead of the pin up
# to the latest.
detailed_placement
estimate_parasitics -placement
set register_arrivals {}
foreach pin $::partition_clocks latency $latencies {
    set pin_arrival [get_property [get_pins [[$pin getInst] getName]/core_clk] arrival_max_rise]
    lappend register_arrivals [expr {$pin_arrival + [tcl::mathop::+ {*}$latency] / 2.0}]
}
set latest [tcl::mathfunc::max {*}$register_arrivals]
foreach pin $::partition_clocks arrival $register_arrivals net $branch_nets {
    set name [[$pin getInst] getName]
    lassign [microns_xy $pin] pin_x pin_y
    set padding [expr {round(($latest - $arrival) / $stage_delay)}]
    if {$padding == 0} {
        continue
    }
    $pin disconnect
    for {set stage 1} {$stage <= $padding} {incr stage} {
        set net [clock_buffer clock_${name}_delay_$stage $delay_master $net [expr {$pin_x + $stage}] [expr {$pin_y + 2.0}]]
    }
    $pin connect $net
    utl::info FLW 955 [format "%s: %d delay stages for %.1f ps" $name $padding [expr {$latest - $arrival}]]
}

# REGISTER DELAY
# The register tree's delay chain is sized so that the top's registers see, on average, the mean arrival of the
# partitions' registers less REGISTER_TREE_LEAD ps, which the routed slice of run r20b showed the estimates to
# miss by (config.mk).
proc clock_arrival {pins} {
    set total 0.0
    set count 0
    foreach pin $pins {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne ""} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$count ? $total / $count : 0.0}]
}

detailed_placement
estimate_parasitics -placement
set register_pins {}
foreach pin [get_pins -hierarchical */CLK] {
    if {[string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]
        && [get_name [get_property $pin clocks]] eq "core_clk"} {
        lappend register_pins $pin
    }
}
set target 0.0
foreach pin $::partition_clocks latency $latencies {
    set pin_arrival [get_property [get_pins [[$pin getInst] getName]/core_clk] arrival_max_rise]
    set target [expr {$target + $pin_arrival + [tcl::mathop::+ {*}$latency] / 2.0}]
}
set target [expr {$target / [llength $::partition_clocks] - $::env(REGISTER_TREE_LEAD)}]
set before [clock_arrival $register_pins]
set delay_stages [expr {max(0, round(($target - $before) / $stage_delay))}]

set net $root_net
for {set stage 1} {$stage <= $delay_stages} {incr stage} {
    set net [clock_buffer clock_registers_delay_$stage $delay_master $net [expr {$port_x + 1.0 + $stage}] [expr {$trunk_y - 1.0}]]
}
foreach iterm $register_loads {
    $iterm connect $net
}
detailed_placement
estimate_parasitics -placement
utl::info FLW 954 [format "register tree behind %d delay stages: mean register arrival %.1f ps, target %.1f ps (the partitions' registers less %s ps)" \
    $delay_stages [clock_arrival $register_pins] $target $::env(REGISTER_TREE_LEAD)]
global_connect

source $::env(PROJECT_ROOT)/flow/common/cts_post.tcl
