# ============================================================================
# pdn.tcl  Top-level power grid over the strips, spine and slices
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
read_lef $slice_lef
read_db $build_dir/floorplan.odb

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Rails and M5 straps feed the cells in the strips and the spine. The M6
# straps cross the slices' M5 supply pins, and the M7 straps carry the
# supply pins, where the core's grid above feeds the block.
define_pdn_grid -name top -voltage_domains CORE -pins M7

add_pdn_stripe -grid top -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid top -layer M5 -width $m5_width -spacing $m5_spacing \
    -pitch $m5_pitch -offset [expr {$m5_pitch / 2}]
add_pdn_stripe -grid top -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $m6_pitch -offset [expr {$m6_pitch / 4}]
add_pdn_stripe -grid top -layer M7 -width $m7_width -spacing $m7_spacing \
    -pitch $m7_pitch -offset [expr {$m7_pitch / 4}]

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# The slices' supply pins are their M5 straps: join them to the M6 straps
# that pass over them.
lassign $slice_halo halo_x halo_y
define_pdn_grid -name slices -macro -cells $slice_master \
    -voltage_domains CORE -halo [list $halo_x $halo_y $halo_x $halo_y]
add_pdn_connect -grid slices -layers {M5 M6}

# Span of the slice's M5 supply pins. read_db replaced the library that
# read_lef made, so the abstract is the one that the floorplan read.
set master [[ord::get_db] findMaster $slice_master]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set pin_ends {}
foreach net {VDD VSS} {
    set mterm [$master findMTerm $net]
    if {$mterm eq "NULL"} {
        error "pdn: $slice_master has no $net pin"
    }
    set ends {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] eq "M5"} {
                lappend ends [$box yMin] [$box yMax]
            }
        }
    }
    if {$ends eq ""} {
        error "pdn: $slice_master has no $net pin on M5"
    }
    lappend pin_ends {*}$ends
}
set pin_bottom   [expr {[tcl::mathfunc::min {*}$pin_ends] / double($dbu)}]
set pin_top      [expr {[tcl::mathfunc::max {*}$pin_ends] / double($dbu)}]
set slice_height [expr {[$master getHeight] / double($dbu)}]

# The drop analysis takes each slice's current in near both ends and at the
# middle of its M5 supply pins, which are too narrow to carry it far, so a
# strap of each net must pass within 0.6 um of those points. The slices get
# M6 straps of their own in place of the core's, a VSS and VDD pair 0.2 um
# in from each end of the pins and pairs evenly spaced between. The inset
# can be 0.144 to 0.228 um, which keeps the outer strap inside the slice and
# the inner one within 0.6 um of the end. The pairs take the smallest even
# number of steps no longer than the core's M6 pitch, so that one pair also
# stands over the middle.
set strap_inset  0.2
set pair_span    [expr {$pin_top - $pin_bottom - 2 * $strap_inset - $m6_width - $m6_spacing}]
set pair_steps   [expr {2 * int(ceil($pair_span / (2 * $m6_pitch)))}]
set strap_pitch  [expr {$pair_span / $pair_steps}]
set strap_offset [expr {$pin_bottom + $strap_inset}]
puts [format "pdn: slice %g um tall, M5 supply pins %g to %g um, M6 pairs every %.4f um from %g um (%d steps)" \
    $slice_height $pin_bottom $pin_top $strap_pitch $strap_offset $pair_steps]

add_pdn_stripe -grid slices -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

pdngen

# pdngen also makes pins where the rails and the M6 straps meet the die
# edge. The block is fed from above, so only the M7 straps are pins.
set block [ord::get_db_block]
foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getName] ne "M7"} {
                odb::dbBox_destroy $box
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

check_power_grid -net VDD
check_power_grid -net VSS

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
