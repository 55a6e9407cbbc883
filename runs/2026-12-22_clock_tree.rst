.. ===========================================================================
.. 2026-12-22_clock_tree.rst : run record of release 1.5's core clock tree
.. ===========================================================================

==================================================
Run record: core clock tree of release 1.5
==================================================

1 Result
========

The top was laid out again from the RTL with the latched loss of frame of
the Bathindar-FRM specification, section 15.4, folded in, and with the core
clock tree of section 15.5. The layout of commit c21009f (attempt 4 below) was
taken through ``make signoff``: the partition gave SIGNOFF PASS (28
checks, release 1.3's partition byte for byte) and the top passed 30
checks, ``frozen`` holding release 1.4's ports, pins, pin order and
outline, and failed only ``record``, since its figures had moved from
those on record (setup slack +87.7 ps against +49.3, 28 exceptions against
26). Every own check that follows sign-off passed, each seen failing on
its broken input. The record was renewed by ``signoff run --record`` on
the checks that give its figures, on the same layout (section 12).

The targets of the release were met: ``core_clk`` skew 60.4 ps at SS
(87.4 in release 1.4) and 34.1 ps at FF (65.2), insertion delay 247.2 ps
at SS (273.8), 1,912.8 um2 of cells (goal 1,950), 12,123 placed cells
(12,500) and 92.771 mW of ``power_mw`` (93.070), with the clock tree's own
power at 2.251 mW against 2.400. The hand-off abstract is release 1.4's,
byte for byte.

2 Plan
======

The plan is the specification, section 15.5, drawn from the findings of
section 15.4.5 and from the first run below, which laid the folded RTL out
with release 1.4's flow unchanged. Its order is: the tree builder's own
skew bounded, every SRAM and partition branch hung on the tree, the
partitions' clock buffers counted to their latency within a 5 ps
tolerance, the mean measured with every branch in place, each SRAM branch
set 50 ps ahead of that mean, and each SRAM set again on the global routes.
The floorplan, the partition and SRAM places, the M7 bands and the pins are
release 1.4's, and the order of the register tree's levels is unchanged.
The SRAM branches now leave the tree through tap buffers at the root and
the first level, where releases 1.2 to 1.4 tapped the second and third
levels directly, so the review of the specification's design review
section was held on them (design review CT-1 to CT-8).

3 Tree builder trials
=====================

Before any layout run of the plan, the tree builder was run on the placed
top of the first run, with the SRAM clock pins taken off, and timed on the
placement estimate at SS. The table gives the spread of the top's
registers, the partitions' registers (through their view's latency), the
buffers it built and the clock group's power as the timer reports it at
an input activity of 0.1, which serves to compare the trials and no more.

.. table:: Tree builder trials on the placed top, SS, before the SRAM branches

   =====================================  ==========  ===============  ===========================  ==============
   Trial                                  Registers   Partitions       Buffers (x4f, x6f, x12f)     Clock power
   =====================================  ==========  ===============  ===========================  ==============
   As in release 1.4, skew not bounded    22.1 ps     209.7 to 234.6   216, 25, 19                  1.80 mW
   Bounded at 20 ps                       7.1 ps      264.0 to 270.4   109, 97, 76                  2.13 mW
   Bounded at 30 ps                       13.0 ps     233.6 to 249.5   174, 46, 36                  1.87 mW
   Bounded at 20 ps, x4f and x6f only     8.2 ps      248.2 to 252.2   149, 119, 2 (root)           1.81 mW
   =====================================  ==========  ===============  ===========================  ==============

Unbounded, the builder skews the registers on purpose for setup and clocks
the partitions 20 to 45 ps before the registers, which is why releases 1.2
to 1.4 needed up to four buffers on each partition's pin. Bounded at
20 ps it balances the registers and the partitions together. With
``BUFx12f`` in its list it sizes up 76 buffers, and attempt 1 shows what
that costs. A bound of 45 ps built the same tree as 30 ps. The last trial
is the tree of release 1.5.

4 Attempts
==========

Each attempt was laid out to the routed top in about four minutes, and
judged on the clock step's log, the global routing log and the routed
clock table of ``report_routed.tcl`` at SS and FF, which measures as the
clock check does. The first run is the baseline: the folded RTL through
release 1.4's flow.

