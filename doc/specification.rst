.. ===========================================================================
.. specification.rst : structure, clocking and floorplan of Bathindar-FRM
.. ===========================================================================

==========================================
Bathindar-FRM specification
==========================================

1 Design
========

Bathindar-FRM is the receive front end of one OC-768/STM-256 line port. It
finds the frame in each of 16 SerDes lanes, moves every lane into the core
clock, removes the skew between lanes, rebuilds the byte stream and
descrambles it. The pointer processor receives 32 bits in every cycle of the
1.24416 GHz core clock, with the frame markers, the section defects and the
B1 result. The ports, registers and the behaviour seen at them are given in
the Bathindar-FRM interface. This document gives the structure behind them,
the clocking, the floorplan and the budgets. The kit is ASAP7.

1.1 Levels
----------

The design is built on two levels. The lane-pair partition is hardened once
and placed eight times, and the top holds the deskew memories and the
line-wide logic. The table gives both levels.

.. table:: Levels of the design

   ================  ==================  ========  =================  ======================================
   Level             Module              Copies    Planned size       Contents
   ================  ==================  ========  =================  ======================================
   Partition         ``bfrm_lane_pair``  8         11,000 cells,      two lanes, each with its bit aligner,
                                                   2,898 registers    lane framer, elastic buffer and
                                                                      clock-loss detector
   Top               ``bfrm_top``        1         8,200 cells,       deskew writers and reader, column
                                                   8 SRAMs            register, serializer, frame position,
                                                                      descrambler, B1, line defects, AHB-Lite
                                                                      registers
   ================  ==================  ========  =================  ======================================

The partitions are instances ``u_lane_pair_0`` to ``u_lane_pair_7``.
Partition ``p`` serves lanes ``2p`` and ``2p + 1``, which it calls its lane
0 (left half) and lane 1 (right half).

The planned sizes are those of the first synthesis with constraints, 11,109
cells for the partition at ``EB_DEPTH`` 32 (commit 4d55938) and 8,169 for
the top (commit 8be2544), rounded. They replace the first estimates of
20,000 cells per partition and 14,000 at the top, which came before the
RTL. No allowed ``EB_DEPTH`` comes near the partition's estimate, as the
table below shows, and no logic was added to reach either figure. The cell
limits of sign-off are twice the planned sizes, 22,000 and 16,400 cells,
and sign-off holds the synthesized netlist to at most 1.5 times the limit.

The depth of the elastic buffer, ``EB_DEPTH``, is the partition's sizing
parameter. It may be 8 to 32 and is 32 (commit 2aacb34). It is set in the
partition's RTL, never at instantiation, and it changes the latency and the
wander absorbed but not the function. The first synthesis, without
constraints, gave the figures below.

.. table:: Partition size by elastic buffer depth (commit 2aacb34)

   ==========  ==========  ==========
   EB_DEPTH    Cells       Registers
   ==========  ==========  ==========
   8           4,439       1,224
   16          5,967       1,788
   32          9,137       2,896
   ==========  ==========  ==========

The depth was set to 32, the nearest allowed value to the first estimate.
The floorplan of section 9 is derived from the synthesis at depth 32.

2 Data path
===========

A lane word enters at the bottom edge of its partition and its bytes leave
at the top edge of the block. The steps below follow that order.

2.1 Lane side
-------------

The lane side runs on the lane's own ``lane_clk_k`` and has a whole lane
period for every stage.

1. Input register. The lane's 32 data bits are taken beside its pins, and a
   second register keeps the previous word.
2. Bit aligner. A 63-bit window of the current word and 31 bits of the last
   one is compared with the framing pattern at all 32 offsets in one cycle.
   Because the pattern spans lane words 11 and 12, the shifter is set to the
   offset found plus 16 bits. Aligned lane word 0 then holds the lane's first
   four A1 bytes.
3. Lane framer. A frame counter of ``9 L`` lane words checks the pattern at
   its expected place once a frame and keeps the lane's in-frame, OOF and
   LOS states. While the lane is out of frame the aligner hunts over every
   offset.
4. Elastic buffer write. Each aligned word is written into a 34-bit entry
   with its start-of-frame mark and in-frame bit, and the Gray-coded write
   pointer advances. Writes are gated by the output of the lane's reset
   synchronizer.

2.2 Core side of the partition
------------------------------

The core side of each lane runs on ``core_clk`` along the partition's top
edge.

5. Elastic buffer read. The write pointer crosses through a two-flop
   synchronizer and sets the fill that the read side sees. The read side
   fills to half after each flush, then takes one word in its own slot of
   every 16 core cycles. It flushes on an underflow or at a fill of
   ``EB_DEPTH - 4`` words (section 4.1). The two lanes of a partition use
   neighbouring slots, so one SRAM write port serves both. Every flush is
   reported to the top.
6. Clock-loss detector. A toggle register in the lane domain is synchronized
   into the core domain and watched for edges. On clock loss the core forces
   the lane OOF and flushes its read side. A restart request, synchronized
   into the lane domain, flushes the write side and sends the framer back to
   hunting when the clock returns.
7. Status synchronizers. In-frame, OOF and LOS cross into the core domain
   through two-flop synchronizers, and the core's view of each lane leaves
   on ``sts_``.

The lane word, its marks and the flush pulse leave the partition from
registers on ``lw_``.

2.3 Deskew
----------

The top runs on ``core_clk`` from here on.

8. Deskew writer. One writer serves each lane pair and writes the pair's
   SRAM, lane ``2p`` in bits 31:0 and lane ``2p + 1`` in bits 63:32, each
   with its half of the write mask. Every lane has its own write address,
   which counts freely modulo 64. It is never reloaded at a frame mark,
   because a lane frame is not a whole number of 64 rows (section 3.2). At
   acquisition every address starts at row 0 on the start-of-frame mark of
   one common frame. The writer keeps each lane's frame position from then
   on and checks every later mark against it. A lane's position moves
   about once in 16 core cycles, so its registers run on a clock gate of
   their own, open for a lane word, the position's carry and either
   synchronous reset.
9. Deskew reader. Once every lane is placed, row ``r`` is read from all
   eight SRAMs at one address when the last lane has written row ``r + 4``.
   One row is read every 16 core cycles, and the reader keeps its own frame
   position. Section 5 gives the budget behind the depth and the alarm.

2.4 Column register and serializer
----------------------------------

10. Column register. One SRAM row across all eight macros is a column of 64
    frame bytes, one lane word of each lane. It is loaded into a 512-bit
    register built as eight 64-bit slices, each beside its SRAM's read pins.
    Each slice has its own clock gate. One registered enable, copied to each
    gate, loads all eight slices once every 16 cycles.
11. Serializer. Output word ``j`` (0 to 15) of a column holds column bytes
    ``4j`` to ``4j + 3``. These are byte ``j div 4`` of lanes ``4 (j mod 4)``
    to ``4 (j mod 4) + 3``, which lie in two neighbouring slices. A byte
    select beside each slice is registered, and a registered merge brings the
    32 bits to the centre of the block.

2.5 Frame position, descrambler, B1 and defects
-----------------------------------------------

12. Frame position. A counter over the ``144 L`` output words of a frame
    marks the start of frame, J0, the scrambler reset point and the B1 word
    (section 3.1).
13. Descrambler. The scrambler sequence is produced 32 bits a cycle by a
    fixed XOR matrix from the state given in the Bathindar-FRM interface,
    section 2.1, and is added to every word from the scrambler reset point
    on. ``DESCR_BYPASS`` switches it off at ``pp_data``.
14. B1. A BIP-8 register takes every word before descrambling. At the B1
    word of the next frame the descrambled B1 byte is compared with it, and
    the number of differing bits, or 1 for any difference in block mode
    (section 15.1), is added to a saturating counter.
15. Line defects. Line OOF is formed from the lanes' OOF and clock loss and
    the deskew's lock. A counter of ``LOF_TIME`` core cycles sets and clears
    LOF.
16. Output registers. The ``pp_`` and ``dfct_`` registers stand at the top
    edge beside their pins.

The behaviour at each of these steps (framing rules, flush rules, clock
loss, deskew acquisition, defects and B1) is given in the Bathindar-FRM
interface, section 5.

2.6 Deskew memory
-----------------

Each lane pair owns one ``fakeregfile_64x64`` macro of 8.36 x 28.0 um, with
one read and one write port, a 64-bit write mask, an access time of 218 ps
and a setup time of 50 ps. Both of its clocks are ``core_clk``. The macro
stands behind the wrapper ``bfrm_dsk_ram``, which has a behavioural model of
its own because the kit's model has other ports. The macro's Liberty has a
typical view only, so every timing figure that rests on it in this document
is an estimate.

3 Frame layout
==============

The block works in three units. A frame byte is numbered from the first A1
byte. An output word is four bytes at ``pp_data`` in one core cycle. A lane
word is four bytes of one lane in one lane cycle, and lane ``k`` carries
frame bytes ``k``, ``k + 16`` and so on (the Bathindar-FRM interface,
section 2.2). Frame byte ``b`` is therefore output word ``b div 4``, and lies
in lane ``b mod 16`` at lane word ``b div 64``.

3.1 Positions
-------------

The positions of a frame are given below in all three units, for the
in-service row length and the shortest. Their content and treatment are
given in the Bathindar-FRM interface, section 2.1, and the figures agree
with the reference model. The first table gives the positions that do not
depend on the row length.

.. table:: Positions that are the same for every row length

   ===========================  ==========  ===========  =======================
   Position                     Byte        Output word  Lane word
   ===========================  ==========  ===========  =======================
   Start of frame (first A1)    0           0            0 of every lane
   First A2                     768         192          12 of every lane
   J0                           1,536       384          24 of lane 0
   Scrambler reset point        2,304       576          36 of lane 0
   ===========================  ==========  ===========  =======================

The next table gives the positions that move with the row length.

.. table:: Positions at L = 1,080 and L = 40

   ===========================  ==========  ===========  =======================
   Position and row length      Byte        Output word  Lane word
   ===========================  ==========  ===========  =======================
   B1, L = 1,080                69,120      17,280       1,080 of lane 0
   B1, L = 40                   2,560       640          40 of lane 0
   Frame length, L = 1,080      622,080     155,520      9,720 per lane
   Frame length, L = 40         23,040      5,760        360 per lane
   ===========================  ==========  ===========  =======================

The framing pattern that a lane finds is its lane bytes 46 to 49, the last
two A1 and the first two A2 bytes that it carries, in its lane words 11 and
12. In general a frame has ``576 L`` bytes, ``144 L`` output words and ``9 L``
lane words per lane, and B1 is byte ``64 L``, output word ``16 L`` and lane
word ``L`` of lane 0.

3.2 Frame timing
----------------

The table gives the frame period and the deskew memory's wrap for the two
row lengths. A lane frame modulo 64 is the SRAM row at which a lane's
second frame begins when its first began at row 0.

.. table:: Frame timing

   ==============  =============  ==============  ====================
   Row length      Frame period   Core cycles     Lane frame mod 64
   ==============  =============  ==============  ====================
   1,080           125.0 us       155,520         56
   40              4.63 us        5,760           40
   ==============  =============  ==============  ====================

4 Elastic buffer and latency
============================

4.1 Depth and fill
------------------

The core clock is frequency-locked to the lanes, and 16 core periods equal
one lane period exactly (16 x 803.76 ps = 12,860 ps). The elastic buffer
therefore absorbs phase, never a frequency offset. The read side starts at
half fill, ``EB_DEPTH / 2`` words, and then takes one word per slot while
one word arrives per lane cycle, so the fill stays steady. Wander of the
lane phase moves the fill, and the read side flushes on an underflow or at a
fill of ``EB_DEPTH - 4`` words (the Bathindar-FRM interface, section 5.2).

Overflow is declared four words short of full because of the write side.
The lane side drops a write into a full buffer, judged against its own copy
of the read pointer, and that copy lags the core by up to four words. The
read side must therefore flush, and report it, before the lane can drop a
word. With the first threshold of ``EB_DEPTH - 1`` the lane dropped words
while the core still saw a legal fill, so the line was not dropped
(section 5.3). The threshold was lowered in commit 5d59bcb.

A lane can thus wander about ``EB_DEPTH / 2 - 4`` words early and
``EB_DEPTH / 2`` words late from its fill at the last flush. The fill that
the read side sees in its slot runs up to one word high, because the writes
that it counts lag by up to four core cycles, so one word of each figure
depends on the lane's clock phase. The read side starts one cycle after the
fill first shows half. When that cycle is the lane's own slot, the first
read waits a lane cycle and finds 17 words, so the fill of ``EB_DEPTH - 4``
can come after 175 core cycles (10.94 words) of early wander from the
refill, and the pointer's synchronizer can take one cycle more. The bench
runs wander and slip measured flushes at 11.0 to 12.0 words early and 15.3
to 16.0 words late at depth 32 (commit a7460c6), and the interface, section
5.2, guarantees 10.8 words early and 15 late.
The table gives the nominal figures for the allowed depths, with a lane word
of 32 UI and 12.86 ns.

.. table:: Elastic buffer depth and wander absorbed

   ==========  ============  ===================  ====================  ===================
   EB_DEPTH    Fill (words)  Wander (words)       Wander (UI)           Wander (ns)
   ==========  ============  ===================  ====================  ===================
   8           4             0 early, 4 late      0 early, 128 late     0 early, 51 late
   16          8             4 early, 8 late      128 early, 256 late   51 early, 103 late
   32 (built)  16            12 early, 16 late    384 early, 512 late   154 early, 206 late
   ==========  ============  ===================  ====================  ===================

At depth 8 the overflow fill equals the half fill, so the buffer would
absorb no early wander there, and the RTL refuses that depth. A pointer's
crossing into the core takes four core cycles before the fill register sees
it (two synchronizer stages, the binary conversion register and the fill
register). This is a quarter of a lane word, so it does not change the
figures above.

