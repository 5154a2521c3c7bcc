// ============================================================================
// rat_release.v  Release registers steered to their slices
// ============================================================================

module rat_release (
    clk,
    rst_n,
    scan_en,
    rob_release_valid,
    rob_release_tag,
    rel_valid,
    rel_tag
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    input  wire                    clk;
    input  wire                    rst_n;
    input  wire                    scan_en;
    input  wire [SLOTS-1:0]        rob_release_valid;
    input  wire [SLOTS*PTAG_W-1:0] rob_release_tag;
    output wire [8*SLOTS-1:0]      rel_valid;
    output wire [SLOTS*TAG_W-1:0]  rel_tag;

    // ------------------------------------------------------------------------
    // Steering
    // ------------------------------------------------------------------------

    // The slice number is decoded ahead of the register, so that the wires
    // down the spine start straight from flops.
    wire [8*SLOTS-1:0]     steer_valid;
    wire [SLOTS*TAG_W-1:0] local_tag;

    genvar slice;
    genvar index;
    generate
        for (index = 0; index < SLOTS; index = index + 1) begin : g_release
            wire [PTAG_W-1:0] tag = rob_release_tag[PTAG_W*index +: PTAG_W];

            assign local_tag[TAG_W*index +: TAG_W] = tag[TAG_W-1:0];

            for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
                localparam [2:0] SLICE_ID = slice;

                assign steer_valid[SLOTS*slice + index] = rob_release_valid[index] & (tag[PTAG_W-1:TAG_W] == SLICE_ID);
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Release registers
    // ------------------------------------------------------------------------

    reg [8*SLOTS-1:0]     valid_q;
    reg [SLOTS*TAG_W-1:0] tag_q;

    // The clock also runs in the cycle after a release, to clear the valids
    wire release_in     = |rob_release_valid;
    wire release_held   = |valid_q;
    wire release_enable = release_in | release_held | ~rst_n;
    wire release_clk;

    rat_clock_gate u_release_gate (
        .clk       (clk),
        .enable    (release_enable),
        .scan_en   (scan_en),
        .gated_clk (release_clk)
    );

    always @(posedge release_clk) begin
        if (!rst_n) begin
            valid_q <= {8*SLOTS{1'b0}};
        end else begin
            valid_q <= steer_valid;
        end
    end

    always @(posedge release_clk) begin
        tag_q <= local_tag;
    end

    assign rel_valid = valid_q;
    assign rel_tag   = tag_q;

endmodule
