# ============================================================================
# broadcast.tcl  Group broadcast split by slice column
# ============================================================================

# Sourced after a first placement, before the timing-driven one. Every net
# that reaches the slices' grp_ pins is split by column into a chain of
# repeaters down the column: one over each slice, in the north strip or in
# the channel above it, feeds that slice and the next repeater, and one at
# the column's foot feeds the loads in the south strip on its side. Other
# loads stay on the net. Repair would rebuffer these nets down the spine, so
# the repeaters and their nets are kept from it. The router then runs the
# trunks over the columns on M7 and drops them to each slice on M6.

source [file join [file dirname [info script]] ../common/scan.tcl]

set cast_block  [ord::get_db_block]
set cast_dbu    [$cast_block getDbUnitsPerMicron]
set cast_master [[ord::get_db] findMaster $repeater_cell]
set cast_row    [[lindex [$cast_block getRows] 0] getBBox]
set cast_row    [expr {[$cast_row yMax] - [$cast_row yMin]}]

# Slice rows and columns from the placed macros
set column_of   {}
set row_of      {}
set column_low  {}
set column_high {}
set row_top     {}
foreach inst [$cast_block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    set column [expr {$index < 4 ? "west" : "east"}]
    set box [$inst getBBox]
    dict set column_of [$inst getName] $column
    dict set row_of    [$inst getName] [expr {$index % 4}]
    dict set column_low  $column [$box xMin]
    dict set column_high $column [$box xMax]
    dict set row_top [expr {$index % 4}] [$box yMax]
    if {$index % 4 == 3} {
        set foot_y [$box yMin]
    }
}
set die_middle [expr {([dict get $column_low west] + [dict get $column_high east]) / 2}]

proc place_repeater {name net loads x y} {
    set repeater [odb::dbInst_create $::cast_block $::cast_master $name]
    set out [odb::dbNet_create $::cast_block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation [expr {round($x)}] [expr {round($y)}]
    $repeater setPlacementStatus PLACED
    return $repeater
}

# Nets that reach a slice's grp_ pins, in a fixed order
set cast_nets {}
foreach name [lsort -dictionary [dict keys $column_of]] {
    foreach iterm [[$cast_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {[string match grp_* [[$iterm getMTerm] getName]] && $net ne "NULL" && $net ni $cast_nets} {
            lappend cast_nets $net
        }
    }
}

set count [llength $cast_nets]
set index 0
set placed {}
foreach net $cast_nets {
    set groups {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set name [$inst getName]
        if {[dict exists $column_of $name]} {
            dict lappend groups "[dict get $column_of $name] [dict get $row_of $name]" $iterm
        } else {
            set group [$inst getGroup]
            if {$group ne "NULL" && [$group getName] in {south east}} {
                lassign [inst_center $inst] x y
                dict lappend groups "[expr {$x < $die_middle ? "west" : "east"}] foot" $iterm
            }
        }
    }

    # The repeaters of each column stand in a block of rows over the half
    # of the column next to the spine, so that the trunks spread over it
    foreach column {west east} {
        set low   [dict get $column_low $column]
        set high  [dict get $column_high $column]
        set width [$cast_master getWidth]
        set per_row [expr {max(1, int(($high - $low) / 2 / ($width + $repeater_gap * $cast_dbu)))}]
        set offset [expr {($index % $per_row) * ($width + $repeater_gap * $cast_dbu)}]
        set lift   [expr {($index / $per_row) * $cast_row}]
        set x [expr {$column eq "west" ? $high - $offset - $width : $low + $offset}]

        # From the foot of the column up, each repeater takes the one below
        set repeaters {}
        set below {}
        set spots [list foot [expr {$foot_y - $cast_dbu - $cast_row - $lift}]]
        foreach row {3 2 1 0} {
            lappend spots $row [expr {[dict get $row_top $row] + $cast_dbu + $lift}]
        }
        foreach {part y} $spots {
            set loads [expr {[dict exists $groups "$column $part"] ? [dict get $groups "$column $part"] : {}}]
            if {$below ne ""} {
                lappend loads [$below findITerm A]
            }
            if {![llength $loads]} continue
            set below [place_repeater "broadcast_${index}_${column}_$part" $net $loads $x $y]
            lappend repeaters $below
        }
        lappend placed {*}$repeaters
    }
    incr index
}

# The repeaters are legalized where they stand and then fixed, and kept
# from repair with their nets
detailed_placement
foreach repeater $placed {
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
    [[$repeater findITerm Y] getNet] setDoNotTouch 1
}
puts "broadcast: $count nets split by column with [llength $placed] repeaters"
