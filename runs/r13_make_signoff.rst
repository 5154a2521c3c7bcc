.. ============================================================================
.. r13_make_signoff.rst  make signoff from a clean checkout
.. ============================================================================

=======================================
R13  make signoff from a clean checkout
=======================================

``make signoff`` ran once in a clean clone of commit ``83a7ff1``, with an
empty home folder and an empty ``build/``, on 8 threads. It built both
levels from the sources to GDS, ran the whole sign-off of each level and
then every check of the project's own (``scripts/signoff.sh``).

The rebuilt final DEFs of both levels and the slice's slow Liberty view are
identical to those of R12, so the flow repeats exactly from committed files.
In a clone without the locked files next to it, the sign-off command reads
its lock check as not applicable, and says so.

.. table:: Steps of make signoff

   ===============  ========  ==========================================================
   Step             Time      Outcome
   ===============  ========  ==========================================================
   layout           11 min    both levels to GDS
   signoff-slice    16 min    SIGNOFF PASS, record check passed against runs/signoff.csv
   signoff-top      25 min    SIGNOFF OPEN, setup and drop as signoff/pending lists them,
                              record check passed
   equiv-slice      5 s       proved
   equiv-top        4 s       proved
   scan-slice       11 s      4 chains passed
   scan-top         2.4 min   37 chains passed, in both clocks and each alone
   xcheck           1 s       XCHECK PASS
   slvt-share       2 s       slice 9.6%, top 15.1%, all 10.4%, pass
   util-slice       1 s       55.8% starting, 66.0% east of the history SRAM, pass
   util-top         1 s       23.8%, channels 6.48 um, spine 20.304 um, pass
   idle-power       21 s      whole block 13.8% against 15%, pass
   flat-timing      31 s      FAIL: slow func setup -11.1 ps; tree 533.3 ps and 49.6 ps
   ===============  ========  ==========================================================

The run ended with ``signoff: 12 passed, 1 failed`` in 58 minutes. The one
failed step is flat timing, whose setup miss at the slow corner is the
top's known miss on the slices' result path (R12, ``signoff/pending``).

The slice's placement density map, in bins of 2.16 um, is
``runs/pictures/rat_slice_place_density.png`` (``make density-map-slice``,
design review finding 11): 547 of its bins are above 68%, spread east of
the history SRAM and along the spine edge, while the region as a whole
reads 66.0%. The map's script stops on a DEF cut short (no components
section) and on a cell whose LEF was not given, each seen once.
