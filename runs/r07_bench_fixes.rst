.. ============================================================================
.. r07_bench_fixes.rst  Testbench findings and the top rerun
.. ============================================================================

===========================================
R07  Testbench findings and the top rerun
===========================================

The first runs of the testbench on the full RTL failed in three ways
(sign-off bench check, commit ``ce06012`` before the fixes):

.. code-block:: text

   review_reset: core domain in reset, but dec_ready 1 rob_flush_ready 1 dsp_valid 1
   review_stall: restore time: rob_flush_ready still low 8 edges after the flush, limit 6 + 2
   random seed 1: AHB read 0x1c: counter reads 16, expected 11 to 15

The causes and fixes were these:

* The core reset reaches the top's logic two edges after ``rst_n`` falls,
  through the reset synchronizer and one more register stage, so the
  handshakes stayed high for two edges. Each handshake port is now gated by
  a reset synchronizer's output in its own strip, and every ``dsp_`` output
  by the gated ``dsp_valid``, so the data is zero in the cycle the reset
  clears the valid bit.
* The late restore was the reference model's error. A group accepted at the
  edge before the flush is launched to the slices one edge after the flush,
  before the kill reaches the north, so it is renamed and walked, as the
  interface specification's restore sequence states. The model counted it
  as discarded and so expected one group fewer in the walk.
* WALKED counted a flush's walk rows with COUNT_EN as it stood at each row,
  while the bench counts them with the value at the flush. The counter now
  takes the flush's enable for all its rows.

The sign-off command's mutants check then showed a fault of the RTL itself:
its own reading of the RTL made 240 latches, one per bit of the local
variables of the free list's ring arithmetic, because those functions were
static. Every function is now automatic, and the RTL reads with no latch.

After these changes every one of the ten bench runs passes at both levels
(bench_ops_per_kcycle = 10000). The top was placed and globally routed again
(commit ``29c5cdb``). The two new reset synchronizers joined the strip
regions, and the global route got more rip-up rounds, which cleared the one
overfull edge at the foot of the spine.

.. table:: Top before and after the fixes, slow corner, ideal clocks

   ==========================  ===============  ===============
   Figure                      R05              R07
   ==========================  ===============  ===============
   Setup WNS, func, placed     +61.4 ps         +50.9 ps
   Setup WNS, shift, placed    +258.6 ps        +253.5 ps
   Hold, placed (no tree)      +18.9 ps         +14.5 ps
   Global route overflow       0                0
   Setup WNS on route RC       -5.0 ps          -7.5 ps
   Top scan chains             1,011 max        1,011 max
   Reset synchronizer flops    4                8
   ==========================  ===============  ===============
