Interface
=========

Vendome-CORR is seen from outside through four sample inputs, a register port, a measurement stream, three clocks with their resets, and the scan ports. Inside, the four partitions and the top level talk over one tap link and one update link per partition. This manual gives everything that can be observed at these ports, so that the block can be verified from it. It describes revision 2. Release 1.3 differs only in that a register access takes fewer core cycles (section Register port) and ``step_amplitude`` resets to 10 (0x0004 reads 0x0400_0EBA after a reset), and release 1.2 also in that beat 0 of a measurement record carries no sequence number (bits [15:0] are zero) and ID reads 0x5643_0001.

Top-level ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``
     - in
     - 1
     - 
     - core clock, 137.5 MHz
   * - ``clk_adc``
     - in
     - 1
     - 
     - sample clock, 40.96 MHz
   * - ``clk_reg``
     - in
     - 1
     - 
     - register-port clock, 50 MHz
   * - ``rst_core_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``rst_adc_n``
     - in
     - 1
     - async
     - sample reset, active low
   * - ``rst_reg_n``
     - in
     - 1
     - async
     - register-port reset, active low
   * - ``adc_sample0`` to ``3``
     - in
     - 4
     - clk_adc
     - one sample a cycle for bands 0 to 3
   * - ``meas_valid``
     - out
     - 1
     - clk_core
     - measurement beat valid
   * - ``meas_data``
     - out
     - 64
     - clk_core
     - measurement beat
   * - ``meas_ready``
     - in
     - 1
     - clk_core
     - receiver can take a beat
   * - ``reg_req``
     - in
     - 1
     - clk_reg
     - register request
   * - ``reg_write``
     - in
     - 1
     - clk_reg
     - 1 for a write
   * - ``reg_addr``
     - in
     - 16
     - clk_reg
     - register word address
   * - ``reg_wdata``
     - in
     - 32
     - clk_reg
     - write data
   * - ``reg_ack``
     - out
     - 1
     - clk_reg
     - register acknowledge
   * - ``reg_rdata``
     - out
     - 32
     - clk_reg
     - read data, valid while ``reg_ack`` is high
   * - ``scan_en``
     - in
     - 1
     - 
     - scan shift enable
   * - ``scan_mode``
     - in
     - 1
     - 
     - scan mode, held 0 in operation
   * - ``scan_in``
     - in
     - 41
     - 
     - one bit a chain
   * - ``scan_out``
     - out
     - 41
     - 
     - one bit a chain

The three clocks are asynchronous to each other. ``scan_mode`` and ``scan_en`` must be held low in operation.

Samples
-------

A sample is ``{I sign, I magnitude, Q sign, Q magnitude}``, bit 3 first. A sign bit of 1 is negative and a magnitude bit of 1 is 3, so each of I and Q is one of -3, -1, +1 and +3. Each band takes one sample on every rising edge of ``clk_adc``. After a sample reset, a partition takes its first sample at the third rising edge at which its own ``rst_adc_n`` input is high, because it releases the reset through a two-flop synchronizer. At the top level the reset first passes the top's own two-flop synchronizer, so the first sample is the one taken at the fifth rising edge at which the ``rst_adc_n`` port is high.

``clk_adc`` may run slower than 40.96 MHz and may stop in either phase, as long as each high and low phase lasts at least 12.2 ns. It must not run faster. Samples, blocks and the NCO phases follow its rising edges alone, so a slow or stopped clock delays the samples that follow and is not a sample gap. The core sees a block as ready a few core cycles after the third rising edge that follows the block's last sample. While the clock is stopped no further block becomes ready, so once the block in hand has ended no block notice is sent and BLOCKCYC keeps its value. The cycle count of a block notice starts at the block-ready event, so a slow or stopped ``clk_adc`` does not add to it.

Samples are counted in blocks of 2,048. The first block after the end of a sample reset is written but not processed, because it proves that the sample stream is running. Blocks are numbered from 0 in each core domain, starting with the first block that the core processes after the later of the end of the core reset and the last sample gap. A block that was completed before the core reset ended is not processed. The four bands see the same sample reset release on the same ``clk_adc`` edge, so a sample instant has the same block number and sample index in every band.

Register port
-------------

