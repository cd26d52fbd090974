# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: release 1.1, made from commit `43c61ce`. The partition is signed off. The top level passes every sign-off check but rtl, which is open on a fault of the sign-off command's own check, so the top is not signed off on that one item.** The release run was made from a new clone of `43c61ce` with an empty `build/` and `HOME`, by this README alone (Release record in `runs/`). The top's rtl check reads 84 estimator registers as differing from the RTL because it reads a 1-bit unpacked array with its bits crossed. That item stands in `signoff/pending` under a `tool:` reason with its smallest case (`make rtl-check-case`, run again on signoff 1.6d with the same result), the equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it, and the RTL was not recoded round it. Every figure below comes from the release run of 1.1.

| Release | Commit | What changed | Release run |
|---|---|---|---|
| 1.0 | `02ac86f` (run at `1f950ab`) | supply pins over whole straps, diodes on every input, plain SDC of each mode and corner, own checks on the final netlists | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 18 project checks passed; release bars: partition PASS, top FAIL on rtl alone |
| 1.1 | `43c61ce` and the record commits after it | shift-mode views at every corner, scan ports budgeted on their own chains' clocks, the top's shift reset bound timed by sign-off, sign-off's SPEF handed off, view check against flat timing, shift clock-pin skew stated, GDS without time stamps | CI 8 of 8; make signoff: partition PASS, top OPEN on rtl, 15 project checks passed; make handoff with its checks passed; release bars: partition PASS, top FAIL on rtl alone (30 passed) |

## Targets and results

Every figure is from the release run of 1.1 at commit `43c61ce`; the sign-off records in `runs/` hold the reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs in sign-off |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run in sign-off |
| setup and hold, routed partition, sign-off | not negative | +1.126 ns and +0.059 ns | partition sign-off |
| setup and hold, routed top, sign-off | not negative | +0.870 ns and +0.122 ns | top sign-off |
| flat timing across the hierarchy, both modes and corners | not negative, port register skew at most 0.291 ns, resets into the partitions timed | setup +0.686 ns, hold +0.030 ns, skew 0.218 ns, reset release at least +0.460 ns | flat timing check |
| starting utilization, partition | 48% | 47.8% | floorplan check |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | sign-off goals |
| scan chains | at most 650 flops, one domain and level | partition 88 to 481, top 2 to 563 (41 chains), shift passes through all on the placed and final netlists | floorplan, scan and scan shift checks |
| reset | every handshake output known after reset | passes on the RTL and the synthesized and final netlists | reset checks |
| static IR drop | 2.0% partition, 1.0% top | partition 0.104%, top 0.077% | sign-off |
| antenna, stricter deck | limit 200, up to 220 may stand | worst 199.6 at both levels, no net at 200 | strict antenna check |
| removed cells | none at any checkpoint | none (46 files) | removed-cell check |
| hold buffers | at most 10% of cell area | partition 0.72%, top 2.14% (routed) | hold-buffer check |
| cells | 34,000 partition, 26,000 top | partition 21,030, top 21,527 | sign-off size figures |
| power, workload at the typical corner | none set | partition 20.6 mW, top 102.6 mW | sign-off power figures |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off mutants |
| coverage | 90% lines and branches | partition 99.5% and 98.8%, top 98.7% and 97.1% | sign-off coverage |
| equivalence, RTL to netlist | proved | partition and top, exit 0 with x free | sign-off equiv, `make equiv-band equiv-top` |
| hand-off views | LEF true to the GDS, constraints readable alone, views true to flat timing | TopMetal1 all pin at both levels, every input with a diffusion area, each SDC within 1 ps of sign-off's slack on the handed-off files, every functional and shift view within its tolerance (90 ps partition, 180 ps top) | `make handoff`, hand-off constraint and view checks |
| clock-pin skew in shift | stated as a requirement on the chip | every pin within 0.18 ns of the others (clk_core to clk_reg 0.19 later and 0.18 earlier, clk_core at most 0.28 later than clk_adc) | `make shift-clock-skew` |

## Release 1.1

Signed off: the partition (SIGNOFF PASS in the release run), and every check of the top but rtl. Under the release bars the partition gave SIGNOFF PASS and the top SIGNOFF FAIL on its rtl item alone (30 checks passed), since the bars allow nothing open.

Open:

- The top's rtl check, open under a `tool:` row of `signoff/pending` (status above), so the top is not signed off and fails the release bars on that item alone.
- Sign-off takes one Liberty view a macro and corner, so it times the top's shift mode through the partition's functional views. Against those views the top's shift constraints bound each reset to the partitions' pins at 2.5 ns, and the bound ends on the views' own reset checks, whose setup time makes it up to 1.05 ns looser as timed. The flat timing check times the full bound through to the partitions' registers (Integration notes, Constraints). The layout's repairs read the functional views in shift too.
- The timing views are written on the flow's extraction and the kit's Liberty (revision 0.1.4), while sign-off reads the flow platform's older copy (0.1.3). The view check's tolerances of 90 ps and 180 ps are derived from the parts measured on the same layout, so the check catches missing, extra or wrong-mode arcs and gross errors rather than small drift (Integration notes, Timing views against flat timing).
- The shift clock-pin skew limits rest on hold checks at the data pins of scan flops, which the Liberty applies in shift too, so they are conservative. The typical corner and edge-dependent skew were not timed.
- The saturation of the block cycle count survives as a mutant at the top, because no input at the top's ports holds a block for 65,535 cycles. The partition bench's `long_block` run checks it.
- Cell counts lie over the plan's estimate of 17,000 a partition (21,030 at `TAPS` = 7, the smallest allowed).
- The memories' fast view is characterized at -55 C, against the kit's -40 C fast corner for the cells, and typical figures rest on their typical view.
- `fit_cycles` is an upper bound measured from outside the block (Verification manual).
- Not run: DRC density, the kit's extra DRC rules in the release bars, gate-level runs with cell timing, and scan capture.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator and Yosys, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Every run of the flow uses 8 threads (`THREADS`), so that a run repeats exactly and a build made by `make signoff` is up to date for the other targets. The routed partition's picture is `runs/band_correlator_routed.png`. OpenSTA (`sta`) times the handed-off constraints, the views against flat timing and the shift clock-pin skew, as sign-off's timer. ImageMagick (`magick`) writes the records' pictures (`make pictures`).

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
| `make handoff` | GDS, LEF, functional and shift Liberty, netlist, sign-off's SPEF and plain SDC of each mode and corner of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's record of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review.
