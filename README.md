# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level of revision 2: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: release 1.4 is revision 2 with the estimator change, and its release run was made from commit `e7a86c0` in a new clone with an empty `build/` and `HOME`. Sign-off gives SIGNOFF PASS for the partition at both grades and SIGNOFF OPEN for the top at both grades on its rtl check alone, which stands under a `tool:` row. Three of the project's own checks fail and stay open (the shift clock-pin skew at both grades, the top's scan chains over 650 flops, and the stricter antenna deck at one top net), and the hand-off's LEF check finds the pins of both levels moved along their edges against release 1.3's (section Release 1.4).** Revision 2 has one RTL and one layout a level, closed at 160 MHz and signed off at the standard grade of 137.5 MHz (`signoff/band_correlator.toml`, `signoff/vendome_corr.toml`) and at the fast grade of 160 MHz (`signoff/band_correlator_160.toml`, `signoff/vendome_corr_160.toml`). It holds ECO 1 of release 1.3 (record sequence numbers, ID `0x5643_0002`) in its RTL, an input stage in front of every top memory, a registered address decode in the register file, and, since `3bf5345`, an estimator that keeps the taps of a fit's first iteration, so that the tap link is never held for a whole fit, with the amplitude step resetting to 8 (Estimator load record in `runs/`). Both levels keep release 1.3's outlines and pin names, each pin on its edge of 1.3, but not 1.3's pin positions.

Release 1.3 is rebuilt from its own commit: `git checkout bee9444`, then its README's steps. Its ECO stage stays in `eco/` (the cone finder, the stage's make include and script, and the RTL and testbench patches), outside the build and CI; it runs at `bee9444`, whose Makefile includes it. The configuration `vendome_corr_eco1` is not part of revision 2.

