.. ===========================================================================
.. integration.rst : notes for integrating Bathindar-FRM in the chip
.. ===========================================================================

==========================================
Bathindar-FRM integration notes
==========================================

1 Design
========

Bathindar-FRM is the receive deskew and frame aligner of the chip's single
OC-768/STM-256 line port. It takes the 16 SerDes lanes at its bottom edge
and gives one deskewed, descrambled 32-bit stream to the pointer processor
at its top edge, with the AHB-Lite registers on its left edge. It is
delivered as the hardened top ``bfrm_top`` of 420.768 x 124.2 um, which
holds eight placed copies of the partition ``bfrm_lane_pair`` and eight
``fakeregfile_64x64`` SRAMs. The ports, registers and behaviour are given in
the Bathindar-FRM interface, and the structure, clocking and floorplan in
the Bathindar-FRM specification. The outline is derived in the Bathindar-FRM
specification, section 9.

These notes describe release 1.7. Its RTL holds the changes of the
Bathindar-FRM specification, sections 15.1, 15.4 (``STICKY.LOF_SEEN``) and
15.6 (three rules mended at the ports), and both levels are laid out again
from it with the spare cells of section 15.3, the recovery of section 15.2
and the core clock tree of section 15.5. The partition's pins are release
1.3's and the top's abstract is release 1.4's, byte for byte, with its
partitions and SRAMs at the same places, so the top drops in where release
1.4's was. Every measured figure in these notes comes from the sign-off
runs of the layouts of commit 9acdf82, which took the sign-off command
through the partition and then both tops, followed by the project's own
netlist, timing and drop checks on the same layouts, unless it names
another source. Each figure names the report it was taken from.

2 Clocks and resets
===================

2.1 Clocks
----------

The block takes 18 clocks and generates none. The table gives what the chip
must supply in mode ``func``.

.. table:: Clocks supplied by the chip

   =================================  ============  ==========================================================
   Clock                              Frequency     Source and relation
   =================================  ============  ==========================================================
   ``core_clk``                       1.24416 GHz   clean-up PLL locked to the line, frequency-locked to every
                                                    lane clock at exactly 16 times its rate, phase free
   ``lane_clk_0`` to ``lane_clk_15``  77.76 MHz     recovered clock of each SerDes lane, each with its own
                                                    phase
   ``hclk``                           500 MHz       the AHB fabric clock, the same net that clocks the master
   =================================  ============  ==========================================================

The block treats all 18 clocks as asynchronous to each other, so the chip's
constraints need no relation between them beyond the crossings the block
already bounds inside itself. ``core_clk`` must stay frequency-locked to the
lanes, because each elastic buffer absorbs phase wander only (the
Bathindar-FRM specification, section 4.1). A frequency offset makes the
buffers flush over and over, and the line stays out of frame. A lane clock
may stop and return at any time, and the block reports it as clock loss. In
mode ``shift`` every clock port is driven by the tester at 10 ns.

2.2 Clock insertion
-------------------

The chip's clock trees must balance their own sinks against the block's
insertion, from each clock port of ``bfrm_top`` to the block's registers.
``core_clk`` reaches every core register of the top and the partitions and
the SRAM clock pins, ``hclk`` the AHB block, and each lane clock the
registers of its own lane inside its partition. Earliest, latest and mean
are taken over the late arrival (with the 5% late derate) at every sink of
the clock. The budget edge is the mean arrival midway between early and
late, which is the edge that the port budgets of section 3 count from.

The table gives the insertion at SS and FF, from the clock tables of
``make check-clocks`` on the layouts of commit 9acdf82, which times both
routed netlists flat with their parasitics.

