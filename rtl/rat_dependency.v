// ============================================================================
// rat_dependency.v  In-group source dependency compare
// ============================================================================

module rat_dependency (
    clk,
    rst_n,
    scan_en,
    grp_valid,
    grp_number,
    grp_op_valid,
    grp_src_num,
    grp_src_valid,
    grp_dst_num,
    grp_dst_valid,
    flush_accept,
    flush_kill,
    dep_valid,
    dep_group,
    dep_op_valid,
    dep_dst_keep,
    dep_dst_slice,
    dep_src_keep,
    dep_src_slice,
    dep_select
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    // One select bit for each earlier operation of each source
    localparam SELECT_W = 3 * SLOTS * (SLOTS - 1) / 2;

    input  wire                       clk;
    input  wire                       rst_n;
    input  wire                       scan_en;
    input  wire                       grp_valid;
    input  wire [GROUP_W-1:0]         grp_number;
    input  wire [SLOTS-1:0]           grp_op_valid;
    input  wire [SOURCES*LREG_W-1:0]  grp_src_num;
    input  wire [SOURCES-1:0]         grp_src_valid;
    input  wire [SLOTS*LREG_W-1:0]    grp_dst_num;
    input  wire [SLOTS-1:0]           grp_dst_valid;
    input  wire                       flush_accept;
    input  wire                       flush_kill;
    output wire                       dep_valid;
    output wire [GROUP_W-1:0]         dep_group;
    output wire [SLOTS-1:0]           dep_op_valid;
    output wire [SLOTS-1:0]           dep_dst_keep;
    output wire [3*SLOTS-1:0]         dep_dst_slice;
    output wire [SOURCES-1:0]         dep_src_keep;
    output wire [3*SOURCES-1:0]       dep_src_slice;
    output wire [SELECT_W-1:0]        dep_select;

    // ------------------------------------------------------------------------
    // Group capture at the south end of the broadcast
    // ------------------------------------------------------------------------

    // The first operation's sources and the last operation's destination
    // take part in no compare, and only their slice numbers are kept.
    reg                                capture_valid_q;
    reg [GROUP_W-1:0]                  capture_number_q;
    reg [SLOTS-1:0]                    capture_op_valid_q;
    reg [SOURCES*LREG_W-1:3*LREG_W]    capture_src_num_q;
    reg [8:0]                          capture_first_slice_q;
    reg [SOURCES-1:0]                  capture_src_valid_q;
    reg [(SLOTS-1)*LREG_W-1:0]         capture_dst_num_q;
    reg [2:0]                          capture_last_slice_q;
    reg [SLOTS-1:0]                    capture_dst_valid_q;

    wire capture_clk;

    rat_clock_gate u_capture_gate (
        .clk       (clk),
        .enable    (grp_valid | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (capture_clk)
    );

    wire [3*(LREG_W-3)-1:0] unused_first_entry = {grp_src_num[3*LREG_W-4 -: LREG_W-3],
                                                  grp_src_num[2*LREG_W-4 -: LREG_W-3],
                                                  grp_src_num[LREG_W-4 -: LREG_W-3]};
    wire [LREG_W-4:0]       unused_last_entry  = grp_dst_num[SLOTS*LREG_W-4 -: LREG_W-3];

    always @(posedge capture_clk) begin
        capture_number_q      <= grp_number;
        capture_op_valid_q    <= grp_op_valid;
        capture_src_num_q     <= grp_src_num[SOURCES*LREG_W-1:3*LREG_W];
        capture_first_slice_q <= {grp_src_num[3*LREG_W-1 -: 3], grp_src_num[2*LREG_W-1 -: 3], grp_src_num[LREG_W-1 -: 3]};
        capture_src_valid_q   <= grp_src_valid;
        capture_dst_num_q     <= grp_dst_num[(SLOTS-1)*LREG_W-1:0];
        capture_last_slice_q  <= grp_dst_num[SLOTS*LREG_W-1 -: 3];
        capture_dst_valid_q   <= grp_dst_valid;
    end

    // The group arriving at the edge after a flush acceptance was launched
    // before the north saw the flush, and is dropped here.
    always @(posedge clk) begin
        if (!rst_n) begin
            capture_valid_q <= 1'b0;
        end else begin
            capture_valid_q <= grp_valid & ~flush_accept & ~flush_kill;
        end
    end

    // ------------------------------------------------------------------------
    // Nearest earlier writer of each source
    // ------------------------------------------------------------------------

    wire [SLOTS-1:0]     dst_live = capture_dst_valid_q & capture_op_valid_q;
    wire [SELECT_W-1:0]  select_next;
    wire [SOURCES-1:0]   src_keep_next;
    wire [3*SOURCES-1:0] src_slice_next;
    wire [3*SLOTS-1:0]   dst_slice_next;

    genvar op;
    genvar src;
    genvar earlier;
    generate
        for (op = 0; op < SLOTS; op = op + 1) begin : g_op
            wire [2:0] dst_slice;

            if (op == SLOTS - 1) begin : g_last
                assign dst_slice = capture_last_slice_q;
            end else begin : g_other
                assign dst_slice = capture_dst_num_q[LREG_W*op + LREG_W - 3 +: 3];
            end

            assign dst_slice_next[3*op +: 3] = dst_live[op] ? dst_slice : 3'b000;

            for (src = 0; src < 3; src = src + 1) begin : g_src
                localparam integer INDEX = 3 * op + src;
                localparam integer BASE  = 3 * op * (op - 1) / 2 + src * op;

                wire       live = capture_src_valid_q[INDEX] & capture_op_valid_q[op];
                wire [2:0] slice;

                if (op == 0) begin : g_first
                    assign slice                = capture_first_slice_q[3*src +: 3];
                    assign src_keep_next[INDEX] = live;
                end else begin : g_later
                    wire [LREG_W-1:0] number = capture_src_num_q[LREG_W*INDEX +: LREG_W];
                    wire [op-1:0]     match;

                    assign slice = number[LREG_W-1:LREG_W-3];

                    for (earlier = 0; earlier < op; earlier = earlier + 1) begin : g_compare
                        assign match[earlier] = live & dst_live[earlier] & (capture_dst_num_q[LREG_W*earlier +: LREG_W] == number);
                    end

                    for (earlier = 0; earlier < op; earlier = earlier + 1) begin : g_nearest
                        if (earlier == op - 1) begin : g_last
                            assign select_next[BASE + earlier] = match[earlier];
                        end else begin : g_masked
                            assign select_next[BASE + earlier] = match[earlier] & ~(|match[op-1:earlier+1]);
                        end
                    end

                    assign src_keep_next[INDEX] = live & ~(|match);
                end

                assign src_slice_next[3*INDEX +: 3] = src_keep_next[INDEX] ? slice : 3'b000;
            end
        end
    endgenerate

    // ------------------------------------------------------------------------
    // Select registers
    // ------------------------------------------------------------------------

    reg                   select_valid_q;
    reg [GROUP_W-1:0]     select_group_q;
    reg [SLOTS-1:0]       select_op_valid_q;
    reg [SLOTS-1:0]       select_dst_keep_q;
    reg [3*SLOTS-1:0]     select_dst_slice_q;
    reg [SOURCES-1:0]     select_src_keep_q;
    reg [3*SOURCES-1:0]   select_src_slice_q;
    reg [SELECT_W-1:0]    select_q;

    wire select_clk;

    rat_clock_gate u_select_gate (
        .clk       (clk),
        .enable    (capture_valid_q | ~rst_n),
        .scan_en   (scan_en),
        .gated_clk (select_clk)
    );

    always @(posedge select_clk) begin
        select_group_q     <= capture_number_q;
        select_op_valid_q  <= capture_op_valid_q;
        select_dst_keep_q  <= dst_live;
        select_dst_slice_q <= dst_slice_next;
        select_src_keep_q  <= src_keep_next;
        select_src_slice_q <= src_slice_next;
        select_q           <= select_next;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            select_valid_q <= 1'b0;
        end else begin
            select_valid_q <= capture_valid_q & ~flush_accept;
        end
    end

    assign dep_valid     = select_valid_q;
    assign dep_group     = select_group_q;
    assign dep_op_valid  = select_op_valid_q;
    assign dep_dst_keep  = select_dst_keep_q;
    assign dep_dst_slice = select_dst_slice_q;
    assign dep_src_keep  = select_src_keep_q;
    assign dep_src_slice = select_src_slice_q;
    assign dep_select    = select_q;

endmodule
