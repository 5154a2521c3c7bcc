# ============================================================================
# pdn.tcl  Slice power grid up to M5
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $threads

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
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

# Rails on M1 and M2, and M5 straps that are also the slice's supply pins,
# so that M6 and M7 above the slice stay free for the top.
define_pdn_grid -name core -voltage_domains CORE -pins M5

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset -extend_to_boundary

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The M5 straps pass over the SRAMs, whose supply pins are M4 bars across
# their width: every crossing gets a via.
define_pdn_grid -name srams -macro -cells [list $ckpt_sram $hist_sram] \
    -voltage_domains CORE -halo {0 0 0 0}
add_pdn_connect -grid srams -layers {M4 M5}

pdngen

# ----------------------------------------------------------------------------
# Channel rows
# ----------------------------------------------------------------------------

# The channel's rows served only to lay the rails that join the checkpoint
# column's straps to the grid. With the grid built they go, so that neither
# cells nor taps stand in the channel.
set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} continue
    set area [$blockage getBBox]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box xMin] >= [$area xMin] && [$box xMax] <= [$area xMax] &&
            [$box yMin] >= [$area yMin] && [$box yMax] <= [$area yMax]} {
            odb::dbRow_destroy $row
            incr removed
        }
    }
}
puts "pdn: $removed rows removed from the channel"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_db  $build_dir/pdn.odb
write_def $build_dir/pdn.def
