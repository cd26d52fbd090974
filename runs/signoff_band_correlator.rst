Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` in the release run of 1.1 was made by ``make signoff RECORD=1`` at commit ``43c61ce``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/band_correlator.toml --record``). The run rebuilt the kit and both levels to GDS and views, and the partition's sign-off gave SIGNOFF PASS in about 10 minutes. The record check wrote this layout's figures to ``runs/signoff.csv`` instead of comparing them, and the release bars compared against them (Release record). The partition's layout changed in this release only through the shift constraints, whose scan ports now count from their own chains' clocks, and its setup slack moved from +1.315 ns to +1.126 ns.

Verdicts::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 7 s
    PASS  placement    3 of 3 items passed, 10 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  grid         7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  bench        15 of 15 items passed, 40 s
    PASS  crossings    6 of 6 items passed, 47 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  macros       11 of 11 items passed, 74 s
    PASS  parasitics   3 of 3 items passed, 77 s
    PASS  electrical   19 of 19 items passed, 81 s
    PASS  corners      12 of 12 items passed, 82 s
    PASS  slack        39 of 39 items passed, 82 s
    PASS  coverage     3 of 3 items passed, 84 s
    PASS  constrained  19 of 19 items passed, 122 s
    PASS  clocks       16 of 16 items passed, 122 s
    PASS  sdc          23 of 23 items passed, 122 s
    PASS  exceptions   3 of 3 items passed, 122 s
    PASS  gatesim      22 of 22 items passed, 130 s
    PASS  power        4 of 4 items passed, 155 s
    PASS  routing      6 of 6 items passed, 162 s
    PASS  ir           2 of 2 items passed, 184 s
    PASS  mutants      2 of 2 items passed, 202 s
    PASS  rtl          7 of 7 items passed, 207 s
    PASS  lvs          11 of 11 items passed, 232 s
    PASS  drc          3 of 3 items passed, 561 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures::

    figures: bench_block_cycles=5291 synth_cells=21030 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.3171e+05 wire_length_um=1.3305e+06 power_mw=20.568 period_ns=7.272 setup_slack_ns=1.1258 hold_slack_ns=0.059024 timed_endpoints=21250 exceptions=14 excepted_endpoints=6970 max_delays_ns=7.272

Coverage, mutants, static IR drop::

    coverage   pragmas    pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage   lines      pass  99.52 % (at least 90), 829 of 833 covered; not rtl/channel_state.sv:416, rtl/channel_state.sv:417, rtl/tap_sender.sv:125, rtl/tap_sender.sv:126
    coverage   branches   pass  98.813 % (at least 90), 333 of 337 covered; not rtl/channel_state.sv:416 (if), rtl/reset_sync.sv:22 (cond_then), rtl/tap_sender.sv:125 (if), rtl/tap_sender.sv:229 (else)
    mutants    all        pass  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants    control    pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    ir         drop/VDD   pass  0.10358 % (at most 2), 1.24 mV at clkbuf_leaf_120_clk_core (876.94, 899.148)
    ir         drop/VSS   pass  0.075667 % (at most 2), 0.908 mV at u_updates.port_entry[7]$_DFF_PP0_ (899.576, 911.282)

The surviving mutants are explained in the Verification manual, section Surviving mutants. The DRC check ran the kit's deck with the memories as black boxes and did not check density. The routed layout is shown in ``runs/band_correlator_routed.png``.
