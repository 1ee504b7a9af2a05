source $::env(PROJECT_ROOT)/flow/common/cts_pre.tcl

# PARTITION CLOCK PINS
# The partitions get their clock from a trunk of their own, built after the tree (slice_cts_post.tcl). Left on
# the clock net, they joined the tree's macro branch, and the tree delayed every register of the top to match
# the partitions' insertion (top registers at 664 to 738 ps).
set ::partition_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && ![string match fakeram* [[$inst getMaster] getName]]} {
        set pin [$inst findITerm core_clk]
        lappend ::partition_clocks $pin
        $pin disconnect
    }
}
utl::info FLW 951 "[llength $::partition_clocks] partition clock pins held back from the tree"
