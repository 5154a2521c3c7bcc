# ============================================================================
# settings.tcl  Slice layout settings by stage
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

set design         rat_slice
set build_dir      [setting SLICE_BUILD_DIR build/rat_slice]
set netlist        [setting SLICE_NETLIST   build/synth/rat_slice/netlist.v]
set sdc_func       [setting SLICE_SDC       constraints/rat_slice.func.sdc]
set threads        [setting PNR_THREADS     8]

set platform_dir   [setting PLATFORM_DIR $::env(FLOW_HOME)/platforms/asap7]
set tech_lef       $platform_dir/lef/asap7_tech_1x_201209.lef
set lib_dir        $platform_dir/lib/NLDM

set ckpt_sram      fakeram_32x46
set hist_sram      fakeram7_64x256
set sram_lefs      [list $platform_dir/lef/$ckpt_sram.lef $platform_dir/lef/$hist_sram.lef]
set sram_libs      [list $lib_dir/$ckpt_sram.lib $lib_dir/$hist_sram.lib]

set flavors        {R L SL}
set cell_lefs {}
foreach flavor $flavors {
    lappend cell_lefs $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}

# Cell libraries of one corner (SS, TT or FF) in every flavor
proc cell_libs {corner} {
    global lib_dir flavors
    set libs {}
    foreach flavor $flavors {
        set vt [dict get {R RVT L LVT SL SLVT} $flavor]
        foreach {kind date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            lappend libs {*}[glob $lib_dir/asap7sc7p5t_${kind}_${vt}_${corner}_nldm_${date}.lib*]
        }
    }
    return $libs
}
set slow_libs [cell_libs SS]
set fast_libs [cell_libs FF]

# Repair uses the cells that synthesis may use, and no new kind of flop.
set dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    DFF* DHLx* DLLx* ICG*
    SDFHx2* SDFHx3* SDFHx4* SDFL*
}

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

set site_name       asap7sc7p5t

# Standard-cell area of the synthesized netlist over the placeable area
set target_util     0.56

# Core height in rows of 0.27 um; the width follows from target_util. Die
# and core are whole periods of the rows and of the M2 to M5 tracks
# (2.16 um in y, 0.432 um in x), so that a mirrored copy lands on the same
# tracks.
set core_height     97.2
set step_x          0.432

# Margin between core and die, {bottom top left right}. The outer rails
# need room for their vias, and the east edge for the pins.
set core_margin     {1.08 1.08 0 0.864}

# Keep-out around each SRAM: pin side, south, far side, north. The pin side
# takes 3.24 um, because the history SRAM has a pin on every M4 track of
# its east edge, and 2.16 um left too little room for their vias to M5,
# which overflowed the global route at its south corner.
set sram_halo       {3.24 1.08 1.08 1.08}

# Channel between the checkpoint column and the history SRAM
set ckpt_channel    6.48

# Gap between the checkpoint SRAMs of a bank. Their M4 shapes reach their
# top and bottom edges, and the 32 nm that a pitch on the pin grid left
# broke M4 spacing.
set ckpt_gap        0.096

# Corners south and north of the history SRAM's pin side, which global
# placement leaves empty (width, height), because its read data turns
# there. With cells in them the global route overflowed by a track on a
# few edges at the south corner.
set sram_corner       {6.48 4.32}

# Checkpoint banks by instance name: bank and word slice
set ckpt_bank_regexp {bank(\d+)_ram(\d+)}

set tap_cell        TAPCELL_ASAP7_75t_R
set tap_distance    25

set tie_masters     {TIELOx1 L TIEHIx1 H}
set tie_separation  0.54

# Pin slots on the east edge: every third M4 track (0.144 um) and the
# first of the seven M2 tracks in each row (0.27 um), clear of the corners
set pin_tracks      {M4 3 M2 7}
set pin_corner_gap  1.08

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

set rail_width      0.018
set strap_width     0.12
set strap_spacing   0.072
set strap_pitch     5.4
set strap_offset    0.3

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

set signal_layers   M2-M5
set clock_layers    M4-M5
set place_density   0.65

# Slew and load limits are kept this far (percent) inside the library's,
# for the detours that routing adds to the placement's estimate.
set slew_margin     20
set cap_margin      20

# Setup slack (ps) that repair aims for on the placement's estimate. A
# margin of 20 ps took three times the endpoints and crowded the rows east
# of the history SRAM for no gain in the worst path.
set setup_margin    0

# Scan: flops by master, the enable port and the chains
set plain_flop      DFFHQNx1
set scan_flop       SDFHx1
set result_flops    {u_rename.res_*}
set scan_enable     scan_en
set scan_chains     4
set chain_limit     1500
set column_width    2.16

