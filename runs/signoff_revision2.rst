Sign-off of revision 2
======================

The four configurations of revision 2 were signed off whole by ``make signoff RECORD=1`` at commit ``6976923`` on the working build (not a new clone), at 8 threads, in the order partition, partition at 160 MHz, top, top at 160 MHz. Both levels were rebuilt from their RTL at ``CORE_PERIOD`` 6.25 before the first sign-off, and all four read the same netlists, DEFs and GDS. The run's summary line names ``290368c with local changes``, the commit at its end: the commits made while it ran change only ``runs/``, ``doc/``, ``tools/README.rst`` and ``signoff/pending``. The record check wrote each configuration's figures to ``runs/signoff.csv`` instead of comparing them. The pending row of ``vendome_corr_160`` for the rtl check was added while that configuration's run was going, after the run had read the list, so that run ended SIGNOFF FAIL on rtl alone. A run of its rtl check alone with the row in place (``signoff run signoff/vendome_corr_160.toml --only rtl``) gave ``OPEN  rtl  5 of 6 items passed``, so with the list as committed the configuration is open on its rtl row alone, as the standard grade's top is.

.. list-table::
   :header-rows: 1

   * - Configuration
     - Verdict
     - Setup (ns)
     - Hold (ns)
     - Power (mW)
     - IR drop
     - Wall time
   * - ``band_correlator``
     - SIGNOFF PASS, 29 passed
     - +0.272 (functional +1.503)
     - +0.074
     - 15.564 (goal 18.5)
     - 0.098%
     - 13 min
   * - ``band_correlator_160``
     - SIGNOFF PASS, 29 passed
     - +0.272 (functional +0.735)
     - +0.074
     - 16.044 (goal 21.5)
     - 0.114%
     - 14 min
   * - ``vendome_corr``
     - SIGNOFF OPEN on rtl alone, 30 passed
     - +1.080 (functional +1.267)
     - +0.047
     - 74.132 (goal 92.0)
     - 0.093%
     - 37 min
   * - ``vendome_corr_160``
     - SIGNOFF FAIL on rtl alone, 30 passed (row added after the run had read the list)
     - +0.276 (functional; shift +1.080)
     - +0.047
     - 77.420 (goal 107.0)
     - 0.108%
     - 37 min

The partition's worst setup item at both grades is the shift reset bound of 4.0 ns from its reset pins to its registers, recovery included. The top's worst functional path at 160 MHz is a history read (``u_history3`` to ``g_band[3].read_word[23]``), which closes on the memories' early clock (Fast grade record, run D). The top's worst hold is +0.047 ns at the fast corner in both modes.

Verdicts of ``vendome_corr_160``::

    PASS  slack        45 of 45 items passed
    PASS  clocks       19 of 19 items passed
    PASS  sdc          24 of 24 items passed
    PASS  power        5 of 5 items passed
    PASS  ir           2 of 2 items passed
    FAIL  rtl          5 of 6 items passed
            fail registers: 84 of 4529 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], ...
    PASS  gatesim      20 of 20 items passed
    PASS  lvs          11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  levels       1 of 1 items passed
    PASS  goals        4 of 4 items passed
    PASS  faults       3 of 3 items passed
    figures: bench_fit_cycles=29826 bench_block_cycles=5301 synth_cells=21151 power_mw=77.42 period_ns=6.25 setup_slack_ns=0.27595 hold_slack_ns=0.047393
    SIGNOFF FAIL vendome_corr_160 (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, record

Figures of the top at the standard grade::

    figures: bench_fit_cycles=29861 bench_block_cycles=5301 synth_cells=21151 die_area_um2=6.5225e+06 cell_area_um2=5.6525e+05 power_mw=74.132 period_ns=7.272 setup_slack_ns=1.0804 hold_slack_ns=0.047393
    SIGNOFF OPEN vendome_corr (not signed off): 30 passed; open: rtl; not applicable: frozen, rebuilt, record

The DRC check ran the kit's deck with the memories as black boxes and did not check density. The routed pictures are ``runs/band_correlator_routed.png`` and ``runs/vendome_corr_routed.png``.

Summary of ``make signoff`` (156 minutes)::

    sign-off band_correlator             SIGNOFF PASS (exit 0)
    sign-off band_correlator_160         SIGNOFF PASS (exit 0)
    sign-off vendome_corr                SIGNOFF OPEN (exit 0)
    sign-off vendome_corr_160            SIGNOFF FAIL (exit 1)
    flat timing, standard grade          pass
    flat timing, fast grade              pass
    floorplan and scan, partition        pass
    floorplan and scan, top              pass
    scan shift, partition                pass
    scan shift, top                      pass
    scan shift, final partition          pass
    scan shift, final top                pass
    reset, RTL                           pass
    reset, netlists                      pass
    reset, final netlists                pass
    hold buffers, partition              pass
    hold buffers, top                    pass
    removed cells                        pass
    shift clock skew, standard           FAIL
    shift clock skew, fast               FAIL
    strict antenna deck                  pass
    load marks of the channel state      pass
    record numbers, unit bench           pass
    power breakdown, each grade          pass

Flat timing at the slow corner: standard grade setup +1.283 ns (functional) and +1.923 ns (shift), fast grade +0.292 ns and +0.901 ns; hold +0.046 ns at the fast corner; port register skew 0.176 ns (slow) and 0.122 ns (fast) against 0.250 ns; reset in shift 1.556 ns to the partitions' pins and 3.805 ns behind them. Hold buffers 1.97% (partition) and 5.72% (top). Strict antenna deck: partition 169.0, top 170.5, against 180. The shift clock-pin skew's failing figure is in the Release record (Revision 2, Misses of this run).
