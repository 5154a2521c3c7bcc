# ============================================================================
# check_floorplan.tcl  Slice layout against its floorplan and scan targets
# ============================================================================

# Reads the layout named by CHECK_LAYOUT (.odb or .def of any stage, default
# the placed slice) with the slice's settings, prints one line a check and
# exits 1 if any fails. On a routed layout the same limits hold, and taps,
# fill and decaps count as neither cells nor density, except the density
# east of the history SRAM, a placement bar that the clock tree and hold
# repair raise. CHECK_STAGE names the layout's stage.
source flow/slice/settings.tcl
source flow/common/rows.tcl

set layout [setting CHECK_LAYOUT $build_dir/place.odb]
set stage  [setting CHECK_STAGE place]

# Limits of the check. The specification gives the starting utilization
# as 56% with no tolerance (sections 10.1 and 17), so the two points here
# are the check's own.
set util_tolerance   0.02
set east_density_max 0.68
set channel_least    6.0
set pin_layer_names  {M2 M4}
set top_layer        M5

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

set db    [ord::get_db]
set block [ord::get_db_block]
set tech  [$db getTech]
set dbu   [$block getDbUnitsPerMicron]
set failed 0

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc physical_only {master} {
    regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]
}

# Standard-cell area of the layout in square microns, without macros and
# physical-only cells
proc logic_area {} {
    set area 0.0
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [physical_only $master]} continue
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    expr {$area / $::dbu / $::dbu}
}

proc verdict {name ok text} {
    puts [format "check %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failed
    }
}

# Whether a box of the database overlaps a box {x0 y0 x1 y1}
proc overlap {box area} {
    lassign $area x0 y0 x1 y1
    expr {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1}
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set ckpt {}
set history {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq $ckpt_sram} {
        regexp $ckpt_bank_regexp [$inst getName] -> bank word
        lappend ckpt [list $bank $inst]
    } elseif {$master eq $hist_sram} {
        lappend history $inst
    }
}
set die [$block getDieArea]

# The core is taken from the die and the settings' margins, because a DEF
# holds no core area and the database then takes the rows' extent, which
# starts east of the checkpoint column.
lassign $core_margin margin_bottom margin_top margin_left margin_right
set core_x0 [expr {[$die xMin] + [ord::microns_to_dbu $margin_left]}]
set core_y0 [expr {[$die yMin] + [ord::microns_to_dbu $margin_bottom]}]
set core_y1 [expr {[$die yMax] - [ord::microns_to_dbu $margin_top]}]

set ok [expr {[llength $ckpt] == 6 && [llength $history] == 1}]
set text "[llength $ckpt] checkpoint SRAMs, [llength $history] history SRAM"
if {$ok} {
    set history [lindex $history 0]
    set hist_box [$history getBBox]
    set hist_mid [expr {([$hist_box yMin] + [$hist_box yMax]) / 2.0}]
    set core_mid [expr {($core_y0 + $core_y1) / 2.0}]
    set channel  [microns [$hist_box xMin]]
    foreach entry $ckpt {
        lassign $entry bank inst
        set box [$inst getBBox]
        set channel [expr {min($channel, [microns [expr {[$hist_box xMin] - [$box xMax]}]])}]
        if {[$inst getOrient] ne "MY"} {
            set ok 0
            append text ", [$inst getName] is [$inst getOrient]"
        }
        if {[$box xMin] != $core_x0} {
            set ok 0
            append text ", [$inst getName] is off the west edge"
        }
        if {($bank == 0 && [$box yMin] < [$hist_box yMax] - [$hist_box dy] / 2) ||
            ($bank == 1 && [$box yMax] > [$hist_box yMin] + [$hist_box dy] / 2)} {
            set ok 0
            append text ", [$inst getName] is at the wrong end"
        }
    }
    if {[$history getOrient] ne "MY"} {
        set ok 0
        append text ", the history SRAM is [$history getOrient]"
    }
    if {abs($hist_mid - $core_mid) > [ord::microns_to_dbu 1.08]} {
        set ok 0
        append text ", the history SRAM is off the middle by [format %.2f [microns [expr {$hist_mid - $core_mid}]]] um"
    }
    if {$channel < $channel_least} {
        set ok 0
    }
    append text [format ", channel %.2f um" $channel]
}
verdict macros $ok $text

