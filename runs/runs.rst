.. ===========================================================================
.. runs.rst : table of the implementation runs
.. ===========================================================================

==================================================
Runs
==================================================

The table lists the runs that decided something, in order. Slack is the
worst of ``core_clk`` at SS with 5% derates and the setup uncertainty,
placed runs with ideal clocks, and hold is the worst at FF. Area is the die
area. ``runs/signoff.csv`` holds the figures of both levels' recorded sign-off
runs and is written by ``signoff run --record``.

.. table:: Runs

   =======  =========  =============  ========  ========  =========  ========  ===  ==========  ================================
   Commit   Level      Stage reached  WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC  Area (um2)  Record
   =======  =========  =============  ========  ========  =========  ========  ===  ==========  ================================
   2aacb34  partition  synthesis      n/a       n/a       n/a        n/a       n/a  n/a         2026-12-20_eb_depth.rst
   20a2573  partition  placement      +95.5     0         +8.3       n/a       n/a  3,245       first placement
   a147d2d  top        placement      -59.3     -59.3     -16.1      n/a       n/a  50,442      2026-12-20_top_placed_timing.rst
   (none)   top        placement      -450.3    -831,914  -25.6      n/a       n/a  50,442      2026-12-20_top_placed_timing.rst
   69a6991  top        placement      +61.0     0         -15.4      0 (est.)  n/a  50,442      2026-12-20_top_placed_timing.rst
   69a6991  partition  global route   n/a       n/a       n/a        ~40,000   n/a  3,245       2026-12-20_lane_pair_route.rst
   69a6991  partition  sign-off       +14.9     0         -35.3      0         0    3,245       2026-12-20_lane_pair_signoff.rst
   e7d3c08  partition  sign-off       +47.2     0         +8.7       0         0    3,245       2026-12-20_lane_pair_signoff.rst
   8b081ed  partition  sign-off       +47.2     0         +8.7       0         0    3,245       2026-12-20_lane_pair_signoff.rst
   5a731f9  top        sign-off       -257.1    n/a       +6.4       0         0    52,259      2026-12-20_top_signoff.rst
   e309311  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-20_first_pass.rst
   9148458  top        sign-off       +85.0     0         +9.5       0         0    52,259      2026-12-20_first_pass.rst
   8be2544  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-21_deskew_alarm.rst
   8be2544  top        sign-off       +42.5     0         +8.7       0         0    52,259      2026-12-21_deskew_alarm.rst
   dc9a86d  top        final, flat    +79.2     0         +10.2      0         0    52,259      2026-12-21_views_against_flat.rst
   9e1f7f1  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-21_closure.rst
   9e1f7f1  top        sign-off       +77.4     0         +9.3       0         0    52,259      2026-12-21_closure.rst
   d4501f6  partition  release        +48.7     0         +9.6       0         0    3,245       2026-12-21_release_1_0.rst
   d4501f6  top        release        +77.4     0         +9.3       0         0    52,259      2026-12-21_release_1_0.rst
   e88a34b  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-21_b1_block_eco.rst
   e88a34b  top, ECO   sign-off       +77.4     0         +9.3       0         0    52,259      2026-12-21_b1_block_eco.rst
   3f45ca6  partition  release        +48.7     0         +9.6       0         0    3,245       2026-12-21_release_1_1.rst
   3f45ca6  top, ECO   release        +77.4     0         +9.3       0         0    52,259      2026-12-21_release_1_1.rst
   (none)   top        final          +69.7     0         +10.4      0         n/a  52,259      2026-12-21_top_recovery.rst
   (none)   top        final          +70.3     0         +6.6       0         n/a  52,259      2026-12-21_top_recovery.rst
   eaa7705  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-21_top_recovery.rst
   eaa7705  top        sign-off       +95.9     0         +7.3       0         0    52,259      2026-12-21_top_recovery.rst
   (none)   top        final          +84.7     0         +7.9       0         n/a  52,259      2026-12-21_top_recovery.rst
   802419a  partition  sign-off       +48.7     0         +9.6       0         0    3,245       2026-12-21_top_recovery.rst
   802419a  top        sign-off       +58.8     0         +6.2       0         0    52,259      2026-12-21_top_recovery.rst
   8dba27c  partition  release        +48.7     0         +9.6       0         0    3,245       2026-12-21_release_1_2.rst
   8dba27c  top        release        +58.8     0         +6.2       0         0    52,259      2026-12-21_release_1_2.rst
   (none)   top        sign-off       +44.6     0         +7.0       0         n/a  52,259      2026-12-21_spares.rst
   21a8758  partition  sign-off       +48.4     0         +9.6       0         0    3,245       2026-12-21_spares.rst
   21a8758  top        sign-off       +49.3     0         +9.0       0         0    52,259      2026-12-21_spares.rst
   4df75e4  partition  release        +48.4     0         +9.6       0         0    3,245       2026-12-21_release_1_3.rst
   4df75e4  top        release        +49.3     0         +9.0       0         0    52,259      2026-12-21_release_1_3.rst
   1880b18  partition  sign-off       +48.4     0         +9.6       0         0    3,245       2026-12-21_lof_seen.rst
   1880b18  top, ECO   sign-off       +49.3     0         +9.0       0         0    52,259      2026-12-21_lof_seen.rst
   620dfd4  top, ECO   sign-off       +49.3     0         +9.0       0         0    52,259      2026-12-21_lof_seen.rst
   bedde6c  partition  release        +48.4     0         +9.6       0         0    3,245       2026-12-22_release_1_4.rst
   bedde6c  top, ECO   release        +49.3     0         +9.0       0         0    52,259      2026-12-22_release_1_4.rst
   909e812  top        routed         +81.0     0         +8.4       0         n/a  52,259      2026-12-22_clock_tree.rst
   c21009f  partition  sign-off       +48.4     0         +9.6       0         0    3,245       2026-12-22_clock_tree.rst
   c21009f  top        sign-off       +87.7     0         +7.9       0         0    52,259      2026-12-22_clock_tree.rst
   2fb5ca0  partition  release        +48.4     0         +9.6       0         0    3,245       2026-12-22_release_1_5.rst
   2fb5ca0  top        release        +87.7     0         +7.9       0         0    52,259      2026-12-22_release_1_5.rst
   ac6f264  deep top   routed         +57.2     0         +3.2       0         0    54,645      2026-12-22_deep_clock.rst
   1d98d02  deep top   sign-off       +62.1     0         +5.7       0         0    54,645      2026-12-22_deep_clock.rst
   0c140f4  partition  release        +48.4     0         +9.6       0         0    3,245       2026-12-22_release_1_6.rst
   0c140f4  top        release        +87.7     0         +7.9       0         0    52,259      2026-12-22_release_1_6.rst
   0c140f4  deep top   release        +62.1     0         +5.7       0         0    54,645      2026-12-22_release_1_6.rst
   9acdf82  partition  sign-off       +36.1     0         +10.3      0         0    3,245       2026-12-23_port_rules.rst
   9acdf82  top        sign-off       +67.4     0         +5.0       0         0    52,259      2026-12-23_port_rules.rst
   9acdf82  deep top   sign-off       +25.9     0         +4.5       0         0    54,645      2026-12-23_port_rules.rst
   0d6b3c4  partition  release        +36.1     0         +10.3      0         0    3,245       2026-12-23_release_1_7.rst
   0d6b3c4  top        release        +67.4     0         +5.0       0         0    52,259      2026-12-23_release_1_7.rst
   0d6b3c4  deep top   release        +25.9     0         +4.5       0         0    54,645      2026-12-23_release_1_7.rst
   =======  =========  =============  ========  ========  =========  ========  ===  ==========  ================================

