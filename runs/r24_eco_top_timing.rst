.. ============================================================================
.. r24_eco_top_timing.rst  The ECO top's timing after release 1.1
.. ============================================================================

=============================================
R24  The ECO top's timing after release 1.1
=============================================

Release 1.1 left the ECO revision's top with +0.8 ps of setup and +2.2 ps
of hold at sign-off (R22, R23), against the job's +5.0 ps and +3.9 ps
(release 1.0.1's figures less 1 ps). This record reads both paths on the
release run's reports, changes the top's ECO stage, and gives the changed
revision's whole sign-off run. It comes after release 1.1 and is not
released: release 1.1 keeps the figures of R23.

The working build was a copy of R23's release build, so that only the ECO
top's stage ran again (``make eco-top``, 8 threads).

1  The two paths
================

The setup path ran from ``u_flush_ctl.flush_slot_q[2]`` through the ECO's
column inverter ``eco_slot_column_2`` (``INVx4``) into the restore
command's column to ``u_slice0``. The inverter drove 44.5 fF, the two
column heads on either side of the spine and their wires, with a slew of
187 ps, and the first column buffer (``BUFx12f``) then took 124 ps against
80 to 98 ps for the next ones.

.. code-block:: text

   0.5760 ^ u_flush_ctl.flush_slot_q[2]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
   0.6845 v u_flush_ctl.flush_slot_q[2]$_DFF_P_/QN  cap  3.3 fF  slew  60 ps
   0.7664 ^ eco_slot_column_2/Y (INVx4_ASAP7_75t_R)  cap 44.5 fF  slew 187 ps
   0.8906 ^ column_3970_west_4/Y (BUFx12f_ASAP7_75t_R)
   1.1767 ^ u_slice0/rsr_flush_slot[2]                slack 0.0008 ns

The hold path ran from ``rob_flush_keep`` through its port buffer, the
carry gate ``eco_bound_carry_3`` (``AND4x2``) and the sum gate into
``u_flush_ctl.flush_bound_q[3]``, 61 ps from the port. The flow read its
four new flops' hold at 13.8 ps or more, and sign-off at 2.2 to 6.1 ps:
as at the base's input ports (R22, section 1), sign-off takes the port
budgets' reference register at the fast corner alone, and the flow on
both corners at once.

2  Change
=========

Commit ``43947bf`` changes three things in the ECO top's stage, none of
which adds a cell to the change itself:

* The column inverters are ``INVx8`` in place of ``INVx4``.
* The carry gates are the smallest of their kinds (``BUFx2``, ``AND2x2``,
  ``AND3x1``, ``AND4x1`` in place of ``BUFx4``, ``AND2x2``, ``AND3x4``,
  ``AND4x2``), which gives the keep input more delay to the new flops. The
  flow's setup slack at those flops fell from 49.6 ps to 17.6 ps at the
  least.
* A new flop's input from a clk input port whose hold lies within 14 ps
  of the repair's 10 ps margin gets a ``BUFx2`` of its own, where its
  setup slack is at least 40 ps, as the base's final stage does for the
  base's port endpoints. It took ``flush_bound_q[0]`` (11.6 ps in the
  flow) and ``flush_bound_q[1]`` (13.3 ps).

.. table:: Trials on sign-off's slack check (``--only slack``)

   =====================================  ==========  ==========  ===============
   Build                                  Setup       Hold        ECO cells
   =====================================  ==========  ==========  ===============
   Release 1.1 (R23)                      +0.8 ps     +2.2 ps     39 (23 hold)
   Inverters and carries                  +6.9 ps     +2.0 ps     18 (2 hold)
   With the port hold buffers             +6.9 ps     +8.1 ps     20 (4 hold)
   =====================================  ==========  ==========  ===============

With the inverters and carries alone, the flow read the setup of
``u_slice0/rsr_flush_slot[2]`` at 36.3 ps against 7.8 ps, and sign-off's
worst hold was ``flush_bound_q[0]`` at +2.0 ps (11.6 ps in the flow). With
the port hold buffers, the worst setup at sign-off is the base's path from
``rob_release_valid[1]`` into the release gate's enable (+6.9 ps; +6.8 ps
in the base) and the worst hold a scan input,
``u_dependency.capture_src_num_q[138]/SI`` (+8.1 ps).

