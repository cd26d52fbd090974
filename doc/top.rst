Top level
=========

The top level holds the four partitions, a link receiver and an update transmitter for each, the five memories, the fit queue, the estimator, the measurement buffer and the register port. Everything but the register port's own side runs on ``clk_core``. The behaviour seen at the ports is defined in the Interface manual, and the merge and fit arithmetic in the Estimator manual. This manual describes how the top level is built.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Function
   * - ``u_band0`` to ``u_band3``
     - ``band_correlator``
     - partitions, with the default ``TAPS``
   * - ``g_band[b].u_receiver``
     - ``tap_receiver``
     - takes the tap link and stages each dump in the band's history memory
   * - ``u_merge``
     - ``merge_engine``
     - merges staged dumps into the history memories, one band at a time
   * - ``g_band[b].u_transmitter``
     - ``update_transmitter``
     - drives the update link with register messages and loop corrections
   * - ``u_history0`` to ``u_history3``
     - ``sram_1p_256x64``
     - tap averages, side data and loop-filter state in words 0 to 239, staged dump beats in words 240 to 252
   * - ``u_params``
     - ``sram_1p_256x64``
     - fitted parameters in words 0 to 239, configuration flags in words 240 to 249
   * - ``u_queue``
     - ``fit_queue``
     - pending flags of the 80 channels and the start of each fit
   * - ``u_estimator``
     - ``multipath_estimator``
     - fit, loop filters, corrections and records
   * - ``u_measurements``
     - ``measurement_buffer``
     - two records with their sequence numbers, and the measurement stream
   * - ``u_register_port``
     - ``register_port``
     - the handshake from ``clk_reg`` into the core
   * - ``u_registers``
     - ``register_file``
     - the register map, the channel flags and the configuration flags

``TAPS`` is taken from the package constant, which equals the partition's default. Every input of a memory comes from its input stage, one register set a memory after the port arbitration, with no logic between flop and pin. A request granted at the arbitration in one cycle therefore reaches the memory in the next. Every read data bit of a memory is captured in a flop at the macro's pins, clocked through a gate that is open only in the cycle after the read reaches the memory, so the read data can be used three cycles after the grant. Release 1.3 had no input stage and used read data two cycles after the grant. The links' pins are registered on the top's side with no logic between pin and flop.

Link receiver
-------------

A receiver takes every valid beat of its tap link. Notices are handled as they arrive: a gap notice sets its band's STATUS bit, and a block notice offers its cycle count to BLOCKCYC, which keeps the largest. Every beat is written into the spare words of the band's history memory in the cycle after it is captured, and only the channel, generation and partial bits of the header are kept in flops. A notice lands in the word of beat 0 that the next dump will overwrite. Beats 3 and later go to words 243 onwards. Beats 0 to 2 go to words 240 to 242 or 250 to 252, and the choice changes with every kept dump. The partition sees ``tap_ready`` up to three cycles late, so the first three beats of the next dump can arrive while a dump waits for its merge, and they must not overwrite it.

A dump is merged only when it is a full dump of an enabled channel with the channel's current generation. Partial dumps, stale dumps and dumps of channels 20 to 31 are dropped without lowering ``tap_ready``. A kept dump lowers ``tap_ready``. After three more cycles, in which the last beats that the partition may still send are written, the receiver asks the merge engine for a merge. It does not ask while the estimator reads the same channel's taps for a fit (``fit_loading``, the load and the first iteration, Estimator manual, section Sequence and timing). ``tap_ready`` rises again in the cycle after the merge ends. An enable or disable of the channel from the cycle in which its dump was kept makes the merge stale. A stale merge still runs, but it does not queue the channel for a fit.

Merge engine
------------

