.. ===========================================================================
.. interface.rst : ports, registers and reset behaviour of Bathindar-FRM
.. ===========================================================================

==========================================
Bathindar-FRM interface
==========================================

1 Overview
==========

Bathindar-FRM takes 16 byte-interleaved SerDes lanes of an OC-768/STM-256
line and delivers one deskewed, descrambled stream of 32 bits per
``core_clk`` cycle to the pointer processor, with start-of-frame and J0
markers, the section defects and a B1 error count. This document gives
everything that is seen at the ports and registers of ``bfrm_top``, and the
ports of the lane-pair partition ``bfrm_lane_pair``. The specification gives
the structure, clocking and floorplan behind it.

All times are at the nominal clock periods of mode ``func``:
``core_clk`` 803.76 ps, ``lane_clk_0`` to ``lane_clk_15`` 12,860 ps and
``hclk`` 2,000 ps.

2 Frame and lane format
=======================

2.1 Frame layout
----------------

A frame has 9 rows of ``64 x L`` bytes, where ``L`` is the row length in
64-byte units (register ``ROW_LEN``, 1,080 in service). Byte numbers below
count from 0 at the first A1 byte of a frame. The table gives the fixed
positions, which are the same for in-service and short frames.

.. table:: Fixed byte positions of a frame

   ======================  ==================  ===================================
   Bytes                   Content             Treatment
   ======================  ==================  ===================================
   0 to 767                A1 (F6)             not descrambled
   768 to 1,535            A2 (28)             not descrambled
   1,536                   J0                  not descrambled, marked by ``pp_j0``
   1,537 to 2,303          rest of row 1 SOH   not descrambled
   2,304                   scrambler reset     descrambling restarts here
   64 x L                  B1 (row 2, first)   descrambled, checked against BIP-8
   ======================  ==================  ===================================

The frame-synchronous scrambler is ``1 + x^6 + x^7``. Its state is set to
all ones at the first bit of byte 2,304, and its sequence (FE 04 18 ...) is
added to every later bit of the frame, bit 7 of each byte first. A short
frame has ``L`` from 40 upwards. ``ROW_LEN`` values below 40 are taken as 40.

2.2 Lanes
---------

Lane ``k`` (0 to 15) carries frame bytes ``k``, ``k + 16``, ``k + 32`` and so
on, so lane byte ``b`` is frame byte ``16 b + k``. Each lane delivers 32-bit
words on ``lane_rxd_k`` at the rising edge of its own ``lane_clk_k``, bit 31
first on the line, so bits 31 to 24 are the earliest byte. A lane frame is
``9 L`` words (9,720 in service). The word boundary may lie at any of the 32
bit offsets of the lane's byte stream, and each lane has its own offset,
skew and clock phase.

2.3 Output stream
-----------------

Output word ``n`` of a frame holds frame bytes ``4n`` to ``4n + 3``, byte
``4n`` on ``pp_data[31:24]``. A frame has ``144 L`` output words (155,520 in
service). While ``pp_valid`` is high a new word is given in every
``core_clk`` cycle, with no gap within or between frames.

3 Ports
=======

3.1 Top level
-------------

The table lists the ports of ``bfrm_top``. Every data port is registered at
the block edge. ``N`` is 20. Chains 0 to 15 are the lane chains, 16 to 18
the core chains and 19 the ``hclk`` chain.

