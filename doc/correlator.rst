Correlator arithmetic
=====================

Each partition correlates its band's samples against the replicas of its enabled channels, one block of 2,048 samples at a time. For every enabled channel, in ascending channel order, the block is streamed once through the datapath, eight samples a cycle. This manual defines the sums and phases that a dump reports, sample by sample, so that a model can reproduce them exactly. How the hardware reaches them is in the specification.

Channel state
-------------

.. list-table::
   :header-rows: 1

   * - Symbol
     - Bits
     - Meaning
   * - P
     - 32
     - carrier phase, cycles times 2^32
   * - R
     - 32
     - carrier rate, two's complement, added to P each sample modulo 2^32
   * - C, F
     - 14, 32
     - code phase of tap 0: chip count C and fraction F (chips times 2^32)
   * - K
     - 32
     - code rate, added to F each sample, the carry going into C
   * - L
     - 14
     - code length in chips
   * - G1, G2
     - 14, 14
     - generator states at chip count C
   * - M1, M2
     - 14, 14
     - generator feedback masks
   * - S1, S2
     - 14, 14
     - generator states at chip 0
   * - d
     - 1 to 4
     - tap spacing in samples

The code phase is written as one number Phi = C * 2^32 + F, which runs modulo L * 2^32. K must not exceed 3 * 2^29 (3/8 chip a sample, 15.36 Mchip/s at 40.96 MSa/s), because the datapath advances the code generators by at most three chips for every eight samples.

Code
----

A generator state g is stepped as ``g' = (g >> 1) ^ (g[0] ? M : 0)``. The chip of index j (0 to L - 1) is ``b(j) = g1_j[0] ^ g2_j[0]``, where ``g1_j`` and ``g2_j`` are S1 and S2 stepped j times. A chip of 0 gives a replica of +1 and a chip of 1 gives -1. G1 and G2 must be the states of chip C, so that the replica depends only on the code phase.

Taps
----

The taps are numbered 0 to ``TAPS`` - 1, and tap ``c = (TAPS - 1) / 2`` is the prompt. For a sample n whose tap-0 code phase is ``Phi(n)``, tap k uses the chip

    ``j_k(n) = floor(((Phi(n) + k * d * K) mod (L * 2^32)) / 2^32)``

so a tap of higher number is earlier in the code.

Carrier wipe-off
----------------

The octant ``o = P(n)[31:29]`` selects

==== == == == == == == == ==
o    0  1  2  3  4  5  6  7
cos  2  1  -1 -2 -2 -1 1  2
sin  1  2  2  1  -1 -2 -2 -1
==== == == == == == == == ==

and the sample ``x = I + jQ`` is multiplied by ``cos - j sin``:

    ``wI(n) = I * cos + Q * sin``, ``wQ(n) = Q * cos - I * sin``

Each of wI and wQ lies within -9 to +9.

Sums and epochs
---------------

For each tap, the I sum adds ``wI(n)`` times the replica of ``j_k(n)``, and the Q sum adds ``wQ(n)`` times the same replica. Sums are 20-bit two's complement and cannot overflow within an epoch of up to 58,000 samples (2^19 / 9). A code period must be at least one block (2,048 samples) long, so that a channel has at most one epoch in a block.

After each sample, ``P`` advances by R and ``Phi`` advances by K modulo ``L * 2^32``. An epoch begins at the first sample n at which the prompt's code phase ``(Phi(n) + c * d * K) mod (L * 2^32)`` is smaller than at sample n - 1, that is where it wraps. With L = 1 the chip index stays 0, and the epochs still follow the wraps of the phase. That sample is the first of the new epoch. At the first sample of every block, the phase at sample n - 1 is taken as ``Phi(n) - K`` with the block's own K, so an epoch can begin there. At the first sample after an enable, such a dump is partial and has zero sums. Because K can change between blocks, a prompt wrap that lies within ``(c * d - 1) * |K' - K|`` of a block boundary in code phase, where K and K' are the rates of the two blocks, begins an epoch in both blocks or in neither. When an epoch begins, the sums of the epoch that ended are dumped, and the sums restart from zero with sample n.

A dump reports, for the first sample n of the new epoch:

* the block number and the sample index of n within its block (0 to 2,047);
* the carrier phase ``P(n)``;
* the prompt code fraction ``(Phi(n) + c * d * K) mod 2^32``;
* the sums of every tap over the epoch that ended.

Rates and configuration changes
-------------------------------

R and K are read from the state memory when a channel's pass starts, and hold for the whole block. A loop correction therefore takes effect at the first pass that starts after it has been written to the state memory.

Enable and first epoch
----------------------

An enable takes effect at the next block-ready event after the enable has been applied to the channel's flags. The channel's first pass starts from the configuration words with zero sums, and its first dump is marked partial, because the epoch that it ends was entered in the middle. Every later dump covers a whole code period.

Sample gap
----------

When a partition sees its sample stream stop, it abandons the pass in progress without storing it. A pass sends its dump only after it has ended, so the abandoned pass sends none. Every enabled channel keeps the state of its last completed pass, so a channel whose pass in the interrupted block had already ended has advanced by that block and the others have not. A channel that has completed a pass since its enable sends no dump at its next epoch, since that epoch spans the gap, and its dumps resume with the epoch after it. A channel whose first pass has not ended starts again from its configuration words, and its first dump is sent and marked partial.
