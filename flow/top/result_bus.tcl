# ============================================================================
# result_bus.tcl  Result merge placed row by row down the spine
# ============================================================================

# Sourced after a first placement, before the timing-driven one. Each OR
# gate of a spine row (u_row0 to u_row3) is placed in the spine level with
# the pins of the two slices that drive it, and a repeater beside it drives
# the bus on to the next row or, from the last row, to the merge in the
# south strip. A bit keeps its place across the spine in every row, and the
# bits take places across the spine in turn, so that the trunks run straight
# and spread over the spine. The gates take the flavour of result_flavour,
# and they, their repeaters and the trunks between rows are kept from
# repair and routed on the layers of result_layers.

set merge_block  [ord::get_db_block]
set merge_dbu    [$merge_block getDbUnitsPerMicron]
set merge_master [[ord::get_db] findMaster $result_repeater]
set merge_halo   [expr {round([lindex $slice_halo 0] * $merge_dbu)}]
set merge_gap    [expr {round($repeater_gap * $merge_dbu)}]

# ----------------------------------------------------------------------------
# Spine
# ----------------------------------------------------------------------------

set slice_row {}
set spine_low  0
set spine_high [[$merge_block getDieArea] xMax]
foreach inst [$merge_block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slice_row [$inst getName] [expr {$index % 4}]
    set box [$inst getBBox]
    if {$index < 4} {
        set spine_low [expr {max($spine_low, [$box xMax] + $merge_halo)}]
    } else {
        set spine_high [expr {min($spine_high, [$box xMin] - $merge_halo)}]
    }
}

# ----------------------------------------------------------------------------
# Row gates
# ----------------------------------------------------------------------------

# Gates of each row, with the height of the slice pins that drive them
set row_gates {}
foreach inst [$merge_block getInsts] {
    if {![regexp "^${result_rows}(\\d+)/" [$inst getName] -> row]} continue
    set heights {}
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach source [$net getITerms] {
            if {[$source isOutputSignal] && [dict exists $slice_row [[$source getInst] getName]]} {
                lappend heights [lindex [$source getAvgXY] 2]
            }
        }
    }
    if {![llength $heights]} {
        error "result_bus: [$inst getName] takes no slice result"
    }
    set height [expr {([tcl::mathfunc::min {*}$heights] + [tcl::mathfunc::max {*}$heights]) / 2}]
    dict lappend row_gates $row [list $height $inst]
}
if {[llength [dict keys $row_gates]] != 4} {
    error "result_bus: found gates of rows [lsort [dict keys $row_gates]], expected 0 to 3"
}

# ----------------------------------------------------------------------------
# Places and repeaters
# ----------------------------------------------------------------------------

# Places across the spine, one per bit in turn by height
set gate_width 0
dict for {row gates} $row_gates {
    foreach entry $gates {
        set gate_width [expr {max($gate_width, [[[lindex $entry 1] getMaster] getWidth])}]
    }
}
set pair_width [expr {$gate_width + [$merge_master getWidth] + 2 * $merge_gap}]
set places     [expr {max(1, int(($spine_high - $spine_low) / $pair_width))}]

set placed {}
set trunks {}
dict for {row gates} $row_gates {
    set index 0
    foreach entry [lsort -real -index 0 $gates] {
        lassign $entry height gate
        set x [expr {$spine_low + ($index % $places) * $pair_width}]
        set y [expr {round($height)}]
        regsub {_ASAP7_75t_[A-Z]+$} [[$gate getMaster] getName] "_ASAP7_75t_$result_flavour" flavoured
        $gate swapMaster [[ord::get_db] findMaster $flavoured]
        $gate setLocation $x $y
        $gate setPlacementStatus PLACED

        set output [$gate findITerm Y]
        set bus    [$output getNet]
        set name   "[string map {/ _} [$gate getName]]_repeater"
        set repeater [odb::dbInst_create $merge_block $merge_master $name]
        set trunk  [odb::dbNet_create $merge_block ${name}_out]
        foreach iterm [$bus getITerms] {
            if {$iterm ne $output} {
                $iterm disconnect
                $iterm connect $trunk
            }
        }
        foreach bterm [$bus getBTerms] {
            $bterm disconnect
            $bterm connect $trunk
        }
        [$repeater findITerm A] connect $bus
        [$repeater findITerm Y] connect $trunk
        $repeater setLocation [expr {$x + [[$gate getMaster] getWidth] + $merge_gap}] $y
        $repeater setPlacementStatus PLACED

        lappend placed $gate $repeater
        dict lappend trunks $row $trunk
        incr index
    }
}

# ----------------------------------------------------------------------------
# Legalize and keep
# ----------------------------------------------------------------------------

detailed_placement
foreach inst $placed {
    $inst setPlacementStatus FIRM
    $inst setDoNotTouch 1
}

# The trunks of the last row enter the south strip and fan out to the
# override logic of the merge. Repair may buffer them among their loads,
# and they may also take M5 in the spine, because the spine foot holds too
# few M7 tracks for them and the other wires into the strip.
set last_row [lindex [lsort -integer [dict keys $trunks]] end]
dict for {row nets} $trunks {
    if {$row == $last_row} {
        set_net_routing -layers $last_row_layers [lmap trunk $nets {$trunk getName}]
        continue
    }
    foreach trunk $nets {
        $trunk setDoNotTouch 1
    }
    set_net_routing -layers $result_layers [lmap trunk $nets {$trunk getName}]
}
puts [format "result_bus: %d row gates placed with repeaters at %d places across the spine" \
    [expr {[llength $placed] / 2}] $places]
