# ============================================================================
# scan.tcl  Scan flop swap and chain stitching by location
# ============================================================================

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# Replaces every instance of the plain flop by its scan twin of the same
# flavor, keeps name and nets, and ties SE to the enable port. Instances whose
# name matches keep_plain (synchronizers) stay as they are. The database
# cannot swap masters with a different pin count, so each flop is made anew.
proc swap_scan_flops {plain scan enable_port {keep_plain {}}} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $enable_port] getNet]

    set swapped 0
    set kept    0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp "^${plain}_(ASAP7_\\w+)\$" $master -> flavor]} continue
        set name [$inst getName]
        if {$keep_plain ne "" && [regexp $keep_plain $name]} {
            incr kept
            continue
        }

        set nets {}
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
            }
        }
        odb::dbInst_destroy $inst

        set twin [odb::dbInst_create $block [$db findMaster ${scan}_$flavor] $name]
        foreach {pin net} $nets {
            [$twin findITerm $pin] connect $net
        }
        [$twin findITerm SE] connect $enable_net
        incr swapped
    }
    puts "scan: $swapped flops swapped to $scan, $kept kept plain"
    return $swapped
}

# Removes the constant drivers that synthesis left on the scan outputs, so
# that the chains can take them over.
proc free_scan_outputs {out_pattern} {
    set block [ord::get_db_block]
    foreach bterm [$block getBTerms] {
        if {![string match $out_pattern [$bterm getName]]} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            $iterm disconnect
            remove_unloaded $inst
        }
    }
}

proc net_loads {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr loads }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} { incr loads }
    }
    return $loads
}

proc remove_unloaded {inst} {
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal] && [net_loads $net] > 0} return
        if {[$iterm isInputSignal]} { lappend inputs $net }
    }
    odb::dbInst_destroy $inst
    foreach net $inputs {
        if {[net_loads $net] > 0} continue
        foreach iterm [$net getITerms] {
            remove_unloaded [$iterm getInst]
        }
        if {[llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

proc inst_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Orders flops column by column, columns in the given direction, each
# column alternately up and down.
proc snake_order {flops column direction} {
    set columns {}
    foreach flop $flops {
        lassign [inst_center $flop] x y
        dict lappend columns [expr {int(floor($x / $column))}] [list $y $flop]
    }
    set keys [lsort -integer [dict keys $columns]]
    if {$direction eq "west"} {
        set keys [lreverse $keys]
    }
    set order {}
    set up 1
    foreach key $keys {
        set sorted [lsort -real -index 0 [dict get $columns $key]]
        if {!$up} {
            set sorted [lreverse $sorted]
        }
        foreach entry $sorted {
            lappend order [lindex $entry 1]
        }
        set up [expr {!$up}]
    }
    return $order
}

# Stitches every scan flop into the given number of chains. The flops are
# cut by height into bands of equal count, chain 0 in the north. Each chain
# starts and ends at the east edge: it runs west through the upper half of
# its band and back east through the lower half.
proc stitch_scan_chains {scan chains limit column in_bus out_bus} {
    set block [ord::get_db_block]
    set column [ord::microns_to_dbu $column]

    set flops {}
    foreach inst [$block getInsts] {
        if {[string match "${scan}_*" [[$inst getMaster] getName]]} {
            lappend flops [list [lindex [inst_center $inst] 1] $inst]
        }
    }
    set flops [lreverse [lsort -real -index 0 $flops]]
    set count [llength $flops]

    set lengths {}
    for {set chain 0} {$chain < $chains} {incr chain} {
        set first [expr {$chain * $count / $chains}]
        set last  [expr {($chain + 1) * $count / $chains - 1}]
        set band  [lrange $flops $first $last]
        set half  [expr {[llength $band] / 2}]
        set upper {}
        foreach entry [lrange $band 0 [expr {$half - 1}]] { lappend upper [lindex $entry 1] }
        set lower {}
        foreach entry [lrange $band $half end] { lappend lower [lindex $entry 1] }
        set order [concat [snake_order $upper $column west] [snake_order $lower $column east]]

        if {[llength $order] > $limit} {
            error "scan chain $chain holds [llength $order] flops, over the limit of $limit"
        }

        set port [$block findBTerm "$in_bus\[$chain\]"]
        set net  [$port getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "${in_bus}_$chain"]
            $port connect $net
        }
        foreach flop $order {
            [$flop findITerm SI] connect $net
            set out [$flop findITerm QN]
            set net [$out getNet]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block "[$flop getName]_scan"]
                $out connect $net
            }
        }
        set port [$block findBTerm "$out_bus\[$chain\]"]
        set spare [$port getNet]
        $port connect $net
        if {$spare ne "NULL" && [llength [$spare getITerms]] == 0 && [llength [$spare getBTerms]] == 0} {
            odb::dbNet_destroy $spare
        }
        lappend lengths [llength $order]
    }
    puts "scan: [llength $lengths] chains of [join $lengths {, }] flops"
    return $lengths
}
