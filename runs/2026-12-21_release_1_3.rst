.. ===========================================================================
.. 2026-12-21_release_1_3.rst : release 1.3, both levels with spare cells
.. ===========================================================================

==================================================
Run record: release 1.3
==================================================

Release 1.3 is commit 4df75e4: release 1.2's function, RTL, testbench and
constraints, with both levels laid out again with the spare cells of the
Bathindar-FRM specification, section 15.3. A fresh clone of that commit
inside the project's folder, beside the locked limits and with an empty
build folder, was taken through ``make signoff SIGNOFF_FLAGS=--release``.
That built both levels from synthesis to GDS, signed off the partition and
then the top with the release bars, and ran the project's own checks, the
spare check, every fault case, the ECO start check's fault cases and the B1
counter's unit bench on the same netlists. ``make signoff`` took 84
minutes, with a CI run of the same commit beside it. ``make handoff
check-handoff check-handoff-faults gray-report-faults`` then built and
checked the hand-off folder in the same clone.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars, with the lock check
comparing the locked limits and bench. The record check found every
figure within its bounds of the run recorded at commit 21a8758. The routed
netlists and DEFs of both levels, and both synthesized netlists, are
identical, byte for byte, to those of the recorded run.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

.. table:: Release 1.3 figures, commit 4df75e4

   ======================================  ==================  ====================
   Figure                                  ``bfrm_lane_pair``  ``bfrm_top``
   ======================================  ==================  ====================
   Setup slack, worst mode, SS             +48.4 ps            +49.3 ps
   Hold slack, worst mode, FF              +9.6 ps             +9.0 ps
   Cells, synthesized and placed           10,956, 12,001      8,220, 11,943
   Spare cells among the placed            208                 260
   Cell area                               1,927.8 um2         1,902.3 um2
   Die area                                3,245.4 um2         52,259.4 um2
   Power at the sustained workload         1.04 mW             92.90 mW
   Top's own cells                         n/a                 5.947 mW
   ======================================  ==================  ====================

2 Own checks and hand-off
=========================

Every own check passed on the release netlists and failed on its broken
input: the spare check of both levels (every island within its bound),
flat timing (+65.0 ps setup at SS, +9.2 ps hold at FF), the views against
flat timing, the Gray buses, the clock trees (``core_clk`` 273.8 ps of
insertion and 87.4 ps of skew at SS), the static drop of both levels added
(1.47% VDD, 1.66% VSS), the SLVT share (4.47% at the top), scan shift
through all 20 chains and the four-state run. The ECO start check stopped
on a missing commit and on a changed hash, and the B1 counter's unit bench
passed in both simulators and failed on its four broken counters.

``make handoff`` built the hand-off folder (61 manifest lines, 415 MB). Its
manifest names commit 4df75e4 with a clean tree, the routed netlists and
DEFs of both levels with the hashes of the recorded run, and the spares of
both levels (260 at the top in 10 islands, 208 in the partition in 8),
listed with their places in the folder. The abstract and GDS checks
passed, and ``make check-handoff`` compared all 723 clocked ports of the
top's Liberty views with flat timing at SS, TT and FF with no failure. The
largest difference is 3.79 ps (TT, shortest delay of ``scan_out[16]``,
the view the shorter). ``make check-handoff-faults`` and ``make
gray-report-faults`` saw their checks fail on each broken input.

::

   check-lef: PASS
   check-gds: PASS
   47 files in build/handoff, commit 4df75e4
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

The netlist and DEF hashes of both levels in the manifest now stand in
``eco/release_1_3.sha256``, and an ECO starts from release 1.3 by default.
``make eco`` at the following commit checked the start against them and
passed.

3 Not checked
=============

DRC ran on the sampled windows that the command chooses. The seed
regression was run on the RTL of commit 54f17fd (240 of 240), which the
release holds unchanged, not in the release clone. No change was laid out
on the spares.
