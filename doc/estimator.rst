Estimator
=========

The top level keeps an average of every channel's taps, fits a direct path and one echo to them, and turns the fitted direct path into carrier and code rate corrections. Each band's link receiver merges a dump into the band's history memory with the merge arithmetic below and queues the channel. The estimator then loads the channel's taps and parameters, runs eight steepest-descent iterations, writes the parameters back, and hands over two rate corrections and a measurement record. This manual defines every value bit for bit, so that a model written from it reproduces the estimator's outputs exactly.

All arithmetic is on integers. ``fl(x, n)`` is ``x`` divided by 2^n and rounded down (an arithmetic shift right), and ``sat_n(x)`` limits ``x`` to the n-bit two's complement range, -2^(n-1) to 2^(n-1) - 1. ``TAPS`` is the number of taps (7 to 11) and ``c = (TAPS - 1) / 2`` is the prompt tap.

Memory words
------------

A band's history memory holds 12 words for each of its 20 channels. Word ``12 ch + k`` holds the average of tap ``k`` for ``k`` below ``TAPS``, and word ``12 ch + 11`` holds the loop-filter state. Words for taps from ``TAPS`` to 10 are unused.

.. list-table::
   :header-rows: 1

   * - Bits
     - Tap word ``12 ch + k``
   * - [23:0]
     - I average, two's complement, in units of 1/16 of a sum's least significant bit
   * - [47:24]
     - Q average, same format
   * - [63:48]
     - side data slice ``k``: 0 block number, 1 generation in bit 15 and sample index in [10:0] (other bits zero), 2 and 3 carrier phase [15:0] and [31:16], 4 and 5 prompt code fraction [15:0] and [31:16], zero for ``k`` from 6

The side data are those of the dump header and phase beat of the latest merged dump (Interface, section Tap link).

.. list-table::
   :header-rows: 1

   * - Bits
     - Loop-filter state word ``12 ch + 11``
   * - [23:0]
     - phase error of the last fit, the direct path's phi0 read as two's complement
   * - [47:24]
     - delay error of the last fit, the direct path's tau0
   * - [63:48]
     - zero

The receiver writes the state word as zero at the channel's first full dump, and the estimator writes it at the end of every fit.

The parameter memory holds three words for each channel number ``n`` (0 to 79, band times 20 plus channel), at words ``3n``, ``3n + 1`` and ``3n + 2``. Bits [63:48] are zero.

.. list-table::
   :header-rows: 1

   * - Word
     - [23:0]
     - [47:24]
   * - ``3n``
     - a0
     - tau0
   * - ``3n + 1``
     - phi0
     - a1
   * - ``3n + 2``
     - tau1
     - phi1

Parameters
----------

Path 0 is the direct path and path 1 the echo. Each path has an amplitude, a delay and a phase of 24 bits.

.. list-table::
   :header-rows: 1

   * - Parameter
     - Format
     - After an update
     - Used by the datapath
   * - ``a_p``
     - two's complement, units of the averages
     - limited to 0 to 2^23 - 1
     - ``a'_p = fl(a_p, 8)``, 16 bits
   * - ``tau_p``
     - two's complement, chips times 2^20 (plus or minus 8 chips)
     - limited to -2^23 to 2^23 - 1
     - ``tau'_p = fl(tau_p, 8)``, chips times 2^12, 16 bits
   * - ``phi_p``
     - unsigned, cycles times 2^24
     - wraps modulo 2^24
     - table index ``i_p = fl(phi_p + 2^15, 16) mod 256``

The eight low bits of every parameter are below the datapath's resolution. They let small steps accumulate over iterations.

Settings
--------

The settings are four read/write registers at word addresses 0x0004 to 0x0007. Bits not listed read 0 and ignore writes. Addresses 0x0008 to 0x000F are unused.

