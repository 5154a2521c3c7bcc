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
     - keep flushes on branches in ``+test=keep_flush`` of the second
       revision, with the restore-time assertion (function checks of
       ``signoff/rat_slice_eco.toml`` and ``signoff/rat_top_eco.toml``)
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
     - ``+test=keep_flush`` of the second revision, with a keep flush at
       group 5 slot 4 followed by an ordinary flush at group 3 slot 0, which
       fails with the base revision's slot limit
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
     - the slice's port list (interface specification, section 6.3), the
       synthesis keep list, and ``+test=keep_flush`` of the second revision,
       whose walk reads the registered bit
   * - D
     - The top's IR-drop analysis had no current for the slices, whose
       SRAMs alone draw 8 x 14 = 112 mW.
     - serious
     - The top's analysis must carry each slice's own power, its full-load
       standard-cell power plus 14 mW of SRAM current. The sign-off command
       takes a hardened block's power from the block's own sign-off run by
       default, and that run includes the slice's SRAM currents (41.76 mW a
       slice in R12, of which 37.57 mW is macro power). Closed in R15: the
       top's configuration now names the slice's power explicitly
       (``macro_mw.rat_slice``), the top's analysis loads each of the eight
       slices with it (41.76 mW each in R15), and ``make
       slice-power-entry`` fails when the entry is missing or differs from
       the slice's own run by more than 0.5%. Without a slice figure the
       analysis loads the slices with nothing and reads 1.19% at a cell of
       the north strip instead of 3.92% at a slice (R15).
     - sign-off ir at the top with the explicit entry (R15), and the
       entry's check
   * - E
     - The first AHB write after a fabric reset completes its address phase
       while the synchronized reset still holds the slave, so it can be
       acknowledged and lost.
     - serious
     - The address-phase capture is not held by the synchronized reset, and
       the slave holds ``ahb_readyout`` low for a captured transfer until it
       leaves reset, then serves it (interface specification, section 2.2).
     - +test=review_reset, which passes on the RTL (runs record R07)

3  Review of three changes after sign-off
=========================================

Three changes made after the sign-off of R12 were reviewed apart from their
making, each by working failing cases: the clock gates in front of the SRAMs (commits
``2530ca7`` and ``ef57dec``), the slice grid on M6 at the top (the change to
``flow/top/pdn.tcl`` and ``flow/top/settings.tcl``, not yet landed) and the
split of the slice's output ports from the loads inside the slice (commit
``db5546b``). The findings are numbered on from the first review. The fourth
column gives what each finding asks of the design or the plan.

Outcome: the SRAM clock gates were reverted (commit ``34aaad1``), because
the gated slice's clock tree came 11 ps later and the top missed setup by
20.7 ps at sign-off (R15), so findings 16 to 20 apply only if the gates
return. Finding 21 was answered by rebuilding the top from its grid stage
and taking sign-off's drop, timing and DRC on that layout (R15). Findings 22
and 25 were closed in release 1.0.1 (commits ``932e1f0`` and ``6a602da``).

The cases were worked on three sources. The RTL was run in the simulator,
with the slice from before the gates and the gated slice side by side on the
same random inputs. Timing was read on the routed slice of the gated build
with the flow's own extraction and no OCV. The grid was measured on the
regridded copy of the routed top that gave the drop figures. Sign-off was
not run on any of the three changes, and no layout was rebuilt. The gated
netlist was not proved equivalent again, the scan shift simulation was not
repeated on it, and the slice's drop with the gates was not measured. Every
figure that involves an SRAM rests on its typical-only view and is an
estimate.

3.1  SRAM clock gates
---------------------

