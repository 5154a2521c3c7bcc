# ============================================================================
# utilization.tcl  Top's cell utilization, slice channels and spine
# ============================================================================

# Reads the top's layout named by UTIL_LAYOUT (.odb or .def of any stage,
# default the placed top), prints one line a figure and exits 1 if any
# fails or cannot be measured. The slice's figures are measured by
# flow/check_floorplan.tcl on the same stages.
source flow/top/settings.tcl
source flow/common/rows.tcl

set layout [setting UTIL_LAYOUT $build_dir/place.odb]
if {![file exists $layout]} {
    puts "util: FAIL  no layout $layout"
    exit 1
}

# Figures of the specification, section 10.3
set channel_most  10.0
set spine_planned 20.3
set slice_count   8

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
    read_lef $lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set failed 0

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc verdict {name ok text} {
    puts [format "util %-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failed
    }
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set west {}
set east {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $slice_master} continue
    if {![regexp {(\d+)\D*$} [$inst getName] -> index]} continue
    if {$index < $slice_count / 2} {
        lappend west [list $index $inst]
    } else {
        lappend east [list $index $inst]
    }
}
set found [expr {[llength $west] + [llength $east]}]
if {$found != $slice_count || [llength $west] != [llength $east]} {
    verdict slices 0 "$found instances of $slice_master, [llength $west] west and [llength $east] east"
    puts "util: $failed failed"
    exit 1
}

# ----------------------------------------------------------------------------
# Cell utilization
# ----------------------------------------------------------------------------

# Placeable area from the core less each slice and its halo, counted over
# whole rows as the rows are cut, beside the area of the rows themselves.
set row_height 0.0
foreach row [$block getRows] {
    set row_height [microns [[$row getSite] getHeight]]
    break
}
lassign $slice_halo halo_x halo_y
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set keepouts {}
foreach entry [concat $west $east] {
    set box [[lindex $entry 1] getBBox]
    lappend keepouts [list \
        [expr {[microns [$box xMin]] - $halo_x - $core_x0}] [expr {[microns [$box yMin]] - $halo_y - $core_y0}] \
        [expr {[microns [$box xMax]] + $halo_x - $core_x0}] [expr {[microns [$box yMax]] + $halo_y - $core_y0}]]
}
set core_width  [microns [$core dx]]
set core_height [microns [$core dy]]
set placeable [expr {$core_width * $core_height - \
    [keepout_area $keepouts $core_width $core_height $row_height]}]
set rows [row_area]

set cells 0.0
set count 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        incr physical
        continue
    }
    set cells [expr {$cells + double([$master getWidth]) * [$master getHeight]}]
    incr count
}
set cells [expr {$cells / $dbu / $dbu}]

# The specification sets no limit on the top's utilization. The figure
# fails when it cannot be measured, or when the rows differ from the
# keep-outs by more than 1%, which means the settings no longer match the
# floorplan.
set ok [expr {$row_height > 0 && $placeable > 0 && $count > 0 && abs($rows - $placeable) <= 0.01 * $placeable}]
verdict cells $ok [format "%d cells of %.1f um2 over placeable %.1f um2 = %.1f%%, rows %.1f um2 (within 1%%), %d physical-only cells left out" \
    $count $cells $placeable [expr {$placeable > 0 ? 100 * $cells / $placeable : 0}] $rows $physical]

# ----------------------------------------------------------------------------
# Channels and spine
# ----------------------------------------------------------------------------

set channels {}
foreach column [list $west $east] {
    set previous ""
    foreach entry [lsort -integer -index 0 $column] {
        set box [[lindex $entry 1] getBBox]
        if {$previous ne ""} {
            lappend channels [microns [expr {[$previous yMin] - [$box yMax]}]]
        }
        set previous $box
    }
}
set ok [expr {[llength $channels] == $slice_count - 2}]
foreach channel $channels {
    if {$channel < 0 || $channel > $channel_most} {
        set ok 0
    }
}
verdict channels $ok [format "%d channels between slices of %s um, limit %.1f um" \
    [llength $channels] [join [lsort -unique [lmap channel $channels {format %.3f $channel}]] {, }] $channel_most]

set west_edge [expr {-1e12}]
set east_edge [expr {1e12}]
foreach entry $west {
    set west_edge [expr {max($west_edge, [[[lindex $entry 1] getBBox] xMax])}]
}
foreach entry $east {
    set east_edge [expr {min($east_edge, [[[lindex $entry 1] getBBox] xMin])}]
}
set spine [microns [expr {$east_edge - $west_edge}]]
verdict spine [expr {$spine >= $spine_planned && $spine < $spine_planned + $macro_step_x}] \
    [format "%.3f um between the columns, planned %.1f um and less than one %.3f um step of the slice origins more" \
        $spine $spine_planned $macro_step_x]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "util: layout $layout"
if {$failed} {
    puts "util: $failed failed"
    exit 1
}
puts "util: all passed"
