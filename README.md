# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level of revision 2: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: release 1.6 is release 1.5 with the register port mended for a core reset of one or two `clk_core` cycles. Its release run was made from commit `2072a61` in a new clone with an empty `build/` and `HOME`, and went on in the same clone at `152ad62`, whose one change restores the top's reset chains to the partitions at full strength after the flat timing check of the first run had failed on them by 7 ps. Sign-off gives SIGNOFF PASS for the partition at both grades and SIGNOFF OPEN for the top at both grades on its rtl check alone, which stands under a `tool:` row. All 23 of the project's own checks pass, those that read the top's layout on that of `152ad62` (section Release 1.6).** Revision 2 has one RTL and one layout a level, closed at 160 MHz and signed off at the standard grade of 137.5 MHz (`signoff/band_correlator.toml`, `signoff/vendome_corr.toml`) and at the fast grade of 160 MHz (`signoff/band_correlator_160.toml`, `signoff/vendome_corr_160.toml`). It holds ECO 1 of release 1.3 (record sequence numbers, ID `0x5643_0002`) in its RTL, an input stage in front of every top memory, a registered address decode in the register file, and, since `3bf5345`, an estimator that keeps the taps of a fit's first iteration, so that the tap link is never held for a whole fit, with the amplitude step resetting to 8 (Estimator load record in `runs/`). Both levels keep release 1.3's outlines, pins and pin order.

Release 1.3 is rebuilt from its own commit: `git checkout bee9444`, then its README's steps. Its ECO stage stays in `eco/` (the cone finder, the stage's make include and script, and the RTL and testbench patches), outside the build and CI; it runs at `bee9444`, whose Makefile includes it. The configuration `vendome_corr_eco1` is not part of revision 2.

The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason for both top configurations, with its smallest case (`make rtl-check-case`, tried again on sign-off 1.6d at `2072a61`: the unpacked case fails, the packed one passes). The equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.3 | `bee9444` and the record commits after it | ECO of the routed top of 1.2: a record sequence number in beat 0 of every measurement record and ID revision 2, with diodes at the three gates that the strict antenna deck read over 180; tests that catch two survivors of 1.2 and a proof that a third changes nothing; the ECO'd top handed off | CI 10 of 10; make signoff: partition PASS, top of 1.2 OPEN on rtl, ECO'd top OPEN on rtl, 25 of 25 project checks passed; make handoff with its checks passed; release bars: partition PASS (30 passed), ECO'd top FAIL on rtl alone (32 passed) |
| 1.4 | `e7a86c0` and the record commits after it (hand-off at `2812158`, whose one change is the view check's reading of the constraints) | speed grade of 160 MHz beside 137.5 MHz on one layout a level; ECO 1 in the RTL; memory input stages and registered address decode at the top; reset trees; clock chains trimmed against the link registers; one constraint file a level and mode for both grades; the estimator keeps its first iteration's taps, so a merge waits only for a fit's load and first iteration; the amplitude step resets to 8 | CI 15 of 15 (16 min 32 s, a second new clone, beside the sign-off); make signoff: partition PASS at both grades, tops OPEN on rtl at both grades, 18 of 22 project checks passed, the shift clock-pin skew at both grades, the top's floorplan and scan check and the strict antenna deck failing; make -k -j4 handoff: views, constraints and abstract metal pass, both LEFs differ from 1.3's in pin positions; release bars: partition PASS at both grades (30 passed), top FAIL on rtl alone at both grades (31 passed); CI 15 of 15 again at `2a186df` (14 min 53 s) |
| 1.5 | `c852f41` and the record commits after it | the top's scan chains within 650 flops (the estimator's tap buffer taken from its ring of kept taps, its band and memory bases from its channel, its read data selected by its band); every signal pin placed from release 1.3's shapes at both levels; antennas mended from 20% below the limit after the routed repair and the pin diodes; the partition's flags into their synchronizers timed in shift with the skew table and the top's lag, on the flop with the shortest clock-to-output | CI 15 of 15; make signoff: partition PASS, top OPEN on rtl, 23 project checks passed; make handoff passed, LEFs equal to 1.3's; release bars: partition PASS, top FAIL on rtl alone |
| 1.6 | `2072a61` and `152ad62`, and the record commits after them | the register port sees every core reset, and after its own reset the core takes only a request launched after the register side's clear; the top's last routing stage restores the partitions' reset chains to `sg13g2_buf_8` | CI 15 of 15 at both commits; make signoff at `2072a61`: partition PASS, top OPEN on rtl, 21 of 23 project checks passed (flat timing failed by 7 ps at both grades); at `152ad62` in the same clone: top OPEN on rtl at both grades, the top's checks passed; make handoff passed, LEFs equal to 1.3's; release bars: partition PASS, top FAIL on rtl alone |

