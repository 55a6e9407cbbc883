# Bathindar-FRM

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7. It takes 16 byte-interleaved SerDes
lanes of 32-bit words, each on its own 77.76 MHz recovered clock, finds the
frame in every lane, moves the lanes into the 1.24416 GHz core clock and
removes their skew through eight deskew SRAMs. It delivers one deskewed,
descrambled 32-bit stream with start-of-frame and J0 markers, the section
defects and a B1 count of bit errors or errored blocks. Both levels carry
spare cells for later changes in metal and via layers alone.

One RTL gives two tops, each holding eight hardened lane-pair partitions
`bfrm_lane_pair`, the same views byte for byte:

- `bfrm_top`, with 64x64 SRAMs, absorbs 1,280 UI of lane skew. Its layout
  is release 1.5's, byte for byte.
- `bfrm_top_deep`, with 128x64 SRAMs on a die 5.67 um taller, absorbs
  2,560 UI for line cards whose optics skew the lanes further
  ([specification](doc/specification.rst), section 16). It is a
  configuration of the same design, not a second design: the define
  `BFRM_TOP_DEEP` gives its module name, skew budget, depth and `ID` value.

<img src="doc/images/bfrm_top_deep_final.png" width="600" alt="Routed deep-deskew top">

*Routed `bfrm_top_deep`, drawn by `make pictures` from the layout of commit 1d98d02, which release 1.6's release run laid out again byte for byte.*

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
| 1.6 | 0c140f4 | `git checkout 0c140f4 && make signoff` | the deep-deskew top `bfrm_top_deep` (section 16) beside release 1.5's `bfrm_top`, unchanged |

## Targets and results

The figures of `bfrm_top` and the partition come from release 1.5's
release run at commit 2fb5ca0 ([Run record: release
1.5](runs/2026-12-22_release_1_5.rst)), whose layouts main's flow
rebuilds byte for byte, as release 1.6's release run at commit 0c140f4 did
([Run record: release 1.6](runs/2026-12-22_release_1_6.rst)). Those of
`bfrm_top_deep` come from that release run, whose layout is that of commit
1d98d02 ([Run record: clock branches of the deep-deskew
top](runs/2026-12-22_deep_clock.rst)).

| Target | Limit | `bfrm_top` | `bfrm_top_deep` |
|---|---|---|---|
| Throughput | ≥ 32 bits a core cycle | 32.000 | 32.000 |
| Testbench | 12 runs pass, < 40 s | 12 pass | 12 pass, 20.9 s |
| Testbench draws | every run over 20 draws | 240 of 240 (`regress`, 609b301) | 240 of 240 (`regress-deep`, a755e8f) |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 19 of 20 | 30 of 30, 18 of 20 |
| Coverage | 90% lines and branches | 99.6%, 97.5% | 99.6%, 97.5% |
| Top size | ≤ 24,600 synthesized | 8,227 synthesized, 12,123 placed | 8,376 synthesized, 12,348 placed |
| Outline | die ≤ 52,300 / 54,700 um2 | 420.768 x 124.2 um, LEF equal to release 1.4's | 420.768 x 129.87 um, LEF against `bfrm_top`'s in `make compare-lef-deep` |
| Cell area (goal) | ≤ 1,950 / 1,970 um2 | 1,912.8 | 1,945.7 |
| Setup, hold (SS, FF, both modes) | ≥ 0 | +87.7 ps, +7.9 ps | +62.1 ps, +5.7 ps |
| Flat setup, hold | ≥ 0, views never kinder | +65.0 ps, +8.4 ps | +61.0 ps, +2.8 ps |
| `core_clk` insertion, skew | ≤ 595 ps, 100 ps; skew ≤ 70 ps at SS and FF | 247.2 ps, 60.4 ps, 34.1 ps (FF) | 333.1 ps, 65.4 ps, 45.2 ps (FF) |
| Hold cells at the SRAM inputs | ≤ 150 (deep) | 539 | 388, **missed** |
| Port registers from the mean clock | ≤ 40 ps | 7.2 ps | 16.2 ps |
| Lane clock insertion, skew | ≤ 350 ps, 80 ps | 125.7 ps, 4.3 ps | 125.7 ps, 4.3 ps |
| Gray buses, delay and spread | ≤ 600 ps, 250 ps | SS 125.8, 61.3 ps, FF 57.3, 28.1 ps | SS 125.8, 70.5 ps, FF 57.3, 33.5 ps |
| SLVT share | ≤ 25% | 4.81% | 4.51% |
| Static IR drop, added to the partition's | 3% a rail | 1.66% (VSS) | 1.22% (VSS) |
| Power, sustained workload (goal) | own cells ≤ 6.238 / 6.11 mW | 92.771 mW, own 5.822 mW | 93.047 mW, own 6.099 mW |
| DRC, LVS, routing | clean | clean | clean |
| Spare cells | about 2%, within 20 um, unused | 260 in 10 islands | 260 in 10 islands |

The partition: 10,956 cells synthesized, 12,001 placed with 208 spares,
40.608 x 79.92 um, +48.4 ps setup and +9.6 ps hold, mutants 29 of 30 and
16 of 20, coverage 100% and 95.1%, SLVT 0.07%, drop 0.16%. The latched LOF
and B1 saturation pass their unit benches (`make lof-unit`, `make b1-unit`).

## Open items

`signoff/pending` holds two rows of the project's own, which sign-off does
not measure: the deep top's SRAM input hold cells and its view check.
Sign-off itself waits on nothing. The items below are left out of sign-off, only
estimated or known to be weak.

- `bfrm_top_deep`'s SRAM inputs take 388 hold cells against a target of 150. Its SRAM branches keep 0.7 of their lead at FF, against 0.54 in release 1.5, but the global routes read the leads about 17 ps larger than the extracted wires, unevenly, and the far SRAMs' branches keep about 25 ps of lead at FF. Three approaches were kept in trials, the best 309 cells at a skew of 73 ps on the global routes (Run record: clock branches of the deep-deskew top, section 6).
- `bfrm_top_deep` keeps +2.8 ps of hold at FF in flat timing (+5.7 ps in sign-off) and 0.011 mW under its own-cell power goal, so a small change may move either over.
- `make check-handoff` fails on one port of `bfrm_top_deep`'s timing view: `scan_out[16]`'s minimum delay at SS is 15.18 ps earlier through the view than flat, against a limit of 13.99 ps (the pessimistic side for hold). The cause, in how the view takes the partitions' clock latency, was not traced (Run record: release 1.6, section 3).
- `bfrm_top_deep`'s scan-shift and four-state benches are `bfrm_top`'s with the module and cell names changed.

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
- `bfrm_top`'s SRAM lead (50 ps) is set on the global routes and comes to 40.9 to 51.2 ps after routing; on both tops no step corrects it on the routed top. `bfrm_top`'s SRAM inputs take 539 hold cells (Run record: core clock tree of release 1.5, section 11).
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