The first run marked "(none)" was a trial of the layout constraints that
was not committed. The other three are attempts 4, 7 and 9 of the
recovery, whose flow settings were not committed. Attempts 4 and 9 give the
flow's routed report, and attempt 7 a partial sign-off run. The sign-off
run at commit eaa7705 passed both levels, but its own check of the views
against flat timing failed, and the run at commit 802419a is the one
recorded in ``runs/signoff.csv`` for release 1.2. The last run marked
"(none)" is attempt 5 of the spare cells (run X4, the flow of commit
d71a4b8 with every spare flop on the tree), a partial sign-off run that
passed slack and failed the power goal, and the run at commit 21a8758 is
the one recorded for release 1.3. The runs at commits 1880b18 and 620dfd4
are the latched LOF change's recorded runs, the second with the recovery
goals back in its configuration. Its attempt 2, a sign-off run stopped
during DRC, wrote no report and has no row. The top's area is its die, 420.768 x 119.88 um
until commit 5a731f9 and 420.768 x 124.2 um from then on.

Four records of the same day have no row, because they change no layout
and no figure of the table: the seed regression of every bench run over 20
draws (Run record: seed regression of the testbench), the breakdown of the
top's cells added after synthesis (Run record: cells added to the top after
synthesis), the drivers that flat timing leaves without parasitics on
release 1.0's layouts (Run record: drivers without parasitics in flat
timing) and the analysis of release 1.1's top (Run record: power, clock
tree and inserted cells of release 1.1's top).
