# ============================================================================
# clock.tcl  SRAM clock pins for the clock tree stage
# ============================================================================

# The clock pins of every instance of the given SRAM masters, or of the
# clock gate in front of each where its clock is gated. The tree stage
# takes them off the register tree before clock_tree_synthesis and hangs
# them on it again afterwards, so that the SRAM clock pins arrive a set
# lead ahead of the register leaves and their inputs meet hold without
# buffers.
proc sram_clock_pins {masters} {
    set pins {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] ni $masters} continue
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getName] ne "clk"} continue
            set gate [net_driver [$iterm getNet]]
            if {$gate ne "" && [string match ICG* [[$gate getMaster] getName]]} {
                lappend pins [$gate findITerm CLK]
            } else {
                lappend pins $iterm
            }
        }
    }
    return $pins
}

# Name of the SRAM clock pin that a pin of sram_clock_pins reaches
proc sram_pin_behind {pin} {
    set inst [$pin getInst]
    if {![string match ICG* [[$inst getMaster] getName]]} {
        return "[$inst getName]/[[$pin getMTerm] getName]"
    }
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[[$iterm getMTerm] getName] eq "clk"} {
            return "[[$iterm getInst] getName]/clk"
        }
    }
    error "sram_pin_behind: [$inst getName] drives no SRAM clock pin"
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
proc hang_sram_clocks {pins nets buffer lead tries} {
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $buffer]
    if {![llength $nets]} {
        error "cts: no tree net to hang the SRAM clocks on"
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
        set sram_pin [sram_pin_behind $pin]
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

        # The first round takes nets that arrive before the target. A clock
        # gate in front of the SRAM adds its own delay, so a second round
        # takes nets earlier by what the first round's best net lost on
        # the way to the SRAM pin.
        set best ""
        set allowance 0.0
        for {set round 0} {$round < 2} {incr round} {
            set candidates {}
            foreach item $arrivals {
                lassign $item driver net arrival
                if {$arrival > $target - $allowance} continue
                lassign [$driver getLocation] dx dy
                lappend candidates [list [expr {abs($dx - $x) + abs($dy - $y)}] $net $arrival]
            }
            set candidates [lrange [lsort -integer -index 0 $candidates] 0 [expr {$tries - 1}]]
            if {![llength $candidates]} {
                error "cts: no tree net arrives before [format %.1f [expr {$target - $allowance}]] ps for $sram_pin"
            }
            foreach candidate $candidates {
                lassign $candidate distance net net_arrival
                [$cell findITerm A] connect $net
                estimate_parasitics -placement
                set arrival [clock_arrival $sram_pin]
                if {$best eq "" || abs($arrival - $target) < abs([lindex $best 1] - $target)} {
                    set best [list $net $arrival $net_arrival]
                }
                [$cell findITerm A] disconnect
            }
            puts [format "cts: %s round %d, tap net %s at %.1f ps, pin at %.1f ps, target %.1f ps" \
                $sram_pin $round [[lindex $best 0] getName] [lindex $best 2] [lindex $best 1] $target]
            if {[lindex $best 1] <= $target + $lead / 2.0} break
            set allowance [expr {[lindex $best 1] - [lindex $best 2]}]
        }
        lassign $best net arrival
        [$cell findITerm A] connect $net
        lappend taps [list [$inst getName] [$net getName] $arrival]
        incr index
    }
    estimate_parasitics -placement
    return $taps
}

# The SRAM clocks leave the tree's root buffer on a branch of their own,
# so that they load no net of the register tree and the port net not at
# all: a chain of buffers beside the root, and one wire to a hub buffer
# amid the SRAMs that drives their clock gates. The hub takes the chain stage that brings the SRAMs'
# mean arrival closest to the given lead ahead of the registers' mean, and
# the stages after it are taken out. Returns {stages sram_pin arrival ...}.
proc build_sram_branch {pins clock_port chain_buffer hub_buffer lead stages} {
    set block [ord::get_db_block]
    set db [ord::get_db]
    set port_net [[$block findBTerm $clock_port] getNet]
    set roots [lmap iterm [$port_net getITerms] {$iterm getInst}]
    if {[llength $roots] != 1} {
        error "cts: the clock port drives [llength $roots] cells, not the root buffer alone"
    }
    set root [lindex $roots 0]
    set net [output_net $root]
    lassign [$root getLocation] chain_x chain_y

    set chain {}
    for {set stage 0} {$stage < $stages} {incr stage} {
        set cell [odb::dbInst_create $block [$db findMaster $chain_buffer] sram_chain_$stage]
        set out [odb::dbNet_create $block sram_chain_${stage}_net]
        $out setSigType CLOCK
        [$cell findITerm A] connect $net
        [$cell findITerm Y] connect $out
        $cell setLocation $chain_x $chain_y
        $cell setPlacementStatus PLACED
        lappend chain [list $cell $out]
        set net $out
    }

    set hub_x 0
    set hub_y 0
    set names {}
    foreach pin $pins {
        lassign [$pin getAvgXY] found x y
        if {!$found} {
            lassign [[$pin getInst] getLocation] x y
        }
        set hub_x [expr {$hub_x + $x / double([llength $pins])}]
        set hub_y [expr {$hub_y + $y / double([llength $pins])}]
        lappend names [sram_pin_behind $pin]
    }
    set hub [odb::dbInst_create $block [$db findMaster $hub_buffer] sram_hub]
    set hub_net [odb::dbNet_create $block sram_hub_net]
    $hub_net setSigType CLOCK
    [$hub findITerm Y] connect $hub_net
    foreach pin $pins {
        $pin connect $hub_net
    }
    $hub setLocation [expr {int($hub_x)}] [expr {int($hub_y)}]
    $hub setPlacementStatus PLACED

    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - $lead}]
    set best ""
    foreach item $chain {
        lassign $item cell out
        [$hub findITerm A] connect $out
        estimate_parasitics -placement
        set sum 0.0
        foreach name $names {
            set sum [expr {$sum + [clock_arrival $name]}]
        }
        set mean [expr {$sum / [llength $names]}]
        if {$best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target)} {
            set best [list $out $mean]
        }
        [$hub findITerm A] disconnect
    }
    lassign $best out mean
    [$hub findITerm A] connect $out
    set kept [trim_sram_chain $chain]
    estimate_parasitics -placement
    puts [format "cts: SRAM branch of %d chain stages, SRAM mean %.1f ps against a target of %.1f ps" \
        $kept $mean $target]

    set result [list $kept]
    foreach name $names {
        lappend result $name [clock_arrival $name]
    }
    return $result
}

# Chain stages after the one that feeds the hub are taken out
proc trim_sram_chain {chain} {
    set kept [llength $chain]
    foreach item [lreverse $chain] {
        lassign $item cell net
        if {[llength [$net getITerms]] > 1} break
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $net
        incr kept -1
    }
    return $kept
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
        set name [sram_pin_behind $pin]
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
