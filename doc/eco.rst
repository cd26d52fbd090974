ECO 1: record sequence numbers
==============================

Release 1.3 changes the top level by an ECO on the routed database of release 1.2. The partition, the RTL of 1.2, its constraints, the synthesis script and the flow's scripts and settings are unchanged, so ``make`` still rebuilds both databases of 1.2 byte for byte. The change is a patch of the RTL in ``eco/``, which ``make`` applies to a copy under ``build/``, with the testbench and model changes for it in a patch of their own. The layout of 1.2 has no spare cells, so the ECO adds and removes cells and routes on every signal layer.

Change
------

Beat 0 of every measurement record carries a record sequence number in bits [15:0]. It is the number, modulo 65,536, of records that the estimator completed since the end of the last core reset and before this one, counting those that the measurement buffer dropped. The first record after a core reset carries 0, and each dropped record shows as a gap of one. Records that the top discards because their channel was enabled or disabled since the fit started (Interface manual, section Where requests meet) never reach the buffer and take no number. Bits [24:16] stay zero. ID reads 0x5643_0002. A reset of the register port alone or of the sample domain alone does not restart the numbering. Nothing else changes at the ports.

The measurement buffer counts record writes in a 16-bit counter (``record_number``). Its low byte has a clock gate of its own (``u_number_low_gate``) that opens at each record write and during reset, and its high byte another (``u_number_high_gate``) that opens at a record write while the low byte is 255, so that a carry never runs through more than eight bits in a cycle. Each of the two slots stores the counter with its record (bits [258:243] of a slot of 259 bits), and beat 0 presents the head slot's number. Every record write advances the counter, stored or dropped, so the stored number is the count before the record.

Stage
-----

``make eco-gds`` runs the ECO after the top of 1.2 is routed and finished. Each step is a script on the database of the step before.

.. list-table::
   :header-rows: 1

   * - Step
     - Script
     - What it does
   * - Patch
     - ``eco/eco.mk``
     - Copies ``rtl/`` and ``tb/`` to ``build/vendome_corr_eco1/source`` and applies ``eco/rtl.patch`` and ``eco/tb.patch``.
   * - Synthesis
     - ``eco/eco.mk``
     - Synthesizes the patched top with the synthesis script and settings of 1.2.
   * - Cones
     - ``eco/cones.py``
     - Finds the changed registers and their fan-in cones, and writes the plan.
   * - Layout
     - ``eco/functional_eco.tcl``
     - Takes the cones into the routed top of 1.2, places, stitches, clocks and routes them, repairs the new logic, fills, and writes DEF, netlist and parasitics.
   * - GDS and abstract
     - ``eco/eco.mk``
     - Merges the GDS as for the top of 1.2, and writes the abstract in a session of the slow corner.

Cones
~~~~~

The netlists of 1.2 and of the patched RTL are simulated on the same random values at their registers, clock gates, macros and ports. There are 4,096 values a signal, in eight groups of seven densities from 1/256 to 255/256, so that decoders and wide gates are exercised. A register, clock gate or macro whose inputs take other values is changed, and so is one that the patched netlist adds. Its fan-in cone is taken from the new netlist back to the registers, clock gates, macros and ports that both netlists share by name, and to any net that equals an old net whose driver the routed database still has. Equal values only propose such a pair. The SMT solver (Z3) must prove the two nets equal for every value of the shared signals, or the cone goes on past that net. Of 460 pairs proposed, 455 were proved and 5 refuted, among them a net of the ID read that the values alone had matched and that the equivalence proof of an earlier trial had failed on.

.. list-table::
   :header-rows: 1

   * - Registers
     - Change
   * - ``u_measurements.meas_data[15:0]``
     - beat 0 presents the head slot's number
   * - ``u_registers.access_read_data[1:0]``
     - ID revision 2
   * - ``u_measurements.number_low[7:0]``, ``number_high[7:0]``
     - new, the counter
   * - ``u_measurements.g_slot[0..1].record[258:243]``
     - new, the number stored with each record
   * - ``u_measurements.u_number_low_gate``, ``u_number_high_gate``
     - new clock gates (``sg13g2_slgcp_1``, ``SCE`` on ``scan_en``, as the clock gate wrapper builds them)

