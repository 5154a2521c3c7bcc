.. ============================================================================
.. r17_eco.rst  Late change as an ECO on the routed layouts
.. ============================================================================

================================================
R17  Late change as an ECO on the routed layouts
================================================

The keep flush of the specification, section 15, was applied as a stage of
each level on the base revision's final database (``make eco-slice``,
``make eco-top``). The stages edit the netlist in the database, place the
new cells with every other cell locked, place the fill again and route the
touched nets only. Each stage takes one to three minutes. Timing below is
the layout tool's own extraction at the slow corner unless it is named as
sign-off's.

1  Slice
========

The first stage used the spare gates beside the history SRAM (four XNOR2
and three OR2). They lie 27 to 70 um from the window compare, which was
placed by the pin edge next to ``u_walk.flush_slot_q``, and the twelve
touched nets took 741 um of wire.

.. code-block:: text

   eco: setup WNS -96.8 ps, TNS -307.8 ps, hold WNS 6.6 ps
   u_walk.step_window_q[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  998.44 1095.27  -96.83 (VIOLATED)

The stage now places seven new cells at the centre of the compare's inputs,
which the window reaches with 172 ps to spare (348 ps in the base). The
spares stay as they are (review finding 30).

2  Top
======

On sign-off's parasitics of the base, ``flush_slot_q`` reaches the ring
compare's registers with 60.0 ps to spare (``first_q[53]``), too little for
an adder behind it. The patch therefore registers the sum slot + keep at
acceptance in four new flops, ``flush_bound_q``, which take over the slot
flops' loads. Three placements of the increment were tried.

.. table:: Increment placements, worst slack into the four ``flush_bound_q`` flops

   ==================================================  =========  ========
   Increment                                           Setup      Hold
   ==================================================  =========  ========
   beside the flops, on the register inputs after      -70.4 ps   +25.6 ps
   their hold buffers
   at the port buffers, each sum driving 52 um to      +4.2 ps    +13.1 ps
   its flop
   carries at the port buffers, sums beside the flops  +52.4 ps   +16.1 ps
   ==================================================  =========  ========

The keep input reaches its register through five hold buffers (125 ps at
the slow corner), and in the first placement their last buffer drove the
wire to the increment, 73.5 ps with a slew of 129 ps, into an AND4x1 of
90.5 ps. In the second the XOR2x2 sum took 108.6 ps into 14.4 fF with a
slew of 120 ps, and the flop's setup grew to 53 ps. The third is the stage
as built. Its sixteen cells and two removed slew buffers are listed in
section 15.2 of the specification.

The review of the change (design review, section 4) found the four new
nets to the column heads routed on M4 through the south strip. They now
keep the column's layers (commit ``0b405b9``), and the worst setup of the
stage moved from 22.7 to 22.5 ps and its hold from 6.0 to 5.6 ps.

3  Sign-off
===========

The first top run failed to read the netlist, because a cell and a net of
the ECO had the same name (``eco_bound_carry_0``), so the nets were
renamed. The first slice run failed its frozen check on an exception that
matched nothing (``FILLER_*``): fill cells are placed again under the same
names, so the exception was removed.

.. code-block:: text

   SIGNOFF PASS rat_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   SIGNOFF PASS rat_top_eco: 30 passed; not applicable: antenna, rebuilt, faults, record
   SIGNOFF FAIL rat_top_eco (not signed off): 29 passed; failed: levels; not applicable: antenna, rebuilt, faults, record
           fail rat_slice: no run of its own has judged this GDS; see 'signoff help levels'

The second line is the top before the column nets got their layers, the
third after. In between the slice's GDS had been streamed again from the
same database, and the GDS held the date of each stream. The GDS is now
written without it (commit ``accc595``), so the same layout gives the same
bytes. Both runs wrote their figures to ``runs/signoff.csv``, and excerpts
are in ``runs/signoff/``.

.. table:: Main figures, sign-off

   ==========================  ===================  ===================
   Figure                      rat_slice_eco        rat_top_eco
   ==========================  ===================  ===================
   Setup, slow func            +8.9 ps              +5.6 ps
   Hold, fast func             +6.4 ps              +4.8 ps
   Cells added, removed        7, 0                 16, 2
   Cells resized, moved        0, 0                 0, 0
   Nets with other wires       18 (14 touched)      1,780 (41 touched)
   Power, workload             41.76 mW             353.9 mW
   ==========================  ===================  ===================

Against the base (R16) the slice's setup fell from +10.2 to +8.9 ps and the
top's hold from +5.1 to +4.8 ps, on paths that the ECO does not touch but
whose neighbouring wires the router moved. At the top the router gave 1,780
nets other wires while it made room for the 41 touched ones.

4  Own checks
=============

``scripts/eco_moves.py`` gives 7 cells changed in the slice and 16 at the
top, against 150 and 40, no cell moved, and the grid the same as the
base's. Its self-test fails on a moved cell, 200 resized cells, an
unreadable place, a cut file, a changed supply wire and a missing file.
On the first ECO layouts the scan shift passed through 4 chains of the
slice and 37 of the top (chain 34 now 1,015 flops) with both resets
held through a shift, the four-state check, the SLVT share (9.6%, 16.6%,
10.5%) and the idle power (14.0%) passed. The floorplan check on the ECO
slice's final layout passed, with the density east of the history SRAM
printed and not judged (70.3%, a placement bar).

5  Not run
==========

The own checks were not repeated on the top after the column nets got
their layers, and equivalence, flat timing and the model's accuracy were
not run on the ECO revision here. ``make signoff`` from a clean checkout
(R18) runs all of them on both revisions.
