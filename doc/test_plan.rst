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
by ``+test`` and ``+seed``, so it repeats on any simulator and from any start
state. Nothing is judged until each reset has held for four edges of its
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
     - Flushes before a checkpointed branch in the same group and in an older one, repeated destinations cut between writes, a second and third flush into a cut group, a flush at slot 0 and the retire of the emptied group, a retire of a cut group in the cycle of a younger flush, a 40-group walk with STATUS read during it, walk-heavy traffic
     - 1, 4, and 13 as far as this revision goes (a keep flush acts as an ordinary flush)
   * - ``+test=review_flush``
     - Decode held valid through flushes, groups whose first slot is a branch, flushes on the group being presented
     - 2, 5
   * - ``+test=review_ckpt``
     - Retires held until the checkpoint ring is full, branch flushes that must not walk, every checkpoint number used at least three times, three-branch groups, BRANCH_ERR and its clear, a three-branch group accepted the edge before a flush (launched, so it sets BRANCH_ERR) and one accepted at the flush edge (discarded, so it does not), the oldest group retired at the edge after a flush on or before its own checkpoint, and a group cut once and then retired in the cycle of a second flush into it, on or before the checkpoint that the cut left, so that the retire frees the chosen checkpoint while the flush cuts the ring back to it
     - 3, 9
   * - ``+test=review_stall``
     - Credits held, retires held while groups are taken at one a cycle up to 64 in flight, one slice's free list run dry, mixed stalls, then ten-destination groups on each slice in turn so that bursts of releases cross the rows of every ring and return as pops, with the latency check on throughout
     - 8
   * - ``+test=review_reset``
     - Core reset and fabric reset alone in mid-traffic, inputs driven at random during resets, a counter read during a core reset, ID and CONTROL accesses during a core reset, a core reset between request and acknowledge, a core reset during a restore, the first access on each interface after each reset, including an AHB transfer in the first hclk cycle after ``hresetn`` rises
     - 6, 7, resets
   * - ``+test=reset_both``
     - Both resets asserted within one clk period of each other in mid-traffic with a core-domain read in flight, and ``hresetn`` asserted 12 clk cycles after ``rst_n``, released fabric first and core first, the first AHB transfer after ``hresetn`` rises and the first decode transfer after ``rst_n`` rises, a shift with random ``scan_in`` while both are held, then core pulses shorter than a clk period (between two edges and across one) with a fabric pulse shorter than an hclk period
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
with random ``scan_in`` while both resets are held, and checks that the
block then leaves reset as from power-up. While ``scan_en`` is high and for
two hclk edges after it, ``ahb_readyout`` and ``ahb_resp`` are not judged in
fabric reset, because in a stitched netlist they come from shifted flops.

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
stopped. Flushes name valid operations only. Reads of STATUS_CLEAR are not
issued, since their result is not specified. The keep flush is tested as an
ordinary flush, which is what this revision does.

The following weaknesses are open:

* The counters are not run up to their 32-bit wrap, which would take about
  4 x 10^9 events.
* Function with ``scan_en`` high outside a reset is neither specified nor
  tested, and the chains are not simulated until the scan shift simulation
  of the final netlists exists.
* The four-state run covers the RTL only. The netlists are run from random
  two-state starts by the sign-off command.
* ``+test=reset_both`` has run on the RTL only so far. Its shift while both
  resets are held has not yet met a stitched netlist.
