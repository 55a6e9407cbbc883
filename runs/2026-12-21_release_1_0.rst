.. ===========================================================================
.. 2026-12-21_release_1_0.rst : release 1.0 of both levels
.. ===========================================================================

==================================================
Run record: release 1.0
==================================================

Release 1.0 is commit d4501f6. A fresh clone of that commit, with an empty
build folder, was taken through ``make signoff SIGNOFF_FLAGS=--release
SIGNOFF_JOBS=8``, which built both levels from synthesis to GDS, ran the
sign-off command with the release bars on the partition and then the top,
and ran the project's own checks and their fault cases on the same
netlists. ``make handoff check-handoff check-handoff-faults
gray-report-faults`` then built the hand-off folder in the same clone and
checked it. ``make signoff`` took 72 minutes in all, of which the
layouts of both levels took 7.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars, and the record check
found every figure within 2% of the closure run's (``runs/signoff.csv``,
commit 9e1f7f1). The rebuilt netlists of both levels are identical to those
of the closure run, byte for byte.

::

   signoff 1.6d: bfrm_lane_pair (block, asap7)
   PASS  size         2 of 2 items passed, 54 s
   PASS  slack        39 of 39 items passed, 122 s
   PASS  drc          3 of 3 items passed, 1082 s
           note: the deck ran on 36 of the die's 40 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1207 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_lane_pair: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

   signoff 1.6d: bfrm_top (block, asap7)
   PASS  size         2 of 2 items passed, 56 s
   PASS  slack        45 of 45 items passed, 283 s
   PASS  drc          3 of 3 items passed, 1682 s
           note: the deck ran on 112 of the die's 559 windows; --seed draws others
   PASS  mutants      2 of 2 items passed, 1713 s
   PASS  levels       1 of 1 items passed, 0 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The table gives the main figures of the release run.

.. table:: Release 1.0 figures, commit d4501f6

   =================================  ==================  ==================
   Figure                             ``bfrm_lane_pair``  ``bfrm_top``
   =================================  ==================  ==================
   Setup slack, worst mode, SS        +48.7 ps            +77.4 ps
   Hold slack, worst mode, FF         +9.6 ps             +9.3 ps
   Cells, synthesized and placed      10,956, 11,898      8,168, 15,812
   Die area                           3,245.4 um2         52,259.4 um2
   Mutants, drawn and control         29 of 30, 16 of 20  28 of 30, 18 of 20
   Lines and branches covered         100%, 95.1%         99.6%, 97.8%
   Static drop                        0.14%               1.52%
   Power at the sustained workload    1.03 mW             93.8 mW
   =================================  ==================  ==================

2 Own checks and hand-off
=========================

The own checks passed on the release netlists with the same figures as in
the closure run, and every one failed on its broken input.

.. table:: Own checks of the release run, commit d4501f6

   ======================================  ================================================
   Check                                   Result
   ======================================  ================================================
   Flat timing, both modes                 setup +79.2 ps at SS, hold +10.2 ps at FF
   Views against flat timing               no compared path kinder on the views
   Gray buses, SS and FF                   125.2 and 62.8 ps, 57.4 and 30.3 ps
   ``core_clk`` insertion and skew, SS     277.1 ps, 68.3 ps
   Static drop of both levels added        1.65% (VSS), 1.45% (VDD)
   SLVT share                              partition 0.10%, top 7.05%
   Scan shift and four-state runs          pass at both levels
   ======================================  ================================================

``make handoff`` built the hand-off folder (54 manifest lines, 414 MB) and
its manifest names commit d4501f6 with a clean tree. The abstract check and
the GDS check passed before the copy. ``make check-handoff`` compared all
723 clocked ports of the top's Liberty views with flat timing, and none
differed by more than its tolerance. The largest difference at every corner
was the shortest delay of ``scan_out[16]``, 10.06 ps of 666.84 ps at SS,
6.72 ps at TT and 4.81 ps at FF, each with the view the faster and so on
the safe side for hold. ``make check-handoff-faults`` and ``make
gray-report-faults`` saw the view, abstract and Gray-bus report checks
fail on their broken inputs.

::

   check-lef: PASS
   check-gds: PASS
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

The pictures in ``doc/images/`` were drawn by ``make pictures`` from the
layouts of this run.

3 Not checked
=============

The clone lay outside the project's folder, where the locked limits are not
found, so the lock check had nothing to compare and printed N/A. The
limits of commit d4501f6 were compared with the locked limits by ``signoff
lock`` in the working checkout at the same commit, and it gave LOCK PASS.
DRC ran on the sampled windows given above. The seed regression was not
run again, since the RTL has not changed since the regression's commit.
