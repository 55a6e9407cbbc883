.. ===========================================================================
.. 2026-12-21_top_analysis.rst : power, clock and inserted cells of release 1.1
.. ===========================================================================

=====================================================================
Run record: power, clock tree and inserted cells of release 1.1's top
=====================================================================

Release 1.1's routed top (release 1.0's layout with the 29 cells of the
B1 block ECO) was taken apart before any area and power recovery. Every
figure below names its source: the top's sign-off run of release 1.1
(``report.json``, ``power/instances.tsv``, ``power/clocks.log``), the
partition's sign-off run, release 1.1's ``final.odb``, ``final.spef`` and
``final.def``, or release 1.0's flow logs and synthesized netlist. The
scripts that made the figures are listed in section 9. Lines labelled A1,
A2 and so on are the findings that a later change can cite. Nothing in
this record changes the design.

1 Power by class
================

The sign-off run of release 1.1 gives the figures below (TT corner, the
workload of 28,727.588 ns, core_clk at 0.80376 ns).

.. table:: Sign-off power figures of release 1.1's top

   ========================  ==========
   Figure                    mW
   ========================  ==========
   power_mw                  93.764
   internal_power_mw         58.428
   switching_power_mw        2.054
   leakage_power_mw          1.055
   clock_power_mw            2.425
   sequential_power_mw       3.778
   combinational_power_mw    0.728
   macro_power_mw            86.832
   ========================  ==========

Internal, switching and leakage power add up to 61.538 mW, which is the
sum of ``total_w`` over every row of ``instances.tsv``, the SRAMs'
Liberty power included. Clock, sequential and combinational power add up
to 6.931 mW and cover the top's own cells alone. ``macro_power_mw`` is
made up as the next table shows. The SRAM's Liberty power comes from the
table, the 3.0 mW from ``macro_mw.fakeregfile_64x64`` of the top's limits
(sign-off adds it to each instance of that macro), and each partition is
taken at its own run's ``power_mw``. The partitions' rows in the table
carry 0 W.

.. table:: Make-up of macro_power_mw

   ====================================  =====  ==========  ==========
   Part                                  Count  mW each     mW
   ====================================  =====  ==========  ==========
   SRAM, Liberty (``instances.tsv``)     8      6.826       54.606
   SRAM, limits' ``macro_mw``            8      3.000       24.000
   Partition, own run's ``power_mw``     8      1.028       8.226
   **Sum = macro_power_mw**                                 **86.832**
   ====================================  =====  ==========  ==========

- A1: power_mw = 61.538 (table) + 24.000 (macro_mw) + 8.226 (partitions)
  = 93.764 mW, and macro_power_mw = 54.606 + 24.000 + 8.226 = 86.832 mW.
  Both agree with the sign-off figures to 0.001 mW.
- A2: the top's own cells take power_mw - macro_power_mw = 6.931 mW (7.4%
  of the total). The SRAMs take 78.606 mW (83.8%), of which 24.000 mW is
  the fixed ``macro_mw`` allowance, and the partitions 8.226 mW (8.8%).

2 Power of the top's own cells
==============================

2.1 By unit
-----------

Cells are grouped by the unit of their instance name. Inserted cells take
the class of their name, as in the inserted-cell report. Synthesis names
about 5,300 cells of the flattened top by number alone; each of these
takes the unit of the named cells on its nets (column "by nets"). The
table is from ``power/instances.tsv`` of release 1.1's sign-off run.

.. table:: Own cells of the top by unit (release 1.1 sign-off, TT)

   =============================  ======  =======  ======  ==========  ==========
   Unit                           Cells   By nets  mW      Internal    Switching
   =============================  ======  =======  ======  ==========  ==========
   Clock tree (inserted)          333     0        2.418   0.892       1.526
   Writers (8)                    4,052   2,756    2.121   2.070       0.048
   Column slices (8)              1,388   652      0.651   0.568       0.083
   Host interface                 1,361   971      0.396   0.390       0.005
   Slew and load (inserted)       2,447   0        0.262   0.091       0.158
   B1 check                       304     210      0.196   0.178       0.018
   Descrambler                    172     122      0.154   0.124       0.030
   Timing repair (inserted)       964     0        0.120   0.035       0.083
   Serializer                     82      50       0.108   0.087       0.021
   Hold (inserted)                3,242   0        0.099   0.067       0.031
   Deskew control                 222     167      0.095   0.093       0.001
   Frame position                 178     125      0.086   0.083       0.003
   Defects                        188     139      0.082   0.079       0.003
   Port buffers (inserted)        730     0        0.048   0.019       0.029
   Deskew reader                  69      49       0.048   0.040       0.008
   Loss of frame                  66      40       0.042   0.041       0.001
   Reset synchronizer             6       3        0.003   0.003       0.000
   ECO cells and scan gates       37      0        0.001   0.001       0.000
   **Sum**                        15,841  5,284    6.931
   =============================  ======  =======  ======  ==========  ==========

