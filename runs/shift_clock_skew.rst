Shift clock skew run
====================

In scan shift the tester drives ``clk_core``, ``clk_adc`` and ``clk_reg`` from one 25 MHz clock, and the shift constraints time the three as synchronous clocks of the same waveform. The shift timing was closed with the pins driven at the same instant. This run measures how much skew the chip may add between the pins before a shift path fails, and gives the requirement stated in the Integration notes (section Clocks).

``make shift-clock-skew`` was run on the layout of release 1.1 (Release record), whose scan ports are budgeted on their own chains' clocks. The session runs in OpenSTA and reads both final netlists with ``vendome_corr`` linked hierarchically, sign-off's extraction of the top and of the partition (read into each of ``u_band0`` to ``u_band3`` with ``read_spef -path``), the platform Liberty and the memory views of each corner, and the top's shift constraints. Clocks are propagated, and recovery, removal and gated clock checks are enabled as sign-off times them. At zero skew the worst setup is +1.191 ns at the slow corner (1.08 V, 125 C) and +4.859 ns at the fast corner (1.32 V, -40 C), both on the reset bound, and the worst hold is +0.164 ns and +0.059 ns, both inside ``clk_adc``.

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
     - +37.152
     - +0.638
     - +0.187
   * - ``clk_reg``
     - ``clk_core``
     - 50
     - +36.971
     - +0.448
     - +0.193
   * - ``clk_adc``
     - ``clk_core``
     - 8
     - +37.050
     - +0.774
     - +0.282
   * - ``clk_core`` to ``clk_adc``, and ``clk_adc`` with ``clk_reg`` either way
     - 
     - 0
     - none
     - none
     - none

The crossing paths are the register port's transfers (``write_data_hold`` and the other access words into the ``clk_core`` access registers, ``read_data_core`` into ``reg_rdata``, and the request and acknowledge levels into their synchronizers) and the partitions' ``block_toggle`` and ``running`` flags into their ``clk_core`` synchronizers. The worst of them at the fast corner::

    Startpoint: u_band3/u_capture.running$_DFFE_PP0P_
                (rising edge-triggered flip-flop clocked by clk_adc)
    Endpoint: u_band3/u_crossing.u_running_sync.stage1$_DFF_PP0_
              (rising edge-triggered flip-flop clocked by clk_core)
       1.245    1.245   clock network delay (propagated)
       0.000    1.595 ^ u_band3/u_crossing.u_running_sync.stage1$_DFF_PP0_/D (sg13g2_sdfrbpq_1)
       1.362    1.362   clock network delay (propagated)
      -0.098    1.314   library hold time
                0.282   slack (MET)

Before the scan ports moved to their own chains' clocks, the ports of the ``clk_adc`` chains crossed from ``clk_core`` as well, and set a limit of 0.143 ns (``scan_in[16]`` into ``u_band2/u_capture.sample_valid``, on the layout of commit ``18a1bed``).

Limits
------

Each case moves the source latency of one clock, ``-early`` and ``-late`` alike, with the other two at zero. Every input and output delay of the shift constraints names a register of its own clock by ``-reference_pin``, so the port budgets move with their clock, as the tester times each port from its pin. The search steps or bisects on the worst setup and hold slack of every shift path until it lies between 0 and 0.5 ps, and one picosecond further must give negative slack.

.. list-table::
   :header-rows: 1

   * - Clock moved
     - Direction
     - Slow (ns)
     - Fast (ns)
     - Binding path at the fast corner
   * - ``clk_core``
     - later
     - 0.448
     - 0.193
     - hold, ``u_register_port.address_hold[3]`` (``clk_reg``) to ``access_address[3]``
   * - ``clk_core``
     - earlier
     - 0.638
     - 0.187
     - hold, ``u_register_port.read_data_core[9]`` to ``reg_rdata[9]`` (``clk_reg``)
   * - ``clk_adc``
     - later
     - 37.050
     - 38.103
     - setup, ``u_band2/u_capture.block_toggle`` to ``u_band2/u_crossing.u_toggle_sync.stage1`` (``clk_core``)
   * - ``clk_adc``
     - earlier
     - 0.774
     - 0.282
     - hold, ``u_band3/u_capture.running`` to ``u_band3/u_crossing.u_running_sync.stage1`` (``clk_core``)
   * - ``clk_reg``
     - later
     - 0.638
     - 0.187
     - hold, ``u_register_port.read_data_core[9]`` (``clk_core``) to ``reg_rdata[9]``
   * - ``clk_reg``
     - earlier
     - 0.448
     - 0.193
     - hold, ``u_register_port.address_hold[3]`` to ``access_address[3]`` (``clk_core``)

Because no path joins ``clk_adc`` and ``clk_reg``, moving either of them gives its skew against ``clk_core`` alone. The fast corner's limits, rounded down to 10 ps, are the requirement (Integration notes, section Clocks). The target holds each of the six moves at that figure and must find positive slack, which it did at both corners (worst +0.002 ns, ``clk_adc`` 0.28 ns earlier at the fast corner). ``make shift-clock-skew-case`` allows ``clk_core`` 0.20 ns later and must fail::

    shift clock skew fast_1p32V_m40C: zero-skew setup 4.859 ns, hold 0.059 ns, port drift 0.0000 ns: FAIL (clk_core later)
    shift clock skew turns down clk_core 0.20 ns late

Not checked
-----------

The typical corner was not run. Skew was moved as a fixed source latency on both edges, so a pin whose rise and fall are skewed differently, or whose skew differs between early and late arrival, is not covered. The binding register port and synchronizer paths end on the ``D`` pins of scan flops, which the Liberty checks whatever ``SCE`` holds, so they are timed in shift although the flops load their scan input then. The limits are therefore conservative.