The ECO's rerouting lowered the hold of 23 scan inputs below the margin in
release 1.1 and of 2 in this build. Which untouched wires the router moves
depends on the changed nets, and that difference was not traced further.

3  Whole sign-off run
=====================

``signoff run signoff/rat_top_eco.toml -j 6 --record`` ran on the working
build in 68 min 47 s. Every check passed but ``levels``, and the run's
verdict is SIGNOFF FAIL:

.. code-block:: text

   FAIL  levels       0 of 1 items passed, 0 s
           fail rat_slice: no run of its own has judged this GDS; see 'signoff help levels'
   SIGNOFF FAIL rat_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record

The working build was copied from R23's release build without its
sign-off folders, so it held no run of the slice's ECO revision, whose
GDS this top instantiates. That slice's GDS is the same bytes as in R23,
whose whole run of it passed; with that run's folder copied into the
working build, ``signoff run signoff/rat_top_eco.toml --only levels`` gave
``PASS  levels  1 of 1 items passed``. The run wrote its figures to
``runs/signoff.csv`` all the same.

A second whole run, ``signoff run signoff/rat_top_eco.toml -j 14`` with
the slice's run in place, then passed in 32 min 1 s, its record check
against those figures included:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS rat_top_eco: 31 passed; not applicable: antenna, rebuilt, faults

Its check lines are in ``runs/signoff/rat_top_eco.txt``.

.. table:: Sign-off figures of the ECO top

   ==========================  ===============  ===============
   Figure                      Release 1.1      This run
   ==========================  ===============  ===============
   Verdict                     PASS (R23)       PASS (second run)
   Setup, slow func            +0.8 ps          +6.9 ps
   Hold                        +2.2 ps          +8.1 ps
   Power, workload             220.955 mW       220.947 mW
   ECO cells changed           39               20
   Cell area                   5,037.2 um2      5,035.9 um2
   Mutant survivors            12, 24, 104      12, 24, 104
   ==========================  ===============  ===============

Both slack figures meet the job's targets for the ECO top (+5.0 ps and
+3.9 ps), and the setup now comes from a path of the base.

4  Own checks
=============

The project's checks of the ECO revision that the change can touch ran on
the working build, each through its make target; the slice's ECO and the
RTL are those of R23, so the slice's checks and the four-state check were
not run again.

.. table:: Own checks of the changed ECO revision

   =============================  ===================================  ===================================
   Check                          Release 1.1 (R23)                    This build
   =============================  ===================================  ===================================
   ECO cells, largest move        39 cells, no move                    20 cells, no move, grid unchanged
   Equivalence, top, to the RTL   proved, 5.5 s                        proved, 13.0 s
   Scan shift, top, both resets   37 chains, reset_both passed         37 chains, reset_both passed
   SLVT share, top and all        19.0%, 15.4%                         19.1%, 15.4%
   Utilization, top               24.0%, channels 6.48 um              24.0%, channels 6.48 um
   Slice straps at the top        PASS                                 PASS
   Idle power, whole              7.4% (top 4.4%)                      7.4% (top 4.4%)
   Flat, slow func                setup +3.0 ps, hold +5.3 ps          setup +8.0 ps, hold +6.3 ps
   Flat, fast func                hold +2.9 ps                         hold +5.8 ps
   Flat tree, clk, slow           insertion 556.0 ps, skew 40.8 ps     insertion 552.2 ps, skew 37.6 ps
   Slice model against flat       -5.6 to -1.2 ps                      -5.6 to -1.2 ps
   =============================  ===================================  ===================================

The flat timing now meets the job's targets for the ECO revision's slow
setup (+7.9 ps) and fast hold (+0.4 ps). Its slow-corner hold, +6.3 ps
against +20.1 ps asked, stays below the target, as the base's does
(+6.6 ps, R22); its worst path in this build was not read.

5  CI
=====

``.ci/run`` ran on a clean clone of commit ``43947bf`` with an empty home
folder, beside the whole sign-off run of section 3 and the checks of
section 4. It took 71 min 4 s and ended with ``ci: 28 passed, 0 failed``;
its layout checks of the ECO top (slack among them, against an empty
pending list) passed.

6  What is open
===============

The changed ECO revision is on ``main`` and signed off in the working
build, but not released; a release of it needs a release run from a clean
checkout. Release 1.1's ECO top keeps its
+0.8 ps and +2.2 ps. The flat timing targets of the ECO revision are given
in section 4.
