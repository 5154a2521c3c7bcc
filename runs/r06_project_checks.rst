.. ============================================================================
.. r06_project_checks.rst  Project checks seen to fail
.. ============================================================================

=====================================
R06  Project checks seen to fail
=====================================

Each check that the project writes was run once on a bad input and seen to
fail, and then on the real layout and seen to pass.

.. table:: Checks on bad inputs

   ======================  =====================================  ==========================================
   Check                   Bad input                              Result
   ======================  =====================================  ==========================================
   Slice floorplan check   copy of the placed slice's DEF with    ``check macros FAIL ... the history SRAM
   (``make check-slice``)  the history SRAM turned from FN to N   is R0``, exit 1
   Top floorplan check     copy of the placed top's DEF with      ``check slices FAIL ... u_slice4 is R0``,
   (``make check-top``)    ``u_slice4`` turned from FN to N       ``check: 1 failed``, exit 1
   Slack gate              a timing summary of -12.5 ps setup     ``slack bad func setup: -12.5 ps NOT
   (``check_slack.py``)    and -9.6 ps hold with no pending row   LISTED``, exit 1
   Top report stage        a database and SDC broken one way at   the stage stops on an unmatched query, an
   (``make timing-top``)   a time                                 unconstrained endpoint, an illegal
                                                                  placement, a supply pin on no net and a
                                                                  grid that ``check_power_grid`` rejects
   ======================  =====================================  ==========================================

The bad inputs were made with ``CHECK_LAYOUT`` pointing at an edited copy of
the placed DEF, for example::

   sed 's/^\(    - u_slice4 rat_slice + FIXED ( 104112 356400 )\) FN ;/\1 N ;/' \
       build/rat_top/place.def > build/topcheck/place_r0.def
   CHECK_LAYOUT=build/topcheck/place_r0.def make check-top

On the real layouts of R04 and R05 both floorplan checks pass every item.
