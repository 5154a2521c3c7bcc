// ============================================================================
// rat_ckpt_capture.v  Map and head leading each checkpointed slot
// ============================================================================

module rat_ckpt_capture (
    clk,
    reset,
    scan_en,
    grp_valid,
    grp_ckpt_valid,
    grp_ckpt_slot,
    grp_ckpt_id,
    owned_dst,
    dst_entry,
    rank_hot,
    pop_tag,
    map_state,
    head,
    cap_valid,
    cap_row,
    cap_data
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam ENTRY_W   = LREG_W - 3;
    localparam ENTRIES   = 1 << ENTRY_W;
    localparam CKPT_BITS = ENTRIES * TAG_W + COUNT_W;
    localparam ROW_W     = CKPT_W - 1;

    localparam [COUNT_W-1:0] RING_SIZE = PREGS_PER_SLICE;

    input  wire                     clk;
    input  wire                     reset;
    input  wire                     scan_en;
    input  wire                     grp_valid;
    input  wire [1:0]               grp_ckpt_valid;
    input  wire [7:0]               grp_ckpt_slot;
    input  wire [2*CKPT_W-1:0]      grp_ckpt_id;
    input  wire [SLOTS-1:0]         owned_dst;
    input  wire [SLOTS*ENTRY_W-1:0] dst_entry;
    input  wire [SLOTS*SLOTS-1:0]   rank_hot;
    input  wire [SLOTS*TAG_W-1:0]   pop_tag;
    input  wire [ENTRIES*TAG_W-1:0] map_state;
    input  wire [COUNT_W-1:0]       head;
    output reg  [1:0]               cap_valid;
    output wire [2*ROW_W-1:0]       cap_row;
    output wire [2*CKPT_BITS-1:0]   cap_data;

    integer b;
    integer i;
    integer k;
    integer e;
    integer t;

    function automatic [COUNT_W-1:0] ring_advance;
        input [COUNT_W-1:0] pointer;
        input [3:0]         step;
        reg   [COUNT_W-1:0] sum;
        reg   [TAG_W-1:0]   over;
        begin
            sum  = {1'b0, pointer[TAG_W-1:0]} + {{(COUNT_W-4){1'b0}}, step};
            over = sum[TAG_W-1:0] - RING_SIZE[TAG_W-1:0];
            if (sum >= RING_SIZE) begin
                ring_advance = {~pointer[TAG_W], over};
            end else begin
                ring_advance = {pointer[TAG_W], sum[TAG_W-1:0]};
            end
        end
    endfunction

    // ------------------------------------------------------------------------
    // Bank of each checkpoint
    // ------------------------------------------------------------------------

    // Checkpoint numbers alternate banks, so the two of one group never meet
    reg [1:0]         bank_take;
    reg [7:0]         bank_slot;
    reg [2*ROW_W-1:0] bank_row;
    reg               pick_first;
    reg               pick_second;

    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            pick_first  = grp_ckpt_valid[0] & (grp_ckpt_id[0] == b[0]);
            pick_second = grp_ckpt_valid[1] & (grp_ckpt_id[CKPT_W] == b[0]);
            bank_take[b] = grp_valid & (pick_first | pick_second);
            if (pick_first) begin
                bank_slot[b*4 +: 4]        = grp_ckpt_slot[3:0];
                bank_row[b*ROW_W +: ROW_W] = grp_ckpt_id[CKPT_W-1:1];
            end else begin
                bank_slot[b*4 +: 4]        = grp_ckpt_slot[7:4];
                bank_row[b*ROW_W +: ROW_W] = grp_ckpt_id[2*CKPT_W-1:CKPT_W+1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Snapshot before the checkpointed slot
    // ------------------------------------------------------------------------

    reg [SLOTS*ENTRIES-1:0] entry_hot;
    reg [SLOTS-1:0]         leading;
    reg [SLOTS-1:0]         leading_hot;
    reg [3:0]               leading_count;
    reg [SLOTS-1:0]         writers;
    reg                     last;
    reg [SLOTS-1:0]         take_hot;
    reg [SLOTS-1:0]         tag_column;
    reg [TAG_W-1:0]         taken_tag;
    reg [2*CKPT_BITS-1:0]   snapshot;

    always @(*) begin
        for (i = 0; i < SLOTS; i = i + 1) begin
            for (e = 0; e < ENTRIES; e = e + 1) begin
                entry_hot[i*ENTRIES+e] = (dst_entry[i*ENTRY_W +: ENTRY_W] == e[ENTRY_W-1:0]);
            end
        end
    end

    // The head before the slot moves by that slot's rank
    always @(*) begin
        for (b = 0; b < 2; b = b + 1) begin
            leading_hot = {SLOTS{1'b0}};
            for (i = 0; i < SLOTS; i = i + 1) begin
                leading[i] = owned_dst[i] & (i[3:0] < bank_slot[b*4 +: 4]);
                leading_hot = leading_hot | ({SLOTS{bank_slot[b*4 +: 4] == i[3:0]}} & rank_hot[i*SLOTS +: SLOTS]);
            end
            leading_count = 4'd0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                leading_count = leading_count | ({4{leading_hot[k]}} & k[3:0]);
            end
            for (e = 0; e < ENTRIES; e = e + 1) begin
                for (i = 0; i < SLOTS; i = i + 1) begin
                    writers[i] = leading[i] & entry_hot[i*ENTRIES+e];
                end
                take_hot = {SLOTS{1'b0}};
                for (i = 0; i < SLOTS; i = i + 1) begin
                    last = writers[i] & ~|(writers & ~((2 << i) - 1));
                    take_hot = take_hot | ({SLOTS{last}} & rank_hot[i*SLOTS +: SLOTS]);
                end
                for (t = 0; t < TAG_W; t = t + 1) begin
                    for (k = 0; k < SLOTS; k = k + 1) begin
                        tag_column[k] = pop_tag[k*TAG_W+t];
                    end
                    taken_tag[t] = |(take_hot & tag_column);
                end
                if (|writers) begin
                    snapshot[b*CKPT_BITS+e*TAG_W +: TAG_W] = taken_tag;
                end else begin
                    snapshot[b*CKPT_BITS+e*TAG_W +: TAG_W] = map_state[e*TAG_W +: TAG_W];
                end
            end
            snapshot[b*CKPT_BITS+ENTRIES*TAG_W +: COUNT_W] = ring_advance(head, leading_count);
        end
    end

    // ------------------------------------------------------------------------
    // Capture registers
    // ------------------------------------------------------------------------

    // They drive the SRAM pins, so the write happens at the next edge
    reg  [ROW_W-1:0]     bank0_row_q;
    reg  [CKPT_BITS-1:0] bank0_data_q;
    reg  [ROW_W-1:0]     bank1_row_q;
    reg  [CKPT_BITS-1:0] bank1_data_q;
    wire                 bank0_clk;
    wire                 bank1_clk;

    assign cap_row  = {bank1_row_q, bank0_row_q};
    assign cap_data = {bank1_data_q, bank0_data_q};

    always @(posedge clk) begin
        if (reset) begin
            cap_valid <= 2'b00;
        end else begin
            cap_valid <= bank_take;
        end
    end

    rat_clock_gate u_bank0_gate (
        .clk       (clk),
        .enable    (bank_take[0] | reset),
        .scan_en   (scan_en),
        .gated_clk (bank0_clk)
    );

    always @(posedge bank0_clk) begin
        bank0_row_q  <= bank_row[0 +: ROW_W];
        bank0_data_q <= snapshot[0 +: CKPT_BITS];
    end

    rat_clock_gate u_bank1_gate (
        .clk       (clk),
        .enable    (bank_take[1] | reset),
        .scan_en   (scan_en),
        .gated_clk (bank1_clk)
    );

    always @(posedge bank1_clk) begin
        bank1_row_q  <= bank_row[ROW_W +: ROW_W];
        bank1_data_q <= snapshot[CKPT_BITS +: CKPT_BITS];
    end

endmodule
