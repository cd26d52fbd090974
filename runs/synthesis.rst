Synthesis runs
==============

Each level is synthesized flat from the RTL at commit ``2183460`` (``rtl/`` and ``designs/`` unchanged since), with ``make synth-band synth-top`` at 4 threads. Synthesis reads only the restricted kit of ``make kit`` at the slow corner (1.08 V, 125 C) and the memories' slow views, with the functional constraints of each level. The top reads ``band_correlator`` as a black box known by its ports. Registers keep their RTL names. The netlists hold no scan yet, and the layout swaps each flop for its scan twin, which leaves the cell count as it is.

First netlists of both levels
-----------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition (``TAPS`` = 11)
     - Top
   * - Cells, all
     - 31,613
     - 23,023
   * - Memories and black boxes among them
     - 3
     - 5 memories, 4 partitions
   * - Buffers and tie cells among them
     - 1,162
     - 883
   * - Logic cells, without buffers, ties and macros
     - 30,448
     - 22,131
   * - Flip-flops
     - 4,773
     - 3,931
   * - Clock gates (all from the RTL's wrapper)
     - 2
     - 40
   * - Standard-cell area
     - 499,697 um2
     - 375,070 um2
   * - Memory area
     - 285,714 um2
     - 465,903 um2
   * - Slack by the layout estimate
     - +0.12 ns
     - +0.14 ns
   * - Worst slack with ideal wires, before repair
     - -0.447 ns
     - -0.834 ns
   * - Run time (CPU)
     - 16 s
     - 15 s

Against the estimates of 17,000 cells a partition and 13,000 at the top, the partition is 86% over and the top 77% over. Both stay within the sign-off ceilings (34,000 and 26,000 cells, logic cells counted). The standard-cell area is 55% over the partition's 323,000 um2 and 52% over the top's 247,000 um2.

No clock gate was inferred, because under the kept register policy synthesis takes no register enable for a gate.

Slowest paths
-------------

Synthesis times each level twice. Its layout estimate (wires from the LEF, a clock tree, port buffers) meets the core clock on both levels. The second timing takes ideal wires and no repair, and shows the paths that have the least room.

.. list-table::
   :header-rows: 1

   * - Level
     - Path
     - Estimate
     - Ideal wires
   * - Partition
     - ``u_datapath.u_carrier.rate[2]`` to ``u_carrier.phase[31]``
     - +0.125 ns
     -
   * - Partition
     - ``u_datapath.u_code.fraction[5]`` to ``u_code.wrap_fraction[26]``
     - +0.137 ns
     -
   * - Partition
     - ``u_datapath.tree_clear`` to ``g_tap[10].u_tap.sum_q[19]``
     - +0.137 ns (``g_tap[8]``)
     - -0.447 ns
   * - Top
     - ``u_estimator.u_loop_filter.step[0]`` to ``code_correction[26]``
     - +0.144 ns
     -
   * - Top
     - ``u_merge.band[0]`` to ``u_merge.u_alignment.negate``
     - +0.151 ns
     -
   * - Top
     - ``u_estimator.g_path[1].u_multiplier.y_held[1]`` to ``product[15]``
     -
     - -0.834 ns

The partition's tap path starts at ``tree_clear``, which fans out through three levels of inverters before the tap's adder chain and its 20-bit sum. The top's multiplier path is the one that placement also finds worst (``runs/placement.rst``).

Size against TAPS
-----------------

The parameter was overridden for these runs only; the RTL default stays 11.

.. list-table::
   :header-rows: 1

   * - ``TAPS``
     - Cells
     - Flip-flops
     - Slack by the estimate
   * - 7
     - 25,418
     - 3,855
     - +0.18 ns
   * - 9
     - 28,472
     - 4,314
     - +0.03 ns
   * - 11
     - 31,613
     - 4,773
     - +0.12 ns

Each tap costs about 1,550 cells and 230 flip-flops, and about 14,600 cells do not depend on ``TAPS``. ``TAPS`` = 7 comes nearest 17,000 and still leaves the partition 50% over it, so the estimate cannot be met by ``TAPS`` alone.

Checks on the netlists
----------------------

``make equiv-band`` proved the partition netlist equal to its RTL in 17 s, with ``scan_en`` held at 0, the scan outputs left out, and x of the RTL taken as free. A copy of the netlist with one ``and2`` changed into an ``or2`` was not proved (689 points differ), and the recipe failed on it.

``make check-removed`` found no removed cell in the 42 netlists, DEF files and databases under ``build/``.

The early sign-off of the top's netlist passed its constraint checks (SIGNOFF PARTIAL). That of the partition's netlist failed two ways:
- The scan-port exceptions of the functional mode match no path, since the chains are not stitched yet. On the placed and stitched partition they match.
- The partition's configuration gives no port budgets, so every port delay of the constraints is reported as unbudgeted. With ``[[timing.port]]`` entries for the link budgets (4.363 ns in and out), the sample port (14.648 ns) and the shift budget, and the restricted kit's LEF under ``[platform]``, the placed partition passed.

Not checked here: the top's equivalence, and timing with the partitions' own views inside the top.

Tap count
---------

After the area reductions of the partition's control and the top's receivers, the partition was synthesized at each accepted tap count with ``make taps-sweep`` (commit ``ba74e71``, 4 threads). The top was synthesized with ``make synth-top`` at commit ``2fefa1a``, with ``TAPS`` = 7.

.. list-table::
   :header-rows: 1

   * - Level and ``TAPS``
     - Cells
     - Registers
     - Cell and memory area
     - Slack by the layout estimate
   * - Partition, 7
     - 20,981
     - 3,449
     - 628,420 um2
     - +0.04 ns
   * - Partition, 9
     - 22,871
     - 3,828
     - 664,547 um2
     - +0.007 ns
   * - Partition, 11
     - 25,242
     - 4,207
     - 702,496 um2
     - +0.08 ns
   * - Top, 7
     - 22,255
     - 4,015
     - 836,658 um2
     - +0.12 ns

A tap costs about 1,070 cells and 190 registers, so 7 taps come nearest the partition's estimate of 17,000 cells and were chosen. The partition remains 23% over its estimate and the top 71% over its 13,000. Neither level was cut further in function to reach them.
