.. ===========================================================================
.. 2026-12-21_lof_seen.rst : run record of the latched LOF on the spares
.. ===========================================================================

==================================================
Run record: metal-only change of the latched LOF
==================================================

1 Result
========

The latched loss of frame of the Bathindar-FRM specification, section 15.4
(``STICKY.LOF_SEEN``), was laid into release 1.3's routed top on 13 of its
spare cells, in metal and via layers alone. The sign-off run recorded at
commit 1880b18 (``make signoff SIGNOFF_FLAGS=--record``) gave SIGNOFF PASS
on the partition (27 checks) and on the change's top
(30 checks), with ``frozen`` keeping release 1.3's base layers,
placement (the used spares excepted by name), ports, pins, pin order and
outline, equivalence against the changed RTL synthesized again, and the
RTL check on the changed RTL. Every own check passed, the layer check and
the spare check among them. Every figure below comes from that run unless
a row names another. The partition is release 1.3's, byte for byte.

The change's configuration at that commit lacked the recovery goals of
section 15.2, which its first version had dropped. They were put back at
commit 620dfd4, and the top's sign-off, run again on the same layout and
recorded (``signoff run signoff/bfrm_top_lof_seen.toml --record``), gave
SIGNOFF PASS with 30 checks and goals 8 of 8: 1,902.3 um2 of cells (goal
1,950), 11,943 placed cells (12,500) and 92.901 mW of ``power_mw``
(93.070). The top's own cells draw 5.952 mW, against 5.947 mW in release
1.3.

2 Change list
=============

The change list is ``eco/lof_seen/patch.tcl``. Its netlist step took 13
spares off their tie nets, renamed them and connected them, and added 13
nets, the spares' outputs. It reconnected four scan inputs, two for each
chain splice. The spare check of the changed top (``make check-spares``)
accepts the 13 used spares under their new names at their planned places
and cells, and finds the other 247 spares, 20 tie cells among them, as
release 1.3 left them. The table gives the used spares, from that report.

.. table:: Spares used by the change

   ========  ======================  ================================================  =======================  ======  ======  ======
   Island    Spare                   New name                                          Cell                     x (um)  y (um)  Orient
   ========  ======================  ================================================  =======================  ======  ======  ======
   host      spare_host_AO32_0       ``eco_read_data2``                                ``AO32x1_ASAP7_75t_R``   4.590   79.920  N
   host      spare_host_AND4_0       ``eco_read_sticky``                               ``AND4x1_ASAP7_75t_R``   6.048   80.460  N
   cfg_hclk  spare_cfg_hclk_SDFH_0   ``u_host_if.u_regfile.lof_seen$_DFF_P_``          ``SDFHx1_ASAP7_75t_R``   6.696   85.860  N
   cfg_hclk  spare_cfg_hclk_NOR2_0   ``eco_regfile_lof_seen_keep``                     ``NOR2x1_ASAP7_75t_R``   6.372   85.860  FN
   cfg_hclk  spare_cfg_hclk_AND2_0   ``eco_sts_lof_seen_set``                          ``AND2x2_ASAP7_75t_R``   8.694   86.130  S
   cfg_hclk  spare_cfg_hclk_AND4_0   ``eco_regfile_lof_seen_clear``                    ``AND4x1_ASAP7_75t_R``   9.018   86.130  FS
   cfg_hclk  spare_cfg_hclk_OA331_0  ``eco_regfile_lof_seen_next``                     ``OA331x1_ASAP7_75t_R``  8.802   85.590  FS
   cfg_core  spare_cfg_core_SDFH_0   ``u_host_if.u_sts_core.lof_pend$_DFF_P_``         ``SDFHx1_ASAP7_75t_R``   10.422  89.910  FS
   cfg_core  spare_cfg_core_SDFH_1   ``u_host_if.u_sts_core.snap_lof_seen$_DFFE_PP_``  ``SDFHx1_ASAP7_75t_R``   9.828   89.640  FN
   cfg_core  spare_cfg_core_INV_0    ``eco_sts_lof_pend``                              ``INVx1_ASAP7_75t_R``    14.580  89.370  S
   cfg_core  spare_cfg_core_INV_1    ``eco_sts_snap_lof_seen``                         ``INVx1_ASAP7_75t_R``    14.904  89.910  FS
   cfg_core  spare_cfg_core_AO32_0   ``eco_sts_snap_lof_seen_next``                    ``AO32x1_ASAP7_75t_R``   11.772  89.910  FS
   cfg_core  spare_cfg_core_AO21_0   ``eco_sts_lof_pend_next``                         ``AO21x1_ASAP7_75t_R``   14.634  90.180  N
   ========  ======================  ================================================  =======================  ======  ======  ======

