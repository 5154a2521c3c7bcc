// ============================================================================
// rat_flush_ctl.v  Flush acceptance, checkpoint choice and walk
// ============================================================================

module rat_flush_ctl (
    clk,
    rst_n,
    scan_en,
    rob_flush_valid,
    rob_flush_ready,
    rob_flush_group,
    rob_flush_slot,
    rob_flush_keep,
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
    commit,
    commit_found,
    commit_tail,
    commit_youngest,
    youngest_limit,
    flush_accept,
    flush_kill,
    restore_active,
    rsr_valid,
    rsr_load,
    rsr_ckpt_id,
    rsr_flush_slot,
    rsr_flush_keep,
    walk_valid,
    walk_group,
    walk_limit,
    walk_stop,
    event_flush,
    event_walk,
    restoring
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam SEQ_W   = GROUP_W + 1;
    localparam RING_W  = CKPT_W + 1;
    localparam ENTRIES = 1 << CKPT_W;
    localparam GROUPS  = 1 << GROUP_W;
    localparam ENTRY_W = GROUP_W + 8;

    localparam [GROUP_W-1:0] GROUP_ONE  = 1;
    localparam [3:0]         FULL_LIMIT = SLOTS;

    input  wire                        clk;
    input  wire                        rst_n;
    input  wire                        scan_en;
    input  wire                        rob_flush_valid;
    output wire                        rob_flush_ready;
    input  wire [GROUP_W-1:0]          rob_flush_group;
    input  wire [3:0]                  rob_flush_slot;
    input  wire                        rob_flush_keep;
    input  wire [RING_W-1:0]           ring_head;
    input  wire [RING_W-1:0]           ring_tail;
    input  wire [RING_W-1:0]           ring_tail_next;
    input  wire [SEQ_W-1:0]            oldest_group;
    input  wire [GROUP_W-1:0]          youngest_group;
    input  wire [ENTRIES*GROUP_W-1:0]  table_group;
    input  wire [ENTRIES*4-1:0]        table_slot;
    input  wire [ENTRIES*4-1:0]        table_limit;
    input  wire [ENTRIES-1:0]          table_write;
    input  wire                        capture_valid;
    input  wire [GROUP_W-1:0]          capture_group;
    input  wire                        capture_first;
    input  wire [CKPT_W-1:0]           capture_id;
    input  wire [3:0]                  capture_slot;
    input  wire [3:0]                  capture_limit;
    output wire                        commit;
    output wire                        commit_found;
    output wire [RING_W-1:0]           commit_tail;
    output wire [SEQ_W-1:0]            commit_youngest;
    output wire [3:0]                  youngest_limit;
    output wire                        flush_accept;
    output wire                        flush_kill;
    output wire                        restore_active;
    output wire                        rsr_valid;
    output wire                        rsr_load;
    output wire [CKPT_W-1:0]           rsr_ckpt_id;
    output wire [3:0]                  rsr_flush_slot;
    output wire                        rsr_flush_keep;
    output wire                        walk_valid;
    output wire [GROUP_W-1:0]          walk_group;
    output wire [3:0]                  walk_limit;
    output wire                        walk_stop;
    output wire                        event_flush;
    output wire                        event_walk;
    output wire                        restoring;

    // ------------------------------------------------------------------------
    // Acceptance
    // ------------------------------------------------------------------------

    reg               flush_ready_q;
    reg [GROUP_W-1:0] flush_group_q;
    reg [3:0]         flush_slot_q;
    reg               flush_keep_q;
    reg [SEQ_W-1:0]   reference_q;

    wire accept = rob_flush_valid & flush_ready_q;

    wire flush_clk;

    rat_clock_gate u_flush_gate (
        .clk       (clk),
        .enable    (accept | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (flush_clk)
    );

    // Ages count from the oldest group as it stands at acceptance. Any group
    // no younger than every live one would do, and a retire at or after the
    // acceptance edge does not move this one.
    always @(posedge flush_clk) begin
        flush_group_q <= rob_flush_group;
        flush_slot_q  <= rob_flush_slot;
        flush_keep_q  <= rob_flush_keep;
        reference_q   <= oldest_group;
    end

    // First slot that the flush removes. It sets both the checkpoint choice
    // and the new slot limit of the flushing group, so that the keep flush
    // of the late change only has to add its bit here.
    wire [3:0] flush_bound = flush_slot_q;

    reg compare_q;
    reg choose_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            compare_q <= 1'b0;
            choose_q  <= 1'b0;
        end else begin
            compare_q <= accept;
            choose_q  <= compare_q;
        end
    end

    // ------------------------------------------------------------------------
    // Ring compare, cycle after acceptance
    // ------------------------------------------------------------------------

    // Entries from the head up to the tail after this edge's launch write
    wire [ENTRIES-1:0] from_head = {ENTRIES{1'b1}} << ring_head[CKPT_W-1:0];
    wire [ENTRIES-1:0] to_tail   = ~({ENTRIES{1'b1}} << ring_tail_next[CKPT_W-1:0]);
    wire               wrapped   = ring_head[CKPT_W] ^ ring_tail_next[CKPT_W];
    wire [ENTRIES-1:0] in_range  = wrapped ? (from_head | to_tail) : (from_head & to_tail);

    // Groups older than the flushing one lie from the reference up to it,
    // around the end of the numbers when the flushing group is below it.
    wire [GROUP_W-1:0] reference   = reference_q[GROUP_W-1:0];
    wire               flush_wraps = flush_group_q < reference;
    wire [GROUP_W-1:0] flush_next  = flush_group_q + GROUP_ONE;

    // Entries written at this edge belong to groups launched after the
    // flushing group was presented, so they are younger. Only the first of
    // them can be chosen, and its figures come from the capture. The same
    // figures serve the capture of the next edge in the choice.
    wire capture_stop  = (capture_slot == 4'd0) ? (capture_group == flush_next) : (capture_group == flush_group_q);
    wire capture_exact = (capture_group == flush_group_q) & (capture_slot == flush_bound);

    wire [ENTRIES-1:0] after;
    wire [ENTRIES-1:0] stop_next;
    wire [ENTRIES-1:0] exact_next;

    genvar entry;
    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_compare
            wire [GROUP_W-1:0] group     = table_group[GROUP_W*entry +: GROUP_W];
            wire [3:0]         slot      = table_slot[4*entry +: 4];
            wire               from_ref  = group >= reference;
            wire               to_flush  = group < flush_group_q;
            wire               older     = flush_wraps ? (from_ref | to_flush) : (from_ref & to_flush);
            wire               same      = group == flush_group_q;
            wire               slot_zero = slot == 4'd0;

            assign after[entry]      = table_write[entry] | (~older & ~same) | (same & (slot >= flush_bound));
            assign stop_next[entry]  = table_write[entry] ? capture_stop : (slot_zero ? (group == flush_next) : same);
            assign exact_next[entry] = table_write[entry] ? capture_exact : (same & (slot == flush_bound));
        end
    endgenerate

    // Launched checkpoints at or after the flush point form one run in ring
    // order, and the choice is its first entry: a candidate whose ring
    // predecessor is not one, or the candidate at the head. When every entry
    // is a candidate, as in a full ring flushed at its oldest checkpoint, the
    // entry at the head alone starts the run.
    wire [ENTRIES-1:0] head_entry = from_head & ~{from_head[ENTRIES-2:0], 1'b0};
    wire [ENTRIES-1:0] candidate  = in_range & after;
    wire [ENTRIES-1:0] first_next = candidate & (head_entry | ~{candidate[ENTRIES-2:0], candidate[ENTRIES-1]});

    reg [ENTRIES-1:0] first_q;
    reg [ENTRIES-1:0] stop_q;
    reg [ENTRIES-1:0] exact_q;
    reg [ENTRIES-1:0] wrap_q;
    reg [SEQ_W-1:0]   flush_sequence_q;

    wire compare_clk;

    rat_clock_gate u_compare_gate (
        .clk       (clk),
        .enable    (compare_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (compare_clk)
    );

    // The ring position of each entry also carries the wrap bit that the
    // tail takes when the flush cuts the ring back to it.
    always @(posedge compare_clk) begin
        first_q          <= first_next;
        stop_q           <= stop_next;
        exact_q          <= exact_next;
        wrap_q           <= {ENTRIES{ring_head[CKPT_W]}} ^ ~from_head;
        flush_sequence_q <= reference_q + {1'b0, flush_group_q - reference};
    end

    // ------------------------------------------------------------------------
    // Checkpoint choice and first step
    // ------------------------------------------------------------------------

    function automatic [CKPT_W-1:0] encode;
        input [ENTRIES-1:0] onehot;
        integer k;
        begin
            encode = {CKPT_W{1'b0}};
            for (k = 0; k < ENTRIES; k = k + 1) begin
                if (onehot[k]) begin
                    encode = encode | k[CKPT_W-1:0];
                end
            end
        end
    endfunction

    function automatic [ENTRY_W-1:0] pick;
        input [ENTRIES-1:0]         onehot;
        input [ENTRIES*ENTRY_W-1:0] values;
        integer k;
        begin
            pick = {ENTRY_W{1'b0}};
            for (k = 0; k < ENTRIES; k = k + 1) begin
                pick = pick | (values[ENTRY_W*k +: ENTRY_W] & {ENTRY_W{onehot[k]}});
            end
        end
    endfunction

    wire [ENTRIES*ENTRY_W-1:0] table_entry;

    generate
        for (entry = 0; entry < ENTRIES; entry = entry + 1) begin : g_entry
            assign table_entry[ENTRY_W*entry +: ENTRY_W] = {table_group[GROUP_W*entry +: GROUP_W],
                                                            table_slot[4*entry +: 4],
                                                            table_limit[4*entry +: 4]};
        end
    endgenerate

    wire               in_table    = |first_q;
    wire [CKPT_W-1:0]  table_id    = encode(first_q);
    wire [ENTRY_W-1:0] table_pick  = pick(first_q, table_entry);
    wire               table_wrap  = |(first_q & wrap_q);
    wire               table_stop  = |(first_q & stop_q);
    wire               table_exact = |(first_q & exact_q);

    // The group launched at the edge before the choice is not in the table
    // yet. Its first checkpoint, when it has one, is the choice when the
    // table has none.
    wire               found        = in_table | capture_first;
    wire [GROUP_W-1:0] chosen_group = in_table ? table_pick[ENTRY_W-1:8] : capture_group;
    wire [3:0]         chosen_slot  = in_table ? table_pick[7:4] : capture_slot;
    wire [3:0]         chosen_limit = in_table ? table_pick[3:0] : capture_limit;
    wire [CKPT_W-1:0]  chosen_id    = in_table ? table_id : capture_id;
    wire [RING_W-1:0]  chosen_tail  = in_table ? {table_wrap, table_id} : ring_tail;
    wire               chosen_stop  = in_table ? table_stop : capture_stop;
    wire               exact        = in_table ? table_exact : (capture_first & capture_exact);

    reg [3:0] youngest_limit_q;

    wire [GROUP_W-1:0] young_group = capture_valid ? capture_group : youngest_group;
    wire [3:0]         young_limit = capture_valid ? FULL_LIMIT : youngest_limit_q;

    // The walk starts in the checkpoint's group, or in the group before it
    // when the checkpoint is at slot 0, or in the youngest launched group.
    // A live checkpoint's slot is always below its group's limit, so the
    // stored value already is the upper bound of the window.
    wire slot_zero = chosen_slot == 4'd0;

    wire [GROUP_W-1:0] start_group;
    wire               start_stop;
    wire [3:0]         start_limit;

    assign start_group = ~found ? young_group : (slot_zero ? chosen_group - GROUP_ONE : chosen_group);
    assign start_stop  = found ? chosen_stop : (young_group == flush_group_q);
    assign start_limit = found ? chosen_limit : young_limit;

    // ------------------------------------------------------------------------
    // Restore command and walk steps
    // ------------------------------------------------------------------------

    reg                 rsr_valid_q;
    reg                 rsr_load_q;
    reg [CKPT_W-1:0]    rsr_ckpt_id_q;
    reg                 walk_valid_q;
    reg [GROUP_W-1:0]   walk_group_q;
    reg [3:0]           walk_limit_q;
    reg                 walk_stop_q;
    reg                 stop_seen_q;

    wire [GROUPS*4-1:0] limit_table;

    wire               stepping   = walk_valid_q & ~walk_stop_q;
    wire [GROUP_W-1:0] step_group = walk_group_q - GROUP_ONE;
    wire [3:0]         step_limit = limit_table[4*step_group +: 4];
    wire               step_stop  = step_group == flush_group_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            rsr_valid_q  <= 1'b0;
            walk_valid_q <= 1'b0;
            walk_stop_q  <= 1'b0;
            stop_seen_q  <= 1'b0;
        end else begin
            rsr_valid_q <= choose_q;
            stop_seen_q <= walk_valid_q & walk_stop_q;
            if (choose_q) begin
                walk_valid_q <= ~exact;
                walk_stop_q  <= start_stop;
            end else if (stepping) begin
                walk_stop_q  <= step_stop;
            end else begin
                walk_valid_q <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        if (choose_q) begin
            rsr_load_q    <= found;
            rsr_ckpt_id_q <= chosen_id;
            walk_group_q  <= start_group;
            walk_limit_q  <= start_limit;
        end else if (stepping) begin
            walk_group_q  <= step_group;
            walk_limit_q  <= step_limit;
        end
    end

    // ------------------------------------------------------------------------
    // Restore state
    // ------------------------------------------------------------------------

    // The restore holds the block from acceptance until two edges after the
    // command, or after the last step, has left. The north sees it one edge
    // later, which brings decode back exactly for the edge after the slices
    // apply the last step.
    wire restore_end = (rsr_valid_q & ~walk_valid_q) | stop_seen_q;

    reg busy_q;
    reg busy_late_q;
    reg restoring_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            busy_q        <= 1'b0;
            busy_late_q   <= 1'b0;
            flush_ready_q <= 1'b0;
            restoring_q   <= 1'b0;
        end else begin
            busy_q        <= accept | (busy_q & ~restore_end);
            busy_late_q   <= busy_q;
            flush_ready_q <= ~accept & ~busy_q & ~busy_late_q;
            restoring_q   <= accept | busy_q | busy_late_q;
        end
    end

    // ------------------------------------------------------------------------
    // Slot limits
    // ------------------------------------------------------------------------

    // A launch sets its group's limit to ten. The flushing group gets its
    // new limit only when the restore ends, after its own step has read the
    // old one.
    wire               limit_launch = capture_valid & ~restore_end;
    wire [GROUP_W-1:0] limit_index  = restore_end ? flush_group_q : capture_group;
    wire [3:0]         limit_data   = restore_end ? flush_bound : FULL_LIMIT;

    genvar group;
    generate
        for (group = 0; group < GROUPS; group = group + 1) begin : g_limit
            localparam [GROUP_W-1:0] ID = group;

            reg [3:0] limit_q;

            wire limit_write = (restore_end | limit_launch) & (limit_index == ID);
            wire limit_clk;

            rat_clock_gate u_limit_gate (
                .clk       (clk),
                .enable    (limit_write | ~rst_n),
                .scan_en   (scan_en),
                .gated_clk (limit_clk)
            );

            always @(posedge limit_clk) begin
                limit_q <= limit_data;
            end

            assign limit_table[4*group +: 4] = limit_q;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            youngest_limit_q <= FULL_LIMIT;
        end else if (restore_end) begin
            youngest_limit_q <= flush_bound;
        end else if (capture_valid) begin
            youngest_limit_q <= FULL_LIMIT;
        end
    end

    // ------------------------------------------------------------------------
    // Outputs
    // ------------------------------------------------------------------------

    assign rob_flush_ready = flush_ready_q;
    assign flush_accept    = accept;
    assign flush_kill      = compare_q;
    assign restore_active  = busy_q;
    assign commit          = choose_q;
    assign commit_found    = found;
    assign commit_tail     = chosen_tail;
    assign commit_youngest = flush_sequence_q;
    assign youngest_limit  = youngest_limit_q;
    assign rsr_valid       = rsr_valid_q;
    assign rsr_load        = rsr_load_q;
    assign rsr_ckpt_id     = rsr_ckpt_id_q;
    assign rsr_flush_slot  = flush_slot_q;
    assign rsr_flush_keep  = flush_keep_q;
    assign walk_valid      = walk_valid_q;
    assign walk_group      = walk_group_q;
    assign walk_limit      = walk_limit_q;
    assign walk_stop       = walk_stop_q;
    assign event_flush     = compare_q;
    assign event_walk      = walk_valid_q;
    assign restoring       = restoring_q;

endmodule
