Specification
=============

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate the samples of one RF band against the replicas of 20 channels. The top level averages each channel's taps, fits a direct path and one echo to them, closes the code and carrier loops of every channel, and sends measurements to the navigation processor. The block is built in IHP SG13G2 at 137.5 MHz with a restricted cell list, full scan and clock gating, as one hardened partition placed four times under a top level.

What is seen at the ports is specified in the Interface manual, and the partitions' arithmetic in the Correlator arithmetic manual. This document gives the structure, the budgets that the implementation is held to, and the floorplan.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Instances
     - Sign-off name
   * - Top
     - ``vendome_corr``
     - one
     - ``vendome_corr``
   * - Partition
     - ``band_correlator``
     - ``u_band0`` to ``u_band3``
     - ``band_correlator``

Band 0 is the westmost. Bands 0 and 1 are placed in orientation N and bands 2 and 3 in FN, so that every partition's link pins face the top region. ``TAPS`` is a parameter of ``band_correlator`` with its default in the RTL, and no instance overrides it.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - SDC period (ns)
     - Setup uncert.
     - Hold uncertainty
     - Domain
   * - clk_core
     - 137.5 MHz
     - 7.272
     - 0.219 ns
     - 0.05 ns
     - datapaths, links, estimator, measurements
   * - clk_adc
     - 40.96 MHz
     - 24.414
     - 0.733 ns
     - 0.05 ns
     - sample capture, sample-memory write ports
   * - clk_reg
     - 50 MHz
     - 20.0
     - 0.600 ns
     - 0.05 ns
     - register port (top only)
   * - shift
     - 25 MHz
     - 40.0
     - 1.200 ns
     - 0.05 ns
     - every scan chain, in mode ``shift``

The setup uncertainty is 3% of each period, rounded up to the picosecond, and periods are rounded down. The functional clocks are asynchronous to each other. Every crossing is bounded by a maximum delay of one core period with clock latency ignored, and its hold check is removed. On-chip variation is 5% early and late on cells and nets. Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold.

The modes are ``func`` (``scan_mode`` and ``scan_en`` low) and ``shift`` (both high, all three clock ports at 25 MHz). In ``shift`` every port is budgeted 10 ns in and out.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-flop synchronizer. The top releases ``rst_core_n`` and ``rst_adc_n`` once, in its own synchronizers, and drives the partitions' reset pins from them. The partitions synchronize them again, so that all four bands leave a reset on the same clock edge and number their samples alike. While ``scan_mode`` is high the synchronizers are bypassed. A crossing recovers without help from the other side, and the register-port handshake is cleared by the other domain's reset only synchronously, through a synchronizer. The outcome of each reset alone is given in the Interface manual.

Throughput budget
-----------------

A block of 2,048 samples arrives in 2,048 / 40.96 MHz = 50 us, which is 6,875 core cycles. A partition must finish its 20 channels in at most 5,600 of them, which leaves 1,275 cycles for the block-ready crossing and the slack between blocks. Each channel streams 256 words, one a cycle, so 5,600 / 20 = 280 cycles give a channel 24 cycles of turnaround: the datapath's fill, one cycle for a word that holds an epoch, and the pass start. The channel's state is loaded and stored in the background during the previous pass, so the turnaround does not include the 12 memory words of each.

At the top, 80 channels are fitted in at most 50,000 cycles after the first dump of an epoch. A fit has eight iterations. An iteration takes one tap every four cycles, so about 40 cycles at ``TAPS`` = 7, and a fit takes about 350 cycles with the loading of taps and parameters and the loop filters. The Estimator manual gives the exact count.

The figures ``block_cycles`` and ``fit_cycles`` are measured by the testbench's workload run.

Partition
---------

A partition writes its samples, eight to a 32-bit word, into two two-port 256 x 32 memories used as ping-pong blocks. When a block is complete, a toggle crosses to the core domain, and its level names the memory that holds the block. A second level, ``adc_running``, crosses too, and tells the core that the sample stream has stopped. The core then streams the block once for each enabled channel through ``channel_datapath``: carrier NCO and wipe-off, code NCO and generators with a replica window of 8 + 10d samples, and ``TAPS`` taps of I and Q adder trees with 20-bit accumulators. A single-port 256 x 64 memory holds the state of the 20 channels, 12 words each. Finished epochs go to a dump buffer of two dumps and leave on the tap link. Updates arrive on the update link into a four-entry buffer. The Partition manual gives the details.

