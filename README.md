# Bathindar-FRM

Bathindar-FRM is the receive deskew and frame aligner of a 40G SONET/SDH
(OC-768/STM-256) line port in ASAP7. It takes 16 byte-interleaved SerDes
lanes of 32-bit words, each on its own 77.76 MHz recovered clock, finds the
frame in every lane, moves each lane into the 1.24416 GHz core clock,
removes the lane skew through eight 64x64 SRAMs, and delivers one
deskewed, descrambled 32-bit stream with start-of-frame and J0 markers, the
section defects and a B1 error count. It is built as eight copies of the
hardened lane-pair partition `bfrm_lane_pair` under the top `bfrm_top`.

![Routed top: eight partitions in a row along the bottom, one SRAM above each, the M7 bands shaded](doc/images/bfrm_top_final.png)

The picture is the routed top, from `make pictures`, which also draws the
routed partition ([doc/images/bfrm_lane_pair_final.png](doc/images/bfrm_lane_pair_final.png))
and the placed top ([doc/images/bfrm_top_placed.png](doc/images/bfrm_top_placed.png)).

## Status

Both levels are signed off. The partition `bfrm_lane_pair` and the top
`bfrm_top` are routed to GDS by make, and the last whole run of the
sign-off command on each gave SIGNOFF PASS: the partition with 26 checks
passed and the top with 29, its levels check reading the partition's run.
Both runs were made at commit 8be2544 and wrote their figures to
[runs/signoff.csv](runs/signoff.csv), and `make signoff` from a fresh clone
of commit 3246e73 rebuilt both levels, passed again and recorded the same
figures. The records
[runs/2026-12-20_first_pass.rst](runs/2026-12-20_first_pass.rst) and
[runs/2026-12-21_deskew_alarm.rst](runs/2026-12-21_deskew_alarm.rst) have
excerpts of their reports. The project's own checks (scan shift, four-state,
SLVT share, flat timing in both modes, Gray buses, clock trees, and the
static drop of both levels added per rail) pass on both final netlists.
`signoff/pending` is empty.

**RTL freeze** is declared at commit a7460c6: the RTL and its simulation
models (`rtl/`, `sim/`) are as they stand there. From then on an RTL change
cites the report, design review row or failing test that needs it. One has
been made since: commit 8be2544 raises the deskew alarm only at the second
missed window in a row (design review TB-2), because bench run skew with
seed 3 raised the alarm at a legal 1,280 UI of skew.

What sign-off leaves out, or only estimates, is listed here as the command
reports it, with the weaknesses that are known:

- DRC ran the deck on 112 of the top's 559 windows and 36 of the
  partition's 40, and does not judge the markers of rules that stock ASAP7
  blocks also break (62,863 at the top, 12,385 in the partition).
- ASAP7 has no LVS deck, so LVS traces metal and vias to the cells' pins and
  extracts no device. At the top the partitions are traced to their pins.
- The top is timed through the partition's Liberty views. Flat timing of
  both netlists with each instance's SPEF is the project's own check
  (`make check-flat-timing`). It passes in both modes at SS and FF, but
  with less margin than the views give: setup +9.9 ps at SS (to the
  output `dfct_oof[0]`) and hold +1.1 ps at FF (from `scan_in[18]`).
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
  clock phases. The draw of seed 3 found TB-2. `make regress` ran seeds 1
  to 20 of all twelve runs in the simulator at commit 57a6bfd, and every
  run passed (record
  [runs/2026-12-21_seed_regression.rst](runs/2026-12-21_seed_regression.rst)).
  The seed does not draw the lane frequencies, and the simulator draws
  other values from a seed than the bench check's Verilator.
- In one CI run the sign-off command's mutant check of the top stopped
  with a missing-file error inside the command; the next run passed.

## Targets and results

