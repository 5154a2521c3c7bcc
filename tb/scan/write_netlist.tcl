# ============================================================================
# write_netlist.tcl  Netlist of a placed level for scan simulation
# ============================================================================

# SCAN_LEVEL (slice or top), SCAN_LAYOUT (.odb or .def) and SCAN_NETLIST
# name the level, its layout and the netlist to write.
set level [expr {[info exists ::env(SCAN_LEVEL)] ? $::env(SCAN_LEVEL) : "slice"}]
if {$level ni {slice top}} {
    puts "write_netlist: unknown level $level"
    exit 1
}
source flow/$level/settings.tcl

set layout  [setting SCAN_LAYOUT  $build_dir/place.odb]
set netlist [setting SCAN_NETLIST build/dft/rat_$level.place.v]
if {![file exists $layout]} {
    puts "write_netlist: no layout $layout"
    exit 1
}

# ----------------------------------------------------------------------------
# Libraries and layout
# ----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef $cell_lefs {
    read_lef $lef
}
if {$level eq "slice"} {
    foreach lef $sram_lefs {
        read_lef $lef
    }
} else {
    read_lef $slice_lef
}
if {[file extension $layout] eq ".def"} {
    read_def $layout
} else {
    read_db $layout
}

# ----------------------------------------------------------------------------
# Netlist without physical-only cells
# ----------------------------------------------------------------------------

set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            lappend physical [$master getName]
        }
    }
}

file mkdir [file dirname $netlist]
write_verilog -remove_cells $physical $netlist
puts "write_netlist: $layout to $netlist, without [llength $physical] physical-only masters"