Each checkpoint and history SRAM is clocked through ``rat_clock_gate``,
enabled by its own access enable. In the layout the gate is an ``ICGx4``
placed at the SRAM's clock pin and fed by a tap buffer ahead of the register
tree. The cases worked on this change are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix asked, or reason for none
     - Covered by
   * - 16
     - On the routed slice the SRAM clock pins lead the register mean by
       44.6 to 54.5 ps at the slow corner and by 27.2 to 36.4 ps at the fast
       corner, against 25 to 40 ps with no corner named (specification,
       section 17). All seven tap buffers hang on ``clknet_leaf_0_clk``, the
       net that feeds the whole register tree, with wires of up to about
       100 um to the banks on the west edge. When they were hung the
       register mean moved from 245.5 ps to 260.1 ps, which the tap search
       does not see, because it takes its target from the mean before. The
       SRAM branch is mostly wire, so its lead shrinks at the fast corner,
       where hold is decided. Hold still holds there: +22.7 ps at the
       history SRAM's inputs and +29.8 ps at the checkpoint SRAMs'. No
       project script measures the lead.
     - minor
     - State the lead at the fast corner for hold and bound it at the slow
       corner for setup. Measure both on the routed slice in a project
       script, as section 17 says. Time the mean again after the taps are
       hung, or hang them on nets below the root.
     - planned
   * - 17
     - The enable path into each gate is timed as a clock gating check, but
       it is not in the budget of section 4.2. The ``ICGx4`` setup is 79 to
       90 ps at the slow corner, and the gate's clock pin (121 to 131 ps)
       is about 150 ps ahead of the registers that launch the enable
       (274 ps). The worst case is ``u_ckpt_capture.cap_valid[1]`` into the
       gate of ``u_bank1_ram2``, at +60.2 ps. The history gate has
       +148.9 ps and the bank 0 gates +109.5 ps. An OCV of 5% on the
       789 ps arrival alone would take about 40 ps of the worst slack. The
       figures in the commits are the flow's own, and runs/ holds no
       sign-off of a slice with the gates.
     - minor
     - Add the gate enable to section 4.2, launched at the register mean
       and captured at the gate's clock pin with about 90 ps of setup.
       Take its sign-off slack on the gated slice before the drop figure
       of the change is relied on.
     - sign-off of the gated slice (planned)
   * - 18
     - The specification no longer matches the design. Section 3 says that
       every clock-gate enable includes the reset of its domain, which the
       seven SRAM gates do not. That is harmless, because an SRAM holds no
       reset state, and the enables come from flops that reset to 0, so the
       SRAM clocks stop during reset. Section 14 names ``ICGx1`` for every
       gate, sections 4.2, 8 and 11 give a lead of 30 ps, and section 12
       does not say that the SRAM clocks are gated. The test plan is still
       right: ``scan_en`` only opens clock gates, and the netlist runs take
       the kit's model of ``ICGx4``, which the simulator runs correctly
       with and without timing checks (four gated edges for four enabled
       cycles).
     - minor
     - Update sections 3, 4.2, 8, 11, 12 and 14 with the gates, their cell
       and the measured lead.
     - review of the specification
   * - 19
     - No finding on function. The ungated and the gated slice were run side
       by side on the same random inputs at every port, and the outputs and
       the read data of both memories were compared at every cycle: 20,000
       cycles with seed 1 and 300,000 with each of seeds 2 to 4, with no
       mismatch. The inputs wrote and read one bank in the same cycle in
       3.7% of cycles, read one bank while a capture wrote the other in
       2.1%, wrote and read the history SRAM together in 18%, held
       ``scan_en`` high in bursts of 4 to 33 cycles (16% of cycles),
       applied resets of 1 to 6 cycles in mid-traffic and started from
       unknown values under reset. The gated SRAM saw 40% of the clock
       edges. A copy whose gate is enabled by the write alone differed in
       19,621 of 20,000 cycles, so the comparison does see a wrong enable.
     - none
     - The enable is the SRAM's own ``ce_in``, and an edge with ``ce_in``
       low does nothing, so the SRAM sees the same accesses. Read data is
       held between accesses either way. A capture whose enable rises after
       edge N writes at edge N + 1 in both designs. An unknown latch at
       power-up lasts until reset and reaches only an SRAM that is never
       read before it is written. In shift the gate is open and the SRAM is
       accessed at every shift edge, as before.
     - the top's testbench (15 of 15) and the four-state run on the gated
       RTL
   * - 20
     - No finding on glitches or hold. The latch of the gate takes the
       enable while the clock is low, so a glitch on the enable never
       reaches the SRAM clock while the gating check is met, and that check
       is timed (finding 17). Hold at the gate's enable is +190.2 ps at the
       fast corner. From the SRAM outputs, hold is +95.6 ps (history) and
       +169.9 ps (checkpoint), and setup into the map is +355.6 ps.
     - none
     - The larger lead only costs setup into the SRAMs, where the history
       SRAM's worst input still has +244.8 ps.
     - the slice's routed timing (flow's extraction)

3.2  Slice grid at the top
--------------------------

