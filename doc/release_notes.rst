.. ============================================================================
.. release_notes.rst  Release notes of Hollandite-RAT
.. ============================================================================

==============================
Hollandite-RAT release notes
==============================

1  Release 1.1
==============

Release 1.1 of Hollandite-RAT is commit ``9101906``, tagged
``release-1.1``. It gates the clocks of each slice's seven SRAMs and of its input fields, in both revisions, and its run records are R21 (attempts 1
and 2), R22 (attempt 3) and R23 (the release run).

1.1  Changes from release 1.0.1
-------------------------------

This is an RTL change after the freeze of release 1.0, made for the power
of R15 and R18. The ports, the port budgets, the LEF abstracts' outline and
pins and the ECO's function are those of release 1.0.1.

==================  ==========================================================
Change              Content
==================  ==========================================================
SRAM clock gates    Each SRAM's clock runs only in cycles that access it,
                    through a gate enabled by its access enable (an SLVT
                    ``ICGx4`` at the macro's pin), on a clock branch of its
                    own from the slice's root, with a hub for each
                    checkpoint bank and for the history SRAM. The SRAMs lead
                    the slice's registers by 30.7 to 37.4 ps at the slow
                    corner and 13.4 to 18.4 ps at the fast corner.
Input field gates   The slice's group fields load only when ``grp_valid`` is
                    set and each release tag only when its ``rel_valid`` bit
                    is, through 26 SLVT ``ICGx1`` gates.
Result registers    The slice's result registers are LVT, and its layout
                    holds the result ports to a budget 75 ps tighter than
                    sign-off's.
Top's final stage   Cells on paths within the routed repair's margin take
                    the SLVT flavour of the same cell, and input-port
                    endpoints near hold take a buffer of their own, against
                    the reference register that sign-off takes at the fast
                    corner.
Checks              The SRAM lead is bounded and measured on the routed
                    slice (``make clock-lead-slice``), and the scan
                    simulation models the SLVT gates; both have bad-input
                    cases (26 cases in all).
==================  ==========================================================

1.2  Power, before and after
----------------------------

The job's power targets against release 1.0.1 (R18, R20) and release 1.1
(R22) are given below. Sign-off's figures are over the whole workload
run; the idle shares are the project's power script's, standard cells
only, on the workload's full-load and idle windows.

==========================================  ============  ============  ==========
Figure                                      Release       Release 1.1   Target
                                            1.0.1
==========================================  ============  ============  ==========
Slice power at full load (``power_mw``)     41.76 mW      25.14 mW      28.0 mW
Top power at full load (``power_mw``)       353.9 mW      220.9 mW      245 mW
Idle standard-cell power, a slice alone     21.5%         9.7%          15%
Idle standard-cell power, whole block       14.0%         7.3%          15%
==========================================  ============  ============  ==========

Every power target is met. The split of one slice and of the top's own
cells, from the power script at the typical corner (mW), is below.

==========================  ============  ============  ============  ============
Group                       Slice 1.0.1   Slice 1.1     Top 1.0.1     Top 1.1
==========================  ============  ============  ============  ============
SRAM macros, full load      23.72         14.50         n/a           n/a
Clock tree, full load       1.31          1.64          2.67          2.78
Registers, full load        2.80          2.61          6.03          6.01
Other logic, full load      3.16          2.95          34.99         34.88
SRAM macros, idle           23.50         0.90          n/a           n/a
Cells, idle                 1.47          0.66          2.05          1.92
==========================  ============  ============  ============  ============

1.3  Signed off
---------------

The table below gives the verdict of each configuration in ``make signoff``
and in its release run from a clean checkout of the release commit (R23),
with the main figures of the former, which equal those of the third
attempt's whole runs (R22).

===============  ============  ============  ========  ========  ======  ========
Configuration    make signoff  Release run   Setup     Hold      Drop    Power
===============  ============  ============  ========  ========  ======  ========
rat_slice        PASS          PASS          +10.6 ps  +5.8 ps   0.49%   25.1 mW
rat_slice_eco    PASS          PASS          +9.6 ps   +5.8 ps   0.49%   25.1 mW
rat_top          PASS          PASS          +6.8 ps   +8.5 ps   1.20%   220.9 mW
rat_top_eco      PASS          PASS          +0.8 ps   +2.2 ps   1.20%   221.0 mW
===============  ============  ============  ========  ========  ======  ========

``make signoff`` passed all 38 steps, every project check of both
revisions included (flat fast hold +5.8 ps in the base and +2.9 ps in the
ECO revision). ``make handoff`` built every view of both revisions. The
slice's LEF abstract is the same bytes as in release 1.0.1. The top's has
the same outline, pins, sides and layers, but most pins stand at other
places along their sides, because the top's placement places them against
its placed cells; an integration must take the new abstract. CI passed on
the release commit (``ci: 28 passed, 0 failed``, 63 min 11 s beside
``make signoff``).

1.4  Open items
---------------

The items below are open at release 1.1, each with its figure and cause.

* The ECO revision's top keeps +0.8 ps of setup and +2.2 ps of hold
  against the +5.0 ps and +3.9 ps asked (release 1.0.1's figures less
  1 ps). Its worst paths are ones that the ECO adds or reroutes
  (``u_flush_ctl.flush_slot_q[2]`` into ``u_slice0``, and from
  ``rob_flush_keep``), which the ECO stage does not mend as the base's
  final stage does; it uses 39 of its 40 cells. After the release,
  ``main`` changes the ECO stage (R24), which gives +6.9 ps and +8.1 ps
  with 20 cells; that change is not in release 1.1.
* The flat slow-corner hold fell from +21.0 ps to +6.6 ps, on the paths
  from ``rob_flush_valid`` into the merge, whose cells the top's swap made
  SLVT. The flat fast-corner hold, the worst of both, rose from +1.5 ps to
  +5.8 ps.
* Review findings 43 (the slice's power entry at the top is the workload's
  mean), 45 (no bench check of the SRAM clock pulses; the bench is locked)
  and 46 (the routed slice misses its own tighter result budget) are open
  (design review, section 5).
* The slice's spare gates stand 27 to 70 um from the compare that the keep
  flush changes, and the ECO does not use them (finding 30).
* Mutants that no output can show are argued in the test plan (section 8)
  and stay counted as survivors. The ECO top's mutant 24 survives without
  such an argument.

1.5  Not run or not judged
--------------------------

As for release 1.0.1 (section 2.4). The top's own wide registers were not
gated, because the top's standard cells idle at 4.4% of their full load
(R22). The SRAMs' idle power is bounded by no check: the idle share counts
standard cells only, and the SRAM lead is bounded at the slow corner and
only stated at the fast one.

1.6  After release 1.1
----------------------

Every release up to 1.1 has a fault in the flush control. A flush at the
oldest checkpointed branch of a full checkpoint ring (all 64 checkpoints
allocated, which decode allows) chooses no checkpoint, walks every group
and leaves the checkpoints of the discarded groups allocated, so that
later restores rename operands to the wrong physical registers. A core
that never lets the ring fill, or never flushes at the oldest checkpoint
of a full ring, does not meet it.

``main`` mends the ring compare (commit ``2c58cdc``) and adds the bench's
``+test=full_ring``. The top was laid out again in both revisions, with
the ECO stage of R24 and larger carry gates, and all four configurations
pass their whole sign-off on the working build (R25): the top reads
+17.2 ps of setup and +9.2 ps of hold in the base and +18.6 ps and +9.8 ps
in the ECO revision, and flat timing +20.5 ps of slow-corner hold. The
slice is unchanged. These changes have no release run.

2  Release 1.0.1
================

Release 1.0.1 of Hollandite-RAT is commit ``7b0faae``, tagged
``release-1.0.1``. It is a maintenance release of both revisions of release
1.0, and its run record is R20 (``runs/r20_release_1_0_1.rst``).

2.1  Changes from release 1.0
-----------------------------

The changes are listed below. Only the ECO revision's top layout differs
from release 1.0; every other layout, and both LEF abstracts, are the same
bytes.

==================  ==========================================================
Change              Content
==================  ==========================================================
ECO hold buffers    The top's ECO stage buffers every endpoint whose
                    fast-corner hold it lowered by more than 0.5 ps to under
                    the repair's 10 ps margin (11 buffers, commit
                    ``4826d02``, R19).
