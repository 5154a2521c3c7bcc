.. ============================================================================
.. r09_slice_tree_and_route.rst  Slice clock tree and routing
.. ============================================================================

=====================================
R09  Slice clock tree and routing
=====================================

The slice was taken from placement through its clock tree, global and
detailed routing, repair on extracted parasitics, fill and GDS (commit
``74666fe``, ``make gds-slice views-slice``). Each step below fixed the fault
that the step before it showed. All timing is the flow's own, at the slow
corner for setup and the fast one for hold.

SRAM clock taps
---------------

The first tree hung each SRAM clock pin straight on the nearest leaf
buffer's input net. Four pins of 25 fF on one net slowed the branch below
it, so that registers arrived from 228 to 368 ps, the history SRAM 157 ps
ahead of the mean and two checkpoint SRAMs 48 ps behind it. Hold repair
then inserted 3,925 buffers, and setup fell to -122.6 ps.

Each SRAM clock pin now has a buffer of its own, fed from the ungated tree
net that, timed with its wire, brings the pin closest to 30 ps ahead of
the registers' mean. The nearest eight nets that arrive early enough are
tried in turn.

.. table:: SRAM clock taps

   ========================  =====================  =====================
   Figure                    Shared tap             Own buffer
   ========================  =====================  =====================
   Register arrival          228 to 368 ps          229 to 246 ps
   SRAM lead on the mean     -48 to +157 ps         +22 to +32 ps
   Hold buffers              3,925                  1,874
   Setup WNS after repair    -122.6 ps              -20.1 ps
   ========================  =====================  =====================

The flow had also timed ``scan_en`` against the clock gates with its 575 ps
budget. It is static while the clock runs and is held by case analysis in
both modes at sign-off, so it is a false path in the flow's own stages, as
it already was at the top.

Hold cells
----------

Every input port misses hold by about 35 ps at the fast corner before
repair: its budget counts from the mean arrival at a reference register,
derated early, against a capture clock derated late, with no common path
to credit. Of the 1,874 hold buffers, 1,217 were ``BUFx2`` and 680
``BUFx4``. With the delay cells ``HB1xp67`` to ``HB4xp67`` allowed to hold
repair alone and the margin at 5 ps, the count fell to 1,054, and to about
850 once routing was settled (finding 15 of the design review).

Global route
------------

The first global route overflowed on 177 gcell edges, 93 of them
horizontal, in two bands south and north of the history SRAM and at its
south-east corner. The checkpoint banks' buses cross there to the logic
east, and the history SRAM has a pin on every M4 track of its east edge.

.. table:: Global route overflow

   ====================================================  ================
   Change                                                Overfull edges
   ====================================================  ================
   First route, reserve 0.25 on M2 to M5                 177
   Reserve 0.20                                          106
   Bands at 50% density in global placement, reserve     16
   0.15
   Reserve 0.10                                          6
   Pin-side corners of the history SRAM left empty       5
   Pin-side halo 2.16 to 3.24 um                         4
   Reserve 0.05                                          0
   ====================================================  ================

A band at 60% density kept through legalization failed it (DPL-0036 and,
with taps under it, DPL-0033), so the bands and corners steer global
placement only. Once the halo, the corners and the checkpoint SRAM gap
(below) were in, the bands were no longer needed. They had pushed cells
east of the history SRAM to 73.9% against the floorplan check's 68% (75.3%
without the reach, 71.5% at 65% density), and without them the check reads
66.0% and the global and detailed routes stay clean, so they were
removed. The check of the stage counts an edge as over only past
the least track count that the router's reported capacity allows, as the
router itself does (GRT-9010). A second global route after timing repair
overflowed by one edge, so repair moved to the routed layout.

Detailed route
--------------

The first detailed route left four M4 spacing faults between checkpoint
SRAMs of one bank, which stood 32 nm apart on the pin grid while their M4
shapes reach both edges. With 96 nm between them the route is clean, in
14 s on 8 threads.

Results
-------

The first whole sign-off of this layout (R11) failed setup by 23.8 ps at
the clock gates of the input registers. After the RTL change that R11
records, the routed slice reads +0.5 ps setup and +6.4 ps hold in the flow,
with no router violation.
