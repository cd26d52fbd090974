# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: release 1.2, made from commit `6ece036`. The partition is signed off. The top level passes every sign-off check but rtl, which is open on a fault of the sign-off command's own check, so the top is not signed off on that one item.** Every project check passes, the shift clock-pin skew included, and so does every hand-off check. The release run was made from a new clone with an empty `build/` and `HOME`, by this README alone (Release record in `runs/`). The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason with its smallest case (`make rtl-check-case`), the equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it. Every figure below comes from the release run of 1.2 at `6ece036`.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |
| 1.2 | `6ece036` and the record commits after it (earlier release runs at `2cbad4d` and `897669b`) | one cell Liberty (0.1.4) for back end, views and sign-off; clock gates on every seldom-loaded register group; power breakdown and goals; outline of 1.1 fixed; flow margins at the top's scan and core ports, on the register port's shift crossings and on routed antennas; hand-off constraints written in OpenROAD and hand-off views on sign-off's extraction; the partitions' crossing registers clocked from short chains of their own | CI 9 of 9; make signoff: partition PASS, top OPEN on rtl, 15 of 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |

## Targets and results

Every figure is from the release run of 1.2 at commit `6ece036`; the sign-off records in `runs/` hold the reports, and the Power record the power breakdown.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs in sign-off |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run in sign-off |
| setup and hold, routed partition, sign-off | not negative | +1.179 ns and +0.070 ns | partition sign-off |
| setup and hold, routed top, sign-off | not negative | +0.647 ns and +0.076 ns | top sign-off |
| flat timing across the hierarchy, both modes and corners | not negative, port register skew at most 0.291 ns, resets into the partitions timed | setup +0.655 ns, hold +0.072 ns, skew 0.271 ns | flat timing check |
| starting utilization, partition, in the outline of 1.1 | at most 48% | 46.9% | floorplan check |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | sign-off goals |
| scan chains | at most 650 flops, one domain and level | partition 88 to 481, top 2 to 563 (41 chains), shift passes through all on the placed and final netlists | floorplan, scan and scan shift checks |
| reset | every handshake output known after reset | passes on the RTL and the synthesized and final netlists | reset checks |
| static IR drop | 2.0% partition, 1.0% top | partition 0.076%, top 0.127% | sign-off |
| antenna, stricter deck | limit 200, up to 220 may stand | partition 159.5, top 195.9, no net at 200 | strict antenna check |
| removed cells | none at any checkpoint | none (46 files) | removed-cell check |
| hold buffers | at most 10% of cell area | partition 1.07%, top 5.77% (routed) | hold-buffer check |
| cells | 34,000 partition, 26,000 top | partition 20,330, top 20,488 | sign-off size figures |
| power, workload at the typical corner | goals of 18.5 mW partition, 92.0 mW top | partition 15.303 mW, top 70.583 mW (1.1: 20.568 and 102.606 mW) | sign-off power goals, Power record |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off mutants |
| coverage | 90% lines and branches | partition 99.5% and 98.9%, top 98.7% and 97.2% | sign-off coverage |
| equivalence, RTL to netlist | proved | partition and top, exit 0 with x free | sign-off equiv, `make equiv-band equiv-top` |
| hand-off views | LEF true to the GDS, constraints readable alone, views true to flat timing | TopMetal1 all pin at both levels, every input with a diffusion area, each SDC within 0.0 ps of sign-off's slack, every functional and shift view within its tolerance (largest 1.5 ps of 5 ps partition, 8.6 ps of 15 ps top) | `make handoff`, hand-off constraint and view checks |
| clock-pin skew in shift | stated as a requirement on the chip | every figure held; least margins 0.042 ns on `clk_core` 37.0 ns earlier than `clk_adc` (setup, slow corner) and 0.047 ns on `clk_core` 0.28 ns later than `clk_adc` (hold, fast corner); the register port's crossings hold 0.303 ns and 0.447 ns against 0.18 and 0.19 ns at the fast corner | `make shift-clock-skew` |

## Release 1.2

