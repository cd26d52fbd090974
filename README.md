# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level of revision 2: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: the signed-off design is still release 1.3, made from commit `bee9444`. Revision 2, the block at a second speed grade of 160 MHz, is built on this branch and signed off by `make signoff`, but its release run (a new clone, CI, sign-off, hand-off and release bars) has not been made.** Revision 2 has one RTL and one layout a level, closed at 160 MHz and signed off at the standard grade of 137.5 MHz (`signoff/band_correlator.toml`, `signoff/vendome_corr.toml`) and at the fast grade (`signoff/band_correlator_160.toml`, `signoff/vendome_corr_160.toml`). It takes ECO 1 of release 1.3 (record sequence numbers, ID `0x5643_0002`) into its RTL, adds an input stage in front of every top memory and a registered address decode in the register file, and lays out both levels again in release 1.3's outlines and pins, with reset trees and trimmed clock chains (Fast grade record in `runs/`).

Release 1.3 is rebuilt from its own commit: `git checkout bee9444`, then its README's steps. Its ECO stage (`eco/`) and the configuration `vendome_corr_eco1` are not part of revision 2.

The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason for both top configurations, with its smallest case (`make rtl-check-case`); the equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.3 | `bee9444` and the record commits after it | ECO of the routed top of 1.2: a record sequence number in beat 0 of every measurement record and ID revision 2, with diodes at the three gates that the strict antenna deck read over 180; tests that catch two survivors of 1.2 and a proof that a third changes nothing; the ECO'd top handed off | CI 10 of 10; make signoff: partition PASS, top of 1.2 OPEN on rtl, ECO'd top OPEN on rtl, 25 of 25 project checks passed; make handoff with its checks passed; release bars: partition PASS (30 passed), ECO'd top FAIL on rtl alone (32 passed) |
| revision 2 (1.4, not released) | `6976923` (sign-off run) | speed grade of 160 MHz beside 137.5 MHz on one layout a level; ECO 1 in the RTL; memory input stages and registered address decode at the top; reset trees; clock chains trimmed against the link registers; one constraint file a level and mode for both grades | no release run yet; CI 14 of 14 in a new clone at `f371a8b` (16 min 17 s); make signoff at `6976923` on the working build: both partition configurations PASS, both tops on rtl alone (the fast top's run read the pending list before its row was added), 21 of 23 project checks passed, the shift clock-pin skew failing at both grades; no hand-off, no release bars |

## Targets and results

The revision 2 figures are from `make signoff RECORD=1` at `6976923` on the working build (not a new clone), and the flat timing and the project checks of that run; those of release 1.3 from its release run at `bee9444` (the ECO'd top). The sign-off records in `runs/` hold the reports, and the Power record the power breakdown.

| Target | Limit | Revision 2, standard grade (7.272 ns) | Revision 2, fast grade (6.25 ns) | Release 1.3 (7.272 ns) |
|---|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | 5,291 partition, 5,301 top | 5,291 and 5,301 |
| throughput, fits | at most 50,000 cycles | 29,861 | 29,826 | 29,720 |
| setup and hold, partition, sign-off | not negative | +0.272 ns (shift reset bound; functional +1.503 ns) and +0.074 ns | +0.272 ns (functional +0.735 ns) and +0.074 ns | +1.179 ns and +0.070 ns |
| setup and hold, top, sign-off | not negative | +1.080 ns and +0.047 ns | +0.276 ns and +0.047 ns | +0.538 ns and +0.075 ns |
| flat timing, both modes and corners | not negative; port register skew at most 0.250 ns (0.291 ns in 1.3) | setup +1.283 ns, hold +0.046 ns, skew 0.176 ns | setup +0.292 ns, hold +0.046 ns, skew 0.176 ns | setup +0.508 ns, hold +0.072 ns, skew 0.282 ns |
| reset in shift, flat | 1.9 ns to the partitions' pins, 4.0 ns inside with recovery | 1.556 ns and 3.805 ns | 1.556 ns and 3.805 ns | 2.340 ns and 4.130 ns (2.5 ns bound) |
| starting utilization, partition | at most 48% | 47.1% (floorplan check) | same layout | 46.9% |
| plain channels between partitions | at most 20 um | 19.68 um | same layout | 19.68 um |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | same layout | same |
| static IR drop | 2.0% partition, 1.0% top | 0.098% and 0.093% | 0.114% and 0.108% | 0.076% and 0.127% |
| antenna, stricter deck | at most 180 at both levels | partition 169.0, top 170.5 | same layout | 159.5 and 173.4 |
| hold buffers | at most 10% of cell area | partition 1.97%, top 5.72% | same layout | 1.07% and 5.82% |
| cells | 34,000 partition, 26,000 top | 20,420 and 21,151 | same netlists | 20,330 and 20,749 |
| power, workload at the typical corner | 18.5 and 92.0 mW (standard), 21.5 and 107.0 mW (fast) | 15.564 mW and 74.132 mW | 16.044 mW and 77.420 mW | 15.303 and 70.634 mW |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 (CI) | the same draws and verdicts | 28/30, 19/20 and 29/30, 19/20 |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, top 98.8% and 97.3% | partition the same, top 98.7% and 97.2% | 99.5/98.9% and 98.8/97.3% |
| shift clock-pin skew | the Integration notes' table | FAIL: `clk_adc` 0.28 ns earlier than `clk_core` holds only 0.192 ns | FAIL, the same figure | held, margins 0.041 and 0.047 ns |
| hand-off views and LEF equal to 1.3's | pins and obstructions unchanged | not run on revision 2 | not run | held |

## Revision 2

Signed off in the run at `6976923`: the partition at both grades (SIGNOFF PASS), and every sign-off check of the top at both grades but rtl. Revision 2 is not released, and release 1.3 stays the signed-off design.

Open:

- No release run of revision 2 yet: a new clone with CI, `make signoff RECORD=1`, `make -j4 handoff` and the release bars of all four configurations. The hand-off of revision 2 and its checks (views, SDC of each grade, LEF equal to 1.3's) have not run on its layout.
- The shift clock-pin skew fails at both grades on one figure: `clk_adc` 0.28 ns earlier than `clk_core` holds only 0.192 ns, on the partition's block-toggle flag into its synchronizer, which now meet with 1 ps of wire (Release record, Revision 2, Misses of this run). The figure of the table was not changed.
- The top's rtl check, open under a `tool:` row of `signoff/pending` for both grades' tops (status above). The run of `vendome_corr_160` read the list before its row was added and ended SIGNOFF FAIL on rtl alone; its rtl check alone, with the row, is OPEN.
- In the functional mode the reset ports reach the partitions' pins only through the top synchronizers' clear, 2.304 ns at the slow corner. The flat check reports that assertion without bounding it and bounds the 1.9 ns in shift, where the bypass carries the port to the pins; the functional release is timed as recovery (Design review, RV-7).
- The top's hold is +0.047 ns, down from +0.075 ns in 1.3, and its power rose by 3.5 mW with the memories' ungated input stages.
- `number_resets` runs as an extra bench at both grades to keep the top's runs under 40 s, so the release bars do not count it; `record_numbers` and the three numbering faults count.
- Earlier items stand: shift timed through the partition's functional views, sign-off and the top's layout on the back end's partition views, view tolerances measured on the layouts they judge, cells over the plan's estimate, the memories' fast view at -55 C, `fit_cycles` an upper bound, the load-mark mutant's varying verdict, and not run: DRC density, the kit's extra DRC rules, gate-level runs with cell timing, scan capture.

## Building and testing

The test command is `bash .ci/run`. It builds the restricted kit, then runs the sign-off command's lock, design, bench, mutant and coverage checks of all four configurations (both levels at both grades), the record counter's unit bench, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels at both grades, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator, Yosys with ABC, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Every run of the flow uses 8 threads (`THREADS`), so that a run repeats exactly and a build made by `make signoff` is up to date for the other targets. The flow closes at the fast grade: the `Makefile` exports `CORE_PERIOD` 6.25, which every constraint file reads, and each sign-off configuration sets the period of its own grade. The routed pictures are `runs/band_correlator_routed.png` and `runs/vendome_corr_routed.png`. OpenSTA (`sta`) times the handed-off constraints, the views against flat timing and the shift clock-pin skew, as sign-off's timer, and OpenROAD writes the handed-off constraints from the final DEF, as sign-off reads the layout. ImageMagick (`magick`) writes the records' pictures (`make pictures`).

A release is made in a new clone with an empty `build/`, in this order:

1. `bash .ci/run`, which must end with no failed step.
2. `make signoff`, which rebuilds both levels from the RTL, signs off `band_correlator`, `band_correlator_160`, `vendome_corr` and `vendome_corr_160` whole (each top reads the partition's run of its own grade) and runs every project check, the flat timing and shift clock-pin skew at both grades, and ends with a verdict line each. The sign-off records in `build/signoff/` must be those of this run, since `make handoff` reads them. A run whose figures move more than 2% from `runs/signoff.csv` fails the record check; `make signoff RECORD=1` writes the new figures instead.
3. `make -j4 handoff`, which writes the views of both levels into `build/handoff/`, with the constraints of each mode, corner and grade, checks each LEF against its GDS and against release 1.3's pins and obstructions, writes the manifests, and times every handed-off SDC alone against its grade's record and every view against flat timing.
4. `signoff run signoff/NAME.toml --release --out build/release/NAME` for each of the four configurations, on that build.

Main targets:

| Target | Result |
|---|---|
| `make kit` | the restricted copies of the kit's views |
| `make synth-band synth-top` | synthesized netlists |
| `make place-band abstract-band place-top` | placed databases and pictures |
| `make backend-band backend-top` | routed databases, GDS, abstract views and the routed pictures |
| `make signoff` | both levels rebuilt, all four configurations signed off whole and checked by the project's own checks, with a verdict line each (`RECORD=1` renews `runs/signoff.csv`) |
| `make early-band early-top EARLY_GRADE=standard` or `fast` | early sign-off of a level's constraints at one grade |
| `make rtl-check-case` | the smallest case of the rtl check's fault, failing, and the same case with two arrays packed, passing |
| `make equiv-band equiv-band-placed equiv-top` | equivalence proofs of the partition and the top |
| `make check-floorplan-band check-floorplan-top check-removed` | floorplan, scan and removed-cell checks |
| `make check-flat-timing shift-clock-skew GRADE=standard` or `fast` | flat timing and the shift clock-pin skew at one grade |
| `make check-reset-rtl check-reset-netlist check-reset-final check-scan-band check-scan-top check-scan-band-final check-scan-top-final check-hold-buffers check-handoff-sdc check-views check-antenna-strict check-load-marks check-record-numbers check-estimator-load check-narrow-spacing` | the project's own checks (`LEVEL=vendome_corr` for the top's hold buffers) |
| `make handoff` | GDS, LEF, functional and shift Liberty on sign-off's extraction, netlist, sign-off's SPEF and plain SDC of each mode, corner and grade of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's records of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review, with the ECO note of release 1.3 (ECO 1: record sequence numbers), whose function revision 2 holds in its RTL.
