# ============================================================================
# floorplan.tcl  Slice die, SRAM placement, rows, pins and scan swap
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source flow/common/rows.tcl
source flow/common/scan.tcl
set_thread_count $threads

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
foreach lib [concat $slow_libs $sram_libs] {
    read_liberty $lib
}
read_verilog $netlist
link_design $design
read_sdc $sdc_func
set_dont_use $dont_use

set db    [ord::get_db]
set block [ord::get_db_block]

proc microns {value} {
    expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc snap_up {value step} {
    expr {ceil($value / $step - 1e-6) * $step}
}

proc snap_down {value step} {
    expr {floor($value / $step + 1e-6) * $step}
}

proc instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found $inst
        }
    }
    return $found
}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

set banks {}
foreach inst [instances_of $ckpt_sram] {
    if {![regexp $ckpt_bank_regexp [$inst getName] -> bank word]} {
        error "cannot tell the checkpoint bank of [$inst getName]"
    }
    dict lappend banks $bank [list $word $inst]
}
set history [instances_of $hist_sram]
if {[dict size $banks] != 2 || [llength $history] != 1} {
    error "expected two checkpoint banks and one history SRAM"
}
set history [lindex $history 0]

set ckpt_master [[lindex [instances_of $ckpt_sram] 0] getMaster]
set ckpt_width  [microns [$ckpt_master getWidth]]
set ckpt_height [microns [$ckpt_master getHeight]]
set hist_width  [microns [[$history getMaster] getWidth]]
set hist_height [microns [[$history getMaster] getHeight]]

set site        NULL
foreach lib [$db getLibs] {
    if {[set found [$lib findSite $site_name]] ne "NULL"} {
        set site $found
    }
}
set row_height  [microns [$site getHeight]]

# Macros sit on the M4 track period (0.048 um) in y, so that their M4 pins
# meet the tracks.
set pin_step    0.048
set ckpt_pitch  [snap_up [expr {$ckpt_height + $ckpt_gap}] $pin_step]
lassign $sram_halo halo_pins halo_south halo_far halo_north

# Positions are in the die's frame.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_top [expr {$margin_bottom + $core_height}]

# Bank 0 is stacked from the north edge down and bank 1 from the south edge
# up, word slice 0 outermost. Both are mirrored so that their pins face east.
set macro_places {}
foreach bank [lsort [dict keys $banks]] {
    foreach entry [lsort -index 0 [dict get $banks $bank]] {
        lassign $entry word inst
        if {$bank == 0} {
            set y [snap_down [expr {$core_top - $ckpt_height - $word * $ckpt_pitch}] $pin_step]
        } else {
            set y [expr {[snap_up $margin_bottom $pin_step] + $word * $ckpt_pitch}]
        }
        lappend macro_places [list $inst $margin_left $y]
    }
}

# The history SRAM stands east of the channel, centred in height, mirrored.
set hist_x [snap_up [expr {$margin_left + $ckpt_width + $ckpt_channel}] $step_x]
set hist_y [snap_down [expr {$margin_bottom + ($core_height - $hist_height) / 2}] $pin_step]
lappend macro_places [list $history $hist_x $hist_y]
set hist_east [expr {$hist_x + $hist_width}]

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

# Halos in the die's frame: the pin side of every SRAM faces east.
set keepouts {}
foreach place $macro_places {
    lassign $place inst x y
    set width  [microns [[$inst getMaster] getWidth]]
    set height [microns [[$inst getMaster] getHeight]]
    lappend keepouts [list \
        [expr {$x - $halo_far}] [expr {$y - $halo_south}] \
        [expr {$x + $width + $halo_pins}] [expr {$y + $height + $halo_north}]]
}

# The checkpoint pins that the history SRAM shadows leave through the
# channel, which also covers the pocket between the banks. Its rows stay,
# for the rails that join the checkpoint column's straps to the grid, but
# no cell is placed there.
set channel_box [list $margin_left \
    [expr {$margin_bottom + [snap_down [expr {$hist_y - $halo_south - $margin_bottom}] $row_height]}] \
    $hist_x \
    [expr {$margin_bottom + [snap_up [expr {$hist_y + $hist_height + $halo_north - $margin_bottom}] $row_height]}]]

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------

