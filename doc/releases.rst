.. ===========================================================================
.. releases.rst : releases of Bathindar-FRM and their figures
.. ===========================================================================

==========================================
Bathindar-FRM releases
==========================================

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7, built as eight copies of the hardened
lane-pair partition ``bfrm_lane_pair`` under the top ``bfrm_top``. A
release is a commit from which ``make signoff`` rebuilds both levels to GDS
and the sign-off command gives SIGNOFF PASS on each with the release bars
(``SIGNOFF_FLAGS=--release``).

1 Release 1.0
=============

1.1 Sign-off
------------

Release 1.0 is commit d4501f6, the first signed-off layout of both levels
to be released. The limits hold the outline fixed at RTL freeze and the corrected cell
plans, 22,000 cells for the partition and 16,400 for the top. The figures
were recorded by the closure run at commit 9e1f7f1 (Run record: closure
sign-off of both levels). Commit d4501f6 then made the lane budgets behind
the partition views count from the pin until a core tree exists, because
CI's early sign-off of the synthesized top has no clock insertion and
failed without it. The layouts did not change with it.

A fresh clone of d4501f6 with an empty build folder was taken through
``make signoff SIGNOFF_FLAGS=--release`` (Run record: release 1.0). Both
levels gave SIGNOFF PASS, the rebuilt netlists are byte-identical to those
of the closure run, every figure lay within 2% of the recorded ones, and
every own check passed and failed on its broken input. The clone lay
outside the project's folder, where the lock check has nothing to compare
and prints N/A, so the counts are 27 and 29. Beside the locked limits they
are 28 and 30, and ``signoff lock`` at the same commit gave LOCK PASS.

The table gives the figures of both levels. The run column names the
commit of the run that made each figure: d4501f6 for the release run, and
9e1f7f1 for the closure run, whose netlists the release run reproduced.

.. table:: Release 1.0 figures

   ======================================  ====================  =======================  ========
   Figure                                  ``bfrm_lane_pair``    ``bfrm_top``             Run
   ======================================  ====================  =======================  ========
   Checks passed, release bars             27                    29                       d4501f6
   Setup slack, worst mode, SS             +48.7 ps              +77.4 ps                 d4501f6
   Hold slack, worst mode, FF              +9.6 ps               +9.3 ps                  d4501f6
   Flat setup (SS) and hold (FF)                                 +79.2 ps, +10.2 ps       d4501f6
   Cells, synthesized and placed           10,956, 11,898        8,168, 15,812            d4501f6
   Die                                     40.608 x 79.92 um     420.768 x 124.2 um       d4501f6
   Die area                                3,245.4 um2           52,259.4 um2             d4501f6
   Cell area                               1,886.5 um2           2,258.3 um2              9e1f7f1
   Power at the sustained workload         1.03 mW               93.8 mW                  d4501f6
   Static drop                             0.14%                 1.52%                    d4501f6
   ``core_clk`` insertion and skew, SS                           277.1 ps, 68.3 ps        d4501f6
   Lane clock insertion and skew, SS       124.7 ps, 4.3 ps                               9e1f7f1
   Port registers from the mean clock      2.7 ps                13.4 ps                  9e1f7f1
   Gray buses, delay and spread, SS                              125.2 ps, 62.8 ps        d4501f6
   Gray buses, delay and spread, FF                              57.4 ps, 30.3 ps         d4501f6
   SLVT share                              0.10%                 7.05%                    d4501f6
   Mutants caught, drawn and control       29 of 30, 16 of 20    28 of 30, 18 of 20       d4501f6
   Lines and branches covered              100%, 95.1%           99.6%, 97.8%             d4501f6
   ======================================  ====================  =======================  ========

The top's power takes each SRAM at 3 mW beside its typical Liberty power,
and each partition at its own run's 1.03 mW. The lane clock is measured
from the partition pin. The static drop of both levels added is 1.65% on
VSS and 1.45% on VDD.

``make handoff`` built the hand-off folder in the same clone (54 manifest
lines, 414 MB), and its abstract and GDS checks passed. ``make
check-handoff`` timed all 723 clocked ports of the top's Liberty views
against flat timing at SS, TT and FF, and none differed by more than its
tolerance. The largest difference was the shortest delay of
``scan_out[16]``, 10.06 ps at SS, with the view the faster.

1.2 What it closed
------------------

Release 1.0 closed the items below, each with its run record.

