# SCAN CHAINS
# The top has one chain for each clock domain: scan_in[20] to scan_out[20] through the core_clk flops, and
# scan_in[21] to scan_out[21] through the ring_clk flops. Both run west to east along the strip, in columns of
# 4 um that alternate between north and south, since the scan inputs are on the west edge and the outputs on
# the east.
set block [ord::get_db_block]
set column_width [ord::microns_to_dbu 4.0]

proc chain_order {block clock column_width} {
    set flops {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [sta::sta_to_db_inst $cell]
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [$inst getLocation] x y
        set column [expr {$x / $column_width}]
        set along [expr {$column % 2 ? $y : -$y}]
        lappend flops [list $column $along $inst]
    }
    set flops [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $flops]] {lindex $entry 2}]

    # A chain that ends on a synchronizer's first stage would let the tester sample a metastable flop, so the last
    # flop that is not a first stage moves to the end. Swapping only the last two left chain 21 of run r12 ending on
    # another first stage.
    for {set index [expr {[llength $flops] - 1}]} {$index >= 0} {incr index -1} {
        set flop [lindex $flops $index]
        if {![string match *first_stage* [$flop getName]]} {
            set flops [concat [lreplace $flops $index $index] [list $flop]]
            break
        }
    }
    return $flops
}

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[[$iterm getInst] getName]_scan"]
        $iterm connect $net
    }
    return $net
}

# The scan output ports are tied low until their chain end drives them.
proc drive_port {block port net} {
    set bterm [$block findBTerm $port]
    set old [$bterm getNet]
    foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            utl::error FLW 971 "$port is driven by [$inst getName], not by a tie cell"
        }
        $iterm disconnect
        odb::dbInst_destroy $inst
    }
    $bterm disconnect
    odb::dbNet_destroy $old
    $bterm connect $net
}

foreach {chain clock} {20 core_clk 21 ring_clk} {
    set flops [chain_order $block $clock $column_width]
    if {![llength $flops]} {
        utl::error FLW 972 "no scan flops on $clock"
    }
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in_$chain"]
        $scan_in connect $previous
    }
    foreach inst $flops {
        [$inst findITerm SI] connect $previous
        set previous [output_net $block [$inst findITerm QN]]
    }
    drive_port $block "scan_out\[$chain\]" $previous
    utl::info FLW 973 "chain $chain on $clock: [llength $flops] flops"
}

# Every flop must be on exactly one of the two chains.
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] eq "NULL"} {
        utl::error FLW 974 "[$inst getName] is on no chain"
    }
}

# PORT BUFFERS
# Ports are buffered only now, once the scan ports have their chain ends in place of tie cells.
estimate_parasitics -placement
buffer_ports
estimate_parasitics -placement