.. list-table::
   :header-rows: 1

   * - Address
     - Bits
     - Name
     - Reset
     - Use
   * - 0x0004
     - [3:0]
     - ``step_amplitude``
     - 8
     - amplitude step shift ``n_a``
   * - 0x0004
     - [7:4]
     - ``step_delay``
     - 11
     - delay step shift ``n_tau``
   * - 0x0004
     - [11:8]
     - ``step_phase``
     - 14
     - phase step shift ``n_phi``
   * - 0x0004
     - [27:16]
     - ``echo_start``
     - 1024
     - starting echo delay, chips times 2^12
   * - 0x0005
     - [11:0], [27:16]
     - ``spacing0``, ``spacing1``
     - 1024, 1024
     - tap spacing of bands 0 and 1, chips times 2^12
   * - 0x0006
     - [11:0], [27:16]
     - ``spacing2``, ``spacing3``
     - 1024, 1024
     - tap spacing of bands 2 and 3, chips times 2^12
   * - 0x0007
     - [4:0]
     - ``carrier_proportional``
     - 9
     - carrier loop shift on the change of phase error
   * - 0x0007
     - [12:8]
     - ``carrier_integral``
     - 13
     - carrier loop shift on the phase error
   * - 0x0007
     - [20:16]
     - ``code_proportional``
     - 6
     - code loop shift on the change of delay error
   * - 0x0007
     - [28:24]
     - ``code_integral``
     - 31
     - code loop shift on the delay error

The reset words are therefore 0x0400_0EB8, 0x0400_0400, 0x0400_0400 and 0x1F06_0D09. A fit uses the settings as they were in the cycle of its ``fit_start``. A loop shift of 31 turns its term off. The tap spacing is ``d`` times the code rate in chips a sample, so every channel of a band should use the same ``d``.

The amplitude step is stable at every tap spacing for ``step_amplitude`` up to 9 at ``TAPS`` = 7 and up to 8 at ``TAPS`` = 11, so the reset value of 8 suits both. An amplitude update changes the model at tap ``k`` by ``T_pk / 4096`` times the change of ``a'_p``, so one update scales the residual along the two paths by ``1 - g``, with

    ``g = (sum T_0k^2 + sum T_1k^2) 2^(n_a - 12) / 4096^2``, at most ``2 TAPS 2^(n_a - 12)``

and the amplitudes converge while ``g`` stays below 2. ``g`` is largest when every tap lies close to both paths, that is at a narrow spacing. With a larger step the update overshoots there, the lower limit of 0 clips both amplitudes, and the fit can end with a0 = a1 = 0. The reset phase and delay steps suit a prompt sum of about 5,000. Each doubling of the prompt amplitude needs the phase and delay steps lowered by one to stay stable.

Merge
-----

A receiver merges the ``TAPS`` sums ``(sI_k, sQ_k)`` of a dump (20 bits each) into the averages ``(yI_k, yQ_k)``. Before a merge it aligns the dump's sign to the averaged prompt, because data bits and secondary codes flip whole dumps. With ``s`` the dump's prompt sums and ``y`` the averaged prompt,

    ``p = sat_6(fl(sI_c, 7))``, ``q = sat_6(fl(sQ_c, 7))``, ``u = sat_6(fl(yI_c, 11))``, ``v = sat_6(fl(yQ_c, 11))``

and the dump is negated when ``p u + q v < 0``. Both pairs are thus taken at one scale, 128 sum units, and limited to 6 bits. The limit keeps the sign of each component, so aligned and opposed prompts are told apart at any strength, and a prompt of 1,000 sum units still spans eight steps.

Each tap, I and Q alike, is then merged as

    ``x = 16 s`` or ``x = -16 s`` when the dump is negated
    ``y' = x`` at the channel's first full dump, else ``y' = y + fl(x - y, 2)``

so each average weighs the new dump by a quarter. The first full dump is not aligned, since there is no average yet. A sum is below 2^19 in magnitude (Correlator arithmetic, section Sums and epochs), so ``x`` fits 24 bits, and ``y'`` lies between ``y`` and ``x`` and fits as well.

Fit
---

The fit starts from the stored parameters, or at a channel's first fit from the starting parameters a0 = 0, tau0 = 0, phi0 = 0, a1 = 0, tau1 = 256 ``echo_start`` and phi1 = 0, which are written at the end of the fit and never read before. Each of the eight iterations computes the residuals of all taps with the current parameters, then the gradients, then updates the six parameters. The record and the parameter memory receive the parameters after the eighth update.

The averages enter as ``y'I_k = fl(yI_k, 8)`` and ``y'Q_k = fl(yQ_k, 8)``, 16 bits each.

Tap delay and triangle
~~~~~~~~~~~~~~~~~~~~~~

