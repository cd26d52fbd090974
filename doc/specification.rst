Specification
=============

Vendome-CORR is the multipath-mitigating correlator bank of a geodetic reference receiver. Four band partitions each correlate the samples of one RF band against the replicas of 20 channels. The top level averages each channel's taps, fits a direct path and one echo to them, closes the code and carrier loops of every channel, and sends measurements to the navigation processor. The block is built in IHP SG13G2 with a restricted cell list, full scan and clock gating, as one hardened partition placed four times under a top level. Revision 2 has one RTL and one layout a level, closed at 160 MHz and signed off at two speed grades.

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
     - ``vendome_corr``, ``vendome_corr_160``
   * - Partition
     - ``band_correlator``
     - ``u_band0`` to ``u_band3``
     - ``band_correlator``, ``band_correlator_160``

Band 0 is the westmost. Bands 0 and 1 are placed in orientation N and bands 2 and 3 in FN, so that every partition's link pins face the top region. ``TAPS`` is a parameter of ``band_correlator`` with its default in the RTL, and no instance overrides it.

Speed grades
------------

The two grades differ in the period of ``clk_core`` and in the figures that follow from it. Both are signed off on the same netlist and layout of each level, and the top of each grade is judged with the partition's sign-off run of the same grade.

.. list-table::
   :header-rows: 1

   * - Grade
     - ``clk_core`` period (ns)
     - Setup uncertainty (ns)
     - Longest ``set_max_delay`` (ns)
     - Sign-off configurations
   * - standard, 137.5 MHz
     - 7.272
     - 0.219
     - 7.272
     - ``band_correlator``, ``vendome_corr``
   * - fast, 160 MHz
     - 6.25
     - 0.188
     - 6.25
     - ``band_correlator_160``, ``vendome_corr_160``

One constraint file serves each level and mode at both grades. It takes the core period from the mode variable ``CORE_PERIOD``, which the sign-off configuration sets, and derives from it the setup uncertainty, the partition's link split and the bounds of one core period on the resets, the scan ports and the clock crossings. That bound is the longest maximum delay of the table. The layout is closed with ``CORE_PERIOD`` at 6.25 ns. A limit that the layout must meet whatever the grade, such as the reset distribution and the flat port register skew, is derived at 6.25 ns and held at 7.272 ns as well.

Release 1.3 was signed off at the standard grade alone (7.272 ns), with a shift reset bound of 2.5 ns to the partitions' pins, a flat port register skew limit of 0.291 ns (4% of 7.272 ns) and a top made by an ECO on the routed top of 1.2.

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
     - by grade
     - by grade
     - by grade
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

The setup uncertainty is 3% of each period, rounded up to the picosecond, and periods are rounded down. ``clk_core`` runs at 137.5 MHz or 160 MHz by grade (section Speed grades), and the other clocks are the same at both grades. The functional clocks are asynchronous to each other. Every crossing is bounded by a maximum delay of one core period with clock latency ignored, and its hold check is removed. On-chip variation is 5% early and late on cells and nets. Timing is signed off at the slow corner (1.08 V, 125 C) for setup and at the slow and fast corners for hold.

The modes are ``func`` (``scan_mode`` and ``scan_en`` low) and ``shift`` (both high, all three clock ports at 25 MHz). In ``shift`` every port is budgeted 10 ns in and out.

Resets
------

Each domain has an active-low reset, asserted asynchronously and released through a two-flop synchronizer. The top releases ``rst_core_n`` and ``rst_adc_n`` once, in its own synchronizers, and drives the partitions' reset pins from them. The partitions synchronize them again, so that all four bands leave a reset on the same clock edge and number their samples alike. While ``scan_mode`` is high the synchronizers are bypassed. A crossing recovers without help from the other side, and the register-port handshake is cleared by the other domain's reset only synchronously, through a synchronizer. The outcome of each reset alone is given in the Interface manual.

