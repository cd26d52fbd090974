Shift clock skew run
====================

In scan shift the tester drives ``clk_core``, ``clk_adc`` and ``clk_reg`` from one 25 MHz clock, and the shift constraints time the three as synchronous clocks of the same waveform. The shift timing was closed with the pins driven at the same instant. This run measures how much skew the chip may add between the pins before a shift path fails, against the requirement stated in the Integration notes (section Clocks), which was measured on the layout of release 1.1.

``make shift-clock-skew`` was run on the layout of the release run of 1.2 (Release record). The session runs in OpenSTA and reads both final netlists with ``vendome_corr`` linked hierarchically, sign-off's extraction of the top and of the partition (read into each of ``u_band0`` to ``u_band3`` with ``read_spef -path``), the restricted kit's Liberty and the memory views of each corner, and the top's shift constraints. Clocks are propagated, and recovery, removal and gated clock checks are enabled as sign-off times them. At zero skew the worst setup is +1.706 ns at the slow corner (1.08 V, 125 C) and +5.073 ns at the fast corner (1.32 V, -40 C), and the worst hold is +0.252 ns and +0.079 ns, both inside ``clk_adc``.

In the first release run of 1.2 (commit ``2cbad4d``) the register port's new clock gates clocked ``access_address`` and ``read_data_core`` later, and the layout held only 0.109 ns of ``clk_core`` later and 0.175 ns earlier than ``clk_reg`` at the fast corner, against 0.19 ns and 0.18 ns. The back end now times those crossings in shift with a hold uncertainty of 0.27 ns (``clk_reg`` to ``clk_core``) and 0.26 ns (``clk_core`` to ``clk_reg``), the stated skew and 0.03 ns over the constraints' 0.05 ns, and its hold repair added buffers on them. The worst such path at the fast corner now::

    Startpoint: u_register_port.address_hold[14]$_DFF_P_ (clocked by clk_reg)
    Endpoint: u_register_port.access_address[14]$_DFF_P_ (clocked by clk_core)
       1.218    1.218   clock network delay (propagated)
       0.041    1.735 v hold11277/X (sg13g2_buf_2)
       0.000    1.735 v u_register_port.access_address[14]$_DFF_P_/D (sg13g2_sdfrbpq_1)
       1.387    1.387   clock network delay (propagated)
      -0.093    1.344   library hold time
                0.391   slack (MET)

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
     - +36.497
     - +0.924
     - +0.329
   * - ``clk_reg``
     - ``clk_core``
     - 50
     - +36.453
     - +0.996
     - +0.391
   * - ``clk_adc``
     - ``clk_core``
     - 8
     - +36.840
     - +0.872
     - +0.317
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
     - 0.872
     - 0.317
     - 0.19
     - hold, ``u_band3/u_capture.running`` (``clk_adc``) to ``u_band3/u_crossing.u_running_sync.stage1``, fast
   * - ``clk_core``
     - earlier
     - 0.924
     - 0.329
     - 0.18
     - hold, ``u_register_port.acknowledge_level`` to ``u_acknowledge_sync.stage1`` (``clk_reg``), fast
   * - ``clk_adc``
     - later
     - 36.840
     - 37.969
     - 37.0
     - setup, ``u_band1/u_capture.block_toggle`` to ``u_band1/u_crossing.u_toggle_sync.stage1`` (``clk_core``), slow
   * - ``clk_adc``
     - earlier
     - 0.872
     - 0.317
     - 0.28
     - hold, ``u_band3/u_capture.running`` to ``u_band3/u_crossing.u_running_sync.stage1`` (``clk_core``), fast
   * - ``clk_reg``
     - later
     - 0.924
     - 0.329
     - 0.18
     - hold, ``u_register_port.acknowledge_level`` (``clk_core``) to ``u_acknowledge_sync.stage1``, fast
   * - ``clk_reg``
     - earlier
     - 0.996
     - 0.391
     - 0.19
     - hold, ``u_register_port.address_hold[14]`` to ``access_address[14]`` (``clk_core``), fast

Because no path joins ``clk_adc`` and ``clk_reg``, moving either of them gives its skew against ``clk_core`` alone. The target holds each of the six moves at the stated figure and must find positive slack at both corners. It passed at the fast corner (worst +0.037 ns, ``clk_adc`` 0.28 ns earlier) and failed at the slow corner on one figure::

    allowance slow_1p08V_125C clk_adc  later   37.000 ns: slack  -0.160 ns FAIL
    shift clock skew slow_1p08V_125C: zero-skew setup 1.706 ns, hold 0.252 ns, port drift 0.0000 ns: FAIL (clk_adc later)

In release 1.1 the same setup limit was 37.050 ns and the matching hold limit at the fast corner 0.282 ns. The gated partition's deeper ``clk_core`` tree (Power record) moved both: the hold limit rose to 0.317 ns and the setup limit fell to 36.840 ns. On these paths the partition's hold buffers give 0.107 ns each at the slow corner and 0.041 ns at the fast one, and the clock buffers scale alike, so the 0.16 ns of setup that the stated figure needs would take about 0.06 ns of the fast corner's hold, where 0.037 ns is spare. The stated figure was not changed and the check stays failed. The figure bounds how much earlier than ``clk_adc`` the chip may deliver ``clk_core`` in shift, and a chip that delivers the three pins within 0.18 ns of each other is not concerned by it.

``make shift-clock-skew-case`` allows ``clk_core`` 1.0 ns later and must fail. Until commit ``eed9f23`` it allowed 0.20 ns, just over the stated figure, which the layout now holds with margin::

    shift clock skew fast_1p32V_m40C: zero-skew setup 5.073 ns, hold 0.079 ns, port drift 0.0000 ns: FAIL (clk_core later)
    shift clock skew turns down clk_core 1.00 ns late

Not checked
-----------

The typical corner was not run. Skew was moved as a fixed source latency on both edges, so a pin whose rise and fall are skewed differently, or whose skew differs between early and late arrival, is not covered. The binding register port and synchronizer paths end on the ``D`` pins of scan flops, which the Liberty checks whatever ``SCE`` holds, so they are timed in shift although the flops load their scan input then. The limits are therefore conservative.
