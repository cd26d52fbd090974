Shift clock skew run
====================

In scan shift the tester drives ``clk_core``, ``clk_adc`` and ``clk_reg`` from one 25 MHz clock, and the shift constraints time the three as synchronous clocks of the same waveform. The shift timing was closed with the pins driven at the same instant. This run measures how much skew the chip may add between the pins before a shift path fails, and gives the requirement stated in the Integration notes (section Clocks).

``make shift-clock-skew`` at commit ``9662403`` was run on the back end of commit ``18a1bed`` in a working build, at 4 threads. The session runs in OpenSTA and reads both final netlists with ``vendome_corr`` linked hierarchically, sign-off's extraction of the top and of the partition (read into each of ``u_band0`` to ``u_band3`` with ``read_spef -path``), the platform Liberty and the memory views of each corner, and the top's shift constraints. Clocks are propagated, and recovery, removal and gated clock checks are enabled as sign-off times them. At zero skew the worst setup is +1.141 ns at the slow corner (1.08 V, 125 C) and +4.836 ns at the fast corner (1.32 V, -40 C), both on the reset bound of the shift constraints, and the worst hold is +0.184 ns and +0.066 ns, both inside ``clk_adc``.

Paths between clocks
--------------------

Four of the six ordered pairs carry timed paths in shift. No path runs between ``clk_adc`` and ``clk_reg``. Setup slack on the crossing paths is above 26 ns, so hold decides every limit.

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
     - Setup, slow (ns)
     - Hold, slow (ns)
     - Hold, fast (ns)
   * - ``clk_core``
     - ``clk_adc``
     - 5
     - +26.937
     - +0.455
     - +0.143
   * - ``clk_core``
     - ``clk_reg``
     - 34
     - +27.206
     - +0.559
     - +0.171
   * - ``clk_adc``
     - ``clk_core``
     - 13
     - +26.257
     - +0.771
     - +0.283
   * - ``clk_reg``
     - ``clk_core``
     - 51
     - +27.690
     - +0.407
     - +0.164
   * - ``clk_adc``
     - ``clk_reg``
     - 0
     - none
     - none
     - none
   * - ``clk_reg``
     - ``clk_adc``
     - 0
     - none
     - none
     - none

The crossing paths are the register port's transfers (``write_data_hold``, ``address_hold`` and ``write_hold`` into the ``clk_core`` access registers, ``read_data_core`` into ``reg_rdata``, and the request and acknowledge levels into their synchronizers), the partitions' ``block_toggle`` and ``running`` flags into their ``clk_core`` synchronizers, and the scan ports of chains 0, 8, 16, 24 and 32 (``clk_adc``) and 33 (``clk_reg``). The shift constraints budget every ``scan_in`` and ``scan_out`` port on ``clk_core``, so these six chains begin and end on another clock than their ports. The worst crossing hold at the fast corner::

    Startpoint: scan_in[16] (input port clocked by clk_core)
    Endpoint: u_band2/u_capture.sample_valid$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_adc)
       1.157    1.157   clock network delay (propagated)
       0.000    1.157 v input external delay
       0.010    1.380 v u_band2/u_capture.sample_valid$_DFF_PP0_/SCD (sg13g2_sdfrbpq_2)
       1.282    1.282   clock network delay (propagated)
      -0.095    1.237   library hold time
                0.143   slack (MET)

Limits
------

Each case moves the source latency of one clock, ``-early`` and ``-late`` alike, with the other two at zero. Every input and output delay of the shift constraints names a register of its own clock by ``-reference_pin``, so the port budgets move with their clock, as the tester times each port from its pin. The ten same-clock port paths that were checked held their slack within 0.5 ps in every case. The search starts at the worst crossing slack that the move reduces and steps or bisects on the worst setup and hold slack of every shift path until it lies between 0 and 0.5 ps. One picosecond further must give negative slack, and did in every case.

.. list-table::
   :header-rows: 1

   * - Clock moved
     - Direction
     - Slow (ns)
     - Fast (ns)
     - Binding path at the fast corner (hold)
   * - ``clk_core``
     - later
     - 0.407
     - 0.164
     - ``u_register_port.write_data_hold[14]`` (``clk_reg``) to ``access_write_data[14]``
   * - ``clk_core``
     - earlier
     - 0.455
     - 0.143
     - ``scan_in[16]`` to ``u_band2/u_capture.sample_valid`` (``clk_adc``)
   * - ``clk_adc``
     - later
     - 0.455
     - 0.143
     - ``scan_in[16]`` to ``u_band2/u_capture.sample_valid``
   * - ``clk_adc``
     - earlier
     - 0.771
     - 0.283
     - ``u_band1/u_capture.running`` to ``u_band1/u_crossing.u_running_sync.stage1`` (``clk_core``)
   * - ``clk_reg``
     - later
     - 0.559
     - 0.171
     - ``u_register_port.read_data_core[26]`` (``clk_core``) to ``reg_rdata[26]``
   * - ``clk_reg``
     - earlier
     - 0.407
     - 0.164
     - ``u_register_port.write_data_hold[14]`` to ``access_write_data[14]`` (``clk_core``)

At the slow corner the same paths bind, except ``u_band2``'s ``block_toggle`` for ``clk_adc`` earlier and ``read_data_core[8]`` for ``clk_reg`` later. Because no path joins ``clk_adc`` and ``clk_reg``, moving either of them gives its skew against ``clk_core`` alone. The fast corner's limits, rounded down to 10 ps, are the requirement: ``clk_core`` at most 0.28 ns later and 0.14 ns earlier than ``clk_adc``, and at most 0.16 ns later and 0.17 ns earlier than ``clk_reg``. The target holds each of the six moves at that figure and must find positive slack, which it did at both corners (worst +0.001 ns, ``clk_reg`` 0.17 ns later at the fast corner). ``make shift-clock-skew-case`` allows ``clk_core`` 0.20 ns later and must fail::

    allowance fast_1p32V_m40C clk_core later    0.200 ns: slack  -0.036 ns FAIL
    shift clock skew fast_1p32V_m40C: zero-skew setup 4.836 ns, hold 0.066 ns, port drift 0.0000 ns: FAIL (clk_core later)

Not checked
-----------

The typical corner was not run. Skew was moved as a fixed source latency on both edges, so a pin whose rise and fall are skewed differently, or whose skew differs between early and late arrival, is not covered. The figures hold for the port budgets as the shift constraints set them. If the tester times the scan ports of the ``clk_adc`` and ``clk_reg`` chains from their own clock pins, those ports no longer cross, and ``clk_core`` earlier than ``clk_adc`` would be bound by other paths. That case was not timed. The binding register port and synchronizer paths end on the ``D`` pins of scan flops, which the Liberty checks whatever ``SCE`` holds, so they are timed in shift although the flops load their scan input then.