Reset assertion is asynchronous to every clock, so each reset port is bounded by one core period with clock latency ignored and no hold check. In the functional mode that bound ends at the synchronizers of both levels. In ``shift`` the bypass carries each reset from the top's port straight to every register of both levels, and the whole distribution must fit in the core period of the fast grade. It is split between the levels, and both bounds hold at both grades:

.. list-table::
   :header-rows: 1

   * - Path, in ``shift``
     - Bound
   * - top's reset ports to the partitions' reset pins
     - 1.9 ns
   * - partition's reset pins to its registers, recovery included
     - 4.0 ns
   * - top's reset ports to every register of either level
     - one core period (7.272 or 6.25 ns)

The two parts add to 5.9 ns, 0.35 ns inside the fast grade's period. The partition's part is timed in its own sign-off with a port driver, and at the top each partition reset pin is driven from a buffer beside it, so the two parts join as timed. In the functional mode the top's reset ports reach the partitions' pins only through the asserting clear of the top's synchronizer, which no check at the pins times, so the 1.9 ns bound stands in ``shift`` alone. There the release into a partition is timed as recovery from the top's synchronizer at the core clock. The flat timing check times the whole path from the top's ports through to the partitions' registers. Each level meets its bound with a reset tree, which the Partition and Top level manuals describe.

Throughput budget
-----------------

The throughput goals are counted in core cycles and are the same at both grades, so the standard grade is the one that binds. A block of 2,048 samples arrives in 2,048 / 40.96 MHz = 50 us, and an epoch lasts 1 ms.

.. list-table::
   :header-rows: 1

   * - Figure
     - 137.5 MHz
     - 160 MHz
   * - a block of 2,048 samples, core cycles
     - 6,875
     - 8,000
   * - a partition's 20 channels, goal in core cycles
     - 5,600
     - 5,600
   * - left for the block-ready crossing and the slack between blocks, core cycles
     - 1,275
     - 2,400
   * - fits of an epoch's 80 channels, goal in core cycles
     - 50,000
     - 50,000
   * - the same 50,000 cycles, of the 1 ms epoch
     - 363.6 us
     - 312.5 us

Each channel streams 256 words, one a cycle, so 5,600 / 20 = 280 cycles give a channel 24 cycles of turnaround: the datapath's fill, one cycle for a word that holds an epoch, and the pass start. The channel's state is loaded and stored in the background during the previous pass, so the turnaround does not include the 12 memory words of each.

At the top, the 80 channels are fitted within the goal after the first dump of an epoch. A fit has eight iterations. An iteration takes one tap every four cycles, so about 40 cycles at ``TAPS`` = 7, and a fit takes about 350 cycles with the loading of taps and parameters and the loop filters. The Estimator manual gives the exact count.

The figures ``block_cycles`` and ``fit_cycles`` are measured by the testbench's workload run at both grades.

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