- A3: the clock tree's 333 cells take 2.418 mW, 35% of the top's own power
  and close to ``clock_power_mw`` (2.425 mW). 312 BUFx4f take 1.447 mW and 51 BUFx12f
  0.849 mW.
- A4: the writers take 2.121 mW, 2.070 mW of it internal, nearly all in
  their 1,297 flops (2.075 mW).
- A5: the 7,383 inserted hold, slew, repair and port cells take 0.529 mW
  together (7.6% of the own power), but 47% of the placed cells.

2.2 By cell kind and register size
----------------------------------

The next table groups the same cells by master.

.. table:: Own cells of the top by master kind (release 1.1 sign-off, TT)

   ====================  =====  ======  ===========  ============
   Kind                  Cells  mW      Internal mW  uW per cell
   ====================  =====  ======  ===========  ============
   Clock buffers         337    2.421   0.892        7.185
   Scan flops SDFHx1     1,481  1.425   1.400        0.963
   Scan flops SDFHx4     520    1.216   1.158        2.338
   Scan flops SDFHx2     768    1.101   1.079        1.434
   Scan flops SDFHx3     14     0.025   0.024        1.804
   Other flops           11     0.011   0.011        0.970
   Clock gates           8      0.007   0.006        0.915
   Buffers               7,256  0.524   0.209        0.072
   Logic                 3,096  0.121   0.068        0.039
   Inverters             2,350  0.080   0.012        0.034
   ====================  =====  ======  ===========  ============

Registers by unit and drive strength are given below, with the flops that
synthesis inferred from an enable (``$_DFFE_`` in the name).

.. table:: Registers by unit and size (release 1.1 final netlist)

   ===================  ======  ======  ======  ======  =====  ======  ======
   Unit                 SDFHx1  SDFHx2  SDFHx3  SDFHx4  Plain  Enable  mW
   ===================  ======  ======  ======  ======  =====  ======  ======
   Writers (8)          510     532     7       248     0      384     2.075
   Column slices (8)    540     37      0       151     0      0       0.574
   Host interface       220     107     0       52      9      359     0.390
   B1 check             53      18      2       21      0      41      0.181
   Descrambler          28      9       1       12      0      0       0.124
   Serializer           5       10      0       17      0      0       0.095
   Deskew control       34      9       3       9       0      12      0.093
   Frame position       31      20      0       2       0      21      0.083
   Defects              31      16      0       2       0      0       0.078
   Deskew reader        9       5       1       5       0      12      0.041
   Loss of frame        20      5       0       1       0      0       0.041
   Reset synchronizer   0       0       0       0       2      0       0.003
   **Sum**              1,481   768     14      520     11     829
   ===================  ======  ======  ======  ======  =====  ======  ======

- A6: 1,302 of the 2,794 registers (47%) are x2, x3 or x4. They take
  2.342 mW, against 1.253 mW for 1,302 flops at the SDFHx1 mean of
  0.963 uW, so the larger sizes cost 1.089 mW (16% of the own power). The
  x1 mean is taken over other registers with their own activity, so the
  figure is an estimate.
- A7: synthesis mapped every register but one to x1 (release 1.0's
  ``synth.v``: 2,778 DFFHQNx1 RVT, 6 DFFHQNx1 LVT, 6 DFFASRHQNx1, 1
  DFFHQNx3 SLVT). The scan swap keeps the size (``scan_swap.tcl`` maps
  DFFHQNxN to SDFHxN; its log: 2,780 swapped, 5 kept plain). The larger
  flops are therefore the repair steps' work. Placement's setup repair
  started from -600.971 ps under ideal clocks and resized 8,414 cells
  (4,354 up, 1,207 down, 2,853 Vt); the tree step resized 853 (109 up),
  global routing 1,777 (606 up). Which step sized which flop was not
  measured.

