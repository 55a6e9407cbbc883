.. ===========================================================================
.. 2026-12-21_spares.rst : run record of the spare cells of release 1.3
.. ===========================================================================

==================================================
Run record: spare cells of both levels
==================================================

1 Result
========

Both levels were laid out again from release 1.2's RTL with the spare
islands of the Bathindar-FRM specification, section 15.3. The sign-off run
recorded at commit 21a8758 (``make signoff SIGNOFF_FLAGS=--record``) gave
SIGNOFF PASS on the partition (27 checks) and the top (29 checks, goals 5
of 5), and every own check of the project passed. Every figure below comes
from that run unless a row names another.
The partition is no longer release 1.0's: its spares move the cells around
them, so its netlist, DEF, GDS and views are new.

2 Plan against layout
=====================

The spare check (``make check-spares``) of the recorded run gives the
islands below. Every planned spare is present with its planned cell, in
the place that legal placement gave it, with its inputs on its island's
ties and its outputs open. The distance is from the island's centre to the
median point of its served registers, "within" counts the served
registers within the 20 um bound of the centre, and the reach is the
farthest of a tied-clock spare flop from a served register on its clock,
whose leaf a later change would take.

The partition's islands are these.

.. table:: Spare islands of the partition

   ==========  ==============  =============  =============  ====  =============  =======  ==========  ==========
   Island      Clock           Centre x (um)  Centre y (um)  Ties  Distance (um)  Within   Reach (um)  Free sites
   ==========  ==============  =============  =============  ====  =============  =======  ==========  ==========
   aligner_0   ``lane_clk_0``  7.628          8.702          2     3.05           100/100  tree        1878
   framer_0    ``lane_clk_0``  16.955         68.372         2     3.17           100/100  tree        1722
   eb_write_0  ``lane_clk_0``  8.394          70.833         2     3.71           30/30    tree        1728
   eb_read_0   ``core_clk``    13.497         75.673         2     3.15           126/126  0.97        1396
   aligner_1   ``lane_clk_1``  27.875         6.667          2     2.03           100/100  tree        1965
   framer_1    ``lane_clk_1``  28.029         68.248         2     2.29           100/100  tree        1599
   eb_write_1  ``lane_clk_1``  36.609         69.182         2     2.36           30/30    tree        2712
   eb_read_1   ``core_clk``    29.867         75.403         2     1.83           126/126  0.65        1231
   ==========  ==============  =============  =============  ====  =============  =======  ==========  ==========

The top's islands are these.

.. table:: Spare islands of the top

   =========  ============  =============  =============  ====  =============  =======  ==========  ==========
   Island     Clock         Centre x (um)  Centre y (um)  Ties  Distance (um)  Within   Reach (um)  Free sites
   =========  ============  =============  =============  ====  =============  =======  ==========  ==========
   host       ``hclk``      5.232          79.962         2     2.14           98/103   1.94        1503
   cfg_hclk   ``hclk``      8.017          86.680         2     1.93           130/143  1.67        2004
   cfg_core   ``core_clk``  12.692         90.170         2     4.06           94/136   1.67        2170
   lof        ``core_clk``  46.336         91.405         2     2.56           48/49    1.94        2458
   b1_count   ``core_clk``  49.503         94.884         2     2.76           44/52    3.56        4357
   b1_parity  ``core_clk``  201.414        105.310        2     3.14           35/42    1.19        3754
   frame_pos  ``core_clk``  49.051         103.846        2     4.02           51/53    0.81        4859
   output     ``core_clk``  207.057        108.301        2     3.18           76/82    2.11        4176
   dsk_alarm  ``core_clk``  92.978         89.744         2     3.75           10/14    4.32        3131
   deskew     ``core_clk``  42.060         100.907        2     2.84           41/61    4.37        2352
   =========  ============  =============  =============  ====  =============  =======  ==========  ==========

The pictures mark each island's cells in red and the 20 um reach around
its centre in yellow, drawn by ``make pictures`` from the same run.

.. image:: ../doc/images/bfrm_top_spares_release_1_3.png
   :width: 100%

.. image:: ../doc/images/bfrm_lane_pair_spares.png
   :width: 40%

The table gives the spares by level against the plan.

.. table:: Spares by level

   ===========================  =========  =========  =========  =========
   Figure                       Partition  Partition  Top        Top
                                plan       layout     plan       layout
   ===========================  =========  =========  =========  =========
   Islands                      8          8          10         10
   Cells, ties included         208        208        260        260
   Scan flops                   32         32         40         40
   Of them on the tree          24         24         0          0
   Tie cells                    16         16         20         20
   Cell area (um2)              27         26.2       33         33.2
   Share of placed cells        1.7%       1.7%       2.2%       2.2%
   ===========================  =========  =========  =========  =========