.. table:: Clock insertion from the block's clock ports (ps)

   =================================  ======  ==========  ========  ======  ==============  ==============
   Clock                              Corner  Sinks       Earliest  Latest  Mean            Budget edge
   =================================  ======  ==========  ========  ======  ==============  ==============
   ``core_clk``                       SS      4,632       235.9     295.3   283.8           263.5
   ``core_clk``                       FF      4,632       129.5     170.3   160.4           149.7
   ``hclk``                           SS      253         87.5      91.4    90.0            82.6
   ``hclk``                           FF      253         49.2      51.9    50.6            46.9
   ``lane_clk_0`` to ``lane_clk_15``  SS      1,332 each  128.5     133.2   130.0 to 131.4  118.9 to 120.1
   ``lane_clk_0`` to ``lane_clk_15``  FF      1,332 each  74.7      79.0    76.5 to 77.1    70.8 to 71.2
   =================================  ======  ==========  ========  ======  ==============  ==============

The earliest ``core_clk`` arrival is at an SRAM clock pin. The SRAMs are
clocked ahead of the top's registers on purpose (the Bathindar-FRM
specification, section 10), by 42.1 ps at SS and 23.7 ps at FF on average
against the mean late arrival at the top's own registers in the same
tables. The tree is built with its own skew bounded, so the partitions'
core registers lie within 9.7 ps of that mean at SS without clock buffers
on their pins, and the latest core sink is 11.7 ps (SS) and 12.6 ps (FF)
after it. The lane clocks' sinks include 12 spare flops in each lane,
whose clock pins hang on the tree (section 5.4).

The sign-off command times the top through the partition's views, so it
takes the mean over the top's own registers alone. Its sign-off report of
the top in the sign-off run of the same layout gives a mean ``core_clk``
arrival of 263.3 ps at SS and 147.6 ps at FF, and 81.4 ps and 46.4 ps for
``hclk``. The top's
constraints take 15 ps off output setup and input hold, and 5 ps off input
setup and output hold, behind the views for this reason (the Bathindar-FRM
specification, section 12.3).

2.3 Resets
----------

Each clock domain has its own active-low reset port (``core_rst_n``,
``hresetn`` and ``lane_rst_n_0`` to ``lane_rst_n_15``). Each may be asserted
at any time without a clock and released at any time, since the block
synchronizes the release in the domain it resets. The chip needs no order
between them. At power-up all resets should be held until the clocks run,
because a synchronizer releases only on clock edges. What a reset of one
domain alone does, and the first access after each, are given in the
Bathindar-FRM interface, section 6. In mode ``shift`` the reset
synchronizers are bypassed, so the tester must hold the reset ports high
while it shifts.

3 Port budgets
==============

3.1 Mode func
-------------

Every budget below counts from the block's mean clock arrival at its
registers (section 2.2), except those of the lane data, which count from the
lane clock's edge at the block's pin. An input budget gives the time after
the edge at which the input is valid at the pin, and the input must hold
until the edge itself. An output budget gives the time that the block leaves
to the chip before the next edge, and the output does not change before the
edge itself. Every input is driven as if by ``BUFx4_ASAP7_75t_R`` and every
output drives 10 fF. The table gives the budgets in mode ``func``.

.. table:: Port budgets in mode func

   ==============================  ====  ====================  ====================  ====================================
   Ports                           Dir   Clock                 Budget                Counts from
   ==============================  ====  ====================  ====================  ====================================
   ``lane_rxd_k``                  in    ``lane_clk_k``        valid 0.4 to 5.4 ns   the lane clock's edge at the pin
   ``pp_data``, ``pp_sof``,        out   ``core_clk``          360 ps to the chip    mean ``core_clk`` arrival
   ``pp_j0``, ``pp_valid``
   ``dfct_``                       out   ``core_clk``          400 ps to the chip    mean ``core_clk`` arrival
   ``ahb_`` inputs                 in    ``hclk``              valid by 1.0 ns       mean ``hclk`` arrival
   ``ahb_hrdata``,                 out   ``hclk``              0.9 ns to the chip    mean ``hclk`` arrival
   ``ahb_hreadyout``,
   ``ahb_hresp``
   ``scan_in[k]``                  in    clock of chain ``k``  valid by 400 ps       the chain's clock
   ``scan_out[k]``                 out   clock of chain ``k``  400 ps to the chip    the chain's clock
   ==============================  ====  ====================  ====================  ====================================