# ----------------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------------

lassign $sram_halo halo_pins halo_south halo_far halo_north
set keepouts {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend keepouts [list \
        [expr {[$box xMin] - [ord::microns_to_dbu $halo_far]}] [expr {[$box yMin] - [ord::microns_to_dbu $halo_south]}] \
        [expr {[$box xMax] + [ord::microns_to_dbu $halo_pins]}] [expr {[$box yMax] + [ord::microns_to_dbu $halo_north]}]]
}
set channel_blocked 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set box [$blockage getBBox]
    if {[$box xMin] <= $core_x0 && [$box xMax] >= [[[lindex $history 0] getBBox] xMin]} {
        lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set channel_blocked 1
    }
}
set channel_rows 0
foreach row [$block getRows] {
    foreach keepout [lrange $keepouts end end] {
        if {$channel_blocked && [overlap [$row getBBox] $keepout]} {
            incr channel_rows
        }
    }
}
set intruders 0
set first ""
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isFixed]} continue
    set box [$inst getBBox]
    foreach keepout $keepouts {
        if {[overlap $box $keepout]} {
            incr intruders
            if {$first eq ""} { set first [$inst getName] }
            break
        }
    }
}
verdict keepouts [expr {$intruders == 0 && $channel_blocked && $channel_rows == 0}] \
    "$intruders cells in SRAM halos or the channel[expr {$first ne {} ? ", first $first" : {}}], channel blockage [expr {$channel_blocked ? {present} : {missing}}], $channel_rows rows in the channel"

# ----------------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------------

# The synthesized standard-cell area, from the netlist, over the rows less
# the channel. Every statement of the netlist must be a declaration, an
# assignment or an instance of a known master, so that a netlist that is
# read only in part fails rather than shows a low figure.
set synth_area 0.0
set synth_cells 0
set unread 0
set first_unread ""
if {[file readable $netlist]} {
    set handle [open $netlist]
    set text [read $handle]
    close $handle
    regsub -all {/\*.*?\*/} $text {} text
    regsub -all {//[^\n]*} $text {} text
    foreach statement [split $text ";"] {
        set statement [string trim [regsub {^\s*endmodule\M} $statement {}]]
        if {$statement eq "" || [regexp {^(module|input|output|inout|wire|assign)\M} $statement]} continue
        set master NULL
        if {[regexp {^(\S+)\s+\S+\s*\(} $statement -> name]} {
            set master [$db findMaster $name]
        }
        if {$master eq "NULL"} {
            incr unread
            if {$first_unread eq ""} { set first_unread [string range $statement 0 40] }
            continue
        }
        if {![$master isBlock]} {
            set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            incr synth_cells
        }
    }
} else {
    incr unread
    set first_unread "no netlist $netlist"
}
set placeable [row_area]
set synth_util [expr {$synth_area / $placeable}]
verdict utilization [expr {!$unread && $synth_cells > 0 && abs($synth_util - $target_util) <= $util_tolerance}] \
    [format "synthesized %.1f um2 over placeable %.1f um2 = %.1f%% (target %.0f%%, tolerance %.0f points), layout cells %.1f um2 = %.1f%%%s" \
        $synth_area $placeable [expr {100 * $synth_util}] [expr {100 * $target_util}] \
        [expr {100 * $util_tolerance}] [logic_area] [expr {100 * [logic_area] / $placeable}] \
        [expr {$unread ? ", $unread netlist statements unread, first: $first_unread" : ""}]]

# Cell density in the rows east of the history SRAM's pin halo
set east_x [expr {[[[lindex $history 0] getBBox] xMax] + [ord::microns_to_dbu $halo_pins]}]
set east_rows 0.0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $east_x} {
        set east_rows [expr {$east_rows + double([$box xMax] - max([$box xMin], $east_x)) * [$box dy]}]
    }
}
set east_cells 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [physical_only $master] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    if {[$box xMin] >= $east_x} {
        set east_cells [expr {$east_cells + double([$master getWidth]) * [$master getHeight]}]
    }
}
set east_density [expr {$east_cells / $east_rows}]
set east_text [format "%.1f%% of the rows east of the history SRAM (limit %.0f%%)" \
    [expr {100 * $east_density}] [expr {100 * $east_density_max}]]
