# ============================================================================
# column_buses.tcl  Slice input buses split into repeater chains by column
# ============================================================================

# Sourced after a first placement, before the timing-driven one. Every net
# that reaches a slice pin named in column_buses is split by column into a
# chain of repeaters that runs away from its driver. The repeaters stand in
# the strips and in the channels between slices, beside the spine, and each
# feeds the slice next to it and the next repeater of the chain. Repair
# would rebuffer these nets down the spine, so the repeaters and their nets
# are kept from it, and the router takes their trunks over the columns on
# the layers of column_layers.

source [file join [file dirname [info script]] ../common/scan.tcl]

set bus_block  [ord::get_db_block]
set bus_dbu    [$bus_block getDbUnitsPerMicron]
set bus_master [[ord::get_db] findMaster $repeater_cell]
set bus_width  [$bus_master getWidth]
set bus_gap    [expr {round($repeater_gap * $bus_dbu)}]
set bus_halo   [expr {round([lindex $slice_halo 1] * $bus_dbu)}]
set bus_row    [[lindex [$bus_block getRows] 0] getBBox]
set bus_row    [expr {[$bus_row yMax] - [$bus_row yMin]}]

# ----------------------------------------------------------------------------
# Slice rows and repeater spots
# ----------------------------------------------------------------------------

# Spot r lies just above slice row r, in the north strip for row 0 and in a
# channel for the others, and spot 4 lies below row 3 in the south strip.
# A chain from the north feeds row r from spot r, and one from the south
# feeds it from spot r + 1.
set slice_place {}
set column_low  {}
set column_high {}
set spot_base   {}
foreach inst [$bus_block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    set column [expr {$index < 4 ? "west" : "east"}]
    set row    [expr {$index % 4}]
    set box    [$inst getBBox]
    dict set slice_place [$inst getName] [list $column $row]
    dict set column_low  $column [$box xMin]
    dict set column_high $column [$box xMax]
    dict set spot_base $row [expr {$bus_row * int(ceil(double([$box yMax] + $bus_halo) / $bus_row))}]
    if {$row == 3} {
        dict set spot_base 4 [expr {$bus_row * int(floor(double([$box yMin] - $bus_halo) / $bus_row)) - $bus_row}]
    }
}
set die_middle_x [expr {([dict get $column_high west] + [dict get $column_low east]) / 2}]
set die_middle_y [expr {[[$bus_block getDieArea] yMax] / 2}]
set column_top   [expr {[dict get $spot_base 0] - $bus_halo}]
set column_foot  [expr {[dict get $spot_base 4] + $bus_row + $bus_halo}]

# Next free place in each spot of each column, as a row and an offset from
# the spine edge; repeaters fill a row before the one further from the slice
set spot_fill {}
foreach column {west east} {
    foreach spot {0 1 2 3 4} {
        dict set spot_fill "$column $spot" {0 0}
    }
}

proc spot_location {column spot} {
    lassign [dict get $::spot_fill "$column $spot"] row offset
    set span [expr {[dict get $::column_high $column] - [dict get $::column_low $column]}]
    if {$offset + $::bus_width > $span} {
        incr row
        set offset 0
    }
    dict set ::spot_fill "$column $spot" [list $row [expr {$offset + $::bus_width + $::bus_gap}]]

    if {$column eq "west"} {
        set x [expr {[dict get $::column_high west] - $offset - $::bus_width}]
    } else {
        set x [expr {[dict get $::column_low east] + $offset}]
    }
    if {$spot == 4} {
        set y [expr {[dict get $::spot_base 4] - $row * $::bus_row}]
    } else {
        set y [expr {[dict get $::spot_base $spot] + $row * $::bus_row}]
    }
    list $x $y
}

# The cell that sets a net's value, found back through buffers and
# inverters, which the first placement may have left anywhere on the way
proc net_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            error "column_buses: net [$net getName] has no driving cell"
        }
        set inputs {}
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1 || [[$driver getMaster] isSequential]} {
            return $driver
        }
        set net [lindex $inputs 0]
    }
}

proc place_repeater {name net loads location} {
    set repeater [odb::dbInst_create $::bus_block $::bus_master $name]
    set out [odb::dbNet_create $::bus_block ${name}_out]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    [$repeater findITerm A] connect $net
    [$repeater findITerm Y] connect $out
    $repeater setLocation {*}$location
    $repeater setPlacementStatus PLACED
    return $repeater
}

# ----------------------------------------------------------------------------
# Nets
# ----------------------------------------------------------------------------

# Nets that reach the named slice pins, in a fixed order
set bus_nets {}
foreach name [lsort -dictionary [dict keys $slice_place]] {
    foreach iterm [[$bus_block findInst $name] getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || $net in $bus_nets} continue
        foreach pattern $column_buses {
            if {[string match $pattern [[$iterm getMTerm] getName]]} {
                lappend bus_nets $net
                break
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set placed {}
set trunks {}
set far_chains 0
foreach net $bus_nets {
    set from_north [expr {[lindex [inst_center [net_source $net]] 1] > $die_middle_y}]

    # Loads by column and spot. Loads in the far strip go to that strip's
    # spot, and each net feeds them by one chain, from the two columns in
    # turn, so that each column carries half of these trunks. Other loads
    # stay on the net.
    set groups {}
    set far_loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[dict exists $slice_place [$inst getName]]} {
            lassign [dict get $slice_place [$inst getName]] column row
            set spot [expr {$from_north ? $row : $row + 1}]
            dict lappend groups "$column $spot" $iterm
            continue
        }
        lassign [inst_center $inst] x y
        if {($from_north && $y < $column_foot) || (!$from_north && $y > $column_top)} {
            lappend far_loads $iterm
        }
    }
    if {[llength $far_loads]} {
        set column [lindex {west east} [expr {[incr far_chains] % 2}]]
        set spot   [expr {$from_north ? 4 : 0}]
        dict set groups "$column $spot" $far_loads
    }

    # Each chain is built from its far end, so that each repeater takes the
    # one beyond it as a load
    if {$from_north} {
        set spots {4 3 2 1 0}
    } else {
        set spots {0 1 2 3 4}
    }
    foreach column {west east} {
        set beyond {}
        foreach spot $spots {
            set loads [expr {[dict exists $groups "$column $spot"] ? [dict get $groups "$column $spot"] : {}}]
            if {$beyond ne ""} {
                lappend loads [$beyond findITerm A]
            }
            if {![llength $loads]} continue
            set name   "column_[llength $trunks]_${column}_$spot"
            set beyond [place_repeater $name $net $loads [spot_location $column $spot]]
            lappend placed $beyond
            lappend trunks [[$beyond findITerm Y] getNet]
        }
    }
}

# ----------------------------------------------------------------------------
# Legalize and keep
# ----------------------------------------------------------------------------

detailed_placement
foreach repeater $placed {
    $repeater setPlacementStatus FIRM
    $repeater setDoNotTouch 1
}
foreach trunk $trunks {
    $trunk setDoNotTouch 1
}

# The nets from the drivers to their first repeaters take the same layers,
# so that they spread over the slices rather than through the strips
set_net_routing -layers $column_layers \
    [get_nets [lmap net [concat $bus_nets $trunks] {string map {[ \\[ ] \\]} [$net getName]}]]
puts "column_buses: [llength $bus_nets] nets split by column with [llength $placed] repeaters"
