# ============================================================================
# check.tcl  Placed top against its floorplan and scan plan
# ============================================================================

# Reads the layout named by CHECK_LAYOUT (.odb or .def, default the placed
# top) with the top's settings, prints one line a check and exits 1 if any
# fails. The limits below are the plan's; the settings are held to them as
# well as the layout.
source [file join [file dirname [info script]] settings.tcl]

set layout [setting CHECK_LAYOUT $build_dir/place.odb]

# Limits of the check
set slice_count      8
set column_size      4
set slice_step_y     2.16
set channel_most     10.0
set top_layer        M7
set supply_layer     M7
set scan_flop_limit  1500
set plan_chains      {clk {32 33 34 35} hclk {36}}

# Edges and layers of the signal pins by port name
set plan_pins {
    north {M5 {dec_*}}
    south {M5 {dsp_* rob_* scan_* clk rst_n}}
    east  {M4 {ahb_* hclk hresetn}}
}

# The spine is the die less the two columns. The die's width is the columns
# and spine_width snapped up to the x step of the slice origins, so the
# spine is at least spine_width and less than one x step wider; spine_width
# itself stays within 19 to 22 um, about the 20 um of the plan.
set spine_least      19.0
set spine_most       22.0

read_lef $tech_lef
foreach lef [concat $cell_lefs [list $slice_lef]] {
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
set die   [$block getDieArea]
set failed 0

proc microns {value} {
    expr {$value / double($::dbu)}
}

proc verdict {name ok text} {
    puts [format "check %-14s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
    if {!$ok} {
        incr ::failed
    }
}

# Whether a length in microns is a whole number of steps
proc on_step {value step} {
    set count [expr {$value / $step}]
    expr {abs($count - round($count)) < 1e-6}
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

proc first_text {first} {
    expr {$first ne "" ? ", first $first" : ""}
}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $slice_master} {
        regexp {(\d+)\D*$} [$inst getName] -> index
        dict set slices $index $inst
    }
}

set ok [expr {[dict size $slices] == $slice_count}]
set text "[dict size $slices] instances of $slice_master"
for {set index 0} {$index < $slice_count} {incr index} {
    if {![dict exists $slices $index]} {
        set ok 0
        append text ", no slice $index"
    }
}
set columns {west {} east {}}
dict for {index inst} $slices {
    set box  [$inst getBBox]
    set name [$inst getName]
    if {$index < $column_size} {
        set column west
        set orientation R0
        set edge_ok [expr {[$box xMin] == [$die xMin]}]
    } elseif {$index < $slice_count} {
        set column east
        set orientation MY
        set edge_ok [expr {[$box xMax] == [$die xMax]}]
    } else {
        set ok 0
        append text ", $name has no column"
        continue
    }
    dict lappend columns $column [list $index $inst]
    if {[$inst getOrient] ne $orientation} {
        set ok 0
        append text ", $name is [$inst getOrient]"
    }
    if {!$edge_ok} {
        set ok 0
        append text ", $name is off the $column edge"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
        [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        set ok 0
        append text ", $name is outside the die"
    }
    if {![on_step [microns [expr {[$box yMin] - [$die yMin]}]] $slice_step_y] ||
        ![on_step [microns [expr {[$box xMin] - [$die xMin]}]] $macro_step_x]} {
        set ok 0
        append text [format ", %s at %.3f %.3f is off the %.3f by %.3f um step" $name \
            [microns [$box xMin]] [microns [$box yMin]] $macro_step_x $slice_step_y]
    }
}

# Each column runs north to south by index, and the two columns stand level
set channels {}
dict for {column entries} $columns {
    set entries [lsort -integer -index 0 $entries]
    set previous ""
    foreach entry $entries {
        set box [[lindex $entry 1] getBBox]
        if {$previous ne ""} {
            set channel [microns [expr {[$previous yMin] - [$box yMax]}]]
            lappend channels $channel
            if {$channel < 0} {
                set ok 0
                append text ", [[lindex $entry 1] getName] is not south of the slice before it"
            }
        }
        set previous $box
    }
}
foreach west [dict get $columns west] east [dict get $columns east] {
    if {$west eq "" || $east eq ""} continue
    if {[[[lindex $west 1] getBBox] yMin] != [[[lindex $east 1] getBBox] yMin]} {
        set ok 0
        append text ", [[lindex $east 1] getName] is not level with [[lindex $west 1] getName]"
    }
}
if {$macro_step_y != $slice_step_y} {
    set ok 0
    append text ", macro_step_y is $macro_step_y"
}
verdict slices $ok [format "%s, 0 to %d west R0 and %d to %d east MY from north to south, origins on %.3f by %.2f um%s" \
    [lindex [split $text ,] 0] [expr {$column_size - 1}] $column_size [expr {$slice_count - 1}] \
    $macro_step_x $slice_step_y [expr {[string first , $text] >= 0 ? [string range $text [string first , $text] end] : ""}]]

# ----------------------------------------------------------------------------
# Channels and spine
# ----------------------------------------------------------------------------

set ok [expr {[llength $channels] == $slice_count - 2}]
foreach channel $channels {
    if {$channel > $channel_most} {
        set ok 0
    }
}
if {$repeater_channel > $channel_most} {
    set ok 0
}
set channels [lsort -real $channels]
verdict channels $ok [format "%d channels of %s um (limit %.1f um), repeater_channel %.2f um" \
    [llength $channels] [join [lsort -unique [lmap channel $channels {format %.3f $channel}]] {, }] \
    $channel_most $repeater_channel]

set west_edge [expr {-1e12}]
set east_edge [expr {1e12}]
dict for {index inst} $slices {
    set box [$inst getBBox]
    if {$index < $column_size} {
        set west_edge [expr {max($west_edge, [$box xMax])}]
    } else {
        set east_edge [expr {min($east_edge, [$box xMin])}]
    }
}
set spine [microns [expr {$east_edge - $west_edge}]]
set ok [expr {$spine >= $spine_width && $spine < $spine_width + $macro_step_x &&
              $spine_width >= $spine_least && $spine_width <= $spine_most}]
verdict spine $ok [format "%.3f um between the columns, spine_width %.3f um (from %.3f up to one %.3f step, within %.1f to %.1f)" \
    $spine $spine_width $spine_width $macro_step_x $spine_least $spine_most]

# ----------------------------------------------------------------------------
# Pins and layers
# ----------------------------------------------------------------------------

# The settings must name the plan's ports and layers on each edge
set ok 1
set text ""
foreach {edge patterns layer} [list \
    north $pins_north $pin_layer_ns \
    south [concat $pins_south $pins_clock] $pin_layer_ns \
    east  $pins_east $pin_layer_ew] {
    lassign [dict get $plan_pins $edge] plan_layer plan_patterns
    if {[lsort $patterns] ne [lsort $plan_patterns] || $layer ne $plan_layer} {
        set ok 0
        append text ", settings put [join $patterns { }] on $layer on the $edge edge"
    }
}

set lowest_slice [$die yMax]
dict for {index inst} $slices {
    set lowest_slice [expr {min($lowest_slice, [[$inst getBBox] yMin])}]
}
set counts {north 0 south 0 east 0}
set misplaced 0
set first ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set side ""
    dict for {edge spec} $plan_pins {
        if {[matches_any $name [lindex $spec 1]]} {
            set side $edge
            break
        }
    }
    if {$side eq ""} {
        incr misplaced
        if {$first eq ""} { set first "$name of no edge" }
        continue
    }
    dict incr counts $side
    set layer [lindex [dict get $plan_pins $side] 0]
    set boxes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr boxes
            set on_edge [dict get [dict create \
                north [expr {[$box yMax] == [$die yMax]}] \
                south [expr {[$box yMin] == [$die yMin]}] \
                east  [expr {[$box xMax] == [$die xMax] && [$box yMax] <= $lowest_slice}]] $side]
            set on_layer [expr {[[$box getTechLayer] getName] eq $layer}]
            if {!$on_edge || !$on_layer} {
                incr misplaced
                if {$first eq ""} { set first "$name on [[$box getTechLayer] getName] off the $side edge or layer" }
            }
        }
    }
    if {$boxes == 0} {
        incr misplaced
        if {$first eq ""} { set first "$name unplaced" }
    }
}
set ok [expr {$ok && $misplaced == 0}]
verdict pins $ok "[dict get $counts north] north, [dict get $counts south] south, [dict get $counts east] east, $misplaced off their edge or layer[first_text $first]$text"

