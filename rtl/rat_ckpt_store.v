// ============================================================================
// rat_ckpt_store.v  Two checkpoint banks of three SRAMs each
// ============================================================================

module rat_ckpt_store (
    clk,
    scan_en,
    cap_valid,
    cap_row,
    cap_data,
    read,
    read_id,
    read_data
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam ENTRIES   = 1 << ENTRY_W;
    localparam CKPT_BITS = ENTRIES * TAG_W + COUNT_W;
    localparam ROW_W     = CKPT_W - 1;
    localparam RAM_BITS  = 46;
    localparam BANK_BITS = 3 * RAM_BITS;

    input  wire                   clk;
    input  wire                   scan_en;
    input  wire [1:0]             cap_valid;
    input  wire [2*ROW_W-1:0]     cap_row;
    input  wire [2*CKPT_BITS-1:0] cap_data;
    input  wire                   read;
    input  wire [CKPT_W-1:0]      read_id;
    output wire [CKPT_BITS-1:0]   read_data;

    // ------------------------------------------------------------------------
    // Bank pins
    // ------------------------------------------------------------------------

    // A capture write and a restore read never share a cycle
    wire                 bank0_enable  = cap_valid[0] | (read & ~read_id[0]);
    wire                 bank1_enable  = cap_valid[1] | (read & read_id[0]);
    wire [ROW_W-1:0]     bank0_address = cap_valid[0] ? cap_row[0 +: ROW_W] : read_id[CKPT_W-1:1];
    wire [ROW_W-1:0]     bank1_address = cap_valid[1] ? cap_row[ROW_W +: ROW_W] : read_id[CKPT_W-1:1];
    wire [BANK_BITS-1:0] bank0_write   = {{(BANK_BITS-CKPT_BITS){1'b0}}, cap_data[0 +: CKPT_BITS]};
    wire [BANK_BITS-1:0] bank1_write   = {{(BANK_BITS-CKPT_BITS){1'b0}}, cap_data[CKPT_BITS +: CKPT_BITS]};
    // verilator lint_off UNUSEDSIGNAL
    wire [BANK_BITS-1:0] bank0_read;
    wire [BANK_BITS-1:0] bank1_read;
    // verilator lint_on UNUSEDSIGNAL

    // The restore command register holds read_id until the next restore, so
    // it still selects the bank when the word comes out.
    assign read_data = read_id[0] ? bank1_read[CKPT_BITS-1:0] : bank0_read[CKPT_BITS-1:0];

    // ------------------------------------------------------------------------
    // Bank 0
    // ------------------------------------------------------------------------

    rat_ckpt_ram u_bank0_ram0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank0_enable),
        .write      (cap_valid[0]),
        .address    (bank0_address),
        .write_data (bank0_write[0 +: RAM_BITS]),
        .read_data  (bank0_read[0 +: RAM_BITS])
    );

    rat_ckpt_ram u_bank0_ram1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank0_enable),
        .write      (cap_valid[0]),
        .address    (bank0_address),
        .write_data (bank0_write[RAM_BITS +: RAM_BITS]),
        .read_data  (bank0_read[RAM_BITS +: RAM_BITS])
    );

    rat_ckpt_ram u_bank0_ram2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank0_enable),
        .write      (cap_valid[0]),
        .address    (bank0_address),
        .write_data (bank0_write[2*RAM_BITS +: RAM_BITS]),
        .read_data  (bank0_read[2*RAM_BITS +: RAM_BITS])
    );

    // ------------------------------------------------------------------------
    // Bank 1
    // ------------------------------------------------------------------------

    rat_ckpt_ram u_bank1_ram0 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank1_enable),
        .write      (cap_valid[1]),
        .address    (bank1_address),
        .write_data (bank1_write[0 +: RAM_BITS]),
        .read_data  (bank1_read[0 +: RAM_BITS])
    );

    rat_ckpt_ram u_bank1_ram1 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank1_enable),
        .write      (cap_valid[1]),
        .address    (bank1_address),
        .write_data (bank1_write[RAM_BITS +: RAM_BITS]),
        .read_data  (bank1_read[RAM_BITS +: RAM_BITS])
    );

    rat_ckpt_ram u_bank1_ram2 (
        .clk        (clk),
        .scan_en    (scan_en),
        .enable     (bank1_enable),
        .write      (cap_valid[1]),
        .address    (bank1_address),
        .write_data (bank1_write[2*RAM_BITS +: RAM_BITS]),
        .read_data  (bank1_read[2*RAM_BITS +: RAM_BITS])
    );

endmodule