The reset ports carry no clocked budget, because each is asynchronous and is
bounded inside the block up to its synchronizers. ``scan_mode`` and
``scan_en`` are static and must be tied low. The scan ports are idle in this
mode, and their budget only keeps the stitched ports timed.

3.2 Pointer processor
---------------------

The pointer processor receives ``pp_data``, ``pp_sof``, ``pp_j0`` and
``pp_valid`` and the defect flags ``dfct_`` on ``core_clk``, all straight
from registers at the block's top edge. It must take a word in every cycle
in which ``pp_valid`` is high, since the block has no back-pressure and
gives a word every cycle within and between frames. The chip's time after
each port (section 3.1) covers the wire from the pin to the pointer
processor's register, its setup and the clock skew between the two. The
pointer processor's register should be clocked from the same branch of the
``core_clk`` tree as the block, so that its skew to the block's mean arrival
stays small. A longer route needs a repeater on the chip's side.

3.3 AHB master
--------------

The block is an AHB-Lite slave for single transfers (the Bathindar-FRM
interface, section 4.2). The master and the fabric must bring every ``ahb_``
input to the pin within its budget, and take the read data and response from
the pin to their capturing register within theirs (section 3.1). The slave
inserts wait states only after ``hresetn`` and on an ERROR response, so the
fabric must honour ``ahb_hreadyout``. Writes to registers of a domain that
is in reset complete normally and are recorded in ``STICKY`` (the
Bathindar-FRM interface, section 6.3).

3.4 Mode shift
--------------

In mode ``shift`` every clock is 10 ns, with 300 ps of setup and 8 ps of
hold uncertainty, and ``scan_mode`` and ``scan_en`` are held high. Every
other port that is not a clock is a tester port of one clock, with 4.0 ns in
and 4.0 ns out against the mean arrival of that clock at the block's
registers. The table gives the ports of each clock.

.. table:: Port budgets in mode shift

   ================  ==============================================  ==========================================
   Clock             Inputs                                          Outputs
   ================  ==============================================  ==========================================
   ``core_clk``      ``core_rst_n``, ``scan_in[16]`` to              ``pp_``, ``dfct_``, ``scan_out[16]`` to
                     ``scan_in[18]``                                 ``scan_out[18]``
   ``hclk``          ``hresetn``, ``ahb_`` inputs, ``scan_in[19]``   ``ahb_`` outputs, ``scan_out[19]``
   ``lane_clk_k``    ``lane_rxd_k``, ``lane_rst_n_k``,               ``scan_out[k]``
                     ``scan_in[k]``
   ================  ==============================================  ==========================================

The lane clocks reach no register of the top itself, so the lane budgets
count from the mean arrival at the partitions' lane registers. Where the top
is timed through the partition's views those registers are hidden, and the
constraints take that arrival as 60 ps for input hold and 300 ps for input
setup and output hold, which brackets the lane trees of section 2.2.

4 Scan
======

The block has 20 scan chains, each clocked by one of the block's clocks and
never crossing a domain. Chain ``k`` runs from ``scan_in[k]`` to
``scan_out[k]``, and the scan ports are on the left edge. The chip's test
controller must drive ``scan_mode`` and ``scan_en`` high in mode ``shift``
and tie both low in mode ``func``, and drive every clock port at 10 ns. The
table gives the chains, with the flops of each.

.. table:: Scan chains

   =======  =================================  ==============  ==========  ================================================
   Chain    Ports                              Shift clock     Flops       Contents
   =======  =================================  ==============  ==========  ================================================
   0 to 15  ``scan_in[k]``, ``scan_out[k]``    ``lane_clk_k``  1,307 each  lane ``k``, through its partition's lane chain
   16       ``scan_in[16]``, ``scan_out[16]``  ``core_clk``    944         core chains of partitions 0 to 3, 236 flops each
   17       ``scan_in[17]``, ``scan_out[17]``  ``core_clk``    944         core chains of partitions 4 to 7, 236 flops each
   18       ``scan_in[18]``, ``scan_out[18]``  ``core_clk``    2,540       the top's own core flops
   19       ``scan_in[19]``, ``scan_out[19]``  ``hclk``        246         the top's ``hclk`` flops
   =======  =================================  ==============  ==========  ================================================

