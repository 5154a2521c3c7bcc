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
logic and eight copies of one hardened slice, ``rat_slice``. The whole block
is about 305,000 cells and 56 SRAM macros.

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

=======  ===============  ==============  ============  ===========================  ===============
Level    Module           Instances       Cells (est.)  Macros                       Sign-off name
=======  ===============  ==============  ============  ===========================  ===============
Slice    ``rat_slice``    ``u_slice0``    35,000        6 x ``fakeram_32x46``,       ``rat_slice``
                          to                            1 x ``fakeram7_64x256``
                          ``u_slice7``
Top      ``rat_top``      1               25,000 own    8 x ``rat_slice``            ``rat_top``
=======  ===============  ==============  ============  ===========================  ===============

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
(``rat_reset_sync``) in the top. The slices receive a registered, synchronous
reset. Every clock-gate enable includes the reset of its domain, so that
gated registers see the clock while reset is asserted. What each reset does
alone, and what the first access after it sees, is given in the interface
specification, sections 2.1 and 2.2.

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
edge that presents it to dispatch, against a limit of five. The spare cycle
is held in reserve for the spine. Edges count from acceptance.

====  =====  ===========================  =========================================
Edge  Stage  Place                        Work
====  =====  ===========================  =========================================
0     D0     top, north strip             decode group captured, with a skid entry
                                          behind the registered ``dec_ready``
1     D1     top, north strip             group number and checkpoint allocation,
                                          checkpoint slots, stall counts for the
                                          next ``dec_ready``
2     B      slice input registers,       group broadcast on M7 over the slice
             south strip                  columns to all eight slices and to the
                                          south strip
3     S1     slice                        map read, free-list pop, map and head
                                          update, checkpoint and history capture
3     S1     top, south strip             in-group dependency compare on the
                                          logical numbers at the end of the bus
4     M      spine, south strip           OR merge of the slices' results down
                                          the spine, in-group override, ``dsp_``
                                          registers
4     S2     slice                        checkpoint and history SRAM writes
====  =====  ===========================  =========================================