.. table:: Ports of bfrm_top

   ===================  =====  =====  ============  ============================================
   Port                 Dir    Width  Clock         Description
   ===================  =====  =====  ============  ============================================
   ``core_clk``         in     1                    core clock, 1.24416 GHz
   ``core_rst_n``       in     1      async         core reset, low active
   ``lane_clk_k``       in     1                    recovered clock of lane k, 77.76 MHz
   ``lane_rst_n_k``     in     1      async         reset of lane k, low active
   ``lane_rxd_k``       in     32     lane_clk_k    lane k data, valid 0.4 to 5.4 ns after the edge
   ``pp_data``          out    32     core_clk      aligned, descrambled data
   ``pp_sof``           out    1      core_clk      word 0 of a frame
   ``pp_j0``            out    1      core_clk      word 384 of a frame (J0 on bits 31 to 24)
   ``pp_valid``         out    1      core_clk      ``pp_data``, ``pp_sof`` and ``pp_j0`` are valid
   ``dfct_los``         out    16     core_clk      loss of signal, one bit per lane
   ``dfct_oof``         out    16     core_clk      lane out of frame, one bit per lane
   ``dfct_loc``         out    16     core_clk      lane clock loss, one bit per lane
   ``dfct_line_oof``    out    1      core_clk      line out of frame
   ``dfct_lof``         out    1      core_clk      loss of frame
   ``hclk``             in     1                    fabric clock, 500 MHz
   ``hresetn``          in     1      async         fabric reset, low active
   ``ahb_hsel``         in     1      hclk          AHB-Lite slave select
   ``ahb_haddr``        in     12     hclk          byte address
   ``ahb_hwrite``       in     1      hclk          write
   ``ahb_htrans``       in     2      hclk          transfer type
   ``ahb_hsize``        in     3      hclk          transfer size
   ``ahb_hready``       in     1      hclk          previous transfer complete
   ``ahb_hwdata``       in     32     hclk          write data
   ``ahb_hrdata``       out    32     hclk          read data
   ``ahb_hreadyout``    out    1      hclk          transfer complete
   ``ahb_hresp``        out    1      hclk          ERROR response
   ``scan_mode``        in     1      static        scan mode, 0 in mode ``func``
   ``scan_en``          in     1      static        scan shift enable, 0 in mode ``func``
   ``scan_in``          in     N      chain clock   scan chain inputs
   ``scan_out``         out    N      chain clock   scan chain outputs
   ===================  =====  =====  ============  ============================================

3.2 Lane-pair partition
-----------------------

Partition ``p`` serves lanes ``2p`` (its lane 0, left half) and ``2p + 1``
(its lane 1, right half). The table lists its ports. Every output is
registered. ``core_rst_n`` here is the top's synchronized core reset, which
reaches all eight partitions in the same cycle.

.. table:: Ports of bfrm_lane_pair

   ====================  =====  =====  ============  ============================================
   Port                  Dir    Width  Clock         Description
   ====================  =====  =====  ============  ============================================
   ``lane_clk_0``, _1    in     1                    lane clocks
   ``lane_rst_n_0``, _1  in     1      async         lane resets, low active
   ``lane_rxd_0``, _1    in     32     lane_clk_k    lane data
   ``core_clk``          in     1                    core clock
   ``core_rst_n``        in     1      core_clk      synchronized core reset, low active
   ``lw_data_0``, _1     out    32     core_clk      lane word to the deskew writer
   ``lw_sof_0``, _1      out    1      core_clk      the word is lane word 0 of a frame
   ``lw_valid_0``, _1    out    1      core_clk      a word is given, lane 0 in slot 0 and lane 1 in slot 1
   ``lw_flush_0``, _1    out    1      core_clk      one-cycle pulse: the read side flushed
   ``sts_oof``           out    2      core_clk      lane out of frame as the core sees it
   ``sts_los``           out    2      core_clk      loss of signal
   ``sts_loc``           out    2      core_clk      lane clock loss
   ``cfg_row_len``       in     11     core_clk      row length in effect (40 to 2,047)
   ``cfg_los_words``     in     16     core_clk      all-zeros run for LOS (1 to 65,535)
   ``cfg_valid``         in     1      core_clk      the two fields above hold the register values
   ``cfg_refill``        in     1      core_clk      one-cycle pulse: flush and refill both read sides
   ``scan_mode``         in     1      static        scan mode
   ``scan_en``           in     1      static        scan shift enable
   ``scan_in``           in     3      chain clock   chains: 0 lane 0, 1 lane 1, 2 core
   ``scan_out``          out    3      chain clock   chain outputs
   ====================  =====  =====  ============  ============================================

A slot is the core cycle number modulo 16, counted from the release of
``core_rst_n``. The read side of each lane gives at most one word in its
slot, so a lane delivers one word every 16 core cycles while it runs.

4 Registers
===========

4.1 Register map
----------------

The registers are 32 bits wide at word addresses on ``ahb_haddr``. The
table gives the map. Bits not named read as 0 and are ignored on write. The
domain column tells which clock domain a register feeds or is read from.

