Sign-off of the top level
=========================

The whole sign-off of ``vendome_corr`` in the release run of 1.2 was made by ``make signoff RECORD=1`` at commit ``6ece036``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/vendome_corr.toml --record``), after the partition's run gave SIGNOFF PASS. It gave SIGNOFF OPEN: every check passed but rtl, whose item is on the pending list under a ``tool:`` reason. The power goal of at most 92.0 mW is met at 70.583 mW. The record check wrote this layout's figures to ``runs/signoff.csv``, and the release bars compared against them.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 22 s
    PASS  placement    3 of 3 items passed, 24 s
    PASS  grid         7 of 7 items passed, 51 s
    PASS  antenna      1 of 1 items passed, 60 s
    PASS  bench        14 of 14 items passed, 64 s
    PASS  parasitics   3 of 3 items passed, 73 s
    PASS  electrical   19 of 19 items passed, 75 s
    PASS  slack        45 of 45 items passed, 80 s
    PASS  corners      17 of 17 items passed, 83 s
    PASS  equiv        6 of 6 items passed, 91 s
    PASS  crossings    10 of 10 items passed, 108 s
    PASS  macros       11 of 11 items passed, 108 s
    PASS  clocks       19 of 19 items passed, 160 s
    PASS  constrained  19 of 19 items passed, 160 s
    PASS  exceptions   3 of 3 items passed, 160 s
    PASS  coverage     3 of 3 items passed, 161 s
    PASS  sdc          24 of 24 items passed, 161 s
    PASS  gatesim      18 of 18 items passed, 210 s
    PASS  power        5 of 5 items passed, 228 s
    PASS  routing      6 of 6 items passed, 310 s
    PASS  ir           2 of 2 items passed, 363 s
    OPEN  rtl          5 of 6 items passed, 389 s
    PASS  lvs          11 of 11 items passed, 510 s
    PASS  mutants      2 of 2 items passed, 516 s
    PASS  drc          3 of 3 items passed, 2097 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vendome_corr (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, faults, record

Figures::

    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=20488 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=5.4247e+05 wire_length_um=3.0216e+06 power_mw=70.583 period_ns=7.272 setup_slack_ns=0.64716 hold_slack_ns=0.076181 timed_endpoints=22764 exceptions=17 excepted_endpoints=5422 max_delays_ns=9.772

Coverage, mutants, static IR drop and the rtl check::

    coverage   pragmas    pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage   lines      pass  98.743 % (at least 90), 2199 of 2227 covered; not rtl/channel_state.sv:460, rtl/channel_state.sv:461, rtl/channel_state.sv:463, rtl/channel_state.sv:464 and 24 more
    coverage   branches   pass  97.201 % (at least 90), 903 of 929 covered; not rtl/code_generator.sv:86 (cond_else), rtl/code_generator.sv:86 (cond_then), rtl/channel_state.sv:460 (if), rtl/channel_state.sv:463 (if) and 18 more
    mutants    all        pass  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    mutants    control    pass  90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    rtl        ports      pass  the same port bits as the RTL
    rtl        outputs    pass  98 of 98 outputs proved equal to the RTL
    rtl        registers  fail  84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], u_estimator.g_datapath[0].g_accumulator[2].sum[10], u_estimator.g_datapath[0].g_accumulator[2].sum[11], u_estimator.g_datapath[0].g_accumulat...
    rtl        clocks     pass  4079 of 4079 registers' clocks and edges proved equal to the RTL
    rtl        resets     pass  4079 of 4079 registers' resets and sets proved equal to the RTL
    rtl        macros     pass  1746 of 1746 macro inputs proved equal to the RTL
    ir         drop/VDD   pass  0.07825 % (at most 1), 0.939 mV at memory_pad_2_118469 (2664.55, 1080.8)
    ir         drop/VSS   pass  0.12708 % (at most 1), 1.53 mV at memory_pad_1_58452 (2681.94, 1085.16)

The surviving mutants are explained in the Verification manual, section Surviving mutants. The DRC check did not check density. The routed layout is shown in ``runs/vendome_corr_routed.png``.
