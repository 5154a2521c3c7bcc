// ============================================================================
// rat_tb.sv  Self-checking testbench of the rename unit
// ============================================================================

`timescale 1ns/1ps

module rat_tb;

    import rat_model_pkg::*;
    import rat_tb_pkg::*;

    // ========================================================================
    // Ports
    // ========================================================================
    logic         clk;
    logic         rst_n;
    logic         hclk;
    logic         hresetn;

    logic         dec_valid;
    logic         dec_ready;
    logic [9:0]   dec_op_valid;
    logic [209:0] dec_src_num;
    logic [29:0]  dec_src_valid;
    logic [69:0]  dec_dst_num;
    logic [9:0]   dec_dst_valid;
    logic [9:0]   dec_branch;

    logic         dsp_valid;
    logic [5:0]   dsp_group;
    logic [9:0]   dsp_op_valid;
    logic [SOURCES*PTAG_W-1:0] dsp_src_tag;
    logic [9:0]   dsp_dst_valid;
    logic [SLOTS*PTAG_W-1:0]   dsp_dst_tag;
    logic [SLOTS*PTAG_W-1:0]   dsp_prior_tag;
    logic         dsp_credit;

    logic         rob_flush_valid;
    logic         rob_flush_ready;
    logic [5:0]   rob_flush_group;
    logic [3:0]   rob_flush_slot;
    logic         rob_flush_keep;
    logic         rob_retire_valid;
    logic [5:0]   rob_retire_group;
    logic [9:0]   rob_release_valid;
    logic [SLOTS*PTAG_W-1:0]   rob_release_tag;

    logic         ahb_sel;
    logic [7:0]   ahb_addr;
    logic [1:0]   ahb_trans;
    logic         ahb_write;
    logic [2:0]   ahb_size;
    logic [31:0]  ahb_wdata;
    logic         ahb_ready;
    logic [31:0]  ahb_rdata;
    logic         ahb_readyout;
    logic         ahb_resp;

    logic         scan_en;
    logic [36:0]  scan_in;
    logic [36:0]  scan_out;

    // HREADY is the slave's own, except while another slave holds the bus
    logic         ahb_other_wait;
    assign ahb_ready = ahb_other_wait ? 1'b0 : ahb_readyout;

    rat_top dut (
        .clk               (clk),
        .rst_n             (rst_n),
        .hclk              (hclk),
        .hresetn           (hresetn),
        .dec_valid         (dec_valid),
        .dec_ready         (dec_ready),
        .dec_op_valid      (dec_op_valid),
        .dec_src_num       (dec_src_num),
        .dec_src_valid     (dec_src_valid),
        .dec_dst_num       (dec_dst_num),
        .dec_dst_valid     (dec_dst_valid),
        .dec_branch        (dec_branch),
        .dsp_valid         (dsp_valid),
        .dsp_group         (dsp_group),
        .dsp_op_valid      (dsp_op_valid),
        .dsp_src_tag       (dsp_src_tag),
        .dsp_dst_valid     (dsp_dst_valid),
        .dsp_dst_tag       (dsp_dst_tag),
        .dsp_prior_tag     (dsp_prior_tag),
        .dsp_credit        (dsp_credit),
        .rob_flush_valid   (rob_flush_valid),
        .rob_flush_ready   (rob_flush_ready),
        .rob_flush_group   (rob_flush_group),
        .rob_flush_slot    (rob_flush_slot),
        .rob_flush_keep    (rob_flush_keep),
        .rob_retire_valid  (rob_retire_valid),
        .rob_retire_group  (rob_retire_group),
        .rob_release_valid (rob_release_valid),
        .rob_release_tag   (rob_release_tag),
        .ahb_sel           (ahb_sel),
        .ahb_addr          (ahb_addr),
        .ahb_trans         (ahb_trans),
        .ahb_write         (ahb_write),
        .ahb_size          (ahb_size),
        .ahb_wdata         (ahb_wdata),
        .ahb_ready         (ahb_ready),
        .ahb_rdata         (ahb_rdata),
        .ahb_readyout      (ahb_readyout),
        .ahb_resp          (ahb_resp),
        .scan_en           (scan_en),
        .scan_in           (scan_in),
        .scan_out          (scan_out)
    );

    // ========================================================================
    // Run control
    // ========================================================================
    localparam int HISTORY = 16384;

    // Longer than the longest scan chain of the final netlists (1,011
    // flops), so that a shift leaves random data in every flop
    localparam int SHIFT_CYCLES = 1100;

    localparam int MODE_MIXED        = 0;
    localparam int MODE_FULL         = 1;
    localparam int MODE_BRANCH_FIRST = 2;
    localparam int MODE_REPEAT       = 3;
    localparam int MODE_FEW          = 4;
    localparam int MODE_DRY          = 5;
    localparam int MODE_TWO_BRANCH   = 6;
    localparam int MODE_EMPTY        = 7;
    localparam int MODE_THREE_BRANCH = 8;
    localparam int MODE_RANDOM       = 9;

    localparam int PROMPT = 0;
    localparam int RANDOM = 1;
    localparam int HOLD   = 2;

    localparam int FLUSH_ANY    = 0;
    localparam int FLUSH_BRANCH = 1;
    localparam int FLUSH_MIX    = 2;

    // Gate-level runs start every bench variable at random, so the clocked
    // blocks wait for this key rather than for a flag that may start set.
    localparam bit [31:0] RUN_KEY = 32'h5AFE_C0DE;
    bit [31:0] run_key;

    string   test_name;
    string   test_list [$];
    int      seed;
    bit      verbose;
    real     period_ns;
    real     hclk_ns;
    bit      failed;
    longint  edge_count;
    longint  hedge_count;
    longint unsigned rng_state;

    // knobs read by the drivers
    int      dec_rate;
    int      dec_mode;
    int      dry_slice;
    int      withdraw_pct;
    bit      dec_junk;
    int      credit_mode;
    int      credit_pct;
    int      retire_mode;
    int      retire_pct;
    int      release_mode;
    int      flush_pct;
    int      flush_style;
    int      flush_current_pct;
    int      bad_retire_pct;
    bit      junk_in_reset;
    bit      ahb_junk_idle;

    // figures
    longint  window_start;
    longint  window_ops;
    int      stat_groups;
    int      stat_flushes;
    int      stat_walked;
    int      stat_max_walk;
    int      stat_discarded;
    int      stat_late_discards;
    int      stat_d1_branch;
    int      stat_exact_flushes;
    int      stat_current_flushes;
    int      stat_same_edge_retires;
    int      stat_next_edge_retires;
    int      stat_target_retires;
    int      stat_bad_retires;
    int      stat_restore_checked;

    // ring rows of slice 0 that took the far end of a ten-release burst
    bit [PREGS/8-1:0] far_spill_rows;

    // ========================================================================
    // Random numbers, independent of the simulator's own
    // ========================================================================
    function automatic int unsigned rnd32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int pick(int n);
        if (n <= 1) return 0;
        return int'(rnd32() % n);
    endfunction

    function automatic bit chance(int percent);
        return pick(1000) < percent * 10;
    endfunction

    function automatic bit chance_permille(int permille);
        return pick(1000) < permille;
    endfunction

    function automatic bit [511:0] junk512();
        bit [511:0] wide;
        for (int w = 0; w < 16; w++) wide[32*w +: 32] = rnd32();
        return wide;
    endfunction

    // ========================================================================
    // Failure
    // ========================================================================
    function automatic void fail(string message);
        if (failed) return;
        failed = 1;
        $display("%0.3f ns, clk edge %0d, hclk edge %0d: %s", $realtime, edge_count, hedge_count, message);
        $display("BENCH FAIL %s: %s", test_name, message);
        $error("%s", message);
        $finish;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        real period;
        clk = 1'b0;
        if (!$value$plusargs("period_ns=%f", period)) period = 0.8333;
        #(0.3);
        forever begin
            clk = 1'b1;
            #(period / 2.0);
            clk = 1'b0;
            #(period / 2.0);
        end
    end

    initial begin
        hclk = 1'b0;
        #(1.13);
        forever begin
            hclk = 1'b1;
            #(1.25);
            hclk = 1'b0;
            #(1.25);
        end
    end

    // ========================================================================
    // Core-domain state of the bench
    // ========================================================================
    rat_model  model;
    rat_group  exp_q [$];
    rat_group  s1_q [$];
    rat_group  dec_directed [$];
    rat_group  dec_current;
    int        dsp_owed;
    longint    discard_until;

    // releases sampled one and two edges ago
    bit [PTAG_W-1:0] rel_next [$];
    bit [PTAG_W-1:0] rel_after [$];
    bit [PTAG_W-1:0] rel_q [$];

    // core reset
    bit        rst_fell;
    int        release_count;
    bit        in_reset;
    bit        in_reset_prev;
    int        reset_edges;
    bit        armed;
    longint    rise_edge;
    real       core_fall_time;
    real       core_rise_time;
    bit        core_low;

    // what the drivers put on the ports for the coming edge
    rat_group  drv_group;
    bit        drv_dec_valid;
    rat_group  drv_flush_target;
    int        drv_flush_slot;
    bit        drv_flush_valid;
    bit        drv_retire_valid;
    bit        drv_retire_bad;
    bit        retire_last;
    bit        retire_with_flush;
    bit        bad_retire_now;

    // pending flush of the ROB
    bit        flush_pending;
    rat_group  flush_target;
    int        flush_slot;
    bit        flush_keep;
    rat_group  retire_force;

    // restore in progress
    bit        rs_active;
    longint    rs_f;
    rat_group  rs_target;
    int        rs_n;
    longint    rs_rise;
    bit        rs_armed;
    int        rs_tight;
    longint    accept_edges [$];
    bit        rs_dec_seen;
    string     rs_detail;
    int        stall_run;

    // sampled at the edge
    bit        s_dec_valid;
    bit        s_dec_ready;
    bit        s_dsp_valid;
    bit [5:0]  s_dsp_group;
    bit [9:0]  s_dsp_op_valid;
    bit [SOURCES*PTAG_W-1:0] s_dsp_src_tag;
    bit [9:0]  s_dsp_dst_valid;
    bit [SLOTS*PTAG_W-1:0] s_dsp_dst_tag;
    bit [SLOTS*PTAG_W-1:0] s_dsp_prior_tag;
    bit        s_dsp_credit;
    bit        s_flush_valid;
    bit        s_flush_ready;
    bit [5:0]  s_flush_group;
    bit [3:0]  s_flush_slot;
    bit        s_retire_valid;
    bit [5:0]  s_retire_group;
    bit [9:0]  s_release_valid;
    bit [SLOTS*PTAG_W-1:0] s_release_tag;

    // ========================================================================
    // Counters and status as the registers may show them
    // ========================================================================
    // Each counter is kept as a lower bound (events certainly counted) and
    // an upper bound (events possibly counted), per clk edge, because
    // COUNT_EN and the counters' own pipelines may move an event by a few
    // cycles. Status bits are kept as 0, 1 or 2 (either).
    longint    cnt_lo [5];
    longint    cnt_hi [5];
    longint    hist_lo [5][HISTORY];
    longint    hist_hi [5][HISTORY];
    byte       hist_status [3][HISTORY];
    byte       status_now [2];
    longint    status_set_edge [2];
    longint    walk_due_edge [$];
    int        walk_due_count [$];
    bit        walk_due_lo [$];

    bit        control_value;
    bit        control_prev;
    real       control_time;

    // ========================================================================
    // Fabric-domain state of the bench
    // ========================================================================
    ahb_transfer ahb_queue [$];
    ahb_transfer ahb_address;
    ahb_transfer ahb_data;
    ahb_transfer ahb_defer [$];
    int        ahb_next_id;
    int        ahb_hold_left;
    int        ahb_gap;
    bit        h_fell;
    bit        h_in_reset;
    int        h_reset_edges;
    bit        harmed;
    longint    h_release_edge;

    // Shift moves every flop of a stitched netlist, so the fabric-reset
    // outputs are not judged until the flops have left shift for two edges.
    int        scan_quiet;

    // ========================================================================
    // Group generation
    // ========================================================================
    int        hot_regs [12];

    function automatic int random_reg(int mode);
        case (mode)
            MODE_REPEAT: return hot_regs[pick(3)];
            MODE_DRY:    return 16 * dry_slice + pick(16);
            default:     return chance(35) ? hot_regs[pick(12)] : pick(128);
        endcase
    endfunction

    function automatic rat_group make_group(int mode);
        rat_group g = new();
        int written [$];
        int budget;
        int valid_pct;
        int write_pct;
        int src_pct;
        int dep_pct;
        int branch_pct;
        int dests;

        if (mode == MODE_RANDOM) begin
            int roll = pick(100);
            mode = (roll < 45) ? MODE_MIXED :
                   (roll < 60) ? MODE_FULL :
                   (roll < 72) ? MODE_REPEAT :
                   (roll < 84) ? MODE_BRANCH_FIRST :
                   (roll < 92) ? MODE_FEW :
                   (roll < 97) ? MODE_TWO_BRANCH :
                   (roll < 99) ? MODE_EMPTY : MODE_THREE_BRANCH;
        end

        // fields of invalid operations and sources carry junk
        begin
            bit [511:0] junk = junk512();
            g.src_num   = junk[209:0];
            junk        = junk512();
            g.dst_num   = junk[69:0];
            g.src_valid = junk[99:70];
            g.dst_valid = junk[109:100];
            g.branch    = junk[119:110];
        end
        g.op_valid = '0;

        valid_pct  = 85;
        write_pct  = 75;
        src_pct    = 60;
        dep_pct    = 40;
        branch_pct = 12;
        budget     = 2;
        case (mode)
            MODE_FULL: begin
                valid_pct  = 100;
                write_pct  = 92;
                src_pct    = 75;
                dep_pct    = 50;
            end
            MODE_REPEAT: begin
                valid_pct  = 100;
                write_pct  = 95;
                dep_pct    = 60;
                branch_pct = 18;
            end
            MODE_FEW: begin
                valid_pct  = 25;
                write_pct  = 20;
                branch_pct = 0;
            end
            MODE_DRY: begin
                valid_pct  = 100;
                write_pct  = 100;
                branch_pct = 0;
            end
            MODE_TWO_BRANCH: begin
                valid_pct  = 40;
                write_pct  = 15;
                branch_pct = 0;
            end
            MODE_EMPTY: begin
                valid_pct  = 0;
            end
            MODE_THREE_BRANCH: begin
                branch_pct = 45;
                budget     = 4;
            end
            default: ;
        endcase

        dests = 0;
        for (int i = 0; i < SLOTS; i++) begin
            bit is_branch;
            bit writes;
            if (!chance(valid_pct)) continue;
            g.op_valid[i] = 1'b1;
            is_branch = (budget > 0) && chance(branch_pct);
            if (mode == MODE_BRANCH_FIRST && i == 0) is_branch = 1;
            if (is_branch) budget--;
            g.branch[i] = is_branch;
            writes = chance(write_pct);
            if (mode == MODE_FEW && dests > 0) writes = 0;
            g.dst_valid[i] = writes;
            for (int j = 0; j < 3; j++) begin
                bit reads = chance(src_pct);
                g.src_valid[3*i+j] = reads;
                if (reads) begin
                    int r = (written.size() > 0 && chance(dep_pct)) ? written[pick(written.size())] : random_reg(mode);
                    g.src_num[7*(3*i+j) +: 7] = r[6:0];
                end
            end
            if (writes) begin
                int r = random_reg(mode);
                g.dst_num[7*i +: 7] = r[6:0];
                written.push_back(r);
                dests++;
            end
        end

        // exactly two branches, or three and more
        if (mode == MODE_TWO_BRANCH || mode == MODE_THREE_BRANCH) begin
            int wanted = (mode == MODE_TWO_BRANCH) ? 2 : 3 + pick(2);
            for (int i = SLOTS - 1; i >= 0 && g.valid_branches() < wanted; i--) begin
                if (!(g.op_valid[i] && g.branch[i])) begin
                    g.op_valid[i] = 1'b1;
                    g.branch[i]   = 1'b1;
                end
            end
        end
        return g;
    endfunction

    // group that reads 30 map entries, from first on
    function automatic rat_group probe_group(int first);
        rat_group g = new();
        for (int i = 0; i < SLOTS; i++) begin
            g.set_op(i, -1, (first + 3*i) % 128, (first + 3*i + 1) % 128, (first + 3*i + 2) % 128, 0);
        end
        g.label = -1;
        return g;
    endfunction

    // group of count destinations, each a different entry of one slice
    function automatic rat_group slice_group(int slice, int count);
        rat_group g = new();
        int entries [ENTRIES];
        for (int e = 0; e < ENTRIES; e++) entries[e] = e;
        for (int e = ENTRIES - 1; e > 0; e--) begin
            int j = pick(e + 1);
            int keep = entries[e];
            entries[e] = entries[j];
            entries[j] = keep;
        end
        for (int i = 0; i < count; i++) g.set_op(i, ENTRIES * slice + entries[i], pick(128), pick(128), -1, 0);
        return g;
    endfunction

    // ========================================================================
    // Edge of clk: sample, model and check
    // ========================================================================
    always @(posedge clk) begin
        edge_count = edge_count + 1;
        s_dec_valid     = drv_dec_valid;
        s_dec_ready     = dec_ready;
        s_dsp_valid     = dsp_valid;
        s_dsp_group     = dsp_group;
        s_dsp_op_valid  = dsp_op_valid;
        s_dsp_src_tag   = dsp_src_tag;
        s_dsp_dst_valid = dsp_dst_valid;
        s_dsp_dst_tag   = dsp_dst_tag;
        s_dsp_prior_tag = dsp_prior_tag;
        s_dsp_credit    = dsp_credit;
        s_flush_valid   = rob_flush_valid;
        s_flush_ready   = rob_flush_ready;
        s_flush_group   = rob_flush_group;
        s_flush_slot    = rob_flush_slot;
        s_retire_valid  = rob_retire_valid;
        s_retire_group  = rob_retire_group;
        s_release_valid = rob_release_valid;
        s_release_tag   = rob_release_tag;
        if (run_key == RUN_KEY && !failed) core_edge();
    end

    always @(negedge rst_n) if (run_key == RUN_KEY) begin
        if (verbose) $display("%0.3f ns, clk edge %0d: rst_n falls", $realtime, edge_count);
        rst_fell       = 1;
        core_fall_time = $realtime;
        core_low       = 1;
    end

    always @(posedge rst_n) if (run_key == RUN_KEY) begin
        if (verbose) $display("%0.3f ns, clk edge %0d: rst_n rises", $realtime, edge_count);
        core_rise_time = $realtime;
        core_low       = 0;
    end

    function automatic int outstanding_credits();
        return exp_q.size() + dsp_owed;
    endfunction

    // decode transfers since an edge, discarded ones too
    function automatic int acceptances_since(longint first);
        int count = 0;
        foreach (accept_edges[k]) if (accept_edges[k] >= first) count++;
        return count;
    endfunction

    function automatic void reset_state();
        model.reset();
        exp_q.delete();
        s1_q.delete();
        rel_next.delete();
        rel_after.delete();
        rel_q.delete();
        dsp_owed      = 0;
        discard_until = -1;
        flush_pending = 0;
        retire_force  = null;
        rs_active     = 0;
        stall_run     = 0;
        for (int c = 0; c < 5; c++) begin
            cnt_lo[c] = 0;
            cnt_hi[c] = 0;
        end
        status_now[0] = 0;
        status_now[1] = 0;
        walk_due_edge.delete();
        walk_due_count.delete();
        walk_due_lo.delete();
    endfunction

    task automatic core_edge();
        in_reset_prev = in_reset;
        if (!rst_n || rst_fell) begin
            in_reset      = 1;
            release_count = 0;
            rst_fell      = 0;

            // a pulse that fell and rose between two edges: this is the
            // first edge after the rise
            if (rst_n) begin
                release_count = 1;
                rise_edge     = edge_count;
            end
        end else if (release_count < 3) begin
            release_count++;
            in_reset = 1;
            if (release_count == 1) rise_edge = edge_count;
        end else begin
            in_reset = 0;
        end
        reset_edges = in_reset ? reset_edges + 1 : 0;
        if (verbose && (edge_count <= rise_edge + 6 || in_reset)) begin
            $display("clk edge %0d: rst_n %0d, in reset %0d, dec_ready %0d rob_flush_ready %0d dsp_valid %0d", edge_count, rst_n, in_reset, s_dec_ready, s_flush_ready, s_dsp_valid);
        end
        if (reset_edges >= 4) armed = 1;

        if (armed) begin
            if (!s_dsp_valid && (s_dsp_group != 0 || s_dsp_op_valid != 0 || s_dsp_src_tag != 0 ||
                                 s_dsp_dst_valid != 0 || s_dsp_dst_tag != 0 || s_dsp_prior_tag != 0)) begin
                fail("dsp_ outputs are not zero while dsp_valid is low");
            end
            if (in_reset && in_reset_prev && (s_dec_ready || s_flush_ready || s_dsp_valid)) begin
                fail($sformatf("core domain in reset, but dec_ready %0d rob_flush_ready %0d dsp_valid %0d",
                               s_dec_ready, s_flush_ready, s_dsp_valid));
            end
        end

        if (in_reset) begin
            reset_state();
            record_history();
            return;
        end
        if (edge_count == rise_edge + 4 && (!s_dec_ready || !s_flush_ready)) begin
            fail($sformatf("dec_ready %0d rob_flush_ready %0d at the fifth clk edge after rst_n rose, expected both high", s_dec_ready, s_flush_ready));
        end

        apply_releases();
        rename_stage();
        foreach (s1_q[k]) if (s1_q[k].accept_edge + 2 == edge_count && s1_q[k].valid_branches() >= 3) set_status(0);
        present_check();
        if (s_dec_valid && s_dec_ready) accept_group();
        // A retire of the flushing group itself in the cycle of its flush
        // keeps only the slots below the new limit, so the flush comes first.
        retire_last = s_retire_valid && s_flush_valid && s_flush_ready && drv_flush_target != null &&
                      model.live.size() > 0 && model.live[0] == drv_flush_target && model.live[0].num == s_retire_group;
        if (s_retire_valid && !retire_last) retire_group();
        restore_checks();
        if (s_flush_valid && s_flush_ready) flush_group();
        if (retire_last) retire_group();
        if (s_dsp_credit) begin
            if (dsp_owed == 0) fail("bench returned a dispatch credit it did not hold");
            else dsp_owed--;
        end
        for (int i = 0; i < SLOTS; i++) begin
            if (s_release_valid[i]) rel_after.push_back(s_release_tag[PTAG_W*i +: PTAG_W]);
        end
        liveness_check();
        if (edge_count >= rise_edge + 4 && !(rs_active && rs_rise < 0) && !s_flush_ready) begin
            fail("rob_flush_ready is low outside a restore");
        end
        count_events();
        record_history();
        deferred_checks();
    endtask

    // ------------------------------------------------------------------------
    // Releases take effect two edges after they are sampled
    // ------------------------------------------------------------------------
    function automatic void apply_releases();
        int to_slice0 = 0;
        foreach (rel_next[k]) if (rel_next[k][PTAG_W-1:TAG_W] == 0) to_slice0++;
        if (to_slice0 == SLOTS && model.tail[0] % 8 == 7) far_spill_rows[(model.tail[0] % PREGS) / 8] = 1'b1;
        foreach (rel_next[k]) begin
            string why = model.push_release(rel_next[k]);
            if (why != "") fail(why);
        end
        rel_next = rel_after;
        rel_after.delete();
    endfunction

    // ------------------------------------------------------------------------
    // S1: the slices rename a group three edges after acceptance
    // ------------------------------------------------------------------------
    function automatic void rename_stage();
        while (s1_q.size() > 0 && s1_q[0].accept_edge + 3 <= edge_count) begin
            rat_group g = s1_q.pop_front();
            string why = model.rename(g);
            if (why != "") fail(why);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch: every field, exactly, in the cycle after edge t + 4
    // ------------------------------------------------------------------------
    function automatic string first_difference(rat_group g);
        for (int i = 0; i < SLOTS; i++) begin
            for (int j = 0; j < 3; j++) begin
                int k = 3*i + j;
                if (s_dsp_src_tag[PTAG_W*k +: PTAG_W] != g.src_tag[PTAG_W*k +: PTAG_W]) begin
                    return $sformatf("op %0d source %0d (r%0d, valid %0d): tag %0d, expected %0d",
                                     i, j, g.src(k), g.op_valid[i] && g.src_valid[k], s_dsp_src_tag[PTAG_W*k +: PTAG_W], g.src_tag[PTAG_W*k +: PTAG_W]);
                end
            end
            if (s_dsp_dst_tag[PTAG_W*i +: PTAG_W] != g.dst_tag[PTAG_W*i +: PTAG_W]) begin
                return $sformatf("op %0d destination r%0d: new tag %0d, expected %0d", i, g.dst(i), s_dsp_dst_tag[PTAG_W*i +: PTAG_W], g.dst_tag[PTAG_W*i +: PTAG_W]);
            end
            if (s_dsp_prior_tag[PTAG_W*i +: PTAG_W] != g.prior_tag[PTAG_W*i +: PTAG_W]) begin
                return $sformatf("op %0d destination r%0d: prior tag %0d, expected %0d", i, g.dst(i), s_dsp_prior_tag[PTAG_W*i +: PTAG_W], g.prior_tag[PTAG_W*i +: PTAG_W]);
            end
        end
        return "";
    endfunction

    function automatic void present_check();
        if (exp_q.size() > 0 && exp_q[0].present_edge == edge_count) begin
            rat_group g = exp_q.pop_front();
            string why;
            if (!s_dsp_valid) begin
                fail($sformatf("group latency: %s accepted at edge %0d is not presented at edge %0d", g.describe(), g.accept_edge, g.accept_edge + 4));
                return;
            end
            if (s_dsp_group != g.num) begin
                fail($sformatf("dsp_group %0d, expected %s", s_dsp_group, g.describe()));
                return;
            end
            if (s_dsp_op_valid != g.op_valid) begin
                fail($sformatf("%s: dsp_op_valid %b, expected %b", g.describe(), s_dsp_op_valid, g.op_valid));
                return;
            end
            if (s_dsp_dst_valid != (g.op_valid & g.dst_valid)) begin
                fail($sformatf("%s: dsp_dst_valid %b, expected %b", g.describe(), s_dsp_dst_valid, g.op_valid & g.dst_valid));
                return;
            end
            why = first_difference(g);
            if (why != "") begin
                fail($sformatf("%s: %s", g.describe(), why));
                return;
            end
            g.presented = 1;
            dsp_owed++;
            stat_groups++;
        end else if (s_dsp_valid) begin
            fail($sformatf("group %0d presented where none was expected (nothing accepted at edge %0d, or it was flushed)", s_dsp_group, edge_count - 5));
        end
    endfunction

    // ------------------------------------------------------------------------
    // Decode transfer: stall rules, then allocation
    // ------------------------------------------------------------------------
    function automatic void accept_group();
        rat_group g = drv_group;
        int recent = 0;
        dec_current = null;
        accept_edges.push_back(edge_count);
        while (accept_edges.size() > 16) void'(accept_edges.pop_front());
        if (g == null) begin
            fail("bench: transfer without a group");
            return;
        end
        if (verbose) $display("edge %0d: decode transfer%s", edge_count, edge_count <= discard_until ? ", discarded" : "");
        if (edge_count <= discard_until) begin
            stat_discarded++;
            if (edge_count > discard_until - 2) stat_late_discards++;
            return;
        end

        // dec_ready counts what groups already accepted may still take
        if (model.live.size() >= GROUPS) fail("decode transfer accepted with all 64 group numbers allocated");
        if (model.ckpt_free() < 2) fail($sformatf("decode transfer accepted with %0d checkpoints free", model.ckpt_free()));
        if (outstanding_credits() >= 8) fail("decode transfer accepted without a dispatch credit");
        foreach (s1_q[k]) if (s1_q[k].accept_edge >= edge_count - 2) recent++;
        for (int s = 0; s < SLICES; s++) begin
            int pending = 0;
            foreach (rel_next[k]) if (rel_next[k][PTAG_W-1:TAG_W] == s) pending++;
            if (model.free_tags(s) + pending - 10 * recent < 10) begin
                fail($sformatf("decode transfer accepted with slice %0d short of ten free tags (%0d free, %0d groups not yet renamed)",
                               s, model.free_tags(s), recent));
            end
        end

        model.allocate(g, edge_count);
        g.present_edge = edge_count + 5;
        s1_q.push_back(g);
        exp_q.push_back(g);
        if (window_start >= 0 && edge_count >= window_start && edge_count < window_start + 1000) window_ops += g.valid_ops();
    endfunction

    // ------------------------------------------------------------------------
    // Retire and the releases that follow it
    // ------------------------------------------------------------------------
    function automatic void retire_group();
        rat_group g = model.retire(s_retire_group);
        if (g == null) begin
            if (!drv_retire_bad) fail($sformatf("bench: retire of group %0d is not legal", s_retire_group));
            stat_bad_retires++;
            set_status(1);
            return;
        end
        if (drv_retire_bad) fail("bench: retire meant to be illegal names the oldest group");
        if (s_flush_valid && s_flush_ready) stat_same_edge_retires++;
        if (rs_active && edge_count == rs_f + 1 && g == rs_target) stat_next_edge_retires++;
        if (rs_active && edge_count == rs_f && g == rs_target) stat_target_retires++;
        for (int i = 0; i < g.limit; i++) begin
            if (g.writes(i)) rel_q.push_back(g.prior_tag[PTAG_W*i +: PTAG_W]);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Flush
    // ------------------------------------------------------------------------
    function automatic void flush_group();
        rat_group t = drv_flush_target;
        string    why;
        int       n;
        int       tight = 1000;
        if (t == null || t.num != s_flush_group || drv_flush_slot != s_flush_slot) begin
            fail("bench: flush on the port differs from the flush intended");
            return;
        end
        for (int s = 0; s < SLICES; s++) if (model.free_tags(s) < tight) tight = model.free_tags(s);
        foreach (s1_q[k]) if (s1_q[k].accept_edge == edge_count - 1 && s1_q[k].ckpt_count > 0 && s1_q[k].ckpt_slot[0] == 0) stat_d1_branch++;
        if (t.present_edge == edge_count) stat_current_flushes++;

        n = model.flush(t, s_flush_slot, edge_count, why);
        if (why != "") begin
            fail(why);
            return;
        end
        foreach (exp_q[k]) begin
            if (exp_q[k].seq <= t.seq) fail("bench: a group older than the flush point was still to be presented");
        end

        // the group accepted at edge f - 1 still reaches the slices at f + 1
        foreach (s1_q[k]) begin
            if (s1_q[k].accept_edge == edge_count - 1 && s1_q[k].valid_branches() >= 3) set_status(0);
            if (s1_q[k].accept_edge == edge_count) stat_discarded++;
        end
        exp_q.delete();
        s1_q.delete();
        discard_until = edge_count + 2;
        flush_pending = 0;

        if (verbose) begin
            $display("edge %0d: flush at %s slot %0d keep %0d, walks %0d, checkpoint %0d, %0d groups allocated", edge_count, t.describe(),
                     s_flush_slot, rob_flush_keep, n, model.last_ckpt, model.live.size());
        end
        rs_detail   = model.last_detail;
        rs_active   = 1;
        rs_f        = edge_count;
        rs_target   = t;
        rs_n        = n;
        rs_rise     = -1;
        rs_armed    = 0;
        rs_dec_seen = 0;
        rs_tight    = tight;

        stat_flushes++;
        stat_walked += n;
        if (n > stat_max_walk) stat_max_walk = n;
        if (n == 0) stat_exact_flushes++;

        add_event(2, 1);
        if (n > 0) begin
            bit en_lo;
            bit en_hi;
            count_enable(en_lo, en_hi);
            if (en_hi) cnt_hi[3] += n;
            walk_due_edge.push_back(edge_count + 6 + n + 2);
            walk_due_count.push_back(n);
            walk_due_lo.push_back(en_lo);
        end
    endfunction

    // ------------------------------------------------------------------------
    // Restore sequence and its time limit of 6 + n edges
    // ------------------------------------------------------------------------
    function automatic void restore_checks();
        longint e;
        if (!rs_active) return;
        e = edge_count - rs_f;
        if (e == 1 && s_flush_ready) fail("rob_flush_ready is high at the edge after a flush was accepted");
        if (e == 3 && s_dec_ready) fail("dec_ready is still high three edges after a flush was accepted");
        if (e == 3) begin
            rs_armed = (rs_tight - 10 * acceptances_since(rs_f - 5) >= 20) && (8 - outstanding_credits() >= 1) &&
                       (model.live.size() <= GROUPS - 3) && (model.ckpt_free() >= 6);
        end
        if (rs_rise < 0) begin
            if (s_flush_ready) begin
                rs_rise = edge_count;
                if (verbose) $display("edge %0d: restore ended %0d edges after the flush, n %0d", edge_count, e, rs_n);
            end else if (e >= 6 + rs_n) begin
                fail($sformatf("restore time: rob_flush_ready still low %0d edges after the flush, limit 6 + %0d (%s)", e, rs_n, rs_detail));
            end
            if (e >= 3 && s_dec_ready && rs_rise != edge_count) begin
                fail("dec_ready is high while the restore still holds rob_flush_ready low");
            end
        end
        if (e >= 3 && s_dec_ready) rs_dec_seen = 1;
        if (rs_armed && !rs_dec_seen && e >= 6 + rs_n) begin
            fail($sformatf("restore time: dec_ready still low %0d edges after the flush, limit 6 + %0d, with every resource free (%s)", e, rs_n, rs_detail));
        end
        if (rs_armed && e == 6 + rs_n) stat_restore_checked++;
        if (rs_rise >= 0 && e > 6 + rs_n) rs_active = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Decode must not stall while every resource is free
    // ------------------------------------------------------------------------
    function automatic void liveness_check();
        bit plenty = 1;
        if (rs_active || edge_count < rise_edge + 8 || !s_dec_valid || s_dec_ready) begin
            stall_run = 0;
            return;
        end
        if (8 - outstanding_credits() < 2) plenty = 0;
        if (model.live.size() > GROUPS - 4) plenty = 0;
        if (model.ckpt_free() < 8) plenty = 0;
        for (int s = 0; s < SLICES; s++) if (model.free_tags(s) - 10 * acceptances_since(edge_count - 6) < 30) plenty = 0;
        stall_run = plenty ? stall_run + 1 : 0;
        if (stall_run > 8) fail("dec_ready low for 8 edges with decode valid and every resource free");
    endfunction

    // ------------------------------------------------------------------------
    // Counter events
    // ------------------------------------------------------------------------
    function automatic void count_enable(output bit en_lo, output bit en_hi);
        if ($realtime - control_time < 4.0 * period_ns + 1.0) begin
            en_lo = control_value & control_prev;
            en_hi = control_value | control_prev;
        end else begin
            en_lo = control_value;
            en_hi = control_value;
        end
    endfunction

    function automatic void add_event(int counter, int amount);
        bit en_lo;
        bit en_hi;
        count_enable(en_lo, en_hi);
        if (en_hi) cnt_hi[counter] += amount;
        if (en_lo && edge_count >= rise_edge + 5) cnt_lo[counter] += amount;
    endfunction

    function automatic void count_events();
        if (s_dsp_valid) begin
            add_event(0, 1);
            add_event(1, $countones(s_dsp_op_valid));
        end
        if (s_dec_valid && !s_dec_ready) add_event(4, 1);
        while (walk_due_edge.size() > 0 && walk_due_edge[0] <= edge_count) begin
            if (walk_due_lo[0]) cnt_lo[3] += walk_due_count[0];
            void'(walk_due_edge.pop_front());
            void'(walk_due_count.pop_front());
            void'(walk_due_lo.pop_front());
        end
    endfunction

    function automatic void set_status(int b);
        if (verbose) $display("edge %0d: STATUS bit %0d set", edge_count, b);
        status_now[b]      = 1;
        status_set_edge[b] = edge_count;
    endfunction

    function automatic void record_history();
        int h = int'(edge_count % HISTORY);
        for (int c = 0; c < 5; c++) begin
            hist_lo[c][h] = cnt_lo[c];
            hist_hi[c][h] = cnt_hi[c];
        end
        hist_status[0][h] = in_reset ? 0 : status_now[0];
        hist_status[1][h] = in_reset ? 0 : status_now[1];
        hist_status[2][h] = (!in_reset && rs_active && (rs_rise < 0 || rs_rise == edge_count)) ? 1 : 0;
    endfunction

    // ========================================================================
    // Drivers, on the falling edge of clk
    // ========================================================================
    always @(negedge clk) begin
        if (run_key == RUN_KEY && !failed) drive_core();
    end

    function automatic bit next_edge_in_reset();
        return !rst_n || release_count < 3;
    endfunction

    function automatic void drive_core();
        bit reset_next = next_edge_in_reset();
        drive_decode(reset_next);
        drive_flush(reset_next);
        drive_retire(reset_next);
        drive_release(reset_next);
        drive_credit(reset_next);
    endfunction

    function automatic void put_group(rat_group g);
        dec_op_valid  = g.op_valid;
        dec_src_num   = g.src_num;
        dec_src_valid = g.src_valid;
        dec_dst_num   = g.dst_num;
        dec_dst_valid = g.dst_valid;
        dec_branch    = g.branch;
    endfunction

    function automatic void drive_decode(bit reset_next);
        bit offer;
        if (dec_current == null) begin
            if (dec_directed.size() > 0) dec_current = dec_directed.pop_front();
            else if (dec_rate > 0 && chance(dec_rate)) dec_current = make_group(dec_mode);
        end
        offer = (dec_current != null) && !(withdraw_pct > 0 && chance(withdraw_pct));
        if (offer) begin
            put_group(dec_current);
        end else if (dec_junk) begin
            rat_group junk = make_group(MODE_MIXED);
            put_group(junk);
        end else begin
            dec_op_valid  = '0;
            dec_src_num   = '0;
            dec_src_valid = '0;
            dec_dst_num   = '0;
            dec_dst_valid = '0;
            dec_branch    = '0;
        end
        dec_valid     = offer;
        drv_dec_valid = offer;
        drv_group     = offer ? dec_current : null;
    endfunction

    function automatic bit flush_legal(rat_group g, int slot);
        if (g == null || model.find(g) < 0) return 0;
        if (slot >= g.limit) return 0;
        return g.presented || (exp_q.size() > 0 && exp_q[0] == g && g.present_edge == edge_count + 1);
    endfunction

    function automatic void choose_flush();
        rat_group candidates [$];
        rat_group g;
        int slots [$];
        int style = flush_style;
        foreach (model.live[k]) if (model.live[k].presented) candidates.push_back(model.live[k]);
        if (exp_q.size() > 0 && exp_q[0].present_edge == edge_count + 1 && chance(flush_current_pct)) begin
            candidates.delete();
            candidates.push_back(exp_q[0]);
        end
        if (candidates.size() == 0) return;
        g = chance(50) ? candidates[pick(candidates.size())] : candidates[candidates.size() - 1 - pick(candidates.size() < 4 ? candidates.size() : 4)];
        if (style == FLUSH_MIX) style = chance(50) ? FLUSH_ANY : FLUSH_BRANCH;
        if (style == FLUSH_BRANCH) begin
            for (int c = 0; c < g.ckpt_count; c++) if (g.ckpt_slot[c] < g.limit) slots.push_back(g.ckpt_slot[c]);
        end else begin
            for (int i = 0; i < g.limit; i++) if (g.op_valid[i]) slots.push_back(i);
        end
        if (slots.size() == 0) return;
        flush_target  = g;
        flush_slot    = slots[pick(slots.size())];
        flush_keep    = chance(50);
        flush_pending = 1;
    endfunction

    function automatic void drive_flush(bit reset_next);
        bit [31:0] junk = rnd32();
        rob_flush_valid  = 1'b0;
        rob_flush_group  = junk[5:0];
        rob_flush_slot   = junk[9:6];
        rob_flush_keep   = junk[10];
        drv_flush_target = null;
        if (reset_next) begin
            if (junk_in_reset) rob_flush_valid = junk[11];
            return;
        end
        if (flush_pending && !flush_legal(flush_target, flush_slot)) flush_pending = 0;
        if (!flush_pending && flush_pct > 0 && chance_permille(flush_pct)) choose_flush();
        if (flush_pending) begin
            rob_flush_valid  = 1'b1;
            rob_flush_group  = flush_target.num;
            rob_flush_slot   = 4'(flush_slot);
            rob_flush_keep   = flush_keep;
            drv_flush_target = flush_target;
            drv_flush_slot   = flush_slot;
        end
    endfunction

    function automatic void drive_retire(bit reset_next);
        bit [31:0] junk = rnd32();
        rob_retire_valid = 1'b0;
        rob_retire_group = junk[5:0];
        drv_retire_bad   = 0;
        if (reset_next) begin
            if (junk_in_reset) rob_retire_valid = junk[6];
            return;
        end
        if (bad_retire_now || (bad_retire_pct > 0 && chance_permille(bad_retire_pct))) begin
            bit [5:0] avoid = (model.live.size() > 0) ? model.live[0].num : 6'(model.next_seq);
            bad_retire_now   = 0;
            rob_retire_valid = 1'b1;
            rob_retire_group = avoid + 6'(1 + pick(63));
            drv_retire_bad   = 1;
            return;
        end
        if (model.live.size() > 0) begin
            rat_group g = model.live[0];
            bit ready = g.presented && g.present_edge <= edge_count && !(flush_pending && flush_target == g);
            bit flushed = flush_pending && flush_target == g && rob_flush_ready === 1'b1;
            bit go;
            if (retire_with_flush) ready = g.presented && flushed;
            if (retire_force != null) go = (retire_force == g);
            else go = (retire_mode == PROMPT) || (retire_mode == RANDOM && chance(retire_pct));
            if (ready && go) begin
                rob_retire_valid = 1'b1;
                rob_retire_group = g.num;
                if (retire_force == g) retire_force = null;
            end
        end
    endfunction

    function automatic void drive_release(bit reset_next);
        int lanes [10];
        int count;
        bit [511:0] junk = junk512();
        rob_release_valid = '0;
        rob_release_tag   = junk[SLOTS*PTAG_W-1:0];
        if (reset_next) begin
            if (junk_in_reset) rob_release_valid = junk[509:500];
            return;
        end
        if (release_mode == HOLD || rel_q.size() == 0) return;
        count = (rel_q.size() < 10) ? rel_q.size() : 10;
        if (release_mode == RANDOM) count = pick(count + 1);
        for (int i = 0; i < 10; i++) lanes[i] = i;
        for (int i = 9; i > 0; i--) begin
            int j = pick(i + 1);
            int keep = lanes[i];
            lanes[i] = lanes[j];
            lanes[j] = keep;
        end
        for (int c = 0; c < count; c++) begin
            rob_release_valid[lanes[c]]          = 1'b1;
            rob_release_tag[PTAG_W*lanes[c] +: PTAG_W] = rel_q.pop_front();
        end
    endfunction

    function automatic void drive_credit(bit reset_next);
        bit [31:0] junk = rnd32();
        int held;
        dsp_credit = 1'b0;
        if (reset_next) begin
            if (junk_in_reset) dsp_credit = junk[0];
            return;
        end
        held = dsp_owed + ((exp_q.size() > 0 && exp_q[0].present_edge == edge_count + 1) ? 1 : 0);
        case (credit_mode)
            PROMPT:  dsp_credit = (held > 0);
            RANDOM:  dsp_credit = (held > 0) && chance(credit_pct);
            default: dsp_credit = 1'b0;
        endcase
    endfunction

    // ========================================================================
    // AHB-Lite manager
    // ========================================================================
    always @(negedge hresetn) if (run_key == RUN_KEY) begin
        if (verbose) $display("%0.3f ns, hclk edge %0d: hresetn falls", $realtime, hedge_count);
        h_fell = 1;
        if (ahb_data != null) begin
            ahb_data.aborted = 1;
            ahb_data.done    = 1;
            ahb_data         = null;
        end
        if (ahb_address != null) begin
            ahb_address.aborted = 1;
            ahb_address.done    = 1;
            ahb_address         = null;
        end
        ahb_other_wait = 1'b0;
        control_prev   = control_value;
        control_value  = 1'b1;
        control_time   = $realtime;
    end

    always @(posedge hclk) begin
        hedge_count = hedge_count + 1;
        if (run_key == RUN_KEY && !failed) ahb_edge();
    end

    always @(negedge hclk) begin
        if (run_key == RUN_KEY && !failed) ahb_drive();
    end

    function automatic void ahb_edge();
        bit was_reset = h_in_reset;
        h_in_reset = !hresetn || h_fell;
        h_fell     = 0;
        h_reset_edges = h_in_reset ? h_reset_edges + 1 : 0;
        if (h_reset_edges >= 3) harmed = 1;
        if (scan_en) scan_quiet = 3;
        else if (scan_quiet > 0) scan_quiet--;
        if (verbose && h_in_reset) $display("hclk edge %0d in fabric reset: ahb_readyout %0d ahb_resp %0d", hedge_count, ahb_readyout, ahb_resp);
        if (harmed && was_reset && scan_quiet == 0 && (!ahb_readyout || ahb_resp)) begin
            fail($sformatf("fabric reset: ahb_readyout %0d ahb_resp %0d, expected ready and OKAY", ahb_readyout, ahb_resp));
        end
        if (h_in_reset) begin
            h_release_edge = -1;
            return;
        end
        if (was_reset) h_release_edge = hedge_count;

        // data phase
        if (ahb_data != null) begin
            ahb_transfer t = ahb_data;
            if (ahb_readyout) begin
                if (ahb_resp != t.error_first) t.error_shape = 0;
                t.resp       = ahb_resp;
                t.rdata      = ahb_rdata;
                t.done_hedge = hedge_count;
                t.done_cedge = edge_count;
                t.done_time  = $realtime;
                t.done       = 1;
                ahb_data     = null;
                if (verbose) begin
                    $display("hclk edge %0d, clk edge %0d: %s ends, resp %0d, data 0x%08h, %0d wait states, address phase at clk edge %0d",
                             hedge_count, edge_count, t.describe(), t.resp, t.rdata, t.waits, t.ap_cedge);
                end
                ahb_judge(t);
            end else begin
                t.waits++;
                if (ahb_resp) begin
                    if (t.error_first) t.error_shape = 0;
                    t.error_first = 1;
                end else if (t.error_first) begin
                    t.error_shape = 0;
                end
                if (t.waits > 200) fail($sformatf("%s never completes", t.describe()));
            end
        end else if (harmed && (!ahb_readyout || ahb_resp)) begin
            fail($sformatf("slave drives ahb_readyout %0d ahb_resp %0d with no transfer of its own", ahb_readyout, ahb_resp));
        end

        // address phase
        if (ahb_address != null && ahb_ready) begin
            if (ahb_address.is_transfer()) begin
                ahb_address.ap_hedge = hedge_count;
                ahb_address.ap_cedge = edge_count;
                ahb_address.ap_time  = $realtime;
                ahb_data = ahb_address;
            end else begin
                ahb_address.done = 1;
            end
            ahb_address = null;
        end
    endfunction

    function automatic void ahb_drive();
        bit [31:0] junk = rnd32();
        ahb_other_wait = 1'b0;
        ahb_wdata      = (ahb_data != null && ahb_data.write) ? ahb_data.wdata : (ahb_junk_idle ? rnd32() : 32'd0);
        if (!hresetn || h_release_edge < 0) begin
            ahb_sel   = junk[0];
            ahb_trans = 2'b00;
            ahb_addr  = junk[15:8];
            ahb_write = junk[1];
            ahb_size  = junk[4:2];
            ahb_wdata = rnd32();
            return;
        end
        if (ahb_address == null && ahb_queue.size() > 0) begin
            if (ahb_gap > 0) begin
                ahb_gap--;
            end else begin
                ahb_address   = ahb_queue.pop_front();
                ahb_hold_left = (ahb_data == null) ? ahb_address.hold : 0;
            end
        end
        if (ahb_address != null) begin
            ahb_transfer t = ahb_address;
            ahb_sel   = (t.kind != KIND_UNSEL);
            ahb_addr  = t.addr;
            ahb_write = t.write;
            ahb_size  = t.size;
            case (t.kind)
                KIND_SEQ:  ahb_trans = 2'b11;
                KIND_BUSY: ahb_trans = 2'b01;
                KIND_IDLE: ahb_trans = 2'b00;
                default:   ahb_trans = 2'b10;
            endcase
            if (ahb_hold_left > 0 && ahb_data == null) begin
                ahb_other_wait = 1'b1;
                ahb_hold_left--;
            end
        end else begin
            ahb_sel   = ahb_junk_idle ? junk[0] : 1'b0;
            ahb_trans = ahb_junk_idle ? {1'b0, junk[1]} : 2'b00;
            ahb_addr  = ahb_junk_idle ? junk[15:8] : 8'd0;
            ahb_write = ahb_junk_idle ? junk[2] : 1'b0;
            ahb_size  = ahb_junk_idle ? junk[5:3] : 3'd0;
        end
    endfunction

    // ------------------------------------------------------------------------
    // Outcome of one transfer
    // ------------------------------------------------------------------------
    function automatic bit known_address(bit [7:0] addr);
        return addr[1:0] == 2'b00 && addr <= ADDR_STALLS;
    endfunction

    function automatic void ahb_judge(ahb_transfer t);
        bit must_error;
        bit must_okay;
        real margin = 1.0;
        if (t.resp && !(t.error_first && t.error_shape)) begin
            fail($sformatf("%s: ERROR response is not two cycles (ready low with ERROR, then ready high with ERROR)", t.describe()));
            return;
        end
        if (!t.resp && !t.error_shape) begin
            fail($sformatf("%s: ERROR in a wait state, then OKAY", t.describe()));
            return;
        end

        // size and address errors
        if (t.size != 3'd2 || !known_address(t.addr)) begin
            if (!t.resp || t.waits != 1) fail($sformatf("%s: expected a two-cycle ERROR, got resp %0d after %0d wait states", t.describe(), t.resp, t.waits));
            return;
        end

        // fabric domain, zero wait states
        if (t.addr == ADDR_ID || t.addr == ADDR_CONTROL) begin
            bit first_after_reset = (h_release_edge >= 0 && t.ap_hedge <= h_release_edge + 3);
            if (t.resp) fail($sformatf("%s: ERROR from a fabric-domain register", t.describe()));
            if (t.waits != 0 && !first_after_reset) fail($sformatf("%s: %0d wait states from a fabric-domain register", t.describe(), t.waits));
            if (!t.write) begin
                bit [31:0] expected = (t.addr == ADDR_ID) ? ID_VALUE : {31'd0, control_value};
                if (t.rdata != expected) fail($sformatf("%s: read 0x%08h, expected 0x%08h", t.describe(), t.rdata, expected));
            end else if (t.addr == ADDR_CONTROL) begin
                control_prev  = control_value;
                control_value = t.wdata[0];
                control_time  = $realtime;
            end
            return;
        end

        // core domain, through the crossing
        must_error = (core_fall_time + 3.0 * hclk_ns + margin <= t.ap_time) && (core_low || t.ap_time <= core_rise_time + period_ns);
        must_okay  = !core_low && core_fall_time < core_rise_time && core_fall_time < t.ap_time &&
                     (t.ap_time >= core_rise_time + 3.0 * period_ns + 3.0 * hclk_ns + margin);
        if (must_error && (!t.resp || t.waits != 1)) begin
            fail($sformatf("%s during a core reset: resp %0d after %0d wait states, expected a two-cycle ERROR at once", t.describe(), t.resp, t.waits));
            return;
        end
        if (must_okay && t.resp) begin
            fail($sformatf("%s: ERROR with the core domain out of reset", t.describe()));
            return;
        end
        if (!t.resp && t.waits == 0) begin
            fail($sformatf("%s: core-domain register answered with no wait state", t.describe()));
            return;
        end
        if (t.addr == ADDR_STATUS_CLEAR && t.write) begin
            for (int b = 0; b < 2; b++) begin
                if (!t.wdata[b]) continue;
                if (t.resp) begin
                    status_now[b] = 2;
                end else begin
                    for (longint k = t.ap_cedge - 1; k <= t.done_cedge; k++) if (k >= 0) hist_status[b][int'(k % HISTORY)] = 2;
                    status_now[b] = (status_set_edge[b] >= t.ap_cedge - 6) ? 2 : 0;
                end
            end
        end
        if (!t.resp && !t.write) ahb_defer.push_back(t);
    endfunction

    // values read from the core domain, once the window has passed
    function automatic void deferred_checks();
        while (ahb_defer.size() > 0 && ahb_defer[0].done_cedge + 3 <= edge_count) begin
            ahb_transfer t = ahb_defer.pop_front();
            longint first = t.ap_cedge - 6;
            longint last  = t.done_cedge + 2;
            if (first < 0) first = 0;
            if (t.addr == ADDR_STATUS) begin
                if (t.rdata[31:3] != 0) fail($sformatf("%s: reserved bits read 0x%08h", t.describe(), t.rdata));
                for (int b = 0; b < 3; b++) begin
                    bit can0 = 0;
                    bit can1 = 0;
                    for (longint k = first; k <= last; k++) begin
                        byte v = hist_status[b][int'(k % HISTORY)];
                        if (v != 1) can0 = 1;
                        if (v != 0) can1 = 1;
                    end
                    if ((t.rdata[b] && !can1) || (!t.rdata[b] && !can0)) begin
                        fail($sformatf("%s: STATUS bit %0d reads %0d, which it does not hold between clk edges %0d and %0d",
                                       t.describe(), b, t.rdata[b], first, last));
                    end
                end
            end else if (t.addr >= ADDR_GROUPS) begin
                int c = (t.addr - ADDR_GROUPS) / 4;
                longint lo = hist_lo[c][int'(first % HISTORY)];
                longint hi = hist_hi[c][int'(last % HISTORY)];
                if (t.rdata < lo || t.rdata > hi) begin
                    fail($sformatf("%s: counter reads %0d, expected %0d to %0d", t.describe(), t.rdata, lo, hi));
                end
            end
            t.checked = 1;
        end
    endfunction

    // ========================================================================
    // Helpers for the tests
    // ========================================================================
    task automatic step(int n);
        repeat (n) @(posedge clk);
        #(period_ns * 0.25);
    endtask

    task automatic hstep(int n);
        repeat (n) @(posedge hclk);
        #(0.3);
    endtask

    function automatic ahb_transfer ahb_submit(bit [7:0] addr, bit write, bit [31:0] wdata, bit [2:0] size = 3'd2,
                                               int kind = KIND_NONSEQ, int hold = 0);
        ahb_transfer t = new(ahb_next_id, addr, write, wdata, size, kind, hold);
        ahb_next_id++;
        ahb_queue.push_back(t);
        return t;
    endfunction

    task automatic ahb_wait(ahb_transfer t);
        int guard = 0;
        while (!t.done) begin
            @(posedge hclk);
            guard++;
            if (guard > 500) fail($sformatf("%s never completes", t.describe()));
        end
        #(0.3);
    endtask

    task automatic ahb_settle(ahb_transfer t);
        int guard = 0;
        ahb_wait(t);
        while (!t.checked && !t.aborted && !t.resp && !t.write && t.is_transfer() && t.addr >= ADDR_STATUS) begin
            step(1);
            guard++;
            if (guard > 50) fail("bench: deferred check never ran");
        end
    endtask

    task automatic read(bit [7:0] addr, output bit [31:0] value);
        ahb_transfer t = ahb_submit(addr, 1'b0, 32'd0);
        ahb_settle(t);
        value = t.rdata;
    endtask

    task automatic write(bit [7:0] addr, bit [31:0] value);
        ahb_transfer t = ahb_submit(addr, 1'b1, value);
        ahb_wait(t);
    endtask

    task automatic read_all();
        ahb_transfer t [$];
        for (int a = 0; a <= 8; a++) begin
            if (a == 3) continue;
            t.push_back(ahb_submit(8'(4 * a), 1'b0, 32'd0));
        end
        foreach (t[k]) ahb_settle(t[k]);
    endtask

    task automatic expect_status(bit [2:0] expected, string why);
        bit [31:0] value;
        read(ADDR_STATUS, value);
        if (value[2:0] != expected) fail($sformatf("%s: STATUS 0x%0h, expected 0x%0h", why, value, expected));
    endtask

    task automatic illegal_retire();
        int guard = 0;
        bad_retire_now = 1;
        while (bad_retire_now) begin
            step(1);
            guard++;
            if (guard > 10) fail("bench: illegal retire never driven");
        end
        step(1);
    endtask

    task automatic send(rat_group g);
        dec_directed.push_back(g);
    endtask

    task automatic wait_presented(rat_group g);
        int guard = 0;
        while (!g.presented) begin
            step(1);
            guard++;
            if (guard > 600) fail($sformatf("%s was never presented", g.describe()));
        end
    endtask

    task automatic wait_restore();
        int guard = 0;
        while (rs_active && rs_rise < 0) begin
            step(1);
            guard++;
            if (guard > 200) fail("restore never ends");
        end
    endtask

    task automatic flush_at(rat_group g, int slot, int expected_n = -1);
        int guard = 0;
        if (!flush_legal(g, slot)) begin
            fail($sformatf("bench: flush at %s slot %0d is not legal (allocated %0d, limit %0d, presented %0d)",
                           g.describe(), slot, model.find(g) >= 0, g.limit, g.presented));
        end
        flush_target  = g;
        flush_slot    = slot;
        flush_keep    = chance(50);
        flush_pending = 1;
        while (flush_pending) begin
            step(1);
            guard++;
            if (guard > 200) fail("flush never accepted");
        end
        if (expected_n >= 0 && model.last_n != expected_n) begin
            fail($sformatf("bench: flush at %s slot %0d walks %0d groups, the test meant %0d", g.describe(), slot, model.last_n, expected_n));
        end
        wait_restore();
    endtask

    // one of the youngest presented groups that hold a checkpoint
    function automatic rat_group young_presented(int among);
        rat_group found [$];
        for (int k = model.live.size() - 1; k >= 0 && found.size() < among; k--) begin
            if (model.live[k].presented && model.live[k].ckpt_count > 0) found.push_back(model.live[k]);
        end
        if (found.size() == 0) begin
            fail("bench: no presented group holds a checkpoint");
            return null;
        end
        return found[pick(found.size())];
    endfunction

    task automatic wait_decode_empty();
        int guard = 0;
        while (dec_directed.size() > 0 || dec_current != null) begin
            step(1);
            guard++;
            if (guard > 2000) fail("decode never took its directed groups");
        end
    endtask

    // stop decode, retire everything, let the releases land
    task automatic drain();
        int guard = 0;
        dec_rate       = 0;
        flush_pct      = 0;
        bad_retire_pct = 0;
        withdraw_pct   = 0;
        wait_decode_empty();
        retire_mode  = PROMPT;
        release_mode = PROMPT;
        credit_mode  = PROMPT;
        retire_force = null;
        while (rs_active || exp_q.size() > 0 || model.live.size() > 0 || rel_q.size() > 0 || rel_next.size() > 0 ||
               rel_after.size() > 0 || dsp_owed > 0 || flush_pending) begin
            step(1);
            guard++;
            if (guard > 3000) fail($sformatf("drain never ends: %0d groups allocated, %0d releases queued", model.live.size(), rel_q.size()));
        end
        step(4);
    endtask

    // every map entry, read back through dispatch
    task automatic probe_map();
        rat_group last;
        for (int first = 0; first < 128; first += 30) begin
            last = probe_group(first);
            send(last);
        end
        wait_presented(last);
    endtask

    task automatic core_reset(int cycles);
        #(period_ns * (0.05 + 0.9 * pick(1000) / 1000.0));
        rst_n = 1'b0;
        step(cycles);
        #(period_ns * (0.05 + 0.9 * pick(1000) / 1000.0));
        rst_n = 1'b1;
    endtask

    task automatic wait_ready_after_reset();
        int guard = 0;
        while (in_reset || edge_count < rise_edge + 4) begin
            step(1);
            guard++;
            if (guard > 100) fail("core reset never ends");
        end
    endtask

    task automatic fabric_reset(int cycles);
        #(hclk_ns * (0.05 + 0.9 * pick(1000) / 1000.0));
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
    endtask

    // ========================================================================
    // Tests
    // ========================================================================
    task automatic defaults();
        dec_rate          = 100;
        dec_mode          = MODE_MIXED;
        dry_slice         = 5;
        withdraw_pct      = 0;
        dec_junk          = 0;
        credit_mode       = PROMPT;
        credit_pct        = 50;
        retire_mode       = PROMPT;
        retire_pct        = 50;
        release_mode      = PROMPT;
        flush_pct         = 0;
        flush_style       = FLUSH_ANY;
        flush_current_pct = 0;
        bad_retire_pct    = 0;
        junk_in_reset     = 0;
        ahb_junk_idle     = 0;
    endtask

    task automatic random_knobs();
        dec_rate          = 30 + pick(71);
        dec_mode          = MODE_RANDOM;
        withdraw_pct      = chance(30) ? pick(20) : 0;
        dec_junk          = chance(50);
        credit_mode       = chance(50) ? PROMPT : RANDOM;
        credit_pct        = 20 + pick(80);
        retire_mode       = chance(30) ? PROMPT : RANDOM;
        retire_pct        = 20 + pick(80);
        release_mode      = chance(40) ? PROMPT : RANDOM;
        flush_pct         = 5 + pick(60);
        flush_style       = pick(3);
        flush_current_pct = pick(25);
        bad_retire_pct    = chance(25) ? 3 : 0;
    endtask

    task automatic background_ahb(int count);
        for (int k = 0; k < count; k++) begin
            int roll = pick(100);
            bit [31:0] junk = rnd32();
            if (roll < 60)      void'(ahb_submit(pick(8) == 0 ? ADDR_STATUS : 8'(4 * (4 + pick(5))), 1'b0, 32'd0));
            else if (roll < 70) void'(ahb_submit(ADDR_STATUS_CLEAR, 1'b1, {30'd0, 2'(pick(4))}));
            else if (roll < 78) void'(ahb_submit(ADDR_CONTROL, 1'b1, {junk[31:1], chance(70) ? 1'b1 : 1'b0}));
            else if (roll < 86) void'(ahb_submit(ADDR_ID, 1'b0, 32'd0));
            else if (roll < 90) void'(ahb_submit(8'(36 + 4 * pick(50)), junk[0], junk));
            else if (roll < 94) void'(ahb_submit(8'(4 * pick(9)), 1'b0, 32'd0, 3'(pick(2)), KIND_NONSEQ, pick(3)));
            else                void'(ahb_submit(8'(4 * pick(9)), 1'b0, 32'd0, 3'd2, KIND_SEQ, pick(3)));
        end
    endtask

    // ------------------------------------------------------------------------
    task automatic test_workload();
        real full_start;
        real full_end;
        real idle_start;
        real idle_end;
        dec_mode = MODE_FULL;
        step(200);
        window_ops   = 0;
        window_start = edge_count + 1;
        full_start   = $realtime;
        step(1000);
        full_end = $realtime;
        if (stat_flushes != 0) fail("bench: the workload window holds a flush");
        $display("FIGURE ops_per_kcycle %0d", window_ops);
        drain();
        step(20);
        idle_start = $realtime;
        step(1100);
        idle_end = $realtime;
        if (stat_groups == 0 || exp_q.size() != 0) fail("bench: idle window is not idle");
        $display("FIGURE full_start_ns %0.3f", full_start);
        $display("FIGURE full_end_ns %0.3f", full_end);
        $display("FIGURE idle_start_ns %0.3f", idle_start);
        $display("FIGURE idle_end_ns %0.3f", idle_end);
        read_all();
    endtask

    // ------------------------------------------------------------------------
    // walk window, first writes in the window, cut groups
    // ------------------------------------------------------------------------
    function automatic rat_group walk_group(int base, int branch_slot);
        rat_group g = new();
        for (int i = 0; i < SLOTS; i++) g.set_op(i, base + i, base + i, (base + i + 1) % 128, pick(128), i == branch_slot);
        return g;
    endfunction

    task automatic test_review_walk();
        rat_group g;
        rat_group h;
        rat_group older;
        rat_group younger [$];
        ahb_transfer t;

        dec_rate = 0;
        drain();
        retire_mode = HOLD;

        // group writes r0 to r9 with a checkpointed branch at slot 3
        for (int s = 0; s < 6; s++) begin
            int slot = (s < 4) ? s : 2 + 2 * s - 5;
            g = walk_group(0, 3);
            h = make_group(MODE_FEW);
            send(g);
            send(h);
            wait_presented(h);
            flush_at(g, slot, slot < 3 ? 1 : slot == 3 ? 0 : 2);
            probe_map();
        end

        // flush in an older group than the checkpoint, at slot 5 and slot 0
        drain();
        retire_mode = HOLD;
        for (int b = 0; b < 2; b++) begin
            older = walk_group(16, -1);
            g     = walk_group(20, b == 0 ? 5 : 0);
            h     = make_group(MODE_MIXED);
            send(older);
            send(g);
            send(h);
            wait_presented(h);
            flush_at(older, 4, b == 0 ? 2 : 1);
            probe_map();
        end

        // the same register written twice, cut between the writes
        drain();
        retire_mode = HOLD;
        g = new();
        for (int i = 0; i < SLOTS; i++) g.set_op(i, 40 + i, 40 + i, 44, 33, 0);
        g.set_op(1, 35, 35, 35, 36, 0);
        g.set_op(2, 36, 35, 35, -1, 0);
        g.set_op(6, 35, 35, 40, -1, 0);
        g.set_op(7, 35, 35, 35, 35, 0);
        g.set_op(8, 36, 36, 35, -1, 0);
        send(g);
        younger.delete();
        for (int k = 0; k < 2; k++) begin
            h = make_group(MODE_REPEAT);
            h.branch = '0;
            younger.push_back(h);
            send(h);
        end
        wait_presented(h);
        flush_at(g, 4, 3);
        probe_map();

        // a second flush into the group already cut short
        for (int k = 0; k < 3; k++) begin
            h = make_group(k == 1 ? MODE_TWO_BRANCH : MODE_REPEAT);
            send(h);
        end
        wait_presented(h);
        flush_at(g, 2);
        probe_map();
        flush_at(g, 1);
        probe_map();

        // slot 0: the emptied group stays allocated and is retired in order
        drain();
        retire_mode = HOLD;
        older = make_group(MODE_FULL);
        g     = make_group(MODE_FULL);
        h     = make_group(MODE_FULL);
        send(older);
        send(g);
        send(h);
        wait_presented(h);
        flush_at(g, 0);
        h = make_group(MODE_FULL);
        send(h);
        wait_presented(h);
        if (h.num != g.num + 6'd1) fail($sformatf("group after a flush at slot 0 is %0d, expected %0d", h.num, g.num + 6'd1));
        if (model.live.size() != 3) fail("bench: the emptied group is not allocated");
        retire_mode = PROMPT;
        drain();
        expect_status(3'b000, "retires of an emptied group");

        // a cut group retired at the edge of a flush into a younger group
        retire_mode = HOLD;
        older = make_group(MODE_FULL);
        send(older);
        wait_presented(older);
        flush_at(older, 5);
        g = make_group(MODE_FULL);
        h = make_group(MODE_MIXED);
        send(g);
        send(h);
        wait_presented(h);
        retire_force  = older;
        flush_target  = g;
        flush_slot    = 3;
        flush_keep    = 1;
        flush_pending = 1;
        step(3);
        wait_restore();
        if (stat_same_edge_retires == 0) fail("bench: retire and flush did not meet in one cycle");
        retire_mode = PROMPT;
        probe_map();
        drain();

        // a long walk, with STATUS read while it runs
        retire_mode = HOLD;
        dec_mode    = MODE_FEW;
        younger.delete();
        for (int k = 0; k < 40; k++) begin
            h = make_group(k == 0 ? MODE_FULL : MODE_FEW);
            h.branch = '0;
            younger.push_back(h);
            send(h);
        end
        wait_presented(h);
        flush_target  = younger[0];
        flush_slot    = 0;
        for (int i = 0; i < SLOTS; i++) if (younger[0].op_valid[i]) begin flush_slot = i; break; end
        flush_keep    = 0;
        flush_pending = 1;
        while (flush_pending) step(1);
        if (model.last_n < 38) fail($sformatf("bench: long walk covers %0d groups", model.last_n));
        step(8);
        t = ahb_submit(ADDR_STATUS, 1'b0, 32'd0);
        ahb_settle(t);
        if (!t.resp && !t.rdata[2]) fail($sformatf("STATUS.RESTORING reads 0 during a walk of %0d groups", model.last_n));
        wait_restore();
        retire_mode = PROMPT;
        probe_map();
        drain();

        // Two writers of one slice 0 entry in a walked row, at slots 0 and 5
        // with the other slots in other slices, then all ten slots on one
        // entry. An entry is written in one row of each walk only, because
        // the undo of an older row would cover a wrong value in a younger one.
        for (int round = 0; round < 8; round++) begin
            drain();
            retire_mode = HOLD;
            younger.delete();
            for (int k = 0; k < 8; k++) begin
                int entry = (8 * round + k) % ENTRIES;
                h = new();
                for (int i = 0; i < SLOTS; i++) begin
                    int other = ENTRIES + pick(128 - ENTRIES);
                    h.set_op(i, (round >= 4 || i % 5 == 0) ? entry : other, pick(128), pick(128), -1, 0);
                end
                younger.push_back(h);
                send(h);
            end
            wait_presented(h);
            flush_at(younger[0], 0, 8);
            probe_map();
        end
        retire_mode = PROMPT;
        drain();

        // walk-heavy traffic
        dec_rate          = 80;
        dec_mode          = MODE_REPEAT;
        retire_mode       = RANDOM;
        retire_pct        = 40;
        release_mode      = RANDOM;
        flush_pct         = 40;
        flush_style       = FLUSH_ANY;
        flush_current_pct = 10;
        step(700);
        dec_mode = MODE_RANDOM;
        step(500);
    endtask

    // ------------------------------------------------------------------------
    // decode held valid through flushes, first slot a branch
    // ------------------------------------------------------------------------
    task automatic test_review_flush();
        dec_mode          = MODE_BRANCH_FIRST;
        dec_rate          = 100;
        retire_mode       = RANDOM;
        retire_pct        = 70;
        release_mode      = RANDOM;
        flush_pct         = 60;
        flush_style       = FLUSH_MIX;
        flush_current_pct = 25;
        step(1400);
        dec_mode = MODE_RANDOM;
        dec_junk = 1;
        step(800);
        if (stat_flushes < 60) fail($sformatf("bench: only %0d flushes", stat_flushes));
        if (stat_late_discards < 20) fail($sformatf("bench: only %0d transfers discarded while dec_ready fell", stat_late_discards));
        if (stat_d1_branch < 5) fail($sformatf("bench: only %0d flushes met a checkpointed slot 0 in D1", stat_d1_branch));
        if (stat_current_flushes < 5) fail($sformatf("bench: only %0d flushes named the group being presented", stat_current_flushes));
    endtask

    // ------------------------------------------------------------------------
    // checkpoint ring full, branch flushes without a walk, reuse, BRANCH_ERR
    // ------------------------------------------------------------------------
    task automatic test_review_ckpt();
        rat_group g;
        rat_group h;
        rat_group y;
        int guard;
        int exact_before;
        bit [31:0] value;

        // ring fills while retires are held
        retire_mode = HOLD;
        dec_mode    = MODE_TWO_BRANCH;
        guard       = 0;
        while (model.ckpt_alloc < CHECKPOINTS - 1) begin
            step(1);
            guard++;
            if (guard > 400) fail($sformatf("checkpoint ring never fills: %0d allocated", model.ckpt_alloc));
        end
        step(30);
        if (model.ckpt_free() > 1) fail("bench: checkpoint ring drained while held");
        for (int k = 0; k < 4; k++) begin
            g = young_presented(model.live.size() / 2);
            flush_at(g, g.ckpt_slot[pick(g.ckpt_count)], 0);
            step(12);
        end
        retire_mode = PROMPT;
        drain();

        // branch flushes restore from the checkpoint alone
        dec_rate     = 100;
        dec_mode     = MODE_TWO_BRANCH;
        retire_mode  = RANDOM;
        retire_pct   = 60;
        release_mode = RANDOM;
        flush_style  = FLUSH_BRANCH;
        flush_pct    = 50;
        exact_before = stat_exact_flushes;
        guard        = 0;
        while (1) begin
            bit every = 1;
            for (int c = 0; c < CHECKPOINTS; c++) if (model.ckpt_uses[c] < 3) every = 0;
            if (every && model.reused_loads >= 40) break;
            step(20);
            dec_mode = (dec_mode == MODE_TWO_BRANCH) ? MODE_BRANCH_FIRST : MODE_TWO_BRANCH;
            guard++;
            if (guard > 150) fail("bench: checkpoint numbers not reused often enough");
        end
        if (stat_flushes != stat_exact_flushes) begin
            fail($sformatf("bench: %0d branch flushes walked", stat_flushes - stat_exact_flushes));
        end
        drain();

        // three branches in one group
        retire_mode = HOLD;
        expect_status(3'b000, "before a three-branch group");
        g = new();
        for (int i = 0; i < SLOTS; i++) g.set_op(i, 50 + i, 50 + i, pick(128), -1, i == 1 || i == 4 || i == 7);
        y = walk_group(60, 2);
        send(g);
        send(y);
        wait_presented(y);
        read(ADDR_STATUS, value);
        if (!value[0]) fail("BRANCH_ERR is not set by a group with three branches");
        flush_at(g, 7, 2);
        probe_map();
        flush_at(g, 4, 0);
        probe_map();
        h = make_group(MODE_FULL);
        send(h);
        wait_presented(h);
        flush_at(g, 1, 0);
        probe_map();
        write(ADDR_STATUS_CLEAR, 32'h1);
        expect_status(3'b000, "STATUS_CLEAR of BRANCH_ERR");

        // third branch flushed with checkpoints younger than it
        g = make_group(MODE_THREE_BRANCH);
        y = make_group(MODE_TWO_BRANCH);
        send(g);
        send(y);
        wait_presented(y);
        begin
            int third = -1;
            int seen  = 0;
            for (int i = 0; i < SLOTS; i++) if (g.op_valid[i] && g.branch[i]) begin
                seen++;
                if (seen == 3) third = i;
            end
            flush_at(g, third);
        end
        probe_map();
        write(ADDR_STATUS_CLEAR, 32'h3);
        expect_status(3'b000, "STATUS_CLEAR of both bits");

        // three branches accepted the edge before a flush: launched, so BRANCH_ERR
        y = make_group(MODE_FULL);
        send(y);
        wait_presented(y);
        g = make_group(MODE_THREE_BRANCH);
        send(g);
        guard = 0;
        while (g.seq < 0) begin
            step(1);
            guard++;
            if (guard > 50) fail("bench: three-branch group never accepted");
        end
        flush_at(y, 0);
        if (g.accept_edge != rs_f - 1) fail("bench: three-branch group not accepted the edge before the flush");
        read(ADDR_STATUS, value);
        if (!value[0]) fail("BRANCH_ERR not set by a three-branch group accepted the edge before a flush");
        write(ADDR_STATUS_CLEAR, 32'h1);

        // three branches accepted at the flush edge: discarded, so no BRANCH_ERR
        y = make_group(MODE_FULL);
        send(y);
        wait_presented(y);
        begin
            int discarded = stat_discarded;
            g = make_group(MODE_THREE_BRANCH);
            send(g);
            flush_target  = y;
            flush_slot    = 0;
            flush_keep    = 1;
            flush_pending = 1;
            step(2);
            wait_restore();
            if (stat_discarded == discarded) fail("bench: three-branch group was not discarded by the flush");
        end
        expect_status(3'b000, "three-branch group discarded by a flush");

        // oldest group retired at the edge after a flush on its checkpoint
        for (int k = 0; k < 2; k++) begin
            int retired = stat_next_edge_retires;
            drain();
            retire_mode = HOLD;
            g = walk_group(70, 3);
            h = make_group(MODE_TWO_BRANCH);
            send(g);
            send(h);
            wait_presented(h);
            retire_force  = g;
            flush_target  = g;
            flush_slot    = 3 - k;
            flush_keep    = chance(50);
            flush_pending = 1;
            guard         = 0;
            while (flush_pending) begin
                step(1);
                guard++;
                if (guard > 50) fail("bench: flush on the oldest group never accepted");
            end
            wait_restore();
            if (stat_next_edge_retires == retired) fail("bench: the flushing group was not retired at the edge after its flush");
            probe_map();
        end

        // The oldest group, cut once, is retired in the cycle of a second
        // flush into it, on or before the checkpoint that the cut left. The
        // retire frees that checkpoint as the flush cuts the ring back to it,
        // so the ring count goes negative for one cycle.
        for (int k = 0; k < 2; k++) begin
            int retired = stat_target_retires;
            drain();
            retire_mode = HOLD;
            g = walk_group(90, 3);
            h = make_group(MODE_TWO_BRANCH);
            send(g);
            send(h);
            wait_presented(h);
            flush_at(g, 6);
            retire_force      = g;
            retire_with_flush = 1;
            flush_target      = g;
            flush_slot        = 3 - k;
            flush_keep        = chance(50);
            flush_pending     = 1;
            guard             = 0;
            while (flush_pending) begin
                step(1);
                guard++;
                if (guard > 50) fail("bench: second flush on the oldest group never accepted");
            end
            retire_with_flush = 0;
            wait_restore();
            if (stat_target_retires == retired) fail("bench: the flushing group was not retired in the cycle of its flush");
            if (model.live.size() != 0) fail("bench: groups left after the flushing group retired");
            probe_map();
        end

        // Two checkpoints after nine writes in slice 0, so that every entry
        // reaches a snapshot of each bank at every pop rank ahead of a
        // branch. Each is loaded alone by a flush on its branch, youngest
        // group first.
        for (int round = 0; round < 2; round++) begin
            rat_group held [$];
            drain();
            retire_mode = HOLD;
            for (int k = 0; k < 8; k++) begin
                g = new();
                for (int i = 0; i < SLOTS; i++) g.set_op(i, (8 * round + k + i) % ENTRIES, pick(128), pick(128), -1, i >= 8);
                held.push_back(g);
                send(g);
            end
            y = slice_group(1, 4);
            send(y);
            wait_presented(y);
            for (int k = 7; k >= 0; k--) begin
                flush_at(held[k], 9, 0);
                probe_map();
                flush_at(held[k], 8, 0);
                probe_map();
            end
        end
        retire_mode = PROMPT;
        drain();

        // checkpoints handed out and restored after the cut
        dec_rate     = 100;
        dec_mode     = MODE_TWO_BRANCH;
        retire_mode  = RANDOM;
        retire_pct   = 60;
        release_mode = RANDOM;
        flush_style  = FLUSH_BRANCH;
        flush_pct    = 40;
        step(150);
        retire_mode = PROMPT;
        drain();
    endtask

    // ------------------------------------------------------------------------
    // stalls decided before acceptance
    // ------------------------------------------------------------------------
    task automatic test_review_stall();
        int guard;
        int lowest;

        // dispatch holds its credits
        dec_mode    = MODE_MIXED;
        credit_mode = HOLD;
        step(60);
        if (outstanding_credits() != 8) fail($sformatf("with credits held, %0d groups are outstanding, expected 8", outstanding_credits()));
        credit_mode = RANDOM;
        credit_pct  = 15;
        step(300);
        credit_mode = PROMPT;
        step(50);

        // 64 groups in flight, taken at one a cycle up to the last number
        retire_mode = HOLD;
        dec_mode    = MODE_FEW;
        guard       = 0;
        while (model.live.size() < GROUPS) begin
            int held_before = model.live.size();
            step(1);
            guard++;
            if (guard > 400) fail($sformatf("decode stalled with %0d groups in flight, before 64", model.live.size()));
            if (guard > 8 && model.live.size() == held_before) begin
                fail($sformatf("decode stalled with %0d groups in flight, every other resource free", held_before));
            end
        end
        step(30);
        retire_mode = RANDOM;
        retire_pct  = 8;
        step(200);
        retire_mode = PROMPT;
        drain();

        // one slice runs dry
        dec_rate    = 100;
        dec_mode    = MODE_DRY;
        dry_slice   = 5;
        retire_mode = HOLD;
        step(80);
        lowest = model.free_tags(5);
        if (lowest > 50) fail($sformatf("slice 5 stalled decode with %0d free tags", lowest));
        retire_mode = RANDOM;
        retire_pct  = 5;
        step(300);
        retire_mode  = RANDOM;
        retire_pct   = 50;
        credit_mode  = RANDOM;
        credit_pct   = 40;
        release_mode = RANDOM;
        dec_mode     = MODE_RANDOM;
        flush_pct    = 20;
        flush_style  = FLUSH_MIX;
        step(600);
        dry_slice = 2;
        dec_mode  = MODE_DRY;
        step(300);

        // every slice in turn takes and releases ten tags a group, so that
        // bursts of releases cross rows of its ring and come back as pops
        drain();
        dec_rate     = 100;
        dec_mode     = MODE_DRY;
        retire_mode  = PROMPT;
        release_mode = PROMPT;
        for (int k = 0; k < SLICES; k++) begin
            dry_slice = k;
            step(45);
        end

        // Ten releases to slice 0 in one cycle with its tail at column 7,
        // once in every ring row, so that the last lands two rows on. The
        // tail is first moved to the next column 7 whose row has not had
        // one. Slice 0 then pops twice around its ring.
        drain();
        dec_rate = 0;
        guard    = 0;
        while (far_spill_rows != '1) begin
            int position = model.tail[0] % PREGS;
            int shift    = (7 - position % 8 + 8) % 8;
            while (far_spill_rows[((position + shift) % PREGS) / 8]) shift += 8;
            while (shift > 0) begin
                int count = (shift > 8) ? 8 : shift;
                send(slice_group(0, count));
                shift -= count;
            end
            drain();
            send(slice_group(0, SLOTS));
            drain();
            guard++;
            if (guard > 2 * PREGS / 8) fail($sformatf("bench: ten-release bursts at tail column 7 reached rows %b of slice 0", far_spill_rows));
        end
        dec_rate  = 100;
        dec_mode  = MODE_DRY;
        dry_slice = 0;
        guard     = 0;
        begin
            int start = model.head[0];
            while (model.head[0] < start + 2 * PREGS) begin
                step(1);
                guard++;
                if (guard > 600) fail("bench: slice 0 did not pop around its ring twice");
            end
        end
    endtask

    // ------------------------------------------------------------------------
    // each reset alone, and the first access after each
    // ------------------------------------------------------------------------
    task automatic test_review_reset();
        ahb_transfer t;
        ahb_transfer first;
        bit [31:0] value;
        longint release_at;

        // AHB-Lite managers drive IDLE while hresetn is low, so only the
        // core-side inputs carry junk during resets
        junk_in_reset     = 1;
        random_knobs();
        bad_retire_pct = 0;
        step(300);

        // core reset in mid-traffic with COUNT_EN off, a counter read inside it
        write(ADDR_CONTROL, 32'h0);
        step(20);
        dec_rate    = 100;
        dec_mode    = MODE_FULL;
        flush_pct   = 0;
        retire_mode = HOLD;
        fork
            core_reset(30);
            begin
                ahb_transfer fabric [$];
                hstep(5);
                t = ahb_submit(ADDR_GROUPS, 1'b0, 32'd0);
                ahb_wait(t);
                if (!t.resp) fail("counter read during a core reset did not end with ERROR");
                fabric.push_back(ahb_submit(ADDR_ID, 1'b0, 32'd0));
                fabric.push_back(ahb_submit(ADDR_CONTROL, 1'b1, 32'h1));
                fabric.push_back(ahb_submit(ADDR_CONTROL, 1'b0, 32'd0));
                fabric.push_back(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0));
                fabric.push_back(ahb_submit(ADDR_STATUS, 1'b0, 32'd0));
                fabric.push_back(ahb_submit(ADDR_CONTROL, 1'b0, 32'd0));
                foreach (fabric[k]) ahb_wait(fabric[k]);
                if (fabric[2].resp || fabric[2].rdata != 1) fail("CONTROL does not answer during a core reset");
            end
        join

        // first access on each interface after it
        dec_rate    = 100;
        dec_mode    = MODE_FULL;
        flush_pct   = 0;
        retire_mode = HOLD;
        t = ahb_submit(ADDR_STATUS, 1'b0, 32'd0);
        wait_ready_after_reset();
        step(1);
        if (model.live.size() == 0) fail("no decode transfer at the fifth clk edge after rst_n rose");
        else if (model.live[0].seq != 0) fail("first group after a core reset is not number 0");
        else if (model.live[0].accept_edge != rise_edge + 4) fail("first decode transfer after a core reset is not at the fifth clk edge after rst_n rose");
        wait_presented(model.live[0]);
        flush_at(model.live[0], 0);
        retire_mode = PROMPT;
        ahb_settle(t);
        read(ADDR_CONTROL, value);
        if (value != 0) fail("a core reset changed CONTROL");
        read_all();
        write(ADDR_CONTROL, 32'h1);
        random_knobs();
        bad_retire_pct = 0;
        step(300);

        // core reset between request and acknowledge
        t = ahb_submit(ADDR_OPERATIONS, 1'b0, 32'd0);
        while (t.ap_hedge < 0) hstep(1);
        hstep(1);
        fork
            core_reset(6);
            ahb_wait(t);
        join
        wait_ready_after_reset();
        step(100);

        // core reset during a restore
        drain();
        dec_rate    = 100;
        dec_mode    = MODE_FULL;
        retire_mode = HOLD;
        step(60);
        flush_target  = model.live[1];
        flush_slot    = 2;
        flush_keep    = 0;
        flush_pending = 1;
        while (flush_pending) step(1);
        step(2);
        core_reset(5);
        wait_ready_after_reset();
        retire_mode = PROMPT;
        random_knobs();
        bad_retire_pct = 0;
        step(200);

        // fabric reset in mid-traffic, with a counter read in flight
        t = ahb_submit(ADDR_FLUSHES, 1'b0, 32'd0);
        while (t.ap_hedge < 0) hstep(1);
        fabric_reset(6);
        if (!t.aborted) fail("bench: transfer in flight survived the fabric reset");
        release_at = hedge_count;
        first = ahb_submit(ADDR_CONTROL, 1'b0, 32'd0);
        void'(ahb_submit(ADDR_ID, 1'b0, 32'd0));
        t = ahb_submit(ADDR_GROUPS, 1'b0, 32'd0);
        ahb_settle(t);
        if (first.ap_hedge != release_at + 2) begin
            fail($sformatf("first transfer after the fabric reset took its address phase at hclk edge %0d, expected %0d", first.ap_hedge, release_at + 2));
        end
        if (first.resp || first.rdata != 32'h1) fail("first transfer after the fabric reset was not served");
        step(100);

        // a write in the first cycle after a fabric reset
        fabric_reset(5);
        first = ahb_submit(ADDR_CONTROL, 1'b1, 32'h0);
        t     = ahb_submit(ADDR_CONTROL, 1'b0, 32'd0);
        ahb_settle(t);
        if (t.rdata != 0) fail("write in the first cycle after a fabric reset was lost");
        t = ahb_submit(ADDR_STALLS, 1'b0, 32'd0);
        while (t.ap_hedge < 0) hstep(1);
        fabric_reset(4);
        t = ahb_submit(ADDR_WALKED, 1'b0, 32'd0);
        ahb_settle(t);
        write(ADDR_CONTROL, 32'h1);
        step(200);

        // reads from the first cycle after a core reset ends
        fork
            core_reset(8);
            begin
                @(negedge rst_n);
                @(posedge rst_n);
                repeat (8) begin
                    t = ahb_submit(ADDR_GROUPS, 1'b0, 32'd0);
                    ahb_wait(t);
                end
            end
        join
        junk_in_reset     = 0;
        step(200);
    endtask

    // ------------------------------------------------------------------------
    // checkpoint ring full at a flush
    // ------------------------------------------------------------------------
    function automatic rat_group ring_group(int index, int branches);
        rat_group g = new();
        for (int i = 0; i < SLOTS; i++) begin
            int dst = ENTRIES * ((index + i) % SLICES) + (3 * index + i) % ENTRIES;
            int src = (i > 0 && chance(40)) ? int'(g.dst(pick(i))) : pick(128);
            g.set_op(i, dst, src, pick(128), -1, i == 2 || (i == 6 && branches == 2));
        end
        return g;
    endfunction

    // Every resource is free while these groups are offered, so decode must
    // take one at every edge.
    task automatic take_in_a_row(rat_group groups [$], string what);
        int guard = 0;
        foreach (groups[k]) send(groups[k]);
        while (groups[groups.size() - 1].seq < 0) begin
            int taken = 0;
            step(1);
            guard++;
            foreach (groups[k]) taken += (groups[k].seq >= 0);
            if (guard > groups.size() + 40) begin
                fail($sformatf("%s: decode took %0d of %0d groups, then stalled with %0d checkpoints free",
                               what, taken, groups.size(), model.ckpt_free()));
                return;
            end
        end
        foreach (groups[k]) begin
            if (groups[k].accept_edge != groups[0].accept_edge + k) begin
                fail($sformatf("%s: %s taken %0d edges after the first group, expected %0d",
                               what, groups[k].describe(), groups[k].accept_edge - groups[0].accept_edge, k));
                return;
            end
        end
    endtask

    // Ordinary flush, with rob_flush_ready and dec_ready both low up to
    // edge f + 5 + n and both high at f + 6 + n
    task automatic ring_flush(rat_group g, int slot, int expected_n, int expected_ckpt);
        int    guard = 0;
        int    used  = model.ckpt_alloc;
        string what  = $sformatf("flush at %s slot %0d with %0d checkpoints in use", g.describe(), slot, used);
        if (!flush_legal(g, slot)) begin
            fail($sformatf("bench: %s is not legal", what));
            return;
        end
        flush_target  = g;
        flush_slot    = slot;
        flush_keep    = 0;
        flush_pending = 1;
        while (flush_pending) begin
            step(1);
            guard++;
            if (guard > 50) fail($sformatf("%s never accepted", what));
        end
        if (model.last_n != expected_n || model.last_ckpt != expected_ckpt) begin
            fail($sformatf("bench: %s loads checkpoint %0d and walks %0d groups, the test meant %0d and %0d (%s)",
                           what, model.last_ckpt, model.last_n, expected_ckpt, expected_n, model.last_detail));
            return;
        end
        step(5 + expected_n);
        if (s_flush_ready || s_dec_ready) begin
            fail($sformatf("%s: rob_flush_ready %0d dec_ready %0d at edge f + %0d, expected both low until f + %0d",
                           what, s_flush_ready, s_dec_ready, 5 + expected_n, 6 + expected_n));
            return;
        end
        step(1);
        if (!s_flush_ready || !s_dec_ready) begin
            fail($sformatf("%s: rob_flush_ready %0d dec_ready %0d at edge f + %0d, expected both high (checkpoint %0d, n = %0d)",
                           what, s_flush_ready, s_dec_ready, 6 + expected_n, expected_ckpt, expected_n));
        end
    endtask

    task automatic test_full_ring();
        rat_group  fill [$];
        rat_group  oldest;
        rat_group  last;
        bit [31:0] walked_before;
        bit [31:0] walked_after;

        // groups 0 to 31 take checkpoints 0 to 63 after a core reset
        dec_rate = 0;
        drain();
        core_reset(6);
        wait_ready_after_reset();
        retire_mode = HOLD;
        for (int k = 0; k < 32; k++) fill.push_back(ring_group(k, 2));
        take_in_a_row(fill, "ring fill after a core reset");
        if (fill[0].ckpt_id[0] != 0 || model.ckpt_free() != 0) fail("bench: ring fill does not take checkpoints 0 to 63");
        wait_presented(fill[31]);
        read(ADDR_WALKED, walked_before);

        // flush on the branch of checkpoint 0
        oldest = fill[0];
        ring_flush(oldest, 2, 0, 0);

        // Group 0 keeps slots 0 and 1 and no checkpoint, so groups 1 to 32
        // must again take the whole ring, one a cycle.
        retire_force = oldest;
        fill.delete();
        for (int k = 0; k < 32; k++) fill.push_back(ring_group(k + 7, 2));
        take_in_a_row(fill, "ring fill after the restore");
        read(ADDR_WALKED, walked_after);
        if (walked_after != walked_before) begin
            fail($sformatf("WALKED rose by %0d over a flush on checkpoint 0, expected no group walked", walked_after - walked_before));
        end

        // ring full again, flush between the oldest group's branches
        wait_presented(fill[31]);
        ring_flush(fill[0], 4, 1, fill[0].ckpt_id[1]);

        // last group taken two to four edges before the flush
        for (int lead = 2; lead <= 4; lead++) begin
            drain();
            retire_mode = HOLD;
            fill.delete();
            for (int k = 0; k < 32; k++) fill.push_back(ring_group(k + 11 * lead, 2));
            take_in_a_row(fill, $sformatf("ring fill ahead of a flush %0d edges later", lead));
            last = fill[31];
            while (edge_count < last.accept_edge + lead - 1) step(1);
            ring_flush(fill[0], 2, 0, fill[0].ckpt_id[0]);
            if (rs_f != last.accept_edge + lead) fail($sformatf("bench: flush accepted %0d edges after the last group", rs_f - last.accept_edge));
        end

        // 63 checkpoints in use
        drain();
        retire_mode = HOLD;
        fill.delete();
        for (int k = 0; k < 32; k++) fill.push_back(ring_group(k + 5, k == 31 ? 1 : 2));
        take_in_a_row(fill, "ring fill to 63 checkpoints");
        wait_presented(fill[31]);
        ring_flush(fill[0], 2, 0, fill[0].ckpt_id[0]);

        // traffic that keeps the ring close to full
        dec_rate     = 100;
        dec_mode     = MODE_TWO_BRANCH;
        retire_mode  = RANDOM;
        retire_pct   = 15;
        release_mode = RANDOM;
        flush_style  = FLUSH_MIX;
        flush_pct    = 30;
        step(300);
        dec_mode   = MODE_RANDOM;
        retire_pct = 60;
        step(200);
    endtask

    // ------------------------------------------------------------------------
    // both resets at once, released in either order
    // ------------------------------------------------------------------------
    task automatic decode_knobs_for_first_transfer();
        dec_rate     = 100;
        dec_mode     = MODE_FULL;
        withdraw_pct = 0;
        flush_pct    = 0;
        retire_mode  = HOLD;
    endtask

    task automatic first_decode_after_reset();
        wait_ready_after_reset();
        step(1);
        if (model.live.size() == 0) fail("no decode transfer at the fifth clk edge after rst_n rose");
        else if (model.live[0].seq != 0) fail("first group after a core reset is not number 0");
        else if (model.live[0].accept_edge != rise_edge + 4) fail("first decode transfer after a core reset is not at the fifth clk edge after rst_n rose");
        wait_presented(model.live[0]);
        flush_at(model.live[0], 0);
        retire_mode = PROMPT;
    endtask

    task automatic release_fabric(output longint release_at);
        @(posedge hclk);
        #(0.1);
        hresetn    = 1'b1;
        release_at = hedge_count;
    endtask

    task automatic both_resets(bit fabric_first, bit shift, int stagger);
        ahb_transfer t;
        ahb_transfer first;
        ahb_transfer second;
        longint release_at;
        real core_delay   = period_ns * (0.05 + 0.9 * pick(1000) / 1000.0);
        real fabric_delay = period_ns * (0.05 + 0.9 * pick(1000) / 1000.0);
        real rise_delay   = period_ns * (0.05 + 0.9 * pick(1000) / 1000.0);

        while (ahb_queue.size() > 0 || ahb_address != null || ahb_data != null) hstep(1);

        // a core-domain read in flight when both fall
        t = ahb_submit(ADDR_OPERATIONS, 1'b0, 32'd0);
        while (t.ap_hedge < 0) hstep(1);
        fork
            begin
                #(core_delay);
                rst_n = 1'b0;
            end
            begin
                #(fabric_delay + stagger * period_ns);
                hresetn = 1'b0;
            end
        join
        decode_knobs_for_first_transfer();

        // shift with random chain inputs while both are held
        if (shift) begin
            step(2);
            scan_en = 1'b1;
            repeat (SHIFT_CYCLES) begin
                scan_in = 37'({rnd32(), rnd32()});
                step(1);
            end
            scan_en = 1'b0;
            scan_in = '0;
        end

        // long enough for the request phase to clear in both domains
        step(30);

        if (fabric_first) begin
            release_fabric(release_at);
            first  = ahb_submit(ADDR_GROUPS, 1'b0, 32'd0);
            second = ahb_submit(ADDR_CONTROL, 1'b0, 32'd0);
            ahb_wait(first);
            ahb_wait(second);
            if (first.ap_hedge != release_at + 2) begin
                fail($sformatf("first transfer after the fabric reset took its address phase at hclk edge %0d, expected %0d", first.ap_hedge, release_at + 2));
            end
            if (!first.resp) fail("counter read in the first cycle after the fabric reset, with the core still in reset, did not end with ERROR");
            if (second.resp || second.rdata != 32'h1) fail("CONTROL after both resets is not at its reset value");
            step(10);
            #(rise_delay);
            rst_n = 1'b1;
            first_decode_after_reset();

            // core-domain reads from the first cycle after the core reset ends
            first = null;
            for (int k = 0; k < 10 && (first == null || first.resp); k++) begin
                first = ahb_submit(ADDR_GROUPS, 1'b0, 32'd0);
                ahb_settle(first);
            end
            if (first.resp) fail("counter reads after both resets still end with ERROR");
        end else begin
            #(rise_delay);
            rst_n = 1'b1;
            first_decode_after_reset();
            step(20);
            release_fabric(release_at);
            first  = ahb_submit(ADDR_OPERATIONS, 1'b0, 32'd0);
            second = ahb_submit(ADDR_CONTROL, 1'b0, 32'd0);
            ahb_settle(first);
            ahb_settle(second);
            if (first.ap_hedge != release_at + 2) begin
                fail($sformatf("first transfer after the fabric reset took its address phase at hclk edge %0d, expected %0d", first.ap_hedge, release_at + 2));
            end
            if (first.resp) fail("counter read in the first cycle after the fabric reset, with the core out of reset, ended with ERROR");
            if (second.resp || second.rdata != 32'h1) fail("CONTROL after both resets is not at its reset value");
        end
    endtask

    task automatic test_reset_both();
        junk_in_reset = 1;
        for (int k = 0; k < 3; k++) begin
            random_knobs();
            bad_retire_pct = 0;
            background_ahb(10);
            step(250);
            both_resets(k != 1, k == 1, k == 2 ? 12 : 0);
        end

        // core pulses shorter than a clk period, between two edges and
        // across one, with a fabric pulse shorter than an hclk period
        for (int k = 0; k < 2; k++) begin
            random_knobs();
            bad_retire_pct = 0;
            step(150);
            decode_knobs_for_first_transfer();
            fork
                begin
                    #(period_ns * (0.35 * k));
                    rst_n = 1'b0;
                    #(period_ns * (0.5 + 0.2 * k));
                    rst_n = 1'b1;
                end
                fabric_reset(1);
            join
            first_decode_after_reset();
        end
        junk_in_reset = 0;
        random_knobs();
        bad_retire_pct = 0;
        step(200);
    endtask

    // ------------------------------------------------------------------------
    // registers
    // ------------------------------------------------------------------------
    task automatic test_registers();
        bit [31:0] value;
        ahb_transfer t [$];
        rat_group g;

        dec_rate = 0;
        step(10);
        read_all();
        read(ADDR_ID, value);
        if (value != ID_VALUE) fail("ID");
        read(ADDR_CONTROL, value);
        if (value != 32'h1) fail("CONTROL reset value");
        write(ADDR_ID, 32'h0);
        read(ADDR_ID, value);
        write(ADDR_CONTROL, 32'h0);
        read(ADDR_CONTROL, value);
        if (value != 0) fail("CONTROL write of 0");
        write(ADDR_CONTROL, 32'hFFFF_FFFF);
        read(ADDR_CONTROL, value);
        if (value != 1) fail("CONTROL reserved bits");
        write(ADDR_CONTROL, 32'hFFFF_FFFE);
        read(ADDR_CONTROL, value);
        write(ADDR_CONTROL, 32'h1);

        // errors
        begin
            bit [7:0] bad [8] = '{8'h24, 8'h28, 8'h40, 8'h80, 8'hFC, 8'h02, 8'h05, 8'h13};
            for (int k = 0; k < 8; k++) begin
                t.push_back(ahb_submit(bad[k], 1'b0, 32'd0));
                t.push_back(ahb_submit(bad[k], 1'b1, rnd32()));
            end
            for (int s = 0; s < 8; s++) begin
                if (s == 2) continue;
                t.push_back(ahb_submit(ADDR_ID, 1'b0, 32'd0, 3'(s)));
                t.push_back(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0, 3'(s)));
                t.push_back(ahb_submit(ADDR_GROUPS, 1'b0, 32'd0, 3'(s)));
                t.push_back(ahb_submit(ADDR_STATUS_CLEAR, 1'b1, 32'h3, 3'(s)));
            end
            foreach (t[k]) ahb_wait(t[k]);
            t.delete();
        end
        read(ADDR_CONTROL, value);
        if (value != 1) fail("CONTROL written by a transfer that ended with ERROR");

        // address phases that are not transfers, and HREADY held low
        ahb_junk_idle = 1;
        void'(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0, 3'd2, KIND_BUSY));
        void'(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0, 3'd2, KIND_IDLE));
        void'(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0, 3'd2, KIND_UNSEL));
        read(ADDR_CONTROL, value);
        if (value != 1) fail("CONTROL written without a transfer");
        t.push_back(ahb_submit(ADDR_CONTROL, 1'b1, 32'h0, 3'd2, KIND_NONSEQ, 3));
        t.push_back(ahb_submit(ADDR_CONTROL, 1'b0, 32'h0, 3'd2, KIND_SEQ, 2));
        t.push_back(ahb_submit(ADDR_CONTROL, 1'b1, 32'h1, 3'd2, KIND_NONSEQ, 0));
        t.push_back(ahb_submit(ADDR_CONTROL, 1'b0, 32'h0));
        t.push_back(ahb_submit(ADDR_ID, 1'b0, 32'h0));
        t.push_back(ahb_submit(ADDR_STATUS, 1'b0, 32'h0));
        t.push_back(ahb_submit(ADDR_CONTROL, 1'b0, 32'h0));
        t.push_back(ahb_submit(ADDR_GROUPS, 1'b0, 32'h0, 3'd2, KIND_NONSEQ, 2));
        t.push_back(ahb_submit(8'h44, 1'b0, 32'h0));
        t.push_back(ahb_submit(ADDR_ID, 1'b0, 32'h0));
        foreach (t[k]) ahb_settle(t[k]);
        t.push_back(ahb_submit(ADDR_FLUSHES, 1'b0, 32'h0, 3'd2, KIND_NONSEQ, 4));
        foreach (t[k]) ahb_settle(t[k]);
        t.push_back(ahb_submit(8'h30, 1'b0, 32'h0, 3'd2, KIND_NONSEQ, 3));
        foreach (t[k]) ahb_settle(t[k]);
        t.push_back(ahb_submit(ADDR_STATUS_CLEAR, 1'b1, 32'h3, 3'd2, KIND_NONSEQ, 2));
        foreach (t[k]) ahb_settle(t[k]);
        ahb_junk_idle = 0;
        if (t[1].rdata != 0) fail("CONTROL read right after its write");
        t.delete();

        // counters over known traffic
        dec_rate    = 100;
        dec_mode    = MODE_RANDOM;
        flush_pct   = 30;
        credit_mode = RANDOM;
        step(300);
        drain();
        read_all();

        // COUNT_EN off, then on
        write(ADDR_CONTROL, 32'h0);
        step(10);
        dec_rate    = 100;
        flush_pct   = 30;
        credit_mode = RANDOM;
        step(200);
        drain();
        read_all();
        write(ADDR_CONTROL, 32'h1);
        step(10);
        dec_rate  = 100;
        flush_pct = 30;
        step(150);
        background_ahb(20);
        step(150);
        drain();
        read_all();

        // writes to read-only registers
        for (int a = 2; a <= 8; a++) if (a != 3) write(8'(4 * a), 32'hFFFF_FFFF);
        read_all();

        // STATUS bits set and cleared one at a time
        write(ADDR_STATUS_CLEAR, 32'h3);
        expect_status(3'b000, "STATUS after traffic and a clear");
        illegal_retire();
        step(10);
        expect_status(3'b010, "retire with no group allocated");
        g = make_group(MODE_THREE_BRANCH);
        send(g);
        wait_presented(g);
        step(10);
        expect_status(3'b011, "three-branch group");
        write(ADDR_STATUS_CLEAR, 32'h0);
        expect_status(3'b011, "STATUS_CLEAR of nothing");
        write(ADDR_STATUS_CLEAR, 32'h1);
        expect_status(3'b010, "STATUS_CLEAR of BRANCH_ERR");
        write(ADDR_STATUS_CLEAR, 32'hFFFF_FFFE);
        expect_status(3'b000, "STATUS_CLEAR of RETIRE_ERR");
        dec_rate    = 100;
        dec_mode    = MODE_FULL;
        retire_mode = HOLD;
        step(30);
        illegal_retire();
        step(10);
        expect_status(3'b010, "retire naming a younger group");
        write(ADDR_STATUS_CLEAR, 32'h2);
        expect_status(3'b000, "STATUS_CLEAR of RETIRE_ERR");
        retire_mode = PROMPT;
        drain();

        // background traffic on both sides
        random_knobs();
        ahb_junk_idle = 1;
        step(50);
        background_ahb(40);
        step(400);
        ahb_junk_idle = 0;
    endtask

    // ------------------------------------------------------------------------
    task automatic test_random();
        for (int phase = 0; phase < 6; phase++) begin
            random_knobs();
            if (phase == 2) dec_mode = MODE_FULL;
            if (phase == 4) begin
                retire_mode = HOLD;
                credit_mode = RANDOM;
            end
            ahb_junk_idle = chance(50);
            background_ahb(6 + pick(10));
            step(250 + pick(200));
            if (phase == 3) begin
                flush_pct = 0;
                probe_map();
            end
        end
        ahb_junk_idle = 0;
    endtask

    // ========================================================================
    // Watchdog
    // ========================================================================
    initial begin
        #(1.0);
        #(25000.0 * period_ns);
        fail("watchdog: the run did not finish");
    end

    // ========================================================================
    // Main
    // ========================================================================
    initial begin
        bit [63:0] hash;
        string     first_test;
        run_key = 32'd0;
        failed  = 0;
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";

        // one run may hold several tests, named in order with commas between
        begin
            int start;
            start = 0;
            for (int k = 0; k <= test_name.len(); k++) begin
                if (k == test_name.len() || test_name[k] == ",") begin
                    test_list.push_back(test_name.substr(start, k - 1));
                    start = k + 1;
                end
            end
        end
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        verbose = $test$plusargs("verbose");
        if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.8333;
        hclk_ns = 2.5;
        hash = 64'hCBF2_9CE4_8422_2325;
        // seeded by the first test alone, so that it draws as in a run of its own
        first_test = test_list[0];
        for (int k = 0; k < first_test.len(); k++) hash = (hash ^ 64'(first_test[k])) * 64'h0000_0100_0000_01B3;
        rng_state = hash ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
        if (rng_state == 0) rng_state = 1;
        for (int k = 0; k < 12; k++) hot_regs[k] = pick(128);

        model         = new();
        edge_count    = 0;
        hedge_count   = 0;
        in_reset      = 1;
        in_reset_prev = 1;
        reset_edges   = 0;
        release_count = 0;
        armed         = 0;
        rst_fell      = 0;
        rise_edge     = 64'h100_0000_0000;
        core_fall_time = 0.0;
        core_rise_time = 0.0;
        core_low      = 1;
        dec_current   = null;
        drv_group     = null;
        drv_dec_valid = 0;
        drv_retire_bad = 0;
        bad_retire_now = 0;
        flush_pending = 0;
        retire_force  = null;
        rs_target     = null;
        window_start  = -1;
        window_ops    = 0;
        stat_groups   = 0;
        stat_flushes  = 0;
        stat_walked   = 0;
        stat_max_walk = 0;
        stat_discarded = 0;
        stat_late_discards = 0;
        stat_d1_branch = 0;
        stat_exact_flushes = 0;
        stat_current_flushes = 0;
        stat_same_edge_retires = 0;
        stat_next_edge_retires = 0;
        stat_target_retires = 0;
        retire_last       = 0;
        retire_with_flush = 0;
        stat_bad_retires = 0;
        stat_restore_checked = 0;
        far_spill_rows   = '0;
        for (int b = 0; b < 2; b++) begin
            status_now[b]      = 0;
            status_set_edge[b] = -100;
        end
        for (int c = 0; c < 5; c++) for (int h = 0; h < HISTORY; h++) begin
            hist_lo[c][h] = 0;
            hist_hi[c][h] = 0;
        end
        for (int b = 0; b < 3; b++) for (int h = 0; h < HISTORY; h++) hist_status[b][h] = 0;
        control_value  = 1;
        control_prev   = 1;
        control_time   = -100.0;
        ahb_address    = null;
        ahb_data       = null;
        ahb_next_id    = 1;
        ahb_hold_left  = 0;
        ahb_gap        = 0;
        h_fell         = 0;
        h_in_reset     = 1;
        h_reset_edges  = 0;
        harmed         = 0;
        h_release_edge = -1;
        scan_quiet     = 0;
        reset_state();
        defaults();

        rst_n             = 1'b0;
        hresetn           = 1'b0;
        dec_valid         = 1'b0;
        dec_op_valid      = '0;
        dec_src_num       = '0;
        dec_src_valid     = '0;
        dec_dst_num       = '0;
        dec_dst_valid     = '0;
        dec_branch        = '0;
        dsp_credit        = 1'b0;
        rob_flush_valid   = 1'b0;
        rob_flush_group   = '0;
        rob_flush_slot    = '0;
        rob_flush_keep    = 1'b0;
        rob_retire_valid  = 1'b0;
        rob_retire_group  = '0;
        rob_release_valid = '0;
        rob_release_tag   = '0;
        ahb_sel           = 1'b0;
        ahb_addr          = '0;
        ahb_trans         = '0;
        ahb_write         = 1'b0;
        ahb_size          = '0;
        ahb_wdata         = '0;
        ahb_other_wait    = 1'b0;
        scan_en           = 1'b0;
        scan_in           = '0;

        run_key = RUN_KEY;

        // both resets from time zero
        #(period_ns * 14.4);
        rst_n = 1'b1;
        @(posedge hclk);
        @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
        wait_ready_after_reset();
        hstep(2);

        foreach (test_list[t]) begin
            string test;
            test = test_list[t];
            case (test)
                "workload":     test_workload();
                "review_walk":  test_review_walk();
                "review_flush": test_review_flush();
                "review_ckpt":  test_review_ckpt();
                "review_stall": test_review_stall();
                "review_reset": test_review_reset();
                "full_ring":    test_full_ring();
                "reset_both":   test_reset_both();
                "registers":    test_registers();
                "random":       test_random();
                default:        fail($sformatf("unknown test %s", test));
            endcase
        end

        // closing checks: drain, read every map entry, read every register
        drain();
        probe_map();
        drain();
        read_all();
        hstep(4);
        step(6);
        if (ahb_defer.size() != 0) fail("bench: register checks left undone");
        $display("%s: %0d groups presented, %0d flushes (%0d without a walk, longest walk %0d, %0d restore times checked), %0d late transfers discarded, %0d illegal retires, %0d clk edges",
                 test_name, stat_groups, stat_flushes, stat_exact_flushes, stat_max_walk, stat_restore_checked, stat_late_discards, stat_bad_retires, edge_count);
        $display("BENCH PASS");
        $finish;
    end

endmodule