One engine, with one sign alignment and one merge datapath, serves the four receivers. It takes a waiting receiver whenever it is idle, in round-robin order from the band after the last one served. The merge reads the staged beats back and makes one access a cycle to the band's memory. Read data leave the band multiplexer into flops (the tap's two sums, its side data slice, and the prompt or tap word), so the alignment and the merge start from registers and the wires from the memories end at those flops. Each read's data are taken four cycles after its access, in the same slot of the next period of four cycles. Cycle 0 is the first cycle of the merge, the cycles of the accesses are those at the port arbitration, and ``k`` runs over the taps.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Access
     - Use
   * - 1, 2
     - reads of the staged beats that hold the prompt's I and Q sums
     - sign alignment
   * - 3
     - read of the prompt word, or at a first dump a write of zero to the state word
     - sign alignment, result held from cycle 11
   * - 5 + 4k
     - read of the staged beat that holds tap ``k``'s Q sum
     - sums of tap ``k``
   * - 6 + 4k, for ``k`` below 6
     - read of the staged header (taps 0 and 1) or phase beat (taps 2 to 5)
     - side data slice ``k``
   * - 7 + 4k
     - read of tap word ``k``, left out at a first dump
     - average into the merge in cycle 11 + 4k
   * - 12 + 4k
     - write of tap word ``k``
     - merged average and side data slice ``k``

A tap whose I and Q sums lie in two beats takes the I sum from the beat read for the tap before. A merge lasts ``4 TAPS + 8`` cycles, 36 at ``TAPS`` = 7 (52 at ``TAPS`` = 11), and ``tap_ready`` is low for ``4 TAPS + 12`` cycles, 40 (56), from the last beat of the dump when the engine is free. Eighty merges take about 3,000 cycles (4,300), within one block of 6,875. A band sends at most one dump a channel pass (about 280 cycles). Before its own merge a receiver can wait for the load and first iteration of a fit of the same channel, ``4 TAPS + 4`` cycles when its reads are granted at once, 32 (48), and for merges of the other bands. The engine does not hold a band's turn while that band is held, so in the worst case the other three bands are served twice around the hold, and ``tap_ready`` is low for up to seven merges and the hold, about 285 cycles (413), for one dump. A dump waits in its slot of the partition only until the pass after next needs that slot, about two passes, and with every band waiting the engine serves each band once in four merges, 144 cycles (208), less than a pass. The partition's two dumps of buffering are therefore enough at any load of the estimator. Staged beats and merges go ahead of the estimator on a history memory. An estimator request that meets one waits, and its read data arrive three cycles after the grant.

The first full dump after an enable or disable of a channel is merged as a first dump, so no history word is read before it has been written. A per-channel flag in the receiver marks this, and is set again by every enable or disable event.

Fit queue
---------

A finished merge that is not stale sets the channel's pending flag. An enable or disable sets the channel's first-fit flag and clears its pending flag, and wins over a merge that finishes in the same cycle. A pointer runs over the channel numbers 0 to 79 in order, one a cycle, and stops at a pending channel until the estimator can take it. A fit starts when ``fit_busy`` is low, no fit was started in the cycle before, no register access to PARAM is waiting, and no merge of that channel is waiting or in progress, that is from the cycle after its dump is kept until the merge ends. Starting the fit clears the channel's flags and passes the first-fit flag as ``fit_first``. The first merge after an enable is always a first merge, so ``fit_first`` is high exactly at the first fit after it.

The queue keeps the channel, band and channel in band of the fit that it started last, and marks the fit stale when the channel is enabled or disabled from the cycle in which the fit starts. The estimator reports only the fit that was started last, because the next fit waits for ``fit_busy`` to fall.

Update transmitter
------------------

A transmitter sends only while its registered copy of ``upd_ready`` is high, and sends one beat a cycle. It takes one request at a time: a register message, or a loop correction, which leaves as a type 4 and then a type 5 beat with no other beat between them. The correction is taken from the estimator with its second beat, so the code payload is not copied. A register message goes first when both wait. Corrections and records of a stale fit are taken from the estimator and dropped before they reach a transmitter or the measurement buffer. A correction goes to the band of the fit that the queue started last.

Measurement buffer
------------------