.. table:: Attempts, routed, SS and FF

   =======  ==============================================  ========  ========  ========  =========  ===========
   Attempt  Change                                          Skew SS   Skew FF   SRAM SS   Setup SS   Placed
                                                            (ps)      (ps)      lead      (ps)       cells
   =======  ==============================================  ========  ========  ========  =========  ===========
   0        release 1.4's flow on the folded RTL            86.2      55.2      52.4      +45.9      n/a
   1        skew bounded at 20 ps (x4f, x6f, x12f), SRAMs   57.6      37.8      42.0      +41.4      12,213
            from the mean with every branch in place, 45
            ps, delay buffers, 3 ps
   2        x4f and x6f only, 50 ps, 2 ps, branch buffer    68.5      49.9      45.7      n/a        n/a
            size trims, taps chosen in every round
   3        tap buffers beside the tap's driver, taps kept  79.6      43.3      55.8      +86.2      11,869
            after the first round
   4        SRAM branches set again on the global routes    60.4      34.2      45.2      +81.0      12,123
   5        as 4 with a lead of 55 ps                       69.8      39.5      49.7      +54.0      12,106
   =======  ==============================================  ========  ========  ========  =========  ===========

The SRAM lead is the mean arrival at the top's own registers less the mean
SRAM clock arrival, both at SS.

- Attempt 0 gave 86.2 ps of skew, as release 1.4 did: the top's registers
  spread over 37.3 ps (240.5 to 277.8 ps) and the SRAMs over 24.2 ps.
- Attempt 1 met the skew, but power_mw came to 93.114 mW against the goal
  of 93.070, with the clock group at 2.588 mW against 2.400 in release
  1.4: the bounded tree had sized up to 76 ``BUFx12f`` (CT-2).
- Attempt 2 hung the branches straight on second-level nets, whose
  ``BUFx4f`` and ``BUFx6f`` drivers the long branch wires slowed: the
  mean moved from 252.4 to 271.2 ps after the first round, the taps
  climbed to the first level in later rounds, and the rounds ended
  unsettled with 75.9 ps of skew at the tree (CT-4, CT-5).
- Attempt 3 kept the mean within 5.7 ps and set every SRAM to within
  2.5 ps of its aim at the tree (56.5 ps of skew), but the routed SRAMs
  came 5 to 20 ps earlier: the branches' long wires (up to 188 um from the
  root to ``u_dsk_ram_0``) routed on M6 while the placement estimate
  priced them as M5 (CT-6).
- Attempt 4 set each SRAM again on its global routes, where the first
  round found them 0.8 to 24.3 ps early and the third left them within
  3.3 ps of the aim. It met every target.
- Attempt 5 tried a 55 ps lead to spare hold cells. The skew rose to
  69.8 ps and setup fell to +54.0 ps for 14 fewer hold cells, so the
  lead stays 50 ps (CT-7).

The first two rounds of each attempt's tree step also showed whether the
partitions needed buffers: with the bounded tree they lay between 3.8 ps
before and 0.2 ps after the mean at the tree, and none was added.

5 Core clock against release 1.4
================================

The tables compare release 1.4, measured by its own clock check in a
clone of commit bedde6c (``make check-clocks``), with release 1.5 from the
clock check of the sign-off run of commit c21009f (``make signoff``), which
times both routed netlists flat with their parasitics. Arrivals are late
arrivals from the ``core_clk`` port with the 5% late derate, over the same
4,632 sinks: 2,544 registers of the top, 260 ``core_clk`` registers in
each partition and both clock pins of each SRAM. The mean is taken over
the top's own registers.

.. table:: Sinks that set the core clock skew

   =======  ======  ================================================  ==============================  ======  ======  =========  =====
   Release  Corner  Latest sink                                       Earliest sink                   Latest  Mean    Earliest   Skew
   =======  ======  ================================================  ==============================  ======  ======  =========  =====
   1.4      SS      ``u_lane_pair_0``, an elastic buffer read         ``u_dsk_ram_6`` read clock      273.8   254.3   186.4      87.4
                    register
   1.5      SS      top register in ``u_dsk_writer_4``                ``u_dsk_ram_1`` read clock      247.2   238.0   186.8      60.4
   1.4      FF      ``u_lane_pair_0``, write pointer synchronizer     ``u_dsk_ram_3`` read clock      166.0   148.1   100.8      65.2
   1.5      FF      ``u_lane_pair_1``, write pointer synchronizer     ``u_dsk_ram_1`` read clock      138.4   131.5   104.3      34.1
   =======  ======  ================================================  ==============================  ======  ======  =========  =====

The latest sink now lies 9.2 ps (SS) and 6.9 ps (FF) after the mean,
against 19.5 and 17.9 ps, and the earliest SRAM 51.2 and 27.2 ps before it,
against 67.9 and 47.3 ps. The insertion delay at SS fell from 273.8 to
247.2 ps (limit 595 ps).