# Every layer range in the settings, and every wire, stays at or below the
# top layer
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set ranges {}
set over {}
foreach name [lsort [info globals]] {
    if {[array exists ::$name]} continue
    if {[catch {llength [set ::$name]}]} continue
    foreach value [set ::$name] {
        if {![regexp {^M\d+(-M\d+)?$} $value]} continue
        dict lappend ranges $name $value
        foreach layer_name [split $value -] {
            set layer [$tech findLayer $layer_name]
            if {$layer eq "NULL" || [$layer getRoutingLevel] > $top_level} {
                lappend over "$name takes $layer_name"
            }
        }
    }
}
set above {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [[$box getTechLayer] getName]
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        foreach shape [$wire getShapes] {
            if {[$shape isVia]} continue
            if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
                lappend above [[$shape getTechLayer] getName]
            }
        }
    }
}
set above [lsort -unique $above]
verdict layers [expr {![llength $over] && ![llength $above]}] \
    "[dict size $ranges] layer settings up to [lindex [lsort -dictionary [split [join [dict values $ranges] -] { -}]] end], [llength $over] above $top_layer[expr {[llength $over] ? " ([join $over {, }])" : ""}], [llength $above] layers above it in wires[expr {[llength $above] ? " $above" : ""}]"

set ok 1
set text ""
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} continue
    set layers {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict incr layers [[$box getTechLayer] getName]
        }
    }
    if {[dict keys $layers] ne [list $supply_layer]} {
        set ok 0
    }
    append text ", [$bterm getName] [join [lmap {layer count} $layers {format "%d on %s" $count $layer}] { and }]"
}
set ok [expr {$ok && $text ne ""}]
verdict supply $ok "supply pins only on $supply_layer[expr {$text eq {} ? ", none found" : $text}]"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# The clock port that reaches a clock pin, through clock gates and buffers
proc clock_source {iterm {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 16} { return "" }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set cell [$driver getInst]
        set inputs {}
        foreach pin [$cell getITerms] {
            if {![$pin isInputSignal] || [$pin getNet] eq "NULL"} continue
            if {[[$pin getMTerm] getName] eq "CLK"} {
                return [clock_source $pin [expr {$depth + 1}]]
            }
            lappend inputs $pin
        }
        if {[llength $inputs] == 1} {
            return [clock_source [lindex $inputs 0] [expr {$depth + 1}]]
        }
    }
    return ""
}