The register port is a four-phase handshake in the ``clk_reg`` domain. The requester drives ``reg_write``, ``reg_addr`` and ``reg_wdata`` and raises ``reg_req``, and holds all four until ``reg_ack`` rises. Read data is valid on ``reg_rdata`` while ``reg_ack`` is high. The requester then lowers ``reg_req``, and the block lowers ``reg_ack``. A new request may be raised once ``reg_ack`` is low. The latency from ``reg_req`` to ``reg_ack`` is not fixed. It is counted in rising ``clk_reg`` edges, from the first at which ``reg_req`` is high to the one at which ``reg_ack`` rises, both included, which is the number of falling edges that a requester driving and sampling on falling edges waits after the one on which it raises ``reg_req``. The register side takes two ``clk_reg`` cycles to capture the request and pass it to the core, and three to return the acknowledge. In between, the core takes the number of core cycles in the table, counted as the ``clk_core`` edges from the first that samples the request to the one that raises the acknowledge for the register side, both included. An access that sends a message also waits for the band's update link, and a PARAM access of a fitted channel waits until the estimator is idle. A read of ID, STATUS, DROPPED, BLOCKCYC or a setting therefore takes 6 ``clk_reg`` cycles with ``clk_core`` at 160 MHz, and 6 or 7 at 137.5 MHz, depending on the phase of the clocks. A request raised soon after ``reg_ack`` falls takes longer, because the register side holds it until it has seen the acknowledge of the previous access low, three ``clk_core`` edges and then two ``clk_reg`` edges after ``reg_ack`` falls. A request counts as raised in the n-th cycle after an event when the n-th rising ``clk_reg`` edge after the event is the first to sample it. Raised in the first cycle in which ``reg_ack`` is low (on the falling edge at which a requester on falling edges first sees it low), a request takes one cycle more at 160 MHz and one or two more at 137.5 MHz. Raised in the second, it takes up to one more at 137.5 MHz and no more at 160 MHz, and raised later it takes the cycles given above. After a reset the register side passes a request to the core no earlier than the fifth rising ``clk_reg`` edge at which ``rst_reg_n`` is high, and no earlier than the fifth rising ``clk_reg`` edge after the second rising ``clk_core`` edge at which ``rst_core_n`` is high, because the register reset passes two synchronizers in a row and the core reset three. A request raised in the first cycle after ``rst_reg_n`` ends therefore takes three cycles more, in the second two more and in the third one more. One raised in the first cycle after ``rst_core_n`` ends takes three or four more, in the second two or three more, in the third one or two more and in the fourth up to one more, depending on when the reset ends against the two clocks. A request raised later after either reset takes the cycles given above.

.. list-table::
   :header-rows: 1

   * - Access
     - Core cycles
     - Release 1.3
   * - ID, STATUS, DROPPED, BLOCKCYC, settings and CONTROL reads, writes that send no message, unused addresses, PARAM accesses of a channel whose first fit since the core reset has not started
     - 6
     - 5
   * - PARAM read of a fitted channel
     - 11
     - 9
   * - PARAM write of a fitted channel
     - 12
     - 10

Every access has one more core cycle than in release 1.3 for the decode of its address. A PARAM access, and a write that reads the configuration flags (an enable, a disable, or a CONFIG write to a disabled channel whose flag word has been written before), has one more again for the parameter memory's input stage. CONFIG and CONTROL writes that send a message take these cycles in addition to the wait for the update link.

Addresses are word addresses. Unused addresses read 0 and ignore writes. Bits above the widths shown read 0.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Contents
   * - 0x0000
     - ID
     - read
     - 0x5643_0002
   * - 0x0001
     - STATUS
     - read, W1C
     - [3:0] sample gap seen by band 0 to 3; [4] a measurement record was dropped; [5] an enable was refused because the channel's configuration was incomplete
   * - 0x0002
     - DROPPED
     - read
     - number of dropped measurement records, saturating at 0xFFFF; a write clears it
   * - 0x0003
     - BLOCKCYC
     - read
     - most core cycles from a block-ready event to the end of that block's last pass, over all bands, since the last write, saturating at 0xFFFF; a write clears it
   * - 0x0004-0x000F
     - ESTIMATE
     - read,write
     - estimator and loop-filter settings, given in the estimator manual
   * - 0x1000-0x13FF
     - CONFIG
     - write
     - channel configuration word: address bits [9:8] band, [7:3] channel, [2:0] word
   * - 0x1800-0x187F
     - CONTROL
     - read,write
     - channel control: address bits [6:5] band, [4:0] channel; bit 0 enable, bit 1 generation (read only)
   * - 0x2000-0x227F
     - PARAM
     - read,write
     - fitted parameter: address bits [9:3] channel number 0 to 79 (band times 20 plus channel), [2:0] parameter 0 to 5; 24 bits