.. table:: SRAM lead on the top's mean, by SRAM (ps)

   =======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======
   Release  Corner  0      1      2      3      4      5      6      7      Mean
   =======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======
   1.4      SS      51.0   49.8   58.3   66.8   56.6   64.3   67.9   62.8   59.7
   1.5      SS      48.5   51.2   40.9   45.2   44.9   40.9   43.7   46.3   45.2
   1.4      FF      24.2   22.8   38.6   47.3   37.1   35.9   39.9   34.3   35.0
   1.5      FF      23.2   27.2   24.1   26.4   26.1   22.4   25.3   22.3   24.6
   =======  ======  =====  =====  =====  =====  =====  =====  =====  =====  ======

The SRAMs spread over 10.3 ps at SS, against 18.1 ps, and 4.9 ps at FF,
against 24.5 ps. Their 50 ps aim on the global routes came to 45.2 ps on
the extracted wires, as every arrival did (the top's mean fell from 264.5
to 238.0 ps). The partitions' registers lie 236.6 to 241.2 ps at SS, within
4.6 ps of the mean, with no clock buffer on any partition pin (release 1.4
had 19).

6 Inserted cells
================

The table gives the cells added after synthesis by class, from the
inserted-cell report of each routed top (``report_inserted.tcl``). Hold
cells at the SRAM inputs are counted apart, by the SRAM pin their chain
ends on.

.. table:: Inserted cells, release 1.4 against release 1.5

   ======================================  ===========  ===========
   Class                                   Release 1.4  Release 1.5
   ======================================  ===========  ===========
   Synthesis (with used spares in 1.4)     8,233        8,244
   Hold, at the SRAM inputs                114          539
   Hold, elsewhere                         849          620
   Clock tree                              317          278
   Port buffers                            732          732
   Slew and load                           1,431        1,430
   Scan                                    20           20
   Spares                                  247          260
   Total placed                            11,943       12,123
   ======================================  ===========  ===========

The SRAM inputs' hold cells are 403 on ``wdata_in``, 71 on ``waddr_in``,
43 on ``raddr_in``, 11 on ``ren_in``, 9 on ``wen_in`` and 2 on
``wmask_in``. By SRAM they are 32, 62, 90, 82, 22, 65, 37 and 149 for
``u_dsk_ram_0`` to ``u_dsk_ram_7``; ``u_dsk_ram_7`` is tapped at the root
and its branch is mostly wire, which does not speed up at FF as the cells
of the register tree do. The rest of the hold cells fell by 229: the lane
words from the partitions into the writers need none (89 in release 1.4),
the outputs of the port registers none (71), and the scan inputs between
registers 61 (130), since the partitions and the top's registers now lie
within about 20 ps of each other. The clock tree class lost 39 cells: the
19 partition buffers and 37 buffers of the register tree, against 8 tap
and 9 delay buffers on the SRAM branches.

The goals hold: 1,912.8 um2 of cells against 1,950 (1,902.3 in release
1.4), 12,123 placed cells against 12,500, and 92.771 mW of ``power_mw``
against 93.070.

7 Power
=======

The table gives the power by class on the sustained workload, from the
sign-off power check of each release (release 1.4 from its recorded run
at commit 620dfd4).

.. table:: Power by class (mW)

   ===========================  ===========  ===========
   Class                        Release 1.4  Release 1.5
   ===========================  ===========  ===========
   Clock tree                   2.400        2.251
   Sequential                   3.011        3.014
   Combinational                0.541        0.558
   Macros (SRAMs, partitions)   86.949       86.949
   Internal                     57.597       57.473
   Switching                    1.915        1.907
   Leakage                      1.046        1.047
   ``power_mw``                 92.901       92.771
   Own cells (less macros)      5.952        5.822
   ===========================  ===========  ===========

The clock tree's own power fell by 0.149 mW. The hold cells at the SRAM
inputs switch with the write data and add to the combinational class.

8 Slacks
========

The table gives the worst slack of each check, mode and corner, from the
sign-off slack check (setup includes output setup).

.. table:: Worst slack by mode and corner (ps)

   =====  ======  ===========  ===========  ===========  ===========
   Mode   Corner  Setup 1.4    Setup 1.5    Hold 1.4     Hold 1.5
   =====  ======  ===========  ===========  ===========  ===========
   func   SS      +49.3        +87.7        +27.2        +22.7
   func   TT      +140.5       +168.3       +17.6        +14.4
   func   FF      +192.1       +212.8       +9.0         +7.9
   shift  SS      +473.7       +442.6       +27.2        +22.7
   shift  TT      +584.4       +567.6       +17.6        +14.4
   shift  FF      +640.9       +633.2       +9.0         +7.9
   =====  ======  ===========  ===========  ===========  ===========

The worst hold at FF is a scan input, ``u_defect.dfct_oof[0]`` into
``u_col_slice_2.column[30]``, repaired to the 10 ps margin on the global
routes and 2.1 ps short of it after extraction. The worst setup at SS is
the chip's scan input ``scan_in[17]`` into ``u_lane_pair_4``, a port
budget. Flat timing across both levels (``make check-flat-timing``) gave
+65.0 ps of setup at SS, inside the partition as in release 1.4, and
+8.4 ps of hold at FF (+9.2 ps in release 1.4), and no compared path was
kinder on the views (``make check-views``).

