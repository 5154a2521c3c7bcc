.. ============================================================================
.. interface.rst  Ports, registers and protocol of Hollandite-RAT
.. ============================================================================

===========================================
Hollandite-RAT interface specification
===========================================

1  Overview
===========

Hollandite-RAT renames groups of up to ten decoded operations per cycle,
keeps 64 checkpoints of the rename state and restores that state when the
reorder buffer (ROB) flushes. The block level is ``rat_top``. It contains
eight copies of the hardened slice ``rat_slice``. This document gives what
is seen at the ports of both levels and at the AHB-Lite registers, fully
enough to verify the block against it.

The figures below are for the chosen size, PREGS_PER_SLICE = 144 physical
registers per slice, the top of the accepted range of 64 to 144, taken
because it comes nearest the cell estimate (runs record R01). Widths that
follow the size are also given as formulas.

.. table:: Size parameters

   ==================  ======================================  =========
   Name                Definition                              Chosen
   ==================  ======================================  =========
   PREGS_PER_SLICE     physical registers in one slice         144
   TAG_W               clog2(PREGS_PER_SLICE), local tag bits  8
   PTAG_W              TAG_W + 3, tag at the block's ports     11
   GROUPS              group numbers and history rows          64
   CHECKPOINTS         checkpoint ring entries                 64
   DSP_CREDITS         dispatch credits after reset            8
   ==================  ======================================  =========

A logical register number is 7 bits. Bits 6:4 select the slice and bits 3:0
the map entry inside it. A physical tag at the ports is the slice number
followed by the slice's local tag, so slice k owns tags k * 2^TAG_W to
k * 2^TAG_W + PREGS_PER_SLICE - 1.

2  Clocks and resets
====================

The following table lists the clock and reset ports.

=========  =====  ==========================================================
Port       Dir    Description
=========  =====  ==========================================================
clk        in     Core clock, 0.8333 ns (1.2 GHz). Every port except the
                  AHB-Lite ports is timed on its rising edge.
rst_n      in     Core reset, active low. Asserted asynchronously, released
                  through a two-stage synchronizer on clk.
hclk       in     Fabric clock, 2.5 ns (400 MHz), asynchronous to clk.
hresetn    in     Fabric reset, active low. Asserted asynchronously and
                  released synchronously to hclk, as AHB-Lite requires.
=========  =====  ==========================================================

Both clocks run at 10 ns in scan shift mode (``scan_en`` = 1).

2.1  Core reset alone
---------------------

While ``rst_n`` is low, and up to the third clk edge after it rises, the
core domain is in reset. During that time ``dec_ready``, ``rob_flush_ready`` and
``dsp_valid`` are low, and ``rob_retire_valid``, ``rob_release_valid``,
``rob_flush_valid`` and ``dsp_credit`` are ignored. The reset returns every
map entry, free list, checkpoint ring, counter and status bit to the state
in section 6.1. A core reset does not disturb the fabric domain. The AHB-Lite
slave keeps answering. An access to a core-domain register that completes its
address phase while the hclk copy of the core reset state is set ends at once
with a two-cycle ERROR response, and a request that was already sent into the
core domain is abandoned with ERROR. The hclk copy is set within three hclk
cycles of ``rst_n`` falling and clears within three hclk cycles after the core
domain leaves reset. In that window an access can end with ERROR or with
OKAY and correct data. It never waits without bound.

The first decode transfer after a core reset can complete at the first clk
edge at which ``dec_ready`` is high. ``dec_ready`` and ``rob_flush_ready``
are high from the fifth clk edge after ``rst_n`` rises, or from the sixth
where ``rst_n`` rises within the synchronizer's setup or hold time of an
edge, so that a transfer can complete at that edge. The edge counts of this
section are counted alike.

2.2  Fabric reset alone
-----------------------

