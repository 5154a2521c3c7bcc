.. ============================================================================
.. runs.rst  Table of runs
.. ============================================================================

====
Runs
====

Every run that decided something is listed below with the stage it reached.
Setup is at the slow corner and hold at the fast one, with ideal clocks up
to placement and propagated clocks from the clock tree on. Routed figures
are the flow's own up to R10 and the sign-off command's from R11 on.
Overflow is that of global routing, and the DRC count is the router's. Area
is the synthesized standard-cell area.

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
   R09    rat_slice  cts        -122.6       n/a         n/a        n/a         n/a    2,948
   R09    rat_slice  routed     -20.4        -94.6       +5.8       0           0      2,948
   R10    rat_top    routed     +2.1         0           +5.4       0           0      n/a
   R11    rat_slice  sign-off   -23.8        -41.8       +6.4       0           0      2,948
   R11    rat_top    sign-off   -37.5        -1,068      +3.7       0           0      n/a
   R12    rat_slice  sign-off   +8.4         0           +6.4       0           0      2,962
   R12    rat_top    sign-off   -38.9        -1,369      +4.2       0           0      n/a
   R14    rat_slice  sign-off   +10.2        0           +6.4       0           0      2,962
   R14    rat_top    sign-off   +7.9         0           +7.7       0           0      n/a
   R15    rat_top    sign-off   -20.7        n/a         +7.4       0           n/a    n/a
   R16    rat_slice  sign-off   +10.2        0           +6.4       0           0      2,962
   R16    rat_top    sign-off   +4.2         0           +5.1       0           0      n/a
   R17    slice ECO  sign-off   +8.9         0           +6.4       0           0      n/a
   R17    top ECO    sign-off   +5.6         0           +4.8       0           0      n/a
   R18    rat_slice  release    +10.2        0           +6.4       0           0      2,962
   R18    rat_top    release    +4.2         0           +5.1       0           0      n/a
   R18    slice ECO  release    +8.9         0           +6.4       0           0      n/a
   R18    top ECO    release    +5.6         0           +4.8       0           0      n/a
   R19    top ECO    sign-off   +5.6         0           +4.8       0           0      n/a
   R20    rat_slice  release    +10.2        0           +6.4       0           0      2,962
   R20    rat_top    release    +4.2         0           +5.1       0           0      n/a
   R20    slice ECO  release    +8.9         0           +6.4       0           0      n/a
   R20    top ECO    release    +6.0         0           +4.9       0           0      n/a
   R21    rat_slice  ci layout  +11.3        0           +3.3       0           0      n/a
   R21    rat_top    ci layout  -1.1         -1.1        +6.9       0           0      n/a
   R21    slice ECO  ci layout  +11.0        0           +3.3       0           0      n/a
   R21    top ECO    ci layout  -0.5         -0.5        +7.5       0           0      n/a
   R22    rat_slice  sign-off   +10.6        0           +5.8       0           0      n/a
   R22    rat_top    sign-off   +6.8         0           +8.5       0           0      n/a
   R22    slice ECO  sign-off   +9.6         0           +5.8       0           0      n/a
   R22    top ECO    sign-off   +0.8         0           +2.2       0           0      n/a
   R23    rat_slice  release    +10.6        0           +5.8       0           0      n/a
   R23    rat_top    release    +6.8         0           +8.5       0           0      n/a
   R23    slice ECO  release    +9.6         0           +5.8       0           0      n/a
   R23    top ECO    release    +0.8         0           +2.2       0           0      n/a
   R24    top ECO    sign-off   +6.9         0           +8.1       0           0      n/a
   R25    rat_slice  sign-off   +10.6        0           +5.8       0           0      n/a
   R25    rat_top    sign-off   +17.2        0           +9.2       0           0      n/a
   R25    slice ECO  sign-off   +9.6         0           +5.8       0           0      n/a
   R25    top ECO    sign-off   +18.6        0           +9.8       0           0      n/a
   =====  =========  =========  ===========  ==========  =========  ==========  =====  ===========

The records are ``r01_first_synthesis.rst`` to ``r25_full_ring_flush.rst``.
The rows of R17 to R25 named ECO are the ECO revision (``rat_slice_eco`` and
``rat_top_eco``). R18, R20 and R23 are releases 1.0, 1.0.1 and 1.1 from a
clean checkout, and their rows are the release runs. R21's rows are the layout
checks of CI on release 1.1's second attempt, the clock-gated slice.
R22's rows are the whole sign-off runs of the third attempt in the working
build. R24's row is the changed ECO top after release 1.1, whose first
whole run failed ``levels`` alone and whose second passed, with the same
figures (R24, section 3). R25's rows are the whole sign-off runs of the
flush control's mend in the working build, the top laid out again. R14's rows
are slack runs of sign-off alone, and R15's row is the gated slice's top,
which was reverted. R09's
clock-tree row is its first tree, with the SRAM clocks on a shared tap.
Synthesis slack is the tool's figure with ideal clocks and wires by fan-out.
R03's overflow is that of a trial global route, before the broadcast was
moved over the slice columns.