The Gray pointer datasheet (Bathindar-FRM Gray pointer buses) was
generated again from the clock check's tables of the same run. The 16
write pointers, launched and captured inside the partitions, did not move.
The 16 read pointers, launched by ``core_clk`` in the partitions and
captured in the lane clocks, kept their worst bit delay within 0.1 ps,
and their spread moved by -4.5 to +0.5 ps at SS and -3.7 to +0.1 ps at FF
with the partitions' new clock arrival: the worst spread is 61.3 ps at SS
and 28.1 ps at FF, against 65.0 and 31.7 ps (limit 250 ps).

9 Abstract against release 1.4
==============================

``make check-lef-release`` compared the abstract that ``make handoff``
writes with release 1.4's, rebuilt from its commit and checked against its
hand-off hashes. Class, size, origin, the 763 pins with their directions,
uses and 817 rectangles, and the 14 M7 band openings are equal, and so is
every obstruction. The two files are identical, byte for byte (sha256
23ba4306...). ``make check-macros-release`` found the eight partitions and
eight SRAMs at release 1.4's places and orientations. Chip integration can
drop release 1.5's top in place of release 1.4's without a change.

::

   pass  pin set  763 pins in both
   pass  pin shapes  763 pins (2 supply), 817 rectangles equal
   pass  M7 band openings  14 equal: 10.384-20.384, 40.384-50.384, ... 400.384-410.384
   note  OBS M7  15 rectangles, 34871.3856 um2 in both, equal
   compare-lef: PASS
   compare-macros: PASS, 16 in the reference

10 Picture
==========

The picture marks the core clock tree's top levels on the routed top of
the sign-off run of commit c21009f (``scripts/analysis/mark_clock_tree.py``
on ``scripts/analysis/inserted_image.tcl``'s die picture): the root buffer
in red at the top edge, the first level in orange, the second in yellow,
the SRAM tap buffers in green beside their drivers, the delay buffers in
light blue and the SRAM branch buffers in dark blue at each SRAM's west
edge, with a green line along each SRAM branch. ``u_dsk_ram_0`` and
``u_dsk_ram_7`` are tapped at the root, the others at the first level.

.. image:: ../doc/images/bfrm_top_clock_tree.png
   :width: 100%

11 Not done and weak
====================

- The 50 ps lead rests on the global routes, which read it about 10%
  longer than the extracted wires; the routed SRAMs lead by 40.9 to
  51.2 ps at SS. No step corrects them after detailed routing.
- The SRAM inputs take 539 hold cells, 425 more than release 1.4, because
  the lead at FF fell from 35.0 to 24.6 ps. A lead of 55 ps saved only 14
  (attempt 5).
- The tap buffers of ``u_dsk_ram_0`` and ``u_dsk_ram_7`` drive 188 and
  172 um of wire; the branch's wire, not its cells, sets most of its delay.
- Attempts 1 to 5 are single runs; the thread count was pinned, and the
  attempt 4 layout laid out again gave the same clock tables.
- While attempt 2 was run in a scratch build folder, a link to the
  partition's build let that run lay out the partition again from its
  spare step into the same folder; its output was rebuilt and found equal
  to release 1.3's hashes before any further run, and the scratch builds
  since copy the partition.

12 Record
=========

The top's figures on record were renewed on the same layout with ``signoff
run signoff/bfrm_top.toml --record --only
bench,placement,constrained,exceptions,slack,power,size,routing``, which
writes the figures of the checks it runs to ``runs/signoff.csv``. All 8
checks passed and 15 figures were written; the partition's figures stand,
since its layout is release 1.3's.

::

   figures: bench_out_bits_per_cycle=32 bench_cycles=35741 synth_cells=8227 die_area_um2=52259
     core_area_um2=51087 cell_area_um2=1912.8 wire_length_um=1.6173e+05 power_mw=92.771
     period_ns=0.80376 setup_slack_ns=0.087685 hold_slack_ns=0.007877 timed_endpoints=15334
     exceptions=28 excepted_endpoints=624 max_delays_ns=1.27
   N/A   record       15 figures were written to runs/signoff.csv, not compared

The top synthesizes to 8,227 cells from the folded RTL, where release
1.4's synthesis of the patched RTL gave 8,286. The folded RTL differs from
the patched copy by comments and by the files' paths, and the mapping
differs with them; the cause was not traced further. The layout's netlist
was proved equal to its synthesized netlist and to the RTL by sign-off's
``equiv`` and ``rtl`` checks.
