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

# The SRAM clocks leave the root buffer on a branch of their own: a chain of
# buffers beside the root, and a wire to a hub buffer amid the gates of each
# group of SRAMs. The branch adds one small input to the root buffer's net
# and loads no other net of the register tree or the port. Each hub takes
# the chain stage that brings its SRAMs' mean arrival closest to the given
# lead ahead of the registers' mean, and the stages after the last one
# taken are removed. A group is a glob pattern on the SRAM instance's name;
# an SRAM that matches none of them is an error.
# Returns {stages sram_pin arrival ...}.
proc build_sram_branch {pins clock_port chain_buffer hub_buffers lead stages hub_groups} {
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

    # One hub for the gates of each group, at their centroid, so that no hub
    # wire runs past a macro to a far gate
    set groups {}
    set names {}
    foreach pin $pins {
        set name [sram_pin_behind $pin]
        lappend names $name
        set sram [lindex [split $name /] 0]
        set group ""
        foreach pattern $hub_groups {
            if {[string match $pattern $sram]} {
                set group $pattern
                break
            }
        }
        if {$group eq ""} {
            error "cts: SRAM $sram matches no hub group of {$hub_groups}"
        }
        dict lappend groups $group $pin
    }
    set hubs {}
    set taps {}
    dict for {kind members} $groups {
        set hub_x 0
        set hub_y 0
        foreach pin $members {
            lassign [$pin getAvgXY] found x y
            if {!$found} {
                lassign [[$pin getInst] getLocation] x y
            }
            set hub_x [expr {$hub_x + $x / double([llength $members])}]
            set hub_y [expr {$hub_y + $y / double([llength $members])}]
        }
        set hub [odb::dbInst_create $block [$db findMaster [lindex $hub_buffers end]] sram_hub_[llength $hubs]]
        set hub_net [odb::dbNet_create $block sram_hub_[llength $hubs]_net]
        $hub_net setSigType CLOCK
        [$hub findITerm Y] connect $hub_net
        foreach pin $members {
            $pin connect $hub_net
        }
        $hub setLocation [expr {int($hub_x)}] [expr {int($hub_y)}]
        $hub setPlacementStatus PLACED
        lappend hubs $hub

        # The hub's long wire is driven by a tap of its own beside the
        # chain, so that a chain stage carries only short wires and a hub's
        # choice does not slow the hubs on the same stage
        set index [expr {[llength $hubs] - 1}]
        set tap [odb::dbInst_create $block [$db findMaster $chain_buffer] sram_tap_$index]
        set tap_net [odb::dbNet_create $block sram_tap_${index}_net]
        $tap_net setSigType CLOCK
        [$tap findITerm Y] connect $tap_net
        [$hub findITerm A] connect $tap_net
        $tap setLocation $chain_x $chain_y
        $tap setPlacementStatus PLACED
        lappend taps $tap
    }

    # Each hub takes the chain stage and the hub buffer that bring its own
    # SRAMs' mean closest to the target, with the other hubs in place. A
    # chain stage moves the arrival by some 20 ps, and the hub's size by a
    # few. A tap on a stage still loads it a little, so the choice is made
    # again for every hub until none changes.
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - $lead}]
    set choice [dict create]
    for {set pass 1} {$pass <= 4} {incr pass} {
        set changed 0
        foreach hub $hubs tap $taps members [dict values $groups] {
            set group_names [lmap pin $members {sram_pin_behind $pin}]
            set input [$tap findITerm A]
            set before [expr {[dict exists $choice $hub] ? [dict get $choice $hub] : ""}]
            set best ""
            foreach item $chain {
                lassign $item cell out
                if {[$input getNet] ne "NULL"} {
                    $input disconnect
                }
                $input connect $out
                set stage_means {}
                foreach master $hub_buffers {
                    $hub swapMaster [$db findMaster $master]
                    estimate_parasitics -placement
                    set sum 0.0
                    foreach name $group_names {
                        set sum [expr {$sum + [clock_arrival $name]}]
                    }
                    set mean [expr {$sum / [llength $group_names]}]
                    lappend stage_means $mean
                    if {$best eq "" || abs($mean - $target) < abs([lindex $best 2] - $target)} {
                        set best [list $out $master $mean]
                    }
                }
                # Later stages only arrive later
                if {[tcl::mathfunc::min {*}$stage_means] > $target + 40} break
            }
            lassign $best out master mean
            $hub swapMaster [$db findMaster $master]
            $input disconnect
            $input connect $out
            dict set choice $hub [list [$out getName] $master]
            if {[dict get $choice $hub] ne $before} {
                set changed 1
            }
            puts [format "cts: pass %d, %s (%s) on %s, its SRAMs' mean %.1f ps against a target of %.1f ps" \
                $pass [$hub getName] $master [$out getName] $mean $target]
        }
        if {!$changed} break
    }
    if {$changed} {
        puts "cts: the hubs' choices still changed after [expr {$pass - 1}] passes; the last is kept"
    }
    set kept [trim_sram_chain $chain]
    estimate_parasitics -placement
    puts "cts: SRAM branch of $kept chain stages"

    set result [list $kept]
    foreach name $names {
        lappend result $name [clock_arrival $name]
    }
    return $result
}

# Chain stages after the last one that feeds a hub are taken out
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
