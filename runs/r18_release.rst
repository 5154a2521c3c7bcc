.. ============================================================================
.. r18_release.rst  Release 1.0 from a clean checkout
.. ============================================================================

======================================
R18  Release 1.0 from a clean checkout
======================================

Release 1.0 is commit ``b20d098``. It was cloned into an empty folder, with
``build/`` a link to an empty folder, and built and checked there with an
empty home folder in three steps: ``make signoff``, ``make handoff``, which
started once the layouts of both revisions were built and ran beside the
sign-off runs, and then ``signoff run --release`` on each of the four
configurations, the two revisions side by side and each slice ahead of its
top. The lock check ran, since the locked files stood beside the clone.

1  make signoff
===============

``make signoff`` rebuilt both levels of both revisions from the sources,
signed each off in a whole run and ran the project's own checks on each
revision. It took 90 min 17 s and ended with one miss.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults
   flat fast func: setup WNS 172.2 ps, TNS 0.0 ps, hold WNS -0.2 ps, propagated clocks
   flat fast func: FAIL (hold)
   failed steps: flat-timing-eco
   signoff: 32 passed, 1 failed

The layouts equal those of the working build: the final DEFs of both
revisions and the ECO top's GDS are the same bytes.

.. table:: Sign-off figures

   ==========================  ==========  ==========  ==========  ==========
   Figure                      rat_slice   slice ECO   rat_top     top ECO
   ==========================  ==========  ==========  ==========  ==========
   Setup, slow func            +10.2 ps    +8.9 ps     +4.2 ps     +5.6 ps
   Hold, fast func             +6.4 ps     +6.4 ps     +5.1 ps     +4.8 ps
   Setup, shift                +6.75 ns    +6.75 ns    +180 ps     +182 ps
   Static drop, worst rail     0.69%       0.69%       1.67%       1.67%
   Power, workload             41.76 mW    41.76 mW    353.9 mW    353.9 mW
   Coverage, lines, branches   100, 100%   100, 100%   100, 100%   100, 100%
   Mutants, all, control       100, 90%    100, 90%    96.7, 95%   93.3, 95%
   Synthesized cells           21,635      21,630      17,387      17,424
   Cells added, removed        n/a         7, 0        n/a         16, 2
   ==========================  ==========  ==========  ==========  ==========

.. table:: Own checks, base and ECO revision

   =============================  ===================================  ===================================
   Check                          Base                                 ECO
   =============================  ===================================  ===================================
   Equivalence to the RTL         slice 5.2 s, top 4.1 s, proved       slice 7.9 s, top 4.0 s, proved
   Scan shift, both resets        4 and 37 chains, reset_both passed   4 and 37 chains (chain 34 of
                                                                       1,015), reset_both passed
   Four-state check               XCHECK PASS                          XCHECK PASS
   SLVT share, all                10.5%                                10.5%
   Utilization, top               24.1%, channels 6.48 um              24.1%, channels 6.48 um
   Idle power, whole              14.0%                                14.0%
   Flat, slow func                setup +7.2 ps, hold +21.0 ps         setup +8.5 ps, hold +21.5 ps
   Flat, fast func                hold +1.5 ps                         hold -0.2 ps (miss)
   Flat tree, clk, slow           insertion 526.6 ps, skew 30.7 ps     insertion 527.5 ps, skew 31.5 ps
   Slice model against flat       -7.7 to -1.9 ps                      -7.8 to -1.9 ps
   Slice power at the top         41.7610 against 41.7610 mW           41.7610 against 41.7612 mW
   ECO cells, largest move        n/a                                  7 and 16 cells, no move, grid
                                                                       the same
   =============================  ===================================  ===================================

The miss is the ECO revision's flat hold at the fast corner, -0.2 ps from
``rob_release_tag[45]`` into ``u_release.tag_q[33]`` (base +1.5 ps). The
capture clock there arrives 1.7 ps later than in the base. The ECO's
detailed route gave 8 clock nets near its edits other wires, and 78 of the
top's endpoints lost 0.5 to 2.1 ps of hold. The top's own sign-off still
reads +4.8 ps, because it times the ports from its own mean clock arrival,
about 8.7 ps earlier than the flat run's for these paths. The fix came
after the release (R19).

2  make handoff
===============

``make handoff`` wrote the 22 files of each revision with their checksums
(``manifest.txt``), 677 MB for the base and 679 MB for the ECO revision, in
1 min 44 s. Every port of each Liberty view has its arcs but those allowed
without. Both revisions' LEF abstracts are the same bytes, since the ECO
changes no pin, outline or strap.

3  Release runs
===============

Each configuration passed its release run. The runs read the layouts that
``make signoff`` had built, and their figures equal that run's.

.. code-block:: text

   SIGNOFF PASS rat_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS rat_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Their check lines are in ``runs/signoff/release_1.0.txt``. The release
runs do not run the project's own checks, so the ECO revision's flat hold
miss of section 1 stands beside them.

4  Not run
==========

CI was not run on the release commit itself. It passed on ``4aa71a7``
before it (``ci: 25 passed, 0 failed``, 47 min 35 s beside a whole sign-off
run) and on ``4826d02`` after it (R19). The commits between ``4aa71a7`` and
the release change the ECO's top stage, the GDS stream, the four-state
check's ROB model, the scan check and records.
