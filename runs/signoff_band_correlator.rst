Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` in the release run was made by ``make signoff`` at commit ``1f950ab``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/band_correlator.toml``). The run rebuilt the kit and both levels to GDS and views in 2 minutes, and the partition's sign-off gave SIGNOFF PASS in 9 minutes, its figures within the record check's bounds of ``runs/signoff.csv``. Its netlist and figures are those of commit ``064ce62``, since none of the changes since then altered the partition's cells or wires (Release record).

Verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    7 of 7 items passed, 18 s
    PASS  grid         7 of 7 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 27 s
    PASS  bench        15 of 15 items passed, 33 s
    PASS  placement    3 of 3 items passed, 34 s
    PASS  crossings    6 of 6 items passed, 41 s
    PASS  equiv        6 of 6 items passed, 50 s
    PASS  parasitics   3 of 3 items passed, 54 s
    PASS  corners      12 of 12 items passed, 55 s
    PASS  electrical   19 of 19 items passed, 55 s
    PASS  slack        39 of 39 items passed, 58 s
    PASS  macros       11 of 11 items passed, 65 s
    PASS  coverage     3 of 3 items passed, 70 s
    PASS  clocks       16 of 16 items passed, 93 s
    PASS  constrained  19 of 19 items passed, 93 s
    PASS  exceptions   3 of 3 items passed, 93 s
    PASS  sdc          23 of 23 items passed, 93 s
    PASS  gatesim      22 of 22 items passed, 115 s
    PASS  routing      6 of 6 items passed, 160 s
    PASS  power        4 of 4 items passed, 166 s
    PASS  mutants      2 of 2 items passed, 184 s
    PASS  ir           2 of 2 items passed, 196 s
    PASS  rtl          7 of 7 items passed, 214 s
    PASS  lvs          11 of 11 items passed, 244 s
    PASS  drc          3 of 3 items passed, 558 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS band_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Figures::

    figures: bench_block_cycles=5291 synth_cells=21030 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.3177e+05 wire_length_um=1.3309e+06 power_mw=20.571 period_ns=7.272 setup_slack_ns=1.315 hold_slack_ns=0.06621 timed_endpoints=21250 exceptions=14 excepted_endpoints=6970 max_delays_ns=7.272

Coverage, mutants and static IR drop::

    coverage   pragmas    pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage   lines      pass  99.52 % (at least 90), 829 of 833 covered; not rtl/channel_state.sv:416, rtl/channel_state.sv:417, rtl/tap_sender.sv:125, rtl/tap_sender.sv:126
    coverage   branches   pass  98.813 % (at least 90), 333 of 337 covered; not rtl/channel_state.sv:416 (if), rtl/reset_sync.sv:22 (cond_then), rtl/tap_sender.sv:125 (if), rtl/tap_sender.sv:229 (else)
    mutants    all        pass  93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    mutants    control    pass  95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    ir         drop/VDD   pass  0.11233 % (at most 2), 1.35 mV at scan_enable_0_460 (812.231, 899.362)
    ir         drop/VSS   pass  0.0795 % (at most 2), 0.954 mV at clk_core_pin4000 (881.717, 910.677)

The three surviving mutants are explained in the Verification manual, section Surviving mutants. The DRC check ran the kit's deck with the memories as black boxes and did not check density. The routed layout is shown in ``runs/band_correlator_routed.png``.