3 Area, cells and power with and without the spares
====================================================

"Without" takes the spare cells out of the same layout. Power is sign-off's
at TT on the sustained workload. The top's ``power_mw`` counts each
partition at its own run's power and each SRAM as in release 1.2.

.. table:: Figures with and without the spares

   =============================  =========  =================  =======  ===========
   Figure                         Partition  Partition without  Top      Top without
   =============================  =========  =================  =======  ===========
   Placed cells                   12,001     11,793             11,943   11,683
   Cell area (um2)                1,927.8    1,901.6            1,902.3  1,869.0
   Power of the spare cells (mW)  0.0023     0                  0.00003  0
   Sign-off ``power_mw`` (mW)     1.043      1.041              92.896   92.878
   =============================  =========  =================  =======  ===========

The spare cells themselves draw 2.3 uW in each partition, almost all in
the 24 lane-clock flops, and 0.03 uW of leakage at the top, so ``power_mw``
without them is 92.878 mW (92.896 less the top's spares and eight times the
partition's). The tree's share of the lane-clock spare flops is not taken
apart. Against release 1.2 each partition draws 0.015 mW more (1.043
against 1.028 mW), most of it in its new layout rather than in the spares,
and the top's own cells 5.947 mW against 5.927 mW. The goals of section
15.2 are met with the spares: 1,902.3 of 1,950 um2, 11,943 of 12,500
cells and 92.896 of 93.070 mW.

4 Clocks
========

The clock check's sink tables (``scripts/spares/spare_clocks.py``) give
each clock with and without its spare flops. Only the lane clocks carry
spare flops on the tree, twelve in each lane, and they change neither the
latest arrival nor the skew. The spare flops on ``core_clk`` and ``hclk``
have their clock pins tied, so they are not sinks.

.. table:: Clock arrivals with and without the spare flops, ps

   ==============  ======  ==============  =====  ===========  ======  ====  ==================  ================
   Level           Corner  Clock           Sinks  Spare flops  Latest  Skew  Latest with spares  Skew with spares
   ==============  ======  ==============  =====  ===========  ======  ====  ==================  ================
   bfrm_lane_pair  SS      ``core_clk``    260    0            88.6    3.8   88.6                3.8
   bfrm_lane_pair  SS      ``lane_clk_0``  1319   12           128.4   3.9   128.4               3.9
   bfrm_lane_pair  SS      ``lane_clk_1``  1319   12           131.0   4.3   131.0               4.3
   bfrm_lane_pair  FF      ``core_clk``    260    0            52.1    4.1   52.1                4.1
   bfrm_lane_pair  FF      ``lane_clk_0``  1319   12           76.6    4.3   76.6                4.3
   bfrm_lane_pair  FF      ``lane_clk_1``  1319   12           77.6    4.6   77.6                4.6
   bfrm_top        SS      ``core_clk``    4630   0            273.8   87.4  273.8               87.4
   bfrm_top        SS      ``hclk``        252    0            94.8    2.7   94.8                2.7
   bfrm_top        SS      ``lane_clk_0``  1319   12           130.2   3.9   130.2               3.9
   bfrm_top        SS      ``lane_clk_1``  1319   12           132.8   4.3   132.8               4.3
   bfrm_top        FF      ``core_clk``    4630   0            166.0   65.2  166.0               65.2
   bfrm_top        FF      ``hclk``        252    0            55.4    3.4   55.4                3.4
   bfrm_top        FF      ``lane_clk_0``  1319   12           77.6    4.3   77.6                4.3
   bfrm_top        FF      ``lane_clk_1``  1319   12           78.6    4.6   78.6                4.6
   ==============  ======  ==============  =====  ===========  ======  ====  ==================  ================

The lane clocks of the other partitions at the top equal these to 0.1 ps.
At the top ``core_clk`` arrives at most 273.8 ps from the port with 87.4
ps of skew at SS, over partitions, top registers and SRAMs, against 281.3
and 74.8 ps in release 1.2 (limits 595 and 100 ps). The skew counts the
SRAMs' scheduled offset of about 45 ps.

The top's inserted cells by class (``make bfrm_top-inserted``) compare
with release 1.2 as follows.

.. table:: Cells of the top by class

   ================================  ===========  ===========
   Class                             Release 1.2  Release 1.3
   ================================  ===========  ===========
   From synthesis (kept or resized)  8,207        8,220
   Hold                              1,051        963
   Slew, capacitance and long wires  1,459        1,431
   Port buffers                      732          732
   Clock tree                        310          317
   Scan output gates                 20           20
   Spares                            0            260
   **Placed**                        **11,779**   **11,943**
   ================================  ===========  ===========

Of the hold cells 431 sit on the lane inputs into the partitions, 130 on
register to scan input paths, 114 at the SRAM inputs and 89 on the
partitions' lane words into the writers.

5 Slacks against release 1.2
============================

.. table:: Worst slacks of each level by mode and corner, ps

   =====  =====  ======  =============  =============  =======  =======
   Check  Mode   Corner  Partition 1.2  Partition 1.3  Top 1.2  Top 1.3
   =====  =====  ======  =============  =============  =======  =======
   setup  func   SS      48.7           48.4           58.8     49.3
   setup  func   TT      76.3           75.8           153.6    140.4
   setup  func   FF      90.4           90.2           207.5    192.1
   hold   func   SS      38.1           33.3           16.9     27.2
   hold   func   TT      20.8           20.1           11.4     17.6
   hold   func   FF      10.5           9.6            6.2      9.0
   setup  shift  SS      132.5          144.5          479.7    483.8
   setup  shift  TT      287.9          292.6          581.4    584.4
   setup  shift  FF      371.7          372.9          638.6    640.9
   hold   shift  SS      38.1           33.3           16.9     27.2
   hold   shift  TT      18.8           19.6           11.4     17.6
   hold   shift  FF      9.6            9.6            8.1      9.0
   =====  =====  ======  =============  =============  =======  =======

6 Attempts
==========

Each attempt was judged on a full layout of the top. The first layouts with
spares missed the recovery goals of section 15.2. Runs A and B separated
the causes: the top's own spares cost their area and little else, and the
partition's new views moved the top's synthesis and repairs.

.. table:: Attempts on the top's layout

   ======  ==========================================================  ============  ===============  ==============  ===================================
   Run     Change                                                      Placed cells  Cell area (um2)  Own power (mW)  Verdict
   ======  ==========================================================  ============  ===============  ==============  ===================================
   1       first spare step; spare flop clock pins left open           n/a           n/a              n/a             partition structure failed (SP-7)
   2       islands by cluster, 26 cells, every spare flop on the tree  13,470        2,038.5          6.140           over both area goals (SP-8)
   A       run 2 without the top's spares                              12,781        n/a              n/a             the new views alone add the buffers
   B       run 2 on release 1.2's partition views                      12,060        1,936.4          n/a             the top's spares alone fit
   3       no buffering option in placement repair                     13,216        2,009.9          n/a             still buffered; taken back
   4 (C)   placement repair by sizes and swaps only                    12,229        1,974.9          6.197           taken
   D       4 and SRAM branch buffers up to the target                  12,251        1,973.4          n/a             no gain; not taken
   X1      4 and power recovery on the global routes                   12,229        1,974.9          6.194           only Vt swaps; not taken
   X2      4 with eight merged islands                                 12,237        1,982.6          n/a             worse; not taken
   5 (X4)  4 and hold repair with the kit's hold cells                 12,142        1,944.8          6.176           taken; power_mw 93.296 over (SP-10)
   6       5 with core and hclk spare flops on tied clocks             11,943        1,902.3          5.947           recorded run, every goal met
   ======  ==========================================================  ============  ===============  ==============  ===================================

The top's new partition views change its synthesis (8,207 cells in
release 1.2 and 8,220 here, as sign-off counts them), because synthesis is
timed against them. Under ideal clocks the first setup repair then ended at
32.9 ps of slack where release 1.2's ended at 66.1 ps, and the repair
went on to buffer, which release 1.2's had tried and taken back. The
partition's own figures moved little: its core tree is about 5 ps earlier
and its ``lw_data`` outputs are 3 ps earlier on average at FF, with single
bits up to 30 ps away from release 1.0's at SS.

Every spare flop on the tree cost more clock power than the plan's first
estimate. The top's core tree grew from 236 to 259 leaf buffers for its
32 spare flops, and each partition drew 0.036 mW more, so ``power_mw``
came to 93.296 mW against the goal of 93.070 mW (attempt 8). With the
core and ``hclk`` spare flops on tied clocks the core tree has 229 leaf
buffers and each partition draws 0.015 mW more than release 1.2's.

7 Not done or open
==================

- No later change was laid out on the spares. The round trip of the
  bound, the leaf reach of a tied-clock flop and the metal-only claim rest
  on the figures of the specification, section 15.3, and not on a trial.
- The ECO scripts add and buffer cells, so they are not a metal-only flow,
  and the partition has no ECO path (design review SP-3).
- A used spare must be renamed to its register's name, which no script
  does yet (SP-4).
- The runs of section 6 marked A to D and X1 to X4 ran in scratch
  checkouts at four threads. Their layouts equal the same flow's at six
  threads where both were run (attempt 8 and commit d71a4b8).