3 The partition's power run
===========================

Sign-off runs the clock with the most registers at the SDC's period and
allows other clocks to run slower. The partition's ``power/clocks.log``
counts 260 registers on ``core_clk`` and 1,319 on each lane clock, and its
``activity/run.log`` shows every clock at its own period:

.. code-block:: text

   SIGNOFF clock core_clk 0.803760 35741
   SIGNOFF clock lane_clk_0 12.860065 2232
   SIGNOFF clock lane_clk_1 12.859856 2233

- A8: the partition's run clocks ``core_clk`` at 0.80376 ns for 35,741
  cycles, the same workload as the top (whose own run shows ``core_clk``
  0.803760 35741, ``hclk`` 2.000000 14363, 2,558 registers on core_clk and
  252 on hclk). The lane clocks lead in registers and run at their
  12.86 ns. The 1.028 mW per partition in macro_power_mw is therefore not
  reduced by a slow core clock.

4 Clock tree and SRAM clock arrivals
====================================

Release 1.1's ``final.odb`` with ``final.spef`` and the functional
constraints (``constraints/func/bfrm_top.sdc``) was timed at SS and at FF,
one corner per session, with propagated clocks. Arrivals are late, rising,
from the ``core_clk`` port. The partitions' row adds the view's
``max_clock_tree_path`` (5% late derate) to the arrival at their pin, as
the routed timing report does.

.. table:: core_clk arrivals by sink group, ps (release 1.1 final.odb)

   =========================  =====  =====  =====  =====  =====  =====  =====
   Group                      Sinks  SS     SS     SS     FF     FF     FF
                                     min    mean   max    min    mean   max
   =========================  =====  =====  =====  =====  =====  =====  =====
   Partition pins             8      129.3  131.7  137.7  76.6   78.6   83.2
   Partition registers        8      213.2  216.3  223.8  127.1  129.1  134.8
   SRAM wclk and rclk         16     260.0  267.1  277.7  154.9  158.9  164.3
   Top registers              1,822  232.6  247.7  277.1  135.2  146.7  163.7
   Column slice registers     728    232.3  247.0  259.1  134.9  145.9  153.1
   =========================  =====  =====  =====  =====  =====  =====  =====

The next table sets each SRAM's clock against the registers that start a
path into its inputs (80 each) and those that end a path from its read
data (64 each), at SS and FF. Hold is the worst hold slack on the SRAM's
inputs after the hold cells.

.. table:: SRAM clock against its registers, ps (release 1.1 final.odb)

   ===========  =====  ============  ============  =====  =====  ============  ============  =====
   SRAM         SS     SS drivers    SS readers    SS     FF     FF drivers    FF readers    FF
                wclk   min/mean/max  min/mean/max  hold   wclk   min/mean/max  min/mean/max  hold
   ===========  =====  ============  ============  =====  =====  ============  ============  =====
   u_dsk_ram_0  273.3  249/253/256   253/254/255   105.2  162.0  146/150/152   149/150/150   19.1
   u_dsk_ram_1  277.7  248/255/259   256/257/257   98.3   164.1  144/150/153   150/151/151   18.0
   u_dsk_ram_2  275.2  250/255/257   253/254/255   96.1   164.3  146/151/154   149/150/150   17.1
   u_dsk_ram_3  261.5  242/245/255   253/254/255   98.5   155.5  143/146/153   151/152/153   17.7
   u_dsk_ram_4  261.1  236/243/245   240/241/241   96.0   155.1  141/144/145   141/141/142   17.2
   u_dsk_ram_5  265.2  238/245/248   239/240/240   102.4  159.0  138/146/149   136/137/138   18.4
   u_dsk_ram_6  264.0  241/244/246   238/239/240   94.4   156.5  143/145/146   142/143/144   16.8
   u_dsk_ram_7  260.6  234/242/244   239/240/241   97.3   156.6  141/146/147   143/144/144   17.0
   ===========  =====  ============  ============  =====  =====  ============  ============  =====

