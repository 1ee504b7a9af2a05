set block [ord::get_db_block]
set die [$block getDieArea]
set die_left [ord::dbu_to_microns [$die xMin]]
set die_bottom [ord::dbu_to_microns [$die yMin]]
set die_right [ord::dbu_to_microns [$die xMax]]
set north [ord::dbu_to_microns [$die yMax]]
set strip_bottom [expr {$north - $::env(STRIP_HEIGHT)}]

# PARTITION ROW
# The five partitions stand in one row along the south edge, west to east in the order of the list, unmirrored
# so that every pin edge faces the strip. Their x origins stay on the M5 pitch, which keeps their pins on the
# top's tracks.
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend partitions [$inst getName]
    }
}
if {[lsort $partitions] ne [lsort $::env(PARTITION_ORDER)]} {
    utl::error FLW 961 "partitions [lsort $partitions] differ from PARTITION_ORDER"
}

# All partitions share one height, and the row fills the outline from PARTITION_SOUTH up to the strip.
set x [expr {$die_left + $::env(PARTITION_EDGE)}]
set y [expr {$die_bottom + $::env(PARTITION_SOUTH)}]
foreach name $::env(PARTITION_ORDER) {
    set master [[$block findInst $name] getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {abs($x / 0.048 - round($x / 0.048)) > 1e-6} {
        utl::error FLW 962 "$name at x $x um is off the M5 pitch"
    }
    if {abs($y + $height - $strip_bottom) > 1e-6} {
        utl::error FLW 963 "$name reaches [expr {$y + $height}] um, the strip's bottom is at $strip_bottom um"
    }
    place_macro -macro_name $name -location [list $x $y] -orientation R0
    utl::info FLW 964 "$name at ($x, $y) um"
    set x [expr {$x + $width + $::env(PARTITION_CHANNEL)}]
}
set east_margin [expr {$die_right - ($x - $::env(PARTITION_CHANNEL))}]
if {abs($east_margin - $::env(PARTITION_EDGE)) > 1e-6} {
    utl::error FLW 965 "east margin of $east_margin um, expected $::env(PARTITION_EDGE) um"
}

# STRIP
# The top's cells stay in the north strip. Rows below it are removed, so that no cell, tap or rail lands in a
# channel, and hard blockages over the margins and channels hold the global placer to the strip. The strip's
# rows begin STRIP_KEEPOUT above the partitions, which keeps the row of partition pins clear.
set rows_bottom [expr {$strip_bottom + $::env(STRIP_KEEPOUT)}]
set removed 0
foreach row [$block getRows] {
    if {[ord::dbu_to_microns [[$row getBBox] yMin]] < $rows_bottom - 1e-6} {
        odb::dbRow_destroy $row
        incr removed
    }
}
utl::info FLW 966 "$removed rows below the strip removed, [llength [$block getRows]] left"

set partition_bottom [ord::microns_to_dbu $y]
set partition_top [[[$block findInst [lindex $::env(PARTITION_ORDER) 0]] getBBox] yMax]
odb::dbBlockage_create $block [$die xMin] [$die yMin] [$die xMax] $partition_bottom
odb::dbBlockage_create $block [$die xMin] $partition_top [$die xMax] [ord::microns_to_dbu $rows_bottom]
set west [$die xMin]
foreach name $::env(PARTITION_ORDER) {
    set box [[$block findInst $name] getBBox]
    odb::dbBlockage_create $block $west $partition_bottom [$box xMin] $partition_top
    set west [$box xMax]
}
odb::dbBlockage_create $block $west $partition_bottom [$die xMax] $partition_top

# ROUTING BELOW THE STRIP
# The partitions own M1 to M5 under their outlines, and the channels and margins between them stay empty on
# those layers. The obstructions stop short of the partitions' north edge by PIN_BAND, where their pins are
# reached from the strip. They also keep the grid's M5 and M6 straps in the strip; the M6 obstruction is removed
# once the grid is built (slice_pdn_post.tcl), so that the top routes on M6 between the partitions' straps.
set tech [[ord::get_db] getTech]
set obstruction_top [expr {$partition_top - [ord::microns_to_dbu $::env(PIN_BAND)]}]
foreach layer {M1 M2 M3 M4 M5 M6} {
    odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] $obstruction_top
}
