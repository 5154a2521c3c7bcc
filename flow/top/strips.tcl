# ============================================================================
# strips.tcl  Regions that hold each strip's logic
# ============================================================================

# Sourced by the floorplan with the dict strips: name {y_low y_high modules
# pins}. Each strip is a region that holds the registers and clock gates of
# its modules, found by name, the gates that drive its output pins, and the
# logic that feeds only these, found by tracing back from their inputs.
# Cells of no strip are placed outside the regions, so that logic shared
# between strips, and the merge gates that the slices drive, stay in the
# spine.

proc strip_members {modules} {
    set members {}
    foreach inst [$::block getInsts] {
        foreach module $modules {
            if {[string match "$module.*" [$inst getName]]} {
                dict set members [$inst getName] $inst
                break
            }
        }
    }
    return $members
}

proc driven_by_macro {inst} {
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] isBlock]} {
                return 1
            }
        }
    }
    return 0
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] * [$master getHeight] / double($::dbu * $::dbu)}]
    }
    return $area
}

proc is_register {inst} {
    regexp {^(DFF|SDF|ICG)} [[$inst getMaster] getName]
}

proc matches_any {name patterns} {
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# Starting points of the trace back: each strip's own cells, and for logic
# that must stay free, the slices and the registers of no strip
set owner  {}
set starts {}
dict for {strip spec} $strips {
    dict set starts $strip [strip_members [lindex $spec 2]]
    dict for {name inst} [dict get $starts $strip] {
        dict set owner $name $strip
    }
}

# The gates that drive output pins join the strip on whose edge the pins
# lie, so that the placer keeps them between their registers and the pins
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [set net [$bterm getNet]] eq "NULL"} continue
    dict for {strip spec} $strips {
        if {![matches_any [$bterm getName] [lindex $spec 3]]} continue
        foreach driver [$net getITerms] {
            set inst [$driver getInst]
            if {![$driver isOutputSignal] || [dict exists $owner [$inst getName]]} continue
            if {[[$inst getMaster] isBlock] || [is_register $inst]} continue
            dict set starts $strip [$inst getName] $inst
            dict set owner [$inst getName] $strip
        }
    }
}

set free {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ([is_register $inst] && ![dict exists $owner [$inst getName]])} {
        dict set free [$inst getName] $inst
    }
}
dict set starts free $free

# Trace back through logic, never through a register, a slice or a gate
# that a slice drives
set reached {}
dict for {strip members} $starts {
    set queue [dict values $members]
    set seen  {}
    while {[llength $queue]} {
        set inst  [lindex $queue end]
        set queue [lrange $queue 0 end-1]
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] || [set net [$iterm getNet]] eq "NULL"} continue
            if {[$net getSigType] in {CLOCK POWER GROUND}} continue
            foreach driver [$net getITerms] {
                if {![$driver isOutputSignal]} continue
                set source [$driver getInst]
                set name   [$source getName]
                if {[dict exists $owner $name] || [dict exists $seen $name]} continue
                if {[[$source getMaster] isBlock] || [is_register $source]} continue
                if {[driven_by_macro $source]} continue
                dict set seen $name 1
                dict lappend reached $name $strip
                lappend queue $source
            }
        }
    }
}

# Buffers and inverters behind a strip's register that no strip alone
# reads join that register's strip. Left free, they would be placed between
# their loads, and the register's own strip or the repeaters of the slice
# buses would reach them by a detour.
set joined 1
while {$joined} {
    set joined 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $owner $name] || [[$inst getMaster] isBlock] || [is_register $inst]} continue
        if {[dict exists $reached $name] && [dict get $reached $name] in [dict keys $strips]} continue
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
                lappend inputs [$iterm getNet]
            }
        }
        if {[llength $inputs] != 1} continue
        foreach driver [[lindex $inputs 0] getITerms] {
            set source [[$driver getInst] getName]
            if {[$driver isOutputSignal] && [dict exists $owner $source]} {
                set strip [dict get $owner $source]
                dict set owner $name $strip
                dict set starts $strip $name $inst
                set joined 1
            }
        }
    }
}

# A region is as wide as its cells need at the fill given, and lies where
# its buses leave: the north and south ones around the spine, the east one
# at the die's east edge beside the AHB-Lite pins.
set east_low $die_width
foreach strip {east north south} {
    lassign [dict get $strips $strip] y_low y_high modules
    set insts [dict values [dict get $starts $strip]]
    dict for {name strips_reached} $reached {
        if {$strips_reached eq $strip} {
            lappend insts [$block findInst $name]
        }
    }

    set width [expr {min([cell_area $insts] / ($y_high - $y_low) / $strip_fill, $die_width)}]
    if {$strip eq "east"} {
        set x_high $die_width
        set x_low  [expr {$die_width - $width}]
        set east_low $x_low
    } else {
        set x_low  [expr {max(0.0, $die_width / 2 - $width / 2)}]
        set x_high [expr {min($die_width, $die_width / 2 + $width / 2)}]
        if {$strip eq "south"} {
            set x_high [expr {min($x_high, $east_low)}]
        }
    }

    set region [odb::dbRegion_create $block $strip]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value [list $x_low $y_low $x_high $y_high] {expr {round($value * $dbu)}}]
    set group [odb::dbGroup_create $region $strip]
    foreach inst $insts {
        $group addInst $inst
    }
    puts [format "strip %s: %d cells of %s from %.1f to %.1f um" \
        $strip [llength $insts] [join $modules {, }] $x_low $x_high]
}
