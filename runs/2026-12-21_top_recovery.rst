.. ===========================================================================
.. 2026-12-21_top_recovery.rst : area and power recovery of the top
.. ===========================================================================

=====================================================
Run record: area and power recovery of the top
=====================================================

Release 1.2 lays the top out again from RTL, with the change of the
Bathindar-FRM specification, section 15.1, in the RTL. The recovery aimed at
the three goals of the top's sign-off configuration: cell area at most
1,950 um2, at most 12,500 placed cells, and the top's own cells at 90% of
release 1.1's power (6.238 mW). Each change below names the finding of the
analysis record (Run record: power, clock tree and inserted cells of
release 1.1's top) that it answers, as A1, A2 and so on. The final
figures come from the layout built at commit 802419a and the sign-off run
recorded at that commit (``runs/signoff.csv``). The partition is release
1.0's: its routed netlist and DEF carry the hashes of release 1.0's hand-off
manifest.

1 Changes
=========

The table gives each change, the finding it answers and what it moved.

.. table:: Changes of the recovery

   ====  ==========================================================  ==========  ==============================================
   Step  Change                                                      Answers     Effect
   ====  ==========================================================  ==========  ==============================================
   1     Each SRAM's branch buffer is driven from the tree level     A9, A12,    SRAM input hold cells 1,951 to 165
         whose arrival puts the SRAM about 45 ps ahead of the top's  A19
         mean, and never more than 85 ps before the latest core
         sink, checked again once every branch is in place; the
         buffer stays beside the SRAM
   2     Clock buffers on each partition's ``core_clk`` pin bring    A10, A20    lane word hold cells 449 to none; partitions
         its registers to the top's mean arrival (three a                        269.4 ps against 262.5 ps at SS
         partition)
   3     Nets longer than 50 um are routed on M4 to M7, and repair   A13, A15,   slew and load buffers 2,447 to 1,459
         estimates signal wires with M4 and M5's figures             A21
   4     Global routing adds no design repair of its own, and hold   A16, A17,   timing repair cells 964 to none; hold
         is repaired once, on the global routes                      A22         repaired once (1,051 cells)
   5     Scan flops that repair sized to x2 go back to x1 where      A6, A7,     1,396 of 1,396 back to x1; no x2 to x4 scan
         every path through them keeps 20 ps of setup; x3 and x4     A24         flop left
         scan flops are barred from repair
   6     Each deskew lane's 24 write-position registers run on a     A23, A25    sequential power 3.431 to 3.013 mW
         clock gate of their own (RTL, commit 54f17fd)
   ====  ==========================================================  ==========  ==============================================

Port buffers stay on every port that switches. Without them the top placed
fewer cells, but sign-off's electrical check wants a buffer at each such
port. The partition did not change, since no finding pointed into it (A8).

2 Attempts
==========

Each attempt was judged at global route, or after routing where the clock
skew was in question, with the paths, the clock report and the picture. The
figures are those of the run's last stage. Power was measured by partial
sign-off runs (placement, power, slack, clocks, electrical and goals).

.. table:: Attempts of the recovery

   =======  ========================================  ==================================  ===================================
   Attempt  Change                                    Result                              Verdict
   =======  ========================================  ==================================  ===================================
   1        SRAM taps up the tree, no port buffers,   global route 15,129 cells,          port buffers kept (electrical); the
            power recovery of repair                  2,141 um2; the tree step's hold     power recovery taken back by each
                                                      cells 1,828 to 1,022, but global    later repair
                                                      routing's repair added 2,066
   2        step 3, no design repair at global        global route 13,172 cells,          kept
            route, hold once (step 4)                 2,069.9 um2; lane word hold cells
                                                      up to 752
   3        step 2                                    global route 12,398 cells,          kept
                                                      2,036.8 um2; lane word hold 219
   4        x3 and x4 scan flops barred               12,378 cells, 1,944.2 um2, setup    area and cells met; power 6.358 mW
                                                      +69.7 ps, hold +10.4 ps, skew       against 6.238 missed
                                                      72.3 ps
   5        x2 barred as well                         global route 13,673 cells,          rejected: repair made up the
                                                      2,006.9 um2                         speed with 1,511 cells
   6        x2 allowed with step 5; partitions        global route 12,264 cells,          rejected: skew 93.1 ps at SS, too
            delayed first, SRAM taps measured after   1,920.1 um2; routed setup           near the 100 ps limit
                                                      +67.9 ps, hold +8.6 ps
   7        SRAM taps first, partitions after, at     12,164 cells, 1,908.7 um2, setup    area and cells met; power 6.371 mW
            no lead                                   +70.3 ps, hold +6.6 ps, skew        against 6.238 missed
                                                      81.0 ps
   8        step 6 (clock gates)                      11,903 cells, 1,908.3 um2, setup    every goal met (5.914 mW), but
                                                      +95.9 ps, hold +7.3 ps, skew        the recorded run at eaa7705 failed
                                                      84.4 ps                             ``make check-views``
   9        core budgets give up 5 ps on input        11,722 cells, 1,889.3 um2; routed   rejected: skew over the 100 ps
            setup and output hold behind the views    skew 101.6 ps at SS, 112.6 ps at    limit
                                                      the tree step
   10       SRAM branches checked against the window  11,779 cells, 1,893.0 um2, setup    every goal met (5.927 mW); release
            after the partitions' clock buffers       +58.8 ps, hold +6.2 ps, skew        1.2
                                                      74.8 ps
   =======  ========================================  ==================================  ===================================

