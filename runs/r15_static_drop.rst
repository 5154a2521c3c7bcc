.. ============================================================================
.. r15_static_drop.rst  Top's static drop, attributed and fixed
.. ============================================================================

=========================================
R15  Top's static drop, attributed and fixed
=========================================

R12 left the top's static drop at 3.92% (27.5 mV) on VDD at ``u_slice2`` and
3.92% on VSS at ``u_slice6``, against the top's share of 2%, with the
specification's feed points. The slice's own drop was 0.69%. This record
attributes the drop, closes review case D and gives each attempt at a fix.
Drops are sign-off's, as a share of its 0.7 V supply.

1  Slice power in the top's analysis
====================================

The top's configuration now names each slice's power explicitly
(``signoff/rat_top.slices.toml``, ``macro_mw.rat_slice``), and ``make
slice-power-entry`` fails when the entry is missing or lies more than 0.5%
from the slice's own whole run. With the entry at the slice's 41.76 mW the
top's analysis script loads each of the eight slices with 0.0417554 W and
reproduces R12's figures exactly:

.. code-block:: text

   FAIL  ir  drop/VDD: 3.9221 % (at most 2), 27.5 mV at u_slice2 (13.3, 194.4)
             drop/VSS: 3.9206 % (at most 2), 27.4 mV at u_slice6 (177.449, 194.4)

Without a slice figure (a run of the ir check alone, with no slice run to
take it from) the slices carry nothing, and the drop reads 1.19% at a cell
of the north strip. The entry closes review case D.

2  Attribution
==============

``scripts/ir_split.py`` reads the analysis' own segment file
(``ir/NET.current.csv``), gives each segment its resistance from the
layout (sheet resistance times length over width, or the cut resistance
over the via's cut count), and sums current times resistance along the
path of least summed drop from a feed point to the worst node of the worst
instance. Along a path whose segments all carry current its way the sum is
the node's drop, so the traced figure is checked against the analysis' own.

.. table:: Drop on the worst path, before the fix (mV)

   =====  ==============  ==============
   Part   VDD, u_slice2   VSS, u_slice6
   =====  ==============  ==============
   M5     26.20           26.21
   V5     0.74            0.75
   M6     0.49            0.47
   V6     0.07            0.07
   M7     0.60            0.60
   Sum    28.10           28.10
   Drop   27.46           27.44
   =====  ==============  ==============

The analysis takes a hardened block's current in at the centres of its
supply pin shapes: the middle of each 0.12 um M5 pin of the slice and the
two short shapes at its ends. The worst node is the lower end of a slice
pin (54.492, 144.732 um), 9.55 um below the first M6 strap that crosses it,
along a pin of 3.86 ohm per um. The top's grid itself (M6, M7 and their
vias) takes under 2 mV.

3  Attempts
===========

.. table:: Attempts on the top's drop (sign-off ir, each slice at its own power)

   ===  =============================================  ==========  ==========  ==========
   No   Change                                         VDD         VSS         Outcome
   ===  =============================================  ==========  ==========  ==========
   0    R12 grid (core M6 straps every 10.8 um)        3.92%       3.92%       fails
   1    M6 straps of the slices' own at their pin      1.65%       1.67%       passes,
        ends and middles, on a copy of the routed                              kept
        top (cells and signal wires unchanged)
   2    as 1, 0.16 um straps for runs of 0.32 um       not run     not run     dropped
   3    as 1, with the SRAMs' clocks gated (slice      1.22%       1.14%       reverted
        at 25.33 mW, slice drop 0.56%)
   4    as 1, rebuilt from the grid stage              see below   see below   kept
   ===  =============================================  ==========  ==========  ==========

Attempt 1 gives each slice a macro grid of M6 straps in place of the core's
over it, a VSS and VDD pair every 9.8576 um from 0.2 um above the slice's
edge, which puts a strap of each net within 0.6 um of the three points
where the slice's current enters each pin. The drop fell to 11.56 mV, of
which the traced path still puts 10.93 mV (93%) on M5, now on the 0.572 um
left between a pin end and its strap. Attempt 2 would have halved that run
with 0.16 um straps, but the only via rule between M5 and such a strap
leaves cuts narrower than the strap, which the deck's V5.M6.AUX.2 rejects.

Attempt 3 gated each SRAM's clock with its access enable (commits
``2530ca7`` and ``ef57dec``): the slice fell from 41.76 to 25.33 mW and the
top's drop to 1.22%, with its worst node moved to a cell of the north
strip. The gates passed the top's bench, the four-state check and the
equivalence proof. But the gated slice placed and built its clock tree
differently, the register leaves arrived 11 ps later (latency 244.7 to
257.2 ps against 233.6 to 244.0 ps), and the top missed setup by 20.7 ps
at sign-off on the slice-to-merge paths. A delay of two buffers on the
dispatch registers' gated clock, tried on top of it, made the miss worse
(-32.4 ps) and added a recovery miss of 9.6 ps at the north reset
synchronizer. The gates were reverted (commit ``34aaad1``).

4  Result
=========

Attempt 4 is attempt 1 built into the flow (``flow/top/pdn.tcl``, commit
``86ca640``) and the top rebuilt from its grid stage, with the slice as in
R14. The whole sign-off of R16 reads it as below.

.. code-block:: text

   PASS  ir  drop/VDD: 1.65 % (at most 2), 11.56 mV at u_slice2
             drop/VSS: 1.67 % (at most 2), 11.71 mV at u_slice2

.. table:: Drop at each level before and after (sign-off)

   ==============  ==============  ==============
   Level           R12             R16
   ==============  ==============  ==============
   rat_slice       0.69% (4.9 mV)  0.69% (4.86 mV)
   rat_top         3.92% (27.5 mV) 1.65% (11.56 mV)
   Sum, per rail   4.61%           2.34%
   ==============  ==============  ==============

The traced path still puts 10.94 of the 11.56 mV on M5, in the 0.572 um
between the lower end of a slice pin and its VDD strap, so a further cut
would need the two nets' straps to cover each pin end in turn, which one
stripe pattern cannot do.

The rebuilt top lost about 11 ps of routed setup against R14's layout
(repair +23.3 ps against +34.9 ps on the flow's own extraction) and missed
by 0.8 ps on one endpoint at sign-off. The cells of every path that the
repair leaves within 40 ps of setup now take their SLVT flavour, which has
the same layout (378 cells, commit ``d0b1fbb``). Sign-off then reads
+4.2 ps (R16).

5  Not done
===========

The drop was not analysed with the feed points at another pitch or phase,
since the specification fixes them. The gated slice's other figures (scan
shift, coverage and mutants of the changed RTL) were not run before it was
reverted.
