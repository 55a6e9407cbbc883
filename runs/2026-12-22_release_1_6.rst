.. ===========================================================================
.. 2026-12-22_release_1_6.rst : release 1.6, the deep-deskew top
.. ===========================================================================

==================================================
Run record: release 1.6
==================================================

Release 1.6 is commit 0c140f4: ``bfrm_top`` as released in 1.5, and the
deep-deskew top ``bfrm_top_deep`` of the Bathindar-FRM specification,
section 16, from the same RTL and partition. A fresh clone of that commit
inside the project's folder, beside the locked limits and with an empty
build folder, was taken through ``make signoff SIGNOFF_FLAGS=--release``.
That built the partition once and both tops from synthesis to GDS side by
side, rebuilt release 1.4's routed top from its commit for ``bfrm_top``'s
frozen abstract, signed off the partition and then both tops with the
release bars, and ran the project's own checks on both tops, with every
fault case. ``make signoff`` took 54 minutes, with a CI run of the same
commit beside it for its first 11 minutes. ``make handoff
check-handoff``, the hand-off fault cases and the abstract comparisons
then ran in the same clone.

1 Sign-off
==========

All three levels gave SIGNOFF PASS with the release bars, the lock check
comparing the three locked limits and the locked benches, and the record
check finding every figure within its bounds of ``runs/signoff.csv``.

::

   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfrm_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS bfrm_top: 31 passed; not applicable: antenna, rebuilt, faults

The routed netlists and DEFs of all three levels, and the synthesized
netlists of both tops, are identical byte for byte to those of main's
sign-off runs: the partition's and ``bfrm_top``'s to release 1.5's (its
start check passed on the hand-off hashes, and ``make
release-1.5-equiv`` proved ``bfrm_top``'s synthesized netlist equal to
release 1.5's and found it the same text), and ``bfrm_top_deep``'s to the
run of commit 1d98d02 recorded in its clock record.

.. table:: Sign-off figures of the release run

   ===========================  ===========  ===========  ==============
   Figure                       Partition    bfrm_top     bfrm_top_deep
   ===========================  ===========  ===========  ==============
   Checks passed                28           31           30
   Synthesized cells            10,956       8,227        8,376
   Cell area (um2)              1,927.8      1,912.8      1,945.7
   Die (um2)                    3,245.4      52,259       54,645
   ``power_mw`` (mW)            1.043        92.771       93.047
   Setup, hold (ps)             +48.4, +9.6  +87.7, +7.9  +62.1, +5.7
   ===========================  ===========  ===========  ==============

2 Own checks
============

Every own check passed on both tops and every fault case failed as it
must: scan shift and four-state on the three netlists, SLVT (0.07%, 4.81%,
4.51%), flat timing, Gray buses, clocks, views against flat, the drop sums
(``bfrm_top`` 1.47% VDD and 1.66% VSS, ``bfrm_top_deep`` 1.09% and 1.22%),
the spares of both levels and tops, the macro places against release 1.4,
release 1.5's start check and netlist proof, the elaboration checks of both
tops, both unit benches, and the ECO start faults.

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/`` and ``build/handoff_deep/``, each
with a manifest naming commit 0c140f4 and a clean tree, and the spares
left on each level. ``check-lef-release`` found ``bfrm_top``'s LEF release
1.4's, and ``compare-lef-deep`` found the deep top's abstract different
from ``bfrm_top``'s only in its height, its 87 raised top-edge pins and
the 56 supply shapes and obstructions grown with the height. The module
check found the two tops' netlists sharing no module name but
``bfrm_lane_pair`` and kit cells. Every hand-off fault case failed as it
must.

``check-handoff`` passed on ``bfrm_top`` (723 ports at SS, TT and FF, no
failure) and failed on ``bfrm_top_deep`` at one port: ``scan_out[16]``'s
minimum delay at SS is 684.52 ps through the view and 699.70 ps flat, a
difference of 15.18 ps against a limit of 13.99 ps. The view gives the
earlier arrival, so it is the pessimistic side for hold at the receiver,
and the port's maximum delay is 7.92 ps later through the view. The same
port differs by 9.33 ps at TT (limit 9.75 ps) and 5.15 ps at FF, against
1.98 ps at SS on ``bfrm_top``. The path runs from chain 16's last register
in ``u_lane_pair_3`` through the partitions' views, whose ``core_clk``
latency the deep top's view takes at other slews than the flat run; the
cause was not traced further. The check stays in and the miss is listed
in ``signoff/pending`` and the README.
