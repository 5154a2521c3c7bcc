.. ============================================================================
.. r01_first_synthesis.rst  First synthesis and the choice of size
.. ============================================================================

==============================================
R01  First synthesis at 128 registers a slice
==============================================

Both levels were synthesized at the planned size, PREGS_PER_SLICE = 128, at
the slow corner with the 0.8333 ns clock (commit ``22d8731``, ``make
synth-slice synth-top``). The top was synthesized with the slice as a black
box.

.. table:: Cell counts of the first synthesis

   =========  ========  =========  ========  =====  ================
   Level      Cells     Estimate   Flops     SLVT   Worst slack
   =========  ========  =========  ========  =====  ================
   rat_slice  19,076    35,000     2,340     5.7%   -28.0 ps (ideal)
   rat_top    16,170    25,000     4,081     1.3%   met (estimate)
   =========  ========  =========  ========  =====  ================

The slice came to about 55% of its estimate. The sizing parameter sets most
of the slice's area (the free-list ring, its pop and push networks and every
tag field), and the specification accepts 64 to 144 registers a slice. The value nearest to 35,000 cells is the top of that
range, so PREGS_PER_SLICE is set to 144 (TAG_W = 8, 11-bit tags at the
ports). Run R04 records the synthesis at that size.

The top's own logic also came in below its estimate. Nothing was added to
reach a size.