While ``hresetn`` is low the manager must drive IDLE transfers, as
AHB-Lite requires, and the slave holds ``ahb_readyout`` high and drives an
OKAY response. A transfer started while ``hresetn`` is low is outside the
protocol, and its outcome is not specified. The CONTROL register returns
to its reset value. Renaming, restores and the counters in the core domain
continue. A core-domain access is sent, with its write data, at the
earliest at the hclk edge that ends the first cycle of its data phase. A
fabric reset asserted before it is sent drops it. A request that was in
flight into the core domain when the fabric reset was asserted completes in
the core domain, and its answer is dropped.
A manager may start a transfer in the first hclk cycle after ``hresetn``
rises, so that its address phase completes at the second hclk edge after the
release. That transfer is captured and served: ``ahb_readyout`` is held low
in its data phase until the slave has left reset, and the transfer then
completes normally. It is never dropped.

3  Ports
========

3.1  Decode interface
---------------------

Decode presents a group on a valid/ready link. A transfer takes place at a
rising clk edge at which ``dec_valid`` and ``dec_ready`` are both high.
Decode may change or withdraw an offered group at any edge without a
transfer.
``dec_ready`` is a register output. Operation i of the group uses the
fields listed below, where source j of operation i is index 3i + j.

=================  ====  =====  =============================================
Port               Dir   Width  Description
=================  ====  =====  =============================================
dec_valid          in    1      A group is offered
dec_ready          out   1      The block accepts a group at the next edge
dec_op_valid       in    10     Operation i is present
dec_src_num        in    210    Source j of operation i in bits
                                7(3i+j)+6 to 7(3i+j)
dec_src_valid      in    30     Source 3i+j is read
dec_dst_num        in    70     Destination of operation i in bits 7i+6 to 7i
dec_dst_valid      in    10     Operation i writes its destination
dec_branch         in    10     Operation i is a branch
=================  ====  =====  =============================================

Fields of an operation whose ``dec_op_valid`` bit is low are ignored, and so
are source and destination numbers whose valid bit is low. A group with no
valid operation is still a group. It takes a group number and a dispatch
credit and is presented with every valid bit low.

A group may hold at most two branches. The first two branches in slot order
each get a checkpoint. A group with three or more branches is a protocol
error: the later branches get no checkpoint, so a flush on them restores by
walking the history, and the BRANCH_ERR status bit is set.

``dec_ready`` is high at an edge only if, counting everything that the groups
already accepted may still take, at least one dispatch credit, one group
number, two checkpoints and ten free tags in every slice remain. Once seven
edges have passed since the last transfer, retire, release or credit, or the
end of a restore or reset, ``dec_ready`` is high exactly when these remain.
Each
accepted group is counted as taking ten tags from every slice for five edges
after its acceptance, until the slice's registered free count reflects its
pops. A decode stream at one group a cycle therefore needs about 70 free tags
in every slice. ``dec_ready`` is low while the core domain is in reset and
during a restore (section 5).

3.2  Dispatch interface
-----------------------

A renamed group is presented for one cycle. Dispatch must take every group
presented, and signals each freed queue entry with a one-cycle pulse on
``dsp_credit``. A group is presented only while a credit is held, and the
block holds DSP_CREDITS credits after reset. A credit is taken when a group
is accepted on decode. The credit loop is eight edges long: when dispatch
returns each credit in the cycle in which its group is presented, the eight
credits sustain one group a cycle, and a credit returned one cycle later
limits decode to eight groups in nine cycles.

=================  ====  =====  =============================================
Port               Dir   Width  Description
=================  ====  =====  =============================================
dsp_valid          out   1      A renamed group is presented this cycle
dsp_group          out   6      Its group number
dsp_op_valid       out   10     Copy of ``dec_op_valid``
dsp_src_tag        out   330    Tag of source 3i+j in bits 11(3i+j)+10 to
                                11(3i+j)
dsp_dst_valid      out   10     Copy of ``dec_dst_valid`` for valid operations
dsp_dst_tag        out   110    New tag of operation i's destination, bits
                                11i+10 to 11i
