Fast grade: revision 2 at 6.25 ns
==================================

Revision 2 has one RTL and one layout a level, closed at 160 MHz (``clk_core`` 6.25 ns) and signed off at both grades. This record holds the runs that decided its changes.

Release 1.3 timed at 6.25 ns
----------------------------

The routed layouts of release 1.3 (the partition of 1.2 and the ECO'd top) were timed by sign-off's timing group (``--only timing``) with ``band_correlator_160`` and ``vendome_corr_160``, on a copy of the release build. Partition: every item passed, worst setup +0.188 ns (``u_datapath.u_code.rate`` to ``wrap_fraction``), hold +0.070 ns, and the reset from ``rst_core_n`` to the registers in shift arrives 2.28 ns inside its bound of 6.25 ns, which is 3.97 ns with recovery. Top: setup -0.453 ns with 89 of 8,939 endpoints missing at the slow corner, recovery -0.006 ns, hold +0.075 ns. Its failing endpoints, by group, at the slow corner in the functional mode:

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Worst slack (ns)
     - Count
     - Start of the worst path
   * - ``u_params`` memory inputs
     - -0.45
     - 4
     - ``u_estimator.state[2]``
   * - ``u_history0`` to ``u_history3`` memory inputs
     - -0.38 to -0.20
     - 27
     - ``u_estimator.state[2]``, ``g_band[2].u_receiver.link_valid``
   * - ``u_registers`` access data, state, message valid, done, status
     - -0.32
     - 6
     - ``u_register_port.access_address``
   * - ``u_estimator.u_loop_filter.term``
     - -0.25
     - 17
     - ``u_estimator.g_parameter[0].phase_value``
   * - ``u_registers.block_most``
     - -0.14
     - 15
     - ``g_band[2].u_receiver.link_valid``
   * - ``u_merge.base``
     - -0.13
     - 1
     - ``u_estimator.fit_busy``
   * - ``u_estimator`` sine, cosine, partial, delay and amplitude values, tap delay
     - -0.10 to -0.01
     - 19
     - phase table and parameter registers
   * - recovery of ``history_reading[3]``
     - -0.006
     - 1
     - ``u_reset_core.stage2`` through the scan bypass multiplexer and 18 buffers

The worst path leaves ``u_estimator.state[2]`` at 3.56 ns (its clock gate's branch of the tree), passes 21 cells and reaches ``A_DIN[39]`` of ``u_params`` at 9.25 ns, while the memory's clock arrives at 1.87 ns of the next cycle and its setup time is 0.84 ns. A flop that drives a memory pin straight would arrive at about 4.3 ns against 7.1 ns required. The register file's decode of ``u_register_port.access_address`` takes 5.4 ns of logic. The top's flops sit 3.4 to 3.6 ns down the tree, because its port registers are balanced to the partitions' port registers.

Planned changes
---------------

These are the changes that the paths above call for, before any of them was written.

RTL, top level:

* Every input of the five top memories (``u_params``, ``u_history0`` to ``u_history3``: enable, write, address and write data) comes from a flop with no logic between. The port arbitration stays ahead of that stage, so a write and a later read of the same word keep their order. Each read returns one cycle later, and the estimator's, the merge engine's and the register port's read pipelines take one more stage.
* The estimator's control state that feeds the memory requests is duplicated where the paths still show it fanning out across the memory column.
* The register file decodes the access address one cycle ahead into a registered select, so a register access takes one more core cycle before its acknowledge level turns.
* The loop filter's term formation (shift and select of the parameter step) gets a register stage if the synthesized paths at 6.25 ns still fail there. The parameter update itself stays one cycle, and the residual that uses it is formed within 8 cycles.
* The partition's RTL is not changed: its paths at 6.25 ns pass.

Latency, counted in the Specification and the Interface manual: one core cycle more for every top memory read and write, for a register access, and for each fit's parameter and history reads. The fit figure (29,693 cycles in the bench at both grades before the change, goal 50,000) and the block figure (goal 5,600) stay within their goals.

Constraints:

* One file a level and mode with the core period from the mode variable ``CORE_PERIOD`` (7.272 or 6.25), and the setup uncertainty, the partition's 60/40 link split and the bounds of one core period derived from it.
* Reset distribution bounded in both modes: 1.9 ns from the top's reset ports to the partitions' reset pins, and 4.0 ns from a partition's reset pins to its registers, recovery included. Both bounds are tighter than one core period at either grade.

Layout:

* Outline, pins and pin order of release 1.3 at both levels; the flow closes at 6.25 ns and is signed off at both grades.
* A reset tree at each level built ahead of timing repair from the reset synchronizers' bypass multiplexers: at the top to the four partitions' pins, in place of the repair buffers that the ECO of 1.3 left on that net; in the partition to its registers.
* Each level's clock tree built to 0.125 ns of skew at its port registers, so that the flat port register skew stays within 0.250 ns at both grades.
* The memories' early clock kept: the top's memory clock pins about 1.7 ns ahead of its flops at the slow corner, which the reads close on at 6.25 ns.

Grade checks tried on release 1.3
---------------------------------

The checks of both grades were tried before revision 2 has a layout, on a hard-linked copy of release 1.3's build with the ECO'd top moved into ``build/vendome_corr``, at commits ``43a72ae`` (flat timing, shift clock-pin skew, power breakdown) and ``e0196e0`` (hand-off). Sign-off's timing group of each configuration (``--only timing``, out folders ``build/so-timing/NAME``) gave the records that the hand-off and the skew read (``HANDOFF_RECORD=build/so-timing``). No whole sign-off was run, so the fast grade has no power record.

.. list-table:: Sign-off timing group on the layouts of 1.3
   :header-rows: 1

   * - Configuration
     - Setup (ns)
     - Hold (ns)
     - Verdict
   * - ``band_correlator``
     - +1.179
     - +0.070
     - PARTIAL, 8 passed
   * - ``band_correlator_160``
     - +0.188
     - +0.070
     - PARTIAL, 8 passed
   * - ``vendome_corr``
     - +0.538
     - +0.075
     - PARTIAL, 8 passed
   * - ``vendome_corr_160``
     - -0.453
     - +0.075
     - FAIL on slack (89 setup endpoints, recovery -0.006 ns)

The flat timing check reads the same figures as the release run of 1.3 at the standard grade and fails at both grades, as the layout of 1.3 was not made for the new bounds. The port register skew of 0.282 ns (``u_band2``'s update port) is over 0.250 ns at the slow corner. The core reset reaches the partitions' pins up to 2.340 ns after the top's ports in shift and 2.432 ns in the functional mode, where the assertion passes the clear of the top's synchronizer, against 1.9 ns. Behind the pins it reaches ``u_reader.ping_data[7]`` of every partition 4.012 to 4.130 ns later with recovery, against 4.0 ns.

.. list-table:: Flat timing of the layouts of 1.3 (ns)
   :header-rows: 1

   * - Grade, mode, corner
     - Setup
     - Hold
     - Skew
     - Reset to pins
     - Behind the pins
     - Verdict
   * - standard, func, slow
     - +0.508
     - +0.183
     - -0.282
     - 2.432
     - 0.563
     - FAIL (reset to pins, skew)
   * - standard, shift, slow
     - +0.892
     - +0.183
     - -0.282
     - 2.340
     - 4.130
     - FAIL (reset to pins, reset inside, skew)
   * - standard, func, fast
     - +3.114
     - +0.072
     - -0.129
     - 0.979
     - 0.209
     - pass
   * - standard, shift, fast
     - +4.773
     - +0.072
     - -0.129
     - 0.928
     - 1.593
     - pass
   * - fast, func, slow
     - -0.483
     - +0.183
     - -0.282
     - 2.432
     - 0.563
     - FAIL (reset to pins, setup, skew)
   * - fast, shift, slow
     - -0.130
     - +0.183
     - -0.282
     - 2.340
     - 4.130
     - FAIL (reset to pins, reset inside, setup, skew)
   * - fast, func, fast
     - +2.123
     - +0.072
     - -0.129
     - 0.979
     - 0.209
     - pass
   * - fast, shift, fast
     - +3.751
     - +0.072
     - -0.129
     - 0.928
     - 1.593
     - pass

Each of the four cases failed at both grades as it must. With 30 buffers ahead of ``u_band0/rst_core_n`` the arrival at that pin rose from 1.902 to 4.936 ns, and with 60 buffers behind the partition's ``rst_core_n`` port the delay behind the pins rose from 4.130 to 10.036 ns::

    flat timing fast shift slow: setup -2.654 ns, hold 0.183 ns, skew -0.282 ns against 0.250, reset to pins 4.936 ns against 1.900, inside 4.130 ns against 4.000, 29 nets without parasitics: FAIL (reset to pins, reset inside, setup, skew, parasitics)
    flat timing fast shift slow: setup -5.995 ns, hold 0.183 ns, skew -0.282 ns against 0.250, reset to pins 2.287 ns against 1.900, inside 10.036 ns against 4.000, 241 nets without parasitics: FAIL (reset to pins, reset inside, setup, skew, parasitics)

Because the layout of 1.3 already misses both reset bounds, these two cases show the check turning down the bad inputs but not a change of verdict. That will show on revision 2's layout.

At the standard grade the shift clock-pin skew passed with the margins of the release run of 1.3: every allowance holds, the least by 0.041 ns (``clk_core`` 37.0 ns earlier than ``clk_adc``, setup at the slow corner) and 0.047 ns (``clk_core`` 0.28 ns later than ``clk_adc``, hold at the fast corner). Its first slow-corner session broke off when the script was edited while it ran, since the timer reads a script as it goes, and was run again. At the fast grade the check fails at the slow corner before it searches any limit, since shift misses by 0.099 ns with the pins driven together (the resets' one-period bound of 6.25 ns into the partitions' sample readers). The first try searched in vain and stopped on "no limit found within 40 steps", so the check now gives that verdict itself. At the fast corner every allowance of the Integration notes holds, again the least by 0.047 ns.

``make handoff`` with its LEF and constraint checks passed at both grades: 24 files a level, each LEF equal to release 1.3's in its pins and obstructions (160 and 257 pins) with the moved-pin copy failing, the case without early derates turned down, and every handed-off SDC within 0.1 ps of its own grade's record, ``vendome_corr_160``'s -0.453 ns included. The standard record's extraction matched the fast record's in every line but the date.

The power breakdown of ``band_correlator`` and ``vendome_corr`` gave the figures of the release run (15.303 mW and 70.634 mW). Those of ``band_correlator_160`` and ``vendome_corr_160`` failed for want of a sign-off record, as they must.

Not run here: the view check (the handed-off views of 1.3 were kept, not written again), the other project checks, and any whole sign-off.

Runs of revision 2
------------------

Each run rebuilt both levels from synthesis with ``CORE_PERIOD`` 6.25 (``make backend-band backend-top``, 8 threads, about 3 minutes a run), then timed the layouts with sign-off's timing group of ``band_correlator_160`` and ``vendome_corr_160`` and with the flat timing check at 6.25 ns.

**A, the RTL of 1.3 laid out at 6.25 ns** (commit ``df8086f``, with the global route's limit on edges into the reserve raised by hand from 100 to 150 for this run alone, since the top's route had 107). Synthesis at 6.25 ns closed every group that failed on the layout of 1.3: sign-off setup +0.625 ns in the partition and +0.130 ns at the top, whose worst paths were now the register file's address decode (+0.130 ns) and the loop filter's term (+0.242 ns). Flat timing failed in shift at the slow corner by 0.651 ns: the reset from ``rst_core_n`` reached a partition's pin through the bypass multiplexer and a chain of inverters at 2.2 ns, and its registers through about 20 slew buffers in series 4.4 ns later. Flat port register skew was 0.124 ns.

**B, reset trees** (``e879aca``). Each reset root now drives its registers through a tree of groups of eight, and each partition reset pin at the top through a chain of buffers of its own. Shift at the slow corner went from -0.651 ns to +1.193 ns in the flat check, and the partition's bound of 4.0 ns from its pins holds with 0.272 ns to spare (its worst item at 6.25 ns). Two new misses showed in the flat check: setup -0.107 ns on ``meas_data[23]``, whose path through eight hold buffers is measured there against a partition register's arrival, and a port register skew of 0.272 ns between ``u_band2`` and the top's ``ready_seen`` of that band. The top's own sign-off passed at +0.192 ns.

**C, port register trim.** The top's chain to each partition clock pin was trimmed against the mean of every top flop, and the update registers of the far partitions sat 0.15 to 0.2 ns from their partners. A first version of the trim against the link's own registers measured them with the wrong property and left the chains as they were (skew 0.436 ns, rejected). With the memories' input stages the top's cells no longer fitted the region of the outline at 45% utilization (1,403 um wide needed against 1,382 um); the region now stands at 47%.

**D, revision 2** (``dc5e80f``, with the RTL of the memory input stages and the registered address decode). The top's global route has 177 edges into the reserve, all with free tracks and most of them in the memory channels that now hold the input stages, and the limit was raised to 300. Every figure below passes.

.. list-table:: Fast grade's worst setup slack by stage (ns, slow corner; the flow's figures are the functional mode's, sign-off's the worst of both modes, which in the partition of runs B and D is the shift reset bound of 4.0 ns)
   :header-rows: 1

   * - Stage
     - A partition
     - A top
     - B partition
     - B top
     - D partition
     - D top
   * - global route (flow)
     - +0.645
     - +0.627
     - +0.388
     - +0.202
     - +0.388
     - +0.281
   * - detailed route, before repair (flow)
     - +0.572
     - -0.394
     - +0.681
     - -0.046
     - +0.681
     - +0.163
   * - final (flow)
     - +0.572
     - +0.114
     - +0.333
     - +0.191
     - +0.333
     - +0.304
   * - sign-off timing at 6.25 ns
     - +0.625
     - +0.130
     - +0.272
     - +0.192
     - +0.272
     - +0.276
   * - flat, functional
     -
     - +0.108
     -
     - -0.107
     -
     - +0.292
   * - flat, shift
     -
     - -0.651
     -
     - +1.193
     -
     - +0.901

In run D the top's worst sign-off path is a history read (``u_history3`` to ``g_band[3].read_word[23]``, +0.276 ns), which closes on the memories' early clock: the clock reaches the memory's ``A_CLK`` at 2.272 ns and the capturing flop at 3.043 ns, the read access takes 5.458 ns, and the setup time is 0.504 ns, at the slow corner. The memory clock chains start at the clock port with 10 to 16 buffers at their start (the clock tree stage's log), which sets that lead of about 0.77 ns, less than the 1.7 ns that the plan above assumed. Sign-off hold is +0.074 ns in the partition and +0.047 ns at the top. The flat port register skew is 0.176 ns at the slow corner and 0.122 ns at the fast corner, against 0.250 ns, with the offsets between each partition's port registers and the top's between -0.140 ns and +0.057 ns.
