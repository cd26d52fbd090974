Partition
=========

A partition (``band_correlator``) captures one band's samples into two sample memories, streams each complete block through ``channel_datapath`` once for every enabled channel, keeps the channels' state in a state memory, and talks to the top level over its tap and update links. The behaviour seen at its ports is defined in the Interface manual and the arithmetic in the Correlator arithmetic manual. This manual describes how the partition is built.

Structure
---------

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Clock
     - Function
   * - ``u_core_reset``, ``u_adc_reset``
     - ``reset_sync``
     - each its own
     - reset release, bypassed while ``scan_mode`` is high
   * - ``u_capture``
     - ``sample_capture``
     - ``clk_adc``
     - sample port register, packing, sample memory writes, block toggle and ``adc_running``
   * - ``u_sample_ping``, ``u_sample_pong``
     - ``sram_2p_256x32``
     - both
     - sample blocks, written on port A and read on port B
   * - ``u_crossing``
     - ``block_crossing``
     - ``clk_core``
     - synchronizers, block-ready and gap events
   * - ``u_reader``
     - ``sample_reader``
     - ``clk_core``
     - block reads and a four-word buffer in front of the datapath
   * - ``u_updates``
     - ``update_fifo``
     - ``clk_core``
     - update port register and four-entry buffer
   * - ``u_channels``
     - ``channel_state``
     - ``clk_core``
     - channel flags, state memory port and state register
   * - ``u_state``
     - ``sram_1p_256x64``
     - ``clk_core``
     - channel state, 12 words a channel
   * - ``u_scheduler``
     - ``pass_scheduler``
     - ``clk_core``
     - blocks, passes, block numbers and cycle counts
   * - ``u_datapath``
     - ``channel_datapath``
     - gated ``clk_core``
     - NCOs, code generators and taps
   * - ``u_sender``
     - ``tap_sender``
     - ``clk_core``
     - two-dump buffer, notices and the tap link transmitter

Every input port is captured in a flop with no logic before it, and every output port is driven from a flop. Every read data bit of a memory is captured in a flop at the macro's pins with no logic in between, because the read clock-to-data time takes most of the core period at either grade. The address, enable and write data of the state memory come from flops as well.

Sample capture
--------------

The sample port register feeds a 32-bit shift register that moves right by four bits every ``clk_adc`` cycle, so the earliest of eight samples ends in bits [3:0]. Every eighth cycle the packed word is copied into a word register on its own clock gate and written through port A in the next cycle, 256 words to a block, ping first after a reset and then alternately. The write port is therefore driven from flops that hold still for eight cycles.

When word 255 is written, ``adc_running`` is set and the block toggle takes the index of the memory just written (0 for ping, 1 for pong). The first block after a reset leaves the toggle at 0, so it raises ``adc_running`` and is not announced. Every later block changes the toggle. Both are cleared by the ADC reset.

Crossings
---------

Only the toggle and ``adc_running`` cross into ``clk_core``, each through its own ``sync_2ff``. The synchronized toggle passes one more flop, so that an ADC reset, which clears both at once, is always seen as a fall of ``adc_running`` first. A block-ready event is a change of that delayed toggle while ``adc_running`` has been seen high for three cycles in a row. The same rule hides the synchronizers' first outputs after a core reset, so a block completed before the core reset ended is not processed. The event names the memory by the toggle's new level.

The memory contents cross without synchronization. A block is read only between its event and the end of its last pass, while port A writes the other memory. The next write to it begins one block time after the event (6,875 core cycles at 137.5 MHz, 8,000 at 160 MHz) less the crossing delay of about four cycles, and the last read ends within the budget below.

A fall of ``adc_running`` is a gap. It abandons the pass in progress, ends the block without a block notice, resets the block number to 0, marks the channels as the Correlator arithmetic manual says, and queues a gap notice.

Scheduler
---------

At a block-ready event the set of enabled channels is taken as the block's remaining passes, the block's memory is latched and the cycle count starts at 1. The reader streams the block's words 0 to 255 continuously, wrapping to 0 for the next pass, and stops when its buffer and the three reads in flight hold four words. The words of the next pass are therefore waiting when it starts.