A channel number of 20 to 31 in CONFIG or CONTROL, a parameter number of 6 or 7, or a channel number of 80 or more in PARAM, is an unused address. CONFIG reads return 0.

Writing 1 to a CONTROL enable bit while the channel is disabled sends an enable message, and writing 0 while it is enabled sends a disable message. Any other write to CONTROL changes nothing. A write to CONFIG or CONTROL is acknowledged once its message has been accepted by the partition's update link.

Parameters are, in order, the direct path's amplitude a0, delay tau0 and phase phi0, and the echo's a1, tau1 and phi1. Their formats are given in the estimator manual. Register accesses to PARAM wait while the estimator is fitting any channel, so a write takes effect before the next fit and a read returns the result of the last fit. Until a channel's first fit after the core reset, its PARAM addresses read 0 and ignore writes, and an access to them does not wait for the estimator. A channel counts as fitted from the start of its first fit, so an access from then on waits for that fit and reads its result. A channel's first fit after an enable starts from the starting parameters, so a write made before it is lost.

Channel configuration
---------------------

A channel is configured while it is disabled, by its eight configuration words. Enabling a channel needs every one of its eight words to have been written since the later of the end of the last core reset and the channel's last disable, because a channel's running state replaces its configuration words. A word written while the channel is enabled is ignored and does not count. An enable with a word missing is refused, STATUS bit 5 is set and the channel stays disabled.

.. list-table::
   :header-rows: 1

   * - Word
     - Name
     - Contents
   * - 0
     - carrier phase
     - [31:0] carrier phase in cycles times 2^32
   * - 1
     - code fraction
     - [31:0] fraction of a chip of the code phase, times 2^32
   * - 2
     - carrier rate
     - [31:0] carrier phase step per sample, two's complement, cycles times 2^32
   * - 3
     - code rate
     - [31:0] code phase step per sample, chips times 2^32, at most 3/8 chip a sample (Correlator arithmetic, section Channel state)
   * - 4
     - code count
     - [13:0] chip count of the code phase; [29:16] code length in chips, 1 to 16,383
   * - 5
     - code state
     - [13:0] first generator state and [29:16] second generator state at that chip count
   * - 6
     - first generator
     - [13:0] feedback mask; [29:16] state at chip 0
   * - 7
     - second generator
     - [13:0] feedback mask; [29:16] state at chip 0; [31:30] tap spacing minus 1

The code phase that words 1, 4 and 5 give is that of the latest tap (tap 0), not the prompt. The correlator manual defines the arithmetic.

A channel is in one of two states, disabled and enabled. After a core reset all 80 channels are disabled with generation 0. Every enable inverts the channel's generation bit. A disable stops the channel at once: a pass in progress is abandoned, a pending store of its state is cancelled, any copy of its state held in registers is invalidated, and no dump of it starts after the disable has been applied. A dump whose first beat has already been sent is completed, because messages never interleave. The first pass after an enable always loads the state from the configuration words.

Measurement stream
------------------

``meas_valid`` and ``meas_ready`` follow the usual valid/ready rule: a beat moves on every ``clk_core`` edge at which both are high, and once ``meas_valid`` is high the beat must not change until it moves. A record is five beats, sent back to back whenever the receiver is ready. The first beat has bits [63:60] equal to 1010 and beats 2 to 4 have them zero, so a receiver can find a record's start. Beat 1 carries a code fraction there, which may take any value.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - [63:60] 1010; [59:53] channel number 0 to 79; [52] generation; [51:36] block number of the epoch; [35:25] sample index of the epoch in its block; [24:16] zero; [15:0] record sequence number
   * - 1
     - [31:0] carrier phase at the epoch; [63:32] prompt code fraction at the epoch
   * - 2
     - [23:0] a0; [47:24] tau0; [63:48] zero
   * - 3
     - [23:0] phi0; [47:24] a1; [63:48] zero
   * - 4
     - [23:0] tau1; [47:24] phi1; [63:48] zero

