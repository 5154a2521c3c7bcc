.. ============================================================================
.. r16_signoff.rst  Whole sign-off of both levels after the fixes
.. ============================================================================

=================================================
R16  Whole sign-off of both levels after the fixes
=================================================

Both levels were rebuilt with the fixes of R14 and R15 (slice output ports
split from the slice's own loads, the slices' M6 straps at the top, the
SLVT flavour on the top's near-critical cells) and signed off in whole
runs, the slice first (``signoff run signoff/rat_slice.toml -j 6``), then
the top (``signoff run signoff/rat_top.toml -j 12 --record``). The layouts
are those of commit ``a955544``; the slice is the layout of R14. The
project's own checks then ran one by one on the same layouts. Excerpts of
the two reports are in ``runs/signoff/`` and their figures in
``runs/signoff.csv`` (the top's rows written by the sign-off command, the
slice's by ``scripts/record_figures.py`` from its run's report).

1  Sign-off
===========

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. table:: Main figures

   ==========================  ===================  ===================
   Figure                      rat_slice            rat_top
   ==========================  ===================  ===================
   Setup, slow func            +10.2 ps             +4.2 ps
   Hold, fast func             +6.4 ps              +5.1 ps
   Static drop, VDD and VSS    0.69%, 0.65%         1.65%, 1.67%
   Power, workload             41.76 mW             353.9 mW
   Coverage, lines, branches   100%, 100%           100%, 100%
   Mutants, all, control       100%, 90%            96.7%, 95%
   Synthesized cells           21,635               17,387
   Wire length                 231,851 um           1,052,320 um
   ==========================  ===================  ===================

The top's record check is not applicable because that run wrote the record.
``signoff/pending`` is empty.

2  Own checks
=============

.. table:: Project checks on the final layouts

   ==================================  =====================================================  ======
   Check                               Result                                                 Bar
   ==================================  =====================================================  ======
   Equivalence to the RTL              slice proved in 15.4 s, top in 11.2 s                  proof
   Scan shift simulation               slice 4 chains, top 37 chains, each returned after     exact
                                       exactly its length; both resets held through a
                                       shift of every chain at both levels
   Four-state reset check              1,012 clk and 335 hclk edges, no unknown control       none
                                       output
   SLVT share                          slice 9.6%, top 16.6%, all 10.5%                       32%
   Utilization, placeable area         slice 55.8% synthesized, top 24.1%                     56%
   Density east of the history SRAM    66.0% placed                                           68%
   Channels, spine                     6.48 um, 20.304 um                                     10 um
   Flat timing, slow func              setup +7.2 ps, hold +21.0 ps                           0
   Flat timing, fast func              setup +170.5 ps, hold +1.5 ps                          0
   Flat tree, slow                     insertion 526.6 ps, skew 30.7 ps (clk)                 650, 120
   Slice model against flat            400 endpoints, model 1.9 to 7.7 ps below flat          8.3 ps
   Slice power in the top's analysis   41.761 mW against the slice's run of 41.761 mW         0.5%
   Idle power, whole block             14.0% (full 98.6 mW, idle 13.8 mW)                     15%
   ==================================  =====================================================  ======

Flat timing read sign-off's netlists and SPEF, which ``make
signoff-parasitics`` keeps, since a whole run does not. Idle power still
reads the layout tool's own extraction. A slice alone idles at 21.5% of its
full load.

3  make signoff and CI from clean checkouts
==========================================

``make signoff`` ran in a clean clone of commit ``f51f040`` (the sources of
``a955544``, with documents only changed), with an empty home folder and an
empty ``build/``, beside a CI run on the same machine. It rebuilt both
levels, signed both off and ran every own check:

.. code-block:: text

   SIGNOFF PASS rat_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   flat slow func: setup WNS 7.2 ps, TNS 0.0 ps, hold WNS 21.0 ps, propagated clocks
   view_accuracy: 400 endpoints, model minus flat from -7.7 to -1.9 ps
   slice_power: top loads each slice with 41.7610 mW, the slice's run gives 41.7610 mW
   signoff: 16 passed, 0 failed

It took 87 minutes. The lock check is not applicable in a clone without the
locked files beside it, as in R13; the top's record check passed against
``runs/signoff.csv``. Its figures equal those above.

``.ci/run`` passed in clean clones twice: on ``a955544`` (``ci: 17 passed,
0 failed``, wall time 27 min 54 s, alone on the machine) and on ``9e5a2b2``,
which adds the late change's patches and the model's revision (``ci: 17
passed, 0 failed``, 31 min 19 s beside ``make signoff``). The serial CI of
R13 took about 80 minutes.

4  Not run
==========

The slice's scan shift and the top's drop were not rerun on the working
build after the top's SLVT swap, which touches neither; the clean run above
ran both on the final layouts.
