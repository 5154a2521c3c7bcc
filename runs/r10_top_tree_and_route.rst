.. ============================================================================
.. r10_top_tree_and_route.rst  Top clock trees and routing
.. ============================================================================

=================================
R10  Top clock trees and routing
=================================

The top was built on the routed slice's views (commit ``74666fe``,
``make gds-top``). The core tree balances the slices' clock-pin-to-register
latency from their models against the top's own registers: it reaches the
slice pins at 262 ps and the top's registers at up to 548 ps, with 17 ps
of skew by the tree builder's own count. The fabric tree has 68 sinks at
122 ps.

Bus layers
----------

The first detailed route did not close. After two rounds 81,215 violations
were left, most of them shorts on M6 (20,812) and M7 (23,098):

.. code-block:: text

   Violations left: 23098 Short on M7, 20812 Short on M6, 9085 Cut Spacing
   on V6, 4458 Lef58EolKeepOut on M6, 4122 Lef58EolKeepOut on M5
   281 at ( 75.44 457.72 ) - ( 83.44 459.95 ): more nets than tracks

The shorts lay down the spine (x from 80 to 120 um, at every height) and
along the north strip, between nets of the column and result buses, which
were held to M6 and M7 alone. The global route had found no overflow with
a reserve of 0.10 on M6 and M7, which the straps and their V6 arrays take
more of than that. The buses may now take M5 as well, and the reserve on
M6 and M7 is 0.20. The next detailed route closed with no violation in
5 minutes on 8 threads.

.. table:: Top detailed route

   ==========================  ===============  ===============
   Figure                      Buses on M6-M7   Buses on M5-M7
   ==========================  ===============  ===============
   Global route overflow       0                0
   Violations left             81,215           0
   Detailed route time         2.4 min          5.0 min
   ==========================  ===============  ===============

First whole sign-off
--------------------

The first whole sign-off run of the top (R11) found the top's own misses:
31 unread AHB inputs and 320 unlisted crossings, now listed in its
configuration, a reset repeater chain 4.3 ps over its maximum delay, whose
nets now take M5 to M7, and setup at -37.5 ps from slice result pins that
an inverter inside the slice drove onto a 20 fF wire.