# Spare gates for the late change, placed in a strip along the east face of
# the history SRAM, where the walk's stop compare sits
set spare_cells {
    NAND2x1_ASAP7_75t_R 12
    NOR2x1_ASAP7_75t_R  12
    INVx1_ASAP7_75t_R   8
    AND2x2_ASAP7_75t_R  6
    OR2x2_ASAP7_75t_R   6
    AOI22x1_ASAP7_75t_R 6
    OAI22x1_ASAP7_75t_R 6
    XOR2x1_ASAP7_75t_R  4
    XNOR2x1_ASAP7_75t_R 4
    BUFx2_ASAP7_75t_R   4
}
set spare_strip     4.32

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# The SRAM clocks run on a branch of their own from the root, timed to
# arrive this much ahead of the register leaves, which meets the SRAM
# inputs' 50 ps hold without buffers. Each gate drives its SRAM's 25 fF
# clock pin alone, so it is the SLVT x4 gate, placed at the pin.
# The lead is aimed at 35 ps, inside the 25 to 50 ps that the lead check
# allows at the slow corner: at 30 ps (R21, attempt 2) bank 1 led by only
# 6 to 9 ps at the fast corner. The hub's size trims the arrival by a few
# picoseconds within a chain stage's 20.
set sram_clock_lead   35
set sram_gate_cell    ICGx4_ASAP7_75t_SL
set sram_chain_buffer BUFx12_ASAP7_75t_L
set sram_chain_stages 16
set sram_hub_buffers  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# One hub for each checkpoint bank and one for the history SRAM. With one
# hub for both banks (R21, attempt 2), its stage was chosen for their mean,
# and the routed bank 1 led the registers by only 6 to 9 ps at the fast
# corner, which left its write data 3.3 ps of hold.
set sram_hub_groups   {u_ckpt_store.u_bank0_* u_ckpt_store.u_bank1_* u_hist_log.*}

# Gates of the input fields, whose enables come straight from the ports
set port_gate_cell    ICGx1_ASAP7_75t_SL
set port_gates        {u_control_gate.* u_ckpt_gate.* source_part* dest_part* u_free_list.release_slot*}

set clock_port        clk
set clock_rc_layer    M5
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Skew that the tree may spend, against the 30 ps that the port registers
# may lie from the mean arrival
set clock_max_skew    25

# Hold slack (ps) that repair aims for at the fast corner. Flat timing of
# the assembled top reads hold inside a block a few picoseconds worse than
# the block alone.
set hold_margin       5

# Hold repair may use the delay cells that the fractional-size rule bars
# elsewhere. The inputs alone need about 35 ps each at the fast corner,
# which took some 1,900 buffers of BUFx2 and BUFx4 and crowded the rows
# around the history SRAM until the global route overflowed.
set hold_cells        {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R
                       HB4xp67_ASAP7_75t_R}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------

# Reserve on M2 to M5 for pin access and vias, far under the kit's, because
# the router reaches pins without a separate access step. At 0.10 the global
# route still overflowed by one track on four edges at the history SRAM's
# south-east corner.
set grt_adjustments {M2-M5 0.05}

# Fill after routing: decap where it fits, plain fillers in the rest, in
# each threshold flavour, because a gap takes the implant of its row
set filler_cells    {}
foreach flavor {R L SL} {
    foreach kind {DECAPx10 DECAPx6 DECAPx4 DECAPx2 FILLER FILLERxp5} {
        lappend filler_cells ${kind}_ASAP7_75t_$flavor
    }
}

# Rounds of timing repair on the extracted routed layout
set eco_rounds      3

# Buffers for ports that meet logic, and the ports left without one. The
# slice's outputs drive the top's wires to the spine and the north strip,
# so they get a strong buffer.
set port_buffer_in    BUFx2_ASAP7_75t_R
set port_buffer_out   BUFx6f_ASAP7_75t_R

# Loads inside the slice on an output port's net move to a buffer of their
# own, so that the port buffer drives the spine's wire alone
set port_split_cell   BUFx2_ASAP7_75t_R
set port_buffer_skip  {clk hclk scan_en slice_id*}

# ----------------------------------------------------------------------------
# Result ports
# ----------------------------------------------------------------------------

# The top's result path from the slices to the merge has only a few
# picoseconds to spare, so the layout holds the result ports to a budget
# 75 ps tighter than the sign-off constraints give them, which keeps their
# clock-to-output in the slice's view at or below that of release 1.0.1.
set result_flow_delay 650

proc budget_result_ports {} {
    global result_flow_delay
    set_output_delay {*}[at_mean_arrival clk] -max $result_flow_delay [get_ports {res_* free_count*}]
}
