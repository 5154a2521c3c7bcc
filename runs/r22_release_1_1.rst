.. ============================================================================
.. r22_release_1_1.rst  Release 1.1: the clock gates' third attempt
.. ============================================================================

================================================
R22  Release 1.1: the clock gates' third attempt
================================================

Release 1.1 gates the clocks of each slice's seven SRAMs and of its input
fields. R21 gave the first two attempts. This record gives the third and its
builds in the working folder. The release run of release 1.1 from a clean
checkout is R23.

1  Change
=========

Attempt 2 missed two of the job's timing targets. The slice's hold was
+3.3 ps against +5 ps asked, at the write data of the bank 1 SRAMs, which
shared a hub with bank 0 and led the registers by only 6 to 9 ps at the
fast corner. The top missed setup by 1.1 ps against +3.2 ps asked, from
``u_slice0/res_dst_tag[30]`` to ``u_merge.data_q[438]``.

The top's miss did not come from the slice. The slice's view gave that port
344.6 ps of clock-to-output against 347.9 ps in release 1.0.1, and the
flow's own extraction read the path at +36.5 ps after the routed repair.
The layout tool, reading sign-off's slow parasitics of the same layout,
gave the same -1.1 ps as sign-off. The swap of near-critical cells to SLVT after
the repair took only paths within 40 ps, and none lay there, so it swapped
no cell (378 in release 1.0.1, whose repair ended at +23.0 ps). On that
layout, a swap within the repair's own 60 ps margin, four paths an
endpoint, gave +8.9 ps (one path an endpoint) and +19.2 ps (four) on
sign-off's parasitics.

Attempt 3 makes three changes.

* Slice, commit ``0d262ee``: each checkpoint bank and the history SRAM
  has a hub of its own among its gates, and each hub's wire is driven by a
  tap of its own beside the chain, so that a chain stage carries only
  short wires. Each hub takes the chain stage and its own size (``BUFx4``
  to ``BUFx12``) that bring its SRAMs' mean closest to a lead of 35 ps,
  and the choice is made again for every hub until none changes. A first
  try without the taps put two long hub wires on one stage, which slowed
  it by up to 35 ps, and left bank 0 only 8 ps ahead at the placement's
  estimate. The lead of 35 ps sits inside the check's 25 to 50 ps at the
  slow corner.
* Top, commit ``6f02e0d``: the SLVT swap takes the paths within the
  repair's 60 ps margin, four an endpoint, and leaves a cell whose hold
  slack is under 20 ps. The first build with the wider swap changed the
  hold buffers on the release ports' paths, and the flow's hold fell from
  7.8 to 2.8 ps.
* Top, the same commit: sign-off picks the port budgets' reference
  register at each corner alone, while the flow, with both corners loaded,
  picks the one nearest both. In the first build of attempt 3 the flow's
  reference arrived 13.5 ps before the fast corner's mean, and
  ``u_release.valid_q[6]`` read +7.9 ps of hold in the flow and +1.2 ps at
  sign-off. The final stage now gives each endpoint of a clk input port
  whose hold lies within 14 ps of the repair's margin a ``BUFx2`` of its
  own, where its setup slack is at least the repair's margin (197 buffers,
  2 endpoints left for setup).

The routed repair was also tried with 6 ps more hold margin and its
further rounds. After six rounds in 20 minutes its hold was still 7.86 ps,
and it reported that more hold at some endpoints would cost the setup
margin, so that run was stopped and the change not kept.

2  Working builds
=================

Attempt 3 was built in the working folder at the flow's 8 threads, as
``make signoff`` builds it, and each configuration's whole sign-off run
there wrote its figures to ``runs/signoff.csv``.

.. table:: Slice clock and result ports (slow view and routed slice)

   ======================================  =============  =============  =============
   Figure                                  Release 1.0.1  Attempt 2      Attempt 3
   ======================================  =============  =============  =============
   Register mean, slow and fast (ps)       235.2, 135.8   235.8, 137.2   237.1, 137.5
   SRAM lead at slow (ps)                  19.0 to 36.5   25.2 to 39.1   30.7 to 37.4
   SRAM lead at fast (ps)                  11.8 to 20.2   6.4 to 19.2    13.4 to 18.4
   Result ports' worst clock-to-output     387.1 ps       365.2 ps       362.4 ps
   Result ports' mean clock-to-output      359.3 ps       345.2 ps       347.4 ps
   ======================================  =============  =============  =============

