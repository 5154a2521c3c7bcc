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

# The drop analysis takes each slice's current in at the middle and both
# ends of its M5 supply pins, which are too narrow to carry it far. The
# slices get M6 straps of their own in place of the core's, at a pitch
# that puts a strap of each net within 0.6 um of those three points.
add_pdn_stripe -grid slices -layer M6 -width $m6_width -spacing $m6_spacing \
    -pitch $slice_m6_pitch -offset $slice_m6_offset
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