set flops {}
foreach inst [$block getInsts] {
    if {[regexp {^(DFF|SDF|DHL|DLL)} [[$inst getMaster] getName]]} {
        dict set flops [$inst getName] ""
    }
}

# The next scan flop or the output port that a net reaches, through the
# buffers and inverters that repair may have put on the way. Between the
# strips a chain crosses the die behind a dozen or so repeaters, so the
# search goes breadth first and up to 32 cells deep.
proc chain_successor {net out_port} {
    set nets [list $net]
    set seen {}
    for {set depth 0} {$depth <= 32 && [llength $nets]} {incr depth} {
        set next_nets {}
        foreach net $nets {
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
                    return [$iterm getInst]
                }
            }
            foreach bterm [$net getBTerms] {
                if {[$bterm getName] eq $out_port} { return $out_port }
            }
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set cell [$iterm getInst]
                set master [[$cell getMaster] getName]
                if {![string match BUF* $master] && ![string match INV* $master]} continue
                if {[dict exists $seen [$cell getName]]} continue
                dict set seen [$cell getName] 1
                foreach pin [$cell getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend next_nets [$pin getNet]
                    }
                }
            }
        }
        set nets $next_nets
    }
    return ""
}

# Follows a chain from its input port through SI and QN to its output port,
# and returns its state and flops
proc trace_chain {chain} {
    set block [ord::get_db_block]
    set in_port [$block findBTerm "scan_in\[$chain\]"]
    set out_port "scan_out\[$chain\]"
    if {$in_port eq "NULL"} { return [list "missing" {}] }
    set net [$in_port getNet]
    set members {}
    while {1} {
        if {$net eq "NULL"} { return [list "open" $members] }
        set next [chain_successor $net $out_port]
        if {$next eq ""} { return [list "open" $members] }
        if {$next eq $out_port} { return [list "closed" $members] }
        set name [$next getName]
        if {![dict exists $::flops $name] || [dict get $::flops $name] ne ""} {
            return [list "loop" $members]
        }
        dict set ::flops $name $chain
        lappend members $next
        set output [$next findITerm QN]
        set net [expr {$output eq "NULL" ? "NULL" : [$output getNet]}]
    }
}

