.. ===========================================================================
.. 2026-12-21_seed_regression.rst : testbench runs over seeds 1 to 20
.. ===========================================================================

==================================================
Run record: seed regression of the testbench
==================================================

The bench check runs each of the twelve testbench runs with one draw of the
lanes' bit delays and clock phases (the specification, section 14.1). The
seed regression runs every one of them with seeds 1 to 20 instead. It
builds the testbench once in the simulator from the RTL of the design
description, the SRAM model and the clock gate model, and runs the 240
cases six side by side, each on one CPU. Every run gets ``+period_ns=0.80376``
last, as in the bench check, and run skew takes the regression's seed in
place of its own seed 3.

``make regress SEEDS=20`` was run at commit 57a6bfd, with the regression's
own files added and ``rtl/``, ``sim/`` and ``tb/`` as committed. Every run
passed, in 72 s of wall time.

::

   6 runs side by side, each held to one CPU (0 1 2 3 4 5)
   limits: 120 s of wall time, 1e+06 ns of simulated time; +period_ns=0.80376 added to every run
   REGRESS PASS: 240 of 240 runs passed

The table gives the result of each run, with the simulated time at which
its runs ended.

.. table:: Runs over seeds 1 to 20 at commit 57a6bfd

   ==========  ===================  ==============  ========================
   Run         Seeds passed of 20   Failing seeds   Simulated time (us)
   ==========  ===================  ==============  ========================
   workload    20                   none            28.7
   inservice   20                   none            390.8
   skew        20                   none            57.0 to 61.6
   rowlen      20                   none            53.0
   los_lof     20                   none            61.1
   clock_stop  20                   none            51.9
   b1_bypass   20                   none            38.7
   reset_lane  20                   none            33.4 to 33.5
   reset_core  20                   none            47.3 to 47.5
   reset_ahb   20                   none            34.8
   wander      20                   none            38.7
   slip        20                   none            93.7 to 93.9
   ==========  ===================  ==============  ========================

Seeds 21 to 100 of every run were then run in the same way, and all 960
passed.

The regression was also run on the tree before the fix of design review
TB-2 (the parent of commit 8be2544). There run skew failed with 5 of 20
seeds, each with the message that found TB-2:

::

   skew    6  FAIL  BENCH FAIL at 25083.370 ns, core cycle 31208: 1,280 UI of skew: deskew alarm before lock
   skew   11  FAIL  BENCH FAIL at 29681.370 ns, core cycle 36928: 1,280 UI of skew: deskew alarm before lock
   skew   12  FAIL  BENCH FAIL at 25013.370 ns, core cycle 31120: 1,280 UI of skew: deskew alarm before lock
   skew   18  FAIL  BENCH FAIL at 25071.370 ns, core cycle 31193: 1,280 UI of skew: deskew alarm before lock
   skew   20  FAIL  BENCH FAIL at 25097.370 ns, core cycle 31225: 1,280 UI of skew: deskew alarm before lock

Seed 3 passed on that tree, because the simulator draws other values from a
seed than Verilator, which the bench check uses. A seed number found by
one simulator must therefore be run again in the other. ``make
regress-faults`` saw the regression fail on a test name that the bench does
not know, on a limit of 1 s of wall time and on a limit of 5 us of
simulated time.

The seed draws only bit delays and clock phases. Lane frequencies are set
by lane group, the same for every seed. Runs skew and wander draw only the
lanes between the earliest and the latest, whose skew is fixed, so skew
ended at one of two times and wander printed the same log for every seed.
Runs inservice, workload, rowlen and b1_bypass gave five distinct logs over
the 20 seeds, and the other runs a distinct log for most seeds. No netlist
was run.

Release 1.2
===========

Release 1.2 takes the change of the specification, section 15.1, into the
RTL and the bench, and puts the deskew lanes' write positions on clock
gates. ``make regress SEEDS=20 REGRESS_JOBS=4`` was run on the RTL, SRAM
and clock gate models and bench of commit 54f17fd, from a working tree
whose other changes were layout scripts. Every run passed.

::

   4 runs side by side, each held to one CPU (0 1 2 3)
   limits: 120 s of wall time, 1e+06 ns of simulated time; +period_ns=0.80376 added to every run
   REGRESS PASS: 240 of 240 runs passed

