.. ===========================================================================
.. 2026-12-21_closure.rst : both levels signed off against the outline
.. ===========================================================================

==================================================
Run record: closure sign-off of both levels
==================================================

The limits now hold the outline fixed at RTL freeze and the corrected cell
plans. The partition's ceiling is 22,000 cells with a die of at most
3,250 um2, and the top's is 16,400 cells with a die of at most 52,300 um2.
The top was laid out again after its port budgets were corrected (record
of the views against flat timing), and its hold cells fell with them
(record of the top's inserted cells). The partition is as it was at commit
8be2544.

``make signoff SIGNOFF_FLAGS=--record SIGNOFF_JOBS=8`` was run at commit
9e1f7f1. Both levels gave SIGNOFF PASS with their goals judged, and every
own check passed and was seen to fail on its broken input. The whole run
took 65 minutes, the partition's sign-off 22 minutes and the top's 28.

::

   SIGNOFF PASS bfrm_lane_pair: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   PASS  size         2 of 2 items passed, 59 s
           note: the design has 10951 of the 22000 cells planned
   SIGNOFF PASS bfrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals die_area_um2 pass 52259 (at most 52300)
   size cells pass 8164 cells (at most 24600), buffers and ties aside; 16400 planned
   PASS  drc          3 of 3 items passed, 1664 s
           note: the deck ran on 112 of the die's 559 windows; --seed draws others

1 Figures
=========

The table compares the recorded figures with those of commit 8be2544.

.. table:: Sign-off figures, commit 8be2544 and commit 9e1f7f1

   =================================  ==============  ==============  ==============  ==============
   Figure                             Partition       Partition       Top             Top
                                      8be2544         9e1f7f1         8be2544         9e1f7f1
   =================================  ==============  ==============  ==============  ==============
   Verdict                            PASS (26)       PASS (27)       PASS (29)       PASS (29)
   Setup slack, worst mode, SS        +48.7 ps        +48.7 ps        +42.5 ps        +77.4 ps
   Hold slack, worst mode, FF         +9.6 ps         +9.6 ps         +8.7 ps         +9.3 ps
   Cells, synthesized                 10,956          10,956          8,169           8,168
   Cells, placed                      11,898          11,898          18,537          15,812
   Die area                           3,245.4 um2     3,245.4 um2     52,259.4 um2    52,259.4 um2
   Mutants caught, drawn and control  29/30, 16/20    29/30, 16/20    28/30, 18/20    28/30, 18/20
   Lines and branches covered         100%, 95.1%     100%, 95.1%     99.6%, 97.8%    99.6%, 97.8%
   Static drop                        0.14%           0.14%           1.52%           1.52%
   Power at the sustained workload    1.03 mW         1.03 mW         93.8 mW         93.8 mW
   Port registers from the mean       2.7 ps          2.7 ps          12.1 ps         13.4 ps
   =================================  ==============  ==============  ==============  ==============

The partition's goals check now judges its die area, which adds one check
to its run. The top's power includes the eight SRAMs at 3 mW each and every
partition at its own run's 1.03 mW.

2 Own checks
============

``make signoff`` then ran the project's own checks on the same netlists,
with the results below.

.. table:: Own checks of the closure run, commit 9e1f7f1

   ======================================  ================================================  ======
   Check                                   Result                                            Limit
   ======================================  ================================================  ======
   Flat timing, both modes                 setup +79.2 ps at SS, hold +10.2 ps at FF          0 ps
   Views against flat timing               no path kinder on the views                       1 ps
   Gray buses, SS                          delay 125.2 ps, spread 62.8 ps                    600, 250 ps
   Gray buses, FF                          delay 57.4 ps, spread 30.3 ps                     600, 250 ps
   ``core_clk`` insertion and skew, SS     277.1 ps, 68.3 ps                                 595, 100 ps
   Lane clock insertion and skew, SS       124.7 ps, 4.3 ps from the partition pin           350, 80 ps
   Static drop of both levels added        1.65% (VSS), 1.45% (VDD)                          3%
   SLVT share                              partition 0.10%, top 7.05%                        25%
   Scan shift                              3 partition chains, 20 top chains, 0 failed
   Four-state run after reset              both levels pass
   ======================================  ================================================  ======

The top's SLVT share fell from 8.24% with the hold cells that went away. Each
own check was then run on its broken input (``make check-netlist-faults
check-timing-faults``), and every one failed as it must.

3 Not checked
=============

DRC ran on 36 of the partition's 40 windows and 112 of the top's 559. The
partition's views were not rewritten, since the partition did not change.
No seed regression was run at this commit, because the RTL is that of commit
8be2544, on which the regression of the same day ran.
