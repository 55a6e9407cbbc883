.. ===========================================================================
.. 2026-12-20_first_pass.rst : both levels through whole sign-off
.. ===========================================================================

==================================================
Run record: first full pass of both levels
==================================================

The top's first whole run (record 2026-12-20_top_signoff.rst) left four
items open. Two of them had one cause. The partition's timing views were
written with ``scan_mode`` free, so the reset synchronizers' scan bypass
carried ``core_rst_n`` to every register of the lane clocks, and the view
asked up to 699 ps of setup at that pin against a lane clock at SS. The
top bounds that crossing at 600 ps, so eight reset paths failed by up to
257 ps. That bypass exists only in mode shift, where the tester holds the
resets still.

The views are now written in mode func, with ``scan_mode`` held low and
``scan_en`` free (commit 62076df). So that the views keep their scan output
arcs for the chains that the top links, every scan output is now gated by
``scan_en`` rather than ``scan_mode``. The core reset's setup against the
lane clocks fell to -14 ps at SS. Timing repair put pairs of inverters in
the ``scan_en`` tree, so the netlist check of the scan enable now follows
inverters and fails an enable that arrives inverted (commit b80a6b1).

The lane ports' shift budgets were measured by sign-off from the core
clock tree's mean arrival of 0.2235 ns at SS, since the lane clocks reach
no register of the top. The shift constraints now give those ports 300 ps
more than their 4.0 ns budget (commit 16a1c26), which is tighter than the
budget.

.. table:: Whole runs of this record

   ===========  ========  ===========  ==========  =========  =====================
   Level        Commit    Verdict      Setup (ns)  Hold (ns)  Checks
   ===========  ========  ===========  ==========  =========  =====================
   top, before  5a731f9   FAIL         -0.2571     +0.0064    26 passed, 4 failed
   partition    e309311   PASS         +0.0487     +0.0096    26 passed
   top          9148458   PASS         +0.0850     +0.0095    29 passed
   ===========  ========  ===========  ==========  =========  =====================

Both runs used ``--record``. The top's run:

::

   PASS  slack        45 of 45 items passed, 177 s
   PASS  sdc          37 of 37 items passed, 497 s
   PASS  ir           2 of 2 items passed, 632 s
   PASS  mutants      2 of 2 items passed, 1222 s
   PASS  drc          3 of 3 items passed, 1228 s
   PASS  levels       1 of 1 items passed, 0 s
   note: the deck ran on 112 of the die's 559 windows; --seed draws others
   note: 64161 markers lie in 14 rules that stock blocks break too, and are not judged
   SIGNOFF PASS bfrm_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: synth_cells=8168 die_area_um2=52259 power_mw=93.735 setup_slack_ns=0.08503 hold_slack_ns=0.009506

The partition's run:

::

   PASS  slack        39 of 39 items passed, 110 s
   PASS  drc          3 of 3 items passed, 934 s
   note: the deck ran on 36 of the die's 40 windows; --seed draws others
   SIGNOFF PASS bfrm_lane_pair: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   figures: synth_cells=10956 die_area_um2=3245.4 power_mw=1.0283 setup_slack_ns=0.048741 hold_slack_ns=0.009631

The project's own checks ran on the same netlists (commit b5ce55b). The
top's flat timing with both netlists and each instance's SPEF gave setup
+62.6 ps at SS and hold +9.6 ps at FF, the 32 Gray buses at most 125.2 ps
of delay and 62.2 ps of spread at SS, and ``core_clk`` 275.6 ps of
insertion with 74.8 ps of skew over partitions, top and SRAMs. The static
drop of both levels added per rail is 1.65% on VSS against 3%.

Mutant survivors remain at both levels, within the bars. At the top they
are numbers 0, 9, 12 and 28 of the general draw and 101, 102, 105 and 109
of the control draw. In the partition they are 4, 5 and 19, and 97, 99,
102 and 108. DRC ran on a sample of windows at each level, as noted above.