.. table:: Register map

   ======  =============  ======  ===========  ========  ==================================================
   Offset  Name           Access  Reset        Domain    Fields
   ======  =============  ======  ===========  ========  ==================================================
   0x000   ``ID``         RO      0x4246524D   hclk      block identifier
   0x004   ``CTRL``       RW      0x0          core      [0] ``DESCR_BYPASS``: deliver the data undescrambled, [1] ``B1_BLOCK``: count errored frames in place of bit errors
   0x008   ``ROW_LEN``    RW      1,080        core      [10:0] row length L in 64-byte units
   0x00C   ``LOF_TIME``   RW      3,732,480    core      [21:0] LOF set and clear time in core cycles
   0x010   ``LOS_WORDS``  RW      192          lane      [15:0] all-zeros words for LOS, 0 taken as 1
   0x014   ``CMD``        WO      0x0          core      [0] ``B1_CLEAR``: write 1 to clear ``B1_ERRORS``
   0x020   ``STATUS``     RO      0x1          core      [0] line OOF, [1] LOF, [2] deskew alarm, [3] deskew locked
   0x024   ``LANE_OOF``   RO      0xFFFF       core      [15:0] lane out of frame
   0x028   ``LANE_LOS``   RO      0x0          core      [15:0] lane loss of signal
   0x02C   ``LANE_LOC``   RO      0x0          core      [15:0] lane clock loss
   0x030   ``B1_ERRORS``  RO      0x0          core      [23:0] B1 bit errors or errored frames, saturating at 0xFFFFFF
   0x034   ``STICKY``     RW1C    0x0          hclk      [0] ``WR_IN_RESET``, set when a write met the core domain in reset, [1] ``CORE_IN_RESET`` (RO), high while the core domain is in reset, and [2] ``LOF_SEEN``, set when ``dfct_lof`` has been high since the bit was last cleared (5.6)
   ======  =============  ======  ===========  ========  ==================================================

``CMD`` reads as 0. ``CTRL``, ``ROW_LEN`` and ``LOS_WORDS`` read back as written,
and the limits of 40 and 1 apply only to the value in effect. A ``LOF_TIME``
of 0 makes ``dfct_lof`` follow line OOF one cycle later.

4.2 Transfers
-------------

The slave takes 32-bit single transfers of any burst type. A transfer is
taken in its address phase when ``ahb_hsel``, ``ahb_htrans[1]`` and
``ahb_hready`` are high. The table gives the response.

.. table:: Transfer responses

   ====================================================  ===========================================
   Address phase                                         Data phase
   ====================================================  ===========================================
   read of a mapped register                             OKAY, no wait state, read data of the register
   write of an RW or RW1C register                       OKAY, no wait state, written at the end of the data phase
   write of a core register while the core is in reset   OKAY, no wait state, no effect, ``WR_IN_RESET`` set
   ``ahb_hsize`` not 2, ``ahb_haddr[1:0]`` not 0         ERROR
   address not in the map                                ERROR
   write of an RO register (``ID``, 0x020 to 0x030)      ERROR, no effect
   ====================================================  ===========================================

An ERROR response takes two cycles: ``ahb_hreadyout`` low with
``ahb_hresp`` high, then both high. Read data of a register is sampled at
the end of the address phase, so a read that follows a write to the same
register returns the new value. The core registers are sent to the core
domain by a handshake that runs continuously. A value written is in effect
in the core within 40 ``hclk`` cycles of the end of its data phase, and in
the lane domains within a further 8 lane cycles. The status registers
(0x020 to 0x030) are copied from the core domain by the same kind of
handshake, and show a core state at most 40 ``hclk`` cycles old.

4.3 Requests that meet
----------------------

The table gives the outcome where two requests meet on one register or
resource.

