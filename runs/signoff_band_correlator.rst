Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` was run by ``make signoff RECORD=1`` at commit ``064ce62``, from a clean clone with an empty ``build/``, at 8 threads (``signoff run signoff/band_correlator.toml --record``). The run rebuilt the kit and both levels to GDS and views in 2.5 minutes. The partition's sign-off gave SIGNOFF PASS in 11 minutes and wrote the main figures to ``runs/signoff.csv``. The changes since the last record (commit ``2a6e05e``) and their causes are in the Closure runs record.

Verdicts::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 6 s
    PASS  structure    7 of 7 items passed, 19 s
    PASS  placement    3 of 3 items passed, 21 s
    PASS  antenna      1 of 1 items passed, 27 s
    PASS  grid         7 of 7 items passed, 35 s
    PASS  bench        15 of 15 items passed, 37 s
    PASS  crossings    6 of 6 items passed, 46 s
    PASS  parasitics   3 of 3 items passed, 63 s
    PASS  equiv        6 of 6 items passed, 63 s
    PASS  corners      12 of 12 items passed, 63 s
    PASS  electrical   19 of 19 items passed, 64 s
    PASS  slack        39 of 39 items passed, 67 s
    PASS  macros       11 of 11 items passed, 72 s
    PASS  coverage     3 of 3 items passed, 86 s
    PASS  constrained  19 of 19 items passed, 115 s
    PASS  exceptions   3 of 3 items passed, 115 s
    PASS  clocks       16 of 16 items passed, 115 s
    PASS  sdc          23 of 23 items passed, 115 s
    PASS  gatesim      22 of 22 items passed, 142 s
    PASS  power        4 of 4 items passed, 192 s
    PASS  routing      6 of 6 items passed, 198 s
    PASS  mutants      2 of 2 items passed, 225 s
    PASS  ir           2 of 2 items passed, 240 s
    PASS  rtl          7 of 7 items passed, 261 s
    PASS  lvs          11 of 11 items passed, 297 s
    PASS  drc          3 of 3 items passed, 669 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        2 of 2 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures::

    figures: bench_block_cycles=5291 synth_cells=21030 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.3177e+05 wire_length_um=1.3309e+06 power_mw=20.571 period_ns=7.272 setup_slack_ns=1.315 hold_slack_ns=0.06621 timed_endpoints=21250 exceptions=14 excepted_endpoints=6970 max_delays_ns=7.272

Coverage, mutants and static IR drop::

    lines: 99.52 % (at least 90), 829 of 833 covered; not rtl/channel_state.sv:416, rtl/channel_state.sv:417, rtl/tap_sender.sv:125, rtl/tap_sender.sv:126
    branches: 98.813 % (at least 90), 333 of 337 covered; not rtl/channel_state.sv:416 (if), rtl/reset_sync.sv:22 (cond_then), rtl/tap_sender.sv:125 (if), rtl/tap_sender.sv:229 (else)
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent, 1 set aside)
    drop/VDD: 0.11233 % (at most 2), 1.35 mV at scan_enable_0_460 (812.231, 899.362)
    drop/VSS: 0.0795 % (at most 2), 0.954 mV at clk_core_pin4000 (881.717, 910.677)

The three surviving mutants are explained in the Verification manual, section Surviving mutants. The DRC check ran the kit's deck with the memories as black boxes and did not check density. The routed layout is shown in ``runs/band_correlator_routed.png``.
