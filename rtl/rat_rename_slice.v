// ============================================================================
// rat_rename_slice.v  Destination ranks, new and prior tags, results
// ============================================================================

module rat_rename_slice (
    clk,
    reset,
    scan_en,
    slice_id,
    grp_valid,
    grp_number,
    grp_op_valid,
    grp_src_num,
    grp_src_valid,
    grp_dst_num,
    grp_dst_valid,
    pop_tag,
    src_map_tag,
    dst_map_tag,
    src_entry,
    dst_entry,
    owned_dst,
    rank_hot,
    pop_count,
    map_write,
    map_write_tag,
    res_src_tag,
    res_dst_tag,
    res_prior_tag,
    row_write,
    row_number,
    row_data
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam ENTRIES   = 1 << ENTRY_W;
    localparam SLOT_BITS = 1 + ENTRY_W + 2 * TAG_W;
    localparam ROW_BITS  = SLOTS * SLOT_BITS;

    input  wire                       clk;
    input  wire                       reset;
    input  wire                       scan_en;
    input  wire [2:0]                 slice_id;
    input  wire                       grp_valid;
    input  wire [GROUP_W-1:0]         grp_number;
    input  wire [SLOTS-1:0]           grp_op_valid;
    input  wire [SOURCES*LREG_W-1:0]  grp_src_num;
    input  wire [SOURCES-1:0]         grp_src_valid;
    input  wire [SLOTS*LREG_W-1:0]    grp_dst_num;
    input  wire [SLOTS-1:0]           grp_dst_valid;
    input  wire [SLOTS*TAG_W-1:0]     pop_tag;
    input  wire [SOURCES*TAG_W-1:0]   src_map_tag;
    input  wire [SLOTS*TAG_W-1:0]     dst_map_tag;
    output reg  [SOURCES*ENTRY_W-1:0] src_entry;
    output reg  [SLOTS*ENTRY_W-1:0]   dst_entry;
    output reg  [SLOTS-1:0]           owned_dst;
    output reg  [SLOTS*SLOTS-1:0]     rank_hot;
    output reg  [3:0]                 pop_count;
    output reg  [ENTRIES-1:0]         map_write;
    output reg  [ENTRIES*TAG_W-1:0]   map_write_tag;
    output reg  [SOURCES*TAG_W-1:0]   res_src_tag;
    output reg  [SLOTS*TAG_W-1:0]     res_dst_tag;
    output reg  [SLOTS*TAG_W-1:0]     res_prior_tag;
    output reg                        row_write;
    output reg  [GROUP_W-1:0]         row_number;
    output reg  [ROW_BITS-1:0]        row_data;

    integer i;
    integer j;
    integer k;
    integer m;
    integer e;
    integer s;

    // ------------------------------------------------------------------------
    // Ownership
    // ------------------------------------------------------------------------

    reg [SOURCES-1:0] owned_src;

    always @(*) begin
        for (s = 0; s < SOURCES; s = s + 1) begin
            src_entry[s*ENTRY_W +: ENTRY_W] = grp_src_num[s*LREG_W +: ENTRY_W];
            owned_src[s] = grp_valid & grp_op_valid[s/3] & grp_src_valid[s]
                & (grp_src_num[s*LREG_W+ENTRY_W +: 3] == slice_id);
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            dst_entry[i*ENTRY_W +: ENTRY_W] = grp_dst_num[i*LREG_W +: ENTRY_W];
            owned_dst[i] = grp_valid & grp_op_valid[i] & grp_dst_valid[i]
                & (grp_dst_num[i*LREG_W+ENTRY_W +: 3] == slice_id);
        end
    end

    // ------------------------------------------------------------------------
    // Destination ranks
    // ------------------------------------------------------------------------

    // Slot i takes the pop window entry given by the number of owned
    // destinations in the slots before it. The counts are one-hot: each half
    // of the group is counted by a chain of shifts and the two halves are
    // joined by a small convolution, which is shallower than an adder and a
    // decoder.
    localparam HALF = SLOTS / 2;

    reg [SLOTS:0] count_low;
    reg [SLOTS:0] count_high;
    reg [SLOTS:0] joined;
    reg [SLOTS:0] total_hot;

    always @(*) begin
        count_low  = {{SLOTS{1'b0}}, 1'b1};
        count_high = {{SLOTS{1'b0}}, 1'b1};
        total_hot  = {(SLOTS+1){1'b0}};
        for (i = 0; i <= SLOTS; i = i + 1) begin
            for (k = 0; k <= SLOTS; k = k + 1) begin
                joined[k] = 1'b0;
                for (m = 0; m <= k; m = m + 1) begin
                    joined[k] = joined[k] | (count_low[m] & count_high[k-m]);
                end
            end
            if (i < SLOTS) begin
                rank_hot[i*SLOTS +: SLOTS] = joined[SLOTS-1:0];
                if (i < HALF) begin
                    if (owned_dst[i]) begin
                        count_low = count_low << 1;
                    end
                end else begin
                    if (owned_dst[i]) begin
                        count_high = count_high << 1;
                    end
                end
            end else begin
                total_hot = joined;
            end
        end
        pop_count = 4'd0;
        for (k = 0; k <= SLOTS; k = k + 1) begin
            pop_count = pop_count | ({4{total_hot[k]}} & k[3:0]);
        end
    end

    // ------------------------------------------------------------------------
    // Writers of the same entry
    // ------------------------------------------------------------------------

    // same_writer[i*SLOTS+j] is set when slot j is an owned destination of
    // the entry that slot i writes
    reg [SLOTS*SLOTS-1:0] same_writer;
    reg [SLOTS-1:0]       last_writer;
    reg [SLOTS-1:0]       chained;
    reg [SLOTS*SLOTS-1:0] prior_hot;
    reg                   closer;
    reg                   nearest;
    reg                   later;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            for (j = 0; j < SLOTS; j = j + 1) begin
                same_writer[i*SLOTS+j] = owned_dst[j]
                    & (dst_entry[j*ENTRY_W +: ENTRY_W] == dst_entry[i*ENTRY_W +: ENTRY_W]);
            end
        end
    end

    // Nearest earlier writer gives the prior tag
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            chained[i] = |(same_writer[i*SLOTS +: SLOTS] & ((1 << i) - 1));
            prior_hot[i*SLOTS +: SLOTS] = {SLOTS{1'b0}};
            for (j = 0; j < i; j = j + 1) begin
                closer  = |(same_writer[i*SLOTS +: SLOTS] & ((1 << i) - (2 << j)));
                nearest = same_writer[i*SLOTS+j] & ~closer;
                prior_hot[i*SLOTS +: SLOTS] = prior_hot[i*SLOTS +: SLOTS]
                    | ({SLOTS{nearest}} & rank_hot[j*SLOTS +: SLOTS]);
            end
        end
    end

    // Last writer updates the map
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            later = |(same_writer[i*SLOTS +: SLOTS] & ~((2 << i) - 1));
            last_writer[i] = owned_dst[i] & ~later;
        end
    end

    // ------------------------------------------------------------------------
    // Map write
    // ------------------------------------------------------------------------

    reg [SLOTS-1:0] take_hot;
    reg             entry_hit;

    always @(*) begin
        for (e = 0; e < ENTRIES; e = e + 1) begin
            map_write[e] = 1'b0;
            take_hot = {SLOTS{1'b0}};
            for (i = 0; i < SLOTS; i = i + 1) begin
                entry_hit = (dst_entry[i*ENTRY_W +: ENTRY_W] == e[ENTRY_W-1:0]);
                map_write[e] = map_write[e] | (owned_dst[i] & entry_hit);
                take_hot = take_hot | ({SLOTS{last_writer[i] & entry_hit}} & rank_hot[i*SLOTS +: SLOTS]);
            end
            map_write_tag[e*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            for (k = 0; k < SLOTS; k = k + 1) begin
                map_write_tag[e*TAG_W +: TAG_W] = map_write_tag[e*TAG_W +: TAG_W]
                    | ({TAG_W{take_hot[k]}} & pop_tag[k*TAG_W +: TAG_W]);
            end
        end
    end

    // ------------------------------------------------------------------------
    // Results
    // ------------------------------------------------------------------------

    reg [SOURCES*TAG_W-1:0] src_tag;
    reg [SLOTS*TAG_W-1:0]   new_tag;
    reg [SLOTS*TAG_W-1:0]   chained_tag;
    reg [SLOTS*TAG_W-1:0]   prior_tag;

    always @(*) begin
        for (s = 0; s < SOURCES; s = s + 1) begin
            src_tag[s*TAG_W +: TAG_W] = {TAG_W{owned_src[s]}} & src_map_tag[s*TAG_W +: TAG_W];
        end
        for (i = 0; i < SLOTS; i = i + 1) begin
            new_tag[i*TAG_W +: TAG_W]     = {TAG_W{1'b0}};
            chained_tag[i*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            for (k = 0; k < SLOTS; k = k + 1) begin
                new_tag[i*TAG_W +: TAG_W] = new_tag[i*TAG_W +: TAG_W]
                    | ({TAG_W{owned_dst[i] & rank_hot[i*SLOTS+k]}} & pop_tag[k*TAG_W +: TAG_W]);
                chained_tag[i*TAG_W +: TAG_W] = chained_tag[i*TAG_W +: TAG_W]
                    | ({TAG_W{prior_hot[i*SLOTS+k]}} & pop_tag[k*TAG_W +: TAG_W]);
            end
            if (!owned_dst[i]) begin
                prior_tag[i*TAG_W +: TAG_W] = {TAG_W{1'b0}};
            end else if (chained[i]) begin
                prior_tag[i*TAG_W +: TAG_W] = chained_tag[i*TAG_W +: TAG_W];
            end else begin
                prior_tag[i*TAG_W +: TAG_W] = dst_map_tag[i*TAG_W +: TAG_W];
            end
        end
    end

    // Held while no group is renamed, because the top reads them only with
    // its own valid
    reg  [SLOTS-1:0]         row_valid_q;
    reg  [SLOTS*ENTRY_W-1:0] row_entry_q;
    wire                     result_clk;

    rat_clock_gate u_result_gate (
        .clk       (clk),
        .enable    (grp_valid | reset),
        .scan_en   (scan_en),
        .gated_clk (result_clk)
    );

    always @(posedge result_clk) begin
        res_src_tag   <= src_tag;
        res_dst_tag   <= new_tag;
        res_prior_tag <= prior_tag;
        row_valid_q   <= owned_dst;
        row_entry_q   <= dst_entry;
        row_number    <= grp_number;
    end

    always @(posedge clk) begin
        if (reset) begin
            row_write <= 1'b0;
        end else begin
            row_write <= grp_valid;
        end
    end

    // ------------------------------------------------------------------------
    // History row
    // ------------------------------------------------------------------------

    // Per slot, from the low end: new tag, prior tag, entry, valid
    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            row_data[i*SLOT_BITS +: SLOT_BITS] = {row_valid_q[i],
                                                  row_entry_q[i*ENTRY_W +: ENTRY_W],
                                                  res_prior_tag[i*TAG_W +: TAG_W],
                                                  res_dst_tag[i*TAG_W +: TAG_W]};
        end
    end

endmodule