4.2 Latency
-----------

Latency is counted from the lane clock edge at which the SerDes launches
the ``lane_rxd`` word that holds the last bit of a lane word to the core
clock edge at which the lane word's first byte is loaded into ``pp_data``,
for the last lane to arrive. The table gives the terms. They
are derived by reading the RTL of the lane side, the elastic buffer, the
deskew writer and reader, the column slices, the serializer and the
descrambler, with the top's wiring taken to add no register. No simulation
has measured the latency yet.

.. table:: Latency terms

   ================================  ===============================  ==============================================
   Term                              Cycles                           Stages
   ================================  ===============================  ==============================================
   Lane side                         3 lane cycles                    input register, shifter, entry write
   Elastic buffer residency          ``8 EB_DEPTH - 12`` to           ``EB_DEPTH / 2 - 1`` later words, 3 to 4
                                     ``8 EB_DEPTH + 4`` core cycles   cycles of pointer crossing, up to one slot
                                                                      of phase, ending at the ``lw_`` register
   Deskew margin                     64 core cycles                   4 rows behind the last lane
   Top pipeline                      9 core cycles                    SRAM write register, reader start, read
                                                                      request, SRAM read register, SRAM read, column
                                                                      register, byte select, merge, descrambler
                                                                      and output register
   Position in the column            ``j`` core cycles                output word ``j`` (0 to 15) of the column
   ================================  ===============================  ==============================================

The latency is thus 3 lane cycles plus ``8 EB_DEPTH + 61`` to
``8 EB_DEPTH + 77`` core cycles, plus ``j``. At ``EB_DEPTH`` 32 this is 3
lane cycles (38.6 ns) and 317 to 333 core cycles (254.8 to 267.7 ns), about
293 to 306 ns in all for word 0 of a column. The spread of 16 core cycles
comes from the phase of the lane against its read slot, which stays fixed
while the lane runs. A lane that arrives earlier than the last waits longer
in the SRAM by its skew.

5 Deskew budget
===============

5.1 Alarm and depth
-------------------

The deskew must absorb 1,280 UI of lane skew. The table derives the alarm
limit and the depth from it.

.. table:: Deskew budget

   ==========================================================  ============
   Term                                                        Lane words
   ==========================================================  ============
   Lane skew, 1,280 UI                                         40
   Word phase, up to 31 UI between two lanes' word boundaries  1
   Synchronizer and slot spread, 2 to 3 core cycles            1
   **Alarm limit, raised beyond**                              **42**
   Read margin behind the last lane                            4
   Writer and reader pipelines                                 2
   **Rows used**                                               **48**
   SRAM depth                                                  64
   ==========================================================  ============

The skew and word phase give 1,311 UI, which is 41 lane words when rounded
up. The synchronizers and the slots shift a mark by 2 to 3 core cycles, less
than a lane word, but enough to carry it into the next slot at the writer,
which makes 42. The 16 rows left over in the SRAM keep the reader clear of
every writer (the Bathindar-FRM interface, section 4.3).

5.2 Refill at each acquisition
------------------------------

Each elastic buffer's fill drifts inside its wander window (section 4.1), and
a lane's latency through the buffer moves with its fill. If one buffer were
refilled alone, its lane would return to half fill while the others could
stand up to 16 words away from half. A legal skew of 41 words could then
appear as 57, beyond the alarm. For this reason the deskew refills all
sixteen buffers together (``cfg_refill``) at every acquisition, once every
lane is in frame and before any frame mark is accepted. Every lane then
starts from the same fill, and the skew seen at the writer is the line's own
skew and the spread of section 5.1. A buffer that has flushed alone is
therefore never used in that state, because its flush drops the line
(section 5.3) and the next acquisition refills them all.

5.3 Drops
---------

A flush loses or repeats lane words, so the lane's words stand in the wrong
rows until the next frame mark shows it, up to a lane frame later. To avoid
delivering those words as valid data, every read side reports each flush on
``lw_flush`` and the deskew drops the line at once. The timing of
``pp_valid`` and line OOF around a drop is given in the Bathindar-FRM
interface, section 5.4.

The drop relies on the read side flushing before the lane drops a write
(section 4.1). Bench run slip runs lane 7's clock 10% fast until its
buffer overflows. The table gives the run before and after the overflow
threshold was lowered.

.. table:: Bench run slip

   ==================================  ========================  ========================
   Figure                              Before (commit bb2ae91)   After (commit 5d59bcb)
   ==================================  ========================  ========================
   Wrong words with ``pp_valid`` high  848                       0
   ``pp_valid`` fell after the slip    at the next frame mark    11.5 lane words
   ==================================  ========================  ========================

The deskew also drops the line at once when the row length in effect
changes (commit d4fe240). A new row length moves every frame position, and
without the drop the output frame in progress was stretched with
``pp_valid`` high
(bench run reset_ahb, where ``hresetn`` restores a row length of 1,080
while the line carries short frames).

6 Clocking
==========

6.1 Clocks
----------

The design has 18 clocks, each asynchronous to every other. The table gives
them in mode ``func``.

.. table:: Clocks in mode func

   =================================  ============  ==========  ===========  ==============================
   Clock                              Frequency     Period      Setup         Registers
                                                                uncertainty
   =================================  ============  ==========  ===========  ==============================
   ``core_clk``                       1.24416 GHz   803.76 ps   24.1 ps      elastic buffer read sides,
                                                                             deskew, column, serializer,
                                                                             descrambler, B1, defects
   ``lane_clk_0`` to ``lane_clk_15``  77.76 MHz     12,860 ps   385.8 ps     bit aligner, framer, elastic
                                                                             buffer write side of one lane
   ``hclk``                           500 MHz       2,000 ps    60.0 ps      AHB-Lite slave and registers
   =================================  ============  ==========  ===========  ==============================

Setup uncertainty is 3% of each period, and hold uncertainty is 8 ps for
every clock. Derates are 5% early and late on cells and nets, and 10% on
the SRAM, because it has a typical view only. No clock is divided or
generated. Clock loss is sensed through a toggle register, which is data.

No clock groups are declared. Every crossing instead carries a
``set_max_delay -ignore_clock_latency`` at the bound of section 7.1 and a
``set_false_path -hold``, so that no crossing goes unconstrained.

6.2 Modes
---------

The block has two modes, set by two static ports through case analysis. The
table gives them.

.. table:: Modes

   ==========  =============  ===========  ===================================================
   Mode        ``scan_mode``  ``scan_en``  Clocks and settings
   ==========  =============  ===========  ===================================================
   ``func``    0              0            clocks as in section 6.1
   ``shift``   1              1            every clock at 10 ns (uncertainty 300 ps setup,
                                           8 ps hold), reset synchronizers bypassed, every
                                           clock gate open, scan ports 4.0 ns in and out
   ==========  =============  ===========  ===================================================

The constraints of each level are kept by mode, under ``constraints/func/``
and ``constraints/shift/``.

6.3 Port timing
---------------

The table gives the block's output and AHB port timing in mode ``func``.
The window of the lane data is given in the Bathindar-FRM interface,
section 3.1. Port drivers are ``BUFx4_ASAP7_75t_R`` and port loads 10 fF.

.. table:: Port timing of bfrm_top in mode func

   ==================  ==============  =====================================================
   Ports               Clock           Timing
   ==================  ==============  =====================================================
   ``pp_``             ``core_clk``    output delay 360 ps
   ``dfct_``           ``core_clk``    output delay 400 ps
   ``ahb_`` inputs     ``hclk``        input delay 1.0 ns
   ``ahb_`` outputs    ``hclk``        output delay 0.9 ns
   ==================  ==============  =====================================================

7 Crossings
===========

7.1 Crossing table
------------------

The table lists every crossing. The bound is the ``set_max_delay`` of each
crossing. The only Gray-coded buses are the 32 elastic buffer pointers, of
``log2(EB_DEPTH) + 1`` bits each (6 bits at depth 32). Counters cross by
snapshot, never in Gray code.

.. table:: Clock-domain crossings

   =============================================  ============  ======================================  ========
   Crossing                                       Direction     Scheme                                  Bound
   =============================================  ============  ======================================  ========
   Elastic buffer write pointer (Gray)            lane to core  two-flop synchronizer                   600 ps
   Elastic buffer read pointer (Gray)             core to lane  two-flop synchronizer                   600 ps
   Elastic buffer entries into the read register  lane to core  read only behind the synchronized       600 ps
                                                                write pointer
   In-frame, LOS, clock toggle                    lane to core  two-flop synchronizer                   600 ps
   Lane configuration (row length, LOS run)       core to lane  held behind a request and               600 ps
                                                                acknowledge, each through a two-flop
                                                                synchronizer
   Restart request after clock loss               core to lane  reset synchronizer of the lane          600 ps
   Core reset into the lane side                  port to lane  reset synchronizer of the lane          600 ps
   Lane reset                                     port to lane  reset synchronizers of the lane and     600 ps
                                                  and core      of the core side
   Configuration and commands                     hclk to core  held behind a request and               800 ps
                                                                acknowledge, each through a two-flop
                                                                synchronizer
   Status and counters                            core to hclk  snapshot held behind a request and      800 ps
                                                                acknowledge
   Core reset state (``CORE_IN_RESET``)           port to hclk  reset synchronizer, then a two-flop     800 ps
                                                                synchronizer
   =============================================  ============  ======================================  ========

The first eight rows lie inside the partition, where the Gray bound of
600 ps sets every bound. The last three lie in the top's AHB block. Their
bound is 800 ps, one core period rounded down. The data is held until the
request or acknowledge has passed two destination flops, so data that
settles within one core period is stable when it is taken. OOF is the
inverse of in-frame and does not cross on its own.

7.2 Gray buses
--------------

Every bit of a Gray bus must reach the first synchronizer stage within
600 ps of its launching clock pin, and the arrivals of one bus must lie
within 250 ps of each other, at SS and at FF. Synchronizers are fixed at two
flops (``bfrm_sync2``), so the delay cannot be pipelined away. The
pointer's register and the synchronizer are therefore placed close
together in each lane's half of the partition. A project script reports
each bit's delay and each bus's spread at both corners.

8 Resets
========

Each domain has its own active-low reset port, asserted asynchronously and
released through a two-flop reset synchronizer (``bfrm_rst_sync``) in that
domain. Its flops are ``DFFASRHQNx1``, so its output asserts at once, and
``scan_mode`` bypasses it. ASAP7's scan flops have no asynchronous reset, so
every other register resets synchronously from its domain's synchronizer
output. In the core domain one register after the synchronizer drives every
core register, so that all partitions leave reset in the same cycle, and the
core registers with the ``pp_`` and ``dfct_`` outputs take their reset
values at the second ``core_clk`` edge after ``core_rst_n`` falls. The table
gives, in terms of the block's structure, what a reset of one domain alone
does. The outcome at the ports and the first access after each reset are
given in the Bathindar-FRM interface, sections 6.1 to 6.3.

.. table:: Reset of one domain alone

   ==================  =========================================  ==========================================
   Reset               Reset at once                              Kept running
   ==================  =========================================  ==========================================
   ``lane_rst_n_k``    Lane k's aligner, framer and both sides    The other lanes, the deskew memory and
                       of its elastic buffer. The read side is    the top's registers. The line drops and
                       reset from the core's own synchronized     the deskew reacquires.
                       copy of the lane reset, which also stops
                       the clock-loss judgement of lane k.
   ``core_rst_n``      Every core register in the partitions and  The lane sides, which keep framing, and
                       the top, and both sides of every elastic   the ``hclk`` registers.
                       buffer.
   ``hresetn``         The AHB slave and register file. The       Framing, deskew and the output.
                       configuration is then sent again to the
                       core and the lanes.
   ==================  =========================================  ==========================================

An elastic buffer flushes whenever either of its sides is in reset, and the
reset of each side is carried to the other through a reset synchronizer.
Configuration is sent again in full whenever a receiving domain leaves
reset, because a toggle handshake loses its parity when one side resets
alone. A snapshot pending when its source domain enters reset ends at once
with a defined value. After a lane reset or a clock loss, the core holds the
lane OOF and its read side flushed until the lane has shown in-frame low and
then a fresh in-frame, which also covers a reset released while the lane
clock is stopped.

9 Floorplan
===========

The floorplan follows the data flow from the lanes at the bottom edge to
the pointer processor at the top edge. The sizes below are those built, on
the 0.432 x 2.16 um grid that both levels use. The grid is a common multiple
of the site width and the M3 and M5 track pitch across, and of the row
height and the M4 track pitch upward, so a partition's pins and straps land
on the top's tracks. The first estimate, from 20,000 cells per partition,
gave a partition of 46 x 96 um and a die of 450 x 132 um.

9.1 Regions
-----------

The table gives the regions of both levels. Heights are counted from the
bottom edge of each level.

.. table:: Floorplan regions

   ================  ==========================  ==========================================================
   Region            Size                        Contents
   ================  ==========================  ==========================================================
   Partition         40.608 x 79.92 um           two lane halves and the core strip, core margins of
                                                 0.648 um at the sides and 1.08 um at the bottom and top
   Lane half         19.656 um wide, 1.08 to     lane 0 on the left and lane 1 on the right, each from its
                     66.15 um high               pins upward with its input register, aligner, framer and
                                                 elastic buffer
   Core strip        39.312 um wide, 66.15 to    the core side of both lanes along the partition's top
                     78.84 um high               edge
   Channel           10.368 um wide, 7 of them   core clock branches, power straps, repeaters
   Side margin       11.664 um wide, 2 of them   the AHB block on the left, repeaters on the right
   Top strip         420.768 um wide, 81.0 to    one SRAM upright above each partition, the deskew writer
                     118.8 um high               and column slice west of its pins, hold buffers for the
                                                 SRAM inputs, serializer merge and output registers at the
                                                 centre, AHB block at the left end
   Die               420.768 x 119.88 um         eight partitions, seven channels, the strip and margins
   ================  ==========================  ==========================================================

