# Bathindar-FRM

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7. It takes 16 byte-interleaved SerDes
lanes of 32-bit words, each on its own 77.76 MHz recovered clock, finds the
frame in every lane, moves the lanes into the 1.24416 GHz core clock and
removes their skew through eight 64x64 SRAMs. It delivers one deskewed,
descrambled 32-bit stream with start-of-frame and J0 markers, the section
defects and a B1 count of bit errors or errored blocks. The top `bfrm_top`
holds eight hardened lane-pair partitions `bfrm_lane_pair`, and both levels
carry spare cells for later changes in metal and via layers alone. Release
1.5, the current one, lays the top out again with a new core clock tree
and keeps release 1.4's abstract, byte for byte.

<img src="doc/images/bfrm_top_final.png" width="600" alt="Routed top of release 1.5">

*Routed top of release 1.5, drawn by `make pictures` from the layout of commit c21009f, which the release run laid out again byte for byte.*

## Releases

Each release is rebuilt from its commit, and
[Bathindar-FRM releases](doc/releases.rst) gives its figures, pictures and
changes. Every change to the RTL since its freeze at commit a7460c6 cites the
report, design review row, test or specification section that needs it.

| Release | Commit | Rebuild | Contents |
|---|---|---|---|
| 1.0 | d4501f6 | `git checkout d4501f6 && make signoff` | first signed-off layout of both levels |
| 1.1 | 3f45ca6 | `git checkout 3f45ca6 && make signoff` | errored-block counting of B1 (specification, section 15.1) as an ECO on release 1.0's top |
| 1.2 | 8dba27c | `git checkout 8dba27c && make signoff` | the B1 change in the RTL, the top laid out again with the recovery of section 15.2 |
| 1.3 | 4df75e4 | `git checkout 4df75e4 && make signoff` | both levels laid out again with the spare cells of section 15.3 |
| 1.4 | bedde6c | `git checkout bedde6c && make signoff` | the latched LOF `STICKY.LOF_SEEN` (section 15.4) on 13 of release 1.3's spares, in M1 to M6 and V1 to V5 |
| 1.5 | 2fb5ca0 | `git checkout 2fb5ca0 && make signoff` | the latched LOF in the RTL, the top laid out again with the core clock tree of section 15.5 and release 1.4's abstract |

## Targets and results

