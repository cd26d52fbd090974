# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Placed top level: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_placed.png)

**Status: not signed off.** Both levels are routed with their GDS, rebuilt from the committed files. The partition's whole sign-off run gives SIGNOFF PASS (commit `274b5b0`). The top level's whole run passes 29 checks and fails the rtl check on 84 estimator registers, which stand in `signoff/pending` (commit `274b5b0`, record in `runs/`).

## Targets and results

Figures are from the runs named, at the commit given; the run records in `runs/` hold the reports.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs, `274b5b0` |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run, `274b5b0` |
| setup after placement, slow corner | -0.36 ns or better | partition +0.79 ns, top +0.24 ns | placement records, `274b5b0` |
| setup and hold, routed partition, sign-off | not negative | +1.119 ns and +0.075 ns | back-end record, `274b5b0` |
| setup and hold, routed top, sign-off | not negative | +0.417 ns and +0.116 ns | top sign-off, `274b5b0` |
| flat timing across the hierarchy, both modes and corners | not negative, port skew at most 0.291 ns | setup +0.530 ns, hold +0.044 ns, skew 0.196 ns | flat timing check, `274b5b0` |
| starting utilization, partition | 48% | 47.7% | floorplan check, `274b5b0` |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check, `274b5b0` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.09%, top within its limit (the ir check passes) | sign-off, `274b5b0` |
| removed cells | none at any checkpoint | none | removed-cell check, `274b5b0` |
| hold buffers | at most 10% of cell area | measured at placement only (0%); not yet measured on the routed databases | hold-buffer check on the routed partition, `274b5b0` |
| cells | 34,000 partition, 26,000 top | partition 20,993, top 21,491 | synthesis record, `274b5b0` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 27 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | sign-off mutants, `274b5b0` |
| coverage | 90% lines and branches | partition 99.1% and 98.2%, top 98.7% and 97.0% | sign-off coverage, `274b5b0` |

## Open

- The top's rtl check fails on 84 registers of the estimator (`signoff/pending`). The equivalence checker proves the top's netlist equal to its RTL with x as don't-care, and gives no answer with x free. The cause is not settled.
- The floorplan and scan check of the top fails: six of its clk_core chains hold 656 flops, against 650. The partition's check passes.
- The removed-cell check reads the sign-off command's own databases under `build/` as well, which the router can't read, and so fails on four unreadable files, though no saved netlist or database of the flow holds a removed cell.
- The hold-buffer share was measured at placement, not on the routed databases.
- Cell counts lie over the plan's estimate of 17,000 a partition (20,993 at `TAPS` = 7, the smallest allowed).
- RTL freeze is not declared, and coverage is not yet run in CI.
- Surviving mutants are listed in the Verification manual.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench and mutant checks at both levels, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator and Yosys, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Main targets:

| Target | Result |
|---|---|
| `make kit` | the restricted copies of the kit's views |
| `make synth-band synth-top` | synthesized netlists |
| `make place-band abstract-band place-top` | placed databases and pictures |
| `make backend-band backend-top` | routed databases, GDS and abstract views |
| `make equiv-band equiv-band-placed equiv-top` | equivalence proofs of the partition and the top |
| `make check-floorplan-band check-floorplan-top check-removed` | floorplan, scan and removed-cell checks |
| `make check-reset-rtl check-reset-netlist check-scan-band check-scan-top check-hold-buffers` | the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of both levels |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review.