The partition's core strip takes its share of the cell area in whole rows,
and at least 20 rows. The partition was placed at 58.4% after global
placement and at 60.9% with repair and port buffers (make
bfrm_lane_pair-detail-place at commit 20a2573).

Each SRAM is placed in R0 with its M4 pins facing west, centred above its
own partition and 5.4 um above it, with a keep-out of 2.16 um on every
side. It stands upright because its pins are on M4, which runs
horizontally, and its 28 um height sets the strip's height. Its pins face
the deskew writer and column slice of its lane pair.

9.2 Derivation of the sizes
---------------------------

The partition's core of 39.312 x 77.76 um (3,057 um\ :sup:`2`) is sized for
58% with the cells of the synthesis at ``EB_DEPTH`` 32, its scan flops and
its taps, and it is about twice as tall as wide. The top is derived from
the partition. The table gives the sums.

.. table:: Derivation of the top's sizes

   ===================  ================================================================  =============
   Size                 Sum                                                               Result
   ===================  ================================================================  =============
   Partition pitch      40.608 + 10 um, rounded up to the 0.432 um grid                   50.976 um
   Channel              50.976 - 40.608 um                                                10.368 um
   Row of partitions    7 x 50.976 + 40.608 um                                            397.44 um
   Die width            397.44 + 2 x 4 um, rounded up to whole 30 um band periods         420 um
   Side margin          (420 - 397.44) / 2 um, rounded up to the 0.432 um grid            11.664 um
   Die width as built   397.44 + 2 x 11.664 um                                            420.768 um
   Die height           1.08 + 79.92 + 5.4 + 28.0 + 4.4 + 1.08 um                         119.88 um
   Routed die height    119.88 + 4.32 um of rows under the partitions                     124.2 um
   ===================  ================================================================  =============

The channels stay within the limit of 12 um. The side margins are at least
4 um to hold the pins and the edge of the grid, and the die is widened to
whole band periods so that the bands take exactly a third of the M7 tracks
(section 9.3). In the height, 1.08 um is the core margin at the bottom and
top, 5.4 um the gap under the SRAMs and 4.4 um the gap above them. Both
gaps are a setting of 4.32 um, rounded up to the 2.16 um grid below the
SRAMs and to the row height above them. The routed top (commit 5a731f9)
adds 4.32 um of rows under the partitions, where the lane ports' buffers
are placed, so its die is 420.768 x 124.2 um.

The gap under the SRAMs was raised from 3.24 um to 5.4 um. The words of
each pair's right lane run west under its SRAM to the writer, and with the
smaller gap the top's global-route estimate overflowed 1,607 times below
SRAM 0.

Each partition's bottom edge carries 68 lane pins and its top edge 115
core-side pins, an average pitch of 0.60 and 0.35 um.

9.3 Routing layers and M7 bands
-------------------------------

Partitions are routed on M1 to M5 with their supply pins on M5. The top is
routed on M1 to M7. A third of the M7 tracks is kept for the chip's
transmit-side buses as vertical bands 10 um wide on a 30 um pitch, placed
symmetrically about the centre of the die and held by M7 obstructions. The
die holds 14 bands, 140 um or 33.3% of its width. Bands rather than every
third track leave room for M7 straps wider than the minimum width and give
the chip whole corridors. The M7 band check confirms that no top wire or
strap enters a band.

9.4 Power grid and IR drop
--------------------------

The partition's grid has rails on M1 and M2 and straps of 0.12 um on M5 at
a 5.4 um pitch over its full height, which are also its supply pins. The
top's grid has rails on M1 and M2 and straps on three layers:

* M5 straps of 0.12 um at a 5.4 um pitch in the strip.
* M6 straps of 0.288 um at a 5.4 um pitch across the whole die, which land
  on the partitions' M5 pins and on M5 straps over each SRAM's M4 rails.
* M7 straps of 0.544 um in the 20 um between bands, two pairs in every band
  period, each pair 5 um clear of a band edge. They are the block's supply
  pins.

The M6 to M7 vias are cut at a 0.078 um pitch, because closer V6 cuts break
the deck's spacing rule. A partition's drop adds to the top's, because
its grid hangs from the top's M6, so the static budget of 3% per rail is
split between the levels as follows.

.. table:: IR drop budget per rail

   ===========  ==========  ====================  ====================================
   Level        Share       At 0.7 V nominal      Reason
   ===========  ==========  ====================  ====================================
   Partition    1%          7 mV                  its M5 grid is short and is fed at
                                                  pins over its whole area
   Top          2%          14 mV                 carries all eight partitions, the
                                                  SRAMs at 3 mW each and its own cells
                                                  from the supply pins
   ===========  ==========  ====================  ====================================

9.5 Pins
--------

The partition's signal pins are on M3 at its bottom and top edges, and its
side edges carry none. Each lane's pins take the bottom edge under its own
half. On the top edge, the ``lw_`` pins of lane 0 take the left 40%, those
of lane 1 the right 40%, and ``core_clk``, ``core_rst_n``, ``sts_``,
``cfg_`` and scan take the middle. M5 carries the full-height supply straps
and pins.

The top's pins are placed by edge as follows:

* Bottom edge, on M3. Each lane port lies exactly under the partition pin
  that its net reaches, so the connection is one straight wire.
* Top edge, on M5. ``core_clk`` is at the centre with the ``pp_`` pins
  beside it and the ``dfct_`` pins outside those.
* Left edge, on M4. The scan pins come first from the top, at the strip's
  height, and the AHB pins follow down the side margin beside the AHB
  block.

10 Clock structure
==================

``core_clk`` enters at the centre of the top edge. From release 1.5 the
register tree is built over the top's registers and the partitions'
``core_clk`` pins with its own skew bounded at 20 ps, in ``BUFx4f`` and
``BUFx6f`` under a ``BUFx12f`` root, so that each partition's registers,
counted with the clock latency of its Liberty view, come to the mean
arrival at the top's registers. A partition's own core tree is short
because its core side lies along its top edge. A clock buffer on a
partition's ``core_clk`` pin is added only while it keeps the partition
within 5 ps after that mean, and release 1.5 has none. Each SRAM's clock
pins hang on a branch of their own: a tap buffer beside the driver of a
net high in the register tree, delay buffers and a branch buffer beside
the SRAM, which clock the SRAM 50 ps ahead of the top's mean at SS on the
global routes, about 45 ps after routing (section 15.5). This scheduled
offset covers part of the SRAM's hold at FF (section 11.4), and the skew
limit counts it. Releases 1.2 to 1.4 tapped the SRAM branches straight
onto the tree, with up to four buffers on each partition's pin.
Each ``lane_clk_k`` enters under its lane and drives a tree inside its half
of the partition. ``hclk`` drives only the AHB block. The table gives the
targets.

.. table:: Clock targets

   ===============================  =========================  ======================================
   Clock                            Insertion delay            Skew
   ===============================  =========================  ======================================
   ``core_clk``                     at most 595 ps from the    at most 100 ps over every core sink of
                                    port                       partitions, top and SRAMs
   ``core_clk`` at port registers                              within 5% of the period (40 ps) of the
                                                               mean arrival
   ``lane_clk_k``                   at most 350 ps from the    at most 80 ps
                                    partition pin, aimed at
                                    300 ps (section 11.5)
   ``hclk``                         not bounded                balanced within the AHB block
   ===============================  =========================  ======================================

Because the top's taps rest on the partition's Liberty view, the top's skew
figures before the flat check are estimates. Project scripts measure
insertion delay and skew from flat timing at SS and FF, because the
sign-off figures cover one level's registers at a time.

11 Budgets
==========

Each budget below is taken at SS, 0.63 V, 100 C, with the uncertainties and
derates of section 6.1, unless it says otherwise. Flip-flop figures are the
slow-corner Liberty values for a scan flop into a light load. Port budgets
count from the mean clock arrival at the port registers, so insertion delay
does not enter them.

11.1 SRAM read path (estimate)
------------------------------

The 512 read bits must land in the column register in one cycle. The table
gives the sum, which rests on the SRAM's typical view and is an estimate.

.. table:: SRAM read path

   ==========================================  ==========
   Term                                        ps
   ==========================================  ==========
   Core period                                 803.8
   Setup uncertainty                           -24.1
   SRAM access, 218 ps with 10% derate         -239.8
   Slice register setup                        -30.0
   **Left for clock skew and the local wire**  **509.9**
   ==========================================  ==========

Each slice stands beside its SRAM's pins, so the wire is short. The SRAM
is clocked about 45 ps ahead of the slice registers (section 10), which
adds that time to the read path.

11.2 Serializer merge
---------------------

The merge crosses at most 220 um of M6 from the farthest slice pair to the
centre in one registered stage. With the kit's M6 figures (11.9 ohm and
0.176 fF per um) the wire is 2.6 kohm and 39 fF, about 50 ps by Elmore,
and about 130 ps with a strong driver and the receiving register's load.
The stage has 803.8 less 24.1 of uncertainty, 168 of derated clock-to-output
and 30 of setup, so about 450 ps is left for the merge gates and skew after
the wire.

11.3 Output registers
---------------------

The ``pp_`` and ``dfct_`` registers drive their pins directly. The table
gives the time left for the output buffer and the wire.

.. table:: Output register budget

   =============================================  ==============  ==============
   Term                                           ``pp_`` (ps)    ``dfct_`` (ps)
   =============================================  ==============  ==============
   Core period                                    803.8           803.8
   Output delay                                   -360.0          -400.0
   Setup uncertainty                              -24.1           -24.1
   Port register up to 40 ps after the mean       -40.0           -40.0
   Clock-to-output, 90 to 160 ps with 5% derate   -94.5 to -168   -94.5 to -168
   **Left for the buffer and wire**               **212 to 285**  **172 to 245**
   =============================================  ==============  ==============

The output registers are therefore placed at the top edge beside their pins,
on clock taps balanced to the mean as section 10 requires.

11.4 SRAM hold (estimate)
-------------------------

At FF the SRAM's 50 ps hold becomes 55 ps with its 10% derate, and 63 ps
with the hold uncertainty. A launching flop and a short wire at FF give
less than that. Each macro has 142 input pins (64 data, 64 mask, two
addresses of 6 bits and two enables), 1,136 in all. With the SRAM clocked
on the registers' own branches, each input needed about two hold cells
(1,951 at release 1.1). The scheduled offset of section 10 clocks the SRAM
ahead of the registers that drive it, about 28 ps at FF, which covers
close to half of the 63 ps, and release 1.2 needs 165 hold cells there.
Release 1.3, whose hold repair may use the kit's hold cells (section
15.3.8), needs 114. Release 1.5 clocks the SRAMs about 25 ps ahead at FF
and needs 539 (section 15.5.3). The figures rest on the SRAM's typical
view and are estimates.

11.5 Lane input hold
--------------------

The earliest lane data arrives 400 ps after the lane clock's edge at the
pin (the Bathindar-FRM interface, section 3.1). The table gives the hold
margin at the input register at SS, with the capture clock taken late.

.. table:: Lane input hold at SS

   ===========================================  ===============  ===============
   Term                                         350 ps tree      300 ps tree
   ===========================================  ===============  ===============
   Earliest data at the pin                     400.0            400.0
   Capture clock insertion with 5% derate       -367.5           -315.0
   Hold uncertainty                             -8.0             -8.0
   **Before the flop's hold and input wire**    **24.5**         **77.0**
   ===========================================  ===============  ===============

The flop's own hold requirement leaves about 6 ps at 350 ps of insertion,
so the lane trees aim at 300 ps, which leaves about 58 ps.

11.6 AHB paths
--------------

An AHB input has 2,000 less 1,000 of input delay and 60 of uncertainty,
940 ps to its first register. Read data has 2,000 less 900 of output delay
and 60 of uncertainty, 1,040 ps from the clock edge to the pin. Both are
easy, and the AHB block sits at the left end of the strip beside its pins.

11.7 Synthesis target
---------------------

Synthesis targets a placed slow-corner slack within 5% of each period, with
scan flops, clock gates, derates and uncertainty included, before the
floorplan is frozen. SLVT cells are at most 25% of all cells.

11.8 Placed timing
------------------

Both levels have been timed after placement at SS, with ideal clocks, the
derates and uncertainties of section 6.1, and scan flops and clock gates in
place. The table gives the worst slack of each clock.

.. table:: Placed timing at SS

   ============  ==================  ==============  ================================================
   Level         Clock               Setup WNS       Run
   ============  ==================  ==============  ================================================
   Partition     ``core_clk``        +95.5 ps        make bfrm_lane_pair-timing at commit 20a2573
   Partition     ``lane_clk_k``      about +7 ns     make bfrm_lane_pair-timing at commit 20a2573
   Top           ``core_clk``        +61.0 ps        make bfrm_top-timing at commit 69a6991
   Top           ``hclk``            +392.3 ps       make bfrm_top-timing at commit 69a6991
   ============  ==================  ==============  ================================================

At FF before the clock tree, the top's hold slack is -15.4 ps on 570
endpoints, most of them SRAM inputs (make bfrm_top-timing at commit
69a6991). The hold repair of the clock tree stage takes them, as
section 11.4 expects.

12 Partition port budgets
=========================

12.1 Method
-----------

