Sign-off of the top level
=========================

The whole sign-off of ``vendome_corr`` was run by ``make signoff RECORD=1`` at commit ``064ce62``, from a clean clone with an empty ``build/``, at 8 threads (``signoff run signoff/vendome_corr.toml --record``), after the partition's run of the same command gave SIGNOFF PASS. It gave SIGNOFF OPEN in 31 minutes: every check passed but rtl, whose item is on the pending list under a ``tool:`` reason. The main figures went to ``runs/signoff.csv``.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 18 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  grid         7 of 7 items passed, 44 s
    PASS  antenna      1 of 1 items passed, 48 s
    PASS  bench        14 of 14 items passed, 65 s
    PASS  parasitics   3 of 3 items passed, 76 s
    PASS  electrical   19 of 19 items passed, 80 s
    PASS  slack        45 of 45 items passed, 81 s
    PASS  corners      12 of 12 items passed, 81 s
    PASS  equiv        6 of 6 items passed, 94 s
    PASS  crossings    10 of 10 items passed, 104 s
    PASS  macros       11 of 11 items passed, 109 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  clocks       19 of 19 items passed, 129 s
    PASS  exceptions   3 of 3 items passed, 131 s
    PASS  sdc          24 of 24 items passed, 132 s
    PASS  coverage     3 of 3 items passed, 140 s
    PASS  gatesim      18 of 18 items passed, 217 s
    PASS  power        5 of 5 items passed, 323 s
    PASS  routing      6 of 6 items passed, 355 s
    OPEN  rtl          5 of 6 items passed, 390 s
    PASS  ir           2 of 2 items passed, 426 s
    PASS  lvs          11 of 11 items passed, 552 s
    PASS  mutants      2 of 2 items passed, 580 s
    PASS  drc          3 of 3 items passed, 1869 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vendome_corr (not signed off): 29 passed; open: rtl; not applicable: frozen, rebuilt, faults, record

Figures::

    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=21527 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=5.1823e+05 wire_length_um=2.9744e+06 power_mw=102.34 period_ns=7.272 setup_slack_ns=0.70229 hold_slack_ns=0.012394 timed_endpoints=22646 exceptions=16 excepted_endpoints=5326 max_delays_ns=7.272

Coverage, mutants, static IR drop and the rtl check::

    lines: 98.706 % (at least 90), 2136 of 2164 covered; not rtl/channel_state.sv:416, rtl/channel_state.sv:417, rtl/channel_state.sv:419, rtl/channel_state.sv:420 and 24 more
    branches: 97.088 % (at least 90), 867 of 893 covered; not rtl/code_generator.sv:85 (cond_else), rtl/code_generator.sv:85 (cond_then), rtl/channel_state.sv:416 (if), rtl/channel_state.sv:419 (if) and 18 more
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent)
    control: 90 % (at least 70), 18 of 20 caught (2 others proved equivalent)
    drop/VDD: 0.073833 % (at most 1), 0.886 mV at memory_pad_3_18575 (2647.75, 1066.24)
    drop/VSS: 0.08 % (at most 1), 0.96 mV at memory_pad_3_138587 (2664.66, 1069.43)
    ports: the same port bits as the RTL
    outputs: 98 of 98 outputs proved equal to the RTL
    registers: 84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], u_estimator.g_datapath[0].g_accumulator[2].sum[10], u_estimator.g_datapath[0].g_accumulator[2].sum[11], u_estimator.g_datapath[0].g_accumulator[2].sum[12], u_estimator.g_datapath[0].g_accumulator[2].sum[13] and 79 more
    clocks: 4079 of 4079 registers' clocks and edges proved equal to the RTL
    resets: 4079 of 4079 registers' resets and sets proved equal to the RTL
    macros: 1746 of 1746 macro inputs proved equal to the RTL

The rtl check reads 84 estimator registers as differing because its reader turns a 1-bit unpacked array into a vector whose bit 0 is element 1, while synthesis names element 0 as bit 0. The Closure runs record gives the evidence and the smallest case (``make rtl-check-case``). The equivalence proof of the top (``make equiv-top``) exits 0 with an x of the RTL left free, and every gate-level run passes. The four surviving mutants are explained in the Verification manual. The worst hold path, +0.012 ns at the fast corner in the shift mode, runs from ``u_register_port.write_data_hold[29]`` to ``u_register_port.access_write_data[29]``. The routed layout is shown in ``runs/vendome_corr_routed.png``.
