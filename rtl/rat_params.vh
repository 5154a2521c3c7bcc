// ============================================================================
// rat_params.vh  Sizes shared by the slice and the top
// ============================================================================

// The top of the accepted 64 to 144 range comes nearest the cell estimate
localparam PREGS_PER_SLICE = 144;
localparam TAG_W           = $clog2(PREGS_PER_SLICE);
localparam PTAG_W          = TAG_W + 3;
localparam COUNT_W         = TAG_W + 1;
localparam SLOTS           = 10;
localparam SOURCES         = 30;
localparam GROUP_W         = 6;
localparam CKPT_W          = 6;
localparam LREG_W          = 7;
localparam DSP_CREDITS     = 8;
