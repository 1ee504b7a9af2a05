# SRAM CLOCK PINS
# Each SRAM clock pin gets a buffer of its own next to the pin, driven from the net one level above the
# nearest leaf of the register tree, so that the SRAM is clocked at the depth of the registers around it.
# Hung on the leaf net itself, the SRAM pins' long wires made them 40 ps later than the latest flop.
# The search stops at clock gates and inverters, since an SRAM must never take a gated or inverted clock.
proc leaf_drivers {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        set drives_flop 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]]} {
                set out [$inst getFirstOutput]
                if {$out ne "NULL" && [$out getNet] ne "NULL"} {
                    lappend pending [$out getNet]
                }
            } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
                set drives_flop 1
            }
        }
        if {$drives_flop} {
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    lappend leaves $iterm
                }
            }
        }
    }
    return $leaves
}

proc pin_location {iterm} {
    lassign [$iterm getAvgXY] found x y
    return [list $x $y]
}

set block [ord::get_db_block]

# FAR CLOCK SINKS
# A flop more than ECO_CLOCK_REACH um from its leaf driver moves to a buffer of its own at the centre of the far
# flops of that leaf, driven from the net one level above the leaf, so that it stays at the depth of its
# neighbours. In run r09 the tree builder split a clock gate's 50 flops into four leaves by quadrant, and one
# leaf buffer drove two flops 82 um away: 107.8 ps of clock slew at TT against 60.
set reach [ord::microns_to_dbu $::env(ECO_CLOCK_REACH)]
set far_buffer [[ord::get_db] findMaster BUFx8_ASAP7_75t_SL]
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
    lassign [pin_location $driver] driver_x driver_y
    set far {}
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
            lassign [pin_location $iterm] x y
            if {abs($x - $driver_x) + abs($y - $driver_y) > $reach} {
                lappend far $iterm
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
            }
        }
    }
    if {![llength $far]} {
        continue
    }
    set source_net $net
    foreach iterm [[$driver getInst] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set source_net [$iterm getNet]
        }
    }
    set name "far_clock_[incr split]"
    set inst [odb::dbInst_create $block $far_buffer $name]
    set far_net [odb::dbNet_create $block "${name}_net"]
    $far_net setSigType CLOCK
    $inst setLocation [expr {int($sum_x / [llength $far])}] [expr {int($sum_y / [llength $far])}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $far_net
        }
    }
    foreach iterm $far {
        $iterm connect $far_net
    }
    utl::info FLW 945 "[$net getName]: [llength $far] far flops on $name from [$source_net getName]"
}

set sram_buffer [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
foreach entry $::sram_clocks {
    lassign $entry pin root
    lassign [pin_location $pin] x y
    set best ""
    set best_distance inf
    foreach driver [leaf_drivers $root] {
        lassign [pin_location $driver] px py
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$distance < $best_distance} {
            set best $driver
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 942 "no leaf of the register tree for [[$pin getInst] getName]"
    }

    # The leaf's driver is a buffer, so its input net is one level up; a leaf driven by the root pin
    # itself is used as it is.
    set source_net [$best getNet]
    set driver_inst [$best getInst]
    if {$driver_inst ne "NULL" && [string match BUF* [[$driver_inst getMaster] getName]]} {
        foreach iterm [$driver_inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source_net [$iterm getNet]
            }
        }
    }
    set name "sram_clock_[[$pin getInst] getName]"
    regsub -all {[^A-Za-z0-9_]} $name _ name
    set buffer [odb::dbInst_create $block $sram_buffer $name]
    set clock_net [odb::dbNet_create $block "${name}_net"]
    $clock_net setSigType CLOCK
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    foreach iterm [$buffer getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm connect $source_net
        } elseif {[$iterm isOutputSignal]} {
            $iterm connect $clock_net
        }
    }
    $pin connect $clock_net
    utl::info FLW 943 "[[$pin getInst] getName] on $name from [$source_net getName]"
}
global_connect
detailed_placement

# TIMING REPAIR
# Port budgets follow the built tree, so the constraints are read again before repair.
set ::clock_tree_built 1
source $::env(LEVEL_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_skew
