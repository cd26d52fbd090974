Shift clock skew run
====================

In scan shift the tester drives ``clk_core``, ``clk_adc`` and ``clk_reg`` from one 25 MHz clock, and the shift constraints time the three as synchronous clocks of the same waveform. The shift timing was closed with the pins driven at the same instant. This run measures how much skew the chip may add between the pins before a shift path fails, against the requirement stated in the Integration notes (section Clocks), which was measured on the layout of release 1.1.

``make shift-clock-skew`` was run on the layout of the release run of 1.2 at commit ``6ece036`` (Release record). The session runs in OpenSTA and reads both final netlists with ``vendome_corr`` linked hierarchically, sign-off's extraction of the top and of the partition (read into each of ``u_band0`` to ``u_band3`` with ``read_spef -path``), the restricted kit's Liberty and the memory views of each corner, and the top's shift constraints. Clocks are propagated, and recovery, removal and gated clock checks are enabled as sign-off times them. At zero skew the worst setup is +1.330 ns at the slow corner (1.08 V, 125 C) and +4.911 ns at the fast corner (1.32 V, -40 C), and the worst hold is +0.208 ns and +0.070 ns, both inside ``clk_adc``.

Paths between clocks
--------------------

Three of the six ordered pairs carry timed paths in shift. Setup slack on the crossing paths is above 36 ns, so hold decides every limit but that of ``clk_adc`` moved later.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``clk_core``
     - ``clk_reg``
     - 33
     - +36.462
     - +0.999
     - +0.303
   * - ``clk_reg``
     - ``clk_core``
     - 50
     - +36.096
     - +1.053
     - +0.447
   * - ``clk_adc``
     - ``clk_core``
     - 8
     - +37.042
     - +0.846
     - +0.327
   * - ``clk_core`` to ``clk_adc``, and ``clk_adc`` with ``clk_reg`` either way
     - 
     - 0
     - none
     - none
     - none

The crossing paths are the register port's transfers (``address_hold`` and the other access words into the ``clk_core`` access registers, ``read_data_core`` into ``reg_rdata``, and the request and acknowledge levels into their synchronizers) and the partitions' ``block_toggle`` and ``running`` flags into their ``clk_core`` synchronizers.

Limits
------

Each case moves the source latency of one clock, ``-early`` and ``-late`` alike, with the other two at zero. Every input and output delay of the shift constraints names a register of its own clock by ``-reference_pin``, so the port budgets move with their clock, as the tester times each port from its pin. The search steps or bisects on the worst setup and hold slack of every shift path until it lies between 0 and 0.5 ps, and one picosecond further must give negative slack.

.. list-table::
   :header-rows: 1

   * - Clock moved
     - Direction
     - Slow (ns)
     - Fast (ns)
     - Stated (ns)
     - Binding path at the corner that sets the limit
   * - ``clk_core``
     - later
     - 0.846
     - 0.327
     - 0.19
     - hold, ``u_band3/u_capture.block_toggle`` (``clk_adc``) to ``u_band3/u_crossing.u_toggle_sync.stage1``, fast
   * - ``clk_core``
     - earlier
     - 0.999
     - 0.303
     - 0.18
     - hold, ``u_register_port.acknowledge_level`` to ``u_acknowledge_sync.stage1`` (``clk_reg``), fast
   * - ``clk_adc``
     - later
     - 37.042
     - 38.071
     - 37.0
     - setup, ``u_band2/u_capture.running`` to ``u_band2/u_crossing.u_running_sync.stage1`` (``clk_core``), slow
   * - ``clk_adc``
     - earlier
     - 0.846
     - 0.327
     - 0.28
     - hold, ``u_band3/u_capture.block_toggle`` to ``u_band3/u_crossing.u_toggle_sync.stage1`` (``clk_core``), fast
   * - ``clk_reg``
     - later
     - 0.999
     - 0.303
     - 0.18
     - hold, ``u_register_port.acknowledge_level`` (``clk_core``) to ``u_acknowledge_sync.stage1``, fast
   * - ``clk_reg``
     - earlier
     - 1.053
     - 0.447
     - 0.19
     - hold, ``u_register_port.address_hold[10]`` to ``access_address[10]`` (``clk_core``), fast

Because no path joins ``clk_adc`` and ``clk_reg``, moving either of them gives its skew against ``clk_core`` alone. The target holds each of the six moves at the stated figure and must find positive slack at both corners. It passed at both. The least slack at an allowed skew is +0.042 ns at the slow corner (``clk_adc`` 37.0 ns later) and +0.047 ns at the fast corner (``clk_adc`` 0.28 ns earlier)::

    allowance slow clk_adc later 37.000 ns: slack 0.042 ns pass
    allowance fast clk_adc earlier 0.280 ns: slack 0.047 ns pass
    shift clock skew: pass

The partitions' crossings into clk_core
---------------------------------------

The two figures between ``clk_core`` and ``clk_adc`` are set by the same eight paths, one flag and one synchronizer first stage for each of ``block_toggle`` and ``running`` in each partition: setup at the slow corner limits ``clk_adc`` later, and hold at the fast corner limits ``clk_adc`` earlier. In release 1.1 they held 37.050 ns and 0.282 ns, at the edge of both figures. In the release run of 1.2 at commit ``897669b`` the gated partition's deeper ``clk_core`` tree had moved them to 36.840 ns and 0.317 ns, and the check failed on the setup figure (slack -0.160 ns at 37.0 ns).

