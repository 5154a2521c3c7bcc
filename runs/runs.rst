.. ============================================================================
.. runs.rst  Table of runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below with the stage it reached.
Timing is at the slow corner with ideal clocks, since no clock tree has been
built yet. Overflow is that of global routing, and the DRC count is the
router's. Area is the synthesized standard-cell area.

.. table:: Runs

   =====  =========  =========  ===========  ==========  =========  ==========  =====  ===========
   Run    Level      Stage      WNS (ps)     TNS (ps)    Hold (ps)  Overflow    DRC    Area (um2)
   =====  =========  =========  ===========  ==========  =========  ==========  =====  ===========
   R01    rat_slice  synthesis  -28.0        -1,967      n/a        n/a         n/a    2,593
   R01    rat_top    synthesis  met          n/a         n/a        n/a         n/a    n/a
   R02    rat_slice  placement  -12.5        -19.2       -9.6       not run     n/a    2,593
   R03    rat_top    placement  -47.5        -525        +4.4       127,104     n/a    n/a
   R04    rat_slice  placement  -20.1        -183.8      -7.7       not run     n/a    2,948
   R05    rat_top    placement  +61.4        0           +18.9      n/a         n/a    n/a
   R05    rat_top    groute     -5.0         -16.6       n/a        0           n/a    n/a
   R07    rat_top    placement  +50.9        0           +14.5      n/a         n/a    n/a
   R07    rat_top    groute     -7.5         -10.2       n/a        0           n/a    n/a
   =====  =========  =========  ===========  ==========  =========  ==========  =====  ===========

The records are ``r01_first_synthesis.rst`` to ``r08_mutants.rst``.
Synthesis slack is the tool's figure with ideal clocks and wires by fan-out.
R03's overflow is that of a trial global route, before the broadcast was
moved over the slice columns.