dsp_prior_tag      out   110    Tag that operation i's destination held before
dsp_credit         in    1      One dispatch credit returned
=================  ====  =====  =============================================

All outputs other than ``dsp_valid`` are zero while ``dsp_valid`` is low. A
source tag is zero where the operation or the source is not valid, and a
destination and prior tag are zero where the operation or its destination is
not valid.

For a valid source of operation i that reads register r, the tag is the new
tag of the nearest operation k < i of the same group whose valid destination
is r. Without such an operation it is the tag that r was mapped to before the
group. The prior tag of operation i's destination r is, by the same rule, the
new tag of the nearest earlier writer of r in the group, else the mapping
before the group. Each valid destination gets a new tag from its slice's
free list (section 6.2).

A group accepted at edge t is presented in the cycle that follows edge
t + 4, unless a flush discards it. The latency limit is five edges. The
group numbers presented are consecutive modulo 64, starting at 0 after reset
and continuing at G + 1 after a flush in group G.

3.3  ROB interface
------------------

The ROB flushes, retires groups and releases tags.

==================  ====  =====  ============================================
Port                Dir   Width  Description
==================  ====  =====  ============================================
rob_flush_valid     in    1      A flush is requested
rob_flush_ready     out   1      A flush is accepted at the next edge
rob_flush_group     in    6      Group of the flushing operation
rob_flush_slot      in    4      Slot of the flushing operation, 0 to 9
rob_flush_keep      in    1      Keep flush (see below)
rob_retire_valid    in    1      The oldest group retires
rob_retire_group    in    6      Its group number
rob_release_valid   in    10     Release i is present
rob_release_tag     in    110    Tag of release i in bits 11i+10 to 11i
==================  ====  =====  ============================================

A flush is accepted at a rising edge at which ``rob_flush_valid`` and
``rob_flush_ready`` are both high. It names an operation (group G, slot s)
that has been presented on dispatch and has not been flushed. A flush or a
retire may name a group from the edge that ends the cycle in which it is
presented. The flush
restores the rename state to the point just before that operation, and every
later operation is discarded. ``rob_flush_keep`` selects the keep flush of
the second revision, which restores to the point just after the operation.
The first revision treats a keep flush as an ordinary flush, and the keep bit
is carried to every slice with the restore command.

In the second revision a keep flush at (G, s) keeps operation s and
discards every later one. The destination of operation s stays mapped to
the new tag that it was given, that tag stays allocated, and the ROB
releases the prior tag of operation s when it retires G. Operation s has not
been flushed, so a later flush may name (G, s) again, of either kind.

The flushing group G stays allocated after the flush, even when s is 0 and
no operation of it survives. The ROB must retire it in order like any other
group. The next group presented is numbered G + 1.

``rob_retire_valid`` retires the oldest allocated group, at most one per
cycle, which frees its group number and its checkpoints two edges after the
retire is sampled. ``rob_retire_group``
must name the oldest allocated group. A retire that names another group, or
that arrives when no group is allocated, is ignored and sets RETIRE_ERR one
edge later. BRANCH_ERR is set when a group with three or more branches is
launched to the slices, even when a flush then walks it back. A group
accepted at or after the flush edge is discarded before launch and does not
set it.

A release returns a tag to its slice's free list. The ROB releases the prior
tag of each retired operation, and must release only a tag that is neither
free nor still needed. A release sampled at edge A is registered in the top
at A, reaches the slice's input register at A + 1 and is written into the
free list at A + 2. Several releases of one cycle enter their free lists in
release index order.

3.4  AHB-Lite slave
-------------------

The slave decodes an 8-bit address and supports 32-bit word transfers.

===============  ====  =====  ================================================
Port             Dir   Width  Description
===============  ====  =====  ================================================
ahb_sel          in    1      HSEL
ahb_addr         in    8      HADDR[7:0]
ahb_trans        in    2      HTRANS
ahb_write        in    1      HWRITE
ahb_size         in    3      HSIZE
ahb_wdata        in    32     HWDATA
ahb_ready        in    1      HREADY
ahb_rdata        out   32     HRDATA
ahb_readyout     out   1      HREADYOUT
ahb_resp         out   1      HRESP, 1 for ERROR
===============  ====  =====  ================================================