.. table:: Outcome of simultaneous requests

   ==========================================================  ===================================================
   Requests                                                    Outcome
   ==========================================================  ===================================================
   ``B1_CLEAR`` reaches the core in the cycle that a B1 count  the clear wins, and that frame's errors are lost,
   is added                                                    with ``B1_BLOCK`` at 0 or 1
   A change of ``B1_BLOCK`` takes effect in the core cycle in  that comparison is counted the old way, and one
   which a comparison's count is formed                        whose count is formed a cycle later the new way
   A change of ``B1_BLOCK`` and ``B1_CLEAR`` in one handshake  the mode changes in the cycle that the clear is
   round                                                       issued, and the clear drops every count still in
                                                               progress, so ``B1_ERRORS`` restarts from 0 and
                                                               every comparison counted after the clear is
                                                               counted the new way
   ``STICKY`` write of 1 in the cycle that a new write in      the bit stays set
   reset sets ``WR_IN_RESET``
   ``STICKY`` write of 1 to bit 2 in the cycle that a status   ``LOF_SEEN`` stays set
   copy brings in a LOF
   ``STICKY`` write of 1 to bit 2 while ``STATUS[1]`` is 1     ``LOF_SEEN`` stays set
   ``STICKY`` write of 1 to bit 2 while the core holds a LOF   ``LOF_SEEN`` is cleared, and the next status copy
   that no status copy has brought in yet                      sets it again, within 40 ``hclk`` cycles of the LOF
   Two writes to one core register within one handshake        the core takes the last value, and the earlier one
   round                                                       may never be in effect
   Two ``B1_CLEAR`` writes within one handshake round          the core clears once
   ``core_rst_n`` falls during the data phase of a read of     the read returns the status sampled in its address
   0x020 to 0x030                                              phase
   ``lw_flush`` and ``lw_sof`` in one cycle                    the flush wins, and the line reacquires
   Lane reset and clock loss of the same lane                  the lane reset wins, and clock loss is not judged
   ``core_rst_n`` falls during an AHB transfer                 the outcome follows ``CORE_IN_RESET`` at the end of
                                                               the data phase (6.3), and a write that ends before
                                                               it is set takes effect once the core leaves reset
   ``hresetn`` falls during an AHB transfer                    the transfer is abandoned with ``ahb_hreadyout`` high
   SRAM read and write of one row                              cannot happen, because the reader trails every
                                                               writer by at least 4 rows and no writer is more
                                                               than 48 rows ahead
   ==========================================================  ===================================================

5 Behaviour
===========

5.1 Lane framing
----------------

Each lane hunts for F6 F6 28 28 (lane bytes 46 to 49) at all 32 bit offsets.
The lane is in frame after the pattern is found twice, one lane frame
apart, at the same offset, and out of frame (OOF) after four errored
patterns in a row at the expected place. While out of frame it hunts again.
Loss of signal (LOS) is declared after ``LOS_WORDS`` consecutive all-zeros
words and cleared after two good patterns with no such run between them.
LOS counts all-zeros words as they arrive on ``lane_rxd_k``, before the bit
aligner.

5.2 Elastic buffer
------------------

Each lane word enters the lane's elastic buffer with its start-of-frame
mark and in-frame bit. After a flush the read side waits until the buffer
is half full, then takes one word in its slot every 16 core cycles. An
underflow, or a fill of ``EB_DEPTH - 4`` words, flushes the buffer. Every
flush of a read side is reported by ``lw_flush``. ``EB_DEPTH`` is 32, so a
lane can wander at least 10.8 words early or 15 words late from its fill at
the last flush without a flush, and is flushed before it has wandered 13
words early or 17 words late. The exact point depends on the lane's clock
phase.

5.3 Clock loss
--------------

Clock loss of lane ``k`` (``dfct_loc[k]``) is declared after 64 core cycles
with no lane clock edge. A gap of 63 core cycles or less between lane clock
edges is never declared, one of 66 or more always is, and ``dfct_loc[k]``
rises 67 to 70 core cycles after the last edge. It clears within 2 lane
clock periods of the clock's return, or within 4 if the lane's reset was
released while its clock was stopped, because the lane's reset synchronizer
must first see two edges. It is not judged while ``lane_rst_n_k`` is low.
After ``lane_rst_n_k`` rises the count starts again from the release, and
the lane's first two edges only release its reset synchronizer, so a clock
that starts less than 64 core cycles after a release made while it was
stopped can still be declared lost until it clears as above. When the clock
returns the lane returns to hunting, and ``dfct_oof[k]`` stays high until
the lane has been seen out of frame and then in frame again. The same holds
after each lane reset, even one whose clock was stopped throughout. A clock
loss keeps the lane's LOS, which only two good patterns or the lane's reset
clear.

