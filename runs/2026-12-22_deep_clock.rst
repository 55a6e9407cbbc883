.. ===========================================================================
.. 2026-12-22_deep_clock.rst : run record of the deep top's SRAM clock branches
.. ===========================================================================

==================================================
Run record: clock branches of the deep-deskew top
==================================================

1 Result
========

``bfrm_top_deep`` was laid out with the SRAM branches of the Bathindar-FRM
specification, section 16.5. Its layout at commit 1d98d02 (``make
bfrm_top_deep-final``, with the buffer recovery and the left pins of the
commits before it) gave SIGNOFF PASS with 29 checks, and every own check
passed. On the routed top the ``core_clk`` skew over every sink is 65.4 ps
at SS and 45.2 ps at FF (target 70 ps at each), and the insertion delay
is 333.1 ps at SS (limit 595 ps). The SRAM inputs take 388 hold cells,
against a target of 150: that target is missed, and section 6 says why.
Release 1.5's branches took 493 on the same placement in a trial.

2 Cause in release 1.5
======================

Release 1.5's record put the SRAMs' fall in lead from 45 ps at SS to 25 ps
at FF down to branches that were mostly wire. The trials below split each
branch's delay into the cells' and the wires' share at both corners
(``scripts/analysis/sram_leads.tcl``), and they show a fuller cause:

* An SRAM's lead at FF is what is left of its lead at SS after every
  delay on its branch, and on the registers' paths below the tap, has
  scaled from SS to FF. Wire delay does not scale. The cell delay of a
  strong buffer with a light load scales least of the cells: ``BUFx12f``
  driving 5 to 10 fF keeps about 0.6 of its SS delay at FF, where an RVT
  ``BUFx2`` or ``BUFx4f`` driving 20 to 50 fF keeps 0.45 to 0.5 (the kit's
  Liberty tables).
* Release 1.5's tap buffers were ``BUFx4f`` driving up to 190 um of wire,
  and its branch buffers ``BUFx12f`` and larger, so its branches were made
  of both.
* Hold at an SRAM input also rests on the common path of the SRAM's
  branch and the launching register's clock, where the timer removes the
  derates' pessimism: 2.6 ps at FF for a branch tapped at the root, 7.2 ps
  for one tapped at the first level.
* The global routes' hold repair added cells to SRAM inputs whose slack
  before repair was up to about 17 ps, above its 10 ps margin, so an SRAM
  whose 64 data bits lie a few picoseconds short takes 64 cells or more.

3 Trials
========

Each trial is ``make clock-trial TRIAL=NAME``: the clock tree and global
routing steps on the deep top's placement of commit ac6f264, with the
settings of ``flow/bfrm_top_deep/trials/NAME.tcl`` on top of the level's,
measured on the global routes after repair. The table gives the lead at
SS and FF (the mean of the top's registers less the SRAM's clock arrival,
lowest of the eight) and the hold cells at the SRAM inputs.

.. table:: Trials on the global routes

   =============  =================================================  ========  ========  ========  =========
   Trial          Branches                                           Lead SS   Lead FF   Skew SS   Hold
                                                                     (ps)      (ps)      (ps)      cells
   =============  =================================================  ========  ========  ========  =========
   release_1_5    release 1.5's, 50 ps                               49.1      25.3      63.9      493
   launching_lvt  taps on the launching path, release 1.5's LVT      47.6      23.2      81.3      691
                  cells, 55 ps
   lead_50        the level's, 50 ps                                 45.1      18.0      64.5      503
   final          the level's, 55 ps                                 49.1      27.5      79.4      316
   lead_58        the level's, 58 ps                                 50.2      28.7      73.0      309
   =============  =================================================  ========  ========  ========  =========

By SRAM, the final trial's hold cells are 23, 6, 10, 7, 0, 108, 37 and 125
for ``u_dsk_ram_0`` to ``u_dsk_ram_7``; release 1.5's are 54, 39, 56, 83, 0,
79, 80 and 102. The loaded RVT cells, not the taps alone, gave the gain:
the same taps with release 1.5's LVT cells took 691. A later lead moves
the count little (309 at 58 ps), because ``u_dsk_ram_5`` and
``u_dsk_ram_7`` are tapped at the root and at the second level 125 um
away, with repeaters, and keep a lead at FF of about 30 ps whatever their
aim.

Three approaches were tried earlier on scripts that were not kept, on the
placement before the pin-edge keep-out of design review DD-7:

* Every branch tapped at the root with ``BUFx12f`` repeaters every 40 um:
  1,023 hold cells, leads at FF 19 to 35 ps, since the repeaters are light
  strong buffers.
* The SRAMs left on the register tree, scheduled 55 ps early by the tree
  builder's own scheduling of clock latency: on the placement estimate the tree came out 16.5 ps skewed in
  all with the SRAMs 5 ps ahead, and its insertion delay rose to 405 ps.