The figures come from the sign-off checks and make targets named in the
release run of release 1.5 at commit 2fb5ca0 ([Run record: release
1.5](runs/2026-12-22_release_1_5.rst)), unless a row names another run.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | ≥ 32 bits a core cycle | 32.000 | top goals, bench run workload | 2fb5ca0 |
| Testbench | 12 runs pass, < 40 s | 12 pass | top bench | 2fb5ca0 |
| Testbench draws | every run over 20 draws | 240 of 240 on the folded RTL, 960 of 960 over seeds 21 to 100 at release 1.0 | `regress` | 609b301, 57a6bfd |
| Mutants, top | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | top mutants | 2fb5ca0 |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | partition mutants | 2fb5ca0 |
| Coverage, top | 90% lines and branches | 99.6%, 97.5% | top coverage, unit benches | 2fb5ca0 |
| Coverage, partition | 90% lines and branches | 100%, 95.1% | partition coverage | 2fb5ca0 |
| Partition size | 11,000 cells planned, ≤ 33,000 synthesized (1.5 × 22,000) | 10,956 synthesized, 12,001 placed with 208 spares, `EB_DEPTH` 32 | partition size | 2fb5ca0 |
| Top size | 8,200 planned, ≤ 24,600 synthesized (1.5 × 16,400), ≤ 12,500 placed (goal) | 8,227 synthesized, 12,123 placed with 260 spares | top size, goals | 2fb5ca0 |
| Partition outline | die ≤ 3,250 um2 | 40.608 x 79.92 um, 3,245.4 um2 | partition goals | 2fb5ca0 |
| Top outline, cell area | die ≤ 52,300 um2, cells ≤ 1,950 um2 (goal), release 1.4's abstract | 420.768 x 124.2 um, 52,259.4 um2, cells 1,912.8 um2 (spares 33.2); LEF equal to release 1.4's | top goals, frozen, `check-lef-release` | 2fb5ca0 |
| Partition setup, hold (SS, FF, both modes) | ≥ 0 | +48.4 ps, +9.6 ps | partition slack | 2fb5ca0 |
| Top setup, hold (SS, FF, both modes) | ≥ 0 | +87.7 ps, +7.9 ps | top slack | 2fb5ca0 |
| Flat setup, hold | ≥ 0, views never kinder | +65.0 ps (SS), +8.4 ps (FF), no path kinder on the views | `check-flat-timing`, `check-views` | 2fb5ca0 |
| Drivers without parasitics, flat | none with a DEF wire or unmatched SPEF net | partition 194, top 1,801 (2 and 25 unloaded nets, the rest open spare outputs) | `check-flat-timing` | 2fb5ca0 |
| Lane clock insertion, skew | ≤ 350 ps, 80 ps | 125.7 ps, 4.3 ps (SS, from the partition pin) | `check-clocks` | 2fb5ca0 |
| `core_clk` insertion, skew | ≤ 595 ps, 100 ps; skew ≤ 70 ps at SS and FF (release 1.5) | 247.2 ps, 60.4 ps (SS), 34.1 ps (FF), SRAMs 45.2 ps early (SS) | `check-clocks` | 2fb5ca0 |
| Port registers from the mean clock | ≤ 40 ps | top 7.2 ps, partition 1.6 ps | clocks | 2fb5ca0 |
| Gray buses, delay and spread | ≤ 600 ps, 250 ps | SS 125.8 ps, 61.3 ps, FF 57.3 ps, 28.1 ps | `check-gray` | 2fb5ca0 |
| SLVT share | ≤ 25% | partition 0.07%, top 4.81% | `check-slvt` | 2fb5ca0 |
| Static IR drop | partition 1%, top 2%, added 3% | 0.16%, 1.52%, 1.66% (VSS) | ir, `check-ir` | 2fb5ca0 |
| Power, sustained workload | `power_mw` ≤ 93.070 mW, own cells ≤ 6.238 mW (goals) | 92.771 mW, own cells 5.822 mW (core clock tree 2.251 mW), 1.043 mW a partition, SRAMs at 3 mW | top power, goals | 2fb5ca0 |
| DRC, LVS, routing | clean | clean, DRC in partition 36 of 40 and top 112 of 559 windows | each level | 2fb5ca0 |
| Spare cells | about 2% of cells, within 20 um of their logic, unused, held | partition 8 islands, 208 cells, top 10 islands, 260 cells, all within bound | `check-spares` | 2fb5ca0 |
| Latched LOF | a one-cycle LOF sets `LOF_SEEN` within 40 hclk, no clear loses one | read in 4 to 12 hclk at 100 phases, clears from -45 to +45 hclk, every fault case fails | `lof-unit`, `lof-unit-faults` | 2fb5ca0 |

## Open items

`signoff/pending`, what sign-off still waits on, is empty. The items below
are left out of sign-off, only estimated or known to be weak.