Every ``core_clk`` path that crosses the partition's top edge runs from a
register in one level to a register in the other within one core cycle,
803.8 ps less 24.1 ps of uncertainty and the capture setup. Both levels
count from the mean clock arrival at their port registers, and every port
register is clocked within 40 ps of that mean. The cycle is split between
the two levels in proportion to the cell delay and wire each level holds on
the path. The partition's registers stand at its top edge beside the pins,
so it keeps its clock-to-output and a short wire, and the top takes the
rest for the wire to the deskew writer, status logic or configuration
register above. The lane ports pass straight down through the top's bottom
margin to the partition, so they keep the block's lane input window less
that short wire. Scan ports share the 4.0 ns of mode ``shift`` in the same
way.

12.2 Budgets
------------

Every ``core_clk`` budget counts from the mean clock arrival. The core
period of 803.76 ps less 24.12 ps of setup uncertainty leaves 779.6 ps
across the boundary, which is split between the top's budget outside the
partition and the partition's share inside. The table gives the
``core_clk`` budgets in mode ``func``.

.. table:: Partition core port budgets in mode func

   ===============  =====  =======  =======  ==============================================  ==========================================
   Ports            Dir    Top      Inside   Top's budget covers                             Partition's share covers
                           (ps)     (ps)
   ===============  =====  =======  =======  ==============================================  ==========================================
   ``lw_``          out    350      430      wire and buffer (40 ps), setup (30 ps), skew    read register's clock-to-output (up to
                                             between the levels (up to 100 ps)               160 ps at SS) and the pin buffer
   ``cfg_``         in     350      430      clock-to-output (160 ps), wire (40 ps), skew    wire and fan-out to the capturing
                                             (100 ps)                                        registers
   ``sts_``         out    450      330      repeated wire up to 230 um (150 ps), logic      status register's clock-to-output and
                                             (50 ps), setup (30 ps), skew (100 ps)           wire
   ``core_rst_n``   in     450      330      clock-to-output (160 ps), buffered tree         wire and fan-out to the capturing
                                             (200 ps), skew (100 ps)                         registers
   ===============  =====  =======  =======  ==============================================  ==========================================

The ``lw_`` and ``cfg_`` budgets are the smallest, because the deskew
writer stands just above the partition beside its SRAM. The ``sts_``
outputs run to the defect registers at the centre of the strip. The
``core_rst_n`` input comes from the top's reset synchronizer, which reaches
all eight partitions in one cycle. It also crosses into the lane-side reset
synchronizers under a bound of 600 ps (section 7.1), of which 150 ps is the
partition's share.

The lane data ports keep the block's window of 0.4 to 5.4 ns against the
lane clock at the pin, as at the top. The scan ports are idle in mode
``func`` and are kept timed at 400 ps, a value that every chain clock
meets. In mode ``shift`` every partition port has 4.0 ns against the mean
arrival of its chain's clock. The ``hclk`` to ``core_clk`` crossings of the
top are bounded at 800 ps, one core period rounded down.

12.3 Top budgets behind the partition views
-------------------------------------------

The top is signed off with each partition as its timing view, which shows
the partition's clock pins but none of its registers. The mean arrival that
the top's port budgets count from then leaves out the partitions' core
registers, which sat about 14 ps (SS) and 8.5 ps (FF) below the top's own
until release 1.1 and sit 3.8 ps (SS) and 4.0 ps (FF) above it from release
1.2 on (section 10), and every lane register, which the lane trees reach 70.2 ps (FF) to
118.2 ps (SS) after the top's pin. The view's reset arc at ``core_rst_n``
also has the lane tree's insertion (up to 124.7 ps at SS) taken off, while
the bound on that crossing ignores clock latency. The top's constraints
therefore hold the budgets behind the views as the table gives, and the
joined netlists, where every register is seen, keep the budgets as written
above.

.. table:: Top budgets behind the partition views

   ======================================  ===========================  ====================================
   Budget                                  Behind the views             Reason
   ======================================  ===========================  ====================================
   ``core_clk`` output setup, input hold   15 ps less                   the top's own mean lies up to 14 ps
                                                                        late
   ``core_clk`` input setup, output hold   5 ps less                    the top's own mean lies about 2 ps
                                                                        early
   Lane ports in mode ``shift``            from 60 ps (input hold) and  the lane registers' arrival, 70.2 to
                                           300 ps (input setup, output  118.2 ps, and the sign-off command's
                                           hold) after the lane pin     measure of up to 223.5 ps
   Core reset into the lane clocks         470 ps in place of 600 ps    the lane tree's 124.7 ps of insertion
                                                                        that the view's arc takes off
   ======================================  ===========================  ====================================

In a session of one corner every budget counts from the mean arrival as a
number on the ideal clock edge, not from the register nearest the mean,
because such a register shares clock buffers with the port registers and
would earn them reconvergence credit that the chip's register never gets.
Before the clock trees exist the lane registers count at the pin.

13 Test
=======

Every register is a scan flop (``SDFH*``, which has only a QN output),
except the first stage of each synchronizer and both flops of each reset
synchronizer. Those stay plain, so no chain starts or ends on a
synchronizer's first stage. In each partition 34 synchronizer first stages
and 16 reset-synchronizer flops stay out of the chains, and from release
1.3 so do the spare flops of section 15.3, with ``SE`` tied low. Chains
never cross a clock domain. The table gives the chains as stitched.

.. table:: Scan chains

   ===========  ==========  ===================================================  ==================
   Level        Chain       Flops                                                Clock
   ===========  ==========  ===================================================  ==================
   Partition    0           1,306 of lane 0                                      ``lane_clk_0``
   Partition    1           1,306 of lane 1                                      ``lane_clk_1``
   Partition    2           236 of the core side                                 ``core_clk``
   Top          0 to 15     lane ``k`` through its partition's lane chain        ``lane_clk_k``
   Top          16          core chains of partitions 0 to 3                     ``core_clk``
   Top          17          core chains of partitions 4 to 7                     ``core_clk``
   Top          18          the top's own core flops                             ``core_clk``
   Top          19          the top's ``hclk`` flops                             ``hclk``
   ===========  ==========  ===================================================  ==================

Scan ports stand in the RTL of both levels, tied low until the layout
stitches the chains. The layout adds an AND with ``scan_en`` after every
scan output at both levels once the chains are stitched, so every scan
output is held low and constant whenever the chains do not shift, in mode
``func`` among others. In mode ``shift`` ``scan_mode`` bypasses every reset
synchronizer, so the reset ports control the resets directly. ``scan_en``
drives the test enable (``SE``) of every clock gate, so every column slice
and other gated register shifts.
Clock gates are ``ICGx*`` cells behind the wrapper ``bfrm_clk_gate``.

14 Verification
===============

14.1 Testbench runs
-------------------

The top-level testbench checks both levels, with the partition simulated
in place as the eight lane pairs of the top. It sends frames of its own on
all 16 lanes and, while ``pp_valid`` is high, compares every word,
``pp_sof`` and ``pp_j0`` with them. Monitors judge the defect outputs in
every cycle. A run is selected by the plusarg ``+test=NAME``, and
together the runs must take less than 40 s of simulator time. The table
gives what each run adds to the output comparison.

.. table:: Testbench runs

   ==========  ============================================  ============================================
   Run         Stimulus                                      Checks beyond the output comparison
   ==========  ============================================  ============================================
   workload    Every lane at its own bit offset, clock       B1 count, status registers, 32 bits per core
               phase and frequency, row length 40            cycle
   inservice   Row length 1,080 from reset, two line errors  B1 count of 2, status registers
   skew        1,280 UI of skew with lanes 7 and 3 reset     Lock with no deskew alarm, then the alarm
               during acquisition, then 1,600 UI             with the line held down
   rowlen      37 words of skew, row lengths 40 and 41,      No lane in frame before two good patterns
               every lane reset, the pattern of one frame
               spoilt on every lane
   los_lof     All-zeros runs at LOS_WORDS 12 and 0, four    LOS raised and cleared, lanes out of frame
               errored patterns, LOF_TIME 2,000              at the fourth error, LOF set and cleared
                                                             after 2,000 cycles
   clock_stop  Every lane clock stopped for 300 ns, lane 9   Clock loss timing, lanes out of frame until
               reset while its clock is stopped              they reframe
   b1_bypass   Line and B1 errors, B1_CLEAR, DESCR_BYPASS,   B1 count, data as received in bypass, the
               three CTRL writes in one round                last CTRL write in effect
   reset_lane  Lane 11 reset with inverted data while in     No word taken in reset is delivered, frame
               reset                                         found in the first judged window
   reset_core  Three core resets, with accesses in reset     Reset values, WR_IN_RESET, no lane in frame
               and across the fall of CORE_IN_RESET. The     within 16 lane words of the release, no lock
               third is released 27 lane words before a      on the frame whose marks left the other
               frame, and lane 4 then runs at half rate      buffers before lane 4's had refilled
               while the buffers refill.
   reset_ahb   hresetn during a write, first transfer after  Reset values, line dropped when ROW_LEN
               hresetn, ERROR responses, then hresetn with   returns to 1,080, every LANE_OOF read after
               lane 2 reset inside it                        the second hresetn shows lane 2 out of frame
   wander      1,280 UI of skew, ROW_LEN 39, two words of    No drop while the buffers absorb the wander,
               wander either way, then 10 words early and    lock after lane 15 reframes alone
               14 late on every lane
   slip        Lanes 1, 0 and 14 run 10% fast and lanes 0,   Flush from 11 to 13 words early or from 15
               1 and 13 10% slow until their buffers flush,  to 17 words late, dfct_lof one cycle behind
               LOF_TIME 0                                    line OOF
   ==========  ============================================  ============================================

Three runs of the same bench check the rules mended in release 1.7
(section 15.6). They are a further bench of sign-off's coverage and
mutants, since the bench check takes twelve runs, and ``make port-rules``
runs them.

.. table:: Runs of the rules mended at the ports

   =============  ============================================  ============================================
   Run            Stimulus                                      Checks beyond the output comparison
   =============  ============================================  ============================================
   lof_lowered    LOF_TIME 100,000 lowered to 1,112 during      ``dfct_lof`` within 40 ``hclk`` cycles of
                  line OOF and to 203 in frame, then 1,500      each lowering, and exactly ``LOF_TIME``
                  kept, raised to 2,500 and lowered to 2,000    cycles after line OOF changes otherwise
                  above the count
   rowlen_change  ROW_LEN 80 written with every lane in         Word 0 of every delivered frame is A1, and
                  frame, and 40 again 400 lane words later      the line is back within 6 lane frames
   loc_los        Lane 5 all zeros, its clock stopped for 150,  ``dfct_los[5]`` high through each stop until
                  1,000 and 2,900 core cycles during LOS        two good patterns, then cleared
   =============  ============================================  ============================================

The plusarg ``+seed=N`` draws the lanes' bit delays and clock phases, and
is 1 unless a run names it. Run skew uses seed 3, with which a refill
ended while some lanes' marks were passing (design review TB-2).

Clock loss must rise no sooner than 67 core cycles after the last lane
clock edge and no later than 90. The 67 are the 64 quiet cycles of the
Bathindar-FRM interface, section 5.3, and three cycles for the two-flop
synchronizer and the output register.

14.2 Mutants not caught
-----------------------

The table gives the mutants of the sign-off command's draw that no run
catches, by their numbers in the draw of release 1.2, with the reason that
no check at the top's ports can tell them from the design in a short run.
Three mutants of that draw land on the write positions' clock gates of
section 2.3, and every run catches them. None lands on the B1 count mode of
section 15.1, whose cases the B1 counter's unit bench covers.

.. table:: Mutants that no run catches

   =========  =======  ==============================  ==================================================
   Level      Mutant   Change                          Why no run sees it
   =========  =======  ==============================  ==================================================
   Top        9        Status capture taken while the  The snapshot follows the core until the request
                       acknowledge is high             falls, so a read shows a newer state, never an
                                                       older one. Only a snapshot torn while hclk copies
                                                       it would be wrong, and zero-delay simulation
                                                       cannot show that.
   Top        103      Write enable of lane 12's       The read side flushes at a fill of 28, before the
                       elastic buffer stuck at 1       lane's copy of the read pointer can show a full
                                                       buffer. Entries written in reset are written again
                                                       before the read side reaches them.
   Top        106      Lane 15's flush request held    lw_flush stays high while the lane reset or clock
                       for the whole hold              loss lasts. The lane is out of frame in that time,
                                                       and the hunting deskew ignores flushes.
   Partition  19       Reset value of lane 1's         It shapes only words aligned before the first find
                       shifter 8, not 0                loads the shifter. These carry in-frame low, and
                                                       the core holds the lane flushed until it is in
                                                       frame.
   Partition  97       Full term of lane 1's write     As for mutant 103 of the top, no buffer is full
                       enable stuck at 1               while its read side runs.
   Partition  99, 102  Lane 0's configuration capture  The lane takes the core's holding register in
                       inverted                        every cycle but one. The register changes only
                                                       between rounds, so a value takes effect a few lane
                                                       cycles sooner, which the interface allows.
   Partition  108      First stage of lane 0's clock   The toggle is watched only for edges, and the
                       toggle synchronizer inverted    inverted copy has the same edges.
   =========  =======  ==============================  ==================================================

On release 1.4's changed RTL (section 15.4) the top's draw keeps these
numbers. The LOF_SEEN cases behind run los_lof catch mutant 9, since a
capture taken while the acknowledge is high empties ``lof_pend`` in cycles
that no snapshot reaches ``hclk`` from, and a short LOF is then lost.
Mutants 103 and 106 remain, and the sign-off command proves control mutant
96 (the status request stuck at 0 in its launch term) equivalent.

On release 1.7's RTL (section 15.6) the top's draw keeps 103 and 106 as
survivors of the same kinds on both tops, and the partition's survivors
are 19, 96, 98, 102 and 109, the same kinds as 19, 97, 99, 102 and 108
above. The new control mutant 92 of both tops, one lane's frame-change
mark stuck at 0, is caught by run ``rowlen_change``, which the release
bars do not count, since they take the twelve runs of the design
description alone. With those, 17 of 20 control mutants are caught on each
top.