- Both levels are signed off against the fixed outline and the corrected
  cell limits.
- The partition views are no longer kinder than the joined netlists. The
  top's port budgets count from the mean clock arrival as a number, and
  the core reset's bound into the lanes is tightened behind the views
  (Run record: partition views against flat timing).
- The seed regression ran every bench run with seeds 1 to 20 and then 21
  to 100, and all 1,200 runs passed (Run record: seed regression of the
  testbench).
- The top's cells added after synthesis are accounted for by class. The
  2,333 hold cells that a shift budget asked of the lane inputs went, and
  the top's placed cells fell from 18,537 to 15,812 (Run record: cells
  added to the top after synthesis).
- The hand-off views have checks of their own, the Gray-bus datasheet
  covers both corners, and the integration notes give what the chip must
  provide.

The Bathindar-FRM design review lists the faults behind these items as R-1
to R-4. The RTL was frozen at commit a7460c6, and one change was made
before the release: commit 8be2544 raises the deskew alarm only at the
second missed window in a row (design review TB-2), because bench run skew
with seed 3 raised it at a legal 1,280 UI of skew.

1.3 Rebuild
-----------

The release is rebuilt with the command below. ``make pictures`` at the
same commit draws its placed and routed top and its routed partition.

::

   git checkout d4501f6 && make signoff

The partition below is that of every later release, byte for byte.

.. image:: images/bfrm_lane_pair_final.png
   :width: 30%

2 Release 1.1
=============

2.1 Change
----------

Release 1.1 is commit 3f45ca6. It adds errored-block counting of B1
(``CTRL[1]``, ``B1_BLOCK``), the first change of requirement after release
1.0 (Bathindar-FRM specification, section 15.1). With ``B1_BLOCK`` at 0
the block behaves as release 1.0. The change was laid into release 1.0's
routed top by a scripted ECO, so no placed cell of that release moved, and
the partition is release 1.0's, byte for byte. Release 1.0's RTL, bench and
constraints stayed frozen at this commit, and the change stood beside them
as the patch set ``eco/b1_block/``, which make applied to a copy.

The table gives the ECO as the run at commit e88a34b made it (Run record:
ECO of errored-block counting of B1). The ECO's own sign-off configuration
bounded it to no cell moved or removed, at most 40 cells added and at most
100 nets routed again.

.. table:: ECO of release 1.1 on release 1.0's routed top

   ======================================  ======================================================
   Figure                                  Value
   ======================================  ======================================================
   Start                                   release 1.0's top, rebuilt from the frozen sources and
                                           checked against the hashes of its hand-off manifest
   Cells added                             29: 20 of the change list (3 scan flops, 17 gates)
                                           and 9 repair buffers on the mode nets
   Cells moved, removed, resized           0, 0, 0
   Nets routed again                       77
   Fillers                                 125 gave way, 23 new ones in the gaps
   Scan chains                             chain 18 from 2,537 to 2,538 flops, chain 19 from
                                           243 to 245
   Equivalence                             the ECO's netlist proved equal to the top synthesized
                                           from the changed RTL
   ======================================  ======================================================

The first picture is the routed top with the 29 ECO cells ringed, and the
second the host interface with them marked.

.. image:: images/bfrm_top_eco.png
   :width: 100%

.. image:: images/bfrm_top_eco_zoom.png
   :width: 100%

2.2 Sign-off
------------

A fresh clone of 3f45ca6 beside the locked limits, with an empty build
folder, was taken through ``make signoff SIGNOFF_FLAGS=--release`` (Run
record: release 1.1). It built release 1.0's levels, checked the top
against release 1.0's manifest, ran the ECO and gave SIGNOFF PASS on the
partition and on the ECO's top, whose configuration adds the frozen check
on release 1.0's layout and the ECO's bounds. Every routed netlist and DEF
was identical to those of the recorded run at e88a34b, which counted one
check fewer at each level because its record check wrote the figures and
printed N/A. The table gives the figures, each with the commit of its run.
The own power of the top is from the analysis of release 1.1's sign-off
run (Run record: power, clock tree and inserted cells of release 1.1's
top).