A run between attempts 6 and 7 put each SRAM's branch buffer next to its
tap's driver. The long wire then sat at the SRAM's end, the SRAMs came at
305 to 311 ps, after the registers, and the skew reached 108 ps, so the run
was stopped at the tree step. Attempts 4 and 7 missed only the power goal.
Their own power split showed 3.43 mW in 2,782 x1 scan flops and 2.38 mW in
the clock tree, nearly all of it the clock's own toggling, so the next
change had to take registers off the free-running clock, which A23 names.

Attempt 8's recorded sign-off run passed both levels, but ``make
check-views`` found the paths from ``scan_in[16]`` and ``scan_in[17]`` into
the partitions 1.5 ps kinder on the views than flat. The partitions now
sit just after the top's mean, so the mean without their registers comes
early, which flatters input setup (design review CR-7). The budgets behind
the views now give up 5 ps on input setup and output hold. With that
constraint the placement changed, and in attempt 9 two SRAM branches took
taps near the root. A branch buffer there slows its net's driver, so every
register below came later than the taps were chosen for, and the skew
reached 112.6 ps at the tree step and 101.6 ps after routing. The tree
step now checks each SRAM against the window once the partitions' buffers
are in place and steps a branch back down its taps where needed (design
review CR-2). Four SRAMs stepped down one level in attempt 10.

3 Inserted cells
================

The inserted-cell report of the final database is compared with release
1.1's below.

.. table:: Cells of the top's final database by class

   ==================================================  ===========  ===========
   Class                                               Release 1.1  Release 1.2
   ==================================================  ===========  ===========
   From synthesis (kept or resized)                    8,105        8,207
   Hold                                                3,242        1,051
   Slew, capacitance and long wires                    2,447        1,459
   Port buffers                                        730          732
   Timing repair (rebuffering, cloning, remapping)     964          0
   Clock tree, SRAM and partition clock buffers        333          310
   Scan output gates                                   20           20
   **Placed**                                          **15,841**   **11,779**
   ==================================================  ===========  ===========

Sign-off counts 8,207 synthesized cells for release 1.2, 16 of them the
new clock gates, against 8,251 for release 1.1. The hold cells by the path
they sit on are below.

.. table:: Hold cells by path

   ===============================================  ===========  ===========
   Path                                             Release 1.1  Release 1.2
   ===============================================  ===========  ===========
   Register to SRAM inputs                          1,951        165
   Lane inputs to the partitions                    500          500
   Partition lane words to writer registers         449          0
   Output ports                                     168          155
   Register to register scan inputs                 119          122
   Other                                            55           109
   **All**                                          **3,242**    **1,051**
   ===============================================  ===========  ===========

The lane inputs keep their hold cells, because their budget in mode func
counts from the lane clock's pin (design review R-3). Of the other paths
in release 1.2, 75 cells sit behind the partitions' scan outputs and 18 on
logic into register data inputs.

The picture shows release 1.2's routed top with the hold cells of trees
that reach an SRAM input in red (186, counting every hold cell of such a
tree) and the slew, capacitance and long-wire buffers in cyan (1,459), as
the analysis record's picture shows release 1.1.

.. image:: ../doc/images/bfrm_top_rel12_inserted.png
   :width: 100%

4 Power
=======

The table gives sign-off's power figures at TT on the sustained workload,
both runs with the SRAMs at 3 mW each and each partition at its own run's
1.028 mW.

.. table:: Power by class, mW

   ====================================  ===========  ===========
   Figure                                Release 1.1  Release 1.2
   ====================================  ===========  ===========
   power_mw                              93.764       92.759
   macro_power_mw                        86.832       86.832
   clock_power_mw                        2.425        2.357
   sequential_power_mw                   3.778        3.013
   combinational_power_mw                0.728        0.558
   **Top's own cells**                   **6.931**    **5.927**
   ====================================  ===========  ===========

The same cells by kind, from sign-off's per-instance table, are below.

.. table:: Top's own cells by kind, mW

   ================  ==================  ==================
   Kind              Release 1.1         Release 1.2
   ================  ==================  ==================
   Scan flops        2,783 at 3.767      2,783 at 3.002
   Clock buffers     337 at 2.421        313 at 2.262
   Clock gates       8 at 0.007          24 at 0.098
   Buffers           7,256 at 0.524      3,242 at 0.309
   Logic             3,096 at 0.121      3,081 at 0.133
   Inverters         2,350 at 0.080      2,325 at 0.112
   Other flops       11 at 0.011         11 at 0.011
   ================  ==================  ==================

