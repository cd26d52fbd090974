Closure runs
============

These runs took both levels from the signed-off state of commit ``2a6e05e`` to one ``make signoff`` run from a clean checkout. Each section gives what a report showed, the cause found and the change that followed. Timing is read at the slow corner (1.08 V, 125 C) for setup and the fast corner (1.32 V, -40 C) for hold, on the extraction scaled as sign-off scales it, unless a line says otherwise.

Reads past an array's end
-------------------------

Synthesis warned of 14 reads that could pass the end of a 20- or 80-entry array, where simulation gives x and the netlist any value::

    rtl/channel_state.sv:162, 165, 167, 408, 600, 601
    rtl/tap_sender.sv:243
    rtl/fit_queue.sv:72, 108
    rtl/register_file.sv:111, 135, 266
    rtl/tap_receiver.sv:117, 170

Every read of a flag array by a 5-bit channel number, a 7-bit channel number, a 4-bit map index or a 4-bit beat now goes through a view of 32, 128 or 16 entries that is zero past the last channel or beat (commit ``000d070``). Both synthesis logs are free of the warning. Both benches passed with the same throughput figures, and both equivalence proofs exit 0, now also with an x of the RTL left free rather than taken as any value (commit ``1cedfe2``), which failed to give an answer before.

The rtl check's 84 registers
----------------------------

Without its ``[[retimed]]`` entry the top's rtl check fails as before::

    FAIL  rtl          5 of 6 items passed, 79 s
            fail registers: 84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], ...

The netlist is right. The check's own reading of the RTL, written out with its read script, holds ``u_estimator.in_range [0] <= \u_estimator.g_path[1].u_triangle.in_range``: the reader turns the 1-bit unpacked array ``logic in_range [2]`` into a vector whose bit 0 is element 1. Synthesis names element 0 ``in_range[0]``, as the language does. Where the check's random runs do not tell the two apart (the estimator idles unless a fit is started), it pairs the crossed names, and the registers fed by them differ in turn. On the estimator synthesized alone, making ``in_range`` and ``negative`` packed vectors turned the check from FAIL to PASS, and ``last_in_range`` and ``last_negative``, which only copy them, do not matter there.

The smallest case found is a 234-line slice of the estimator (``tests/cases/rtl_check``, ``make rtl-check-case``). It fails the check on 44 of its 293 registers, among them ``last_in_range[0]`` and ``last_negative[1]``, and passes once those two declarations are packed. Modules of 40 to 60 lines with the same arrays all passed, so the fault also needs registers that the check's random runs leave alike. The item stands in ``signoff/pending`` under a ``tool:`` reason, and the top's equivalence proof stands in for it.

Timing views on sign-off's parasitics
-------------------------------------

The partition's views were written from the nominal extraction. Each is now written in its own session from the extraction scaled for its corner, 1.12 times the capacitance at the slow corner and 0.88 at the fast one (commit ``500b0f3``). On the same routed partition, the arcs that moved most were the clock-to-output arcs of the far link and scan outputs:

.. list-table::
   :header-rows: 1

   * - Arc
     - Corner
     - Nominal
     - Scaled
   * - ``clk_core`` to ``scan_out[1]``, rise
     - slow
     - 4.308 ns
     - 4.429 ns
   * - ``clk_core`` to ``tap_data[14]``, rise
     - slow
     - 2.993 ns
     - 3.104 ns
   * - ``clk_core`` to ``tap_data[45]``, rise
     - slow
     - 2.815 ns
     - 2.925 ns
   * - ``clk_core`` to ``scan_out[1]``, rise
     - fast
     - 1.374 ns
     - 1.324 ns
   * - ``clk_core`` to ``tap_data[14]``, rise
     - fast
     - 1.318 ns
     - 1.272 ns

Over the 382 arcs the slow view moved by +0.036 ns on average and the fast one by -0.015 ns. The top's sign-off slack on one routed top, before the partition's input diodes, read the same with either set of views (setup +0.418 ns, hold +0.110 ns), because its worst paths lie inside the top.

Flat skew after the new partition
---------------------------------

With the rebuilt partition, whose port registers sit 0.12 ns nearer its clock pin than before (1.43 ns against 1.55 ns at the slow corner), the flat timing check failed on skew::

    flat timing func slow: setup 0.425 ns, hold 0.157 ns, skew 0.328 ns against 0.291, 0 nets without parasitics: FAIL (skew)
    largest skew 0.347 ns, from u_band1/u_sender.tap_data[57]$_DFFE_PP0P_/CLK to g_band[1].u_receiver.link_data[57]$_DFF_P_/CLK

The top's port registers trailed the partitions' by 0.12 to 0.29 ns. The clock chain of each partition pin now gets buffers at its start until the pin leads the top's flops by the insertion delay of the partition's port registers, which the partition writes with its slow view, less 0.08 ns that routing adds to the top's tree (commit ``b84e3e6``). Each chain took 2 or 3 buffers.

.. list-table::
   :header-rows: 1

   * - Partition, ``clk_core``
     - Offset before
     - Offset after
   * - ``u_band0``
     - 0.266 ns
     - 0.123 ns
   * - ``u_band1``
     - 0.289 ns
     - 0.027 ns
   * - ``u_band2``
     - 0.205 ns
     - 0.090 ns
   * - ``u_band3``
     - 0.120 ns
     - 0.133 ns

The offset is the mean arrival at the top's port registers less that at the partition's, at the slow corner. The flat check also reads both levels' parasitics scaled as sign-off scales them.

