.. ============================================================================
.. r14_result_path.rst  Slice result path and the slice's timing model
.. ============================================================================

====================================================
R14  Slice result path and the slice's timing model
====================================================

R12 left the top 38.9 ps short of setup on 105 paths from the slices'
result pins down the spine to the merge registers (``u_merge.data_q``).
Flat timing on the flow's own extraction read the same paths at -11.1 ps.
This run took the paths apart, found why the two figures differ, and fixed
the slice's output stage. The layouts before the fix are those of commit
``f470939`` (identical to R12), the layouts after it those of ``db5546b``.

1  Path breakdown
=================

``make view-accuracy`` (``flow/flat/view_paths.tcl``) times every path into
the merge registers twice on sign-off's netlists and slow-corner SPEF: once
through the slice's Liberty view and once flat, with the slices' own
netlist and parasitics. The worst path from slice 0 (row 0, farthest from
the merge) and from slice 3 (row 3, nearest) broke down as below, flat,
with OCV applied, before the fix.

.. table:: Worst paths into the merge registers, slow corner, before the fix (ps)

   ====================================  ==========  ==========
   Stage                                 slice 0     slice 3
   ====================================  ==========  ==========
   Clock to the slice's result flop      538.5       538.7
   Flop, inverter, port buffer           125.6       129.1
   Wire to the row gate                  7.9         8.3
   Row 0 OR2 and repeater                52.4        n/a
   Row 1 OR3, trunk and repeater         108.7       n/a
   Row 2 OR3, trunk and repeater         102.6       n/a
   Row 3 OR3, trunk and repeater         99.4        47.3
   Trunk to the merge, two rebuffers     144.9       149.5
   In-group override (four gates)        157.0       157.2
   Arrival at ``data_q``                 1,317.0     1,030.1
   Capture clock less uncertainty,       1,284.7     1,280.0
   CRPR and setup
   Slack                                 -32.3       +249.9
   ====================================  ==========  ==========

The port buffer of every result output drove the slice's port and, on the
same net, the wire to the checkpoint SRAM's data inputs with its hold
cells (17 fF in all). The slice's timing view therefore gave each result
pin a pin capacitance of 17.1 fF and a clock-to-output taken with that load
in the table, and the top added its own wire on top. The model read the
paths 4.0 to 11.4 ps worse than flat on the same parasitics, and the rest of
R12's 28 ps gap came from the flat run of R12 reading the flow's own
extraction instead of sign-off's.

2  Fix
======

The final slice stage now moves the loads inside the slice off each output
port's net onto a buffer of their own (``split_port_loads`` in
``flow/common/ports.tcl``, 164 ports), so that the port buffer drives the
spine's wire alone. The slice's view gives the result pins 8.4 fF, which is
the wire from the port buffer to the pin, and 354 ps nominal clock-to-output
at that load, against 360 ps at 17.1 fF before.

.. table:: Before and after (sign-off figures unless named)

   =========================================  ==============  ==============
   Figure                                     before (R12)    after (R14)
   =========================================  ==============  ==============
   Top setup slack, slow func                 -38.9 ps        +7.9 ps
   Top hold slack, fast func                  +4.2 ps         +7.7 ps
   Slice setup slack                          +8.4 ps         +10.2 ps
   Slice hold slack                           +6.4 ps         +6.4 ps
   Top routed repair, flow's own figure       -17.4 ps        +34.8 ps
   Model minus flat, paths into the merge     -11.4 to -4.0   -7.7 to -2.9
   Flat slack, worst path into the merge      -32.3 ps        +10.9 ps
   =========================================  ==============  ==============

The model stays on the pessimistic side on every endpoint. The remaining
gap is extraction: the views are written from the layout tool's own
extraction of the slice, sign-off extracts again with its own. A slow view
written from sign-off's SPEF of the slice matched flat to 0.1 ps on the
worst endpoint but came out 0.1 ps optimistic on another, so the views keep
the layout tool's extraction. ``scripts/view_accuracy.py`` fails where the
model is optimistic or more than 1% of the period (8.3 ps) pessimistic; it
fails on the layouts before the fix (11.4 ps) and passes after it.

3  Not done
===========

The other candidate causes (the spine's repeater plan, scheduled
skew on the dispatch registers, the override's logic form) were not needed
and not changed. A delay of two buffers behind the dispatch registers'
clock gate was written and left out again, because it would have put those
registers outside the port-register clock window. The override and the
trunk's fanout to it (about 300 ps of the 1,317 ps arrival) remain the
largest part of the path.
