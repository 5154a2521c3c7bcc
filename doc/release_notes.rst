.. ============================================================================
.. release_notes.rst  Release notes of Hollandite-RAT
.. ============================================================================

==============================
Hollandite-RAT release notes
==============================

1  Release 1.0.1
================

Release 1.0.1 of Hollandite-RAT is commit ``7b0faae``, tagged
``release-1.0.1``. It is a maintenance release of both revisions of release
1.0, and its run record is R20 (``runs/r20_release_1_0_1.rst``).

1.1  Changes from release 1.0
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

1.2  Signed off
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

1.3  Open items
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

1.4  Not run or not judged
--------------------------

As for release 1.0 (section 2.4), except that CI ran on the release commit.

2  Release 1.0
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

2.1  Signed off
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

2.2  Open items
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

2.3  After release 1.0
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

2.4  Not run or not judged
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
