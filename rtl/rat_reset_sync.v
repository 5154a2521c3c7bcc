// ============================================================================
// rat_reset_sync.v  Reset with asynchronous assertion and synchronous release
// ============================================================================

module rat_reset_sync (
    input  wire clk,
    input  wire reset_n_async,
    output wire reset_n_sync
);

    // The second stage holds the complement and is set by the reset, so that
    // the kit's flip-flop, which has only an inverted output, needs no gate.
    reg release_stage;
    reg release_done_n;

    always @(posedge clk or negedge reset_n_async) begin
        if (!reset_n_async) begin
            release_stage  <= 1'b0;
            release_done_n <= 1'b1;
        end else begin
            release_stage  <= 1'b1;
            release_done_n <= ~release_stage;
        end
    end

    assign reset_n_sync = ~release_done_n;

endmodule
