Back-end runs
=============

Each run takes the placed partition through the clock tree, repair after the tree, global route, detailed route, the routed repair, filler, GDS and the abstract views (``make backend-band``), at 4 threads. Timing in the flow is read at the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) corners, in the functional and shift modes, on placement estimates up to global route and on extracted wires after it. Sign-off figures come from ``signoff run`` with ``--only`` on the routed DEF, which extracts its own parasitics. Area is the standard-cell area without filler and memories.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Worst hold
     - Overflow
     - Router DRC
     - Cell area
   * - 1, every edge over the reserve stops the route
     - global route
     - +0.62 ns
     - 0
     - +0.07 ns
     - 7 edges, 9 tracks
     - not routed
     - 565,365 um2
   * - 2, reserve counted apart
     - GDS and views
     - +0.67 ns
     - 0
     - +0.06 ns
     - 0 (7 edges in the reserve)
     - 0
     - 565,365 um2
   * - 3, port buffers and shift-mode repair
     - GDS and views
     - +0.67 ns (sign-off +0.91 ns)
     - 0
     - +0.06 ns (sign-off +0.08 ns)
     - 0 (6 edges in the reserve)
     - 0
     - 564,794 um2
   * - 4, one buffer at each clock pin
     - GDS and views
     - +0.68 ns (sign-off +0.83 ns)
     - 0
     - +0.06 ns (sign-off +0.08 ns)
     - 0 (8 edges in the reserve)
     - 0 (kit deck 0)
     - 566,305 um2
   * - top 1, first run of the top level
     - global route
     - -3.39 ns
     - -3.39 ns
     - +0.10 ns
     - 0 (9,834 edges in the reserve)
     - not routed
     - 517,654 um2
   * - top 2, reset bound ended at the registers, partition clock trunks
     - global route
     - +0.62 ns
     - 0
     - -0.03 ns
     - 0 (659 edges in the reserve)
     - 0 on the stopped database
     - 514,464 um2
   * - top 3, pipelined loop filter, top's own route capacity
     - global route
     - -0.17 ns
     - -0.17 ns
     - -0.16 ns
     - 0 (14 edges in the reserve)
     - not routed
     - 507,805 um2
   * - top 4, memory chains brought to a 1 ns lead
     - GDS and views
     - +0.97 ns
     - 0
     - +0.09 ns
     - 0 (12 edges in the reserve)
     - 0
     - 509,912 um2
   * - top 5, clocks balanced for shift, reset budget at the partitions
     - GDS and views
     - +0.53 ns (sign-off +0.42 ns)
     - 0
     - +0.09 ns (sign-off +0.12 ns)
     - 0 (16 edges in the reserve)
     - 0
     - 498,949 um2

Memory clocks
-------------

The memories' clock pins are taken off the clock nets before the tree is built and fed afterwards from buffer chains of their own, one chain for each clock and group of neighbouring pins, starting at the clock pin in the north-east corner. The sample memories lie 1,400 to 1,550 um from it along the chain, so the wire takes much of the time that the chain should gain. Of buffer spacings from 180 to 600 um, a trial on the same placement gave these arrivals of ``u_sample_ping.u_macro/B_CLK`` at the slow corner, against about 1.55 ns at the flops:

.. list-table::
   :header-rows: 1

   * - Spacing
     - Buffers
     - Arrival
   * - 180 um
     - 9
     - 1.11 to 1.25 ns
   * - 250 um
     - 7
     - 0.95 to 1.07 ns
   * - 350 um
     - 5
     - 0.81 to 0.91 ns
   * - 450 um
     - 4
     - 0.75 to 0.84 ns
   * - 600 um
     - 3
     - 0.69 to 0.77 ns

