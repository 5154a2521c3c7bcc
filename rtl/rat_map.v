// ============================================================================
// rat_map.v  Map table of the slice's sixteen logical registers
// ============================================================================

module rat_map (
    clk,
    reset,
    scan_en,
    src_entry,
    dst_entry,
    map_write,
    map_write_tag,
    load,
    load_tag,
    undo_apply,
    undo_valid,
    undo_tag,
    src_tag,
    dst_map_tag,
    map_state
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W = LREG_W - 3;
    localparam ENTRIES = 1 << ENTRY_W;

    input  wire                       clk;
    input  wire                       reset;
    input  wire                       scan_en;
    input  wire [SOURCES*ENTRY_W-1:0] src_entry;
    input  wire [SLOTS*ENTRY_W-1:0]   dst_entry;
    input  wire [ENTRIES-1:0]         map_write;
    input  wire [ENTRIES*TAG_W-1:0]   map_write_tag;
    input  wire                       load;
    input  wire [ENTRIES*TAG_W-1:0]   load_tag;
    input  wire                       undo_apply;
    input  wire [ENTRIES-1:0]         undo_valid;
    input  wire [ENTRIES*TAG_W-1:0]   undo_tag;
    output reg  [SOURCES*TAG_W-1:0]   src_tag;
    output reg  [SLOTS*TAG_W-1:0]     dst_map_tag;
    output wire [ENTRIES*TAG_W-1:0]   map_state;

    integer e;
    integer s;
    integer i;

    reg  [ENTRIES*TAG_W-1:0] map_q;
    wire                     map_clk;

    assign map_state = map_q;

    // ------------------------------------------------------------------------
    // Entries
    // ------------------------------------------------------------------------

    rat_clock_gate u_map_gate (
        .clk       (clk),
        .enable    ((|map_write) | load | undo_apply | reset),
        .scan_en   (scan_en),
        .gated_clk (map_clk)
    );

    // The rename write is tested first, next to the reset, because its data
    // ends the slice's loop path. Groups and restores never overlap.
    always @(posedge map_clk) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            if (reset) begin
                map_q[e*TAG_W +: TAG_W] <= e[TAG_W-1:0];
            end else if (map_write[e]) begin
                map_q[e*TAG_W +: TAG_W] <= map_write_tag[e*TAG_W +: TAG_W];
            end else if (load) begin
                map_q[e*TAG_W +: TAG_W] <= load_tag[e*TAG_W +: TAG_W];
            end else if (undo_apply && undo_valid[e]) begin
                map_q[e*TAG_W +: TAG_W] <= undo_tag[e*TAG_W +: TAG_W];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Read ports
    // ------------------------------------------------------------------------

    // Sources
    always @(*) begin
        for (s = 0; s < SOURCES; s = s + 1) begin
            src_tag[s*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            for (e = 0; e < ENTRIES; e = e + 1) begin
                src_tag[s*TAG_W +: TAG_W] = src_tag[s*TAG_W +: TAG_W]
                    | ({TAG_W{src_entry[s*ENTRY_W +: ENTRY_W] == e[ENTRY_W-1:0]}} & map_q[e*TAG_W +: TAG_W]);
            end
        end
    end

    // Destinations, for prior tags
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            dst_map_tag[i*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            for (e = 0; e < ENTRIES; e = e + 1) begin
                dst_map_tag[i*TAG_W +: TAG_W] = dst_map_tag[i*TAG_W +: TAG_W]
                    | ({TAG_W{dst_entry[i*ENTRY_W +: ENTRY_W] == e[ENTRY_W-1:0]}} & map_q[e*TAG_W +: TAG_W]);
            end
        end
    end

endmodule
