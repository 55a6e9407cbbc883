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
change of function can be made in metal and via layers alone.

![Routed top: eight partitions in a row along the bottom, one SRAM above each, the M7 bands shaded](doc/images/bfrm_top_final.png)

The picture is the routed top of the current release, drawn by `make pictures`.
The second marks the top's spare islands (red) with the 20 um reach of each
(yellow), from the spare check of the recorded run.

![Routed top with its ten spare islands marked](doc/images/bfrm_top_spares.png)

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

## Targets and results

The table gives each target of the specification against the figure
measured, with its run and commit. Unless a row says otherwise, the figures
come from the sign-off run recorded at commit 21a8758, which `make
signoff SIGNOFF_FLAGS=--record` ran through both levels and the project's
own checks ([Run record: spare cells of both levels](runs/2026-12-21_spares.rst)).
Both levels hold their spare cells, and the partition is new in this
release.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 32 bits per core cycle | 32.000 | bench run workload, top sign-off goals | 21a8758 |
| Testbench | 12 runs pass, under 40 s | 12 pass, with the B1 block cases in b1_bypass and reset_ahb | top sign-off, bench | 21a8758 |
| Testbench draws | every bench run over 20 draws | 240 of 240; at release 1.0 also 960 of 960 over seeds 21 to 100 | `make regress SEEDS=20` ([Run record: seed regression of the testbench](runs/2026-12-21_seed_regression.rst)) | 54f17fd; 57a6bfd |
| Mutants, top | 26 of 30, 14 of 20 control | 29 of 30, 18 of 20 | top sign-off, mutants | 21a8758 |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | partition sign-off, mutants | 21a8758 |
| Coverage, top | 90% lines and branches | 99.6% lines, 97.5% branches; the B1 counter's saturation by its unit bench | top sign-off, coverage; B1 unit bench | 21a8758 |
| Coverage, partition | 90% lines and branches | 100% lines, 95.1% branches | partition sign-off, coverage | 21a8758 |
| Partition size | 11,000 cells planned, at most 33,000 synthesized (1.5 times the 22,000 limit) | 10,956 at synthesis; 12,001 placed, of which 208 spares (11,793 without) (`EB_DEPTH` 32, the nearest allowed depth) | partition sign-off, size; `make check-spares` | 21a8758 |
| Top size | 8,200 cells planned, at most 24,600 synthesized (1.5 times the 16,400 limit) | 8,220 at synthesis; 11,943 placed, of which 260 spares (11,683 without) (goal at most 12,500) | top sign-off, size and goals; `make check-spares` | 21a8758 |
| Partition outline | die at most 3,250 um2 | 40.608 x 79.92 um, 3,245.4 um2 | partition sign-off, goals | 21a8758 |
| Top outline and cell area | die at most 52,300 um2; cell area at most 1,950 um2 (goal) | die 420.768 x 124.2 um, 52,259.4 um2; cell area 1,902.3 um2, of which 33.2 um2 spares (1,869.0 without) | top sign-off, goals | 21a8758 |
| Partition setup and hold, SS and FF, both modes | not negative | setup +48.4 ps, hold +9.6 ps | partition sign-off, slack | 21a8758 |
| Top setup and hold, SS and FF, both modes | not negative | setup +49.3 ps, hold +9.0 ps | top sign-off, slack | 21a8758 |
| Flat setup and hold across the hierarchy | not negative, and the views never kinder | setup +65.0 ps at SS, hold +9.2 ps at FF; no compared path kinder on the views | `make check-flat-timing`, `make check-views` | 21a8758 |
| Drivers without parasitics in flat timing | none with a wire in the DEF or a SPEF net unmatched | partition 194, top 1,801: 2 and 25 nets without load or wire, and the open outputs of the spare cells (192 in each partition, 240 at the top) | `make check-flat-timing` | 21a8758 |
| Lane clock insertion and skew | at most 350 ps, 80 ps | 125.7 ps, 4.3 ps at SS from the partition pin, the same with and without the spare flops on the lane trees | `make check-clocks`; `scripts/spares/spare_clocks.py` | 21a8758 |
| `core_clk` insertion and skew | at most 595 ps, 100 ps | 273.8 ps, 87.4 ps at SS over partitions, top and SRAMs, the SRAMs scheduled about 45 ps early inside it; no spare flop on this tree | `make check-clocks` | 21a8758 |
| Port registers from the mean clock | at most 40 ps | top 11.0 ps, partition 1.6 ps | sign-off, clocks | 21a8758 |
| Gray buses, delay and spread | at most 600 ps, 250 ps | SS 125.8 ps, 65.0 ps; FF 57.3 ps, 31.7 ps (all 32 buses, flat) | `make check-gray`, [Bathindar-FRM Gray pointer buses](doc/gray_buses.rst) | 21a8758 |
| SLVT share | at most 25% | partition 0.07%, top 4.47% | `make check-slvt` | 21a8758 |
| Static IR drop | 1% in a partition, 2% at the top, 3% added | partition 0.16%, top 1.52%, added 1.66% (VSS) | sign-off, ir; `make check-ir` | 21a8758 |
| Power at the sustained workload | reported; `power_mw` at most 93.070 mW (goal); the top's own cells at most 6.238 mW | 92.896 mW (92.878 without the spare cells), of which the top's own cells 5.947 mW and each partition 1.043 mW (SRAMs taken at 3 mW each) | top sign-off, power and goals | 21a8758 |
| DRC, LVS, routing | clean | clean within the windows run (partition 36 of 40, top 112 of 559), LVS and routing clean at both levels | sign-off of each level | 21a8758 |
| Spare cells | about 2% of placed cells, within 20 um of their logic, unused, held in place | partition 8 islands, 208 cells (1.7%); top 10 islands, 260 cells (2.2%); every island within the bound | `make check-spares` ([Run record: spare cells of both levels](runs/2026-12-21_spares.rst)) | 21a8758 |