.. table:: Release 1.1 figures

   ======================================  ====================  =======================  ========
   Figure                                  ``bfrm_lane_pair``    ``bfrm_top``             Run
   ======================================  ====================  =======================  ========
   Checks passed, release bars             28                    31                       3f45ca6
   Setup slack, worst mode, SS             +48.7 ps              +77.4 ps                 3f45ca6
   Hold slack, worst mode, FF              +9.6 ps               +9.3 ps                  3f45ca6
   Flat setup (SS) and hold (FF)                                 +79.2 ps, +10.2 ps       3f45ca6
   Cells, synthesized and placed           10,956, 11,898        8,251, 15,841            3f45ca6
   Die area                                3,245.4 um2           52,259.4 um2             3f45ca6
   Cell area                               1,886.5 um2           2,261.6 um2              e88a34b
   Power at the sustained workload         1.03 mW               93.8 mW                  3f45ca6
   Power of the top's own cells                                  6.931 mW                 analysis
   ``core_clk`` insertion and skew, SS                           277.1 ps, 68.3 ps        e88a34b
   Static drop, both levels added                                1.65% VSS, 1.45% VDD     3f45ca6
   SLVT share                              0.10%                 7.05%                    e88a34b
   Mutants caught, drawn and control       29 of 30, 16 of 20    28 of 30, 18 of 20       e88a34b
   Lines and branches covered              100%, 95.1%           99.6%, 97.8%             e88a34b
   ======================================  ====================  =======================  ========

No worst path of the top changed, and none runs through an ECO cell. The
``core_clk`` tree gained one sink, the capture register, on an existing
leaf (4,630 in all). No Gray bus changed, so the figures and datasheet of
release 1.0 stand.
``make handoff`` built and checked the changed top's views in the same
clone (55 manifest lines), with all 723 clocked ports within tolerance of
flat timing at SS, TT and FF.

The bench passed all twelve runs on the patched sources, with the new cases
in runs b1_bypass and reset_ahb, and the seed regression passed 240 of 240
runs on the changed RTL at commit 49cdde9. A unit bench of the B1 counter
reaches saturation in both modes and fails on four broken counters.

2.3 Known weaknesses
--------------------

The release left the weaknesses below.

- The top's bench does not reach the B1 counter's saturation in a short
  run. The unit bench covers it, outside the sign-off's coverage and
  mutant counts.
- The mutant draw landed on none of the new logic. Of nine mutants of it
  tried by hand in the simulator, seven were caught and one survivor was
  equivalent. The other, a reset value of 1 on the core's capture
  register, is overwritten by the first handshake round before any
  comparison and shows at no port.
- The full flow that the ECO was compared with placed the changed RTL with
  release 1.0's shift constraints, which do not name the new capture
  register.
- The top's inserted-cell report counts the ``eco_*`` cells as synthesized
  cells, and the hand-off manifest names the commit of the hand-off run
  rather than that of the ECO's build.
- CI ran the top's bench, coverage and mutants on the ECO's patched sources
  only. Release 1.0's top sources were frozen, and the ECO's start check
  held them and its layout to that release.

2.4 Rebuild
-----------

The release is rebuilt with the command below. At this commit
``TOP_RESULT=build/bfrm_top`` signs off release 1.0 instead, and ``make
eco-pictures`` draws the two pictures above.

::

   git checkout 3f45ca6 && make signoff

3 Release 1.2
=============

Release 1.2 is commit 8dba27c (Run record: release 1.2). The change of the Bathindar-FRM
specification, section 15.1, is folded into the RTL, constraints and
testbench (commits e1eca4b and daa25c3) with no change of function, and the
testbench is that of release 1.1. The top was laid out again from the RTL
with the area and power recovery of the specification, section 15.2, which
also puts the write positions of each deskew lane on a clock gate of their
own (commit 54f17fd). The partition is byte-identical to release 1.0's. The
analysis behind the recovery and its attempts are in two run records (Run
record: power, clock tree and inserted cells of release 1.1's top; Run
record: area and power recovery of the top).

The table compares the top of release 1.1, from the runs named in section
2.2, with that of release 1.2 from its sign-off run recorded at commit
802419a.

.. table:: Top of release 1.1 against release 1.2

   ====================================================  ===========  ===========
   Figure                                                Release 1.1  Release 1.2
   ====================================================  ===========  ===========
   Cell area (um2)                                       2,261.6      1,893.0
   Placed cells                                          15,841       11,779
   Own-cell power, power_mw less macro_power_mw (mW)     6.931        5.927
   Setup worst slack, SS (ps)                            +77.4        +58.8
   Hold worst slack, FF (ps)                             +9.3         +6.2
   ``core_clk`` insertion, SS (ps)                       277.1        281.3
   ``core_clk`` skew, SS (ps)                            68.3         74.8
   ====================================================  ===========  ===========

