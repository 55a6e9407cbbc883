.. ===========================================================================
.. 2026-12-21_b1_block_eco.rst : ECO of errored-block counting on the top
.. ===========================================================================

==================================================
Run record: ECO of errored-block counting of B1
==================================================

The change of the Bathindar-FRM specification, section 15.1, adds
``CTRL[1]`` (``B1_BLOCK``), carries it over the configuration handshake and
makes the B1 counter add 1 per errored frame in block mode. It was laid into
the routed top of release 1.0 by ``make eco``. The partition did not change.
The figures below come from the ECO run at commit e88a34b and the sign-off
run recorded at that commit (``runs/signoff.csv``, rows
``bfrm_lane_pair`` and ``bfrm_top-b1_block``).

1 Start
=======

The start is release 1.0's routed top, built by make from the frozen
sources. Before anything is changed, ``eco/scripts/check_start.py`` finds
the release commit in the history, finds no difference from it in
``rtl/``, ``constraints/``, ``flow/``, ``tb/``, the synthesis script and the
design descriptions, and compares the routed netlists and DEFs of both
levels with the hashes of release 1.0's hand-off manifest
(``eco/release_1_0.sha256``). A missing commit or a different hash stops the
stage with its reason, as ``make eco-start-faults`` shows on a commit that
the history lacks and on a changed hash.

::

   ECO start: pass  bfrm_top/final.v  e759e956a0799ab72be234c1eb81381c54a6aeb6860f8d95205bc9ce2d0226a1
   ECO start: pass  bfrm_top/final.def  55a8f0a8686226ef00ed20e66a5ab6cea7dd740c28b8628bf8cf5d994c679673
   ECO start: pass  bfrm_lane_pair/final.v  b3c440e3feb81289fcba784a9d4d8601d3de7af6d7db06d1a2c86c2a49c151fb
   ECO start: pass  bfrm_lane_pair/final.def  7e131bac70fe05b0bd2efb946997933d527c14b01729fba84c90632af41421da
   ECO start: PASS  release d4501f692c78de5b928fb349c959b17da1d51bc8 rebuilt from its frozen sources

The partition's synthesized netlist, routed netlist, DEF, SPEF, GDS, LEF and
Liberty at SS, TT and FF were compared file by file with those of the
release 1.0 run, and every one is byte-identical.

2 Change list
=============

The change is the commented patch ``eco/b1_block/patch.tcl``. Each new
register copies the ``CTRL[0]`` register of the same handshake stage, whose
next-state logic differs from it only in the data input, so the existing
write decode, hold enable, capture and reset nets serve both. The three
registers keep the names that synthesis gives them, so that the
equivalence check pairs them with the resynthesized top by name.
``make eco`` writes the full list to ``changes.tsv`` in the ECO's build
folder. The table gives the cells.

.. table:: Cells of the change list

   ==================================================  ====================  ===============================================
   Cell                                                Master                Function
   ==================================================  ====================  ===============================================
   ``u_host_if.u_regfile.b1_block$_DFF_P_``            SDFHx1_ASAP7_75t_R    ``CTRL[1]``, chain 19 behind ``descr_bypass``
   ``eco_regfile_b1_block_q``                          INVx1_ASAP7_75t_R     its true output
   ``eco_regfile_b1_block_next``                       AO332x1_ASAP7_75t_R   ``ahb_hwdata[1]`` on a write of ``CTRL``
   ``eco_regfile_b1_block_reset``                      AND2x2_ASAP7_75t_R    synchronous reset
   ``eco_read_index0``                                 INVx1_ASAP7_75t_R     read index bit 0
   ``eco_read_ctrl_b1_block``                          AND4x1_ASAP7_75t_R    read of ``CTRL[1]`` at 0x004
   ``eco_read_data1``                                  OR2x2_ASAP7_75t_R     into read data bit 1
   ``u_host_if.u_cfg_hclk.hold_b1_block$_DFFE_PP_``    SDFHx1_ASAP7_75t_R    holding register, chain 19
   ``eco_hold_b1_block_q``                             INVx1_ASAP7_75t_R     its true output
   ``eco_hold_b1_block_next``                          AO32x1_ASAP7_75t_R    load enable of the holding register
   ``u_host_if.u_cfg_core.cfg_b1_block$_DFFE_PP_``     SDFHx1_ASAP7_75t_R    capture register, chain 18
   ``eco_cfg_b1_block_q``                              INVx1_ASAP7_75t_R     the mode, true polarity
   ``eco_cfg_b1_block_next``                           AO32x1_ASAP7_75t_R    capture and reset
   ``eco_b1_equal_0``, ``eco_b1_equal_1``              AND4x1_ASAP7_75t_R    difference bits 0 to 3 and 4 to 7 all clear
   ``eco_b1_any_difference``                           NAND2xp5_ASAP7_75t_R  any differing bit
   ``eco_b1_count0``                                   AO22x1_ASAP7_75t_R    count bit 0: any difference or the bit count
   ``eco_b1_count1`` to ``eco_b1_count3``              AND2x2_ASAP7_75t_R    count bits 1 to 3 cleared in block mode
   ==================================================  ====================  ===============================================