* Each SRAM's lead set again on the global routes from its worst hold
  slack at FF, between 50 and 58 to 64 ps: 245 to 369 hold cells, with
  the skew on the global routes at 72 to 79 ps.

4 Routed top
============

The first routed layout of the branches, at commit ac6f264, came to a
skew of 61.1 ps at SS and 39.1 ps at FF with 316 hold cells at the SRAM
inputs, but its cells took 1,989.0 um2 against the goal of 1,970 and its
left pins stood 5.664 um above release 1.5's. The buffer recovery on the
global routes and the left pins at their places moved the placement, and
the layout that was signed off differs from it in every SRAM's branch.
The table gives the clock of the signed-off layout (``report_routed.tcl``
and ``scripts/analysis/sram_leads.tcl`` with extracted parasitics, 5%
derates).

.. table:: Core clock of the routed deep top against release 1.5's top

   =======================================  ============  ============  ============
   Figure                                   bfrm_top 1.5  deep, SS      deep, FF
   =======================================  ============  ============  ============
   Insertion delay (ps)                     247.2 (SS)    333.1         188.1
   Skew over every core sink (ps)           60.4 / 34.1   65.4          45.2
   Mean of the top's registers (ps)         238.0 (SS)    314.6         176.2
   SRAM leads, lowest to highest (ps)       40.9 to 51.2  28.2 to 47.0  20.0 to 33.3
                                            (SS)
   Setup slack of core_clk (ps)             +81.0         +61.0         +203.3
   Hold slack of core_clk (ps)              +23.2 / +8.4  +27.7         +2.8
   =======================================  ============  ============  ============

.. table:: SRAM leads on the routed deep top (ps)

   ======  =====  =====  =====  =====  =====  =====  =====  =====
   Corner  0      1      2      3      4      5      6      7
   ======  =====  =====  =====  =====  =====  =====  =====  =====
   SS      38.4   47.0   34.1   28.2   32.9   35.7   42.6   40.1
   FF      20.1   33.3   29.4   30.7   28.4   25.6   25.2   20.0
   ======  =====  =====  =====  =====  =====  =====  =====  =====

The leads at FF are about 0.7 of those at SS, against 0.54 in release 1.5,
so the lead holds better. But the global routes read the deep top's SRAM
leads about 17 ps larger than the extracted wires on average, where
release 1.5's were 5 ps larger, and unevenly, so the 55 ps aim came to
28.2 to 47.0 ps after routing. Hold was repaired on the global routes, so
the routed top keeps 2.8 ps of hold at FF in the flow's timing (5.7 ps in
sign-off), against 8.4 ps in release 1.5.

The deep top's inserted cells are 8,341 from synthesis, 1,128 hold cells
(388 at the SRAM inputs: 5, 6, 24, 36, 0, 83, 73 and 161 for
``u_dsk_ram_0`` to ``u_dsk_ram_7``, 317 of them on ``wdata_in``), 341 clock
tree cells (27 of them the SRAM branches' tap, delay and repeater
buffers), 732 port buffers, 1,479 for slew and load, 47 from timing
repair, 20 scan cells and 260 spares, 12,348 in all.

5 Routing at the SRAMs' pin edge
================================

The first detailed route of the deep top ended with 2,835 violations (M4
spacing, shorts and end-of-line rules), all in columns at the SRAMs' pin
edges. The 128x64's M4 supply rails start 0.048 um inside that edge, every
0.768 um, where the 64x64's start 0.096 um in every 1.536 um, and the
router's vias onto the pins left M4 too close to them. An M5 obstruction
0.35 um wide over each pin edge kept the vias off the pins, and the route
ended with none (design review DD-7).

6 Target missed
===============

The hold cells at the SRAM inputs stay above the target of 150 after the
three approaches of section 3 that were kept in trials (the trials ran at
commit 1e93568, before the buffer recovery), each well founded
on the cause of section 2 (taps on the launching path, loaded RVT cells,
a later lead) and the three tried before them. The best figure is 309 at a
58 ps lead, with the skew on the global routes at 73.0 ps; the level takes
55 ps, whose routed skew (65.4 ps at SS) keeps within its target, and the
signed-off layout has 388 cells.
What limits it is that the SRAMs whose writers lie furthest from the
tree's early nets (``u_dsk_ram_5`` to ``u_dsk_ram_7`` on these placements)
need long branches, whose repeaters and wire keep about 30 ps of lead at
FF, and that the global routes read the branches differently from the
extracted wires, so the aim cannot be set closer than about 16 ps after
routing. Setting each branch again on the routed top, with extracted
parasitics and hold repaired after it, is the next step; it is listed in
the README's open items.
