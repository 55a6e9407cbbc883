.. ===========================================================================
.. 2026-12-23_release_1_7.rst : release 1.7, rules mended at the ports
.. ===========================================================================

==================================================
Run record: release 1.7
==================================================

Release 1.7 is commit 0d6b3c4: both levels with the three rules mended at
the ports (Bathindar-FRM specification, section 15.6), the partition and
both tops laid out again. A fresh clone of that commit beside the locked
limits, with an empty build folder, was taken through ``make signoff
SIGNOFF_FLAGS=--release``. That built the partition once and both tops from
synthesis to GDS side by side, rebuilt release 1.4's routed top from its
commit for ``bfrm_top``'s frozen abstract, signed off the partition and
then both tops with the release bars, and ran the project's own checks on
both tops with every fault case. ``make signoff`` took 48 minutes, with a
CI run of the same commit beside it for its first 11 minutes. ``make
handoff check-handoff check-handoff-faults check-lef-release
check-lef-release-faults compare-lef-deep`` then ran in the same clone.

1 Sign-off
==========

All three levels gave SIGNOFF PASS with the release bars, the lock check
comparing the three locked limits and the locked benches, and the record
check finding every figure within its bounds of ``runs/signoff.csv``.

::

   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfrm_top: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS bfrm_top_deep: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The routed netlists and DEFs of all three levels, and the synthesized
netlists of both tops, are identical byte for byte to those of main's
sign-off runs of commit 9acdf82 (Run record: rules mended at the ports).

.. table:: Sign-off figures of the release run

   ===========================  ============  ===========  ==============
   Figure                       Partition     bfrm_top     bfrm_top_deep
   ===========================  ============  ===========  ==============
   Checks passed                28            31           30
   Synthesized cells            10,988        8,252        8,340
   Cell area (um2)              1,927.0       1,895.6      1,926.5
   Die (um2)                    3,245.4       52,259       54,645
   ``power_mw`` (mW)            1.018         92.625       92.794
   Setup, hold (ps)             +36.1, +10.3  +67.4, +5.0  +25.9, +4.5
   ===========================  ============  ===========  ==============

The release bars count mutants over the design description's twelve runs
alone. With them, control mutant 92 (one lane's frame-change mark stuck at
0) survives on both tops, 17 of 20 control mutants caught against the bar
of 14; the further bench of the port-rule runs catches it, 18 of 20, in
main's runs.

2 Own checks
============

Every own check passed on both tops and every fault case failed as it
must: scan shift and four-state on the three netlists, SLVT (0.18%, 5.93%,
4.01%), flat timing, Gray buses, clocks, views against flat, the drop sums
(``bfrm_top`` 1.43% VDD and 1.63% VSS, ``bfrm_top_deep`` 1.06% and 1.19%),
the spares of both levels and tops, the macro places against release 1.4,
the port-rule runs on both tops with their fault cases, the elaboration
checks of both tops, both unit benches and the ECO start faults. The LOF
timer's unit bench came in a later commit, which changes no source of the
layouts, and passes on the same RTL.

3 Hand-off
==========

``make handoff`` wrote ``build/handoff/`` and ``build/handoff_deep/``, each
with a manifest naming commit 0d6b3c4 and a clean tree, and the spares
left on each level. ``check-lef-release`` found ``bfrm_top``'s LEF release
1.4's, and ``compare-lef-deep`` passed. ``check-handoff`` passed on both
tops, 723 ports at SS, TT and FF, and the module check found the two
tops' netlists sharing no module name but ``bfrm_lane_pair`` and kit
cells. Every hand-off fault case failed as it must. The routed netlists
and DEFs of ``bfrm_top`` and the partition, as the manifest lists their
hashes, are in ``eco/release_1_7.sha256``, to which ``make signoff`` and
``make eco`` hold main's layout.