Twenty nets were added, each named after its function
(``regfile_b1_block_next``, ``b1_any_difference`` and so on). Eight pins
were reconnected: the data pins of ``u_b1.bit_errors[0]`` to ``[3]`` to the
count gates, pin A3 of the ``ahb_hrdata[1]`` load gate to the new read
data, and the scan inputs of ``u_host_if.u_regfile.wr_in_reset``,
``u_host_if.u_regfile.row_len[1]`` and ``u_host_if.u_cfg_core.cfg_lof_time[9]``,
which followed the ``CTRL[0]`` flops in their chains, to the new flops. The
new flops take the clock leaf nets of their neighbours
(``clknet_leaf_0_hclk``, ``clknet_leaf_12_hclk``,
``clknet_leaf_71_core_clk``) and their scan enable nets. Chain 18 grew from
2,537 to 2,538 flops and chain 19 from 243 to 245, and the scan shift check
passed on the new netlist.

No cell of the start was removed, moved or resized. The sign-off command's
equivalence check proved the ECO's netlist equal to the top synthesized
from the changed RTL (6 of 6 items), and its RTL check proved it against
the changed RTL.

3 Placement and routing
=======================

Each new cell went to the nearest free run of sites to its target: a gate
that feeds a register's data input goes next to that register, and every
other cell to the middle of the placed cells on its signal nets. Fillers
under the chosen sites gave way. The table gives where the cells sit.

.. table:: Where the ECO's cells sit

   ====================================  =====  ===================================  ====================
   Group                                 Cells  Place (um)                           From target, largest
   ====================================  =====  ===================================  ====================
   Register file, read-back, holding     10     x 2.5 to 6.2, y 86.9 to 93.4         1.16 um
   Capture register in the core          3      x 40.4 to 42.8, y 92.1 to 92.3       1.92 um
   Difference flag                       3      x 198.3 to 198.8, y 103.4 to 103.7   0.30 um
   Count gates at ``bit_errors[0..3]``   4      x 107.4 to 191.8, y 101.0 to 101.5   0.30 um
   Repair buffers on the mode nets       9      x 56.4 to 165.3, y 91.0 to 101.0     2.81 um
   ====================================  =====  ===================================  ====================

The new cells took the place of 125 fillers (99 for the change list, 26
for repair), and 23 new fillers (``ECO_FILL_*``) close the gaps left. The
frozen check does not count fillers, so none needed an exception. The
placement tables ``placed_cells.tsv`` and ``repair_cells.tsv`` in the ECO's
build folder list each removed filler by name.

Routing cleared the wires of the 56 nets that gained or lost a pin (36 had
wires; among them the three clock leaf nets and the two scan enable nets)
and routed them again with incremental global routing and the detailed
router, which left no violation. The frozen check counted 77 nets routed
again, the 56 and those that repair split. It found no start cell moved,
removed or resized, and pins, pin order and outline unchanged.

4 Repair
========

Repair ran with every other cell and net held. The mode nets from the
capture register at x 40 um to the count gates (up to x 192 um) broke the
slew limit, and repair buffered them with nine BUFx2 cells and sized the
mode's inverter from INVx1 RVT to SLVT. Setup and hold of every path through
a new cell met with margin on the extracted wires, so nothing else was
changed. The worst of those paths after repair:

