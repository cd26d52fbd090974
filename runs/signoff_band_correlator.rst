Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` in the release run of 1.2 was made by ``make signoff RECORD=1`` at commit ``6ece036``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/band_correlator.toml --record``). The run rebuilt the kit and both levels to GDS and views, and the partition's sign-off gave SIGNOFF PASS. Its netlist and placement are those of ``897669b``; the clock tree stage now clocks the crossing registers from chains of their own (Shift clock skew run), and the layout from there on is new. Sign-off reads the restricted kit's Liberty 0.1.4 at every corner. The record check wrote this layout's figures to ``runs/signoff.csv`` instead of comparing them, and the release bars compared against them (Release record). The power goal of at most 18.5 mW is met at 15.303 mW (Power record).

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 8 s
    PASS  structure    7 of 7 items passed, 13 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 18 s
    PASS  bench        15 of 15 items passed, 24 s
    PASS  crossings    6 of 6 items passed, 29 s
    PASS  equiv        6 of 6 items passed, 39 s
    PASS  parasitics   3 of 3 items passed, 46 s
    PASS  electrical   19 of 19 items passed, 50 s
    PASS  macros       11 of 11 items passed, 52 s
    PASS  slack        39 of 39 items passed, 52 s
    PASS  corners      17 of 17 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 63 s
    PASS  constrained  19 of 19 items passed, 97 s
    PASS  clocks       16 of 16 items passed, 97 s
    PASS  exceptions   3 of 3 items passed, 101 s
    PASS  sdc          23 of 23 items passed, 101 s
    PASS  gatesim      22 of 22 items passed, 110 s
    PASS  power        4 of 4 items passed, 131 s
    PASS  routing      6 of 6 items passed, 135 s
    PASS  ir           2 of 2 items passed, 158 s
    PASS  mutants      2 of 2 items passed, 166 s
    PASS  rtl          7 of 7 items passed, 191 s
    PASS  lvs          11 of 11 items passed, 214 s
    PASS  drc          3 of 3 items passed, 560 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures::

    figures: bench_block_cycles=5291 synth_cells=20330 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.2659e+05 wire_length_um=1.3428e+06 power_mw=15.303 period_ns=7.272 setup_slack_ns=1.179 hold_slack_ns=0.070185 timed_endpoints=21284 exceptions=14 excepted_endpoints=7004 max_delays_ns=7.272

Coverage, mutants, static IR drop::

    coverage   pragmas    pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage   lines      pass  99.543 % (at least 90), 872 of 876 covered; not rtl/channel_state.sv:460, rtl/channel_state.sv:461, rtl/tap_sender.sv:125, rtl/tap_sender.sv:126
    coverage   branches   pass  98.895 % (at least 90), 358 of 362 covered; not rtl/channel_state.sv:460 (if), rtl/reset_sync.sv:22 (cond_then), rtl/tap_sender.sv:125 (if), rtl/tap_sender.sv:241 (else)
    mutants    all        pass  90 % (at least 85), 27 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants    control    pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    ir         drop/VDD   pass  0.075917 % (at most 2), 0.911 mV at clkbuf_leaf_30_clk_core (883.271, 907.477)
    ir         drop/VSS   pass  0.072417 % (at most 2), 0.869 mV at input3915 (907.376, 910.674)

The surviving mutants are explained in the Verification manual, section Surviving mutants. The DRC check ran the kit's deck with the memories as black boxes and did not check density. The routed layout is shown in ``runs/band_correlator_routed.png``.