Every memory stands behind a wrapper. ``A_DLY`` and ``B_DLY`` are tied high, the BIST inputs are tied off and the bit masks write whole words. The read clock-to-data time at the slow corner takes most of the core period at either grade (5.46 ns in the top's worst read, run D of the Fast grade record), so every read data bit is registered at the macro's pin, and those flops are placed along the pin edge. Input hold at a memory is up to 1.38 ns at the slow corner and 0.64 ns at the fast one. The memories' clock pins are therefore clocked ahead of the flops that drive and capture them, which covers most of that hold and gives the read the same time. The paths into the memories' inputs give it up from their setup. At 6.25 ns a read closes only with this lead (section Clock structure).

Every input of the five top memories (enable, write, address and write data) comes from a flop with no logic between the flop and the macro pin. This input stage follows the port arbitration, one register set a memory, so requests keep their order through it and each set can be placed at its memory. The enable and write flops are reset. The address and write data flops are not, because the registered enable alone decides whether the memory is accessed. Release 1.3 drove the memory inputs from the arbitration logic directly, and at 6.25 ns the early memory clock left those paths 0.45 ns short.

No memory word is read before it has been written after reset. The partition's first pass after an enable loads zero sums in place of the sum words. The top's first full dump of a channel writes the averages, the loop-filter word and, at its first fit, the parameters, rather than reading them.

Sizing
------

The estimates are 17,000 cells a partition and 13,000 at the top, 81,000 in all, counted at the first synthesis with scan flops. ``TAPS`` (odd, 7 to 11, planned 11) is set at that synthesis to come nearest 17,000 cells a partition. Throughput does not depend on it, because the taps of one word are computed in parallel. The sign-off cell ceilings are twice the estimates (34,000 and 26,000).

``TAPS`` is 7. The partition's synthesis gives 20,981 cells at 7 taps, 22,871 at 9 and 25,242 at 11 (each tap about 1,070 cells), so 7 comes nearest the estimate, although the partition stays 23% above it. The top level gives about 22,000 cells, 70% above its estimate, mostly in the estimator and the register and link control. The Synthesis runs record gives the counts and the commit they come from. Both levels stay within their sign-off ceilings, but the floorplan is sized from these counts rather than from the estimates.

Floorplan
---------

The die is a strip of about 5.5:1 between the RF front end (south) and the navigation processor (north). From west to east it holds partitions 0 and 1, the top region, and partitions 2 and 3. The samples enter each partition on the south edge in band order. The measurement stream, the register port and the clocks enter at the centre of the north edge.

Cell area is taken as about 19 um2 a cell, because a sixth of the cells are scan flops of about 64 um2. A partition then holds about 17,000 x 19 = 323,000 um2 of cells and 2 x 96,270 + 93,180 = 285,720 um2 of memories (702.83 x 136.97 um and 784.48 x 118.78 um). Starting utilization is the cell area of the floorplan netlist over the core area left after the macros and their 10 um halos (about 33,000 um2), and it is 48%. The core is therefore 323,000 / 0.48 + 285,720 + 33,000 = about 992,000 um2, or about 1,110 x 895 um. Sized from the cells of its netlist (342,094 um2 at ``TAPS`` = 7) with the same height over width, the partition became 1,132.32 x 922.32 um at 47.7%. That outline, and the top region's width of 1,382.08 um, were handed to integration in release 1.1 and are now fixed. The floorplan runs keep them and stop if the cells no longer fit at the starting utilization, so a smaller netlist leaves the outline as it is. The outline, pins and pin order of both levels are those of release 1.3, so the chip's floorplan takes either grade. The layout places every signal pin from the shapes in 1.3's handed-off LEFs, and the hand-off's LEF check compares every pin and obstruction with them. It keeps, too, a partition's starting utilization of at most 48% and plain channels of at most 20 um between partitions.

From the south, a partition in orientation N holds the ping memory in orientation FS with its pins up, a 60 um channel for the sample write and read logic, the pong memory in N with its pins down, the datapath (about 400 um), and the state memory in N against the north edge with its pins down. The memories are flush with the west edge, so the east quarter is free of them along both edges. The sample capture logic and sample pins take the south-east corner, and the link and clock pins the north-east corner, nearest the top region.

The top region holds 5 x 93,180 = 465,900 um2 of memories. They stand in one column in the middle of the region, every one in orientation FS with its pins up, and are never rotated, because their supply pins run on Metal4 and are crossed by Metal5 straps. Each memory's pin edge faces a channel of its own, 70 um from one memory to the next, and both ends of every channel open into at least 100 um of logic. The uppermost memory (``u_params``) faces the north part of the region, where the estimator, the register port and the measurement logic sit next to the north-centre ports.

A channel holds three rows of cells along the pin edge, for the 64 read flops (about 1,080 um of row) and the memory's tie cells (about 270 of 1.92 um), which fill about 68% of them. The rest of the channel, 70 - 2 x 10 - 3 x 3.78 = 38.66 um, is a placement blockage and carries wires only. Logic placed there sends its nets out through the two ends of the channel, and each end has about 225 horizontal tracks (166 on each of Metal3 and Metal5, at the global-route adjustments of 0.5 and 0.15) for the 64 read data, 64 write data, address and control nets of its memory.

The memory input stage adds 74 flops a memory (enable, write, 8 address and 64 data bits), and the channel's rows have room for about 44 of them. The enable, write and address flops and part of the data flops are placed in the channel, and the other data flops stand beyond its ends, up to about 400 um from their pins. At 6.25 ns a flop beside its pin arrives about 2.8 ns ahead of the memory's setup time, and the wire to the farthest data flops leaves about 2.5 ns of that.

The region is sized like a partition, with the wire strips counted as kept out, from its utilization of the area left after its memories, their halos and the wire strips, and widened to the next strap pitch. At 45% and with the top's 366,003 um2 of cells in the floorplan netlist of release 1.1, the floorplan run gave a region 1,382.08 um wide, at 44.4%. Near 50%, placement crowded the north part and the corners where the links enter, and global routing overflowed there. The memories' input stages of revision 2 no longer fit that width at 45% (1,403 um needed against 1,382 um, run C of the Fast grade record), so the top's floorplan is set to 47% utilization inside the outline of release 1.3. Its global route then leaves 177 edges over the router's reserve, all with free tracks and most of them in the memory channels that hold the input stages (run D), and detailed routing starts with up to 300 such edges. The estimator's ring of kept taps (224 flops) brings the cells to 47.7% of the region, so the check asks for 48%, still below the 50% of the plan at which the north part crowded. That layout's global route has no overflow and 46 edges in the router's reserve, all with free tracks.

A band north of the partitions carries the links of the two partitions on each side to the top region, about 300 wires on Metal3 and Metal5. It is 160 um high. At 100 um, the height that the wire count gives at the usual derating, every trial global route overflowed along the band, and at 160 um the last one has no overflow there. The taller band also brings the die near the strip of the specification. The outline is 4 x 1,132.32 + 2 x 19.68 + 2 x 10 + 1,382.08 = 5,970.72 um wide. The core is 922.32 + 160 um high, rounded up to 1,084.86 um of whole rows, and one row on each side makes a die height of 1,092.42 um, or 5.47:1. The channels between partitions 0 and 1 and between 2 and 3 are plain and at most 20 um wide, and the partitions are kept 10 um from the top region. No signal passes over a partition.

The end partitions sit about half a strip, 2.2 mm, from the top region, so their link wires are long. Every link port is registered on both sides, so the wire has a whole cycle less the two levels' shares. A partition's link budget gives the top 60% of the core period and the partition 40%, with minimum delays that keep hold inside each level. The split follows the grade:

.. list-table::
   :header-rows: 1

   * - Grade
     - Top's share, 60% (ns)
     - Partition's share, 40% (ns)
   * - standard, 7.272 ns
     - 4.363
     - 2.909
   * - fast, 6.25 ns
     - 3.750
     - 2.500

The partition's constraints budget its link ports with the top's share, and the top takes its share from the partition's timing views.

Power grid
----------

Signals use Metal1 to Metal5. The grid uses Metal1 rails, Metal5 horizontal straps (over every memory, crossing its Metal4 supply pins) and TopMetal1 vertical straps. A partition's supply pins are its TopMetal1 straps, at a pitch and offset that the top's grid continues, so that the top's straps lie over them. TopMetal2 is left to the chip. The static IR-drop limit of 3% a rail is shared as 2.0% in the partition and 1.0% at the top, since the drops of the two levels add.

Clock structure
---------------

Each clock enters at the north centre and runs east and west along the north band to the partitions' clock pins, each on a buffer chain of its own. The register tree of each level is built to a skew of 0.125 ns, 2% of the fast grade's period. Each chain to a partition clock pin starts with as many buffers as bring its pin to lead the top registers that meet that partition's link pins, taken at their mean arrival, by the insertion delay of the partition's port registers, less 0.08 ns that routing later adds to the top's tree. The partition writes that delay with its slow timing view.

The registers on the two sides of a partition's link pin may be at most 0.250 ns apart in clock arrival, at both grades and at the slow and fast corners. That is a tenth of the partition's 40% share of the link at 6.25 ns. The same rule gives 0.291 ns at 7.272 ns, but the one layout is held to the tighter figure. The skew of a pair is the offset between the partition's port registers and the top's, plus up to half of the spread of each level's tree, so each tree is built to half the limit and the trimmed chains keep the offsets small.

The memories' clock pins are taken off the register trees and driven from the clock port by chains of their own, so that each memory is clocked ahead of the flops that drive and capture it. At the top the register tree waits for the partitions' insertion delay, so each memory chain gets buffers at its start until it leads the flops by about 1 ns at the clock tree stage. At 6.25 ns the top's memory reads close only on this lead, and the paths from the memory input stage give it up from their setup. The Top level manual gives the figures.

Within a partition the two flags that the sample capture sends into ``clk_core`` (``block_toggle`` and ``running``) and both stages of their synchronizers are clocked from two short buffer chains from the partition's clock pins, one a clock and alike in length, not from the trees. A crossing register that placement left far from the others of its clock is moved back beside them before its chain is built. The two flags are the scan flop with the shortest clock-to-output. In scan shift the two clocks are one, and those crossings are then timed over a few buffers with no hold buffer between the flag and its synchronizer.

Clock gates are the one approved gate, ``sg13g2_slgcp_1``, behind a wrapper, with ``SCE`` driven by ``scan_en``. Gating covers the datapath while a partition waits for a block, the estimator while it is idle, and the sample packing register. Within a partition, every register group that loads seldom is clocked only in the cycles in which it loads. This includes the channel state and flags, the read and write data of the memories, the tap link's data and the datapath's settings that are taken once a pass. At the top it also covers every register group that holds its value in most cycles: the link words and dump headers of the receivers, the update beats, the merge output, the fit queue's flags, the measurement output register and record counter, the register file's settings, channel flags and access words, and the register port's access words on both clocks.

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

Release 1.3 numbers the measurement records (Interface manual, section Measurement stream). Its RTL change is kept as a patch that the build applies to a copy of the frozen RTL, and the top of 1.3 is made by an ECO on the routed top of 1.2 (ECO 1: record sequence numbers) rather than by a new layout. The partition, the sizes, the floorplan and the clock figures of release 1.3 are therefore those of 1.2, and its top's layout is that of 1.2 with the ECO's cells added. Release 1.2 differs only in that its records carry no sequence number and its ID gives the previous revision. Revision 2 carries the record numbering in its RTL, with the ID of release 1.3, and lays out both levels again inside the outline of release 1.3. The sizes of this document are still those of 1.2, and its latencies, grades, reset bounds, clock structure and floorplan settings are those of revision 2.

Targets
-------

Every target holds at both grades, at the slow corner (1.08 V, 125 C) with OCV, and hold also at the fast corner.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Measured by
   * - setup and hold slack, both modes
     - not negative
     - sign-off command, with the configurations of both grades
   * - reset distribution in ``shift``
     - 1.9 ns from the top's reset ports to the partitions' pins, 4.0 ns from a partition's pins to its registers with recovery
     - sign-off command, flat timing check
   * - setup and hold slack over both levels together, both modes
     - not negative, resets into the partitions timed
     - flat timing check
   * - port register skew across a partition pin
     - at most 0.250 ns
     - flat timing check
   * - starting utilization in a partition, in the fixed outline
     - at most 48%
     - floorplan check
   * - top region in the fixed outline
     - cells fit at 48% utilization
     - top floorplan run
   * - plain channels between partitions
     - at most 20 um
     - floorplan check
   * - static IR drop
     - 2.0% partition, 1.0% top
     - sign-off command
   * - cumulative antenna ratio, stricter deck
     - at most 180 at both levels
     - strict antenna check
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
