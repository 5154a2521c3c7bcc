# ============================================================================
# clock.tcl  SRAM clock pins for the clock tree stage
# ============================================================================

# The clock pins of every instance of the given SRAM masters. The tree
# stage takes them off the register tree before clock_tree_synthesis and
# hangs them on it again afterwards, a set lead ahead of the register
# leaves, so that their inputs meet hold without buffers.
proc sram_clock_pins {masters} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] eq "clk"} {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Output nets of the tree's buffers that the clock port feeds through
# buffers alone, as {driver net}. Nets behind a clock gate are left out.
proc ungated_tree_nets {clock_port} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm $clock_port] getNet]
    set found {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_* [$inst getName]]} continue
        set net [input_net $inst]
        while {$net ne "NULL" && $net ne $port_net} {
            set driver [net_driver $net]
            if {$driver eq "" || ![string match clkbuf_* [$driver getName]]} break
            set net [input_net $driver]
        }
        if {$net eq $port_net} {
            lappend found [list $inst [output_net $inst]]
        }
    }
    return $found
}

proc input_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc output_pin_name {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    error "no output pin on [$inst getName]"
}

# Gives each SRAM clock pin a buffer of its own, fed from the ungated tree
# net that brings the pin closest to the given lead ahead of the registers'
# mean arrival. An SRAM clock pin loads 25 fF, so several of them on one
# tree net would slow every register below it. The nearest nets that
# arrive early enough are tried in turn, each timed with its wire, because
# the wire to a far net costs more than the buffer. Returns
# {instance net arrival} for each pin.
proc hang_sram_clocks {pins clock_port buffer lead tries} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    set nets [ungated_tree_nets $clock_port]
    if {![llength $nets]} {
        error "cts: no ungated tree net to hang the SRAM clocks on"
    }
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - $lead}]

    set arrivals {}
    foreach item $nets {
        lassign $item driver net
        lappend arrivals [list $driver $net [clock_arrival [output_pin_name $driver]]]
    }

    set taps {}
    set index 0
    foreach pin $pins {
        set inst [$pin getInst]
        set sram_pin "[$inst getName]/[[$pin getMTerm] getName]"
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [$inst getLocation] x y
        }

        set name sram_clkbuf_$index
        set cell [odb::dbInst_create $block $master $name]
        set leaf [odb::dbNet_create $block ${name}_net]
        $leaf setSigType CLOCK
        [$cell findITerm Y] connect $leaf
        $pin connect $leaf
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED

        set candidates {}
        foreach item $arrivals {
            lassign $item driver net arrival
            if {$arrival > $target} continue
            lassign [$driver getLocation] dx dy
            lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net]
        }
        set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]]
        if {![llength $candidates]} {
            error "cts: no tree net arrives before [format %.1f $target] ps for $sram_pin"
        }

        set best ""
        foreach candidate $candidates {
            set net [lindex $candidate 1]
            [$cell findITerm A] connect $net
            estimate_parasitics -placement
            set arrival [clock_arrival $sram_pin]
            if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                set best [list $net $arrival]
            }
            [$cell findITerm A] disconnect
        }
        lassign $best net arrival
        [$cell findITerm A] connect $net
        lappend taps [list [$inst getName] [$net getName] $arrival]
        incr index
    }
    estimate_parasitics -placement
    return $taps
}

# Clock arrival (ps, midway between early and late) at a pin, at the
# first corner
proc clock_arrival {pin_name} {
    set scene {}
    set scenes [lmap item [sta::scenes] { $item name }]
    if {[llength $scenes] > 1} {
        set scene [list -scene [lindex $scenes 0]]
    }
    set text ""
    with_output_to_variable text [list report_arrival {*}$scene -digits 3 [get_pins $pin_name]]
    if {![regexp {\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "clock_arrival: no rising arrival at $pin_name"
    }
    return [expr {($early + $late) / 2.0}]
}

proc register_arrivals {} {
    set arrivals {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        if {[string match *fakeram* [get_property [$pin instance] ref_name]]} continue
        lappend arrivals [clock_arrival [get_full_name $pin]]
    }
    return $arrivals
}

proc register_mean_arrival {} {
    set arrivals [register_arrivals]
    expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}
}

# Mean and spread of the register leaves' arrival, and each SRAM clock
# pin's lead on that mean
proc report_clock_latency_spread {stage sram_pins} {
    set arrivals [register_arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set low  [tcl::mathfunc::min {*}$arrivals]
    set high [tcl::mathfunc::max {*}$arrivals]
    puts [format "%s: %d register clock pins, arrival mean %.1f ps, %.1f to %.1f ps" \
        $stage [llength $arrivals] $mean $low $high]
    foreach pin $sram_pins {
        set name "[[$pin getInst] getName]/clk"
        set arrival [clock_arrival $name]
        puts [format "%s: %s arrival %.1f ps, %.1f ps ahead of the mean" \
            $stage $name $arrival [expr {$mean - $arrival}]]
    }
}

# Instances whose names match any of the patterns
proc count_instances {patterns} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach pattern $patterns {
            if {[string match $pattern [$inst getName]]} {
                incr count
                break
            }
        }
    }
    return $count
}
