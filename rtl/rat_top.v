// ============================================================================
// rat_top.v  Rename unit top level with eight slices
// ============================================================================

module rat_top (
    clk,
    rst_n,
    hclk,
    hresetn,
    dec_valid,
    dec_ready,
    dec_op_valid,
    dec_src_num,
    dec_src_valid,
    dec_dst_num,
    dec_dst_valid,
    dec_branch,
    dsp_valid,
    dsp_group,
    dsp_op_valid,
    dsp_src_tag,
    dsp_dst_valid,
    dsp_dst_tag,
    dsp_prior_tag,
    dsp_credit,
    rob_flush_valid,
    rob_flush_ready,
    rob_flush_group,
    rob_flush_slot,
    rob_flush_keep,
    rob_retire_valid,
    rob_retire_group,
    rob_release_valid,
    rob_release_tag,
    ahb_sel,
    ahb_addr,
    ahb_trans,
    ahb_write,
    ahb_size,
    ahb_wdata,
    ahb_ready,
    ahb_rdata,
    ahb_readyout,
    ahb_resp,
    scan_en,
    scan_in,
    scan_out
);

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam SEQ_W    = GROUP_W + 1;
    localparam RING_W   = CKPT_W + 1;
    localparam ENTRIES  = 1 << CKPT_W;
    localparam RESULT_W = (SOURCES + 2 * SLOTS) * TAG_W;
    localparam SELECT_W = 3 * SLOTS * (SLOTS - 1) / 2;

    input  wire                       clk;
    input  wire                       rst_n;
    input  wire                       hclk;
    input  wire                       hresetn;
    input  wire                       dec_valid;
    output wire                       dec_ready;
    input  wire [SLOTS-1:0]           dec_op_valid;
    input  wire [SOURCES*LREG_W-1:0]  dec_src_num;
    input  wire [SOURCES-1:0]         dec_src_valid;
    input  wire [SLOTS*LREG_W-1:0]    dec_dst_num;
    input  wire [SLOTS-1:0]           dec_dst_valid;
    input  wire [SLOTS-1:0]           dec_branch;
    output wire                       dsp_valid;
    output wire [GROUP_W-1:0]         dsp_group;
    output wire [SLOTS-1:0]           dsp_op_valid;
    output wire [SOURCES*PTAG_W-1:0]  dsp_src_tag;
    output wire [SLOTS-1:0]           dsp_dst_valid;
    output wire [SLOTS*PTAG_W-1:0]    dsp_dst_tag;
    output wire [SLOTS*PTAG_W-1:0]    dsp_prior_tag;
    input  wire                       dsp_credit;
    input  wire                       rob_flush_valid;
    output wire                       rob_flush_ready;
    input  wire [GROUP_W-1:0]         rob_flush_group;
    input  wire [3:0]                 rob_flush_slot;
    input  wire                       rob_flush_keep;
    input  wire                       rob_retire_valid;
    input  wire [GROUP_W-1:0]         rob_retire_group;
    input  wire [SLOTS-1:0]           rob_release_valid;
    input  wire [SLOTS*PTAG_W-1:0]    rob_release_tag;
    input  wire                       ahb_sel;
    input  wire [7:0]                 ahb_addr;
    input  wire [1:0]                 ahb_trans;
    input  wire                       ahb_write;
    input  wire [2:0]                 ahb_size;
    input  wire [31:0]                ahb_wdata;
    input  wire                       ahb_ready;
    output wire [31:0]                ahb_rdata;
    output wire                       ahb_readyout;
    output wire                       ahb_resp;
    input  wire                       scan_en;
    input  wire [36:0]                scan_in;
    output wire [36:0]                scan_out;

    // ------------------------------------------------------------------------
    // Resets
    // ------------------------------------------------------------------------

    wire core_reset_n_sync;
    wire fabric_reset_n_sync;

    rat_reset_sync u_core_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (core_reset_n_sync)
    );

    rat_reset_sync u_fabric_reset_sync (
        .clk           (hclk),
        .reset_n_async (hresetn),
        .reset_n_sync  (fabric_reset_n_sync)
    );

    // One more stage gives the synchronous reset of the top's core logic and
    // of the slices. The flag for the fabric side is a register of its own,
    // so that the crossing starts at a flop.
    reg core_rst_n_q;
    reg core_reset_flag_q;

    always @(posedge clk) begin
        core_rst_n_q      <= core_reset_n_sync;
        core_reset_flag_q <= ~core_rst_n_q;
    end

    // ------------------------------------------------------------------------
    // Decode and broadcast
    // ------------------------------------------------------------------------

    wire                      grp_valid;
    wire [GROUP_W-1:0]        grp_number;
    wire [SLOTS-1:0]          grp_op_valid;
    wire [SOURCES*LREG_W-1:0] grp_src_num;
    wire [SOURCES-1:0]        grp_src_valid;
    wire [SLOTS*LREG_W-1:0]   grp_dst_num;
    wire [SLOTS-1:0]          grp_dst_valid;
    wire [1:0]                grp_ckpt_valid;
    wire [7:0]                grp_ckpt_slot;
    wire [2*CKPT_W-1:0]       grp_ckpt_id;

    wire                      decode_ready;
    wire                      restore_active;
    wire [RING_W-1:0]         ring_head;
    wire [RING_W-1:0]         ring_tail;
    wire [RING_W-1:0]         ring_tail_next;
    wire [SEQ_W-1:0]          oldest_group;
    wire [SEQ_W-1:0]          youngest_group;
    wire                      credit_return;
    wire [8*COUNT_W-1:0]      free_count;

    wire                      set_branch_error;
    wire                      set_retire_error;
    wire                      event_stall;
    wire                      event_group;
    wire [3:0]                event_operations;
    wire                      event_flush;
    wire                      event_walk;
    wire                      restoring;

    rat_group_in u_group_in (
        .clk              (clk),
        .rst_n            (core_rst_n_q),
        .scan_en          (scan_en),
        .dec_valid        (dec_valid),
        .dec_ready        (decode_ready),
        .dec_op_valid     (dec_op_valid),
        .dec_src_num      (dec_src_num),
        .dec_src_valid    (dec_src_valid),
        .dec_dst_num      (dec_dst_num),
        .dec_dst_valid    (dec_dst_valid),
        .dec_branch       (dec_branch),
        .grp_valid        (grp_valid),
        .grp_number       (grp_number),
        .grp_op_valid     (grp_op_valid),
        .grp_src_num      (grp_src_num),
        .grp_src_valid    (grp_src_valid),
        .grp_dst_num      (grp_dst_num),
        .grp_dst_valid    (grp_dst_valid),
        .grp_ckpt_valid   (grp_ckpt_valid),
        .grp_ckpt_slot    (grp_ckpt_slot),
        .grp_ckpt_id      (grp_ckpt_id),
        .restore_active   (restore_active),
        .ring_head        (ring_head),
        .ring_tail        (ring_tail),
        .oldest_group     (oldest_group),
        .youngest_group   (youngest_group),
        .credit_return    (credit_return),
        .free_count       (free_count),
        .set_branch_error (set_branch_error),
        .event_stall      (event_stall)
    );

    // ------------------------------------------------------------------------
    // Checkpoint ring and flush control
    // ------------------------------------------------------------------------

    wire [ENTRIES*GROUP_W-1:0] table_group;
    wire [ENTRIES*4-1:0]       table_slot;
    wire [ENTRIES*4-1:0]       table_limit;
    wire [ENTRIES-1:0]         table_write;
    wire                       capture_valid;
    wire [GROUP_W-1:0]         capture_group;
    wire                       capture_first;
    wire [CKPT_W-1:0]          capture_id;
    wire [3:0]                 capture_slot;
    wire [3:0]                 capture_limit;
    wire                       commit;
    wire                       commit_found;
    wire [RING_W-1:0]          commit_tail;
    wire [SEQ_W-1:0]           commit_youngest;
    wire [3:0]                 youngest_limit;
    wire                       flush_ready;
    wire                       flush_accept;
    wire                       flush_kill;

    wire                       rsr_valid;
    wire                       rsr_load;
    wire [CKPT_W-1:0]          rsr_ckpt_id;
    wire [3:0]                 rsr_flush_slot;
    wire                       rsr_flush_keep;
    wire                       walk_valid;
    wire [GROUP_W-1:0]         walk_group;
    wire [3:0]                 walk_limit;
    wire                       walk_stop;

    rat_ckpt_alloc u_ckpt_alloc (
        .clk              (clk),
        .rst_n            (core_rst_n_q),
        .scan_en          (scan_en),
        .grp_valid        (grp_valid),
        .grp_number       (grp_number),
        .grp_ckpt_valid   (grp_ckpt_valid),
        .grp_ckpt_slot    (grp_ckpt_slot),
        .grp_ckpt_id      (grp_ckpt_id),
        .rob_retire_valid (rob_retire_valid),
        .rob_retire_group (rob_retire_group),
        .youngest_limit   (youngest_limit),
        .commit           (commit),
        .commit_found     (commit_found),
        .commit_tail      (commit_tail),
        .commit_youngest  (commit_youngest),
        .ring_head        (ring_head),
        .ring_tail        (ring_tail),
        .ring_tail_next   (ring_tail_next),
        .oldest_group     (oldest_group),
        .youngest_group   (youngest_group),
        .table_group      (table_group),
        .table_slot       (table_slot),
        .table_limit      (table_limit),
        .table_write      (table_write),
        .capture_valid    (capture_valid),
        .capture_group    (capture_group),
        .capture_first    (capture_first),
        .capture_id       (capture_id),
        .capture_slot     (capture_slot),
        .capture_limit    (capture_limit),
        .set_retire_error (set_retire_error)
    );

    rat_flush_ctl u_flush_ctl (
        .clk             (clk),
        .rst_n           (core_rst_n_q),
        .scan_en         (scan_en),
        .rob_flush_valid (rob_flush_valid),
        .rob_flush_ready (flush_ready),
        .rob_flush_group (rob_flush_group),
        .rob_flush_slot  (rob_flush_slot),
        .rob_flush_keep  (rob_flush_keep),
        .ring_head       (ring_head),
        .ring_tail       (ring_tail),
        .ring_tail_next  (ring_tail_next),
        .oldest_group    (oldest_group),
        .youngest_group  (youngest_group[GROUP_W-1:0]),
        .table_group     (table_group),
        .table_slot      (table_slot),
        .table_limit     (table_limit),
        .table_write     (table_write),
        .capture_valid   (capture_valid),
        .capture_group   (capture_group),
        .capture_first   (capture_first),
        .capture_id      (capture_id),
        .capture_slot    (capture_slot),
        .capture_limit   (capture_limit),
        .commit          (commit),
        .commit_found    (commit_found),
        .commit_tail     (commit_tail),
        .commit_youngest (commit_youngest),
        .youngest_limit  (youngest_limit),
        .flush_accept    (flush_accept),
        .flush_kill      (flush_kill),
        .restore_active  (restore_active),
        .rsr_valid       (rsr_valid),
        .rsr_load        (rsr_load),
        .rsr_ckpt_id     (rsr_ckpt_id),
        .rsr_flush_slot  (rsr_flush_slot),
        .rsr_flush_keep  (rsr_flush_keep),
        .walk_valid      (walk_valid),
        .walk_group      (walk_group),
        .walk_limit      (walk_limit),
        .walk_stop       (walk_stop),
        .event_flush     (event_flush),
        .event_walk      (event_walk),
        .restoring       (restoring)
    );

    // ------------------------------------------------------------------------
    // Releases
    // ------------------------------------------------------------------------

    wire [8*SLOTS-1:0]     rel_valid;
    wire [SLOTS*TAG_W-1:0] rel_tag;

    rat_release u_release (
        .clk               (clk),
        .rst_n             (core_rst_n_q),
        .scan_en           (scan_en),
        .rob_release_valid (rob_release_valid),
        .rob_release_tag   (rob_release_tag),
        .rel_valid         (rel_valid),
        .rel_tag           (rel_tag)
    );

    // ------------------------------------------------------------------------
    // Slices
    // ------------------------------------------------------------------------

    // Slices 0 to 3 form the west column from north to south, 4 to 7 the
    // east column. Each drives its results as prior, destination and source
    // tags, from high bits to low, on its share of this bus.
    wire [8*RESULT_W-1:0] result;

    rat_slice u_slice0 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd0),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*0 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*0 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*0+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*0+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*0 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[3:0]),
        .scan_out       (scan_out[3:0])
    );

    rat_slice u_slice1 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd1),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*1 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*1 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*1+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*1+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*1 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[7:4]),
        .scan_out       (scan_out[7:4])
    );

    rat_slice u_slice2 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd2),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*2 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*2 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*2+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*2+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*2 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[11:8]),
        .scan_out       (scan_out[11:8])
    );

    rat_slice u_slice3 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd3),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*3 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*3 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*3+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*3+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*3 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[15:12]),
        .scan_out       (scan_out[15:12])
    );

    rat_slice u_slice4 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd4),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*4 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*4 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*4+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*4+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*4 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[19:16]),
        .scan_out       (scan_out[19:16])
    );

    rat_slice u_slice5 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd5),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*5 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*5 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*5+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*5+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*5 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[23:20]),
        .scan_out       (scan_out[23:20])
    );

    rat_slice u_slice6 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd6),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*6 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*6 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*6+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*6+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*6 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[27:24]),
        .scan_out       (scan_out[27:24])
    );

    rat_slice u_slice7 (
        .clk            (clk),
        .rst_n          (core_rst_n_q),
        .slice_id       (3'd7),
        .grp_valid      (grp_valid),
        .grp_number     (grp_number),
        .grp_op_valid   (grp_op_valid),
        .grp_src_num    (grp_src_num),
        .grp_src_valid  (grp_src_valid),
        .grp_dst_num    (grp_dst_num),
        .grp_dst_valid  (grp_dst_valid),
        .grp_ckpt_valid (grp_ckpt_valid),
        .grp_ckpt_slot  (grp_ckpt_slot),
        .grp_ckpt_id    (grp_ckpt_id),
        .rsr_valid      (rsr_valid),
        .rsr_load       (rsr_load),
        .rsr_ckpt_id    (rsr_ckpt_id),
        .rsr_flush_slot (rsr_flush_slot),
        .rsr_flush_keep (rsr_flush_keep),
        .walk_valid     (walk_valid),
        .walk_group     (walk_group),
        .walk_limit     (walk_limit),
        .walk_stop      (walk_stop),
        .rel_valid      (rel_valid[SLOTS*7 +: SLOTS]),
        .rel_tag        (rel_tag),
        .res_src_tag    (result[RESULT_W*7 +: SOURCES*TAG_W]),
        .res_dst_tag    (result[RESULT_W*7+SOURCES*TAG_W +: SLOTS*TAG_W]),
        .res_prior_tag  (result[RESULT_W*7+(SOURCES+SLOTS)*TAG_W +: SLOTS*TAG_W]),
        .free_count     (free_count[COUNT_W*7 +: COUNT_W]),
        .scan_en        (scan_en),
        .scan_in        (scan_in[31:28]),
        .scan_out       (scan_out[31:28])
    );

    // ------------------------------------------------------------------------
    // Result merge down the spine
    // ------------------------------------------------------------------------

    // Row r joins slices r and r + 4 to the bus from the row to its north
    wire [4*RESULT_W-1:0] bus;

    rat_spine_row u_row0 (
        .bus_north   ({RESULT_W{1'b0}}),
        .result_west (result[RESULT_W*0 +: RESULT_W]),
        .result_east (result[RESULT_W*4 +: RESULT_W]),
        .bus_south   (bus[RESULT_W*0 +: RESULT_W])
    );

    rat_spine_row u_row1 (
        .bus_north   (bus[RESULT_W*0 +: RESULT_W]),
        .result_west (result[RESULT_W*1 +: RESULT_W]),
        .result_east (result[RESULT_W*5 +: RESULT_W]),
        .bus_south   (bus[RESULT_W*1 +: RESULT_W])
    );

    rat_spine_row u_row2 (
        .bus_north   (bus[RESULT_W*1 +: RESULT_W]),
        .result_west (result[RESULT_W*2 +: RESULT_W]),
        .result_east (result[RESULT_W*6 +: RESULT_W]),
        .bus_south   (bus[RESULT_W*2 +: RESULT_W])
    );

    rat_spine_row u_row3 (
        .bus_north   (bus[RESULT_W*2 +: RESULT_W]),
        .result_west (result[RESULT_W*3 +: RESULT_W]),
        .result_east (result[RESULT_W*7 +: RESULT_W]),
        .bus_south   (bus[RESULT_W*3 +: RESULT_W])
    );

    // ------------------------------------------------------------------------
    // Dependency and dispatch
    // ------------------------------------------------------------------------

    wire                  dep_valid;
    wire [GROUP_W-1:0]    dep_group;
    wire [SLOTS-1:0]      dep_op_valid;
    wire [SLOTS-1:0]      dep_dst_keep;
    wire [3*SLOTS-1:0]    dep_dst_slice;
    wire [SOURCES-1:0]    dep_src_keep;
    wire [3*SOURCES-1:0]  dep_src_slice;
    wire [SELECT_W-1:0]   dep_select;

    rat_dependency u_dependency (
        .clk           (clk),
        .rst_n         (core_rst_n_q),
        .scan_en       (scan_en),
        .grp_valid     (grp_valid),
        .grp_number    (grp_number),
        .grp_op_valid  (grp_op_valid),
        .grp_src_num   (grp_src_num),
        .grp_src_valid (grp_src_valid),
        .grp_dst_num   (grp_dst_num),
        .grp_dst_valid (grp_dst_valid),
        .flush_accept  (flush_accept),
        .flush_kill    (flush_kill),
        .dep_valid     (dep_valid),
        .dep_group     (dep_group),
        .dep_op_valid  (dep_op_valid),
        .dep_dst_keep  (dep_dst_keep),
        .dep_dst_slice (dep_dst_slice),
        .dep_src_keep  (dep_src_keep),
        .dep_src_slice (dep_src_slice),
        .dep_select    (dep_select)
    );

    wire                      dispatch_valid;
    wire [GROUP_W-1:0]        dispatch_group;
    wire [SLOTS-1:0]          dispatch_op_valid;
    wire [SOURCES*PTAG_W-1:0] dispatch_src_tag;
    wire [SLOTS-1:0]          dispatch_dst_valid;
    wire [SLOTS*PTAG_W-1:0]   dispatch_dst_tag;
    wire [SLOTS*PTAG_W-1:0]   dispatch_prior_tag;

    rat_merge u_merge (
        .clk              (clk),
        .rst_n            (core_rst_n_q),
        .scan_en          (scan_en),
        .merged           (bus[RESULT_W*3 +: RESULT_W]),
        .dep_valid        (dep_valid),
        .dep_group        (dep_group),
        .dep_op_valid     (dep_op_valid),
        .dep_dst_keep     (dep_dst_keep),
        .dep_dst_slice    (dep_dst_slice),
        .dep_src_keep     (dep_src_keep),
        .dep_src_slice    (dep_src_slice),
        .dep_select       (dep_select),
        .flush_accept     (flush_accept),
        .dsp_credit       (dsp_credit),
        .dsp_valid        (dispatch_valid),
        .dsp_group        (dispatch_group),
        .dsp_op_valid     (dispatch_op_valid),
        .dsp_src_tag      (dispatch_src_tag),
        .dsp_dst_valid    (dispatch_dst_valid),
        .dsp_dst_tag      (dispatch_dst_tag),
        .dsp_prior_tag    (dispatch_prior_tag),
        .credit_return    (credit_return),
        .event_group      (event_group),
        .event_operations (event_operations)
    );

    // ------------------------------------------------------------------------
    // Handshake outputs in reset
    // ------------------------------------------------------------------------

    // The core logic resets two edges after rst_n falls, so the ready and
    // valid flops are gated with a synchronizer output, which rst_n clears
    // at once. Each end of the die has its own synchronizer beside its gates,
    // so that no release path crosses the die. Both release before the
    // logic leaves reset. The dispatch data follow the valid port.
    wire north_reset_n_sync;
    wire south_reset_n_sync;

    rat_reset_sync u_north_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (north_reset_n_sync)
    );

    rat_reset_sync u_south_reset_sync (
        .clk           (clk),
        .reset_n_async (rst_n),
        .reset_n_sync  (south_reset_n_sync)
    );

    wire dispatch_present = dispatch_valid & south_reset_n_sync;

    assign dec_ready       = decode_ready & north_reset_n_sync;
    assign rob_flush_ready = flush_ready & south_reset_n_sync;
    assign dsp_valid       = dispatch_present;
    assign dsp_group       = dispatch_group & {GROUP_W{dispatch_present}};
    assign dsp_op_valid    = dispatch_op_valid & {SLOTS{dispatch_present}};
    assign dsp_src_tag     = dispatch_src_tag & {(SOURCES*PTAG_W){dispatch_present}};
    assign dsp_dst_valid   = dispatch_dst_valid & {SLOTS{dispatch_present}};
    assign dsp_dst_tag     = dispatch_dst_tag & {(SLOTS*PTAG_W){dispatch_present}};
    assign dsp_prior_tag   = dispatch_prior_tag & {(SLOTS*PTAG_W){dispatch_present}};

    // ------------------------------------------------------------------------
    // Registers and counters
    // ------------------------------------------------------------------------

    wire        count_enable;
    wire        request_toggle;
    wire        request_write;
    wire [7:0]  request_addr;
    wire [31:0] request_wdata;
    wire        ack_toggle;
    wire [31:0] ack_rdata;

    rat_csr u_csr (
        .hclk             (hclk),
        .reset_n_sync     (fabric_reset_n_sync),
        .scan_en          (scan_en),
        .core_reset_async (core_reset_flag_q),
        .ahb_sel          (ahb_sel),
        .ahb_addr         (ahb_addr),
        .ahb_trans        (ahb_trans),
        .ahb_write        (ahb_write),
        .ahb_size         (ahb_size),
        .ahb_wdata        (ahb_wdata),
        .ahb_ready        (ahb_ready),
        .ahb_rdata        (ahb_rdata),
        .ahb_readyout     (ahb_readyout),
        .ahb_resp         (ahb_resp),
        .count_enable     (count_enable),
        .request_toggle   (request_toggle),
        .request_write    (request_write),
        .request_addr     (request_addr),
        .request_wdata    (request_wdata),
        .ack_toggle       (ack_toggle),
        .ack_rdata        (ack_rdata)
    );

    rat_counters u_counters (
        .clk                (clk),
        .rst_n              (core_rst_n_q),
        .scan_en            (scan_en),
        .count_enable_async (count_enable),
        .event_group        (event_group),
        .event_operations   (event_operations),
        .event_flush        (event_flush),
        .event_walk         (event_walk),
        .event_stall        (event_stall),
        .set_branch_error   (set_branch_error),
        .set_retire_error   (set_retire_error),
        .restoring          (restoring),
        .request_toggle     (request_toggle),
        .request_write      (request_write),
        .request_addr       (request_addr),
        .request_wdata      (request_wdata),
        .ack_toggle         (ack_toggle),
        .ack_rdata          (ack_rdata)
    );

    // ------------------------------------------------------------------------
    // Scan
    // ------------------------------------------------------------------------

    // The top's own chains are stitched by the flow
    wire [4:0] unused_scan_in = scan_in[36:32];

    assign scan_out[36:32] = 5'd0;

endmodule
