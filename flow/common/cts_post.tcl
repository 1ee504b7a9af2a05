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
