.. ============================================================================
.. specification.rst  Design, floorplan, clocking and targets of Hollandite-RAT
.. ============================================================================

====================================
Hollandite-RAT specification
====================================

1  Design
=========

Hollandite-RAT is the register rename, checkpoint and restore unit of one
out-of-order core. It is built in ASAP7 for 1.2 GHz (0.8333 ns) at the slow
corner (SS, 0.63 V, 100 C). The block level, ``rat_top``, holds the shared
logic and eight copies of one hardened slice, ``rat_slice``. The block holds
56 SRAM macros. Its synthesized cell counts are given in section 9.

Ports, registers, the restore sequence and the outcome of requests that meet
are given in the interface specification. This document follows it and does
not repeat its tables.

1.1  Rename
-----------

Each cycle decode can offer a group of up to ten operations on a valid/ready
link (interface specification, section 3.1). An operation has up to three
sources, one destination and a branch flag. For every valid source the block
returns the tag that the source reads, and for every valid destination a new
tag and the tag that the register held before (section 3.2).

A logical register number is 7 bits. Slice k owns logical registers 16k to
16k + 15. It holds their 16 map entries in flip-flops and a circular free
list of its own PREGS_PER_SLICE physical registers. Each slice renames the
group against its map as it stood before the group. The top then applies the
in-group override: a source that an earlier operation of the same group
writes takes the new tag of the nearest such operation.

1.2  Checkpoints
----------------

A checkpoint is the map and free-list head of every slice as they stand just
before a branch. The block keeps 64 checkpoints in a ring, allocated in
program order, at most two per group. The low bit of the checkpoint number
selects one of two banks of single-port SRAMs, so the two checkpoints of a
group are written in the same cycle. A flush on a checkpointed branch
restores with one checkpoint read and no walk.

1.3  History walk
-----------------

Each slice writes one history row per group, addressed by the group number.
For each of the ten slots the row holds whether the slot writes a register of
this slice, the map entry, the prior tag and the new tag.

A flush that does not land on a checkpointed branch loads the oldest
checkpoint after the flush point, or keeps the current state when there is
none, and then walks the history back to the flushing operation at one group
per cycle. In each group the walked slots form a window whose bounds are
given in the interface specification, section 5.2. For every map entry that a
walked slot writes, the walk restores the prior tag of the first walked slot
that writes it. It then steps the free-list head back by the number of walked
destinations, which frees their tags.

1.4  First writes at walk time
------------------------------

Turbo-ROB: A Low Cost Checkpoint/Restore Accelerator (Lecture Notes in
Computer Science 4917, section 2.1) keeps a log that holds only the first
update of each architectural register after a repair point, so that a
recovery touches at most one entry per register. The equivalent here would be
a first-write flag stored with each history slot at rename.

Such a flag is computed over the whole group, but the walk window is cut by
the flushing slot and by the checkpoint's slot. The flag is wrong whenever
the window cuts the group. For example, slot 1 writes r3 (p40 to p50) and
slot 6 writes r3 again (p50 to p51). A flush at slot 4 walks slots 4 to 9.
The flag marks slot 1, which is not walked, so r3 would keep p51 while p51 is
freed. Found at walk time, slot 6 is the first walked write of r3, and r3
returns to p50.

The flag would also save no cycles, because the walk reads one whole group
row per cycle whatever the row holds. The history row therefore carries no
flag, and the walk finds the first write of each entry inside the window when
it reads the row. The walk is kept short by the 64 checkpoints instead.

2  Levels and names
===================

The names below are used by the sign-off configurations and must be kept.

=======  ===============  ==============  ============  ==============  ===========================  ===============
Level    Module           Instances       Cells (est.)  Cells (synth.)  Macros                       Sign-off name
=======  ===============  ==============  ============  ==============  ===========================  ===============
Slice    ``rat_slice``    ``u_slice0``    35,000        21,533 (R04)    6 x ``fakeram_32x46``,       ``rat_slice``
                          to                                            1 x ``fakeram7_64x256``
                          ``u_slice7``
Top      ``rat_top``      1               25,000 own    17,373 own      8 x ``rat_slice``            ``rat_top``
                                                        (R05)
=======  ===============  ==============  ============  ==============  ===========================  ===============

Slices 0 to 3 form the west column from north to south and slices 4 to 7 the
east column from north to south. The east column is mirrored (MY), so every
slice has its pin edge on the spine.

The late change (section 15) is a second revision of both levels, signed off
as ``rat_slice_eco`` and ``rat_top_eco`` with the same locked limits. GDS,
netlists and timing abstracts of the slice and the top are handed off for
both revisions.

3  Clocks, resets and modes
===========================

The block has two clocks. Both run at 10 ns in scan shift.

=======  ======  ===================================  ========  ==============================
Clock    Port    Functional mode                      Shift     Domain
=======  ======  ===================================  ========  ==============================
Core     clk     0.8333 ns (1.2 GHz)                  10 ns     rename, checkpoints, restore,
                                                                counters
Fabric   hclk    2.5 ns (400 MHz), asynchronous       10 ns     AHB-Lite slave and its
                 to clk                                         registers
=======  ======  ===================================  ========  ==============================

The two modes are set by case analysis on ``scan_en``.

============  ========  ==================
Mode          Name      Case analysis
============  ========  ==================
Functional    func      ``scan_en`` = 0
Scan shift    shift     ``scan_en`` = 1
============  ========  ==================

Setup uncertainty is 25 ps and hold uncertainty 8 ps in both modes.

``rst_n`` resets the core domain and ``hresetn`` the fabric domain. Each is
asserted asynchronously and released through a two-stage reset synchronizer
(``rat_reset_sync``) in the top. One more register stage gives the
synchronous reset of the top's core logic and of the slices, and each slice
registers it again. Every clock-gate enable of registers with a reset
value includes the reset of its domain, so that those registers see the
clock while reset is asserted. The gates of the SRAMs and of the slice's
input fields leave it out, because what they clock holds no reset state:
their enables come from flops that reset to 0 or from the top's valid
registers, so those clocks stop during reset.

While ``hresetn`` is low the AHB-Lite manager drives IDLE transfers, as the
protocol requires, and a transfer started in that time is outside the
protocol. The edges at which the core domain leaves reset and accepts
decode and flushes again, what each reset does alone, and what the first
access after it sees are given in the interface specification, sections 2.1
and 2.2.