The epoch of a record is the first sample of the code period that follows the one whose taps were fitted. Its block number and sample index and its NCO phases are those that the partition reported in the dump. The parameters are those after the eighth iteration of the fit. Every merged dump is normally followed by a fit and its record. When the estimator falls behind, several merges of a channel can precede one fit, whose record carries the latest of those dumps, and the earlier dumps of the channel get no record and take no sequence number.

A record is written into a measurement buffer of two records. A record keeps its place until its last beat is presented on ``meas_data``. A record that finds the buffer full is dropped, DROPPED is counted up and STATUS bit 4 is set. With ``meas_ready`` held low, the first two records are kept and the third is dropped.

Every record written into the buffer takes a sequence number, whether it is kept or dropped. The number is the count, modulo 65,536, of the records written since the end of the last core reset and before this one, and the first record after a core reset carries 0. A receiver therefore sees each dropped record as a gap of one in the numbers. A record of a fit whose channel was enabled or disabled since the fit started is discarded before it reaches the buffer (section Where requests meet) and takes no number.

Resets
------

Each reset is asserted asynchronously and released synchronously in its own domain. A reset of one domain leaves the others running. While any reset that a port depends on is asserted, its valid, ready, request and acknowledge outputs are low, so no port accepts a transfer then.

.. list-table::
   :header-rows: 1

   * - Reset alone
     - Outcome
   * - ``rst_adc_n``
     - Sample capture stops. Each partition sees its sample stream stop, abandons a pass in progress without storing it, discards every channel's epoch in progress (no dump is sent for an epoch that spans the gap), sends a gap notice that sets STATUS bits [3:0] if a block has been written since the previous sample reset, and waits. After the reset ends, the first block is written and not processed, and processing resumes with the second. Dumps resume at each channel's next full epoch. NCO phases do not advance over the gap. Record numbering continues.
   * - ``rst_core_n``
     - Every channel is disabled with generation 0 and its configuration marked unwritten, the estimator stops, pending fits, updates and records are dropped, and ``meas_valid`` is low. STATUS, DROPPED and BLOCKCYC are cleared and the settings take their reset values. Record numbering restarts (section Measurement stream). A register access in progress is dropped, and a request that is lowered during the reset is not performed after it. A request that is still held high once both the core and register resets have ended is taken as a new request and acknowledged.
   * - ``rst_reg_n``
     - The register port's flops are cleared and ``reg_ack`` is low. An access that the core had already begun is completed in the core but is not acknowledged. The core is otherwise unaffected, and record numbering continues.

An access interrupted by a reset may have been performed or not, and may be performed again by the requester. Every register write is idempotent except a write to STATUS, DROPPED or a CONTROL enable bit that changes state.

The reset of the other domain reaches the register-port handshake flops through a synchronizer and clears them synchronously, so a reset never clears a flop of a running domain asynchronously.

Partition ports
---------------

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Use
   * - ``clk_core``, ``clk_adc``
     - in
     - 1
     - 
     - clocks
   * - ``rst_core_n``, ``rst_adc_n``
     - in
     - 1
     - async
     - resets, already released in step with the clock by the top
   * - ``adc_sample``
     - in
     - 4
     - clk_adc
     - samples
   * - ``tap_valid``, ``tap_data``
     - out
     - 1, 64
     - clk_core
     - tap link
   * - ``tap_ready``
     - in
     - 1
     - clk_core
     - tap link
   * - ``upd_valid``, ``upd_data``
     - in
     - 1, 64
     - clk_core
     - update link
   * - ``upd_ready``
     - out
     - 1
     - clk_core
     - update link
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     - 
     - scan
   * - ``scan_in``, ``scan_out``
     - in,out
     - 8
     - 
     - chain 0 in ``clk_adc``, chains 1 to 7 in ``clk_core``

Both links are valid/ready, and every port is registered on both sides with no logic between pin and flop. A sender therefore sees ready up to three cycles late. A beat moves on every edge at which valid is high, and the receiver must take it. The sender presents each beat once, and only while ready is high or in the three cycles after ready fell. The receiver keeps room for the beats of those three cycles.

Tap link
--------

