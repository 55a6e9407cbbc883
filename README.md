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

- `bfrm_top`, with 64x64 SRAMs, absorbs 1,280 UI of lane skew, with
  release 1.4's abstract.
- `bfrm_top_deep`, with 128x64 SRAMs on a die 5.67 um taller, absorbs
  2,560 UI for line cards whose optics skew the lanes further
  ([specification](doc/specification.rst), section 16). It is a
  configuration of the same design, not a second design: the define
  `BFRM_TOP_DEEP` gives its module name, skew budget, depth and `ID` value.

Both levels hold the three rules mended at the ports in release 1.7
([specification](doc/specification.rst), section 15.6), with the
partition and both tops laid out again and every abstract kept.

<img src="doc/images/bfrm_top_deep_final.png" width="600" alt="Routed deep-deskew top">

*Routed `bfrm_top_deep`, drawn by `make pictures` from the layout of commit 9acdf82.*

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
| 1.7 | 0d6b3c4 | `git checkout 0d6b3c4 && make signoff` | three rules mended at the ports (section 15.6), the partition and both tops laid out again with their abstracts |

## Targets and results

The figures come from the sign-off runs with `--record` and the own checks
of the layouts of commit 9acdf82, with the rules mended at the ports
([Run record: rules mended at the ports](runs/2026-12-23_port_rules.rst)).
Release 1.7's release run at commit 0d6b3c4 laid them out again byte for
byte and gave SIGNOFF PASS at every level with the release bars ([Run
record: release 1.7](runs/2026-12-23_release_1_7.rst)).

| Target | Limit | `bfrm_top` | `bfrm_top_deep` |
|---|---|---|---|
| Throughput | ≥ 32 bits a core cycle | 32.000 | 32.000 |
| Testbench | 12 runs pass, < 40 s | 12 pass, and the 3 runs of the port rules | 12 pass, and the 3 runs of the port rules |
| Testbench draws | every run over 20 draws | 240 of 240, port rules 60 of 60 | 240 of 240 |
| Mutants | 26 of 30, 14 of 20 control | 30 of 30, 18 of 20 (17 by the twelve runs) | 30 of 30, 18 of 20 (17 by the twelve runs) |
| Coverage | 90% lines and branches | 99.6%, 97.5% | 99.6%, 97.5% |
| Top size | ≤ 24,600 synthesized | 8,252 synthesized, 12,149 placed | 8,340 synthesized, 12,029 placed |
| Outline | die ≤ 52,300 / 54,700 um2 | 420.768 x 124.2 um, LEF equal to release 1.4's | 420.768 x 129.87 um, LEF against `bfrm_top`'s in `make compare-lef-deep` |
| Cell area (goal) | ≤ 1,950 / 1,970 um2 | 1,895.6 | 1,926.5 |
| Setup, hold (SS, FF, both modes) | ≥ 0 | +67.4 ps, +5.0 ps | +25.9 ps, +4.5 ps |
| Flat setup, hold | ≥ 0, views never kinder | +80.6 ps, +9.7 ps | +43.0 ps, +6.5 ps |
| `core_clk` insertion, skew | ≤ 595 ps, 100 ps; skew ≤ 70 ps at SS and FF | 295.3 ps, 59.4 ps, 40.8 ps (FF) | 280.9 ps, 64.0 ps, 43.8 ps (FF) |
| Hold cells at the SRAM inputs | ≤ 150 (deep) | 490 | 200, **missed** |
| Port registers from the mean clock | ≤ 40 ps | 12.2 ps | 11.1 ps |
| Lane clock insertion, skew | ≤ 350 ps, 80 ps | 126.6 ps, 4.2 ps | 126.7 ps, 4.2 ps |
| Gray buses, delay and spread | ≤ 600 ps, 250 ps | SS 130.6, 79.5 ps, FF 59.3, 36.9 ps | SS 130.6, 79.0 ps, FF 59.3, 36.6 ps |
| SLVT share | ≤ 25% | 5.93% | 4.01% |
| Static IR drop, added to the partition's | 3% a rail | 1.63% (VSS) | 1.19% (VSS) |
| Power, sustained workload (goal) | own cells ≤ 6.238 / 6.11 mW | 92.625 mW, own 5.879 mW | 92.794 mW, own 6.049 mW |
| DRC, LVS, routing | clean | clean | clean |
| Spare cells | about 2%, within 20 um, unused | 260 in 10 islands | 260 in 10 islands |

The partition: 10,988 cells synthesized, 40.608 x 79.92 um with release
1.3's pins, +36.1 ps setup and +10.3 ps hold, mutants 29 of 30 and 16 of
20, coverage 100% and 95.2%, SLVT 0.18%, drop 0.12%. The latched LOF
and B1 saturation pass their unit benches (`make lof-unit`, `make b1-unit`).

## Open items

`signoff/pending` holds one row of the project's own, which sign-off does
not measure: the deep top's SRAM input hold cells. Sign-off itself waits on
nothing. The items below are left out of sign-off, only estimated or known
to be weak.