S1 is the only loop. The map update and the free-list head advance close in
one cycle, because the next group reads what this one writes. Every other
stage is a feed-forward register stage. No combinational path crosses the
slice boundary, and the top takes its stall decisions from registered slice
outputs (each slice's free count), with a margin for the groups already in
flight.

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
capture to SRAM inputs (S2)        4      100   50     40     85     25   40   493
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
50 ps setup plus the 30 ps by which the SRAM clock pins lead the register
leaves (section 11). The SRAM read paths start from that earlier clock and
gain the same 30 ps. The measured slack of each path is recorded in runs/.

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
1       north strip      D0, D1 and the skid entry cleared, D1's group number
                         and checkpoints rolled back, launches stopped,
                         ``dec_ready`` low from edge 2 at the latest
2       south strip      checkpoint chosen among launched groups, walk range
                         and first step computed
3       slice inputs     restore command and first walk step registered in
                         every slice
4       slice            checkpoint read and first history read
5       slice            map and head loaded from the checkpoint
5 + n   slice            history group n undone
6 + n   north, south     decode and flush accepted again
======  ===============  =======================================================

A walk step registered at edge e reads its row at e + 1, registers the row
and the window at e + 2 and is applied at e + 3. Groups that completed S1
before edge 3 have written their SRAM rows by edge 3, so the restore reads
see them. Dispatch credits of discarded groups are returned inside the top.
After the restore the chosen checkpoint and every younger one are free again,
and the flushing group keeps a slot limit so that a later walk through it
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
``rat_group_in``        decode capture with a registered ready and a skid entry,
                        group number allocation, stall decisions made before
                        acceptance
``rat_dependency``      in the south strip, for each of the 30 sources, the
                        nearest earlier operation in the group that writes it
``rat_ckpt_alloc``      64-entry checkpoint ring, two per group at most, bank
                        from the number's low bit, table of group and slot,
                        release on retire and flush
``rat_spine_row``       one per slice row, the broadcast drop to its two slices
                        and the OR merge of their results into the southbound
                        bus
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
the oldest checkpoint at or after the flush point.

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

An SRAM is enabled only in a cycle that reads or writes it. A checkpoint bank
is written only for a group that takes a checkpoint in it and read only for a
restore that loads from it. The history SRAM is written once per group and
read only during walks.

Each slice has about 580 SRAM inputs (53 on each checkpoint macro and 264 on
the history macro). At the fast corner each is about 20 ps short of the
50 ps hold, which would take about 1,100 hold buffers a slice. Instead the
clock pins of the SRAMs are tapped about 30 ps ahead of the register leaves.
That meets hold with about 10 ps to spare and costs the SRAM input paths
30 ps of their setup margin (section 4.2).

9  Sizing
=========

The sizing parameter is PREGS_PER_SLICE, the number of physical registers in
one slice, planned at 128 and accepted from 64 to 144. A local tag is
TAG_W = clog2(PREGS_PER_SLICE) bits, and a tag at the block's ports is the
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
144                8       11     1,152     137             210          897
=================  ======  =====  ========  ==============  ===========  ===========

The cell estimates are 35,000 per slice and 25,000 at the top at the planned
size, and a slice of size 64 takes about a third off. The first synthesis of
each level will confirm them, and the floorplan is derived again from its
area. The specification sets the planned size for sign-off at 70,000 cells
per slice and 50,000 at the top. If a level synthesizes to more than the
sign-off machine can run at one level (about 110,000 cells), the size may go
below its range.

10  Floorplan
=============

10.1  Slice
-----------

The slice is about 130 um wide and 100 um tall. Starting utilization is the
synthesized standard-cell area over the placeable area, which is the core
less the macros, their 2 um halos and the checkpoint pin channel. The slice
is sized so that this is 56%, as derived below.

=========================================================  ==========
Item                                                       Area (um²)
=========================================================  ==========
Core, 130 x 100                                            13,000
Checkpoint SRAMs, 6 x 6.08 x 11.2                          409
History SRAM, 33.25 x 46.8                                 1,556
Halos, and the strip west of the history SRAM that holds   837
the checkpoint pin channel
Placeable area                                             10,199
Standard cells at 56%                                      5,711
=========================================================  ==========

At 56% the 35,000 estimated cells may take 0.163 um² each. That is the mean
expected for this netlist, with about 2,500 scan flops of 0.36 um² and a
remainder of mux and AND-OR cells. The first synthesis gives the real area.

The elements are placed as below, in the slice's own orientation with the
spine edge to the east.

============================  =================================  ============
Element                       Place (um)                         Orientation
============================  =================================  ============
Checkpoint bank 0             x 0 to 6.08, y 66.4 to 100,        MY
                              three macros stacked
Checkpoint bank 1             x 0 to 6.08, y 0 to 33.6,          MY
                              three macros stacked
Checkpoint pin channel        x 6.08 to 12.08, beside the        n/a
                              history SRAM
History SRAM                  x 12.08 to 45.33, y 26.6 to 73.4   MY
Checkpoint logic              north and south of the history     n/a
                              SRAM
History logic                 east of the history SRAM           n/a
Map and free list             between the history logic and      n/a
                              the spine edge
============================  =================================  ============

Mirroring turns the SRAM pins to the east. The history SRAM hides about
7 um of each bank's pin edge, about 70 pins a bank. Their wires turn north or
south in the channel, which at 6 um gives about 166 vertical tracks on M3, so
the channel must be at least 6 um wide.

Most cells land east of the history SRAM. That region is about 8,270 um², or
81% of the placeable area. With the checkpoint logic (about a tenth of the
cells) north and south of the history SRAM, its density is expected near
62%, and the floorplan check fails it above 65%.

Signals route on M1 to M5. The supply grid has follow-pin rails on M1 and M2
and straps on M5, and its pins are the M5 straps, which leaves M6 and M7 over
the slice to the top.

10.2  Slice pins
----------------

Every signal pin of the slice is on the east (spine) edge, on M2 and M4. The
planned size has 836 signal pins. The 100 um edge has about 2,780 tracks on
M2 and 2,080 on M4, or about 2,430 slots with one pin on every other track,
so the pins take about 34% of them (37% at size 144).

10.3  Top
---------

The top is about 280 um wide and 470 um tall. Its own logic is I-shaped, a
north strip and a south strip joined by the spine, with a column of four
slices on each side of the spine. The width is two slice columns and the
spine (2 x 130 + 20 um). The height is four slices and three channels of
10 um (430 um) plus the two strips.

==============  =====================  =============================================
Region          Size (um)              Contents
==============  =====================  =============================================
North strip     280 x 15               decode pins, D0, D1, ``rat_group_in``,
                                       ``rat_ckpt_alloc``
Slice columns   130 x 430, two         slices 0 to 3 west, 4 to 7 east (MY), with
                                       channels of 10 um between rows
Spine           20 x 430               ``rat_spine_row`` for each row, merge,
                                       release and restore buses, row taps
South strip     280 x 25               dispatch and ROB pins, ``rat_dependency``,
                                       ``rat_merge``, ``rat_flush_ctl``,
                                       ``rat_release``, ``rat_counters``, and at
                                       its east end ``rat_csr`` with the AHB pins
==============  =====================  =============================================

Channels between slices in a column are at most 10 um, because the core's
area budget allows no more. The top's 25,000 cells need about 4,000 um² at
the slice's mean cell area, against about 19,800 um² in the strips and the
spine, so the top is limited by wiring rather than by area.

The broadcast bus runs on M7 over the slice columns and drops to each row on
M6, which keeps it out of the spine. A 20 um spine has about 1,280 vertical
tracks on M3, M5 and M7 for about 600 wires (the merge bus, the release and
restore buses and the free counts). Top signals route on M1 to M7. The top's
grid has M6 and M7 straps joined to the slices' M5 pins, and its supply pins
are the M7 straps.

The top's signal pins are placed as below.

=======  ================================================  =====  ========
Edge     Ports                                             Pins   Layers
=======  ================================================  =====  ========
North    ``dec_``                                          342    M5
South    ``dsp_``, ``rob_``, ``scan_``, clk, ``rst_n``     735    M5
East     ``ahb_``, hclk, ``hresetn`` (south strip only)    84     M4, M6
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

The clock pins of the SRAMs are tapped about 30 ps (25 ps to 40 ps) ahead of
the register leaves of their slice, to meet SRAM hold without buffers
(section 8). These pins are left out of the skew figure.

The fabric clock drives only ``rat_csr`` and the fabric side of the
crossings, at the east end of the south strip, so its tree is small.

12  Power
=========

Idle standard-cell power, with clocks on and no group or flush, must be at
most 15% of full load, because idle cores keep their clocks running while
they wait for memory. The registers are gated by what loads them: D0 and D1
by accepted groups, the slice input registers by their valid bits, the map by
rename, load and undo, each free-list entry by its push, the capture and
result registers by the group in S1, and the counters by their events. The
SRAMs are enabled only when used (section 8).

SLVT cells may be at most 32% of the cells, which is the core's leakage
budget. They are kept for the S1 loop and the paths across the die.

Both figures are measured by project scripts. Idle power comes from two
windows of the workload's activity. The measured values are recorded in
runs/.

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
so the analysis takes each feed point as an ideal source. The feed points sit
on every M7 strap of each rail at a pitch of 40 um, at y = 20, 60 and on to
460 um. The core's grid must therefore give each rail an M8 strap over the
block at least every 40 um.

The pitch follows from the drop along an M7 strap between two feed points.
For this choice only, the block is taken at 0.3 W at full load (112 mW of
SRAM and a planning figure for the cells), which is 3.6 uA per um² at
0.63 V. With the M7 straps of each rail covering a tenth of the area and M7
at about 0.4 ohm per square (12.5 ohm/um at its 0.032 um width), the drop
midway between feed points p apart is about 1.8 uV times p squared, with p in um.

==============================  ==============  ==================
Feed-point pitch                Drop on M7      Share of 12.6 mV
==============================  ==============  ==================
20 um                           0.7 mV          6%
40 um                           2.9 mV          23%
80 um                           11.6 mV         92%
140 um (a flip-chip bump)       35 mV           280%
==============================  ==============  ==================

At 40 um most of the top's share is left for M6 and the vias into the slices'
pins. Bumps alone, at a flip-chip pitch, would need the core's thicker grid
to spread the current, which is the reason the feed points are taken at its
strap crossings. The measured drop at each level is recorded in runs/.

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
0 to 31    four through each slice (4k to      clk          about 630
           4k + 3 in slice k)
32 to 35   the top's core-domain flops         clk          at most 1,500
36         the top's fabric-domain flops       hclk         at most 1,500
=========  ==================================  ===========  ==============

A chain holds at most 1,500 flops, stays in one clock domain and never ends
on the first stage of a synchronizer. Every chain inverts, because the scan
flop has only an inverting output. Clock gates are ``ICGx1_ASAP7_75t_R``
behind ``rat_clock_gate``, with SE on ``scan_en``, so every gate is open in
shift. Reset synchronizers are behind ``rat_reset_sync`` and the other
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
6 cycles plus one per group walked.

The keep bit is present from the first revision. It is carried in the
restore command (``rsr_flush_keep``) to a registered input of every slice,
and that register is kept through synthesis although the base revision does
not load it. The layout leaves room for the change from the first
floorplan, and spare cells are placed near each history SRAM and near
``rat_flush_ctl`` from the first layout.

The change is an ECO of at most 150 cells per slice and 40 at the top,
added, resized or moved by up to 10 um. Macros, the clock tree and the grid
are frozen. New flops join existing clock leaves and scan chains. The frozen
design's RTL and scripts stay as they are, and the ECO is a script on its
database, with the RTL and test changes as a patch.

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
its own run with keep flushes on branches and a keep flush followed by an
ordinary flush through the same group.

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
SRAM clock tap              25 ps to 40 ps ahead of the register leaves       project script, slice
SLVT share                  at most 32% of cells                              project script
Idle power                  at most 15% of full load                          project script, workload
Static IR drop              1% in the slice, 2% at the top                    sign-off ir, each level
SRAM current                1.5 mW per 32x46, 5 mW per 64x256                 sign-off ir configuration
Slice power at the top      full-load cell power + 14 mW per instance         project check
Routing layers              M5 in the slice, M7 at the top                    sign-off
Utilization                 56% of the placeable area at the start            CI floorplan check
Density east of history     at most 65%                                       CI floorplan check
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
