.. ============================================================================
.. r03_top_placement_128.rst  First top placement
.. ============================================================================

==================================
R03  First top placement at 128
==================================

The top was placed with eight copies of the placed slice's abstract (commit
``22d8731``, ``make place-top``). The die is 175.8 x 468.7 um, with a 20.3 um
spine, 6.48 um channels, a 21.6 um north strip and a 30.2 um south strip.

In the first attempt every broadcast net was buffered down the spine, and
the trial global route did not converge (127,104 tracks of overflow). The
broadcast nets were then split into repeater chains over the slice columns,
one repeater over each slice row and one at the column foot, as the design
review's finding 10 asks. Regions hold the north strip logic, the south strip
logic and the fabric block at the east end, because the placer had pulled
them into the spine.

.. table:: Placed top, slow corner, ideal clocks

   ======  ==========  ==========  ======================
   Mode    Setup WNS   TNS         Worst endpoints
   ======  ==========  ==========  ======================
   func    -47.5 ps    -525 ps     31, all u_merge.data_q
   shift   +288 ps     0
   ======  ==========  ==========  ======================

The worst path runs from ``u_slice0/res_dst_tag`` (122 ps inside the slice)
through about eight small buffers and the row OR gates down the spine to the
override mux in front of ``u_merge.data_q``, arriving at 823 ps against
776 ps. A trial global route still overflowed in the spine (2,912 gcells,
mostly vertical), and timing on its parasitics was -252 ps before repair.
The southbound result bus and the release and restore buses are the next
work.
