.. ============================================================================
.. test_plan.rst  Runs and checks of the Hollandite-RAT testbench
.. ============================================================================

==============================
Hollandite-RAT test plan
==============================

1  Testbench
============

The testbench ``rat_tb`` drives ``rat_top`` at its ports and judges every
output against a reference model written from the interface specification.
It does not look inside the design. The same bench tests the hardened slice,
which it reaches as ``dut.u_slice0`` to ``dut.u_slice7``.

``clk`` runs at the period given by ``+period_ns`` (0.8333 ns) and ``hclk`` at
2.5 ns, with unrelated phases. The bench changes its inputs at falling edges
and samples outputs at rising edges, so a netlist with a built clock tree
sees no race. A run draws its random numbers from its own generator, seeded
by ``+test`` and ``+seed``, so it repeats in one simulator from any start
state. Two simulators can give one seed different counts (section 3). Nothing is judged until each reset has held for four edges of its
clock.

1.1  Reference model
--------------------

The model (package ``rat_model_pkg``) keeps, for each slice, the map, the
free-list ring with its head and tail, and the groups still allocated with
their checkpoints and renamed fields. Its sizes come from the design's size
header, so widths follow PREGS_PER_SLICE.

A group is renamed three edges after acceptance, when the slices do it, in
slot order: sources read the map as it stands after the earlier slots of the
group, and each valid destination pops the tag at the head of its slice. A
release is written at the tail two edges after it is sampled, in release
index order. A group accepted at the edge before a flush is still launched
and renamed, and the restore walks it. A flush undoes every later operation
in reverse program order. A retire of the flushing group itself in the cycle
of its flush is applied after the flush, so that only the slots below the
new limit release their prior tags.
The model then rebuilds the same state from the chosen checkpoint and the
windowed walk of the interface specification (section 5.2), and stops the
run if the two disagree. The same step gives n, the number of history groups
walked, which bounds the restore time and feeds the WALKED counter.

1.2  Agents
-----------

The agents below stand for the neighbours of the block. Each has a prompt,
random and held mode, chosen by the run.

==========  ==================================================================
Agent       Behaviour
==========  ==================================================================
Decode      Offers groups of the run's mix (full, mixed, repeated
            destinations, first slot a branch, two or three branches, one
            slice only, few operations, empty). Fields of invalid operations
            and sources carry random values. A group is held until taken, or
            withdrawn for a cycle at random.
Dispatch    Takes every group and returns its credit in the cycle of its
            presentation, later at random, or not at all.
ROB         Retires the oldest presented group, releases the prior tags of
            its operations in random lanes, and flushes presented operations
            of both kinds, on any valid slot or on checkpointed branches. A
            flush may name the group being presented in that cycle. Some runs
            add retires that name the wrong group.
AHB-Lite    One manager with pipelined transfers, wait states from another
            slave (HREADY held low), BUSY and IDLE phases and unselected
            transfers.
==========  ==================================================================

2  Checks
=========

Each check below stops the run with ``BENCH FAIL`` and ``$error`` at its first
miss. The section numbers are those of the interface specification.

.. list-table::
   :header-rows: 1
   :widths: 20 65 15

   * - Check
     - Rule
     - Section
   * - Dispatch fields
     - Every ``dsp_`` field of every group equals the model, and is zero where not valid
     - 3.2
   * - Group latency
     - A group accepted at edge t is presented after edge t + 4, and no other group is presented
     - 3.2
   * - Flushed groups
     - Nothing younger than a flush point is presented, and transfers at edges 0 to 2 are discarded
     - 5.1
   * - Stall rules
     - At each acceptance one credit, one group number, two checkpoints and ten tags in every slice remain
     - 3.1
   * - Free list
     - A slice never pops beyond its tail
     - 6.2
   * - Restore sequence
     - ``rob_flush_ready`` low at edge 1, ``dec_ready`` low at edge 3, both high again by edge 6 + n
     - 5.1, 5.3
   * - Decode liveness
     - ``dec_ready`` is not low for eight edges while every resource is free by a wide margin
     - 3.1
   * - Flush port
     - ``rob_flush_ready`` is high outside restores
     - 3.3
   * - Core reset
     - Outputs low while in reset, ``dec_ready`` and ``rob_flush_ready`` high at the fifth edge after ``rst_n`` rises, group 0 with the reset map, inputs ignored during reset
     - 2.1
   * - Fabric reset
     - ``ahb_readyout`` high and OKAY while ``hresetn`` is low (the manager drives IDLE), the first transfer after release served
     - 2.2
   * - Both resets
     - Each domain behaves as under its own reset, the first AHB transfer after ``hresetn`` rises ends with ERROR on a core-domain register while the core domain is still in reset and with OKAY after it, CONTROL reads its reset value
     - 2.1, 2.2
   * - AHB responses
     - Two-cycle ERROR for a bad size or address, zero wait states for ID and CONTROL, OKAY for idle cycles
     - 3.4
   * - Registers
     - ID, CONTROL, STATUS bits and the five counters against the model
     - 4
   * - Core reset on AHB
     - A core-domain access during a core reset ends at once with ERROR and never waits without bound
     - 2.1