Top level
---------

Four link receivers merge each dump into the band's tap-history memory, after aligning its sign to the averaged prompt. A finished merge queues the channel for the estimator. The estimator fits a direct path and one echo by steepest descent, eight iterations a fit, and its loop filters return carrier and code rate corrections to the partition. A measurement record is numbered in a two-record buffer and goes to the output stream. The register port crosses from ``clk_reg`` to the core by a four-phase handshake. The Top level and Estimator manuals give the details.

The estimator's parameter update (a power-of-two step, a 24-bit add and saturation) takes one cycle. The residual that uses an updated parameter is formed within 8 cycles of it: triangle and phase table, a first multiply over two cycles, a second multiply over two cycles, and the path sum and residual.

Latencies
~~~~~~~~~

Revision 2 adds one core cycle to every access of a top memory and one to every register access, so that no logic stands between a flop and a memory input pin and the register file's address decode has a cycle of its own. The parameter update still takes one cycle, and the residual that uses it is still formed within 8 cycles. The table counts core cycles from the cycle in which a request is granted at a memory's port, or in which the register port starts an access.

.. list-table::
   :header-rows: 1

   * - Path
     - Core cycles
     - Release 1.3
   * - top memory write, grant to the memory's clock edge that writes the word
     - 2
     - 1
   * - top memory read, grant to the cycle in which the read data can be used
     - 3
     - 2
   * - register access to ID, STATUS, DROPPED, BLOCKCYC, a setting or CONTROL read, ``access_start`` to ``access_done``
     - 2
     - 1
   * - register access in the core, synchronized request to acknowledge level, same registers
     - 4
     - 3
   * - configuration flag or PARAM word, read grant to its use in the register file
     - 3
     - 2
   * - fit, ``fit_start`` to ``correction_valid`` with every request granted
     - ``32 TAPS + 126``
     - ``32 TAPS + 125``

Each of these adds the one cycle of the memory input stage or of the address decode, and a fit adds one cycle because its loads end with the state word. A register access that reads or writes the parameter memory gains both cycles. The fit's taps arrive with no spare cycle before their use, so an estimator read that waits behind a receiver or the merge engine stops the fit for as many cycles as it waits.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instances
     - Macro
     - Count
     - Clocks
     - Contents
   * - ``u_band*/u_sample_ping``, ``u_sample_pong``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - 8
     - port A ``clk_adc`` write, B ``clk_core``
     - sample blocks
   * - ``u_band*/u_state``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - ``clk_core``
     - channel state and sums
   * - ``u_history0`` to ``u_history3``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 4
     - ``clk_core``
     - tap averages, loop state
   * - ``u_params``
     - RM_IHPSG13_1P_256x64_c2_bm_bist
     - 1
     - ``clk_core``
     - fitted parameters

Every memory stands behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs are tied off and the bit masks write whole words. The read clock-to-data time is 5.4 ns at the slow corner against a 7.272 ns period, so every read data bit is registered at the macro's pin, and those flops are placed along the pin edge. Input hold at a memory is up to 1.38 ns at the slow corner and 0.64 ns at the fast one. The memories' clock pins are therefore taken from the tree about 1 ns ahead of the flops that drive and capture them, which covers most of that hold and costs the read path, whose input setup has about 4 ns to spare, the same time.

Every input of the five top memories (enable, write, address and write data) comes from a flop with no logic between the flop and the macro pin. This input stage follows the port arbitration, one register set a memory, so requests keep their order through it and each set can be placed at its memory. The enable and write flops are reset. The address and write data flops are not, because the registered enable alone decides whether the memory is accessed. Release 1.3 drove the memory inputs from the arbitration logic directly, and at 6.25 ns the early memory clock left those paths 0.45 ns short.

No memory word is read before it has been written after reset. The partition's first pass after an enable loads zero sums in place of the sum words. The top's first full dump of a channel writes the averages, the loop-filter word and, at its first fit, the parameters, rather than reading them.

Sizing
------

The estimates are 17,000 cells a partition and 13,000 at the top, 81,000 in all, counted at the first synthesis with scan flops. ``TAPS`` (odd, 7 to 11, planned 11) is set at that synthesis to come nearest 17,000 cells a partition. Throughput does not depend on it, because the taps of one word are computed in parallel. The sign-off cell ceilings are twice the estimates (34,000 and 26,000).