5.4 Deskew
----------

The deskew acquires when no lane is out of frame or in clock loss. It first
refills all sixteen elastic buffers to half (``cfg_refill``), then waits for
a start-of-frame mark. From the first mark, every lane must give its own
mark within 42 lane words. Each lane's words are then written from row 0 of
its SRAM, and each later mark must come exactly a lane frame after the last.
If a lane's mark is late beyond 42 words the deskew tries again. A refill
can end while the marks of some lanes are passing, and those lanes then
mark a frame late, so the alarm is raised only when two windows in a row
are missed, within three lane frames of the start of the acquisition. The
alarm stays high until an acquisition succeeds.

The deskew drops the line, and starts again, when a lane goes out of frame
or into clock loss, when a read side flushes, when a mark is out of place,
or when the row length in effect changes. A change of the row length in
effect also takes every lane that is in frame out of frame, so that it hunts
and frames again at the new length as in section 5.1, while a lane that is
hunting or confirming goes on undisturbed. ``pp_valid`` falls in the cycle
after the cause is seen at the top and stays low until the deskew has
reacquired. The first word after acquisition is word 0 of a frame, with
``pp_sof`` high.

5.5 Defects and B1
------------------

The table gives the defect outputs. All are registered core outputs.

.. table:: Defect outputs

   ===================  ========================================================================
   Output               Raised when
   ===================  ========================================================================
   ``dfct_los[k]``      lane k is in LOS
   ``dfct_oof[k]``      lane k is out of frame as the core sees it (5.3). It rises within 3 lane clock
                        periods of the lane leaving frame and falls within 32 of its coming into frame,
                        because the in-frame bit reaches the core with the words through the elastic
                        buffer
   ``dfct_loc[k]``      lane k is in clock loss
   ``dfct_line_oof``    any lane is out of frame or in clock loss, or the deskew is not locked
   ``dfct_lof``         line OOF has been high for ``LOF_TIME`` cycles, and it clears after line
                        OOF has been low for ``LOF_TIME`` cycles: it rises ``LOF_TIME`` core cycles
                        after ``dfct_line_oof`` rises and falls ``LOF_TIME`` cycles after it falls,
                        one cycle for a ``LOF_TIME`` of 0 or 1
   ===================  ========================================================================

A ``LOF_TIME`` written below the run of line OOF already counted changes
``dfct_lof`` as soon as it is in effect (4.2).

BIP-8 is taken over every byte of a frame as received (before
descrambling), and compared with the descrambled B1 byte of the next frame.
With ``B1_BLOCK`` at 0 the number of differing bits (0 to 8) is added to
``B1_ERRORS``, which suits SONET section monitoring. With ``B1_BLOCK`` at 1
a comparison with one or more differing bits adds 1, which counts errored
blocks of the regenerator section, the STM-N frame being its block and B1
its error detection code (ITU-T G.829, Error performance events for SDH
multiplex and regenerator sections). The first frame after each acquisition
gives no comparison. A drop in the last 8 core cycles before a frame's B1
word reaches ``pp_data`` may or may not count that frame's comparison, which
is counted wholly or not at all. ``DESCR_BYPASS`` changes only ``pp_data``,
not the B1 check.

The mode is read once for each comparison, when its count is formed one
core cycle after the B1 byte has been compared, so a comparison is never
counted partly in each mode. A change of ``B1_BLOCK`` is in effect in the
core within 40 ``hclk`` cycles of the end of its data phase, as for every
core register. The first comparison counted the new way is the first whose
count is formed after the change is in effect. Comparisons are a
frame apart (at least 4.6 us), so a host that waits 40 ``hclk`` cycles
after the write knows that every later comparison is counted the new way,
and a comparison inside that window is counted wholly in one mode or the
other. ``B1_ERRORS`` keeps its count across a change of mode.

5.6 Latched loss of frame
-------------------------

