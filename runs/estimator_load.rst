Estimator load and the amplitude step
=====================================

Two faults of revision 2's top were found by runs at the ports after its sign-off at ``6976923``. Both are mended in the RTL at ``3bf5345``, and the top is laid out again in the same outline. The partition's RTL and layout do not change.

Blocks over 5,600 cycles
------------------------

With the estimator behind its rate (about 19 fits a block at 137.5 MHz), a band's blocks took up to 7,755 cycles against the goal of 5,600, and past the next block-ready event, where the last passes read samples that the ADC had already written again. A receiver did not ask for the merge of a kept dump while the estimator fitted the same channel, from ``fit_start`` until ``fit_busy`` fell, and held ``tap_ready`` low for that time. The partition's two dump slots then filled and its scheduler launched no pass. Once the estimator falls behind, the fit queue's pointer runs over a band's channels in the order of the partition's passes, so every dump of the band meets the fit of its own channel in turn (338 to 341 cycles a dump in one block of band 1).

The estimator now keeps the 32 bits of each tap that the fit uses in a ring of ``TAPS`` registers as the first iteration reads them, and the later seven iterations take the taps from the ring. A merge waits only for ``fit_loading``, from ``fit_start`` to the grant of the first iteration's last tap read (``4 TAPS + 4`` cycles when granted at once, 48 to 56 in the estimator's unit bench with random grants at ``TAPS`` = 11). A merge later in the fit changes only the history memory, so the fit sees the averages before it and the next fit those after it, and merges and fits of one channel follow each other as before. The locked bench passes bit for bit at both grades. Only the load, the first iteration and the state write now use the history port, so ``fit_cycles`` fell.

.. list-table:: Own checks on the RTL before (``8421505``) and after (``3bf5345``), ``make check-estimator-load``
   :header-rows: 1

   * - Run
     - Before
     - After
   * - 80 channels, 7.272 ns
     - FAIL, longest block 7,059 cycles (``band 1: block 14 took 7059 cycles, above 5600``)
     - pass, longest block 5,301 cycles
   * - 80 channels, 6.25 ns
     - FAIL, longest block 6,978 cycles
     - pass, longest block 5,301 cycles
   * - band 0 alone, 7.272 ns
     - FAIL, longest block 7,755 cycles, 36 of 340 dumps wrong
     - pass, longest block 5,301 cycles, every dump as the partition model's

.. list-table:: Sign-off bench (``signoff run --only design,bench``) on the working tree of ``3bf5345``
   :header-rows: 1

   * - Figure
     - Before (``6976923``)
     - After
   * - ``bench_fit_cycles``, 7.272 ns
     - 29,861
     - 29,552
   * - ``bench_fit_cycles``, 6.25 ns
     - 29,826
     - 29,496
   * - ``bench_block_cycles``
     - 5,301
     - 5,301

Zero amplitudes at narrow spacings
----------------------------------

With the reset settings and a spacing setting of 409 (a 1,023-chip code at 1.023 Mchip/s with ``d`` = 4), every record of a strong single path carried a0 = a1 = 0. With both paths on one peak, one amplitude update scales the residual along the paths by ``1 - g`` with ``g`` up to ``2 TAPS 2^(n_a - 12)``, 3.5 at ``TAPS`` = 7 with the reset step of 10, so each update overshot and the lower limit of 0 clipped both amplitudes. ``step_amplitude`` now resets to 8 (0x0400_0EB8 at 0x0004), which keeps ``g`` below 2 at every spacing for ``TAPS`` = 7 and 11 (Estimator manual, section Settings). ``make check-narrow-spacing`` read a0 + a1 = 0 on the first three records before and 98,592, 89,472 and 90,864 against prompt averages of 90,270, 83,622 and 85,981 after.

Layout
------

The ring adds 224 flops to the top. The first top floorplan stopped (``the top region needs 1394 um of width at 0.47 utilization, over the outline's 1382 um``), since the cells now take 47.7% of the region that the outline allows. The check now asks for 48%, and the region is the outline's as before. The global route has no overflow and 46 edges in the router's reserve (run D of the Fast grade record had 177 at 47%). On the working build, sign-off's slack group of ``vendome_corr_160`` read setup +0.166 ns and hold +0.052 ns (it was +0.276 and +0.047 ns at ``6976923``). The worst setup path, from ``u_registers.number[4]`` to the register file's write gate, is not on the changed logic. The figures of the release run are in the Release record, section Release 1.4.

Not done
--------

The estimator's own unit bench (``tests/unit/multipath_estimator_tb.sv``, in no target) fails with 428 errors at ``TAPS`` = 11 on the RTL before and after the change alike, and was not mended. The change was reviewed after its RTL had been written and simulated, not before (Design review, section Review of the estimator change).
