Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it by hand. Nothing was run for the review. Each finding below names its failing case, the fix that went into the plan and the specification, and the test or run that covers it. Whether that test has passed is recorded in the Verification manual and the run records, not here.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-1
     - serious
     - The update link is registered at both ends. With a one-entry buffer and the state port busy, the second of two back-to-back rate messages was lost.
     - Four-entry update buffer, with ``upd_ready`` low whenever fewer than four entries are free.
     - partition bench ``test=updates``; update-buffer unit test
   * - DR-2
     - serious
     - Toggle and parity crossed as two bits. About 3% of blocks saw the toggle a cycle before the parity, and the core streamed the memory being written.
     - Only the toggle crosses, and its level names the memory.
     - crossings check; block-crossing unit test; partition bench ``test=workload``
   * - DR-3
     - serious
     - ADC reset alone in mid-pass. The ADC restarted writing the memory being streamed, and channels dumped spliced blocks.
     - ``adc_running`` crosses too. On its fall the pass is abandoned, epochs that span the gap are discarded, a status bit is set, and the core waits for a new block.
     - partition bench ``test=adc_reset``; top bench ``test=resets``
   * - DR-4
     - serious
     - One channel enabled: its next load ran during its own pass and returned stale state. Two channels: load and store of one channel were unordered.
     - A load waits for a pending store of the same channel, and a single channel keeps its state in registers.
     - partition bench ``test=few_channels``
   * - DR-5
     - serious
     - The first pass and the first top accesses read words that nothing had written, so gate-level runs from random memories differed from the model.
     - A first-pass flag loads zero sums, the first partial dump is discarded, and the first full dump and first fit write rather than read.
     - sign-off gate-level runs; partition bench ``test=first_dump``
   * - DR-6
     - serious
     - A channel reassigned while its fit was pending got the old satellite's rates, and a stale record went out.
     - A generation bit per channel in dumps and updates. A disable clears the pending flag, and stale fits, corrections and records are dropped.
     - top bench ``test=reassign``
   * - DR-7
     - serious
     - Register reset alone: a request presented during it was acknowledged after it. Core reset alone: ``reg_ack`` rose during the reset with cleared data.
     - Inputs are captured in ``clk_reg`` flops, and the handshake flops are cleared by either reset.
     - top bench ``test=resets``; register-port unit test
   * - DR-8
     - serious
     - Secondary codes and data bits flip whole dumps, so coherent averaging swung the prompt between 3% and 43% of its amplitude.
     - The receiver aligns each dump's sign to the averaged prompt before merging.
     - top bench ``test=sign_pattern`` and ``test=prompt_limit``; estimator unit test
   * - DR-9
     - serious
     - A 40 um north band gave about 128 tracks against about 300 link wires at each entry of the top region.
     - A north band of about 100 um, and the outline recomputed.
     - top global-route overflow in the run records
   * - DR-10
     - minor
     - Saturated phases clamped an echo passing plus or minus pi for minutes.
     - Phases wrap modulo 2^24, and amplitudes and delays saturate.
     - top bench ``test=phase_wrap``; estimator unit test
   * - DR-11
     - minor
     - Epochs at the end of one pass and the start of the next gave two dumps one turnaround apart while the receiver was busy.
     - Two-dump buffer in the partition. The receiver may hold ``tap_ready`` low during a merge.
     - partition bench ``test=adjacent_epochs`` and ``test=back_pressure``
   * - DR-12
     - minor
     - The partition outline left 700 um2 for halos that need about 33,000 um2.
     - Halos are counted in the sizing.
     - floorplan check (utilization)
   * - DR-13
     - minor
     - A 960 um top region put its cells at 66% before the tree and repairs.
     - Top region sized for about 50%, about 1,010 um wide.
     - top placement utilization in the run records
   * - DR-14
     - minor
     - Memory input hold of up to 1.38 ns needed five or six buffers a pin, about 7% of the top's cell area.
     - Memory clock pins are taken about 1 ns early, and bit masks and BIST inputs are tied.
     - hold-buffer check at both levels