## Targets and results

The release 1.6 figures are from its release run: `make signoff RECORD=1` in a new clone at `2072a61`, with the top signed off again, and its flat timing, scan, reset, hold-buffer, antenna, shift clock-pin skew and power checks run again, in the same clone at `152ad62`. The partition's layout is the same at both commits and equal byte for byte to release 1.5's. The release 1.5 figures are from its release run at `c852f41`. The Release record holds the runs' summaries and report lines, the Estimator load record the runs of the estimator change of 1.4, and the Power record the power breakdown.

| Target | Limit | Release 1.6, standard grade (7.272 ns) | Release 1.6, fast grade (6.25 ns) | Release 1.5 (7.272 ns) |
|---|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top; 5,301 with the estimator overloaded (`make check-estimator-load`) | the same | the same |
| throughput, fits | at most 50,000 cycles | 29,552 | 29,496 | 29,552 |
| setup and hold, partition, sign-off | not negative | +0.561 ns (shift reset bound) and +0.063 ns | +0.561 ns and +0.063 ns | +0.561 ns and +0.063 ns |
| setup and hold, top, sign-off | not negative | +0.789 ns and +0.072 ns | +0.170 ns and +0.072 ns | +1.146 ns and +0.052 ns |
| flat timing, both modes and corners | not negative; port register skew at most 0.250 ns | setup +1.134 ns, hold +0.034 ns, skew 0.171 ns | setup +0.143 ns, hold +0.034 ns, skew 0.171 ns | setup +1.128 ns, hold +0.057 ns, skew 0.191 ns |
| reset in shift, flat | 1.9 ns to the partitions' pins, 4.0 ns inside with recovery | 1.823 ns and 3.417 ns (1.907 ns at `2072a61`, FAIL) | the same | 1.414 ns and 3.476 ns |
| starting utilization, partition | at most 48% | 47.1% (floorplan check) | same layout | 47.1% |
| top region in the fixed outline | cells fit at 48% | 47.1% | same layout | 47.1% |
| scan chains | at most 650 flops, one clock each | top 647 and 648 (seven `clk_core` chains), partition 481 | same layout | top 647, partition 481 |
| plain channels between partitions | at most 20 um | 19.68 um | same layout | 19.68 um |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | same layout | same |
| static IR drop | 2.0% partition, 1.0% top | 0.094% and 0.073% | 0.109% and 0.082% | 0.094% and 0.075% |
| antenna, stricter deck | at most 180 at both levels | partition 159.6, top 162.1, no net over 180 | same layout | partition 159.6, top 159.6 |
| hold buffers | at most 10% of cell area | partition 2.08%, top 4.49% | same layout | 2.08% and 4.99% |
| cells | 34,000 partition, 26,000 top | 20,420 and 21,406 | same netlists | 20,420 and 21,242 |
| power, workload at the typical corner | 18.5 and 92.0 mW (standard), 21.5 and 107.0 mW (fast) | 15.821 mW and 75.202 mW | 16.344 mW and 78.719 mW | 15.821 and 75.112 mW |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 29 of 30 and 19 of 20 (the design's own runs: 27 and 19, 29 and 18) | the same draws and verdicts | partition the same, top 30 of 30 and 19 of 20 |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, top 98.9% and 97.3% | the same | the same |
| register port after resets | the Interface manual's handshake | `make check-register-reads`: no early, stray or wrong acknowledge over 2,510 and 2,515 timed acknowledges with 1,050 short reset pulses a grade | the same run at 160 MHz | FAIL: a request dropped in a short core reset completed the next one |
| shift clock-pin skew | the Integration notes' table | held: least margins 0.001 ns (`clk_core` 37.0 ns earlier than `clk_adc`, slow corner) and 0.082 ns (0.28 ns later, fast corner) | held, the same figures | held: least margins 0.020 ns and 0.164 ns |
| hand-off views and LEF equal to 1.3's | pins and obstructions unchanged | equal in every pin and obstruction (160 and 257 pins); views within 2.8 ps and 10.1 ps of flat timing, handed-off constraints within 1 ps of sign-off | the same views | equal; views within 2.8 ps and 9.0 ps |

## Release 1.6

Closed in the release run:

- The register port after a short core reset (Design review, SF-2 and section Review of the register port mend). The register side takes the core reset from its own reset synchronizer of it, which stays low until the second `clk_reg` edge after any core reset, through a two-flop synchronizer, so it clears its handshake after every core reset, and `reg_ack` stays masked until the clear. After its own reset the core takes a request only once it has seen the register side down, so a request dropped during the reset is never performed after it and no acknowledge of an earlier request reaches the next one. `make check-register-reads` now sweeps 350 core, 350 register and 350 overlapping pulses of 4.5 to 19.5 ns at each grade and times every acknowledge against the Interface manual. It failed on the RTL of release 1.5 and passes. A request raised in the first cycle after `rst_core_n` ends now takes three or four cycles more than a plain access, two more than before (Interface manual, section Register port).
- Sign-off of all four configurations: `band_correlator` and `band_correlator_160` SIGNOFF PASS (29 passed each) at `2072a61` on the partition that both commits build, `vendome_corr` and `vendome_corr_160` SIGNOFF OPEN on rtl alone (30 passed each) at `152ad62`.
- All 23 project checks, those that read the top's layout run again on that of `152ad62`. At `2072a61` the flat timing check failed at both grades on the shift reset at partition 2's `rst_core_n` pin (1.907 ns against 1.9 ns), where the repairs after the reset tree stage had sized its chain down. The top's last routing stage now restores every chain buffer to `sg13g2_buf_8` and routes only their nets again, and the reset reaches the pins within 1.823 ns.
- The hand-off of both levels at `152ad62`, with both LEFs equal to release 1.3's, views within 2.8 ps and 10.1 ps of flat timing and handed-off constraints within 1 ps of sign-off at both grades. The release bars give SIGNOFF PASS for the partition at both grades (30 passed) and SIGNOFF FAIL for the top on rtl alone (31 passed), since they do not take the `tool:` row.

Open:

- The top's rtl check, open under a `tool:` row of `signoff/pending` for both grades' tops (status above).
- The shift clock-pin skew holds with 0.001 ns to spare on `clk_core` 37.0 ns earlier than `clk_adc`, at the slow corner. The flow takes the lag with which the top's trees bring `clk_adc` to the partitions' pins as at most 1.10 ns at the slow corner and at least 0.21 ns at the fast corner, and the top handed off has 1.08 to 1.11 ns and 0.26 to 0.27 ns, so the setup margin that the flow keeps (0.03 ns) is not met at partition 2. A new layout of either level can take a margin below zero, and `make shift-clock-skew` must be run on it.
- The mutant `u_register_port.armed` stuck at 1 survives the design's testbench, whose resets never drop a request in a short core reset. `make check-register-reads` catches it, but sign-off's mutant check does not run that testbench (Verification manual, section Surviving mutants). The mend's double performance of a request raised between the core's arming and the register side's clear (RP-2) is excluded by reasoning, with no run that raises a request in that window.
- The register reset's assertion changes the hold clock gate's enable asynchronously, so near a rising `clk_reg` edge the hold words can be disturbed under a core access that is just starting (Design review, RP-5). This stands in every release and was not mended.
- In the functional mode the reset ports reach the partitions' pins only through the top synchronizers' clear, 2.179 ns at the slow corner. The flat check reports that assertion without bounding it and bounds the 1.9 ns in shift, where the bypass carries the port to the pins; the functional release is timed as recovery (Design review, RV-7).
- The estimator change of 1.4 and the scan flop reduction of 1.5 were reviewed after they had been written and simulated, not before (Design review). The register port mend was reviewed on its plan, and its first RTL, later dropped in part, was written while that review ran (Design review, section Review of the register port mend). The estimator's own unit bench (`tests/unit/multipath_estimator_tb.sv`, in no target) fails at `TAPS` = 11, as in 1.4.
- `number_resets` runs as an extra bench at both grades to keep the top's runs under 40 s, so the release bars do not count it. The mutant survivor `u_estimator.state_requested` never reset is equivalent by reasoning (Verification manual), with no proof.
- Earlier items stand: shift timed through the partition's functional views, sign-off and the top's layout on the back end's partition views, view tolerances measured on the layouts they judge, cells over the plan's estimate, the memories' fast view at -55 C, `fit_cycles` an upper bound, the load-mark mutant's varying verdict, the locked testbench's correlator model for a one-chip code, and not run: DRC density, the kit's extra DRC rules, gate-level runs with cell timing, scan capture.

## Building and testing

The test command is `bash .ci/run`. It builds the restricted kit, then runs the sign-off command's lock, design, bench, mutant and coverage checks of all four configurations (both levels at both grades), the record counter's unit bench, the estimator load, narrow spacing and register read runs, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels at both grades, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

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
| `make check-reset-rtl check-reset-netlist check-reset-final check-scan-band check-scan-top check-scan-band-final check-scan-top-final check-hold-buffers check-handoff-sdc check-views check-antenna-strict check-load-marks check-record-numbers check-estimator-load check-narrow-spacing check-register-reads` | the project's own checks (`LEVEL=vendome_corr` for the top's hold buffers) |
| `make handoff` | GDS, LEF, functional and shift Liberty on sign-off's extraction, netlist, sign-off's SPEF and plain SDC of each mode, corner and grade of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's records of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review, with the ECO note of release 1.3 (ECO 1: record sequence numbers), whose function revision 2 holds in its RTL.