The domains meet at three crossings, listed below.

==========================  ============  ======================================
Signal                      Direction     Scheme
==========================  ============  ======================================
COUNT_EN                    hclk to clk   two-stage synchronizer
Core-domain register        hclk to clk   request and acknowledge, each through
access                      and back      a two-stage synchronizer, address and
                                          data held until the acknowledge
Core reset state            clk to hclk   two-stage synchronizer
==========================  ============  ======================================

4  Pipeline
===========

4.1  Stages
-----------

A group takes four cycles from the edge that accepts it from decode to the
edge that presents it to dispatch, against a limit of five. The latency must
stay at four cycles, because the dispatch credit loop is eight edges long
(interface specification, section 3.2). A fifth cycle would lengthen the
loop to nine edges, and the eight credits would then no longer sustain one
group a cycle, so the spare cycle cannot be spent without a ninth credit.
Edges count from acceptance.

====  =====  ===========================  =========================================
Edge  Stage  Place                        Work
====  =====  ===========================  =========================================
0     D0     top, north strip             decode group captured behind the
                                          registered ``dec_ready``
1     D1     top, north strip             group number and checkpoint allocation,
                                          checkpoint slots, stall counts for the
                                          next ``dec_ready``
2     B      slice input registers,       group broadcast over the slice columns
             south strip                  on M6 and M7 to all eight slices and to
                                          the south strip
3     S1     slice                        map read, free-list pop, map and head
                                          update, checkpoint and history capture
3     S1     top, south strip             in-group dependency compare on the
                                          logical numbers at the end of the bus
4     M      spine, south strip           OR merge of the slices' results row by
                                          row down the spine, in-group override,
                                          ``dsp_`` registers
4     S2     slice                        checkpoint and history SRAM writes
====  =====  ===========================  =========================================