The paths' two clocks share no clock path, so the 5% derating counts the whole of both clock latencies and of the data path. At the slow corner the layout of ``897669b`` took ``clk_adc`` 3.365 ns to the flag in ``u_band1``, the data 1.159 ns (the flag's clock-to-output and seven hold buffers), and ``clk_core`` 2.892 ns to the synchronizer. Every buffer on these paths, on the clocks or on the data, is about 0.4 times as fast at the fast corner as at the slow one, so moving delay from one to another trades slow-corner setup against fast-corner hold at about the same rate: taking out the 0.16 ns of setup would have cost about 0.06 ns of hold, where 0.037 ns was spare. Only less delay in all helps both.

Since commit ``6ece036`` the partition's clock tree stage takes the clock pins of the two flags and of both stages of the two synchronizers off the trees and clocks them from two chains of their own, three ``sg13g2_buf_8`` each from the clock pins' buffers over about 950 um, alike in length (``crossing_registers`` in ``flow/settings.tcl``). They reach the registers 0.62 ns (``clk_adc``) and 0.68 ns (``clk_core``) after the partition's pins at the slow corner by the clock tree stage's estimate on placement, and 0.60 ns and 0.59 ns after the pins in a flat session on the flow's own extraction (``u_band2``), against 1.17 ns and 1.47 ns on the trees of ``897669b`` (``u_band1``). The crossing then needs no hold buffer. The synchronizers' second stages now launch about 0.9 ns ahead of the ``clk_core`` flops that they feed (clock tree stage's estimate at the slow corner), and sign-off's hold passes on those paths. For each path, setup slack at the slow corner and hold slack at the fast corner with the pins at the same instant, on sign-off's extraction, timed as above in a session of its own (``find_timing_paths`` through each synchronizer's data pin); the ``6ece036`` columns come from the same layout, extracted by ``signoff run --only parasitics,slack`` before the release run, whose own limits above agree with them:

.. list-table::
   :header-rows: 1

   * - Path
     - Setup, ``897669b`` (ns)
     - Hold, ``897669b`` (ns)
     - Setup, ``6ece036`` (ns)
     - Hold, ``6ece036`` (ns)
   * - ``u_band0``, ``block_toggle``
     - 36.860
     - 0.350
     - 37.134
     - 0.346
   * - ``u_band0``, ``running``
     - 36.884
     - 0.338
     - 37.071
     - 0.363
   * - ``u_band1``, ``block_toggle``
     - 36.840
     - 0.356
     - 37.126
     - 0.351
   * - ``u_band1``, ``running``
     - 36.864
     - 0.345
     - 37.064
     - 0.368
   * - ``u_band2``, ``block_toggle``
     - 36.878
     - 0.333
     - 37.104
     - 0.348
   * - ``u_band2``, ``running``
     - 36.903
     - 0.321
     - 37.042
     - 0.365
   * - ``u_band3``, ``block_toggle``
     - 36.882
     - 0.328
     - 37.170
     - 0.327
   * - ``u_band3``, ``running``
     - 36.907
     - 0.317
     - 37.108
     - 0.344

The worst setup path is now ``u_band2``'s ``running`` flag, whose output also drives its own next-state gate and a hold buffer (0.024 pF and a slew of 0.14 ns on the flow's extraction), 0.06 ns slower than ``block_toggle`` with the setup time that the slower edge costs. The top still brings ``clk_adc`` to the partitions' pins 0.9 to 1.0 ns after ``clk_core`` at the slow corner and about 0.19 ns after it at the fast one, since it balances each clock's registers at the slow corner and each partition pin to the partition's port registers. That skew costs the setup figure most of its margin and gives the hold figure part of its own. By that difference, the partition alone, with its pins driven at the same instant, would hold about 0.14 ns of ``clk_adc`` earlier; this was not timed.

Cost elsewhere, against the release run at ``897669b``: hold buffers 1.07% of the partition's cell area (1.74%) and 5.77% of the top's (6.54%), sign-off setup and hold +1.179 ns and +0.070 ns in the partition (+1.124 ns and +0.079 ns) and +0.647 ns and +0.076 ns at the top (+0.548 ns and +0.085 ns) (Release record).

The case
--------

``make shift-clock-skew-case`` allows ``clk_core`` 1.0 ns later and must fail. Until commit ``eed9f23`` it allowed 0.20 ns, just over the stated figure, which the layout holds with margin. On this layout it fails as it must::

    shift clock skew fast_1p32V_m40C: zero-skew setup 4.911 ns, hold 0.070 ns, port drift 0.0000 ns: FAIL (clk_core later)

Release 1.3, ECO'd top
----------------------

In the release run of 1.3 at ``bee9444`` (``make eco-shift-clock-skew`` in ``make signoff``), the ECO'd top beside the partition holds every figure of the Integration notes' table. The least margins are 0.041 ns on ``clk_core`` 37.0 ns earlier than ``clk_adc`` (setup, slow corner) and 0.047 ns on ``clk_core`` 0.28 ns later than ``clk_adc`` (hold, fast corner), against 0.042 ns and 0.047 ns on the top of 1.2, on the same paths of the partitions' flags into their synchronizers. The ECO moves no cell of those paths.