``TAPS`` is 7. The partition's synthesis gives 20,981 cells at 7 taps, 22,871 at 9 and 25,242 at 11 (each tap about 1,070 cells), so 7 comes nearest the estimate, although the partition stays 23% above it. The top level gives about 22,000 cells, 70% above its estimate, mostly in the estimator and the register and link control. The Synthesis runs record gives the counts and the commit they come from. Both levels stay within their sign-off ceilings, but the floorplan is sized from these counts rather than from the estimates.

Floorplan
---------

The die is a strip of about 5.5:1 between the RF front end (south) and the navigation processor (north). From west to east it holds partitions 0 and 1, the top region, and partitions 2 and 3. The samples enter each partition on the south edge in band order. The measurement stream, the register port and the clocks enter at the centre of the north edge.

Cell area is taken as about 19 um2 a cell, because a sixth of the cells are scan flops of about 64 um2. A partition then holds about 17,000 x 19 = 323,000 um2 of cells and 2 x 96,270 + 93,180 = 285,720 um2 of memories (702.83 x 136.97 um and 784.48 x 118.78 um). Starting utilization is the cell area of the floorplan netlist over the core area left after the macros and their 10 um halos (about 33,000 um2), and it is 48%. The core is therefore 323,000 / 0.48 + 285,720 + 33,000 = about 992,000 um2, or about 1,110 x 895 um. Sized from the cells of its netlist (342,094 um2 at ``TAPS`` = 7) with the same height over width, the partition became 1,132.32 x 922.32 um at 47.7%. That outline, and the top region's width of 1,382.08 um, were handed to integration in release 1.1 and are now fixed. The floorplan runs keep them and stop if the cells no longer fit at the starting utilization, so a smaller netlist leaves the outline as it is.

From the south, a partition in orientation N holds the ping memory in orientation FS with its pins up, a 60 um channel for the sample write and read logic, the pong memory in N with its pins down, the datapath (about 400 um), and the state memory in N against the north edge with its pins down. The memories are flush with the west edge, so the east quarter is free of them along both edges. The sample capture logic and sample pins take the south-east corner, and the link and clock pins the north-east corner, nearest the top region.

The top region holds 5 x 93,180 = 465,900 um2 of memories. They stand in one column in the middle of the region, every one in orientation FS with its pins up, and are never rotated, because their supply pins run on Metal4 and are crossed by Metal5 straps. Each memory's pin edge faces a channel of its own, 70 um from one memory to the next, and both ends of every channel open into at least 100 um of logic. The uppermost memory (``u_params``) faces the north part of the region, where the estimator, the register port and the measurement logic sit next to the north-centre ports.

A channel holds three rows of cells along the pin edge, for the 64 read flops (about 1,080 um of row) and the memory's tie cells (about 270 of 1.92 um), which fill about 68% of them. The rest of the channel, 70 - 2 x 10 - 3 x 3.78 = 38.66 um, is a placement blockage and carries wires only. Logic placed there sends its nets out through the two ends of the channel, and each end has about 225 horizontal tracks (166 on each of Metal3 and Metal5, at the global-route adjustments of 0.5 and 0.15) for the 64 read data, 64 write data, address and control nets of its memory.

The memory input stage adds 74 flops a memory (enable, write, 8 address and 64 data bits), and the channel's rows have room for about 44 of them. The enable, write and address flops and part of the data flops are placed in the channel, and the other data flops stand beyond its ends, up to about 400 um from their pins. At 6.25 ns a flop beside its pin arrives about 2.8 ns ahead of the memory's setup time, and the wire to the farthest data flops leaves about 2.5 ns of that.

The region is sized like a partition, with the wire strips counted as kept out, at 45% utilization of the area left after its memories, their halos and the wire strips, and widened to the next strap pitch. With the top's 366,003 um2 of cells in the floorplan netlist, the floorplan run gives a region 1,382.08 um wide, at 44.4%. Near 50%, placement crowded the north part and the corners where the links enter, and global routing overflowed there.

