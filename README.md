# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level of revision 2: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: release 1.5 is revision 2 with the estimator change of 1.4 and the four targets that 1.4's layout missed brought back, and its release run was made from commit `c852f41` in a new clone with an empty `build/` and `HOME`. Sign-off gives SIGNOFF PASS for the partition at both grades and SIGNOFF OPEN for the top at both grades on its rtl check alone, which stands under a `tool:` row. All 23 of the project's own checks pass (section Release 1.5), among them the four that release 1.4 failed: the top's scan chains, the stricter antenna deck, the shift clock-pin skew at both grades, and the hand-off's LEF check against release 1.3's pins.** Revision 2 has one RTL and one layout a level, closed at 160 MHz and signed off at the standard grade of 137.5 MHz (`signoff/band_correlator.toml`, `signoff/vendome_corr.toml`) and at the fast grade of 160 MHz (`signoff/band_correlator_160.toml`, `signoff/vendome_corr_160.toml`). It holds ECO 1 of release 1.3 (record sequence numbers, ID `0x5643_0002`) in its RTL, an input stage in front of every top memory, a registered address decode in the register file, and, since `3bf5345`, an estimator that keeps the taps of a fit's first iteration, so that the tap link is never held for a whole fit, with the amplitude step resetting to 8 (Estimator load record in `runs/`). Both levels keep release 1.3's outlines, pins and pin order.

Release 1.3 is rebuilt from its own commit: `git checkout bee9444`, then its README's steps. Its ECO stage stays in `eco/` (the cone finder, the stage's make include and script, and the RTL and testbench patches), outside the build and CI; it runs at `bee9444`, whose Makefile includes it. The configuration `vendome_corr_eco1` is not part of revision 2.

The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason for both top configurations, with its smallest case (`make rtl-check-case`, tried again on sign-off 1.6d at `c852f41`: the unpacked case fails, the packed one passes). The equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.3 | `bee9444` and the record commits after it | ECO of the routed top of 1.2: a record sequence number in beat 0 of every measurement record and ID revision 2, with diodes at the three gates that the strict antenna deck read over 180; tests that catch two survivors of 1.2 and a proof that a third changes nothing; the ECO'd top handed off | CI 10 of 10; make signoff: partition PASS, top of 1.2 OPEN on rtl, ECO'd top OPEN on rtl, 25 of 25 project checks passed; make handoff with its checks passed; release bars: partition PASS (30 passed), ECO'd top FAIL on rtl alone (32 passed) |
| 1.4 | `e7a86c0` and the record commits after it (hand-off at `2812158`, whose one change is the view check's reading of the constraints) | speed grade of 160 MHz beside 137.5 MHz on one layout a level; ECO 1 in the RTL; memory input stages and registered address decode at the top; reset trees; clock chains trimmed against the link registers; one constraint file a level and mode for both grades; the estimator keeps its first iteration's taps, so a merge waits only for a fit's load and first iteration; the amplitude step resets to 8 | CI 15 of 15 (16 min 32 s, a second new clone, beside the sign-off); make signoff: partition PASS at both grades, tops OPEN on rtl at both grades, 18 of 22 project checks passed, the shift clock-pin skew at both grades, the top's floorplan and scan check and the strict antenna deck failing; make -k -j4 handoff: views, constraints and abstract metal pass, both LEFs differ from 1.3's in pin positions; release bars: partition PASS at both grades (30 passed), top FAIL on rtl alone at both grades (31 passed); CI 15 of 15 again at `2a186df` (14 min 53 s) |
| 1.5 | `c852f41` and the record commits after it | the top's scan chains within 650 flops (the estimator's tap buffer taken from its ring of kept taps, its band and memory bases from its channel, its read data selected by its band); every signal pin placed from release 1.3's shapes at both levels; antennas mended from 20% below the limit after the routed repair and the pin diodes; the partition's flags into their synchronizers timed in shift with the skew table and the top's lag, on the flop with the shortest clock-to-output | CI 15 of 15; make signoff: partition PASS, top OPEN on rtl, 23 project checks passed; make handoff passed, LEFs equal to 1.3's; release bars: partition PASS, top FAIL on rtl alone |

## Targets and results

The release 1.5 figures are from its release run at `c852f41` (`make signoff RECORD=1` in a new clone, with the flat timing and the project checks of that run); those of release 1.4 from its release run at `e7a86c0`. The Release record holds the runs' summaries and report lines, the Estimator load record the runs of the estimator change of 1.4, and the Power record the power breakdown.

