# Bathindar-FRM

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7. It takes 16 byte-interleaved SerDes
lanes of 32-bit words, each on its own 77.76 MHz recovered clock, finds the
frame in every lane, moves each lane into the 1.24416 GHz core clock,
removes the lane skew through eight 64x64 SRAMs, and delivers one deskewed,
descrambled 32-bit stream with start-of-frame and J0 markers, the section
defects and a B1 count of bit errors or errored blocks. It is built as
eight copies of the hardened lane-pair partition `bfrm_lane_pair` under the
top `bfrm_top`. Both levels carry islands of spare cells, so that a later
change of function can be made in metal and via layers alone. Release 1.4
is the first such change: a latched loss-of-frame bit (`STICKY.LOF_SEEN`)
laid on 13 of the top's spares into release 1.3's routed top.

![Routed top: eight partitions in a row along the bottom, one SRAM above each, the M7 bands shaded](doc/images/bfrm_top_final.png)

The picture is the routed top of release 1.4, drawn by `make pictures`. The second marks the top's spare islands
(red) with the 20 um reach of each (yellow), from release 1.3's spare
check. The third rings the 13 spares that release 1.4's change uses, in the
host interface at the left edge, and the fourth shows them (green) in a
window round the host interface, from the layout of the sign-off run
recorded at commit 1880b18.

![Routed top with its ten spare islands marked](doc/images/bfrm_top_spares.png)

![Routed top of release 1.4 with the used spares ringed](doc/images/bfrm_top_lof_seen.png)

![Host interface of release 1.4 with the used spares in green](doc/images/bfrm_top_lof_seen_zoom.png)

## Releases

Each release is rebuilt from its commit by `make signoff`, and
[Bathindar-FRM releases](doc/releases.rst) gives its figures, pictures and
changes.

| Release | Commit | Rebuild | Contents |
|---|---|---|---|
| 1.0 | d4501f6 | `git checkout d4501f6 && make signoff` | first signed-off layout of both levels |
| 1.1 | 3f45ca6 | `git checkout 3f45ca6 && make signoff` | errored-block counting of B1 (specification, section 15.1) as an ECO on release 1.0's routed top |
| 1.2 | 8dba27c | `git checkout 8dba27c && make signoff` | the same function with the section 15.1 change in the RTL, the top laid out again with an area and power recovery |
| 1.3 | 4df75e4 | `git checkout 4df75e4 && make signoff` | the same function, both levels laid out again with spare cells (specification, section 15.3) |
| 1.4 | bedde6c | `git checkout bedde6c && make signoff` | the latched loss of frame `STICKY.LOF_SEEN` (specification, section 15.4) laid on 13 of release 1.3's spares: release 1.3's base layers with M1 to M6 and V1 to V5 changed |

## Targets and results

