# PARTITION ABSTRACT FOR THE SLICE
# The platform's abstract obstructs M1 to M6 over the partition's whole outline. The slice's abstract keeps that
# for M1 to M5, and lists the partition's own M6 shapes in place of the M6 rectangle: its supply straps, which are
# also its supply pins, and any M6 wire of its signals. The slice then routes its east-west buses on M6 between the
# straps over the partitions. Run r10 overflowed on M6 in the strip (49,843 at global route), while the
# partitions used 2% of their M6.
#
# Inputs: ABSTRACT_ODB, the partition's database, and ABSTRACT_LEF, the abstract that the platform wrote from it,
# which is rewritten here. The script stops with an error when either abstract lacks its M6 obstruction.
read_db $::env(ABSTRACT_ODB)
set lef $::env(ABSTRACT_LEF)
set exact_lef "$lef.exact"
write_abstract_lef -bloat_occupied_layers $lef
write_abstract_lef -bloat_factor 0 $exact_lef

# The RECT lines under "LAYER name ;" within the OBS section of a LEF text.
proc obstruction_lines {lines layer} {
    set found {}
    set in_obs 0
    set current ""
    foreach line $lines {
        set words [regexp -all -inline {\S+} $line]
        set first [lindex $words 0]
        if {$first eq "OBS"} {
            set in_obs 1
        } elseif {$in_obs && $first eq "END"} {
            set in_obs 0
        } elseif {$in_obs && $first eq "LAYER"} {
            set current [lindex $words 1]
        } elseif {$in_obs && $current eq $layer && $first eq "RECT"} {
            lappend found $line
        }
    }
    return $found
}

proc read_lines {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return [split $text "\n"]
}

set full [read_lines $lef]
set exact [obstruction_lines [read_lines $exact_lef] M6]
if {![llength $exact]} {
    utl::error FLW 951 "$exact_lef has no M6 obstruction"
}
if {[llength [obstruction_lines $full M6]] != 1} {
    utl::error FLW 952 "$lef has no single M6 obstruction rectangle"
}

set out {}
set in_obs 0
set current ""
foreach line $full {
    set words [regexp -all -inline {\S+} $line]
    set first [lindex $words 0]
    if {$first eq "OBS"} {
        set in_obs 1
    } elseif {$in_obs && $first eq "END"} {
        set in_obs 0
    } elseif {$in_obs && $first eq "LAYER"} {
        set current [lindex $words 1]
    } elseif {$in_obs && $current eq "M6" && $first eq "RECT"} {
        lappend out {*}$exact
        continue
    }
    lappend out $line
}
set channel [open $lef w]
puts -nonewline $channel [join $out "\n"]
close $channel
file delete $exact_lef
utl::info FLW 953 "$lef: M6 obstruction replaced by [llength $exact] shapes of the partition"
