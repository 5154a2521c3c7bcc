.. ============================================================================
.. design_review.rst  Faults found in the plan and their fixes
.. ============================================================================

==============================
Hollandite-RAT design review
==============================

1  Review of the plan
=====================

The plan was reviewed against the requirements before any design work.
Every finding was shown with a failing case, and the plan was fixed. The
table below keeps the result. The fixes are part of the specification and
the interface specification. A test or run marked planned has not been made
yet.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - 1
     - A group writes a register of one slice in every slot, and its branch
       at slot 3 holds checkpoint K. A flush at slot 1 loads K (head H + 3)
       and then walks slots 1 to 9, so the head steps back to H - 6 instead
       of H + 1 and seven live tags return to the free list.
     - serious
     - The walked slots form a window, bounded above by the checkpoint's
       slot in its own group and below by the stop compare in the flushing
       group.
     - +test=review_walk, which passes on the RTL (runs record R07)
   * - 2
     - A group in D1 when the flush arrives has taken a group number and a
       checkpoint and is then dropped. The choice can pick its unwritten
       checkpoint, or the walk can start at its unwritten history row.
     - serious
     - D1's allocations are rolled back before the choice, and only launched
       groups are considered.
     - +test=review_flush, which passes on the RTL (runs record R07)
   * - 3
     - A third branch in a group, or a branch that meets an empty ring, gets
       no checkpoint, so its flush walks instead of restoring in one read.
     - serious
     - Decode sends at most two branches a group and is held off while fewer
       than two checkpoints are free. A group with more sets BRANCH_ERR and
       still restores correctly by walking.
     - +test=review_ckpt, which passes on the RTL (runs record R07)
   * - 4
     - Slot 1 writes r3 (p40 to p50) and slot 6 writes r3 (p50 to p51). A
       flush at slot 4 walks slots 4 to 9 and finds no flagged write of r3,
       so r3 keeps p51 while p51 is freed.
     - serious
     - First writes are found inside the window at walk time, and the
       history row holds no flag.
     - +test=review_walk, which passes on the RTL (runs record R07)
   * - 5
     - ``dec_ready`` is registered, so decode transfers still complete one
       and two edges after a flush is accepted, and those wrong-path groups
       reach dispatch after the restore.
     - serious
     - The flush clears D0 and D1 when it reaches the north and holds
       ``dec_ready`` low until the restore ends. Such transfers are
       discarded (interface specification, section 5.1).
     - +test=review_flush, which passes on the RTL (runs record R07)
   * - 6
     - Clock-gate enables reset to 0, so a synchronous reset never reaches
       the map and free list behind a closed gate.
     - serious
     - Every clock-gate enable includes the reset of its domain.
     - +test=review_reset, which passes on the RTL (runs record R07). The
       runs on netlists from random start states and the four-state reset
       simulation are planned.
   * - 7
     - A counter read during a core reset crosses into the held clk domain,
       gets no acknowledge and hangs the AHB bus.
     - serious
     - The core reset state is synchronized into hclk. While it is set, an
       access to a core-domain register ends with ERROR and a pending
       request is abandoned.
     - +test=review_reset, which passes on the RTL (runs record R07)
   * - 8
     - Credits, group numbers and free tags were checked in D1, so an
       accepted group could wait without bound and break the five-cycle
       latency.
     - serious
     - Every stall is decided in the registered ``dec_ready``, counting what
       the groups already accepted may still take.
     - +test=review_stall, which passes on the RTL (runs record R07)
   * - 9
     - The kit's model of the 32x46 SRAM ORs each write into a word that
       starts unknown, so restored tags come back unknown or mixed.
     - serious
     - The project writes a plain model of each macro.
     - +test=review_ckpt, with every checkpoint number reused at least
       twice, which passes on the RTL (runs record R07)
   * - 10
     - A 16 um spine has about 1,030 vertical tracks on M3, M5 and M7 for
       about 1,220 wires.
     - serious
     - The dependency compare moves to the south strip, and the spine grows
       to 20.3 um. The broadcast, release and restore buses run as repeater
       chains over the slice columns on M6 and M7, and the result bus merges
       row by row with its trunks on M6 and M7.
     - R05, the top's first global route with no overflow, with its
       congestion map; the routed top has no router violation (R10)
   * - 11
     - With 56% taken over the whole core less the macros, the region east
       of the history SRAM, where most cells land, ran at about 71%.
     - serious
     - Utilization is taken over the placeable area, the slice is sized
       from its synthesized area (83.808 x 99.36 um at 144), and the
       floorplan check also measures the density east of the history SRAM,
       with a limit of 68%.
     - R02 measured 65.5% east of the history SRAM, and the check passed
       again at 144 (R04) and on the final slice's placement at 66.0% (R12),
       with its density map (R13)
   * - 12
     - The slice's supply pins on M6 took the layer that the top needs over
       the slices, and the top's grid ran to M9, which a block inside a core
       does not own.
     - serious
     - The slice grid ends at M5 with its pins on the M5 straps. The top's
       grid is on M6 and M7 with its pins on the M7 straps, fed where the
       core's M8 straps cross them every 21.6 um (specification, section
       13).
     - sign-off ir at both levels: the slice drops 0.69% from its M5 pins
       (R12); the top, fed at 396 points a rail, drops 3.92% against
       2% (R11, R12), which is open
   * - 13
     - In the late change a keep flush on a checkpointed branch that writes
       no register walks from the next checkpoint, although the state after
       the branch equals its own checkpoint.
     - minor
     - No fix. The requirements define the change as the stop compare and
       the checkpoint choice, a destination bit per checkpoint would be 64
       flops unused in the base revision, and the restore limit still holds.
     - keep flushes on branches in the late change's testbench run, with the
       restore-time assertion (planned)
   * - 14
     - About 850 slice pins on a 90 um edge took 90% of the two-track slots
       on M4.
     - minor
     - The slice is 99.36 um tall and its pins use M2 and M4.
     - the pin placement check in CI, passed with 836 pins (R02) and 897
       pins (R04)
   * - 15
     - About 580 SRAM inputs a slice, each some 20 ps short of hold at the
       fast corner, would need about 1,100 hold buffers outside the cell
       budget.
     - minor
     - The SRAM clock pins are tapped about 30 ps ahead of the register
       leaves.
     - R09: the SRAM clock pins lead the registers by 22 to 32 ps, and the
       routed slice holds 871 hold cells (379 HB4, 357 HB1, 85 HB3, 42
       HB2, 8 BUFx2), most of them behind the input ports, whose budget
       counts from the mean clock arrival; fast-corner hold +6.4 ps (R12)