The table gives each target of the specification against the figure
measured, with its run and commit. The figures come from release 1.4's
release run at commit bedde6c (`make signoff SIGNOFF_FLAGS=--release` in a
fresh clone with an empty build folder, [Run record: release
1.4](runs/2026-12-22_release_1_4.rst)), which gave SIGNOFF PASS on the
partition (28 checks) and the changed top (31 checks) with the netlists of
the sign-off runs recorded at commits 1880b18 and 620dfd4 ([Run record:
metal-only change of the latched LOF](runs/2026-12-21_lof_seen.rst)). A row
that names another run or commit comes from it. The partition is release
1.3's, and the top is release 1.3's cells with the change in metal.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 32 bits per core cycle | 32.000 | bench run workload, top sign-off goals | bedde6c |
| Testbench | 12 runs pass, under 40 s | 12 pass, with the B1 block cases in b1_bypass and reset_ahb and the LOF_SEEN cases behind los_lof | top sign-off, bench | bedde6c |
| Testbench draws | every bench run over 20 draws | 240 of 240 on the changed RTL; at release 1.0 also 960 of 960 over seeds 21 to 100 | `make regress SEEDS=20` ([Run record: seed regression of the testbench](runs/2026-12-21_seed_regression.rst)) | 1880b18; 57a6bfd |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 (control 96 proved equivalent, 106 set aside) | top sign-off, mutants | bedde6c |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | partition sign-off, mutants | bedde6c |
| Coverage, top | 90% lines and branches | 99.6% lines, 97.5% branches; the B1 counter's saturation by its unit bench, one-cycle LOFs by the host interface's unit bench | top sign-off, coverage; `make b1-unit`, `make lof-unit` | bedde6c |
| Coverage, partition | 90% lines and branches | 100% lines, 95.1% branches | partition sign-off, coverage | bedde6c |
| Partition size | 11,000 cells planned, at most 33,000 synthesized (1.5 times the 22,000 limit) | 10,956 at synthesis; 12,001 placed, of which 208 spares (11,793 without) (`EB_DEPTH` 32, the nearest allowed depth) | partition sign-off, size; `make check-spares` | bedde6c |
| Top size | 8,200 cells planned, at most 24,600 synthesized (1.5 times the 16,400 limit) | 8,286 at synthesis of the changed RTL; 11,943 placed, release 1.3's cells, of which 247 spares left and 13 used by the change (goal at most 12,500) | top sign-off, size and goals; `make check-spares` | bedde6c |
| Partition outline | die at most 3,250 um2 | 40.608 x 79.92 um, 3,245.4 um2 | partition sign-off, goals | bedde6c |
| Top outline and cell area | die at most 52,300 um2; cell area at most 1,950 um2 (goal) | die 420.768 x 124.2 um, 52,259.4 um2; cell area 1,902.3 um2, of which 33.2 um2 spares, 13 of them used by the change | top sign-off, goals | bedde6c |
| Partition setup and hold, SS and FF, both modes | not negative | setup +48.4 ps, hold +9.6 ps | partition sign-off, slack | bedde6c |
| Top setup and hold, SS and FF, both modes | not negative | setup +49.3 ps, hold +9.0 ps, as in release 1.3 | top sign-off, slack | bedde6c |
| Flat setup and hold across the hierarchy | not negative, and the views never kinder | setup +65.0 ps at SS, hold +9.2 ps at FF; no compared path kinder on the views | `make check-flat-timing`, `make check-views` | bedde6c |
| Drivers without parasitics in flat timing | none with a wire in the DEF or a SPEF net unmatched | partition 194, top 1,788: 2 and 25 nets without load or wire, and the open outputs of the unused spare cells (192 in each partition, 227 at the top) | `make check-flat-timing` | bedde6c |
| Lane clock insertion and skew | at most 350 ps, 80 ps | 125.7 ps, 4.3 ps at SS from the partition pin | `make check-clocks` | bedde6c |
| `core_clk` insertion and skew | at most 595 ps, 100 ps | 273.8 ps, 87.4 ps at SS over partitions, top and SRAMs, the SRAMs scheduled about 45 ps early inside it; the change's two flops on leaf 29 moved it by 1.4 ps | `make check-clocks`, `make eco-paths` | bedde6c |
| Port registers from the mean clock | at most 40 ps | top 11.0 ps, partition 1.6 ps | sign-off, clocks | bedde6c |
| Gray buses, delay and spread | at most 600 ps, 250 ps | SS 125.8 ps, 65.0 ps; FF 57.3 ps, 31.7 ps (all 32 buses, flat) | `make check-gray`, [Bathindar-FRM Gray pointer buses](doc/gray_buses.rst) | bedde6c |
| SLVT share | at most 25% | partition 0.07%, top 4.47% | `make check-slvt` | bedde6c |
| Static IR drop | 1% in a partition, 2% at the top, 3% added | partition 0.16%, top 1.52%, added 1.66% (VSS) | sign-off, ir; `make check-ir` | bedde6c |
| Power at the sustained workload | reported; `power_mw` at most 93.070 mW (goal); the top's own cells at most 6.238 mW | 92.901 mW, of which the top's own cells 5.952 mW and each partition 1.043 mW (SRAMs taken at 3 mW each) | top sign-off, power and goals | bedde6c |
| DRC, LVS, routing | clean | clean within the windows run (partition 36 of 40, top 112 of 559), LVS and routing clean at both levels | sign-off of each level | bedde6c |
| Spare cells | about 2% of placed cells, within 20 um of their logic, unused but for a listed change, held in place | partition 8 islands, 208 cells, unused; top 10 islands, 260 cells, 13 used by the change under its names and 247 left; every island within the bound | `make check-spares` ([Run record: spare cells of both levels](runs/2026-12-21_spares.rst)) | bedde6c |
| Latched LOF | a LOF of one core cycle sets `LOF_SEEN` within 40 hclk, no clear loses a LOF | one-cycle LOFs at 100 phases read within 4 to 12 hclk; clears swept from -45 to +45 hclk; every fault case fails | `make lof-unit`, `make lof-unit-faults` | bedde6c |
| Metal-only change | no cell added, moved, removed or resized; fill, ports, pins and outline kept | `frozen` 7 of 7 (base layers, placement with the 13 used spares excepted by name, ports, pins, pin order, outline); 47 nets rerouted (goal at most 60); no base layer differs from release 1.3's GDS, M1 to M6 and V1 to V5 do | top sign-off, frozen and goals; `make check-layers` | bedde6c |

