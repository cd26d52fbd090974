# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: the partition is signed off; the top level is open on one item of the sign-off command's own.** One `make signoff` run from a clean checkout at commit `064ce62` (46 minutes at 8 threads) gave SIGNOFF PASS for the partition and SIGNOFF OPEN for the top, whose only open check is rtl, and every project check passed. The top's rtl check reads 84 estimator registers as differing from the RTL because of a fault in the check's reading of 1-bit unpacked arrays. That item stands in `signoff/pending` under a `tool:` reason with its smallest case (`make rtl-check-case`), and the equivalence proof of the top (`make equiv-top`, exit 0 with an x of the RTL left free) stands in for it. RTL freeze is declared at commit `8b30662` (`TAPS` = 7, outlines in the Specification, section RTL freeze). Two RTL changes followed it, each for a report: reads sized to their arrays (`000d070`) and a state-register fix for a block held behind another (`222bbe7`). The run records are in `runs/`, and the Closure runs record gives each change since the last sign-off.

## Targets and results

Every figure is from the `make signoff` run at commit `064ce62`; the sign-off records in `runs/` hold the reports.

| Target | Limit | Measured | Run |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs in sign-off |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run in sign-off |
| setup and hold, routed partition, sign-off | not negative | +1.315 ns and +0.066 ns | partition sign-off |
| setup and hold, routed top, sign-off | not negative | +0.702 ns and +0.012 ns | top sign-off |
| flat timing across the hierarchy, both modes and corners | not negative, port register skew at most 0.291 ns, resets into the partitions timed | setup +0.576 ns, hold +0.046 ns, skew 0.248 ns, reset release at least +0.421 ns | flat timing check |
| starting utilization, partition | 48% | 47.8% | floorplan check |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check |
| die area | 1,044,400 um2 partition, 6,522,600 um2 top | 1,044,361 um2 and 6,522,534 um2 | sign-off goals |
| scan chains | at most 650 flops, one domain and level | partition 88 to 481, top 2 to 563 (41 chains), shift passes through all | floorplan, scan and scan shift checks |
| static IR drop | 2.0% partition, 1.0% top | partition 0.112%, top 0.080% | sign-off |
| removed cells | none at any checkpoint | none (42 files) | removed-cell check |
| hold buffers | at most 10% of cell area | partition 0.74%, top 3.68% (routed) | hold-buffer check |
| cells | 34,000 partition, 26,000 top | partition 21,030, top 21,527 | sign-off size figures |
| power, workload at the typical corner | none set | partition 20.6 mW, top 102.3 mW | sign-off power figures |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 19 of 20, top 28 of 30 and 18 of 20 | sign-off mutants |
| coverage | 90% lines and branches | partition 99.5% and 98.8%, top 98.7% and 97.1% | sign-off coverage |
| equivalence, RTL to netlist | proved | partition and top, exit 0 with x free | sign-off equiv, `make equiv-band equiv-top` |

## Open

- The top's rtl check (see the status above) is open on a fault of the sign-off command, not signed off.
- The top's worst hold slack at sign-off is +0.012 ns, in the shift mode at the fast corner on a register-port crossing, where the flow's own repair read +0.054 ns.
- The saturation of the block cycle count survives as a mutant at the top, because no input at the top's ports holds a block for 65,535 cycles. The partition bench's `long_block` run checks it. Three other top survivors and three partition survivors change nothing that the ports show (Verification manual).
- Cell counts lie over the plan's estimate of 17,000 a partition (21,030 at `TAPS` = 7, the smallest allowed).
- The memories' fast view is characterized at -55 C, against the kit's -40 C fast corner for the cells, and typical figures rest on their typical view.
- `fit_cycles` is an upper bound measured from outside the block (Verification manual).
- The top's abstract gives the TopMetal1 straps over the partitions as pins only north of them (Integration notes).
- The top's shift constraints select the partition views with a filter that OpenSTA does not match, so sign-off timed that mode without their 2.5 ns bound into the partitions' reset pins. The handed-off shift files of the top hold the bound, with the same worst slack (Integration notes, Constraints).
- Not run: the stricter antenna deck, DRC density and gate-level runs with cell timing. The scan shift and reset checks on the final netlists were added after that run and pass on the build of commit `8f33fff` (Verification manual, Project checks).

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator and Yosys, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Every run of the flow uses 8 threads (`THREADS`), so that a run repeats exactly and a build made by `make signoff` is up to date for the other targets. The routed partition's picture is `runs/band_correlator_routed.png`. OpenSTA (`sta`) times the handed-off constraints, as sign-off does.

A release is made in a new clone with an empty `build/`, in this order:

1. `bash .ci/run`, which must end with no failed step.
2. `make signoff`, which rebuilds both levels from the RTL, signs each off whole and runs every project check, and ends with a verdict line each. The sign-off records in `build/signoff/` must be those of this run, since `make handoff` reads them. A run whose figures move more than 2% from `runs/signoff.csv` fails the record check; `make signoff RECORD=1` writes the new figures instead.
3. `make handoff`, which writes the views of both levels into `build/handoff/`, checks each LEF against its GDS and writes the manifests.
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
| `make check-reset-rtl check-reset-netlist check-reset-final check-scan-band check-scan-top check-scan-band-final check-scan-top-final check-hold-buffers check-flat-timing check-handoff-sdc check-antenna-strict` | the project's own checks (`LEVEL=vendome_corr` for the top's hold buffers) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and plain SDC of each mode and corner of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit`; it needs sign-off's record of the same layout (Integration notes, Constraints) |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review.
