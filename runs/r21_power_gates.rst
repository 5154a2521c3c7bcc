.. ============================================================================
.. r21_power_gates.rst  Clock gates of the SRAMs and slice input fields
.. ============================================================================

====================================================
R21  Clock gates of the SRAMs and slice input fields
====================================================

A slice of release 1.0.1 draws 41.76 mW at full load, 37.57 mW of it in
its seven SRAMs, whose clocks run at every edge, and a slice alone idles at
21.5% of its full load, because its input registers load at every edge
(R18, R20). This record gives the first two attempts at gating both on
branch ``power-gating``, built from release 1.0.1 in the working build. No
``make signoff`` has run on either attempt.

1  Change
=========

Attempt 1 (commit ``564ad3e``) gates each SRAM's clock through
``rat_clock_gate`` with its access enable, and the slice's group fields
and release tags with their port valids in gates of at most 24 flops. The
SRAM gates hang on a branch of their own from the root buffer: a chain of
buffers beside the root, from which a hub among the gates takes the stage
that brings the SRAMs nearest 30 ps ahead of the register mean. The
result registers take LVT after the final repair, and the layout holds the
result ports to an output budget 75 ps tighter than sign-off's, because
the first build with the gates put the view's worst clock-to-output at
399 ps (387 ps in R20) and the top's result path has 4 ps to spare. A
branch hung on the clock port itself first made the register tree 7 ps
later through the port's driver, so the branch leaves the root buffer's
output, which its one input moves by 0.1 ps.

The review of attempt 1 (design review, section 5) found among others that
the release-pair gates' enables had only +5.7 to +10.6 ps of setup on the
flow's extraction (finding 40), that the single hub had been legalized to
the history SRAM's edge, 50 to 62 um from the bank 1 gates, whose clock
slew reached 59.5 ps against 60 ps (finding 41), and that the scan
simulation had no model of the SLVT gate (finding 39). Attempt 2 (commit
``536306a``) gives each release tag a gate of its own on ``rel_valid[i]``
alone, every input field gate the SLVT ``ICGx1``, whose setup is about
20 ps shorter, each SRAM kind a hub of its own on its own chain stage, and
the chain the ``BUFx12``. The lead check runs in CI and ``make signoff``
with a case that moves a hub, and the project's gate models cover the SLVT
gates.

2  Results
==========

Attempt 1 was measured in the working build at 6 layout threads, and
attempt 2 in CI's clean build of commit ``bb63ee2`` at the flow's 8
threads, which is what ``make signoff`` builds. Sign-off figures come from
runs of single checks of the sign-off command (power, and CI's layout
checks), and from one whole run of attempt 1's slice.

.. table:: Slice and top, before and after

   ====================================  =============  =============  =============
   Figure                                Release 1.0.1  Attempt 1      Attempt 2
   ====================================  =============  =============  =============
   Slice power_mw, sign-off              41.76 mW       24.754 mW      25.074 mW
   Top power_mw, sign-off                353.9 mW       218.27 mW      220.74 mW
   Idle share of cells, slice alone      21.5%          7.3%           9.6%
   Idle share of cells, whole block      14.0%          5.9%           7.3%
   Slice setup, hold, sign-off           +10.2, +6.4    +8.2, +6.7     +11.3, +3.3
   Top setup, hold, sign-off             +4.2, +5.1     not run        -1.1, +6.9
   Top ECO setup, hold, sign-off         +6.0, +4.9     not run        -0.5, +7.5
   Register mean, slow and fast (ps)     235.2, 135.8   238.7, 137.4   235.8, 137.2
   SRAM lead at slow (ps)                19.0 to 36.5   29.0 to 45.1   25.2 to 39.1
   SRAM lead at fast (ps)                11.8 to 20.2   13.0 to 27.9   6.4 to 19.2
   Worst input field gate enable (ps)    n/a            +5.7           +26.0
   ====================================  =============  =============  =============

The slice's whole sign-off of attempt 1 failed only its record check,
because its power figure differs from the one recorded for release 1.0.1
(24.754 against 41.761 mW). The top's sign-off slack of attempt 1 was not
measured.

The power split of one slice (``u_slice0``) and of the top's own cells,
from the project's power script at the typical corner over the workload's
full-load and idle windows, is given below (mW).

.. table:: Power split by group

   ==========================  ========  ========  ========  ========  ========  ========
   Group                       Slice     Slice     Slice     Top       Top       Top
                               1.0.1     att. 1    att. 2    1.0.1     att. 1    att. 2
   ==========================  ========  ========  ========  ========  ========  ========
   SRAM macros, full           23.72     14.55     14.50     n/a       n/a       n/a
   Clock tree, full            1.31      1.32      1.62      2.67      2.73      2.66
   Registers, full             2.80      2.63      2.61      6.03      6.04      6.04
   Other logic, full           3.16      2.67      2.87      34.99     36.14     35.76
   SRAM macros, idle           23.50     0.90      0.90      n/a       n/a       n/a
   Cells, idle                 1.47      0.46      0.64      2.05      1.93      2.10
   ==========================  ========  ========  ========  ========  ========  ========

Every power target of the job is met by attempt 2: a slice at 25.07 mW
against 28.0 mW, the block at 220.7 mW against 245 mW, and idle shares of
9.6% and 7.3% against 15%. Two timing targets are not. The top misses
setup by 1.1 ps (ECO revision 0.5 ps) on one endpoint, from
``u_slice0/res_dst_tag[30]`` to ``u_merge.data_q[438]``, against +3.2 ps
asked (release 1.0.1's +4.2 ps less 1 ps), and the slice's hold reads
+3.3 ps against the +5 ps asked, at the write data of
``u_ckpt_store.u_bank1_ram0``. Both misses are listed in
``signoff/pending`` (the top's) or here (the slice's hold, which
sign-off passes).

3  Causes and next attempt
==========================

The top's miss comes from the slice's view: the layout holds the result
ports to a tighter budget, which brought the view's worst clock-to-output
from 387 to about 365 ps and its mean 14 ps earlier, but single ports still
came up to 13 to 19 ps later than in release 1.0.1, and the top's
result path has no more than 4 ps for any of them. A budget per port, taken
from the top's slack on that port in release 1.0.1, would bind the ones
that matter.

The slice's hold miss is the bank 1 checkpoint SRAMs' lead at the fast
corner, 6.4 to 8.9 ps. Both checkpoint banks share one hub, whose stage is
chosen for their mean, so bank 0 leads by about 37 ps at the slow corner
and bank 1 by about 27 ps. A hub for each bank would put both near the
target.

The top's own wide registers were not gated, because its idle share is
4.7%.

4  Not run
==========

No ``make signoff`` has run on either attempt, nor a whole sign-off of the
top, the flat timing across both levels, the slice's drop analysis, the
scan shift simulation of attempt 2's top, or the ECO revision's whole
sign-off on the gated base. The ECO stages build on the gated base in CI,
and remove no cell.
