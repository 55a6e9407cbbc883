.. ===========================================================================
.. 2026-12-21_views_against_flat.rst : partition views against flat timing
.. ===========================================================================

==================================================
Run record: partition views against flat timing
==================================================

The top is signed off through the partition's Liberty views, and the
project's own flat check joins both netlists with each instance's SPEF. At
commit 8be2544 sign-off gave the top +42.5 ps of setup and +8.7 ps of hold,
while the flat check gave +9.9 ps of setup at SS (to ``dfct_oof[0]``) and
+1.1 ps of hold at FF (from ``scan_in[18]``). A view must never be kinder
than the design it stands for, so the difference was traced path by path.

``make check-views`` (``scripts/timing/check_timing.py views``) takes the
top's five worst flat paths of each mode, corner and check, the five worst
that touch the top and, from its second version on, the five worst that
cross a partition's boundary. It times each of them again on the views,
from the same start to the same end through the same partition ports, and
fails where the views are kinder by more than 1 ps.

1 Before
========

The first table is the check on the layout of commit 8be2544, with that
commit's constraints (the first version of the check, without the
crossing set). Kinder is the slack on the views less the flat slack.

.. table:: Worst flat paths and the same paths on the views, commit 8be2544

   ======  =====  =====  ==================================================  ========  ========  ========
   Corner  Mode   Check  Path                                                Flat      Views     Kinder
   ======  =====  =====  ==================================================  ========  ========  ========
   SS      func   setup  ``u_defect.dfct_oof[0]`` to ``dfct_oof[0]``         +9.87     +43.64    +33.77
   SS      func   setup  ``u_lof.lof`` to ``dfct_lof``                       +17.59    +51.37    +33.78
   SS      func   setup  ``u_dsk_writer_3.mask_0`` to SRAM ``wmask_in[0]``   +41.38    +41.38    0.00
   SS      shift  setup  ``scan_in[12]`` to a partition's chain              +4441.41  +4570.21  +128.80
   SS      shift  setup  ``lane_rst_n_11`` to an elastic buffer entry        +4449.32  +5325.54  +876.22
   FF      func   setup  ``u_defect.dfct_los[2]`` to ``dfct_los[2]``         +194.68   +211.64   +16.96
   FF      func   hold   ``scan_in[18]`` to ``u_dsk_writer_0.mask_0``        +1.07     +9.74     +8.67
   FF      func   hold   ``u_dsk_writer_6.pair_fault`` to a chain register   +9.63     +9.63     0.00
   ======  =====  =====  ==================================================  ========  ========  ========

Paths between registers of the top, and those between a partition and the
top's registers, agreed to within 0.1 ps, so the views' arcs, boundary
loads and drivers were sound. Every difference sat in a port budget or in
a bound that ignores clock latency.

2 Causes
========

The port budgets counted from ``at_mean_arrival``, which names the register
whose clock arrives nearest the mean. Reconvergence pessimism removal then
credits the clock buffers that this reference register shares with the
port's own register. On the views the reference was ``u_b1.errors[0]``,
which shares most of its branch with ``u_defect``, and the credit was
28.2 ps. Flat, the reference was a register of ``u_dsk_writer_5`` with
5.7 ps of credit. The pointer processor's register shares none of the
block's tree, so any such credit is optimistic.

The views hide the partitions' registers. Behind the views the mean
``core_clk`` arrival was 225.1 ps at SS and 135.8 ps at FF, over the top's
registers alone. With the partitions' core registers it was 211.5 ps and
127.3 ps. A later mean flatters output setup and input hold. The lane
clocks reach no register of the top, so behind the views the lane budgets
counted from the clock port, while flat they counted from the partitions'
lane registers at 118.2 ps (SS) and 70.2 ps (FF).

The partition's view ends the core reset's path into its lane-side reset
synchronizers at its ``core_rst_n`` pin, with a setup arc from which the
lane tree's insertion has been taken. The top's 600 ps bound on that path
ignores clock latency, so on the views it gained the insertion back. The
crossing set of the check found this on the rebuilt layout, 102.6 ps kinder
at SS and 62.7 ps at FF.

