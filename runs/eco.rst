ECO 1 runs
==========

The ECO of release 1.3 (ECO note, ECO 1: record sequence numbers) was built in the trials below on the routed top of the release run of 1.2 at ``6ece036``. Each row names the commit whose scripts made it. Setup and hold are sign-off's worst slack over every mode and corner (``signoff run --only parasitics,slack,electrical``) where it was run, else the router's own figure after the stage (marked flow). The top of 1.2 signed off at +0.647 ns and +0.076 ns.

.. list-table::
   :header-rows: 1

   * - Trial
     - Commit
     - What changed
     - Setup, ns
     - Hold, ns
     - Result
   * - 1
     - ``68064fa`` (before it)
     - counter with its enable in the logic
     - -0.27 (flow)
     - -0.03 (flow)
     - the enable rippled through all 16 carry stages; the counter was given a clock gate
   * - 2
     - ``68064fa``
     - cones matched by random values, all new cells legalized at once
     - +0.75 (flow)
     - +0.08 (flow)
     - the counter was pulled 300 um west by the reset tree's root, slot inputs at the slew limit (1.20 ns); new instance names lacked the database's escapes, so 135 nets had no parasitics in sign-off and the equivalence proof ended undecided
   * - 3
     - before ``df47a00``
     - clock, reset and scan enable pins out of the placement estimates
     - -4.92 (flow)
     - +0.07 (flow)
     - 191 cells moved up to 307 um in one legalization, the counter's carry chain scattered
   * - 4
     - before ``df47a00``
     - cells legalized one at a time beside their placed neighbours, names escaped
     - -0.094
     - +0.071
     - the 16-bit carry chain of the counter missed setup
   * - 5
     - before ``df47a00``
     - routed repair of the new logic alone
     - +0.442
     - +0.071
     - the carry chain still the worst path
   * - 6
     - ``df47a00``
     - counter as two bytes on gates of their own
     - +0.550
     - +0.063
     - the equivalence proof found ``reg_rdata[0]`` different: a net of the ID read had been matched by its values to an old net that differs at rare inputs
   * - 7
     - before ``2a8de03``
     - every cone taken whole, with no matching inside
     - +0.150
     - +0.075
     - 658 gates; the ID read's whole cone put many loads on the address nets and slowed paths of 1.2 (``access_address[3]`` to ``message_valid``)
   * - 8
     - before ``2a8de03``
     - the same with fan-out buffers on old nets
     - -3.00 (flow)
     - +0.07 (flow)
     - the 700 new cells found no room near the register file
   * - 9
     - ``2a8de03``
     - matches proved by the solver, fan-out buffers
     - +0.355
     - +0.065
     - equivalence proved; the gates' reset term read the core reset at a deep leaf
   * - 10
     - ``bee700c``
     - old trees joined where wire and stages cost least, median placement
     - +0.581
     - +0.068
     - the new flops had joined clock leaves at their estimated places and were then legalized far from them: leaf wires from about 60 to 800 um
   * - 11
     - before ``0fbe69d``
     - clock, reset and scan enable pins joined after placement
     - +0.585
     - +0.001
     - the counter's gates hung on early nets, its flops clocked 1.1 ns before their neighbours: hold into the slots and the reset's recovery in flat timing (+0.376 ns)
   * - 12
     - ``0fbe69d``
     - gates fed where the tree feeds old gates, a buffer chain to the neighbours' depth, hold margin 0.12 ns
     - +0.583
     - +0.075
     - flat timing +0.550 ns and +0.072 ns, skew 0.280 ns; whole sign-off failed the clock slew of ``number_low[0]`` (181.65 ps against 150 ps at the typical corner), whose eight flops lay 900 um apart on one leaf, and a diode had been legalized beside its net's driver, not its gate
