// ============================================================================
// rat_sync.v  Two-stage synchronizer for one level
// ============================================================================

module rat_sync (
    input  wire clk,
    input  wire d,
    output wire q
);

    // The second stage holds the complement. The kit's flip-flop has only an
    // inverted output, which then joins the stages with no gate between.
    reg first_stage;
    reg second_stage_n;

    always @(posedge clk) begin
        first_stage    <= d;
        second_stage_n <= ~first_stage;
    end

    assign q = ~second_stage_n;

endmodule