The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason for both top configurations, with its smallest case (`make rtl-check-case`, tried again on sign-off 1.6d at `9a6295e`: the unpacked case fails, the packed one passes). The equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.3 | `bee9444` and the record commits after it | ECO of the routed top of 1.2: a record sequence number in beat 0 of every measurement record and ID revision 2, with diodes at the three gates that the strict antenna deck read over 180; tests that catch two survivors of 1.2 and a proof that a third changes nothing; the ECO'd top handed off | CI 10 of 10; make signoff: partition PASS, top of 1.2 OPEN on rtl, ECO'd top OPEN on rtl, 25 of 25 project checks passed; make handoff with its checks passed; release bars: partition PASS (30 passed), ECO'd top FAIL on rtl alone (32 passed) |
| 1.4 | `e7a86c0` and the record commits after it (hand-off at `2812158`, whose one change is the view check's reading of the constraints) | speed grade of 160 MHz beside 137.5 MHz on one layout a level; ECO 1 in the RTL; memory input stages and registered address decode at the top; reset trees; clock chains trimmed against the link registers; one constraint file a level and mode for both grades; the estimator keeps its first iteration's taps, so a merge waits only for a fit's load and first iteration; the amplitude step resets to 8 | CI 15 of 15 (16 min 32 s, a second new clone, beside the sign-off); make signoff: partition PASS at both grades, tops OPEN on rtl at both grades, 18 of 22 project checks passed, the shift clock-pin skew at both grades, the top's floorplan and scan check and the strict antenna deck failing; make -k -j4 handoff: views, constraints and abstract metal pass, both LEFs differ from 1.3's in pin positions; release bars: partition PASS at both grades (30 passed), top FAIL on rtl alone at both grades (31 passed); CI 15 of 15 again at `2a186df` (14 min 53 s) |

## Targets and results

The release 1.4 figures are from its release run at `e7a86c0` (`make signoff RECORD=1` in a new clone, with the flat timing and the project checks of that run); those of release 1.3 from its release run at `bee9444` (the ECO'd top). The Release record holds the run's summary and report lines, the Estimator load record the runs of the estimator change, and the Power record the power breakdown.

| Target | Limit | Release 1.4, standard grade (7.272 ns) | Release 1.4, fast grade (6.25 ns) | Release 1.3 (7.272 ns) |
|---|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top; 5,301 with the estimator overloaded (`make check-estimator-load`) | the same | 5,291 and 5,301 (up to 7,755 with the estimator overloaded) |
| throughput, fits | at most 50,000 cycles | 29,552 | 29,496 | 29,720 |
| setup and hold, partition, sign-off | not negative | +0.272 ns (shift reset bound) and +0.074 ns | +0.272 ns and +0.074 ns | +1.179 ns and +0.070 ns |
| setup and hold, top, sign-off | not negative | +1.100 ns and +0.052 ns | +0.166 ns and +0.052 ns | +0.538 ns and +0.075 ns |
| flat timing, both modes and corners | not negative; port register skew at most 0.250 ns (0.291 ns in 1.3) | setup +1.181 ns, hold +0.052 ns, skew 0.143 ns | setup +0.190 ns, hold +0.052 ns, skew 0.143 ns | setup +0.508 ns, hold +0.072 ns, skew 0.282 ns |
| reset in shift, flat | 1.9 ns to the partitions' pins, 4.0 ns inside with recovery | 1.485 ns and 3.844 ns | the same | 2.340 ns and 4.130 ns (2.5 ns bound) |
| starting utilization, partition | at most 48% | 47.1% (floorplan check) | same layout | 46.9% |
| top region in the fixed outline | cells fit at 48% (47% before the estimator change) | 47.7% | same layout | 44.4% (floorplan of release 1.1) |
| scan chains | at most 650 flops, one clock each | FAIL: the top's seven `clk_core` chains hold 659 and 660 flops; partition 480 | same layout | at most 610 (the ECO added 48 flops to one chain) |
| plain channels between partitions | at most 20 um | 19.68 um | same layout | 19.68 um |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | same layout | same |
| static IR drop | 2.0% partition, 1.0% top | 0.098% and 0.095% | 0.114% and 0.110% | 0.076% and 0.127% |
| antenna, stricter deck | at most 180 at both levels | partition 169.0; top FAIL, 196.9 at one pin of `u_history0` (two nets over 180, none at the kit's 200) | same layout | 159.5 and 173.4 |
| hold buffers | at most 10% of cell area | partition 1.97%, top 5.70% | same layout | 1.07% and 5.82% |
| cells | 34,000 partition, 26,000 top | 20,420 and 21,453 | same netlists | 20,330 and 20,749 |
| power, workload at the typical corner | 18.5 and 92.0 mW (standard), 21.5 and 107.0 mW (fast) | 15.564 mW and 74.124 mW | 16.044 mW and 77.447 mW | 15.303 and 70.634 mW |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (the design's own runs: 27 and 19, 30 and 18) | the same draws and verdicts | 28/30, 19/20 and 29/30, 19/20 |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, top 98.9% and 97.4% | the same | 99.5/98.9% and 98.8/97.3% |
| shift clock-pin skew | the Integration notes' table | FAIL: `clk_adc` 0.28 ns earlier and `clk_core` 0.19 ns later than the other clocks hold only 0.168 ns, on one partition crossing | FAIL, the same figures | held, margins 0.041 and 0.047 ns |
| hand-off views and LEF equal to 1.3's | pins and obstructions unchanged | FAIL: every pin keeps its name and edge, but 120 of the partition's 160 pins and 189 of the top's 257 lie elsewhere along their edges (up to 176.6 um and 1,312.3 um); views within 1.4 ps and 9.1 ps of flat timing, handed-off constraints within 1 ps of sign-off | the same views | held |

## Release 1.4

Closed in the release run at `e7a86c0`:

- Sign-off of all four configurations from one layout a level: `band_correlator` and `band_correlator_160` SIGNOFF PASS (29 passed each), `vendome_corr` and `vendome_corr_160` SIGNOFF OPEN on rtl alone (30 passed each).
- A block ends within 5,600 cycles whatever the estimator's load: a merge waits only for the load and first iteration of a fit of its channel, and `make check-estimator-load` (80 channels at both grades and band 0's 20 alone on codes of about one block) reads 5,301 cycles at most, where the RTL before the change read up to 7,755 cycles and gave wrong dumps. The fit sees the averages before or after a merge, and the locked bench passes bit for bit.
- With the reset settings a strong path fitted at a spacing setting of 409 keeps its amplitude (`make check-narrow-spacing`: a0 + a1 about 1.07 times the prompt average, 0 before the change), because `step_amplitude` resets to 8.
- 18 of the 22 project checks: flat timing at both grades, the partition's floorplan and scan check, scan shift through every chain of the placed and final netlists of both levels, the four-state reset checks, hold buffers, removed cells, load marks, the record counter's unit bench, estimator load, narrow spacing and the power breakdown.

Open:

- The shift clock-pin skew fails at both grades: `clk_adc` 0.28 ns earlier, and `clk_core` 0.19 ns later, than the other clocks hold only 0.168 ns at the fast corner, on `u_band1/u_capture.block_toggle` into its synchronizer, whose data path is the flag's clock-to-output with no wire to speak of. The partition's layout is that of revision 2 before the change (0.192 ns then, on `u_band3`); the new top brings the two clocks to the partitions' pins differently. The figures of the table were not changed.
- The top's seven `clk_core` scan chains hold 659 and 660 flops against the plan's 650, 69 flops over seven times 650, since the estimator's ring of kept taps and its read flags add 227 flops and the top has no spare scan port (the floorplan and scan check of the top fails). Shift takes 1.5% longer than with 650.
- The stricter antenna deck reads 196.9 on a net to an input pin of `u_history0`, and one more net over 180, against the project's bar of 180 (the kit's limit is 200, and sign-off's antenna check passes). The net was routed anew with the top's new placement; no diode was added.
- The handed-off LEFs differ from release 1.3's in pin positions: every pin keeps its name, edge and direction, but 120 of the partition's 160 pins and 189 of the top's 257 stand elsewhere along their edges, up to 176.6 um (partition) and 1,312.3 um (top) away, some on the other of their two layers, and the order along an edge changed. The pin placer places revision 2's pins within each edge's region by connectivity, and nothing fixed them to 1.3's places; the first hand-off of revision 2, in this release run, found it (`make handoff` fails at `check-handoff-lef`; the rest of the hand-off was run with `make -k` and passed). An integrator's floorplan for 1.3 must be updated, or the pins placed from 1.3's shapes in a new layout.
- The top's rtl check, open under a `tool:` row of `signoff/pending` for both grades' tops (status above).
- In the functional mode the reset ports reach the partitions' pins only through the top synchronizers' clear, 2.086 ns at the slow corner. The flat check reports that assertion without bounding it and bounds the 1.9 ns in shift, where the bypass carries the port to the pins; the functional release is timed as recovery (Design review, RV-7).
- The estimator change was reviewed after it had been written and simulated, not before (Design review, section Review of the estimator change). The estimator's own unit bench (`tests/unit/multipath_estimator_tb.sv`, in no target) fails at `TAPS` = 11 before and after the change alike.
- The top's power is 3.5 mW above 1.3's with the memories' ungated input stages. `number_resets` runs as an extra bench at both grades to keep the top's runs under 40 s, so the release bars do not count it.
- Earlier items stand: shift timed through the partition's functional views, sign-off and the top's layout on the back end's partition views, view tolerances measured on the layouts they judge, cells over the plan's estimate, the memories' fast view at -55 C, `fit_cycles` an upper bound, the load-mark mutant's varying verdict, and not run: DRC density, the kit's extra DRC rules, gate-level runs with cell timing, scan capture.

## Building and testing

The test command is `bash .ci/run`. It builds the restricted kit, then runs the sign-off command's lock, design, bench, mutant and coverage checks of all four configurations (both levels at both grades), the record counter's unit bench, the estimator load and narrow spacing runs, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels at both grades, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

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