The lengths are counted from the chain tables of both levels' layouts of
commit 9acdf82. Each lane chain holds the lane's frame-change flop of the
specification, section 15.6, and the top's core chain the latched LOF's
flops of section 15.4. The spare flops of section 5.4 stay off the
chains. ``make check-scan-shift`` on the same layouts shifted through all
20 chains at these lengths.

Every ``scan_out`` is held low by ``scan_en``, so the scan outputs are
constant whenever the chains do not shift, in mode ``func`` among others.
The first stages of the synchronizers and the reset synchronizers are not in
any chain, so their state is not observed through scan.

5 Physical
==========

5.1 M7 bands for the chip's buses
---------------------------------

The block routes on M1 to M7 and leaves every layer above M7 to the chip. On
M7 it keeps vertical bands 10 um wide on a 30 um pitch clear of its own
wires and straps, a third of the M7 tracks, for the chip's transmit-side
buses that cross the block. The 420.768 um die holds 14 bands, placed
symmetrically about its centre. The chip must route only its own buses in
the bands and leave the rest of M7 over the block alone.

5.2 Supply pins and drop
------------------------

The block's supply pins ``VDD`` and ``VSS`` are its M7 straps of 0.544 um,
in the 20 um between bands, two pairs in every band period, with each pair
5 um clear of a band edge. The block is built for a static IR drop of at
most 3% per rail from those pins to any cell, split as 1% inside each
partition and 2% in the top (the Bathindar-FRM specification, section 9.4),
with each SRAM taken at 3 mW. The chip's own drop up to the block's supply
pins is outside that budget and must be held by the chip's grid. The chip
should feed the block's M7 straps at as many points along its 420.768 um
width as its grid allows.

The table gives the static drop of each rail, from the sign-off reports of
both levels on the layouts of commit 9acdf82. ``make check-ir`` adds the
two levels per rail and gave PASS.

.. table:: Static IR drop per rail (%)

   ====  =========  ====  ====  ======
   Rail  Partition  Top   Sum   Budget
   ====  =========  ====  ====  ======
   VDD   0.12       1.32  1.43  3.00
   VSS   0.11       1.52  1.63  3.00
   ====  =========  ====  ====  ======

5.3 Power
---------

The block draws 92.6 mW on the sustained workload (bench run ``workload``,
mode ``func``, TT), from the sign-off report of the top on the layout of
commit 9acdf82, which counts each partition at the 1.018 mW that the
partition's sign-off gives. The top's own cells draw 5.9 mW of it, of
which the core clock tree 2.3 mW, and the partitions and SRAMs the rest.
In release 1.5's run the spare cells drew 0.02 mW, almost all in the
partitions' lane-clock spare flops. The activity
comes from a run without cell delays, so glitch power is left out, and the
SRAMs' share rests on the 3 mW setting and the typical view, so the figure
is an estimate.

5.4 Spare cells
---------------

Both levels carry spare cells for later changes in metal and via layers
alone (the Bathindar-FRM specification, section 15.3). They are standard
cells of the kit, placed and held, with every input tied low by a tie cell
of their island and every output open, so they have no function. Release
1.4's change used 13 of the top's spares; from release 1.5 that change is
in the RTL, and the top's 260 spares are all unused again. The chip flow must keep them: it must not remove, resize, move or reconnect
them, and it must not take their tie cells as spare logic of its own. The
table gives the islands of each level.

.. table:: Spare islands

   ===========  =======  =====================================  ============================================
   Level        Islands  Cells                                  Clock pins of the spare flops
   ===========  =======  =====================================  ============================================
   Partition    8        208 (26 an island), in each of the     on the tree of ``lane_clk_0`` and
                         eight copies                           ``lane_clk_1`` in the lane islands, tied low
                                                                in the two ``core_clk`` islands
   Top          10       260 (26 an island), none used          tied low
   ===========  =======  =====================================  ============================================

