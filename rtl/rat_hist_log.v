// ============================================================================
// rat_hist_log.v  History row write per group and walk read
// ============================================================================

module rat_hist_log (
    clk,
    scan_en,
    row_write,
    row_number,
    row_data,
    read,
    read_row,
    read_data
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam SLOT_BITS = 1 + ENTRY_W + 2 * TAG_W;
    localparam ROW_BITS  = SLOTS * SLOT_BITS;
    localparam RAM_BITS  = 256;

    input  wire                clk;
    input  wire                scan_en;
    input  wire                row_write;
    input  wire [GROUP_W-1:0]  row_number;
    input  wire [ROW_BITS-1:0] row_data;
    input  wire                read;
    input  wire [GROUP_W-1:0]  read_row;
    output wire [ROW_BITS-1:0] read_data;

    // A group write and a walk read never share a cycle
    wire                enable     = row_write | read;
    wire [GROUP_W-1:0]  address    = row_write ? row_number : read_row;
    wire [RAM_BITS-1:0] write_data = {{(RAM_BITS-ROW_BITS){1'b0}}, row_data};
    // verilator lint_off UNUSEDSIGNAL
    wire [RAM_BITS-1:0] ram_data;
    // verilator lint_on UNUSEDSIGNAL

    assign read_data = ram_data[ROW_BITS-1:0];

    rat_hist_ram u_hist_ram (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (enable),
        .write      (row_write),
        .address    (address),
        .write_data (write_data),
        .read_data  (ram_data)
    );

endmodule