Finding 22          The top's M6 straps over the slices take their offset and
                    pitch from the slice's abstract (the same grid), and
                    ``make strap-check`` holds the slice pins' injection
                    points to 0.6 um of a V5 (commit ``932e1f0``).
Finding 25          The final stages print no timing before the repair has
                    routed the port nets again (commit ``6a602da``).
Finding 34          The top's ECO re-points the inputs of the column's slew
                    buffers instead of removing them, so it removes no cell
                    and its frozen exceptions hold only the flush bound flops
                    (commit ``344d2b0``). The ECO top has 27 cells added and
                    none removed.
Test inputs         Bad inputs of every own check are made by
                    ``tests/cases/cases.py`` and run by ``make check-cases``
                    in CI (24 cases). Two checks that passed a bad input now
                    fail it: the slice model's accuracy on a slack that is not
                    a number, and the drop attribution on a traced drop over
                    5% from the analysis'.
==================  ==========================================================

2.2  Signed off
---------------

The table below gives the verdict of each configuration in ``make signoff``
and in its release run, with the main figures of the former.

===============  ============  ============  ========  ========  ======  ========
Configuration    make signoff  Release run   Setup     Hold      Drop    Power
===============  ============  ============  ========  ========  ======  ========
rat_slice        PASS          PASS          +10.2 ps  +6.4 ps   0.69%   41.8 mW
rat_slice_eco    PASS          PASS          +8.9 ps   +6.4 ps   0.69%   41.8 mW
rat_top          PASS          PASS          +4.2 ps   +5.1 ps   1.67%   353.9 mW
rat_top_eco      PASS          PASS          +6.0 ps   +4.9 ps   1.67%   353.9 mW
===============  ============  ============  ========  ========  ======  ========

