// ============================================================================
// fakeram7_64x256.v  Behavioural model of the 64x256 single-port SRAM
// ============================================================================

module fakeram7_64x256 (
    rd_out,
    addr_in,
    we_in,
    wd_in,
    clk,
    ce_in
);

    output reg  [255:0] rd_out;
    input  wire [5:0]   addr_in;
    input  wire         we_in;
    input  wire [255:0] wd_in;
    input  wire         clk;
    input  wire         ce_in;

    reg [255:0] words [0:63];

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