- A9: every SRAM is clocked after the registers that drive it, by 16 to
  23 ps at SS and 9 to 15 ps at FF on the drivers' mean, and after the
  registers that read it by 7 to 26 ps (SS). ``rclk`` and ``wclk`` lie
  within 0.7 ps of each other.
- A10: the partitions' core registers are clocked 31.4 ps (SS) and
  17.6 ps (FF) ahead of the mean of the top's registers, counting the
  view's latency.
- A11: the tree's insertion is 277.7 ps (SS) and 164.3 ps (FF), with
  64.5 ps and 37.3 ps of skew over every core sink. Release 1.0's tree
  step reported 283 leaf buffers, depth 3 to 6 and 120.3 ps of skew before
  routing (``cts.log``).

5 Inserted cells
================

5.1 By class and by path
------------------------

``flow/scripts/report_inserted.tcl`` was run on release 1.1's
``final.odb`` and compared with release 1.0's report.

.. table:: Cells of the top's final database by class

   ==================================================  ===========  ===========
   Class                                               Release 1.0  Release 1.1
   ==================================================  ===========  ===========
   From synthesis (kept or resized)                    8,085        8,105
   Hold                                                3,242        3,242
   Slew, capacitance and long wires                    2,438        2,447
   Port buffers                                        730          730
   Timing repair (rebuffering, cloning, remapping)     964          964
   Clock tree, SRAM clock branches included            333          333
   Scan output gates                                   20           20
   **Placed**                                          **15,812**   **15,841**
   ==================================================  ===========  ===========

The ECO's 20 logic cells count as synthesis and its 9 buffers as slew
cells. Every hold path is unchanged, so the hold cells by path are the
same as in release 1.0: 1,537 register to SRAM ``wdata_in``, 155
``waddr_in``, 149 ``raddr_in``, 57 ``wmask_in``, 24 ``wen_in`` and 21
``ren_in`` (1,943 in all, plus 8 with a second end), 500 lane inputs to
the partitions, 449 partition lane words to writer registers, 168 to
output ports and 119 on scan chains between top registers.

- A12: 1,951 hold cells (60% of them) delay paths from top registers into
  the SRAMs, on 1,136 SRAM input pins. 949 more (29%) sit between the
  partitions and the top (500 lane inputs, 449 lane words).

5.2 Buffer trees
----------------

``flow/scripts/report_buffer_nets.tcl`` follows every net from its driver
through buffers and inverters to the pins it reaches, as the chains of
the inserted-cell report do, and counts the hold, slew and repair cells
on the way. The routed length of each tree's nets comes from release
1.1's ``final.def``. Of 2,465 trees that carry such cells, 749 carry slew
buffers and 1,653 hold cells. The 20 with the most cells are listed
below.

.. table:: Trees with the most repair, slew and hold cells (release 1.1 final.def)

   ==================================  =====  ====  ====  ======  =======  =====  =====  ======
   Driver                              Sinks  Hold  Slew  Repair  Wire um  M2-M3  M4-M7  Layers
   ==================================  =====  ====  ====  ======  =======  =====  =====  ======
   port scan_en                        2,819  0     136   209     3,749.5  2,634  1,115  M2-M6
   core_rst_sync_n (reset fan-out)     242    0     27    20      1,459.4  462    997    M2-M7
   u_dsk_ctrl.frame_last[4]            35     0     19    3       774.1    102    672    M2-M7
   scan_out_gate_0                     1      21    0     1       41.8     17     25     M2-M5
   u_dsk_ctrl.frame_last[7]            35     0     19    2       790.5    130    660    M2-M7
   u_dsk_ctrl.frame_last[13]           35     0     18    3       760.1    110    650    M2-M7
   u_dsk_ctrl.frame_last[3]            37     0     15    5       964.8    112    853    M2-M7
   u_dsk_ctrl.frame_last[0]            37     0     15    5       814.0    176    638    M2-M7
   _09617_ (into u_dsk_ram, 32 pins)   32     15    1     4       46.9     24     23     M2-M5
   scan_out_gate_1                     1      19    0     1       42.8     17     26     M2-M6
   scan_out_gate_3                     1      20    0     0       41.9     24     18     M2-M5
   u_dsk_ctrl.frame_last[9]            35     0     15    4       798.8    126    672    M2-M7
   u_dsk_ctrl.frame_last[12]           36     0     16    3       750.3    149    601    M2-M7
   scan_out_gate_2                     1      19    0     0       42.2     21     21     M2-M6
   scan_out_gate_4                     1      19    0     0       34.4     18     16     M2-M4
   u_dsk_ctrl.frame_last[8]            35     0     16    2       809.4    149    661    M2-M7
   u_dsk_ctrl.frame_last[14]           35     0     14    4       801.1    116    685    M2-M7
   u_dsk_ctrl.frame_last[6]            35     0     16    2       753.0    101    652    M2-M7
   u_dsk_ctrl.frame_last[11]           35     0     14    3       788.7    103    686    M2-M7
   u_dsk_ctrl.frame_last[1]            43     0     14    3       780.2    137    643    M2-M7
   ==================================  =====  ====  ====  ======  =======  =====  =====  ======

