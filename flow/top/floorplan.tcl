# ============================================================================
# floorplan.tcl  Top-level die, slice columns, rows and pins
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
foreach lib $slow_libs {
    read_liberty $lib
}
read_liberty $slice_lib_slow
read_verilog $top_netlist
link_design rat_top
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc microns {value} {
    expr {$value / double($::dbu)}
}

# ----------------------------------------------------------------------------
# Die from the slice abstract
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        lappend slices $inst
    }
}
if {[llength $slices] != 8} {
    error "expected 8 instances of $slice_master, found [llength $slices]"
}

set master       [[lindex $slices 0] getMaster]
set slice_width  [microns [$master getWidth]]
set slice_height [microns [$master getHeight]]

set site NULL
foreach lib [[ord::get_db] getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set row_height [microns [$site getHeight]]

# Slices in a column are stacked at a pitch of whole track periods, and
# the channels between them hold the repeaters of the group broadcast.
set slice_pitch   [snap_up [expr {$slice_height + $repeater_channel}] $macro_step_y]
set channel       [expr {$slice_pitch - $slice_height}]
set south_height  [snap_up $south_strip $macro_step_y]
set column_top    [expr {$south_height + 3 * $slice_pitch + $slice_height}]
set die_height    [snap_up [expr {$column_top + $north_strip}] $row_height]
set north_height  [expr {$die_height - $column_top}]
set die_width     [snap_up [expr {2 * $slice_width + $spine_width}] $macro_step_x]
set spine         [expr {$die_width - 2 * $slice_width}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: die %.3f x %.3f um, spine %.3f, channel %.3f, south strip %.3f, north strip %.3f" \
    $die_width $die_height $spine $channel $south_height $north_height]

# ----------------------------------------------------------------------------
# Slice columns
# ----------------------------------------------------------------------------

# Slices 0 to 3 form the west column from north to south, and slices 4 to 7
# the east column, mirrored so that their pins face the spine.
foreach inst $slices {
    regexp {(\d+)\D*$} [$inst getName] -> index
    set y [expr {$south_height + (3 - $index % 4) * $slice_pitch}]
    if {$index < 4} {
        set x 0.0
        set orientation R0
    } else {
        set x [expr {$die_width - $slice_width}]
        set orientation MY
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
    $inst setPlacementStatus FIRM
}

foreach inst $slices {
    set box [$inst getBBox]
    puts [format "slice %s at %.3f %.3f %s" [$inst getName] \
        [microns [$box xMin]] [microns [$box yMin]] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Rows and taps
# ----------------------------------------------------------------------------

lassign $slice_halo halo_x halo_y
tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   $halo_x \
    -halo_width_y   $halo_y

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

# The reset synchronizers have no scan twin and stay plain
source [file join [file dirname [info script]] ../common/scan.tcl]
swap_scan_flops $plain_flop $scan_flop scan_en $plain_flops

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

set strips [dict create \
    north [list [expr {$column_top + $halo_y}] $die_height $north_modules $pins_north] \
    south [list 0 [expr {$south_height - $halo_y}] $south_modules $pins_south] \
    east  [list 0 [expr {$south_height - $halo_y}] $east_modules $pins_east]]
source [file join [file dirname [info script]] strips.tcl]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

read_sdc $sdc_func
source [file join [file dirname [info script]] pins.tcl]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