A counter or STATUS read is sampled in the core domain at some edge while
the access waits, and COUNT_EN takes two or three edges to cross. The model
therefore keeps, for every clk edge, a lower and an upper bound of each
counter and the values each STATUS bit may hold, and a read must lie within
the bounds of the edges from six before its address phase to two after its
end. When traffic is stopped the bounds meet and the check is exact.

A core reset pulse that falls and rises between two clk edges is counted
from the first of those edges, which is then the first edge after the rise.

3  Runs
=======

The runs below make up the bench. Each takes a few thousand clk cycles and
about half a second of simulation on the RTL. Every run ends by draining the
block, reading all 128 map entries through dispatch and reading every
register.

.. list-table::
   :header-rows: 1
   :widths: 22 56 22

   * - Run
     - Covers
     - Review finding or rule
   * - ``+test=workload``
     - Full ten-operation groups with dependencies and branches for 1,000 cycles with decode always valid, then 1,100 idle cycles
     - Throughput goal, power windows
   * - ``+test=review_walk``
     - Flushes before a checkpointed branch in the same group and in an older one, repeated destinations cut between writes, a second and third flush into a cut group, a flush at slot 0 and the retire of the emptied group, a retire of a cut group in the cycle of a younger flush, a 40-group walk with STATUS read during it, walks of eight rows in which one slice 0 entry is written at slots 0 and 5 or at all ten slots (each entry in one row of a walk, so that no older row covers the undo of a younger one), walk-heavy traffic
     - 1, 4, and 13 as far as this revision goes (a keep flush acts as an ordinary flush)
   * - ``+test=review_flush``
     - Decode held valid through flushes, groups whose first slot is a branch, flushes on the group being presented
     - 2, 5
   * - ``+test=review_ckpt``
     - Retires held until the checkpoint ring is full, branch flushes that must not walk, every checkpoint number used at least three times, three-branch groups, BRANCH_ERR and its clear, a three-branch group accepted the edge before a flush (launched, so it sets BRANCH_ERR) and one accepted at the flush edge (discarded, so it does not), the oldest group retired at the edge after a flush on or before its own checkpoint, and a group cut once and then retired in the cycle of a second flush into it, on or before the checkpoint that the cut left, so that the retire frees the chosen checkpoint while the flush cuts the ring back to it, and 16 groups with nine slice 0 writes ahead of branches at slots 8 and 9, each checkpoint loaded alone by a flush on its branch, so that every entry reaches a snapshot of each bank at every pop rank ahead of a branch
     - 3, 9
   * - ``+test=review_stall``
     - Credits held, retires held while groups are taken at one a cycle up to 64 in flight, one slice's free list run dry, mixed stalls, then ten-destination groups on each slice in turn so that bursts of releases cross the rows of every ring and return as pops, bursts of ten releases to slice 0 with its tail at column 7 of each of its 18 ring rows (the last release lands two rows on), and slice 0 popping twice around its ring, with the latency check on throughout
     - 8
   * - ``+test=review_reset``
     - Core reset and fabric reset alone in mid-traffic, inputs driven at random during resets, a counter read during a core reset, ID and CONTROL accesses during a core reset, a core reset between request and acknowledge, a core reset during a restore, the first access on each interface after each reset, including an AHB transfer in the first hclk cycle after ``hresetn`` rises
     - 6, 7, resets
   * - ``+test=full_ring``
     - 32 groups with branches at slots 2 and 6 taken at consecutive edges after a core reset, which fill the checkpoint ring, a flush on the first branch of group 0 that must load checkpoint 0 without a walk, with ``rob_flush_ready`` and ``dec_ready`` high again at edge 6 and WALKED unchanged, a second fill taken one group a cycle, flushes on a full ring between the oldest group's two branches and with the last group taken two to four edges before the flush, a flush with 63 checkpoints in use, and traffic that keeps the ring close to full
     - Interface specification, sections 3.1, 5.1 and 5.2
   * - ``+test=reset_both``
     - Both resets asserted within one clk period of each other in mid-traffic with a core-domain read in flight, and ``hresetn`` asserted 12 clk cycles after ``rst_n``, released fabric first and core first, the first AHB transfer after ``hresetn`` rises and the first decode transfer after ``rst_n`` rises, a shift of 1,100 cycles (longer than any chain of the final netlists) with random ``scan_in`` while both are held, then core pulses shorter than a clk period (between two edges and across one) with a fabric pulse shorter than an hclk period
     - Resets, scan
   * - ``+test=registers``
     - Reset values, CONTROL reserved bits, ERROR responses, BUSY, IDLE and unselected phases, HREADY held low, pipelined transfers, counters exact after known traffic, COUNT_EN off and on, STATUS bits set and cleared one at a time, writes to read-only registers
     - Register map
   * - ``+test=random +seed=1``
     - Six phases of random settings on every agent, with register traffic in the background
     - All rules
   * - ``+test=random +seed=2``
     - The same, another draw
     - All rules
   * - ``+test=random +seed=3``
     - The same, another draw
     - All rules

