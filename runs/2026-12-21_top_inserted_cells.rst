.. ===========================================================================
.. 2026-12-21_top_inserted_cells.rst : cells added to the top after synthesis
.. ===========================================================================

==================================================
Run record: cells added to the top after synthesis
==================================================

At commit 8be2544 the top grew from 8,169 synthesized cells to 18,537
placed, while the plan expected about 2,000 to 3,000 hold cells at the SRAM
inputs and little else. ``make bfrm_top-inserted`` (``flow/scripts/report_inserted.tcl``)
now sorts every cell of the final database that is not a filler, tap or
end cap by the name that the flow's steps give the cells they add, and
follows each hold and slew cell along its chain, through buffers and
inverters, to the register, port or macro pin at each end.

1 Breakdown
===========

The table gives the classes at commit 8be2544 (the report run on that
commit's final netlist) and after the port budgets were corrected (the
layout of commit dc9a86d, which the closure sign-off run timed).

.. table:: Cells of the top's final database by class

   ==================================================  ==========  ==========
   Class                                               8be2544     dc9a86d
   ==================================================  ==========  ==========
   From synthesis (kept or resized)                    8,096       8,085
   Hold                                                5,609       3,242
   Slew, capacitance and long wires                    3,131       2,438
   Port buffers                                        732         730
   Timing repair (rebuffering, cloning, remapping)     642         964
   Clock tree, SRAM clock branches included            307         333
   Scan output gates                                   20          20
   **Placed, as sign-off counts them**                 **18,537**  **15,812**
   ==================================================  ==========  ==========

The next table places the hold cells by the path that they delay.

.. table:: Hold cells by path

   ==================================================  ==========  ==========
   Path                                                8be2544     dc9a86d
   ==================================================  ==========  ==========
   Top registers to SRAM inputs                        2,056       1,951
   Lane inputs to the partitions                       2,333       500
   Partition lane words to the writers' registers      685         449
   Scan outputs and other output ports                 178         168
   Scan chains between top registers                   180         119
   Lane resets to the partitions                       63          0
   Other                                               114         55
   ==================================================  ==========  ==========

2 Cause and fix
===============

The 2,333 hold cells on the lane inputs were the largest class and had no
cause in the design. In mode shift the lane budgets counted from the lane
clock's edge at the top's pin, because the lane clocks reach no register of
the top and the partitions' registers are hidden behind their views. The
partitions' lane registers are clocked 70.2 ps (FF) to 118.2 ps (SS) after
that edge, and their views ask for 42 to 44 ps of hold at the pin, so data
valid from 0 ps after the pin's edge needed about four buffers on every
lane bit. A lane input in mode shift is not even captured, since every
lane flop takes its scan input while ``scan_en`` is high. The shift budgets
now count from 60 ps behind the views, inside the lane registers' arrival,
so the budget is still met as the specification states it (the record of
the views against flat timing gives the whole change). Lane resets gained
the same and need no hold cell.

3 Classes that remain
=====================

- The SRAM inputs take 1,951 hold cells, within the plan's estimate. The
  SRAM's hold of 50 ps becomes 63 ps with its derate and uncertainty,
  and its clock branch is balanced to the registers around it, so each of
  its 1,136 input pins needs one or two cells.
- The lane inputs keep 500 hold cells, about one per bit. They appear
  only at global routing, where the lane trees' routed wires add a few
  picoseconds to the partitions' clock pins. A hold margin of 5 ps in place
  of 10 ps at that step changed the count by less than 2% (trial on the
  clock tree database of dc9a86d, not committed).
- The lane words into the writers take 449. The partitions' core registers
  launch about 14 ps ahead of the top's mean (section 1 of the views
  record), so a short wire into a writer register needs a cell.
- Output ports take 168, nearly all of them scan outputs in mode shift, where a chain's last bit must stay
  300 ps after the lane clock's edge to cover the latest lane register
  arrival that sign-off measures.
- Slew and long-wire repair adds 2,438 cells. The top spans 420.768 um, and
  its writers, column slices and host interface drive buses across it.
  Placement found 304 slew, 89 capacitance and 406 long-wire violations on
  427 nets, and global routing found 514 long wires. The largest groups
  are register to logic (810) and register to register (382).
- Port buffers are one per signal port, and the clock tree is the core
  tree with its eight SRAM branches and the ``hclk`` tree.

Global routing's own repair adds most of the late hold cells. After its
buffering for slew, setup was -173.6 ps on 188 endpoints, and setup repair
resized 1,777 cells (766 of them to another Vt), after which hold repair
added 1,396 cells. A trial that kept the hold margin at 5 ps at that step
added 1,416. Neither trial was committed.

4 Not checked
=============

The classes follow the names that the flow's steps give to the cells they
insert. A cell that a step adds under another name would count as
synthesis, and the synthesis count fell by only 84 cells, so at most that
many are misplaced. No trial changed the floorplan to shorten the buses.
