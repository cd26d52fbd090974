Placement runs
==============

Each run goes from the synthesized netlist through floorplan, pins, scan swap, power grid, global placement, scan stitch and detailed placement (``make place-band``, ``make place-top``), at 4 threads with placement seed 1. Two runs from the same inputs gave the same placement and slack. Timing is read at the slow corner (1.08 V, 125 C) with the functional constraints of each level, ideal clocks and placement parasitics. Routing demand is the placer's estimate, given as the share of capacity used in the worst 1% and 5% of the routing tiles. A trial global route of the placed database was run by hand where the estimate was in doubt.

First netlists of both levels
-----------------------------

The first synthesis of the full RTL gave the outlines below. Both were derived by the floorplan scripts from the netlists, and neither matches the first outline of the plan, because the partition holds 500,000 um2 of cells against 323,000 planned and the top 375,000 against 247,000.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells in the netlist (registers)
     - 31,613 (4,773)
     - 23,023 (3,931)
   * - Standard-cell area of the netlist
     - 499,829 um2
     - 375,178 um2
   * - Die
     - 1,285.92 x 1,065.96 um
     - 6,354.72 x 1,175.58 um (5.4:1)
   * - Starting utilization
     - 48.0%
     - 47.3% of the top region, 1,151.68 um wide
   * - Routing demand, worst 1% / 5% of tiles
     - 0.85 / 0.61 horizontal, 0.73 vertical
     - 1.31 / 1.11 horizontal, 1.06 vertical
   * - WNS / TNS after global placement
     - +0.57 ns / 0
     - -0.78 ns / -3.11 ns
   * - WNS / TNS after detailed placement
     - +0.54 ns / 0
     - -1.94 ns / -18.20 ns
   * - Placed instances, macros included
     - 35,599
     - 29,371

The partition's worst path after detailed placement runs from ``u_datapath.u_code.fraction[23]`` to ``u_datapath.u_code.wrap_fraction[25]``. A trial global route of the placed partition finished without congestion.

The top's worst path runs from ``u_estimator.g_path[1].u_multiplier.y_held[2]`` to ``u_estimator.g_path[1].u_multiplier.product[13]``. Paths of this multiply run through about 35 cells, so it does not fit one core cycle whatever the placement. Its slack moved between -1.35 ns and -2.59 ns over runs that changed only the tie cells, the scan stitch and the partition's timing view, and it moved by up to 1.4 ns between global and detailed placement in either direction.

Second partition netlist
------------------------

The next synthesis of the partition cut its registers from 4,773 to 4,249, and the top was placed again on the new abstract. The partition kept its width of 1,285.92 um, which is fixed by the strap pitch, and lost 64 um of height. The top region grew one strap pitch to 1,228.48 um to keep the top's cells at their utilization.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - Cells in the netlist (registers)
     - 28,949 (4,249)
     - 23,023 (3,931)
   * - Standard-cell area of the netlist
     - 459,012 um2
     - 375,178 um2
   * - Die
     - 1,285.92 x 1,001.70 um
     - 6,431.52 x 1,111.32 um (5.8:1)
   * - Starting utilization
     - 47.8%
     - 46.6% of the top region
   * - Routing demand, worst 1% / 5% of tiles
     - 0.89 / 0.64 horizontal, 0.77 vertical
     - 1.32 / 1.11 horizontal, 1.06 vertical
   * - WNS / TNS after global placement
     - +0.04 ns / 0
     - -2.59 ns / -28.47 ns
   * - WNS / TNS after detailed placement
     - -0.06 ns / -0.33 ns
     - -1.21 ns / -14.58 ns
   * - Placed instances, macros included
     - 32,893
     - 29,728
   * - Scan chains
     - 88 (``clk_adc``), then 594 or 595 (``clk_core``)
     - 2 (``clk_adc``), 141 (``clk_reg``), then 631 or 632 (``clk_core``)

The partition's worst path runs from ``u_scheduler.remaining[10]`` to ``u_scheduler.block_cycles[3]``, and the top's from ``u_estimator.g_path[0].u_multiplier.y_held[4]`` to ``u_estimator.g_path[0].u_multiplier.product[15]``. Both levels pass ``make check-floorplan-band`` and ``make check-floorplan-top``. A trial global route of the partition again finished without congestion, and the top's again stopped at the same channel (659 nets for 545 tracks, 229% at the worst).

