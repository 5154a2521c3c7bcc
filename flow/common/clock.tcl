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
# SRAM kind. The branch adds one small input to the root buffer's net and
# loads no other net of the register tree or the port. Each hub takes the
# chain stage that brings its SRAMs' mean arrival closest to the given lead
# ahead of the registers' mean, and the stages after the last one taken
# are removed.
# Returns {stages sram_pin arrival ...}.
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

    # One hub for the gates of each SRAM kind, at their centroid, so that no
    # hub wire runs past a macro to a far gate
    set groups {}
    set names {}
    foreach pin $pins {
        set name [sram_pin_behind $pin]
        lappend names $name
        dict lappend groups [get_property [[get_pins $name] instance] ref_name] $pin
    }
    set hubs {}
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
        set hub [odb::dbInst_create $block [$db findMaster $hub_buffer] sram_hub_[llength $hubs]]
        set hub_net [odb::dbNet_create $block sram_hub_[llength $hubs]_net]
        $hub_net setSigType CLOCK
        [$hub findITerm Y] connect $hub_net
        foreach pin $members {
            $pin connect $hub_net
        }
        $hub setLocation [expr {int($hub_x)}] [expr {int($hub_y)}]
        $hub setPlacementStatus PLACED
        lappend hubs $hub
    }

    # Each hub in turn takes the stage that brings its own SRAMs' mean
    # closest to the target, with the hubs before it in place
    estimate_parasitics -placement
    set target [expr {[register_mean_arrival] - $lead}]
    foreach hub $hubs members [dict values $groups] {
        set group_names [lmap pin $members {sram_pin_behind $pin}]
        set best ""
        foreach item $chain {
            lassign $item cell out
            [$hub findITerm A] connect $out
            estimate_parasitics -placement
            set sum 0.0
            foreach name $group_names {
                set sum [expr {$sum + [clock_arrival $name]}]
            }
            set mean [expr {$sum / [llength $group_names]}]
            if {$best eq "" || abs($mean - $target) < abs([lindex $best 1] - $target)} {
                set best [list $out $mean]
            }
            [$hub findITerm A] disconnect
        }
        lassign $best out mean
        [$hub findITerm A] connect $out
        puts [format "cts: %s hub on %s, its SRAMs' mean %.1f ps against a target of %.1f ps" \
            [$hub getName] [$out getName] $mean $target]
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
