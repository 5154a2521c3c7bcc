// ============================================================================
// fakeram_32x46.v  Behavioural model of the 32x46 single-port SRAM
// ============================================================================

module fakeram_32x46 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [45:0] rd_out;
    input  wire [4:0]  addr_in;
    input  wire        we_in;
    input  wire [45:0] wd_in;
    input  wire        clk;
    input  wire        ce_in;

    reg [45:0] words [0:31];

    // A write replaces the whole word. The read of the same edge returns the
    // word as it was before the write (read before write).
    always @(posedge clk) begin
        if (ce_in) begin
            rd_out <= words[addr_in];
            if (we_in) begin
                words[addr_in] <= wd_in;
            end
        end
    end

endmodule
