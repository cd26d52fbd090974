Integration notes
=================

Vendome-CORR is delivered as a hard macro for the receiver chip: a GDS of the top level with its four partitions and 17 memories merged in, a LEF abstract, Liberty timing views at the slow, typical and fast corners, the final netlist, SPEF and SDC. The partition is delivered the same way, for integration checks at its own level. ``make handoff`` builds every view from a clean checkout into ``build/handoff``.

Placement on the chip
---------------------

The macro is a strip of about 5.5:1. It is placed with its south edge towards the RF front end and its north edge towards the navigation processor. The sample inputs ``adc_sample0`` to ``adc_sample3`` are on the south edge, each under its partition and in band order from west to east. Every other signal pin and the three clock pins are at the centre of the north edge. The macro must not be rotated, because its memories' supply pins run on Metal4 and are crossed by Metal5 straps.

Power
-----

The macro's supply pins are its TopMetal1 vertical straps (``VDD`` and ``VSS``), and TopMetal2 is free for the chip's own grid over the macro. The chip joins the straps from TopMetal2 along their whole length. The static IR drop inside the macro is held to 1.0% of the supply at the top level and 2.0% in each partition. The chip's own drop down to the TopMetal1 pins adds to these.

Clocks and resets
-----------------

``clk_core`` (137.5 MHz), ``clk_adc`` (40.96 MHz) and ``clk_reg`` (50 MHz) are asynchronous to each other and may come from unrelated sources. Each reset may be asserted at any time without a clock, and must be held for at least three cycles of its own clock so that its synchronizer is cleared. The outcome of a reset of one domain alone is given in the Interface manual.

Timing at the ports
-------------------

The port budgets below are the ones that the macro was closed to. The chip must deliver inputs and take outputs within them, counted from the clock at the macro's clock pin.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Budget outside the macro
   * - ``adc_sample0`` to ``3``
     - ``clk_adc``
     - input arrives within 11 ns
   * - ``meas_valid``, ``meas_data``, ``meas_ready``
     - ``clk_core``
     - 2.9 ns in and out
   * - ``reg_*``
     - ``clk_reg``
     - 9 ns in and out
   * - every port in scan shift
     - 25 MHz
     - 10 ns in and out

Inputs are timed with an ``sg13g2_buf_4`` driver and outputs with a 20 fF load. Hold is met with zero external delay.

Scan
----

The macro has 41 scan chains, each on one bit of ``scan_in`` and ``scan_out``. Bits 0 to 31 are the partitions' chains (bits 8b to 8b + 7 for band b, bit 8b in ``clk_adc`` and the others in ``clk_core``), and bits 32 to 40 are the top level's (bit 32 in ``clk_adc``, bit 33 in ``clk_reg``, bits 34 to 40 in ``clk_core``). ``scan_mode`` must be high during test, which takes each reset straight from its pin, and low in operation. ``scan_en`` selects shift. Shift runs at 25 MHz on all three clock pins.