Scan chains over the limit
--------------------------

With the first netlist the partition had 4,685 flops on ``clk_core`` for its seven core chains, which hold 4,550 at 650 each::

    warning: chain 1 holds 669 flops, over 650

The stitch was changed to go on with chains of 669 and 670 flops, so that placement and the top could proceed, and ``make check-floorplan-band`` failed on all seven. The top fitted, with a chain of its own for the two ``clk_adc`` flops of its reset synchronizer. The second netlist brought the partition's core flops to 4,161, within the limit.

Tie cells
---------

Synthesis drives every held memory pin (bit masks, BIST inputs, delay selects) from one tie cell of each kind, so one net spanned all the memories of a level. Each tied pin now gets its own tie cell before global placement (717 in the partition, 2,645 at the top).

.. list-table::
   :header-rows: 1

   * - Figure
     - One tie net
     - A tie cell a pin
   * - Partition WNS after global / detailed placement
     - +0.24 / +0.18 ns
     - +0.57 / +0.54 ns
   * - Top nets that must leave the channel of ``u_history2`` and ``u_history3``
     - 700
     - 649

Congestion at the top's memory column
-------------------------------------

A trial global route of the placed top (the run with per-pin tie cells, before the last change of the partition's view) stopped with congestion at the east mouth of the 60 um channel between ``u_history2`` and ``u_history3``, from x = 0 to 3,376.8 um and y = 432 to 504 um. The router found 649 nets that must leave that channel and 545 tracks to carry them, with demand up to 213% of capacity at the mouth.

Each memory brings about 350 pins to its pin edge, and a pair puts about 700 into one channel that is closed to the west by the keep-out of partition 1. Two other channel settings were tried and neither routed.

.. list-table::
   :header-rows: 1

   * - Channel
     - Nets leaving the channel
     - Tracks across it
     - Worst demand
   * - 60 um (planned)
     - 649
     - 545
     - 213%
   * - 100 um
     - 971
     - 738
     - 221%
   * - 60 um, cells limited to 30% in the channel
     - 687
     - 545
     - 295%

The wider channel filled with logic, and the density limit pushed the tie cells and read flops out, which lengthened their nets. The planned column of paired memories is kept in the flow. The top's routing needs a change of plan (one memory a channel, or the column split so that channels open at both ends) before it can close.

Not checked: hold, the shift mode, the fast corner, clock trees, and detailed routing.

One channel a memory at the top
-------------------------------

A trial global route (adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above) was added after detailed placement of the top, and the floorplan was changed until no gcell edge was left without a free track. On the paired column the route ended 13,125 tracks over the adjusted capacity on 7,829 gcell edges, 3,985 of them with no free track, and the tightest area, at the east end of the channel of ``u_history2`` and ``u_history3`` (x = 3,340.8 um, y = 504.0 um), asked for 218% of what detailed routing can fill.

A count of the nets that leave each channel showed the cause. The memory pins are not the problem, since the tie cells and read flops sit beside them and only 5 to 40 of a memory's pins have a net that leaves its channel. The problem is the other logic that global placement puts into each channel (1,055 and 1,330 cells in the two paired channels, of which 412 are tie cells), which sends 710 to 970 nets out through the one open end. Giving every memory its own channel and centring the column, so that channels open at both ends, did not help by itself (20,445 tracks over), because four channels then filled with logic. Blocking all of a channel but three rows at the pin edge cut the nets that leave a history channel to 150 to 430, and the channel ends then held. The blocked strips take about 124,000 um2, and without that area back the top's cells crowded the north part and overflowed there (49,861 tracks at 52%). The 100 um north band overflowed in every run, by 290 to 600 gcell edges.

Most runs below used the netlist from before the estimator's multiply was split over two cycles (375,178 um2 of cells). The last rows, marked with an asterisk, use the one after it (370,860 um2). Results move by a factor of two or more between neighbouring settings, so a single run decides little. The column of own channels with three cell rows, the wider region and the taller band improved every run that had them. The 70 um channel and the top's placement density rest on fewer runs.

.. list-table::
   :header-rows: 1

   * - Column
     - Channel, cell rows
     - North band
     - Region width, utilization
     - Tracks over capacity (edges without a free track)
     - Tightest
   * - paired, west edge
     - 60 um, all
     - 100 um
     - 1,228.48 um, 46.9%
     - 13,125 (3,985)
     - 218%
   * - one a channel, centred
     - 60 um, all
     - 100 um
     - 1,228.48 um, 46.8%
     - 20,445 (3,752)
     - 204%
   * - one a channel, centred
     - 60 um, 4
     - 100 um
     - 1,228.48 um, 52%
     - 49,861 (4,581)
     - 262%
   * - one a channel, centred
     - 35 um, 4
     - 100 um
     - 1,228.48 um, 46.8%
     - 7,695 (1,197)
     - 198%
   * - one a channel, centred
     - 60 um, 3
     - 100 um
     - 1,305.28 um, 47.3%
     - 4,275 (428)
     - 106%
   * - one a channel, centred
     - 60 um, 3
     - 100 um
     - 1,228.48 um, 52.9%
     - 50,385 (4,782)
     - 393%
   * - one a channel, centred
     - 60 um, 3
     - 130 um
     - 1,305.28 um, 45.0%
     - 1,629 (182)
     - 110%
   * - one a channel, centred \*
     - 60 um, 3
     - 150 um
     - 1,228.48 um, 48.2%
     - 1,534 (159)
     - 116%
   * - one a channel, centred \*
     - 70 um, 3
     - 160 um
     - 1,228.48 um, 49.4%
     - 19,786 (769)
     - 160%
   * - one a channel, centred \*
     - 60 um, 3
     - 160 um
     - 1,305.28 um, 42.5%
     - 1,478 (15)
     - 120%
   * - one a channel, centred \*
     - 80 um, 3
     - 160 um
     - 1,305.28 um, 45.9%
     - 2,156 (235)
     - 105%
   * - one a channel, centred \*
     - 70 um, 3
     - 160 um
     - 1,305.28 um, 44.1%
     - 259 (0)
     - 104%

The last four runs placed the top at a density of 0.65. At 0.60 the kept floorplan gave 808 tracks over (135 edges without a free track), and on the narrower region densities of 0.50, 0.55, 0.60, 0.65 and 0.70 gave 54,428, 24,253, 2,163, 1,201 and 2,559 tracks over. The top now places at 0.65 and the partition stays at 0.60.

.. list-table::
   :header-rows: 1

   * - Figure
     - Paired column
     - One channel a memory
   * - Die
     - 6,431.52 x 1,107.54 um (5.81:1)
     - 6,508.32 x 1,168.02 um (5.57:1)
   * - Top region, utilization
     - 1,228.48 um, 46.9%
     - 1,305.28 um, 44.1%
   * - WNS after global placement
     - -0.81 ns
     - +0.33 ns
   * - WNS / TNS after detailed placement
     - -2.39 ns / -28.11 ns
     - -0.06 ns / -0.06 ns
   * - WNS / TNS at global route
     - -2.50 ns / -32.26 ns
     - +0.32 ns / 0
   * - Global-route overflow
     - 13,125 tracks on 7,829 edges, 3,985 without a free track
     - 259 tracks on 214 edges, all with free tracks
   * - Tightest area
     - 218%, east end of the channel of ``u_history2`` and ``u_history3``
     - 104%, east end of the channel above ``u_history3``

On the kept floorplan every edge over the adjusted capacity still has a free track, and no area of the die asks for more than 104% of what detailed routing can fill (at x = 3,758.4 um, y = 849.6 um).

The slack gain comes mostly from the new netlist. The worst path after detailed placement now runs from ``g_band[0].u_receiver.beat[0]`` to ``history_reading[0]``, from the receiver in the north-west corner to the enable of the lowest memory, through six buffers. The 214 edges over the adjusted capacity still use tracks that the adjustments keep for the detailed router. The partition's placement from the changed settings and scripts is the same as from the previous ones (same DEF hash on the same netlist). ``make check-floorplan-top`` passes, and the check turns down the paired column, in the placed design and in a small case of its own.

Not checked: detailed routing of the top, hold, the shift mode, the fast corner and clock trees. The top was placed on the partition's abstract from before its latest netlist.


Setup margin by synthesis and RTL
---------------------------------

After detailed placement the partition had -0.04 ns of setup slack, and the top moved between -0.1 and -1.8 ns from one netlist to the next. Synthesis met the clock at its own estimate with almost nothing to spare, because it spends any free time on area, and placement wires then took the rest. The top's worst paths changed with every netlist, but they came from five places: the merge arithmetic (a negation, a difference and a sum in a row), the prompt alignment (limits, two products and a sum in one cycle), the history port's write enable behind the notice decode of the far receivers, the longest-block register behind four compares in a row, and the band multiplexer in front of the merge engine's read flops. The last is a matter of placement, since weak cells drive the wires from the far memories, and it was left.

Synthesis now times cells 10% late against the 5% of layout. The partition's placed slack went to +1.03 ns for 127 more cells. An added setup uncertainty of 0.364 ns gave +0.84 ns on one netlist and -0.40 ns on the next, so the derate was kept. None of the RTL changes is seen at the ports. The merge is one sum, fl(4 y - y + x, 2). The alignment takes three cycles, and its sign is held from cycle 10 of a merge instead of 8. A notice is written to the staging words like any beat. The update beat register loads in every cycle. The longest block is found by a tree of compares, and the scheduler drops a launch term that always holds.

The first runs used the top floorplan with paired memories, and the last two the one with a channel for each memory. Every run used placement seed 1 unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Partition WNS / TNS
     - Partition cells
     - Top WNS / TNS
     - Top cells
     - Top's worst endpoint
   * - Start, paired memories
     - -0.04 / -0.07 ns
     - 20,981
     - -0.11 / -0.11 ns
     - 22,255
     - ``u_history0`` write data, from band 0's receiver
   * - Derate only
     - +1.03 / 0
     - 21,108
     - -1.83 / -33.03 ns
     - 22,378
     - ``u_merge.tap_sums``, from the band multiplexer
   * - Uncertainty only
     - +0.84 / 0
     - 21,076
     - -0.54 / -4.21 ns
     - 22,425
     - ``u_registers.channel_generation``
   * - Derate, merge sum, beat register, alignment in two cycles
     - +0.79 / 0
     - 20,996
     - -0.34 / -0.34 ns
     - 22,175
     - ``u_history0`` write data
   * - Notices staged
     - +0.79 / 0
     - 20,996
     - -1.10 / -4.94 ns
     - 21,992
     - alignment products
   * - Alignment in three cycles
     - +0.79 / 0
     - 20,996
     - +0.02 / 0
     - 21,972
     - ``u_registers.channel_generation``
   * - Same, seeds 2 and 3
     - +0.93 / 0 (seed 2)
     -
     - -1.25, -0.65 ns
     -
     - ``u_registers.block_most``, merge sum
   * - Block tree
     - +0.79 / 0
     - 20,996
     - -1.60 / -79.75 ns
     - 21,859
     - ``u_merge.side``, from the band multiplexer
   * - Start, own channels
     - -0.04 / -0.07 ns
     - 20,981
     - -0.68 / -8.26 ns
     - 22,255
     - estimator loop filter
   * - Final, own channels
     - +0.79 / 0
     - 20,996
     - -0.95 / -8.42 ns
     - 21,859
     - estimator loop filter

Cell area after synthesis went from 628,419 to 627,734 um2 in the partition and from 836,658 to 834,868 um2 at the top. On the floorplan with own channels only the loop filter fails at the top, in 20 endpoints before and 22 after, on a path of about 30 cells from ``g_parameter[0].delay_value`` to ``u_loop_filter.code_correction``. Synthesis misses it too (-0.81 ns at its own estimate), so it needs a pipeline stage in the loop filter. Every other top endpoint has +0.06 ns or more (+0.43 ns before), and the paths named above have +0.36 to +2.67 ns.

.. code-block:: text

   u_estimator.u_loop_filter.code_correction[24]$_DFF_PP0_/D (sg13g2_sdfrbpq_2)    6.70    7.65   -0.95 (VIOLATED)
   u_estimator.cosine[1][11]$_DFF_PP0_/D (sg13g2_sdfrbpq_1)    6.68    6.62    0.06 (MET)

Not checked: the own-channel floorplan at other seeds, and the band multiplexer in front of the merge engine, which still fails by up to 1.6 ns on the paired floorplan at some seeds. Hold, the shift mode and later stages were not run.