The flow uses 450 um, with a slew of 50 ps at the memory pins. In run 3 the clock pins are ahead of the mean arrival at their flops by these amounts::

    memory clock slow u_sample_ping.u_macro/A_CLK: arrives 0.702 ns, 0.534 ns ahead of the flops
    memory clock slow u_sample_ping.u_macro/B_CLK: arrives 0.844 ns, 0.687 ns ahead of the flops
    memory clock slow u_state.u_macro/A_CLK: arrives 0.514 ns, 1.017 ns ahead of the flops
    memory clock fast u_sample_ping.u_macro/A_CLK: arrives 0.316 ns, 0.249 ns ahead of the flops
    memory clock fast u_state.u_macro/A_CLK: arrives 0.220 ns, 0.449 ns ahead of the flops

Only the state memory reaches the planned 1 ns. The rest of the memories' input hold is repaired with buffers. ``make check-hold-buffers HOLD_DEF=build/band_correlator/backend/final.def`` counts 259 hold buffers in run 3, 2,393 um2 or 0.42% of the cell area, against the limit of 10%. Run 2 had 342 (0.55%).

Rebuffer series
---------------

The placed database holds series of up to 16 to 18 rebuffer cells, each driven by the one before, on the core reset among other nets. A first repair after the tree on top of them removed 1,543 buffers, inserted 1,185, and left a series of 26. The stage now removes every series longer than three, 963 cells in run 3, buffers the nets again for load, and then repairs timing. The longest series left is 6 cells, and setup after the repair is +0.58 ns.

Run 1: global route stopped
---------------------------

The first global route ended with seven gcell edges over the reserve that the layer adjustments keep for the detailed router::

    [INFO GRT-9010] 7 gcell edges exceed the adjusted capacity by 9 tracks; all have free tracks.
    global route: overflow 7, worst setup slack 0.616 ns, worst hold slack 0.065 ns

All seven lie at the north-east corner of ``u_sample_pong`` (x 698 to 749 um, y 302 to 345 um). The memories block Metal1 to Metal4 over their whole area, so every wire between the sample channel and the datapath above ``u_sample_pong`` turns round that corner: about 100 nets leave the channel, among them read-data buffers placed in it, three levels of the core clock tree and a branch of the scan enable tree. More global-route iterations (200) left the same seven edges. A region adjustment along the east end of the memories, tried in order to give Metal2 tracks back, only cuts capacity further, and left 22 edges. A detailed route of the stopped database finished with no violation.

The stage therefore counts an edge over the reserve apart from an edge without a free track. It stops on any edge of the second kind, on more than 20 of the first, or on setup worse than -0.15 ns. On a copy of the stage with 90% of the capacity taken from a 200 um square, it stopped as it should::

    global route: overflow 0, 2566 edges into the reserve, worst setup slack -0.560 ns, worst hold slack 0.002 ns

A partial placement blockage along the east end of the sample memories would spread the corner in the floorplan, and has not been tried.

Run 2: sign-off timing
----------------------

The routed partition met setup and hold in the flow, but sign-off's timing groups failed on two counts::

    fail port_buffers: 75 ports meet logic with no buffer or pad between: rst_adc_n, rst_core_n, scan_in[1], ...
    fail output_hold/shift/fast_1p32V_m40C: -0.027397 ns (at least 0), u_adc_reset.stage2$_DFF_PN0_/Q to scan_out[0]
    fail hold/shift/fast_1p32V_m40C: -0.010632 ns (at least 0), u_capture.block_toggle$_DFFE_PP0P_/Q to u_crossing.u_toggle_sync.stage1$_DFF_PP0_/D

The flow had repaired the functional mode alone, in which the scan paths and the crossing between the two clocks have no hold check. Every stage after the tree now reads both modes, each at both corners, and the repair after the tree puts a buffer on every port that switches.

Run 3: sign-off results
-----------------------

``signoff run`` with ``--only`` on the routed DEF passed placement, macros, grid, routing, antenna, equiv, slack, electrical and clocks, with setup slack 0.912 ns, hold slack 0.080 ns and a wire length of 1,882,100 um. Structure failed on a combinational loop through ``_49456_``, ``_49457_``, ``_49478_`` and ``_49518_`` and on 20 unread inputs (``upd_data[32]`` and up). The same loop is in the synthesized netlist, so neither comes from the back end. Equivalence first failed because the scan enable tree names its nets after its buffers, which netlist readers refuse. The finish stage renames those 496 nets.