::

   touched u_host_if.u_cfg_hclk.hold_b1_block$_DFFE_PP_  func_ff  min   20.7
   touched u_host_if.u_regfile.b1_block$_DFF_P_          func_ff  min   22.2
   touched u_host_if.u_cfg_core.cfg_b1_block$_DFFE_PP_   func_ff  min   25.0

The rows of the top have no free site but under fillers, so the repair's
own legalization reported 28 sites short and left its buffers overlapping.
The repair step now takes every cell that repair added or resized to the
nearest free sites, where fillers give way, before it routes again.

5 Sign-off
==========

Both levels were signed off with ``--record`` at commit e88a34b, the
partition on its own configuration and the top on the ECO's
(``signoff/bfrm_top_b1_block.toml``, run ``bfrm_top-b1_block``). The
record check printed N/A in that run, because the run wrote the figures.

::

   SIGNOFF PASS bfrm_lane_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 175 s
   PASS  equiv        6 of 6 items passed, 142 s
   PASS  rtl          6 of 6 items passed, 302 s
   PASS  mutants      2 of 2 items passed, 1463 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS bfrm_top-b1_block: 30 passed; not applicable: antenna, rebuilt, faults, record
   figures: cells_added=29 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=77

The table gives the top's worst slack of each check, mode and corner before
(release 1.0's run) and after the ECO, from ``eco/scripts/slack_table.py``
on the two sign-off reports. No worst path changed, and none runs through
an ECO cell.

.. table:: Worst slacks of the top before and after the ECO (ps)

   =====  =====  ======  ======  =====  ==============================================================
   Check  Mode   Corner  Before  After  Worst path after
   =====  =====  ======  ======  =====  ==============================================================
   setup  func   SS      77.4    77.4   ``scan_in[17]`` to ``u_lane_pair_4/scan_in[2]``
   setup  func   TT      159.9   159.9  ``scan_in[17]`` to ``u_lane_pair_4/scan_in[2]``
   setup  func   FF      203.4   203.4  ``scan_in[17]`` to ``u_lane_pair_4/scan_in[2]``
   hold   func   SS      27.2    27.2   ``u_defect.dfct_loc[9]`` to ``u_defect.dfct_loc[8]``, SI
   hold   func   TT      16.1    16.1   ``u_defect.dfct_loc[3]`` to ``u_defect.dfct_oof[3]``, SI
   hold   func   FF      9.3     9.3    ``scan_in[0]`` to ``u_lane_pair_0/scan_in[0]``
   setup  shift  SS      323.7   323.7  ``u_host_if.u_cfg_hclk.hold_clear_sequence`` to ``cmd_b1_clear``
   setup  shift  TT      485.4   485.4  the same path
   setup  shift  FF      572.7   572.7  the same path
   hold   shift  SS      27.2    27.2   ``u_defect.dfct_loc[9]`` to ``u_defect.dfct_loc[8]``, SI
   hold   shift  TT      16.1    16.1   ``u_defect.dfct_loc[3]`` to ``u_defect.dfct_oof[3]``, SI
   hold   shift  FF      10.2    10.2   ``u_defect.dfct_loc[9]`` to ``u_defect.dfct_loc[8]``, SI
   =====  =====  ======  ======  =====  ==============================================================

The other figures of the top against release 1.0's run are below.

.. table:: Top figures before and after the ECO

   ===================================  ==================  ==================
   Figure                               Release 1.0         After the ECO
   ===================================  ==================  ==================
   Synthesized cells                    8,168               8,251
   Placed cells                         15,812              15,841
   Timed endpoints                      15,278              15,290
   Wire length                          164,760 um          165,199 um
   Static drop, VDD and VSS             1.32%, 1.52%        1.32%, 1.52%
   Power at the sustained workload      93.76 mW            93.76 mW
   Port register skew, SS               13.4 ps             13.4 ps
   Mutants, drawn and control           28 of 30, 18 of 20  28 of 30, 18 of 20
   Lines and branches covered           99.6%, 97.8%        99.6%, 97.8%
   ===================================  ==================  ==================

The bench passed all twelve runs on the ECO's patched sources, with the new
cases in runs b1_bypass and reset_ahb. Two lines and two branches of the
changed B1 counter (its saturation) are not reached by the top's bench in
a short run. The unit bench of the counter (``make eco-b1-unit``) reaches
saturation in both modes and passed in the simulator and in Verilator, and
``make eco-b1-unit-faults`` saw it fail on four broken counters. The seed
regression (``make regress SEEDS=20
REGRESS_DESIGN=designs/bfrm_top_b1_block.json``) passed 240 of 240 runs on
the changed RTL.

The project's own checks ran on the same netlists and passed, with the
figures of release 1.0: flat timing +79.2 ps setup at SS and +10.2 ps hold
at FF, no compared path kinder on the views, Gray buses 125.2 and 62.8 ps
at SS and 57.4 and 30.3 ps at FF, ``core_clk`` insertion 277.1 ps and skew
68.3 ps at SS over 4,630 sinks (one more than release 1.0), static drop of
both levels added 1.45% (VDD) and 1.65% (VSS), SLVT share 7.05%, scan shift
through all 20 chains and the four-state run. No Gray bus changed, so the
Gray-bus datasheet was not made again. Flat timing names the same 29
drivers without parasitics as in release 1.0, all full-adder carries with
no load and no wire. ``make handoff check-handoff`` built the views of the
changed top and compared all 723 clocked ports with flat timing at SS, TT
and FF, with the largest difference the shortest delay of
``scan_out[16]``, -10.06 ps at SS, as in release 1.0.

6 Against the full flow
=======================

The full flow was run once from the changed RTL through placement
(``make eco-full-place``), with the top's own scripts and settings in a
build folder of its own. It places every cell anew, and the clock trees, routing and the whole
sign-off would have to follow. The table compares it with release 1.0's placement and with the
ECO. The full flow's placement was not compared cell by cell with the
start.

.. table:: ECO against the full flow, top

   ===================================  ===============  ===============  ===============
   Figure                               Release 1.0      Full flow        ECO
   ===================================  ===============  ===============  ===============
   Synthesized cells                    8,168            8,251            8,251 (ref.)
   Placed cells, taps and fill aside    11,103           11,234           (routed) 15,841
   Setup, SS, placed, ideal clocks      +61.0 ps         +77.2 ps         n/a
   Hold, FF, placed, ideal clocks       -15.4 ps         -14.2 ps         n/a
   Cells moved from release 1.0         n/a              placed anew      0
   Cells added to the routed top        n/a              not routed       29
   Nets routed again                    n/a              not routed       77
   ===================================  ===============  ===============  ===============

The full flow's placed figures are before the clock tree and hold repair,
so its hold is still negative there. Its shift mode took release 1.0's
shift constraints, which do not name the new capture register, so that
one crossing bound was missing from its placement, which decides nothing
here. The ECO's cost is the 29 cells and 77 nets above and the sign-off run
of the top; the full flow's is the whole layout and a new sign-off of
every check.

7 Drivers without parasitics
============================

The flat timing check of release 1.0 reported 29 drivers without
parasitics at the top and 2 in the partition without naming them. It now
names each by class and fails on one whose net has a wire in the DEF. On
the ECO's netlists it named the same 31, and none of the ECO's nets is
among them. The table gives the classes (Run record: drivers without
parasitics in flat timing, which traces each one).

.. table:: Drivers without parasitics on the ECO's netlists

   =========  =====  ===========================================  ==========================================
   Level      Count  Drivers                                      Why none
   =========  =====  ===========================================  ==========================================
   partition  2      ``_11536_/CON``, ``_14996_/CON``             full-adder carry with no load and no wire
   top        16     the same two pins in each of the eight        as in the partition
                     partitions
   top        9      ``_11255_/CON``, ``_11424_/CON`` to          full adder used as a three-input XOR, its
                     ``_11445_/CON``                              carry never loaded
   top        4      ``_11135_``, ``_11137_``, ``_11138_``,       carry whose loads repair moved onto new
                     ``_11141_`` ``/CON``                         cells, the pin left without a net
   =========  =====  ===========================================  ==========================================

An output with no load starts no path and loads no cell, so no flat path
rests on an unextracted net.

8 Not checked
=============

The frozen check was judged with the placement, pins, pin order and outline
kept. The ECO changes the netlist and the clock tree (three new sinks on
existing leaves), so those two kinds of change were not asked to stay.
The top's view of inserted cells classifies cells by instance name, so the
ECO's ``eco_*`` cells count there as synthesized cells.