Each island holds 4 scan flops ``SDFHx1``, 5 ``INVx1``, 2 ``NAND2x1``,
2 ``NOR2x1``, an ``XOR2x2``, one cell of each of the level's eight most
used functions, a ``BUFx2``, an ``HB1xp67`` and 2 ``TIELOx1``. A spare is
named ``spare_<island>_<function>_<n>`` and a tie net
``spare_<island>_lo<n>``. The hand-off folder lists every spare with its
island, cell, place and clock (``bfrm_top/bfrm_top_spares.tsv`` and
``bfrm_lane_pair/bfrm_lane_pair_spares.tsv``), and holds the spare report
of each level. The spare flops are not in the scan chains, and their
``SE`` is tied low.

5.5 ECO flow
------------

A later change of function can be laid into the routed top of a release
instead of a new layout. ``make eco ECO=NAME`` takes the change set
``eco/NAME`` (its change list, settings and any RTL, bench and constraint
patches, which make applies to a copy of the sources) and lays it into the
routed top of release ``ECO_RELEASE``: release 1.7, by default, is the top
that the flow lays out from the current sources, and releases 1.2, 1.3 and
1.5 are rebuilt for it from clones of their commits by their own ``make``
(``make release-tops``, which also rebuilds release 1.4), and a change on
one of them is made on that clone's sources and partition. Before the change is applied, this
start is checked against the release's commit and the hashes of its
hand-off manifest, and any difference stops the flow. The changed top is
written to ``build/bfrm_top_NAME`` and has its own sign-off configuration,
``signoff/bfrm_top_NAME.toml``. Without ``ECO``, ``make eco`` builds and
checks the start alone.

A change that sets ``ECO_KIND := metal`` in its own settings uses named
spare cells only (section 5.4). Its flow has no place or repair step, and
its finish step holds every cell and filler to the start by master, origin
and orientation. ``make check-layers`` then compares the changed top's GDS
with the release's and fails where a base layer differs. The flow serves
the top only, since the partition has no ECO path.

The table gives the make variables that select the change and the top.

.. table:: ECO flow variables

   ===============  ===================================  ================================================
   Variable         Default                              Selects
   ===============  ===================================  ================================================
   ``ECO``          the change of ``TOP_RESULT``, none   the change set ``eco/NAME``
                    for ``build/bfrm_top``
   ``ECO_RELEASE``  1.7                                  the release whose routed top is the start
   ``TOP_RESULT``   ``build/bfrm_top``, the top that     the top that sign-off, the own checks and the
                    the flow lays out from ``rtl/``      hand-off read, ``build/bfrm_top_NAME`` for a
                                                         change
   ===============  ===================================  ================================================

The current sources hold no change set. The changes of releases 1.1 and
1.4 are in the RTL, and their patch sets stay at the release commits, where
``make signoff`` lays them out again: ``eco/b1_block`` at commit 3f45ca6 and
``eco/lof_seen`` at commit bedde6c.

6 Hand-off views
================

6.1 Folder
----------

The hand-off views are collected by ``make handoff`` in ``build/handoff/``,
from the routed results of both levels, which make builds first where they
are missing. ``MANIFEST.tsv`` in that folder gives every file's size and
sha256, the make target and the script that wrote it, and the commit, with a
note where the tree differed from it. The table lists the views by file name
in the folder.

.. table:: Hand-off views

   ==========  ========================================  ========================================  ========================================
   View        ``bfrm_lane_pair/``                       ``bfrm_top/``                             Use
   ==========  ========================================  ========================================  ========================================
   Database    ``bfrm_lane_pair.odb``                    ``bfrm_top.odb``                          the routed design
   GDS         ``bfrm_lane_pair.gds``                    ``bfrm_top.gds``, partitions merged       layout merge and chip DRC and LVS
   DEF         ``bfrm_lane_pair.def``                    ``bfrm_top.def``                          chip floorplan and routing
   Netlist     ``bfrm_lane_pair.v``                      ``bfrm_top.v``, partitions as instances   chip netlist, LVS, flat timing
   SPEF        ``bfrm_lane_pair.spef``                   ``bfrm_top.spef``                         flat chip timing
   LEF         ``bfrm_lane_pair.lef``                    ``bfrm_top.lef``, M7 bands open           floorplan and routing with the level
                                                                                                   as a block
   Liberty     ``bfrm_lane_pair_ss.lib`` and the same    ``bfrm_top_ss.lib`` and the same for      timing with the level as a cell
               for ``tt`` and ``ff``                     ``tt`` and ``ff``
   SDC         ``constraints/func/`` and                 ``constraints/func/`` and                 chip constraints and their check
               ``constraints/shift/``                    ``constraints/shift/``
   Spares      ``bfrm_lane_pair_spares.tsv``             ``bfrm_top_spares.tsv``                   the spare cells to keep (section 5.4)
   ==========  ========================================  ========================================  ========================================

