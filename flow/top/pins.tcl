# ============================================================================
# pins.tcl  Top-level pin sides by interface
# ============================================================================

# Sourced by the floorplan and again by placement, which places the pins
# anew against the placed cells.

set pin_block [ord::get_db_block]
set pin_die   [$pin_block getDieArea]
set pin_dbu   [$pin_block getDbUnitsPerMicron]
set pin_width [expr {[$pin_die dx] / double($pin_dbu)}]

# The east edge beside the slice columns takes no pins: the AHB-Lite pins
# stay level with the south strip, where the slave sits.
set south_strip_top [expr {1e9}]
foreach inst [$pin_block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        set south_strip_top [expr {min($south_strip_top, [[$inst getBBox] yMin] / double($pin_dbu))}]
    }
}

proc port_names {patterns} {
    set names {}
    foreach bterm [$::pin_block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        foreach pattern $patterns {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

set clock_low  [expr {$pin_width / 2 - $clock_pin_span / 2}]
set clock_high [expr {$pin_width / 2 + $clock_pin_span / 2}]
set east_high  [expr {$south_strip_top - $pin_corner_gap}]

set_io_pin_constraint -pin_names [port_names $pins_north] -region top:*
set_io_pin_constraint -pin_names [port_names $pins_south] -region bottom:*
set_io_pin_constraint -pin_names [port_names $pins_clock] -region bottom:$clock_low-$clock_high
set_io_pin_constraint -pin_names [port_names $pins_east]  -region right:$pin_corner_gap-$east_high

place_pins \
    -hor_layers       $pin_layer_ew \
    -ver_layers       $pin_layer_ns \
    -corner_avoidance $pin_corner_gap \
    -min_distance     $pin_spacing -min_distance_in_tracks \
    -exclude          left:* \
    -exclude          right:$south_strip_top-[expr {[$pin_die dy] / double($pin_dbu)}]
