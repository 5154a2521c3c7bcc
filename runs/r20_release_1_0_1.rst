.. ============================================================================
.. r20_release_1_0_1.rst  Release 1.0.1 from a clean checkout
.. ============================================================================

==========================================
R20  Release 1.0.1 from a clean checkout
==========================================

Release 1.0.1 is commit ``7b0faae``. It carries the ECO revision's hold fix
of R19 and closes review findings 22, 25 and 34. It was cloned into an
empty folder, with ``build/`` a link to an empty folder, and built and
checked there with an empty home folder: ``make signoff``, then ``make
handoff``, then ``.ci/run`` on a clone of its own, and ``signoff run
--release`` on each of the four configurations.

1  make signoff
===============

``make signoff`` rebuilt both levels of both revisions from the sources,
signed each off in a whole run and ran every check of the project's own on
each revision, 36 steps on 15 cores. It took 96 min 57 s and passed every
step.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   signoff: 36 passed, 0 failed

The figures of the four runs are given below. The base revision's figures
equal those of release 1.0 (R18).

.. table:: Sign-off figures

   ==========================  ==========  ==========  ==========  ==========
   Figure                      rat_slice   slice ECO   rat_top     top ECO
   ==========================  ==========  ==========  ==========  ==========
   Setup, slow func            +10.2 ps    +8.9 ps     +4.2 ps     +6.0 ps
   Hold, fast func             +6.4 ps     +6.4 ps     +5.1 ps     +4.9 ps
   Static drop, worst rail     0.69%       0.69%       1.67%       1.67%
   Power, workload             41.76 mW    41.76 mW    353.9 mW    353.9 mW
   Coverage, lines, branches   100, 100%   100, 100%   100, 100%   100, 100%
   Mutants, all, control       100, 90%    100, 90%    96.7, 95%   93.3, 95%
   Synthesized cells           21,635      21,630      17,387      17,424
   Cells added, removed        n/a         7, 0        n/a         27, 0
   ==========================  ==========  ==========  ==========  ==========

The own checks of both revisions are given below.

.. table:: Own checks, base and ECO revision

   =============================  ===================================  ===================================
   Check                          Base                                 ECO
   =============================  ===================================  ===================================
   Equivalence to the RTL         slice 4.7 s, top 3.4 s, proved       slice 8.2 s, top 5.5 s, proved
   Scan shift, both resets        4 and 37 chains, reset_both passed   4 and 37 chains (chain 34 of
                                                                       1,015), reset_both passed
   Four-state check               XCHECK PASS                          XCHECK PASS
   SLVT share, all                10.5%                                10.5%
   Utilization, top               24.1%, channels 6.48 um              24.1%, channels 6.48 um
   Idle power, whole              14.0%                                14.0%
   Flat, slow func                setup +7.2 ps, hold +21.0 ps         setup +8.9 ps, hold +21.1 ps
   Flat, fast func                hold +1.5 ps                         hold +1.4 ps
   Flat tree, clk, slow           insertion 526.6 ps, skew 30.7 ps     insertion 526.6 ps, skew 30.7 ps
   Slice model against flat       -7.7 to -1.9 ps                      -7.8 to -1.9 ps
   Slice power at the top         41.7610 against 41.7610 mW           41.7610 against 41.7612 mW
   Slice straps at the top        768 points, worst 0.572 um           768 points, worst 0.572 um
   Checks on bad inputs           24 cases answered                    (run once)
   ECO cells, largest move        n/a                                  7 and 27 cells, no move, grid
                                                                       the same
   =============================  ===================================  ===================================

Every layout but the ECO top is the same bytes as in release 1.0: the final
DEFs and GDS of the base slice, base top and ECO slice, and the slice's LEF.
The ECO top differs by the 11 hold buffers of R19 and by the fix of finding
34, which keeps the column's two slew buffers in place and re-points their
inputs, so that the ECO removes no cell (27 added, none removed, against 16
added and 2 removed in R18).

The second revision's slice drew its mutant 108 (``row_write[r]`` stuck
at 1) in the control draw and proved it equivalent this time, so its
control figure reads 90%. The argument that no output can show it is in
the test plan, section 8.4. The second revision's top left mutant 24
(``place_low[9]`` stuck at 1 in the place convolution of ``u_slice3``)
alive, as its draw in R18 did. It is not argued, and the bench, which is
locked, has no test aimed at it. The test plan lists it as open.

2  make handoff
===============

``make handoff`` wrote the 22 files of each revision with their checksums,
677 MB for the base and 679 MB for the ECO revision, in 1 min 17 s. Every
port of each Liberty view
has its arcs but those allowed without (``scan_en`` on the slice, ``scan_en``
and the 31 unread AHB inputs on the top). Both revisions' LEF abstracts
are the same bytes.

3  CI
=====

``.ci/run`` ran on a clean clone of the release commit with an empty home
folder, alone on the machine but for the release's own work, which had
ended. It took 49 min 41 s and ended with ``ci: 27 passed, 0 failed``.
That is over 40 minutes, and the step times below show why.

.. table:: CI steps that set the wall time

   ===================  =====  =====  =====  ======================================
   Step                 Cores  Start  Time   Waits for
   ===================  =====  =====  =====  ======================================
   top-final            8      126    704    the top's placement
   eco-top              8      830    321    the top's final layout
   top-layout           7      1,646  484    cores, held by the ECO top's checks
   top-function-eco     5      2,130  851    cores; it needs only the patched
                                             sources, ready at 32 s
   ===================  =====  =====  =====  ======================================

The steps hold 38.2 minutes of the 15 cores in all, so no order of them
can end under 38 minutes on this machine. The last step, the ECO top's
bench, coverage and mutants, could have started at 749 s, when the base
top's function check ended, but the layout checks listed ahead of it took
the cores first. A replay of the scheduler with this run's step times
gives 40.3 minutes when the function checks of both tops stand ahead of
the layout checks, and that order was committed after the release
(``b5aaede``). With it, CI on a clean clone of ``b608e55``, which also
carries release 1.1's second attempt and the lead check (28 steps), took
35 min 51 s alone and ended with ``ci: 28 passed, 0 failed``. The 30-minute aim would need
less work in CI, such as fewer mutants or a cheaper layout check of the
ECO revision.

4  Release runs
===============

Each configuration passed its release run, the two slices side by side
ahead of the two tops, each on 5 cores. The runs read the layouts that
``make signoff`` had built, and their figures equal that run's. They took
92 min in all, beside CI runs of other work on the same machine.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their check lines are in ``runs/signoff/release_1.0.1.txt``. The release
runs do not run the project's own checks, which ``make signoff`` ran in
section 1.
