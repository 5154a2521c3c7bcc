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
index order. A flush undoes every later operation in reverse program order.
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
     - Outputs low while in reset, ``dec_ready`` and ``rob_flush_ready`` high at the fourth edge after ``rst_n`` rises, group 0 with the reset map, inputs ignored during reset
     - 2.1
   * - Fabric reset
     - ``ahb_readyout`` high and OKAY while ``hresetn`` is low, transfers ignored, the first transfer after release served
     - 2.2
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
     - Retires held until the checkpoint ring is full, branch flushes that must not walk, every checkpoint number used at least three times, three-branch groups, BRANCH_ERR and its clear
     - 3, 9
   * - ``+test=review_stall``
     - Credits held, 64 groups in flight, one slice's free list run dry, then mixed stalls, with the latency check on throughout
     - 8
   * - ``+test=review_reset``
     - Core reset and fabric reset alone in mid-traffic, inputs driven at random during resets, a counter read during a core reset, a core reset between request and acknowledge, a core reset during a restore, the first access on each interface after each reset, including an AHB transfer in the first hclk cycle after ``hresetn`` rises
     - 6, 7, resets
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

4  Figures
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

5  Limits
=========

The restore-time check on ``dec_ready`` is made only when credits, group
numbers, checkpoints and tags are free with a margin for the block's own
accounting, and the liveness check only with a wider margin. Counter and
STATUS reads are judged within a window of a few edges unless traffic has
stopped. Flushes name valid operations only. Reads of STATUS_CLEAR are not
issued, since their result is not specified. The scan ports are held at zero
and ``scan_out`` is not checked. The keep flush is tested as an ordinary
flush, which is what this revision does. Both resets asserted together are
not tested.