- A13: ``scan_en`` and the core reset carry 136 + 27 slew cells and 229
  repair cells. The deskew control's ``frame_last`` bus (12 of the 20)
  reaches 25 to 38 writer pins a bit over 750 to 965 um of wire, with 14 to
  19 slew buffers each.
- A14: the scan output gates carry 15 to 21 hold cells each on 30 to
  43 um of wire.

The slew buffers by the units that their trees join are given next (top
entries of 2,447).

.. table:: Slew, capacitance and long-wire buffers by units joined (release 1.1)

   ==================  ===============================================  =====
   Driver unit         Sink units                                       Cells
   ==================  ===============================================  =====
   Column slices       Column slices                                    191
   Partitions          Writers                                          142
   Port (scan_en)      Every unit                                       136
   Host interface      Writers, host interface                          119
   Deskew control      Deskew control, writers, frame position          111
   Writers             SRAMs, writers                                   103
   Port (scan_in)      Partitions                                       103
   Host interface      Deskew control, writers, host interface          101
   Defects             Ports, defects, host interface                   95
   Partitions          Host interface                                   89
   ==================  ===============================================  =====

The hold cells group the same way: 1,527 on trees from writer registers
into SRAMs (and writers), 508 from ports into partitions, 461 from
partitions into writers, 151 from writers into SRAMs and column slices
and 92 from writers to output ports.

.. table:: Routed wire by layer, um (release 1.1 final.def)

   =====  ==============  ==================  =======
   Layer  Buffered trees  Trees with slew     Design
   =====  ==============  ==================  =======
   M2     25,912          20,887              34,057
   M3     18,768          8,911               28,243
   M4     38,636          31,940              49,359
   M5     10,874          6,874               14,018
   M6     30,057          26,684              34,977
   M7     3,329           2,689               4,546
   M2-M3  44,681 (35%)    29,798 (30%)        62,300 (38%)
   M4-M7  82,896 (65%)    68,188 (70%)        102,900 (62%)
   All    127,576         97,986              165,199
   =====  ==============  ==================  =======

- A15: trees with slew buffers hold 97,986 um, 59% of the top's routed
  wire, and 30% of it runs on M2 and M3. The per-layer totals of the DEF
  agree with the sign-off figures ``wire_length_M2_um`` to
  ``wire_length_M7_um`` to 0.1 um.

6 Repair at the tree and global-route steps of release 1.0
==========================================================

The figures are from release 1.0's ``logs/cts.log`` and
``logs/global_route.log`` (release 1.1 reran neither step).

.. table:: Repair by step (release 1.0)

   ========================================  ================  ==================
   Action                                    Clock tree step   Global route step
   ========================================  ================  ==================
   Design repair: buffers / resized          3 / 2             1,083 / 800
   Setup before repair (WNS, endpoints)      +1.474 ps, 0      -173.579 ps, 188
   Setup repair: resized (up, down, Vt)      853 (109, 481,    1,777 (606, 405,
                                             263)              766)
   Setup repair: buffers in / removed        934 / 400         11 / 271
   Hold repair: cells / resized              1,828 + 4 / 64    1,396 + 14 / 870
   Hold endpoints at start                   786               80
   ========================================  ================  ==================

