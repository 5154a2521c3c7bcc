.. ============================================================================
.. r04_slice_144.rst  Slice synthesis and placement at 144 registers
.. ============================================================================

================================================
R04  Slice synthesis and placement at 144
================================================

The slice was synthesized and placed again with PREGS_PER_SLICE = 144
(commit ``caa3da0``, ``make place-slice timing-slice check-slice
views-slice``). The floorplan follows the synthesized area, so the core grew
with the cells while the height and the macro places stayed as in R02.

.. table:: Slice at 128 and at 144 registers

   =====================  =============  =============
   Figure                 R02 (128)      R04 (144)
   =====================  =============  =============
   Synthesized cells      19,076         21,533
   SLVT share             5.7%           6.0%
   Synthesized area       2,593 um2      2,948 um2
   Placeable area         4,658 um2      5,288 um2
   Starting utilization   55.7%          55.8%
   Signal pins            836            897
   Scan chains            4 x 585        4 x 680 or 681
   Setup WNS, func        -12.5 ps       -20.1 ps
   Setup TNS, func        -19.2 ps       -183.8 ps
   Setup WNS, shift       +6792 ps       +6794 ps
   =====================  =============  =============

The worst paths are still the checkpoint capture cone
(``grp_dst_num_q -> u_ckpt_capture.bank0_data_q`` and ``slice_id_q ->
u_ckpt_capture``), within the -42 ps target for placement. The floorplan
check passed every item. Hold is not judged before the clock tree.