The table gives each target of the specification against the figure
measured, with the run and the commit that gave it. The sign-off figures
are from the whole runs at commit 8be2544 (record
[runs/2026-12-21_deskew_alarm.rst](runs/2026-12-21_deskew_alarm.rst)).

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| Throughput | at least 32 bits per core cycle | 32.000 | bench run workload, top sign-off goals | 8be2544 |
| Testbench | 12 runs pass, under 40 s | 12 pass, 25.4 s of simulation time | top sign-off, bench | 8be2544 |
| Mutants, top | 26 of 30, 14 of 20 control | 28 of 30, 18 of 20 | top sign-off, mutants | 8be2544 |
| Mutants, partition | 26 of 30, 14 of 20 control | 29 of 30, 16 of 20 | partition sign-off, mutants | 8be2544 |
| Coverage, top | 90% lines and branches | 99.6% lines, 97.8% branches | top sign-off, coverage | 8be2544 |
| Coverage, partition | 90% lines and branches | 100% lines, 95.1% branches | partition sign-off, coverage | 8be2544 |
| Partition size | 20,000 cells planned, at most 60,000 synthesized | 10,956 at synthesis, 11,898 placed (`EB_DEPTH` 32, the nearest allowed depth) | partition sign-off, size | 8be2544 |
| Top size | 14,000 cells planned, at most 28,000 synthesized | 8,169 at synthesis, 18,537 placed | top sign-off, size | 8be2544 |
| Partition setup and hold, SS and FF, both modes | not negative | setup +48.7 ps, hold +9.6 ps | partition sign-off, slack | 8be2544 |
| Top setup and hold, SS and FF, both modes | not negative | setup +42.5 ps, hold +8.7 ps | top sign-off, slack | 8be2544 |
| Flat setup and hold across the hierarchy | not negative | setup +9.9 ps at SS, hold +1.1 ps at FF, both modes | `make check-flat-timing` | 8be2544 |
| Lane clock insertion and skew | at most 350 ps, 80 ps | 124.7 ps, 4.3 ps at SS from the partition pin | `make check-clocks` | 8be2544 |
| `core_clk` insertion and skew | at most 595 ps, 100 ps | 268.7 ps, 69.9 ps at SS over partitions, top and SRAMs | `make check-clocks` | 8be2544 |
| Port registers from the mean clock | at most 40 ps | top 12.1 ps, partition 2.7 ps | sign-off, clocks | 8be2544 |
| Gray buses, delay and spread | at most 600 ps, 250 ps | 125.2 ps, 62.3 ps at SS (all 32 buses, flat) | `make check-gray` | 8be2544 |
| SLVT share | at most 25% | partition 0.10%, top 8.24% | `make check-slvt` | 8be2544 |
| Static IR drop | 1% in a partition, 2% at the top, 3% added | partition 0.14%, top 1.52%, added 1.65% (VSS) | sign-off, ir; `make check-ir` | 8be2544 |
| DRC, LVS, routing | clean | both levels clean within the windows run, 0 router violations, M7 bands clear | sign-off of each level; the top's floorplan check | 8be2544 |

## Documents

| Document | Contents |
|---|---|
| [doc/specification.rst](doc/specification.rst) | structure, clocking, crossings, floorplan and budgets |
| [doc/interface.rst](doc/interface.rst) | ports, registers, reset behaviour and the outcome of requests that meet |
| [doc/design_review.rst](doc/design_review.rst) | faults found in the plan, their fixes and the runs that cover them |
| [doc/integration.rst](doc/integration.rst) | what the chip must provide, and the hand-off views |
| [doc/gray_buses.rst](doc/gray_buses.rst) | delay of every Gray pointer bit and spread of every bus at SS and FF, from `make gray-report` |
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
| `make test` | the test command, which CI runs: reference model tests, lock, design description, testbench and mutants at both levels, the partition through global placement with its placement checks and equivalence proof, the top placed on the partition's views with its floorplan check, early sign-off of both levels, and the floorplan, netlist and drop checks seen failing on broken inputs |
| `make place` | both levels through detailed placement |
| `make final` | both levels routed, with GDS, and the partition's views |
| `make signoff` | `make final`, the whole sign-off of the partition and then the top, then `make check-netlist check-timing check-ir` and the netlist and timing checks seen failing on broken netlists; `SIGNOFF_FLAGS=--record` records the figures |
| `make check-netlist` | scan shift through every chain, the four-state run and the SLVT share, on both final netlists |
| `make check-timing` | flat timing in both modes at SS and FF, the Gray buses and the clock trees, on both levels |
| `make regress` | the seed regression, not run by CI: every bench run with seeds 1 to `SEEDS` (20), `REGRESS_JOBS` (6) side by side, with its table in `build/regress/summary.txt`; `make regress-faults` sees it fail |
| `make pictures` | the pictures above |
| `make handoff` | the hand-off folder `build/handoff/`: both levels' databases, GDS, DEF, netlists and SPEF, the top's LEF abstract with the M7 bands open and its Liberty at SS, TT and FF, the partition's views, the constraints, and a manifest with sizes, hashes and the commit |
| `make check-handoff` | the top's Liberty views read back in a wrapper and timed port by port against flat timing of both netlists, at SS, TT and FF; `make check-handoff-faults` sees it and the abstract check fail on broken views |
| `make gray-report` | [doc/gray_buses.rst](doc/gray_buses.rst) from the tables of the last `make check-gray`; `make gray-report-faults` sees it fail on a missing bus and a missing corner |

Build results go to `build/`, which may be a link to a cache folder. The
thread count is pinned by `THREADS` (6 by default); results were seen to be
the same at 6 and 8.