4  Scan
=======

The interface specification defines ``scan_en`` = 1 as scan shift, in which
every flop of the final netlist moves along its chain, and gives no function
for that mode. In the RTL the chains are absent, ``scan_out`` is tied low and
``scan_en`` only opens the clock gates, which load registers outside their
enables. The testbench therefore requires no function while ``scan_en`` is
high, nor after it without a reset. ``+test=reset_both`` raises ``scan_en``
for 1,100 clk cycles with random ``scan_in`` while both resets are held, and
checks that the block then leaves reset as from power-up. The shift is longer
than the longest chain of the final netlists (1,011 flops), so that every
flop of a stitched netlist holds random data when it ends. While ``scan_en``
is high and for two hclk edges after it, ``ahb_readyout`` and ``ahb_resp``
are not judged in fabric reset, because in a stitched netlist they come from
shifted flops. The core outputs are judged throughout, because the top gates
them with the core reset synchronizers, which ``rst_n`` clears at once.

The sign-off command's netlist runs hold ``scan_en`` low, as the
configuration's inserted scan ports ask, so there the shift moves no chain.
The scan shift simulation (``make scan-sim-slice`` and ``make scan-sim-top``,
through a script in ``tools/``) therefore repeats ``+test=reset_both`` on the
final netlists once their chains have passed: at the slice level with the
slice's netlist for all eight slices inside the RTL top, and at the top level
with the top's netlist and the slice's. Flops get the same clock-to-output
delay as in the chain test, and timing checks stay off. A run that does not
end with ``BENCH PASS`` fails the target.

``scan_out`` is not checked by the testbench, because its runs are repeated
on the final netlists, where the stitched chains drive it. The four-state
run checks it instead (section 5).

5  Four-state reset run
=======================

The run ``rat_xcheck`` simulates ``rat_top`` in four states from unknown
values, outside the sign-off command, with its own file list
(``tb/rat_xcheck.f``). ``make xcheck`` starts it through a script in
``tools/``. Both resets are low from time zero, with every input at a known
value and the AHB-Lite manager idle. ``rst_n`` rises after 16 clk cycles and
``hresetn`` two hclk edges later, just after an edge. Light traffic follows
for 300 clk cycles: a group offered in about one cycle of three, credits
returned in the cycle of presentation, retires and releases of presented
groups, a flush in about one cycle of 20, and a read or write of every
register every 60 cycles. The ROB side takes its groups from the dispatch
outputs, so that its requests stay legal without the reference model. Both
resets are then asserted again, ``scan_en`` is high for 16 cycles with
random ``scan_in``, and after the release 150 more cycles of traffic run.

