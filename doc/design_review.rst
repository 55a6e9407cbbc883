.. ===========================================================================
.. design_review.rst : design review findings and their fixes
.. ===========================================================================

==========================================
Bathindar-FRM design review
==========================================

The architecture was reviewed against the requirements by working concrete
cases through it, and each finding below was shown by a failing case. SR-1
to SR-4 come from a second review of the changed architecture, TB-1 and
TB-2 were found by the top-level testbench, R-1 to R-4 by a reading of
the signed-off design, R-5 to R-8 in the ECO of release 1.1, CR-1 to
CR-7 in the review of the changed clock plan of release 1.2, whose cases
were worked through the new plan and its layout runs, and SP-1 to SP-10 in
the review of the spare cell plan of release 1.3 (Bathindar-FRM
specification, section 15.3). SP-1 to SP-6 were worked through the plan
against release 1.2's layouts before the first spare was placed, and
SP-7 to SP-10 came from the first layout runs with spares. LS-1 to LS-9
came from the latched LOF of release 1.4, its tests and its layout on the
spares (specification, section 15.4). CT-1 to CT-8 came from the review
of release 1.5's core clock tree (specification, section 15.5), whose
cases were worked through the new plan against release 1.4's tree and the
layout runs of the plan (Run record: core clock tree of release 1.5).
DD-1 to DD-5 came from the review of the deep-deskew derivative's plan, and
DD-6 to DD-12 from its RTL, testbench and layout (specification, section
16). PR-1 to PR-3 were found at the ports of both tops with legal input,
and PR-4 to PR-6 by the work of mending them (specification, section
15.6). The table gives each finding with its severity, its fix and the test or run
that covers it.

