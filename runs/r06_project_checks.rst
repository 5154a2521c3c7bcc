.. ============================================================================
.. r06_project_checks.rst  Project checks seen to fail
.. ============================================================================

=====================================
R06  Project checks seen to fail
=====================================

Each check that the project writes was run once on a bad input and seen to
fail, and then on the real layout and seen to pass.

.. list-table:: Checks on bad inputs
   :header-rows: 1
   :widths: 22 38 40

   * - Check
     - Bad input
     - Result
   * - Slice floorplan check (``make check-slice``)
     - copy of the placed slice's DEF with the history SRAM turned from FN
       to N
     - ``check macros FAIL ... the history SRAM is R0``, exit 1
   * - Top floorplan check (``make check-top``)
     - copy of the placed top's DEF with ``u_slice4`` turned from FN to N
     - ``check slices FAIL ... u_slice4 is R0``, ``check: 1 failed``, exit 1
   * - Slack gate (``scripts/check_slack.py``)
     - a timing summary of -12.5 ps setup and -9.6 ps hold with no pending
       row
     - ``slack bad func setup: -12.5 ps NOT LISTED``, exit 1
   * - Top report stage (``make timing-top``)
     - a database and an SDC broken one way at a time
     - the stage stops on an unmatched query, an unconstrained endpoint, an
       illegal placement, a supply pin on no net and a grid that
       ``check_power_grid`` rejects

The bad inputs were made with ``CHECK_LAYOUT`` pointing at an edited copy of
the placed DEF, for example::

   sed 's/^\(    - u_slice4 rat_slice + FIXED ( 104112 356400 )\) FN ;/\1 N ;/' \
       build/rat_top/place.def > build/topcheck/place_r0.def
   CHECK_LAYOUT=build/topcheck/place_r0.def make check-top

On the real layouts of R04 and R05 both floorplan checks pass every item.
