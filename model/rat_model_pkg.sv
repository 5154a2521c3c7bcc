// ============================================================================
// rat_model_pkg.sv  Reference model of rename, checkpoint and restore
// ============================================================================

package rat_model_pkg;

    // sizes of the design under test
`include "rat_params.vh"

    localparam int SLICES       = 8;
    localparam int ENTRIES      = 16;
    localparam int PREGS        = PREGS_PER_SLICE;
    localparam int GROUPS       = 64;
    localparam int CHECKPOINTS  = 64;
    localparam int INITIAL_FREE = PREGS - ENTRIES;

    // ------------------------------------------------------------------------
    // One decode group and the tags it was given
    // ------------------------------------------------------------------------
    class rat_group;

        // decode fields
        bit [9:0]   op_valid;
        bit [9:0]   dst_valid;
        bit [9:0]   branch;
        bit [29:0]  src_valid;
        bit [209:0] src_num;
        bit [69:0]  dst_num;

        // allocation
        int         seq;
        bit [5:0]   num;
        longint     accept_edge;
        longint     present_edge;
        int         limit;
        int         branches;
        int         ckpt_count;
        int         ckpt_id [2];
        int         ckpt_slot [2];
        bit         renamed;
        bit         presented;
        int         label;

        // renamed fields, as dispatch must see them
        bit [SOURCES*PTAG_W-1:0] src_tag;
        bit [SLOTS*PTAG_W-1:0]   dst_tag;
        bit [SLOTS*PTAG_W-1:0]   prior_tag;

        // map and heads before each checkpointed slot
        bit [TAG_W-1:0] snap_map [2][SLICES*ENTRIES];
        int         snap_head [2][SLICES];

        function new();
            op_valid  = '0;
            dst_valid = '0;
            branch    = '0;
            src_valid = '0;
            src_num   = '0;
            dst_num   = '0;
            seq       = -1;
            limit     = SLOTS;
            renamed   = 0;
            presented = 0;
            label     = 0;
        endfunction

        function bit [6:0] src(int k);
            return src_num[7*k +: 7];
        endfunction

        function bit [6:0] dst(int i);
            return dst_num[7*i +: 7];
        endfunction

        function bit writes(int i);
            return op_valid[i] && dst_valid[i];
        endfunction

        function int valid_ops();
            int count = 0;
            for (int i = 0; i < SLOTS; i++) count += op_valid[i];
            return count;
        endfunction

        function int valid_branches();
            int count = 0;
            for (int i = 0; i < SLOTS; i++) count += (op_valid[i] && branch[i]);
            return count;
        endfunction

        function void set_op(int i, int dst_reg, int src0, int src1, int src2, bit is_branch);
            int srcs [3];
            srcs[0] = src0;
            srcs[1] = src1;
            srcs[2] = src2;
            op_valid[i]  = 1;
            branch[i]    = is_branch;
            dst_valid[i] = (dst_reg >= 0);
            dst_num[7*i +: 7] = (dst_reg >= 0) ? dst_reg[6:0] : 7'd0;
            for (int j = 0; j < 3; j++) begin
                src_valid[3*i+j]       = (srcs[j] >= 0);
                src_num[7*(3*i+j) +: 7] = (srcs[j] >= 0) ? srcs[j][6:0] : 7'd0;
            end
        endfunction

        function string describe();
            return $sformatf("group %0d (seq %0d, label %0d)", num, seq, label);
        endfunction

    endclass

    // ------------------------------------------------------------------------
    // Rename state of the eight slices
    // ------------------------------------------------------------------------
    class rat_model;

        bit [TAG_W-1:0] map [SLICES][ENTRIES];
        bit [TAG_W-1:0] ring [SLICES][PREGS];
        int        head [SLICES];
        int        tail [SLICES];

        rat_group  live [$];
        int        next_seq;
        int        ckpt_next;
        int        ckpt_alloc;
        int        ckpt_uses [CHECKPOINTS];
        int        ckpt_loads [CHECKPOINTS];
        int        reused_loads;

        // The second revision (+revision=eco) gives the keep flush its
        // meaning. The base revision restores it as an ordinary flush.
        bit        eco_revision;
        int        keep_walks;

        // last restore
        int        last_n;
        bit        last_keep;
        int        last_ckpt;
        int        last_returned [SLICES];
        string     last_detail;

        function new();
            string revision = "base";
            void'($value$plusargs("revision=%s", revision));
            if (revision != "base" && revision != "eco") $fatal(1, "model: unknown revision %s", revision);
            eco_revision = (revision == "eco");
            keep_walks   = 0;
            for (int c = 0; c < CHECKPOINTS; c++) begin
                ckpt_uses[c]  = 0;
                ckpt_loads[c] = 0;
            end
            reused_loads = 0;
            reset();
        endfunction

        // state after a core reset
        function void reset();
            for (int s = 0; s < SLICES; s++) begin
                for (int e = 0; e < ENTRIES; e++) map[s][e] = TAG_W'(e);
                for (int p = 0; p < PREGS; p++) ring[s][p] = '0;
                for (int p = 0; p < INITIAL_FREE; p++) ring[s][p] = TAG_W'(ENTRIES + p);
                head[s] = 0;
                tail[s] = INITIAL_FREE;
            end
            live.delete();
            next_seq   = 0;
            ckpt_next  = 0;
            ckpt_alloc = 0;
            last_n     = 0;
            last_keep  = 0;
            last_ckpt  = -1;
        endfunction

        function int free_tags(int s);
            return tail[s] - head[s];
        endfunction

        function int ckpt_free();
            return CHECKPOINTS - ckpt_alloc;
        endfunction

        function bit [PTAG_W-1:0] mapped(bit [6:0] r);
            return {r[6:4], map[r[6:4]][r[3:0]]};
        endfunction

        function int find(rat_group g);
            for (int k = 0; k < live.size(); k++) if (live[k] == g) return k;
            return -1;
        endfunction

        function rat_group by_number(bit [5:0] num);
            for (int k = 0; k < live.size(); k++) if (live[k].num == num) return live[k];
            return null;
        endfunction

        // --------------------------------------------------------------------
        // Acceptance: group number and checkpoints
        // --------------------------------------------------------------------
        function void allocate(rat_group g, longint at_edge);
            g.seq         = next_seq;
            g.num         = next_seq[5:0];
            g.accept_edge = at_edge;
            g.limit       = SLOTS;
            g.ckpt_count  = 0;
            g.branches    = 0;
            g.renamed     = 0;
            g.presented   = 0;
            next_seq++;
            for (int i = 0; i < SLOTS; i++) begin
                if (g.op_valid[i] && g.branch[i]) begin
                    g.branches++;
                    if (g.ckpt_count < 2) begin
                        g.ckpt_id[g.ckpt_count]   = ckpt_next;
                        g.ckpt_slot[g.ckpt_count] = i;
                        ckpt_uses[ckpt_next]++;
                        ckpt_next = (ckpt_next + 1) % CHECKPOINTS;
                        ckpt_alloc++;
                        g.ckpt_count++;
                    end
                end
            end
            live.push_back(g);
        endfunction

        // --------------------------------------------------------------------
        // Rename in slot order, as a slice does in S1
        // --------------------------------------------------------------------
        function string rename(rat_group g);
            string trouble = "";
            int c = 0;
            g.src_tag   = '0;
            g.dst_tag   = '0;
            g.prior_tag = '0;
            for (int i = 0; i < SLOTS; i++) begin
                if (c < g.ckpt_count && g.ckpt_slot[c] == i) begin
                    for (int s = 0; s < SLICES; s++) begin
                        for (int e = 0; e < ENTRIES; e++) g.snap_map[c][s*ENTRIES+e] = map[s][e];
                        g.snap_head[c][s] = head[s];
                    end
                    c++;
                end
                if (!g.op_valid[i]) continue;
                for (int j = 0; j < 3; j++) begin
                    if (g.src_valid[3*i+j]) g.src_tag[PTAG_W*(3*i+j) +: PTAG_W] = mapped(g.src(3*i+j));
                end
                if (g.dst_valid[i]) begin
                    bit [6:0] r = g.dst(i);
                    int s = r[6:4];
                    if (head[s] >= tail[s] && trouble == "") begin
                        trouble = $sformatf("slice %0d renamed %s with its free list empty", s, g.describe());
                    end
                    g.prior_tag[PTAG_W*i +: PTAG_W] = mapped(r);
                    g.dst_tag[PTAG_W*i +: PTAG_W] = {r[6:4], ring[s][head[s] % PREGS]};
                    map[s][r[3:0]]          = ring[s][head[s] % PREGS];
                    head[s]++;
                end
            end
            g.renamed = 1;
            return trouble;
        endfunction

        // undo slots from the slot limit down to first, youngest first
        function void undo(rat_group g, int first);
            for (int i = g.limit - 1; i >= first; i--) begin
                if (g.writes(i)) begin
                    bit [6:0] r = g.dst(i);
                    map[r[6:4]][r[3:0]] = g.prior_tag[PTAG_W*i +: TAG_W];
                    head[r[6:4]]--;
                end
            end
        endfunction

        // --------------------------------------------------------------------
        // Flush at (target, slot), accepted at edge
        // --------------------------------------------------------------------
        // The result is the number of history groups walked. The state is
        // undone operation by operation, and the same state is computed
        // again from the chosen checkpoint and the windowed walk, so that
        // the two readings of the restore rules check each other. The
        // bound is the first slot removed, one past the flushing slot for a
        // keep flush of the second revision.
        function int flush(rat_group target, int slot, longint at_edge, output string trouble, input bit keep = 0);
            int       bound;
            int       first;
            int       youngest;
            int       chosen_k;
            int       chosen_c;
            int       start_k;
            int       n;
            int       freed;
            bit [TAG_W-1:0] walk_map [SLICES][ENTRIES];
            int       walk_head [SLICES];

            trouble = "";
            bound = (eco_revision && keep) ? slot + 1 : slot;
            first = find(target);
            if (first < 0) begin
                trouble = $sformatf("flush names %s, which is not allocated", target.describe());
                return 0;
            end

            // launched groups reach S1 before the restore reads
            youngest = first;
            for (int k = first; k < live.size(); k++) begin
                if (live[k].accept_edge > at_edge - 1) break;
                youngest = k;
                if (!live[k].renamed) begin
                    string why = rename(live[k]);
                    if (why != "" && trouble == "") trouble = why;
                end
            end

            // oldest checkpoint at or after the bound
            chosen_k = -1;
            chosen_c = -1;
            for (int k = first; k <= youngest && chosen_k < 0; k++) begin
                for (int c = 0; c < live[k].ckpt_count; c++) begin
                    if (k > first || live[k].ckpt_slot[c] >= bound) begin
                        chosen_k = k;
                        chosen_c = c;
                        break;
                    end
                end
            end

            // groups walked
            if (chosen_k == first && live[first].ckpt_slot[chosen_c] == bound) begin
                start_k = first - 1;
            end else if (chosen_k >= 0) begin
                start_k = (live[chosen_k].ckpt_slot[chosen_c] == 0) ? chosen_k - 1 : chosen_k;
            end else begin
                start_k = youngest;
            end
            n = start_k - first + 1;
            last_detail = $sformatf("%sflush at seq %0d slot %0d, checkpoint %s, start seq %0d, youngest launched seq %0d, youngest allocated seq %0d",
                                    (bound > slot) ? "keep " : "", target.seq, slot,
                                    (chosen_k >= 0) ? $sformatf("%0d at seq %0d slot %0d", live[chosen_k].ckpt_id[chosen_c], live[chosen_k].seq, live[chosen_k].ckpt_slot[chosen_c]) : "none",
                                    live[first].seq + n - 1, live[youngest].seq, live[live.size()-1].seq);

            // checkpoint load and walk
            for (int s = 0; s < SLICES; s++) begin
                for (int e = 0; e < ENTRIES; e++) begin
                    walk_map[s][e] = (chosen_k >= 0) ? live[chosen_k].snap_map[chosen_c][s*ENTRIES+e] : map[s][e];
                end
                walk_head[s] = (chosen_k >= 0) ? live[chosen_k].snap_head[chosen_c][s] : head[s];
            end
            for (int k = start_k; k >= first; k--) begin
                rat_group g = live[k];
                int upper = g.limit;
                int lower = (k == first) ? bound : 0;
                if (k == chosen_k && live[k].ckpt_slot[chosen_c] < upper) upper = live[k].ckpt_slot[chosen_c];
                for (int i = upper - 1; i >= lower; i--) begin
                    if (g.writes(i)) begin
                        bit [6:0] r = g.dst(i);
                        walk_map[r[6:4]][r[3:0]] = g.prior_tag[PTAG_W*i +: TAG_W];
                        walk_head[r[6:4]]--;
                    end
                end
            end

            // operation by operation
            for (int s = 0; s < SLICES; s++) last_returned[s] = head[s];
            for (int k = live.size() - 1; k > first; k--) begin
                if (live[k].renamed) undo(live[k], 0);
            end
            undo(target, bound);
            for (int s = 0; s < SLICES; s++) last_returned[s] = last_returned[s] - head[s];

            for (int s = 0; s < SLICES; s++) begin
                if (walk_head[s] != head[s] && trouble == "") begin
                    trouble = $sformatf("model: slice %0d head %0d by checkpoint and walk, %0d by undo", s, walk_head[s], head[s]);
                end
                for (int e = 0; e < ENTRIES; e++) begin
                    if (walk_map[s][e] != map[s][e] && trouble == "") begin
                        trouble = $sformatf("model: r%0d is %0d by checkpoint and walk, %0d by undo", 16*s+e, walk_map[s][e], map[s][e]);
                    end
                end
            end

            // checkpoints at and after the bound are free again
            freed = 0;
            for (int k = first + 1; k < live.size(); k++) freed += live[k].ckpt_count;
            for (int c = target.ckpt_count - 1; c >= 0; c--) begin
                if (target.ckpt_slot[c] >= bound) begin
                    freed++;
                    target.ckpt_count--;
                end
            end
            ckpt_alloc -= freed;
            ckpt_next = (ckpt_next - freed + CHECKPOINTS) % CHECKPOINTS;
            if (chosen_k >= 0) begin
                int id = live[chosen_k].ckpt_id[chosen_c];
                if (id != ckpt_next && trouble == "") begin
                    trouble = $sformatf("model: chosen checkpoint %0d is not the oldest freed, %0d", id, ckpt_next);
                end
                ckpt_loads[id]++;
                if (ckpt_uses[id] > 1) reused_loads++;
                last_ckpt = id;
            end else begin
                last_ckpt = -1;
            end

            while (live.size() > first + 1) void'(live.pop_back());
            target.limit = bound;
            next_seq     = target.seq + 1;
            last_n       = n;
            last_keep    = bound > slot;
            if (last_keep && n > 0) keep_walks++;
            return n;
        endfunction

        // --------------------------------------------------------------------
        // Retire of the oldest group, null when the retire is not legal
        // --------------------------------------------------------------------
        function rat_group retire(bit [5:0] num);
            rat_group g;
            if (live.size() == 0) return null;
            if (live[0].num != num) return null;
            g = live.pop_front();
            ckpt_alloc -= g.ckpt_count;
            return g;
        endfunction

        // release written at the tail
        function string push_release(bit [PTAG_W-1:0] tag);
            int s = tag[PTAG_W-1:TAG_W];
            if (tag[TAG_W-1:0] >= PREGS) return $sformatf("model: release of tag %0d, which slice %0d does not own", tag, s);
            ring[s][tail[s] % PREGS] = tag[TAG_W-1:0];
            tail[s]++;
            if (tail[s] - head[s] > INITIAL_FREE) return $sformatf("model: slice %0d holds more than %0d free tags", s, INITIAL_FREE);
            return "";
        endfunction

    endclass

endpackage
