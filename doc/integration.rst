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
the Bathindar-FRM specification. The outline is derived in the
Bathindar-FRM specification, section 9.

2 What the block needs from the chip
====================================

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
may stop and return at any time, and the block reports it as clock loss.
In mode ``shift`` every clock port is driven by the tester at 10 ns.

2.2 Resets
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

2.3 Pointer processor
---------------------

The pointer processor receives ``pp_data``, ``pp_sof``, ``pp_j0`` and
``pp_valid`` and the defect flags ``dfct_`` on ``core_clk``, all straight
from registers at the block's top edge. It must take a word in every cycle
in which ``pp_valid`` is high, since the block has no back-pressure and
gives a word every cycle within and between frames. The table gives the
time that the block leaves to the chip after each port, measured from the
block's mean ``core_clk`` arrival.

.. table:: Output timing for the pointer processor

   ==============  ============  ============================================================
   Ports           Chip's time   Covers
   ==============  ============  ============================================================
   ``pp_``         360 ps        wire from the pin to the pointer processor's register and
                                 its setup, and the clock skew between the two
   ``dfct_``       400 ps        the same for the defect flags
   ==============  ============  ============================================================

The pointer processor's register should be clocked from the same branch of
the ``core_clk`` tree as the block, so that its skew to the block's mean
arrival stays small. Each port is driven as if by ``BUFx4_ASAP7_75t_R`` into
a load of 10 fF, and a longer route needs a repeater on the chip's side.

2.4 AHB master
--------------

The block is an AHB-Lite slave for single transfers (the Bathindar-FRM
interface, section 4.2). The table gives the timing that the master and the
fabric must meet at the block's pins, against ``hclk``.

.. table:: AHB timing at the block's pins

   ===========================  ============  ==============================================
   Ports                        Budget        Meaning
   ===========================  ============  ==============================================
   ``ahb_`` inputs              1.0 ns        valid at the pin at most 1.0 ns after the edge
   ``ahb_hrdata``,              0.9 ns        the fabric and master need at most 0.9 ns from
   ``ahb_hreadyout``,                         the pin to their capturing register
   ``ahb_hresp``
   ===========================  ============  ==============================================

The slave inserts wait states only after ``hresetn`` and on an ERROR
response, so the fabric must honour ``ahb_hreadyout``. Writes to registers
of a domain that is in reset complete normally and are recorded in
``STICKY`` (the Bathindar-FRM interface, section 6.3).

2.5 Scan access
---------------

The block has the scan chains given in the Bathindar-FRM interface, section
3.1, each clocked by one of the block's clocks and never crossing a domain.
The chip's test controller must drive ``scan_mode`` and ``scan_en`` high in
mode ``shift`` and tie both low in mode ``func``, drive every clock port at
10 ns, and meet 4.0 ns at each ``scan_in`` and ``scan_out`` pin. Scan ports
are on the left edge. Every ``scan_out`` is held low by ``scan_en``, so
the scan outputs are constant whenever the chains do not shift, in mode
``func`` among others. The first stages of the
synchronizers and the reset synchronizers are not in any chain, so their
state is not observed through scan.

2.6 M7 bands for the chip's buses
---------------------------------

The block routes on M1 to M7 and leaves every layer above M7 to the chip.
On M7 it keeps vertical bands 10 um wide on a 30 um pitch clear of its own
wires and straps, a third of the M7 tracks, for the chip's transmit-side
buses that cross the block. The 420.768 um die holds 14 bands, placed
symmetrically about its centre. The chip must route only its own buses in
the bands and leave the rest of M7 over the block alone.

2.7 Power
---------

The block's supply pins are on M7, between the bands. It is built for a
static IR drop of at most 3% per rail from those pins to any cell, split as
1% inside each partition and 2% in the top (the Bathindar-FRM
specification, section 9.4), with each SRAM taken at 3 mW. The chip's own
drop up to the block's supply pins is outside that budget and must be held
by the chip's grid. The chip should feed the block's M7 straps at as many
points along its 420.768 um width as its grid allows.

2.8 SRAM timing view
--------------------

The ``fakeregfile_64x64`` macro has a typical-only Liberty view. The block
times it at SS and FF with that view and a 10% derate on the macro, so every
figure that rests on the SRAM is an estimate. The SRAM paths are all inside
the block, between its own registers, and none reaches a port. A chip-level
run that reads the block's netlist flat must apply the same derate to the
macro.