Each slice gets M6 straps from a grid of its own, a VSS and VDD pair every
9.8576 um from 0.2 um above its lower edge, in place of the core grid's M6
straps over it. The drop analysis takes a slice's current in at 0.012,
49.68 and 99.348 um up each of its M5 supply pins, and a strap of each net
must lie within 0.6 um of those three points. On a regridded copy of the
routed top the drop is 1.65% on VDD and 1.67% on VSS, against 3.92% in R12.
The cases worked on this change are given below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix asked, or reason for none
     - Covered by
   * - 21
     - The drop figures come from a copy in which the new straps lie over
       the old signal routing. In that copy 2,088 signal wires on M6 overlap
       a slice strap and 852 more are closer than the 0.072 um that the
       deck asks beside a wide wire, on 1,524 nets in all. The old routing
       was made around the core's straps at 10.8 um, which are not where
       the new straps stand. The copy is therefore not a layout, and its
       timing, DRC and routing are unknown.
     - serious
     - Rebuild the top from the grid stage through routing with the slice
       grid, and take the drop, timing and DRC on that layout before the
       pending drop entry is closed.
     - planned
   * - 22
     - The offset and pitch are typed in for a slice 99.36 um tall. On all
       eight slices the farthest V5 of its own net from a pin end is
       0.572 um (VDD, lower end) and 0.568 um (VSS, upper end), and at most
       0.194 um elsewhere. That passes with only 28 nm in hand. The east
       column passes too, because FN mirrors the slice in x and leaves the
       heights of the pin ends as they are. If the slice grew by one period
       of 2.16 um, the upper ends would be 2.7 um (VSS) and 2.3 um (VDD)
       from their straps, and nothing in the flow would report it. The
       specification (sections 10.3 and 13) still gives M6 straps at
       10.8 um joined to the slices' pins.
     - minor
     - Derive the offset and pitch in ``flow/top/pdn.tcl`` from the slice
       view's supply pins, and have the floorplan check in CI fail when a
       pin end lies more than 0.6 um from a V5 of its net. State the slice
       grid and the 0.6 um rule, with its reason, in sections 10.3 and 13.
       Closed by commit ``932e1f0``: the grid stage takes the pins' span
       from the slice's abstract and writes the same grid, and
       ``scripts/strap_check.py`` holds all 768 points of the final layout
       to 0.6 um.
     - ``make strap-check`` in CI and ``make signoff`` (worst 0.572 um),
       and its case in ``make check-cases``, which fails on straps placed
       for a slice 2.16 um taller
   * - 23
     - No finding on spacing or vias. No two supply shapes of different
       nets on M6 are closer than 0.072 um. The slice straps stay inside the
       slice outline (VSS from 0.056 um above its lower edge, VDD up to
       99.308 um), and the core's straps keep the halo of 1 um. Every V5 on
       the slice pins is ``via5_6_120_288_1_2_58_322``, whose 24 x 288 nm
       cuts are as long as the 0.288 um strap is wide, and the grid step
       removed none of the 3,598. A trial with the upper VSS strap at
       99.064 um had lost the V5 cuts of that strap.
     - none
     - The straps keep the core's width of 0.288 um and span every supply
       pin of the slice in both orientations.
     - the grid step's log and connectivity check on the copy
   * - 24
     - No finding on M6 tracks. At x = 40 um over slice 2 the supply takes
       144 of the 1,553 M6 tracks, against 120 with the core's straps. The
       routed top uses at most 550 M6 tracks over one slice row, sampled at
       x = 10, 40 and 70 um in the west column and 120, 150 and 180 um in
       the east. The M7 straps, and so the buses' M7 tracks, do not change.
     - none
     - The 24 tracks lost leave ample room, although the top must still be
       routed again (finding 21).
     - the re-routed top (planned)

3.3  Output split in the slice
------------------------------

