.. ===========================================================================
.. 2026-12-21_release_1_1.rst : release 1.1, the B1 block ECO
.. ===========================================================================

==================================================
Run record: release 1.1
==================================================

Release 1.1 is commit 3f45ca6: release 1.0's partition, and release 1.0's
top with the ECO of the Bathindar-FRM specification, section 15.1. A fresh
clone of that commit, beside the locked limits and with an empty build
folder, was taken through ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8``. That built both levels of release 1.0 from synthesis to
GDS, checked the top to be release 1.0's layout, ran the ECO on it, signed
off the partition and then the ECO's top with the release bars, and ran
the project's own checks, their fault cases, the ECO's start-check faults
and the B1 counter's unit bench on the same netlists. ``make signoff`` took
75 minutes. ``make handoff check-handoff check-handoff-faults
gray-report-faults`` then built and checked the hand-off folder in the same
clone.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars. The record check found
every figure within 2% of the run recorded at commit e88a34b. The routed
netlists and DEFs of the partition, of release 1.0's top (the ECO's start)
and of the ECO's top are identical, byte for byte, to those of the
recorded run, and the start check matched release 1.0's hand-off manifest.

::

   ECO start: PASS  release d4501f692c78de5b928fb349c959b17da1d51bc8 rebuilt from its frozen sources
   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 180 s
   PASS  frozen       4 of 4 items passed, 182 s
   PASS  drc          3 of 3 items passed, 1606 s
   PASS  mutants      2 of 2 items passed, 1650 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_top-b1_block: 31 passed; not applicable: antenna, rebuilt, faults

The clone lay inside the project's folder, so the lock check compared the
limits with the locked ones and passed at both levels. The counts, 28 and
31, include the lock and record checks. The recorded run at commit e88a34b
counted 27 and 30 because its record check wrote the figures and printed
N/A.

.. table:: Release 1.1 figures, commit 3f45ca6

   =================================  ==================  ====================
   Figure                             ``bfrm_lane_pair``  ``bfrm_top``
   =================================  ==================  ====================
   Setup slack, worst mode, SS        +48.7 ps            +77.4 ps
   Hold slack, worst mode, FF         +9.6 ps             +9.3 ps
   Cells, synthesized and placed      10,956, 11,898      8,251, 15,841
   ECO: cells added, moved, removed   n/a                 29, 0, 0
   ECO: nets routed again             n/a                 77
   Die area                           3,245.4 um2         52,259.4 um2
   Power at the sustained workload    1.03 mW             93.8 mW
   =================================  ==================  ====================

2 Own checks and hand-off
=========================

Every own check passed on the release netlists and failed on its broken
input: flat timing (+79.2 ps setup at SS, +10.2 ps hold at FF), the views
against flat timing, the Gray buses, the clock trees, the static drop of
both levels added (1.45% VDD, 1.65% VSS), the SLVT share, scan shift
through all 20 chains and the four-state run. The ECO's start check
stopped on a missing commit and on a changed hash, and the B1 counter's
unit bench passed in both simulators and failed on its four broken
counters.

``make handoff`` built the hand-off folder (55 manifest lines, 414 MB). Its
manifest names commit 3f45ca6 with a clean tree, and the routed top that it
lists, the ECO's, with the ECO's constraints. The abstract and GDS checks
passed, and ``make check-handoff`` compared all 723 clocked ports of the
changed top's Liberty views with flat timing at SS, TT and FF with no
failure.

::

   check-lef: PASS
   check-gds: PASS
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

3 Not checked
=============

DRC ran on the sampled windows that the command chooses. The seed
regression was run on the changed RTL before the release commit (240 of
240), not in the release clone. Release 1.0's top configuration was not
signed off again in this run. Its sources are frozen, and the ECO's start
check found its layout identical to release 1.0's.