Tap ``k`` lies at the delay ``t_k = (c - k) s`` in chips times 2^12, where ``s`` is the spacing setting of the channel's band. A tap of higher number is earlier in the code, so it sees a shorter delay. For each path and tap,

    ``x = t_k - tau'_p``
    ``T_pk = 4095 - |x|`` and ``S_pk = +1`` (``x >= 0``) or ``-1`` (``x < 0``), when ``|x| < 4096``
    ``T_pk = 0`` and ``S_pk = 0`` otherwise

``T`` is the code's triangle in units of 1/4096, and ``S`` is its slope with respect to ``tau_p``.

Phase table
~~~~~~~~~~~

With ``i = i_p``, ``h = fl(i, 6)`` (the quadrant) and ``m = i mod 64``, the table gives

.. list-table::
   :header-rows: 1

   * - ``h``
     - ``C_p``
     - ``N_p``
   * - 0
     - ``Q(64 - m)``
     - ``Q(m)``
   * - 1
     - ``-Q(m)``
     - ``Q(64 - m)``
   * - 2
     - ``-Q(64 - m)``
     - ``-Q(m)``
   * - 3
     - ``Q(m)``
     - ``-Q(64 - m)``

where ``Q(j) = round(4095 sin(pi j / 128))`` for ``j`` from 0 to 64, so ``C_p`` and ``N_p`` are the cosine and sine of ``phi_p`` times 4095. ``Q(0)`` to ``Q(64)`` are:
0, 100, 201, 301, 401, 501, 601, 700, 799, 897, 995, 1092, 1189, 1285, 1380, 1474, 1567, 1659, 1751, 1841, 1930, 2018, 2105, 2191, 2275, 2358, 2439, 2519, 2598, 2675, 2750, 2824, 2896, 2966, 3034, 3101, 3165, 3228, 3289, 3348, 3405, 3460, 3512, 3563, 3611, 3658, 3702, 3744, 3783, 3821, 3856, 3888, 3919, 3947, 3972, 3996, 4016, 4035, 4051, 4064, 4075, 4084, 4090, 4094, 4095.

Model and residual
~~~~~~~~~~~~~~~~~~

Every product in the fit is a 16-bit two's complement ``X`` times a 13-bit two's complement ``Y`` (a triangle, cosine or sine, at most 4,095 in magnitude). The product is below 2^27 in magnitude, and ``fl(X Y, 12)`` is kept, which always fits 16 bits.

Once an iteration, each path's amplitude is turned to its phase (the first multiply):

    ``AI_p = fl(a'_p C_p, 12)``, ``AQ_p = fl(a'_p N_p, 12)``

For each tap, the model of each path (the second multiply) and the residual are

    ``mI_pk = fl(T_pk AI_p, 12)``, ``mQ_pk = fl(T_pk AQ_p, 12)``
    ``rI_k = sat_16(y'I_k - mI_0k - mI_1k)``, ``rQ_k = sat_16(y'Q_k - mQ_0k - mQ_1k)``

Gradients
~~~~~~~~~

Over the taps of an iteration, each path accumulates

    ``RI_p = sum fl(T_pk rI_k, 12)``, ``RQ_p = sum fl(T_pk rQ_k, 12)``, ``DI_p = sum S_pk rI_k``, ``DQ_p = sum S_pk rQ_k``

in 20 bits, which cannot overflow, since each of at most 11 terms is at most 2^15 in magnitude. With ``R'`` and ``D'`` these sums limited by ``sat_16``, the three gradients of each path are

    ``G_phi = fl(RQ' C, 12) - fl(RI' N, 12)``
    ``G_a = fl(RI' C, 12) + fl(RQ' N, 12)``
    ``G_tau = fl(DI' C, 12) + fl(DQ' N, 12)``

each of 17 bits. ``G_a`` is the projection of the residual on the path, which is the negative gradient of the squared residual with respect to the amplitude. ``G_phi`` and ``G_tau`` are the negative gradients with respect to the phase and delay divided by the path's amplitude. That amplitude is never negative after an update, so every step still goes downhill, and a path whose amplitude is still small can turn and move.

Updates
~~~~~~~

With the step shifts ``n`` from the settings, each parameter steps by ``Delta = fl(G 2^n, 4)``, which is below 2^27 in magnitude:

    ``phi_p = (phi_p + Delta_phi) mod 2^24``
    ``a_p = a_p + Delta_a``, limited to 0 to 2^23 - 1
    ``tau_p = tau_p + Delta_tau``, limited to -2^23 to 2^23 - 1

