# ============================================================================
# synth.tcl  Synthesis of one level with gatesyn
# ============================================================================

# The Makefile names the level and its files in the environment.
set top      $::env(TOP)
set out      $::env(OUT)
set lib_dir  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM

proc env_list {name} {
    if {[info exists ::env($name)]} { return $::env($name) }
    return {}
}

set_thread_count $::env(THREADS)
file mkdir $out/reports

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Slow corner in three flavors. The SEQ library comes first and sets the
# units (ps, fF). Hardened blocks and SRAMs follow, in ns and pF.
foreach flavor {RVT LVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
}
foreach lib [env_list BLOCK_LIBS] {
    read_liberty $lib
}
read_liberty $lib_dir/fakeram_32x46.lib
read_liberty $lib_dir/fakeram7_64x256.lib

# Every flop must be DFFHQNx1, whose scan twin SDFHx1 replaces it in layout.
# DFFASRHQNx1 stays for the reset synchronizers, whose asynchronous set or
# clear no other flop has. Scan flops come only from the swap, and clock
# gates only from the RTL. The fractional sizes are barred as in the kit's
# own flow, for pin access.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFFHQx4_* DFFHQNx2_* DFFHQNx3_* DFFLQ* DHLx* DLLx*
    SDF* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Modules that layout places apart keep their borders. Constants still pass
# into them, so a copy may come out as a variant with fewer ports.
foreach module [env_list KEEP_MODULES] {
    set_keep_hierarchy $module
}

foreach box [env_list BLACKBOXES] {
    read_rtl -blackbox $box
}
read_rtl -top $top -include $::env(INCLUDE) {*}$::env(RTL)
link_design

read_sdc -read_dir /opt/signoff $::env(SDC)

# Port budgets count from the mean clock arrival at the registers. A zero
# latency has gatesyn time them from the register edge, not from the root.
set_clock_latency 0 [all_clocks]

# Registers that nothing reads yet, which a later revision will read
foreach pattern [env_list KEEP_REGISTERS] {
    set kept [get_cells $pattern]
    if {![llength $kept]} {
        error "no register matches $pattern"
    }
    set_dont_touch $kept
}

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

synthesize -effort high -stages $out/stages

write_netlist $out/netlist.v
write_register_record $out/registers.tsv

report_results                > $out/reports/results.txt
report_cell_usage -flat       > $out/reports/cells.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 20  > $out/reports/paths.txt
report_self_check             > $out/reports/self_check.txt

# ----------------------------------------------------------------------------
# Flavor shares
# ----------------------------------------------------------------------------

# The core leakage budget holds SLVT to at most 32% of the cells.
set counts {R 0 L 0 SL 0}
foreach cell [get_cells *] {
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [get_property $cell ref_name] -> flavor]} {
        dict incr counts $flavor
    }
}
set total 0
dict for {flavor count} $counts {
    incr total $count
}
set report [open $out/reports/flavors.txt w]
dict for {flavor count} $counts {
    puts $report [format "%-3s %6d  %5.1f%%" $flavor $count [expr {100.0 * $count / $total}]]
}
close $report
set slvt_share [expr {double([dict get $counts SL]) / $total}]
puts [format "synthesis: %d cells, SLVT %.1f%%" $total [expr {100 * $slvt_share}]]
if {$slvt_share > 0.32} {
    error "SLVT cells are [format %.1f [expr {100 * $slvt_share}]]% of the cells, over 32%"
}
