# ============================================================================
# scan_stitch.tcl  Top-level scan chains stitched by location
# ============================================================================

# Sourced into a placed design. The scan flops of each clock are joined in
# one nearest-neighbour tour, which is then cut into that clock's chains.
# A synchronizer's first stage is always followed by its own second stage,
# so it feeds no other flop and no chain ends on it.

set stitch_block [ord::get_db_block]
source [file join [file dirname [info script]] ../common/scan.tcl]

proc port_net {name} {
    set bterm [$::stitch_block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan_stitch: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::stitch_block $name]
        $bterm connect $net
    }
    return $net
}

set chain_file [open $build_dir/scan_chains.tsv w]
puts $chain_file "# chain\tposition\tflop"

foreach {clock chains} [list clk $core_chains hclk $fabric_chains] {

    # Units of the tour: single flops, and synchronizers as stage pairs
    set units {}
    set seconds {}
    foreach cell [all_registers -clock $clock -cells] {
        set inst [$stitch_block findInst [get_full_name $cell]]
        if {![string match "${scan_flop}_*" [[$inst getMaster] getName]]} continue
        set name [$inst getName]
        if {[string match $sync_first_stage $name]} {
            regsub {first_stage.*$} $name second_stage second_prefix
            set second ""
            foreach other [all_registers -clock $clock -cells] {
                if {[string match "${second_prefix}*" [get_full_name $other]]} {
                    set second [$stitch_block findInst [get_full_name $other]]
                }
            }
            if {$second eq ""} {
                error "scan_stitch: no second stage for $name"
            }
            lappend units [list $inst $second]
            lappend seconds [$second getName]
        } else {
            lappend units [list $inst]
        }
    }
    set units [lmap unit $units {
        if {[llength $unit] == 1 && [[lindex $unit 0] getName] in $seconds} continue
        set unit
    }]

    # Nearest-neighbour tour from the port of the first chain
    set start [[$stitch_block findBTerm "scan_in\[[lindex $chains 0]\]"] getBBox]
    lassign [list [$start xMin] [$start yMin]] here_x here_y
    set left [lmap unit $units {concat [inst_center [lindex $unit 0]] [inst_center [lindex $unit end]] [list $unit]}]
    set tour {}
    while {[llength $left]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $left {
            set distance [expr {abs([lindex $entry 0] - $here_x) + abs([lindex $entry 1] - $here_y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        lassign [lindex $left $best] - - here_x here_y unit
        set left [lreplace $left $best $best]
        lappend tour $unit
    }

    # Cut the tour into chains of nearly equal length, between units
    set flops [llength [concat {*}$tour]]
    set share [expr {int(ceil($flops / double([llength $chains])))}]
    foreach chain $chains {
        set members {}
        while {[llength $tour] && ([llength $members] < $share || $chain eq [lindex $chains end])} {
            lappend members {*}[lindex $tour 0]
            set tour [lrange $tour 1 end]
        }

        if {[llength $members] > $chain_limit} {
            error "scan_stitch: chain $chain holds [llength $members] flops, over $chain_limit"
        }

        set previous [port_net "scan_in\[$chain\]"]
        set index 0
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            set previous [$output getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $stitch_block "[$inst getName]_scan"]
                $output connect $previous
            }
            puts $chain_file "$chain\t$index\t[$inst getName]"
            incr index
        }
        # The RTL ties the top's scan outputs low
        set port [$stitch_block findBTerm "scan_out\[$chain\]"]
        free_scan_outputs [string map {[ \\[ ] \\]} [$port getName]]
        set spare [$port getNet]
        $port connect $previous
        if {$spare ne "NULL" && [llength [$spare getITerms]] == 0 && [llength [$spare getBTerms]] == 0} {
            odb::dbNet_destroy $spare
        }
        puts "scan_stitch: chain $chain on $clock holds [llength $members] flops"
    }
}
close $chain_file