``STATUS[1]`` shows LOF as it is, so a host that polls it misses a LOF that
begins and ends between two reads. ``STICKY[2]`` (``LOF_SEEN``) is set when
``dfct_lof`` has been high in any core cycle since the bit was last
cleared, however short that LOF was. A LOF of a single core cycle, which a
``LOF_TIME`` of 0 or 1 allows, sets it. Writing 1 to bit 2 clears it, and
writing 0 leaves it. ``STATUS[1]``, ``STICKY[0]`` and ``STICKY[1]`` keep
their meaning.

The core holds each LOF from the cycle after ``dfct_lof`` is high until the
next status snapshot takes it, and the ``hclk`` copy of that snapshot sets
``LOF_SEEN``. The table gives the timing.

.. table:: Timing of ``LOF_SEEN``

   ==============================================  ========================================================
   Event                                           ``LOF_SEEN``
   ==============================================  ========================================================
   ``dfct_lof`` high in core cycle t               reads 1 no later than 40 ``hclk`` cycles after cycle t
   ``STATUS[1]`` is 1                              reads 1, whatever is written to bit 2
   Write of 1 to bit 2, nothing held               reads 0 from the next transfer on
   Write of 1 to bit 2 meeting a LOF               stays 1, or is set again within 40 ``hclk`` cycles of
                                                   the LOF (4.3)
   ==============================================  ========================================================

A clear is judged against LOF as ``hclk`` sees it, which trails
``dfct_lof`` by up to 40 ``hclk`` cycles. A LOF that ended within that time
before the clear can therefore set the bit again after it, but no LOF that
is high at or after the clear is lost. A read follows a write in the same
way as for ``WR_IN_RESET``, so a read right after a clear returns 0 unless
a LOF meets the clear.

6 Resets
========

6.1 Reset alone
---------------

Each reset port is asserted asynchronously and released through a
two-flop synchronizer of its own domain. The table gives what a reset of
one domain alone does. Configuration is sent again in full whenever a
receiving domain leaves reset.

.. table:: Reset of one domain alone

   ==================  =======================================================================================
   Reset               Effect
   ==================  =======================================================================================
   ``lane_rst_n_k``    Lane k hunts again and its elastic buffer is flushed on both sides. The lane is out of
                       frame and the deskew drops the line. Clock loss is not judged. Other lanes keep running.
                       No word that reached the lane between the fall of ``lane_rst_n_k`` and the end of
                       the lane's reset (6.2) is ever delivered.
   ``core_rst_n``      Every core register in partitions and top resets, the elastic buffers are flushed on
                       both sides and ``pp_valid`` is low until the deskew has reacquired. The lanes keep
                       framing. The ``pp_`` and ``dfct_`` outputs take their reset values at the second
                       ``core_clk`` edge after ``core_rst_n`` falls: ``dfct_oof`` all ones,
                       ``dfct_line_oof`` high, the rest low. ``LOF_SEEN`` keeps its value. A LOF that the
                       core holds and no status copy has brought in is dropped, so a LOF that ended
                       within 40 ``hclk`` cycles before ``core_rst_n`` fell may not set ``LOF_SEEN``.
   ``hresetn``         Registers return to their reset values and ``ahb_hreadyout`` is high. The reset values
                       are then sent to the core and lane domains, so a frame length other than 1,080 is lost.
                       Framing keeps running. ``B1_ERRORS`` is a core register and keeps its count. Until
                       the first status copy after ``hresetn`` rises, within 40 ``hclk`` cycles, the status
                       registers read their reset values (``B1_ERRORS`` 0, ``LANE_OOF`` 0xFFFF).
                       ``LOF_SEEN`` returns to 0. The core keeps a LOF that it holds through the reset,
                       and the first status copy after ``hresetn`` rises sets ``LOF_SEEN`` for it.
   ==================  =======================================================================================

6.2 First access after a reset
------------------------------

The table gives the first access after each reset ends.

