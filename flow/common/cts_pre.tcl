# SRAM CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the flops. The SRAM
# clock pins are taken off the clock net here and hung on the register tree once it is built. Only the
# fakeram masters count, since the slice's partitions are blocks too and keep their clock pins.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm clk]
        lappend ::sram_clocks [list $pin [$pin getNet]]
        $pin disconnect
    }
}
utl::info FLW 941 "[llength $::sram_clocks] SRAM clock pins held back from the tree"

# CLOCK GATES
# The synthesized ICGx2 drives a gated branch of up to 256 flops through its own buffers, and added about
# 50 ps to those branches at the slow corner. The gates are upsized to the strongest plain ICG in SLVT.
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_SL]
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
        $inst swapMaster $gate_master
        incr gates
    }
}
utl::info FLW 944 "$gates clock gates upsized to ICGx5_ASAP7_75t_SL"