Run 4: clock pin load
---------------------

Each chain's first buffer stood about 400 um from the clock pin, so the pin drove the tree's root and three long wires, 0.132 pF in the slow view of ``clk_core``. A buffer at each clock pin now drives the tree and the chains together, which leaves 0.009 pF on the pin and the same lead at the memories (0.53, 0.69 and 1.02 ns at the slow corner). Setup in the flow stayed at +0.68 ns and hold at +0.06 ns. Sign-off passed placement, macros, grid, routing, antenna, equiv, slack, electrical and clocks, with setup slack 0.828 ns and hold slack 0.081 ns. A second run of every stage from the same placed database gave the same DEF, byte for byte. The kit's DRC deck, with the extra rules, found no marker in the GDS of run 4 (1,466 s), and LVS passed with the memories as black boxes.

Routed repair
-------------

The routed design has kept 50 ps of setup and hold in hand so far, so the routed repair has passed it on unchanged. To see that the repair works, a copy of the stage with a margin of 80 ps was run on the routed partition of run 4. It inserted 557 hold buffers, routed them with no violation or antenna, and raised hold from +0.064 ns to +0.11 ns, with setup unchanged at +0.68 ns.

Top level, first run
--------------------

The same stages on the placed top, with the routed partition's views, stop at global route::

    global route: overflow 0, 9834 edges into the reserve, worst setup slack -3.377 ns, worst hold slack 0.000 ns
    [INFO CTS-0901]  Latency 738.1 - 2270.8 ps, skew 1532.8 ps, largest slew at a register 1356.3 ps, wire 107350 um

The setup miss is one path in mode ``shift``, from ``rst_core_n`` through a multiplexer and an AND gate to ``reg_ack``, which gets both the reset's bound of 7.272 ns and the port's output delay of 10 ns. The clock tree of ``clk_core`` spreads 1.5 ns over its sinks, and hold repair at the partitions' ``adc_sample`` pins strung up to 36 buffers on each, because the partitions' own tree delays their flops by about 1.2 ns behind their clock pins. The routing demand sits in the north band and the memory channels, as the placement record found. The top was run before the partition's clock pin buffer of run 4.

Not run
-------

Power, IR drop, the gate-level runs, density and the whole sign-off run were not run. Structure was not run again after run 3.

Flat timing
-----------