A transfer starts when ``ahb_sel``, ``ahb_ready`` and bit 1 of
``ahb_trans`` are high at an hclk edge. A transfer with ``ahb_size`` other
than 2, or to an address that is not in section 4, ends at once with a
two-cycle ERROR response. Fabric-domain registers answer with zero wait states. A
core-domain register is reached through a request and acknowledge crossing
and answers after several wait states, during which ``ahb_readyout`` is low.

3.5  Scan
---------

=============  ====  =====  ==================================================
Port           Dir   Width  Description
=============  ====  =====  ==================================================
scan_en        in    1      Shift enable. Also opens every clock gate.
scan_in        in    37     Chain inputs
scan_out       out   37     Chain outputs
=============  ====  =====  ==================================================

Chains 4k to 4k + 3 run through slice k. Chains 32 to 35 hold the top's
core-domain flops and chain 36 its fabric-domain flops. The chains are
inserted by the flow. In the RTL ``scan_out`` is tied low and ``scan_in`` is
unused. Every chain inverts, because the scan flop has only an inverting
output.

4  Registers
============

The registers are listed below. Offsets are byte addresses. Reserved bits
read as zero and ignore writes. Writes to read-only registers are ignored
with an OKAY response.

=======  ============  ======  =======  ===========  =========================
Offset   Name          Access  Domain   Reset        Description
=======  ============  ======  =======  ===========  =========================
0x00     ID            RO      hclk     0x52415401   Block identifier
0x04     CONTROL       RW      hclk     0x00000001   Bit 0 COUNT_EN: the
                                                     counters advance while set
0x08     STATUS        RO      clk      0x00000000   Bit 0 BRANCH_ERR, bit 1
                                                     RETIRE_ERR (sticky), bit 2
                                                     RESTORING
0x0C     STATUS_CLEAR  WO      clk      n/a          Writing 1 to bit 0 or 1
                                                     clears that STATUS bit.
                                                     Reads as zero.
0x10     GROUPS        RO      clk      0x00000000   Groups presented
0x14     OPERATIONS    RO      clk      0x00000000   Valid operations presented
0x18     FLUSHES       RO      clk      0x00000000   Flushes accepted
0x1C     WALKED        RO      clk      0x00000000   History groups walked
0x20     STALLS        RO      clk      0x00000000   Cycles with dec_valid high
                                                     and dec_ready low
=======  ============  ======  =======  ===========  =========================

The counters are 32 bits wide and wrap. COUNT_EN reaches the core domain
through a two-stage synchronizer, so a change takes effect two or three clk
cycles later. A core reset leaves the core domain's copy as it is. A counter read returns a value sampled in the core domain while
the access waits, so events of the same few cycles may or may not be counted.
A STATUS_CLEAR write that meets a setting event in the same clk cycle leaves
the bit set. One core-domain access is in flight at a time, because the
AHB-Lite data phase holds the bus until it ends.

5  Flush and restore
====================

5.1  Sequence
-------------

A flush accepted at edge 0 runs the sequence below. Edge numbers count clk
edges from the acceptance.

======  ======================================================================
Edge    Action
======  ======================================================================
0       Flush accepted. ``rob_flush_ready`` falls. The group that would be
        presented after edge 0 is not presented.
1       Decode groups held in the block are marked for discard, launches to
        the slices stop, and ``dec_ready`` falls at edge 2 at the latest.
2       The checkpoint is chosen among the launched groups and the walk is
        planned.
3       The restore command and the first walk step reach every slice.
4       Checkpoint read and first history read.
5       Map and free-list head loaded from the checkpoint.
5 + n   History group n undone.
6 + n   A decode transfer can be accepted again. ``rob_flush_ready`` is high
        again from the same edge.