| Target | Limit | Release 1.5, standard grade (7.272 ns) | Release 1.5, fast grade (6.25 ns) | Release 1.4 (7.272 ns) |
|---|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top; 5,301 with the estimator overloaded (`make check-estimator-load`) | the same | the same |
| throughput, fits | at most 50,000 cycles | 29,552 | 29,496 | 29,552 |
| setup and hold, partition, sign-off | not negative | +0.561 ns (shift reset bound) and +0.063 ns | +0.561 ns and +0.063 ns | +0.272 ns and +0.074 ns |
| setup and hold, top, sign-off | not negative | +1.146 ns and +0.052 ns | +0.155 ns and +0.052 ns | +1.100 ns and +0.052 ns |
| flat timing, both modes and corners | not negative; port register skew at most 0.250 ns | setup +1.128 ns, hold +0.057 ns, skew 0.191 ns | setup +0.137 ns, hold +0.057 ns, skew 0.191 ns | setup +1.181 ns, hold +0.052 ns, skew 0.143 ns |
| reset in shift, flat | 1.9 ns to the partitions' pins, 4.0 ns inside with recovery | 1.414 ns and 3.476 ns | the same | 1.485 ns and 3.844 ns |
| starting utilization, partition | at most 48% | 47.1% (floorplan check) | same layout | 47.1% |
| top region in the fixed outline | cells fit at 48% | 47.1% | same layout | 47.7% |
| scan chains | at most 650 flops, one clock each | top 647 (seven `clk_core` chains), partition 481 | same layout | FAIL: top 659 and 660 |
| plain channels between partitions | at most 20 um | 19.68 um | same layout | 19.68 um |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | same layout | same |
| static IR drop | 2.0% partition, 1.0% top | 0.094% and 0.075% | 0.109% and 0.087% | 0.098% and 0.095% |
| antenna, stricter deck | at most 180 at both levels | partition 159.6, top 159.6, no net over 180 | same layout | FAIL: partition 169.0, top 196.9 |
| hold buffers | at most 10% of cell area | partition 2.08%, top 4.99% | same layout | 1.97% and 5.70% |
| cells | 34,000 partition, 26,000 top | 20,420 and 21,242 | same netlists | 20,420 and 21,453 |
| power, workload at the typical corner | 18.5 and 92.0 mW (standard), 21.5 and 107.0 mW (fast) | 15.821 mW and 75.112 mW | 16.344 mW and 78.606 mW | 15.564 and 74.124 mW |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 30 of 30 and 19 of 20 (the design's own runs: 27 and 19, 30 and 18) | the same draws and verdicts | the same |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, top 98.9% and 97.3% | the same | 99.5/98.9% and 98.9/97.4% |
| shift clock-pin skew | the Integration notes' table | held: least margins 0.020 ns (`clk_core` 0.28 ns later than `clk_adc`) and 0.164 ns (37.0 ns earlier) | held, the same figures | FAIL: 0.168 ns against 0.28 ns |
| hand-off views and LEF equal to 1.3's | pins and obstructions unchanged | equal in every pin and obstruction (160 and 257 pins); views within 2.8 ps and 9.0 ps of flat timing, handed-off constraints within 1 ps of sign-off | the same views | FAIL: 120 and 189 pins moved |

## Release 1.5

Closed in the release run at `c852f41`:

- Sign-off of all four configurations from one layout a level: `band_correlator` and `band_correlator_160` SIGNOFF PASS (29 passed each), `vendome_corr` and `vendome_corr_160` SIGNOFF OPEN on rtl alone (30 passed each).
- All 23 project checks, among them the four that release 1.4 failed:
  - The top's seven `clk_core` scan chains hold 647 flops each (659 and 660 in 1.4). The estimator fits the older of the two taps that entered its ring of kept taps last, its band and memory bases follow from its channel register, and its read data are selected by its band, which takes 90 registers out of the top with the records of the locked testbench bit for bit as before and `make check-estimator-load` at 5,301 cycles.
  - The stricter antenna deck reads 159.6 at both levels (196.9 at the top in 1.4): the routed repair and the pin diode stage mend antennas from 20% below the limit, as the first detailed route does, wherever they route a net anew.
  - The shift clock-pin skew table holds at both grades, with 0.020 ns to spare on `clk_core` 0.28 ns later than `clk_adc` and 0.164 ns on 37.0 ns earlier (0.168 ns against 0.28 ns in 1.4).
  - The handed-off LEFs of both levels equal release 1.3's in every pin and obstruction (`make handoff` passes `check-handoff-lef`): every signal pin is placed from 1.3's shapes before placement.
- The hand-off of both levels, with views within 2.8 ps and 9.0 ps of flat timing and handed-off constraints within 1 ps of sign-off at both grades.

Open:

- The top's rtl check, open under a `tool:` row of `signoff/pending` for both grades' tops (status above).
- The shift clock-pin skew holds with little to spare on the partitions' flags into their synchronizers. Their two figures are about 0.1 ns apart once both are counted at one corner, because two clocks that share no path are derated over their whole insertion delay. The flow takes the lag with which the top's trees bring `clk_adc` to the pins as at least 0.21 ns at the fast corner and at most 1.10 ns at the slow corner, and the layout handed off has 0.19 to 0.23 ns and 0.87 to 0.95 ns, so its hold margin is 0.02 ns below the flow's. A new layout of either level can take a margin below zero, and `make shift-clock-skew` must be run on it.
- A `rst_core_n` pulse shorter than one `clk_reg` period can leave the register port's handshake standing: a request dropped during the reset is completed and its acknowledge given to the next request (Design review, SF-2; `make check-register-reads` with `+core_reset_ns=2.3` fails on it). This was so in every release; the Interface manual states no least reset width.
- In the functional mode the reset ports reach the partitions' pins only through the top synchronizers' clear, 1.854 ns at the slow corner. The flat check reports that assertion without bounding it and bounds the 1.9 ns in shift, where the bypass carries the port to the pins; the functional release is timed as recovery (Design review, RV-7).
- The changes of this release and the estimator change of 1.4 were reviewed after they had been written and simulated, not before (Design review, sections Review of the estimator change and Review of the scan flop reduction). The estimator's own unit bench (`tests/unit/multipath_estimator_tb.sv`, in no target) fails at `TAPS` = 11, as in 1.4.
- The top's power is 0.99 mW above 1.4's (75.112 mW), most of it in the partitions laid out again around 1.3's pins. `number_resets` runs as an extra bench at both grades to keep the top's runs under 40 s, so the release bars do not count it.
- The mutant survivor `u_estimator.state_requested` never reset is equivalent by reasoning (Verification manual), with no proof.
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