- DRC runs on sampled windows and skips rules that stock ASAP7 blocks also break (Run record: metal-only change of the latched LOF, section 8).
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device. At the top it traces the partitions to their pins.
- The top is signed off on the partition's func-mode views. Lane reset shift paths are timed only flat, and `make check-views` compares five paths a set (Run record: partition views against flat timing, section 5).
- The SRAM has a typical view only, so every path, power and drop figure touching it is an estimate, with 3 mW an SRAM.
- Static drop assumes ideal supplies at each level's top pins (M7 at the top, M5 in the partition), and power leaves out glitches.
- The lane and core resets into the partitions are listed crossings, which the crossing check does not verify.
- Surviving mutants: top control 103, with 106 set aside and one equivalent, and partition 1 drawn and 4 control (specification, section 14.2). The bench is locked, so no test was added for them.
- The bench check draws bit delays and clock phases once a case. The seed regression redraws them but not the lane frequencies, and each simulator draws its own values (design review R-2).
- The top's views carry no derate on clock-to-output arcs, so a chip run must put the 5% derate on the block's cell (integration notes, section 6.4).
- One CI run at commit 8be2544 saw the mutant check stop on a missing file, and no run since (design review R-4).
- The B1 counter's saturation and a one-cycle LOF are reached only by `make b1-unit` and `make lof-unit`, outside sign-off's counts (design review LS-4).
- One arm of each deskew lane's gated write position gets no clock edge, so it counts as a missed branch, and the clock gates' power saving rests on the workload's activity (Run record: area and power recovery of the top, sections 6 and 7).
- A LOF that ends within the 40 hclk bound before a clear can set LOF_SEEN again, and one held in the core when `core_rst_n` falls is dropped (interface, sections 5.6 and 6.1).
- The SRAMs' 50 ps lead is set on the global routes and comes to 40.9 to 51.2 ps after routing; no step corrects it on the routed top. The lead at FF fell to 24.6 ps, so the SRAM inputs take 539 hold cells, 425 more than release 1.4 (Run record: core clock tree of release 1.5, section 11).
- The top's sign-off rebuilds release 1.4 from its commit as the start of the frozen abstract (`make frozen-start`), which adds about ten minutes to `make signoff`.
- The partition has no ECO path, and the spares leave out the per-lane logic, where a change would touch every lane (specification, section 15.3.1).
- The top's repair adds no buffers at placement and uses the kit's hold cells, new in release 1.3 (design review SP-8).
- Release 1.1's ECO was compared with a full flow on release 1.0's shift constraints, and its inserted-cell report, manifest and CI have the gaps given in Bathindar-FRM releases, section 2.3.

## Using it

The flow needs the ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`),
OpenROAD, KLayout, ImageMagick, Verilator, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. A level is
signed off only when `signoff` prints SIGNOFF PASS for it.
[tools/README.rst](tools/README.rst) names the tool used for each step of
synthesis, layout, simulation and equivalence, with its version.

| Command | Does |
|---|---|
| `make test` | what CI runs: model tests, function checks of every level (the top's on rtl/), the flow to placement of both tops, early sign-off, fault cases and unit benches |
| `make final` | the partition and both tops routed to GDS, with the partition's views |
| `make signoff` | `make final`, then sign-off of the partition, of the top laid out from rtl/ and of `bfrm_top_deep`, and the own checks of both tops. `SIGNOFF_FLAGS=--record` writes [runs/signoff.csv](runs/signoff.csv), `--release` applies the release bars |
| `make handoff` | views and manifest in `build/handoff/`, with the abstract and macro places against release 1.4's, and those of `bfrm_top_deep` in `build/handoff_deep/`, checked by `make check-handoff` |
| `make compare-lef-deep` | every difference of `bfrm_top_deep`'s abstract from `bfrm_top`'s, failing on any but the height, the raised top-edge pins and what grows with the height |
| `make regress` | the seed regression outside CI, every bench run over seeds 1 to `SEEDS` (20) |
| `make eco` | the change set `eco/NAME` (`ECO=NAME`) laid into the top of release `ECO_RELEASE` (1.2, 1.3 rebuilt from their commits, or 1.5) |
| `make eco-paths` | slack at a change's endpoints and its leaves' arrival, before and after |
| `make b1-unit`, `make lof-unit` | unit benches of the B1 counter and of LOF_SEEN |
| `make check-spares` | spare report of both levels, failing on a spare moved, changed, too far from its logic or used outside the change list |
| `make check-layers` | a changed top's mask layers against its release's GDS, failing where a base layer differs |
| `make pictures`, `make gray-report` | layout pictures, and the Gray-bus datasheet |

Build results go to `build/`, which may be a link to a cache folder.
`THREADS` pins the thread count (6 by default), and results were seen to be
the same at 6 and 8. [Bathindar-FRM integration notes](doc/integration.rst),
section 5.5, gives the ECO flow. The other documents and the run records
are in [doc/](doc/) and [runs/](runs/).
