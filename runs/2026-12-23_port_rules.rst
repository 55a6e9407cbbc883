.. ===========================================================================
.. 2026-12-23_port_rules.rst : rules mended at the ports, both levels again
.. ===========================================================================

==================================================
Run record: rules mended at the ports
==================================================

Three rules of the Bathindar-FRM interface failed at the ports of both
tops with legal input: a ``LOF_TIME`` written below the line-OOF run
already counted was passed by (section 5.5), a change of the row length in
effect left lanes in frame where no pattern had been found (section 5.4),
and a clock loss cleared a lane's LOS (section 5.3). The Bathindar-FRM
specification, section 15.6, gives the causes and the changes, one in the
top's ``bfrm_lof`` and two in the partition's lane framer. The partition
was laid out again from the changed RTL, and both tops on its new views,
with the same scripts, settings, derates, uncertainties, margins and
budgets. This record gives the runs of commit 9acdf82, whose layouts the
later commits of this work leave unchanged, against release 1.6's release
run (Run record: release 1.6), whose layouts a clone of its commit
rebuilt byte for byte for the path comparisons below.

1 Testbench runs
================

The top-level testbench gained the runs ``lof_lowered``, ``rowlen_change``
and ``loc_los``, written from the interface (specification, section 14.1).
On the RTL before the change each fails on its own rule, and seeds 2 and 3
fail the same way::

   BENCH FAIL ... lof_lowered: raising: dfct_lof still 0 40 hclk and 4 core cycles after
      LOF_TIME 1112 was written below the 2465 cycles of line OOF high already counted
   BENCH FAIL ... rowlen_change: frame delivered with word 0 50e655dc, not the A1 bytes,
      after ROW_LEN changed
   BENCH FAIL ... loc_los: dfct_los[5] fell 4.3 core cycles after lane 5's clock returned
      from a stop of 150 cycles, with its data still all zeros

On the changed RTL all three pass over seeds 1 to 20 (``make port-rules
PORT_RULE_SEEDS=20``, 60 of 60), ``dfct_lof`` moving 6.1 and 4.1 ``hclk``
cycles after the lowering writes and LOS clearing 2.2 lane words after the
second good pattern. ``make port-rules-faults`` sees each run fail on a
copy of the RTL with its change taken out. The seed regressions of both
tops passed (``make regress SEEDS=20`` and ``make regress-deep SEEDS=20``,
240 of 240 each). The sign-off bench check takes the design description's
twelve runs, so the three run as a further bench of ``bfrm_top``'s
coverage and mutants; CI runs them with ``make port-rules``.

Three checks of the new runs were never seen to fail, since the RTL before
the change passes them too: the fall of ``pp_valid`` after ``ROW_LEN`` 80
is written, the check that ``dfct_lof`` did not move before the lowering
write, and that ``dfct_lof`` stays high when ``LOF_TIME`` is raised during a
LOF. The same bench serves ``bfrm_top_deep`` under the define
``BFRM_TOP_DEEP``, which selects that top's cell, ``ID`` and mark window:
the three runs pass on it over seeds 1 to 3 and fail on it with the RTL
before the change, and its sign-off takes them as a further bench.

2 Partition
===========

The pin placer chose the partition's pins from the netlist, and on the
changed netlist it moved them, which would have moved the top's lane
ports, which land under the partition's pins. The floorplan now places
every signal pin from a table of release 1.3's places, generated from
release 1.3's routed DEF, so the partition's LEF and the pins of its DEF
equal release 1.3's. The table gives the partition's sign-off figures.

.. table:: Partition sign-off figures

   ==============================  =============  =============
   Figure                          Release 1.6    This run
   ==============================  =============  =============
   Synthesized cells               10,956         10,988
   Cell area (um2)                 1,927.8        1,927.0
   Worst setup or recovery (ps)    +48.4          +36.1
   Worst hold (ps)                 +9.6           +10.3
   ``power_mw`` (mW)               1.043          1.018
   Wire length (um)                49,986         51,020
   Mutants caught                  29/30, 16/20   29/30, 16/20
   Lines, branches covered         100%, 95.1%    100%, 95.2%
   ==============================  =============  =============

The worst setup is the recovery of ``core_rst_n`` at the lane sides' core
reset synchronizers. The partition's twelve runs reach every changed
branch; the four branches that its coverage misses lie outside the change
(the zero run's saturation, a ``LOS_WORDS`` of 0 in the lane, a full
a lane cycle with no buffer write, and the reset synchronizers' scan
bypass).

3 Tops
======

The tops were laid out again with their scripts unchanged, on the new
views. The table gives each top's sign-off figures and the project's own
checks.

