# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level of release 1.3: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_eco1_routed.png)

**Status: release 1.3, made from commit `bee9444`. The partition is signed off, with its layout of 1.2 byte for byte. The top level of 1.3 is an ECO of the routed top of 1.2 that numbers the measurement records. It passes every sign-off check of its own configuration but rtl, which is open on a fault of the sign-off command's own check, so the top is not signed off on that one item.** Every project check passes on the ECO'd top, and so does every hand-off check. The release run was made from a new clone with an empty `build/` and `HOME`, by this README alone (Release record in `runs/`). The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason for both top configurations, with its smallest case (`make rtl-check-case`), the equivalence proofs of the top (`make equiv-top`, and `make equiv-eco` for the ECO'd routed netlist against the patched RTL, exit 0 with an x of the RTL left free) stand in for it, and the RTL was not recoded round it. Every figure below comes from the release run of 1.3 at `bee9444`.

The RTL, constraints, synthesis script and flow of 1.2 are unchanged, so `make` rebuilds both layouts of 1.2, and the ECO is a script on the routed top (ECO note, `doc/eco.rst`). Its RTL change and the testbench change for it are patches in `eco/`, which `make` applies to copies under `build/`. The layout of 1.2 has no spare cells, so the ECO adds and removes cells and routes on every signal layer: 326 cells added, 95 removed, none moved.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.3 | `bee9444` and the record commits after it | ECO of the routed top of 1.2: a record sequence number in beat 0 of every measurement record and ID revision 2, with diodes at the three gates that the strict antenna deck read over 180; tests that catch two survivors of 1.2 and a proof that a third changes nothing; the ECO'd top handed off | CI 10 of 10; make signoff: partition PASS, top of 1.2 OPEN on rtl, ECO'd top OPEN on rtl, 25 of 25 project checks passed; make handoff with its checks passed; release bars: partition PASS (30 passed), ECO'd top FAIL on rtl alone (32 passed) |

## Targets and results

Every figure is from the release run of 1.3 at commit `bee9444`; the sign-off records in `runs/` hold the reports, and the Power record the power breakdown. The top's figures are those of the ECO'd top, in its configuration `signoff/vendome_corr_eco1.toml`; those of the top of 1.2 are in the Release record.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs in sign-off |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run in sign-off |
| setup and hold, routed partition, sign-off | not negative | +1.179 ns and +0.070 ns | partition sign-off |
| setup and hold, routed top, sign-off | not negative | +0.538 ns and +0.075 ns (1.2: +0.647 ns and +0.076 ns) | ECO'd top's sign-off |
| flat timing across the hierarchy, both modes and corners | not negative, port register skew at most 0.291 ns, resets into the partitions timed | setup +0.508 ns, hold +0.072 ns, skew 0.282 ns | flat timing check of the ECO'd top |
| ECO: cells of 1.2 moved | none | none; ports, pins, pin order, outline and placement of 1.2 kept | frozen check and ECO goals |
| starting utilization, partition, in the outline of 1.1 | at most 48% | 46.9% | floorplan check |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | sign-off goals |
| scan chains | at most 650 flops, one domain and level | partition 88 to 481, top 2 to 610 (41 chains), shift passes through all on the final netlists | floorplan, scan and scan shift checks |
| reset | every handshake output known after reset | passes on the RTL and the synthesized and final netlists, the ECO'd ones too | reset checks |
| static IR drop | 2.0% partition, 1.0% top | partition 0.076%, top 0.127% | sign-off |
| antenna, stricter deck | limit 200, up to 220 may stand; at most 180 at the ECO'd top | partition 159.5, top 173.4 (1.2: 195.9) | strict antenna checks |
| removed cells | none at any checkpoint | none | removed-cell check |
| hold buffers | at most 10% of cell area | partition 1.07%, top 5.82% (routed) | hold-buffer check |
| cells | 34,000 partition, 26,000 top | partition 20,330, top 20,749 | sign-off size figures |
| power, workload at the typical corner | goals of 18.5 mW partition, 92.0 mW top | partition 15.303 mW, top 70.634 mW (1.2: 70.583 mW) | sign-off power goals, Power record |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, ECO'd top 29 of 30 and 19 of 20; by the design's own runs alone, which the release bars count, 27 of 30 and 19 of 20, and 28 of 30 and 18 of 20 | sign-off mutants |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, ECO'd top 98.8% and 97.3% (98.7% and 97.1% by its own runs alone) | sign-off coverage |
| equivalence, RTL to netlist | proved | partition and top, exit 0 with x free; the ECO'd routed netlist against the patched RTL | sign-off equiv, `make equiv-band equiv-top equiv-eco` |
| hand-off views | LEF true to the GDS and, at the ECO'd top, equal to that of 1.2 in pins and obstructions; constraints readable alone; views true to flat timing | TopMetal1 all pin at both levels, every input with a diffusion area, the ECO'd top's LEF equal to that of 1.2 in pins and obstructions, each SDC within 0.0 ps of sign-off's slack, every functional and shift view within its tolerance (largest 1.5 ps of 5 ps partition, 8.6 ps of 15 ps top) | `make handoff`, hand-off constraint and view checks |
| clock-pin skew in shift | stated as a requirement on the chip | every figure held; least margins 0.041 ns on `clk_core` 37.0 ns earlier than `clk_adc` (setup, slow corner) and 0.047 ns on `clk_core` 0.28 ns later than `clk_adc` (hold, fast corner) | `make eco-shift-clock-skew` |

## Release 1.3

Signed off: the partition (SIGNOFF PASS in the release run, and under the release bars), and every sign-off check of the ECO'd top but rtl. Under the release bars the ECO'd top gave SIGNOFF FAIL on its rtl item alone. The ECO passes its frozen check with no cell of 1.2 moved, keeps every figure that sign-off records within 2% of 1.2, meets the power goal, and brings the strict antenna deck's worst ratio at the top from 195.9 to 173.4. Beat 0 of every record carries the record's sequence number, which the patched testbench checks in every run, and the equivalence checker proves the ECO'd routed netlist equal to the patched RTL.

Open:

- The top's rtl check, open under a `tool:` row of `signoff/pending` for both top configurations (status above), so the top is not signed off and fails the release bars on that item alone.
- Flat setup across the hierarchy fell from +0.655 ns to +0.508 ns, 2.02% of the period, just past the 2% that the record check allows a slack, on a path of 1.2 from the estimator's `state[2]` to `u_params` that the ECO's cells do not touch; why it slowed was not traced.
- The ECO's new cells lie where the old logic left room, up to about 150 um from what they connect to, and the router moved the wires of about 870 nets beside the 477 that it routed again.
- A fan-out buffer of the ECO hangs on the first net of the core reset's tree, which a small multiplexer drives, and the reset now reaches the partitions 0.40 ns later at the slow corner: sign-off's worst setup in shift fell from +1.576 ns to +1.206 ns and flat recovery at the partitions' reset pins from +4.222 ns to +3.822 ns. Sign-off's clock skew over all registers of the top (a figure without a limit) rose from 0.421 ns to 0.969 ns, while the skew at the port registers stayed within 0.01 ns of 1.2's; which registers set it was not traced.
- The top-level testbench's runs write at most about 186 records, so the number's high byte and its wrap are shown by the unit bench of the measurement buffer alone (`make eco-unit-numbers`). The new runs are an extra bench, which the release bars do not count.
- The partition's `arriving` mutant changes nothing from reset (proved by `make check-load-marks`); the mutant check's own proof of it takes 19.5 to 22.9 s against its 20 s limit, so its verdict varies between runs. Other survivors of both levels are listed with their reasons in the Verification manual.
- The shift clock-pin skew holds every figure of the Integration notes' table with 0.041 ns and 0.047 ns to spare between `clk_core` and `clk_adc`.
- Sign-off takes one Liberty view a macro and corner, so it times the top's shift mode through the partition's functional views (Integration notes, Constraints). Sign-off and the top's layout read the back end's partition views, which are on the flow's extraction, and only the handed-off views are on sign-off's.
- The view check's tolerances (5 ps and 15 ps) rest on the views' modelling part as measured on the layouts that they judge.
- Not done for power: the update port register, the estimator's per-step registers, the clock trees' buffers, downsizing and placement of high-activity nets (Power record).
- Cell counts lie over the plan's estimate of 17,000 a partition. The memories' fast view is characterized at -55 C. `fit_cycles` is an upper bound. The top's saturation mutant of the block cycle count is unreachable at its ports.
- Not run: DRC density, the kit's extra DRC rules in the release bars, gate-level runs with cell timing, and scan capture.

## Building and testing

The test command is `bash .ci/run`. It builds the restricted kit, then runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the ECO's patches with the unit bench of the record counter and the design and bench checks of the ECO configuration, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator, Yosys with ABC, the SMT solver Z3 (`z3`, which proves the ECO's cone matches) and `patch`, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Every run of the flow uses 8 threads (`THREADS`), so that a run repeats exactly and a build made by `make signoff` is up to date for the other targets. The routed partition's picture is `runs/band_correlator_routed.png`, and the top of 1.2 before the ECO is `runs/vendome_corr_routed.png`. OpenSTA (`sta`) times the handed-off constraints, the views against flat timing and the shift clock-pin skew, as sign-off's timer, and OpenROAD writes the handed-off constraints from the final DEF, as sign-off reads the layout. ImageMagick (`magick`) writes the records' pictures (`make pictures`).

