.. ============================================================================
.. r25_full_ring_flush.rst  The full-ring flush mend, laid out and signed off
.. ============================================================================

======================================================
R25  The full-ring flush mend, laid out and signed off
======================================================

A flush at the oldest checkpointed branch of a full checkpoint ring chose no
checkpoint in releases 1.0 to 1.1. This record gives the mend, the test
that shows it, the new layout of the top in both revisions and the whole
sign-off of all four configurations on the working build. It is not a
release.

1  Fault and mend
=================

The ring compare in ``rat_flush_ctl`` chose the candidate whose ring
predecessor is not a candidate. With all 64 checkpoints allocated and the
flush on the oldest one, every entry is a candidate and none qualified.
The flush control then walked from the youngest launched group and left
the ring's tail where it was, so the discarded groups' checkpoints stayed
allocated and later flushes chose stale ones. Commit ``2c58cdc`` lets the
candidate at the ring's head start the run. No other search in the RTL
finds the start or end of a run in a ring that can be full (the commit
message lists those read).

The bench's ``+test=full_ring`` (commit ``0f52d16``) fills the ring with 32
two-branch groups and flushes on group 0's first branch. On the earlier
flush control it fails in both revisions:

.. code-block:: text

   BENCH FAIL full_ring: restore time: rob_flush_ready still low 6 edges after
   the flush, limit 6 + 0 (flush at seq 0 slot 2, checkpoint 0 at seq 0 slot 2,
   start seq -1, youngest launched seq 31, youngest allocated seq 31)

With the mend it passes in both (base: 1,033 clk edges, 21 flushes). The
sign-off command's design check takes at most 12 bench runs, so the
second revision runs it after ``review_ckpt`` in one run. The first whole
run of ``rat_slice_eco`` below then let the slice's mutant 11 survive,
because the joined run drew other random numbers for ``review_ckpt``. Commit
``27a610f`` seeds a run from its first test alone, and the second revision's
runs were made again (section 3).

2  Layout
=========

Both levels were built from the sources on the new machine at the flow's
8 threads. The slice's RTL did not change, and its sign-off figures equal
R22's. Its timing views are written one corner a session, as the sign-off
command's notes on partitions ask, so the fast view keeps the fast
corner's delays. The top was synthesized and laid out again from the mended RTL.

.. table:: Top, base revision

   ===============================  ================  ================
   Figure                           R22               R25
   ===============================  ================  ================
   Cells, synthesized               17,418            17,445
   Cells swapped to SLVT            1,040             559
   Port hold buffers                197               222
   Setup at sign-off                +6.8 ps           +17.2 ps
   Hold at sign-off                 +8.5 ps           +9.2 ps
   Power on the workload            220.911 mW        221.455 mW
   ===============================  ================  ================

The worst setup path runs from ``u_slice0`` into ``u_merge.data_q[499]``,
and the worst hold at the fast corner ends at
``u_ckpt_alloc.apply_match_q[41]``.

The ECO revision's stages ran on the new base. At the top the four carry
gates stand at the keep and slot port buffers (138.3, 0.1 um) and drive
15.9 fF to the sum gates beside the new flops (90 to 94, 26 to 29 um). The
``AND3x1`` and ``AND4x1`` carries of R24 took 147 and 153 ps there, and
sign-off's slack check read -8.2 ps at ``flush_bound_q[3]`` and -2.1 ps at
``[2]``, from ``rob_flush_keep``, with +26.0 and +34.6 ps of hold on the
two. Commit ``7550d62`` takes ``AND3x2`` and ``AND4x2``.

.. code-block:: text

   0.9588 ^ rob_flush_keep (in)
   1.0071 ^ input19069/Y (BUFx2_ASAP7_75t_R)
   1.1597 ^ eco_bound_carry_3/Y (AND4x1_ASAP7_75t_R)   cap 15.3 fF  slew 244 ps
   1.2488 ^ u_flush_ctl.flush_bound_q[3]$_DFF_P_/D      slack -0.0082 ns

.. table:: ECO top on sign-off's slack check (``--only slack``)

   ===========================  ==========  ==========  ==============
   Build                        Setup       Hold        ECO cells
   ===========================  ==========  ==========  ==============
   R24's ECO stage              -8.2 ps     +9.2 ps     16 (no hold)
   ``x2`` carries               +18.6 ps    +9.8 ps     16 (no hold)
   ===========================  ==========  ==========  ==============

