// ============================================================================
// rat_group_in.v  Decode capture, allocation and stall decision
// ============================================================================

module rat_group_in (
    clk,
    rst_n,
    scan_en,
    dec_valid,
    dec_ready,
    dec_op_valid,
    dec_src_num,
    dec_src_valid,
    dec_dst_num,
    dec_dst_valid,
    dec_branch,
    grp_valid,
    grp_number,
    grp_op_valid,
    grp_src_num,
    grp_src_valid,
    grp_dst_num,
    grp_dst_valid,
    grp_ckpt_valid,
    grp_ckpt_slot,
    grp_ckpt_id,
    restore_active,
    ring_head,
    ring_tail,
    oldest_group,
    youngest_group,
    credit_return,
    free_count,
    set_branch_error,
    event_stall
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam SEQ_W    = GROUP_W + 1;
    localparam RING_W   = CKPT_W + 1;
    localparam CREDIT_W = $clog2(DSP_CREDITS + 1);

    localparam [SEQ_W-1:0]    SEQ_ONE        = 1;
    localparam [SEQ_W-1:0]    GROUP_ROOM_ONE = 1 << GROUP_W;
    localparam [SEQ_W-1:0]    GROUP_ROOM_TWO = (1 << GROUP_W) - 1;
    localparam [RING_W-1:0]   CKPT_ROOM_ONE  = (1 << CKPT_W) - 1;
    localparam [RING_W-1:0]   CKPT_ROOM_TWO  = (1 << CKPT_W) - 3;
    localparam [CREDIT_W-1:0] CREDIT_RESET   = DSP_CREDITS;
    localparam [COUNT_W-1:0]  GROUP_TAGS     = SLOTS;

    input  wire                       clk;
    input  wire                       rst_n;
    input  wire                       scan_en;
    input  wire                       dec_valid;
    output wire                       dec_ready;
    input  wire [SLOTS-1:0]           dec_op_valid;
    input  wire [SOURCES*LREG_W-1:0]  dec_src_num;
    input  wire [SOURCES-1:0]         dec_src_valid;
    input  wire [SLOTS*LREG_W-1:0]    dec_dst_num;
    input  wire [SLOTS-1:0]           dec_dst_valid;
    input  wire [SLOTS-1:0]           dec_branch;
    output wire                       grp_valid;
    output wire [GROUP_W-1:0]         grp_number;
    output wire [SLOTS-1:0]           grp_op_valid;
    output wire [SOURCES*LREG_W-1:0]  grp_src_num;
    output wire [SOURCES-1:0]         grp_src_valid;
    output wire [SLOTS*LREG_W-1:0]    grp_dst_num;
    output wire [SLOTS-1:0]           grp_dst_valid;
    output wire [1:0]                 grp_ckpt_valid;
    output wire [7:0]                 grp_ckpt_slot;
    output wire [2*CKPT_W-1:0]        grp_ckpt_id;
    input  wire                       restore_active;
    input  wire [RING_W-1:0]          ring_head;
    input  wire [RING_W-1:0]          ring_tail;
    input  wire [SEQ_W-1:0]           oldest_group;
    input  wire [SEQ_W-1:0]           youngest_group;
    input  wire                       credit_return;
    input  wire [8*COUNT_W-1:0]       free_count;
    output wire                       set_branch_error;
    output wire                       event_stall;

    // ------------------------------------------------------------------------
    // South and slice state at the north
    // ------------------------------------------------------------------------

    // Every signal that comes up the die is registered on arrival, so that
    // the wire has its cycle to itself. The stall decision is conservative
    // for the extra cycle.
    reg                   restore_north_q;
    reg                   credit_north_q;
    reg [RING_W-1:0]      head_north_q;
    reg [RING_W-1:0]      tail_north_q;
    reg [SEQ_W-1:0]       oldest_north_q;
    reg [SEQ_W-1:0]       youngest_north_q;
    reg [8*COUNT_W-1:0]   free_north_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            restore_north_q <= 1'b0;
            credit_north_q  <= 1'b0;
        end else begin
            restore_north_q <= restore_active;
            credit_north_q  <= credit_return;
        end
    end

    always @(posedge clk) begin
        head_north_q     <= ring_head;
        tail_north_q     <= ring_tail;
        oldest_north_q   <= oldest_group;
        youngest_north_q <= youngest_group;
        free_north_q     <= free_count;
    end

    // ------------------------------------------------------------------------
    // D0, decode capture
    // ------------------------------------------------------------------------

    reg dec_ready_q;

    // A transfer that completes while the north holds a restore is dropped
    wire accept = dec_valid & dec_ready_q & ~restore_north_q;

    reg                      d0_valid_q;
    reg [SLOTS-1:0]          d0_op_valid_q;
    reg [SOURCES*LREG_W-1:0] d0_src_num_q;
    reg [SOURCES-1:0]        d0_src_valid_q;
    reg [SLOTS*LREG_W-1:0]   d0_dst_num_q;
    reg [SLOTS-1:0]          d0_dst_valid_q;
    reg [SLOTS-1:0]          d0_branch_q;

    wire d0_clk;

    rat_clock_gate u_d0_gate (
        .clk       (clk),
        .enable    (accept | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (d0_clk)
    );

    always @(posedge d0_clk) begin
        d0_op_valid_q  <= dec_op_valid;
        d0_src_num_q   <= dec_src_num;
        d0_src_valid_q <= dec_src_valid;
        d0_dst_num_q   <= dec_dst_num;
        d0_dst_valid_q <= dec_dst_valid;
        d0_branch_q    <= dec_branch;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            d0_valid_q <= 1'b0;
        end else begin
            d0_valid_q <= accept;
        end
    end

    // ------------------------------------------------------------------------
    // Checkpoint slots
    // ------------------------------------------------------------------------

    function automatic [SLOTS-1:0] lowest;
        input [SLOTS-1:0] bits;
        integer k;
        reg     seen;
        begin
            lowest = {SLOTS{1'b0}};
            seen   = 1'b0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                lowest[k] = bits[k] & ~seen;
                seen      = seen | bits[k];
            end
        end
    endfunction

    function automatic [3:0] slot_of;
        input [SLOTS-1:0] onehot;
        integer k;
        begin
            slot_of = 4'd0;
            for (k = 0; k < SLOTS; k = k + 1) begin
                if (onehot[k]) begin
                    slot_of = slot_of | k[3:0];
                end
            end
        end
    endfunction

    // The first two branches in slot order get checkpoints
    wire [SLOTS-1:0] branch_live   = d0_branch_q & d0_op_valid_q;
    wire [SLOTS-1:0] branch_first  = lowest(branch_live);
    wire [SLOTS-1:0] branch_rest   = branch_live & ~branch_first;
    wire [SLOTS-1:0] branch_second = lowest(branch_rest);
    wire             branch_extra  = |(branch_rest & ~branch_second);

    wire [1:0]        ckpt_take  = {|branch_second, |branch_first};
    wire [1:0]        ckpt_count = {1'b0, ckpt_take[0]} + {1'b0, ckpt_take[1]};
    wire [7:0]        ckpt_slot  = {slot_of(branch_second), slot_of(branch_first)};

    // ------------------------------------------------------------------------
    // Group and checkpoint numbers
    // ------------------------------------------------------------------------

    // A move from D0 to D1 allocates. While a restore runs the pointers are
    // taken from the south, which undoes what D1 took and the flush cut.
    wire move = d0_valid_q & ~restore_north_q;

    reg [SEQ_W-1:0]  next_group_q;
    reg [RING_W-1:0] ckpt_tail_q;

    wire [CKPT_W-1:0] ckpt_first_id  = ckpt_tail_q[CKPT_W-1:0];
    wire [CKPT_W-1:0] ckpt_second_id = ckpt_first_id + 1'b1;

    always @(posedge clk) begin
        if (!rst_n) begin
            next_group_q <= {SEQ_W{1'b0}};
            ckpt_tail_q  <= {RING_W{1'b0}};
        end else if (restore_north_q) begin
            next_group_q <= youngest_north_q + SEQ_ONE;
            ckpt_tail_q  <= tail_north_q;
        end else if (move) begin
            next_group_q <= next_group_q + SEQ_ONE;
            ckpt_tail_q  <= ckpt_tail_q + {{(RING_W-2){1'b0}}, ckpt_count};
        end
    end

    // ------------------------------------------------------------------------
    // D1, broadcast registers
    // ------------------------------------------------------------------------

    reg                      d1_valid_q;
    reg [GROUP_W-1:0]        d1_number_q;
    reg [SLOTS-1:0]          d1_op_valid_q;
    reg [SOURCES*LREG_W-1:0] d1_src_num_q;
    reg [SOURCES-1:0]        d1_src_valid_q;
    reg [SLOTS*LREG_W-1:0]   d1_dst_num_q;
    reg [SLOTS-1:0]          d1_dst_valid_q;
    reg [1:0]                d1_ckpt_valid_q;
    reg [7:0]                d1_ckpt_slot_q;
    reg [2*CKPT_W-1:0]       d1_ckpt_id_q;
    reg                      d1_branch_extra_q;

    wire d1_clk;

    rat_clock_gate u_d1_gate (
        .clk       (clk),
        .enable    (move | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (d1_clk)
    );

    always @(posedge d1_clk) begin
        d1_number_q       <= next_group_q[GROUP_W-1:0];
        d1_op_valid_q     <= d0_op_valid_q;
        d1_src_num_q      <= d0_src_num_q;
        d1_src_valid_q    <= d0_src_valid_q;
        d1_dst_num_q      <= d0_dst_num_q;
        d1_dst_valid_q    <= d0_dst_valid_q;
        d1_ckpt_valid_q   <= ckpt_take;
        d1_ckpt_slot_q    <= ckpt_slot;
        d1_ckpt_id_q      <= {ckpt_second_id, ckpt_first_id};
        d1_branch_extra_q <= branch_extra;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            d1_valid_q <= 1'b0;
        end else begin
            d1_valid_q <= move;
        end
    end

    // The flush reaches the north one edge after acceptance, when D1 may
    // already hold a group that must not launch. Only the valid is gated.
    wire launch = d1_valid_q & ~restore_north_q;

    assign grp_valid      = launch;
    assign grp_number     = d1_number_q;
    assign grp_op_valid   = d1_op_valid_q;
    assign grp_src_num    = d1_src_num_q;
    assign grp_src_valid  = d1_src_valid_q;
    assign grp_dst_num    = d1_dst_num_q;
    assign grp_dst_valid  = d1_dst_valid_q;
    assign grp_ckpt_valid = d1_ckpt_valid_q;
    assign grp_ckpt_slot  = d1_ckpt_slot_q;
    assign grp_ckpt_id    = d1_ckpt_id_q;

    // ------------------------------------------------------------------------
    // Accept history and dispatch credits
    // ------------------------------------------------------------------------

    // Bit k of the history is the accept of k + 1 edges ago, of which the
    // first two are the valids of D0 and D1. When a restore reaches the
    // north, its six bits are exactly the groups that will never be
    // presented, and their credits are returned here.
    reg [3:0]          launched_q;
    reg [2:0]          window_q;
    reg [CREDIT_W-1:0] credits_q;

    wire [5:0] history = {launched_q, d1_valid_q, d0_valid_q};

    function automatic [2:0] ones;
        input [5:0] bits;
        integer k;
        begin
            ones = 3'd0;
            for (k = 0; k < 6; k = k + 1) begin
                ones = ones + {2'd0, bits[k]};
            end
        end
    endfunction

    wire [5:0]          history_next = restore_north_q ? 6'd0 : {history[4:0], accept};
    wire [2:0]          discarded    = restore_north_q ? ones(history) : 3'd0;
    wire [CREDIT_W-1:0] credits_back = credits_q + {{(CREDIT_W-1){1'b0}}, credit_north_q};
    wire [CREDIT_W-1:0] credits_next = credits_back + {{(CREDIT_W-3){1'b0}}, discarded} - {{(CREDIT_W-1){1'b0}}, accept};

    always @(posedge clk) begin
        if (!rst_n) begin
            launched_q <= 4'd0;
            window_q   <= 3'd0;
            credits_q  <= CREDIT_RESET;
        end else begin
            launched_q <= history_next[5:2];
            window_q   <= ones({1'b0, history_next[4:0]});
            credits_q  <= credits_next;
        end
    end

    // ------------------------------------------------------------------------
    // Stall decision
    // ------------------------------------------------------------------------

    // Room is checked for one more group, or for two when a transfer is
    // completing at this edge. Groups in D0 and D1 are counted as taking two
    // checkpoints and, until a slice's free count shows them, ten tags.
    wire credit_room_one = credits_back != {CREDIT_W{1'b0}};
    wire credit_room_two = credits_back > {{(CREDIT_W-1){1'b0}}, 1'b1};

    wire [SEQ_W-1:0] groups_used    = next_group_q - oldest_north_q + {{(SEQ_W-1){1'b0}}, d0_valid_q};
    wire             group_room_one = groups_used < GROUP_ROOM_ONE;
    wire             group_room_two = groups_used < GROUP_ROOM_TWO;

    wire [RING_W-1:0] ckpts_used    = ckpt_tail_q - head_north_q + {{(RING_W-2){1'b0}}, d0_valid_q, 1'b0};
    wire              ckpt_room_one = ckpts_used < CKPT_ROOM_ONE;
    wire              ckpt_room_two = ckpts_used < CKPT_ROOM_TWO;

    // Groups of the last five accepts, which no free count shows yet
    wire [2:0]         window       = window_q + 3'd1;
    wire [COUNT_W-1:0] tags_one     = GROUP_TAGS * {{(COUNT_W-3){1'b0}}, window};
    wire [COUNT_W-1:0] tags_two     = tags_one + GROUP_TAGS;
    wire [7:0]         tag_room_one;
    wire [7:0]         tag_room_two;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : g_slice
            wire [COUNT_W-1:0] free = free_north_q[COUNT_W*slice +: COUNT_W];

            assign tag_room_one[slice] = free >= tags_one;
            assign tag_room_two[slice] = free >= tags_two;
        end
    endgenerate

    wire room_one = credit_room_one & group_room_one & ckpt_room_one & (&tag_room_one);
    wire room_two = credit_room_two & group_room_two & ckpt_room_two & (&tag_room_two);

    always @(posedge clk) begin
        if (!rst_n) begin
            dec_ready_q <= 1'b0;
        end else begin
            dec_ready_q <= ~restore_north_q & (accept ? room_two : room_one);
        end
    end

    assign dec_ready = dec_ready_q;

    // ------------------------------------------------------------------------
    // Events
    // ------------------------------------------------------------------------

    reg stall_q;
    reg branch_error_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            stall_q        <= 1'b0;
            branch_error_q <= 1'b0;
        end else begin
            stall_q        <= dec_valid & ~dec_ready_q;
            branch_error_q <= launch & d1_branch_extra_q;
        end
    end

    assign event_stall      = stall_q;
    assign set_branch_error = branch_error_q;

endmodule