.. table:: First access after a reset

   ==================  =======================================================================================
   Reset               First access
   ==================  =======================================================================================
   ``hresetn``         A transfer in the first ``hclk`` cycle after ``hresetn`` rises is taken. The slave holds
                       ``ahb_hreadyout`` low until its registers leave reset (two cycles), then completes it
                       normally. No transfer is lost.
   ``core_rst_n``      While the core is in reset as seen from ``hclk``, reads of 0x020 to 0x030 return the
                       reset values and writes of core registers have no effect (6.3). The first write after
                       ``CORE_IN_RESET`` falls takes effect.
   ``lane_rst_n_k``    The lane's reset ends at the second rising edge of ``lane_clk_k`` after
                       ``lane_rst_n_k`` rises, when its synchronizer releases. The first window that the framer
                       judges is the word sampled at that edge with the last 31 bits of the word before it. The
                       lane is out of frame until it has found the frame twice.
   ==================  =======================================================================================

6.3 Domain in reset
-------------------

A write to ``CTRL``, ``ROW_LEN``, ``LOF_TIME``, ``LOS_WORDS`` or ``CMD``
while ``CORE_IN_RESET`` is set completes with OKAY, leaves the register
unchanged and sets ``WR_IN_RESET``. ``CORE_IN_RESET`` follows
``core_rst_n`` through a synchronizer in ``hclk`` and is set within 3
``hclk`` cycles of ``core_rst_n`` falling.

7 Deep-deskew top
=================

``bfrm_top_deep`` is the deep-deskew configuration of Bathindar-FRM. It
absorbs 2,560 UI of lane skew, twice ``bfrm_top``'s 1,280 UI. Everything in
sections 1 to 6 holds for it, but for what this section lists.

7.1 Ports
---------

The ports are those of section 3.1: the same names, directions, widths,
clocks and timing. The cell is named ``bfrm_top_deep``. No port is added
or removed.

7.2 Registers
-------------

The register map of section 4.1 holds, with one value changed:

.. table:: Register that differs

   =======  ======  ======  ==========================  ==========================
   Address  Name    Access  ``bfrm_top``                ``bfrm_top_deep``
   =======  ======  ======  ==========================  ==========================
   0x000    ``ID``  RO      0x4246524D ("BFRM")         0x42465244 ("BFRD")
   =======  ======  ======  ==========================  ==========================

Software tells the two tops apart by this value. Every other register,
field, reset value, access rule, response and the behaviour of sections
4.2 and 4.3 is the same on both tops, but that in section 4.3 no writer is
more than 88 rows ahead of the reader, of the SRAM's 128.

7.3 Deskew
----------

Section 5.4 holds with these limits:

.. table:: Deskew limits

   ==============================================  ==============  ==================
   Figure                                          ``bfrm_top``    ``bfrm_top_deep``
   ==============================================  ==============  ==================
   Lane skew absorbed, with up to 31 UI of word    1,280 UI        2,560 UI
   phase between two lanes' word boundaries
   Latest mark accepted after the first mark       42 lane words   82 lane words
   A mark later than this is late                  43 lane words   83 lane words
   ==============================================  ==============  ==================

From the first mark of an acquisition, every lane must give its own mark
within 82 lane words. Lanes skewed by 2,560 UI, with their word boundaries
up to 31 UI further apart on top of that (2,591 UI in all), are acquired,
come into frame and raise no alarm. A lane whose mark comes 83 words or
more after the first mark misses the window, and two missed windows in a
row raise ``STATUS.DSK_ALARM`` as in section 5.4. Wander within the
elastic buffer's bounds of section 5.2 (10.8 words early, 15 words late) at
2,560 UI of skew holds the line in frame. The rule that a lane's later marks come exactly a lane
frame after the last, the drops, and ``pp_valid`` around a drop are those
of section 5.4; at row lengths down to 40 the limit is the same 82 words.

7.4 Latency
-----------

The latency of the last lane to arrive is that of ``bfrm_top``. A lane that
arrives earlier waits longer in the deskew memory by its skew, up to 82
lane words, 1,312 core cycles (1.055 us), against 672 core cycles in
``bfrm_top``. Output words, their order and the continuity of ``pp_valid``
are the same as ``bfrm_top``'s for the same line.

7.5 Resets and clocks
---------------------

Sections 6 and 3.1 hold unchanged: each reset alone, the first access
after a reset, a domain in reset and a stopped lane clock behave as on
``bfrm_top``.