======  ======================================================================

A group accepted at edge t is launched to the slices at edge t + 2. A flush
accepted at edge f acts on the groups accepted at edge f - 1 or earlier.
Every group accepted at edge f or later, including transfers that complete
while ``dec_ready`` has not yet fallen, is discarded without renaming, and no
group younger than the flush point is presented. Dispatch credits of discarded
groups are returned inside the block.

5.2  Checkpoint choice and walk
-------------------------------

Checkpoints and flush points are ordered in program order, by group age and
then by slot. A checkpoint taken for the branch in slot b of group g holds
the state before that operation, at position (g, b). A flush at (G, s)
chooses the oldest checkpoint at or after (G, s). The restore loads it and
then walks the history log backwards from the checkpoint to the flush point.
Without such a checkpoint the walk starts from the current state at the end
of the youngest launched group.

Each group has a slot limit, the number of its slots that still exist. It is
10 when the group is allocated and becomes s when a flush at (G, s) cuts
group G, or s + 1 for a keep flush of the second revision. In each walked
group the walked slots form a window:

* the upper bound is the slot limit, and in the checkpoint's own group also
  the checkpoint's slot (slots below it are walked);
* the lower bound is s in group G and 0 in every younger group.

For each walked group, youngest first, every map entry that a walked slot
writes returns to the prior tag of the lowest walked slot that writes it,
and the free-list head steps back by the number of walked destinations. The
tags popped by walked slots are thus free again.

A flush exactly on a checkpointed branch loads that checkpoint and walks no
group (n = 0). Otherwise the number n of groups walked is the number of
history rows read: every group from G up to the start group, where the start
group is the checkpoint's group, or the group before it if the checkpoint's
slot is 0, or the youngest launched group when no checkpoint is chosen. A
group whose window is empty inside that range still counts.

After the restore the chosen checkpoint and every younger one are free, the
next group number is G + 1, and the slot limit of G is s.

In the second revision a keep flush at (G, s) restores as a flush at the
point (G, s + 1) would. It chooses the oldest checkpoint at or after
(G, s + 1), its window in G starts at s + 1, and the slot limit of G becomes
s + 1. Its checkpoint at (G, s), when it has one, stays allocated. It walks
no group when a checkpoint stands at (G, s + 1). For s = 9 the point lies
after every slot of G, so the choice starts from group G + 1, and a
checkpoint at (G + 1, 0) walks group G with an empty window (n = 1). The
restore time limit of 6 + n cycles holds with n counted as above, and the
sequence of section 5.1, STATUS.RESTORING and the FLUSHES and WALKED
counters follow a keep flush as they follow an ordinary one.

5.3  Requests that meet
-----------------------

The outcomes below hold where two requests meet on one resource.

* A flush and a retire in the same cycle both take effect. The retired group
  is older than the flushing operation, or is group G itself after an earlier
  flush cut it. The checkpoints of an older group are older than the flush
  point, so the checkpoint choice and n do not depend on its retire. Where
  the retired group is G itself, the flush takes effect first: G takes the
  new slot limit, and its retire releases the prior tags of the slots below
  that limit only, even where G's remaining checkpoint lies at or after the
  new flush slot.
* A flush and a release in the same cycle both take effect. Releases never
  name a tag that the restore frees.
* A release cannot name a tag that is popped in the same cycle, because only
  free tags are popped and only tags that are not free are released. A
  released tag can be popped from the cycle after it enters the free list.
* A flush while a restore runs is not accepted: ``rob_flush_ready`` falls at
  the accepting edge, so that no flush can be accepted at edge 1, and is high
  again so that the next flush can be accepted at edge 6 + n.
* Decode transfers that complete after a flush is accepted are discarded
  (section 5.1).
* A retire or a release in a cycle in which the core domain is in reset is
  ignored.

6  Slice
========

6.1  State after reset
----------------------

