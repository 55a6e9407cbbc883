.. ===========================================================================
.. 2026-12-21_release_1_2.rst : release 1.2, the top laid out again
.. ===========================================================================

==================================================
Run record: release 1.2
==================================================

Release 1.2 is commit 8dba27c: release 1.0's partition, and the top laid
out again from RTL that holds the change of the Bathindar-FRM
specification, section 15.1, with the recovery of section 15.2. A fresh
clone of that commit inside the project's folder, beside the locked
limits and with an empty build folder, was taken through ``make signoff
SIGNOFF_FLAGS=--release SIGNOFF_JOBS=8``. That built both levels from
synthesis to GDS, signed off the partition and then the top with the
release bars, and ran the project's own checks, their fault cases, the
ECO start check's fault cases and the B1 counter's unit bench on the same
netlists. ``make signoff`` took 68 minutes. ``make handoff check-handoff
check-handoff-faults gray-report-faults`` then built and checked the
hand-off folder in the same clone.

1 Sign-off
==========

Both levels gave SIGNOFF PASS with the release bars, with the lock check
comparing the locked limits and bench. The record check found every
figure within its bounds of the run recorded at commit 802419a, and the
routed netlists and DEFs of both levels, and the top's synthesized
netlist, are identical, byte for byte, to those of the recorded run. The
partition's routed netlist and DEF carry the hashes of release 1.0's
hand-off manifest.

::

   SIGNOFF PASS bfrm_lane_pair: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 144 s
   PASS  drc          3 of 3 items passed, 1516 s
   PASS  mutants      2 of 2 items passed, 1579 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS bfrm_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The counts, 28 and 30, include the lock and record checks. The recorded
run at commit 802419a counted 27 and 29 because its record check wrote the
figures and printed N/A.

.. table:: Release 1.2 figures, commit 8dba27c

   =================================  ==================  ====================
   Figure                             ``bfrm_lane_pair``  ``bfrm_top``
   =================================  ==================  ====================
   Setup slack, worst mode, SS        +48.7 ps            +58.8 ps
   Hold slack, worst mode, FF         +9.6 ps             +6.2 ps
   Cells, synthesized and placed      10,956, 11,898      8,207, 11,779
   Cell area                          1,886.5 um2         1,893.0 um2
   Die area                           3,245.4 um2         52,259.4 um2
   Power at the sustained workload    1.03 mW             92.76 mW
   Top's own cells                    n/a                 5.927 mW
   =================================  ==================  ====================

2 Own checks and hand-off
=========================

Every own check passed on the release netlists and failed on its broken
input: flat timing (+78.6 ps setup at SS, +8.1 ps hold at FF), the views
against flat timing, the Gray buses, the clock trees (``core_clk`` 281.3 ps
of insertion and 74.8 ps of skew at SS), the static drop of both levels
added (1.45% VDD, 1.65% VSS), the SLVT share (4.68% at the top), scan shift
through all 20 chains and the four-state run. The ECO start check stopped
on a missing commit and on a changed hash, and the B1 counter's unit bench
passed in both simulators and failed on its four broken counters.

``make handoff`` built the hand-off folder (55 manifest lines, 415 MB). Its
manifest names commit 8dba27c with a clean tree, and the routed netlists
and DEFs of both levels with the hashes of the recorded run. The abstract
and GDS checks passed, and ``make check-handoff`` compared all 723 clocked
ports of the top's Liberty views with flat timing at SS, TT and FF with no
failure. The largest difference is 4.13 ps (TT, shortest delay of
``scan_out[16]``, the view the shorter). ``make check-handoff-faults`` and
``make gray-report-faults`` saw their checks fail on each broken input.

::

   check-lef: PASS
   check-gds: PASS
   SS: 723 ports timed flat, 723 through the view, 0 failures
   TT: 723 ports timed flat, 723 through the view, 0 failures
   FF: 723 ports timed flat, 723 through the view, 0 failures
   check-handoff: PASS

The manifest's line for the top calls it "the routed top of release 1.0",
a wording that the manifest script kept from release 1.0. The files it
lists are release 1.2's. The script now says "the routed top of the flow".

The netlist and DEF hashes of both levels in the manifest now stand in
``eco/release_1_2.sha256``, and an ECO starts from release 1.2 by default.
``make eco`` at the following commit checked the start against them and
passed.

3 Not checked
=============

DRC ran on the sampled windows that the command chooses. The seed
regression was run on the RTL of commit 54f17fd (240 of 240), which the
release holds unchanged, not in the release clone.
