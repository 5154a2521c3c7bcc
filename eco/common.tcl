# ============================================================================
# common.tcl  Netlist edits and rerouting shared by both ECO stages
# ============================================================================

# Instance by its name as the netlist prints it, with the brackets of a bus
# index escaped or not
proc eco_inst {name} {
    set block [ord::get_db_block]
    foreach candidate [list $name [string map {[ \\[ ] \\]} $name]] {
        set inst [$block findInst $candidate]
        if {$inst ne "NULL"} {
            return $inst
        }
    }
    error "eco: no instance $name"
}

proc eco_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco: [$inst getName]/$pin is on no net"
    }
    return [$iterm getNet]
}

proc eco_new_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    if {$net eq "NULL"} {
        error "eco: net $name exists already"
    }
    return $net
}

# Moves a pin to another net and marks both nets for routing. A cell kept
# from repair by dont_touch, such as a column repeater, keeps that mark.
proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco: [$inst getName] has no pin $pin"
    }
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        eco_touch $old
        $iterm disconnect
    }
    $iterm connect $net
    $inst setDoNotTouch $kept
    eco_touch $net
}

# New cell of the standard-cell library, placed at x y (um) and legalized
# later
proc eco_new_inst {master name x y} {
    set block [ord::get_db_block]
    set cell [[ord::get_db] findMaster $master]
    if {$cell eq "NULL"} {
        error "eco: no cell $master"
    }
    set inst [odb::dbInst_create $block $cell $name]
    if {$inst eq "NULL"} {
        error "eco: instance $name exists already"
    }
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    $inst setPlacementStatus PLACED
    lappend ::eco_added $inst
    return $inst
}

proc eco_touch {net} {
    dict set ::eco_touched [$net getName] $net
}

# Input pins on a net other than those listed, as instance and pin pairs
proc eco_loads {net {except {}}} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [list [$iterm getInst] [[$iterm getMTerm] getName]]
        if {[lsearch -exact $except $pin] >= 0} continue
        lappend loads $pin
    }
    return $loads
}

# Centre of an instance in um
proc eco_centre {inst} {
    set box [$inst getBBox]
    return [list [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]] \
                 [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}

# ----------------------------------------------------------------------------
# Rerouting
# ----------------------------------------------------------------------------

# Wires of every touched net are taken off, and only those nets are routed
# again, first globally in the incremental mode that was opened before the
# edits, then in detail.
proc eco_route {bottom_layer top_layer report} {
    set count 0
    foreach name [dict keys $::eco_touched] {
        set net [[ord::get_db_block] findNet $name]
        if {$net eq "NULL"} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr count
    }
    puts "eco: $count nets to route again"
    global_route -end_incremental -verbose
    detailed_route \
        -bottom_routing_layer $bottom_layer \
        -top_routing_layer    $top_layer \
        -output_drc           $report \
        -verbose 1
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Only the new cells may move: every other placed cell is locked while the
# placer legalizes, and placed again after.
proc eco_legalize {} {
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $::eco_added $inst] < 0} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    foreach inst $::eco_added {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                eco_touch [$iterm getNet]
            }
        }
        lassign [eco_centre $inst] x y
        puts [format "eco: %s %s at %.2f %.2f um" [$inst getName] [[$inst getMaster] getName] $x $y]
    }
}

# ----------------------------------------------------------------------------
# Buffer trees
# ----------------------------------------------------------------------------

proc eco_is_buffer {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc eco_is_column {inst} {
    return [string match column_* [$inst getName]]
}

# A buffer or inverter whose loads are all column repeaters, directly or
# through other such buffers
proc eco_column_only {inst} {
    set loads [eco_loads [eco_net $inst Y]]
    if {![llength $loads]} {
        return 0
    }
    foreach load $loads {
        set load_inst [lindex $load 0]
        if {![eco_is_column $load_inst] &&
            !([eco_is_buffer $load_inst] && [eco_column_only $load_inst])} {
            return 0
        }
    }
    return 1
}

# Inputs that lead only to column repeaters behind a net's buffers and
# inverters, each with the number of inverters on the way: a repeater's
# own input, or that of the first buffer whose loads are all repeaters, so
# that such buffers keep their loads. The buffers passed on the way also
# drive other loads, and are kept for eco_check_buffers.
proc eco_column_loads {net parity} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set pin  [[$iterm getMTerm] getName]
        if {[eco_is_column $inst]} {
            lappend found [list $inst $pin $parity]
        } elseif {[eco_is_buffer $inst]} {
            if {[eco_column_only $inst]} {
                lappend found [list $inst $pin $parity]
            } else {
                lappend ::eco_tree $inst
                set inverts [string match INV* [[$inst getMaster] getName]]
                lappend found {*}[eco_column_loads [eco_net $inst Y] [expr {$parity + $inverts}]]
            }
        }
    }
    return $found
}

# Every buffer passed must still drive a load once the column inputs have
# moved, so that the ECO removes no cell of the base layout.
proc eco_check_buffers {} {
    foreach inst $::eco_tree {
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL" || ![llength [eco_loads $net]]} {
            error "eco: [$inst getName] would drive nothing"
        }
    }
}
