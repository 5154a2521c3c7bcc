// ============================================================================
// rat_tb_keep.svh  Keep flush tests of the second revision
// ============================================================================

    // ------------------------------------------------------------------------
    // Keep flush helpers
    // ------------------------------------------------------------------------

    // A flush of the kind given, accepted, with the groups walked that the
    // test means
    task automatic flush_with_keep(rat_group g, int slot, bit keep, int expected_n = -1);
        int flushes_before = stat_flushes;
        int guard  = 0;
        if (!flush_legal(g, slot)) begin
            fail($sformatf("bench: flush at %s slot %0d is not legal (allocated %0d, limit %0d, presented %0d)",
                           g.describe(), slot, model.find(g) >= 0, g.limit, g.presented));
            return;
        end
        flush_target  = g;
        flush_slot    = slot;
        flush_keep    = keep;
        flush_pending = 1;
        while (flush_pending) begin
            step(1);
            guard++;
            if (guard > 200) fail("flush never accepted");
        end
        if (stat_flushes != flushes_before + 1) fail($sformatf("bench: flush at %s slot %0d was dropped", g.describe(), slot));
        if (model.last_keep != keep) fail($sformatf("bench: flush at %s slot %0d taken with keep %0d", g.describe(), slot, model.last_keep));
        if (expected_n >= 0 && model.last_n != expected_n) begin
            fail($sformatf("%s flush at %s slot %0d walks %0d groups, expected %0d (%s)", keep ? "keep" : "ordinary",
                           g.describe(), slot, model.last_n, expected_n, model.last_detail));
        end
        wait_restore();
    endtask

    // The kept operation's rename stands, and the next tag of its slice is
    // the one that the first removed write of that slice took.
    function automatic void expect_kept(rat_group g, int slot);
        bit [6:0] r;
        bit [6:0] later;
        int       s;
        if (!g.writes(slot)) return;
        r = g.dst(slot);
        s = r[6:4];
        if (model.mapped(r) != g.dst_tag[PTAG_W*slot +: PTAG_W]) begin
            fail($sformatf("keep flush at %s slot %0d: r%0d maps to tag %0d, expected its new tag %0d",
                           g.describe(), slot, r, model.mapped(r), g.dst_tag[PTAG_W*slot +: PTAG_W]));
            return;
        end
        for (int i = slot + 1; i < SLOTS; i++) begin
            later = g.dst(i);
            if (g.writes(i) && later[6:4] == s) begin
                if (model.ring[s][model.head[s] % PREGS] != g.dst_tag[PTAG_W*i +: TAG_W]) begin
                    fail($sformatf("keep flush at %s slot %0d: slice %0d pops tag %0d next, expected %0d of slot %0d",
                                   g.describe(), slot, s, model.ring[s][model.head[s] % PREGS], g.dst_tag[PTAG_W*i +: TAG_W], i));
                end
                return;
            end
        end
    endfunction

    // Five disjoint slot pairs of one matching (0 to 8), each pair writing
    // one entry of the slice. The nine matchings of the round-robin schedule
    // (slot 9 against slot m, slots m + p against m - p modulo 9) hold the
    // 45 pairs of ten slots. Pair p writes entry 5 * block + p + shift.
    function automatic rat_group pair_group(int matching, int block, int shift, int slice);
        rat_group g = new();
        int first [5];
        int second [5];
        first[0]  = 9;
        second[0] = matching;
        for (int p = 1; p < 5; p++) begin
            first[p]  = (matching + p) % 9;
            second[p] = (matching + 9 - p) % 9;
        end
        for (int p = 0; p < 5; p++) begin
            int r = 16 * slice + (5 * block + p + shift) % 16;
            g.set_op(first[p], r, r, -1, -1, 0);
            g.set_op(second[p], r, r, -1, -1, 0);
        end
        return g;
    endfunction

    function automatic rat_group plain_group(int mode);
        rat_group g = make_group(mode);
        g.branch = '0;
        return g;
    endfunction

    // Releases hresetn while clk is high, so that a flush set up at once is
    // driven at the next clk fall and accepted at the first clk edge after
    // the release.
    task automatic fabric_reset_in_clk_high(int cycles, output longint release_edge);
        int guard = 0;
        hresetn = 1'b0;
        repeat (cycles) @(posedge hclk);
        do begin
            @(posedge hclk);
            #(0.1);
            guard++;
            if (guard > 5000) fail("bench: clk never high after an hclk edge");
        end while (clk !== 1'b1);
        hresetn      = 1'b1;
        release_edge = edge_count;
    endtask

    // ------------------------------------------------------------------------
    // Keep flush: slots, checkpoints, cut groups, resets, back to back
    // ------------------------------------------------------------------------
    task automatic test_keep_flush();
        rat_group g;
        rat_group h;
        rat_group y;
        rat_group chain [$];
        int       slots [3];
        longint   release_edge;

        if (!model.eco_revision) begin
            fail("bench: +test=keep_flush needs +revision=eco");
            return;
        end
        dec_rate = 0;
        drain();
        retire_mode = HOLD;

        // slot 0, a middle slot and slot 9, walked from the youngest group
        slots = '{0, 4, 9};
        foreach (slots[k]) begin
            g = walk_group(16 * k, -1);
            h = walk_group(16 * k + 64, -1);
            send(g);
            send(h);
            wait_presented(h);
            flush_with_keep(g, slots[k], 1, 2);
            expect_kept(g, slots[k]);
            probe_map();
        end
        drain();
        retire_mode = HOLD;

        // on a checkpointed branch with no younger checkpoint, then an
        // ordinary flush on the same branch, which still needs no walk
        g = walk_group(32, 3);
        h = walk_group(48, -1);
        send(g);
        send(h);
        wait_presented(h);
        flush_with_keep(g, 3, 1, 2);
        expect_kept(g, 3);
        probe_map();
        flush_with_keep(g, 3, 0, 0);
        probe_map();

        // a checkpoint on the next slot restores in one read, twice
        g = new();
        for (int i = 0; i < SLOTS; i++) g.set_op(i, 64 + i, 64 + i, 65 + i, -1, i == 3 || i == 4);
        h = walk_group(80, -1);
        send(g);
        send(h);
        wait_presented(h);
        flush_with_keep(g, 3, 1, 0);
        expect_kept(g, 3);
        probe_map();
        flush_with_keep(g, 2, 1, 0);
        expect_kept(g, 2);
        probe_map();
        drain();
        retire_mode = HOLD;

        // a later checkpoint of the same group bounds the walk
        g = new();
        for (int i = 0; i < SLOTS; i++) g.set_op(i, 96 + i, 96 + i, 97 + i, -1, i == 2 || i == 7);
        h = walk_group(112, 5);
        send(g);
        send(h);
        wait_presented(h);
        flush_with_keep(g, 2, 1, 1);
        expect_kept(g, 2);
        probe_map();

        // slot 9 with the next group checkpointed at slot 0, and a branch
        // that writes no register with the same next checkpoint
        for (int k = 0; k < 2; k++) begin
            g = walk_group(16 * k, -1);
            if (k == 1) g.set_op(5, -1, 1, 2, -1, 1);
            y = walk_group(32, 0);
            h = walk_group(48, -1);
            send(g);
            send(y);
            send(h);
            wait_presented(h);
            flush_with_keep(g, k == 0 ? 9 : 5, 1, 1);
            expect_kept(g, k == 0 ? 9 : 5);
            probe_map();
        end
        drain();
        retire_mode = HOLD;

        // its own checkpoint older than the flush point and none younger,
        // so it walks every group from the youngest
        g = walk_group(32, 1);
        send(g);
        for (int k = 0; k < 5; k++) begin
            h = plain_group(MODE_FULL);
            send(h);
        end
        wait_presented(h);
        flush_with_keep(g, 6, 1, 6);
        expect_kept(g, 6);
        probe_map();
        drain();

        // Review case A: a keep flush at group 5 slot 4, then an ordinary
        // flush at group 3 slot 0 whose walk passes the cut group
        begin
            int pad = (3 - model.next_seq % GROUPS + GROUPS) % GROUPS;
            for (int k = 0; k < pad; k++) begin
                h = make_group(MODE_EMPTY);
                send(h);
            end
            if (pad > 0) wait_presented(h);
        end
        drain();
        retire_mode = HOLD;
        chain.delete();
        chain.push_back(walk_group(64, -1));
        chain.push_back(walk_group(80, -1));
        chain.push_back(walk_group(64, -1));
        chain.push_back(walk_group(96, -1));
        foreach (chain[k]) send(chain[k]);
        wait_presented(chain[3]);
        if (chain[0].num != 6'd3 || chain[2].num != 6'd5) fail($sformatf("bench: case A groups numbered %0d and %0d", chain[0].num, chain[2].num));
        flush_with_keep(chain[2], 4, 1, 2);
        expect_kept(chain[2], 4);
        for (int k = 0; k < 2; k++) begin
            h = walk_group(64 + 16 * k, -1);
            send(h);
        end
        wait_presented(h);
        flush_with_keep(chain[0], 0, 0, 5);
        probe_map();

        // the slices of case A cycle through their free lists
        dry_slice    = 4;
        dec_mode     = MODE_DRY;
        dec_rate     = 100;
        retire_mode  = PROMPT;
        release_mode = PROMPT;
        step(150);
        drain();
        for (int s = 0; s < SLICES; s++) begin
            if (model.free_tags(s) != INITIAL_FREE) fail($sformatf("slice %0d holds %0d free tags after the drain, expected %0d", s, model.free_tags(s), INITIAL_FREE));
        end

        // back to back, each accepted as rob_flush_ready rises
        retire_mode = HOLD;
        chain.delete();
        for (int k = 0; k < 6; k++) begin
            chain.push_back(k == 3 ? make_group(MODE_TWO_BRANCH) : plain_group(MODE_FULL));
            send(chain[k]);
        end
        wait_presented(chain[5]);
        begin
            int target [6] = '{5, 4, 4, 4, 2, 1};
            int slot [6]   = '{6, 3, 2, 2, 9, 0};
            bit keep [6]   = '{1, 0, 1, 0, 1, 0};
            for (int k = 0; k < 6; k++) begin
                longint previous_f = rs_f;
                int     previous_n = rs_n;
                int     guard      = 0;
                flush_target  = chain[target[k]];
                flush_slot    = slot[k];
                flush_keep    = keep[k];
                flush_pending = 1;
                while (flush_pending) begin
                    step(1);
                    guard++;
                    if (guard > 100) fail("bench: back-to-back flush never accepted");
                end
                if (model.last_keep != keep[k]) fail("bench: back-to-back flush taken with the wrong keep bit");
                if (k > 0 && rs_f - previous_f > 6 + previous_n) begin
                    fail($sformatf("back-to-back flush accepted %0d edges after the one before, which walked %0d", rs_f - previous_f, previous_n));
                end
            end
        end
        wait_restore();
        probe_map();
        drain();

        // core reset during a keep walk of seven groups
        retire_mode = HOLD;
        chain.delete();
        for (int k = 0; k < 8; k++) begin
            chain.push_back(plain_group(MODE_FULL));
            send(chain[k]);
        end
        wait_presented(chain[7]);
        flush_target  = chain[1];
        flush_slot    = 2;
        flush_keep    = 1;
        flush_pending = 1;
        while (flush_pending) step(1);
        if (model.last_n != 7 || !model.last_keep) fail($sformatf("bench: keep walk cut by the core reset covers %0d groups", model.last_n));
        step(2);
        decode_knobs_for_first_transfer();
        core_reset(5);

        // keep flush on the first group after the core reset, in the cycle
        // it is presented, the first in which the ROB can name it
        wait_ready_after_reset();
        step(1);
        if (model.live.size() == 0 || model.live[0].accept_edge != rise_edge + 4) begin
            fail("no decode transfer at the fifth clk edge after rst_n rose");
            return;
        end
        g = model.live[0];
        while (!flush_legal(g, 5)) step(1);
        flush_with_keep(g, 5, 1);
        if (rs_f != g.present_edge) fail($sformatf("bench: keep flush after the core reset at edge %0d, the group presented at %0d", rs_f, g.present_edge));
        expect_kept(g, 5);
        retire_mode = PROMPT;
        step(100);

        // keep flush at the first clk edge after a fabric reset ends
        retire_mode = HOLD;
        step(20);
        g = null;
        foreach (model.live[k]) if (model.live[k].presented && model.live[k].limit > 4 && model.live[k].op_valid[4]) g = model.live[k];
        if (g == null) begin
            fail("bench: no presented group to flush after the fabric reset");
            return;
        end
        fabric_reset_in_clk_high(5, release_edge);
        flush_with_keep(g, 4, 1);
        if (rs_f != release_edge + 1) fail($sformatf("bench: keep flush at clk edge %0d, the first after the fabric reset is %0d", rs_f, release_edge + 1));
        retire_mode = PROMPT;
        step(50);

        // Every pair of walked writers of one entry, for every entry: the
        // walk must restore the prior tag of the lower slot alone. Only the
        // oldest walked group that writes an entry decides its tag, so each
        // walk writes an entry of a slice from one group. Blocks 0 to 2
        // with shifts 0 to 4 and 15 reach all 16 entries. A keep flush at
        // slot 9 of a leading group that writes nothing walks the groups
        // after it whole.
        //
        // The walks start from a core reset and leave the map as they found
        // it, so every prior tag is below 16 and every new tag 16 or above,
        // and a restore that mixes two prior tags always shows.
        drain();
        core_reset(4);
        wait_ready_after_reset();
        begin
            int shifts [6] = '{0, 1, 2, 3, 4, 15};
            for (int walk = 0; walk < 9; walk++) begin
                drain();
                retire_mode = HOLD;
                g = new();
                for (int i = 0; i < SLOTS; i++) g.set_op(i, -1, i, -1, -1, 0);
                send(g);
                chain.delete();
                if (walk < 6) begin
                    for (int v = 0; v < 24; v++) chain.push_back(pair_group(v / 3, v % 3, shifts[walk], v % SLICES));
                end else begin
                    for (int v = 0; v < 6; v++) chain.push_back(pair_group(8, v % 3, shifts[2 * (walk - 6) + v / 3], v));
                end
                foreach (chain[k]) send(chain[k]);
                wait_presented(chain[chain.size() - 1]);
                flush_with_keep(g, 9, 1, chain.size() + 1);
                probe_map();
            end
        end
        retire_mode = PROMPT;

        // random traffic with keep and ordinary flushes
        dec_rate          = 80;
        dec_mode          = MODE_RANDOM;
        retire_mode       = RANDOM;
        retire_pct        = 50;
        release_mode      = RANDOM;
        flush_pct         = 50;
        flush_style       = FLUSH_MIX;
        flush_current_pct = 15;
        step(700);
    endtask
