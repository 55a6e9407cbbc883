.. ===========================================================================
.. 2026-12-22_release_1_5.rst : release 1.5, the new core clock tree
.. ===========================================================================

==================================================
Run record: release 1.5
==================================================

Release 1.5 is commit 2fb5ca0: the latched loss of frame of the
Bathindar-FRM specification, section 15.4, in the RTL, the top laid out
again from it with the core clock tree of section 15.5, and release 1.3's
partition. A fresh clone of that commit inside the project's folder,
beside the locked limits and with an empty build folder, was taken through
``make signoff SIGNOFF_FLAGS=--release``. That built both levels from
synthesis to GDS, rebuilt release 1.4's routed top from its own commit for
the top's frozen abstract and checked it against release 1.4's hand-off
hashes, signed off the partition and then the top with the release bars,
and ran the project's own checks, both unit benches and every fault case
on the same netlists. ``make signoff`` took 75 minutes, with a CI run of the
same commit beside it for its first 21 minutes. ``make handoff
check-handoff check-handoff-faults gray-report-faults`` then built and
checked the hand-off folder in the same clone.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars, with the lock check
comparing the locked limits and both locked benches. The record check
found every figure within its bounds of the figures on record (the top's
renewed on the layout of commit c21009f, the partition's from release
1.4). The routed netlists and DEFs and the synthesized netlists of both
levels are identical, byte for byte, to those of the sign-off run of
commit c21009f, and the partition's to release 1.3's.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 159 s
   PASS  clocks       16 of 16 items passed, 486 s
   PASS  drc          3 of 3 items passed, 1448 s
   PASS  mutants      2 of 2 items passed, 1577 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS bfrm_top: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: Release 1.5 figures, commit 2fb5ca0

   ======================================  ==================  ===========================
   Figure                                  ``bfrm_lane_pair``  ``bfrm_top``
   ======================================  ==================  ===========================
   Setup slack, worst mode, SS             +48.4 ps            +87.7 ps
   Hold slack, worst mode, FF              +9.6 ps             +7.9 ps
   Cells, synthesized and placed           10,956, 12,001      8,227, 12,123
   Spare cells among the placed            208                 260, none used
   Cell area                               1,927.8 um2         1,912.8 um2
   Die area                                3,245.4 um2         52,259.4 um2
   Power at the sustained workload         1.04 mW             92.77 mW
   Top's own cells                         n/a                 5.822 mW
   ``core_clk`` insertion and skew, SS     88.6 ps, 3.8 ps     247.2 ps, 60.4 ps
   ``core_clk`` skew, FF                   4.1 ps              34.1 ps
   ======================================  ==================  ===========================

2 Own checks and hand-off
=========================

Every own check passed on the release netlists and failed on its broken
input: the spare check of both levels (260 unused spares in the top's 10
islands, 208 in the partition's 8); flat timing (+65.0 ps setup at SS,
+8.4 ps hold at FF); the views against flat timing; the Gray buses; the
clock trees (``core_clk`` 247.2 ps of insertion and 60.4 ps of skew at SS,
34.1 ps at FF); the static drop of both levels added (1.47% VDD, 1.66%
VSS); the SLVT share (4.81% at the top); scan shift through all 20 chains;
the four-state run; and the partitions' and SRAMs' places against release
1.4's routed top (``make check-macros-release``, 16 of 16). The ECO start
check stopped on a missing commit and on a changed hash, and the B1
counter's and the host interface's unit benches passed in both simulators
and failed on their broken copies. Release 1.4's routed top, rebuilt from
commit bedde6c in the clone's build folder, matched its hand-off hashes:

::

   ECO start: pass  bfrm_top_lof_seen/final.def  206b0a9d79e389634cc63ec3ab2c574c50f8064ff2b888df5c0f811ed1f8d2d2
   ECO start: pass  bfrm_top_lof_seen/views/bfrm_top.lef  23ba4306f1cbb83fa9b18ce2d80c84d6a560a398fa97ca3350759318799dacd6
   ECO start: PASS  release bedde6ce107e2be4b4869b0f418299e8fce47c15 rebuilt from its frozen sources

``make handoff`` built the hand-off folder (62 manifest lines, 416 MB) in
10 minutes together with its checks. Its manifest names commit 2fb5ca0
with a clean tree and the top as the routed top of the flow with the
constraints of ``constraints/``, and lists the spares: 260 unused in the
top's 10 islands and 208 in the partition's 8. The abstract and GDS checks
passed (the eight partitions merged), and ``make check-handoff`` compared
all 723 clocked ports of the top's Liberty views with flat timing at SS,
TT and FF with no failure. The largest difference is 3.82 ps (TT, shortest
delay of ``scan_out[16]``, the view the shorter). The folder holds the
comparison with release 1.4's abstract and macro places: the LEF is
release 1.4's, byte for byte (sha256 23ba4306...), and every partition and
SRAM is at release 1.4's place. ``make check-handoff-faults``,
``gray-report-faults`` and ``check-lef-release-faults`` saw their checks
fail on each broken input.

::

   check-lef: PASS
   check-gds: PASS
   compare-lef: PASS
   compare-macros: PASS, 16 in the reference
   49 files in build/handoff, commit 2fb5ca0
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

CI (``make test`` from a clean clone of commit 2fb5ca0 with an empty HOME,
by ``.ci/run``) passed in 20.7 minutes while the release run shared the
machine. The ECO flow's default start moved to release 1.5 after this run
(``eco/release_1_5.sha256``, the manifest's hashes of both levels' routed
netlists and DEFs), and ``make eco`` at main checks main's own top against
them.

3 Rebuild
=========

The release is rebuilt with the command below, which also rebuilds
release 1.4's top from commit bedde6c as the start of the top's frozen
abstract.

::

   git checkout 2fb5ca0 && make signoff