The outputs below are checked at every rising edge of their clock from the
fourth edge after power-up, reset included. One unknown or high-impedance
bit ends the run with ``XCHECK FAIL`` and ``$error``, and the simulator then
exits with 1. Values are not judged, which is the testbench's task.

==================================================  =====  =======================================
Output                                              Clock  Rule
==================================================  =====  =======================================
``dec_ready``, ``rob_flush_ready``                  clk    known
``dsp_valid``, ``dsp_op_valid``, ``dsp_dst_valid``  clk    known
``dsp_group`` and the three ``dsp_`` tag buses      clk    known, since they are zero while
                                                           ``dsp_valid`` is low
``ahb_readyout``, ``ahb_resp``                      hclk   known
``ahb_rdata``                                       hclk   known at the end of each read with
                                                           OKAY
``scan_out``                                        both   zero, the RTL's tie
==================================================  =====  =======================================

The plusarg ``+skip_reset=core`` or ``+skip_reset=fabric`` keeps that reset
high from time zero. The run must then fail, and it does: the outputs of
the domain left unreset stay unknown.

6  Figures
==========

The workload run prints the figures below. Every run also prints a summary
of groups presented, flushes, walks and restore times checked.

======================  ===========================================================
Figure                  Meaning
======================  ===========================================================
``ops_per_kcycle``      Operations accepted in 1,000 consecutive cycles, goal 10000
``full_start_ns``       Start of the full-load window
``full_end_ns``         End of the full-load window
``idle_start_ns``       Start of the idle window (clocks on, no group or flush)
``idle_end_ns``         End of the idle window
======================  ===========================================================

7  Limits
=========

The restore-time check on ``dec_ready`` is made only when credits, group
numbers, checkpoints and tags are free with a margin for the block's own
accounting, and the liveness check only with a wider margin. Counter and
STATUS reads are judged within a window of a few edges unless traffic has
stopped. The bench therefore does not check the rule that ``dec_ready`` is
high exactly when room remains once seven edges have passed (interface
specification, section 3.1). Flushes name valid operations only. Reads of
STATUS_CLEAR, which return zero, are not issued. No port shows the
checkpoint read, so ``+test=full_ring`` judges a restore without a walk by
its time, the WALKED counter and the renames that follow it.
``+test=review_ckpt`` fills the ring but flushes only its younger half.
One seed gives different group counts in Verilator and in the project's
simulator, because the clock drivers draw their random numbers in an order
that depends on the simulator. The base revision's runs test the keep
flush as an ordinary flush, which is what that revision does. The second
revision (specification, section 15.1) adds ``+test=keep_flush`` and runs
every test with ``+revision=eco``. Its bench runs ``+test=full_ring`` after
``+test=review_ckpt`` in one run (``+test=review_ckpt,full_ring``), since
the sign-off command takes at most 12 runs.

The run of ``+test=reset_both`` on stitched netlists, open until now, was
made by the scan shift simulation (section 4) on the final netlists of both
levels, after their chains had passed. The results are in the following
table. Each netlist run gives the same counts as the RTL in the same
simulator.

=========  =================================  ======  ================================================
Level      Netlists                           Chains  Result of ``+test=reset_both``
=========  =================================  ======  ================================================
rat_slice  slice, eight times in the RTL top  4       ``BENCH PASS``, 2,874 clk edges, 650 groups
                                                      presented, 31 flushes
rat_top    top and slice                      37      ``BENCH PASS``, the same counts
=========  =================================  ======  ================================================

A copy of the slice netlist with the scan enable of one free-list head flop
tied high passes the chain test and fails this run (``BENCH FAIL``, a wrong
destination tag in the second group), and the script then exits with 1.

