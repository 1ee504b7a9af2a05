read_db $::env(SCAN_DB)
set block [ord::get_db_block]
set out_dir $::env(SCAN_OUT_DIR)
set name [$block getName]

# NETLIST
# Taps, fillers and decaps have no signal pins and no model, so they stay out of the netlist.
set physical_only {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[lsearch -exact $physical_only [$master getName]] >= 0} {
        continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signal_pins
        }
    }
    if {!$signal_pins} {
        lappend physical_only [$master getName]
    }
}
if {[llength $physical_only]} {
    write_verilog -remove_cells $physical_only $out_dir/$name.v
} else {
    write_verilog $out_dir/$name.v
}

set masters {}
foreach inst [$block getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set handle [open $out_dir/$name.masters w]
dict for {master count} $masters {
    if {$master ni $physical_only} {
        puts $handle "$master $count"
    }
}
close $handle

# CONNECTIONS
# An open input would read as a constant in a two-state simulation, so every input pin must have a driver,
# and every scan flop and clock gate must take its scan enable from the scan_en port.
set errors 0
proc driven {net} {
    if {$net eq "NULL"} {
        return 0
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] in {INPUT INOUT}} {
            return 1
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return 1
        }
    }
    return 0
}

proc source_port {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

set open_pins {}
set net_driven {}
set enable_port {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $physical_only} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set net [$iterm getNet]
        if {![dict exists $net_driven $net]} {
            dict set net_driven $net [driven $net]
        }
        if {![dict get $net_driven $net]} {
            lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]]} {
        set net [[$inst findITerm SE] getNet]
        if {![dict exists $enable_port $net]} {
            dict set enable_port $net [source_port $net]
        }
        set port [dict get $enable_port $net]
        if {$port ne "scan_en"} {
            puts "ERROR [$inst getName] SE comes from '$port', not from scan_en"
            incr errors
        }
    }
}
if {[llength $open_pins]} {
    puts "ERROR [llength $open_pins] input pins without a driver: [lrange $open_pins 0 9]"
    incr errors
}

# CHAINS
# Each chain is followed from its scan_in port through buffers, inverters and scan flops to the scan_out
# port that it reaches. A partition on the way is entered at scan_in[j] and left at its scan_out[j], and its
# flops are counted from its own database.
proc inverts {master_name} {
    return [string match INV* $master_name]
}

# The scan inputs that a net reaches through buffers and inverters, each with the inversions on its way
proc scan_loads {net} {
    set found {}
    set pending [list [list $net 0]]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry current inversions
        if {[dict exists $seen $current]} {
            continue
        }
        dict set seen $current 1
        foreach bterm [$current getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set master_name [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[$master isBlock]} {
                if {[string match scan_in* $pin]} {
                    lappend found [list partition "[$inst getName] $pin" $inversions]
                }
            } elseif {[string match SDFH* $master_name]} {
                if {$pin eq "SI"} {
                    lappend found [list flop $inst $inversions]
                }
            } elseif {[regexp {^(BUF|INV|HB)} $master_name]} {
                set output [$inst getFirstOutput]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] [expr {$inversions + [inverts $master_name]}]]
                }
            }
        }
    }
    return $found
}

set handle [open $out_dir/$name.chains w]
set stitched 0
foreach bterm [lsort -dictionary [lmap port [$block getBTerms] {$port getName}]] {
    if {![regexp {^scan_in\[([0-9]+)\]$} $bterm -> chain]} {
        continue
    }
    set net [[$block findBTerm $bterm] getNet]
    set flops 0
    set inversions 0
    set partitions {}
    set end ""
    set visited {}
    while {$net ne "NULL"} {
        set next [scan_loads $net]
        if {[llength $next] != 1} {
            puts "ERROR chain $chain: [llength $next] scan inputs after [$net getName]"
            incr errors
            break
        }
        lassign [lindex $next 0] kind target step_inversions
        incr inversions $step_inversions
        if {$kind eq "port"} {
            set end $target
            break
        }
        if {[dict exists $visited $target]} {
            puts "ERROR chain $chain: loop at $target"
            incr errors
            break
        }
        dict set visited $target 1
        if {$kind eq "partition"} {
            lassign $target instance pin
            regexp {\[([0-9]+)\]} $pin -> inner
            lappend partitions "$instance:[[[$block findInst $instance] getMaster] getName]:$inner"
            set output [[$block findInst $instance] findITerm "scan_out\[$inner\]"]
            set net [$output getNet]
            if {$net eq "NULL"} {
                puts "ERROR chain $chain: $instance scan_out\[$inner\] is not connected"
                incr errors
            }
            continue
        }
        incr flops
        incr inversions
        set net [[$target findITerm QN] getNet]
        if {$net eq "NULL"} {
            puts "ERROR chain $chain: [$target getName] QN is not connected"
            incr errors
        }
    }
    if {$end ne "scan_out\[$chain\]"} {
        puts "ERROR chain $chain: ends at '$end', not at scan_out\[$chain\]"
        incr errors
    }
    incr stitched $flops
    puts $handle "$chain $flops $inversions $end [join $partitions ,]"
    puts "chain $chain: $flops flops, $inversions inversions, to $end [join $partitions ,]"
}
close $handle

# Every scan flop must be on a chain.
set total 0
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        incr total
    }
}
puts "$stitched of $total scan flops on chains"
if {$stitched != $total} {
    puts "ERROR [expr {$total - $stitched}] scan flops on no chain"
    incr errors
}
if {$errors} {
    exit 1
}
