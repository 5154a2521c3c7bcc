# ============================================================================
# power.tcl  Standard-cell power of one level in one window
# ============================================================================

source [file join [file dirname [info script]] .. slice settings.tcl]

set level      [setting POWER_LEVEL  rat_slice]
set design     [setting POWER_DESIGN build/$level/place.odb]
set spef       [setting POWER_SPEF   ""]
set saif       [setting POWER_SAIF   build/power/activity/full.saif]
set window     [setting POWER_WINDOW full]
set scopes     [setting POWER_SCOPES rat_tb/dut/u_slice0]
set reports    [setting POWER_REPORTS build/power/reports]
set slice_lef  [setting SLICE_LEF build/rat_slice/rat_slice.lef]
set slice_lib  [setting SLICE_LIB_TYPICAL build/rat_slice/rat_slice_typical.lib]
set ::clock_tree_built [setting CLOCK_TREE_BUILT 0]
file mkdir $reports

foreach file [list $design $saif] {
    if {![file isfile $file]} {
        error "power: no $file"
    }
}

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
set libs [concat [cell_libs TT] $sram_libs]
if {$level eq "rat_top"} {
    read_lef $slice_lef
    lappend libs $slice_lib
}
foreach lib $libs {
    read_liberty $lib
}

if {[file extension $design] eq ".odb"} {
    read_db $design
} else {
    read_verilog $design
    link_design $level
}
read_sdc constraints/$level.func.sdc
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

source $platform_dir/setRC.tcl
if {$spef ne ""} {
    read_spef $spef
} elseif {[file extension $design] eq ".odb"} {
    estimate_parasitics -placement
} else {
    error "power: a netlist needs its SPEF"
}

set clock [get_clocks -quiet clk]
if {![llength $clock]} {
    error "power: the constraints define no clock clk"
}
set period [get_property $clock period]

# ----------------------------------------------------------------------------
# Activity file
# ----------------------------------------------------------------------------