The slice's final stage moves the loads inside the slice off each output
port's net onto a ``BUFx2`` fed from the port buffer's input, so that the
port buffer drives the port's wire alone. In the gated build 163 ports were
split. Their moved loads are 138 write data pins of the history SRAM, 21
inverters and, on the four ``scan_out`` ports, the functional gates behind
the last flop of each chain. R14 names the checkpoint SRAM's data inputs,
but the loads are the history SRAM's. The cases worked on this change are
given below.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix asked, or reason for none
     - Covered by
   * - 25
     - The stage's ``routed`` timing line is now read on a layout with open
       nets. After the 424 port buffers and the 163 splits, extraction warns
       that nets are open (RCX-0570) or touch the metal of another net
       (RCX-0572), with 100 of each printed, because the port nets keep
       their old wire to the moved pins until the repair routes again. The
       line ``routed: setup WNS 14.1 ps, hold WNS 1.8 ps`` therefore
       describes no layout. The figures after the repair (+6.4 ps and
       +5.2 ps) and the final extraction, after a route with no violation,
       do.
     - minor
     - Quote only the repaired and final figures in runs/, or remove the
       wires of the changed nets and route them before that report. Closed
       by commit ``6a602da``: the final stage of each level prints no
       timing before the repair has routed the port nets again, and reports
       the repaired and final figures only. The layouts stay the same bytes.
     - the final stages' logs (R20)
   * - 26
     - No finding on a port without a port buffer. The port buffers are
       added first, on every output that no buffer drives, and the skip
       list holds inputs only, so every split port has a buffer as its
       driver. If an output were ever skipped, the split stops the stage
       with an error instead of splitting at a flop. A port with no load
       inside the slice is left alone.
     - none
     - The error is the right outcome for that case.
     - the slice's final stage
   * - 27
     - No finding on scan. No SI pin is among the moved loads. The four
       ``scan_out`` ports were split, and their moved loads are functional
       gates (``XOR2x2``, ``BUFx2``, ``INVx1``), so each chain still ends at
       its port through the port buffer. A chain that ran through a port
       net would gain a buffer on that link, which was not exercised.
     - none
     - Scan order and the chain ends are unchanged.
     - the scan shift simulation of the next slice build (not repeated
       here)
   * - 28
     - No finding on hold at the moved loads. The split buffer stands beside
       the port buffer at the spine edge, so the history SRAM's data pins
       are now reached through a ``BUFx2`` and the wire back across the
       slice. The worst hold at any history SRAM input is +22.7 ps at the
       fast corner, setup there is +244.8 ps, and the final electrical
       report lists no violation.
     - none
     - The added buffer delay only helps hold at these pins.
     - the slice's routed timing (flow's extraction)
   * - 29
     - No finding on the timing view. In the gated build's slow view
       ``res_dst_tag[0]`` has a pin capacitance of 3.52 fF, the wire from
       the port buffer to the pin (8.4 fF in R14's build). Whether the top
       adds this capacitance to the load already counted in the output arc
       was not checked.
     - none
     - R14 found the view 2.9 to 7.7 ps more pessimistic than flat timing
       on every endpoint into the merge, so any double count is on the safe
       side.
     - make view-accuracy (R14)

4  Review of the late change as an ECO
======================================

The late change (``eco/rtl.patch``, ``eco/tb.patch``) and its ECO stages
(``eco/slice.tcl``, ``eco/top.tcl``) were reviewed apart from their making,
on the ECO layouts of commit ``bd5a657`` and their netlists, with the
slice's whole sign-off run of R17 and the top's frozen and equivalence
checks. The window compare of the slice's ECO netlist was compared with
the patched RTL in all 1,024 cases of slot, keep, limit and stop, and the
top's bound flops in all 32 cases of slot and keep, with no mismatch. The
gate-level runs of ``+test=keep_flush``, the scan shift and ``reset_both``
passed on the ECO netlists, and ``+test=keep_flush`` failed on four mutants
of the patched RTL (stop compare, slot limit and checkpoint choice left as
in the base revision, and the bound sent to the slices in place of the raw
slot). The top's DRC, LVS and drop were not part of the review. The
findings are numbered on from the third review.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix asked, or reason for none
     - Covered by
   * - 30
     - The specification put the slice's 68 spare gates along the history
       SRAM's east face (x = 46.2 um), "where the walk's stop compare
       sits". The compare (``_40630_`` to ``_40647_``) was placed at x = 74.7
       to 77.0 um by the pin edge, 27 to 70 um from the spares, and an ECO
       on the nearest spares missed the period by 96.8 ps (R17). The
       section also promised spare cells at the top, which has none.
     - minor
     - The ECO uses new cells beside the compare. Section 15 now says where
       the spares and the compare lie. ``flow/slice/settings.tcl`` keeps
       its comment, because the frozen design's scripts stay as they are.
     - R17
   * - 31
     - The plan described the top's change as about 8 cells. The ECO added
       16 (four carries at the port buffers, four sums, four flops and four
       column inverters) and removed 2 slew buffers that drove only the
       column heads. Finding 38 later added 11 hold buffers, and the fix of
       finding 34 keeps the 2 slew buffers.
     - minor
     - Section 15.2 lists the cells of both levels.
     - ``make eco-moves-top``
   * - 32
     - The four new nets to the restore command's column heads carried no
       layer rule, and were routed 106 to 109 um on M4 through the south
       strip, where the base's column nets run on M5 to M7 by the column
       script's rule. Timing was met (setup +94 ps, hold +178.6 ps).
     - minor
     - Fixed: the ECO gives those nets the column's layers (commit
       ``0b405b9``), and they now run on M5 to M7 but for their pin
       access.
     - R17
   * - 33
     - The ``[frozen]`` tables keep ports, pins, pin order, outline, clock
       tree and placement, but nothing held the grid. The supply nets of
       the base and ECO layouts are the same today.
     - minor
     - Fixed: ``scripts/eco_moves.py`` fails when the SPECIALNETS of the
       ECO layout differ from the base's, and its case shows it failing on
       one supply wire of another width.
     - ``make check-cases CASES=eco_moves``
   * - 34
     - The top's ``[frozen]`` table names the two removed slew buffers
       (``load_slew22393``, ``load_slew22394``), whose names come from the
       base's repair. A rebuilt base with other names fails the frozen
       check twice, loudly, until the names are edited.
     - note
     - Closed by commit ``344d2b0``: the ECO re-points the input of each
       buffer that drives only column repeaters, so that no buffer is left
       idle, and stops with an error if one would be. It removes no cell, and
       the exceptions hold only the flush bound flops, whose names come from
       the late change's RTL.
     - the frozen check of ``rat_top_eco`` (R20)
   * - 35
     - The slice ECO moved every load of ``flush_slot_q``'s QN but the scan
       input onto the stop slot. A hold buffer there, which a rebuilt base
       could place on the scan hop, would have been moved too, and only the
       scan simulation would have failed.
     - minor
     - Fixed: the slice ECO stops with an error when a buffer hangs on
       that QN.
     - the slice's ECO stage
   * - 36
     - The scan check compared only the flop count of each chain with the
       top's chain record. A record with four renamed flops still passed.
     - minor
     - Fixed: the check compares the flops and their order, and fails on
       a record with one flop renamed.
     - ``make scan-sim-top`` and its ECO twin
   * - 37
     - The four-state check's ROB model set a flushed group's slot limit to
       the flush slot for every flush, so in the ECO revision it never
       released a kept operation's prior tag. The run passed anyway.
     - minor
     - Fixed: the ECO's bench patch gives that model the limit slot + keep.
     - ``make xcheck-eco``
   * - 38
     - Found after the review, by flat timing in R18: the ECO's detailed
       route gave 8 clock nets near its edits other wires, and 78 of the
       top's endpoints lost 0.5 to 2.1 ps of fast-corner hold. Flat timing
       of the ECO revision read -0.2 ps into ``u_release.tag_q[33]``.
     - minor
     - Fixed after release 1.0: the top's ECO gives each endpoint that it
       lowered by more than 0.5 ps to under the 10 ps margin a buffer (11
       buffers, 27 cells in all).
     - ``make flat-timing-eco`` (R19)