The second revision's checks run on its own sources and netlists (``make
scan-sim-slice-eco``, ``scan-sim-top-eco`` and ``xcheck-eco``). Its
``+test=reset_both`` takes ``+revision=eco``, and the four-state check's
ROB model gives a keep flush the slot limit s + 1, so that it releases the
kept operation's prior tag at retire, as the ROB does in that revision. The
top's chain record of the second revision places each ``flush_bound_q``
flop after its ``flush_slot_q`` flop in chain 34, and the scan check holds
the record to the netlist flop by flop.

The following weaknesses are open:

* The counters are not run up to their 32-bit wrap, which would take about
  4 x 10^9 events.
* Function with ``scan_en`` high outside a reset is neither specified nor
  tested.
* The four-state run covers the RTL only. The netlists are run from random
  two-state starts by the sign-off command. The run of ``+test=reset_both``
  on the final netlists (section 4) starts from unknown values in four
  states, but it judges values and not unknown bits.
* The run of ``+test=reset_both`` on the final netlists is one seed of the
  scan shift simulation, outside the sign-off command, with zero cell delays
  apart from the flops' clock-to-output delay.
* Five surviving mutants change no output under any legal input (section
  8). They stay counted as survivors by the sign-off command.
* The second revision's top leaves mutant 24 alive (``place_low[9]``
  stuck at 1 in the free list's place convolution of ``u_slice3``, R18
  and R20). Every release is then also written at span position 9 or
  beyond, where it can overwrite another release's tag, and no argument
  shows it harmless. No test aims at it, so it stays open.

8  Mutants
==========

The sign-off command draws 30 mutants over all modules and 20 in control
logic at each level. The survivors of its runs before the tests below were
added are listed in the following table with the test that now catches
each, or the section that shows why no test can. Mutant numbers are those of
the command's draw, which follows the RTL text and so stays fixed while the
RTL is frozen. A mutant of ``rat_slice`` is present in all eight slices.

=============  ======  ===================================================  ===============================
Level          Mutant  Change                                               Outcome
=============  ======  ===================================================  ===============================
rat_slice      2       Walk undo: at slot 5, a writer at slot 0 is not      caught by ``review_walk``
                       seen as lower, so both prior tags are merged         (one entry at slots 0 and 5)
rat_slice      22      Walk undo: a writer at one slot counts as the        caught by ``review_walk``
                       lowest even above another, so prior tags are merged  (one entry at all ten slots)
rat_slice      11      Checkpoint snapshot: bit 3 of the tag of pop rank    caught by ``review_ckpt``
                       5 inverted                                           (nine writes before a branch)
rat_slice      110     Free list: the tenth release of a burst from tail    caught by ``review_stall``
                       column 7 of row 12 is not written to ring row 14     (bursts at tail column 7)
rat_slice      102     Free list: ring position 55 written at every write   no output changes (8.1)
                       of its row
rat_slice      103     Checkpoint capture: the second checkpoint claims     no output changes (8.2)
                       both banks
rat_top        13      History SRAM of ``u_slice0``: bit 2 of slot 0's new  no output changes (8.3)
                       tag inverted at the write data
rat_top        104     Free list of ``u_slice4``: the clock of one ring     no output changes (8.4)
                       row runs at every edge
