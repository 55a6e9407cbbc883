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

The hand-off views are built by make. The routed partition and top and
their GDS come from ``make final``, in each level's folder
(``build/bfrm_lane_pair/`` and ``build/bfrm_top/``). The partition's
abstract comes from ``make abstract``, in ``build/bfrm_lane_pair/abstract/``.
Each of its Liberty corners is written in its own tool session from the
view constraints, in mode ``func`` with ``scan_mode`` held low and
``scan_en`` left free, so that the views keep the scan arcs with which the
top times the chained core scan paths, and the reset arcs leave out the
reset synchronizers' scan bypass. The table lists the views by file name in
those folders.

.. table:: Hand-off views

   ==========  ==================================  ==================================  ========================================
   View        ``bfrm_lane_pair``                  ``bfrm_top``                        Use
   ==========  ==================================  ==================================  ========================================
   GDS         ``final.gds``                       ``final.gds``, partitions merged    layout merge and chip DRC and LVS
   DEF         ``final.def``                       ``final.def``                       chip floorplan and routing
   Netlist     ``final.v``                         ``final.v``, partitions as          chip netlist, LVS, flat timing
                                                   instances
   SPEF        ``final.spef``                      ``final.spef``                      flat chip timing
   LEF         ``abstract/bfrm_lane_pair.lef``     not written                         the top's floorplan and routing
   Liberty     ``abstract/bfrm_lane_pair_ss.lib``  not written                         timing with the partition as a cell
               and the same for ``tt`` and ``ff``
   SDC         ``constraints/func/`` and           ``constraints/func/`` and           chip constraints and their check
               ``constraints/shift/``              ``constraints/shift/``
   ==========  ==================================  ==================================  ========================================

The constraints are kept in the repository and are not written by make.
The SRAM has no layout in the kit and stays an empty cell in the top's GDS.
Every timing figure that rests on the SRAM's typical view is an estimate.
The block's SDC declares no clock groups and bounds every
crossing with a maximum delay instead. A chip SDC that grouped the block's
clocks would hide those bounds, so it must not group them.

4 Status
========

Both levels are signed off: each whole run of the sign-off command gave
SIGNOFF PASS. The README lists the figures, and what sign-off leaves out
or only estimates.