5  Review of the clock gates of release 1.1
===========================================

The change on the branch ``power-gating`` (commits ``564ad3e``, ``ce198c3``
and ``aa68b5d`` on the release 1.0.1 candidate ``7b0faae``) was reviewed
apart from its making. Each of the seven SRAMs of a slice is clocked through
``rat_clock_gate``, enabled by the SRAM's access enable. The group fields of
the slice's input register load through 16 gates enabled by ``grp_valid``,
and the release tags through five gates, each enabled by the two
``rel_valid`` bits of its pair. In the layout the SRAM gates become
``ICGx4_ASAP7_75t_SL`` at the SRAM clock pins, fed from the root buffer
through one ``BUFx4`` stage and a ``BUFx12`` hub. The result registers take
the LVT flavour in the final stage, and the layout holds the result ports to
an output delay of 650 ps in place of the constraints' 575 ps. The table
first gives how the change answers findings 16 to 20 and then numbers its
own findings on from 38.

The cases were worked on the RTL, the routed databases and the routed
netlist. The RTL of the change and of the base was run side by side on the
same random inputs, in the four-state simulator and in Verilator, and the
change's RTL alone in the project's testbench (in both simulators), in the
four-state reset run (seeds 1 to 3) and against its own routed netlist. The
routed databases of both builds were read with the layout tool at the slow,
fast and typical corners, on the flow's extraction, with the sign-off
constraints read after the extraction as sign-off reads them. The routed
netlist was proved equal to the change's RTL, its chains were traced and
shifted, and the slice's power was taken with the project's power script on
the workload's activity from the RTL, at the typical corner on the
placement's estimate of the parasitics. The scripts and the one stand-in
model were kept outside the repository.

