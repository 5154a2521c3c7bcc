# ============================================================================
# settings.tcl  Top-level layout settings by stage
# ============================================================================

# Every stage runs from the repository root. make gives the paths below in
# the environment; the defaults serve a stage run by hand.
proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

set build_dir        [setting TOP_BUILD_DIR  build/rat_top]
set top_netlist      [setting TOP_NETLIST    build/synth/rat_top/netlist.v]
set slice_lef        [setting SLICE_LEF      build/rat_slice/rat_slice.lef]
set slice_lib_slow   [setting SLICE_LIB_SLOW build/rat_slice/rat_slice_slow.lib]
set slice_lib_fast   [setting SLICE_LIB_FAST build/rat_slice/rat_slice_fast.lib]
set slice_gds        [setting SLICE_GDS      build/rat_slice/rat_slice.gds]
set sdc_func         [setting TOP_SDC        constraints/rat_top.func.sdc]
set threads          [setting PNR_THREADS    4]

set platform_dir     [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef         $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir          $platform_dir/lib/NLDM

# The threshold flavours that synthesis maps to
set flavours         {R L SL}
set cell_lefs        {}
set slow_libs        {}
set fast_libs        {}
foreach flavour $flavours {
    set vt [dict get {R RVT L LVT SL SLVT} $flavour]
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
    lappend slow_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_SS_nldm_*.lib*]
    lappend fast_libs {*}[glob $lib_dir/asap7sc7p5t_*_${vt}_FF_nldm_*.lib*]
}

# Repair sizes and buffers logic, and makes no new kind of flop or gate
set dont_use         {*x1p*_ASAP7* *xp*_ASAP7* DFF* DHLx* DLLx* SDF* ICG*}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name        asap7sc7p5t
set slice_master     rat_slice

# Slice origins step by 2.16 um, the common period of the rows (0.27) and
# the M2 and M4 tracks, so that the slices' edge pins land on the top's
# tracks in both orientations.
set macro_step_y     2.16
set macro_step_x     0.432

set spine_width      20.0
set repeater_channel 6.0

# The south strip holds the merge, the checkpoint ring, flush control and
# the AHB-Lite block, about 2,750 um2 of cells after repair. At 38.88 um
# these fill about 40% of its rows, which leaves room to route the result
# bus into the merge and the dispatch bus out to its pins.
set north_strip      21.6
set south_strip      38.88
set slice_halo       {1.0 1.0}

# Modules whose registers are held to each strip. The checkpoint ring sits
# in the south with flush control, which reads its whole table, and the
# counters sit with the AHB-Lite slave at the east end, across their
# request and acknowledge crossing.
set north_modules    {u_group_in u_north_reset_sync}
set south_modules    {u_ckpt_alloc u_flush_ctl u_dependency u_merge u_release u_core_reset_sync u_south_reset_sync}
set east_modules     {u_csr u_counters u_fabric_reset_sync}
set strip_fill       0.5

set tap_cell         TAPCELL_ASAP7_75t_R
set tap_distance     25

# Pin sides by interface
set pin_layer_ns     M5
set pin_layer_ew     M4
set pin_corner_gap   2.0
set pins_north       {dec_*}
set pins_south       {dsp_* rob_* scan_*}
set pins_east        {ahb_* hclk hresetn}
set pins_clock       {clk rst_n}
set clock_pin_span   10.0

# Pins stand at least four tracks apart, so that the dispatch and ROB buses
# spread over the south edge instead of packing below the merge, and leave
# tracks between them for the wires into the strip
set pin_spacing      4

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width       0.018
set m5_width         0.12
set m5_spacing       0.072
set m5_pitch         5.4

# The slices' own M6 straps take this width and spacing, and pdn.tcl sets
# their pitch from the slice's abstract. Only the 0.288 um width has a via
# rule to the slices' M5 pins whose cuts fill the strap.
set m6_width         0.288
set m6_spacing       0.096
set m6_pitch         10.8
set m7_width         0.544
set m7_spacing       0.256
set m7_pitch         10.88

# V6 cuts 78 nm apart keep the 45 nm spacing that the rule deck asks for
set m6_m7_cut_pitch  0.078

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set place_density    0.80
set signal_layers    M2-M7
set clock_layers     M4-M7

# Repair keeps 40 ps in hand, because the merge's fanout nets in the crowded
# middle of the south strip route 30 to 70 ps slower than placement
# estimates them.
set setup_margin     40

# Buses to and from the slices run on M6 and M7, which the slices leave
# free: the input buses over the slice columns, the result bus down the
# spine and over the columns beside it. A trunk between two rows is about
# 106 um long and costs some 20 ps of wire behind its repeater.
set column_buses     {grp_* rel_* rsr_* walk_*}
set column_layers    M5-M7
set repeater_cell    BUFx12f_ASAP7_75t_R
set repeater_gap     0.108

# The row gates and repeaters of the result bus are SLVT, which the core's
# leakage budget keeps for the S1 loop and the paths across the die. The
# trunks may also take M5 in the spine: on M6 and M7 alone the first
# detailed route left some 20,000 shorts on each, down the spine and along
# the north strip.
set result_rows      u_row
set result_flavour   SL
set result_repeater  BUFx12f_ASAP7_75t_SL
set result_layers    M5-M7
set last_row_layers  M5-M7

# Other nets that cross the die, between the strips or from a strip to a
# slice, are estimated and routed on the upper layers as well
set long_net_span    100.0
set long_net_fanout  32
set long_layers      M5-M7

# Scan chains of the top's own flops. Chains 32 to 35 hold the core flops
# and chain 36 the fabric flops; the reset synchronizers stay plain.
set plain_flop       DFFHQNx1
set scan_flop        SDFHx1
set plain_flops      {\.release_(stage|done)}
set sync_first_stage *first_stage*
set chain_limit      1500
set core_chains      {32 33 34 35}
set fabric_chains    {36}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# M2 to M5 keep the kit's reserve for pin access and vias. M6 and M7 hold
# no cell pins here and carry the long bus trunks, with vias only at the
# repeaters and at the drops into the spine, and their power straps are
# already taken out of the capacity, so a smaller reserve is held there.
set grt_adjustments  {M2-M5 0.25 M6-M7 0.20}

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------

# The slices' models give the tree their clock-pin-to-register latency,
# which it balances against the top's own registers.
set clock_rc_layer    M7
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_max_skew    25

# Hold slack (ps) that repair aims for at the fast corner. Flat timing of
# both levels read the top's port registers 5 to 6 ps worse than the top
# alone, because the mean clock arrival that the port budgets count from
# takes in the slices' registers.
set hold_margin       10

# ----------------------------------------------------------------------------
# Routing and fill
# ----------------------------------------------------------------------------

set filler_cells      {}
foreach flavor {R L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
        lappend filler_cells ${kind}_ASAP7_75t_$flavor
    }
}
set eco_rounds        3

# Setup slack (ps) that the routed repair aims for. Sign-off read the paths
# from the slices to the strips 27 to 40 ps worse than the flow's own
# extraction, so the repair keeps that much in hand.
set eco_setup_margin  60

# Buffers for ports that meet logic, and the ports left without one
set port_buffer_in    BUFx2_ASAP7_75t_R
set port_buffer_out   BUFx4_ASAP7_75t_R
set port_buffer_skip  {clk hclk scan_en slice_id*}