15 Changes after release 1.0
============================

Release 1.0 is the layout signed off at its release commit. Release 1.1
made the change of section 15.1 as an engineering change order on the
routed top of release 1.0, so that every placed cell stayed where it was,
with the change beside release 1.0's RTL, testbench and constraints as
patches. Release 1.2 takes that change into the RTL, testbench and
constraints and lays the top out again from RTL with the recovery of
section 15.2. The partition is release 1.0's up to release 1.2. Release
1.3 lays out both levels again from the same RTL with the spare cells of
section 15.3, so its partition is new. A later change of requirement
starts again as an ECO on the routed top of the latest release, and from
release 1.3 it can be made in metal and vias alone with those spares.
Release 1.4 is the first such change (section 15.4): release 1.3's base
layers with metal and via layers changed. Release 1.5 takes that change
into the RTL and lays the top out again from RTL with a new core clock
tree (section 15.5), keeping release 1.4's abstract. Release 1.7 mends
three rules at the ports in the RTL of both levels (section 15.6) and lays
the partition and both tops out again. The table lists the changes.

.. table:: Changes after release 1.0

   ======  ==============================  ================================================
   Change  Title                           Levels
   ======  ==============================  ================================================
   15.1    Errored-block counting of B1    top only; an ECO in release 1.1, in the RTL
                                           from release 1.2
   15.2    Area and power recovery         top only, laid out again from RTL in release
                                           1.2
   15.3    Spare cells                     both levels, laid out again from RTL in release
                                           1.3; no change of function
   15.4    Latched loss of frame           top only; an ECO in metal and vias on release
                                           1.3's spares in release 1.4, in the RTL from
                                           release 1.5
   15.5    Core clock tree of release 1.5  top only, laid out again from RTL with release
                                           1.4's abstract in release 1.5
   15.6    Rules mended at the ports       both levels and both tops, laid out again from
                                           RTL in release 1.7 with their abstracts
   ======  ==============================  ================================================

15.1 Errored-block counting of B1
---------------------------------

SONET section monitoring counts B1 bit errors, up to 8 a frame, which is
what ``B1_ERRORS`` counts in release 1.0. SDH monitoring of the regenerator
section counts errored blocks instead, where a block is an STM-N frame and
B1 its error detection code, so a frame with one or more differing bits
counts once (ITU-T G.829, Error performance events for SDH multiplex and
regenerator sections). One device serves both, so ``CTRL`` gains the field
``B1_BLOCK`` at bit 1, reset to 0, which selects the count. With
``B1_BLOCK`` at 0 the block behaves exactly as release 1.0.
``B1_ERRORS`` keeps its width, its saturation at 0xFFFFFF and
``B1_CLEAR``. The Bathindar-FRM interface, sections 4.1, 4.3 and 5.5, gives
the register, the outcomes of requests that meet and when a change of mode
takes effect.

The bit travels as the other fields of ``CTRL`` do. The register file
holds it in ``hclk``, the configuration handshake copies it into the
holding register and captures it in the core, and the B1 counter reads it
when it forms each comparison's count. The capture register is timed by
the same crossing bound as every other capture register of the handshake
(section 7.1). This adds three flip-flops, one in each of these stages,
and a few gates to the read multiplexer and the count, all in the top. The
partitions do not change.

The change is placed into the routed top of release 1.0 by a scripted ECO.
The new flip-flops are scan flip-flops stitched into a chain of their own
shift clock beside their neighbours, and take their clock from a leaf of
the existing tree. Only the changed nets are routed again, and timing is
repaired on the touched nets alone. The ECO's own bounds are in its
sign-off configuration: no cell of release 1.0 moved or removed, at most 40
cells added (the 20 of the change list and as many again for repair) and at
most 100 nets routed again.

The ECO added the 20 cells of the change list and 9 repair buffers on the
mode nets, which run up to 150 um from the capture register to the B1
count, and routed 77 nets again. It moved, removed or resized no cell of
release 1.0, and the worst slacks of the top are those of release 1.0
(Run record: ECO of errored-block counting of B1). Release 1.1 is this
layout with the partition of release 1.0.

From release 1.2 the change is part of the RTL, the testbench and the
constraints, and the top is laid out with it from synthesis on.

15.2 Area and power recovery
----------------------------

Release 1.1's top placed 15,841 cells after 8,251 from synthesis, in
2,261.6 um2 of cells, and its own cells drew 6.931 mW at the sustained
workload. Release 1.2 does the same function with the same limits, and
recovers area and power by the changes below. Each rests on a finding of
the analysis of release 1.1's routed top (Run record: power, clock tree
and inserted cells of release 1.1's top).

- The write positions of each deskew lane run on a clock gate of their
  own (section 2.3), which takes 384 registers off the free-running core
  clock.
- The SRAMs are clocked ahead of the top's registers and the partitions
  at the top's mean (section 10), which removes most of the SRAM input and
  lane word hold cells.
- Nets longer than 50 um are routed on M4 to M7, and repair spaces their
  repeaters by the wire figures of M4 and M5.
- Global routing keeps the placement's slew and load repair and adds
  none of its own. Hold is repaired once, on the global routes.
- Scan flops that repair sized to x2 go back to x1 where every path
  through them keeps 20 ps of setup, and x3 and x4 scan flops are not used.

The table gives the recovery's goals, which the top's sign-off judges,
against both releases (Run record: area and power recovery of the top).

.. table:: Recovery goals of release 1.2

   ====================================  ===========  ===========  ==========
   Figure                                Release 1.1  Release 1.2  Goal
   ====================================  ===========  ===========  ==========
   Cell area of the top (um2)            2,261.6      1,893.0      1,950
   Placed cells of the top               15,841       11,779       12,500
   Power of the top's own cells (mW)     6.931        5.927        6.238
   ====================================  ===========  ===========  ==========

The power of the top's own cells is ``power_mw`` less ``macro_power_mw``,
with the SRAMs and partitions taken as in release 1.1. The testbench, the
interface and the partition are unchanged.

15.3 Spare cells
----------------

Up to release 1.2 neither level holds a spare cell, so any change of
function means a new layout from RTL and a full mask set. From release 1.3
both levels carry islands of unused gates and scan flops beside the logic
that a later change is most likely to touch. Such a change is then made by
reconnecting spares in metal and via layers, and the cells, their places
and the fill stay as they are. The function does not change: the RTL, the
testbench and the interface are those of release 1.2.

15.3.1 Islands
~~~~~~~~~~~~~~

The logic most likely to change is the logic that carries configuration,
status and frame decisions, as the one change so far did (section 15.1
touched the register file, the configuration handshake and the B1
counter). Data storage and the per-lane data path are regular and wide: a
change there touches all 16 lanes or a whole memory and is not a metal
fix. Each island serves a cluster of registers of the units below, found
by their instance names, and takes the clock of those registers. A unit
whose registers lie in two places gets an island in each, so the B1
counter and the deskew control have two islands each. The exact name
patterns are in each level's island table (``flow/<level>/spare_islands.tsv``).

.. table:: Spare islands of the top

   ===============  ==============================  ============  =====================================
   Island           Registers served                Clock         Reason
   ===============  ==============================  ============  =====================================
   ``host``         ``u_host_if.u_regfile``,        ``hclk``      register fields and decode, changed
                    ``u_host_if.u_ahb_slave``                     in section 15.1
   ``cfg_hclk``     ``u_host_if.u_cfg_hclk``,       ``hclk``      holding registers of the handshake,
                    ``u_host_if.u_sts_hclk``                      changed in section 15.1
   ``cfg_core``     ``u_host_if.u_cfg_core``,       ``core_clk``  capture side of the handshake and
                    ``u_host_if.u_sts_core``                      the status snapshot
   ``lof``          ``u_lof``, ``dfct_line_oof``,   ``core_clk``  line OOF, the LOF timer and its
                    ``cfg_lof_time``                              setting
   ``b1_count``     B1 count and sum                ``core_clk``  B1 count, changed in section 15.1
   ``b1_parity``    B1 parity, fold and             ``core_clk``  BIP-8 and the comparison
                    difference
   ``frame_pos``    ``u_frame_pos``                 ``core_clk``  frame position and its J0,
                                                                  scrambler and B1 marks
   ``output``       ``u_serializer``,               ``core_clk``  serializer merge, descrambler and
                    ``u_descrambler``                             the ``pp_`` output registers
   ``dsk_alarm``    deskew count, alarm and state   ``core_clk``  deskew acquisition and alarm
   ``deskew``       deskew row length, frame end,   ``core_clk``  deskew settings and read position
                    refill and ``u_dsk_reader``
   ===============  ==============================  ============  =====================================

.. table:: Spare islands of the partition

   ================  =================================  ================  ===============================
   Island            Registers served                   Clock             Reason
   ================  =================================  ================  ===============================
   ``aligner_k``     ``u_lane_side_k.u_aligner``        ``lane_clk_k``    bit-aligner control and offset
   ``framer_k``      ``u_lane_side_k.u_framer``,        ``lane_clk_k``    framer state, row length and
                     ``u_lane_side_k.u_cfg_receive``                      configuration copy
   ``eb_write_k``    write pointers and read pointer    ``lane_clk_k``    write pointer and flush on the
                     synchronizer of the elastic                          lane side
                     buffer, lane-side resets
   ``eb_read_k``     ``u_lane_core_k``                  ``core_clk``      read pointer, fill, flush,
                                                                          clock loss and status on the
                                                                          core side
   ================  =================================  ================  ===============================

Each partition island is laid out once for each lane (``k`` is 0 and 1),
so the partition holds eight islands. The elastic buffer's entries, the
deskew writers and column slices and the per-lane defect flags of the top
get no island of their own, because a change there would touch every
lane.

15.3.2 Spare set of an island
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every island of a level holds the same 26 cells, chosen from what that
level's synthesized netlist is made of. The build writes each level's
spare plan from its netlist (``scripts/spares/plan_spares.py``), so the
plan follows the netlist that is laid out:

* 4 scan flops ``SDFHx1_ASAP7_75t_R``, the flop that the flow uses in every
  clock domain of both levels. The change of section 15.1 took three flops,
  one in each stage of its path, and 17 gates.
* 5 inverters ``INVx1_ASAP7_75t_R``. The inverter is the most common cell of
  both netlists, and the scan flop has only ``QN``, so a used spare flop
  usually needs one.
* 2 ``NAND2x1`` and 2 ``NOR2x1``, from which any function can be built.
* 1 ``XOR2x2``, for parity, scrambler and Gray code logic.
* One each of the level's eight most common other functions, at the drive
  strength that synthesis used most. In release 1.3 these are ``AO32x1``,
  ``AND2x2``, ``OA22x2``, ``AND4x1``, ``OA331x1``, ``AO33x2``, ``AO21x1``
  and ``OR3x1`` at the top, and ``AO32x1``, ``OA332x1``, ``AND2x2``,
  ``AND5x1``, ``AND4x1``, ``AND3x1``, ``OR2x2`` and ``OA211x2`` in the
  partition.
* A ``BUFx2`` and a hold cell ``HB1xp67``, for the repair that a change may
  need on a long net or a short path.
* 2 tie cells ``TIELOx1_ASAP7_75t_R``, each holding about half of the
  island's 60 or so inputs low. Every spare input, the flops' ``D``, ``SI``
  and ``SE`` among them, is tied low, and every spare output is left open.

All spares are RVT, so the SLVT share can only fall. An island takes about
3.3 um\ :sup:`2` of cells.

15.3.3 Total
~~~~~~~~~~~~

The top holds 10 islands, 260 cells, which is 2.2% of release 1.2's 11,779
placed cells. The partition holds 8 islands, 208 cells, which is 1.7% of
its 11,898. The partition's share is lower because its islands leave out
the elastic buffer's 2,176 entry flops and their load multiplexers, about
half of its cells, which a metal change would not touch. Against the rest
of the partition the spares come to about 3%. At the top the islands leave
out the deskew writers and column slices (2,024 of the 2,788 registers)
for the same reason. The cell area is about 33 um\ :sup:`2` at the top,
inside the 57 um\ :sup:`2` between release 1.2 and the recovery goal of
section 15.2, and 27 um\ :sup:`2` in the partition, 0.9% of its core.

Spares serve a later change and not the function. They are added after
synthesis, so the synthesized sizes of section 1.1 never count them, and
every project report that counts placed cells gives them apart. The
sign-off's placed-cell and cell-area figures, and the recovery goals of
section 15.2, count them.

15.3.4 Placement and distance
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A spare is only useful close to the logic that it joins. A spare put into
an existing net adds two wires, from the net's driver out to the island
and from the spare back to the load, and it sees the slower slew at the
end of the first. At SS, with M2's wire figures of the platform (46 ohm
and 0.185 fF per um), an ``INVx1`` put in this way adds 21, 42 and 82 ps
at 5, 10 and 20 um. The bound is 20 um, Manhattan, from the island's centre
to a served register, where the round trip costs about a tenth of the core
period. Release 1.2's control paths into the served registers mostly have
more slack than that (into the LOF count 140.5 ps, the B1 count 154.0 ps
and the LOF compare 315.9 ps at SS), but not all (into the deskew alarm
count 79.4 ps). A change on such a path takes the island's ``BUFx2`` or
spares nearer the path. Lane-clock islands keep the same bound, though
their period would allow far more.

The islands are created after global placement. Each is put as a compact
block at the served register nearest the median point of its served
registers, found by a query of their names, so it never lands inside a
macro or a keep-out. Legal placement moves the spares to free sites with
the rest of the cells, and from then on they are held in place. The
spare check requires at least half of an island's served registers to lie
within the bound, and reports the share.