3 Hand-off views
================

3.1 Folder
----------

The hand-off views are collected by ``make handoff`` in
``build/handoff/``, from the routed results of both levels, which make
builds first where they are missing. ``MANIFEST.tsv`` in that folder gives
every file's size and sha256, the make target and the script that wrote
it, and the commit, with a note where the tree differed from it. The table
lists the views by file name in the folder.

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
   ==========  ========================================  ========================================  ========================================

The SRAM has no layout in the kit and stays an empty cell in the top's GDS,
which holds the eight partitions' layout merged. ASAP7 has one extraction
rule set, so each level has one SPEF, which serves every corner. The
constraints are copied with every file they source, and they also source
``/opt/signoff/sdc.tcl``, the sign-off command's helper, which the chip
must provide at that path. The block's SDC declares no clock groups and
bounds every crossing with a maximum delay instead. A chip SDC that grouped
the block's clocks would hide those bounds, so it must not group them.

3.2 Partition views
-------------------

The partition's LEF and Liberty are those on which the top was built and
timed. Each Liberty corner is written in its own tool session from the
view constraints, in mode ``func`` with ``scan_mode`` held low and
``scan_en`` left free, so that the views keep the scan arcs with which the
top times the chained core scan paths, and the reset arcs leave out the
reset synchronizers' scan bypass.

3.3 Top abstract
----------------

The top's LEF is written from the routed database with every routing layer
obstructed over the whole die, and the M7 obstruction is then cut around
the 14 bands of section 2.6. ``make handoff`` checks the result against the
routed DEF and netlist before it copies anything. Every port must have a
pin, on the edge of the Bathindar-FRM specification, section 9.5, with
``VDD`` and ``VSS`` on M7 outside every band. M1 to M6 must be obstructed
over the whole die, and M7 everywhere but in the bands, with no M7
obstruction entering a band.

3.4 Top timing views
--------------------

Each corner of the top's Liberty (SS, TT and FF) is written in its own
session with that corner alone loaded, in mode ``func`` with ``scan_mode``
held low and ``scan_en`` left free. The views are written flat, from both
levels' routed netlists and parasitics with propagated clock trees, so the
partitions' inner paths enter them as routed, not through the partition's
own views. The setup and hold arcs of the inputs include the block's 5%
derates. The clock-to-output arcs include none, so a chip run must put
the 5% cell delay derate on the block's cell, as on its own cells. Every
figure that rests on the SRAM's typical view is an estimate, and a header
comment in each Liberty file says so.

``make check-handoff`` reads each view back as a cell in a wrapper
netlist and times every clocked port against its own clock, with zero
port delays and no clock uncertainty. It compares the inputs' setup and
hold and the outputs' longest and shortest clock-to-output delay with the
same figures from flat timing of both netlists. A port fails if the two
differ by more than 5 ps or 2% of the flat figure, whichever is larger, or
if either side has no figure for it. The 2% is needed because the view's
delay tables have few points on their load axis. At the 10 fF load of
section 2.3 the early falling delay of ``scan_out[16]`` lies between points
at 5.76 and 46.08 fF, and the view reads it up to 1.5% short, which is on
the safe side for hold. The table gives the largest difference of each
corner.

.. table:: Views against flat timing, largest difference, view less flat

   ======  =======================================  ==================================  ===============
   Corner  Port and figure                          Difference                          Every other
   ======  =======================================  ==================================  ===============
   SS      ``scan_out[16]``, shortest delay         -10.61 ps of 714.64 ps (1.5%)       within 3.3 ps
   TT      ``scan_out[16]``, shortest delay         -6.57 ps of 490.90 ps (1.3%)        within 1.7 ps
   FF      ``scan_out[16]``, shortest delay         -4.14 ps of 365.35 ps (1.1%)        within 0.8 ps
   ======  =======================================  ==================================  ===============

The reset ports and ``scan_en`` carry no clocked budget in mode ``func``
and are not compared. ``make check-handoff-faults`` sees the check fail on
an SS view with one output's arcs 10% slower and on one without a scan
output, and the abstract check fail on a pin moved to the wrong edge and
an M7 band obstructed.

4 Status
========

Both levels are signed off: each whole run of the sign-off command gave
SIGNOFF PASS. The README lists the figures, and what sign-off leaves out
or only estimates.