Sign-off was not run on the change at either level, and no layout was
rebuilt. Flat timing across both levels, the drop analysis, the top's scan
simulation, coverage, the sign-off command's mutants, DRC and LVS were not
run. The slice's scan simulation ran only with a model of the SRAM gate cell
written for the review (finding 39). Every timing figure below comes from
the flow's extraction, which in the base differed from sign-off's by several
picoseconds either way (R18), and every figure that involves an SRAM rests
on its typical-only view.

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 34 20

   * - No.
     - Failing case
     - Severity
     - Fix asked, or reason for none
     - Covered by
   * - 16
     - Finding 16, the SRAM lead and its taps. The SRAM clocks now leave the
       root buffer on a branch of their own, one ``BUFx4`` stage beside the
       root and a hub whose 128.2 um net feeds the seven gates, so no net of
       the register tree carries them. At the slow corner the clock reaches
       the hub's input at 89.7 ps, the gates' clock pins at 143.2 to 154.3 ps
       and the SRAM clock pins at 193.6 to 209.7 ps, and at the fast corner at
       52.2 ps, 82.2 to 93.3 ps and 109.5 to 124.4 ps. The register mean is
       taken with the branch in place and reads 238.7 ps at the slow corner
       after routing (235.2 ps in the base). ``flow/slice/clock_lead.tcl``
       measures the lead at both corners. The SRAMs lead the mean by 29.0 to
       45.1 ps at the slow corner and by 13.0 to 27.9 ps at the fast corner
       (19.0 to 36.5 ps and 11.8 to 20.2 ps in the base).
     - minor
     - Answered in part. The branch and the script answer the taps and the
       missing measurement. The spread of the lead and its bounds remain open
       (findings 41 and 42).
     - the slice's routed timing at both corners
   * - 17
     - Finding 17, gate enables outside the budget. The SRAM gates' clock pins
       lead the register mean by 84.3 to 95.4 ps, and their enables have
       +160.9 ps or more of gating setup at the slow corner. The 21 new gates
       of the input register take their enables straight from ports (finding
       40). Section 4.2 of the specification still has no row for any gate
       enable, and no gated slice has been signed off.
     - serious
     - Not answered. The budget rows and the sign-off slack are still asked
       for, now above all for the enables from the ports.
     - sign-off of the gated slice (not run)
   * - 18
     - Finding 18, the specification. No document changed with the change.
     - minor
     - Not answered (finding 44).
     - review of the specification
   * - 19
     - Finding 19, function. The comparison was repeated on the change and
       extended to the input register's gates (finding 48).
     - none
     - Answered again. No mismatch, and a wrong enable shows.
     - the side-by-side runs
   * - 20
     - Finding 20, glitches and hold. Every new gate latches its enable while
       the clock is low. At the fast corner hold is +167.3 ps or more at the
       SRAM gates' enables, +23.1 ps or more into the SRAMs (+19.6 ps in the
       base) and +139.0 ps or more out of them. At the slow corner setup is
       +206.6 ps or more into the SRAMs and +265.1 ps or more out of them.
     - none
     - The finding stands for this change.
     - the slice's routed timing
   * - 39
     - The slice's scan shift simulation (``make scan-sim-slice``) stops
       before it simulates. The final netlist holds seven
       ``ICGx4_ASAP7_75t_SL``, which have no model, because the project models
       only ``ICGx1_ASAP7_75t_R`` and the flavour copies leave every ``ICG``
       cell out. The simulator reports seven instances of no module. ``make
       ci`` and ``make signoff`` run this target, and the top's run reads the
       same slice netlist. With a stand-in model of the same behaviour as the
       project's gate, the four chains of 680, 681, 681 and 681 flops return
       their patterns, ``+test=reset_both`` passes with the netlist in all
       eight slices, and a copy with ``SE`` of ``source_part[0]``'s gate tied
       low fails chain 0.
     - serious
     - Add a model of the SRAM gate cell beside the project's gate model, or
       derive it from that model, and give the scan check a case with a cell
       that has no model.
     - ``make scan-sim-slice`` and ``make scan-sim-top``
   * - 40
     - The new gates are not tapped late enough to lead their flops by their
       own delay alone. The tree builder put one clock buffer behind each of
       the 21 gates, so at the slow corner a gate's clock pin leads its own
       flops by 57.2 to 64.2 ps, of which 24.6 to 27.5 ps is the gate, and
       leads the register mean by 57.0 to 62.0 ps. The release pairs' enables
       pass a ``BUFx2`` port buffer and an ``OR2`` and keep only +5.7 to +10.6
       ps of gating setup (``rel_valid[0]`` into ``release_pair[0]``: 575 ps
       input delay, 69.5 ps of buffer and gate, 64.3 ps of setup). The group
       gates keep +18.0 to +27.8 ps, where the thinnest gate enable of the
       base slice kept +15.9 ps. This is the path that missed sign-off by 23.8
       ps in R11, and sign-off has not been run on it.
     - serious
     - Take sign-off's slack at these ``ENA`` pins before release. Give each
       release slot its own gate, which removes the ``OR2``, or keep the
       buffer from behind the gates so that their clock pins arrive later. Add
       the port-to-gate enable to section 4.2 with its parts: the input delay,
       the port logic, the gate's setup of about 64 ps, the uncertainty and
       the gate's lead on the mean.
     - sign-off of the gated slice (not run)
   * - 41
     - The hub does not stand among the SRAMs. The stage places it at the mean
       of the seven gates' positions, about (14.7, 56.4) um, which lies inside
       the history SRAM, and placement moved it to that SRAM's north edge at
       (15.2, 74.3) um. The bank 1 gates hang 50 to 62 um south of it on the
       same net. Their clock pins see 58.0 to 59.5 ps of slew at the typical
       corner, where sign-off allows an ASAP7 clock pin 60 ps, and 68.1 to
       69.3 ps at the slow corner. The other four gates see 37.1 to 41.0 ps.
       The bank 1 SRAMs lead the mean by 29.0 to 32.6 ps at the slow corner
       and by 13.0 to 15.4 ps at the fast corner, the others by 41.9 to 45.1
       ps and 24.6 to 27.9 ps.
     - serious
     - Drive each checkpoint bank from a stage of its own beside its gates, or
       place the hub at the nearest legal site to the checkpoint column, and
       report the slew at the gates' clock pins in the clock tree stage.
     - the slice's routed timing at the typical corner and sign-off's clock
       check (not run)
   * - 42
     - The lead check passes leads that the specification rejects. Sections 8,
       11 and 17 give 25 to 40 ps with no corner, while
       ``flow/slice/clock_lead.tcl`` bounds the lead to 15 to 60 ps at the
       slow corner and only prints it at the fast one. Four SRAMs lead by more
       than 40 ps at the slow corner, and all seven by less than 28 ps at the
       fast one, where hold into them still holds with +23.1 ps or more. The
       check runs in neither ``make ci`` nor ``make signoff``, and ``make
       check-cases`` holds no bad input for it.
     - minor
     - Derive a bound for each corner in the specification, the slow one from
       setup into the SRAMs and the fast one from their 50 ps hold, give the
       script those bounds, and run it in CI and sign-off with a case that
       fails.
     - ``make clock-lead-slice``
   * - 43
     - The slice's power entry for the top's drop analysis is no longer a
       full-load figure. Sign-off takes the slice's power over the whole
       workload run, whose full-load window is 834 ns and idle window 917 ns
       of 2,166 ns, and the gated SRAMs draw almost nothing while idle. The
       project's power script on the workload's activity gives the gated slice
       20.89 mW in the full-load window and 10.25 mW over the whole run (cells
       and SRAMs, typical corner, placement estimate), against 30.67 mW and
       27.33 mW in the base. In both revisions the entry lies about 14.5 mW
       above the whole-run figure, about the 14 mW of SRAM current that the
       configuration adds, so a gated slice draws about 35 mW at full load
       against its entry of 24.754 mW. At full load the gates save about a
       third of the slice's power, not the two fifths that the entries
       suggest. The idle share of the slice's standard cells falls from 20.9%
       to 7.2% in the same runs.
     - minor
     - Take the slice's entry from the full-load window, whose bounds the
       workload prints, or state in section 13 that the entry is the
       workload's mean and analyse the top's drop at full load as well. The
       drop held at 1.65% with 41.76 mW a slice (R16), so no limit is at risk.
     - ``make slice-power-entry`` and sign-off ir at the top (not run)
   * - 44
     - No document follows the change. Section 3 of the specification still
       says that every clock-gate enable includes the reset of its domain,
       which 28 new enables do not. Sections 4.2, 8, 11 and 17 give a lead of
       about 30 ps (25 to 40 ps) and no gate enable, section 12 does not say
       that the SRAM clocks are gated, section 13 asks for a full-load figure
       (finding 43), and section 14 names ``ICGx1_ASAP7_75t_R`` for every
       gate, where seven are ``ICGx4_ASAP7_75t_SL``. Section 12 matches the
       design again in gating the slice input registers by their valid bits,
       which had been untrue since R11. The test plan names none of the new
       gates in its scan and mutant sections, runs/ holds no record of the
       change, the open items of the repository overview still list the SRAM
       gates as reverted and a slice's idle share as 21.5%, and the
       integration notes give 41.76 mW a slice.
     - minor
     - Update sections 3, 4.2, 8, 11, 12, 13, 14 and 17 of the specification
       and sections 4 and 8 of the test plan, and record the change's runs
       before release.
     - review of the specification
   * - 45
     - Enables that are too wide, or that lose ``scan_en``, show at no output.
       Copies with a checkpoint or history SRAM gate held open, a source field
       gate held open, the release gates enabled by any release, or ``SE`` of
       a destination gate or of the history SRAM's gate tied low, each matched
       the base in every cycle of three seeds of 100,000 cycles and passed all
       eleven runs of the testbench. An open SRAM gate changes only the SRAMs'
       power, which nothing bounds, since the idle power check counts standard
       cells. An ``SE`` tied low shows only in the netlist's scan shift
       (finding 39).
     - minor
     - Check in the testbench that each SRAM's clock pulses only in cycles
       that access it, and list the new gates' mutants with their reasons in
       section 8 of the test plan.
     - the testbench, once the check is added
   * - 46
     - The layout does not meet its own result-port budget. With 650 ps of
       output delay the routed slice misses by 14.0 ps at ``res_src_tag[223]``
       (TNS 239.5 ps) at the slow corner, and the final stage reports its own
       miss and goes on. It also swaps result flops to LVT after the repair,
       which does not time them. Against the sign-off constraints the same
       port has +61.0 ps, and in the slow view the worst clock-to-output of
       the result and free-count ports fell from 387.1 ps (``free_count[1]``)
       to 363.9 ps and their mean by 13.9 ps (first entry of each table). All
       400 result flops are LVT, against 230 in the base. The whole slice
       keeps +1.6 ps of setup at the slow corner and +6.8 ps of hold at the
       fast corner (+2.9 ps and +6.7 ps in the base).
     - minor
     - Set the flow budget to what the layout closes, or have the final stage
       fail when it misses, and swap the flops before the repair's last round
       or time them again.
     - the slice's final stage and timing views
   * - 47
     - The top's better setup does not come from the slice. On the flow's
       extraction, with each build's slice views, the top's worst setup is
       +28.2 ps against +20.3 ps in the base, in both on ``rob_release_valid``
       into the top's own release gate. The slice-to-merge paths, which limit
       the top at sign-off, keep +38.1 ps against +41.3 ps in the base,
       although the slice's outputs come earlier. Hold at the fast corner is
       +10.2 ps against +6.0 ps.
     - minor
     - Take flat timing and the top's sign-off with the gated slice before the
       result path's margin is relied on.
     - ``make flat-timing`` and the top's sign-off (not run)
   * - 48
     - No finding on the readers of the gated fields. ``grp_number_q``,
       ``grp_op_valid_q``, ``grp_src_num_q``, ``grp_src_valid_q``,
       ``grp_dst_num_q``, ``grp_dst_valid_q`` and the three checkpoint fields
       act on the outputs, the map, the free list and the SRAMs only under
       ``grp_valid_q``, through ``owned_src``, ``owned_dst`` and
       ``bank_take``, which include it, or through the history row, which is
       written only under ``row_write``, the registered ``grp_valid_q``. The
       history-row and capture registers also load the held fields while reset
       opens their gates, but those values reach an SRAM only under
       ``row_write`` and ``cap_valid``, which reset clears. ``rel_tag_q[i]``
       is read only where ``rel_valid_q[i]`` lands a push. In 63% of cycles
       some held group field differed between the two designs, and in no cycle
       did a field differ while ``grp_valid_q`` was set, nor a tag while its
       ``rel_valid_q`` was.
     - none
     - Each field loads at every edge that its valid marks.
     - the side-by-side runs
   * - 49
     - No finding on function. The ungated and gated slices ran side by side
       on random inputs at every port, and their outputs and the read data of
       all seven SRAMs were compared at every cycle. Runs of 1,000,000 cycles
       with each of seeds 1 to 4 in the four-state simulator and seeds 5 and 6
       in Verilator showed no mismatch. With seed 1, ``grp_valid`` was set in
       27% of cycles, 2,294 groups came after 50 or more idle cycles, each
       release pair was released by its even slot alone, its odd slot alone
       and both at least 74,831 times each, 126,449 cycles released exactly
       one slot, 694 resets of 1 to 6 cycles fell in mid-traffic, and
       ``scan_en`` was high in bursts of 4 to 33 cycles in 13.6% of cycles.
       The history SRAM saw 39.3% of the edges. Ten wrong enables differed in
       every seed and failed ten or eleven of the testbench's eleven runs: an
       SRAM gate enabled by the write alone or by the read alone, a release
       gate on slots 2p and 2p + 2, on its even slot alone or on
       ``rel_valid_q``, the control gate on ``grp_valid_q``, the checkpoint
       gate only with a checkpoint, a source gate on its first source's valid
       and a destination gate on its first slot's ``grp_op_valid``. A
       destination gate enabled by any valid operation of its three slots left
       every output equal and changed only the history SRAM's read data.
     - none
     - The testbench passes its eleven runs in both simulators, the four-state
       reset run passes with seeds 1 to 3, and the routed netlist matched the
       RTL in every known bit over two seeds of 20,000 cycles with ``scan_en``
       low, with as many cycles of unknown bits as the base's netlist shows
       against its RTL. The routed netlist was proved equal to the change's
       RTL. Against the base's RTL the proof fails at the SRAM clock and
       write-data pins, which differ by design.
     - the testbench, the four-state reset run and ``make equiv-slice``
   * - 50
     - No finding on the port registers. The 478 registers behind the input
       ports and the 409 ahead of the output ports lie within 6.9 ps of the
       register mean at both corners, against the 30 ps that sign-off allows.
     - none
     - The gated flops arrive as the others do.
     - sign-off's clock check (not run)
   * - 51
     - No finding on scan enables or chains. All 56 gates of the final netlist
       take ``SE`` from ``scan_en`` through buffers and without inversion, and
       the four chains hold 680, 681, 681 and 681 flops, within 1,500.
     - none
     - Every gate is open in shift.
     - ``make scan-sim-slice`` once finding 39 is fixed