- `bfrm_top_deep`'s SRAM inputs take 200 hold cells against a target of 150, 188 fewer than release 1.6's 388 on the same clock scripts; the three approaches of release 1.6 are in its clock record (Run record: clock branches of the deep-deskew top, section 6).
- `bfrm_top_deep`'s sign-off setup is +25.9 ps, from +62.1 ps in release 1.6, on the `dfct_` outputs: the repair took slower cells on those paths, and `dfct_lof`'s register stands 146 um from its pin on both layouts (Run record: rules mended at the ports, section 4). Its hold is +4.5 ps at sign-off and +6.5 ps flat.
- Three checks of the port-rule runs were never seen to fail, since the RTL before the mends passes them too, and the slip run still expects a flush from 11 words early where the interface guarantees 10.8 (Run record: rules mended at the ports, section 1).
- `bfrm_top_deep`'s scan-shift and four-state benches are `bfrm_top`'s with the module and cell names changed, and its port-rule runs are `bfrm_top`'s bench under the define `BFRM_TOP_DEEP`.

- DRC runs on sampled windows and skips rules that stock ASAP7 blocks also break (Run record: metal-only change of the latched LOF, section 8).
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and extracts no device. At the top it traces the partitions to their pins.
- The top is signed off on the partition's func-mode views. Lane reset shift paths are timed only flat, and `make check-views` compares five paths a set (Run record: partition views against flat timing, section 5).
- The SRAM has a typical view only, so every path, power and drop figure touching it is an estimate, with 3 mW an SRAM.
- Static drop assumes ideal supplies at each level's top pins (M7 at the top, M5 in the partition), and power leaves out glitches.
- The lane and core resets into the partitions are listed crossings, which the crossing check does not verify.
- Surviving mutants: control 103 and 106 on both tops (on `bfrm_top` release 1.6 set 106 aside), and partition 1 drawn and 4 control (specification, section 14.2). The top bench is no longer locked, but no test was added for them in this change.
- The bench check draws bit delays and clock phases once a case. The seed regression redraws them but not the lane frequencies, and each simulator draws its own values (design review R-2).
- The top's views carry no derate on clock-to-output arcs, so a chip run must put the 5% derate on the block's cell (integration notes, section 6.4).
- One CI run at commit 8be2544 saw the mutant check stop on a missing file, and no run since (design review R-4).
- The B1 counter's saturation, a one-cycle LOF and a change of line OOF in the cycle that LOF changes are reached only by `make b1-unit`, `make lof-unit` and `make lof-timer-unit`, outside sign-off's counts (design review LS-4).
- One arm of each deskew lane's gated write position gets no clock edge, so it counts as a missed branch, and the clock gates' power saving rests on the workload's activity (Run record: area and power recovery of the top, sections 6 and 7).
- A LOF that ends within the 40 hclk bound before a clear can set LOF_SEEN again, and one held in the core when `core_rst_n` falls is dropped (interface, sections 5.6 and 6.1).
- The SRAM leads are set on the global routes and nothing corrects them on the routed top, on either top.
- The top's sign-off rebuilds release 1.4 from its commit as the start of the frozen abstract (`make frozen-start`), which adds about ten minutes to `make signoff`. An ECO on release 1.5 rebuilds it from its commit too; that path was run to its start check only.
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
| `make test` | what CI runs: model tests, function checks of every level (the top's on rtl/), the port-rule runs, the flow to placement of both tops, early sign-off, fault cases and unit benches |
| `make final` | the partition and both tops routed to GDS, with the partition's views |
| `make signoff` | `make final`, then sign-off of the partition, of the top laid out from rtl/ and of `bfrm_top_deep`, and the own checks of both tops. `SIGNOFF_FLAGS=--record` writes [runs/signoff.csv](runs/signoff.csv), `--release` applies the release bars |
| `make handoff` | views and manifest in `build/handoff/`, with the abstract and macro places against release 1.4's, and those of `bfrm_top_deep` in `build/handoff_deep/`, checked by `make check-handoff` |
| `make compare-lef-deep` | every difference of `bfrm_top_deep`'s abstract from `bfrm_top`'s, failing on any but the height, the raised top-edge pins and what grows with the height |
| `make regress` | the seed regression outside CI, every bench run over seeds 1 to `SEEDS` (20) |
| `make port-rules` | the runs of the rules mended at the ports on both tops; `make port-rules-faults` sees each fail with its mend taken out |
| `make eco` | the change set `eco/NAME` (`ECO=NAME`) laid into the top of release `ECO_RELEASE` (1.2, 1.3 or 1.5, each rebuilt from its commit) |
| `make eco-paths` | slack at a change's endpoints and its leaves' arrival, before and after |
| `make b1-unit`, `make lof-unit`, `make lof-timer-unit` | unit benches of the B1 counter, of LOF_SEEN and of the LOF timer |
| `make check-spares` | spare report of both levels, failing on a spare moved, changed, too far from its logic or used outside the change list |
| `make check-layers` | a changed top's mask layers against its release's GDS, failing where a base layer differs |
| `make pictures`, `make gray-report` | layout pictures, and the Gray-bus datasheet |

Build results go to `build/`, which may be a link to a cache folder.
`THREADS` pins the thread count (6 by default), and results were seen to be
the same at 6 and 8. [Bathindar-FRM integration notes](doc/integration.rst),
section 5.5, gives the ECO flow. The other documents and the run records
are in [doc/](doc/) and [runs/](runs/).