rat_slice_eco  108     Free list (second revision's RTL): the enable of     no output changes (8.4)
                       one ring row's clock gate stuck at 1
rat_top_eco    24      Free list of ``u_slice3`` (second revision's RTL):   open, no test aimed at it
                       ``place_low[9]`` stuck at 1 in the place
                       convolution
=============  ======  ===================================================  ===============================

Each new test was run against its mutant before the whole check was
repeated, and each reaches the mutated logic for every entry, rank, bank or
ring row, since the draw names none of them. The bench stops with ``bench:``
if the directed sequence of ``review_stall`` misses a ring row. The mutants
caught by the same draw, before and after these tests, are given below.

=========  =============  ===========  ===========  =====
Level      Draw           Before       After        Bar
=========  =============  ===========  ===========  =====
rat_slice  all modules    27 of 30     30 of 30     26
rat_slice  control logic  17 of 20     18 of 20     14
rat_top    all modules    29 of 30     29 of 30     26
rat_top    control logic  19 of 20     19 of 20     14
=========  =============  ===========  ===========  =====

The gated RTL of release 1.1 changes the draws, whose numbers follow the
RTL text. In the whole sign-off runs of R25 the survivors and the mutants
set aside or proved equivalent are those below; each survivor has the
argument of an earlier one, and the one that touches a clock gate is
marked. The slice's second revision gives the slice's list.

=============  ======  ===================================================  ===============================
Level          Mutant  Change                                               Outcome
=============  ======  ===================================================  ===============================
rat_slice      102     Free list: ring position 55 written at every write   survivor, no output changes
                       of its row                                           (8.1)
rat_slice      103     Checkpoint capture: the second checkpoint claims     survivor, no output changes
                       both banks                                           (8.2)
rat_slice      104     History SRAM's clock-gate enable stuck at 1 (clock   set aside by the command; no
                       gate)                                                output changes (8.5)
rat_slice      10      History SRAM: address bit 2 inverted at its pin      set aside by the command
rat_slice      5       ``scan_en`` inverted at the ``SE`` pin of a ring     proved equivalent by the
                       row's gate                                           command
rat_slice      109     Free list: a ring row's write enable stuck at 1      proved equivalent by the
                                                                            command
rat_top        12      History SRAM of ``u_slice0``: bit 2 of a new tag     survivor, no output changes
                       inverted at the write data                           (8.3)
rat_top        104     Free list of ``u_slice4``: the clock of one ring     survivor, no output changes
                       row runs at every edge                               (8.4)
rat_top        14      ``scan_en`` stuck at 0 at the ``SE`` pin of a ring   set aside by the command
                       row's gate in ``u_slice6``
rat_top        4       Checkpoint capture of ``u_slice4``: one bit of a     proved equivalent by the
                       snapshot's rank stuck at 0                           command
rat_top_eco    24      Free list of ``u_slice3`` (second revision's RTL):   survivor, open, no test aimed
                       ``place_low[9]`` stuck at 1 in the place             at it
                       convolution
=============  ======  ===================================================  ===============================

The slice caught 30 of 30 and 18 of 20 in both revisions, the top 29 of
30 and 19 of 20, and the ECO top 28 of 30 and 19 of 20, against bars of 26 and 14.
The ECO top's list is the top's with mutant 24 added.

8.1  Ring position written with its row
---------------------------------------

Outside a reset, a ring row is clocked only when a release lands in it. If
none lands on position 55, all that land in row 6 lie below it, so after the
push position 55 is less than eight places after the tail. The places from the tail to the
head never hold a free tag, and there are always at least 16 of them, one
for each map entry of the slice. A pop reads only free places, and a restore
returns only tags that the flushed groups popped, so the head stays at least
16 places past the tail and never reaches position 55 before a later release
lands on it and writes it. The value written there before is never read.

8.2  Bank of the second checkpoint
----------------------------------

The second checkpoint of a group exists only with the first, because the
first two branches in slot order take them, and its number is the first's
plus one, so the two fall in different banks. Where the mutated compare lets
the second checkpoint claim the first's bank, the first is valid there too
and takes precedence for slot and row, and the bank is written anyway. No
write of either bank changes.

8.3  New tag in the history row
-------------------------------

A history row holds the valid bit, entry, prior tag and new tag of each slot.
The walk keeps the valid bit, entry and prior tag of the row it reads and
drops the new tag, so a changed new-tag bit in the SRAM reaches no output.
The command sets aside by rule a mutant that reaches only reads that no
output uses, but at the top level it left this one a survivor.

8.4  Ring row clock
-------------------

Each ring row of eight entries is clocked through its own gate, enabled by
``row_write[r] | reset``. ``row_write[r]`` has no other reader. An entry of
the row loads only when the reset sets it or when its own ``ring_write`` is
set, and otherwise keeps its value at a clock edge. A mutant that runs the
row's clock at more edges therefore changes the row only if some entry's
``ring_write`` can be set while ``row_write[r]`` is clear, and it cannot:

* A near write to row r needs the row to hold the tail and a release to
  land, and ``row_write[r]`` then has its first term set.
* A write to the next row needs a release placed at span position 8 or
  higher. ``place_end`` marks the position one past the last placed release,
  so it has a bit at position 9 or higher and ``spill_next`` is set, which
  sets the second term of the next row's ``row_write``.
* The write of span position 16 into the row after that sets
  ``place_end`` at position 17 and so ``spill_far``, the third term.

Under ``scan_en`` the gate is open in both designs. So no flop of the ring
takes another value, and no output can show the change. The same holds for
the top's mutant 104 (one slice's row clock) and for the second revision's
slice mutant 108 (``row_write[r]`` stuck at 1), because the late change
leaves the free list as it is. The base revision's slice-level run sets
that mutant aside by rule as equivalent, while the second revision's run
drew it and counted it as a survivor.

8.5  Clock-gate enables of the gated slice
------------------------------------------

A mutant that opens a clock gate of the SRAMs or of the slice's input
fields at more edges than the design does, up to an enable stuck at 1,
changes no output:

* An SRAM's gate is enabled by the macro's own access enable ``ce_in``.
  At an edge with ``ce_in`` low the macro neither reads nor writes and
  keeps its read data, so the extra edges do nothing.
* An input field register that loads at an edge where its valid is low
  takes a value that is read only under ``grp_valid_q`` or its
  ``rel_valid_q[i]``, and these are low in the cycle after such an edge.
  The field is read only after an edge with its valid high, where the gate
  is open in both designs and the same value is taken.

Such mutants, and a gate's scan enable tied low, are therefore left to the
power figures and to the scan shift simulation, which fails on a gate that
stays shut in shift. A mutant that shuts a gate where the design opens it
loses a field or an access and is caught by the bench.

9  Project checks on bad inputs
===============================

Every check that the project writes is run on a bad input by ``make
check-cases``, which CI runs. The case script (``tests/cases/cases.py``)
makes each input under ``build/cases/``, either as a small edit of a built
layout, netlist, view or chain record as it stands, or as a small file
written from scratch, runs the check on it and requires both its exit code
and its verdict line. No layout stage is started, and the whole run takes
about 40 s on one core. The floorplan and utilization checks read an edited
copy of the placed DEF in place of the database. The scan shift script
holds the top's chain record to the chains traced in the netlist before it
starts the simulator, so that case ends there; its other case runs the
simulator on the slice.

The cases and the answers that the checks gave on the working build are
listed in the following table. Each check exits with 1 on its bad input,
and the ECO check passes the base slice's final DEF against itself with 0.

.. list-table::
   :header-rows: 1
   :widths: 16 32 52

   * - Check
     - Bad input
     - Answer
   * - ECO cells and moves
     - the base slice's final DEF as its own ECO
     - ``eco_moves: PASS``
   * - ECO cells and moves
     - one logic cell moved 20 um east
     - ``eco_moves: FAIL 1 move over 10 um (_21775_ 20.000 um)``
   * - ECO cells and moves
     - 200 RVT cells swapped to their LVT twin
     - ``eco_moves: FAIL 200 cells changed, more than 150``
   * - ECO cells and moves
     - the first place written with a bracket
     - ``eco_moves: FAIL build/cases/eco_moves/garbled/garbled.def:425:
       cannot read the place of component FILLER_0_1002``
   * - ECO cells and moves
     - the DEF cut short at ``END NETS``
     - ``eco_moves: FAIL build/cases/eco_moves/cut/cut.def:833231: NETS
       section not ended``
   * - ECO cells and moves
     - one supply wire twice as wide
     - ``eco_moves: FAIL the grid differs from the base's``
   * - ECO cells and moves
     - no ECO DEF
     - ``eco_moves: FAIL cannot open build/cases/eco_moves/missing/none.def:
       No such file or directory``
   * - Scan chain record
     - the top's record with the flop at chain 34, position 167 renamed
     - ``scan_sim: record chain 34: 1011 flops, netlist 1011, first differs
       at position 167``
   * - Scan shift simulation
     - the slice's final netlist with its first SRAM clock gate on a cell
       that has no model (design review, finding 39)
     - ``scan_sim: FAIL: simulator exit 1, see
       build/cases/scan_sim/unmodelled/run/scan_sim.log``, whose simulator
       names ``ICGx4_ASAP7_75t_NOMODEL`` as no module
   * - Slice model accuracy
     - one endpoint's model slack 3 ps above flat
     - ``view_accuracy: u_merge.data_q[457]$_SDFF_PP0_/D: model 15.4 ps is
       optimistic against flat 12.4 ps``
   * - Slice model accuracy
     - one endpoint's model slack 9.5 ps below flat
     - ``view_accuracy: u_merge.data_q[198]$_SDFF_PP0_/D: model 31.7 ps, flat
       41.2 ps, 9.5 ps pessimistic``
   * - Slice model accuracy
     - one endpoint's model slack not a number (``nan``)
     - ``view_accuracy: FAIL, build/cases/view_accuracy/unread/model.tsv: no
       slack for u_merge.data_q[198]$_SDFF_PP0_/D (nan)``
   * - Slices' power entry at the top
     - a slice run that gives 2% more than the entry
     - ``slice_power: FAIL, the entry is 1.96% off``
   * - Feed points
     - the top's final DEF with its westmost VDD strap on M7 moved 0.54 um
       east, compared with the sign-off table as in CI
     - ``build/cases/feed_points/moved/feed_points.toml
       signoff/rat_top.power.toml differ: byte 239, line 7``
   * - Feed points
     - the slice's final DEF, which has no M7
     - ``feed_points: no M7 straps for VDD, VSS``
   * - SLVT share
     - the slice's final netlist with RVT cells swapped to SLVT up to 33%
     - ``slvt slice  FAIL   33.0% SLVT of 25,589 cells (RVT 11,013, LVT
       6,131, SLVT 8,445), limit 32%, ...``
   * - Idle power
     - power figures of both windows in which the block idles at 23.8% of
       full load
     - ``idle power whole (top and 8 slices): full 96.000 mW, idle 22.800
       mW, idle/full 23.8% against 15%; FAIL``
   * - Utilization and channels
     - the placed top with ``u_slice1`` 4.32 um further south
     - ``util channels     FAIL  6 channels between slices of 10.800, 2.160,
       6.480 um, limit 10.0 um``
   * - Slice floorplan
     - the placed slice with the history SRAM turned from FN to N
     - ``check macros         FAIL  6 checkpoint SRAMs, 1 history SRAM, the
       history SRAM is R0, channel 6.88 um``
   * - Top floorplan
     - the placed top with ``u_slice4`` turned from FN to N
     - ``check slices         FAIL  8 instances of rat_slice, ..., u_slice4
       is R0``, then ``check: 1 failed``
   * - Hand-off manifest
     - a revision folder that lacks a listed netlist and holds an old GDS
     - ``handoff_manifest: base FAILED, 2 faults``
   * - Liberty arcs
     - the slice's slow view with the timing groups of ``free_count[8]``
       taken out
     - ``liberty_arcs:   no arc: free_count[8]``
   * - Drop attribution
     - a feed point 1 um off the only M7 strap's foot
     - ``ir_split: no feed point of VDD from
       build/cases/ir_split/feed/power.toml is a node of the analysis``
   * - Drop attribution
     - segment currents ten times those of the analysis' own drop
     - ``ir_split: FAIL, traced 32.67 mV is 900.0% from the analysis' 3.27
       mV, more than 5%``
   * - SRAM clock lead
     - the routed slice's DEF with the hub of the checkpoint SRAMs' clock
       gates moved 60 um east (clock-gated slice of release 1.1)
     - ``clock_lead: slow, u_ckpt_store.u_bank0_ram0.u_sram/clk 61.7 ps
       ahead of the mean FAIL, outside 25 to 50 ps``
   * - Slice straps at the top
     - the top's final DEF with the slices' M6 straps placed for a slice
       2.16 um taller
     - ``strap_check: FAIL, 512 of 768 points farther than 0.6 um from a V5
       of their net``

The first run of these cases found two checks that passed a bad input.
The accuracy script compared each endpoint's slacks by two inequalities,
which a slack that is not a number makes both false, and the drop
attribution printed its traced drop beside the analysis' own without
judging the gap. Both now fail: the accuracy script on any slack that is
not a finite number, and the attribution when the traced drop lies more
than 5% from the analysis' (it reads 2.0% on the top of R16). The case
script can mark a case open, so that it prints OPEN and does not fail the
run, and no case is marked so.