The flops join ``clknet_leaf_29_core_clk`` and ``clknet_leaf_9_hclk`` and
the chains behind ``u_host_if.u_sts_core.snap_lane_oof[2]`` (chain 18, which grows
from 2,538 to 2,540 flops) and ``u_host_if.u_sts_hclk.copy_b1_errors[6]``
(chain 19, 245 to 246).

The route step routed 41 nets: 9 again whole (the 6 tie nets of the three
islands, the 2 scan nets whose next flop moved behind a new flop, and the
old read data net of ``ahb_hrdata[2]``), the 13 new nets, and 19 existing
nets that gained a load and kept their wires, with the router adding the
branches. Sign-off's ``frozen`` counted 47 nets rerouted, against the bound
of 60. The finish step compared 549,853 cell places (cells and fillers) with the
start and found none changed.

3 Mask layers
=============

The layer check (``make check-layers``) compared the change's GDS with
release 1.3's, cell by cell and layer by layer, in 58.8 s. No
base layer differs. The routing layers that differ are these:

::

   routing layers that differ: M1 (19/0), M2 (20/0), V1 (21/0), V2 (25/0), M3 (30/0), V3 (35/0),
     M4 (40/0), V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0)
   layer check: PASS

M1 differs only in the landing pads of new V1 vias on the pins of the
spares and of the cells that the change taps, which lie on M1 in every
cell of the kit. M2 and M3 carry most of the new branches and the tie nets
routed again. The router took 6 of the 13 new nets, and 7 existing nets
that had run on M3 or below, up to M4 or M5 over the crowded M2 and M3 of
the host interface. M6 differs in a few segments beside the branches of
the nets that already ran on M6. M7, V6 and everything above are release
1.3's.

4 Slacks against release 1.3
============================

The table gives the worst slacks of the top by mode and corner, from the
sign-off reports of release 1.3's recorded run (commit 21a8758) and of
this one, with the same derates, uncertainties, hold margin and port
budgets.

.. table:: Worst slacks of the top by mode and corner, ps

   ======  ======  ======  ===========  ===========
   Mode    Corner  Check   Release 1.3  Release 1.4
   ======  ======  ======  ===========  ===========
   func    SS      setup         +49.3        +49.3
   func    SS      hold          +27.2        +27.2
   func    TT      setup        +140.4       +140.5
   func    TT      hold          +17.6        +17.6
   func    FF      setup        +192.1       +192.1
   func    FF      hold           +9.0         +9.0
   shift   SS      setup        +483.8       +473.7
   shift   SS      hold          +27.2        +27.2
   shift   TT      setup        +584.4       +584.4
   shift   TT      hold          +17.6        +17.6
   shift   FF      setup        +640.9       +640.9
   shift   FF      hold           +9.0         +9.0
   ======  ======  ======  ===========  ===========

Setup and hold are those of release 1.3 to within 0.1 ps, but for mode
shift at SS, where the worst setup is now the snapshot bit into
``ahb_hrdata[2]``, 473.7 ps under its 800 ps crossing bound.

The endpoints of the change are timed by ``make eco-paths``, on release
1.3's top with its own constraints and on the change's top with the
patched ones. The table gives them at SS and FF.

