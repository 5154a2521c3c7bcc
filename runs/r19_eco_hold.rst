.. ============================================================================
.. r19_eco_hold.rst  Hold of the paths that the top's ECO disturbed
.. ============================================================================

===================================================
R19  Hold of the paths that the top's ECO disturbed
===================================================

Release 1.0 (R18) missed one own check: flat timing of the ECO revision read
-0.2 ps of hold at the fast corner, from ``rob_release_tag[45]`` into
``u_release.tag_q[33]``, where the base reads +1.5 ps. The paths are the
same in both revisions. The capture clock arrives 1.7 ps later in the ECO
revision, and the top's own timing shows the same loss at the endpoint.

.. code-block:: text

   base:  u_release.tag_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  333.53  343.75   10.22 (MET)
   ECO:   u_release.tag_q[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)  335.28  343.86    8.58 (MET)

The clock tree's cells and places are as in the base, but the ECO's
detailed route gave 8 of the top's 352 clock nets other wires near its
edits (``clknet_8_2__f_clk``, ``clknet_leaf_4_clk`` and six more), while it
made room for the 41 touched nets. With the flow's extraction, 78 endpoints
lost 0.5 to 2.1 ps of fast-corner hold, 11 of them to under the repair's
margin of 10 ps. The top's sign-off still read +4.8 ps, because it times
the ports from its own mean clock arrival, but flat timing times these
input paths about 8.7 ps tighter.

The top's ECO stage now measures the fast-corner hold of every endpoint
within 15 ps before its edits and again after its route. An endpoint that
it lowered by more than 0.5 ps to under 10 ps gets a ``BUFx2`` in front of
it, placed with every other cell locked, and the new nets are routed as the
first ones were (commit ``4826d02``). It added 11 buffers, and no endpoint
then lies more than 0.5 ps under its base slack below 10 ps. The checks were
run again in the working build on that layout.

.. table:: Top ECO before and after

   ==================================  ===================  ===================
   Figure                              R18                  R19
   ==================================  ===================  ===================
   Cells added, removed                16, 2                27, 2
   Flat hold, fast func                -0.2 ps              +1.5 ps
   Flat setup, slow func               +8.5 ps              +8.5 ps
   Slice model against flat            -7.8 to -1.9 ps      -7.8 to -1.9 ps
   Sign-off setup, slow func           +5.6 ps              +5.6 ps
   Sign-off hold, fast func            +4.8 ps              +4.8 ps
   Sign-off verdict                    PASS                 PASS
   ==================================  ===================  ===================

``make eco-moves-top`` counts 27 cells against 40, no move and the grid the
same as the base's. The equivalence proof (3.5 s), the scan shift through
37 chains with both resets, the SLVT share (10.5%), the utilization
(24.1%) and the idle power (14.0%) passed on the new layout. The slice's
ECO is unchanged, and its whole sign-off was run again in the working build
(SIGNOFF PASS, 30 passed), since the top's levels check reads it.

Not run: ``make signoff`` and the release runs from a clean checkout of the
fix. ``.ci/run`` passed on a clean clone of ``4826d02``, the fix itself
(``ci: 25 passed, 0 failed``, 46 min 1 s beside the release runs and the
runs above). The commits after it change documents and records only.