``make check-flat-timing`` was run on the routed partition of the current back end and a stand-in for the top, which has not been routed yet. For the stand-in, the top's clock tree (with the partition clock trunks) and the repair after it were run on the placed database in the check's own build folder, and a netlist and parasitics estimated from placement were written from the result. Without the tree, the top's clocks would reach every register on one unbuffered net, and no skew at the port registers could be read. The top's figures are therefore estimates, and the runs were made with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` naming the stand-in. Each session took about 10 s for 129,000 cells.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Largest port register skew (ns)
     - Result
   * - func, slow
     - +0.808
     - +0.185
     - +0.239
     - pass
   * - func, fast
     - +2.926
     - +0.059
     - +0.104
     - pass
   * - shift, slow
     - -0.775
     - -0.003
     - +0.239
     - fail
   * - shift, fast
     - +3.725
     - -0.054
     - +0.104
     - fail

The functional mode passes at both corners. Its worst setup path is the top's own (``u_registers.block_most[1]``), as in the top's flow, and so is its worst hold path at the fast corner (``meas_data[23]``). Inside the partitions, the worst setup slack is +1.109 ns at the slow corner and the worst hold slack +0.087 ns at the fast one, against +1.11 ns and +0.08 ns in the partition's own final report.

The shift mode fails on two causes that neither level sees alone. Setup fails on the core reset, from ``rst_core_n`` through the top and into ``u_band0`` to ``u_reader`` and the crossing's synchronizer resets::

   u_band0/u_reader.read_address[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    7.02    7.80   -0.78 (VIOLATED)

The top bounds the reset at 7.272 ns from its port to the partition's pin, and the partition bounds it at 7.272 ns again from that pin, so the two budgets add up to twice the period. The path takes 3.3 ns up to the pin and 4.5 ns behind it. The reset's budget must be split between the levels, or the bound at the top must stop at the partition's pin.

Hold fails on the clock crossing inside every partition, from ``u_capture`` in ``clk_adc`` to the first stage of the ``clk_core`` synchronizers, which shift mode times as one clock::

   u_band1/u_crossing.u_running_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    1.32    1.26   -0.05 (VIOLATED)

The partition meets this hold alone, with both clock pins at time zero. At the top, the trunk of ``clk_core`` reaches the partition's pin 0.07 to 0.17 ns after that of ``clk_adc`` at the slow corner, and 0.05 to 0.09 ns after it at the fast corner, which takes the partition's margin. The two trunks must be balanced to each other as well, or the partition must repair this hold with a margin for the difference.

At the port registers, the partitions' flops run 0.08 to 0.18 ns ahead of the top's at the slow corner and 0.03 to 0.07 ns at the fast one. The partition's own insertion delay behind its pin is 1.55 ns (slow) and 0.66 ns (fast).

.. list-table::
   :header-rows: 1

   * - Partition
     - ``clk_core`` pin (ns)
     - Partition registers (ns)
     - Top registers (ns)
     - Skew range (ns)
   * - ``u_band0``
     - 1.271
     - 2.818
     - 2.995
     - -0.234 to +0.239
   * - ``u_band1``
     - 1.370
     - 2.916
     - 2.993
     - -0.132 to +0.145
   * - ``u_band2``
     - 1.308
     - 2.853
     - 3.008
     - -0.196 to +0.226
   * - ``u_band3``
     - 1.327
     - 2.873
     - 3.012
     - -0.177 to +0.202

These figures are at the slow corner, in both modes alike. The sample ports' flops lie within 0.01 ns of the mean arrival of ``clk_adc`` at both corners. With the core clock of ``u_band0`` fed through five more buffers, the check failed as it should::

   flat timing func slow: setup 0.808 ns, hold 0.185 ns, skew -0.376 ns against 0.291, 4 nets without parasitics: FAIL (skew, parasitics)

One buffer alone moved ``u_band0``'s flops 0.10 ns later, which brought them nearer the top's and passed.

Not checked: the routed top, which has yet to be run, the min and max RC extremes (one extraction serves both corners), and the top's figures with extracted parasitics. The shift-mode failures are not fixed here.

Top level, reset bound and clock trunks
---------------------------------------

In mode ``shift`` each reset was bounded at 7.272 ns from its port to everything it reaches, which took in the bypass from ``rst_core_n`` and ``rst_reg_n`` through the reset multiplexer and an AND gate to ``reg_ack``. There the bound less the port's output budget of 10 ns left a required time of -2.73 ns::

   reg_ack (output)                       -2.73    0.70   -3.43 (VIOLATED)

The bound was written for the registers, and the resets are held inactive while shifting, so it now ends at the registers. The port-to-port path is left without a bound in that mode, and in the functional mode it starts at the synchronizers. The early sign-off passes with the change.

The tree builder hung the far partitions' clock pins on one unbuffered wire of about 1.5 mm from a leaf at the edge of the top region, so the pins of ``u_band0`` and ``u_band3`` arrived 0.4 ns after the near ones. The partitions' ``clk_adc`` flops then trailed the top's by up to 0.4 ns, and hold repair put 204 buffers on eight ``adc_sample`` pins of ``u_band0`` and ``u_band3``, up to 26 on one pin. Each partition clock pin now has a chain of its own from the clock port, down into the north band and then east or west along it, with the same number of buffers for every partition of a clock, so the near chains have them closer together. The band's placement blockage is made soft and the chains' buffers are fixed on rows there, because the detailed placer had moved them back to the edge of the top region. The tree is built after the chains and balances the top's registers against the pins plus the partition's insertion delay from its Liberty view (1.55 ns for ``clk_core`` and 1.20 ns for ``clk_adc`` at the slow corner)::

   partition clock slow u_band3/clk_core: arrives 1.151 ns, 1.635 ns ahead of the flops
   partition clock slow u_band0/clk_core: arrives 1.081 ns, 1.704 ns ahead of the flops
   partition clock slow u_band3/clk_adc: arrives 1.728 ns, 1.044 ns ahead of the flops
   partition clock slow u_band0/clk_adc: arrives 1.718 ns, 1.055 ns ahead of the flops

No hold buffer stands on an ``adc_sample`` pin since. The global route of run top 2 left 659 edges in the reserve, at the mouths of the memory channels and where the west links enter the top region. A detailed route of that stopped database finished with no violation, no antenna and +0.88 ns of setup on extracted wires, so the top now keeps back less capacity (0.5 on Metal2, 0.3 on Metal3 and 0.1 above, against 0.65, 0.5 and 0.15 in the partition). That left 40, 38 (Metal3 at 0.25) and then 11 edges in the reserve, none short of tracks.

Top level, memory clock lead
----------------------------

Run top 3 took the netlist with the pipelined loop filter, whose placed slack was +0.24 ns. Its global route stopped at -0.17 ns on a write data pin of ``u_history2``, launched at 3.37 ns and captured by a memory clock at 0.68 ns. The register tree now waits about 2.8 ns for the partitions, and the memory chains from the port led the flops by 2.1 to 2.5 ns, which the memories' input setup could not spare. At the top each chain now gets buffers (``sg13g2_buf_2``) at its start until it leads by about 1 ns, 9 to 14 for each of the five chains::

   memory clock slow u_history2.u_macro/A_CLK: arrives 1.658 ns, 1.128 ns ahead of the flops
   memory clock slow u_params.u_macro/A_CLK: arrives 1.833 ns, 0.953 ns ahead of the flops

Run top 4 reached GDS with +0.97 ns of setup and +0.09 ns of hold, and no router violation. Sign-off could not read its DEF, because the softened blockage was still partial as well, which DEF does not allow. The blockage is now written as soft alone.

Top level, clocks in shift and the reset budget
-----------------------------------------------

Run top 4 still had 1,374 hold buffers after the tree (2.81% of the cell area), nearly all on the paths from ``clk_reg`` into ``clk_core`` in the register port. Shift mode times those crossings as one clock, and the ``clk_reg`` tree was 0.48 ns deep against 2.8 ns for ``clk_core``. At the top each clock now gets buffers at its port until its registers' mean arrival is within 0.05 ns of the latest clock's, 25 on ``clk_reg`` and 6 on ``clk_adc``::

   clock clk_adc: 6 buffers at its port, registers at 2.762 ns against 2.782 ns
   clock clk_reg: 25 buffers at its port, registers at 2.826 ns against 2.782 ns

Hold buffers after the tree fell to 393 (0.73%), and the routed repair added 320 more, which ``make check-hold-buffers`` counts as 713 cells and 1.35% of the cell area.

Flat timing of run top 4 failed in mode ``shift`` at the slow corner on the core reset into ``u_band3``, which took 2.95 ns up to the partition's pin and 4.28 ns behind it::

   u_band3/u_reader.read_address[7]$_DFFE_PP0P_/RESET_B (sg13g2_sdfrbpq_1)    7.02    7.23   -0.21 (VIOLATED)

The partition's timing views are written in the functional mode, in which its reset pins reach only the synchronizers, so the top could not see this path. In shift the top now sets that check aside where the partitions are read as views and brings each reset to their pins within 2.5 ns. The slowest pin has 0.88 ns to spare (``u_band2/rst_core_n``). The same run balanced ``clk_adc`` and ``clk_core`` at the partitions' registers, which also mends the hold into the partitions' crossing synchronizers that the flat runs above found.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Hold (ns)
     - Largest port register skew (ns)
     - Result
   * - func, slow
     - +0.530
     - +0.185
     - +0.196
     - pass
   * - func, fast
     - +2.971
     - +0.044
     - +0.075
     - pass
   * - shift, slow
     - +1.332
     - +0.185
     - +0.196
     - pass
   * - shift, fast
     - +4.801
     - +0.044
     - +0.075
     - pass

These come from ``make check-flat-timing`` on the routed partition and the routed top of run top 5, with extracted parasitics at both levels.

Top level, sign-off
-------------------

Run top 5 goes from the placed top to GDS and views in about 2 minutes 20 seconds at 4 threads. The GDS holds the top's cells and wires, the memories' own layouts and the partition's final GDS placed four times (N, N, FN, FN). ``signoff run`` with ``--only routing,antenna,placement,macros,grid,slack,clocks,electrical`` on its DEF and GDS passed all eight::

   figures: die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=4.9989e+05 wire_length_um=3.0521e+06 period_ns=7.272 setup_slack_ns=0.41736 hold_slack_ns=0.11558

At the slow corner sign-off reads the registers' mean arrival at 2.94 ns for ``clk_core``, 3.06 ns for ``clk_reg`` and 2.88 ns for ``clk_adc``, with 0.20 ns of clock skew, 0.09 ns at the port registers and a clock slew of 60 ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Run top 5
   * - Worst setup slack in the flow
     - -3.38 ns (global route)
     - +0.53 ns (routed)
   * - Edges in the global-route reserve
     - 9,834
     - 16
   * - Hold buffers on an ``adc_sample`` pin, most
     - 36
     - 0
   * - Hold buffers after the tree
     - 1,721 (first scripts, later placement)
     - 393
   * - Router violations
     - not routed
     - 0

Top level, not run
------------------

The partition's abstract carries no antenna values on some of its inputs, and the router put 69 jumpers on the 67 nets into them. A stricter copy of the kit's antenna deck, which gives no credit to a driver that only a higher metal joins, found no marker in the top's GDS of run top 5 (25 minutes on one core). DRC and LVS were not run on the top's GDS. Equivalence, structure, crossings, power and IR drop were not run on the routed top. The flow's figures and sign-off's slack time the partitions by their views, and only the flat runs above see inside them. Every top run used the current routed partition and its views.

Top level, seven core chains and a sign-off view of the parasitics
--------------------------------------------------------------------

Run top 6 took the netlist with 41 scan ports (seven ``clk_core`` chains at the top, commit ``8b30662``). Synthesis gave 21,524 cells against 21,500 before, and placement and the tree came out differently. Its global route stopped at 8 threads::

   global route: overflow 0, 163 edges into the reserve, worst setup slack -0.385 ns, worst hold slack -0.149 ns

The worst paths end on the estimator's parameter registers (``u_estimator.g_parameter[0].amplitude_value``), which had +0.25 ns after the repair behind the tree on placement estimates. The same stages at commit ``99fe540`` on this machine gave +0.441 ns and 16 edges, so the miss is the spread between two placements of nearly the same netlist, not a new path. The stage now repairs setup again on global-route parasitics and routes the moved cells' nets incrementally. A first version also repaired hold there and took 1,047 buffers for 119 endpoints, mostly scan inputs that the setup repair had sped up; hold is left to the routed repair. Setup then read +0.085 ns with 185 edges in the reserve, all with free tracks (run top 8). A top route with 659 such edges had routed clean (run top 2), so the stage now stops above 300 of them.

On run top 8, sign-off then read -0.171 ns of setup where the flow's routed repair had reached +0.08 ns, on ``u_register_port.access_address[12]`` to ``g_band[3].u_transmitter.upd_data[58]``, and the electrical check failed on ``rst_adc_n`` and ``rst_reg_n``, which met a multiplexer with no buffer between. Two causes were found:

- Sign-off's slow corner reads the extraction with a capacitance unit of 1.12 pF, and its fast corner with 0.88 pF (``*C_UNIT`` in its SPEF files); the flow's own extraction of the same rules agrees with sign-off's nominal one within 2% on the nets of the failing path. A sg13g2_a22oi_1 that drove 0.13 pF over a long wire in the top region had a slew of 1.95 ns at sign-off and 1.74 ns in the flow, and that one path went from +0.54 ns in the flow to -0.14 ns on sign-off's files, read in the flow's own session.
- ``buffer_ports`` leaves out inputs that a mode holds by case analysis, as the resets are in ``shift``, and the repair behind the tree had hung a multiplexer on the reset ports' nets beside their buffers.

The routed stage now writes its extraction and reads it back for each corner with sign-off's scale, judges the 50 ps margins on that, and repairs with a fill share of 0.012, which puts 12% more capacitance on the wires near its target. Every flow session bounds slews at 1.2 ns, against the kit's 2.5 ns. Every input port other than a clock that still meets anything but buffers after the repair gets a buffer, and its net is then kept out of later repairs. Run top 9, the last, gave::

   routed: worst setup slack -0.974 ns, worst hold slack -0.464 ns      (scaled view, before the routed repair)
   repaired: worst setup slack 0.092 ns, worst hold slack 0.069 ns

and sign-off (``--only slack,electrical``) passed with +0.242 ns of setup and +0.087 ns of hold, the partition with +1.354 ns and +0.072 ns. The whole top back end takes under two minutes at 8 threads on this machine.

.. list-table::
   :header-rows: 1

   * - Figure
     - Runs top 6 to 8
     - Run top 9
   * - Setup at global route
     - -0.385 ns (run 6); +0.085 ns after the new repair (run 8)
     - +0.130 ns, with no repair needed
   * - Edges in the global-route reserve
     - 163 (run 6), 185 (run 8)
     - 253
   * - Setup in the flow, routed and repaired
     - +0.08 ns on the nominal extraction (run 8)
     - +0.092 ns on sign-off's scale
   * - Setup and hold at sign-off
     - -0.171 ns and +0.116 ns (run 8)
     - +0.242 ns and +0.087 ns
   * - Hold buffers (routed, ``make check-hold-buffers``)
     - not measured
     - 787 cells, 1.43% of the cell area
   * - Router violations
     - 0
     - 0

Partition, crossing clock chains
--------------------------------

Commit ``6ece036`` takes the clock pins of the partition's ``clk_adc`` to ``clk_core`` crossing registers (``u_capture.block_toggle``, ``u_capture.running`` and both stages of ``u_crossing.u_toggle_sync`` and ``u_crossing.u_running_sync``) off their nets before the tree is built, and clocks them afterwards from one chain a clock, from the clock pin's buffer to the registers' centre, as the memories' chains are built (``crossing_registers`` in ``flow/settings.tcl``, ``flow/clock_tree.tcl``). The cause and the timing of the crossings are in the Shift clock skew run. The clock tree stage of the partition, at 8 threads::

   crossing clock chain clk_adc: 2 registers, 950 um, 3 buffers
   crossing clock chain clk_core: 4 registers, 939 um, 3 buffers
   crossing clock slow u_capture.block_toggle$_DFFE_PP0P_/CLK: arrives 0.624 ns, 0.348 ns ahead of the flops
   crossing clock slow u_crossing.u_toggle_sync.stage1$_DFF_PP0_/CLK: arrives 0.676 ns, 0.935 ns ahead of the flops
   crossing clock fast u_capture.block_toggle$_DFFE_PP0P_/CLK: arrives 0.287 ns, 0.156 ns ahead of the flops
   crossing clock fast u_crossing.u_toggle_sync.stage1$_DFF_PP0_/CLK: arrives 0.309 ns, 0.398 ns ahead of the flops

The repair behind the tree found 191 endpoints with hold violations against 174 before and inserted 474 hold buffers (345 before); which of its endpoints were new was not listed. The routed repair then inserted none, where it had inserted 474 on the layout before, so the routed partition holds 477 hold buffers against 822 (1.07% and 1.74% of the cell area). The whole partition back end took 54 s and the top's 1 min 43 s.