The setup slack is smaller and the skew larger than in release 1.1, both
with the same limits, derates and margins. The skew holds the SRAMs'
scheduled offset, which the limit counts. A fresh clone of commit
8dba27c gave SIGNOFF PASS on both levels with the release bars, with the
netlists of the recorded run, and its hand-off passed its checks. The
release is rebuilt with the command below.

::

   git checkout 8dba27c && make signoff

4 Release 1.3
=============

Release 1.3 is commit 4df75e4 (Run record: release 1.3). It has the
function, RTL, testbench and constraints of release 1.2, and both levels
are laid out again with the spare cells of the Bathindar-FRM
specification, section 15.3: 8 islands of 26 cells in the partition and 10
at the top, placed beside the logic that a later change is most likely to
touch, with their inputs tied and their outputs open. The partition is no
longer release 1.0's, byte for byte: its spares move the cells around
them, so its netlist, layout and views are new, and the top is
synthesized and laid out on the new views. The plan, its review and the
attempts are in the specification, section 15.3, the design review (SP-1
to SP-10) and a run record (Run record: spare cells of both levels).

The table compares release 1.2 with release 1.3 from its sign-off run
recorded at commit 21a8758.

.. table:: Release 1.2 against release 1.3

   ====================================================  ===========  ===========
   Figure                                                Release 1.2  Release 1.3
   ====================================================  ===========  ===========
   Partition placed cells (spares among them)            11,898       12,001 (208)
   Partition cell area (um2)                             1,886.5      1,927.8
   Partition power (mW)                                  1.028        1.043
   Partition setup and hold worst slack (ps)             +48.7, +9.6  +48.4, +9.6
   Top placed cells (spares among them)                  11,779       11,943 (260)
   Top cell area (um2)                                   1,893.0      1,902.3
   Top ``power_mw`` (mW)                                 92.759       92.896
   Own-cell power, power_mw less macro_power_mw (mW)     5.927        5.947
   Top setup worst slack, SS (ps)                        +58.8        +49.3
   Top hold worst slack, FF (ps)                         +6.2         +9.0
   ``core_clk`` insertion, SS (ps)                       281.3        273.8
   ``core_clk`` skew, SS (ps)                            74.8         87.4
   ====================================================  ===========  ===========

Without its spares the top would hold 11,683 cells in 1,869.0 um2, and
``power_mw`` would be 92.878 mW. Every goal of release 1.2 is met with the
spares in, with the same limits, derates, uncertainties, hold margin and
port budgets. The top's flow changed in two places to get there (the
specification, section 15.3.8): setup repair at placement adds no buffers,
and hold repair on the global routes may use the kit's hold cells. The
setup slack is smaller and the skew larger than in release 1.2. A fresh
clone of commit 4df75e4 gave SIGNOFF PASS on both levels with the release
bars (28 and 30 checks), with the netlists of the recorded run, and its
hand-off passed its checks. The release is rebuilt with the command below.

::

   git checkout 4df75e4 && make signoff

The picture is the routed top of release 1.3 with its ten spare islands in
red and the 20 um reach of each in yellow. ``make pictures`` drew it from
the sign-off run recorded at commit 21a8758 (Run record: spare cells of
both levels).

.. image:: images/bfrm_top_spares_release_1_3.png
   :width: 100%

5 Release 1.4
=============

Release 1.4 is commit bedde6c (Run record: release 1.4). It is
release 1.3's base layers with metal and via layers M1 to M6 and V1 to V5
changed: the latched loss of frame of the Bathindar-FRM specification,
section 15.4, laid into release 1.3's routed top on 13 of its spare cells.
``STICKY[2]`` (``LOF_SEEN``) is set when ``dfct_lof`` has been high since
software last cleared it, however short the LOF (Bathindar-FRM interface,
sections 4.1, 4.3, 5.6 and 6.1). Every cell, its place and the fill stay
as release 1.3 has them, and the partition is release 1.3's, byte for
byte. As in release 1.1, the RTL, testbench and constraint changes are
patches in ``eco/lof_seen/`` beside release 1.3's sources, and ``make
signoff`` at the release commit rebuilds release 1.3's layout and then
lays the change into it. The plan, the mapping onto the spares and the
trial against section 15.3 are in the specification, section 15.4, the
faults in the design review (LS-1 to LS-9) and the attempts in a run
record (Run record: metal-only change of the latched LOF).