The clock-to-output figures are the first entry of each port's table in
the slice's slow view, over the 409 result and free-count ports. In
attempt 3, 86 ports come later than in release 1.0.1, by up to 17.1 ps
(``res_prior_tag[78]``); the top's sign-off slack below shows that none of
them limits the top. The register mean is 1.9 ps later than in release
1.0.1 at the slow corner and 1.7 ps at the fast one, on the same register
tree (its mean at the tree stage's estimate is 237.1 ps in both attempts),
so the difference comes from routing.

The top's final stage swapped 1,040 cells to SLVT and kept 36 for hold,
and buffered 197 input-port endpoints, leaving 2 whose setup had no room.
Its own extraction then read -0.8 ps of setup, on ``rob_release_valid[4]``
into the release gate's enable, and +8.1 ps of hold. Sign-off reads that
path with more slack, and passes.

.. table:: Whole sign-off runs in the working build

   ==========================  ==========  ==========  ==========  ==========
   Figure                      rat_slice   slice ECO   rat_top     top ECO
   ==========================  ==========  ==========  ==========  ==========
   Verdict                     PASS        PASS        PASS        PASS
   Setup, slow func            +10.6 ps    +9.6 ps     +6.8 ps     +0.8 ps
   Hold                        +5.8 ps     +5.8 ps     +8.5 ps     +2.2 ps
   Power, workload             25.135 mW   25.136 mW   220.91 mW   220.95 mW
   ECO cells changed           n/a         7           n/a         39
   ==========================  ==========  ==========  ==========  ==========

The top's worst setup endpoints are the enable of ``u_dependency``'s
capture gate from ``u_group_in.d1_valid_q`` (+6.9 ps) and the path from
``rob_release_valid[1]`` (+6.8 ps); the slice-to-merge paths, which limited
releases 1.0 and 1.0.1 and attempt 2, no longer come first. The slice's
worst setup is on the ``walk_valid`` port (+10.6 ps) and its worst hold
between two registers of the checkpoint fields (+5.8 ps), no longer at an
SRAM.

The ECO revision's top falls short of the job's target of release 1.0.1's
figures less 1 ps (+5.0 ps and +3.9 ps). Its worst setup is from
``u_flush_ctl.flush_slot_q[2]`` into ``u_slice0`` (+0.8 ps) and its worst
hold from ``rob_flush_keep`` (+2.2 ps), both on paths that the ECO adds or
reroutes. The base's final stage mends port holds and near-critical setup
after its repair, but the ECO stage does not repeat those steps, and it
adds 23 hold buffers for endpoints that its rerouting lowered, which with
the 16 cells of the change make 39 of its 40.

Flat timing across both levels of the base, on sign-off's parasitics of
the working build, gave setup +7.1 ps and hold +6.6 ps at the slow corner
and hold +5.8 ps at the fast corner (release 1.0.1: +7.2 ps, +21.0 ps and
+1.5 ps). The slow corner's hold fell on the paths from ``rob_flush_valid``
into the merge, whose cells the top's swap made SLVT, and lies 14.4 ps
below release 1.0.1's; the fast corner's, the worst of both, rose by
4.3 ps. The clock reached the registers with 548.8 ps of insertion and
34.6 ps of skew (limits 650 ps and 120 ps), and the slice's model read
1.2 to 5.6 ps below flat timing on the 400 paths out of the slices.

3  Release run
==============

The release run of release 1.1 from a clean checkout is R23.

4  Targets
==========

.. table:: The job's targets in release 1.1

   ==========================================  ============  ===============  ============  ======
   Figure                                      Release       Release 1.1      Target        Met
                                               1.0.1
   ==========================================  ============  ===============  ============  ======
   Slice power, ``power_mw``                   41.76 mW      25.14 mW         28.0 mW       yes
   Top power, ``power_mw``                     353.9 mW      220.9 mW         245 mW        yes
   Idle share, a slice alone                   21.5%         9.7%             15%           yes
   Idle share, whole block                     14.0%         7.3%             15%           yes
   Slice setup, hold                           +10.2, +6.4   +10.6, +5.8      +5, +5        yes
   Slice ECO setup, hold                       +8.9, +6.4    +9.6, +5.8       +5, +5        yes
   Top setup, hold                             +4.2, +5.1    +6.8, +8.5       +3.2, +4.1    yes
   Top ECO setup, hold                         +6.0, +4.9    +0.8, +2.2       +5.0, +3.9    no
   Flat slow setup, base                       +7.2          +7.1             +6.2          yes
   Flat hold, base, slow and fast              +21.0, +1.5   +6.6, +5.8       +20.0, +0.5   slow no
   Flat slow setup, ECO                        +8.9          +3.0             +7.9          no
   Flat hold, ECO, slow and fast               +21.1, +1.4   +5.3, +2.9       +20.1, +0.4   slow no
   ==========================================  ============  ===============  ============  ======

Slack figures are in picoseconds. Every sign-off and mission bar holds:
SIGNOFF PASS for the four configurations, the drop within each level's
share, the SLVT share, skew and insertion, coverage and mutants, the 4
cycles of latency and the 10,000 operations per 1,000 cycles. The power
targets are met in the third attempt. The timing targets that are not met
are those of the ECO revision's top and flat timing, and the base's flat
slow-corner hold; section 2 gives their causes. The next step for the ECO
top is the base's final-stage steps after the ECO's own repair, within its
40 cells: its inverter ``eco_slot_column_2`` (``INVx4``) drives 44.5 fF
of column wire with a 187 ps slew on the +0.8 ps path, and 23 of its 39
cells are hold buffers for endpoints that its rerouting lowered below the
flow's 10 ps margin. Whether sign-off needs each of them was not measured.