The ECO now changes 7 cells in each slice and 16 at the top, none moved.

3  Whole sign-off runs
======================

The four whole runs ran with ``--record`` in a copy of ``make signoff``'s
steps in which the second revision's slice waits for the base's, so that
no two runs write ``runs/signoff.csv`` at once (``signoff: 38 passed,
0 failed``, 78 min 3 s). The runs of the second revision were then made again
on the bench of commit ``27a610f``, each alone on 14 cores.

.. table:: Whole sign-off runs

   ==================  ==========  ==========  ==========  ==========  ============  ==========
   Configuration       Verdict     Setup       Hold        Power       Mutants       Coverage
   ==================  ==========  ==========  ==========  ==========  ============  ==========
   ``rat_slice``       PASS        +10.6 ps    +5.8 ps     25.14 mW    100%, 90%     100%, 100%
   ``rat_top``         PASS        +17.2 ps    +9.2 ps     221.5 mW    96.7%, 95%    100%, 100%
   ``rat_slice_eco``   PASS        +9.6 ps     +5.8 ps     25.14 mW    100%, 90%     100%, 100%
   ``rat_top_eco``     PASS        +18.6 ps    +9.8 ps     221.5 mW    93.3%, 95%    100%, 100%
   ==================  ==========  ==========  ==========  ==========  ============  ==========

The top's static drop is 1.19% (8.32 mV) and the slice's 0.49%. The top's
survivors are mutants 12 and 104, as in R22, and the ECO top's add mutant
24. In the first run of ``rat_slice_eco``, on the bench of commit
``7550d62``, mutant 11 survived (96.7% of all); on the bench of commit
``27a610f`` ``review_ckpt,full_ring`` catches it (100%). The second runs
of ``rat_slice_eco`` and ``rat_top_eco`` passed, with ``--record``, in
about 10 and 18 minutes, and wrote the same figures as the first. The
check lines are in ``runs/signoff/``. ``make handoff`` then wrote 22 files
a revision in 1 min 58 s.

4  Own checks
=============

The own checks ran in the same steps on the base and ECO layouts.

.. table:: Own checks

   ===============================  ==============================  ==============================
   Check                            Base                            ECO
   ===============================  ==============================  ==============================
   Equivalence to the RTL           both levels proved              both levels proved
   Scan shift, both resets          4 and 37 chains passed          4 and 37 chains passed
   SLVT share, slice, top, all      14.9%, 19.4%, 15.5%             14.9%, 19.4%, 15.5%
   Idle power, whole (top)          7.7% (5.1%)                     7.7% (5.2%)
   Flat, slow func                  setup +19.0 ps, hold +20.5 ps   setup +19.7 ps, hold +20.5 ps
   Flat, fast func                  hold +5.8 ps                    hold +5.8 ps
   Flat tree, clk, slow             520.3 ps, skew 30.2 ps          520.5 ps, skew 30.0 ps
   Slice model against flat         -5.6 to -1.2 ps                 -5.6 to -1.2 ps
   ECO cells, largest move          n/a                             slice 7, top 16, no move
   Utilization, top; channels       24.4%; 6.48 um                  24.4%; 6.48 um
   Bad-input cases                  26 passed                       n/a
   ===============================  ==============================  ==============================

The flat slow-corner hold is +20.5 ps in both revisions, against +6.6 ps
in R22. Its paths were not read again.

5  CI
=====

``.ci/run`` ran on a clean clone of commit ``27a610f`` with an empty home
folder, alone on the machine. It took 31 min 2 s and ended with ``ci: 28
passed, 0 failed``. The later commits change documents and run records
only, which CI does not read.

``make signoff`` then ran on a clean clone of commit ``b15d31c`` with an
empty home folder, alone on the machine. It built both revisions of both
levels from the sources, passed every step and ended with ``signoff: 38
passed, 0 failed`` in 78 min 46 s. Each of the four whole runs gave
SIGNOFF PASS, with its record check against ``runs/signoff.csv`` passed.
The clone had no locked limits beside it, so its lock checks read N/A;
``signoff lock`` in the working checkout gave LOCK PASS.

6  What is open
===============

The mend has no release run from a clean checkout. Releases 1.0 to 1.1
keep the fault.