A pass of the lowest remaining channel is launched when these all hold:

* the previous pass has ended (its ``state_valid`` arrives in this cycle or has arrived);
* the state register holds the channel's state;
* a dump slot is free, counting a dump that arrives in the same cycle;
* no notice is waiting;
* no disable of the channel is applied in the same cycle.

``pass_start`` follows one cycle after the launch, with the start state on the ``start_*`` inputs for that cycle only. The words are presented from the cycle after ``pass_start``, and ``pass_last`` marks word 255. The block ends in the cycle in which its last pass delivers ``state_valid``, or at once when no channel remains. Its block notice then carries the cycle count, which is the number of cycles from the block-ready event to that cycle, saturating at 65,535. A block with no channel enabled ends in the cycle after its block-ready event, with a count of 1, unless a notice is still waiting then. A block-ready event that arrives before the block in hand has ended is held, and the block is started at the end of the block in hand with its cycle count starting there. That cannot happen within the cycle budget.

A pass is abandoned, and ``pass_abort`` is raised in the next cycle, when a gap arrives or a disable of its channel is applied while it runs. The datapath's ``dump_valid`` and ``state_valid`` are ignored from the cycle of that decision on, the reader's buffer and reads in flight are flushed, and the pass's held dump is discarded.

The datapath's clock is gated by ``u_datapath_gate`` (enable: a block in hand, a pass running or ``pass_abort``). It stops between blocks, which is about 20% of the time with all 20 channels enabled and almost all of it with few.

Cycle budget
------------

The launch of a pass falls in the cycle of the previous pass's ``state_valid``. With ``TAPS`` = 11 a pass then takes:

.. list-table::
   :header-rows: 1

   * - Step
     - Cycles
   * - launch to ``pass_start``
     - 1
   * - datapath fill, ``(TAPS + 1) / 2`` words
     - 6
   * - words
     - 256
   * - split word of an epoch, at most
     - 1
   * - last word to ``state_valid``
     - 3
   * - total
     - 267

The turnaround is therefore 11 cycles, against the 24 that the specification allows. Twenty passes and the one cycle from the event to the first launch take at most 20 x 267 + 1 = 5,341 cycles, against 5,600, and a partition's bench run with 20 channels measured exactly 5,341. The state loads, stores and updates run in the background and do not appear in this count, as long as each load is done before its pass is due. A load takes at most 15 cycles, a store 10 and an update 4, so a pass of 256 words leaves ample room.

State memory
------------

Channel ``c`` owns words ``12c`` to ``12c + 11`` (240 words). Configuration word ``n`` of the Interface manual is stored unchanged in half ``n mod 2`` (0 for bits [31:0]) of word ``12c + n / 2``, so a configuration write is a read-modify-write of one 64-bit word.

.. list-table::
   :header-rows: 1

   * - Word
     - Bits [31:0]
     - Bits [63:32]
     - Written by
   * - 0
     - carrier phase P
     - code fraction F
     - configuration words 0 and 1, then every store
   * - 1
     - carrier rate R
     - code rate K
     - configuration words 2 and 3, and loop corrections
   * - 2
     - chip count C [13:0], code length L [29:16]
     - generator states G1 [45:32], G2 [61:48]
     - configuration words 4 and 5, then every store
   * - 3
     - mask M1 [13:0], start S1 [29:16]
     - mask M2 [45:32], start S2 [61:48], spacing [63:62]
     - configuration words 6 and 7
   * - 4 to 11
     - sums, three a word in [19:0], [39:20] and [59:40]
     - sums, [63:60] zero
     - every store

The sums are in the tap link's order (tap 0 I, tap 0 Q, tap 1 I, and so on), ``ceil(2 TAPS / 3)`` words of them, and word 11 is unused below ``TAPS`` = 11. Words 240 to 255 are unused. A store writes words 0, 2 and the sum words, and keeps L in word 2 from the pass that it stores. Because the running state replaces configuration words 0, 1, 4 and 5, a disable marks all eight configuration words of the channel unwritten.

The port serves one operation at a time, in this order of priority:

#. a store of the state that the last pass ended with;
#. a load of the channel that the scheduler needs next, unless that channel's store is still pending;
#. the update at the head of the update buffer.