# The width is chosen so that the synthesized cell area fills target_util of
# the rows that remain.
set core_boxes {}
foreach box [concat $keepouts [list $channel_box]] {
    lassign $box x0 y0 x1 y1
    lappend core_boxes [list [expr {$x0 - $margin_left}] [expr {$y0 - $margin_bottom}] \
                             [expr {$x1 - $margin_left}] [expr {$y1 - $margin_bottom}]]
}
set synth_area   [cell_area]
set blocked_area [keepout_area $core_boxes [expr {2 * $hist_east}] $core_height $row_height]
set core_width   [snap_up [expr {($synth_area / $target_util + $blocked_area) / $core_height}] $step_x]
if {$margin_left + $core_width < $hist_east + 20.0} {
    error "core of $core_width um leaves no room east of the history SRAM"
}

set die_width  [expr {$core_width + $margin_left + $margin_right}]
set die_height [expr {$core_height + $margin_bottom + $margin_top}]

initialize_floorplan \
    -site      $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $margin_left $margin_bottom \
                     [expr {$margin_left + $core_width}] [expr {$margin_bottom + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

foreach place $macro_places {
    lassign $place inst x y
    place_macro -macro_name [$inst getName] -orientation MY -exact \
        -location [list $x $y]
    $inst setPlacementStatus FIRM
}

cut_rows_outside $keepouts
create_blockage -region $channel_box

# ----------------------------------------------------------------------------
# Taps and ties
# ----------------------------------------------------------------------------

tapcell \
    -distance       $tap_distance \
    -tapcell_master $tap_cell \
    -endcap_master  $tap_cell \
    -halo_width_x   0 \
    -halo_width_y   0

# The channel's rows carry rails only, so they need no taps.
set channel_dbu [lmap value $channel_box { ord::microns_to_dbu $value }]
set removed 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $tap_cell} continue
    set box [$inst getBBox]
    if {[$box xMax] > [lindex $channel_dbu 0] && [$box xMin] < [lindex $channel_dbu 2] &&
        [$box yMax] > [lindex $channel_dbu 1] && [$box yMin] < [lindex $channel_dbu 3]} {
        odb::dbInst_destroy $inst
        incr removed
    }
}
puts "taps: $removed taps and end caps removed from the channel"

# Synthesis picks the tie cells' flavor, so they are found in the netlist.
set ties {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    foreach {prefix pin} $tie_masters {
        if {[string match ${prefix}_* $master]} {
            dict set ties $master/$pin 1
        }
    }
}
foreach tie [dict keys $ties] {
    repair_tie_fanout -separation $tie_separation $tie
}

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Bits of a bus in index order, or of a range of it.
proc bus_bits {name {first -1} {count 0}} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        } elseif {[$bterm getName] eq $name} {
            return [list $name]
        }
    }
    set bits [lsort -integer -index 0 $bits]
    if {$first >= 0} {
        set bits [lrange $bits $first [expr {$first + $count - 1}]]
    }
    lmap bit $bits { lindex $bit 1 }
}

set slots     [llength [bus_bits grp_op_valid]]
set lreg_bits [expr {[llength [bus_bits grp_dst_num]] / $slots}]
set tag_bits  [expr {[llength [bus_bits res_dst_tag]] / $slots}]

# Each operation's sources enter beside the tags that answer them, then its
# destination and the two tags that rename it.
proc operation_pins {op} {
    global lreg_bits tag_bits
    set pins [concat [bus_bits grp_op_valid $op 1] [bus_bits grp_dst_valid $op 1] \
                     [bus_bits grp_dst_num [expr {$op * $lreg_bits}] $lreg_bits]]
    for {set j 0} {$j < 3} {incr j} {
        set source [expr {3 * $op + $j}]
        lappend pins {*}[bus_bits grp_src_valid $source 1] \
                     {*}[bus_bits grp_src_num [expr {$source * $lreg_bits}] $lreg_bits] \
                     {*}[bus_bits res_src_tag [expr {$source * $tag_bits}] $tag_bits]
    }
    lappend pins {*}[bus_bits res_dst_tag [expr {$op * $tag_bits}] $tag_bits] \
                 {*}[bus_bits res_prior_tag [expr {$op * $tag_bits}] $tag_bits]
    return $pins
}