After a core reset every slice maps its entry e to local tag e, and its free
list holds local tags 16 to PREGS_PER_SLICE - 1 in ring positions 0 to
PREGS_PER_SLICE - 17. The head is at position 0 and the tail at
PREGS_PER_SLICE - 16. The first group is numbered 0 and the first checkpoint
is number 0.

6.2  Free list order
--------------------

The free list is a ring of PREGS_PER_SLICE positions with a head and a tail,
each with a wrap bit. The free count is tail minus head. The valid
destinations that a group writes in one slice take the tags at head, head +
1 and on, in slot order, and the head advances past them. Releases for the
slice are written at the tail in release index order, and the tail advances
past them. A walk steps the head back. The tags that the model predicts at
dispatch follow from these rules alone.

6.3  Slice ports
----------------

``rat_slice`` is hardened and placed eight times. Every input except the
clock and scan is registered at the slice's edge. The reset is registered
once more in the slice, so a slice leaves reset one edge after the top's own
core logic. Outputs come
straight from registers. No combinational path crosses the slice boundary.

==================  ====  ===========  =======================================
Port                Dir   Width        Description
==================  ====  ===========  =======================================
clk                 in    1            Core clock
rst_n               in    1            Synchronous core reset from the top
slice_id            in    3            Slice number, tied at the top
grp_valid           in    1            A group is launched
grp_number          in    6            Its group number and history row
grp_op_valid        in    10           As dec_op_valid
grp_src_num         in    210          As dec_src_num
grp_src_valid       in    30           As dec_src_valid
grp_dst_num         in    70           As dec_dst_num
grp_dst_valid       in    10           As dec_dst_valid
grp_ckpt_valid      in    2            Checkpoint c is taken in this group
grp_ckpt_slot       in    8            Slot of checkpoint c, bits 4c+3:4c
grp_ckpt_id         in    12           Number of checkpoint c, bits 6c+5:6c
rsr_valid           in    1            Restore command
rsr_load            in    1            Load the checkpoint rsr_ckpt_id
rsr_ckpt_id         in    6            Checkpoint to load
rsr_flush_slot      in    4            Slot of the flushing operation
rsr_flush_keep      in    1            Keep flush
walk_valid          in    1            Walk step
walk_group          in    6            History row of this step
walk_limit          in    4            Upper bound of the window
walk_stop           in    1            This step is the flushing group
rel_valid           in    10           Release i is for this slice
rel_tag             in    10 TAG_W     Local tag of release i
res_src_tag         out   30 TAG_W     Local tag of each source it owns
res_dst_tag         out   10 TAG_W     New local tag of each destination
res_prior_tag       out   10 TAG_W     Prior local tag of each destination
free_count          out   TAG_W + 1    Free tags
scan_en             in    1            Scan enable
scan_in             in    4            Chain inputs
scan_out            out   4            Chain outputs
==================  ====  ===========  =======================================

A group in the slice's input register at edge 2 is renamed in the following
cycle. Its results are in the ``res_`` registers from edge 3, with zeros in
every field that the slice does not own. The prior tag already includes the
in-group chaining of section 3.2. The ``res_`` registers hold their value in
cycles without a group, and the top uses them only with its own copy of the
group's valid bit. The top ORs the eight
slices' results and adds the slice number. The checkpoint and history
memories are written at edge 4.

The restore command and the first walk step arrive together in the input
register. Walk steps follow on consecutive cycles, youngest group first. A
step at the input register at edge e reads its history row at edge e + 1
and is applied at edge e + 3. The checkpoint named by ``rsr_load`` is read at
the edge after the command and loaded into the map and head at the edge
after that, before the first step is applied. For the step with
``walk_stop`` set, slots from ``rsr_flush_slot`` up to ``walk_limit`` - 1 are
walked, or from ``rsr_flush_slot`` + 1 when ``rsr_flush_keep`` is set in the
second revision. In every other step slots 0 to ``walk_limit`` - 1 are
walked.

``free_count`` is registered and follows every pop, push and walk with a
delay of one edge.