## Open items

The list gives what sign-off leaves out or only estimates, and the known
weaknesses. `signoff/pending` lists what sign-off still waits on, and it is
empty.

- DRC runs on sampled windows only (112 of the top's 559 and 36 of the partition's 40) and does not judge the rules that stock ASAP7 blocks also break. Which windows cover the latched LOF's wiring was settled only for the read path's spares ([Run record: metal-only change of the latched LOF](runs/2026-12-21_lof_seen.rst), section 8).
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device. At the top the partitions are traced to their pins.
- The top is signed off through the partition's Liberty views, written in mode func. The lane resets' shift-mode paths through the partitions' reset bypass are timed only flat, and `make check-views` compares five paths of each set, not every endpoint.
- The SRAM has a typical view only, so every path, power and drop figure that touches it is an estimate, with each SRAM taken at 3 mW.
- Static drop assumes ideal supplies at each level's top pins (M7 at the top, M5 in the partition), and power leaves out glitches.
- The lane and core resets into the partitions are listed crossings, which the crossing check does not verify.
- Surviving mutants are explained in the specification, section 14.2: at the top control mutant 103, with 106 set aside and 96 proved equivalent (the LOF_SEEN cases now catch drawn mutant 9); in the partition 1 drawn and 4 control.
- The bench check draws lane bit delays and clock phases once per case. The seed regression draws them again but not the lane frequencies, and its simulator and the bench check's Verilator draw different values from one seed.
- The top's Liberty views carry the block's derates on setup and hold arcs but not on clock-to-output arcs, so a chip run must put the 5% derate on the block's cell.
- One CI run at commit 8be2544 saw the sign-off command's mutant check stop on a missing file, and no run since has seen it (design review R-4).
- The top's bench does not reach the B1 counter's saturation in a short run. The unit bench (`make b1-unit`) covers it, outside sign-off's coverage and mutant counts. No mutant of the sign-off draw lands on the B1 count mode, and of nine mutants of it tried by hand at release 1.1 seven were caught, one is equivalent and one shows at no port.
- The clock gate of each deskew lane's write position leaves one arm of its code (neither a word nor a carry) without a clock edge, so the top's branch coverage counts it as missed (97.5% of branches).
- The clock gates' share of the power saving rests on the workload's activity, one lane word every 16 core cycles.
- The top testbench reaches LOFs of 6 to 11 core cycles from the ports. A LOF of one core cycle is reached only by the host interface's unit bench (`make lof-unit`), outside sign-off's coverage and mutant counts (design review LS-4).
- The interface bounds LOF_SEEN's latency and a clear's window at 40 hclk cycles, the status registers' bound; a LOF that ends within that time before a clear can set the bit again after it, and a LOF that the core holds when `core_rst_n` falls is dropped (interface, sections 5.6 and 6.1).
- The metal-only change routed its branches on M2 to M5 and changed M6 in a few segments, so M1 to M6 and V1 to V5 differ from release 1.3; a change held to fewer layers would need the router to keep more of the tapped nets' wiring (LS-7).
- The partition has no ECO path, and the spares leave out the per-lane logic (deskew writers, column slices, the elastic buffer's entries and the per-lane defect flags), where a change would touch every lane.
- The `core_clk` skew (87.4 ps) leaves 12.6 ps of its limit. Its rise from release 1.2 comes from the SRAM schedule and one partition's third clock buffer (specification, section 15.4.5); the measures proposed for the next base layout are estimates and were not laid out.
- The partition's spares changed its views, which moved the top's synthesis and repair. The top's flow now repairs setup at placement without buffers and hold with the kit's hold cells (SP-8); hold cells of that kind were not used before release 1.3.
- Release 1.1's ECO was compared with a full flow run on release 1.0's shift constraints, its inserted-cell report counts the `eco_*` cells as synthesized, its hand-off manifest names the hand-off run's commit, and its CI ran the top's function checks on the patched sources only (Bathindar-FRM releases, section 2.3).

The RTL has been frozen since commit a7460c6, and every change since cites
the report, design review row, failing test or specification section that
needs it.

## Using it

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. A level is
signed off only when `signoff` prints SIGNOFF PASS for it.
[tools/README.rst](tools/README.rst) names the tool used for each step of
synthesis, layout, simulation and equivalence, with its version.

| Command | Does |
|---|---|
| `make test` | what CI runs: model tests, lock, design description, bench, coverage and mutants at both levels (the top on the change's patched sources), the partition through global placement with its equivalence proof, the top placed on the partition's views, early sign-off of both levels, the checks seen failing on broken inputs, and the B1 and latched LOF unit benches |
| `make final` | both levels routed to GDS, with the partition's views |
| `make signoff` | `make final`, the change laid into release 1.3's top, sign-off of the partition and then of the changed top, the own netlist, timing, drop, spare and layer checks, and each check seen failing on a broken input; `SIGNOFF_FLAGS=--record` writes [runs/signoff.csv](runs/signoff.csv), `--release` applies the release bars |
| `make handoff` | the hand-off folder `build/handoff/` with both levels' views and a manifest; `make check-handoff` times the top's Liberty views against flat timing |
| `make regress` | the seed regression, outside CI: every bench run with seeds 1 to `SEEDS` (20), `REGRESS_JOBS` (6) side by side |
| `make eco` | the change set `eco/lof_seen` (or `ECO=NAME`) laid into the routed top of release `ECO_RELEASE` |
| `make eco-paths` | slack at the change's endpoints and the arrival at the leaves it joins, on the release's top and on the changed one |
| `make b1-unit`, `make lof-unit` | the B1 counter's unit bench to saturation in both modes, and the host interface's unit bench with one-cycle LOFs |
| `make check-spares` | the spare report of both levels, which fails on a spare missing, moved, resized, connected or too far from its logic, or used without a row of the change list |
| `make check-layers` | the mask layers of the changed top against release 1.3's GDS, which fails where a base layer differs |
| `make pictures`, `make gray-report` | the layout pictures, and the Gray-bus datasheet from the last `make check-gray` |

`make eco` checks the start against the release's commit and the hashes of
its hand-off manifest (`ECO_RELEASE`, by default release 1.3), applies the
change list, settings and patches of `eco/lof_seen` (or of `eco/NAME` with
`ECO=NAME`), and writes the changed top to `build/bfrm_top_NAME`. A change
that sets `ECO_KIND := metal` uses named spares only, and its finish step
holds every cell and filler to the start. The change has its own sign-off
configuration, `signoff/bfrm_top_NAME.toml`. `TOP_RESULT` selects the top
that sign-off, the own checks and the hand-off read:
`build/bfrm_top_lof_seen` by default, and `build/bfrm_top` for release
1.3's top. The B1 change of release 1.1 is in the RTL, and its patch set
remains at commit 3f45ca6.

Build results go to `build/`, which may be a link to a cache folder. The
thread count is pinned by `THREADS` (6 by default), and results were seen to
be the same at 6 and 8. The specification, interface, integration notes,
design review and run records are in [doc/](doc/) and [runs/](runs/).