Second review
-------------

A second reading of the plan found six more cases. Each held for the plan as written, and was settled in the specification before the RTL was written.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SR-1
     - serious
     - Dumps carried no time of the epoch, so the top could tag a record only by its arrival, which differs by up to 5,320 cycles (38.7 us) between channels of one band.
     - Every dump carries its block number and the sample index of the epoch's first sample, and the record carries them on.
     - partition bench (every dump header against the model); top bench (record headers)
   * - SR-2
     - serious
     - Four partitions that synchronize the ADC reset release apart could start one sample apart, a 24.4 ns code offset between bands.
     - The top releases ``rst_adc_n`` once and drives all partitions from it, so they leave reset on one edge.
     - top bench ``test=resets`` (block numbers agree across bands)
   * - SR-3
     - serious
     - A fit ending after a disable and a configuration write sent rates with the unchanged generation, which replaced the newly configured rates.
     - Loop corrections are a message type of their own and are dropped while the channel is disabled. After the enable the generation check drops them.
     - partition bench ``test=disable``; top bench ``test=reassign``
   * - SR-4
     - serious
     - A disable during a pass let the pass's late store overwrite the new configuration, and a single channel re-enabled before the next block kept its old state in registers.
     - A disable cancels the pass and its pending store and invalidates any retained state. The first pass after an enable loads from memory.
     - partition bench ``test=disable``
   * - SR-5
     - serious
     - A request held high across a core reset was never acknowledged, so the requester hung.
     - A request still high once both resets have ended is taken as new and acknowledged. An interrupted access may be repeated.
     - top bench ``test=resets``; register-port unit test
   * - SR-6
     - serious
     - The register reset asynchronously cleared flops of the running core, inside their setup and hold windows.
     - The other domain's reset reaches the handshake flops only through a synchronizer, as a synchronous clear.
     - crossings check; register-port unit test

Changes after the review
------------------------