set ok 1
set lengths {}
set problems {}
foreach {clock chains} $plan_chains {
    set planned [dict get {clk core_chains hclk fabric_chains} $clock]
    if {[set $planned] ne $chains} {
        set ok 0
        lappend problems "$planned is [set $planned]"
    }
    foreach chain $chains {
        lassign [trace_chain $chain] state members
        lappend lengths [llength $members]
        if {$state ne "closed"} {
            set ok 0
            lappend problems "chain $chain $state"
        }
        if {[llength $members] > $scan_flop_limit || [llength $members] == 0} {
            set ok 0
            lappend problems "chain $chain holds [llength $members] flops"
        }
        set strays 0
        set stray ""
        foreach inst $members {
            set source [clock_source [$inst findITerm CLK]]
            if {$source ne $clock} {
                incr strays
                if {$stray eq ""} { set stray "[$inst getName] on [expr {$source eq {} ? {no clock} : $source}]" }
            }
        }
        if {$strays} {
            set ok 0
            lappend problems "chain $chain has $strays flops off $clock, first $stray"
        }
        set last [expr {[llength $members] ? [[lindex $members end] getName] : ""}]
        if {$last ne "" && ([string match $sync_first_stage $last] || [regexp $plain_flops $last])} {
            set ok 0
            lappend problems "chain $chain ends on the synchronizer stage $last"
        }
    }
}
if {$chain_limit > $scan_flop_limit} {
    set ok 0
    lappend problems "chain_limit is $chain_limit"
}

# Every flop outside the chains is a plain reset synchronizer flop
set outside 0
set kept 0
set first ""
dict for {name chain} $flops {
    if {$chain ne ""} continue
    set master [[[$block findInst $name] getMaster] getName]
    if {[regexp $plain_flops $name] && ![string match ${scan_flop}_* $master]} {
        incr kept
        continue
    }
    incr outside
    if {$first eq ""} { set first $name }
}
if {$outside} {
    set ok 0
    lappend problems "first outside $first"
}
verdict scan $ok [format "chains %s of %s flops (limit %d) on %s, %d flops outside them, %d reset synchronizer flops kept plain%s" \
    [join [concat {*}[dict values $plan_chains]] {, }] [join $lengths {, }] $scan_flop_limit \
    [join [lmap {clock chains} $plan_chains {format "%s %s" $clock [join $chains -]}] { and }] \
    $outside $kept [expr {[llength $problems] ? ", [join $problems {, }]" : ""}]]

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failed} {
    puts "check: $failed failed"
    exit 1
}
puts "check: all passed"
