.. ============================================================================
.. r23_release_1_1_run.rst  Release 1.1 from a clean checkout
.. ============================================================================

==========================================
R23  Release 1.1 from a clean checkout
==========================================

Release 1.1 is commit ``9101906``, tagged ``release-1.1``. It carries the
clock gates of R21 and R22 (attempt 3). It was cloned into an empty folder,
with ``build/`` a link to an empty folder, and built and checked there with
an empty home folder: ``make signoff``, then ``make handoff``, and ``signoff
run --release`` on each of the four configurations, each with a folder of
its own (``--out``). ``.ci/run`` ran on a clone of its own, started a
minute after ``make signoff``. The slices' release runs started once the
slices' whole runs in ``make signoff`` had ended, and the tops' once their
whole runs had, so the wall times below are those of a shared machine.

The machine is not the one of R22: the working build of R22 was made on
an earlier machine of the same kind, and this run built every result again
from the committed files.

1  make signoff
===============

``make signoff`` rebuilt both levels of both revisions from the sources,
signed each off in a whole run and ran every check of the project's own on
each revision, 38 steps on 15 cores. It took 173 min 39 s, with CI
and three of the release runs on the machine beside it, and passed every
step.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 38 passed, 0 failed

Each whole run's record check passed against the figures of R22's working
build in ``runs/signoff.csv``, so the four configurations' sign-off
figures equal R22's; they are given below.

.. table:: Sign-off figures of the release

   ==========================  ==========  ==========  ==========  ==========
   Figure                      rat_slice   slice ECO   rat_top     top ECO
   ==========================  ==========  ==========  ==========  ==========
   Setup, slow func            +10.6 ps    +9.6 ps     +6.8 ps     +0.8 ps
   Hold                        +5.8 ps     +5.8 ps     +8.5 ps     +2.2 ps
   Static drop, worst rail     0.49%       0.49%       1.20%       1.20%
   Power, workload             25.14 mW    25.14 mW    220.9 mW    221.0 mW
   Coverage, lines, branches   100, 100%   100, 100%   100, 100%   100, 100%
   Mutants, all, control       100, 90%    100, 90%    96.7, 95%   93.3, 95%
   Synthesized cells           21,730      21,522      17,418      17,303
   Cells added, removed        n/a         7, 0        n/a         39, 0
   ==========================  ==========  ==========  ==========  ==========

The project's own checks, as ``make signoff`` printed them, are given
below.

.. table:: Own checks, base and ECO revision

   =============================  ===================================  ===================================
   Check                          Base                                 ECO
   =============================  ===================================  ===================================
   Equivalence to the RTL         slice 15.3 s, top 8.5 s, proved      slice 10.4 s, top 5.5 s, proved
   Scan shift, both resets        4 and 37 chains, reset_both passed   4 and 37 chains, reset_both passed
   Four-state check               XCHECK PASS                          XCHECK PASS
   SLVT share, all                15.4% (slice 14.9%, top 19.1%)       15.4% (slice 14.9%, top 19.0%)
   Utilization, top               23.9%, channels 6.48 um              24.0%, channels 6.48 um
   Idle power, whole              7.3% (a slice 9.7%, top 4.4%)        7.4% (a slice 9.7%, top 4.4%)
   Flat, slow func                setup +7.1 ps, hold +6.6 ps          setup +3.0 ps, hold +5.3 ps
   Flat, fast func                hold +5.8 ps                         hold +2.9 ps
   Flat tree, clk, slow           insertion 548.8 ps, skew 34.6 ps     insertion 556.0 ps, skew 40.8 ps
   Slice model against flat       -5.6 to -1.2 ps                      -5.6 to -1.2 ps
   Slice power at the top         25.1353 against 25.1353 mW           25.1357 against 25.1357 mW
   SRAM clock lead                slow PASS, fast stated               slow PASS, fast stated
   Slice straps at the top        PASS                                 PASS
   Checks on bad inputs           26 passed                            (run once)
   ECO cells, largest move        n/a                                  7 and 39 cells, no move
   =============================  ===================================  ===================================

The wall times of the whole runs were 40 min 35 s and 40 min 46 s for the
slice and its ECO revision, and 66 min 21 s and 71 min 12 s for the top
and its ECO revision, with the release runs and CI beside them.

2  make handoff
===============

``make handoff`` wrote the 22 files of each revision and a list of them
with their checksums, 675 MB for the base and 676 MB for the ECO revision,
in 2 min 25 s. Every port of each Liberty view has its arcs but those
allowed without (32 of the top's 1,221 ports, the AHB write data among
them). Both revisions' LEF abstracts are the same bytes at each level.

3  CI
=====

``.ci/run`` ran on a clean clone of the release commit with an empty home
folder, beside ``make signoff``. It took 63 min 11 s and ended with
``ci: 28 passed, 0 failed``.

4  Release runs
===============

Each configuration passed its release run, each with ``--out
build/release/NAME``. The slices' runs took 68 min 17 s and 73 min 26 s on
3 cores each, and the tops' 79 min 6 s and 88 min 31 s on 4 cores each,
with ``make signoff``, CI or later work on the machine beside them. Each
record check passed against ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their check lines are in ``runs/signoff/release_1.1.txt``. The release
runs do not run the project's own checks, which ``make signoff`` ran in
section 1.

5  What is open
===============

The release meets every sign-off and mission bar and the job's power
targets. The ECO revision's top and flat timing and the base's flat
slow-corner hold miss the job's timing targets, as R22 (section 4) gives
with their causes; the README lists them with the other open items.
