Sign-off of the top level
=========================

The whole sign-off of ``vendome_corr`` in the release run of 1.1 was made by ``make signoff RECORD=1`` at commit ``43c61ce``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/vendome_corr.toml --record``), after the partition's run gave SIGNOFF PASS. It gave SIGNOFF OPEN: every check passed but rtl, whose item is on the pending list under a ``tool:`` reason. The record check wrote this layout's figures to ``runs/signoff.csv``, and the release bars compared against them.

Verdicts::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 17 s
    PASS  placement    3 of 3 items passed, 20 s
    PASS  antenna      1 of 1 items passed, 45 s
    PASS  grid         7 of 7 items passed, 48 s
    PASS  bench        14 of 14 items passed, 52 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 71 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  corners      12 of 12 items passed, 72 s
    PASS  equiv        6 of 6 items passed, 80 s
    PASS  crossings    10 of 10 items passed, 91 s
    PASS  macros       11 of 11 items passed, 96 s
    PASS  clocks       19 of 19 items passed, 113 s
    PASS  constrained  19 of 19 items passed, 113 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  sdc          24 of 24 items passed, 116 s
    PASS  coverage     3 of 3 items passed, 121 s
    PASS  gatesim      18 of 18 items passed, 183 s
    PASS  power        5 of 5 items passed, 258 s
    PASS  routing      6 of 6 items passed, 289 s
    PASS  ir           2 of 2 items passed, 313 s
    OPEN  rtl          5 of 6 items passed, 325 s
    PASS  lvs          11 of 11 items passed, 429 s
    PASS  mutants      2 of 2 items passed, 466 s
    PASS  drc          3 of 3 items passed, 1612 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vendome_corr (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, faults, record

Figures::

    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=21527 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=5.1462e+05 wire_length_um=2.9823e+06 power_mw=102.61 period_ns=7.272 setup_slack_ns=0.87015 hold_slack_ns=0.12235 timed_endpoints=22690 exceptions=17 excepted_endpoints=5422 max_delays_ns=9.772

Coverage, mutants, static IR drop and the rtl check::

    coverage   pragmas    pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage   lines      pass  98.706 % (at least 90), 2136 of 2164 covered; not rtl/channel_state.sv:416, rtl/channel_state.sv:417, rtl/channel_state.sv:419, rtl/channel_state.sv:420 and 24 more
    coverage   branches   pass  97.088 % (at least 90), 867 of 893 covered; not rtl/code_generator.sv:85 (cond_else), rtl/code_generator.sv:85 (cond_then), rtl/channel_state.sv:416 (if), rtl/channel_state.sv:419 (if) and 18 more
    mutants    all        pass  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants    control    pass  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    ir         drop/VDD   pass  0.0765 % (at most 1), 0.918 mV at clkbuf_leaf_134_clk_core (2645.74, 1066.45)
    ir         drop/VSS   pass  0.0755 % (at most 1), 0.906 mV at memory_pad_2_98572 (2667.54, 1069.43)
    rtl        ports      pass  the same port bits as the RTL
    rtl        outputs    pass  98 of 98 outputs proved equal to the RTL
    rtl        registers  fail  84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], u_estimator.g_datapath[0].g_accumulator[2].sum[10], u_estimator.g_datapath[0].g_accumulator[2].sum[11], u_estimator.g_datapath[0].g_accumulator[2].sum[...
    rtl        clocks     pass  4079 of 4079 registers' clocks and edges proved equal to the RTL
    rtl        resets     pass  4079 of 4079 registers' resets and sets proved equal to the RTL
    rtl        macros     pass  1746 of 1746 macro inputs proved equal to the RTL

The rtl check reads 84 estimator registers as differing because its reader turns a 1-bit unpacked array into a vector whose bit 0 is element 1, while synthesis names element 0 as bit 0. The Closure runs record gives the evidence and the smallest case (``make rtl-check-case``), which still fails with the sign-off command at version 1.6d. The equivalence proof of the top (``make equiv-top``) exits 0 with an x of the RTL left free, and every gate-level run passes. The surviving mutants are explained in the Verification manual. In shift the worst setup path is the 2.5 ns reset bound into ``u_band0/rst_adc_n`` (+1.553 ns, Integration notes, section Constraints). The routed layout is shown in ``runs/vendome_corr_routed.png``.