The SRAM has no layout in the kit and stays an empty cell in the top's GDS,
which holds the eight partitions' layout merged. ASAP7 has one extraction
rule set, so each level has one SPEF, which serves every corner. The
constraints are copied with every file they source, and they also source
``/opt/signoff/sdc.tcl``, the sign-off command's SDC procedures, which the
chip must provide at that path. The block's SDC declares no clock groups and
bounds every crossing with a maximum delay instead. A chip SDC that grouped
the block's clocks would hide those bounds, so it must not group them.

6.2 Partition views
-------------------

The partition's LEF and Liberty are those on which the top was built and
timed. Each Liberty corner is written in its own tool session from the view
constraints, in mode ``func`` with ``scan_mode`` held low and ``scan_en``
left free, so that the views keep the scan arcs with which the top times the
chained core scan paths, and the reset arcs leave out the reset
synchronizers' scan bypass.

6.3 Top abstract
----------------

The top's LEF is written from the routed database with every routing layer
obstructed over the whole die, and the M7 obstruction is then cut around the
14 bands of section 5.1. ``make handoff`` checks the result against the
routed DEF and netlist before it copies anything. Every port must have a
pin, on the edge of the Bathindar-FRM specification, section 9.5, with
``VDD`` and ``VSS`` on M7 outside every band. M1 to M6 must be obstructed
over the whole die, and M7 everywhere but in the bands, with no M7
obstruction entering a band.

Release 1.7 replaces release 1.4 at the chip, so ``make handoff`` also
compares its abstract with release 1.4's, which it rebuilds from commit
bedde6c and holds to that release's hand-off hashes (``make
frozen-start``), and its partitions' and SRAMs' places with release 1.4's
routed top. The reports ``reports/compare_lef.rpt`` and
``reports/compare_macros.rpt`` of the hand-off folder give the result.
Class, size, origin, every pin's direction, use and shapes and the M7 band
openings must be equal, and every other difference is listed. Release
1.7's abstract is release 1.4's, byte for byte.

6.4 Top timing views
--------------------

Each corner of the top's Liberty (SS, TT and FF) is written in its own
session with that corner alone loaded, in mode ``func`` with ``scan_mode``
held low and ``scan_en`` left free. The views are written flat, from both
levels' routed netlists and parasitics with propagated clock trees, so the
partitions' inner paths enter them as routed, not through the partition's
own views. The setup and hold arcs of the inputs include the block's 5%
derates. The clock-to-output arcs include none, so a chip run must put the
5% cell delay derate on the block's cell, as on its own cells.

``make check-handoff`` reads each view back as a cell in a wrapper netlist
and times every clocked port against its own clock, with zero port delays
and no clock uncertainty. It compares the inputs' setup and hold and the
outputs' longest and shortest clock-to-output delay with the same figures
from flat timing of both netlists. A port fails if the two differ by more
than 5 ps or 2% of the flat figure, whichever is larger, or if either side
has no figure for it. The 2% is needed because the view's delay tables have
few points on their load axis. At the 10 fF load of section 3.1 the early
falling delay of ``scan_out[16]`` lies between points at 5.76 and 46.08 fF,
and the view reads it up to 0.9% short, which is on the safe side for hold.
The table gives the largest difference of each corner.

