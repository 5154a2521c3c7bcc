// ============================================================================
// rat_ckpt_alloc.v  Checkpoint ring, group pointers and retire
// ============================================================================

module rat_ckpt_alloc (
    clk,
    rst_n,
    scan_en,
    grp_valid,
    grp_number,
    grp_ckpt_valid,
    grp_ckpt_slot,
    grp_ckpt_id,
    rob_retire_valid,
    rob_retire_group,
    youngest_limit,
    commit,
    commit_found,
    commit_tail,
    commit_youngest,
    ring_head,
    ring_tail,
    ring_tail_next,
    oldest_group,
    youngest_group,
    table_group,
    table_slot,
    table_limit,
    table_write,
    capture_valid,
    capture_group,
    capture_first,
    capture_id,
    capture_slot,
    capture_limit,
    set_retire_error
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam SEQ_W   = GROUP_W + 1;
    localparam RING_W  = CKPT_W + 1;
    localparam ENTRIES = 1 << CKPT_W;
    localparam ENTRY_W = GROUP_W + 8;

    localparam [SEQ_W-1:0]  SEQ_ONE  = 1;

    input  wire                        clk;
    input  wire                        rst_n;
    input  wire                        scan_en;
    input  wire                        grp_valid;
    input  wire [GROUP_W-1:0]          grp_number;
    input  wire [1:0]                  grp_ckpt_valid;
    input  wire [7:0]                  grp_ckpt_slot;
    input  wire [2*CKPT_W-1:0]         grp_ckpt_id;
    input  wire                        rob_retire_valid;
    input  wire [GROUP_W-1:0]          rob_retire_group;
    input  wire [3:0]                  youngest_limit;
    input  wire                        commit;
    input  wire                        commit_found;
    input  wire [RING_W-1:0]           commit_tail;
    input  wire [SEQ_W-1:0]            commit_youngest;
    output wire [RING_W-1:0]           ring_head;
    output wire [RING_W-1:0]           ring_tail;
    output wire [RING_W-1:0]           ring_tail_next;
    output wire [SEQ_W-1:0]            oldest_group;
    output wire [SEQ_W-1:0]            youngest_group;
    output wire [ENTRIES*GROUP_W-1:0]  table_group;
    output wire [ENTRIES*4-1:0]        table_slot;
    output wire [ENTRIES*4-1:0]        table_limit;
    output wire [ENTRIES-1:0]          table_write;
    output wire                        capture_valid;
    output wire [GROUP_W-1:0]          capture_group;
    output wire                        capture_first;
    output wire [CKPT_W-1:0]           capture_id;
    output wire [3:0]                  capture_slot;
    output wire [3:0]                  capture_limit;
    output wire                        set_retire_error;

    // ------------------------------------------------------------------------
    // Launch capture
    // ------------------------------------------------------------------------

    // Every launched group is recorded, including those that a flush at the
    // same time keeps from dispatch, because the slices have renamed them.
    reg                 capture_valid_q;
    reg [GROUP_W-1:0]   capture_group_q;
    reg [1:0]           capture_ckpt_q;
    reg [7:0]           capture_slot_q;
    reg [2*CKPT_W-1:0]  capture_id_q;

    wire capture_clk;

    rat_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (grp_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    always @(posedge capture_clk) begin
        capture_group_q <= grp_number;
        capture_ckpt_q  <= grp_ckpt_valid;
        capture_slot_q  <= grp_ckpt_slot;
        capture_id_q    <= grp_ckpt_id;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid_q <= 1'b0;
        end else begin
            capture_valid_q <= grp_valid;
        end
    end

    // ------------------------------------------------------------------------
    // Checkpoint table
    // ------------------------------------------------------------------------

    wire              first_live   = capture_valid_q & capture_ckpt_q[0];
    wire              second_live  = capture_valid_q & capture_ckpt_q[1];
    wire [CKPT_W-1:0] first_id     = capture_id_q[CKPT_W-1:0];
    wire [CKPT_W-1:0] second_id    = capture_id_q[2*CKPT_W-1:CKPT_W];
    wire [3:0]        first_slot   = capture_slot_q[3:0];
    wire [3:0]        second_slot  = capture_slot_q[7:4];

    // Each entry also stores the upper bound of the first walk step that
    // starts from it. That is its own slot, or, for a checkpoint at slot 0,
    // the limit of the group before it, which cannot change while this
    // checkpoint lives. Storing it keeps a table lookup out of the choice.
    // The second checkpoint of a group never sits at slot 0.
    wire [3:0] first_limit = (first_slot == 4'd0) ? youngest_limit : first_slot;

    wire [ENTRY_W-1:0] first_data  = {capture_group_q, first_slot, first_limit};
    wire [ENTRY_W-1:0] second_data = {capture_group_q, second_slot, second_slot};

    // Two checkpoints of a group have consecutive numbers, so one is even
    // and one is odd, and each entry needs a single write source.
    wire [ENTRY_W-1:0] even_data = first_id[0] ? second_data : first_data;
    wire [ENTRY_W-1:0] odd_data  = first_id[0] ? first_data : second_data;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            localparam [CKPT_W-1:0] ID = entry;

            reg [ENTRY_W-1:0] entry_q;

            wire entry_clk;

            assign table_write[entry] = (first_live & (first_id == ID)) | (second_live & (second_id == ID));

            rat_clock_gate u_entry_gate (
                .clk       (clk),
                .enable    (table_write[entry] | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (entry_clk)
            );

            if (entry % 2 == 0) begin : g_even
                always @(posedge entry_clk) begin
                    entry_q <= even_data;
                end
            end else begin : g_odd
                always @(posedge entry_clk) begin
                    entry_q <= odd_data;
                end
            end

            assign table_group[GROUP_W*entry +: GROUP_W] = entry_q[ENTRY_W-1:8];
            assign table_slot[4*entry +: 4]              = entry_q[7:4];
            assign table_limit[4*entry +: 4]             = entry_q[3:0];
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Retire
    // ------------------------------------------------------------------------

    // A retire is registered, then compared with every table entry, and
    // applied to the pointers in the third cycle. The compare does not
    // depend on the head, so retires can follow each other every cycle. An
    // entry written in the compare cycle belongs to a group launched just
    // now, which cannot be retiring, and its stale number must not match.
    reg                 retire_valid_q;
    reg [GROUP_W-1:0]   retire_group_q;
    reg                 apply_valid_q;
    reg [GROUP_W-1:0]   apply_group_q;
    reg [ENTRIES-1:0]   apply_match_q;
    reg                 retire_error_q;
    reg [SEQ_W-1:0]     oldest_q;
    reg [SEQ_W-1:0]     youngest_q;

    wire retire_clk;
    wire apply_clk;

    rat_clock_gate u_retire_gate (
        .clk       (clk),
        .enable    (rob_retire_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (retire_clk)
    );

    always @(posedge retire_clk) begin
        retire_group_q <= rob_retire_group;
    end

    wire [ENTRIES-1:0] match_next;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_match
            assign match_next[entry] = ~table_write[entry] & (table_group[GROUP_W*entry +: GROUP_W] == retire_group_q);
        end
    endgenerate

    rat_clock_gate u_apply_gate (
        .clk       (clk),
        .enable    (retire_valid_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (apply_clk)
    );

    always @(posedge apply_clk) begin
        apply_group_q <= retire_group_q;
        apply_match_q <= match_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            retire_valid_q <= 1'b0;
            apply_valid_q  <= 1'b0;
        end else begin
            retire_valid_q <= rob_retire_valid;
            apply_valid_q  <= retire_valid_q;
        end
    end

    // Groups count as allocated here from their launch. Checkpoints are
    // freed without the test for an empty set of groups, because with no
    // group live the ring is empty too.
    wire [SEQ_W-1:0] groups_live  = youngest_q + SEQ_ONE - oldest_q;
    wire             apply_oldest = apply_valid_q & (apply_group_q == oldest_q[GROUP_W-1:0]);
    wire             retire_ok    = apply_oldest & (groups_live != {SEQ_W{1'b0}});

    always @(posedge clk) begin
        if (!rst_n) begin
            retire_error_q <= 1'b0;
        end else begin
            retire_error_q <= apply_valid_q & ~retire_ok;
        end
    end

    // ------------------------------------------------------------------------
    // Ring pointers
    // ------------------------------------------------------------------------

    // The head is kept both as a number and as a one-hot position, so that
    // the entries at the head are picked without a decoder.
    reg [RING_W-1:0]  head_q;
    reg [ENTRIES-1:0] head_onehot_q;
    reg [RING_W-1:0]  tail_q;

    wire [1:0]        capture_count = {1'b0, first_live} + {1'b0, second_live};
    wire [RING_W-1:0] tail_launch   = tail_q + {{(RING_W-2){1'b0}}, capture_count};

    // A retire of the flushing group next to its flush can free the chosen
    // checkpoint while the flush cuts the ring back to it. The count then
    // goes negative for one cycle, and the head is set to the tail, which
    // leaves the ring empty as both requests intend.
    wire [RING_W-1:0] ring_count    = tail_q - head_q;
    wire              ring_negative = ring_count[RING_W-1] & (|ring_count[RING_W-2:0]);
    wire              ring_one      = ~ring_negative & (ring_count != {RING_W{1'b0}});
    wire              ring_two      = ~ring_negative & (ring_count[RING_W-1] | (ring_count[RING_W-2:1] != {(RING_W-2){1'b0}}));

    wire [ENTRIES-1:0] second_onehot = {head_onehot_q[ENTRIES-2:0], head_onehot_q[ENTRIES-1]};

    wire free_first  = apply_oldest & ring_one & (|(apply_match_q & head_onehot_q));
    wire free_second = free_first & ring_two & (|(apply_match_q & second_onehot));

    wire [1:0] free_count = {1'b0, free_first} + {1'b0, free_second};

    wire [ENTRIES-1:0] tail_onehot  = {{(ENTRIES-1){1'b0}}, 1'b1} << tail_q[CKPT_W-1:0];
    wire [ENTRIES-1:0] third_onehot = {head_onehot_q[ENTRIES-3:0], head_onehot_q[ENTRIES-1:ENTRIES-2]};

    // The head moves only when a retire is applied or the ring is cut
    wire head_clk;

    rat_clock_gate u_head_gate (
        .clk       (clk),
        .enable    (apply_valid_q | ring_negative | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (head_clk)
    );

    always @(posedge head_clk) begin
        if (!rst_n) begin
            head_q        <= {RING_W{1'b0}};
            head_onehot_q <= {{(ENTRIES-1){1'b0}}, 1'b1};
        end else if (ring_negative) begin
            head_q        <= tail_q;
            head_onehot_q <= tail_onehot;
        end else begin
            head_q        <= head_q + {{(RING_W-2){1'b0}}, free_count};
            head_onehot_q <= free_second ? third_onehot : (free_first ? second_onehot : head_onehot_q);
        end
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            tail_q <= {RING_W{1'b0}};
        end else if (commit & commit_found) begin
            tail_q <= commit_tail;
        end else begin
            tail_q <= tail_launch;
        end
    end

    // ------------------------------------------------------------------------
    // Group pointers
    // ------------------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            oldest_q <= {SEQ_W{1'b0}};
        end else if (retire_ok) begin
            oldest_q <= oldest_q + SEQ_ONE;
        end
    end

    // Reset leaves the youngest one behind the oldest, with no group live
    always @(posedge clk) begin
        if (!rst_n) begin
            youngest_q <= {SEQ_W{1'b1}};
        end else if (commit) begin
            youngest_q <= commit_youngest;
        end else if (capture_valid_q) begin
            youngest_q <= youngest_q + SEQ_ONE;
        end
    end

    assign ring_head        = head_q;
    assign ring_tail        = tail_q;
    assign ring_tail_next   = tail_launch;
    assign oldest_group     = oldest_q;
    assign youngest_group   = youngest_q;
    assign capture_valid    = capture_valid_q;
    assign capture_group    = capture_group_q;
    assign capture_first    = first_live;
    assign capture_id       = first_id;
    assign capture_slot     = first_slot;
    assign capture_limit    = first_limit;
    assign set_retire_error = retire_error_q;

endmodule