A read is requested in one cycle, presented to the macro from flops in the next, and its data is in the read data flops in the cycle after that, three cycles in all. A load reads words 0 to 3 and, unless the channel's first pass is still to run, the sum words. A first pass takes zero sums instead, so no sum word is read before it has been written. The scheduler needs the lowest remaining channel of the block in hand, never the channel whose pass is running. Once no pass runs, it needs the lowest enabled channel for the next block, so the first pass of each block finds its state already loaded.

One state register holds either the next pass's start state or the end state of the last pass until it has been stored. The datapath keeps its end state on ``end_*`` until the next ``pass_start`` loads new sums. At that edge the register hands its start state to the datapath and takes the end state in exchange. When the register holds no start state that a launch in the block in hand is waiting for, it takes the end state at once instead, from the ``state_valid`` cycle on, and a load under way is abandoned. This is the case after the last pass of a block and after a gap. The code length is not part of the end state, so the length of each pass is set aside at its ``pass_start`` and returns to the register with the end state, because the store keeps it in word 2. The store follows, then the next load, both while the next pass streams.

A loop correction of the channel whose rates the register holds is written into it as well as into word 1, so the rates that reach the datapath at ``pass_start`` include every correction written up to the launch. Taking the end state leaves the rates and generator settings in place. When they belong to the channel just stored, the register therefore holds that channel's whole state once the store is done, and no load follows. With one channel enabled, its state stays in the registers from block to block, and the store keeps the memory up to date in case another channel is enabled. A disable drops an end state of its channel that is still in the datapath, and invalidates the register if it holds the channel.

Channel flags
-------------

.. list-table::
   :header-rows: 1

   * - Flag
     - Set
     - Cleared
   * - enabled
     - enable with all eight words written
     - disable, core reset
   * - generation
     - inverted by every accepted enable
     - core reset
   * - written, one a word
     - configuration write while disabled
     - disable, core reset
   * - first pass
     - accepted enable
     - end of the channel's pass
   * - partial
     - launch of a first pass
     - end of a pass that delivered a dump, gap, accepted enable
   * - skip next dump
     - gap, if enabled and the first pass has ended
     - end of a pass that delivered a dump, launch of a first pass, accepted enable

A dump's header takes the generation and partial flags of its channel. A dump delivered while the skip flag is set is not kept. Flags change only when a pass ends, so an abandoned pass leaves them as they were.

Update buffer
-------------

``upd_valid`` and the used bits of ``upd_data`` ([63:52] and [31:0]) are registered at the port, and every beat in the port register is written into the buffer. ``upd_ready`` is a flop. It is raised for one cycle at a time, only while the buffer and the port register are both empty, and then stays low for at least four cycles. A sender may present beats while ready is high and in the three cycles after it falls, so one cycle of ready brings at most four beats, which the four entries take. A level held high while the buffer is empty would not do: the first beat is seen in the port register one cycle after it arrives, ready falls one cycle later, and up to five beats can arrive in all.

This costs throughput, which the link does not need. A top that sees ready two cycles late sends one beat every five cycles or more, against at most two loop corrections a channel an epoch. The unit test in ``tests/unit`` drives the harshest sender that the link allows against a port that stays busy for up to 30 cycles after an update, and checks that every beat arrives once and in order.

An entry leaves the buffer when it has been applied. Configuration writes and loop corrections take a read-modify-write of 4 cycles, and enables, disables and ignored entries take one cycle without a memory access.

Tap link transmitter
--------------------

A dump is captured from the datapath into one of two slots (header fields, both phases and all sums), and is held there until its pass ends. The block number is kept once for both slots, because they always hold dumps of the same block. No pass of the next block is launched before the block notice, which waits for both slots to empty. A held dump of an abandoned pass is discarded. ``tap_ready`` is registered at the port, and a beat is presented in every cycle in which that register is high, so ``tap_valid`` is high for exactly one cycle a beat. A dump is sent as ``2 + ceil(2 TAPS / 3)`` beats. When both slots wait, the dump of the earlier epoch is sent first, by sample index and by age at equal indices. A disable drops its channel's dumps that have not started.

