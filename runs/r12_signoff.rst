.. ============================================================================
.. r12_signoff.rst  Whole sign-off of both levels and RTL freeze
.. ============================================================================

==============================================
R12  Whole sign-off of both levels, RTL freeze
==============================================

Both levels were rebuilt from the sources to GDS and signed off whole, in
every mode (func and shift) at the slow, typical and fast corners (commit
``7701556``, ``signoff run signoff/LEVEL.toml -j 8 --record``, the slice
first). The project's own checks ran on the same layouts (``make
equiv-slice equiv-top scan-sim-slice scan-sim-top xcheck slvt-share
utilization-slice utilization-top flat-timing-layout power-idle``).
Excerpts of the two sign-off reports are in ``runs/signoff/`` and their
figures in ``runs/signoff.csv``.

Changes since R11
-----------------

* RTL (commit ``121821e``): the slice's group and release fields are taken
  at every edge, without a clock gate on the port valid, after the slack
  miss of R11.
* Bare ports get a buffer after routing, the slice's outputs a ``BUFx6f``.
* The density bands around the history SRAM are gone (R09), and the slice
  meets its floorplan bars again.
* The top's long nets from the slices and its core reset take M5 to M7, its
  constants stay low, and its routed repair keeps 60 ps in hand.

Sign-off
--------

.. table:: Whole sign-off runs

   =========  =============  ==================================================
   Level      Verdict        Failed checks
   =========  =============  ==================================================
   rat_slice  SIGNOFF PASS   none (27 passed)
   rat_top    SIGNOFF OPEN   slack and ir, both pending (27 passed)
   =========  =============  ==================================================

.. table:: Main figures

   ===============================  ================  ================
   Figure                           rat_slice         rat_top
   ===============================  ================  ================
   Setup slack, func, slow          +8.4 ps           -38.9 ps
   Hold slack, worst corner         +6.4 ps           +4.2 ps
   Clock latency, skew (own regs)   234 ps, 19.7 ps   517 ps, 34.1 ps
   Power on the workload            41.76 mW          354.0 mW
   Static drop                      0.69% (4.9 mV)    3.92% (27.5 mV)
   DRC, router violations           0, 0              0, 0
   Coverage, lines and branches     100%, 100%        100%, 100%
   Mutants caught                   90%, 85%          96.7%, 95%
   Die (um)                         85.104 x 99.36    190.512 x 477.36
   ===============================  ================  ================

DRC passed with 12,214 (slice) and 119,917 (top) markers in the rules that
stock blocks also break, which the command does not judge. The top's
levels check passed on the slice's run of the same GDS and RTL. The top's
setup miss lies on the slices' result path down the spine to the merge
registers:

.. code-block:: text

   OPEN  slack  fail setup/func/SS: -0.038885 ns (at least 0),
         u_slice0/res_dst_tag[12] to u_merge.data_q[425]$_SDFF_PP0_/D;
         105 of 12201 endpoints miss, by 1.369 ns in all
   OPEN  ir     fail drop/VDD: 3.9223 % (at most 2), 27.5 mV at u_slice2
         fail drop/VSS: 3.9206 % (at most 2), 27.4 mV at u_slice6

The slice's power counts the SRAMs at their Liberty figures and the
specification's macro currents (37.57 mW of the 41.76 mW), and the top's
counts each slice at that figure.

Own checks
----------

.. table:: Project checks on the final layouts

   ================================  ==============================================  ======
   Check                             Result                                          Bar
   ================================  ==============================================  ======
   Equivalence to the RTL            slice proved in 4.9 s, top in 4.3 s             proof
   Scan shift simulation             slice 4 chains, top 37 chains, each returned    exact
                                     after exactly its length; the top's chains
                                     with both clocks, and each clock alone
   Four-state reset check            1,012 clk and 335 hclk edges, no unknown        none
                                     control output
   SLVT share                        slice 9.6%, top 15.1%, all 10.4%                32%
   Utilization, placeable area       slice 55.8% synthesized (layout 63.7%           56%
                                     placed), top 23.8% of its own rows
   Density east of the history SRAM  66.0% placed                                    68%
   Channels, spine                   6.48 um, 20.304 um                              10 um
   Flat timing, slow func            setup -11.1 ps, hold +24.4 ps                   0
   Flat timing, fast func            setup +173.9 ps, hold +1.4 ps                   0
   Flat tree, slow                   insertion 533.3 ps, skew 49.6 ps                650, 120
   Idle power, whole block           13.8% (full 99.3 mW, idle 13.7 mW)              15%
   ================================  ==============================================  ======

Flat timing misses setup by 11.1 ps in the slow func mode, on the same
slice-to-merge paths as the top's own miss. The top read through the
slice's timing model misses by more (see above), because the model keeps
the slice's output stage at its worst load. The flat run reads parasitics
from the flow's own extraction of both final layouts, not from sign-off's
files.

Idle power passes for the whole block, but a slice alone idles at 21.6% of
its full load, up from 8.7% in the development figures, because its input
registers now run at every edge (R11).

The floorplan check, run on the routed slice, reads 69.9% east of the
history SRAM and cannot trace the chains through the hold cells that now
sit on them. Its bars are placement bars, so ``make signoff`` runs it on the
placed layout, and the scan simulation covers the final chains.

RTL freeze
----------

RTL freeze was declared at commit ``121821e``, the last RTL change, made
for the slack miss of R11. From then on an RTL change needs a reason from a
report, a review or a failing test, given in its commit, and CI runs the
coverage check with the bench.