The table compares release 1.3 with release 1.4 from its sign-off run
recorded at commit 1880b18.

.. table:: Release 1.3 against release 1.4

   ====================================================  ============  ============
   Figure                                                Release 1.3   Release 1.4
   ====================================================  ============  ============
   Top synthesized cells (of the RTL in use)             8,220         8,286
   Top placed cells (spares among them)                  11,943 (260)  11,943 (260)
   Spares used                                           0             13
   Top cell area (um2)                                   1,902.3       1,902.3
   Top ``power_mw`` (mW)                                 92.896        92.901
   Own-cell power, power_mw less macro_power_mw (mW)     5.947         5.952
   Top setup worst slack, SS (ps)                        +49.3         +49.3
   Top hold worst slack, FF (ps)                         +9.0          +9.0
   ``core_clk`` insertion and skew, SS (ps)              273.8, 87.4   273.8, 87.4
   Scan chains 18 and 19 (flops)                         2,538, 245    2,540, 246
   Crossings found by sign-off                           166           168
   ====================================================  ============  ============

The change used 13 of the top's 260 spares (two of the ``host`` island,
five of ``cfg_hclk`` and six of ``cfg_core``) and left 247. Its three
flops joined the chains of their neighbours, so chain 18 holds 2,540 flops
and chain 19 holds 246. A fresh clone of commit bedde6c gave SIGNOFF PASS
on both levels with the release bars (28 and 31 checks), with the netlists
of the recorded run, and its hand-off passed its checks (Run record:
release 1.4). The release is rebuilt with the command below.

::

   git checkout bedde6c && make signoff

The first picture rings the 13 used spares in the host interface at the
left edge of the routed top, and the second shows them in green in a
window round the host interface. Both are drawn from the layout of the
sign-off run recorded at commit 1880b18, and ``make eco-pictures`` at the
release commit draws them again.

.. image:: images/bfrm_top_lof_seen.png
   :width: 100%

.. image:: images/bfrm_top_lof_seen_zoom.png
   :width: 100%

6 Release 1.5
=============

Release 1.5 is commit 2fb5ca0 (Run record: release 1.5). It does what
release 1.4 does: the latched loss of frame of the Bathindar-FRM
specification, section 15.4, is now in the RTL, and the top is laid out
again from it with the core clock tree of section 15.5, keeping release
1.4's abstract. Its LEF is release 1.4's, byte for byte, and its
partitions and SRAMs sit at release 1.4's places, so chip integration can
drop it in where release 1.4's top was. The partition is release 1.3's,
byte for byte. The plan and its figures are in the specification, section
15.5, the faults in the design review (CT-1 to CT-8) and the attempts in a
run record (Run record: core clock tree of release 1.5).

The table compares release 1.4 with release 1.5, from release 1.4's
recorded run and clock check and release 1.5's release run.

.. table:: Release 1.4 against release 1.5

   ====================================================  ============  ============
   Figure                                                Release 1.4   Release 1.5
   ====================================================  ============  ============
   Top synthesized cells                                 8,286         8,227
   Top placed cells (spares among them)                  11,943 (260)  12,123 (260)
   Spares used                                           13            0
   Top cell area (um2)                                   1,902.3       1,912.8
   Top ``power_mw`` (mW)                                 92.901        92.771
   Clock tree's own power (mW)                           2.400         2.251
   Top setup worst slack, SS (ps)                        +49.3         +87.7
   Top hold worst slack, FF (ps)                         +9.0          +7.9
   ``core_clk`` insertion and skew, SS (ps)              273.8, 87.4   247.2, 60.4
   ``core_clk`` skew, FF (ps)                            65.2          34.1
   Hold cells at the SRAM inputs                         114           539
   Partition clock buffers                               19            0
   ====================================================  ============  ============

A fresh clone of commit 2fb5ca0 gave SIGNOFF PASS on both levels with the
release bars (28 and 31 checks), with the netlists of the sign-off run of
commit c21009f, and its hand-off passed its checks (Run record: release
1.5). ``make signoff`` also rebuilds release 1.4's routed top from commit
bedde6c for the top's frozen abstract. The release is rebuilt with the
command below.