.. table:: Runs over seeds 1 to 20 on the RTL of commit 54f17fd

   ==========  ===================  ==============  ========================
   Run         Seeds passed of 20   Failing seeds   Simulated time (us)
   ==========  ===================  ==============  ========================
   workload    20                   none            28.7
   inservice   20                   none            390.8
   skew        20                   none            57.0 to 61.6
   rowlen      20                   none            53.0
   los_lof     20                   none            61.1
   clock_stop  20                   none            51.9
   b1_bypass   20                   none            182.2
   reset_lane  20                   none            33.4 to 33.5
   reset_core  20                   none            47.3 to 47.5
   reset_ahb   20                   none            44.6
   wander      20                   none            38.7
   slip        20                   none            93.7 to 93.9
   ==========  ===================  ==============  ========================

Runs b1_bypass and reset_ahb are longer than in the first table, because
the bench now holds the block-mode cases of section 15.1.


Release 1.4's change
====================

The latched LOF of the specification, section 15.4, adds the cases of the
top testbench's ``lof_seen`` behind run los_lof, since the bench holds
twelve runs at most. ``make regress SEEDS=20
REGRESS_DESIGN=designs/bfrm_top_lof_seen.json REGRESS_JOBS=4`` was run at
commit 1880b18, on the change's patched RTL and testbench as ``make
eco-sources`` writes them. Every run passed, in 103 s of wall time.

::

   4 runs side by side, each held to one CPU (0 1 2 3)
   limits: 120 s of wall time, 1e+06 ns of simulated time; +period_ns=0.80376 added to every run
   REGRESS PASS: 240 of 240 runs passed

.. table:: Runs over seeds 1 to 20 on the changed RTL of commit 1880b18

   ==========  ===================  ==============  ========================
   Run         Seeds passed of 20   Failing seeds   Simulated time (us)
   ==========  ===================  ==============  ========================
   workload    20                   none            28.7
   inservice   20                   none            390.8
   skew        20                   none            57.0 to 61.6
   rowlen      20                   none            53.0
   los_lof     20                   none            177.2
   clock_stop  20                   none            51.9
   b1_bypass   20                   none            182.2
   reset_lane  20                   none            33.4
   reset_core  20                   none            47.3 to 47.5
   reset_ahb   20                   none            44.6
   wander      20                   none            38.7
   slip        20                   none            93.7 to 93.9
   ==========  ===================  ==============  ========================

Run los_lof is longer than before by the LOF_SEEN cases that follow it.
The unit testbench of the host interface (``make lof-unit``) runs its own
three seeds and is not part of this regression.

Release 1.5's folded RTL
========================

Release 1.5 takes the latched LOF into ``rtl/`` and the top testbench with
its LOF_SEEN cases into ``tb/``, where they equal the locked copies. ``make
regress SEEDS=20 REGRESS_JOBS=3`` was run at commit 609b301, whose RTL and
testbench are those of commit da123bd, the fold. Every run passed, with
the same simulated times as the change's patched RTL at commit 1880b18.
An earlier run at commit da123bd, whose working tree the summary marks as
holding uncommitted changes, also passed 240 of 240; it is not the run of
record.

::

   3 runs side by side, each held to one CPU (0 1 2)
   limits: 120 s of wall time, 1e+06 ns of simulated time; +period_ns=0.80376 added to every run
   REGRESS PASS: 240 of 240 runs passed

.. table:: Runs over seeds 1 to 20 on the RTL of commit 609b301

   ==========  ===================  ==============  ========================
   Run         Seeds passed of 20   Failing seeds   Simulated time (us)
   ==========  ===================  ==============  ========================
   workload    20                   none            28.7
   inservice   20                   none            390.8
   skew        20                   none            57.0 to 61.6
   rowlen      20                   none            53.0
   los_lof     20                   none            177.2 to 177.3
   clock_stop  20                   none            51.9
   b1_bypass   20                   none            182.2
   reset_lane  20                   none            33.4 to 33.5
   reset_core  20                   none            47.3 to 47.5
   reset_ahb   20                   none            44.6
   wander      20                   none            38.7
   slip        20                   none            93.7 to 93.9
   ==========  ===================  ==============  ========================

Deep-deskew top
===============

``make regress-deep SEEDS=20`` ran the deep top's testbench
(``tb/bfrm_top_deep_tb.sv``) with the configuration define and the 128x64
SRAM's model at commit a755e8f, whose uncommitted changes were documents
only. Every run passed at every seed.

.. table:: Deep top's runs over seeds 1 to 20 at commit a755e8f

   ==========  ===================  ==============
   Run         Seeds passed of 20   Failing seeds
   ==========  ===================  ==============
   workload    20                   none
   inservice   20                   none
   skew        20                   none
   late_mark   20                   none
   rowlen      20                   none
   los_lof     20                   none
   clock_stop  20                   none
   b1_bypass   20                   none
   reset_lane  20                   none
   reset_core  20                   none
   reset_ahb   20                   none
   wander      20                   none
   ==========  ===================  ==============