if {$stage eq "place"} {
    verdict east_density [expr {$east_density <= $east_density_max}] $east_text
} else {
    puts [format "check %-14s %s  %s" east_density "not judged" \
        "$east_text, a placement bar, on a $stage layout"]
}

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

set misplaced 0
set pins 0
set first ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr pins
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[$box xMax] != [$die xMax] || $layer ni $pin_layer_names} {
                incr misplaced
                if {$first eq ""} { set first "[$bterm getName] on $layer" }
            }
        }
    }
}
verdict pins [expr {$misplaced == 0}] \
    "$pins signal pins, $misplaced off the east edge or off [join $pin_layer_names { and }][expr {$first ne {} ? ", first $first" : {}}]"

set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                lappend above [$layer getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        set decoder [odb::dbWireDecoder]
        $decoder begin $wire
        while {[$decoder next] != $odb::dbWireDecoder_END_DECODE} {
            set layer [$decoder getLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend above [$layer getName]
            }
        }
    }
}
set signal_top [lindex [split $signal_layers -] 1]
set clock_top  [lindex [split $clock_layers -] 1]
set ok [expr {![llength $above] && [$tech findLayer $signal_top] ne "NULL" &&
              [[$tech findLayer $signal_top] getRoutingLevel] <= $top_level &&
              [[$tech findLayer $clock_top] getRoutingLevel] <= $top_level}]
verdict layers $ok "signals $signal_layers, clocks $clock_layers, [llength [lsort -unique $above]] layers above $top_layer in wires [lsort -unique $above]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

set scan_flops {}
set plain_flops 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ${scan_flop}_* $master]} {
        dict set scan_flops [$inst getName] 0
    } elseif {[regexp {^(DFF|SDF)} $master]} {
        incr plain_flops
    }
}

# The next scan flop or the output port that a net reaches, through the
# buffers and inverters that repair may have put on the way.
proc chain_successor {net out_port {depth 0}} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $out_port} { return $out_port }
    }
    if {$depth > 8} { return "" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set cell [$iterm getInst]
        set master [[$cell getMaster] getName]
        if {![regexp {^(BUF|INV|HB)} $master]} continue
        foreach pin [$cell getITerms] {
            if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                set found [chain_successor [$pin getNet] $out_port [expr {$depth + 1}]]
                if {$found ne ""} { return $found }
            }
        }
    }
    return ""
}

# Follows a chain from its input port through SI and QN to its output port.
proc trace_chain {in_port out_port} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $in_port] getNet]
    set length 0
    while {1} {
        if {$net eq "NULL"} { return [list $length "open"] }
        set next [chain_successor $net $out_port]
        if {$next eq ""} { return [list $length "open"] }
        if {$next eq $out_port} { return [list $length "closed"] }
        if {[dict get $::scan_flops [$next getName]]} {
            return [list $length "loop"]
        }
        dict set ::scan_flops [$next getName] 1
        incr length
        set net [[$next findITerm QN] getNet]
    }
}

set lengths {}
set ok 1
set inputs 0
foreach bterm [$block getBTerms] {
    if {[string match {scan_in*} [$bterm getName]]} { incr inputs }
}
for {set chain 0} {$chain < $inputs} {incr chain} {
    lassign [trace_chain "scan_in\[$chain\]" "scan_out\[$chain\]"] length state
    lappend lengths $length
    if {$state ne "closed" || $length > $chain_limit} {
        set ok 0
    }
    if {$state ne "closed"} {
        append state_text " chain $chain $state"
    }
}
set missed 0
dict for {name seen} $scan_flops {
    if {!$seen} { incr missed }
}
set ok [expr {$ok && $inputs == $scan_chains && $missed == 0 && $plain_flops == 0}]
verdict scan $ok "$inputs chains of [join $lengths {, }] flops (limit $chain_limit), $missed scan flops outside them, $plain_flops other flops[expr {[info exists state_text] ? ",$state_text" : {}}]"

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts "check: layout $layout"
if {$failed} {
    puts "check: $failed failed"
    exit 1
}
puts "check: all passed"