S1 is the only loop. The map update and the free-list head advance close in
one cycle, because the next group reads what this one writes. Every other
stage is a feed-forward register stage. No combinational path crosses the
slice boundary, and the top takes its stall decisions from registered slice
outputs (each slice's free count), with a margin for the groups already in
flight. Every stall is decided before acceptance, so D0, D1 and the launch
registers never hold a group back.

4.2  Timing budget
------------------

The budget below is what each stage's longest path is built to at the slow
corner. Clock-to-output is that of the scan flop (``SDFHx1``, about 100 ps
at SS into 4 fF). Setup is about 40 ps. Repeated wire on M6 and M7 costs
about 50 ps per 100 um at SS, and a path across the top is about 450 um. OCV
is 5% of the data path plus 5% of each unshared branch of the clock tree,
which reaches 60 ps between a top register and a slice register. SRAM figures
carry the 10% derate of a typical-only view. In port rows the input or output
delay stands in the clock-to-output or setup column. Figures are in ps
against a period of 833 ps.

=================================  =====  ====  =====  =====  =====  ===  ===  ======
Path                               Edge   Clk   Wire   Logic  Setup  Unc  OCV  Margin
                                          to Q
=================================  =====  ====  =====  =====  =====  ===  ===  ======
decode pins to D0                  0      330   30     50     40     25   35   323
D0 to D1, allocation and stalls    1      100   30     330    40     25   45   263
D1 to slice inputs (B)             2      100   230    60     40     25   80   298
map and head loop (S1)             3      100   60     460    40     25   50   98
slice results to ``dsp_`` (M)      4      100   220    150    40     25   85   213
``dsp_`` registers to pins         out    100   20     30     375    25   20   263
capture to SRAM inputs (S2)        4      100   50     40     90     25   40   488
SRAM access to its clock gate      3      100   50     330    90     25   40   198
port valids to input field gates   2      575   10     50     115    25   15   43
slice free count to ``dec_ready``  any    100   210    150    40     25   85   223
``rob_`` pins to flush registers   0      420   20     60     40     25   40   228
restore command to slices          3      100   230    40     40     25   80   318
checkpoint read to map and head    5      210   50     80     40     25   40   388
history read to walk register      e+2    210   40     60     40     25   35   423
walk register to map and head      e+3    100   50     330    40     25   45   243
=================================  =====  ====  =====  =====  =====  ===  ===  ======

S1 has the least margin. Its logic is the head plus rank add, the ten-port
select from the free-list ring, the last-writer select into each map entry
and the load and undo muxes. The SRAM input setup of 85 ps is the derated
50 ps setup plus the 35 ps by which the SRAM clock pins lead the register
leaves (section 11). The SRAM read paths start from that earlier clock and
gain the same 35 ps. The SRAM clock gate's enable is the SRAM's access
enable, launched at the register leaves and captured at the gate's clock
pin, which leads the SRAM clock pin by the gate's own delay. Its setup
column holds the gate's setup of about 45 ps and that lead. The input
field gates take the group and release valids straight from the ports
(section 12), and their setup column holds the SLVT gate's setup of about
55 ps and the 60 ps by which the gate's clock pin leads the registers,
because the tree puts a buffer behind each gate. That path has the least
margin of any gate. The measured slack of each path is recorded in runs/.

4.3  Port budgets
-----------------

The port budgets below are the specification's. They count from the mean
clock arrival at the registers. Every input is driven by
``BUFx2_ASAP7_75t_R`` and every output carries 4 fF.

===========  =====  ========  =========  ==========  ===========  ===========
Interface    Clock  Edge      Input      Output      Shift input  Shift output
===========  =====  ========  =========  ==========  ===========  ===========
``dec_``     clk    north     330 ps     375 ps      3.0 ns       3.0 ns
``dsp_``     clk    south     330 ps     375 ps      3.0 ns       3.0 ns
``rob_``     clk    south     420 ps     375 ps      3.0 ns       3.0 ns
``ahb_``     hclk   east      1.0 ns     1.0 ns      3.0 ns       3.0 ns
``scan_``    both   south     n/a        n/a         3.0 ns       3.0 ns
===========  =====  ========  =========  ==========  ===========  ===========

4.4  Slice port budgets
-----------------------

The slice's port budgets come from the top's stage budgets in section 4.2.
The two paths that cross the slice boundary are split between the top and
the slice, and each side gets half of the path's margin. Each port budget
is the top's side plus half the margin. The split is given below in ps.

=============================  ==========================  ==================  ======  ============
Path                           Top side                    Slice side          Margin  Port budget
=============================  ==========================  ==================  ======  ============
D1 to slice inputs (B)         100 clock to output,        about 110           298     input delay
                               210 wire, 40 buffers and                                575
                               75 variation, about 425
Slice results to ``dsp_`` (M)  200 wire, 150 logic,        100 clock to        213     output delay
                               40 setup and 80 variation   output, 20 wire,            575
                                                           5 variation and
                                                           25 uncertainty
=============================  ==========================  ==================  ======  ============

Every slice input therefore arrives 575 ps after the mean clock arrival at
the registers. Every slice output has an output delay of 575 ps, so the
slice must deliver its results within 258 ps of the clock. In shift mode
every slice port has 3.0 ns.

5  Restore
==========

The edge-by-edge contract of a restore, the checkpoint choice and the walk
window are given in the interface specification, sections 5.1 and 5.2. A
restore takes at most 6 cycles plus one per history group walked, counted
from the edge that accepts the flush. The table below places each step in
the design.

======  ===============  =======================================================
Edge    Place            Action
======  ===============  =======================================================
0       south strip      flush registered in ``rat_flush_ctl``, and the group
                         in M withheld from dispatch
1       north strip      D0 and D1 cleared, D1's group number and checkpoints
                         rolled back, launches stopped, ``dec_ready`` low
                         from edge 2 at the latest
1       south strip      launched checkpoints compared with the flush point
                         around the ring
2       south strip      checkpoint chosen, walk range and first step
                         computed
3       slice inputs     restore command and first walk step registered in
                         every slice
4       slice            checkpoint read and first history read
5       slice            map and head loaded from the checkpoint
5 + n   slice            history group n undone
6 + n   north, south     decode and flush accepted again
======  ===============  =======================================================

The checkpoint choice takes two cycles. The ring is compared with the flush
point at edge 1, and the choice is made at edge 2. The walk then streams one step a cycle to every slice, youngest
group first. A walk step registered at edge e reads its row at e + 1,
registers the row and the window at e + 2 and is applied at e + 3. The slot
limit of G is written when the restore ends, after G's own step has read the
old limit. Groups that completed S1 before edge 3 have written their SRAM
rows by edge 3, so the restore reads see them. Dispatch credits of discarded groups are returned inside the top.
After the restore the chosen checkpoint and every younger one are free again,
and the flushing group keeps its slot limit so that a later walk through it
neither undoes nor frees a slot twice.

6  Slice
========

The slice contains the units below. Its ports are listed in the interface
specification, section 6.3, its state after reset in section 6.1 and its
free-list order in section 6.2.

======================  ========================================================
Unit                    Function
======================  ========================================================
``rat_map``             16 map entries in flip-flops, 30 read ports, rename
                        write with the last writer in the group winning,
                        checkpoint load, walk undo
``rat_free_list``       circular list of PREGS_PER_SLICE tags, ten pops and ten
                        pushes a cycle, head and tail with wrap bits, free count
``rat_rename_slice``    destination ranks, prior tags with in-group chaining,
                        history row data
``rat_ckpt_capture``    map and head as they stand before each checkpointed
                        slot, for up to two checkpoints a group
``rat_ckpt_store``      two banks of three ``rat_ckpt_ram``
``rat_hist_log``        history row write in S2 and read during walks, in
                        ``rat_hist_ram``
``rat_walk``            walk sequence, stop compare and window, first-write
                        search, undo and head step back
======================  ========================================================

7  Top
======

The top contains the units below.

======================  ========================================================
Unit                    Function
======================  ========================================================
``rat_group_in``        decode capture with a registered ready, group and
                        checkpoint number allocation, stall decisions made
                        before acceptance
``rat_dependency``      in the south strip, for each of the 30 sources, the
                        nearest earlier operation in the group that writes it
``rat_ckpt_alloc``      in the south strip, 64-entry checkpoint ring, two per
                        group at most, bank from the number's low bit, table of
                        group and slot, release on retire and flush
``rat_spine_row``       one per slice row, the OR merge of its two slices'
                        results into the southbound bus
``rat_merge``           in-group override and ``dsp_`` output registers
``rat_flush_ctl``       flush acceptance, checkpoint choice, slot limits, walk
                        range, restore command, ring roll-back
``rat_release``         release tags registered and steered to their slices
``rat_csr``             AHB-Lite slave and registers in the hclk domain
``rat_counters``        event counters in the clk domain, read through the
                        request and acknowledge crossing
======================  ========================================================

A slice drives zeros for sources it does not own, so the merge is an OR of
the eight slices, done row by row as the bus runs south. A slice returns
local tags, and the top adds the slice number taken from the source's
logical number.

Checkpoints are allocated in program order around the ring, so two in one
group land in different banks. Decode is held off while fewer than two are
free, so every branch of a legal group gets one. The checkpoint choice takes
the oldest checkpoint at or after the flush point. The launched checkpoints
at or after it form one run in ring order, and the choice is the run's
first entry: the entry whose ring predecessor is not in the run, or the
ring's head when all 64 entries are in it.

The checkpoint ring sits in the south strip with flush control, which reads
its whole table. ``rat_group_in`` keeps north copies of the ring's pointers
for allocation and for the stall decision, and during a restore it takes the
pointers from the south. Every signal that comes up the die to the north
strip is registered on arrival.

The dependency compare reads the logical numbers where the broadcast ends in
the south strip, during S1, so the override data needs no bus of its own
down the die.

8  Memories
===========

Every SRAM is behind a wrapper, and each slice holds seven.

==================  ===================  =========  =========  ==============================
Wrapper             Macro                Size (um)  Per slice  Use
==================  ===================  =========  =========  ==============================
``rat_ckpt_ram``    ``fakeram_32x46``    6.08 x     6          checkpoint banks 0 and 1, three
                    (32 x 46 bits)       11.2                  macros together for 138 bits
``rat_hist_ram``    ``fakeram7_64x256``  33.25 x    1          history log, one row per group
                    (64 x 256 bits)      46.8
==================  ===================  =========  =========  ==============================

Both macros are single-port. Their only timing view is typical (0.7 V,
25 C). It gives read data 218 ps after the clock and 50 ps of setup and hold
on every input. Sign-off derates these views by 10%, and every figure that
rests on them is an estimate.

The kit ships no behavioural model of ``fakeram7_64x256``, and its model of
``fakeram_32x46`` ORs each write into the old word, which starts unknown. The
project writes a model of each macro in which a write replaces the word.

An SRAM is enabled only in a cycle that reads or writes it, and its clock
runs only in those cycles: each macro is clocked through ``rat_clock_gate``,
enabled by its own access enable, and is open in scan shift. A checkpoint
bank is written only for a group that takes a checkpoint in it and read
only for a restore that loads from it. The history SRAM is written once per
group and read only during walks. The macros hold their read data between
accesses, so the gated clock changes no read.

Each slice has about 580 SRAM inputs (53 on each checkpoint macro and 264 on
the history macro). At the fast corner each is about 20 ps short of the
50 ps hold, which would take about 1,100 hold buffers a slice. Instead the
clock pins of the SRAMs are timed about 35 ps ahead of the register leaves
(section 11). That meets hold with about 10 ps to spare and costs the SRAM
input paths 35 ps of their setup margin (section 4.2).

9  Sizing
=========

The sizing parameter is PREGS_PER_SLICE, the number of physical registers in
one slice. It was planned at 128 and is accepted from 64 to 144. A local tag
is TAG_W = clog2(PREGS_PER_SLICE) bits, and a tag at the block's ports is the
slice number followed by the local tag.

A checkpoint row holds 16 map entries, the head and its wrap bit, that is
16 x TAG_W + TAG_W + 1 bits, within the 3 x 46 = 138 bits of a bank. A
history row holds ten slots of a valid bit, a 4-bit entry and two tags, that
is 10 x (1 + 4 + 2 x TAG_W) bits, within 256 bits. The widths over the range
are given below.

=================  ======  =====  ========  ==============  ===========  ===========
PREGS_PER_SLICE    TAG_W   Port   Ring      Checkpoint row  History row  Slice pins
                           tag    flops     (of 138)        (of 256)
=================  ======  =====  ========  ==============  ===========  ===========
64                 6       9      384       103             170          775
128 (planned)      7       10     896       120             190          836
144 (chosen)       8       11     1,152     137             210          897
=================  ======  =====  ========  ==============  ===========  ===========

The cell estimates were 35,000 per slice and 25,000 at the top. The first
synthesis, at 128, gave 19,076 cells a slice and 16,170 for the top's own
logic (R01). The sizing parameter sets most of the slice's area, through the
free-list ring, its pop and push networks and every tag field, so
PREGS_PER_SLICE is set to 144. That is the top of the accepted range and the
value nearest the slice's estimate. At 144 a tag is 8 bits in the slice and
11 bits at the ports.

The synthesized sizes are given below.

=========  ======  ===============  ===============  ==========  ======
Level      Size    Cells            Cell area (um²)  SLVT share  Run
=========  ======  ===============  ===============  ==========  ======
Slice      128     19,076           2,593            5.7%        R01, R02
Slice      144     21,533           2,948            6.0%        R04
Top, own   128     16,170           n/a              1.3%        R01
Top, own   144     17,373           n/a              12.8%       R05
=========  ======  ===============  ===============  ==========  ======

The specification sets the planned size for sign-off at 70,000 cells per
slice and 50,000 at the top. If a level synthesizes to more than the
sign-off machine can run at one level (about 110,000 cells), the size may go
below its range.

10  Floorplan
=============

10.1  Slice
-----------

Starting utilization is the synthesized standard-cell area over the
placeable area, which is the core less the macros, their halos and the
checkpoint pin channel. The slice is sized so that this is 56%. The core
height is fixed at 97.2 um (360 rows), and the width follows from the
synthesized area. The die height, 99.36 um, is a multiple of 2.16 um, the
common period of the rows and the M2 to M5 tracks, so that mirrored copies
land on the same tracks. The slice as built is given below.

=====================  ==================  ==================  ==================
Figure                 128 (R02)           144 (R04)           144 (R12)
=====================  ==================  ==================  ==================
Die (um)               77.3 x 99.4         83.808 x 99.36      85.104 x 99.36
Synthesized area       2,593 um²           2,948 um²           2,962 um²
Placeable area         4,658 um²           5,288 um²           5,309 um²
Starting utilization   55.7%               55.8%               55.8%
Signal pins            836                 897                 897
Scan chains            4 x 585             4 x 680 or 681      4 x 680 or 681
=====================  ==================  ==================  ==================

The elements are placed as below, in the slice's own orientation with the
spine edge to the east.

============================  =================================  ============
Element                       Place                              Orientation
============================  =================================  ============
Checkpoint bank 0             west edge, north end, three        MY
                              macros stacked from the north
Checkpoint bank 1             west edge, south end, three        MY
                              macros stacked from the south
Checkpoint pin channel        6.88 um wide, between the banks    n/a
                              and the history SRAM
History SRAM                  east of the channel, centred in    MY
                              height
Checkpoint logic              north and south of the history     n/a
                              SRAM
History logic                 east of the history SRAM           n/a
Map and free list             between the history logic and      n/a
                              the spine edge
Spare gates (68)              along the history SRAM's east      n/a
                              face
============================  =================================  ============

Mirroring turns the pins of every SRAM to the east. The history SRAM hides
part of each bank's pin edge, and those wires turn north or south in the
channel, which must be at least 6 um wide. The channel holds rails but no
cells. Each SRAM has a halo of 3.24 um on its pin side and 1.08 um on the
other sides. The history SRAM has a pin on every M4 track of its east edge,
and with 2.16 um the global route overflowed at its south-east corner (R09).
The checkpoint SRAMs of a bank stand 96 nm apart, for M4 spacing between
their edge shapes.

Most cells land east of the history SRAM. At this width that region is
about 60% of the placeable area, so its density runs above the 56% of the
whole. The floorplan check fails it above 68%. The placed density there was
65.5% at 128 (R02), and the check passed again at 144 (R04) and on the
final layout's placement at 66.0% (R12).

Signals route on M2 to M5. The supply grid has follow-pin rails on M1 and M2
and pairs of M5 straps, 0.12 um wide at a pitch of 5.4 um, which are also the
slice's supply pins. M6 and M7 over the slice are left to the top.

The scan flops are stitched by location after a first placement into four
chains, cut by height into bands of equal count with chain 0 in the north.

10.2  Slice pins
----------------

Every signal pin of the slice is on the east (spine) edge, on M2 and M4. At
144 the slice has 897 signal pins. They take evenly spread slots on every
third M4 track and on one M2 track in each row, clear of the corners. From
north to south they run through operations 0 to 4, the group header with the
restore, walk and release controls and the clock, and operations 5 to 9.
Each operation's sources stand beside the tags that answer them.

10.3  Top
---------

The top's own logic is I-shaped, a north strip and a south strip joined by
the spine, with a column of four slices on each side of the spine. Slices 0
to 3 form the west column and slices 4 to 7 the east column, which is
mirrored (MY). The top as built is 190.512 um wide and 477.36 um tall (R12,
187.92 um in R05 on the narrower slice).
The width is two slice columns and a spine of 20.3 um. The height is four
slices, three channels of 6.48 um and the two strips. Slice origins step by
2.16 um, so that the slices' edge pins land on the top's tracks in both
orientations.

==============  ========================  =============================================
Region          Size (um)                 Contents
==============  ========================  =============================================
North strip     190.512 x 21.6            decode pins, D0, D1 (``u_group_in``)
Slice columns   85.104 x 416.88, two      slices 0 to 3 west, 4 to 7 east (MY), with
                                          channels of 6.48 um between rows
Spine           20.3 x 416.88             row OR gates and repeaters of the result
                                          bus
South strip     190.512 x 38.88           dispatch and ROB pins, ``u_ckpt_alloc``,
                                          ``u_flush_ctl``, ``u_dependency``,
                                          ``u_merge``, ``u_release``, and at its east
                                          end ``u_csr`` and ``u_counters`` with the
                                          AHB pins
==============  ========================  =============================================

Channels between slices in a column are at most 10 um, because the core's
area budget allows no more. The logic of each strip, and the fabric block at
the east end, is held to its region, because the placer otherwise pulls it
into the spine. The south strip is 38.88 um tall, so that its cells fill
about 40% of its rows and leave room to route the result bus into the merge
and the dispatch bus out to its pins.

The broadcast (``grp_*``), release (``rel_*``) and restore (``rsr_*``,
``walk_*``) buses run as repeater chains over the slice columns on M6 and
M7, with one repeater over each slice row. The result bus merges row by row.
Each row's OR gates are placed in the spine level with the pins of the two
slices that drive them, each with a ``BUFx12f`` repeater that drives the
trunk on M6 and M7 to the next row or, from the last row, to the merge in
the south strip. Top signals route on M2 to M7.

The top's grid has follow-pin rails on M1 and M2 and M5 straps in the strips
and the spine. M6 straps, 0.288 um wide at a pitch of 10.8 um, cover the top
outside the slices and their 1 um halos. Over each slice the grid step places
M6 straps of its own, joined to the slice's M5 pins, in VSS and VDD pairs
0.384 um apart. Their places are taken from the slice's abstract. The outer
strap of the first and last pair stands 0.2 um in from the ends of the M5
supply pins, and the pairs are evenly spaced in the smallest even number of
steps no longer than 10.8 um, so that one pair also stands over the middle
of the pins. The 99.36 um slice gets 10 steps of 9.8576 um. The straps must
meet the rule of section 13 on the slice's injection points. M7 straps,
0.544 um wide at a pitch of 10.88 um, are the top's supply pins.

The top's signal pins are placed as below. Pins stand at least four tracks
apart, and the clock and reset pins sit in the middle of the south edge.

=======  ================================================  =====  ========
Edge     Ports                                             Pins   Layers
=======  ================================================  =====  ========
North    ``dec_``                                          342    M5
South    ``dsp_``, ``rob_``, ``scan_``, clk, ``rst_n``     795    M5
East     ``ahb_``, hclk, ``hresetn`` (south strip only)    84     M4
=======  ================================================  =====  ========

11  Clocking
============

The core clock is 1.2 GHz (0.8333 ns), three halves of the 800 MHz DDR5
controller clock. The fabric clock is 400 MHz and asynchronous to it. Both
arrive at full rate, and the block divides neither.

The core clock tree spans both levels. Its insertion delay is at most 650 ps
and its skew at most 120 ps, both measured flat across the two levels. The
insertion is split as 300 ps inside the slice and 350 ps in the top's tree
to the slices' clock pins. The top's own registers are balanced to the slice
leaves. Skew is planned as at most 50 ps inside a slice and 70 ps between the
slices' pins and the top's registers, but the flat figure is the limit.
No clock tree has been built yet. The measured insertion and skew will be
recorded in the runs record.

The SRAM clocks leave the slice's root buffer on a branch of their own, so
that they load no net of the register tree: a chain of buffers beside the
root, and a hub buffer among the gates of each checkpoint bank and of the
history SRAM. Each hub's wire is driven by a tap of its own beside the
chain, and each hub takes the chain stage and its own size that bring its
SRAMs closest to a lead of 35 ps on the register leaves. Each SRAM's clock
gate is an ``ICGx4`` in SLVT placed at the macro's clock pin, which it
drives alone. At the slow corner the lead must
lie between 25 ps and 50 ps: more costs the SRAM input paths their setup
(section 4.2), and less costs their hold at the fast corner, where the lead
is about half as large and is stated in the runs record. A project script
measures both corners on the routed slice. The SRAM clock pins are left out
of the skew figure.

The result registers of the slice (``u_rename.res_*``) take the LVT flop
after the final repair, and the slice's layout holds its result ports to an
output budget 75 ps tighter than the port budget of section 4.4. Their
clock-to-output in the slice's view is the slice's share of the top's
result path, where the top has only a few picoseconds to spare.

The fabric clock drives only ``rat_csr`` and the fabric side of the
crossings, at the east end of the south strip, so its tree is small. The
core-domain counters sit beside them, across their request and acknowledge
crossing.

12  Power
=========

Idle standard-cell power, with clocks on and no group or flush, must be at
most 15% of full load, because idle cores keep their clocks running while
they wait for memory. The registers are gated by what loads them: D0 and D1
by accepted groups, the slice input registers by their valid bits, the map by
rename, load and undo, each free-list entry by its push, the capture and
result registers by the group in S1, and the counters by their events. The
SRAMs' clocks run only in cycles that access them (section 8).

The slice's input fields are gated straight from the port valids:
``grp_valid`` for the group fields, in gates of at most 24 flops (the
group number, operation valids and checkpoint fields in two gates, the
source numbers and valids three sources a gate, the destination numbers
three slots a gate), and ``rel_valid[i]`` for the tag of release i. Small
gates keep the tree behind each gate short, so that its clock pin leads
the registers by little more than its own delay. The gates use the SLVT
``ICGx1``.

SLVT cells may be at most 32% of the cells, which is the core's leakage
budget. They are kept for the S1 loop and the paths across the die.

Both figures are measured by project scripts. Idle power comes from two
windows of the workload's activity. The SLVT share was 6.0% in the
synthesized slice (R04) and 12.8% in the top's own logic after placement
(R05). The power figures
will be recorded in the runs record when the routed design is measured.

13  Static IR drop
==================

The specification limits the static drop to 3% of the supply per rail
(18.9 mV at 0.63 V). The drop inside a slice adds to the drop in the top's
grid down to the slice's pins, so the limit is shared as 1% (6.3 mV) in the
slice and 2% (12.6 mV) in the top.

The SRAM currents are 1.5 mW per ``fakeram_32x46`` and 5 mW per
``fakeram7_64x256``, so each slice holds 6 x 1.5 + 5 = 14 mW and the eight
slices 112 mW. The slice is analysed from its M5 pins. In the top's analysis
each ``rat_slice`` instance carries, as its macro power, the slice's full-load
standard-cell power plus its 14 mW of SRAM current. A project check fails
the top's configuration when that figure is missing.

The top is fed where the core's grid above meets its M7 straps. The block
owns no layer above M7, and the drop above M7 belongs to the core's budget,
so the analysis takes each feed point as an ideal source. The feed points are
assumed where the core's M8 straps, every 21.6 um, cross each M7 VDD strap.
The core's grid must therefore give each rail an M8 strap over the block at
least every 21.6 um.

The pitch follows from the drop along an M7 strap between two feed points.
For this choice only, the block is taken at 0.3 W at full load (112 mW of
SRAM and a planning figure for the cells). Over the die of 187.92 x
477.36 um that is 5.3 uA per um² at 0.63 V. The M7 straps of each rail are
0.544 um wide at a pitch of 10.88 um and cover 5% of the area. With M7 at
about 0.4 ohm per square (0.74 ohm/um at that width), the drop midway between
feed points p apart is about 5.3 uV times p squared, with p in um. The table
below gives it for a few pitches.

==============================  ==============  ==================
Feed-point pitch                Drop on M7      Share of 12.6 mV
==============================  ==============  ==================
10.8 um                         0.6 mV          5%
21.6 um                         2.5 mV          20%
43.2 um                         9.9 mV          79%
140 um (a flip-chip bump)       104 mV          825%
==============================  ==============  ==================

At 21.6 um most of the top's share is left for M6 and the vias into the
slices' pins. Bumps alone, at a flip-chip pitch, would need the core's
thicker grid to spread the current, which is the reason the feed points are
taken at its strap crossings.

The analysis takes a hardened block's current in where its supply pins
begin, end and are centred. In the slice's abstract each supply pin is an M5
strap with a 24 nm shape at each end, and the points are the middles of the
end shapes and of the pin, so each slice's current enters at 0.012, 49.68
and 99.348 um up each of its 0.12 um M5 pins. The narrow pins carry it
poorly (3.9 ohm per um), and with the core's M6 straps every 10.8 um over
the slices the pins' ends lay up to 9.6 um from the nearest strap, which
gave 93% of the first analysed drop (R15). Each of these points must
therefore lie within 0.6 um of a V5 of its net on the same pin. The top's M6
straps over the slices are placed for this (section 10.3), and a project
check fails the top's final layout when any point is farther. Only the
0.288 um strap has a via rule to the pins whose cuts fill the strap's width,
as the rule deck asks. The measured drops are recorded in the runs record.

14  Test
========

Every register except the reset synchronizers is a scan flop
(``SDFHx1_ASAP7_75t_R``) with a synchronous reset, so no chain needs a reset
bypass. The chains are inserted by the flow and stitched by location after a
first placement. They are listed in the interface specification, section
3.5, and summarized below.

=========  ==================================  ===========  ==============
Chains     Flops                               Domain       Flops a chain
=========  ==================================  ===========  ==============
0 to 31    four through each slice (4k to      clk          680 or 681
           4k + 3 in slice k)                               (R04)
32 to 35   the top's core-domain flops         clk          at most 1,500
36         the top's fabric-domain flops       hclk         at most 1,500
=========  ==================================  ===========  ==============

A chain holds at most 1,500 flops, stays in one clock domain and never ends
on the first stage of a synchronizer. Every chain inverts, because the scan
flop has only an inverting output. Clock gates are ``ICGx1_ASAP7_75t_R``
behind ``rat_clock_gate``, with SE on ``scan_en``, so every gate is open in
shift. The layout gives the SRAMs' gates the ``ICGx4`` and the input
fields' gates the ``ICGx1`` in SLVT (section 11), and the project's
simulation models cover both. Reset synchronizers are behind ``rat_reset_sync`` and the other
synchronizers behind ``rat_sync``.

A project script simulates a shift through every chain on each level's final
netlist.

15  Late change
===============

The base revision restores every flush to the point before the flushing
operation. The late change adds the keep flush (``rob_flush_keep`` = 1),
which restores to the point after it and so keeps that operation's rename.
It awaits approval for the next stepping, so both revisions ship. It makes
three changes.

==============================  =======================  =======================================
Change                          Place                    Keep flush at (G, s)
==============================  =======================  =======================================
Stop compare                    ``rat_walk``, beside     slots after s are walked in G, instead
                                each history SRAM        of slots at and after s
Checkpoint choice               ``rat_flush_ctl``        oldest checkpoint strictly after
                                                         (G, s), that is at or after (G, s + 1)
Slot limit                      ``rat_flush_ctl``        s + 1 surviving slots, against s for
                                                         an ordinary flush
==============================  =======================  =======================================

The slot limit is the number of surviving slots in the flushing group. If a
keep flush recorded s as an ordinary flush does, a later ordinary flush that
walks back through the group would skip the kept slot, leave a live tag on
the free list and lose another. For a keep flush at slot 9 the choice starts
from (G, 10), which lies after every slot of G.

One-read restore is a property of the base flush. A keep flush on a
checkpointed branch walks from the next checkpoint, within the same limit of
6 cycles plus one per group walked. A keep flush restores in one read only
where a checkpoint stands at (G, s + 1).

The keep bit is present from the first revision. It is carried in the
restore command (``rsr_flush_keep``) to a registered input of every slice,
and that register is kept through synthesis although the base revision does
not load it. The layout leaves room for the change from the first
floorplan. Each slice places 68 spare gates in a strip along the history
SRAM's east face. The walk's stop compare was placed by the slice's pin
edge instead, 27 to 70 um from them, so the ECO does not use them
(section 15.2). The top has no spare cells.

The change is an ECO of at most 150 cells per slice and 40 at the top,
added, resized or moved by up to 10 um. Macros, the clock tree and the grid
are frozen. New flops join existing clock leaves and scan chains. The frozen
design's RTL and scripts stay as they are, and the ECO is a script on its
database, with the RTL and test changes as a patch.

15.1  Second revision
---------------------

The second revision's RTL and testbench are copies of ``rtl/`` and ``tb/``
with the patches ``eco/rtl.patch`` and ``eco/tb.patch`` applied, made in
``build/eco/`` by ``make eco-sources``. The frozen sources stay as they are,
so the base revision keeps building. The build stops when a patch does not
apply exactly.

Both places add the keep bit to the flushing slot, which gives the first
slot that the flush removes. The keep bit is already registered beside the
flushing slot at both levels (``u_flush_ctl.flush_keep_q`` and
``u_walk.flush_keep_q``).

==================  ===========================================================
Module              Change
==================  ===========================================================
``rat_walk``        a slot of the flushing group is walked from
                    ``rsr_flush_slot`` + ``rsr_flush_keep`` on
``rat_flush_ctl``   the first slot removed, s + keep, is registered at
                    acceptance as ``flush_bound_q`` and drives the ring
                    compare, the exact-checkpoint compare and the new slot
                    limit
==================  ===========================================================

The base revision already takes the flushing slot to the ring compare and
to the slot-limit write through one net (``flush_bound``). On the base
layout the ring compare has 50 to 60 ps to spare behind ``flush_slot_q``,
which is too little for an adder, so the top adds the sum ahead of four new
flops (``flush_bound_q``) that load with the slot register and take over
its loads. ``rsr_flush_slot`` stays the raw slot, because each slice adds
the keep bit itself. In the slice the stop compare has over 300 ps to
spare, and the sum sits between ``flush_slot_q`` and the compare.

Synthesis of the patched RTL with the base revision's settings gives the
figures below. A level's total moves by a few hundred cells either way,
because synthesis maps the whole level again, so the change is counted on
the logic that it touches. The slice keeps its 2,723 flops, and the top's
own logic goes from 4,108 flops to 4,112.

==========  ==========  ===============  ==================================================
Level       Base        Second revision  Changed logic
==========  ==========  ===============  ==================================================
Slice       21,635      21,630           window compare in ``rat_walk``, 22 cells in the
                                         base and 37 in the second revision
Top, own    17,387      17,424           4-bit increment (about 8 cells) and four flops
                                         ahead of the loads of ``flush_bound``, whose
                                         compare and limit logic stays as it is
==========  ==========  ===============  ==================================================

A netlist patch must keep to these figures against the limits of 150 cells
per slice and 40 at the top. At the top the increment and its flops go in
front of the existing loads of ``flush_bound``. Copying the top's
resynthesized flush control instead would replace about 3,000 cells.

15.2  ECO on the layouts
------------------------

The ECO is a stage of each level (``eco/slice.tcl``, ``eco/top.tcl``, run by
``make eco-slice`` and ``make eco-top``) on the base revision's final
database. It edits the netlist in the database, places the new cells beside
the logic that they join with every other cell locked, places the fill
again, and routes only the nets whose pins changed. The top's ECO reads
the views of the slice's ECO layout. The cells are listed below.

==========  ==================================================================
Level       Cells
==========  ==================================================================
Slice       7 added: the increment of the stop slot in complements (4 XNOR2,
            3 OR2) between the QN pins of ``u_walk.flush_slot_q`` and the
            window compare, which now reads the stop slot
Top         27 added: four carries (a buffer and AND2, AND3 and AND4 gates)
            at the port buffers of ``rob_flush_keep`` and
            ``rob_flush_slot``, ahead of their hold buffers, four XOR2 sums
            and the four ``flush_bound_q`` flops beside ``flush_slot_q``,
            four inverters that drive the restore command's column from
            ``flush_slot_q``, and 11 hold buffers. None removed
==========  ==================================================================

Each ``flush_bound_q`` flop takes every load of its ``flush_slot_q`` flop
except the column to the slices, hangs on the same clock leaf and scan
enable, and follows it in scan chain 34, which grows from 1,011 to 1,015
flops. The column's repeaters return to ``flush_slot_q`` through the new
inverters, each repeater input on its own or, where a buffer drives only
repeaters, that buffer's input, so that every buffer of the base keeps its
loads and no cell is removed. The carries are taken ahead of the hold
buffers because the keep input has five of them (125 ps at the slow corner).
The column nets keep the column's layers (M5 to M7). No cell of the base
layout moves, and macros, clock tree, grid, pins and outline stay as they
are.

The router moves wires of untouched nets, clock nets among them, to make
room for the touched ones. At the top that took up to 2.1 ps of hold from
endpoints far from the edits, so the stage measures the fast-corner hold
of every endpoint within 15 ps before and after, and gives each endpoint
that it lowered by more than 0.5 ps to under the repair's margin of 10 ps a
buffer in front of it.

The reference model takes the revision from the plusarg ``+revision=eco``.
Without it the model restores a keep flush as an ordinary flush, and the
base revision's results do not change. The second revision's testbench runs
every run of section 16 with ``+revision=eco``, where about half of the
flushes that the runs choose are keep flushes, and adds ``+test=keep_flush``
with the cases below.

* Keep flushes at slot 0, slot 4 and slot 9 that walk from the youngest
  group.
* A keep flush on a checkpointed branch with no younger checkpoint, followed
  by an ordinary flush on the same branch, which restores in one read.
* Keep flushes that load a checkpoint at (G, s + 1) without a walk, that are
  bounded by a later checkpoint of the same group, and that start from a
  checkpoint at (G + 1, 0), at slot 9 and on a branch that writes no
  register.
* Design review case A: a keep flush at group 5 slot 4, then an ordinary
  flush at group 3 slot 0 whose walk passes the cut group, followed by
  renames that cycle through the slice's free list.
* Six flushes back to back of both types, each accepted at the edge at
  which ``rob_flush_ready`` rises.
* A core reset during a keep walk, a keep flush on the first group after the
  core reset in the cycle that it is presented, and a keep flush at the
  first clk edge after a fabric reset ends.
* Walks from a core reset in which two slots of a group write one entry,
  for each of the 45 pairs of slots and each of the 16 entries. Every pair
  is walked as the oldest writer of its entry, so a restore that mixes the
  prior tags of both slots shows in the map.
* Random traffic with keep and ordinary flushes.

After each directed keep flush the testbench checks the model's state on
its own terms: the kept operation's destination maps to its new tag, and
the slice's next free tag is the one that its first removed write took. The
run fails on the base revision's RTL, and it fails on the patched RTL when
the slot limit, the stop compare or the checkpoint choice is left as in the
base revision.

16  Verification
================

The specification and a reference model come before the RTL. The
self-checking testbench drives ``rat_top`` with the reference model as its
scoreboard. The model predicts every ``dsp_`` field from the free-list order
of the interface specification (section 6.2), every restore and every
register read. The runs are named as below.

=====================  ========================================================
Run                    Traffic and checks
=====================  ========================================================
+test=review_walk      flushes before a checkpointed branch in the same group
                       and in an older group, inside groups with repeated
                       destinations, a second flush into a group already cut
                       short, and flushes at slot 0 whose group is retired in
                       order, with every map entry and free count checked
+test=review_flush     flushes while decode streams groups that start with a
                       branch, ``dec_valid`` held high through a flush, with
                       nothing younger than the flush point presented
+test=review_ckpt      retires held back until the ring fills, with every
                       branch flush restored without a walk, a three-branch
                       group with BRANCH_ERR, and every checkpoint number
                       reused at least twice
+test=review_stall     dispatch holding back credits, retires held back until
                       64 groups are in flight, a slice's free list run dry
+test=review_reset     each reset alone in mid-traffic, an access in the first
                       cycle after each reset ends, a counter read during a
                       core reset and across its assertion, the first AHB
                       write after a fabric reset
+test=random           constrained-random groups, branches, flushes, retires,
                       releases and AHB accesses from a seed
+test=workload         sustained full groups for throughput and power
=====================  ========================================================

The workload offers a group of ten valid operations every cycle, returns
dispatch credits and retires and releases in order with no flush in its
measuring window. It reports ``bench_ops_per_kcycle``, the valid operations
presented per 1,000 cycles of that window, which must be at least 10,000. It
also has an idle window with clocks running and no group or flush, for the
idle power figure.

Assertions hold in every run. A group accepted at edge t is presented after
edge t + 4 unless a flush discards it, against the limit of five edges. A
restore ends within 6 cycles plus one per group walked. The late change has
its own run, ``+test=keep_flush``, with keep flushes on branches and a keep
flush followed by an ordinary flush through the same group (section 15.1).

The testbench also runs on the synthesized and routed netlists of both
levels, including ``+test=review_reset`` from random start states. A short
four-state simulation checks that no control output (``dec_ready``,
``rob_flush_ready``, ``dsp_valid``, ``ahb_readyout``, ``ahb_resp``) is
unknown after reset. Sign-off measures coverage and mutants, and each
level's final netlist is proved equivalent to the RTL with ``scan_en`` at 0.

Project scripts cover what the sign-off command does not measure: the scan
shift simulation, the four-state reset simulation, flat timing across the
hierarchy for skew and insertion, the SLVT share, idle power, the slices'
macro power at the top, the ECO's change count, and a check in CI that holds
the placed design to the floorplan and scan targets (utilization, density
east of the history SRAM, keep-outs, pin sides, macro orientation, chains and
routing layers).

17  Sign-off targets
====================

The targets below are the specification's. Their measured values are
recorded in runs/ as the runs are made.

==========================  ================================================  ==========================
Target                      Value                                             Where measured
==========================  ================================================  ==========================
Core clock                  0.8333 ns at SS, 0.63 V, 100 C                    sign-off, func mode
Fabric clock                2.5 ns                                            sign-off, func mode
Scan shift                  10 ns on both clocks                              sign-off, shift mode
Uncertainty                 25 ps setup, 8 ps hold                            sign-off, every mode
OCV                         5% early and late, 10% on typical-only SRAMs      sign-off, slow and fast
Port budgets                section 4.3                                       sign-off
Group latency               at most 5 edges (4 planned)                       testbench assertion
Restore time                at most 6 + n cycles                              testbench assertion
Throughput                  ``bench_ops_per_kcycle`` at least 10,000          +test=workload
Clock insertion             650 ps flat, 300 ps in the slice                  project script, flat timing
Clock skew                  120 ps flat                                       project script, flat timing
SRAM clock lead             25 ps to 50 ps ahead of the register mean at      project script, slice
                            the slow corner, stated at the fast corner
Result clock-to-output      no later than release 1.0.1's, worst and mean     slice view, run record
SLVT share                  at most 32% of cells                              project script
Idle power                  at most 15% of full load                          project script, workload
Static IR drop              1% in the slice, 2% at the top                    sign-off ir, each level
SRAM current                1.5 mW per 32x46, 5 mW per 64x256                 sign-off ir configuration
Slice power at the top      full-load cell power + 14 mW per instance         project check
Routing layers              M5 in the slice, M7 at the top                    sign-off
Utilization                 56% of the placeable area at the start            CI floorplan check
Density east of history     at most 68%                                       CI floorplan check
Channels                    at most 10 um, slice pin channel at least 6 um    CI floorplan check
Scan chains                 at most 1,500 flops, one domain each              CI scan check, shift
                                                                              simulation
Planned size                70,000 cells per slice, 50,000 at the top         sign-off
Late change                 150 cells per slice, 40 at the top, moves of      project script, ECO
                            at most 10 um                                     database
Function, logic, layout     testbench, coverage, mutants, equivalence,        sign-off
                            crossings, slew, capacitance, fanout, DRC, LVS
==========================  ================================================  ==========================

The design is signed off when both revisions pass at both levels and the
project scripts pass.
