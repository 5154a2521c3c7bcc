.. ============================================================================
.. r11_first_signoff.rst  First whole sign-off runs of both levels
.. ============================================================================

=============================================
R11  First whole sign-off runs of both levels
=============================================

Both levels were signed off whole for the first time on their first routed
layouts (commit ``74666fe``, ``signoff run signoff/LEVEL.toml -j 6``). Each
run failed, and every failure led to a change.

.. table:: Failures of the first whole runs

   =========  ============  =====================================  ====================================
   Level      Check         Report                                 Change
   =========  ============  =====================================  ====================================
   rat_slice  slack         setup/func/SS -23.8 ps, from           The input registers take their
                            ``rel_valid[2]`` to the release        fields at every edge, without a
                            clock gate's enable; ``grp_valid``     gate on the port valid (RTL)
                            to its gate was the other miss
   rat_slice  electrical    17 ports meet logic with no buffer     Bare ports get a buffer in the
                                                                   final stage
   rat_slice  record        no row in ``runs/signoff.csv``         Runs are recorded
   rat_top    structure     31 unread inputs (write data above     Listed with their reason
                            bit 1, HTRANS[0])
   rat_top    crossings     320 crossings with no entry            Listed with their schemes
   rat_top    slack         recovery -4.3 ps, ``rst_n`` to the     The core reset net takes M5 to M7
                            north reset synchronizer
   rat_top    slack         setup -37.5 ps, slice result pins to   The slice's outputs leave through
                            the merge, behind a slice inverter     ``BUFx6f``, and slice nets over
                            on a 20 fF wire; min_period -6.1 ps    100 um take M5 to M7
                            of the slice's model
   rat_top    ir            3.87% (27.1 mV) at ``u_slice2``,       Not mended, see below
                            against 2%
   rat_top    levels        the slice's run failed                 Follows the slice
   =========  ============  =====================================  ====================================

The slice's miss came from the clock gates of its input registers, whose
clock pins lead the registers' mean arrival by 131 ps:

.. code-block:: text

   u_grp_gate.u_icg/GCLK ... grp_dst_num_q[61]$_DFF_P_/CLK      0.2765  (reference)
   rel_valid[2] (in)                                              0.8555
   u_free_list.u_rel_gate.u_icg/ENA                               0.9275
   u_free_list.u_rel_gate.u_icg/CLK                               0.9786
   library setup time                                            -0.0500
   slack (VIOLATED)                                              -0.0238

The top's drop was measured with the feed points of the specification
(section 13), 396 a rail on the M7 straps, and each slice at the 41.23 mW
of its own run. M6 carries the slices' current sideways from the M7 straps
to their M5 pins, and it is the likely cause. A trial with M6 straps of
0.544 um in place of 0.288 um left 55,478 violations in the top's detailed
route, so M6 stays as it is and the drop stays open.

Passed at both levels in these runs: lock, design, bench, coverage, equiv,
rtl, gatesim, placement, grid, macros, routing, lvs, drc, corners,
parasitics, clocks, constrained, sdc, exceptions, power and mutants.
