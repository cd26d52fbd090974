Sign-off of the ECO'd top
=========================

The whole sign-off of ``vendome_corr_eco1``, the top of release 1.3 (ECO note, ECO 1: record sequence numbers), in the release run of 1.3 was made by ``make signoff RECORD=1`` at commit ``bee9444``, in a new clone with an empty ``build/`` and ``HOME``, at 8 threads (``signoff run signoff/vendome_corr_eco1.toml --record``), after the partition's run gave SIGNOFF PASS and the top of 1.2 SIGNOFF OPEN. It gave SIGNOFF OPEN: every check passed but rtl, whose item is on the pending list under a ``tool:`` reason. The frozen check passed against the routed top of 1.2 with no cell moved, the ECO's goals and the power goal of at most 92.0 mW are met (70.634 mW), and the record check wrote this configuration's first figures to ``runs/signoff.csv``.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         1 of 1 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  structure    6 of 6 items passed, 20 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  antenna      1 of 1 items passed, 34 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  bench        14 of 14 items passed, 57 s
    PASS  parasitics   3 of 3 items passed, 67 s
    PASS  electrical   19 of 19 items passed, 69 s
    PASS  slack        45 of 45 items passed, 72 s
    PASS  corners      17 of 17 items passed, 79 s
    PASS  equiv        6 of 6 items passed, 95 s
    PASS  crossings    10 of 10 items passed, 117 s
    PASS  clocks       19 of 19 items passed, 128 s
    PASS  constrained  19 of 19 items passed, 129 s
    PASS  exceptions   3 of 3 items passed, 130 s
    PASS  sdc          24 of 24 items passed, 131 s
    PASS  macros       11 of 11 items passed, 152 s
    PASS  frozen       6 of 6 items passed, 153 s
    PASS  coverage     3 of 3 items passed, 196 s
    PASS  gatesim      18 of 18 items passed, 211 s
    PASS  power        5 of 5 items passed, 295 s
    PASS  routing      6 of 6 items passed, 326 s
    PASS  ir           2 of 2 items passed, 354 s
    OPEN  rtl          5 of 6 items passed, 358 s
    PASS  lvs          11 of 11 items passed, 477 s
    PASS  mutants      2 of 2 items passed, 488 s
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       3 of 3 items passed, 28 s
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN vendome_corr_eco1 (not signed off): 31 passed; open: rtl; not applicable: rebuilt, record

Figures::

    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=20749 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=5.4761e+05 wire_length_um=3.0736e+06 power_mw=70.634 period_ns=7.272 setup_slack_ns=0.53764 hold_slack_ns=0.075241 timed_endpoints=22992 exceptions=17 excepted_endpoints=5454 max_delays_ns=9.772

Frozen check, goals, mutants and coverage::

    frozen    ports                        pass  0 changes
    frozen    pins                         pass  0 changes
    frozen    pin_order                    pass  0 changes
    frozen    outline                      pass  0 changes
    frozen    placement                    pass  0 changes
    frozen    listed                       pass  0 frozen.except names that match no change
    goals     bench_fit_cycles             pass  29720 (at most 50000)
    goals     bench_block_cycles           pass  5301 (at most 5600)
    goals     die_area_um2                 pass  6.5225e+06 (at most 6.5226e+06)
    goals     power_mw                     pass  70.634 (at most 92)
    goals     cells_moved                  pass  0 (at most 0)
    goals     cells_added/min              pass  326 (at least 226)
    goals     cells_added/max              pass  326 (at most 360)
    goals     cells_removed                pass  95 (at most 110)
    goals     nets_rerouted                pass  1347 (at most 1500)
    mutants   all                          pass  96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent); see /var/cache/release13-build/signoff/vendome_corr_eco1/mutants/mutants.csv
    mutants   control                      pass  95 % (at least 70), 19 of 20 caught (2 others proved equivalent); see /var/cache/release13-build/signoff/vendome_corr_eco1/mutants/mutants.csv
    coverage  pragmas                      pass  0 places switch coverage off, where [[coverage.exclude]] would give the reason
    coverage  lines                        pass  98.838 % (at least 90), 2211 of 2237 covered; not /var/cache/release13-build/vendome_corr_eco1/source/rtl/channel_state.sv:460, /var/cache/release13-b
    coverage  branches                     pass  97.32 % (at least 90), 908 of 933 covered; not /var/cache/release13-build/vendome_corr_eco1/source/rtl/code_generator.sv:86 (cond_else), /var/cache/re
