// ============================================================================
// rat_xcheck.sv  Four-state reset check of the top's outputs
// ============================================================================

`timescale 1ns/1ps

module rat_xcheck;

// verilator lint_off UNUSEDPARAM
`include "rat_params.vh"
// verilator lint_on UNUSEDPARAM

    localparam int TAGS_W = SLOTS * PTAG_W;

    // ========================================================================
    // Ports
    // ========================================================================
    logic                       clk;
    logic                       rst_n;
    logic                       hclk;
    logic                       hresetn;

    logic                       dec_valid;
    logic                       dec_ready;
    logic [SLOTS-1:0]           dec_op_valid;
    logic [SOURCES*LREG_W-1:0]  dec_src_num;
    logic [SOURCES-1:0]         dec_src_valid;
    logic [SLOTS*LREG_W-1:0]    dec_dst_num;
    logic [SLOTS-1:0]           dec_dst_valid;
    logic [SLOTS-1:0]           dec_branch;

    logic                       dsp_valid;
    logic [GROUP_W-1:0]         dsp_group;
    logic [SLOTS-1:0]           dsp_op_valid;
    logic [SOURCES*PTAG_W-1:0]  dsp_src_tag;
    logic [SLOTS-1:0]           dsp_dst_valid;
    logic [TAGS_W-1:0]          dsp_dst_tag;
    logic [TAGS_W-1:0]          dsp_prior_tag;
    logic                       dsp_credit;

    logic                       rob_flush_valid;
    logic                       rob_flush_ready;
    logic [GROUP_W-1:0]         rob_flush_group;
    logic [3:0]                 rob_flush_slot;
    logic                       rob_flush_keep;
    logic                       rob_retire_valid;
    logic [GROUP_W-1:0]         rob_retire_group;
    logic [SLOTS-1:0]           rob_release_valid;
    logic [TAGS_W-1:0]          rob_release_tag;

    logic                       ahb_sel;
    logic [7:0]                 ahb_addr;
    logic [1:0]                 ahb_trans;
    logic                       ahb_write;
    logic [2:0]                 ahb_size;
    logic [31:0]                ahb_wdata;
    logic [31:0]                ahb_rdata;
    logic                       ahb_readyout;
    logic                       ahb_resp;

    logic                       scan_en;
    logic [36:0]                scan_in;
    logic [36:0]                scan_out;

    // the only slave on the bus
    wire ahb_ready = ahb_readyout;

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
    string           skip_reset;
    int              cycles;
    int              seed;
    longint unsigned rng_state;
    bit              failed;
    bit              traffic;
    longint          edges;
    longint          hedges;
    longint          checked;
    longint          hchecked;
    int              groups_seen;
    int              flushes;
    int              ahb_done;

    function automatic int unsigned rnd32();
        rng_state = rng_state ^ (rng_state << 13);
        rng_state = rng_state ^ (rng_state >> 7);
        rng_state = rng_state ^ (rng_state << 17);
        return rng_state[31:0] ^ rng_state[63:32];
    endfunction

    function automatic int pick(int n);
        return (n <= 1) ? 0 : int'(rnd32() % n);
    endfunction

    function automatic void fail(string message);
        if (failed) return;
        failed = 1;
        $display("%0.3f ns, clk edge %0d, hclk edge %0d: %s", $realtime, edges, hedges, message);
        $display("XCHECK FAIL: %s", message);
        $error("%s", message);
        $finish;
    endfunction

    // ========================================================================
    // Clocks
    // ========================================================================
    initial begin
        clk = 1'b0;
        #(0.3);
        forever begin
            clk = 1'b1;
            #(0.8333 / 2.0);
            clk = 1'b0;
            #(0.8333 / 2.0);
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
    // Checks
    // ========================================================================
    // Every output is judged from the fourth edge of each clock on, while
    // both resets are still held: the interface specification gives the
    // outputs' values in reset, so they must be known there too.
    always @(posedge clk) begin
        edges++;
        if (edges >= 4 && !failed) begin
            if ($isunknown(dec_ready))       fail($sformatf("dec_ready is %b", dec_ready));
            if ($isunknown(rob_flush_ready)) fail($sformatf("rob_flush_ready is %b", rob_flush_ready));
            if ($isunknown(dsp_valid))       fail($sformatf("dsp_valid is %b", dsp_valid));
            if ($isunknown(dsp_op_valid))    fail($sformatf("dsp_op_valid is %b", dsp_op_valid));
            if ($isunknown(dsp_dst_valid))   fail($sformatf("dsp_dst_valid is %b", dsp_dst_valid));
            if ($isunknown(dsp_group))       fail($sformatf("dsp_group is %b", dsp_group));
            if ($isunknown(dsp_src_tag))     fail("dsp_src_tag has unknown bits");
            if ($isunknown(dsp_dst_tag))     fail("dsp_dst_tag has unknown bits");
            if ($isunknown(dsp_prior_tag))   fail("dsp_prior_tag has unknown bits");
            if (scan_out !== 37'd0)          fail($sformatf("scan_out is %b, tied low in the RTL", scan_out));
            checked++;
        end
    end

    always @(posedge hclk) begin
        hedges++;
        if (hedges >= 4 && !failed) begin
            if ($isunknown(ahb_readyout)) fail($sformatf("ahb_readyout is %b", ahb_readyout));
            if ($isunknown(ahb_resp))     fail($sformatf("ahb_resp is %b", ahb_resp));
            if (scan_out !== 37'd0)       fail($sformatf("scan_out is %b, tied low in the RTL", scan_out));
            hchecked++;
        end
    end

    // ========================================================================
    // Dispatch and ROB
    // ========================================================================
    // The ROB side keeps the presented groups from the dispatch outputs, so
    // that its retires, releases and flushes stay legal.
    typedef struct {
        bit [GROUP_W-1:0] number;
        bit [SLOTS-1:0]   op_valid;
        bit [SLOTS-1:0]   dst_valid;
        bit [TAGS_W-1:0]  prior_tag;
        int               limit;
    } presented_group;

    presented_group  presented [$];
    bit [PTAG_W-1:0] releases [$];
    bit              flush_now;
    int              flush_index;
    bit              retire_now;
    bit              accepted;

    always @(posedge clk) begin
        accepted = dec_valid && dec_ready === 1'b1;
        if (!traffic) begin
            presented.delete();
            releases.delete();
        end else begin
            if (dsp_valid === 1'b1) begin
                automatic presented_group g;
                g.number    = dsp_group;
                g.op_valid  = dsp_op_valid;
                g.dst_valid = dsp_dst_valid;
                g.prior_tag = dsp_prior_tag;
                g.limit     = SLOTS;
                presented.push_back(g);
                groups_seen++;
            end
            if (retire_now && rob_retire_valid) begin
                automatic presented_group g = presented.pop_front();
                for (int i = 0; i < g.limit; i++) begin
                    if (g.op_valid[i] && g.dst_valid[i]) releases.push_back(g.prior_tag[PTAG_W*i +: PTAG_W]);
                end
            end
            if (flush_now && rob_flush_ready === 1'b1) begin
                presented[flush_index].limit = rob_flush_slot;
                while (presented.size() > flush_index + 1) void'(presented.pop_back());
                flushes++;
            end
        end
    end

    task automatic idle_core();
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
        flush_now         = 1'b0;
        retire_now        = 1'b0;
    endtask

    task automatic new_group();
        int branches = 0;
        dec_op_valid  = '0;
        dec_dst_valid = '0;
        dec_branch    = '0;
        dec_src_valid = 30'(rnd32());
        for (int k = 0; k < SOURCES; k++) dec_src_num[LREG_W*k +: LREG_W] = LREG_W'(rnd32());
        for (int i = 0; i < SLOTS; i++) begin
            dec_dst_num[LREG_W*i +: LREG_W] = LREG_W'(rnd32());
            dec_op_valid[i]  = pick(4) != 0;
            dec_dst_valid[i] = pick(4) != 0;
            if (branches < 2 && pick(8) == 0) begin
                dec_branch[i] = 1'b1;
                branches++;
            end
        end
    endtask

    // inputs change at the falling edge
    always @(negedge clk) begin
        if (traffic && !failed) begin
            if (!dec_valid || accepted) begin
                dec_valid = pick(3) == 0;
                if (dec_valid) new_group();
            end

            // credits come back in the cycle of presentation
            dsp_credit = dsp_valid;

            flush_now       = 1'b0;
            rob_flush_valid = 1'b0;
            if (rob_flush_ready === 1'b1 && presented.size() > 0 && pick(20) == 0) begin
                automatic int index = pick(presented.size());
                automatic int slots [$];
                for (int i = 0; i < presented[index].limit; i++) if (presented[index].op_valid[i]) slots.push_back(i);
                if (slots.size() > 0) begin
                    flush_now       = 1'b1;
                    flush_index     = index;
                    rob_flush_valid = 1'b1;
                    rob_flush_group = presented[index].number;
                    rob_flush_slot  = 4'(slots[pick(slots.size())]);
                    rob_flush_keep  = pick(2);
                end
            end

            retire_now       = !flush_now && presented.size() > 0 && pick(2) == 0;
            rob_retire_valid = retire_now;
            rob_retire_group = retire_now ? presented[0].number : GROUP_W'(rnd32());

            rob_release_valid = '0;
            rob_release_tag   = {4{rnd32()}};
            for (int i = 0; i < SLOTS && releases.size() > 0; i++) begin
                if (pick(3) != 0) begin
                    rob_release_valid[i]              = 1'b1;
                    rob_release_tag[PTAG_W*i +: PTAG_W] = releases.pop_front();
                end
            end
        end
    end

    // ========================================================================
    // AHB-Lite manager
    // ========================================================================
    typedef struct {
        bit [7:0]  addr;
        bit        write;
        bit [31:0] wdata;
    } ahb_request;

    ahb_request requests [$];
    bit         address_phase;
    bit [31:0]  address_wdata;
    bit         data_phase;
    bit         data_write;
    bit [31:0]  data_wdata;

    always @(posedge hclk) begin
        if (!hresetn) begin
            address_phase = 1'b0;
            data_phase    = 1'b0;
        end else if (ahb_readyout === 1'b1) begin
            if (data_phase) begin
                if (!data_write && ahb_resp === 1'b0 && $isunknown(ahb_rdata)) fail($sformatf("ahb_rdata is %h at the end of a read", ahb_rdata));
                ahb_done++;
            end
            data_phase    = address_phase;
            data_write    = ahb_write;
            data_wdata    = address_wdata;
            address_phase = 1'b0;
        end
    end

    always @(negedge hclk) begin
        ahb_wdata = (data_phase && data_write) ? data_wdata : 32'd0;
        if (hresetn && ahb_readyout === 1'b1 && !address_phase && requests.size() > 0) begin
            automatic ahb_request r = requests.pop_front();
            ahb_sel       = 1'b1;
            ahb_trans     = 2'b10;
            ahb_addr      = r.addr;
            ahb_write     = r.write;
            ahb_size      = 3'd2;
            address_wdata = r.wdata;
            address_phase = 1'b1;
        end else if (!address_phase) begin
            ahb_sel   = 1'b0;
            ahb_trans = 2'b00;
        end
    end

    task automatic queue_registers();
        for (int a = 0; a <= 8; a++) begin
            ahb_request r;
            r.addr  = 8'(4 * a);
            r.write = (a == 1 || a == 3);
            r.wdata = (a == 1) ? 32'h1 : 32'h3;
            requests.push_back(r);
        end
    endtask

    // ========================================================================
    // Resets and phases
    // ========================================================================
    task automatic hold_resets(bit core, bit fabric);
        if (core)   rst_n   = 1'b0;
        if (fabric) hresetn = 1'b0;
    endtask

    task automatic release_resets();
        repeat (2) @(posedge clk);
        #(0.37);
        rst_n = 1'b1;
        repeat (2) @(posedge hclk);
        #(0.1);
        hresetn = 1'b1;
        repeat (6) @(posedge clk);
    endtask

    task automatic run_traffic(int count);
        traffic = 1'b1;
        for (int k = 0; k < count; k++) begin
            @(posedge clk);
            if (k % 60 == 10) queue_registers();
        end
        @(negedge clk);
        traffic = 1'b0;
        idle_core();
        while (requests.size() > 0 || address_phase || data_phase) @(posedge hclk);
    endtask

    initial begin
        failed        = 0;
        traffic       = 0;
        edges         = 0;
        hedges        = 0;
        checked       = 0;
        hchecked      = 0;
        groups_seen   = 0;
        flushes       = 0;
        ahb_done      = 0;
        address_phase = 0;
        data_phase    = 0;
        data_write    = 0;
        accepted      = 0;
        if (!$value$plusargs("skip_reset=%s", skip_reset)) skip_reset = "none";
        if (!$value$plusargs("cycles=%d", cycles)) cycles = 300;
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        rng_state = 64'h9E37_79B9_7F4A_7C15 * 64'(seed + 1);

        // Power-up: both resets from time zero, inputs known, the manager
        // idle. A skipped reset stays high, which must show as an unknown.
        rst_n     = (skip_reset == "core");
        hresetn   = (skip_reset == "fabric");
        idle_core();
        ahb_sel   = 1'b0;
        ahb_addr  = '0;
        ahb_trans = 2'b00;
        ahb_write = 1'b0;
        ahb_size  = 3'd0;
        ahb_wdata = '0;
        scan_en   = 1'b0;
        scan_in   = 37'({rnd32(), rnd32()});
        repeat (16) @(posedge clk);
        release_resets();
        run_traffic(cycles);

        // shift with both resets held, then traffic again from the reset
        @(negedge clk);
        hold_resets(1, 1);
        repeat (4) @(posedge clk);
        scan_en = 1'b1;
        repeat (16) begin
            @(negedge clk);
            scan_in = 37'({rnd32(), rnd32()});
        end
        @(negedge clk);
        scan_en = 1'b0;
        repeat (30) @(posedge clk);
        release_resets();
        run_traffic(cycles / 2);

        if (groups_seen == 0 || ahb_done == 0) fail("no traffic reached the outputs");
        $display("xcheck: %0d clk edges and %0d hclk edges checked, %0d groups presented, %0d flushes, %0d AHB transfers",
                 checked, hchecked, groups_seen, flushes, ahb_done);
        $display("XCHECK PASS");
        $finish;
    end

    initial begin
        #(20000.0);
        fail("watchdog: the run did not finish");
    end

endmodule