.. table:: Slack at the change's endpoints, ps (release 1.3 / release 1.4)

   ==================================  ===============  ===============  ===============
   Endpoint                            Setup at SS      Hold at SS       Hold at FF
   ==================================  ===============  ===============  ===============
   ``lof_pend/D``                      - / 364.3        - / 132.0        - / 56.3
   ``lof_pend/SI``                     - / 620.1        - / 89.1         - / 35.1
   ``snap_lof_seen/D``                 - / 362.1        - / 124.5        - / 52.1
   ``snap_lof_seen/SI``                - / 648.0        - / 70.5         - / 25.2
   ``lof_seen/D``                      - / 525.0        - / 134.0        - / 60.4
   ``lof_seen/SI``                     - / 1791.2       - / 83.7         - / 32.3
   ``ahb_hrdata[2]/D``                 415.4 / 319.7    121.0 / 143.7    52.0 / 67.4
   ``snap_lane_oof[5]/SI``             621.8 / 646.9    88.2 / 71.5      34.9 / 25.8
   ``hold_row_len[10]/SI``             1791.7 / 1810.6  83.6 / 68.5      32.3 / 24.6
   ``snap_lof/D``                      380.3 / 363.2    114.8 / 114.8    48.9 / 48.2
   ``acknowledge/D``                   523.2 / 521.5    114.7 / 114.8    53.9 / 53.8
   ``u_lof.lof/D``                     343.4 / 343.4    147.6 / 147.6    59.7 / 59.7
   ``copy_lof/D``                      596.8 / 595.7    128.8 / 144.5    55.5 / 63.2
   ``wr_in_reset/D``                   755.6 / 755.5    82.0 / 82.1      35.0 / 35.1
   ==================================  ===============  ===============  ===============

The paths that the change taps lost at most 17.1 ps (``snap_lof`` ``D``,
whose LOF and hold terms now also feed the spares beside it), against the
21 ps that section 15.3.4 gives for a 5 um round trip. ``ahb_hrdata[2]``
lost 95.7 ps at SS, by its new gate and the read index beside it, and
keeps 319.7 ps. The scan paths into the flops behind the new ones lost 7.7
and 9.1 ps of hold at FF and keep 24.6 ps or more.

5 Clocks
========

The three flops add two sinks to ``clknet_leaf_29_core_clk`` and one to
``clknet_leaf_9_hclk``. The table gives the arrival at sinks of those
leaves and the trees' figures, at SS.

.. table:: Clock figures before and after the change, SS

   =====================================================  ===========  ===========
   Figure                                                 Release 1.3  Release 1.4
   =====================================================  ===========  ===========
   Leaf 29, ``snap_lane_oof[2]`` clock pin (ps)           258.1        259.5
   Leaf 29, ``snap_lof`` clock pin (ps)                   257.9        259.2
   ``hclk`` leaf 9, ``copy_b1_errors[6]`` clock pin (ps)  92.6         93.2
   ``core_clk`` insertion and skew, all sinks (ps)        273.8, 87.4  273.8, 87.4
   ``core_clk`` sinks of the top                          2,542        2,544
   ``hclk`` registers, earliest and latest (ps)           92.2, 94.8   92.2, 94.9
   Lane clocks, insertion and skew (ps)                   125.7, 4.3   125.7, 4.3
   =====================================================  ===========  ===========

Leaf 29 moved 1.3 to 1.4 ps with two flops on it, and ``hclk`` leaf 9 by
0.6 ps with one, against section 15.3.5's estimate of about 2 ps a flop.
Leaf 29 lies about 14 ps below the latest ``core_clk`` sink, the partition
``u_lane_pair_0`` at 273.8 ps, so the skew is unchanged.

6 Attempts
==========

The change list was mapped and laid out three times, each time on release
1.3's routed top from the start check. Each layout took about a minute.
The first layout ran while the change list was written, ahead of the plan
of section 15.4, whose estimates come from release 1.3's slacks and the
figures of section 15.3.4 and not from a layout.

.. table:: Attempts of the change

   =======  ==================================================  ================================================  ==============================
   Attempt  Change                                              Result                                            Verdict
   =======  ==================================================  ================================================  ==============================
   1        change list on the spares, every touched net        ``frozen`` placement failed on the 13 renamed     constraints and configuration
            routed again whole                                  spares (LS-6); ``ahb_hrdata[2]`` -561.9 ps at     changed
                                                                SS, the snapshot reaching it unbounded (LS-2)
   2        the snapshot bound into ``ahb_hrdata[2]``, the      sign-off logic, timing, layout and LVS passed     not taken
            used spares excepted from ``placement`` by name     (DRC not run); M1 to M7, V1 to V6 changed (LS-7)
   3        nets that only gain loads keep their wires          routing clean; M1 to M6 and V1 to V5 changed;     recorded run
                                                                slacks within 1 ps of attempt 2
   =======  ==================================================  ================================================  ==============================

Two faults of the scripts stopped the netlist and finish steps before the
first layout: the tie nets' ``dont_touch`` (LS-8), and a second database
that the finish step could not open, whose cell places the netlist step
now writes to a table. The testbench's cases first ran as a run of their
own, which made 13 runs against the bench's bound of 12 (LS-5), and the
top's ports gave no LOF shorter than about 10 core cycles (LS-4).

