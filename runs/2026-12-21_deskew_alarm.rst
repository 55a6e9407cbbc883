.. ===========================================================================
.. 2026-12-21_deskew_alarm.rst : retry before the deskew alarm, re-run
.. ===========================================================================

==================================================
Run record: deskew alarm and sharper testbench
==================================================

The mutant survivors of the first full pass (record 2026-12-20_first_pass.rst)
were answered with sharper testbench checks (commit 71a91b5). While they
were tried, bench run skew with seed 3 failed on the frozen RTL:

::

   BENCH FAIL at 29533.370 ns, core cycle 36744: 1,280 UI of skew: deskew alarm before lock

With that seed the refill ended while some lanes' marks were passing. Those
lanes then marked a frame late, so the window missed at a legal skew and
the alarm was raised before the retry locked (design review TB-2). The
deskew now tries a missed window once more and raises the alarm only at
the second miss in a row (commit 8be2544). The run with seed 3 replaced the
run with seed 1 in the bench's list, and the 1,600 UI case waits a frame
longer for its alarm.

The fix changed only the top's RTL, so the partition's layout stood and
only its sign-off was run again, for the new testbench. The top was rebuilt
by make from synthesis to GDS.

.. table:: Whole runs of this record

   ===========  ========  ===========  ==========  =========  ==================  =====================
   Level        Commit    Verdict      Setup (ns)  Hold (ns)  Mutants caught      Checks
   ===========  ========  ===========  ==========  =========  ==================  =====================
   partition    8be2544   PASS         +0.0487     +0.0096    29 of 30, 16 of 20  26 passed
   top          8be2544   FAIL         +0.0425     +0.0087    28 of 30, 18 of 20  28 passed, levels
   top          8be2544   PASS         +0.0425     +0.0087    28 of 30, 18 of 20  29 passed
   ===========  ========  ===========  ==========  =========  ==================  =====================

The first top run was started while the partition's run was still writing
its report, and its levels check found no partition run that had judged
the GDS. Every other check passed. The top was run again once the
partition's run had ended.

::

   PASS  slack        45 of 45 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   SIGNOFF PASS bfrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=8169 cell_area_um2=2475.5 power_mw=93.832 setup_slack_ns=0.042537 hold_slack_ns=0.008683

The new deskew logic took 43 ps of the top's setup margin at sign-off.
The project's own checks, run again on both final netlists, pass. Flat
timing has less margin than the views give, setup +9.9 ps at SS on the
output ``dfct_oof[0]`` and hold +1.1 ps at FF from ``scan_in[18]``, because
the port budgets count from a mean clock arrival that takes in the
partitions' registers there. The bench took 25.4 s, against 25.2 s before.

Mutants left at the top are 9 and 28 of the general draw and 102 and 105
of the control draw, and in the partition 19, and 97, 99, 102 and 108. The
specification, section 14.2, gives the reason for each. Only the seed of
the skew run was changed, and other seeds were not swept.

``make signoff SIGNOFF_JOBS=12 SIGNOFF_FLAGS=--record`` was then run in a
fresh clone of commit 3246e73 with an empty build folder. It rebuilt both
levels from synthesis to GDS, gave SIGNOFF PASS for both, passed every one
of the project's own checks, and saw each of them fail on its broken input,
in 47 minutes. The figures it recorded equal those committed in
``runs/signoff.csv``. The lock check had nothing to compare in that
folder and was not applicable there.

::

   SIGNOFF PASS bfrm_lane_pair: 25 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS bfrm_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record
   check-ir: PASS (limit 3% per rail)
   check-netlist-faults: PASS
   check-timing-faults: every check failed on its bad input