Reset release into the partitions
---------------------------------

The flat timing check now times the release of ``rst_core_n`` and ``rst_adc_n`` from the top's synchronizers into both synchronizers of every partition, in the functional mode at both corners, and fails on a path that is untimed or negative (commit ``53e158d``). All eight are timed. The least recovery slack is +3.872 ns (``u_band0``, ``rst_core_n``, slow) and the least removal slack +0.421 ns (``u_band1``, ``rst_adc_n``, fast). A copy of the top's constraints with a false path through ``u_band0/rst_adc_n`` fails as it should::

    u_band0  rst_adc_n unconstrained unconstrained
    flat timing func slow: ... FAIL (resets)

Global-route reserve at the top
-------------------------------

At commit ``2a6e05e`` the top's global route left 253 edges over the layer adjustments, by up to 7 tracks. Most lay above the north-west corner of the memory column (x 2,500 to 2,650 um, y 850 to 1,092 um), where the links of partitions 0 and 1 come down from the band above the partitions into the receivers and the register file, and a few at the east side of the column (x 3,350 um, y 450 to 700 um). With the netlist of commit ``000d070`` the same floorplan gave 28 edges, and the final top gives 11 (12 tracks), one or two tracks over each, along both sides of the column and at the mouths of its channels. The partition gives 3. No floorplan change was needed, so the stage's stop limit is set to 50 edges from these results (commit ``2ab5c57``), in place of the 300 that one 659-edge route had been taken to allow.

Antennas into the sample pins
-----------------------------

A whole top run on the new layouts failed the antenna check on the net that it had failed on before::

    FAIL  antenna      0 of 1 items passed, 66 s
            fail nets: 1 nets break an antenna rule: net12191 on Metal3 at u_band3/adc_sample[2] (ratio 266.50, at most 200.00)

The net runs from a hold buffer in the band above the partitions down the channel on Metal4 and then 283 um on Metal3 in the die's margin under ``u_band3`` to the pin. The diode that the antenna stage puts beside the driver joins that Metal3 wire only through Metal4, so it does not count for it. Blocking Metal3 in the margin forced those runs onto Metal5, but the margin then had 6 tracks for 8 nets under each partition and global routing failed. The partition now puts a diode beside each of its 62 signal inputs before its global route (commit ``064ce62``), and the top's antenna check passes.

Held block
----------

The new partition bench run ``held_block`` failed: the first pass of a block held behind the block in hand started while its channel's state was still loading and ran on the end state of the channel stored just before. The store had marked the state register valid (the one-channel shortcut), and the load of the next channel took the register over without clearing the mark. A load now clears it (commit ``222bbe7``), and the partition bench passes all its runs.

make signoff
------------

``make signoff RECORD=1`` was run once at commit ``064ce62`` in a clean clone with an empty ``build/``, at 8 threads. It took 46 minutes: 2.5 for the kit and both levels to GDS and views, 11 for the partition's sign-off, 31 for the top's and 1 for the project's own checks. Its summary::

    build                        done in 2 min
    sign-off band_correlator     SIGNOFF PASS (exit 0)
    sign-off vendome_corr        SIGNOFF OPEN (exit 0)
    flat timing                  pass
    floorplan and scan, partition pass
    floorplan and scan, top      pass
    scan shift, partition        pass
    scan shift, top              pass
    reset, RTL                   pass
    reset, netlists              pass
    hold buffers, partition      pass
    hold buffers, top            pass
    removed cells                pass
    full sign-off: 45 min, 8 threads, commit 064ce62 with local changes

The local change is ``runs/signoff.csv``, which the recording runs write. The flow's own figures were the same in this run as in the working build of the same commit. The top is open on its rtl check alone, on the pending list under a ``tool:`` reason. The sign-off records of the partition and the top level hold both verdict lists.

.. list-table::
   :header-rows: 1

   * - Figure
     - Partition
     - Top
   * - setup slack, sign-off
     - +1.315 ns
     - +0.702 ns
   * - hold slack, sign-off
     - +0.066 ns
     - +0.012 ns (shift, fast)
   * - power, workload, typical corner
     - 20.6 mW
     - 102.3 mW
   * - static IR drop, worst rail
     - 0.112%
     - 0.080%
   * - die area
     - 1,044,361 um2
     - 6,522,534 um2
   * - cells after synthesis
     - 21,030
     - 21,527
   * - coverage, lines and branches
     - 829 of 833, 333 of 337
     - 2,136 of 2,164, 867 of 893
   * - mutants caught, all and control
     - 28 of 30, 19 of 20
     - 28 of 30, 18 of 20
   * - hold-buffer share of cell area
     - 0.74%
     - 3.68%
   * - scan chains
     - 8, of 88 to 481 flops
     - 41, of 2 to 563 flops

The flat timing check gave setup +0.576 ns and hold +0.168 ns at the slow corner, hold +0.046 ns at the fast corner, and a largest port register skew of 0.248 ns against 0.291 ns. The removed-cell check read 42 files of the flow with no removed cell. Each own check's bad input failed in the same run.

Afterwards, at commit ``0b74a0f``, ``make handoff`` in the same clone rebuilt nothing and wrote the hand-off folders, 11 files a level, each with its manifest.

Not run in this run: the antenna deck with the stricter diode rule, density in DRC, the scan shift on the routed netlists, and gate-level runs with cell timing.

Release 1.0
-----------

The changes made for release 1.0, with their causes, and the release run are in the Release record.
