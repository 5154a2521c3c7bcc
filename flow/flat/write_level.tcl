# ============================================================================
# write_level.tcl  Netlist and SPEF of one level's database
# ============================================================================

source [file join [file dirname [info script]] .. slice settings.tcl]

set level     [setting FLAT_LEVEL rat_slice]
set database  [setting FLAT_DATABASE build/$level/place.odb]
set out       [setting FLAT_OUT build/power/flat]
set slice_lef [setting SLICE_LEF build/rat_slice/rat_slice.lef]
set slice_lib [setting SLICE_LIB_SLOW build/rat_slice/rat_slice_slow.lib]
file mkdir $out

if {![file isfile $database]} {
    error "write_level: no $database"
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $sram_lefs] {
    read_lef $lef
}
set libs [concat $slow_libs $sram_libs]
if {$level eq "rat_top"} {
    read_lef $slice_lef
    lappend libs $slice_lib
}
foreach lib $libs {
    read_liberty $lib
}
read_db $database
write_verilog $out/$level.v

# A routed database is extracted. A placed one gets the placement's wire
# estimate, which is the same at every corner, so one file stands in for
# the SPEF of each.
source $platform_dir/setRC.tcl
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $out/$level.spef
} else {
    estimate_parasitics -placement -spef_file $out/$level.spef
}
puts "write_level: $level from $database, [expr {$routed ? {extracted} : {estimated from placement}}]"