.. table:: Views against flat timing, largest difference, view less flat

   ======  =======================================  ==================================  ===============
   Corner  Port and figure                          Difference                          Every other
   ======  =======================================  ==================================  ===============
   SS      ``scan_out[16]``, shortest delay         -3.19 ps of 669.46 ps (0.5%)        within 2.2 ps
   TT      ``scan_out[16]``, shortest delay         -4.08 ps of 468.09 ps (0.9%)        within 1.8 ps
   FF      ``scan_out[16]``, shortest delay         -3.04 ps of 352.92 ps (0.9%)        within 1.3 ps
   ======  =======================================  ==================================  ===============

The figures come from ``make check-handoff`` on the layout of commit
9acdf82, with all 723 clocked ports compared at each corner.

The reset ports and ``scan_en`` carry no clocked budget in mode ``func`` and
are not compared. ``make check-handoff-faults`` sees the check fail on an SS
view with one output's arcs 10% slower and on one without a scan output, and
the abstract check fail on a pin moved to the wrong edge and an M7 band
obstructed.

7 What the views leave out
==========================

The views leave out or only estimate the following, and the chip's flow must
allow for each:

* The ``fakeregfile_64x64`` macro has a typical-only Liberty view. The block
  times it at SS and FF with that view and a 10% derate on the macro, so
  every timing, power and drop figure that rests on the SRAM is an estimate.
  The SRAM paths are all inside the block, between its own registers, and
  none reaches a port. A chip-level run that reads the block's netlist flat
  must apply the same derate to the macro. A header comment in each Liberty
  file of the top says so.
* The clock-to-output arcs of the top's views carry no derate (section 6.4).
* The block's crossings and reset bounds are timing exceptions, which no
  Liberty view can hold. They are met inside the block and must not be
  hidden by clock groups in the chip's constraints (section 6.1).
* The views are written in mode ``func`` with ``scan_mode`` held low. In
  mode ``shift`` the reset synchronizers are bypassed, and the lane reset
  ports reach the elastic buffers' entries through the bypass. The views
  have no such path, so the shift timing of those ports rests on flat timing
  of both netlists.
* The top's abstract obstructs M1 to M6 over the whole die and M7 outside
  the bands, so it shows no room for the chip's wires over the block but the
  bands.
* The SRAM is an empty cell in the GDS, and LVS traces metal and vias to the
  cells' pins and extracts no device, because ASAP7 has no LVS deck. At the
  top the partitions are traced to their pins.
* Power comes from a zero-delay simulation and leaves out glitches. The
  static drop is computed with ideal supplies at each level's own supply
  pins.

* DRC ran the deck on 112 of the top's 559 windows and 36 of the partition's
  40, and does not judge the markers of rules that stock ASAP7 blocks also
  break (71,043 at the top and 12,234 in the partition), as the sign-off
  reports of both levels on the layouts of commit 9acdf82 give them.

8 Status
========

Release 1.7 (commit 0d6b3c4) is the hand-off: both levels laid out again
with the rules mended at the ports of the Bathindar-FRM specification,
section 15.6, the partition's pins at release 1.3's places and
``bfrm_top``'s abstract release 1.4's, byte for byte. ``make handoff``
builds the views of both tops from those layouts and ``constraints/``, and
its manifests name the build commit and the spares of both levels, all
unused.

A fresh clone of commit 0d6b3c4 was built to GDS and all three levels
signed off with the release bars. It gave SIGNOFF PASS on the partition
(28 checks), ``bfrm_top`` (31) and ``bfrm_top_deep`` (30) with the same
netlists as main's sign-off runs of commit 9acdf82, every own check
passed, and both tops' hand-off passed its checks (Run record: release
1.7).

The table gives the outcome for each level, from the sign-off reports of
the release run and the verdict line that the command printed.

.. table:: Release 1.7 sign-off run

   =================  =========  ============  ==============
   Figure             Partition  ``bfrm_top``  ``bfrm_top_deep``
   =================  =========  ============  ==============
   Verdict            PASS       PASS          PASS
   Checks passed      28         31            30
   Worst setup slack  +36.1 ps   +67.4 ps      +25.9 ps
   Worst hold slack   +10.3 ps   +5.0 ps       +4.5 ps
   Placed cells       12,067     12,149        12,029
   Spare cells        208        260           260
   =================  =========  ============  ==============