15.3.5 Clock and scan
~~~~~~~~~~~~~~~~~~~~~

A spare flop joins its clock in one of two ways. Clocked from the tree
from the start, its clock pin is a sink that the tree builder balances,
and a later change connects only ``D`` and ``QN``, so the insertion delay
and skew after the change are those of the base. With its clock pin tied
low, it draws no clock power, and a later change reaches a leaf of its
clock in metal, which adds one pin and a short wire to that leaf net.

The first costs clock power at every cycle. Release 1.2's sign-off power
run puts an idle scan flop on ``core_clk`` at 1.52 uW and an ``hclk`` flop
at 0.61 uW at TT, and the core tree at about 0.67 uW a sink. The first
layouts with every spare flop on the tree (SP-10) came to 93.30 mW of
``power_mw`` against the goal of 93.07 mW of section 15.2. The top's core
tree there had 23 more leaf buffers than release 1.2's, and each partition
drew 0.036 mW more. So the levels take each way where it costs least:

* The spare flops on the lane clocks hang on the tree from the start. At
  77.76 MHz each costs about a sixteenth of a core-clock flop.
* The spare flops on ``core_clk`` and ``hclk``, at the top and in the
  partition's core islands, have their clock pin tied low. A later change
  connects the pin to the leaf net of the nearest served register, which
  the spare check requires within the bound. At SS a leaf buffer of the
  tree (``BUFx4f``) is slowed by about 1.4 ps for each femtofarad. In
  release 1.3 every such flop lies within 4.4 um of a served register, so
  its pin and wire (about 1.4 fF) move that leaf's registers by about 2 ps,
  and 20 um of M2 (some 4 fF) would move them by about 6 ps. Release 1.3's
  ``core_clk`` skew is 87.4 ps at SS against its limit of 100 ps (section
  10), so one such change fits and several on one leaf may not. The clock
  check is run again on the changed layout.

Spare flops are not in the scan chains, so the chains and their lengths
stay as section 13 gives them. Their ``SE`` is tied low, so they load their
tied ``D`` in every mode. A used spare flop stays out of the chains, which
leaves untested the faults that only it observes, unless the change also
splices it into the chain of its clock beside a nearby flop (``SI`` from
that flop's ``QN``, its own ``QN`` to the next ``SI``, ``SE`` to
``scan_en``). That is a metal change too. It lengthens the chain by one,
and since the chains shift through ``QN`` it inverts every later bit of
that chain, which the test patterns must allow for.

15.3.6 Connecting a spare
~~~~~~~~~~~~~~~~~~~~~~~~~

The spares' pins are on M1, as in every cell of the kit. Tie nets are
routed on M2 and M3 only, inside their island. A change frees an input by
taking it off its tie net and routes its own net to the pin, and it routes
the whole tie net again, since cutting one branch of a routed tree can
leave the pins behind it floating. Outputs are open and are reached by a
new wire. Only metal and via layers change. No cell is added, moved or
resized and the fill stays, which sign-off's ``[frozen]`` table checks
with ``base_layers`` kept. A used spare is renamed to the name of the
register or gate that it becomes in the changed RTL, so that the crossing
constraints and the sign-off's crossing and equivalence checks, which
match registers by name, find it.

The ECO scripts of section 15.1 place new cells on free sites and repair
by buffering, so they are not a metal-only flow. Release 1.4 adds the flow
that maps a change list onto named spares (section 15.4.3). An ECO of the
partition with new views for the top is still not part of the project.

15.3.7 Layout and checks
~~~~~~~~~~~~~~~~~~~~~~~~

The spares are created by a step of the flow after the scan stitch, from
the level's spare plan. A spare is named ``spare_<island>_<function>_<n>``
and a tie net ``spare_<island>_lo<n>``, so a query of ``spare_*`` finds
them all. Repair is kept away from the spare gates, the tie cells and the
tie nets, so that it neither uses, resizes nor removes them. The spare
flops are left free for the tree builder, which cannot clock a cell that
repair may not touch. After legal placement every spare is held in place.

The spare check (``make check-spares``) reads each level's final layout
against its plan and the positions after legal placement. It fails where
a planned spare is missing, moved, of another cell or size, connected to
anything but its island's ties and clock, farther than the bound from the
median point of its served registers, or within the bound of fewer than
half of them. It reports each island's place, cells, ties, distance, the
share of served registers within the bound and the free sites around it.

15.3.8 Top layout with spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partition laid out again with its spares gives the top new views, so
the top is synthesized and repaired against slightly different boundary
timing, and its repairs came out differently (SP-8). Two changes of the
top's flow keep it within the recovery goals of section 15.2:

- Setup repair at placement changes sizes and swaps pins and adds no
  buffers. Under ideal clocks that meets every path, and the tree and
  global routing repairs still buffer where a path needs it.
- Hold repair on the global routes may use the kit's hold cells
  (``HB1xp67`` to ``HB4xp67``), which give several times a buffer's delay
  for their area. Every other repair keeps them barred.

15.4 Latched loss of frame
--------------------------

Software reads ``STATUS`` by polling, so a LOF that begins and ends between
two reads is never seen. ``STICKY`` gains ``LOF_SEEN`` at bit 2, which is
set when ``dfct_lof`` has been high in any core cycle since the bit was
last cleared, a single cycle included. The Bathindar-FRM interface,
sections 4.1, 4.3, 5.6 and 6.1, gives the bit, its timing, the requests
that meet it and what each reset does to it. Nothing else seen at the
ports or registers changes, and no port is added.

The change is the first made on the spares of section 15.3. It is laid
into the routed top of release 1.3 in metal and via layers alone, and
every cell, its place, the fill and the partition stay as release 1.3 has
them. As in section 15.1, the RTL, testbench and constraint changes are
patches beside release 1.3's sources, so that ``make`` rebuilds release
1.3's layout and then lays the change into it. Release 1.4 is that layout.

15.4.1 Crossing
~~~~~~~~~~~~~~~

A copy of ``STATUS`` in ``hclk`` misses a LOF shorter than one status
transfer, so the core holds each LOF until the status handshake of
section 7 has taken it. Three registers carry it, and the table gives
them.

.. table:: Registers of the latched LOF

   ===========================================  ============  ========================================================
   Register                                     Clock         Next value (all reset to 0)
   ===========================================  ============  ========================================================
   ``u_host_if.u_sts_core.lof_pend``            ``core_clk``  ``dfct_lof``, or ``lof_pend`` where the status snapshot
                                                              does not capture in this cycle
   ``u_host_if.u_sts_core.snap_lof_seen``       ``core_clk``  ``lof_pend`` where the snapshot captures, else held
   ``u_host_if.u_regfile.lof_seen``             ``hclk``      ``snap_lof_seen`` in the status copy cycle, or the
                                                              ``hclk`` copy of LOF, or ``lof_seen`` unless a write of
                                                              1 to ``STICKY[2]`` clears it
   ===========================================  ============  ========================================================

``snap_lof_seen`` is one more bit of the status snapshot. It is captured
with the other snapshot bits, held until the next request and taken by the
``hclk`` side in the copy cycle, when the synchronized acknowledge shows
that it is stable. The crossing is therefore the status snapshot's own,
with its 800 ps bound, and needs no synchronizer of its own. A LOF is
captured by the first capture after it and copied in that round, within
the 40 ``hclk`` cycles that bound the status registers. While the ``hclk``
copy of LOF is high, ``lof_seen`` is held at 1, so a clear cannot drop a
LOF in progress. ``lof_pend`` and ``snap_lof_seen`` are core registers and
are reset by ``core_rst_n``, and ``lof_seen`` is reset by ``hresetn``
alone. A read of ``STICKY`` returns the next value of ``lof_seen``, as
for ``WR_IN_RESET``, so the snapshot bit also reaches ``ahb_hrdata[2]``
through the read multiplexer in the copy cycle. That endpoint takes the
same bound in the crossing constraints.

15.4.2 Change on the spares
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The change takes 13 spares from three islands: six of ``cfg_core``, five
of ``cfg_hclk`` and two of ``host``. Each spare is renamed after the
register or the signal that it drives, and its inputs are taken off their
tie nets. The nets that it taps are found from the next-state gates of
registers on the status path, which already form the terms that the
change needs. The table gives the change cell by cell.

.. table:: Cells of the change

   ===================================  ============  ========================  =============================================  ============================
   Cell                                 Spare cell    Spare (island)            Inputs                                         Output
   ===================================  ============  ========================  =============================================  ============================
   ``lof_pend`` register                ``SDFHx1``    ``cfg_core_SDFH_0``       D from ``eco_sts_lof_pend_next``, clock leaf   QN to the inverter and the
                                                                                ``clknet_leaf_29_core_clk``, SI and SE as      chain
                                                                                ``snap_lane_oof[2]``
   ``eco_sts_lof_pend``                 ``INVx1``     ``cfg_core_INV_0``        ``lof_pend`` QN                                ``lof_pend``
   ``eco_sts_lof_pend_next``            ``AO21x1``    ``cfg_core_AO21_0``       ``lof_pend`` and the snapshot's hold term      ``lof_pend`` D
                                                                                (reset and no capture), or LOF and reset,
                                                                                both from ``snap_lof``'s gate
   ``snap_lof_seen`` register           ``SDFHx1``    ``cfg_core_SDFH_1``       D from its gate, leaf 29, SI from              QN to the inverter and the
                                                                                ``lof_pend``                                   chain
   ``eco_sts_snap_lof_seen``            ``INVx1``     ``cfg_core_INV_1``        ``snap_lof_seen`` QN                           ``snap_lof_seen``
   ``eco_sts_snap_lof_seen_next``       ``AO32x1``    ``cfg_core_AO32_0``       capture terms of ``snap_lof``'s gate with      ``snap_lof_seen`` D
                                                                                ``lof_pend``, or the bit and the hold term
   ``lof_seen`` register                ``SDFHx1``    ``cfg_hclk_SDFH_0``       D from its gate, clock leaf                    QN to the keep gate and the
                                                                                ``clknet_leaf_9_hclk``, SI and SE as           chain
                                                                                ``copy_b1_errors[6]``
   ``eco_regfile_lof_seen_clear``       ``AND4x1``    ``cfg_hclk_AND4_0``       ``STICKY`` write decode from                   clear
                                                                                ``WR_IN_RESET``'s gate, ``ahb_hwdata[2]`` on
                                                                                two inputs
   ``eco_regfile_lof_seen_keep``        ``NOR2x1``    ``cfg_hclk_NOR2_0``       ``lof_seen`` QN, clear                         keep
   ``eco_sts_lof_seen_set``             ``AND2x2``    ``cfg_hclk_AND2_0``       copy cycle from ``copy_lof``'s gate,           set
                                                                                ``snap_lof_seen``
   ``eco_regfile_lof_seen_next``        ``OA331x1``   ``cfg_hclk_OA331_0``      set, LOF copy, keep, and the ``hclk`` reset    ``lof_seen`` D and the read
                                                                                on the other four inputs
   ``eco_read_sticky``                  ``AND4x1``    ``host_AND4_0``           address mux outputs of bits 5, 4 and 2, and    read index 13
                                                                                the inverse of bit 3
   ``eco_read_data2``                   ``AO32x1``    ``host_AO32_0``           read load, read index 13, ``lof_seen`` next,   ``ahb_hrdata[2]`` D
                                                                                and the old read data on both B inputs
   ===================================  ============  ========================  =============================================  ============================

No new gate is needed for a reset or an enable, because the taps carry
them. The three flops join the leaf of the neighbour beside their island
and splice into its chain right behind it, with the neighbour's ``SE``
(section 15.3.5). Chain 18 grows by two flops and chain 19 by one, so the
change leaves none of its registers out of the chains. A tie cell is
never freed, since the other spares of each island stay on it.

Before layout each changed path was estimated at SS from release 1.3's
slack on the path that it taps, less the round trip of section 15.3.4 for
the distance from the island's centre to the tapped gate, and less about
25 ps for each gate stage that the change adds. The table gives the
estimates against the layout (run record: metal-only change of the
latched LOF).

.. table:: Changed paths at SS, setup slack

   =======================  ========================  ========  ===========  ========  ==========
   Endpoint                 Tapped path, release 1.3  Distance  Stages more  Estimate  Laid out
   =======================  ========================  ========  ===========  ========  ==========
   ``lof_pend`` D           ``snap_lof`` D, 380.3 ps  4.8 um    0            360 ps    364.3 ps
   ``snap_lof_seen`` D      ``snap_lof`` D, 380.3 ps  4.8 um    0            360 ps    362.1 ps
   ``lof_seen`` D           ``copy_lof`` D, 596.8 ps  7.5 um    1            540 ps    525.0 ps
   ``ahb_hrdata[2]`` D      its own D, 415.4 ps       9.7 um    1            349 ps    319.7 ps
   =======================  ========================  ========  ===========  ========  ==========

Every estimate left more than 300 ps, so no repair was planned. The new
paths are at least as long as the ones that they copy, so hold was
expected to stay above the tapped paths' hold slack, and it did (124.5 ps
or more at SS, 52.1 ps or more at FF, on the new flops' ``D``). The read
data path came out 29 ps below its estimate, because the estimate left out
the read index gate that feeds the new term.

15.4.3 Layout in metal
~~~~~~~~~~~~~~~~~~~~~~

The change list (``eco/lof_seen/patch.tcl``) is read by a metal-only ECO
flow of three steps on release 1.3's routed top, which the start check
proves to be release 1.3 by the hashes of its hand-off manifest:

- The netlist step frees each used spare's inputs from its tie nets,
  renames it, connects it and joins its flops to their leaves and chains.
  It writes the change list with a ``use_spare`` row for each spare, the
  new chain table and the cells' places at the start.