A band north of the partitions carries the links of the two partitions on each side to the top region, about 300 wires on Metal3 and Metal5. It is 160 um high. At 100 um, the height that the wire count gives at the usual derating, every trial global route overflowed along the band, and at 160 um the last one has no overflow there. The taller band also brings the die near the strip of the specification. The outline is 4 x 1,132.32 + 2 x 19.68 + 2 x 10 + 1,382.08 = 5,970.72 um wide. The core is 922.32 + 160 um high, rounded up to 1,084.86 um of whole rows, and one row on each side makes a die height of 1,092.42 um, or 5.47:1. The channels between partitions 0 and 1 and between 2 and 3 are plain and at most 20 um wide, and the partitions are kept 10 um from the top region. No signal passes over a partition.

The end partitions sit about half a strip, 2.2 mm, from the top region, so their link wires are long. Every link port is registered on both sides, so the wire has a whole cycle less the two levels' shares. A partition's link budget gives the top 60% of the core period and the partition 40%, with minimum delays that keep hold inside each level.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps (over every memory, crossing its Metal4 supply pins) and TopMetal1 vertical straps. A partition's supply pins are its TopMetal1 straps, at a pitch and offset that the top's grid continues, so that the top's straps lie over them. TopMetal2 is left to the chip. The static IR-drop limit of 3% a rail is shared as 2.0% in the partition and 1.0% at the top, since the drops of the two levels add.

Clock structure
---------------

Each clock enters at the north centre and runs east and west along the north band to the partitions' clock pins, each on a buffer chain of its own. Each chain starts with as many buffers as bring its pin to lead the top's flops by the insertion delay of the partition's port registers, less 0.08 ns that routing later adds to the top's tree. The partition writes that delay with its slow timing view. Within a partition the two flags that the sample capture sends into ``clk_core`` (``block_toggle`` and ``running``) and both stages of their synchronizers are clocked from two short buffer chains from the partition's clock pins, one a clock and alike in length, not from the trees. In scan shift the two clocks are one, and those crossings are then timed over a few buffers with no hold buffer between the flag and its synchronizer. Clock gates are the one approved gate, ``sg13g2_slgcp_1``, behind a wrapper, with ``SCE`` driven by ``scan_en``. Gating covers the datapath while a partition waits for a block, the estimator while it is idle, and the sample packing register. Within a partition, every register group that loads seldom is clocked only in the cycles in which it loads. This includes the channel state and flags, the read and write data of the memories, the tap link's data and the datapath's settings that are taken once a pass. At the top it also covers every register group that holds its value in most cycles: the link words and dump headers of the receivers, the update beats, the merge output, the fit queue's flags, the measurement output register and record counter, the register file's settings, channel flags and access words, and the register port's access words on both clocks.

Scan
----

Every flop is a scan flop. Each chain stays in one clock domain and one level, holds at most 650 flops, and ends on no synchronizer's first stage. A partition has eight chains (chain 0 in ``clk_adc``, chains 1 to 7 in ``clk_core``), brought to the top's ``scan_in`` and ``scan_out`` bits 8b to 8b + 7 for band b. The top's own chains are bits 32 to 40: bit 32 in ``clk_adc``, bit 33 in ``clk_reg`` and bits 34 to 40 in ``clk_core``, seven chains so that none of the top's clk_core chains exceeds 650 flops. ``scan_en`` has its own buffer tree.

Restricted cells
----------------

The fab approves only cells proven on the previous receiver. The barred cells are listed in ``scripts/removed_cells.txt``, and ``scripts/restrict_kit.py`` writes build-time copies of the kit's standard-cell views without them. Every category of the requirement is removed whole. Of the kit's 84 cells, 72 remain (kit report of ``make kit``), and the only clock gate left is ``sg13g2_slgcp_1``.

.. list-table::
   :header-rows: 1

   * - Category
     - Removed cells
   * - delay cells
     - ``sg13g2_dlygate4sd1_1``, ``sg13g2_dlygate4sd2_1``, ``sg13g2_dlygate4sd3_1``
   * - drive-1 buffers and inverters
     - ``sg13g2_buf_1``, ``sg13g2_inv_1``
   * - four-input NAND and NOR
     - ``sg13g2_nand4_1``, ``sg13g2_nor4_1``, ``sg13g2_nor4_2``
   * - AOI and OAI above four inputs
     - ``sg13g2_a221oi_1``
   * - drive-16 buffers and inverters
     - ``sg13g2_buf_16``, ``sg13g2_inv_16``
   * - every clock gate but ``sg13g2_slgcp_1``
     - ``sg13g2_lgcp_1``

The script edits the views below, all under ``ihp-sg13g2/libs.ref/sg13g2_stdcell`` in the kit. It removes each cell's whole definition with the comment block that names it, and it stops with an error if a listed cell is missing from a view or any other cell comes out changed.