3 Fix
=====

The top's port budgets now come from ``constraints/common/bfrm_top_budgets.sdc``:

- In a session of one corner (sign-off, the flat check, the layout's
  reports) every budget counts from the mean arrival as a number on the
  ideal clock edge, so that no port path earns reconvergence credit. The
  layout's repair sessions hold both corners and keep the register nearest
  the mean.
- Behind the views, the core budgets give up 15 ps on output setup and input
  hold, which covers the 13.6 ps by which the top's own mean lies late.
- In mode shift, the lane budgets behind the views count from 60 ps (input
  hold) and 300 ps (input setup and output hold), around the lane
  registers' 70.2 to 118.2 ps. In mode func the lane scan ports keep the
  pin's edge, as sign-off measures them there.
- Behind the views, the core reset's bound into the partitions' lane clocks
  is 470 ps, 130 ps tighter than the 600 ps that holds flat, which covers the
  lane tree's 124.7 ps of insertion at SS.

The flat check and sign-off read the same files. Flat, the partitions'
registers are seen, so the allowances fall away and the flat result
stands for the budgets as written in the specification.

4 After
=======

The top was laid out again with these constraints. The second table gives
the check on that layout (``make check-views``, commit of this record).
Every path of every set is now as hard on the views as flat, or harder.

.. table:: Worst flat paths and the same paths on the views, after the fix

   ======  =====  =====  ==================================================  ========  ========  ========
   Corner  Mode   Check  Path                                                Flat      Views     Kinder
   ======  =====  =====  ==================================================  ========  ========  ========
   SS      func   setup  ``u_dsk_writer_6`` to ``u_dsk_ctrl.count[8]``       +79.19    +79.19    0.00
   SS      func   setup  ``u_lof.lof`` to ``dfct_lof``                       +86.34    +85.38    -0.96
   SS      func   setup  ``scan_in[17]`` to a partition's chain              +96.22    +82.18    -14.04
   SS      func   setup  ``core_rst_sync_n`` to a lane reset synchronizer    +119.47   +92.07    -27.40
   SS      func   hold   ``u_defect.dfct_loc[9]`` to a chain register        +27.25    +27.25    0.00
   SS      func   hold   ``lw_data[2]`` of a partition to the writer         +70.91    +70.84    -0.07
   SS      shift  setup  a partition's chain to ``scan_out[0]``              +4585.50  +4527.36  -58.14
   FF      func   setup  ``scan_in[17]`` to a partition's chain              +215.59   +207.30   -8.29
   FF      func   setup  ``u_defect.dfct_oof[2]`` to ``dfct_oof[2]``         +221.91   +215.21   -6.70
   FF      func   setup  ``core_rst_sync_n`` to a lane reset synchronizer    +325.86   +258.51   -67.35
   FF      func   hold   ``u_defect.dfct_loc[9]`` to a chain register        +10.20    +10.20    0.00
   FF      func   hold   ``lw_data[2]`` of a partition to the writer         +26.32    +26.31    -0.01
   ======  =====  =====  ==================================================  ========  ========  ========

Flat timing of the new layout (``make check-flat-timing``) gives +79.2 ps of
setup at SS and +10.2 ps of hold at FF, in both modes. The shift-mode
sets are the same in both modes where the paths are the same, and the
crossing set in shift is 10 to 58 ps harder on the views.

5 Left open
===========

The partition's views are written in mode func, with ``scan_mode`` low.
In mode shift the partitions' reset synchronizers are bypassed, and the
lane reset ports reach the elastic buffers' entries through the bypass.
The views have no such path, so the top's shift timing of those ports rests
on the flat check alone. Flat, they keep more than 4.4 ns of their 10 ns
cycle. Sign-off takes one view per corner for every mode, so a shift view
cannot be given beside the func view.

The check compares five paths of each set, not every endpoint.