The buffer holds two records in flops, each slot loaded through its own gated clock. A record comes at most once a fit (350 cycles at ``TAPS`` = 7, 478 at ``TAPS`` = 11) and leaves in five beats, so two slots are enough while the stream keeps up. ``record_ready`` is always high, and a record that finds both slots full is dropped and counted. A 16-bit counter, ``record_number``, counts every record write, kept or dropped. Its two bytes have gated clocks of their own, and the high byte is clocked only when the low byte wraps, so that no carry runs through all 16 bits in one cycle. Each slot stores the counter's value with its record in bits [258:243], which makes a slot 259 bits, and beat 0 presents the head slot's number. The output register sends the five beats of the oldest record back to back, and a slot is free again once its last beat is in the output register. ``meas_ready`` decides whether the output register holds or loads, with one gate between the pin and the enable of the register's clock gate, because a flop on it would leave no cycle in which to hold a beat that did not move.

Release 1.3 adds the counter, its gate and the slots' number bits to the routed top of 1.2 by an ECO (ECO 1: record sequence numbers), not by a new layout. In 1.2 a slot holds 243 bits, beat 0 carries no number and ID gives the previous revision.

Registers
---------

An access begins with a one-cycle start from the register port and ends with a one-cycle done. The address is decoded in the cycle of the start into registered selects, and the access proceeds from them in the next cycle, so simple registers take two core cycles from start to done (one in release 1.3). CONFIG and CONTROL writes wait for their message to be accepted by the band's transmitter, and the channel's enable and generation flags change in that cycle. PARAM accesses wait until the estimator has been idle for two cycles and hold the fit queue meanwhile, then read the parameter word and, for a write, write it back with one 24-bit half replaced. A configuration flag word or parameter word is used three cycles after its read is granted, one more than in release 1.3 because of the memory's input stage.

The configuration flags, eight a channel, are kept in words 240 to 249 of the parameter memory, eight channels a word. A word is read only after it has been written since the core reset, which ten flops record. A CONFIG write to a disabled channel sets its flag, a disable clears the channel's eight flags, and an enable reads them and is refused unless all eight are set. A PARAM address of a channel whose first fit since the core reset has not started reads 0 and ignores writes, because its words have not been written. Such an access runs as one to a simple register does, without waiting for the estimator or holding the fit queue.

Clock gating
------------

Registers that hold their value in most cycles are clocked through gates of their own, instances of ``clock_gate``. The enable of each gate is the load condition of its registers, so the registers behind it have no hold multiplexer. Words that are read only with a valid bit (the link word, the update beat and the merge output) load only in the cycles that make that bit valid, and keep their last value otherwise. The table lists the top's own gates outside the estimator. The memory read-data captures and the measurement slots are described above.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enable
   * - ``g_band[b].u_receiver.u_link_gate``
     - ``link_data``
     - ``tap_valid``
   * - ``g_band[b].u_receiver.u_dump_gate``
     - ``dump_channel``, ``dump_generation``, ``dump_partial``
     - beat 0 of a dump
   * - ``g_band[b].u_receiver.u_first_gate``
     - ``first_pending``
     - an enable or disable event of the band, or a kept dump
   * - ``g_band[b].u_receiver.u_kept_gate``
     - ``merge_channel``, ``merge_first``, ``merge_area``, ``area``
     - a kept dump
   * - ``g_band[b].u_transmitter.u_beat_gate``
     - ``upd_data``
     - a beat is sent in the next cycle
   * - ``u_merge.u_merge.u_average_gate``
     - ``average_out``
     - a tap word is merged
   * - ``u_queue.u_pending_gate``
     - ``pending``
     - a finished merge, an enable or disable event, or a fit start
   * - ``u_queue.u_first_gate``
     - ``first``
     - an enable or disable event, or a fit start
   * - ``u_queue.u_issue_gate``
     - ``channel_fitted``, ``fit_channel``, ``fit_first``, ``fit_band``, ``fit_local``
     - a fit start
   * - ``u_measurements.u_beat_gate``
     - ``meas_data``
     - a beat is sent
   * - ``u_measurements.u_number_low_gate``
     - ``number_low`` (bits [7:0] of ``record_number``)
     - a record write, or the core reset
   * - ``u_measurements.u_number_high_gate``
     - ``number_high`` (bits [15:8] of ``record_number``)
     - a record write while ``number_low`` is 255, or the core reset
   * - ``u_registers.u_decode_gate``
     - ``is_simple``, ``is_config``, ``is_control``, ``target_band``, ``target_channel``, ``number``, ``channel_valid``, ``param_address_valid``, ``param_word``
     - the cycle in which an access starts
   * - ``u_registers.u_settings_gate``
     - ``settings``
     - a write to a settings word, or the core reset
   * - ``u_registers.u_enable_gate``
     - ``channel_enable``, ``channel_event_number``, ``channel_event_band``, ``channel_event_channel``
     - an enable or disable message is accepted
   * - ``u_registers.u_generation_gate``
     - ``channel_generation``
     - an enable message is accepted
   * - ``u_registers.u_write_gate``
     - ``memory_write_data``
     - a configuration map or parameter word is written
   * - ``u_registers.u_read_gate``
     - ``access_read_data``
     - an access starts, or a PARAM read's data arrive
   * - ``u_registers.u_dropped_gate``
     - ``dropped``
     - a dropped record below the limit, or a clear
   * - ``u_registers.u_block_gate``
     - ``block_most``
     - a block notice, or a clear
   * - ``u_register_port.u_hold_gate`` (``clk_reg``)
     - ``write_hold``, ``address_hold``, ``write_data_hold``
     - a launch
   * - ``u_register_port.u_access_gate``
     - ``access_write``, ``access_address``, ``access_write_data``
     - the cycle in which an access starts
   * - ``u_register_port.u_read_gate``
     - ``read_data_core``
     - the cycle in which an access is done