- A16: after its design repair (514 long wires, 1,068 nets), global
  routing found setup at -173.6 ps on 188 endpoints (worst
  ``u_dsk_ctrl.arm``), resized 1,777 cells (766 of them to another Vt) and
  then added 1,396 hold cells and resized 870 for 80 failing hold
  endpoints whose worst was -3.717 ps.
- A17: the tree step added 1,828 hold cells for 786 endpoints that started
  at -110.134 ps (``scan_out[0]``).

7 Picture
=========

The picture shows release 1.1's ``final.def`` with the hold cells of
trees that reach an SRAM input in red (1,965) and the slew, capacitance
and long-wire buffers in cyan (2,447). The partitions lie along the
bottom, the SRAMs above them.

.. image:: ../doc/images/bfrm_top_rel11_inserted.png
   :width: 100%

- A18: the SRAM hold cells sit in columns beside each SRAM's pin edge. The
  slew buffers fill the channel between the partitions and the SRAMs along
  the whole die and the rows around the SRAMs.

8 Candidate causes
==================

The list ties each candidate to its figures. None was tried.

- A19: the SRAM clock branches put each SRAM's clock 9 to 23 ps after its
  driving registers (A9), so nearly every SRAM input needs hold cells
  (A12, 1,951 cells).
- A20: the partitions' core registers launch 17.6 ps (FF) to 31.4 ps (SS)
  ahead of the top's mean (A10), and 449 hold cells sit on the lane words
  into the writers.
- A21: long buses cross the die: ``frame_last`` to eight writers, the
  core reset and ``scan_en`` (A13), and 2,447 slew buffers with 97,986 um
  of wire (A15).
- A22: global routing's own repair took setup to -173.6 ps and back, then
  added 1,396 hold cells and resized 870 cells (A16).
- A23: 599 core_clk flops hold their value under an enable on the ungated
  core clock: 384 in the writers (48 each: ``position_high``, ``row``,
  ``position_low``, ``row4_written``, ``position_carry`` and ``placed`` of
  both lanes, as ``end else if (wr_en)`` in the deskew lane RTL), 76 in
  the core status snapshots, 53 in the core configuration copy, 41 in the
  B1 check, 21 in frame position and 12 each in the deskew control and
  reader. 230 more sit on hclk in the host interface (77 of them with a
  synchronous clear). Only the column slices' 728 flops are behind clock
  gates.
- A24: 1,302 flops are x2 to x4 after repair, about 1.09 mW above the
  same count of x1 (A6, A7).
- A25: the clock tree's 337 buffers take 2.42 mW, 64% of the 3.78 mW
  that the 2,794 registers take (A3).

9 Scripts and runs
==================

.. table:: Scripts that made the figures

   ==============================================  ==============================================
   Script                                          Figures
   ==============================================  ==============================================
   ``scripts/analysis/power_by_unit.py``           Sections 1 and 2
   ``scripts/analysis/report_sram_clocks.tcl``        Section 4, one session per corner
   ``flow/scripts/report_inserted.tcl``            Section 5.1
   ``flow/scripts/report_buffer_nets.tcl``         Section 5.2 (trees and cell table)
   ``scripts/analysis/buffer_net_wires.py``        Section 5.2 (wire by layer)
   ``scripts/analysis/inserted_image.tcl``            Section 7 (die picture)
   ``scripts/analysis/mark_inserted.py``           Section 7 (marks)
   ==============================================  ==============================================

The inserted-cell report now takes its classes and chain procedures from
``flow/scripts/inserted_classes.tcl``, which the buffer-tree report shares.
Its output on release 1.1 is the same before and after that change.

10 Not checked
==============

- Which repair step sized each of the 1,302 larger flops: the flop sizes
  of release 1.0's ``placed.odb``, ``cts.odb`` and ``global_route.odb``
  were not counted.
- The units of about 5,300 numbered synthesis cells are taken from their
  nets, not from the RTL.
- The enable counts follow synthesis's ``$_DFFE_`` names; an enable that
  synthesis folded into logic is not counted.
- The SRAM arrivals are at SS and FF only; power is at TT only, as
  sign-off runs it.