- The route step routes the nets that gained or lost a pin by an
  incremental global route and the detailed router. New nets, tie nets and
  nets that lost a pin are routed whole, and a net that only gained a load
  keeps its wires and gets a branch.
- The finish step compares every cell and filler by master, origin and
  orientation with the start, and stops on any difference. It adds no
  fill and runs no repair.

The top's sign-off configuration for the change keeps ``base_layers``,
``placement``, ``ports``, ``pins``, ``pin_order`` and ``outline`` against
release 1.3's routed top. ``placement`` matches cells by name, so it
excepts the 13 used spares by name, and ``base_layers`` holds them by cell
and place. The netlist, its logic and the clock tree's sinks are not kept,
since the change is a change of netlist that adds three sinks.
Equivalence is proved against the changed RTL synthesized again, and the
RTL check runs on the changed RTL. The snapshot entry of the crossing list
covers ``snap_lof_seen``.

The layer check (``make check-layers``) compares the GDS of the change
with release 1.3's, cell by cell and layer by layer, and fails where a
base layer differs. The change differs from release 1.3 in M1 to M6 and V1
to V5 only, and M1 only in the landing pads of new V1 vias. M2 and M3 carry
most of the new wiring, and the router took some branches up to M4 and M5
over the crowded lower layers of the host interface. Routed again whole,
the nets that the change taps (the status copy cycle, the ``hclk`` reset,
the scan enables and the address mux outputs), which run across the die,
had changed M7 and V6 as well (LS-7).

15.4.4 Trial against section 15.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table compares the figures of section 15.3 with the layout.

.. table:: Estimates of section 15.3 against the change

   ==================================================  ======================  ==================================
   Figure                                              Section 15.3            Release 1.4
   ==================================================  ======================  ==================================
   Added delay on a tapped path                        21 ps at 5 um           17.1 ps on ``snap_lof`` D, 1.1 ps
                                                                               on ``copy_lof`` D
   Arrival of a leaf that a spare flop joins (SS)      about 2 ps a flop       +1.4 ps with two flops on leaf 29,
                                                                               +0.6 ps with one on ``hclk`` leaf 9
   ``core_clk`` skew at SS                             87.4 ps, limit 100 ps   87.4 ps
   ==================================================  ======================  ==================================

The round-trip and leaf figures of section 15.3 hold, and section 15.3
needs no correction on them. The leaf that the change joins lies about
14 ps below the latest core sink, so its move leaves the skew unchanged.

15.4.5 Core clock skew of release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top's ``core_clk`` skew rose from 74.8 ps in release 1.2 to 87.4 ps in
release 1.3 at SS, though both have the same 2,566 sinks. Of the rise,
11.2 ps is on the early side and 1.5 ps on the late side. The table gives
the sinks that set it (run record: metal-only change of the latched LOF).

.. table:: Sinks that set the core clock skew at SS

   =======  ==========================================  ==================================  ==========  ==========  ======
   Release  Latest sink                                 Earliest sink                       Above mean  Below mean  Skew
   =======  ==========================================  ==================================  ==========  ==========  ======
   1.2      top register in ``u_dsk_writer_2``, 281.3   ``u_dsk_ram_7`` read clock, 206.5   18.1        56.7        74.8
   1.3      partition ``u_lane_pair_0``, 273.9          ``u_dsk_ram_6`` read clock, 186.4   19.6        67.9        87.4
   =======  ==========================================  ==================================  ==========  ==========  ======

The SRAMs lead the top's mean by 59.4 ps on average in release 1.3, against
48.0 ps in release 1.2. The clock step aims them 45 ps ahead of a mean that
the SRAM branch buffers then push later, by 22.8 ps in release 1.2 and by
9.8 ps in release 1.3. In release 1.2 that push brought the latest sink to
301 ps at the clock step, so the 85 ps window of section 15.2 pulled four
SRAMs back. Release 1.3's tree is tighter (277.5 ps), the window never
acted, and every SRAM kept its first tap. On the late side,
``u_lane_pair_0`` took a third partition clock buffer of about 20 ps where
five partitions took two, and became the latest sink, though the top's own
latest register came 7.6 ps closer to the mean. The partition's view moved
its registers 0.7 ps earlier, and no spare flop is a sink.

A metal change on a ``core_clk`` leaf only delays that leaf, so it costs no
skew until the leaf passes ``u_lane_pair_0``. The latest top leaf has
9.1 ps before it does, and any leaf about 21 ps before the limit of
100 ps. The next base layout would add a partition clock buffer only while
the partition stays at or below its target (about 5 ps of tolerance), and
would measure the mean again once every branch is in place and put one
``BUFx4f`` ahead of the branch of any SRAM more than about 55 ps ahead. By
the measured stage delays the two would bring release 1.3's skew to about
78 and 62 ps. They are estimates, and the second gives back part of the
SRAM inputs' hold offset at FF, which would have to be timed again.

Release 1.5 laid out a tree planned from these findings (section 15.5) and
measured it with the same clock check. The table sets its figures beside
the estimates above (Run record: core clock tree of release 1.5).

.. table:: Estimates against release 1.5, SS

   ==========================================  =========  ===========
   Measure                                     Estimate   Release 1.5
   ==========================================  =========  ===========
   Partition buffers within a tolerance        78 ps      no buffer needed
   SRAM branches from the measured mean        62 ps      60.4 ps, with
                                                          the tree's skew
                                                          bounded
   Latest sink after the top's mean            19.6 ps    9.2 ps
   Earliest SRAM before the top's mean         67.9 ps    51.2 ps
   SRAM lead at FF                             n/a        24.6 ps (35.0 ps)
   ==========================================  =========  ===========

The estimate's second measure, one ``BUFx4f`` ahead of each early SRAM
branch, was not needed as such: the branches are set to the measured mean
by delay buffers anyway. The skew came out below the estimate because the
bounded tree also took the partitions and the top's registers to within
about 20 ps of each other. The lead at FF fell as the estimate warned, and
the SRAM inputs take 539 hold cells against 114 (section 11.4).

15.5 Core clock tree of release 1.5
-----------------------------------

Release 1.5 takes the latched loss of frame of section 15.4 into the RTL
and lays the top out again from RTL with a core clock tree planned from
the findings of section 15.4.5. The function, the interface, the testbench
and the partition (release 1.3's, byte for byte) do not change. Chip
integration keeps release 1.4's abstract of the top: outline, ports, pins
and their order, the M7 bands, and the places of the partitions and SRAMs
stay, so no SRAM and no clock entry moves.

15.5.1 Aim
~~~~~~~~~~

The skew over every ``core_clk`` sink (the top's registers, each
partition's ``core_clk`` registers through flat timing and every SRAM
clock pin) is at most 70 ps at SS and at FF, measured as release 1.4's
clock check measures it, with the SRAM schedule counted inside it. The
insertion delay stays within the limit of 595 ps. Every other limit,
budget and margin stays as it is, and so do the recovery goals of section
15.2 (cell area at most 1,950 um2, at most 12,500 placed cells,
``power_mw`` at most 93.070 mW).

15.5.2 Tree
~~~~~~~~~~~

The order of the register tree's levels does not change. The tree builder
builds it over the top's registers and the partitions' clock pins, with
the SRAMs' clock pins taken off it. Then each SRAM's branch is hung on the
tree, the partitions' clock buffers are counted, the mean arrival at the
top's registers is measured with every branch in place, and each SRAM
branch is set from that mean.

1. The tree's own skew is bounded at 20 ps, in ``BUFx4f`` and ``BUFx6f``
   under a ``BUFx12f`` root. Left to itself the tree builder skewed
   registers on purpose for setup: on the folded RTL with release 1.4's
   flow the top's registers spread over 37 ps at SS after routing, and the
   partitions over 14 ps. Bounded, it balances the registers and the
   partitions' clock pins together, counting each partition's clock
   latency from its view, to within 8 ps before the SRAM branches.
2. A partition's clock buffer is added only while the partition's
   registers, counted with the clock latency of its view, stay within
   5 ps after the top's mean, and a buffer that takes them further is taken
   out again. Release 1.3's third buffer on ``u_lane_pair_0`` took it about
   10 ps past its target under the old rule, which added a buffer while
   the partition was more than half a step short. With the bounded tree no
   partition needs one.
3. Each SRAM's branch runs from a tap buffer beside the driver of its tap
   net, over a long wire to delay buffers and the SRAM's branch buffer
   beside its clock pins. The tap buffer keeps the long wire off the
   register tree: hung straight on the tap net, the branches slowed the
   nets they tapped and moved the mean by 19 ps.
4. The SRAMs are clocked 50 ps ahead of the mean, measured after every
   SRAM and partition branch is in place. Each branch taps the
   root-to-leaf path at the latest net that does not put the SRAM later
   than the aim, and delay buffers (``BUFx2`` to ``BUFx6f``), with the
   branch buffer's own size last, bring it to within 2 ps of the aim. The
   tap buffers still move the mean by a few picoseconds, so the steps
   repeat with the taps kept, up to four rounds, until the mean moves less
   than 1 ps.
5. The branches' long wires route on M6, which the placement estimate
   prices as M5, so the SRAMs came up to 20 ps earlier after routing than
   at the tree. The global routing step measures each SRAM on its global
   routes and sets its delay and branch buffers again, with the tap kept,
   before it repairs setup and hold.

15.5.3 Skew and hold budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The skew is the latest register's lead over the mean plus the earliest
SRAM's lead below it. The global routes read every arrival about 10% later
than the extracted wires, the SRAMs' 50 ps lead among them, so the SRAMs
lead by about 45 ps after routing. With the registers within about 10 ps
of the mean, the skew comes to about 60 ps at SS. At FF the lead is about
25 ps, against 35 ps in release 1.3, and the SRAM inputs take more hold
cells (section 11.4). A lead of 55 ps on the global routes brought the
skew to 69.8 ps at SS and saved 14 hold cells, so 50 ps stands.

15.5.4 Results
~~~~~~~~~~~~~~

The table gives the targets of release 1.5 against release 1.4, from the
clock check and the sign-off run of the layout of commit c21009f (Run
record: core clock tree of release 1.5).

.. table:: Targets of release 1.5

   ==============================================  ===========  ===========  ===========
   Figure                                          Release 1.4  Release 1.5  Target
   ==============================================  ===========  ===========  ===========
   ``core_clk`` skew over every sink, SS (ps)      87.4         60.4         at most 70
   ``core_clk`` skew over every sink, FF (ps)      65.2         34.1         at most 70
   ``core_clk`` insertion delay, SS (ps)           273.8        247.2        at most 595
   Cell area of the top (um2)                      1,902.3      1,912.8      at most 1,950
   Placed cells of the top                         11,943       12,123       at most 12,500
   ``power_mw`` (mW)                               92.901       92.771       at most 93.070
   Clock tree's own power (mW)                     2.400        2.251        reported
   Hold cells at the SRAM inputs                   114          539          reported
   ==============================================  ===========  ===========  ===========

Every limit and own check stays met with the same derates, uncertainties,
hold margin and port budgets, and the abstract written by ``make handoff``
is release 1.4's, byte for byte.

15.6 Rules mended at the ports
------------------------------

Three rules of the Bathindar-FRM interface failed at the ports of both
tops with legal input. One lies in the top's LOF timer and two in the
partition's lane framer, so both levels change and both tops are laid out
again on the partition's new views. The table gives each rule, its cause
and the change. Nothing else at the ports or registers changes, and no
port is added.

.. table:: Rules mended in release 1.7

   ==========================  ======================================  ======================================
   Rule (interface)            Cause                                   Change
   ==========================  ======================================  ======================================
   A ``LOF_TIME`` written      ``bfrm_lof`` compared the run count     The run count is compared with
   below the run already       with ``LOF_TIME`` for equality, so a    ``count >= lof_time``, and a toggle of
   counted changes             time below the count already run was    ``dfct_lof`` starts the next run at 2,
   ``dfct_lof`` at once (5.5)  met only once the 22-bit count had      so a time that is not lowered keeps
                               wrapped, about 4.19 million cycles      its exact timing and one that is met
                               later                                   at once toggles once
   A change of the row length  the framer kept ``in_frame`` while its  The lane's configuration receiver
   in effect takes a lane in   counter moved to 0 wherever it stood    marks the cycle in which a new frame
   frame out of frame (5.4)    when the new length arrived, so the     length takes effect, and a lane in
                               start-of-frame mark stood where no      frame then leaves frame. A hunting or
                               pattern had been found                  confirming lane is not disturbed
   A clock loss keeps the      the restart after a clock loss reset    LOS, its good-pattern flag and its
   lane's LOS (5.3)            the framer through the lane reset's     zero run are reset by the lane reset
                               path, which also cleared LOS            alone, and good patterns count only
                                                                       once the framer is out of reset
   ==========================  ======================================  ======================================

The top-level testbench has a run for each rule, ``lof_lowered``,
``rowlen_change`` and ``loc_los`` (section 14.1), which serve both tops,
and ``make port-rules-faults`` sees each fail on a copy of the RTL with its
change taken out.

The partition and both tops are laid out again with their scripts,
settings, derates, uncertainties, margins and budgets unchanged. The pin
placer had chosen the partition's pins from its netlist, and the changed
netlist moved them, so the floorplan places them from a table of release
1.3's places, and the partition's abstract and the tops' abstracts stay as
they were. Every locked limit and own check is met. The table gives the
main figures, from the sign-off runs of the layouts of commit 9acdf82 (Run
record: rules mended at the ports).

.. table:: Targets of release 1.7

   =====================================  =============  =============  =================
   Figure                                 Partition      ``bfrm_top``   ``bfrm_top_deep``
   =====================================  =============  =============  =================
   Setup, hold at sign-off (ps)           +36.1, +10.3   +67.4, +5.0    +25.9, +4.5
   Cell area (um2)                        1,927.0        1,895.6        1,926.5
   ``power_mw`` (mW)                      1.018          92.625         92.794
   ``core_clk`` skew SS, FF (ps)          3.7, 3.9       59.4, 40.8     64.0, 43.8
   Hold cells at the SRAM inputs          no SRAM        490            200 (target 150)
   =====================================  =============  =============  =================

16 Deep-deskew derivative
=========================

A second top, ``bfrm_top_deep``, absorbs 2,560 UI of lane skew, twice the
released top's, for line cards whose optics skew the lanes beyond
1,280 UI. It differs from ``bfrm_top`` in one respect: each lane pair's
deskew SRAM is the kit's ``fakeregfile_128x64`` (8.36 x 33.6 um, a
footprint of 280.9 um\ :sup:`2`, 275.2 um\ :sup:`2` in its Liberty, 7-bit
addresses, otherwise the pins, access time and setup of the 64x64), so the
deskew address runs modulo 128. It is a configuration of the same design:
one RTL, the same partition, one flow. The released top keeps every
requirement as stated; the derivative's own figures (2,560 UI, its
outline) stand in this section, and its locked limits hold it to every
target of the requirements. The table compares the two tops.