``make signoff`` passed all 36 steps, every project check of both
revisions included (flat fast hold +1.5 ps in the base and +1.4 ps in the
ECO revision). ``make handoff`` built every view of both revisions. CI
passed on the release commit (``ci: 27 passed, 0 failed``, 49 min 41 s
alone on the machine).

2.3  Open items
---------------

The items below are open at release 1.0.1, each with its figure and cause.

* The top's setup margin is thin: +4.2 ps in the base and +6.0 ps in the
  ECO revision, on the slices' result path down the spine to the merge
  registers (R14).
* A slice draws 41.76 mW at full load, 37.57 mW of it in the SRAMs, whose
  clocks run at every edge. A slice alone idles at 21.5% of its full load
  (the whole block at 14.0%, within 15%), because its input registers load
  at every edge.
* The slice's spare gates stand 27 to 70 um from the compare that the keep
  flush changes, and the ECO does not use them (finding 30).
* Mutants that no output can show are argued in the test plan (section 8)
  and stay counted as survivors. The ECO top's mutant 24 survives without
  such an argument, and the bench has no test aimed at it.
* CI took 49 min 41 s alone against an aim of 30, because its longest
  step started late. With the steps reordered after the release it took
  35 min 51 s (R20, section 3).

2.4  Not run or not judged
--------------------------

As for release 1.0 (section 3.4), except that CI ran on the release commit.

3  Release 1.0
==============

Release 1.0 of Hollandite-RAT is commit ``b20d098``. It hands off two
revisions of the block, each as a hardened slice (``rat_slice``) and the top
(``rat_top``) that holds eight of them.

===========  ==================================================================
Revision     Content
===========  ==================================================================
Base         The frozen design. A flush with ``rob_flush_keep`` set restores
             as an ordinary flush.
ECO          The keep flush of the specification, section 15, built as an ECO
             on the base's routed databases (``eco/``): 7 cells added in each
             slice, 16 added and 2 removed at the top, no cell moved, macros,
             clock tree, grid, pins and outline as in the base.