The units that changed most are below, grouped as in the analysis
record. ``scripts/analysis/power_by_unit.py`` now counts the partitions'
clock buffers with the clock tree.

.. table:: Top's own cells by unit, mW

   =========================  ===========  ===========
   Unit                       Release 1.1  Release 1.2
   =========================  ===========  ===========
   Clock tree (inserted)      2.418        2.259
   Writers (8)                2.121        1.666
   Column slices (8)          0.651        0.555
   Host interface             0.396        0.376
   Slew and load (inserted)   0.262        0.225
   Timing repair (inserted)   0.120        0.000
   Hold (inserted)            0.099        0.032
   Other units                0.864        0.814
   **Sum**                    **6.931**    **5.927**
   =========================  ===========  ===========

The scan flops lost 0.77 mW: 0.35 mW from the return to x1 (attempt 7,
3.419 mW in its flops) and 0.42 mW from the 384 gated registers (attempt
8). Each new gate draws about 6 uW, since it sees every core clock edge and
drives its branch at every enabled one.

5 Timing and clocks
===================

Sign-off's worst slacks of the top in each mode and corner are given in
the table.

.. table:: Worst slacks of the top, ps

   =====  =====  ======  ===========  ===========
   Check  Mode   Corner  Release 1.1  Release 1.2
   =====  =====  ======  ===========  ===========
   setup  func   SS      77.4         58.8
   setup  func   TT      159.9        153.6
   setup  func   FF      203.4        207.5
   hold   func   SS      27.2         16.9
   hold   func   TT      16.1         11.4
   hold   func   FF      9.3          6.2
   setup  shift  SS      323.7        479.7
   setup  shift  TT      485.4        581.4
   setup  shift  FF      572.7        638.6
   hold   shift  SS      27.2         16.9
   hold   shift  TT      16.1         11.4
   hold   shift  FF      10.2         8.1
   =====  =====  ======  ===========  ===========

The routed clock report times ``core_clk`` flat from the port, with the
partitions' registers counted by their view's latency.

.. table:: core_clk arrivals by sink group, ps

   ==========  =====  ===========  ===========  ===========  ===========
   Group       Sinks  SS mean 1.1  SS mean 1.2  FF mean 1.1  FF mean 1.2
   ==========  =====  ===========  ===========  ===========  ===========
   Partitions  8      216.3        269.4        129.1        161.1
   SRAMs       16     267.1        215.2        158.9        126.8
   Registers   1,814  247.7        262.5        146.7        154.9
   Slices      728    247.0        264.8        145.9        153.8
   ==========  =====  ===========  ===========  ===========  ===========

Insertion is 281.3 ps at SS and 165.9 ps at FF (277.7 and 164.3 in release
1.1), and skew over every core sink is 74.8 ps and 44.6 ps (64.5 and 37.3),
against limits of 595 ps and 100 ps. Most of the skew is the scheduled
offset of the SRAMs, which the limit counts: the earliest SRAM is at
206.5 ps and the latest register at 281.3 ps at SS. The port registers
lie within 15.5 ps of their mean arrival.

6 Sign-off and own checks
=========================

``make signoff SIGNOFF_FLAGS=--record`` at commit 802419a signed off both
levels and ran every own check on the same layouts. Its verdict lines and
the goals of the top are below.

::

   SIGNOFF PASS bfrm_lane_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_out_bits_per_cycle=32 bench_cycles=35741 synth_cells=8207 die_area_um2=52259 core_area_um2=51087
            cell_area_um2=1893 wire_length_um=1.5992e+05 power_mw=92.759 period_ns=0.80376 setup_slack_ns=0.058829
            hold_slack_ns=0.006196 (line cut)
   SIGNOFF PASS bfrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The own checks passed, and each failed on its broken input. Flat timing
gives +78.6 ps of setup at SS and +8.1 ps of hold at FF, and no compared
path is kinder on the views by more than 1 ps. Every Gray bus moved with
the new layout, so the datasheet (Bathindar-FRM Gray pointer buses) was
written again from this run. The worst delays stay at 125.2 ps (SS) and
57.4 ps (FF), and the worst spreads are 69.6 ps and 34.5 ps (62.8 ps and
30.3 ps in release 1.1), against 600 ps and 250 ps. SLVT is 4.68% of the
top's cells, the static drop of both levels adds up to 1.65% on VSS, and
scan shift passes through all 20 chains, with chains 18 and 19 at 2,538
and 245 flops as in release 1.1.

The mutant check caught 29 of 30 drawn and 18 of 20 control mutants at the
top. Three mutants of the draw land on the new clock gates, and every run
catches them. Coverage of the top is 99.6% of lines and 97.5% of branches.
One branch that no run reaches is new: the arm of the write position in
which neither a word nor a carry comes, which gets no clock edge behind the
gate.

7 Not checked
=============

- The units of about 5,400 numbered synthesis cells are taken from their
  nets, as in the analysis record.
- The workload sets the gain of the clock gates: a lane word comes every 16
  core cycles there, as in service. A workload with other activity would
  give other figures.
- Attempts 1 to 3 and 5 were judged at global route and not routed.