A gap or block notice waits until both slots are empty and is then sent as one beat. When both wait, the older goes first. No pass is launched and no block ends while a notice waits, so a block's notice follows all of its dumps and precedes those of the next block.

Datapath interface
------------------

The partition relies on these properties of ``channel_datapath``:

* the ``start_*`` inputs are sampled only in the ``pass_start`` cycle;
* a pass delivers at most one ``dump_valid``, and never after its ``state_valid``;
* ``end_*`` is valid from the ``state_valid`` cycle until the next ``pass_start`` edge, since nothing advances and the sums add zero in between;
* from the cycle of ``pass_abort`` on, neither pulse is delivered for the abandoned pass.

The datapath sees ``word_valid`` only while a pass streams, and the reader holds a word until ``word_ready`` takes it.

Clock gates
-----------

Every gate is a ``clock_gate`` wrapper of ``sg13g2_slgcp_1`` with ``SCE`` driven by ``scan_en``. A register group that holds its value in most cycles is placed behind a gate whose enable is the group's own load condition, in place of a hold multiplexer. Gates inside ``u_datapath`` sit behind ``u_datapath_gate``.

.. list-table::
   :header-rows: 1

   * - Gate
     - Registers
     - Enabled when
   * - ``u_capture/u_word_gate``
     - word register
     - every eighth ``clk_adc`` cycle
   * - ``u_datapath_gate``
     - ``u_datapath``
     - a block in hand, a pass running or ``pass_abort``
   * - ``u_datapath/u_start_gate``
     - carrier and code rates, generator masks, starts and ``last_chip``
     - ``pass_start``
   * - ``u_datapath/u_hold_gate``
     - code end state (``held_fraction``, ``held_count``, ``held_g1_state``, ``held_g2_state``)
     - word ``256 - WORDS`` of the pass is taken
   * - ``u_datapath/u_code/u_wrap_gate``
     - ``wrap_fraction``
     - an advance whose word holds a code wrap
   * - ``u_datapath/u_epoch_gate``
     - ``dump_sample_index``
     - the first part of a word that an epoch splits
   * - ``u_datapath/u_carrier/u_capture_gate``
     - ``captured_phase``
     - the epoch capture and the cycle after it
   * - ``u_channels/u_phase_gate``, ``u_rate_gate``, ``u_code_gate``, ``u_setup_gate``, ``g_sums[j].u_sums_gate``
     - state register, one group for each word that it writes together
     - the group takes a word, a correction or the end state
   * - ``u_channels/u_read_gate``
     - ``read_data``
     - a read returns in the next edge
   * - ``u_channels/u_address_gate``
     - ``mem_address``
     - a read or write is requested
   * - ``u_channels/u_write_gate``
     - ``mem_write_data``
     - a write is requested
   * - ``u_channels/u_length_gate``
     - ``pass_code_length``
     - ``pass_start``
   * - ``u_channels/u_flags_gate``
     - ``enabled``, ``generation``, ``first_pass``, ``partial``, ``skip``
     - a gap, a launch, the end of a pass, an accepted enable or a disable
   * - ``u_channels/u_written_gate``
     - ``written``
     - a configuration write or a disable
   * - ``u_scheduler/u_block_gate``
     - ``remaining``, ``block_number``
     - a block starts or ends, a launch, a disable or a gap
   * - ``u_reader/u_ping_gate``, ``u_pong_gate``
     - ``ping_data``, ``pong_data``
     - a read of that memory returns in the next edge
   * - ``u_reader/g_entry[i].u_entry_gate``
     - word buffer entry
     - the entry takes a word
   * - ``u_updates/g_entry[i].u_entry_gate``
     - update buffer entry
     - the entry takes a beat
   * - ``u_sender/g_slot[s].u_slot_gate``
     - dump slot
     - the slot takes a dump
   * - ``u_sender/u_dumps_gate``
     - ``dumps_block``
     - a dump is taken
   * - ``u_sender/u_notice_gate``
     - ``pending_cycles``, ``pending_block``
     - a block notice
   * - ``u_sender/u_data_gate``
     - ``tap_data``
     - a beat is presented in the next cycle