The wrap of the phase lets an echo's phase pass through plus or minus pi without sticking. A step is a shift, one add of 29 bits and a limit, in one cycle.

Ranges
~~~~~~

.. list-table::
   :header-rows: 1

   * - Value
     - Largest magnitude
     - Bits
   * - ``y'``, ``a'``, ``tau'``
     - 2^15
     - 16
   * - ``t_k``
     - 5 x 4,095 = 20,475
     - 16
   * - ``x``
     - 20,475 + 32,768 = 53,243
     - 17
   * - ``T``, ``C``, ``N``
     - 4,095
     - 13 with sign
   * - ``AI``, ``AQ``, ``mI``, ``mQ``, every kept product
     - 32,760
     - 16
   * - ``y' - mI_0 - mI_1`` before the limit
     - 98,288
     - 18
   * - ``RI``, ``RQ``, ``DI``, ``DQ``
     - 11 x 32,768 = 360,448
     - 20
   * - ``G``
     - 65,520
     - 17
   * - ``Delta``
     - 65,520 x 2^11
     - 28

Loop filters
------------

After the eighth update, the phase error ``e_phi`` is phi0 read as a 24-bit two's complement number (plus or minus half a cycle), and the delay error ``e_tau`` is tau0. With ``b_phi`` and ``b_tau`` the errors in the state word read at the start of the fit,

    ``L(v, n) = 0`` when ``n`` is 31, else ``fl(v, n)``
    ``carrier = L(e_phi - b_phi, carrier_proportional) + L(e_phi, carrier_integral)``
    ``code = -(L(e_tau - b_tau, code_proportional) + L(e_tau, code_integral))``

Both are 32-bit two's complement corrections that the partition adds to the channel's carrier rate and code rate (Interface, section Update link). They are at most 2^24 + 2^23 in magnitude. A positive phase error means the signal's carrier leads the replica, so the carrier rate rises. A positive delay error means the signal arrives after the prompt, so the code rate falls. With a proportional shift alone the loop is of first order, and the integral term makes it second order. The new state word holds ``e_phi`` and ``e_tau``.

The filter forms one term a cycle and adds it a cycle later, so its term register and step count load only in the four cycles after the start, and the partial sum only in the four cycles after that. Each of these groups is clocked through its own gate (``u_term_gate`` and ``u_partial_gate``) below the estimator's step clock, and the carrier and code totals are gated on their last sum.

Record and corrections
----------------------

A fit ends with one correction transfer and one record transfer. The top sends the corrections as two update messages and the record as a measurement record (Interface, section Measurement stream).

.. list-table::
   :header-rows: 1

   * - Output
     - Contents
   * - ``correction_channel``, ``record_channel``
     - channel number of the fit
   * - ``correction_generation``, ``record_generation``
     - bit 15 of side data slice 1
   * - ``carrier_correction``, ``code_correction``
     - the loop filter's results
   * - ``record_block``
     - side data slice 0
   * - ``record_sample_index``
     - bits [10:0] of side data slice 1
   * - ``record_carrier_phase``
     - slices 3 and 2
   * - ``record_code_fraction``
     - slices 5 and 4
   * - ``record_parameters``
     - a0 in [23:0], then tau0, phi0, a1, tau1 and phi1 in 24-bit fields up to [143:120]

Sequence and timing
-------------------

A fit starts with a one-cycle ``fit_start`` while ``fit_busy`` is low, and ``fit_busy`` is high from the next cycle until the correction and the record have both been accepted and the last memory write has been made. Every output is held while its request or valid is high and not yet taken.

.. list-table::
   :header-rows: 1

   * - Step
     - Memory accesses
   * - load
     - parameter reads of words ``3n``, ``3n + 1`` and ``3n + 2`` (not at a first fit), then a history read of word ``12 ch + 11``, held until granted
   * - iterate
     - history reads of words ``12 ch`` to ``12 ch + TAPS - 1`` in that order in the first iteration, each held until granted, and none in the later iterations
   * - finish
     - parameter writes of the three words, and a history write of the state word, held until granted