.. list-table::
   :header-rows: 1

   * - View
     - Kit file
     - Edit
   * - Liberty, every corner
     - ``lib/sg13g2_stdcell_{fast_1p32V_m40C,fast_1p65V_m40C,slow_1p08V_125C,slow_1p35V_125C,typ_1p20V_25C,typ_1p50V_25C}.lib``
     - ``cell`` groups removed
   * - LEF
     - ``lef/sg13g2_stdcell.lef``
     - ``MACRO`` blocks removed
   * - Verilog
     - ``verilog/sg13g2_stdcell.v``
     - modules removed
   * - CDL
     - ``cdl/sg13g2_stdcell.cdl``
     - subcircuits removed
   * - SPICE
     - ``spice/sg13g2_stdcell.spice``
     - subcircuits removed
   * - technology LEF, Verilog primitives
     - ``lef/sg13g2_tech.lef``, ``verilog/sg13g2_udp.v``
     - copied unchanged

``make kit`` runs the script whenever the script, the list or one of these kit files has changed. On an installed kit it can be run by hand from the project's root:

.. code-block:: sh

   PDK_ROOT=/opt/pdk python3 scripts/restrict_kit.py --out build/kit

``--pdk-root`` may be given in place of ``PDK_ROOT``, and ``--cells`` names another list. The output folder receives the restricted views, a copy of the list and ``kit_report.txt``, which gives the cells read, removed and kept for each view. The script and its list are also delivered with the hand-off views, in ``build/handoff/kit``.

Every stage reads only these copies, repairs included, and the removed-cell check (``make check-removed``) finds no removed cell in any saved netlist, DEF or database of the flow. Without delay cells, hold on partition ports and on the two-clock memory paths is fixed with buffers alone, and hold buffers may take at most 10% of the cell area.

RTL freeze
----------

RTL freeze is declared at commit ``8b30662``, the last change to ``rtl/``, which gave the top seven ``clk_core`` scan chains. After it, an RTL change needs a reason from a report, a review or a failing test, named in its commit.

.. list-table::
   :header-rows: 1

   * - Item
     - Value at the freeze
   * - ``TAPS``
     - 7
   * - partition outline
     - 1,132.32 x 922.32 um (1,044,361 um2), the same for all four copies
   * - partition places (lower left, orientation)
     - ``u_band0`` 0, 3.78 N; ``u_band1`` 1,152.00, 3.78 N; ``u_band2`` 3,686.40, 3.78 FN; ``u_band3`` 4,838.40, 3.78 FN
   * - top region
     - 1,382.08 um wide between partitions 1 and 2, with 10 um on each side
   * - core
     - 5,970.72 x 1,084.86 um from (0, 3.78)
   * - die outline and area
     - 5,970.72 x 1,092.42 um, 6,522,534 um2 (6.52 mm2)

The figures are those of the floorplan and final DEF of both levels (``make backend-band backend-top``), built at that commit and again at ``2a6e05e``, whose flow changes did not move the outline.

Release 1.3 numbers the measurement records (Interface manual, section Measurement stream). Its RTL change is kept as a patch that the build applies to a copy of the frozen RTL, and the top of 1.3 is made by an ECO on the routed top of 1.2 (ECO 1: record sequence numbers) rather than by a new layout. The partition, the sizes, the floorplan and the clock figures of this document are therefore those of 1.2, and the top's layout is that of 1.2 with the ECO's cells added. Release 1.2 differs only in that its records carry no sequence number and its ID gives the previous revision.

Targets
-------

Every target holds at the slow corner (1.08 V, 125 C) with OCV, and hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold slack, both modes
     - not negative
     - sign-off command
   * - starting utilization in a partition, in the fixed outline
     - at most 48%
     - floorplan check
   * - plain channels between partitions
     - at most 20 um
     - floorplan check
   * - static IR drop
     - 2.0% partition, 1.0% top
     - sign-off command
   * - removed cells
     - none at any checkpoint
     - removed-cell check
   * - hold buffers
     - at most 10% of cell area
     - hold-buffer check
   * - ``block_cycles``
     - at most 5,600
     - testbench workload run
   * - ``fit_cycles``
     - at most 50,000
     - testbench workload run
   * - cells
     - 34,000 partition, 26,000 top
     - sign-off command
