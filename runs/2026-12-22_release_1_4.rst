.. ===========================================================================
.. 2026-12-22_release_1_4.rst : release 1.4, the latched LOF in metal
.. ===========================================================================

==================================================
Run record: release 1.4
==================================================

Release 1.4 is commit bedde6c: release 1.3's layout of both levels with
the latched loss of frame of the Bathindar-FRM specification, section
15.4, laid into the top in metal and via layers. A fresh clone of that
commit inside the project's folder, beside the locked limits and with an
empty build folder, was taken through ``make signoff
SIGNOFF_FLAGS=--release``. That built both levels of release 1.3 from
synthesis to GDS, checked the start against release 1.3's hand-off hashes,
laid the change into the top, signed off the partition and then the
changed top with the release bars, and ran the project's own checks, the
spare and layer checks, every fault case and both unit benches on the same
netlists. ``make signoff`` took 75 minutes, with a CI run of the same
commit beside it. ``make handoff check-handoff check-handoff-faults
gray-report-faults`` then built and checked the hand-off folder in the
same clone.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars, with the lock check
comparing the locked limits and bench. The record check found every
figure within its bounds of the recorded runs (commit 1880b18 for the
partition, commit 620dfd4 for the top). The routed netlists and DEFs of
both levels, release 1.3's top that the change starts from, and the
synthesized netlists of both levels and of the changed RTL are identical,
byte for byte, to those of the recorded run.

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  frozen       7 of 7 items passed, 177 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_top-lof_seen: 31 passed; not applicable: antenna, rebuilt, faults

.. table:: Release 1.4 figures, commit bedde6c

   ======================================  ==================  ===========================
   Figure                                  ``bfrm_lane_pair``  ``bfrm_top``
   ======================================  ==================  ===========================
   Setup slack, worst mode, SS             +48.4 ps            +49.3 ps
   Hold slack, worst mode, FF              +9.6 ps             +9.0 ps
   Cells, synthesized and placed           10,956, 12,001      8,286, 11,943
   Spare cells among the placed            208                 260, 13 used by the change
   Cell area                               1,927.8 um2         1,902.3 um2
   Die area                                3,245.4 um2         52,259.4 um2
   Power at the sustained workload         1.04 mW             92.90 mW
   Top's own cells                         n/a                 5.952 mW
   Nets routed again by the change         n/a                 47
   ======================================  ==================  ===========================

2 Own checks and hand-off
=========================

Every own check passed on the release netlists and failed on its broken
input: the spare check of both levels, with the top's 13 used spares under
the change list's names and a used spare left out of the list failing;
the layer check (no base layer differs from release 1.3's GDS, M1 to M6
and V1 to V5 do; a cell moved by one site fails); flat timing (+65.0 ps
setup at SS, +9.2 ps hold at FF); the views against flat timing; the Gray
buses; the clock trees (``core_clk`` 273.8 ps of insertion and 87.4 ps of
skew at SS); the static drop of both levels added (1.47% VDD, 1.66% VSS);
the SLVT share (4.47% at the top); scan shift through all 20 chains with
chains 18 and 19 at 2,540 and 246 flops; and the four-state run. The ECO
start check stopped on a missing commit and on a changed hash, the B1
counter's unit bench and the host interface's LOF_SEEN unit bench passed
in both simulators and failed on their broken copies.

``make handoff`` built the hand-off folder (62 manifest lines, 415 MB) in
9 minutes together with its checks. Its manifest names commit bedde6c with
a clean tree and the top as release 1.3's routed top after ECO lof_seen,
with the change's constraints. It lists the routed netlists and DEFs of
both levels with the hashes of the recorded run, and the spares: 247 left
in the top's 10 islands and 208 in the partition's 8, and the 13 that the
change used, each under its new name with the spare's name. The abstract
and GDS checks passed (761 ports with their pins, the eight partitions
merged), and ``make check-handoff`` compared all 723 clocked ports of the
top's Liberty views with flat timing at SS, TT and FF with no failure. The
largest difference is 3.79 ps (TT, shortest delay of ``scan_out[16]``,
the view the shorter), as in release 1.3. ``make check-handoff-faults``
and ``make gray-report-faults`` saw their checks fail on each broken
input.

::

   check-lef: PASS
   check-gds: PASS
   47 files in build/handoff, commit bedde6c
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

CI (``make test`` from a clean clone of commit bedde6c with an empty HOME,
by ``.ci/run``) passed in 23.2 minutes while the release run shared the
machine.

3 Rebuild
=========

The release is rebuilt with the command below, which lays release 1.3's
layout and then the change.

::

   git checkout bedde6c && make signoff