## Open items

The list gives what sign-off leaves out or only estimates, and the known
weaknesses. `signoff/pending` lists what sign-off still waits on, and it is
empty.

- DRC runs on sampled windows only (112 of the top's 559 and 36 of the partition's 40) and does not judge the rules that stock ASAP7 blocks also break.
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device. At the top the partitions are traced to their pins.
- The top is signed off through the partition's Liberty views, written in mode func. The lane resets' shift-mode paths through the partitions' reset bypass are timed only flat, and `make check-views` compares five paths of each set, not every endpoint.
- The SRAM has a typical view only, so every path, power and drop figure that touches it is an estimate, with each SRAM taken at 3 mW.
- Static drop assumes ideal supplies at each level's top pins (M7 at the top, M5 in the partition), and power leaves out glitches.
- The lane and core resets into the partitions are listed crossings, which the crossing check does not verify.
- Surviving mutants (top 1 drawn and 2 control, partition 1 and 4) are explained in the specification, section 14.2.
- The bench check draws lane bit delays and clock phases once per case. The seed regression draws them again but not the lane frequencies, and its simulator and the bench check's Verilator draw different values from one seed.
- The top's Liberty views carry the block's derates on setup and hold arcs but not on clock-to-output arcs, so a chip run must put the 5% derate on the block's cell.
- One CI run at commit 8be2544 saw the sign-off command's mutant check stop on a missing file, and no run since has seen it (design review R-4).
- The top's bench does not reach the B1 counter's saturation in a short run. The unit bench (`make b1-unit`) covers it, outside sign-off's coverage and mutant counts. No mutant of the sign-off draw lands on the B1 count mode, and of nine mutants of it tried by hand at release 1.1 seven were caught, one is equivalent and one shows at no port.
- The clock gate of each deskew lane's write position leaves one arm of its code (neither a word nor a carry) without a clock edge, so the top's branch coverage counts it as missed (97.5% of branches).
- The clock gates' share of the power saving rests on the workload's activity, one lane word every 16 core cycles.
- No change has yet been laid out on the spare cells. The bound's round trip, the leaf reach of the tied-clock spare flops and the metal-only claim rest on the figures of the specification, section 15.3, not on a trial (design review SP-2 and SP-3).
- The ECO scripts add and buffer cells, so no script makes a metal-only change with the spares, the partition has no ECO path, and a used spare must be renamed to its register's name by hand (SP-3, SP-4).
- Spare flops on `core_clk` and `hclk` have tied clocks: a change that uses one connects it to a leaf within 4.4 um, which moves that leaf by an estimated 2 ps, and must run the clock checks again. The `core_clk` skew leaves 12.6 ps of its limit.
- The spares leave out the per-lane logic (deskew writers, column slices, the elastic buffer's entries and the per-lane defect flags), where a change would touch every lane.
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
| `make test` | what CI runs: model tests, lock, design description, bench, coverage and mutants at both levels, the partition through global placement with its equivalence proof, the top placed on the partition's views, early sign-off of both levels, the checks seen failing on broken inputs, and the B1 unit bench |
| `make final` | both levels routed to GDS, with the partition's views |
| `make signoff` | `make final`, sign-off of the partition and then of the top, the own netlist, timing and drop checks, and each check seen failing on a broken input; `SIGNOFF_FLAGS=--record` writes [runs/signoff.csv](runs/signoff.csv), `--release` applies the release bars |
| `make handoff` | the hand-off folder `build/handoff/` with both levels' views and a manifest; `make check-handoff` times the top's Liberty views against flat timing |
| `make regress` | the seed regression, outside CI: every bench run with seeds 1 to `SEEDS` (20), `REGRESS_JOBS` (6) side by side |
| `make eco ECO=NAME` | the change set `eco/NAME` laid into the routed top of release `ECO_RELEASE` |
| `make b1-unit` | the B1 counter's unit bench to saturation in both modes |
| `make check-spares` | the spare report of both levels, which fails on a spare missing, moved, resized, connected or too far from its logic |
| `make pictures`, `make gray-report` | the layout pictures, and the Gray-bus datasheet from the last `make check-gray` |

`make eco ECO=NAME` checks the start against the release's commit and the
hashes of its hand-off manifest (`ECO_RELEASE`, by default the latest
release), applies the change list, settings and patches of `eco/NAME`, and
writes the changed top to `build/bfrm_top_NAME`. The change has its own
sign-off configuration, `signoff/bfrm_top_NAME.toml`, and
`TOP_RESULT=build/bfrm_top_NAME` makes sign-off, the own checks and the
hand-off read that top. No change set stands in `eco/` now, because the B1
change of release 1.1 is in the RTL. Its patch set remains at commit 3f45ca6.

Build results go to `build/`, which may be a link to a cache folder. The
thread count is pinned by `THREADS` (6 by default), and results were seen to
be the same at 6 and 8. The specification, interface, integration notes,
design review and run records are in [doc/](doc/) and [runs/](runs/).