.. table:: Design review findings

   =====  ===============================================  ========  ===============================================  ==============================================
   Case   Failing case                                     Severity  Fix                                              Covered by
   =====  ===============================================  ========  ===============================================  ==============================================
   DR-1   The writer restarted its address at every        high      Each lane's write address runs freely modulo     bench run rowlen (row lengths 40 and 57 with
          frame mark. A lane frame of ``9 L`` words is                64 from one common frame at acquisition, and     37 words of skew), bench run inservice
          not a multiple of 64 rows, so the next frame's              the writer and reader keep their own frame
          first words overwrote unread rows (at L = 40                positions.
          with 36 words of skew, at L = 43 or 57 with
          none).
   DR-2   With the shifter set to the offset found, the    medium    The shifter is set to the offset found plus 16   bench run workload (random bit offsets on every
          pattern became a whole lane word, so every                  bits.                                            lane, checked against the reference model)
          column was 32 bytes late and J0, the scrambler
          reset and B1 were misplaced.
   DR-3   At 1,280 UI of skew with word phases 31 UI       high      The alarm is raised only beyond 42 lane words,   bench run skew (1,280 UI with offsets 0 and 31
          apart, the late lane's mark came 41 words after             and the SRAM's 64 rows cover 48.                 held in frame, and beyond the limit alarmed)
          the first, and a 40-word alarm declared OOF
          and then LOF.
   DR-4   After an even number of configuration writes     high      Configuration is sent again in full whenever a   bench runs reset_core and reset_lane
          the toggle was back at 0, so a core or lane                 receiving domain leaves reset, and a pending
          reset alone left the old row length in effect               snapshot ends at a source reset with a defined
          while AHB read back the new one. A pending                  value.
          snapshot could also hang a read.
   DR-5   With its lane clock stopped, a lane reset        medium    The core forces the lane OOF and flushes its     bench run clock_stop
          changed nothing, and a clock that returned at               read side from its own copies of the lane
          a new phase left the framer in frame on a                   reset and clock loss. A restart request
          stale offset, so wrong bytes left with                      flushes the write side and sends the framer
          ``pp_valid`` high.                                          to hunt, and the core holds OOF until a fresh
                                                                      in-frame.
   DR-6   The toggle register stops during a lane reset,   medium    Clock loss is not judged while the core's copy   bench run reset_lane
          so clock loss was raised with the lane clock                of the lane reset is asserted.
          running.
   DR-7   Scan flops have no asynchronous reset, so a      medium    Reset synchronizers of ``DFFASRHQNx1``, out of   bench run reset_lane, and the scan shift
          reset through two plain stages let two more                 the chains and bypassed by ``scan_mode``, and    simulation (make check-scan-shift), which
          words into the elastic buffer after the reset               elastic buffer writes gated by their output.     lists the flops kept out of the chains
          port fell.
   DR-8   A read side that took each word as it arrived    medium    The read side fills to half after each flush     bench run wander, and the latency in the
          held at most one word, so the depth changed                 and then reads one word per slot, and an         Bathindar-FRM specification, section 4.2
          nothing and sizing by depth added logic with no             underflow or overflow flushes and refills.
          function.
   DR-9   The output budget assumed 50 ps of clock-to-     medium    Output registers stand at the top edge beside    sign-off slack and clocks (top), the
          output, where a slow-corner scan flop takes 90              their pins, on clock taps within 40 ps of the    partition's placed timing report
          to 160 ps into the port load.                               mean arrival.
   DR-10  One clock gate ahead of all eight column slices  medium    One clock gate per slice, each fed by its own    the core clock skew script (make
          needed a gated tree across the die, costing                 copy of the registered enable.                   check-clocks); at the top it has run only
          skew against the 100 ps target.                                                                              on a trial route
   DR-11  Reserving every third M7 track left 0.16 um      medium    The reservation is vertical bands, 10 um of      the M7 band check, the top's static IR drop
          between reserved tracks, so no strap could be               every 30 um.                                     at sign-off
          wider than the minimum.
   DR-12  Eight partitions of 47 um and seven channels of  low       Partitions of 40.608 x 79.92 um with channels    the floorplan check in CI
          10 um needed 446 um against a 440 um die.                   of 10.368 um in a die of 420.768 x 119.88 um,
                                                                      derived from the synthesis at ``EB_DEPTH`` 32
                                                                      (the Bathindar-FRM specification, section 9).
   SR-1   Refilling one elastic buffer alone recentred     high      At every acquisition, once all lanes are in      bench run wander
          that lane while the others stayed up to 7 words             frame, all sixteen buffers are refilled to
          off half fill, which pushed a legal skew past               half before frame marks are accepted.
          the 42-word alarm.
   SR-2   An elastic buffer slip shifted one lane's words  high      Each read side reports every flush, and the      bench run slip, which first failed with 848
          by a row, and the misaligned data went out as               deskew drops the line at once, with              wrong words because the lane dropped writes
          valid until the next frame mark, up to a frame              ``pp_valid`` low and line OOF high until it      before the read side saw an overflow. The
          later.                                                      has reacquired. Overflow is declared at a fill   threshold was lowered (commit 5d59bcb), and
                                                                      of ``EB_DEPTH - 4``, so the read side flushes    ``pp_valid`` now falls 11.5 lane words after
                                                                      before the lane can drop a write.                the slip.
   SR-3   An AHB transfer in the first cycle after         medium    The address phase is captured during the         bench run reset_ahb
          ``hresetn`` rose was accepted while the                     synchronizer's release, and ``ahb_hreadyout``
          registers were still in reset, and was lost.                is held low until the registers leave reset.
   SR-4   A lane reset released with the lane clock        medium    After a lane reset or a clock loss the core      bench run clock_stop
          stopped let the core see the in-frame state                 holds the lane OOF and its read side flushed
          from before the reset, a false in-frame.                    until the lane has shown in-frame low and then
                                                                      a fresh in-frame.
   TB-1   A change of the row length in effect stretched   medium    The deskew drops the line at once when the row   bench run reset_ahb, where ``hresetn``
          the output frame in progress with ``pp_valid``              length in effect changes (commit d4fe240).       restores a row length of 1,080 while the line
          high.                                                                                                        carries short frames
   TB-2   A refill that ended while some lanes' marks      medium    A missed window is tried once more, and only a   bench run skew with seed 3, which raised the
          were passing made those lanes mark a frame                  second miss in a row raises the alarm. The      alarm at 1,280 UI before the fix
          late, so a legal skew of 1,280 UI raised the                alarm at 1,600 UI comes a frame later.
          deskew alarm before the retry locked.
   R-1    The top timed through the partition's views      medium    Port budgets count from the mean arrival as a    ``make check-views``, which times the top's
          had 33.8 ps more setup at ``dfct_oof[0]`` and              number, with no reconvergence credit. Behind     worst flat paths again on the views, and the
          8.7 ps more hold at ``scan_in[18]`` than flat              the views the core budgets give up 15 ps, the    run record of the views against flat timing
          timing, and 102.6 ps more on the core reset                lane budgets in shift count from the lane
          into the lane reset synchronizers. The views               registers' arrival, and the core reset's bound
          hid the partitions' registers from the mean                into the lane clocks is 470 ps (commit
          arrival, a reference register shared clock                 dc9a86d).
          buffers with the port registers, and a view's
          reset arc took off the lane tree's insertion
          that the bound ignores.
   R-2    Every bench run used one draw of lane bit        medium    ``make regress`` runs every bench run with 20    the run record of the seed regression, in which
          delays and clock phases, and the one other                 draws on the RTL, outside CI. All 240 runs       the tree before the TB-2 fix failed 5 of 20
          draw tried (seed 3) found TB-2.                            pass.                                            draws of run skew
   R-3    The top placed 18,537 cells from 8,169           low       The shift budgets of the lane inputs count from  ``make bfrm_top-inserted`` and the run record of
          synthesized. 2,333 hold cells delayed lane                 the lane registers' arrival (commit dc9a86d).    the top's inserted cells, 15,812 placed
          inputs that mode shift never captures,                     The remaining classes are accounted for in the
          because their budget counted from the lane                 run record.
          clock's pin.
   R-4    In one CI run the sign-off command's mutant      low       None in the project: the command is not edited   every CI run and whole sign-off run since, none
          check stopped with a missing-file error                    or worked round. If it recurs, its log lines     of which saw it again
          inside the command.                                        are kept and the check is listed as pending
                                                                     with a reason that starts with ``tool:``.
   R-5    The interface said that a change of              low       The interface names the cycle in which a         the unit bench of the B1 counter (``make
          ``B1_BLOCK`` reaching the core with a                      comparison's mode is read, one core cycle after  b1-unit``), which sweeps the mode and the
          comparison leaves that comparison counted the              the comparison, and gives the mode and the       clear across a comparison cycle by cycle
          old way, and that the mode changes a cycle                 clear in the same cycle (section 15.1).
          ahead of ``B1_CLEAR``. The RTL reads the mode a
          cycle after the comparison is made, and issues
          mode and clear in one cycle.
   R-6    The ECO's repair could not place its buffers on  medium    The repair step takes every cell that repair     ``make eco``, repair step, and the run record
          the mode nets, which run 150 um from the                   added or resized to the nearest free sites,      of the ECO: nine buffers placed, no router
          capture register to the count gates. The rows              where fillers give way, before it routes again.  violation
          hold no free site but under fillers, and the
          buffers were left overlapping taps and cells.
   R-7    Placed at the middle of their nets, the count    low       A gate that feeds a register's data input is     the ECO's placement table, every count gate
          gates went next to the capture register, 65 to             placed next to that register.                    within 0.3 um of its target
          150 um from the ``bit_errors`` registers that
          they feed, which lengthened the bit count's
          path twice over.
   R-8    A net and an instance of the change list bore    low       Nets are named after their function, without     the sign-off command's netlist, equivalence
          the same name, and the netlist reader of the               the cells' ``eco_`` prefix.                      and frozen checks on the ECO
          sign-off command refused the ECO's netlist.
   CR-1   An SRAM branch moved up the tree with its        medium    The branch buffer stays beside its SRAM and is   the tree step's log of each branch's tap and
          buffer placed beside the tap's driver took the              driven from the tap, and the branch's delay is   arrival, the routed clock report and sign-off's
          long wire at the tap's end, and put the SRAMs               taken as measured at its first tap.              clocks check (SRAMs 206.5 to 222.4 ps at SS)
          at 305 to 311 ps, after the registers, with
          108 ps of skew.
   CR-2   A level near the root is some 40 ps earlier      medium    No tap may clock an SRAM more than 85 ps         routed clock report, core_clk skew 74.8 ps at
          than the next, and a higher tap's branch is                 before the latest core sink, which leaves        SS and 44.6 ps at FF over partitions, top and
          longer than the one measured, so an SRAM aimed              15 ps of the 100 ps skew limit for routing.      SRAMs; the same layout without the second
          at 45 ps ahead of the top's mean could land                 The bound is checked again once every branch     check reached 101.6 ps at SS
          well before it. A branch buffer near the root               and the partitions' buffers are in place, and
          also slows its net's driver, so every register              an SRAM outside it steps back down its taps.
          below it came later than the taps were chosen
          for, and the skew reached 101.6 ps after
          routing.
   CR-3   The clock report counted the SRAMs' clock pins   low       The register group leaves out the SRAM's         the routed clock report, whose groups are
          as top registers, so the mean that the SRAM                 master.                                          disjoint
          and partition aims count from moved toward the
          SRAMs.
   CR-4   The partitions' clock buffers were set on the    medium    The partitions aim at the top's mean with no     routed clock report: partitions 269.4 ps mean
          placement's wire estimates with a lead on the               lead, and the result is judged on the routed     against 262.5 ps for the top's registers at SS
          top's mean, and the lead they set was not kept              report.
          once the clock wires were routed.
   CR-5   The specification, the integration notes and     low       The Bathindar-FRM specification, sections 10,    the documents of release 1.2
          the README gave the balanced SRAM branches,                 11.1, 11.4 and 15.2, the integration notes'
          the SRAM hold estimate and the insertion                    clock tables and the README give the release's
          figures of release 1.0.                                     plan and figures.
   CR-6   A gate on the write position enabled by the      medium    The gate's enable is the lane word, the carry    every bench run (reset_core, reset_lane,
          lane word alone missed the cycle after a word,              and both resets. Each lane's gate stands         inservice, rowlen and skew among them), the
          in which the carry enters the upper bits, and               beside its writer, so no gated branch crosses    equivalence of the netlists with the RTL, and
          the cycles of a synchronous reset or a fallen               the die (DR-10).                                 the routed clock report
          ``arm``, so the position would keep a stale
          value.
   CR-7   With the partitions clocked a few picoseconds    medium    The ``core_clk`` input setup and output hold     ``make check-views``, which failed at commit
          after the top's mean, the mean without their               budgets give up 5 ps behind the views, as        eaa7705 and passes at commit 802419a
          registers came early on the views, and the                 input hold and output setup give up 15 ps for
          paths from ``scan_in[16]`` and ``scan_in[17]``             the opposite case (R-1).
          into the partitions had 1.5 ps more setup on
          the views than flat.
   SP-1   The plan's defect, B1 and deskew islands sat at  high      Islands serve register clusters: lof, b1_count,  ``make check-spares`` (share within the bound
          the median of units whose registers lie in two             b1_parity, dsk_alarm and deskew in place of      for each island), ``make check-spares-faults``
          or three places. Only 12 of the 75 defect                  defect, b1 and deskew. The spare check fails an  (the bound cut to 4 um)
          registers, 43 of 94 of B1 and 47 of 75 of the              island that has fewer than half of its served
          deskew control lay within 20 um, and a change              registers within the bound.
          to the LOF counter, B1 saturation or the deskew
          alarm would have run 50 to 95 um out and back
          (release 1.2's layout).
   SP-2   The bound was derived from one wire, where a     high      The bound is derived from the round trip, a      ``make check-spares`` (distance and share
          spare put into a net adds two and sees the                 tenth of the core period, and section 15.3.4     within the bound for each island); the delays
          slower slew of the first. An INVx1 put in this             gives the slack of served paths that it leaves   of section 15.3.4 are computed, and no trial
          way adds 82 ps at 20 um at SS, more than either            (79.4 to 315.9 ps). Each island holds a BUFx2    change was laid out (open)
          level's worst setup slack.                                 for a longer net.
   SP-3   A metal-only change cannot add a cell, since     high      Every island holds a BUFx2 and an HB1xp67.       the spare check (cells by kind); the ECO flow
          fill covers every free site, yet the change of             Section 15.3.6 requires a later change to keep   is open in the README
          section 15.1 needed 9 repair buffers, and the              the base layers (sign-off's ``[frozen]`` with
          spare set had no buffer or hold cell. The ECO              ``base_layers``). A spare-mapping ECO flow and
          scripts place new cells, and the partition has             a partition ECO are left open.
          no ECO path.
   SP-4   A used spare keeps its ``spare_`` name, so a     medium    A change renames each used spare to the name     open until the first change
          new register file bit taken from spares would              that its register or gate has in the changed
          escape the crossing constraints and the sign-              RTL (section 15.3.6).
          off crossing and equivalence checks, which
          match registers by name.
   SP-5   The plan took a spare flop on ``core_clk`` at    medium    Section 15.3.5 gives the measured figures. The   top sign-off, power and goals; spare power in
          1.1 uW. Release 1.2's power run gives 1.52 uW              top's sign-off counts its own 40 spare flops.    the run record
          and 0.67 uW of tree for each sink, about 0.23
          mW for the chip.
   SP-6   Section 13 did not name the spare flops among    low       Section 13 names the spare flops, section        ``make check-netlist`` and the placement
          those off the chains, the chains shift through             15.3.5 the inversion, the island tables hold     check, which count spare flops apart from the
          QN so a spliced spare inverts every later bit,             the exact name patterns, and a change routes     chains
          the partition's ``eb_write`` row read as a                 the whole tie net again.
          query found the buffer's entries, and cutting
          one branch of a tie net can float the pins
          behind it.
   SP-7   The first spare step connected only pins of      high      The step connects clock pins to the island's     sign-off structure; the spare check's clock
          signal type, so the spare flops' clock pins                clock.                                           test
          stayed open. Sign-off's structure check failed
          on 32 undriven clock pins in the partition.
   SP-8   With the new partition's views the top's         high      Setup repair at placement sizes and swaps cells  top sign-off goals
          placement repair added 1,027 buffers for 9 ps              and adds no buffers, and hold repair on the
          of estimated slack under ideal clocks, and the             global routes may use the kit's hold cells
          top came to 13,470 cells and 2,038.5 um2 of                (HB1xp67 to HB4xp67), which give several times
          cells, over both recovery goals. Without those             a buffer's delay for their area. The top then
          buffers it still came to 1,974.9 um2, 25 um2 of            came to 12,142 cells and 1,944.8 um2.
          it in more and larger hold cells.
   SP-9   A committed spare plan went stale when the new   low       The build writes each level's plan from its      the spare check reads the plan of the build
          partition's views changed the top's synthesis              synthesized netlist before the spare step.
          (8,207 to 8,222 cells), so the top's own
          functions were read from an older netlist.
   SP-10  With every spare flop on the tree the top's      high      Spare flops on ``core_clk`` and ``hclk`` have    top sign-off power and goals; the spare
          ``power_mw`` came to 93.296 mW against the goal            their clock pin tied, and a later change         check's leaf reach for each island
          of 93.070 mW. The core tree had 23 more leaf               reaches a leaf within the bound (section
          buffers than release 1.2's, and each partition             15.3.5). Spare flops on the lane clocks stay on
          drew 0.036 mW more (1.064 mW).                             the tree.
   LS-1   A LOF_SEEN set from the ``hclk`` copy of         high      The core holds each LOF in ``lof_pend`` until    ``make lof-unit`` (one-cycle LOFs at 100
          ``STATUS`` misses a LOF that begins and ends               the next status capture takes it into            phases), ``make lof-unit-faults`` (case
          between two status transfers (about 10                     ``snap_lof_seen``, which the copy cycle takes    not_held); top bench run los_lof (LOFs of
          ``hclk`` cycles), which a LOF_TIME of 0 or 1               into LOF_SEEN (section 15.4.1).                  6 to 11 core cycles)
          allows.
   LS-2   A read of ``STICKY`` shows LOF_SEEN's next       high      The crossing constraints bound the snapshot      top sign-off, slack and crossings;
          value, so the snapshot bit reached                         into ``ahb_hrdata[2]`` at the snapshot's         ``make eco-paths`` (319.7 ps at SS)
          ``ahb_hrdata[2]`` through the read                         800 ps, with no hold relation. The copy cycle
          multiplexer as a core-to-``hclk`` path with no             gates it, and the snapshot is stable while
          bound: -561.9 ps of setup at SS on the first               that cycle lasts.
          layout.
   LS-3   A clear in the cycle that a status copy brings   medium    The copy's set term and the LOF copy stand       ``make lof-unit`` (clears aimed at the copy
          a LOF in would drop that LOF if the clear                  outside the clear in LOF_SEEN's next value, so   cycle), ``make lof-unit-faults`` (case
          gated the whole next value.                                a LOF that meets a clear sets the bit again.     clear_wins)
   LS-4   The top's ports cannot give a LOF of one core    medium    A unit testbench drives the host interface's     ``make lof-unit``, in CI
          cycle (the shortest reached was 10 cycles), and            LOF input directly, with LOFs of exactly one
          the testbench may not reach inside the design.             core cycle.
   LS-5   The LOF_SEEN cases as a run of their own made    low       The cases follow the LOS and LOF test in its      top sign-off, design and bench
          13 bench runs, and the bench holds 12 at most.             run, whose LOF they must find latched.
   LS-6   ``placement`` of sign-off's ``[frozen]`` table   medium    ``placement`` excepts the 13 used spares by      top sign-off, frozen (7 of 7); the ECO's
          matches cells by name, so the 13 renamed spares            name. ``base_layers`` holds every cell and the   finish step (549,853 cell places, 0 differ);
          counted as removed.                                        fill by cell and place, and the ECO's finish     ``make check-layers``
                                                                     step compares every cell place with the start.
   LS-7   The router routed every touched net again        medium    Nets that only gain loads keep their wires and   ``make check-layers`` (M1 to M6, V1 to V5),
          whole, so the long status, reset, scan-enable              get branches. Only new nets, tie nets and nets   top sign-off, routing
          and address nets that the change taps changed              that lost a pin are routed again whole.
          M4 to M7 and V6 across the die, for new
          connections within 20 um of their islands.
   LS-8   The spares' tie nets are ``dont_touch``, which   low       The netlist step lifts ``dont_touch`` from a     ``make eco``
          stops taking a spare's input off its tie net               tie net for the disconnection only, and from
          (ODB-0372).                                                the used spare.
   LS-9   The ECO's start rule piped the start check       medium    The rule writes the check's log and stops on     ``make eco-start`` with one digit of release
          through ``tee``, so a failed check did not stop            its status. It copies the start only when it     1.3's listed netlist hash changed: exit 2 on
          ``make``. The rule also copied the start on                differs, so the change is laid out again only    ``ECO start: FAIL``; ``make eco-start`` at
          every call, which laid the change out again                when its inputs change.                          main leaves the start's date unchanged
          and rewrote its files while other runs read
          them.
   CT-1   Release 1.4's flow on the folded RTL spread the  high      The tree builder's skew is bounded at 20 ps,     Tree builder trials on the placed top (run
          top's registers over 37 ps and the partitions              which balances the registers and the             record, section 3); routed top: registers
          over 14 ps at SS: left to itself the tree                  partitions' clock pins to within 8 ps at the     and partitions within 19 ps at SS
          builder skews registers on purpose for setup,              tree, partitions counted with their view's
          and the SRAMs' lead then has no room in 70 ps.             latency.
   CT-2   Bounded with ``BUFx12f`` in its list, the tree   high      The tree is built in ``BUFx4f`` and ``BUFx6f``   Attempt 1 (93.114 mW) against attempt 4
          sized up: 76 ``BUFx12f`` against 19, and the               under a ``BUFx12f`` root; the bound holds with   (92.771 mW, clock power 2.251 mW against
          clock power rose by 0.19 mW, over the power                2 of them.                                       2.400 mW in release 1.4)
          goal (93.114 mW).
   CT-3   The old partition rule added a buffer while the  medium    A buffer goes on only while the partition        Worked through release 1.3's
          partition was more than half a step short, so              stays within 5 ps after the mean, and one that   ``u_lane_pair_0``: 269.6 ps with two
          a 20 ps step could land it 10 ps late;                     lands further is taken out again.                buffers against a 268.3 ps target gets no
          ``u_lane_pair_0`` became the latest sink of                                                                 third; release 1.5 needs none (tree log)
          release 1.3.
   CT-4   SRAM branches hung straight on nets high in the  high      A tap buffer beside the tap's driver takes the   Attempt 2 (mean moved 19 ps, skew 75.9 ps
          tree loaded them with the branch's long wire               branch's wire off the register tree.             before repair) against attempt 3 (mean
          and buffer: the mean moved 19 ps after the                                                                  moved 5.7 ps, SRAMs within 2.5 ps of the aim
          taps, and the registers under them spread.                                                                  at the tree)
   CT-5   Taps chosen again in every round chased the      medium    Taps are chosen in the first round and kept;     Attempt 2 against attempts 3 and 4: the mean
          mean: a tap moved up a level moved the mean,               later rounds set only the delay and branch       settles in the second round
          which moved other taps, and three rounds ended             buffers, unless an SRAM is late.
          unsettled.
   CT-6   The branches' long wires route on M6, which the  high      The global routing step measures each SRAM on    Attempt 3 (routed SS skew 79.6 ps) against
          placement estimate prices as M5: the SRAMs came            its global routes and sets its delay and         attempt 4 (60.4 ps); global routing log,
          up to 20 ps earlier after routing than at the              branch buffers again before it repairs hold.     SRAMs within 3.3 ps of the aim
          tree, and the skew reached 79.6 ps.
   CT-7   A later SRAM lead trades skew for hold cells at  medium    The lead stays 50 ps on the global routes,       Attempt 5 (55 ps: skew 69.8 ps at SS, 14
          the SRAM inputs; the lead at FF falls from                 about 45 ps after routing; the 539 hold cells    fewer hold cells, setup 54.0 ps) against
          35 ps to about 25 ps, and the inputs take 539              at the SRAM inputs stay inside the goals.        attempt 4 (60.4 ps, setup 81.0 ps); every goal
          hold cells against 114.                                                                                     met in the recorded run
   CT-8   Release 1.4's own make lays its changed top's    medium    The rebuild asks the release's make for the      ``make frozen-start`` from an empty build:
          GDS without the partition's GDS, which no rule             partition's GDS first; the rebuilt top is held   release 1.4's netlist, DEF and LEF equal its
          of that commit asks for, so a rebuild from an              to the release's hand-off hashes.                hand-off hashes
          empty build stopped in the GDS merge.
   DD-1   Both tops in one chip netlist: a module kept by  medium    One RTL whose configuration define names the     make check-handoff compares the module names
          name in both netlists, synthesized from one RTL            top; both hand-off netlists are flat below the   of both netlists; make check-handoff-faults
          at two depths, would be defined twice with                 top, so they share no module name but            sees it fail on a netlist with a shared name
          different gates.                                           bfrm_lane_pair and kit cells.
   DD-2   Alarm limit derived from the depth: any rule     medium    SKEW_UI and DEPTH parameters; the limit is       Deep bench runs skew (2,591 UI, no alarm) and
          from the depth alone that keeps 42 at 64 gives             ceil((SKEW_UI + 31) / 32) + 1, the window and    late_mark (82 words lock, 83 raise the alarm);
          106 or 90 at 128.                                          its count width derive from it, and elaboration  model tests of both budgets; bfrm_top's
                                                                     fails on a depth below the limit plus 6.         synthesized netlist equal to release 1.5's
   DD-3   Die-height rule incomplete in the plan: it gave  medium    Specification section 16.4 gives the whole       Main's bfrm_top laid out to release 1.5's
          116.64 um for the released top.                            stack; the floorplan derives the height from     hand-off hashes (make
                                                                     the SRAM's; every shared-script change depends   build/releases/1.5/checked.log); the floorplan
                                                                     on a level setting.                              check on both tops
   DD-4   SRAM area misstated: 8.36 x 33.6 um is 280.9     low       Both figures are given in section 16, the        No run needed
          um2, not the Liberty's 275.2 um2.                          footprint for the floorplan.
   DD-5   No requirement names the derivative, so a        medium    None to the plan: the derivative is a            Both tops signed off at every target of their
          second top could read as a second design.                  configuration of one RTL, partition and flow,    limits; the README says what the derivative is
                                                                     and its own figures stand in section 16.
   DD-6   A generate block on DEPTH in the SRAM wrapper    high      The configuration define selects the macro; an   bfrm_top's synthesized netlist byte for byte
          puts its scope into the macro's instance name              elaboration check ties DEPTH to the selected     release 1.5's; Verilator fails the elaboration
          (u_dsk_ram_0.genblk1.u_dsk_ram) and renames                macro's depth.                                   of DEPTH 64 with the deep define
          release 1.5's SRAMs.
   DD-7   The 128x64's M4 supply rails start 0.048 um      high      M5 is kept off each SRAM's pin edge in the deep  Deep top's detailed routing: 2,835 violations
          inside its pin edge every 0.768 um; vias that              top's floorplan, so the pins are reached along   without the keep-out, 0 with it
          the router dropped onto the pins broke M4                  M4 from the west.
          spacing to them.
   DD-8   Release 1.5's ECO start compared main's sources  medium    Release 1.5's start is held to its hand-off      make build/releases/1.5/checked.log passes at
          with its commit, which the deep configuration              hashes alone; releases rebuilt from clones keep  main
          changes by design.                                         their source check.
   DD-9   The SRAM's typical-only derate named             medium    The derate matches every fakeregfile macro.      Deep top's sign-off timing with the derate;
          fakeregfile_64x64, so the deep top's SRAM would                                                             bfrm_top's hashes unchanged
          have been timed without it.
   DD-10  The deep interface left open the wander bounds,  low       Interface section 7 gives the elastic buffer's   Deep bench runs wander and skew, written from
          whether the 31 UI of word phase lie inside the             bounds, 2,591 UI in all, and 88 of 128 rows.     the corrected text
          2,560 UI, and the rows ahead of the reader.
   DD-11  The SRAM lead at FF falls with the share of the  high      Branches tap the launching registers' clock      Run record: clock branches of the deep-deskew
          branch's delay that is cell delay of light,                path near the SRAM, with repeaters, loaded RVT   top; 316 hold cells at the SRAM inputs against
          strong buffers or wire, and long taps far from             cells and a tap trim; the lead stays 55 ps on    150, listed as missed
          the SRAM give both; the hold repair adds cells             the global routes.
          below about 17 ps of slack.
   DD-12  The top floorplan check read a level's settings  low       The check follows the settings' source lines.    make bfrm_top_deep-check and bfrm_top-check
          line by line and missed those that the deep                                                                 pass
          top's settings source.
   PR-1   A LOF_TIME written below the line-OOF run        high      The count is compared with >=, and a toggle      Run lof_lowered, with the exact timing of
          already counted was never met, since bfrm_lof              starts the next run at 2.                        section 5.5 for times not lowered
          compared its count for equality, and dfct_lof
          moved only when the count wrapped; a run
          starting in the cycle of a toggle also kept the
          old count.
   PR-2   A change of the row length in effect left lanes  high      The lane's configuration receiver marks a new    Run rowlen_change
          in frame while their counters wrapped wherever             frame length, and a lane in frame then leaves
          they stood, and the deskew acquired misframed              frame.
          frames on those marks.
   PR-3   The restart after a clock loss reset LOS         medium    LOS, its good-pattern flag and zero run take     Run loc_los, over stops of 150 to 2,900 core
          through the framer's reset.                                the lane reset alone.                            cycles
   PR-4   The pin placer chose the partition's pins from   high      The floorplan places the pins from a table of    Partition LEF equal to release 1.3's;
          its netlist, so the changed netlist moved them,            release 1.3's places.                            bfrm_top's frozen pins and check-lef-release
          and the top's lane ports land under them.                                                                   pass
   PR-5   The deskew rejects one lane's misplaced mark,    medium    Run rowlen_change also requires every lane to    Control mutant 92 caught on both tops
          so a single lane kept in frame on a length                 leave frame.
          change delivered no bad frame.
   PR-6   Release 1.5's start check and netlist proof      medium    Release 1.5 is rebuilt from a clone of its       make eco starts from the clone, checked
          held main's bfrm_top to release 1.5, which the             commit, as releases 1.2 to 1.4 are.              against release 1.5's hand-off hashes
          changes leave by design.
   =====  ===============================================  ========  ===============================================  ==============================================
