// ============================================================================
// rat_hist_ram.v  History log memory, one 64x256 SRAM
// ============================================================================

module rat_hist_ram (
    clk,
    scan_en,
    enable,
    write,
    address,
    write_data,
    read_data
);

    input  wire         clk;
    input  wire         scan_en;
    input  wire         enable;
    input  wire         write;
    input  wire [5:0]   address;
    input  wire [255:0] write_data;
    output wire [255:0] read_data;

    // The SRAM's clock pin draws power at every edge, so its clock runs only
    // in cycles that access it. The gate is open in scan shift.
    wire sram_clk;

    rat_clock_gate u_sram_gate (
        .clk       (clk),
        .enable    (enable),
        .scan_en   (scan_en),
        .gated_clk (sram_clk)
    );

    fakeram7_64x256 u_sram (
        .clk     (sram_clk),
        .ce_in   (enable),
        .we_in   (write),
        .addr_in (address),
        .wd_in   (write_data),
        .rd_out  (read_data)
    );

endmodule