A floorplan change made after the reviews is held to the same standard. Its failing case comes from a trial global route of the placed top, with the global-route adjustments of 0.65 on Metal2, 0.5 on Metal3 and 0.15 above.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - CR-1
     - serious
     - The top's memories stood in pairs against the west edge of the region, two pin edges to each 60 um channel, with the channel closed to the west. About 650 nets had to leave the channel of ``u_history2`` and ``u_history3`` through 545 tracks at its east end, where demand reached 218% of capacity. The route ended with 13,125 tracks over capacity on 7,829 gcell edges, 3,985 of them with no free track, and the 100 um north band also overflowed.
     - The column stands in the middle of the region with every memory's pins up, so each memory has a 70 um channel of its own that opens at both ends. A channel keeps three cell rows along the pin edge, and the rest of it is kept free of cells for wires. The region is sized at 45% (1,305.28 um wide) and the north band is 160 um, which gives a die of 6,508.32 x 1,168.02 um.
     - floorplan check (each memory's own channel, its width and its open ends); top global-route overflow in the run records

ECO 1 review
------------

The change of release 1.3 (ECO note, ECO 1: record sequence numbers) alters the Interface manual, so it was reviewed in the same way, by reading the requirements, the Specification, the Interface manual and the change with its ECO plan, and working cases through them. The review was made on the plan together with the first patch and the first ECO layout, not before the patch was written, so its findings name that layout. Each serious finding has a test or a check of the ECO's sign-off.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - ER-1
     - serious
     - ``record_number[11]`` drove the incrementer and both slot flops of bit 254 across about 540 um, at the slew limit of 1.20 ns. The placement estimate had counted the core reset's root driver, 300 um west, for all 16 ``RESET_B`` pins, and no step repaired new nets.
     - Clock, reset and scan enable pins are left out of the placement and joined to their trees after it; cells are legalized one at a time beside their placed neighbours; a routed repair works on the new logic alone.
     - ECO sign-off electrical, clocks and slack checks
   * - ER-2
     - serious
     - The testbench was not patched, so every run of the ECO's bench failed on nonzero bits of beat 0 and on ID 0x5643_0002, and no test covered the numbering rules.
     - ``eco/tb.patch``: the estimator model numbers every record and the scoreboard checks each number in every run; runs ``record_numbers`` and ``number_resets``; three planted faults.
     - ECO sign-off bench, mutants and faults; ``make eco-unit-numbers``
   * - ER-3
     - minor
     - The Interface manual still gave beat 0 bits [24:0] as zero and ID 0x5643_0001, and said nothing of the numbering under each reset.
     - Interface manual, Specification and Top manual at release 1.3, each with a sentence on where 1.2 differs.
     - not a test
   * - ER-4
     - minor
     - 90 new cells were legalized over 12 rows away, up to 150 um, and tie cells up to 87 um from their flops. The plan set no bound.
     - Ties and diodes are legalized after their loads or gates. No bound on displacement was set, because the sign-off timing, slew and capacitance checks judge its effect.
     - ECO sign-off slack, electrical and clocks checks
   * - ER-5
     - minor
     - The plan said that the other nets keep their wires, but the router gave new wires to about as many nets again as those whose pins changed, among them links into partition 2, and the antenna step covered only three nets of 1.2.
     - The ECO note says so and bounds ``nets_rerouted``; the strict antenna deck runs on the ECO'd GDS with a bar of 180, and flat timing and the hand-off checks time the links again.
     - ``make eco-check-antenna``, ``eco-check-flat-timing``, ECO goals
   * - ER-6
     - minor
     - A new net that is 0 for all 4,096 values would have been matched to an old tie net, for example a decode of one 16-bit pattern.
     - Constant-valued nets are never matched, and every match is proved by the solver before a cone ends at it.
     - ``make equiv-eco`` (equivalence of the ECO'd routed netlist with the patched RTL)
   * - ER-7
     - minor
     - The counter's flops sat two buffer stages shallower than the slots' on a direct path from the counter into the slots, and the ECO's own report named no corner for hold.
     - A buffer chain after each new gate brings its flops to the depth of the old flops beside them; sign-off times hold in every mode at every corner.
     - ECO sign-off slack; flat timing

Review of the speed grade
-------------------------

The plan for the fast grade (160 MHz, revision 2) was read against the requirements and the rest of the plan with the measured figures of release 1.3, and nothing was run (DR-15 to DR-18). The change that the timing of release 1.3 at 6.25 ns called for (Fast grade record, sections Release 1.3 timed at 6.25 ns and Planned changes) was then read, before any of it was written, against the requirements, the Specification, the Interface manual and the RTL it touches (RV-1 to RV-10). That reading too ran nothing.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - DR-15
     - serious
     - The longest maximum delay of 6.25 ns also bounds the reset in shift. In release 1.3 the reset from the port to the partitions' sample readers took 6.38 ns with recovery (2.5 ns to the partitions' pins, up to 4.3 ns inside).
     - Reset distribution within 1.9 ns to the partitions' pins and 4.0 ns inside a partition with recovery, in both modes.
     - shift-mode reset recovery in sign-off of both fast-grade levels; flat timing in shift
   * - DR-16
     - serious
     - The flat port register skew limit is a tenth of the partition's link share, 0.250 ns at 6.25 ns, and release 1.3 measured 0.282 ns.
     - Limit of 0.250 ns for the one layout at both grades; each level's tree built to 0.125 ns at its port registers.
     - flat timing at both grades
   * - DR-17
     - minor
     - With 5% variation and the uncertainty, a memory read has 0.39 ns at 6.25 ns before the early memory clock is counted, and an input path from a late flop about 4.0 ns.
     - Figures recomputed; the read closes only on the memories' early clock, which the clock plan states.
     - sign-off setup at the memories' pins at the fast grade
   * - DR-18
     - minor
     - Revision 2 reads the ID of release 1.3, so software cannot tell a part laid out for 160 MHz.
     - None: the ID names the register map and record format, which are unchanged; the grade is fixed by the integrating chip and its test.
     - the testbench's ID reads
   * - RV-1
     - serious
     - The flat skew is the offset between a partition's port registers and the top's plus half of each level's spread. Trees of 0.125 ns with the offset of release 1.3 give about 0.258 ns against 0.250 ns.
     - The top's chain to each partition clock pin is trimmed against the mean arrival of the top registers that meet that partition's link pins, not of all top flops, and the flat check measures the offset of each partition.
     - flat timing at both grades, slow and fast corners
   * - RV-2
     - serious
     - The recovery miss at 6.25 ns is on a top register (``history_reading[3]``) behind the bypass multiplexer and 18 buffers, so a tree to the partitions' pins alone would leave it.
     - The reset tree at the top serves the top's own registers as well; the memory input stage's address and data flops take no reset.
     - sign-off recovery of ``vendome_corr_160``
   * - RV-3
     - serious
     - With one more read stage and the estimator's tap credit unchanged, a third tap is requested while two are in flight and overwrites tap 0 before its first use.
     - Every read stage in flight counts against the tap credit; an assertion fires if a tap arrives while both entries are full.
     - top bench ``test=workload``; the assertion
   * - RV-4
     - serious
     - Three failing groups at 6.25 ns had no planned change: the register file's block counts, the merge base and the estimator's parameter registers, which must keep the one-cycle update.
     - The layout closed at 6.25 ns answers them: synthesized and placed at 6.25 ns, the unchanged RTL met 6.25 ns at sign-off with those groups passing (Fast grade record).
     - sign-off setup of ``vendome_corr_160``
   * - RV-5
     - minor
     - The register file, not the register port, reads the parameter memory, and waits a fixed cycle (``MAP_WAIT``, ``PARAM_PAUSE``). Left as it was, a configuration write would merge its flag into the previous read's word.
     - Every consumer of the read latency takes the new stage, the register file's waits included; an assertion ties each read-data load to its read.
     - top bench ``test=params`` and ``test=workload``; the assertion
   * - RV-6
     - minor
     - A stage inside the loop filter at the wrong place takes the delay before its eighth update, or applies each gain to the previous term.
     - The loop filter is not changed, because its term path passes at 6.25 ns in the new layout; a stage, if ever needed, goes between the subtractor and the shifter.
     - top bench ``test=workload`` and ``test=phase_wrap``
   * - RV-7
     - minor
     - In the functional mode the top's reset ports reach the partitions' pins only through the asserting clear arc, which no check at the pins times, so a 1.9 ns bound there ends on nothing.
     - The 1.9 ns bound stands in shift only; in the functional mode the release into the partitions is timed as recovery from the top's synchronizer.
     - sign-off exceptions check; early sign-off in CI
   * - RV-8
     - minor
     - The partition's 4.0 ns is checked with a port driver, while the top's tree drives its pins; the two budgets add to 5.9 ns of 6.25 ns.
     - Each partition reset pin is driven by the last buffer of a chain that stands beside it, and the flat check measures the whole path from the port.
     - flat timing in shift at the slow corner
   * - RV-9
     - minor
     - The partition testbench's held and long block runs hold the standard grade's block length and fail at 6.25 ns.
     - The limits are derived from the core and sample periods, and the partition bench runs at both grades.
     - partition bench ``test=held_block`` and ``test=long_block`` at both grades
   * - RV-10
     - minor
     - A memory channel holds about 44 more flops, against 74 for an input stage of one memory, so part of the stage stands up to 400 um from its pins.
     - The placer puts the stage; the memory input paths are timed with their wires.
     - sign-off setup at the memories' input pins; floorplan check

Review of the estimator change
------------------------------

The change that keeps the first iteration's taps in the estimator and lets a merge wait only for a fit's load and first iteration, with the amplitude step's new reset value (Estimator load record), was read against the requirements, the plan and the reference manuals after the RTL had been written and simulated, and before the release run's results were known. The reading ran a model of the Estimator manual's fit arithmetic and nothing else. Cases that held include a merge granted as ``fit_loading`` falls or around ``fit_start``, a disable and enable during a fit, two merges of one channel within one fit (impossible while blocks meet 5,600 cycles), a PARAM access during a fit, and the amplitude step of 8 at every spacing in steps of 64 for both values of ``TAPS``.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - EL-1
     - moderate
     - The bound of about 180 cycles of ``tap_ready`` low a dump assumed that a held receiver keeps its turn at the merge engine. It does not, so with all four bands dumping the other three can be served twice around a hold, about 285 cycles (413 at ``TAPS`` = 11), more than a pass.
     - No change to the RTL. The Top level manual states the worst case and why two dump slots still suffice: a dump can wait about two passes in its slot, and the engine serves each band once in four merges, 144 cycles (208), less than a pass.
     - ``make check-estimator-load`` (all 80 channels at both grades, longest block 5,301 cycles)
   * - EL-2
     - moderate
     - The Specification asked that the top's cells fit at 47% in the fixed outline, and the cells take 47.7%.
     - The target is 48%, with its reason in the Specification, section Floorplan. The outline, pins and region width do not change.
     - top floorplan run; global route (no overflow, 46 edges in the reserve)
   * - EL-3
     - moderate
     - The Interface manual said that release 1.3 differs only in its register latency, and ID still reads 0x5643_0002, but 0x0004 now resets to 0x0400_0EB8, so software cannot tell the two apart by ID and records at the reset settings differ.
     - The Interface manual names the reset value among the differences from release 1.3. Writing 0x0400_0EB8 to 0x0004 after a reset gives the same fit on both. ID stays 0x5643_0002, as the locked testbench requires.
     - top bench ``test=resets``; ``make check-narrow-spacing``
   * - EL-4
     - minor
     - Read from the Top level manual, where a fit starts only when no merge of its channel is in progress, a merge waiting for the engine could be granted in the cycle in which the fit queue starts that channel's fit, before ``merge_hold`` acts, and give two records of one merge.
     - None needed: the fit queue already treats a merge as in hand from the cycle after its dump is kept until it ends, so no fit of that channel can start then. The Top level manual now says so.
     - top bench runs; the estimator's assertion that it reads the history memory only while ``fit_loading`` is high
   * - EL-5
     - minor
     - The fit's budget left out the staged beats of each dump, which are written to the history memory ahead of the estimator, 7 cycles a dump.
     - The Estimator manual counts them: at most 3,440 cycles a block, about 31,700 in all against 50,000.
     - sign-off bench figure ``bench_fit_cycles``

Review of the scan flop reduction
---------------------------------

The RTL changes that bring the top's ``clk_core`` chains within 650 flops were read against the Interface, Top level and Estimator manuals and the RTL around them after they had been written and simulated, by reading and by a directed testbench of the register port written from the Interface manual (``make check-register-reads``). The reading covered a register reset during a core access followed by a new request, a core reset while the acknowledge crosses or is held, back-to-back reads, PARAM accesses that wait for the estimator, and every cycle in which the estimator's fitted tap could differ from the old two-entry buffer.

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - SF-1
     - serious
     - With the register port's core read data register removed, the register side took the register file's read word, which a core reset clears. A ``rst_core_n`` pulse shorter than one ``clk_reg`` period, landing while the acknowledge crosses, left the register side's handshake standing, and ``reg_ack`` then rose over 0 where the old RTL gave the read data.
     - The register port keeps its read data register. The flops are saved elsewhere: the estimator's band and memory bases follow from its channel register, and its read data are selected by its band rather than by a copy delayed through three registers.
     - ``make check-register-reads``, with ``+core_reset_ns=2.3`` for the short pulse; the top's assertion that the band at the read data is the band granted
   * - SF-2
     - moderate
     - The same short core reset pulse, in the old RTL and the new alike, lets a request that was dropped during the reset complete and give its acknowledge to the next request, so a read can return another address's word.
     - Mended in release 1.6 (section Review of the register port mend).
     - ``make check-register-reads``, whose short core pulses fail on the RTL of release 1.5
   * - SF-3
     - minor
     - The estimator's fitted tap is taken from the ring of kept taps. When no tap waits, it reads 0 where the two-entry buffer gave a stale entry, so ``residual_tap`` takes other values in those cycles.
     - None needed: ``residual_i`` and ``residual_q`` load only in the cycles after a model product has passed the stall check, which needs a waiting tap, and the tap is not popped before the Q product's second stage.
     - top bench at both grades, bit for bit; ``make check-estimator-load``

Review of the register port mend
--------------------------------

The mend of SF-2 was planned in three parts and reviewed by reading the plan against the Interface and Top level manuals and the register port's RTL. The review ran while the first RTL of the plan was written, and its findings came before any RTL was committed. The reading worked edge by edge through core and register resets of every width and phase, both orders of overlap, a reset while the acknowledge is high, and each way a metastable synchronizer sample can resolve. Part 3 of the plan, a request tag returned with one acknowledge level for each tag, was written and simulated before the findings came in and was then dropped (RP-2).

.. list-table::
   :header-rows: 1
   :widths: 6 7 37 30 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - RP-1
     - serious
     - With the core reset seen through ``core_alive`` and a second two-flop synchronizer, ``core_alive`` rises two ``clk_reg`` edges before ``core_running`` falls back. A request completed on an acknowledge seen just before a short core reset then showed ``reg_ack`` for one cycle, with the data read before the reset, and the requester lowered a request that should have been taken again.
     - ``reg_ack`` is masked by ``core_alive`` and ``core_running`` together, so it stays low until the clear.
     - ``make check-register-reads``: without the mask the 160 MHz run fails with ``reg_ack`` rising while no request is open
   * - RP-2
     - moderate
     - The core was to take a request only after seeing the request level low after its reset. A request launched after the core had seen it low but before the register side cleared was then performed, cleared and launched again, so performed twice after the reset. A non-idempotent write (STATUS, DROPPED) could lose what arrived in between, and the tag was needed only to keep its first acknowledge from completing the second launch.
     - The core arms on seeing the register side down, through a synchronizer of ``core_running`` without reset in place of the synchronizer of ``rst_reg_n``. The register side is down from at most three ``clk_reg`` edges after the core reset starts until four or five after it ends, so the core performs only requests launched after the clear. The tag is not needed and was dropped (one core flop in place of three core and four register flops).
     - by reasoning. ``make check-register-reads`` checks that a write dropped during a short core reset does not land after it, but no run raises a request inside the window of the failing case.
   * - RP-3
     - minor
     - The plan's bound on an acknowledge left in flight by a register reset took three core cycles. The core's synchronizer of the register side can go metastable on its first sample, so the acknowledge can fall as late as four core cycles after the reset starts (29.1 ns at 137.5 MHz, 25.0 ns at 160 MHz).
     - None needed: the first sample after the reset comes at least 40 ns after its start. The Top level manual states the bound.
     - ``make check-register-reads`` register and overlapping pulses, 350 of each at each grade
   * - RP-4
     - note
     - ``u_core_running`` samples the scan-mode multiplexer inside the reset synchronizer, which is combinational logic before a synchronizer, static in function mode.
     - None: the crossings check searches function mode with ``scan_mode`` held low.
     - sign-off crossings check
   * - RP-5
     - note
     - The register reset's assertion changes the hold clock gate's enable asynchronously, so near a rising ``clk_reg`` edge the hold words can be disturbed under a core access that is just starting. This stands in every release and the mend neither adds to it nor removes it.
     - None in this release.
     - not covered