The project's own checks that follow sign-off in the same run gave the
results below, from the run's log.

.. table:: Project checks after sign-off

   =========================================  ==========================================
   Check                                      Result
   =========================================  ==========================================
   ``check-scan-shift``, three levels         PASS
   ``check-four-state``, three levels         PASS
   ``check-slvt``                             PASS (0.18%, 5.93% and 4.01% SLVT, limit
                                              25%)
   ``check-flat``                             PASS on both tops
   ``check-gray``                             PASS on both tops
   ``check-clocks``                           PASS (``core_clk`` skew 59.4 and 64.0 ps at
                                              SS, 40.8 and 43.8 ps at FF)
   ``check-views``                            PASS on both tops
   ``check-ir``                               PASS (limit 3% per rail)
   ``check-spares``                           PASS on both levels and both tops
   ``check-netlist-faults``                   PASS
   ``check-timing-faults``                    PASS (every check failed on its bad input)
   ``check-spares-faults``                    PASS
   ``eco-start-faults``                       the start check stopped on a missing
                                              commit and on a changed hash
   ``b1-unit``, ``lof-unit``                  PASS on both simulators
   ``b1-unit-faults``, ``lof-unit-faults``    PASS
   ``port-rules``, ``port-rules-faults``      PASS on both tops, and each run failed
                                              with its mend taken out
   ``check-macros-release``                   PASS (16 macros at release 1.4's places)
   ``check-macros-release-faults``            PASS (an SRAM moved by 0.432 um fails)
   ``depth-check-faults``                     PASS
   =========================================  ==========================================

9 Deep-deskew top
=================

``bfrm_top_deep`` is a second hardened top built from the same RTL, the
same partition views and the same flow as ``bfrm_top``. It absorbs 2,560 UI
of lane skew with eight ``fakeregfile_128x64`` SRAMs (Bathindar-FRM
specification, section 16; interface, section 7). A chip holds one of the
two tops, or both: their hand-off netlists share no module name but
``bfrm_lane_pair`` and kit cells, and ``make check-handoff`` confirms it.
Everything in sections 2 to 7 holds for it but for what this section
lists.

9.1 Outline and pins
--------------------

The die is 420.768 x 129.87 um (54,645 um\ :sup:`2`), 5.67 um taller than
``bfrm_top``'s, and grows at the top edge only. The partitions, channels,
SRAM x places and the 14 M7 bands are ``bfrm_top``'s. The ports have the
same names, directions and order. ``make compare-lef-deep`` compares the
two abstracts and lists every difference (``compare_lef_deep.rpt`` in the
hand-off folder), as the table gives.

.. table:: Abstract of bfrm_top_deep against bfrm_top's

   ==============================  ===========================================
   Item                            Difference
   ==============================  ===========================================
   Size                            420.768 x 129.87 um against 420.768 x 124.2
   Bottom- and left-edge pins      674 pins at the same places
   Top-edge pins                   87 pins at the same x, raised by 5.67 um
                                   with the edge
   Supply pins                     56 shapes of the same layer, x and bottom,
                                   grown with the height
   Obstructions                    every rectangle kept or grown with the
                                   height
   M7 band openings                the same 14
   ==============================  ===========================================

9.2 Registers and behaviour
---------------------------

``ID`` reads 0x42465244 ("BFRD"), where ``bfrm_top`` reads 0x4246524D.
Every other register is the same. The alarm limit is 82 lane words, and a
lane that arrives early waits up to 1,312 core cycles (1.055 us) in the
SRAM; the latency of the last lane is ``bfrm_top``'s.

9.3 Clocks, timing and power
----------------------------

The port budgets, constraints and modes are ``bfrm_top``'s, and the views
are made the same way. The core clock tree differs in its SRAM branches
(specification, section 16.5). Section 8's figures for the deep top are
given in the Bathindar-FRM README's targets table and in the run record of
the rules mended at the ports, and ``make handoff`` writes its views and manifest into
``build/handoff_deep/``.
