.. ===========================================================================
.. 2026-12-21_unannotated_drivers.rst : drivers without parasitics in flat timing
.. ===========================================================================

=====================================================
Run record: drivers without parasitics in flat timing
=====================================================

The flat check (``make check-flat-timing``) links both netlists and reads
the top's SPEF, then the partition's SPEF once for each of the eight
instances (``read_spef -path``). On the layouts of release 1.0 (commit
d4501f6) its annotation report gave 2 drivers without parasitics in the
partition and 29 at the top, and passed without naming them:

.. code-block:: text

   bfrm_lane_pair: Found 2 unannotated drivers.
   bfrm_lane_pair: Found 0 partially unannotated drivers.
   bfrm_top: Found 29 unannotated drivers.
   bfrm_top: Found 0 partially unannotated drivers.

1 Drivers
=========

Every driver was looked up in the DEF of the level that owns it (the
partition's own DEF for a pin inside an instance), in the SPEF's name map
and ``*D_NET`` entries, and in the routed and synthesized netlists. All 31
are the carry output (``CON``) of an ``FAx1`` full adder whose sum alone is
used. The table gives each group with its reason.

.. table:: Drivers without parasitics, release 1.0

   =========  =====  ========================================  ===============  =================================================
   Level      Count  Drivers                                   Nets             Reason
   =========  =====  ========================================  ===============  =================================================
   partition  2      ``_11536_/CON``, ``_14996_/CON``          ``_03491_``,     Last stage of each lane's subtraction against the
                                                               ``_06952_``      synchronized read pointer. The carry has had no
                                                                                load since synthesis, and the DEF net holds the
                                                                                driver alone with no wire.
   top        16     the same two pins in ``u_lane_pair_0``    the same nets    As in the partition, once for each instance.
                     to ``u_lane_pair_7``
   top        9      ``_11255_/CON``, and ``_11424_/CON``      ``_05882_``,     Three-input XOR mapped onto a full adder, whose
                     to ``_11445_/CON`` in steps of 3          ``_06052_`` to   sum feeds ``u_descrambler.b1_byte[0]`` and
                                                               ``_06080_``      ``u_b1.fold[0]`` to ``[7]``. The carry has had no
                                                                                load since synthesis, and the DEF net holds the
                                                                                driver alone with no wire.
   top        4      ``_11135_/CON``, ``_11137_/CON``,         none             Adders of the B1 counter. Timing repair moved the
                     ``_11138_/CON``, ``_11141_/CON``                           loads of their carries (``_05758_``, ``_05761_``,
                                                                                ``_05763_``, ``_05767_``) onto new ``MAJx2`` and
                                                                                ``INVx1`` cells (``remap19109``, ``remap19110``
                                                                                and others), and the ``CON`` pins were left with
                                                                                no net in the netlist or the DEF.
   =========  =====  ========================================  ===============  =================================================

None of these nets has a ``*D_NET`` or a name-map entry in its SPEF, and none
has a wire in its DEF. An output pin with no load starts no timing path and
sees no load in its cell's delay tables, so no flat path rests on them.

A full comparison of the DEF's wired nets with the SPEF's ``*D_NET`` names
was made for this record. In the partition 12,040 of 12,042 DEF nets are
wired and the SPEF holds exactly those 12,040. At the top 17,577 of 17,597
are wired and the SPEF holds those and 11 more, the unused input ports
``ahb_htrans[0]`` and ``ahb_hwdata[22]`` to ``[31]``, whose ``*D_NET`` holds
the port alone. Every ``*D_NET`` names a DEF net once backslash escapes are
removed (``u_core_rst_sync\.stage1`` against ``u_core_rst_sync.stage1``), so no
routed net loses its parasitics through escaping. The SPEF needed no
change.

2 Check
=======

The flat session now writes every driver that the annotation report lists,
and the check finds the pin's net in the owning level's DEF and SPEF and
gives it one of the classes below. A driver whose instance is not a
component of that DEF fails, because a name that does not match may hide a
routed net.

.. table:: Classes of drivers without parasitics

   ==============================  ======  ==========================================================
   Class                           Result  Seen in the DEF and the SPEF
   ==============================  ======  ==========================================================
   output pin without a net        named   no DEF net connects the pin
   net without load or wire        named   DEF net with the driver alone, no wiring, no ``*D_NET``
   loads joined without wire       named   DEF net with loads, no wiring, no ``*D_NET``
   routed net without parasitics   fails   DEF net with wiring
   SPEF net not matched by name    fails   ``*D_NET`` present but not annotated
   loads outside the SPEF network  fails   partially annotated driver
   ==============================  ======  ==========================================================

``make check-timing-faults`` now also runs the partition's flat check on a
SPEF from which ``tests/cases/drop_spef_net.py`` has removed the first
``*D_NET`` of a net driven by a cell pin with a load, here ``_00001_``
(``u_lane_core_0.u_eb_read.lw_data[0]`` ``QN`` to a scan input and an
inverter).

3 Results
=========

The same release layouts were checked before and after the change. The
before-and-after table gives the check's outcome.

.. table:: Flat check on release 1.0's layouts

   ===================  ===================  ====================  ============================================  ======
   Run                  Partition drivers    Top drivers           Named                                         Result
   ===================  ===================  ====================  ============================================  ======
   before               2                    29                    no                                            PASS
   after                2                    29                    yes, all without load or wire, or no net      PASS
   SPEF without a net   3                    not run               ``_00001_`` as routed net without parasitics  FAIL
   ===================  ===================  ====================  ============================================  ======

The counts did not fall, because no class was a real miss. The report of
the run after the change reads, in part:

.. code-block:: text

   bfrm_top: 29 drivers without parasitics
   bfrm_top:   25  net without load or wire
   bfrm_top:    4  output pin without a net

and on the SPEF without ``_00001_``:

.. code-block:: text

   bfrm_lane_pair  routed net without parasitics   _00001_     u_lane_core_0.u_eb_read.lw_data\[0\]$_DFFE_PP_/QN  NOT ANNOTATED
   check-flat: FAIL

Worst slacks were unchanged by the change.

4 Not checked
=============

Only the class of a routed net was seen to fail on a bad input. The classes
of a name that does not match and of a partially annotated driver have
no broken input of their own, and no driver of the release layouts has
loads joined without wire. The classes are taken from the SS session of
mode func, and the other sessions read the same netlists and SPEF. The
full comparison of wired nets with ``*D_NET`` entries in section 1 is not
part of the check, which looks only at the drivers that the annotation
report lists.