The cones hold 144 gates. The 95 cells of 1.2 that then drive nothing are removed: 93 gates of the old cones of ``meas_data[15:0]`` and the ID bits, and two buffers.

Placement
~~~~~~~~~

Every cell of 1.2 is locked and the fill is removed. The new cells are legalized one at a time into free sites, each at the site nearest the median place of its data neighbours that are already placed, cells with the most placed neighbours first. Clock, reset and scan enable pins are left out of that median, because their trees reach far. The logic around the measurement buffer leaves few free sites, so new cells lie up to about 150 um from the cells that they connect to. The fill is put back after routing.

Nets of 1.2
~~~~~~~~~~~

A new pin that reads an old net joins the net of its driver's buffer tree that has room under the fanout limit of 8 and costs least in wire and buffer stages, a stage counted as 200 um of wire. The gates' reset terms therefore read the core reset near its root. An old net that feeds several new pins drives them through fan-out buffers of their own (``sg13g2_buf_2``, eight pins to a buffer), so that its old loads see one load more. A full net hands its load nearest the new one to a new buffer. The cost favours a tree's root over its leaves, which has a price on the core reset: the fan-out buffer of two new gates of the ID read hangs on the reset tree's first net, driven by a small multiplexer (``_17403_``, the scan-mode select), and the tree now reaches the partitions 0.40 ns later at the slow corner. Flat timing's recovery at the partitions' reset pins fell from +4.222 ns to +3.822 ns, and sign-off's worst setup in shift at the slow corner, the reset's recovery in the partitions' sample readers, from +1.576 ns to +1.206 ns.

Scan
~~~~

The 48 new flops are scan flops with ``SCE`` on the scan enable tree's nearest net with room. They join one ``clk_core`` chain of the top, in nearest-neighbour order, between the two flops of that chain nearest them, and only where the chain stays within 650 flops.

Clock
~~~~~

Clock pins join their trees after the cells are placed. A slot flop joins a leaf of its slot's gated tree that lies within 60 um and has room, or else a new leaf buffer (``sg13g2_buf_8``, as the tree's own) on a branch of that tree that drives leaves. Each new clock gate takes ``clk_core`` from a net of the tree that already feeds old clock gates, and drives its flops through leaf buffers, each for at most eight flops within 60 um. A chain of buffers after the gate brings the counter's flops to the depth in buffer stages of the old flops of the measurement buffer, because a shallow new group was clocked 1.1 ns early at the slow corner, which cost the core reset's recovery at its flops and hold into the slots.

Routing
~~~~~~~

Every net whose pins changed loses its wires and is routed again by incremental global and detailed routing. The router also moves wires of nets beside them. A routed repair then works on the new logic alone, on extracted wires with sign-off's 12% of fill capacitance. Every cell and net of 1.2 is held under dont_touch, and its margins are 0.6 ns of setup (within the record check's 2% of the period below the setup slack of 1.2) and 0.12 ns of hold. Hold is 0.05 ns over the flow's margin of 1.2, because sign-off read up to 0.07 ns less hold than the router's timer on the counter's paths into the slots at the fast corner.

Antenna
~~~~~~~

The strict antenna deck read three nets of the top of 1.2 over 180, each at the input of a top buffer whose net reaches its diode only through a higher metal, which the strict deck does not credit. The worst, 195.9 at ``load_slew8808`` on the net from partition 0's ``tap_data[23]``, and two more at 193.2 and 186.4 each get a diode (``sg13g2_antennanp``) beside the gate, and their nets are routed again.

Bounds of the figures
---------------------

The ECO configuration's goals bound the frozen check's figures. ``cells_moved`` is 0, since every cell of 1.2 is locked. ``cells_added`` lies between 226, the cells of the plan (144 gates, 48 flops and 2 clock gates) and one tie cell for each of the 32 constant pins, and 360, which adds room for the clock leaves (at most one for each new flop), the fan-out buffers (one for each eight new pins on old nets), the three diodes and about 70 buffers of the routed repair. ``cells_removed`` is at most 110, the 95 cells that the plan leaves unread and room for the buffers that repair removes. ``nets_rerouted`` is at most 1,500, the nets whose pins changed (about 480) and up to twice as many again that the router moves aside.

