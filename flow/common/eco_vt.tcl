# Second ECO step, after eco.tcl: slew repair by threshold voltage on the routed database. A driver whose load pin
# ends within SLEW_MARGIN percent of the libraries' 320 ps slew limit, with the routed wires extracted, is swapped to
# its SLVT twin. The twin has the same outline and pins, so the routing stays as it is and only the GDS is written
# again. Run r12: eco.tcl's repair_design left scan_out[2]'s port buffer of the overflow at 0.3234 ns at SS; the last
# flop of chain 2 reaches it over 116 um of wire, and the SLVT flop reads 0.283 ns there with the sign-off parasitics.
# The script runs twice. The first pass extracts the wires and writes the list of drivers to swap, and the second
# swaps them in a database that was not extracted: extraction reorders the routed wires in the database, and a
# database written after it lost the detailed router's patches (7,596 M2 minimum-area markers in sign-off).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_1_fill.odb 6_1_fill.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set swap_file $::env(RESULTS_DIR)/eco_vt_swaps.txt

# SWAPS
if {$::env(ECO_VT_PASS) == 2} {
    set channel [open $swap_file]
    set swaps [split [string trim [read $channel]] \n]
    close $channel
    foreach line $swaps {
        if {$line eq ""} {
            continue
        }
        lassign $line name twin_name
        set inst [$block findInst $name]
        set twin [$db findMaster $twin_name]
        if {$inst eq "NULL" || $twin eq "NULL"} {
            utl::error FLW 971 "swap of $name to $twin_name: instance or master not found"
        }
        $inst swapMaster $twin
        utl::info FLW 977 "$name -> $twin_name"
    }
    utl::info FLW 978 "[llength $swaps] drivers swapped"
    orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
    orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
} else {
    # EXTRACTION
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(RESULTS_DIR)/eco_vt.spef
    read_spef $::env(RESULTS_DIR)/eco_vt.spef
    set_propagated_clock [all_clocks]

    set limit 320.0
    set margin [expr {[info exists ::env(SLEW_MARGIN)] ? $::env(SLEW_MARGIN) : 0}]
    set threshold [expr {$limit * (1.0 - $margin / 100.0)}]

    # The worst slew of a pin over the corners, in ps.
    proc pin_slew {pin} {
        return [get_property $pin slew_max]
    }

    # Drivers of the nets with a pin over the threshold.
    set drivers [dict create]
    set sta_cells [dict create]
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [pin_slew $pin]
        if {$slew <= $threshold} {
            continue
        }
        set net [get_nets -quiet -of_objects $pin]
        if {$net eq ""} {
            continue
        }
        foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
            set cell [get_cells -of_objects $driver]
            set inst [sta::sta_to_db_inst $cell]
            dict set sta_cells $inst $cell
            dict lappend drivers $inst [list [get_full_name $pin] $slew]
        }
    }

    set swaps {}
    set kept 0
    dict for {inst loads} $drivers {
        set name [$inst getName]
        set master [$inst getMaster]
        set master_name [$master getName]
        if {![regexp {^(.*_ASAP7_75t_)(L|R)$} $master_name all base vt]} {
            utl::warn FLW 972 "$name ($master_name) drives [lindex $loads 0] and has no faster twin; kept"
            incr kept
            continue
        }
        set twin [$db findMaster "${base}SL"]
        if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
            utl::warn FLW 973 "$name ($master_name) has no SLVT twin of the same outline; kept"
            incr kept
            continue
        }
        lappend swaps [list $name [$twin getName] [dict get $sta_cells $inst]]
        utl::info FLW 974 "$name $master_name -> [$twin getName] for [join $loads {, }]"
    }
    utl::info FLW 975 "[dict size $drivers] drivers over [format %.1f $threshold] ps, [llength $swaps] to swap, $kept kept"

    # The slews after the swaps, with the same parasitics.
    foreach swap $swaps {
        lassign $swap name twin_name cell
        replace_cell $cell $twin_name
    }
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin [get_pins -hierarchical *] {
        if {[get_property $pin direction] ne "input"} {
            continue
        }
        set slew [pin_slew $pin]
        if {$slew > $worst} {
            set worst $slew
            set worst_pin [get_full_name $pin]
        }
        if {$slew > $limit} {
            incr over
        }
    }
    utl::info FLW 976 "after the swaps: worst slew [format %.1f $worst] ps at $worst_pin, $over pins over $limit ps"

    set channel [open $swap_file w]
    foreach swap $swaps {
        puts $channel [lrange $swap 0 1]
    }
    close $channel
}
