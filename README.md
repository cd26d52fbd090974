# Vendome-CORR

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate one RF band's 4-bit samples against 20 channel replicas, with `TAPS` taps a channel. The top level averages every channel's taps, fits a direct path and one echo by steepest descent, closes the code and carrier loops of all 80 channels, and streams measurements to the navigation processor. It is built in IHP SG13G2 at 137.5 MHz under the fab's restricted cell list, with full scan and clock gating, as one hardened partition placed four times beside the top level's logic, 17 SRAMs in all.

![Routed top level: partitions 0 and 1, the top region with its memory column, partitions 2 and 3](runs/vendome_corr_routed.png)

**Status: signed off at both levels.** RTL freeze is declared at commit `8b30662` (`TAPS` = 7, outlines in the Specification, section RTL freeze). Both levels were rebuilt from the committed files on one machine. The partition's whole sign-off gives SIGNOFF PASS at commit `2a6e05e`, and the top's at `1e10d03`, which changes only the top's bench and documents after it. The records are in `runs/`, and `signoff/pending` is empty.

## Targets and results

Figures are from the runs named, at the commit given; the run records in `runs/` hold the reports.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| throughput, block | at most 5,600 cycles | 5,291 partition, 5,301 top | testbench workload runs, `2a6e05e` and `1e10d03` |
| throughput, fits | at most 50,000 cycles | 29,720 (upper bound, see the Verification manual) | top testbench workload run, `1e10d03` |
| setup and hold, routed partition, sign-off | not negative | +1.354 ns and +0.072 ns | partition sign-off, `2a6e05e` |
| setup and hold, routed top, sign-off | not negative | +0.240 ns and +0.087 ns | top sign-off, `1e10d03` |
| flat timing across the hierarchy, both modes and corners | not negative, port register skew at most 0.291 ns | setup +0.168 ns, hold +0.080 ns, skew 0.236 ns | flat timing check, `2a6e05e` |
| starting utilization, partition | 48% | 47.7% | floorplan check, `1445bb3` |
| plain channels between partitions | at most 20 um | 19.68 um | floorplan check, `1445bb3` |
| scan chains | at most 650 flops, one domain and level | partition 88 to 481, top 2 to 563 (41 chains), shift passes through all | floorplan and scan checks, `1445bb3` |
| static IR drop | 2.0% partition, 1.0% top | partition 0.084%, top 0.078% | sign-off, `2a6e05e` and `1e10d03` |
| removed cells | none at any checkpoint | none (45 files) | removed-cell check, `2a6e05e` |
| hold buffers | at most 10% of cell area | partition 0.87%, top 1.43% (routed) | hold-buffer check, `1445bb3` and `2a6e05e` |
| cells | 34,000 partition, 26,000 top | partition 20,993, top 21,515 (20,691 without buffers and ties) | sign-off size figures, `2a6e05e` and `1e10d03` |
| power, workload at the typical corner | none set | partition 20.5 mW, top 101.7 mW | sign-off power figures, `2a6e05e` and `1e10d03` |
| mutants caught | 85% of 30, 70% of 20 in control | partition 28 of 30 and 18 of 20, top 28 of 30 and 18 of 20 | sign-off mutants, `2a6e05e` and `1e10d03` |
| coverage | 90% lines and branches | partition 99.1% and 98.2%, top 98.7% and 97.1% | sign-off coverage, `2a6e05e` and `1e10d03` |

## Open

Both levels pass every check of the sign-off command. These points are open or rest on a stated reason:

- The top's rtl check reads 84 estimator registers (the triangle's range and sign flags and the slope accumulators they feed) as differing from the RTL. They are listed under `[[retimed]]` in `signoff/vendome_corr.toml`, because the equivalence checker proves the synthesized top equal to its RTL (`make equiv-top`, exit 0, with an x of the RTL matching either value, as the rtl check also takes it) and every bench run passes on both netlists. Why the register-by-register comparison differs there was not found.
- One of the top's surviving mutants, the saturation of the block cycle count, is reachable in principle, and no top run reaches it. The partition bench's `long_block` run checks the saturation with the sample clock stopped, a case that the Interface manual allows only by setting no lowest rate. The other survivors change nothing that the ports show (Verification manual).
- Coverage misses a block-ready event while a block is still active (`pass_scheduler`), although the Verification manual describes the `few_channels` run as holding `tap_ready` low across one.
- Cell counts lie over the plan's estimate of 17,000 a partition (20,993 at `TAPS` = 7, the smallest allowed).
- Synthesis warns of reads past the end of 20- and 80-entry arrays in `channel_state`, `tap_sender`, `fit_queue`, `register_file` and `tap_receiver`; each read is guarded by a range check, and simulation gives x there.
- The memories' fast view is characterized at -55 C, against the kit's -40 C fast corner for the cells.
- `fit_cycles` is an upper bound measured from outside the block (Verification manual).
- The flow bounds slews at 1.2 ns and judges the routed design on sign-off's scale of the extraction (12% more capacitance at the slow corner, 12% less at the fast one); the run record in `runs/backend.rst` gives the cause.

## Building and testing

The test command is `bash .ci/run`. It runs the sign-off command's lock, design, bench, mutant and coverage checks at both levels, the partition's flow through global placement and scan stitching with its equivalence proof, the equivalence of the synthesized partition, the early sign-off of both levels, the floorplan and scan check, and the removed-cell check, and prints a count of passed and failed steps.

Required tools: the sign-off command `signoff`, which is the project's sign-off, and the synthesis, place-and-route, simulation and equivalence tools named in `tools/README.rst` with their versions and steps, plus OpenROAD, KLayout, Verilator and Yosys, and the IHP SG13G2 PDK under `$PDK_ROOT`. `build/` may be a link to a cache folder. Main targets:

| Target | Result |
|---|---|
| `make kit` | the restricted copies of the kit's views |
| `make synth-band synth-top` | synthesized netlists |
| `make place-band abstract-band place-top` | placed databases and pictures |
| `make backend-band backend-top` | routed databases, GDS, abstract views and the routed top's picture |
| `make equiv-band equiv-band-placed equiv-top` | equivalence proofs of the partition and the top |
| `make check-floorplan-band check-floorplan-top check-removed` | floorplan, scan and removed-cell checks |
| `make check-reset-rtl check-reset-netlist check-scan-band check-scan-top check-hold-buffers check-flat-timing` | the project's own checks |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level in `build/handoff/LEVEL`, with a manifest of sources and checksums, and the kit restriction in `build/handoff/kit` |

## Documents

The reference manuals in `doc/` are the Specification (plan, floorplan, clocking and budgets), Interface, Correlator arithmetic, Estimator, Partition, Top level, Verification, Integration notes and Design review.