Read data of both memories arrive three cycles after the request is granted, because every input of a top memory comes from an input stage (two cycles in release 1.3). The state word is requested two cycles after the load begins, also at a first fit, and when it is granted at once it arrives with the last parameter word. The first iteration begins in the cycle after its read data arrive. The estimator keeps the 32 bits of each tap that the fit uses (``y'I_k`` and ``y'Q_k``) in a ring of ``TAPS`` registers as they arrive in the first iteration, and the later iterations take the taps from the ring through the same three stages, in the same order. The taps waiting to be fitted, at most two, are the two that entered the ring last, and the fit reads the older of them, so no other register holds a tap. A tap is requested while fewer than two taps are held or on their way, counting every stage of the read. A tap then arrives in the cycle before it is needed, with no cycle to spare, so a read of the first iteration that waits for the history port stops the fit for as many cycles as it waits. An iteration takes ``4 TAPS + 14`` cycles, 42 at ``TAPS`` = 7 (58 at ``TAPS`` = 11), and taps enter every four cycles. When the tap that the iteration needs next has not arrived, the whole fit stops until it does. The cycle counts in this section leave the stopped cycles out. A path's phase, amplitude and delay are updated in that order, one and then two cycles apart. From the update of a parameter register to the last residual that uses it takes at most 8 cycles: the phase table and triangle (1 cycle), the first multiply (2), the register that holds its product for the second multiply (1), the second multiply (2), the path sum and residual (1), and one cycle for the Q half, which follows the I half through both multiplies. The loop filters start with the last delay update and take five cycles, because each term is shifted in one cycle and added in the next. With every request granted at once, ``correction_valid`` and ``record_valid`` rise ``32 TAPS + 126`` cycles after the cycle of ``fit_start``, 350 at ``TAPS`` = 7 (478 at ``TAPS`` = 11), and with ``correction_ready`` and ``record_ready`` high the next fit can start ``32 TAPS + 127`` cycles after the last, 351 at ``TAPS`` = 7 (479 at ``TAPS`` = 11). Each is one cycle more than in release 1.3, from the longer load. Eighty fits thus take 28,080 cycles (38,320 at ``TAPS`` = 11) plus the wait for the first merge. In the top, the update transmitter takes a correction with its second beat, a cycle after the correction is offered at the earliest, and the fit queue raises ``fit_start`` from a register, a cycle after the first cycle in which ``fit_busy`` is low, so fits start at least ``32 TAPS + 129`` cycles apart, 353 at ``TAPS`` = 7, and eighty take at least 28,240 cycles. A receiver's merge keeps the merge engine busy for ``4 TAPS + 8`` cycles, 36 at ``TAPS`` = 7, and its accesses to the band's history port, ``3 TAPS + 9`` of them or ``2 TAPS + 9`` at a first dump, fall within as many consecutive cycles. Only the load, the first iteration and the state write use the history port. A merge can stop a fit for at most ``4 TAPS + 8`` cycles, 36 at ``TAPS`` = 7, and the staged beats of its dump, which are written in the cycle after each arrives, for ``2 + ceil(2 TAPS / 3)`` more, 7 at ``TAPS`` = 7. The 80 dumps of one block therefore add at most 3,440 cycles, and the total, about 31,700 cycles besides the wait for the first merge, stays within the 50,000 cycles that the specification allows. The workload's ``fit_cycles``, which is counted from outside the fits and so over-estimates the time that they take, is 29,552 at ``TAPS`` = 7 with ``clk_core`` at 137.5 MHz and 29,496 at 160 MHz (29,720 and 29,693 in release 1.3). The estimator's clock is gated off while ``fit_busy`` is low and no ``fit_start`` is present.

A merge of a channel between two of the estimator's reads of the same channel would give a fit a mixture of old and new averages. The estimator therefore raises ``fit_loading`` from its ``fit_start`` until the last tap read of the first iteration is granted, ``4 TAPS + 4`` cycles when every read is granted at once (32 at ``TAPS`` = 7, 48 at ``TAPS`` = 11), and the receivers do not start a merge of the channel being fitted while it is high. A merge later in the fit changes only the history memory, and the fit goes on with the taps that it keeps, so it sees the averages before the merge and the next fit of the channel those after it. The merge writes the state word only at a channel's first full dump, which arrives a code period after the enable, when no fit of the channel's old generation is running.