2  Second review
================

A second reading of the fixed plan worked further cases through its late
change, its flush rules, its levels and its resets. The cases that held are
below, lettered to keep them apart from the first review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - Case
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - A
     - A keep flush that records its slot limit as an ordinary flush does
       leaves the kept slot outside the limit. A later ordinary flush that
       walks back through the group skips that slot, so a live tag goes to
       the free list and another tag is lost.
     - serious
     - The slot limit is the number of surviving slots, the flushing slot
       for an ordinary flush and one more for a keep flush. This is a third
       change of the late change and counts against its cell limits.
     - the late change's testbench run, with a keep flush followed by an
       ordinary flush through the same group (planned)
   * - B
     - A flush at slot 0 leaves its group with no operation, and the plan
       did not say whether the ROB still retires it. A ROB that drops it
       names the wrong group at its next retire, which is ignored, so group
       numbers are never freed and decode stalls.
     - serious
     - The flushing group stays allocated even at slot 0, and the ROB
       retires it in order (interface specification, section 3.3).
     - +test=review_walk, which passes on the RTL (runs record R07)
   * - C
     - The keep bit had no path into the slices, where the late change needs
       it.
     - serious
     - The first revision carries the keep bit in the restore command to a
       registered input of every slice and keeps that register through
       synthesis.
     - the slice's port list, already in the interface specification
       (section 6.3), then the synthesis keep list and the late change's
       run (planned)
   * - D
     - The top's IR-drop analysis had no current for the slices, whose
       SRAMs alone draw 8 x 14 = 112 mW.
     - serious
     - The top's analysis must carry each slice's own power, its full-load
       standard-cell power plus 14 mW of SRAM current. The sign-off command
       takes a hardened block's power from the block's own sign-off run by
       default, and that run includes the slice's SRAM currents (41.76 mW a
       slice in R12, of which 37.57 mW is macro power). An explicit entry
       and a project check that fails when it is missing are not built.
     - sign-off ir at the top, which counts each slice with its own run's
       power (R11, R12)
   * - E
     - The first AHB write after a fabric reset completes its address phase
       while the synchronized reset still holds the slave, so it can be
       acknowledged and lost.
     - serious
     - The address-phase capture is not held by the synchronized reset, and
       the slave holds ``ahb_readyout`` low for a captured transfer until it
       leaves reset, then serves it (interface specification, section 2.2).
     - +test=review_reset, which passes on the RTL (runs record R07)