All gates of the table but ``u_word_gate``, ``u_datapath_gate``, the state register's group gates and the entry and slot gates also open while the partition's reset is asserted. Their registers are reset asynchronously in any case, but a simulator that starts with the reset already low sees no reset edge, and a register behind a closed gate then keeps its start value (seen in the top's gate-level runs from random start values). ``tap_data`` holds the last beat between beats. The read data flops of the memories take the macro's pins only in the cycle in which a read returns, with no logic in front of them. The state memory's address holds its last value while the port is idle. The enable of ``u_wrap_gate`` follows the code NCO's phase adders, which makes it the latest enable at any gate. ``scan_mode`` only bypasses the two reset synchronizers. ``scan_out`` is tied to 0 in the RTL and ``scan_in`` is unused until the layout flow stitches the chains.

Clock and reset trees
---------------------

The partition is laid out once, at 6.25 ns, and signed off on that layout at both grades. Its clock and reset trees are built by the layout flow in this order: the memories and crossing registers are taken off the clock nets, the register trees are built, the memories and crossing registers get chains of their own, and the reset trees are built ahead of timing repair.

The register tree of each clock is built to a skew of 0.125 ns, with at most eight sinks a buffer. The partition's slow timing view gives the insertion delay of its port registers on each clock, and the top trims its chain to each clock pin against it (Top level manual, section Clock and reset trees).

The clock pins of the three memories are taken off the tree and driven from the partition's clock pins by buffer chains of their own, so that each memory is clocked ahead of the flops that drive and capture it. This covers most of the memories' input hold, and the reads gain the same time. The partition's tree is shallow, so its chains run straight from the pin with no buffers added at their start, unlike the top's. One buffer at each clock pin drives the tree and the chains together, so the top sees a single load on the pin.

The flags ``block_toggle`` and ``running`` of ``u_capture`` and both stages of the synchronizers in ``u_crossing`` are taken off the trees as well and clocked from two short chains, one on ``clk_adc`` and one on ``clk_core``, alike in length. Placement can pull a synchronizer's last stage towards its loads. A crossing register more than 100 um from the centre of its clock's crossing registers is therefore moved back to that centre before the chain is built, and the legalizer then finds it a site. The two flags are ``sg13g2_sdfrbp_1``, the scan flop with the shortest clock-to-output, since the crossing's setup at the slow corner has almost no delay to spare in shift. The back end times the crossing in shift with the two allowances of the shift clock-pin skew table (Integration notes, section Clocks) and 0.03 ns of margin on top of the shift constraints' uncertainty, counting the lag with which the top's trees bring ``clk_adc`` to the pins after ``clk_core``. That lag comes from the top lining up both clocks' port registers, because the partition's ``clk_core`` tree is deeper than its ``clk_adc`` tree, and it includes the derating of the top's share of both trees. The flow takes at least 0.21 ns at the fast corner and at most 1.10 ns at the slow corner, as sign-off's extraction of a top laid out with an earlier layout of the partition gave them. On the layout handed off the lag is 0.26 to 0.27 ns at the fast corner and 1.08 to 1.11 ns at the slow corner, so the setup margin on the crossing is 0.001 ns, where the flow keeps 0.03 ns.

The reset roots are the outputs of ``u_core_reset`` and ``u_adc_reset``, whose bypass multiplexers pass the reset pin straight through in shift mode. Each root loses the slew buffers that placement put on its net and drives its registers through a tree. The registers are split into groups of at most eight by halving the set along its longer side, each group gets a buffer at its centre, and the buffers are grouped in the same way up to the root. In shift mode every register must see the reset within 4.0 ns of the partition's reset pins, recovery included, at both grades (Specification, section Resets). The partition's sign-off times this bound with a port driver on the pins, and the top drives each pin from a buffer beside it. In run D of the Fast grade record the bound holds with 0.272 ns to spare, which is the partition's worst item at 6.25 ns. In the functional mode the reset pins reach only the two synchronizers.

Release 1.3 uses the partition of 1.2, laid out at 7.272 ns with trees built to 2% of that period and with placement's slew buffers left on its reset nets, and timed at 6.25 ns its registers saw the reset 3.97 ns after ``rst_core_n``, recovery included (Fast grade record, section Release 1.3 timed at 6.25 ns).