# North to south: operations 0 to 4, the group header with the restore,
# walk and release controls and the clock in the middle, where they reach
# both checkpoint banks and the history SRAM, then operations 5 to 9.
set north {}
set south {}
for {set op 0} {$op < $slots / 2} {incr op} {
    lappend north {*}[operation_pins $op]
}
for {set op [expr {$slots / 2}]} {$op < $slots} {incr op} {
    lappend south {*}[operation_pins $op]
}
set releases {}
for {set i 0} {$i < $slots} {incr i} {
    lappend releases {*}[bus_bits rel_valid $i 1] \
                     {*}[bus_bits rel_tag [expr {$i * $tag_bits}] $tag_bits]
}
set controls_north [concat [bus_bits grp_ckpt_valid] [bus_bits grp_ckpt_slot] [bus_bits grp_ckpt_id] \
                           [bus_bits grp_valid] [bus_bits grp_number] \
                           [bus_bits rsr_valid] [bus_bits rsr_load] [bus_bits rsr_ckpt_id] \
                           [bus_bits rsr_flush_slot] [bus_bits rsr_flush_keep] \
                           [bus_bits walk_valid] [bus_bits walk_group] [bus_bits walk_limit] \
                           [bus_bits walk_stop] [bus_bits rst_n] [bus_bits scan_en]]
set controls_south [concat [bus_bits slice_id] [bus_bits free_count] $releases]
set pin_order [concat $north $controls_north [bus_bits clk] $controls_south $south]

# Each scan chain's ports stand at the middle of the band of flops that it
# serves, chain 0 in the north.
set chains [llength [bus_bits scan_in]]
for {set chain [expr {$chains - 1}]} {$chain >= 0} {incr chain -1} {
    set at [expr {int(([llength $pin_order]) * ($chain + 0.5) / $chains)}]
    set pin_order [linsert $pin_order $at \
        [lindex [bus_bits scan_in $chain 1] 0] [lindex [bus_bits scan_out $chain 1] 0]]
}

set signal_ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
        incr signal_ports
    }
}
if {[llength $pin_order] != $signal_ports || [llength [lsort -unique $pin_order]] != $signal_ports} {
    error "pin order names [llength $pin_order] ports, the design has $signal_ports"
}

# Pin slots are every few tracks of each pin layer along the east edge,
# clear of the corners. The pins take evenly spread slots in order.
set tech  [$db getTech]
set slots {}
foreach {layer every} $pin_tracks {
    set ys [[$block findTrackGrid [$tech findLayer $layer]] getGridY]
    for {set i 0} {$i < [llength $ys]} {incr i $every} {
        set y [microns [lindex $ys $i]]
        if {$y >= $pin_corner_gap && $y <= $die_height - $pin_corner_gap} {
            lappend slots [list $y $layer]
        }
    }
}
set slots [lsort -real -decreasing -index 0 $slots]
if {[llength $slots] < [llength $pin_order]} {
    error "[llength $slots] pin slots on the east edge for [llength $pin_order] pins"
}
set spread [expr {double([llength $slots] - 1) / ([llength $pin_order] - 1)}]
set index 0
foreach name $pin_order {
    lassign [lindex $slots [expr {int(round($index * $spread))}]] y layer
    place_pin -pin_name $name -layer $layer -location [list $die_width $y] -force_to_die_boundary
    incr index
}

# ----------------------------------------------------------------------------
# Scan flops
# ----------------------------------------------------------------------------

swap_scan_flops $plain_flop $scan_flop $scan_enable
free_scan_outputs "scan_out*"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set placeable [row_area]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um" \
    $core_width $core_height $die_width $die_height]
puts [format "floorplan: history SRAM at %.3f %.3f, channel %.3f um" \
    $hist_x $hist_y [expr {$hist_x - $ckpt_width}]]
puts [format "floorplan: synthesized cell area %.1f um2 over placeable %.1f um2 = %.1f%%" \
    $synth_area $placeable [expr {100 * $synth_area / $placeable}]]
puts [format "floorplan: cell area with scan, taps and ties %.1f um2 = %.1f%%" \
    [cell_area] [expr {100 * [cell_area] / $placeable}]]

write_db  $build_dir/floorplan.odb
write_def $build_dir/floorplan.def