Outcome in release 1.1. The gates went into release 1.1 after a second and
a third attempt (R21, R22). The findings of this section stand as follows.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - No.
     - State in release 1.1
     - Commit, check
   * - 16
     - Answered. Each checkpoint bank and the history SRAM has a hub and a tap
       of its own, and the lead is bounded and measured (findings 41 and 42).
     - ``0d262ee``, ``make clock-lead-slice``
   * - 17
     - Closed. Section 4.2 of the specification has rows for the SRAM gates'
       enables and for the port valids into the input field gates, and the
       gated slice signs off: every endpoint, the gates' ``ENA`` pins among
       them, keeps the slice's worst setup slack or more (R22).
     - ``536306a``, sign-off of ``rat_slice``
   * - 18
     - Closed with finding 44.
     - ``536306a``
   * - 39
     - Closed. The scan simulation reads a model of every project clock gate,
       and a case with an SRAM gate on a cell that has no model makes the
       simulator stop.
     - ``954d578``, ``8c0dd24``, ``make check-cases``
   * - 40
     - Closed. Each release tag has a gate of its own on its ``rel_valid``
       bit, the input field gates are the SLVT ``ICGx1``, and sign-off
       passes them (finding 17).
     - ``536306a``, sign-off of ``rat_slice``
   * - 41
     - Closed in part. A hub stands among the gates of each bank, driven by a
       tap beside the chain, and sign-off's clock check passes. The clock tree
       stage prints the arrivals but not the slew at the gates' clock pins.
     - ``0d262ee``, sign-off's clocks check
   * - 42
     - Closed. The specification bounds the lead to 25 to 50 ps at the slow
       corner and states it at the fast one, the script uses those bounds,
       and it runs in CI and ``make signoff`` with a case that moves a hub.
     - ``536306a``, ``make clock-lead-slice``, ``make check-cases``
   * - 43
     - Open. The slice's entry in the top's drop analysis is still sign-off's
       power over the whole workload run, not the full-load window.
     - none
   * - 44
     - Closed. Sections 3, 4.2, 8, 11, 12, 14 and 17 of the specification,
       test plan section 8.5 and the run records follow the gates.
     - ``536306a``, ``bb63ee2``, ``34863d9``
   * - 45
     - Open as to the bench, which stays locked for release 1.1. Test plan
       section 8.5 gives why a wider enable changes no output.
     - ``bb63ee2``
   * - 46
     - Open in part. The result flops now take LVT before the repair as well
       as after it, but the routed slice still misses its own 650 ps result
       budget (by 10.4 ps in R22's build), which the final stage prints and
       goes past. Sign-off's budget is met.
     - ``536306a``, the slice's final stage
   * - 47
     - Closed by the top's sign-off and flat timing with the gated slice in
       release 1.1 (R22).
     - ``make signoff``
