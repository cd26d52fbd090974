Sign-off of the partition
=========================

The whole sign-off of ``band_correlator`` was run with ``signoff run signoff/band_correlator.toml --record`` at commit ``a59f76d``, on the routed partition of the back end (``make backend-band``, rebuilt from the netlist with ``TAPS`` = 7) and its GDS. It gave SIGNOFF PASS, and wrote the main figures to ``runs/signoff.csv``. A run without ``--record`` just before it had failed only the record check, since the file did not exist yet.

Verdicts::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 2 s
    PASS  size         2 of 2 items passed, 8 s
    PASS  structure    7 of 7 items passed, 28 s
    PASS  antenna      1 of 1 items passed, 42 s
    PASS  placement    3 of 3 items passed, 45 s
    PASS  grid         7 of 7 items passed, 56 s
    PASS  bench        13 of 13 items passed, 59 s
    PASS  crossings    6 of 6 items passed, 80 s
    PASS  equiv        6 of 6 items passed, 99 s
    PASS  parasitics   3 of 3 items passed, 101 s
    PASS  electrical   19 of 19 items passed, 101 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  corners      12 of 12 items passed, 103 s
    PASS  slack        39 of 39 items passed, 106 s
    PASS  macros       11 of 11 items passed, 108 s
    PASS  exceptions   3 of 3 items passed, 179 s
    PASS  clocks       16 of 16 items passed, 179 s
    PASS  constrained  19 of 19 items passed, 179 s
    PASS  sdc          23 of 23 items passed, 180 s
    PASS  gatesim      18 of 18 items passed, 220 s
    PASS  power        4 of 4 items passed, 295 s
    PASS  routing      6 of 6 items passed, 318 s
    PASS  mutants      2 of 2 items passed, 339 s
    PASS  ir           2 of 2 items passed, 361 s
    PASS  rtl          7 of 7 items passed, 440 s
    PASS  lvs          11 of 11 items passed, 459 s
    PASS  drc          3 of 3 items passed, 1286 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        1 of 1 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS band_correlator: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Main figures:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - setup slack, worst of both modes and three corners
     - +1.119 ns (func, slow)
   * - hold slack, worst
     - +0.075 ns (shift, fast)
   * - clock latency and skew, slow corner
     - 1.682 ns and 0.135 ns
   * - port skew
     - 0.076 ns
   * - clock slew at the typical corner
     - 69.6 ps
   * - die and core
     - 1,132.32 x 922.32 um, core 1,132.32 x 914.76 um
   * - cell area and utilization
     - 428,158 um2, 68.9% with memories
   * - power and static IR drop (workload run, typical corner)
     - 20.4 mW, 1.10 mV (0.09%) against the partition's 2.0%
   * - wire length
     - 1,321,357 um, no router violation
   * - DRC and LVS
     - 0 markers (main and extra rules), LVS clean
   * - coverage
     - 99.1% of lines, 98.2% of branches
   * - mutants
     - 90% over all modules, 90% in control logic
   * - cells at synthesis
     - 20,993
   * - block cycles (testbench workload run)
     - 5,291

The IR drop is fed over all of the partition's TopMetal1 straps, which are its supply pins, so it leaves out the drop in the top level's grid above them. The top level's own limit of 1.0% holds that share.
