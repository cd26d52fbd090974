Sign-off of the top level
=========================

The whole sign-off of ``vendome_corr`` was run with ``signoff run signoff/vendome_corr.toml --record`` at commit ``274b5b0``, on the top rebuilt from committed files (``make backend-band backend-top``) and the partition's whole run, which gave SIGNOFF PASS on the same machine with the figures of ``runs/signoff.csv``. The top gave SIGNOFF FAIL on the rtl check alone. 29 checks passed, and the figures were written to ``runs/signoff.csv``.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  placement    3 of 3 items passed, 28 s
    PASS  structure    6 of 6 items passed, 32 s
    PASS  grid         7 of 7 items passed, 49 s
    PASS  bench        12 of 12 items passed, 94 s
    PASS  antenna      1 of 1 items passed, 103 s
    PASS  parasitics   3 of 3 items passed, 141 s
    PASS  electrical   19 of 19 items passed, 143 s
    PASS  slack        45 of 45 items passed, 150 s
    PASS  corners      12 of 12 items passed, 151 s
    PASS  equiv        6 of 6 items passed, 161 s
    PASS  macros       11 of 11 items passed, 185 s
    PASS  crossings    10 of 10 items passed, 207 s
    PASS  clocks       19 of 19 items passed, 239 s
    PASS  constrained  19 of 19 items passed, 240 s
    PASS  exceptions   3 of 3 items passed, 242 s
    PASS  sdc          24 of 24 items passed, 243 s
    PASS  coverage     3 of 3 items passed, 260 s
    PASS  gatesim      14 of 14 items passed, 272 s
    PASS  power        5 of 5 items passed, 351 s
    PASS  routing      6 of 6 items passed, 443 s
    PASS  ir           2 of 2 items passed, 662 s
    FAIL  rtl          5 of 6 items passed, 696 s
    PASS  mutants      2 of 2 items passed, 812 s
    PASS  lvs          11 of 11 items passed, 926 s
    PASS  drc          3 of 3 items passed, 3820 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared

The failing item::

            fail registers: 84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], u_estimator.g_datapath[0].g_accumulator[2].sum[10], u_estimator.g_datapath[0].g_accumulator[2].sum[11], u_estimator.g_datapath[0].g_accumulator[2].sum[12], u_estimator.g_
            note: compared only with scan_en = 0, scan_mode = 0

Figures::

    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=21491 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=4.9989e+05 wire_length_um=3.0521e+06 power_mw=101.49 period_ns=7.272 setup_slack_ns=0.41736 hold_slack_ns=0.11558 timed_endpoints=22612 exceptions=16 excepted_endpoints=5258 max_delays_ns=7.272

The equivalence checker (``make equiv-top``) proves the synthesized top equal to its RTL with an x of the RTL taken as any value (exit 0). With x free it ends without an answer (exit 2), so the rtl check's difference may come from an x source in the RTL, such as the reads past the end of 80-entry and 20-entry arrays that synthesis warns of, or from the check's own reading. This was not settled. The row stands in ``signoff/pending``.