.. table:: The two tops

   ==========================  ==============================  ==============================
   Item                        ``bfrm_top`` (release 1.5)      ``bfrm_top_deep``
   ==========================  ==============================  ==============================
   Deskew SRAM, one per pair   ``fakeregfile_64x64``           ``fakeregfile_128x64``
   Deskew address              6 bits, modulo 64               7 bits, modulo 128
   Lane skew absorbed          1,280 UI                        2,560 UI
   Alarm limit, raised beyond  42 lane words                   82 lane words
   Rows used of the depth      48 of 64                        88 of 128
   Acquisition window          680 core cycles                 1,320 core cycles
   Extra wait of an early      up to 672 core cycles           up to 1,312 core cycles
   lane in the SRAM
   ``ID`` register             0x4246524D ("BFRM")             0x42465244 ("BFRD")
   Die                         420.768 x 124.2 um              420.768 x 129.87 um
   Partitions                  release 1.5's                   the same views, byte for byte
   Ports, pin order            release 1.5's                   the same names and order;
                                                               bottom and left pins in place,
                                                               top-edge pins raised with the
                                                               edge
   Cell name in the chip       ``bfrm_top``                    ``bfrm_top_deep``
   ==========================  ==============================  ==============================

16.1 Budget
-----------

The table derives the alarm limit and the rows in use as section 5.1 does
for the released top.

.. table:: Deskew budget of the derivative

   ==========================================================  ============
   Term                                                        Lane words
   ==========================================================  ============
   Lane skew, 2,560 UI                                         80
   Word phase, up to 31 UI between two lanes' word boundaries  1
   Synchronizer and slot spread, 2 to 3 core cycles            1
   **Alarm limit, raised beyond**                              **82**
   Read margin behind the last lane                            4
   Writer and reader pipelines                                 2
   **Rows used**                                               **88**
   SRAM depth                                                  128
   ==========================================================  ============

The skew and word phase give 2,591 UI, 81 lane words rounded up, and the
synchronizers and slots add one, so the alarm is raised beyond 82 words.
The 40 rows left over keep the reader clear of every writer. A mark 82
words after the first is accepted; a mark 83 words after it is late, and
two late windows in a row raise the alarm, as in the Bathindar-FRM
interface, section 5.4.

The latency of the last lane is that of the released top (section 4.2).
An earlier lane waits longer in the SRAM by its skew, up to 82 lane words,
1,312 core cycles (1.055 us), against 672 core cycles in the released top.

16.2 Parameters and configuration
---------------------------------

The top takes two parameters, ``SKEW_UI``, the skew budget in UI (1,280 or
2,560), and ``DEPTH``, the SRAM depth (64 or 128). The depth alone cannot
give the limit, because the released top leaves 16 rows spare and the
derivative 40: any rule from the depth that keeps 42 at 64 gives 106 or 90
at 128 and leaves the alarm silent far beyond the budget. The table gives
what is derived from the two, each from one expression in the RTL, with no
second literal.

.. table:: Figures derived from the parameters

   ======================  ===========================================  ==========  ==========
   Figure                  Expression                                   1,280 / 64  2,560 / 128
   ======================  ===========================================  ==========  ==========
   Alarm limit ``LIMIT``   ceil((``SKEW_UI`` + 31) / 32) + 1 words      42          82
   Acquisition window      16 ``LIMIT`` + 8 core cycles                 680         1,320
   Window count            bits to hold the window                      10          11
   Address width           log2 ``DEPTH``                               6           7
   Rows used               ``LIMIT`` + 6                                48          88
   ======================  ===========================================  ==========  ==========

The window ends half a lane word after the last word within the limit, so
the slot offset between the two lanes of a pair cannot move the verdict
(section 5.1). The row counters of the writers, the reader's row address,
the column slices' copies of it and the SRAM wrapper take the address
width; the reader starts on the fifth row (read margin 4) in both tops.

Elaboration fails when ``DEPTH`` is less than ``LIMIT + 6``, and when the
SRAM that the configuration selects has another depth than ``DEPTH``. The
reference model (``model.expect.DeskewBudget``) derives the same figures
and refuses the same depths.

One RTL file, ``bfrm_top.sv``, holds both tops. The configuration define
``BFRM_TOP_DEEP`` gives the module ``bfrm_top_deep`` with defaults of
2,560 UI and 128 rows, and selects ``fakeregfile_128x64`` in the SRAM
wrapper; without it the module is ``bfrm_top`` with 1,280 UI and 64 rows.
The SRAM is chosen by the define and not by a generate block on ``DEPTH``,
because a generate block puts its scope into the SRAM's instance name
(``u_dsk_ram_0.genblk1.u_dsk_ram``) and would rename the released top's
SRAMs. No unit file is copied, and the partition's RTL is untouched. Both
hand-off netlists are flat below the top, so they share no module name
but ``bfrm_lane_pair`` and kit cells, and a chip netlist can hold both
cells (the hand-off check compares the module names of both netlists).

``bfrm_top`` at its defaults elaborates to release 1.5's netlist, and its
layout is release 1.5's.

16.3 Registers
--------------

Software tells the tops apart by the ``ID`` register at 0x000, which reads
0x4246524D ("BFRM") on ``bfrm_top``, as before, and 0x42465244 ("BFRD")
on ``bfrm_top_deep``. Every other register, field, reset value and access
rule is the same on both tops. The Bathindar-FRM interface, section 7,
lists what differs at the ports and registers.

16.4 Floorplan
--------------

The same scripts lay out both tops; every change is conditional on the
level. The released die stacks, from the bottom: a core margin of 1.08 um,
the lane buffer rows of 4.32 um, the partitions' 79.92 um, the gap under
the SRAMs of 4.32 um rounded up to the 2.16 um macro grid (SRAM origin at
90.72 um), the SRAM, a gap of 4.32 um rounded up to whole rows, and a core
margin of 1.08 um.

.. table:: Die height of both tops (um)

   ===================================  ==========  ===============
   Term                                 bfrm_top    bfrm_top_deep
   ===================================  ==========  ===============
   Core margin, bottom                  1.08        1.08
   Lane buffer rows                     4.32        4.32
   Partitions                           79.92       79.92
   Gap, rounded to the macro grid       5.40        5.40
   SRAM origin                          90.72       90.72
   SRAM height                          28.00       33.60
   Gap, rounded up to whole rows        4.40        4.47
   Core margin, top                     1.08        1.08
   **Die height**                       **124.2**   **129.87**
   ===================================  ==========  ===============

The die grows by 5.67 um (21 rows) at the top edge to 420.768 x 129.87 um
(54,645 um\ :sup:`2`). The width, the partitions' places, the channels,
the M7 bands and the SRAMs' places stay, so the writers, slices and the
serializer keep their columns and their regions grow in height only. Pins
keep their names and order; the bottom and left pins keep their places,
and the top-edge pins keep their x and rise with the edge. The power grid
is the released top's over the taller strip, with each SRAM taken at
3 mW.

16.5 Clock plan
---------------

The tree is release 1.5's plan (section 15.5): the register tree bounded at
20 ps in ``BUFx4f`` and ``BUFx6f`` under a ``BUFx12f`` root, no buffers on
the partitions' pins while they lie within 5 ps of the mean, and the SRAM
branches tapped ahead of the mean. In release 1.5 each SRAM branch was
mostly wire: a tap buffer drove up to 190 um of M6 to the branch buffer,
and wire delay falls less from SS to FF than cell delay, so the SRAMs'
45 ps lead at SS fell to 25 ps at FF and the SRAM inputs took 539 hold
cells. In the derivative each SRAM branch is built so that its lead holds
at both corners, and the lead is measured again on the routed top. This
change is the derivative's alone; ``bfrm_top`` keeps release 1.5's tree.

Targets: ``core_clk`` skew over partitions, top and SRAMs at most 70 ps at
SS and at FF, and at most 150 hold cells at the SRAM inputs.

The trials showed the cause more closely than release 1.5's record. An
SRAM's lead at FF is what is left of its lead at SS after every delay on
its branch and on the registers' paths below the tap has scaled from SS to
FF. Wire delay does not scale, and neither, nearly, does the cell delay of
a strong buffer that drives a light load (about 0.6 of its SS delay at FF,
against 0.45 to 0.5 for a loaded RVT buffer). Release 1.5's branches and
branches that tap the root and reach the far SRAMs through repeaters are
both made of these, so the lead falls to about half at FF. Hold at an SRAM
input also depends on the common path that the SRAM's branch shares with
the register that launches into it, since the timer removes the derates'
pessimism only there.

The derivative's branches are therefore built as follows:

* Each branch taps the clock path of its own pair's writer and column
  slice registers, the registers that launch into the SRAM, at the net
  nearest the SRAM whose arrival leaves room for a branch of its length
  (45 ps plus 0.6 ps a micron of Manhattan distance), or at the earliest
  net of that path where none does.
* A branch longer than 60 um gets ``BUFx12f`` repeaters, no further apart.
* The delay that sets the lead is made of loaded RVT cells: delay buffers
  ``BUFx2`` to ``BUFx4f`` (RVT, or a ``BUFx2`` of LVT for a small step) and
  an RVT branch buffer beside the SRAM's clock pins, which drives both
  pins. The tap buffer's size is the last trim.
* The lead is 55 ps on the global routes, set again there as in release
  1.5, against 50 ps in release 1.5.

Every change to the shared scripts is taken only where the level's
settings name it, so ``bfrm_top`` keeps release 1.5's tree. The trials and
the routed results are in the run record of the derivative's clock
branches; section 16.7 gives the targets met and missed.

16.6 Verification
-----------------

The derivative has a testbench of its own, written from this section and
the Bathindar-FRM interface, section 7, by an engineer who did not write
the RTL. Its 12 runs take 20.9 s together. The workload run is the
released bench's and gives 32 bits a core cycle and the activity for
power. The other runs are as follows:

* ``skew``: 2,560 UI between the extreme lanes plus 31 UI of word phase,
  2,591 UI in all, in both directions, with no alarm.
* ``late_mark``: a mark 82 words after the first locks, and one 83 words
  after raises the alarm.
* ``wander``: wander at 2,560 UI of skew.
* ``rowlen``: row lengths 40 and 57 with 77 words of skew.
* ``reset_lane``, ``reset_core`` and ``reset_ahb``: each reset alone in
  traffic, with an access in the first cycle after it.
* ``clock_stop``: a lane clock stopped and restarted.
* ``inservice``, ``los_lof`` and ``b1_bypass``: the released bench's.

Every run reads ``ID`` as 0x42465244. The seed regression draws every run
over 20 seeds (``make regress-deep``).

The elaboration checks are seen failing by ``make depth-check-faults``:
``bfrm_top`` at 2,560 UI and 64 rows, and ``bfrm_top_deep`` at 64 rows.
In release 1.6 ``bfrm_top`` was release 1.5's, its synthesized netlist
proved equal to release 1.5's, synthesized in a clone of its commit.
Release 1.7 changes both tops alike (section 15.6).

16.7 Results
------------

The table gives the derivative's targets, from the sign-off run and the
own checks of the layout of commit 1d98d02 (Run record: clock branches of
the deep-deskew top). Every locked limit and own check is met with
``bfrm_top``'s derates, uncertainties, hold margin and port budgets.

.. table:: Targets of bfrm_top_deep

   ==============================================  ============  ==============  ==============
   Figure                                          Release 1.5   bfrm_top_deep   Target
   ==============================================  ============  ==============  ==============
   ``core_clk`` skew over every sink, SS (ps)      60.4          65.4            at most 70
   ``core_clk`` skew over every sink, FF (ps)      34.1          45.2            at most 70
   ``core_clk`` insertion delay, SS (ps)           247.2         333.1           at most 595
   Hold cells at the SRAM inputs                   539           388             at most 150,
                                                                                 missed
   Cell area of the top (um2)                      1,912.8       1,945.7         at most 1,970
   Own cells' power, ``power_mw`` less the         5.822         6.099           at most 6.11
   SRAMs' (mW)
   Die (um2)                                       52,259.4      54,645          at most 54,700
   Setup, hold at sign-off (ps)                    +87.7, +7.9   +62.1, +5.7     at least 0
   ==============================================  ============  ==============  ==============

The hold cells at the SRAM inputs are above their target after the
attempts of the run record, and are listed as open. The SRAM leads at FF
are about 0.7 of those at SS, against 0.54 in release 1.5, but the global
routes read them about 17 ps larger than the extracted wires, unevenly
between SRAMs, and the far SRAMs' branches keep about 25 ps of lead at FF.
