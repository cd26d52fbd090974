Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` was run with ``signoff run signoff/band_correlator.toml --record`` at commit ``2a6e05e``, on the partition rebuilt from the committed files (``make backend-band``) with the flow of commit ``1445bb3`` (sign-off's scale of the extraction in the routed repair, slews bounded at 1.2 ns, port buffers kept) and the bench with the ``long_block`` run. It gave SIGNOFF PASS in 8 minutes 44 seconds, and wrote the main figures to ``runs/signoff.csv``.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  design       14 of 14 items passed, 1 s
    PASS  size         2 of 2 items passed, 4 s
    PASS  placement    3 of 3 items passed, 7 s
    PASS  structure    7 of 7 items passed, 14 s
    PASS  grid         7 of 7 items passed, 15 s
    PASS  antenna      1 of 1 items passed, 22 s
    PASS  bench        14 of 14 items passed, 29 s
    PASS  crossings    6 of 6 items passed, 32 s
    PASS  parasitics   3 of 3 items passed, 41 s
    PASS  corners      12 of 12 items passed, 42 s
    PASS  electrical   19 of 19 items passed, 42 s
    PASS  slack        39 of 39 items passed, 43 s
    PASS  equiv        6 of 6 items passed, 46 s
    PASS  macros       11 of 11 items passed, 54 s
    PASS  coverage     3 of 3 items passed, 60 s
    PASS  clocks       16 of 16 items passed, 77 s
    PASS  constrained  19 of 19 items passed, 77 s
    PASS  sdc          23 of 23 items passed, 77 s
    PASS  exceptions   3 of 3 items passed, 77 s
    PASS  gatesim      20 of 20 items passed, 97 s
    PASS  routing      6 of 6 items passed, 130 s
    PASS  power        4 of 4 items passed, 132 s
    PASS  ir           2 of 2 items passed, 167 s
    PASS  mutants      2 of 2 items passed, 177 s
    PASS  rtl          7 of 7 items passed, 198 s
    PASS  lvs          11 of 11 items passed, 207 s
    PASS  drc          3 of 3 items passed, 520 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Figures::

    figures: bench_block_cycles=5291 synth_cells=20993 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.3078e+05 wire_length_um=1.3318e+06 power_mw=20.471 period_ns=7.272 setup_slack_ns=1.3541 hold_slack_ns=0.071789 timed_endpoints=21238 exceptions=14 excepted_endpoints=6946 max_delays_ns=7.272

Coverage and mutants::

    lines: 99.148 % (at least 90), 815 of 822 covered
    branches: 98.22 % (at least 90), 331 of 337 covered
    all: 93.333 % (at least 85), 28 of 30 caught (1 others proved equivalent, 2 set aside)
    control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent, 1 set aside)

Static IR drop::

    VDD: 0.084 % (at most 2), 1.01 mV at u_updates.port_entry[24]$_DFF_PP0_ (803.198, 906.709)
    VSS: 0.066833 % (at most 2), 0.802 mV at hold6351 (883.856, 911.285)

The branches left uncovered are listed in the check's ``uncovered.txt``: ``channel_state`` line 392 (a disable that meets the waiting end state of its own channel), ``pass_scheduler`` lines 109 and 116 (a block-ready event while a block is still active, and the read from the waiting memory after it), the scan bypass in ``reset_sync``, and ``tap_sender`` lines 114 (both slots waiting) and 218. The Verification manual describes the ``few_channels`` run as holding ``tap_ready`` low across a block-ready event, yet line 109 is never reached, so that run does not reach the case that its description names. This is left open. The earlier whole run at commit ``a59f76d`` had given +1.119 ns of setup and +0.075 ns of hold with the flow of that time.