.. table:: Top figures

   ======================================  ===========  ===========  =============  =============
   Figure                                  bfrm_top     bfrm_top     bfrm_top_deep  bfrm_top_deep
                                           release 1.6  this run     release 1.6    this run
   ======================================  ===========  ===========  =============  =============
   Synthesized cells                       8,227        8,252        8,376          8,340
   Placed cells                            12,123       12,149       12,348         12,029
   Cell area (um2, goal 1,950 / 1,970)     1,912.8      1,895.6      1,945.7        1,926.5
   ``power_mw`` (mW)                       92.771       92.625       93.047         92.794
   Own-cell power (mW, deep goal 6.11)     5.822        5.879        6.099          6.049
   Setup, hold at sign-off (ps)            +87.7, +7.9  +67.4, +5.0  +62.1, +5.7    +25.9, +4.5
   Flat setup, hold (ps)                   +65.0, +8.4  +80.6, +9.7  +61.0, +2.8    +43.0, +6.5
   ``core_clk`` skew SS, FF (ps)           60.4, 34.1   59.4, 40.8   65.4, 45.2     64.0, 43.8
   Port registers from the mean, SS (ps)   7.3          12.2         16.2           11.1
   Hold cells at the SRAM inputs           539          490          388            200
   SLVT share                              4.81%        5.93%        4.51%          4.01%
   Mutants caught, control                 19 of 20     18 of 20     18 of 20       18 of 20
   ======================================  ===========  ===========  =============  =============

Every locked limit and own check is met: sign-off at every level with
``--record`` (SIGNOFF PASS on the partition with 27 checks, ``bfrm_top``
with 30 and ``bfrm_top_deep`` with 29, the record check renewing the
figures), flat timing, Gray buses, clocks, views against flat, scan shift,
four-state, SLVT, the drop sums (``bfrm_top`` 1.43% VDD and 1.63% VSS,
``bfrm_top_deep`` 1.06% and 1.19%), spares, macro places against release
1.4, the elaboration checks and every fault case. The deep top's SRAM
inputs take 200 hold cells against its target of 150, still a miss but 188
fewer than in release 1.6.

Control mutant 92 of both tops (one lane's frame-change mark stuck at 0)
survived the first sign-off runs: the deskew rejects a single misframed
lane, so no bad frame was delivered. Run ``rowlen_change`` now also
requires every lane to leave frame on the change, and a sign-off run of
coverage and mutants on both tops then caught it. Control mutants 103 and
106 survive on both tops, as in specification section 14.2; release 1.6
set 106 aside on ``bfrm_top``, where it now counts as a survivor.

4 Setup at the deep top's outputs
=================================

The deep top's sign-off setup fell from +62.1 to +25.9 ps, all of it on
``core_clk`` outputs. The same timing script, run on this layout and on
release 1.6's rebuilt in a clone, gives:

.. table:: Output paths of bfrm_top_deep at SS

   =================  ===========  ========
   Port               Release 1.6  This run
   =================  ===========  ========
   ``dfct_lof``       +87.3        +27.0
   ``dfct_loc[7]``    +137.3       +40.9
   ``dfct_los[1]``    +108.7       +46.5
   ``pp_data[0]``     +225.5       +182.5
   =================  ===========  ========

The port budget counts from the mean clock arrival at the top's registers,
so what matters is the path after that mean. At ``dfct_loc[7]`` release
1.6's path reaches the pin 205 ps after the mean of 314.6 ps, through an
SLVT register (60 ps clock to output) and three SLVT buffers; this run's
reaches it 303 ps after the mean of 270.4 ps, through an LVT register (79
ps) and four RVT and LVT buffers, with the register 2.6 ps after the mean.
The repair of the placed top chose slower cells where the slack allowed,
and the SLVT share fell from 4.51% to 4.01%. ``u_lof.lof`` stands at x =
57 um in both layouts, 146 um from its pin, so the specification's rule
that the output registers stand beside their pins (section 2.5, item 16)
does not hold for ``dfct_lof`` on either. No setting was changed to win
the slack back, since every limit is met.

5 Abstracts and hand-off
========================

``make handoff`` wrote both tops' folders, and ``check-lef-release`` found
``bfrm_top``'s LEF release 1.4's, ``compare-lef-deep`` passed, and the
frozen check of ``bfrm_top``'s sign-off found ports, pins, pin order and
outline unchanged. ``make check-handoff`` passed on both tops at SS, TT
and FF, 723 ports each. Its largest difference on ``bfrm_top_deep`` is
``scan_out[16]``'s minimum delay at SS, 5.19 ps against a limit of 14.01
ps, where release 1.6's layout missed by 1.19 ps; the cause of that miss
was not traced, and on this layout the port is well inside the limit, so
the row left ``signoff/pending``.

6 What was not run
==================

- The three never-failed checks of section 1, and the longer
  reacquisition bound of ``rowlen_change`` on the deep top.
- A change of line OOF in the very cycle that ``dfct_lof`` toggles is
  reached by no run of the top-level testbench. The timer's own unit bench
  (``make lof-timer-unit``) drives it, with ``LOF_TIME`` written at every
  point of a run, and fails on an equality compare and on a toggle that
  keeps the run. At the timer's ports a time of 0 or 1 held across a reset
  moves ``dfct_lof`` two cycles after the release, not one; the core's
  ``LOF_TIME`` resets to 3,732,480 with it, so the top's ports never show
  this, and the unit bench allows that cycle.
- The ECO flow on release 1.5's clone was run to its start check (``make
  eco`` with no change set), not through a change.
