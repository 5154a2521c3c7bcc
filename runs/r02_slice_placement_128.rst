.. ============================================================================
.. r02_slice_placement_128.rst  First slice placement
.. ============================================================================

=====================================
R02  First slice placement at 128
=====================================

The slice was floorplanned from its first synthesis and placed (commit
``22d8731``, ``make place-slice timing-slice check-slice``). The core was
sized so that the synthesized cell area is 56% of the placeable area, which
gave a die of 77.3 x 99.4 um instead of the planned 130 x 100 um, because the
slice has about half the estimated cells.

.. table:: Placed slice, slow corner, ideal clocks

   ======  ==========  =========  ==============  ==============
   Mode    Setup WNS   TNS        Hold (no tree)  Utilization
   ======  ==========  =========  ==============  ==============
   func    -12.5 ps    -19.2 ps   -9.6 ps         55.7% synthesized,
                                                  64.4% placed
   shift   +6792 ps    0          -9.6 ps
   ======  ==========  =========  ==============  ==============

The worst paths end in the checkpoint capture registers::

   slice_id_q[0] -> u_ckpt_capture.bank1_data_q[11]          -12.5 ps
   u_free_list.head_row_hot_q[13] -> u_ckpt_capture.bank0_data_q[61]   -1.5 ps

The capture cone selects, for each checkpointed slot, the map and head as
they stand before that slot, which is 430 to 560 ps of logic behind a head
select with 55 loads. The capture registers only feed the SRAM write at the
next edge, whose path has about 490 ps to spare, so the selection can move
behind them if routing needs the margin. A throw-away global route put this
path at -61 ps.

The floorplan check passed every item: six checkpoint SRAMs and the history
SRAM mirrored with pins east, a 6.88 um pin channel, no cell in a halo,
836 signal pins on the east edge on M2 and M4, signals on M2 to M5, and four
scan chains of 585 flops. The density east of the history SRAM was 65.5%.
Hold is not judged before the clock tree.