# read_saif matches a file's signals to pins through the module hierarchy,
# which the flattened netlist no longer has, so on the slice it sets only
# the 897 port pins. The file is read here instead, and registers, gates and
# blocks are matched by their flattened names below.
#
# Returns {duration_ps table}, where table maps each scope to a dict of its
# signals, named as the netlist flattens them (u_map.entry_q[3]), each with
# {toggles high_ps}. Any line that is not understood stops the run.
proc read_activity {path scopes} {
    set units {fs 0.001 ps 1 ns 1000 us 1000000}
    set scale ""
    set duration ""
    set stack {}
    set table [dict create]
    foreach scope $scopes {
        dict set table $scope [dict create]
    }
    set file [open $path]
    set number 0
    while {[gets $file line] >= 0} {
        incr number
        set line [string trim $line]
        if {$line eq ""} {
            continue
        }
        if {[regexp {^\((\S+) \(T0 (\d+)\) \(T1 (\d+)\) \(TX (\d+)\)(?: \(TC (\d+)\))?(?: \(IG \d+\))?\)$} \
                $line -> name low high unknown toggles]} {
            if {[lindex $stack end 0] ni {NET PORT}} {
                error "power: $path:$number: signal outside a NET or PORT group"
            }
            if {$toggles eq ""} {
                set toggles 0
            }
            set path_here [join [lmap item $stack {
                if {[lindex $item 0] ne "INSTANCE"} continue
                lindex $item 1
            }] /]
            foreach scope $scopes {
                if {$path_here eq $scope} {
                    set prefix ""
                } elseif {[string first $scope/ $path_here] == 0} {
                    set prefix [string map {/ .} [string range $path_here [string length $scope/] end]].
                } else {
                    continue
                }
                set key $prefix[regsub -all {\\(.)} $name {\1}]
                dict set table $scope $key [list $toggles [expr {$high * $scale}]]
            }
        } elseif {[regexp {^\(INSTANCE (\S+)$} $line -> name]} {
            lappend stack [list INSTANCE [regsub -all {\\(.)} $name {\1}]]
        } elseif {[regexp {^\((SAIFILE|NET|PORT)$} $line -> group]} {
            lappend stack [list $group ""]
        } elseif {$line eq ")"} {
            if {![llength $stack]} {
                error "power: $path:$number: unbalanced parenthesis"
            }
            set stack [lrange $stack 0 end-1]
        } elseif {[regexp {^\(TIMESCALE (\d+) ?(fs|ps|ns|us)\)$} $line -> count unit]} {
            set scale [expr {$count * [dict get $units $unit]}]
        } elseif {[regexp {^\(DURATION (\d+)\)$} $line -> ticks]} {
            set duration $ticks
        } elseif {[regexp {^\(DIVIDER (\S) ?\)$} $line -> divider]} {
            if {$divider ne "/"} {
                error "power: $path:$number: divider $divider, expected /"
            }
        } elseif {[regexp {^\((SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION)( .*)?\)$} $line]} {
            continue
        } else {
            close $file
            error "power: $path:$number: line not understood: $line"
        }
    }
    close $file
    if {[llength $stack]} {
        error "power: $path ends inside [llength $stack] open groups"
    }
    if {$scale eq "" || $duration eq "" || $duration == 0} {
        error "power: $path has no timescale or duration"
    }
    foreach scope $scopes {
        if {![dict size [dict get $table $scope]]} {
            error "power: $path holds nothing under $scope"
        }
    }
    return [list [expr {$duration * $scale}] $table]
}

lassign [read_activity $saif $scopes] duration table

# ----------------------------------------------------------------------------
# Netlist objects that take simulated activity
# ----------------------------------------------------------------------------

# Registers keep their RTL names, with a suffix from synthesis after a $.
# Clock gates, SRAMs and slices keep their RTL instance names, and their
# outputs are looked up by pin (u_map.u_map_gate.u_icg.GCLK).
set blocks {fakeram_32x46 fakeram7_64x256 rat_slice}
set flops  {}
set others {}
foreach inst [get_cells *] {
    if {[get_property $inst ref_name] in $blocks || [get_property $inst is_clock_gate]} {
        lappend others $inst
    } elseif {[get_property $inst is_sequential]} {
        lappend flops $inst
    }
}

set outputs {}
foreach inst $others {
    lappend outputs {*}[get_pins -of_objects $inst -filter "direction == output"]
}

set inputs {}
foreach port [all_inputs] {
    if {[lindex [get_property $port activity] 2] ne "clock"} {
        lappend inputs $port
    }
}

proc flat_name {object} {
    string map {/ .} [get_full_name $object]
}

# Sets the activity of a pin or an input port from one signal of the table.
# Transitions are counted per clk period. An output named QN carries the
# inverse of the register, so its duty is the complement.
proc annotate {kind object signal inverted} {
    global duration period
    lassign $signal toggles high
    set activity [expr {$toggles * $period / $duration}]
    set duty [expr {$high / $duration}]
    if {$inverted} {
        set duty [expr {1.0 - $duty}]
    }
    set_power_activity $kind $object -activity $activity -duty [format %.6f $duty] -clock clk
}

# ----------------------------------------------------------------------------
# Power by scope
# ----------------------------------------------------------------------------

# Reads the group table of report_power and returns each group's total in mW
proc power_groups {path} {
    set groups [dict create]
    set file [open $path]
    foreach line [split [read $file] "\n"] {
        if {[regexp {^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} \
                $line -> group internal switching leakage total]} {
            if {![string is double -strict $total]} {
                error "power: $path: total of $group not a number: $total"
            }
            dict set groups $group [expr {$total * 1e3}]
        }
    }
    close $file
    foreach group {Sequential Combinational Clock Macro Pad Total} {
        if {![dict exists $groups $group]} {
            error "power: $path has no $group row"
        }
    }
    return $groups
}

set annotated_before ""
foreach scope $scopes {
    set signals [dict get $table $scope]
    set counts [dict create flops 0 outputs 0 inputs 0]
    set missing {}

    foreach inst $flops {
        set key [regsub {\$.*$} [flat_name $inst] ""]
        if {![dict exists $signals $key]} {
            lappend missing $key
            continue
        }
        dict incr counts flops
        foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
            annotate -pins $pin [dict get $signals $key] [string match *N [get_property $pin name]]
        }
    }
    foreach pin $outputs {
        set key [flat_name [get_cells -of_objects $pin]].[get_property $pin name]
        if {[dict exists $signals $key]} {
            annotate -pins $pin [dict get $signals $key] 0
            dict incr counts outputs
        } else {
            lappend missing $key
        }
    }
    foreach port $inputs {
        set key [get_full_name $port]
        if {[dict exists $signals $key]} {
            annotate -input_ports $port [dict get $signals $key] 0
            dict incr counts inputs
        } else {
            lappend missing $key
        }
    }

    # Each scope must set the same pins, because a later scope only
    # overwrites what an earlier one set.
    set annotated [dict values $counts]
    if {$annotated_before ne "" && $annotated ne $annotated_before} {
        error "power: $scope sets other pins than the scope before it"
    }
    set annotated_before $annotated

    # Nets by the origin of their driver's activity
    set origins [dict create]
    set nets 0
    foreach net [get_nets *] {
        set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {![llength $drivers]} {
            set drivers [get_ports -quiet -of_objects $net -filter "direction == input"]
        }
        if {![llength $drivers]} {
            continue
        }
        incr nets
        dict incr origins [lindex [get_property [lindex $drivers 0] activity] 2]
    }
    set simulated [expr {[dict exists $origins user] ? [dict get $origins user] : 0}]

    set tag [lindex [split $scope /] end]
    set report $reports/$level.$window.$tag.power.txt
    report_power -digits 4 > $report
    set groups [power_groups $report]
    set cells [expr {[dict get $groups Sequential] + [dict get $groups Combinational] + [dict get $groups Clock]}]
    set sum [expr {$cells + [dict get $groups Macro] + [dict get $groups Pad]}]
    if {abs($sum - [dict get $groups Total]) > 0.01 * [dict get $groups Total] + 1e-6} {
        error "power: $report: groups add up to $sum mW, not the total [dict get $groups Total] mW"
    }

    # The top's nets that the slices drive are charged to the slice
    # instances, whose views carry no power of their own. Their switching
    # power is the load of the slices' output cells, so it is counted apart.
    set slice_nets 0.0
    set copies [get_cells -quiet -filter "ref_name == rat_slice" *]
    if {[llength $copies]} {
        report_power -instances $copies -digits 4 > $report.slices
        set file [open $report.slices]
        set rows 0
        foreach line [split [read $file] "\n"] {
            if {[regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$} $line -> internal switching leakage total name]
                && [string is double -strict $switching] && [get_cells -quiet $name] ne ""} {
                set slice_nets [expr {$slice_nets + $switching * 1e3}]
                incr rows
            }
        }
        close $file
        if {$rows != [llength $copies]} {
            error "power: $report.slices has $rows rows for [llength $copies] slices"
        }
    }

    set file [open $reports/$level.$window.$tag.missing.txt w]
    puts $file [join $missing "\n"]
    close $file

    puts [format "power %s %s %s cells_mw=%.4f sequential_mw=%.4f combinational_mw=%.4f clock_mw=%.4f macro_mw=%.4f slice_nets_mw=%.4f registers=%d/%d block_outputs=%d/%d inputs=%d/%d nets_simulated=%d/%d duration_ps=%.0f origins=%s" \
        $level $window $tag $cells [dict get $groups Sequential] [dict get $groups Combinational] \
        [dict get $groups Clock] [dict get $groups Macro] $slice_nets \
        [dict get $counts flops] [llength $flops] [dict get $counts outputs] [llength $outputs] \
        [dict get $counts inputs] [llength $inputs] $simulated $nets $duration \
        [join [lmap {origin count} $origins {string cat $origin:$count}] ,]]
}