::

   git checkout 2fb5ca0 && make signoff

The picture marks the core clock tree's top levels on the routed top: the
root in red, the first and second levels in orange and yellow, the SRAM
tap buffers in green with a line along each SRAM branch, the delay buffers
in light blue and the branch buffers in dark blue. ``make pictures`` drew
it from the layout of the sign-off run of commit c21009f, which the
release run laid out again byte for byte.

.. image:: images/bfrm_top_clock_tree.png
   :width: 100%

7 Release 1.6
=============

Release 1.6 is commit 0c140f4 (Run record: release 1.6). It adds a second
top, ``bfrm_top_deep``, which absorbs 2,560 UI of lane skew with eight
128x64 SRAMs on a die 5.67 um taller (Bathindar-FRM specification, section
16). It is a configuration of the same RTL, partition and flow, and
``bfrm_top`` stays release 1.5's, byte for byte. The derivative's branches
of the core clock tree are new (section 16.5), its faults are in the
design review (DD-1 to DD-12), and its clock trials in a run record (Run
record: clock branches of the deep-deskew top).

The table compares the two tops, from the release run.

.. table:: The two tops of release 1.6

   ====================================================  ==============  ==============
   Figure                                                bfrm_top        bfrm_top_deep
   ====================================================  ==============  ==============
   Skew budget, alarm limit                              1,280 UI, 42    2,560 UI, 82
   Die (um)                                              420.768 x       420.768 x
                                                         124.2           129.87
   Synthesized cells, placed cells                       8,227,          8,376,
                                                         12,123          12,348
   Cell area (um2)                                       1,912.8         1,945.7
   ``power_mw``, own cells (mW)                          92.771, 5.822   93.047, 6.099
   Setup, hold at sign-off (ps)                          +87.7, +7.9     +62.1, +5.7
   ``core_clk`` insertion, skew SS, skew FF (ps)         247.2, 60.4,    333.1, 65.4,
                                                         34.1            45.2
   Hold cells at the SRAM inputs                         539             388
   ====================================================  ==============  ==============

A fresh clone of commit 0c140f4 gave SIGNOFF PASS on the partition, both
tops with the release bars (28, 31 and 30 checks), with the netlists of
main's runs, and every own check passed. Its hand-off passed its checks
but for the deep top's view of ``scan_out[16]`` at SS (Run record: release
1.6, section 3). The release is rebuilt with the command below.

::

   git checkout 0c140f4 && make signoff

.. image:: images/bfrm_top_deep_final.png
   :width: 100%

8 Release 1.7
=============

Release 1.7 is commit 0d6b3c4 (Run record: release 1.7). It mends three
rules of the Bathindar-FRM interface that both tops broke at their ports:
a ``LOF_TIME`` written below the line-OOF run already counted, a change of
the row length in effect, and LOS across a clock loss (Bathindar-FRM
specification, section 15.6). One fault lies in the top's LOF timer and
two in the partition's lane framer, so the partition and both tops are
laid out again from the changed RTL with their scripts, settings and
margins unchanged. The partition's pins stand at release 1.3's places, and
``bfrm_top``'s abstract is release 1.4's, byte for byte, so both tops drop
in where releases 1.4 to 1.6 were. The run record of the change gives the
figures against release 1.6 (Run record: rules mended at the ports).

.. table:: The two tops of release 1.7

   ====================================================  ==============  ==============
   Figure                                                bfrm_top        bfrm_top_deep
   ====================================================  ==============  ==============
   Synthesized cells, placed cells                       8,252,          8,340,
                                                         12,149          12,029
   Cell area (um2)                                       1,895.6         1,926.5
   ``power_mw``, own cells (mW)                          92.625, 5.879   92.794, 6.049
   Setup, hold at sign-off (ps)                          +67.4, +5.0     +25.9, +4.5
   ``core_clk`` insertion, skew SS, skew FF (ps)         295.3, 59.4,    280.9, 64.0,
                                                         40.8            43.8
   Hold cells at the SRAM inputs                         490             200
   ====================================================  ==============  ==============

A fresh clone of commit 0d6b3c4 gave SIGNOFF PASS on the partition and
both tops with the release bars (28, 31 and 30 checks), with the netlists
and DEFs of main's runs, and every own check passed. Its hand-off passed
its checks on both tops. The release is rebuilt with the command below.

::

   git checkout 0d6b3c4 && make signoff