Cells added and removed
-----------------------

Every new cell lies in the top region, between x = 2,467 and 3,605 um and y = 669 and 1,062 um, around the measurement buffer and the register file, but for the three diodes beside their gates in the north band. The removed cells lay between x = 2,658 and 3,582 um and y = 798 and 1,058 um.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Where, um
   * - cone gates
     - 144
     - x 2,467 to 3,573, y 673 to 1,058
   * - counter flops (``number_low``, ``number_high``)
     - 16
     - x 2,530 to 3,405, y 669 to 930
   * - slot flops (``record[258:243]`` of both slots)
     - 32
     - x 2,852 to 3,598, y 839 to 1,058
   * - clock gates
     - 2
     - x 2,566 to 2,993, y 703 to 907
   * - tie cells of the slot flops' ``RESET_B``
     - 32
     - beside their flops
   * - clock leaf buffers (11 on the slots' trees, 5 below the new gates)
     - 16
     - x 2,551 to 3,535, y 692 to 1,062
   * - fan-out buffers on nets of 1.2
     - 19
     - x 2,571 to 3,550, y 839 to 1,051
   * - diodes (``sg13g2_antennanp``)
     - 3
     - beside ``load_slew8808``, ``rebuffer7608`` and ``rebuffer3684``
   * - buffers of the routed repair, hold and slew
     - 62
     - among the new cones
   * - removed: gates of the old cones of ``meas_data[15:0]`` and the ID bits, and two buffers
     - 95
     - x 2,658 to 3,582, y 798 to 1,058

The 48 new flops joined the ``clk_core`` chain of ``scan_in[38]``, which grew from 562 to 610 flops, before ``u_registers.memory_write_data[39]``. 477 nets lost their wires and were routed again, 216 of which had wires before, and the router gave new wires to 1,347 nets in all.

Figures before and after
------------------------

The top of 1.2 is that of the release run of 1.2 at ``6ece036``, and the ECO'd top that of the release run of 1.3 (Release record). Both are signed off with the same limits, each in its own configuration.

.. list-table::
   :header-rows: 1

   * - Figure
     - Top of 1.2
     - ECO'd top
   * - setup slack, sign-off, every mode and corner
     - +0.647 ns
     - +0.538 ns
   * - hold slack, sign-off
     - +0.076 ns
     - +0.075 ns
   * - workload power, typical corner (goal 92.0 mW)
     - 70.583 mW
     - 70.634 mW
   * - static IR drop (limit 1.0%)
     - 0.127%
     - 0.127%
   * - synthesized cells
     - 20,488
     - 20,749
   * - standard-cell area
     - 542,475 um2
     - 547,610 um2
   * - wire length
     - 3,021,620 um
     - 3,073,600 um
   * - flat timing: setup, hold, port register skew (limit 0.291 ns)
     - +0.655 ns, +0.072 ns, 0.271 ns
     - +0.508 ns, +0.072 ns, 0.282 ns
   * - hold buffers, share of cell area (limit 10%)
     - 5.77%
     - 5.82%
   * - strict antenna deck, worst ratio
     - 195.9
     - 173.4
   * - shift clock-pin skew, least margins
     - 0.042 ns (slow), 0.047 ns (fast)
     - 0.041 ns (slow), 0.047 ns (fast)
   * - scan chains, longest
     - 563 flops
     - 610 flops
   * - frozen check
     -
     - ports, pins, pin order, outline and placement kept; 0 cells moved, 326 added, 95 removed (listed), 0 resized, 1,347 nets rerouted

Every figure that sign-off records lies within 2% of that of 1.2 (a slack within 2% of the period): setup moved by 1.5% of the period, wire length by 1.7% and cells by 1.3%. Flat setup fell by 0.147 ns, 2.02% of the period and so just past the 2% that the record check allows a slack, on the path from the estimator's ``state[2]`` to the write data of ``u_params``. Every cell of that path is one of 1.2, and why it is slower was not traced.