Signed off: the partition (SIGNOFF PASS in the release run, and under the release bars), and every sign-off check of the top but rtl. Under the release bars the top gave SIGNOFF FAIL on its rtl item alone (30 checks passed). The back end, the views and sign-off read one cell Liberty, the PDK's revision 0.1.4 restricted by `make kit`, at every corner (`tools/README.rst`). Both power goals are met: 15.303 mW for the partition and 70.583 mW for the top, against 18.5 and 92.0 mW, from 20.878 and 104.010 mW on the layouts of 1.1 with the same library (Power record in `runs/`). The handed-off constraints match sign-off's slack at every mode and corner, and the handed-off views are written on sign-off's extraction.

Open:

- The top's rtl check, open under a `tool:` row of `signoff/pending` (status above), so the top is not signed off and fails the release bars on that item alone.
- The shift clock-pin skew holds every figure of the Integration notes' table (section Clocks) since the partitions' crossing registers are clocked from chains of their own, with 0.042 ns and 0.047 ns to spare on the two figures between `clk_core` and `clk_adc` (Shift clock skew run). The two earlier release runs of 1.2 failed the setup figure (36.84 ns against 37.0 ns); the first run's record did not list it.
- Margins smaller than in 1.1 but passing: the top's setup slack is +0.647 ns (1.1: +0.870 ns), its hold +0.076 ns (+0.122 ns), flat setup +0.655 ns (+0.686 ns), the flat port register skew 0.271 ns (0.218 ns, limit 0.291 ns, between the top's transmitter registers and partition 2's update registers), hold buffers 5.77% of the top's cell area (2.14%, limit 10%) and the top's IR drop 0.127% (0.077%, limit 1.0%). The strict antenna deck reads 195.9 at a gate of the top at (1293.3, 941.8) um in the north band, 4.1 below the limit (1.1: 199.6).
- The partition's mutant check catches 27 of 30 (28 in 1.1). The new survivor (`skip[2]` stuck at 0) is not shown by the locked testbench, and a fifth survived in one earlier run of the same RTL (Verification manual, section Surviving mutants). The top's survivors include the reset term of a new gate's enable.
- Sign-off takes one Liberty view a macro and corner, so it times the top's shift mode through the partition's functional views (Integration notes, Constraints). The layout's repairs read the functional views in shift too. Sign-off and the top's layout read the back end's partition views, which are on the flow's extraction, and only the handed-off views are on sign-off's.
- The view check's tolerances (5 ps and 15 ps) rest on the views' modelling part as measured on two layouts.
- Not done for power: the update port register, the estimator's per-step registers, the clock trees' buffers, downsizing and placement of high-activity nets (Power record).
- Cell counts lie over the plan's estimate of 17,000 a partition. The memories' fast view is characterized at -55 C. `fit_cycles` is an upper bound. The top's saturation mutant of the block cycle count is unreachable at its ports.
- Not run: DRC density, the kit's extra DRC rules in the release bars, gate-level runs with cell timing, and scan capture.

## Building and testing

The test command is `bash .ci/run`. It builds the restricted kit, then runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator and Yosys, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Every run of the flow uses 8 threads (`THREADS`), so that a run repeats exactly and a build made by `make signoff` is up to date for the other targets. The routed partition's picture is `runs/band_correlator_routed.png`. OpenSTA (`sta`) times the handed-off constraints, the views against flat timing and the shift clock-pin skew, as sign-off's timer, and OpenROAD writes the handed-off constraints from the final DEF, as sign-off reads the layout. ImageMagick (`magick`) writes the records' pictures (`make pictures`).

A release is made in a new clone with an empty `build/`, in this order:

1. `bash .ci/run`, which must end with no failed step.
2. `make signoff`, which rebuilds both levels from the RTL, signs each off whole and runs every project check, and ends with a verdict line each. The sign-off records in `build/signoff/` must be those of this run, since `make handoff` reads them. A run whose figures move more than 2% from `runs/signoff.csv` fails the record check; `make signoff RECORD=1` writes the new figures instead.
3. `make -j4 handoff`, which writes the views of both levels into `build/handoff/`, checks each LEF against its GDS, writes the manifests, and times every handed-off SDC alone and every view against flat timing.
4. `signoff run signoff/band_correlator.toml --release --out build/release/band_correlator`, then the same for `vendome_corr`, on that build.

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
| `make handoff` | GDS, LEF, functional and shift Liberty on sign-off's extraction, netlist, sign-off's SPEF and plain SDC of each mode and corner of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's record of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review.