A release is made in a new clone with an empty `build/`, in this order:

1. `bash .ci/run`, which must end with no failed step.
2. `make signoff`, which rebuilds both levels from the RTL and the ECO of the top from its patches, signs each off whole (the ECO'd top in `signoff/vendome_corr_eco1.toml`) and runs every project check, the ECO's too, and ends with a verdict line each. The sign-off records in `build/signoff/` must be those of this run, since `make handoff` reads them. A run whose figures move more than 2% from `runs/signoff.csv` fails the record check; `make signoff RECORD=1` writes the new figures instead.
3. `make -j4 handoff`, which writes the views of the partition and of the ECO'd top into `build/handoff/`, checks each LEF against its GDS and the ECO'd top's against that of 1.2, writes the manifests, and times every handed-off SDC alone and every view against flat timing.
4. `signoff run signoff/band_correlator.toml --release --out build/release/band_correlator`, then the same for `vendome_corr_eco1`, on that build.

Main targets:

| Target | Result |
|---|---|
| `make kit` | the restricted copies of the kit's views |
| `make synth-band synth-top` | synthesized netlists |
| `make place-band abstract-band place-top` | placed databases and pictures |
| `make backend-band backend-top` | routed databases, GDS, abstract views and the routed pictures |
| `make signoff` | every level rebuilt, signed off whole and checked by the project's own checks, with a verdict line each (`RECORD=1` renews `runs/signoff.csv`) |
| `make rtl-check-case` | the smallest case of the rtl check's fault, failing, and the same case with two arrays packed, passing |
| `make equiv-band equiv-band-placed equiv-top` | equivalence proofs of the partition and the top |
| `make check-floorplan-band check-floorplan-top check-removed` | floorplan, scan and removed-cell checks |
| `make check-reset-rtl check-reset-netlist check-reset-final check-scan-band check-scan-top check-scan-band-final check-scan-top-final check-hold-buffers check-flat-timing check-handoff-sdc check-views shift-clock-skew check-antenna-strict` | the project's own checks (`LEVEL=vendome_corr` for the top's hold buffers) |
| `make eco-source eco-synth eco-plan eco-layout eco-gds eco-abstract` | the ECO: patched copies, their synthesis, the cones' plan, the ECO'd layout, its GDS and abstract (ECO note) |
| `make equiv-eco eco-unit-numbers eco-check-removed-list eco-check-reset eco-check-scan eco-check-hold-buffers eco-check-flat-timing eco-shift-clock-skew eco-check-antenna eco-check-lef check-load-marks` | the ECO's own checks and the load-mark proof |
| `make handoff` | GDS, LEF, functional and shift Liberty on sign-off's extraction, netlist, sign-off's SPEF and plain SDC of each mode and corner of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's record of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes, Design review and the ECO note (ECO 1: record sequence numbers).