7 Core clock skew of release 1.3
================================

The top's ``core_clk`` skew at SS rose from 74.8 ps in release 1.2 to
87.4 ps in release 1.3 with the same 2,566 sinks. Both routed tops were
timed again, the release 1.2 build being checked against the hashes of its
hand-off manifest (``eco/release_1_2.sha256``). A session of
``scripts/analysis/core_clock_sinks.tcl`` on each top wrote every sink's
late arrival at SS as ``flow/bfrm_top/report_routed.tcl`` counts it, and
``scripts/analysis/compare_sinks.py`` compared the two by name.
``scripts/analysis/core_clock_paths.tcl`` gave the clock paths to the
partitions and SRAMs, and ``scripts/analysis/skew_estimates.py`` the leaf
room and the effect of the measures below. The flat clock check
(``check_timing.py clocks``) gave the same figures on both releases.

.. table:: Core clock sinks by group at SS, ps

   ==========  =====  ====================  ====================
   Group       Sinks  Release 1.2           Release 1.3
                      min, mean, max        min, mean, max
   ==========  =====  ====================  ====================
   Partitions  8      263.6, 269.4, 274.9   244.8, 255.2, 273.9
   SRAM pins   16     206.5, 215.2, 222.4   186.4, 194.8, 205.1
   Registers   1,814  234.8, 262.5, 281.3   236.8, 254.6, 264.8
   Slices      728    250.3, 264.8, 279.0   236.6, 253.5, 263.8
   Ports       85     248.7, 267.3, 278.6   241.1, 252.7, 260.5
   ==========  =====  ====================  ====================

The SRAMs lead the top's mean by 59.4 ps on average in release 1.3 and
48.0 ps in release 1.2, and the earliest by 67.9 and 56.7 ps, which is
11.2 ps of the rise. The clock step aims the SRAM taps 45 ps ahead of a
mean that the SRAM branch buffers then push later, by 22.8 ps in release
1.2 and 9.8 ps in release 1.3. In release 1.2 the push put the latest sink
at 301.3 ps at the clock step, so the 85 ps window stepped four SRAMs back.
In release 1.3 the latest sink was 277.5 ps there, the window never acted,
and all eight SRAMs kept their first tap. The other 1.5 ps is on the late
side: ``u_lane_pair_0`` took a third partition clock buffer (17.7 to
20.1 ps) where five partitions took two, and is the latest sink at 273.9
ps, 19.6 ps over the mean. The top's own latest register came 7.6 ps
nearer the mean than in release 1.2, and the partition's view moved its
registers 0.7 ps earlier. No spare flop of release 1.3 is a sink.

The next base layout would add a partition clock buffer only while the
partition stays at or below its target, within about 5 ps, which leaves
``u_lane_pair_0`` two buffers (78.4 ps by the measured stage delays), and
would measure the mean again once every branch is in place and put one
``BUFx4f`` ahead of the branch of any SRAM over about 55 ps ahead (61.5 ps
with both). These are estimates. The second gives back part of the SRAM
inputs' hold offset at FF, which was not timed. A metal change on a
``core_clk`` leaf costs no skew until the leaf passes ``u_lane_pair_0``.
The latest top leaf, ``clknet_leaf_78_core_clk`` at 264.8 ps, has 9.1 ps
before it does, and any leaf about 21 ps before the limit of 100 ps.

8 Not done
==========

- The change was laid out on the top only. The metal-only flow serves the
  top; the partition has no ECO path of its own.
- The hold of the SRAM inputs with a trimmed SRAM branch (section 7) was
  not timed, and no base layout was run with either measure.
- The top testbench reaches LOFs of 6 to 11 core cycles; a LOF of one core
  cycle is reached by the unit testbench of the host interface alone
  (``make lof-unit``), outside sign-off's counts.
- DRC ran on 112 of the top's 559 windows, as in every release, not on
  the whole die. By the extent of M2 in each window's GDS, one window
  covers x 0 to 12 um and y 75.8 to 86.6 um, where the read path's spares
  lie. Whether the windows cover the rest of the change's wiring was not
  settled, since most windows' M2 spans the die's width.
- The partition was not laid out again. Its spares, flow and views are
  release 1.3's, and no partition change was tried on them.