The settings gate also opens while the core reset is asserted. Its registers have a reset value that is not zero, and a two-state simulator that starts with the reset already low sees no reset edge, so they take the value only through a clock edge.

Register-port crossing
----------------------

``reg_req``, ``reg_write``, ``reg_addr`` and ``reg_wdata`` are captured in ``clk_reg`` flops. A request is launched when ``reg_req`` is high, the core is out of reset, and the acknowledge of the previous access has returned low. The launch copies the address and data into hold flops, which have no reset so that a register reset cannot change them under a core access, and raises a request level. The core synchronizes the level, copies the held address and data into its own flops, and makes the access. When the access is done and the request is still high, the core raises an acknowledge level, which the register side synchronizes into ``reg_ack`` together with the read data. The register side lowers the request when ``reg_req`` falls, and the core lowers the acknowledge when the request falls.

The latency from ``reg_req`` to ``reg_ack`` that results is given in the Interface manual, section Register port.

Resets
------

Each reset is released once at the top by its own synchronizer, bypassed in scan mode. The synchronized core and sample resets drive all four partitions, so the bands leave a reset on the same edge.

The register-port handshake flops of each side are cleared asynchronously by their own reset, and synchronously by the other domain's reset. A core reset reaches the register side through a reset synchronizer on ``clk_reg``, whose output stays low until the second ``clk_reg`` edge after the reset however short the reset is, and then through a two-flop synchronizer, so the register side clears its handshake after every core reset. Both gate the acknowledge flop, so ``reg_ack`` falls as soon as the core reset is asserted and stays low until the handshake has been cleared. The core sees the register side as down while that side is reset or clearing, through a two-flop synchronizer without reset, which therefore still holds real samples when a core reset ends. After its own reset the core takes a request only once it has seen the register side down, so it performs only requests launched after the clear, and no acknowledge of an earlier one can reach the register side. A core access whose request fell, or whose register side was reset, runs to its end but is not acknowledged, and a new request is taken only after it. A request still held after both resets have ended is launched again as a new one.

An acknowledge that the core raised just before it saw a register reset is low again before the register side samples the acknowledge after that reset. The synchronized register reset lasts at least one ``clk_reg`` period and the first edge that samples the acknowledge after it comes at least 40 ns after its start, while the core lowers the acknowledge no more than four core cycles after the start (29.1 ns at 137.5 MHz).

A core reset clears every channel flag, the configuration flags' valid bits, the pending and fitted flags, STATUS, DROPPED and BLOCKCYC, the receivers, transmitters, estimator and measurement buffer with its record counter, and it loads the settings with their reset words. The core read data register has no reset, so an acknowledge that crosses just before a core reset carries the data of the access that it acknowledges. The register file's decoded selects have no reset either, because every access loads them in its start cycle before they are used.