A partition sends a dump for each channel at each of its epochs, as a header, a phase beat and ``ceil(2 TAPS / 3)`` sum beats (10 beats at ``TAPS`` = 11) in one message, which pauses only while the partition sees ``tap_ready`` low. A sample gap and the end of each block's last pass are reported by single notice beats. Every block that the core processes has a block notice, also when no channel is enabled, and a block abandoned at a sample gap has none. Messages never interleave. A block's dumps leave in the order of its passes, except that two dumps that wait together leave as the table of meeting requests says, and its block notice follows them.

A partition normally ends each block well before the next one is ready. When ``tap_ready`` is held low, no pass starts while two dumps wait, and a block can still be in hand when the next block-ready event arrives. The new block is then held and started in the cycle in which the block in hand ends. It takes the next block number, its passes follow the block notice of the block in hand, and its own block notice counts the core cycles from that start instead of from its block-ready event. The samples of the block in hand are written over from shortly after the next block-ready event while ``clk_adc`` runs, so this outcome is defined only when every pass of the block in hand has started by that event.

.. list-table::
   :header-rows: 1

   * - Beat
     - Contents
   * - 0
     - [63:62] 00 for a dump, 01 for a gap notice, 10 for a block notice; dump: [4:0] channel, [5] generation, [6] first partial epoch after an enable, [31:16] block number, [42:32] sample index of the epoch, other bits zero; gap notice: other bits zero; block notice: [15:0] core cycles from the block-ready event to the end of the block's last pass, saturating at 0xFFFF, [31:16] block number, other bits zero
   * - 1
     - [31:0] carrier phase at the epoch; [63:32] prompt code fraction at the epoch
   * - 2..
     - three sums a beat in [19:0], [39:20] and [59:40], in the order tap 0 I, tap 0 Q, tap 1 I, and so on; slots past the last sum and bits [63:60] are zero

Update link
-----------

Each update is one beat. The partition holds ``upd_ready`` low whenever fewer than four entries of its update buffer are free, so no beat that the top sends in the three cycles after it lowered ready is lost.

.. list-table::
   :header-rows: 1

   * - Bits
     - Contents
   * - [63:61]
     - type: 1 configuration word, 2 enable, 3 disable, 4 carrier loop correction, 5 code loop correction; others are ignored
   * - [60:56]
     - channel 0 to 19; higher numbers are ignored
   * - [55]
     - generation, for types 4 and 5
   * - [54:52]
     - configuration word, for type 1
   * - [31:0]
     - payload: the configuration word, or a two's complement correction added to the carrier rate (type 4) or code rate (type 5)

A configuration word is taken only while the channel is disabled, and ignored otherwise. An enable is ignored while the channel is enabled, or when any of its eight configuration words has not been written since the later of the end of the core reset and the channel's last disable, and the generation is then unchanged. A disable of a disabled channel is ignored. A loop correction is dropped while the channel is disabled and when its generation differs from the channel's. A correction is applied to the stored rate, which the datapath reads at the start of each pass, so it takes effect at the channel's next block or the one after, and is never lost under a store of the channel's state.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - update write and background load or store
     - The load or store goes first. Updates are applied in arrival order in free cycles of the state memory.
   * - load of a channel and its own pending store
     - The load waits for the store. With one channel enabled its state stays in the partition's registers.
   * - configuration write and a pass of that channel
     - Not possible: the channel is disabled, so its pass and store were cancelled.
   * - loop correction and a pass of that channel
     - The correction reaches the rate word; the pass in progress keeps the rate that it loaded.
   * - two dumps ready together
     - Sent in the order of their epochs, the earlier first, by block number and then by sample index. A dump that finds the link free does not wait, so dumps that never wait together leave in the order of their passes.
   * - tap receiver and estimator on a history memory
     - The receiver goes first and the estimator waits. A merge of the channel that the estimator is fitting waits, with ``tap_ready`` low, only while the fit reads that channel's taps in its first iteration. The fit keeps those taps for its later iterations, so a fit sees the averages before or after a merge, never a mixture.
   * - register access and estimator on PARAM
     - The register access waits until the fit in progress ends.
   * - register write and loop correction on one link
     - Served in the order in which they were accepted at the top. Neither is lost.
   * - disable or enable while a fit is pending
     - The pending flag is cleared. A fit in progress completes, but its loop corrections and record are dropped. A dump whose last beat arrived before the enable or disable is not fitted. Both hold even when later enables bring the generation back to that of the fit or dump.
   * - record and full measurement buffer
     - The record is dropped and counted.
