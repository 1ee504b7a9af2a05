# M6 OVER THE PARTITIONS
# The floorplan's M6 obstruction over the partition row kept the grid's M6 straps in the strip. It goes once the
# grid is built, so that the router may use M6 over the partitions between their own straps, which their
# abstracts show (partition_abstract.tcl). M1 to M5 stay obstructed.
set block [ord::get_db_block]
set removed 0
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M6"} {
        odb::dbObstruction_destroy $obstruction
        incr removed
    }
}
if {$removed != 1} {
    utl::error FLW 954 "expected one M6 obstruction over the partition row, found $removed"
}
utl::info FLW 955 "M6 over the partition row opened to routing"