===========  ==================================================================

The release was built from a clean checkout of that commit with ``make
signoff`` and ``make handoff``, and each configuration was then run with
``signoff run --release``. The run record is R18 (``runs/r18_release.rst``).

3.1  Signed off
---------------

The table below gives the verdict of each configuration in ``make signoff``
and in its release run, with the main figures of the former.

===============  ============  ============  ========  ========  ======  ========
Configuration    make signoff  Release run   Setup     Hold      Drop    Power
===============  ============  ============  ========  ========  ======  ========
rat_slice        PASS          PASS          +10.2 ps  +6.4 ps   0.69%   41.8 mW
rat_slice_eco    PASS          PASS          +8.9 ps   +6.4 ps   0.69%   41.8 mW
rat_top          PASS          PASS          +4.2 ps   +5.1 ps   1.67%   353.9 mW
rat_top_eco      PASS          PASS          +5.6 ps   +4.8 ps   1.67%   353.9 mW
===============  ============  ============  ========  ========  ======  ========

The project's own checks passed on both revisions (equivalence, scan shift
with both resets, four-state check, SLVT share, utilization, idle power,
the slice model's accuracy, the slices' power at the top and the ECO's cells
and moves), except flat timing of the ECO revision, which missed hold at
the fast corner by 0.2 ps (section 2.2). ``make handoff`` built every view of
both revisions.

3.2  Open items
---------------

The items below are open at release 1.0, each with its figure and cause.

* Flat timing of the ECO revision misses hold at the fast corner by 0.2 ps,
  from ``rob_release_tag[45]`` into ``u_release.tag_q[33]`` (base +1.5 ps).
  The ECO's detailed route gave 8 clock nets near its edits other wires,
  and the capture clock there arrives 1.7 ps later. Fixed after the release
  (section 2.3).
* The top's setup margin is thin: +4.2 ps in the base and +5.6 ps in the
  ECO revision, on the slices' result path down the spine to the merge
  registers (R14).
* The slices' M6 straps at the top are placed for a slice 99.36 um tall.
  Their offset and pitch are typed in, and a pin end lies 0.572 um from its
  strap against the analysis' 0.6 um (design review, finding 22).
* The slice's final stage prints a routed timing line taken while split
  output nets are open (finding 25).
* The top ECO's frozen exceptions name the two removed slew buffers, whose
  names come from the base's repair (finding 34).
* The slice's spare gates stand 27 to 70 um from the compare that the keep
  flush changes, and the ECO does not use them (finding 30).
* A slice alone idles at 21.5% of its full load (the whole block at 14.0%,
  within 15%), because its input registers run at every edge.
* Mutants that no output can show are argued in the test plan (section 8)
  and stay counted as survivors: the slice catches 100% and 90%, the top
  96.7% and 95%, and the ECO top 93.3% and 95%.

3.3  After release 1.0
----------------------

One change followed the release. The top's ECO stage now gives every
endpoint whose fast-corner hold it lowered by more than 0.5 ps, to under
the repair's margin of 10 ps, a buffer in front of it (11 buffers, commit
``4826d02``). The ECO then adds 27 cells at the top against 40. Run R19
took the top's ECO and its checks again on that layout in the working
build: SIGNOFF PASS for ``rat_top_eco`` (30 passed, setup +5.6 ps, hold
+4.8 ps), flat timing of the ECO revision with +1.5 ps of hold at the fast
corner, and every other own check of the ECO top passed. That change has
no release run.

3.4  Not run or not judged
--------------------------

* SRAM timing rests on the kit's typical views, derated by 10%, and SRAM
  power on the figures of the configuration, so figures that involve an
  SRAM are estimates.
* ASAP7 has no LVS deck: the GDS's metal and vias were traced to the cells'
  pins, and no device was extracted. The kit has no antenna rules.
* DRC allowed the markers that stock blocks also raise (12,299 in the slice
  and 113,476 at the top in R18).
* Power takes activity from a simulation without cell delays, so glitch
  power is left out.
* CI did not run on the release commit itself (R18, section 4).
