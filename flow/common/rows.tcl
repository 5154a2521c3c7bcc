# ============================================================================
# rows.tcl  Row keep-outs and placeable area
# ============================================================================

# Merged x intervals of the boxes {x0 y0 x1 y1} that overlap the band from
# y0 to y1.
proc blocked_intervals {boxes y0 y1} {
    set spans {}
    foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$by0 < $y1 && $by1 > $y0} {
            lappend spans [list $bx0 $bx1]
        }
    }
    set merged {}
    foreach span [lsort -real -index 0 $spans] {
        lassign $span x0 x1
        if {[llength $merged] && $x0 <= [lindex $merged end 1]} {
            lset merged end 1 [expr {max([lindex $merged end 1], $x1)}]
        } else {
            lappend merged $span
        }
    }
    return $merged
}

# Row area, in square microns, that the boxes take from a core of the given
# width and height, counting every row that a box touches.
proc keepout_area {boxes width height row_height} {
    set area 0.0
    set rows [expr {int(round($height / $row_height))}]
    for {set row 0} {$row < $rows} {incr row} {
        set y0 [expr {$row * $row_height}]
        foreach span [blocked_intervals $boxes $y0 [expr {$y0 + $row_height}]] {
            lassign $span x0 x1
            set area [expr {$area + (min($x1, $width) - max($x0, 0.0)) * $row_height}]
        }
    }
    return $area
}

# Cuts the rows so that none lies in a box (microns).
proc cut_rows_outside {boxes} {
    set block [ord::get_db_block]
    set dbu_boxes {}
    foreach box $boxes {
        lappend dbu_boxes [lmap value $box { ord::microns_to_dbu $value }]
    }

    set cut 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set spans [blocked_intervals $dbu_boxes [$box yMin] [$box yMax]]
        if {![llength $spans]} continue

        set site    [$row getSite]
        set step    [$site getWidth]
        set name    [$row getName]
        set orient  [$row getOrient]
        set spacing [$row getSpacing]
        lassign [$row getOrigin] origin_x origin_y
        set row_end [$box xMax]
        odb::dbRow_destroy $row
        incr cut

        set free_start $origin_x
        set piece 0
        foreach span [concat $spans [list [list $row_end $row_end]]] {
            lassign $span x0 x1
            set first [expr {$origin_x + int(ceil(double($free_start - $origin_x) / $step)) * $step}]
            set sites [expr {int(floor(double(min($x0, $row_end) - $first) / $step))}]
            if {$sites > 0} {
                odb::dbRow_create $block ${name}_$piece $site $first $origin_y $orient HORIZONTAL $sites $spacing
                incr piece
            }
            set free_start [expr {max($free_start, $x1)}]
        }
    }
    puts "rows: $cut rows cut around [llength $boxes] keep-outs"
}

# Row area, in square microns, less what the hard placement blockages
# cover.
proc row_area {} {
    set block [ord::get_db_block]
    set area 0.0
    foreach row [$block getRows] {
        set box [$row getBBox]
        set area [expr {$area + double([$box dx]) * [$box dy]}]
        foreach blockage [$block getBlockages] {
            if {[$blockage isSoft]} continue
            set cover [$blockage getBBox]
            set dx [expr {min([$box xMax], [$cover xMax]) - max([$box xMin], [$cover xMin])}]
            set dy [expr {min([$box yMax], [$cover yMax]) - max([$box yMin], [$cover yMin])}]
            if {$dx > 0 && $dy > 0} {
                set area [expr {$area - double($dx) * $dy}]
            }
        }
    }
    expr {$area / pow([$block getDbUnitsPerMicron], 2)}
}

# Standard-cell area of the design, in square microns, without macros.
proc cell_area {} {
    set area 0.0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}
