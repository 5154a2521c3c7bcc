.. ============================================================================
.. integration.rst  Placing Hollandite-RAT in the core
.. ============================================================================

==================================
Hollandite-RAT integration notes
==================================

1  Block
========

Hollandite-RAT is placed in the core as one hard block, ``rat_top``. It holds
eight copies of the hardened slice ``rat_slice`` and the top's own logic, and
it is built for 1.2 GHz at the slow corner (SS, 0.63 V, 100 C). Its ports and
registers are given in the interface specification and its floorplan and
budgets in the specification. The slice's views are handed off as well, for
flat timing of both levels and for work on the block itself.

Both levels of both revisions are signed off, and section 9 lists what is
open. Figures below name the run record that made them (R18 is release 1.0,
built and signed off from a clean checkout, R19 the top's ECO after it, R12
an earlier run, R22 the whole sign-off runs of release 1.1 and R23 its
release run from a clean checkout, whose figures equal R22's). Outline, pins and supply
straps were read from the LEF abstracts by ``scripts/block_pins.py``, which
``make handoff`` runs, and are the same in both revisions.

2  Outline and pins
===================

2.1  Outline
------------

The outlines of both levels are given below, with the origin at the lower
left corner. The top routes signals on M2 to M7 and its abstract blocks M1 to
M7 over the whole die, so the core may route over the block on M8 and above
only.

=============  ===================  ==============  ===============  =============
Level          Outline (um)         Area (um²)      Signal layers    Supply pins
=============  ===================  ==============  ===============  =============
``rat_top``    190.512 x 477.36     90,942.8        M2 to M7         M7 straps
``rat_slice``  85.104 x 99.36       8,455.9         M2 to M5         M5 straps
=============  ===================  ==============  ===============  =============

2.2  Pin sides
--------------

The top's signal pins are on three edges, as listed below. The west edge has
no pin. Pins stand at least four routing tracks apart. ``clk`` sits at
x = 100.128 um and ``rst_n`` at x = 94.752 um, near the middle of the south
edge. The east pins lie between y = 2.0 um and 36.8 um, beside the fabric
logic in the south strip.

=======  =================================================  =====  =====
Edge     Ports                                              Pins   Layer
=======  =================================================  =====  =====
North    ``dec_``                                           342    M5
South    ``dsp_`` (578), ``rob_`` (140), ``scan_in``,       795    M5
         ``scan_out`` (74), ``scan_en``, clk, ``rst_n``
East     ``ahb_`` (82), hclk, ``hresetn``                   84     M4
=======  =================================================  =====  =====

Every slice pin is on the slice's east edge, 312 on M2 and 585 on M4. In the
top the east column of slices is mirrored (MY), so that every slice faces the
spine with its pins.

3  Clocks and resets
====================

3.1  Clocks
-----------

The block has the two clocks below. It divides and generates none, and both
clocks must arrive at full rate. Uncertainty is 25 ps for setup and 8 ps for
hold in both modes.

=======  ======  ===========================  ==========  =========================
Clock    Port    Functional mode              Scan shift  Inside the block
=======  ======  ===========================  ==========  =========================
Core     clk     0.8333 ns                    10 ns       both levels, 548.8 ps
                                                          insertion, 34.6 ps skew
Fabric   hclk    2.5 ns, asynchronous to clk  10 ns       top only, 120.4 ps
                                                          insertion, 3.8 ps skew
=======  ======  ===========================  ==========  =========================

Insertion and skew were measured flat across both levels at the slow corner
in the base of release 1.1 (R22), against limits of 650 ps and 120 ps; in
release 1.0.1 they were 526.6 ps and 30.7 ps for clk (R20). The top's
timing views carry the
insertion of each clock as its clock tree path at each corner, so that the
core's tree can balance the block's registers against its own.

Since release 1.1 the clocks of the slices' SRAMs and input fields are
gated (specification, sections 8, 11 and 12). Each slice holds the clock
gates below, 61 in all, and the top its own 149; every gate is a
latch-based cell of the kit that takes ``scan_en`` and is open in shift.
No gate's enable comes from outside the block but the input field gates',
which take the ``grp_valid`` and ``rel_valid`` ports straight, within the
port budgets of section 4.

=======================  =====  ==================================================
Cell                     Count  Gates
=======================  =====  ==================================================
``ICGx4_ASAP7_75t_SL``   7      each SRAM's clock, enabled by its access in the
                                cycle, at the SRAM's clock pin (new in 1.1)
``ICGx1_ASAP7_75t_SL``   26     the slice's group fields on ``grp_valid`` and
                                each release tag on its ``rel_valid`` bit (new
                                in 1.1)
``ICGx1_ASAP7_75t_R``    28     the slice's own registers, as in release 1.0.1
=======================  =====  ==================================================

The SRAM gates hang on a branch of their own from the slice's clock root,
so that they lead the slice's registers by 30.7 to 37.4 ps at the slow
corner and 13.4 to 18.4 ps at the fast corner (R22). The slices' timing
views include the gates, and the core sees no new clock pin.

3.2  Resets
-----------

Both resets are active low, asserted asynchronously and released through
two-stage synchronizers inside the block. ``hresetn`` is released synchronously to hclk, as AHB-Lite
requires, and passes a synchronizer as well. The constraints bound the path
from each reset pin to its synchronizers by one period of its clock, with no
hold check.

=========  ======  ==============  ==============================================
Reset      Clock   Path bound      Release
=========  ======  ==============  ==============================================
``rst_n``  clk     833.3 ps        At any time. The edges at which the core
                                   domain leaves reset and accepts decode and
                                   flushes again are given in the interface
                                   specification, section 2.1.
hresetn    hclk    2.5 ns          The manager must drive IDLE transfers while
                                   ``hresetn`` is low. A transfer may start in
                                   the first hclk cycle after it rises.
=========  ======  ==============  ==============================================

Each reset acts on its own domain alone. What the other domain sees during
it, and the outcome of the first access after it, are given in the interface
specification, sections 2.1 and 2.2.

4  Port budgets
===============

The port budgets are the specification's. An input delay is the part of the
cycle that the core's logic may take before a block input, and an output
delay the part that it needs after a block output. Both count from the mean
clock arrival at the block's registers, with every input driven by
``BUFx2_ASAP7_75t_R`` and every output loaded with 4 fF.

===========  =====  ========  =========  ==========  ============
Interface    Clock  Edge      Input      Output      Shift, both
===========  =====  ========  =========  ==========  ============
``dec_``     clk    north     330 ps     375 ps      3.0 ns
``dsp_``     clk    south     330 ps     375 ps      3.0 ns
``rob_``     clk    south     420 ps     375 ps      3.0 ns
``ahb_``     hclk   east      1.0 ns     1.0 ns      3.0 ns
``scan_``    both   south     n/a        n/a         3.0 ns
===========  =====  ========  =========  ==========  ============

In functional mode the scan ports carry nothing, and the specification
gives them no budget. The constraints give each a 100 ps outside delay on
the clock of its chain, so that it stays timed. The hand-off SDC of each
mode states these budgets against the register clock pin nearest the mean
arrival, as found on the final layout at the slow corner.

Three kinds of input have no arc in the timing views: ``scan_en``, which is
held low by case analysis in functional mode, ``ahb_trans[0]``, because the
slave serves SEQ and NONSEQ alike, and ``ahb_wdata`` above bit 1, because
the writable register fields are bits 1 and 0.

5  Power
========

The top's supply pins are vertical M7 straps over the whole height of the
block, listed below. The block owns no layer above M7, and the drop above M7
belongs to the core's budget.

=====  =====  ======  ==========  ==========
Net    Layer  Straps  Width       Pitch
=====  =====  ======  ==========  ==========
VDD    M7     18      0.544 um    10.88 um
VSS    M7     18      0.544 um    10.88 um
=====  =====  ======  ==========  ==========

The core's grid must cross the M7 straps of each rail with an M8 strap at
least every 21.6 um, because the block's drop analysis takes a feed point at
each such crossing (22 rows of 18 straps, 396 points a rail). The drop along
an M7 strap between two feed points grows with the square of their distance
(specification, section 13).

The block takes 220.9 mW on the workload in both revisions of release 1.1
(R22), 353.9 mW in release 1.0.1 (R18), that is about 0.32 A on each rail
at 0.70 V, or 0.8 mA for each feed point on average. Each slice takes
25.14 mW of it (R22), which the top's drop analysis counts explicitly.

The current of each rail at full load and at idle is given below, from
the project's power script on the workload's full-load window (834 ns at
10,000 operations per 1,000 cycles) and idle window (917 ns with clocks
running and no group or flush), at the typical corner on the layout tool's
extraction of the base's final layouts (R22). The two rails carry the same
current. A slice's figures are the mean of its eight copies. Sign-off's
workload figure above is taken over the whole run at its own corner, and
is not the sum of the two windows.

=============================  ==========  ========  ==========  ========
Part                           Full load             Idle
-----------------------------  --------------------  --------------------
                               Power       Current   Power       Current
=============================  ==========  ========  ==========  ========
Slice, standard cells          6.82 mW     9.7 mA    0.66 mW     0.9 mA
Slice, seven SRAMs             14.50 mW    20.7 mA   0.90 mW     1.3 mA
Slice                          21.32 mW    30.5 mA   1.57 mW     2.2 mA
Top's own cells                43.67 mW    62.4 mA   1.92 mW     2.7 mA
Block (top and eight slices)   214.2 mW    306 mA    14.46 mW    20.7 mA
=============================  ==========  ========  ==========  ========

The specification limits the static drop to 3% per rail and shares it
between the levels, because their drops add. Sign-off states the drop as a
share of 0.70 V (27.5 mV is 3.92%). The measured drops are below.

==============  ==============  ============================  ======
Part            Share of 3%     Measured                      Run
==============  ==============  ============================  ======
Slice           1%              0.49% (3.43 mV) at its M5     R22
                                pins; 0.69% in release 1.0.1
Top             2%              1.20% (8.37 mV) at a column   R22
                                repeater; 1.67% in release
                                1.0.1
Above M7        core's budget   not analysed, feed points     n/a
                                taken as ideal
==============  ==============  ============================  ======

6  Test
=======

Every register but the reset synchronizers is a scan flop with a synchronous
reset. There are 37 chains. ``scan_en`` high selects shift and opens every
clock gate, and both clocks shift at 10 ns. There is no separate capture
mode: with ``scan_en`` low the functional constraints apply.

=========  ============================  ======  ===============  ======
Chains     Flops                         Clock   Flops a chain    Run
=========  ============================  ======  ===============  ======
0 to 31    four through each slice       clk     680 or 681       R18
           (4k to 4k + 3 in slice k)
32 to 35   the top's core-domain flops   clk     at most 1,011    R18
                                                 (1,015 in the
                                                 ECO revision)
36         the top's fabric flops        hclk    66               layout
=========  ============================  ======  ===============  ======

Every chain inverts, because the scan flop has only an inverting output, and
no chain ends on the first stage of a synchronizer. A shift through every
chain was simulated on the final netlists, with both clocks running and with
each clock alone, and each chain returned its pattern after exactly its
length (R12, R13, and R18 for both revisions). The chains of the top are
read from the layout's chain list, which the scan check holds to the
netlist flop by flop. The ECO revision places each of its four new flops
(``u_flush_ctl.flush_bound_q``) after its ``flush_slot_q`` flop in chain 34.

7  Revisions
============

Two revisions are handed off. The base revision is the frozen design. The ECO
revision adds the keep flush of the specification, section 15, by an ECO on
the base's databases. It may add, resize or move at most 150 cells in each
slice and 40 at the top, by up to 10 um, and keeps the macros, clock tree and
grid, so its outline, pins and supply straps are those of the base. Its sign-off
names are ``rat_slice_eco`` and ``rat_top_eco``, with the same limits
(specification, section 2).

The keep bit (``rob_flush_keep``) is present in both revisions. The table
below gives what a flush at group G, slot s does with it.

==========  ========================  ================================  ===========
Revision    Flush                     State after the restore           Slot limit
                                                                        of G
==========  ========================  ================================  ===========
Base        ordinary                  just before operation (G, s)      s
Base        keep                      same as an ordinary flush         s
ECO         ordinary                  just before operation (G, s)      s
ECO         keep                      just after (G, s), whose rename   s + 1
                                      is kept
==========  ========================  ================================  ===========

In the base revision the flushing operation of a keep flush is discarded
like every later one. The core must present it again through decode, and its
prior tag is not released when G retires, because the restore maps that tag
again. In the ECO revision the operation survives, and the ROB releases its
prior tag when G retires, as for any other retired operation.

A keep flush in the ECO revision chooses the oldest checkpoint strictly
after (G, s). On a checkpointed branch it therefore walks from the next
checkpoint instead of restoring in one read, within the same limit of
6 cycles plus one per group walked.

In release 1.1 the ECO adds 7 cells to each slice and 39 to the top (16
for the change and 23 hold buffers), removes none and moves no cell
(specification, section 15.2); in release 1.0.1 it added 27 at the top.
Both revisions have the same LEF abstracts, the same ports and the same
port budgets. Their timing models differ only by the few picoseconds that
the rerouted nets move. The block's figures of both revisions in release
1.1 are below.

================================  ==============  ==============  ========
Figure                            Base            ECO             Run
================================  ==============  ==============  ========
Setup slack, slice                +10.6 ps        +9.6 ps         R22
Hold slack, slice                 +5.8 ps         +5.8 ps         R22
Setup slack, top                  +6.8 ps         +0.8 ps         R22
Hold slack, top                   +8.5 ps         +2.2 ps         R22
Flat hold, fast corner            +5.8 ps         +2.9 ps         R22
Static drop, top, worst rail      1.20%           1.20%           R22
Power on the workload             220.9 mW        221.0 mW        R22
================================  ==============  ==============  ========

8  Hand-off views
=================

8.1  Files
----------

``make handoff`` writes the views of both revisions, ``make handoff-base`` or
``make handoff-eco`` those of one. Each revision gets a folder under
``build/handoff/`` with one folder for each level, holding the files below,
and a list of every file with its SHA-256 checksum and size
(``manifest.txt``).

======================  ======================================================
File                    Content
======================  ======================================================
``LEVEL.gds``           Layout. The top's contains the slices. The SRAM
                        macros are empty cells, because the kit's SRAMs have
                        no layout.
``LEVEL.lef``           Abstract with the pins and supply straps, and every
                        layer in use blocked over the die
``LEVEL_CORNER.lib``    Timing model of one corner in functional mode
``LEVEL.v``             Netlist as routed, without fill, decap and tap cells
``LEVEL_CORNER.spef``   Parasitics extracted from the final layout
``LEVEL.MODE.sdc``      Constraints of one mode (func, shift), written out
                        from the final layout
======================  ======================================================

The three corners are listed below. SRAM timing has only the typical view in
every corner, derated by 10%, so figures that rest on it are estimates.

=========  =============================  ==============
Corner     Cells                          SRAMs
=========  =============================  ==============
slow       SS, 0.63 V, 100 C              typical view
typical    TT, 0.70 V, 25 C               typical view
fast       FF, 0.77 V, 0 C                typical view
=========  =============================  ==============

Each timing model is written in a session that loads only its own corner,
because with several corners loaded the fast model would take the slow
clock-to-output and hide hold misses at the next level. The models are
written from a copy of the functional constraints without
``set_driving_cell``, whose delay would otherwise be counted into every arc.
The top's models are built on the slice's models of the same revision.

The kit has one set of extraction rules, so the three SPEF files of a level
are the same extraction and have the same checksum. Sign-off extracts with
the same single set.

8.2  Accuracy against flat timing
---------------------------------

The top timed through the slice's models was compared with flat timing of
both levels' netlists and sign-off's parasitics. The comparison is below.

=================================  ===============  ==========  ==========
Figure                             Through models   Flat        Run
=================================  ===============  ==========  ==========
Setup slack, func, slow, base      +4.2 ps          +7.2 ps     R18
Hold slack, worst corner, base     +5.1 ps (top),   +1.5 ps     R18
                                   +6.4 ps (slice)
Setup slack, func, slow, ECO       +5.6 ps          +8.5 ps     R19
Hold slack, worst corner, ECO      +4.8 ps          +1.5 ps     R19
                                   (top), +6.4 ps
                                   (slice)
=================================  ===============  ==========  ==========

On the 400 paths that leave a slice by its result pins, the model reads
1.9 to 7.7 ps below flat timing in the base and 1.9 to 7.8 ps in the ECO
revision, never above it (``make view-accuracy`` and its ECO twin). For
hold the models are optimistic: the worst hold slack read flat is 3.6 ps
below the top's own in the base. The top's input paths from
``rob_release_tag`` read about 8.7 ps less hold flat than in the top's own
timing, which starts them at its own mean clock arrival. A user of the
models should keep at least 10 ps of hold margin at the block's ports.

The top's own models have not been compared with flat timing. They leave out
the path exceptions that name inner pins (``-to`` or ``-through``), which in
the top are the bounds of its clock-domain crossings. The models cover
functional mode only. Timing in scan shift needs the netlists, the SPEF and
the shift constraints.

9  Not signed off
=================

Both levels of both revisions pass their whole sign-off (SIGNOFF PASS) in
release 1.1 (R22) and in its release run from a clean checkout (R23). The
following are open:

* The top's setup margin at sign-off is +6.8 ps in the base and +0.8 ps
  in the ECO revision, whose worst path runs from
  ``u_flush_ctl.flush_slot_q[2]`` into ``u_slice0``; the ECO revision's
  hold is +2.2 ps, from ``rob_flush_keep`` (R22). A later revision gives
  +18.6 ps and +9.8 ps (R25).
* A flush at the oldest checkpointed branch of a full checkpoint ring
  (all 64 checkpoints allocated) chooses no checkpoint in this release,
  walks every group and leaves the discarded groups' checkpoints
  allocated, so that later restores rename wrongly (release notes, section
  1.6). A later revision mends it.
* The SPEF files are the flow's own extraction, since sign-off keeps none.
* DRC passed with 12,299 markers in the slice and 113,476 in the top (R18),
  in the rules that stock blocks also break, which sign-off does not judge.
  The kit has no antenna rules, so antennas are not checked.
