.. ============================================================================
.. r05_top_placement_144.rst  Top placement and global route at 144
.. ============================================================================

==============================================
R05  Top placement and global route at 144
==============================================

The top was synthesized, placed and globally routed on the views of the
placed slice of R04 (commit ``e6bec2f``, ``make synth-top place-top
groute-top timing-top``, then ``make timing-top TOP_STAGE=groute``). The
die is 187.92 x 477.36 um, with a 20.3 um spine, 6.48 um channels, a
21.6 um north strip and a 38.88 um south strip. The top's own logic is
17,373 synthesized cells.

Three causes were found and fixed after R03:

* Synthesis had folded each result bit into one OR tree of all eight
  slices, placed anywhere in the spine behind chains of small buffers.
  ``rat_spine_row`` now keeps its border, so each row's OR gate is placed
  beside its two slices with one strong repeater, and the trunks between rows
  run on M6 and M7.
* Placement and repair estimated every wire with the platform's average
  resistance (32 ohm/um, against about 12.5 on M7), and buffered the long
  buses every 20 to 40 um. Long nets now carry their routing layers, and the
  estimates follow those layers.
* The release and restore buses still ran down the spine. They now run as
  repeater chains over the slice columns, like the broadcast (design review,
  finding 10).

.. table:: Top before and after, slow corner, ideal clocks

   ==========================  ===============  ===============
   Figure                      R03 (128)        R05 (144)
   ==========================  ===============  ===============
   Setup WNS, func, placed     -47.5 ps         +61.4 ps
   Setup TNS, func, placed     -525 ps          0
   Setup WNS, shift, placed    +288 ps          +258.6 ps
   Hold, placed (no tree)      +4.4 ps          +18.9 ps
   Global route overflow       127,104 tracks   0
   Setup WNS on route RC       -252 ps          -5.0 ps
   SLVT share of top cells     1.3%             12.8%
   ==========================  ===============  ===============

On global-route parasitics four ``u_merge.data_q`` endpoints miss by up to
5.0 ps. The congestion map of this first global route without overflow is
``pictures/rat_top_groute_congestion.png``. The layer reserve on M6 and M7
is 0.10, against 0.25 on M2 to M5, because M6 and M7 hold no cell pins here
and carry long trunks with few vias. Only detailed routing, which has not
been run, can confirm that reserve. The congestion map is computed by a
project script from the router's guides, within about 10% of the router's
own totals.