Clock and reset trees
---------------------

The top is laid out once, at 6.25 ns, and signed off on that layout at both grades, each with the partition's sign-off run of the same grade. Its register trees are built to a skew of 0.125 ns.

Each clock pin of a partition is driven by a buffer chain of its own from the clock port, down into the north band and then east or west along it. Every chain of one clock has the same number of buffers, and each chain's buffers are fixed on a row of their own. The chains are built before the register tree, which then balances the top's registers against the pins plus the partition's insertion delay. Each chain then gets buffers at its start until its pin leads the top registers that meet that partition's link pins by the insertion delay of the partition's port registers, from its slow view, less 0.08 ns that routing later adds to the top's tree. Those registers are found from the link pins through buffers alone, and their arrivals are taken midway between early and late, as the flat timing check measures them. In run D of the Fast grade record the flat port register skew is 0.176 ns at the slow corner and 0.122 ns at the fast corner, against 0.250 ns, and each partition's port registers lie between -0.140 ns and +0.057 ns from the top's. Trimmed against the mean of every top flop instead, the update registers of the far partitions stood 0.15 to 0.2 ns from their partners (run C).

The clock pins of the five memories are taken off the tree and driven from the clock port by chains of their own, so that each memory is clocked ahead of the flops that drive and capture it. The top's tree waits for the partitions' insertion delay, and a chain straight from the port would lead the flops by more than the memory input stage's setup can spare. Each chain therefore gets buffers at its start until it leads the flops by about 1 ns at the clock tree stage, and in run D the five chains took 10 to 16 of them. The reads close on this lead. In run D at the slow corner the memories' clock pins are reached at about 2.27 ns (``u_history3`` ``A_CLK`` at 2.272 ns) and the flops that capture their read data at about 3.04 ns, and the read access takes 5.46 ns. The worst read, from ``u_history3`` to ``g_band[3].read_word[23]``, closes with +0.276 ns at 6.25 ns, and it is the top's worst path in sign-off at that grade.

The reset roots are the outputs of ``u_reset_core``, ``u_reset_adc`` and ``u_reset_reg``, whose bypass multiplexers pass the port straight through in shift mode. After the clock tree and ahead of timing repair, each root loses the slew buffers that placement put on its net. It then drives the top's registers through a tree, in groups of at most eight by halving the set along its longer side, with a buffer at each group's centre and the buffers grouped in the same way up to the root. The address and data flops of the memory input stages take no reset. Each partition reset pin gets a chain of its own from the root, with a ``sg13g2_buf_8`` about every 400 um back along an L to the root, and the buffer that drives the pin stands beside it. The repairs that follow may size chain buffers down, since the back end reads the partitions through their views, so the last routing stage puts every chain buffer back to ``sg13g2_buf_8`` and routes only their nets again. The partition's sign-off times its 4.0 ns from a port driver, and that buffer takes the driver's place.

In shift mode the top brings each reset to the partitions' pins within 1.9 ns (Specification, section Resets). Sign-off reads the partitions through their functional views, so the bound ends on the view's own reset check, and the flat timing check times the whole path from the top's ports to the partitions' registers. In the functional mode the release into a partition is timed as recovery from the top's synchronizer.

.. list-table:: Reset distribution in shift at 6.25 ns, flat timing at the slow corner (Fast grade record)
   :header-rows: 1

   * - Run
     - Reset nets
     - Worst slack (ns)
   * - A
     - placement's slew buffers, the partitions' pins reached at 2.2 ns and their registers 4.4 ns later
     - -0.651
   * - B
     - reset trees
     - +1.193
   * - D
     - reset trees, with the RTL of revision 2
     - +0.901

Release 1.3 differs in that its top is the top of 1.2 with the ECO's cells, laid out at 7.272 ns with trees built to 2% of that period, its partition chains trimmed against the mean of every top flop and its resets carried to the partitions' pins by repair's buffers within a bound of 2.5 ns. Timed at 6.25 ns, its recovery at ``history_reading[3]`` missed by 0.006 ns behind the bypass multiplexer and 18 buffers (Fast grade record, section Release 1.3 timed at 6.25 ns).
