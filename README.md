# Bathindar-FRM

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7. It takes 16 byte-interleaved SerDes
lanes of 32-bit words, each on its own 77.76 MHz recovered clock, finds the
frame in every lane, moves each lane into the 1.24416 GHz core clock,
removes the lane skew through eight 64x64 SRAMs, and delivers one
deskewed, descrambled 32-bit stream with start-of-frame and J0 markers, the
section defects and a B1 count of bit errors or errored frames. It is built
as eight copies of the hardened lane-pair partition `bfrm_lane_pair` under
the top `bfrm_top`.

![Routed top of release 1.1: eight partitions in a row along the bottom, one SRAM above each, the M7 bands shaded, the ECO's cells ringed](doc/images/bfrm_top_eco.png)

The picture is the routed top of release 1.1, with the 29 cells that its
ECO added ringed, from `make eco-pictures`. `make pictures` draws the
routed top of release 1.0 ([doc/images/bfrm_top_final.png](doc/images/bfrm_top_final.png)),
the routed partition ([doc/images/bfrm_lane_pair_final.png](doc/images/bfrm_lane_pair_final.png))
and the placed top ([doc/images/bfrm_top_placed.png](doc/images/bfrm_top_placed.png)).

## Release 1.1

Release 1.1 adds errored-block counting of B1 (`CTRL[1]`, `B1_BLOCK`), the
first change of requirement after release 1.0 (specification, section 15.1).
With `B1_BLOCK` at 0 the block behaves as release 1.0. The change was laid
into the routed top of release 1.0 by a scripted ECO (`make eco`), and the
partition is release 1.0's, byte for byte. Release 1.0's RTL, bench and
constraints stay in place, and the change stands beside them as patches in
[eco/b1_block/](eco/b1_block/), which make applies to a copy.

![Host interface of the routed top, the ECO's cells marked in green](doc/images/bfrm_top_eco_zoom.png)

| ECO figure | Value |
|---|---|
| Start | release 1.0's top, rebuilt from the frozen sources and checked against the netlist and DEF hashes of its hand-off manifest |
| Cells added | 20 of the change list (3 scan flops, 17 gates) and 9 repair buffers |
| Cells moved, removed or resized from release 1.0 | 0, 0, 0 |
| Nets routed again | 77 |
| Fillers that gave way | 125, with 23 new fillers in the gaps |
| Scan chains | chain 18 from 2,537 to 2,538 flops, chain 19 from 243 to 245 |
| Equivalence | the ECO's netlist proved equal to the top synthesized from the changed RTL |
| Top setup / hold, worst mode and corner | +77.4 ps / +9.3 ps, every worst path as in release 1.0 |

The record of the ECO is
[runs/2026-12-21_b1_block_eco.rst](runs/2026-12-21_b1_block_eco.rst), with
the change list, where the cells sit, the slacks before and after, and the
full flow from the changed RTL through placement for comparison.

Release 1.1 is commit 3f45ca6. From a fresh clone of that commit beside the
locked limits, with an empty build folder, `make signoff
SIGNOFF_FLAGS=--release` built release 1.0's levels, checked the top
against release 1.0's manifest, ran the ECO and gave SIGNOFF PASS with the
release bars on the partition (28 checks) and on the ECO's top (31 checks,
frozen, equivalence and the ECO's bounds among them), with every routed
netlist and DEF identical to the recorded run's. Every own check passed
and failed on its broken input, and `make handoff` built and checked the
hand-off views of the changed top in the same clone (record
[runs/2026-12-21_release_1_1.rst](runs/2026-12-21_release_1_1.rst)).
Release 1.0 stays buildable from its commit, d4501f6, and from this one
with `TOP_RESULT=build/bfrm_top`.

## Release 1.0

Release 1.0 is commit d4501f6. From a fresh clone of that commit with an
empty build folder, `make signoff SIGNOFF_FLAGS=--release` built both levels
to GDS and gave SIGNOFF PASS with the release bars on both: the partition
with 27 checks and the top with 29. Those counts are of a clone that lay
outside the project's folder, where the lock check had nothing to compare
and printed N/A. Beside the locked limits the same run passes 28 and 30,
the lock check being the extra one. The rebuilt netlists are identical to
those of the closure run, every figure lay within 2% of
[runs/signoff.csv](runs/signoff.csv), and every own check passed on the same
netlists and failed on its broken input. `make handoff` then built the
hand-off folder in the same clone, and its view, abstract and GDS checks
passed (record
[runs/2026-12-21_release_1_0.rst](runs/2026-12-21_release_1_0.rst)).

| Figure | `bfrm_lane_pair` | `bfrm_top` |
|---|---|---|
| Setup slack, SS / hold slack, FF | +48.7 ps / +9.6 ps | +77.4 ps / +9.3 ps |
| Flat timing across the hierarchy | | +79.2 ps / +10.2 ps |
| Cells synthesized / placed | 10,956 / 11,898 | 8,168 / 15,812 |
| Die | 40.608 x 79.92 um | 420.768 x 124.2 um |
| Gray buses, worst delay and spread | | SS 125.2 / 62.8 ps, FF 57.4 / 30.3 ps |
| Static drop (added per rail: 1.65%) | 0.14% | 1.52% |
| Power at the sustained workload | 1.03 mW | 93.8 mW |

Closed in this release: both levels signed off against the outline and the
corrected cell limits, the partition views reconciled with flat timing, the
seed regression, the breakdown of the top's inserted cells, the hand-off
views with their checks, the Gray-bus datasheet at both corners and the
integration notes. Open, as listed under Status: DRC on sampled windows,
no device-level LVS in ASAP7, the shift paths through the partitions'
reset bypass timed only flat, the SRAM's typical-only view, and the seed
regression's draws. The lock check printed N/A in the clone, which lay
outside the project's folder, and `signoff lock` at the same commit gave
LOCK PASS.

## Status

Release 1.1 is signed off: the partition of release 1.0 and the top after
the ECO of section 15.1, on the ECO's own configuration
(`signoff/bfrm_top_b1_block.toml`, run name `bfrm_top-b1_block`), which
takes the top's locked limits and adds a frozen table on release 1.0's
layout and the ECO's own bounds. The sign-off run recorded at commit
e88a34b gave SIGNOFF PASS on the partition with 27 checks passed and on
the ECO's top with 30, the record check printing N/A in a run that writes
the figures, and the project's own checks passed on the same netlists
(record [runs/2026-12-21_b1_block_eco.rst](runs/2026-12-21_b1_block_eco.rst)).
`signoff/pending` is empty.

Release 1.0 was signed off against the limits that hold the outline fixed
at RTL freeze and the corrected cell plans (22,000 cells for the partition,
16,400 for the top). The partition `bfrm_lane_pair` and the top `bfrm_top`
are routed to GDS by make, and the closure run of `make signoff` at commit
9e1f7f1 gave SIGNOFF PASS on both, the partition with 27 checks passed and
the top with 29, their goals judged. It wrote the figures to
[runs/signoff.csv](runs/signoff.csv), and every own check passed on the
same netlists and failed on its broken input (record
[runs/2026-12-21_closure.rst](runs/2026-12-21_closure.rst)).

Closed between the first full pass and release 1.0:

- The partition's views are no longer kinder than the joined netlists.
  The top's port budgets count from the mean clock arrival as a number,
  with allowances for the registers that the views hide, and the core
  reset's bound into the lanes is tightened behind the views. Flat and
  view-based timing now agree on every path compared, or the views are
  harder (record
  [runs/2026-12-21_views_against_flat.rst](runs/2026-12-21_views_against_flat.rst)).
- The seed regression (`make regress`) ran all twelve bench runs with
  seeds 1 to 20, and seeds 21 to 100 as well, and every run passed (record
  [runs/2026-12-21_seed_regression.rst](runs/2026-12-21_seed_regression.rst)).
- The top's cells added after synthesis are accounted for by class. The
  2,333 hold cells that a shift budget asked of the lane inputs are gone,
  and the top places 15,812 cells, down from 18,537 (record
  [runs/2026-12-21_top_inserted_cells.rst](runs/2026-12-21_top_inserted_cells.rst)).
- The design review lists these findings as R-1 to R-4.
- After the closure run, the lane budgets behind the views were made to
  count from the pin until a core tree exists, because CI's early sign-off
  of the synthesized top failed without it (commit d4501f6). The layouts do
  not change with it, and the release run at that commit reproduced every
  figure of the closure run.

**RTL freeze** is declared at commit a7460c6: the RTL and its simulation
models (`rtl/`, `sim/`) are as they stand there. From then on an RTL change
cites the report, design review row or failing test that needs it. One has
been made since: commit 8be2544 raises the deskew alarm only at the second
missed window in a row (design review TB-2), because bench run skew with
seed 3 raised the alarm at a legal 1,280 UI of skew.

The change of release 1.1 (specification, section 15.1) is not an edit of
the frozen RTL: it stands beside it as the patches in `eco/b1_block/`, and
its commits cite that section.

What sign-off leaves out, or only estimates, is listed here as the command
reports it, with the weaknesses that are known:

- DRC ran the deck on 112 of the top's 559 windows and 36 of the
  partition's 40, and does not judge the markers of rules that stock ASAP7
  blocks also break (65,201 at the top, 12,385 in the partition).
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and
  extracts no device. At the top the partitions are traced to their pins.
- The top is signed off through the partition's Liberty views, which are
  written in mode func. In mode shift the partitions' reset synchronizers
  are bypassed, and the lane resets' paths through that bypass exist only
  in the flat check, where they keep more than 4.4 ns of their 10 ns cycle.
  `make check-views` compares five paths of each set, not every endpoint.
- The SRAM has a typical view only, so every path, power and drop figure
  that touches it is an estimate, with each SRAM taken at 3 mW.
- Static drop is computed with ideal supplies at the level's top pins (M7
  at the top, M5 in the partition). Power leaves out glitches.
- The lane and core resets into the partitions are crossings listed with a
  reason, which the crossing check does not verify.
- Mutants: the bars are met at both levels. Survivors remain (top 2 of 30
  drawn and 2 of 20 control, partition 1 and 4); the specification,
  section 14.2, gives each with the reason that no port shows it.
- The bench check runs each case with one draw of lane bit delays and
  clock phases. The seed regression draws those again, but not the lane
  frequencies, and the simulator draws other values from a seed than the
  bench check's Verilator, so a seed number does not carry between them.
- The top's Liberty views carry the block's derates in their setup and
  hold arcs but none in their clock-to-output arcs, so a chip run must put
  the 5% derate on the block's cell.
- In one CI run at commit 8be2544 the sign-off command's mutant check of
  the top stopped with a missing-file error inside the command, and the
  next run passed. No run since has seen it (design review R-4).
- The ECO of release 1.1: the top's bench does not reach the B1 counter's
  saturation in a short run, which the counter's unit bench covers outside
  the sign-off's coverage and mutant counts. The mutant draw landed on none
  of the new logic; of nine mutants of it tried by hand in the simulator,
  seven were caught, one survivor was equivalent, and the other, a reset
  value of 1 on the core's capture register, is overwritten by the first
  handshake round before any comparison and shows at no port.
- The ECO's comparison run of the full flow placed the changed RTL with
  release 1.0's shift constraints, which do not name the new capture
  register. The top's inserted-cell report counts the ECO's `eco_*` cells
  as synthesized cells, and the hand-off manifest names the commit of the
  hand-off run rather than that of the ECO's build.
- CI runs the top's bench, coverage and mutants on the ECO's sources only.
  Release 1.0's top sources are frozen, and the ECO's start check holds
  them and its layout to the release.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit that gave it. The sign-off figures
of release 1.1 are from the run recorded at commit e88a34b (record
[runs/2026-12-21_b1_block_eco.rst](runs/2026-12-21_b1_block_eco.rst)),
whose own checks ran on the same netlists. Rows that name commit 9e1f7f1
are from release 1.0's closure run (record
[runs/2026-12-21_closure.rst](runs/2026-12-21_closure.rst)), and the ECO
left them unchanged.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 32 bits per core cycle | 32.000 | bench run workload, top sign-off goals | e88a34b |
| Testbench | 12 runs pass, under 40 s | 12 pass on the ECO's sources, with the B1 block cases in b1_bypass and reset_ahb | top sign-off, bench | e88a34b |
| Testbench draws | every bench run over 20 draws | 240 of 240 pass on the ECO's sources; release 1.0: 240 of 240, and 960 of 960 over seeds 21 to 100 | `make regress SEEDS=20` | 49cdde9; 57a6bfd |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | top sign-off, mutants | e88a34b |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | partition sign-off, mutants | e88a34b |
| Coverage, top | 90% lines and branches | 99.6% lines, 97.8% branches; the counter's saturation by its unit bench | top sign-off, coverage; `make eco-b1-unit` | e88a34b |
| Coverage, partition | 90% lines and branches | 100% lines, 95.1% branches | partition sign-off, coverage | e88a34b |
| Partition size | 11,000 cells planned, at most 33,000 synthesized (1.5 times the 22,000 limit) | 10,956 at synthesis, 11,898 placed (`EB_DEPTH` 32, the nearest allowed depth) | partition sign-off, size | e88a34b |
| Top size | 8,200 cells planned, at most 24,600 synthesized (1.5 times the 16,400 limit) | 8,251 at synthesis of the changed RTL, 15,841 placed (release 1.0: 8,168 and 15,812) | top sign-off, size | e88a34b |
| Partition outline | die at most 3,250 um2 | 40.608 x 79.92 um, 3,245.4 um2 | partition sign-off, goals | e88a34b |
| Top outline | die at most 52,300 um2 | 420.768 x 124.2 um, 52,259.4 um2 | top sign-off, goals | e88a34b |
| ECO bounds | no start cell moved or removed, at most 40 cells added and 100 nets routed again | 0 moved, 0 removed, 29 added, 77 nets | top sign-off, frozen and goals | e88a34b |
| Partition setup and hold, SS and FF, both modes | not negative | setup +48.7 ps, hold +9.6 ps | partition sign-off, slack | e88a34b |
| Top setup and hold, SS and FF, both modes | not negative | setup +77.4 ps, hold +9.3 ps | top sign-off, slack | e88a34b |
| Flat setup and hold across the hierarchy | not negative, and the views never kinder | setup +79.2 ps at SS, hold +10.2 ps at FF, both modes; no compared path kinder on the views | `make check-flat-timing`, `make check-views` | e88a34b |
| Drivers without parasitics in flat timing | none with a wire in the DEF or a SPEF net unmatched | partition 2, top 29, every one a full adder's carry with no load and no wire ([record](runs/2026-12-21_unannotated_drivers.rst)) | `make check-flat-timing` | e88a34b |
| Lane clock insertion and skew | at most 350 ps, 80 ps | 124.7 ps, 4.3 ps at SS from the partition pin | `make check-clocks` | e88a34b |
| `core_clk` insertion and skew | at most 595 ps, 100 ps | 277.1 ps, 68.3 ps at SS over partitions, top and SRAMs | `make check-clocks` | e88a34b |
| Port registers from the mean clock | at most 40 ps | top 13.4 ps, partition 2.7 ps | sign-off, clocks | e88a34b |
| Gray buses, delay and spread | at most 600 ps, 250 ps | SS 125.2 ps, 62.8 ps; FF 57.4 ps, 30.3 ps (all 32 buses, flat; the datasheet is release 1.0's, and no bus changed) | `make check-gray`, [doc/gray_buses.rst](doc/gray_buses.rst) | e88a34b |
| SLVT share | at most 25% | partition 0.10%, top 7.05% | `make check-slvt` | e88a34b |
| Static IR drop | 1% in a partition, 2% at the top, 3% added | partition 0.14%, top 1.52%, added 1.65% (VSS) | sign-off, ir; `make check-ir` | e88a34b |
| Power at the sustained workload | reported | 93.8 mW, the SRAMs taken at 3 mW each | top sign-off, power | e88a34b |
| DRC, LVS, routing | clean | both levels clean within the windows run, 0 router violations, M7 bands clear | sign-off of each level; the top's floorplan check | e88a34b |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | structure, clocking, crossings, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, reset behaviour and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the hand-off views |
| [doc/gray_buses.rst](doc/gray_buses.rst) | delay of every Gray pointer bit and spread of every bus at SS and FF, from `make gray-report` |
| [eco/](eco/) | the ECO scripts, and for each change its patches of RTL, bench and constraints, its netlist patch and settings |
| [runs/](runs/) | the table of runs and a record of each run that decided something |
| [tools/README.rst](tools/README.rst) | the implementation tools, their versions and which runs each step |

## Using it

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the
`signoff` command, which is the project's sign-off. The synthesis, layout,
simulation and equivalence tools are listed in
[tools/README.rst](tools/README.rst).

| Command | Does |
|---|---|
| `make test` | the test command, which CI runs: reference model tests, lock, design description, testbench, coverage and mutants at both levels (the top's on the ECO's patched sources), the partition through global placement with its placement checks and equivalence proof, release 1.0's top placed on the partition's views with its floorplan check, early sign-off of the partition and of the top synthesized from the ECO's sources, the floorplan, netlist and drop checks seen failing on broken inputs, the ECO's start check seen failing on a missing commit and a changed hash, and the B1 counter's unit bench with its fault cases |
| `make place` | both levels through detailed placement |
| `make final` | both levels routed, with GDS, and the partition's views |
| `make signoff` | `make final` and `make eco`, the whole sign-off of the partition and then of the top that `TOP_RESULT` selects (by default the ECO's, on its own configuration), then `make check-netlist check-timing check-ir`, the netlist and timing checks seen failing on broken netlists, and the ECO's start check and unit bench with their fault cases; `SIGNOFF_FLAGS=--record` records the figures |
| `make eco` | the ECO of release 1.1 on release 1.0's routed top: start check, netlist changes, placement, routing of the changed nets, repair on the touched nets, fill, then DEF, netlist, SPEF and GDS in `build/bfrm_top_b1_block/` |
| `make eco-full-place` | the top's own flow from the ECO's changed RTL through placement, for comparison; its synthesized netlist is the ECO's equivalence reference (`make eco-synth`) |
| `make eco-b1-unit` | the unit testbench of the changed B1 counter, to saturation in both modes; `make eco-b1-unit-faults` sees it fail on four broken counters |
| `make eco-pictures` | the two pictures of the ECO above |
| `make check-netlist` | scan shift through every chain, the four-state run and the SLVT share, on both final netlists |
| `make check-timing` | flat timing in both modes at SS and FF, with every driver left without parasitics named by class (one with a wire fails), the Gray buses and the clock trees, on both levels, and the top's worst flat paths timed again on the partition's views (`make check-views`) |
| `make bfrm_top-inserted` | the top's cells added after synthesis, by class and by the path each hold and slew cell sits on |
| `make top-result-reports` | extracted timing at SS, TT and FF, the cells added after synthesis and the picture of the routed top that `TOP_RESULT` selects |
| `make regress` | the seed regression, not run by CI: every bench run with seeds 1 to `SEEDS` (20), `REGRESS_JOBS` (6) side by side, with its table in `build/regress/summary.txt`; `REGRESS_DESIGN=designs/bfrm_top_b1_block.json` runs it on the ECO's patched sources; `make regress-faults` sees it fail |
| `make pictures` | the pictures above |
| `make handoff` | the hand-off folder `build/handoff/`: both levels' databases, GDS, DEF, netlists and SPEF, the top's LEF abstract with the M7 bands open and its Liberty at SS, TT and FF, the partition's views, the constraints, and a manifest with sizes, hashes and the commit |
| `make check-handoff` | the top's Liberty views read back in a wrapper and timed port by port against flat timing of both netlists, at SS, TT and FF; `make check-handoff-faults` sees it and the abstract check fail on broken views |
| `make gray-report` | [doc/gray_buses.rst](doc/gray_buses.rst) from the tables of the last `make check-gray`; `make gray-report-faults` sees it fail on a missing bus, a missing corner and tables of another top |

The sign-off target, the project's own checks, the picture of the routed
top, the Gray report and the hand-off read the routed top that `TOP_RESULT`
selects. By default that is the top after the change of the specification,
section 15.1, in `build/bfrm_top_b1_block`, with the change's patched
constraints (`make eco-sources`) and its sign-off run in
`build/signoff/bfrm_top-b1_block`. `TOP_RESULT=build/bfrm_top` selects
release 1.0, with `constraints/` and `build/signoff/bfrm_top`. A missing
file of the selected top fails the target, and nothing falls back on the
other top. `make top-result` prints the selection. A name in the top's
constraints that matches no cell of its netlist fails the timing checks
unless `TOP_UNMATCHED` lists it.

Build results go to `build/`, which may be a link to a cache folder. The
thread count is pinned by `THREADS` (6 by default); results were seen to be
the same at 6 and 8.
