Verification
============

Partition testbench
-------------------

``band_correlator_tb`` drives one ``band_correlator`` through its ports only and checks every tap-link beat against the reference model in ``tb/correlator_model.sv``. The model follows the Correlator arithmetic manual sample by sample: code tables from the two generators, carrier wipe-off, the taps, epochs on the prompt's wrap, dumps with their header, phase beat and sum beats, block and gap notices, configuration words, enables, disables, loop corrections and sample gaps. Its passes run lazily, in channel order, when a message of that pass or a later one arrives, so that an update sent before a pass starts is seen by it.

The samples are synthetic signals: codes from the generators on a carrier with Doppler, one echo, Gaussian noise, and quantization to the 4-bit format. The update driver sees ``upd_ready`` three cycles late, the worst case that the Interface manual allows, and sends only where the outcome does not depend on how long an update waits in the partition. Every update therefore has one expected effect, and a lost or repeated beat shows in a later dump. In the ``updates`` run the driver also sends in the two cycles before that, which the manual allows as well, so up to three beats follow one cycle of ready and wait together in the update buffer. While ``upd_valid`` is low, ``upd_data`` carries random bits. The tap receiver holds ``tap_ready`` low for ``4 TAPS + 12`` cycles after each dump (40 at ``TAPS`` = 7), as a merge does, and adds random and long back-pressure. It fails a beat that arrives more than three cycles after ``tap_ready`` fell, a beat that differs from the model, a missing or extra message, and a block notice whose count is below 256 cycles a pass or above the limit of the run.

Most channels run codes of 63 to 1,023 chips at about 0.06 chip a sample or less. A few channels of the ``few_channels``, ``disable`` and ``core_reset`` runs use 1,023 chips at 0.26 to 0.37 chip a sample instead, so that the generators step two and three chips a cycle, with feedback masks that reach all 14 state bits.

The bench takes ``TAPS`` from the design package, and a dump of another length fails at its first beat. Every run is given ``+period_ns`` for ``clk_core`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops a run after 2.5 ms of simulated time, or when two blocks pass without a block notice.

The limits that follow the block time are derived from ``+period_ns``, so the same runs serve both grades. One block time is 2,048 samples of 24.414 ns counted in core cycles and rounded up. A block held across the next block-ready event may run 6.16% past it, which is the margin that 7,300 cycles gave at the standard grade.

.. list-table::
   :header-rows: 1

   * - Limit
     - 7.272 ns
     - 6.25 ns
   * - one block time
     - 6,876 cycles
     - 8,000 cycles
   * - held block (count of the block in hand, hold of ``few_channels``)
     - 7,300 cycles
     - 8,493 cycles

A copy of the testbench at commit ``06022aa`` with the held-block limit set to one block time fails ``long_block`` and ``held_block`` at both grades (``block 1 took 8109 cycles, above 8000`` at 6.25 ns, and 6,986 cycles above 6,876 at 7.272 ns). With the limits of the standard grade written as constants, both runs failed at 6.25 ns on 8,109 cycles above 7,300.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review finding
   * - ``+test=workload``
     - 20 channels tracking six long-code and four short-code signals, one with an echo, until every channel has sent a full epoch, with loop corrections after each block. Prints ``FIGURE block_cycles`` from the largest block notice, which must be at most 5,600.
     - throughput
   * - ``+test=updates``
     - Bursts of about 40 updates, up to three beats back to back, while earlier passes use the state memory, with ignored types, channels above 19, stale generations and configuration words for enabled channels mixed in. Every correction shows in the next dumps.
     - DR-1
   * - ``+test=adc_reset``
     - A sample reset in the first pass of a block, with both links idle during it, and one after the last pass of a block. At the first, the dump of that pass is waiting for the pass to end and must never be sent. Each reset gives a gap notice, drops the next epoch of every running channel, restarts block numbering, and takes updates sent as soon as the reset ends.
     - DR-3
   * - ``+test=few_channels``
     - One channel with loop corrections, then two adjacent channels, then one again. That channel is then disabled, given new words and enabled between blocks, so the state that the registers hold for it must be dropped. Last, ``tap_ready`` is held low from a block's completion for the held-block limit. The block's one pass has ended long before the next block-ready event and only its dump and block notice wait, so the next block starts at its event and its pass must wait until that notice has left.
     - DR-4
   * - ``+test=first_dump``
     - An enable with a configuration word missing is ignored and keeps the generation. First epochs of 3 samples, of 2,047 samples, and of none (a wrap at the first sample) are sent partial.
     - DR-5
   * - ``+test=disable``
     - A disable during the channel's pass, new words and an enable before the next block, corrections dropped while disabled and with a stale generation, and an enable after a disable refused until all eight words are written again.
     - DR-5, DR-6
   * - ``+test=adjacent_epochs``
     - Epochs at sample 2,046 of one pass and samples 1 and 3 of the next two, with the link held so that two dumps wait and the third pass stalls. The dump of the earlier epoch must leave first.
     - DR-11
   * - ``+test=back_pressure``
     - ``tap_ready`` held low for 2,500 to 3,500 cycles while five channels dump every block.
     - DR-11
   * - ``+test=core_reset``
     - A core reset in mid-traffic with updates queued and an enable offered as soon as the link allows, then a core reset while idle. Each reset is asserted while ``tap_valid`` or ``upd_ready`` is high, and both must be low an eighth of a core period later and stay low during the reset. After it every channel is disabled with its configuration unwritten.
     - resets
   * - ``+test=long_block``
     - Three channels with an epoch in every block. First ``tap_ready`` is held low from a block's completion until 150 cycles before the next block is complete, so two dumps wait and the third pass starts only then. That pass starts before the next block-ready event, as the Interface manual requires, and is still running when the event arrives. The link is held again for 400 cycles from the second dump, so the last dump and the block notice leave well after the block has ended, which ``held_block`` shows to matter. The block in hand must carry more than one block time and at most the held-block limit, and the held block must follow it with the next block number and with the dumps of the model. Its count must be at least 64 below the cycles from its completion to its notice, which holds for a count from the end of the block in hand (134 below) and not for one from its own block-ready event (about 15 below). Then ``tap_ready`` is held low for 66,000 cycles from a block's completion, so that two dumps wait, the third pass cannot start and the block lasts about 66,300 cycles. ``clk_adc`` is stopped in its low phase during the hold, which the Interface manual allows, so no later block is written over the held one. The block notice must carry exactly 0xFFFF, and the next block must then run as usual.
     - cycle count
   * - ``+test=held_block``
     - The first part of ``long_block`` without the second hold, so the last dump and the block notice of the block in hand leave as soon as it ends, and the held block's first pass can start once that notice has left. That pass must run from the loaded state of its own channel (channel 2), so its dump comes at sample 200 and every later block matches the model. Before commit ``222bbe7`` the pass started while the state was still being loaded and ran on the end state of channel 12, stored just before, because the store had marked the state register valid and the load did not clear the mark.
     - held block

The bench entry in ``designs/band_correlator.json`` lists these eleven runs, and ``designs/band_correlator_160.json`` lists the same runs for the fast grade. All eleven passed at both grades in the partition's sign-off bench checks at commit ``06022aa`` (``signoff run signoff/band_correlator.toml --only lock,design,bench,mutants,coverage --out build/ci/band_correlator-m``, and the same for ``band_correlator_160`` with ``--out build/ci/band_correlator_160-m``). The eleven take 3.1 seconds of simulation together at 7.272 ns and 4.1 seconds at 6.25 ns, of which ``long_block`` takes under 0.5 seconds and ``held_block`` under 0.25.

A twelfth run of the same testbench is listed as an extra bench in the partition's sign-off configuration. The mutant and coverage checks run it, while the bench check and the release bars take only the design's own eleven runs. Those keep the stimulus of release 1.2, so that the workload's power stays comparable.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=gap_all_channels``
     - All 20 channels, each with an epoch in every block, run for two blocks after their first pass. A sample reset then falls between blocks, after every pass has ended, and every channel must drop its next epoch, so the skip flag of each channel is set by the gap and then used. The run takes 0.26 seconds.

The gate-level runs of the sign-off repeat these runs from random and all-ones starts, which covers the rest of DR-5: no memory word is read before it is written.

Each of the following faults, made in a copy of the RTL, failed the runs named: a tap sender that keeps a waiting dump when its pass is abandoned (``adc_reset``), a scheduler that drops a block-ready event arriving while a block is in hand (``long_block``, whose next dumps then carry the samples of a later block), and one whose held block counts its cycles from its own block-ready event (``long_block``, 1,098 cycles against 1,121 from completion to notice).

Coverage of revision 2 was measured by the partition's sign-off coverage checks at commit ``06022aa``, in the two runs named above. At both grades the runs reach 872 of 876 lines (99.5%) and 358 of 362 branches (98.9%), and the design's own eleven runs alone reach the same percentages. What stays unreached is a disable that meets the waiting end state of its own channel (``channel_state`` lines 460 and 461), the scan bypass of ``reset_sync``, and two branches of ``tap_sender`` (lines 125 and 241). In the release run of 1.0 at commit ``1f950ab`` the runs reached 829 of 833 lines and 333 of 337 branches, against 815 of 822 and 331 of 337 at commit ``2a6e05e``, when no run reached a block-ready event with a block in hand.

Not covered: a sample gap while a channel's first pass is in progress, a disable applied while that channel's dump is on the link, a correction sent while its channel's pass may be starting, and ``TAPS`` other than its setting of 7.

Surviving mutants
~~~~~~~~~~~~~~~~~

Of the mutants that the sign-off check draws from the gated partition (Partition manual, section Clock gates), the runs catch 28 of 30 over all modules and 19 of 20 in control logic at both grades, with ``gap_all_channels`` added, in the partition's mutant checks at commit ``06022aa`` (``--out build/ci/band_correlator-m`` and ``--out build/ci/band_correlator_160-m``, commands as above). The bars are 26 of 30 and 14 of 20. Both grades draw the same mutants and give each the same verdict. The design's own eleven runs alone catch 27 of 30 and 19 of 20, which is what binds at a release. The check sets three aside as changes of memory pins alone, and proves the ``arriving`` mutant equivalent. The three that survive change nothing that the ports show.

.. list-table::
   :header-rows: 1

   * - Run of the check
     - Runs
     - All modules
     - Control logic
   * - release 1.2, commit ``6ece036``
     - design's own
     - 27 of 30, one proved equivalent
     - 19 of 20
   * - commit ``98555d7``, ``--out build/so-band-mut``
     - design's own
     - 26 of 30
     - 19 of 20
   * - commit ``cfbee7d`` tree, ``--out build/so-band-gap``
     - with ``gap_all_channels``
     - 28 of 30, one proved equivalent
     - 19 of 20
   * - commit ``348619e``, ``--out build/so-band-final``
     - with ``gap_all_channels``
     - 27 of 30
     - 19 of 20
   * - commit ``06022aa``, 7.272 ns, ``--out build/ci/band_correlator-m``
     - with ``gap_all_channels``
     - 28 of 30, one proved equivalent (27 of 30 by the design's own)
     - 19 of 20
   * - commit ``06022aa``, 6.25 ns, ``--out build/ci/band_correlator_160-m``
     - with ``gap_all_channels``
     - 28 of 30, one proved equivalent (27 of 30 by the design's own)
     - 19 of 20

The mutant of ``channel_state`` in which ``skip`` of channel 2 is stuck at 0, so that channel 2 never skips the dump of the pass that follows a sample gap, survived every earlier run of the check. The only run with sample gaps, ``adc_reset``, enables channels 1, 3, 6, 11 and 17, so no gap ever found channel 2 running. ``gap_all_channels`` fails on it with a dump of channel 2 that the model does not expect after the gap.

The mutant of ``channel_state`` with the operation test of ``arriving`` stuck at 1 takes a word of the state memory as a load's word whenever its read was marked as a load's, whatever the operation is by then. It changes nothing from reset under any inputs, so no run can catch it. Reads are marked only while a load starts or runs, the last mark returns with the load's last word, and a capture that cuts a load short clears the marks still in flight. ``check-load-marks`` proves that a marked word never returns while the operation is other than a load (section Load marks). The mutant check's verdict on it varies between runs of the same RTL because of its own equivalence proof. That proof needs 19.5 to 22.9 seconds of processor time on this design, measured on the check's proof files from ``build/so-band-gap``, and the check stops it at 20 seconds. In the check at commit ``98555d7`` (``--out build/so-band-mut``) the proof was stopped after its bounded search of 8 frames and the mutant counted as a survivor, giving 26 of 30. In the check of the same RTL with ``gap_all_channels`` added (``--out build/so-band-gap``) the proof ended with the networks equivalent, and the mutant was redrawn, as in the release 1.2 run, which counted one mutant proved equivalent. At commit ``348619e`` (``--out build/so-band-final``) the proof was stopped again, giving 27 of 30. At commit ``06022aa`` it ended with the networks equivalent at both grades.

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no port shows it
   * - ``tap_sender``, ``slot_held``
     - Writing a dump into slot 1 clears the held flag of slot 0.
     - Slot 0 is held only while the pass that wrote it runs, and a pass writes at most one dump, so the flag is already clear whenever slot 1 is written.
   * - ``band_correlator``, ``word_taken_last``
     - The last word of a pass is never reported taken, so the scheduler's streaming flag stays high between passes.
     - The datapath takes a word only with its own ``word_ready``, which is low outside a pass.
   * - ``pass_scheduler``, ``want_valid``
     - The first channel of the next block is loaded while the block's last pass still runs.
     - The capture of the last pass's end state cuts that load short, and the load is made again after the store. Only the state memory's schedule changes, so an update may be written a few cycles later, which the Interface manual leaves open.
   * - ``channel_state``, ``arriving``
     - A state memory word is taken as a load's word whenever its read was marked as a load's, whatever the operation is by then.
     - A marked word returns only while its load runs, because a capture that cuts a load short clears the marks in flight (``check-load-marks``). The check's own proof of this mutant ends near its limit of processor time, so the mutant is a survivor in some runs and proved equivalent in others.

Top-level testbench
-------------------

``vendome_corr_tb`` drives ``vendome_corr`` through its ports only. Four sample sources send synthetic signals, one band each: a code from the two generators on a carrier with Doppler for every configured channel, optionally with one echo or a sign pattern on whole code periods, plus noise, quantized to the 4-bit format. A register-port driver runs the four-phase handshake on ``clk_reg``, and a measurement receiver takes records with the back-pressure of each run. Inputs are driven and outputs sampled on falling clock edges.

Every record is checked bit for bit against two models: the partition model in ``tb/correlator_model.sv``, run for each channel on the blocks that it processed, and the estimator model in ``tb/estimator_model.sv``, which follows the Estimator manual for the merge with its sign alignment, the fit, the loop filters and the record. The channel tracker in ``tb/channel_tracker.sv`` places what cannot be seen from outside. A loop correction takes effect at the channel's next block or the one after, and a channel may or may not have finished the pass that a sample gap cut. The tracker tries each placement on the phases alone, keeps the one that gives the record's block number, sample index, carrier phase and code fraction, and then runs the partition model with it. The partition model's own loop is too slow for 80 channels, so a subclass runs the same arithmetic on fixed arrays, and the first two blocks of every channel also go through the model's loop and must agree.

The bench keeps the following rules, so that every outcome is defined by the Interface manual:

* A channel is configured and enabled inside one block, at least 200 samples from its start and 148 from its end, so its first block is known.
* A core reset ends at least 30 samples after a block starts and 120 before it ends.
* Settings are written only while no fit runs, and PARAM is read or written only for a channel whose record of the current epoch has arrived.
* The first sample after a sample reset is the one taken at the fifth rising edge at which ``rst_adc_n`` is high.

Besides the records, the bench checks that ``meas_data`` holds while ``meas_valid`` waits, that the five beats of a record are back to back, that only the first beat carries the start pattern, that a record belongs to an enabled channel with its current generation, that DROPPED counts exactly the records that the models expect and that never arrive, the STATUS bits, the register map (ID, unused addresses, settings reset values and widths, CONFIG, CONTROL and PARAM reads), that ``reg_ack`` rises only after a request, that ``reg_ack`` is low while ``rst_reg_n`` or ``rst_core_n`` is low, and that ``meas_valid`` is low while ``rst_core_n`` is low. No output is judged before the first reset has been applied. Each run has a watchdog of about one and a half times its length.

The workload prints the two throughput figures. ``FIGURE block_cycles`` is BLOCKCYC, cleared before the timed epoch and read after it. ``FIGURE fit_cycles`` counts core cycles from the end of the block that holds the 80 epochs to the first beat of the 80th record. The first dump leaves only after the first pass of that block, and a record follows the end of its fit, so this over-estimates the specification's figure.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review finding
   * - ``+test=workload``
     - All 80 channels tracking codes of 1,023 chips over seven blocks (14,336 samples) with ``d`` = 4 and loop corrections, every epoch falling in one block. Two full epochs are fitted, and the second is timed. Also the activity for power.
     - throughput
   * - ``+test=resets``
     - Two channels a band. A sample reset 400 cycles into a block's passes, while each band's second pass runs, then STATUS bits [3:0] read in the first cycle after it. A core reset just after ``reg_ack`` rose, which must lower it at once, and one with an ID read held across it, each acknowledged again after the reset, then a refused enable (STATUS bit 5) and three bands restarted. A register-port reset in the middle of a write to band 3's tap spacing, with a read of it on the first edge after the reset, and a read held across a second register-port reset. Records of every band are checked throughout, with random back-pressure.
     - DR-3, DR-7, SR-2, SR-5
   * - ``+test=reassign``
     - Band 0's twenty channels. Channel 19 is disabled, given a new code and rates and enabled again while its fit waits behind others. No record of the old generation may appear, and the new channel's records show that no stale correction reached its rates.
     - DR-6, SR-3
   * - ``+test=sign_pattern``
     - One strong channel of band 1 whose code periods carry the signs ++++--+-+-, for twelve records. At least three dumps must be negated by the alignment. Its first epoch falls at sample 2,044, in the last word of a block, which the datapath takes in two halves.
     - DR-8
   * - ``+test=prompt_limit``
     - One strong channel of band 3 with the loops off, whose prompt lies on the negative Q axis at about -5,700 sum units, for six records. At least five aligned dumps must have a prompt Q sum below -4,096, which the alignment limits to -32 at 128 sum units. A copy of the estimator model that lets such a sum wrap instead fails at the second record.
     - DR-8
   * - ``+test=backpressure``
     - Eight channels with the loop filters off, ``d`` = 3 and a tap spacing of 2,991, so the outer taps lie more than a chip from the direct path. ``meas_ready`` is held low for five blocks and then random for four. Exactly the two records that the buffer holds must follow the stall. The samples are then stopped between epochs, and DROPPED and STATUS bit 4 are read and cleared.
     - drops
   * - ``+test=phase_wrap``
     - One channel with an echo whose phase turns by about 0.02 cycle an epoch against the direct path. The fitted phi1 must cross the wrap after the first fits. phi1 is then written as 0x810000, just past minus pi, and the next fit must carry it across pi to below 0x800000.
     - DR-10
   * - ``+test=params``
     - The register map, then forty channels of bands 0 and 1. While the estimator works through an epoch, each new record's channel has one parameter read back, and every eighth has one written, read and then used by its next fit.
     - PARAM
   * - ``+test=adc_stop``
     - One channel a band. ``clk_adc`` is stopped in its high phase in the middle of a block, once the passes of the block before have ended, and BLOCKCYC is cleared. After 20,000 core cycles, about three block times, BLOCKCYC and STATUS must still read 0. The clock then runs at a third of its rate for 600 samples. Every record across the stop must match the models, and BLOCKCYC must then read between 256 and 600 cycles, the count of one pass.
     - sample clock
   * - ``+test=record_numbers``
     - One channel of band 1 with ``meas_ready`` held low. Records 0 and 1 are kept, record 2 is dropped and the next record received carries 3. DROPPED equals the gaps in the numbers and STATUS bit 4 is set. The channel is then disabled while its fit runs, about 220 cycles before the fit ends, and no record may follow. After it is enabled again, its first record carries the next number. The second enable gives the channel generation 0, so band 1 must keep dumps of generation 0 as well.
     - record number

The bench entry in ``designs/vendome_corr.json`` lists these ten runs, and ``designs/vendome_corr_160.json`` lists the same runs for the fast grade. The sign-off command expects a design's runs to take under 40 seconds of simulation together, because gate-level runs and mutants repeat them. The time counted is processor time, and it rises by up to a quarter when other sign-off runs share the machine. With ``number_resets`` among them, the eleven runs took 29.2 and 32.6 seconds at 7.272 ns and 6.25 ns in bench checks alone (``--only bench``, ``--out build/ci/vendome_corr-benchalone`` and ``build/ci/vendome_corr_160-benchalone``), and 36.1 and 39.6 seconds in the mutant runs, with more sign-off runs on the machine (``--out build/ci/vendome_corr-m0`` and ``build/ci/vendome_corr_160-m0``), all at commit ``06022aa``. ``number_resets`` was therefore moved to an extra bench, and the ten runs passed at both grades in the top's sign-off bench checks at commit ``e0ae073`` (``signoff run signoff/vendome_corr.toml --only lock,design,bench,mutants,coverage --out build/ci/vendome_corr-m``, and the same for ``vendome_corr_160`` with ``--out build/ci/vendome_corr_160-m``).

.. list-table:: Processor time of each run, in seconds, in the bench checks at commit ``e0ae073``
   :header-rows: 1

   * - Run
     - 7.272 ns
     - 6.25 ns
   * - ``workload``
     - 6.0
     - 4.0
   * - ``resets``
     - 4.8
     - 3.9
   * - ``reassign``
     - 2.7
     - 2.5
   * - ``sign_pattern``
     - 2.0
     - 1.9
   * - ``prompt_limit``
     - 1.0
     - 1.0
   * - ``backpressure``
     - 2.3
     - 1.8
   * - ``phase_wrap``
     - 2.8
     - 2.0
   * - ``params``
     - 3.5
     - 3.3
   * - ``adc_stop``
     - 2.2
     - 1.8
   * - ``record_numbers``
     - 1.5
     - 1.1
   * - all ten
     - 28.7
     - 23.3

The coverage checks of the same runs count 2,211 of 2,237 lines (98.8%) and 908 of 933 branches (97.3%) at 7.272 ns, and 2,209 lines (98.7%) and 907 branches (97.2%) at 6.25 ns, with the design's own runs alone reaching the same percentages. At 6.25 ns no run withdraws a request or resets the register port while the core side is still busy with an access (``register_port`` line 177). At 7.272 ns the ``resets`` run reaches it. In the release run of 1.0 at commit ``1f950ab`` the nine runs then listed took 13 seconds together, and the coverage check counted 2,136 of 2,164 lines and 867 of 893 branches. Each of the following faults, made in a copy of the RTL, failed the runs named: a phase parameter that saturates at plus or minus pi (``phase_wrap``), a merge that never negates a dump (``workload``, ``resets`` and ``sign_pattern``), a measurement buffer of one record (``backpressure``), and ``reg_ack`` not masked by the core reset (``resets``).

Two more runs of the same testbench are listed as extra benches in the top's common sign-off configuration, for the mutant and coverage checks alone, as at the partition.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
   * - ``+test=code_lengths``
     - Channels 3 and 4 of every band, with codes of 511 chips over 2,100 samples and of 1,023 chips over 4,200 samples. Each end state of the first channel is stored while the state register already holds the second channel's start state, so its code length must come from its own pass. Two records of each channel must match the models. The run takes about 1.2 seconds.
   * - ``+test=number_resets``
     - Two channels, in bands 0 and 2. The numbering runs on across a register-port reset alone and a sample reset alone. After a core reset in mid-record the first two records carry 0 and 1. An ID read raised on the first ``clk_reg`` edge after each reset ends reads 0x5643_0002. The run takes 2.2 to 2.5 seconds.

Not covered: settings written during a fit, a record dropped while loop corrections are on, a PARAM access to a channel while its fit may be starting, a sample gap during a channel's first pass, and ``TAPS`` other than its setting of 7.

Surviving mutants
~~~~~~~~~~~~~~~~~

Of the mutants that the sign-off check draws over the whole top level, partitions included, the runs catch 29 of 30 over all modules and 19 of 20 in control logic at both grades, with the two extra benches, in the top's mutant checks at commit ``e0ae073`` (``--out build/ci/vendome_corr-m`` and ``--out build/ci/vendome_corr_160-m``, commands as above). Both grades draw the same mutants and give each the same verdict. The design's own ten runs alone catch 29 of 30 and 18 of 20, which is what binds at a release. The check proves three further mutants equivalent. The two that survive change nothing that the ports show. The estimator change gave new draws: in the release run of 1.4 at commit ``e7a86c0`` the runs catch 30 of 30 and 19 of 20 at both grades (the design's own 30 and 18), with one mutant over all modules and two in control logic proved equivalent, and the one survivor is ``state_requested`` without its reset (table below). The register port mend of release 1.6 brought a new draw, ``armed`` stuck at 1, which does change what the ports show after a short core reset. It survives the design's testbench and is caught by the project's register reads check (table below).

.. list-table::
   :header-rows: 1

   * - Run of the check
     - Runs
     - All modules
     - Control logic
   * - commit ``348619e`` tree, ``--out build/so-top-lengths``
     - nine with ``code_lengths``
     - 28 of 30 (28 of 30 by the design's own)
     - 19 of 20 (18 of 20 by the design's own)
   * - commit ``06022aa``, 7.272 ns and 6.25 ns, ``--out build/ci/vendome_corr-m0`` and ``build/ci/vendome_corr_160-m0``
     - eleven with ``code_lengths``
     - 29 of 30, one proved equivalent (29 of 30 by the design's own)
     - 19 of 20, two proved equivalent (18 of 20 by the design's own)
   * - commit ``e0ae073``, 7.272 ns, ``--out build/ci/vendome_corr-m``
     - ten with ``code_lengths`` and ``number_resets``
     - 29 of 30, one proved equivalent (29 of 30 by the design's own)
     - 19 of 20, two proved equivalent (18 of 20 by the design's own)
   * - commit ``e0ae073``, 6.25 ns, ``--out build/ci/vendome_corr_160-m``
     - ten with ``code_lengths`` and ``number_resets``
     - 29 of 30, one proved equivalent (29 of 30 by the design's own)
     - 19 of 20, two proved equivalent (18 of 20 by the design's own)
   * - release run of 1.4 at commit ``e7a86c0``, both grades (``make signoff``)
     - ten with ``code_lengths`` and ``number_resets``
     - 30 of 30, one proved equivalent (30 of 30 by the design's own)
     - 19 of 20, two proved equivalent (18 of 20 by the design's own)
   * - release run of 1.5 at commit ``c852f41``, both grades (``make signoff``)
     - ten with ``code_lengths`` and ``number_resets``
     - 30 of 30 (30 of 30 by the design's own)
     - 19 of 20 (18 of 20 by the design's own), the survivor ``u_estimator.state_requested`` never reset
   * - release run of 1.6 at commit ``2072a61``, both grades (``make signoff``)
     - ten with ``code_lengths`` and ``number_resets``
     - 29 of 30 (29 of 30 by the design's own), the survivor ``u_register_port.armed`` stuck at 1
     - 19 of 20 (18 of 20 by the design's own), the survivor ``u_estimator.state_requested`` never reset

The mutant of band 1's ``tap_receiver`` with ``dump_generation`` stuck at 1 survived the checks up to commit ``348619e``, because no run enabled a channel of band 1 twice without a core reset between. ``record_numbers`` does so with channel 33, and band 1 then drops the dumps of generation 0, so the channel's records stop. It is caught at both grades by the design's own runs.

The mutant of band 3's ``channel_state`` in which the reset term of the enable of ``u_length_gate`` is inverted survived every earlier run of the check. The gate is then open in every cycle outside reset, so ``pass_code_length`` follows the held code length instead of keeping the length taken at ``pass_start``. A pass ends after the state register has been loaded with the next channel's start state, so the end state is stored with the next channel's code length. The design's own runs give the channels of band 3 a single code length (1,023 chips in ``workload``, 511 chips in the others), so the stored length was right by chance. In ``code_lengths`` the end state of channel 63 (511 chips) is stored with the 1,023 chips of channel 64, and the first record after its second pass matches no dump of the model (``channel 63: no dump of the model has block 2, sample 490``). The reset term itself stays, since it lets simulators that see no reset edge still reset the register (Partition manual, section Clock gates).

.. list-table::
   :header-rows: 1

   * - Place
     - Change
     - Why no run shows it
   * - ``vendome_corr``, ``history_reading[2]``
     - Band 2's history read register is loaded in every cycle.
     - The memory's output changes only at a read, because its read enable is low during writes, so the register keeps the same word.
   * - ``multipath_estimator``, ``state_requested``
     - Not cleared by the core reset.
     - It is cleared at the first edge of the next fit's clock, while the estimator is still idle and before it is read.
   * - ``register_port``, ``armed``
     - Stuck at 1, so the core takes a request as soon as it sees one after its own reset.
     - No run of the testbench drops a request during a core reset short enough to end before the register side clears. ``make check-register-reads`` catches it (a copy of the RTL without the arming lets 139 of 140 and 140 of 140 dropped settings writes land after the reset), but sign-off's mutant check runs only the design's testbench and its extra benches, and the register reads testbench reaches inside the design and does not end on the verdict line that the check reads, so it is not listed among them.

Project checks
--------------

A few targets of the specification are measured by the project's own checks, because the sign-off command does not make them. Each runs from ``make`` and has been seen to fail on a bad input.

.. list-table::
   :header-rows: 1

   * - Target
     - Check
     - Bad input that must fail
   * - ``check-reset-rtl``, ``check-reset-netlist``, ``check-reset-final``
     - no handshake output is unknown after reset, in a four-state simulation
     - the same run with ``+skip_reset``, and for the final netlists a copy with the reset of one output register cut
   * - ``check-scan-band``, ``check-scan-top``, ``check-scan-band-final``, ``check-scan-top-final``
     - a pattern shifts through every scan chain of the placed or final level in exactly the chain's length
     - a copy of the netlist with two scan inputs swapped
   * - ``check-load-marks``
     - a state memory word whose read was marked as a load's never reaches the partition's state register as a load's word while the operation is other than a load, from reset under any inputs
     - a copy of ``channel_state`` whose capture keeps the marks of a load it cuts short
   * - ``check-hold-buffers LEVEL=<level>``
     - hold buffers take at most 10% of the cell area
     - ``tests/cases/hold_buffers.def``
   * - ``check-flat-timing``
     - setup and hold slack are positive over the whole hierarchy at both corners in both modes, and the registers on the two sides of a partition pin are at most 0.291 ns apart
     - a copy of the top netlist with the core clock of ``u_band0`` five buffers late
   * - ``check-antenna-strict``
     - no net of either level's final GDS has a cumulative antenna ratio over 180 by the stricter copy of the kit's deck, and no other antenna rule is broken
     - ``tests/cases/antenna_over.lyrdb``, one net at 245
   * - ``check-abstract-metal-case``, in ``make handoff``
     - every metal shape of a level's GDS lies under a pin or blockage of its LEF, every pin on drawn metal, and every supply strap is a pin over its whole length
     - the partition's LEF with every second ``VDD`` strap left out
   * - ``check-handoff-sdc``, in ``make handoff``
     - each handed-off SDC, read alone in a new timing session with the handed-off netlist and SPEF (at the top with the partition's view that sign-off read), gives sign-off's worst setup and hold slack within 1 ps
     - the partition's functional constraints at the fast corner without their early derate
   * - ``check-views``, in ``make handoff``
     - every port's arcs in each level's handed-off functional and shift views at every corner agree with the final netlist timed flat on sign-off's extraction, within the level's tolerance
     - the partition's functional view read as its shift view
   * - ``shift-clock-skew``
     - every shift path keeps positive slack with each clock pin moved by the skew that the Integration notes allow in shift
     - ``shift-clock-skew-case``, ``clk_core`` 1.0 ns later than the other pins
   * - ``check-estimator-load``
     - every block notice and every BLOCKCYC read stays within 5,600 cycles, and every dump equals the partition model's, while the estimator falls behind
     - the RTL at commit ``8421505``, whose link receiver holds ``tap_ready`` low while the estimator fits the same channel
   * - ``check-narrow-spacing``
     - a fit of one strong path at a tap spacing of 409, with the other settings at their reset values, gives a0 + a1 between half and twice the prompt average
     - the RTL at commit ``8421505``, whose amplitude step resets to 10
   * - ``check-register-reads``
     - at both grades, every ``reg_rdata`` seen while ``reg_ack`` is high equals the register's value by the Interface manual, across back-to-back reads, register and core resets swept over a whole access, and 350 core, 350 register and 350 overlapping pulses of 4.5 to 19.5 ns that drop a read, each followed by a request to another address. ``reg_ack`` stays low in every reset and rises only for the open request, every acknowledge comes no earlier than the Interface manual's cycles allow, a read raised in the first four cycles after one reset takes no more than the manual states, and a settings write dropped in a core reset does not land after it
     - copies of the RTL with ``reg_rdata`` loaded from a constant, with ``reg_ack`` not masked by the core reset, the RTL of release 1.5 (77 and 85 errors on the short core pulses), and copies without the core's arming (dropped writes land), with one more synchronizer stage on the acknowledge or on ``core_running`` (late), and with a one-flop core reset synchronizer on ``clk_reg`` (early)

ECO 1
~~~~~

The ECO'd top of release 1.3 is verified by the top-level testbench as patched by ``eco/tb.patch`` (ECO note, ECO 1: record sequence numbers), on the patched copies of the RTL. The estimator model numbers every record that reaches the measurement buffer, and the scoreboard checks the number of every record in every run, the workload included. The first record after a core reset must carry 0, numbers never step back or repeat, bits [24:16] are zero, and every number that no received record carries must be claimed by a record that the models find dropped. The three ID checks expect 0x5643_0002. The design's own runs are those of 1.2, so the workload's power stays comparable, and the ECO configuration adds ``code_lengths``, ``record_numbers`` and ``number_resets`` as an extra bench.

In revision 2 the record number is part of the RTL and of the locked testbench. ``record_numbers`` is one of the design's runs of both top configurations and ``number_resets`` an extra bench (section Top-level testbench), the three faults are planted in ``rtl/``, and ``make check-record-numbers`` runs the unit bench on ``rtl/``. The design's runs catch all three faults at both grades without ``number_resets``: ``workload`` fails on the low byte that never counts and on the low byte that starts at 1, and ``backpressure`` on gates that count kept records only (``signoff run signoff/vendome_corr.toml --only faults --out build/ci/vendome_corr-faults`` at commit ``e0ae073``, and the same for ``vendome_corr_160``).

.. list-table::
   :header-rows: 1

   * - Run or check
     - What it shows
   * - ``record_numbers``
     - with ``meas_ready`` held low, records 0 and 1 are kept, record 2 is dropped and the next record received carries 3; DROPPED equals the gaps and STATUS bit 4 is set; a channel disabled while its fit runs sends no record, and the next record after it is enabled again carries the next number
   * - ``number_resets``
     - the numbering runs on across a register-port reset alone and a sample reset alone; after a core reset in mid-record the first two records carry 0 and 1; an ID read raised on the first ``clk_reg`` edge after each reset ends reads 0x5643_0002
   * - faults ``record_number_stuck``, ``record_number_kept_only``, ``record_number_start``
     - the bench fails when the low byte never counts, when both gates count kept records only, and when the low byte starts at 1 (the sign-off draw holds no mutant in the numbering)
   * - ``make eco-unit-numbers``
     - a unit bench of the measurement buffer writes about 72,000 records with stretches kept, dropped and mixed and two resets in mid-record, through the wrap from 65,535 to 0 and past many multiples of 256 on dropped records, and must fail on a copy whose high byte never counts
   * - ``make equiv-eco``
     - the equivalence checker proves the ECO'd routed netlist equal to the patched RTL, with scan held off
   * - ``eco-check-reset``, ``eco-check-scan``, ``eco-check-hold-buffers``, ``eco-check-flat-timing``, ``eco-shift-clock-skew``, ``eco-check-antenna``
     - the project checks of the top on the ECO'd netlist and layout; the scan check also holds the longest chain to 650 flops, and the strict antenna deck's bar is 180
   * - ``eco-check-removed-list``, ``eco-check-lef``
     - the frozen check's exceptions are the cells that the ECO removes; the ECO'd top's LEF equals that of 1.2 in pins and obstructions (a copy with one pin moved must fail)

The top-level runs write at most about 186 records, so the number's high byte and its wrap are shown by the unit bench alone.

Reset
~~~~~

The benches in ``tests/reset`` hold every reset low for 200 ns from time 0 with all inputs idle. The control outputs are ``tap_valid`` and ``upd_ready`` in the partition, and ``meas_valid`` and ``reg_ack`` at the top. They must be low at the start and at the end of the reset, and known on each of the first 20 core cycles after it ends. ``tap_valid``, ``meas_valid`` and ``reg_ack`` must stay low then, while ``upd_ready`` may rise because the update buffer is empty. The RTL runs use the memories' behavioral models from the PDK and ``tests/models/sg13g2_slgcp_1.v``. The netlist runs use the synthesized netlists (the top with the partition's netlist) and the restricted kit's cell models, with cell timing off. With ``+skip_reset`` the resets stay high, and every run must then fail on an unknown output.

``check-reset-final`` runs both benches on the final netlists from the back end, after the clock tree, repair, hold buffers and antenna diodes, the top with the partition's final netlist. The restricted kit's cell models contain every cell of these netlists, tie cells and ``sg13g2_antennanp`` included. Its bad input is written by ``scripts/cut_reset.py``, which follows ``tap_valid`` (``meas_valid`` at the top) back through its output and hold buffers to its register and moves that register's ``RESET_B`` onto a new undriven net. The run must then fail with ``reset check: tap_valid unknown while reset is asserted`` (``meas_valid`` at the top).

Scan shift
~~~~~~~~~~

A Verilog netlist is written from each level's placed database, after stitching and detailed placement. ``scripts/scan_chains.py`` traces each chain from ``scan_in[k]`` through the SCD and Q pins, buffers and inverters to ``scan_out[k]``. At the top it follows the chains through the partitions' placed netlist. It fails on a branch, a loop, a chain that ends on another port and a scan flop on no chain, and writes each chain's length for the bench.

The bench holds ``scan_mode`` and ``scan_en`` high and every reset high, and drives all clock ports from one 25 MHz clock. Each chain gets 16 alternating bits and then a single one, placed 20 + k cycles from the start on chain k so that two swapped chains of equal length differ. Every ``scan_out[k]`` must show the pattern after exactly the chain's length in cycles. The restricted kit's cell models run the shift correctly without cell timing, so no model of our own is used. The bad input swaps the scan inputs of two flops a third and two thirds of the way along chain 1 of the partition and chain 34 of the top, which shortens the chain.

``check-scan-band-final`` and ``check-scan-top-final`` do the same on the final netlists, the top's with the partition's. The clock-tree, repair and hold buffers that the back end puts on the chains are ``sg13g2_buf`` and ``sg13g2_inv`` cells, which the tracer follows as before, and an antenna diode on a scan net is a load that it passes by. The tracer reports how many buffers and inverters it passed on the chains.

Load marks
~~~~~~~~~~

``tests/formal/load_marks.sv`` holds one ``channel_state`` and raises ``stray_word`` when a read marked as a load's returns while the operation is not a load and no capture clears it. Yosys, with its slang front end, builds the proof model. The channel flags (``enabled``, ``generation``, ``first_pass`` and ``written``) are cut to free inputs, so that every channel may be enabled or in its first pass in any cycle and no register behind a clock gate stays in the model. The 47 registers left all reset to zero, and the reset is a free input. ABC's property-directed reachability then proves that ``stray_word`` never rises. The bad input is a copy of ``channel_state`` in which a capture leaves the marks in flight, and the proof must find a trace that raises ``stray_word`` (at frame 5). ``make check-load-marks`` runs the bad input first and then the RTL, in under a second.

Estimator load
~~~~~~~~~~~~~~

``tests/top/vendome_corr_checks_tb.sv`` drives ``vendome_corr`` through its ports, on the RTL that ``designs/vendome_corr.json`` lists with the memories' behavioral models, and with ``clk_core`` at 7.272 ns, the grade at which the throughput goal binds. It imports the partition model and the signal sources of the top-level testbench. In the ``estimator_load`` run the loop filters are off (0x1F1F_1F1F at 0x0007) and ``meas_ready`` is held high. Every channel of the loaded bands runs a 511-chip code whose period is 2,100 samples plus its channel number in the band, with ``d`` equal to the band's number plus one, and all are enabled inside one block. Each channel's epoch thus falls one sample later in the block than that of the channel before, so a band's dumps move through the block in pass order and the estimator falls behind. Several merges of a channel may then be followed by one fit, and records are not compared with a model of one fit a dump.

The run reads BLOCKCYC 300 samples into every block and writes it to clear it, and it watches the tap link of each partition at the partition's pins. It fails on a block notice or a BLOCKCYC read above 5,600 cycles, on a dump that differs from the partition model fed with the block's own samples, and on a dump or block notice that never arrives. A pass that starts after the next block-ready event reads samples that have already been written over, so its dump differs from the model's. The run also fails on a record whose block number, sample index and phases are those of no kept dump, which a fit that read a mixture of two merges would give, and on as many records as kept dumps, which would mean the estimator kept up. ``make check-estimator-load`` runs it with all 80 channels (``+bands=4``) at both grades (``+period_ns=6.25`` for the fast one) and with band 0's 20 channels alone (``+bands=1``) for 18 blocks after the enable, in 6 to 7 and about 5 seconds each with the compilation. ``RTL_DIR`` can name another copy of the RTL files.

.. list-table:: ``make check-estimator-load`` on the RTL at commit ``8421505`` and with ``RTL_DIR`` naming the RTL of commit ``3bf5345``
   :header-rows: 1

   * - Run
     - ``8421505``
     - ``3bf5345``
   * - 80 channels
     - FAIL: blocks 13 to 15 over 5,600 cycles, the longest 7,059 (``band 1: block 14 took 7059 cycles, above 5600``), all 1,338 dumps as the model's
     - pass: longest block 5,301 cycles, all 1,338 dumps as the model's, 301 records of 1,258 kept dumps
   * - 80 channels at 6.25 ns
     - FAIL: 3 blocks over 5,600 cycles, the longest 6,978, all 1,338 dumps as the model's
     - pass: longest block 5,301 cycles, all 1,338 dumps as the model's, 350 records of 1,258 kept dumps
   * - band 0 alone
     - FAIL: 7 blocks over 5,600 cycles, the longest 7,755, 36 of 340 dumps wrong from the block after one of 7,235 cycles (``band 0: dump of channel 17 at block 16 sample 1520, beat 2 is 0001130001f00097, expected 00013d00037000d5``)
     - pass: longest block 5,301 cycles, all 344 dumps as the model's, 302 records of 324 kept dumps

At 6.25 ns band 0's 20 channels alone do not take the estimator past its rate, and that run passed on the RTL at commit ``8421505`` with 5,301 cycles, so it runs at 7.272 ns only.

Narrow tap spacing
~~~~~~~~~~~~~~~~~~

The ``narrow_spacing`` run of the same testbench reads the four settings words after the core reset and writes only band 0's tap spacing, as 409 (``d`` = 4 at a code rate of 0x0664_CCCD, a 1,023-chip code at 1.023 Mchip/s, 0.0999 chip). Every other setting, the loop filters included, stays as the reset left it. One channel of band 0 tracks a clean single path with prompt sums of about 5,400. The testbench keeps the averaged prompt as the Estimator manual's merge forms it, from the dumps at the partition's pins, and requires a0 + a1 of each of the first three records to lie between half and twice the prompt average of the dump that the record carries. Both paths lie on the one correlation peak, so together they must carry about the prompt's amplitude. A fit whose amplitude steps overshoot is clipped at zero and leaves both amplitudes there. ``make check-narrow-spacing`` takes about 7 seconds of simulation for 3.2 ms of signal.

.. list-table:: ``make check-narrow-spacing``, a0 + a1 and the prompt average of each record
   :header-rows: 1

   * - Record
     - RTL at commit ``8421505`` (0x0400_0EBA at 0x0004), FAIL
     - RTL of commit ``3bf5345`` (0x0400_0EB8), pass
   * - 0
     - 0 and 90,270
     - 98,592 and 90,270
   * - 1
     - 0 and 84,189
     - 89,472 and 83,622
   * - 2
     - 0 and 86,175
     - 90,864 and 85,981

The RTL of commit ``3bf5345`` was taken from ``git archive`` into a folder under ``build/`` and named by ``RTL_DIR``.

Antenna, strict deck
~~~~~~~~~~~~~~~~~~~~

The kit's antenna deck lets a diode protect its net on every layer once any metal joins them, so a net that reaches its diode only through a higher metal passes on the lower layers. ``check-antenna-strict`` writes a copy of the deck at run time in which a diode of more than 0.16 um2 counts only on the layers that already reach it, and lowers the deck's listing threshold to a ratio of 100, so that every net from 100 upwards is listed with its ratios. ``scripts/antenna_summary.py`` gives the worst cumulative ratio on each layer and counts the nets at the limit of 200 and over 180, the bar that the check holds both levels to. It fails on a net over 180 and on any item of another antenna rule.

Abstract metal
~~~~~~~~~~~~~~

``scripts/check_abstract_metal.py`` reads a level's LEF and GDS and compares them on Metal1 to TopMetal1. Every drawn shape must lie under a pin or a blockage of the LEF on its layer, and every pin shape must lie on drawn metal. On TopMetal1 a drawn strap that touches a pin must be a pin over its whole extent. ``make handoff`` runs it on both levels' handed-off views, after the bad case.

Hand-off constraints
~~~~~~~~~~~~~~~~~~~~

``check-handoff-sdc`` reads each handed-off SDC alone in OpenSTA, with the handed-off netlist, the corner's Liberty (at the top with the partition's view that sign-off read, the back end's) and the handed-off SPEF, which is sign-off's extraction, and compares the worst setup and hold slack of each mode and corner with sign-off's record. It fails on a difference over 1 ps and on a line that the timer does not read. The Integration notes (section Constraints) describe how the files are written.

Timing views
~~~~~~~~~~~~

``check-views`` times each view as the one instance of a wrapper and the level's final netlist flat, both in OpenSTA under constraints derived from the mode's own, in which every port counts from the clock at its pin. It compares the worst slack of every port, check and clock, and fails on a difference over the level's tolerance, on an arc that one side alone times, on a missing file and on an unparsed line. Two further flat sessions, on the extraction and the Liberty that the views were written with, split each difference into its causes. The handed-off views are written on sign-off's extraction and Liberty, so only the views' own modelling remains, and the Integration notes (section Timing views against flat timing) derive the tolerances of 5 ps for the partition and 15 ps for the top.

Shift clock skew
~~~~~~~~~~~~~~~~

``scripts/shift_clock_skew.tcl`` times both levels flat in OpenSTA on sign-off's extraction at the slow and fast corners in the shift mode. It lists the paths between each pair of clocks, moves one clock's source latency at a time until the worst setup or hold slack of all shift paths reaches zero, and then holds each pin at the skew that the Integration notes allow (section Clocks). The check fails on negative slack at an allowed skew, on a missing file and on an unparsed line. The Shift clock skew run record gives the limits and their binding paths.

Hold buffers
~~~~~~~~~~~~

``scripts/check_hold_buffers.py`` reads a DEF and counts the cells named ``hold1``, ``hold2`` and so on, which are the names that the timing repair gives to the buffers it inserts for hold (seen in a trial repair of three flops). Their area is divided by the area of the standard cells, without fill and decap cells, memories and partitions. The check reads the routed DEF of the level unless ``HOLD_DEF`` names another. The bad input holds 12 hold buffers in 903.6 um2 of cells (12.05%).

Flat timing
~~~~~~~~~~~

Sign-off times each level alone, and the top sees a partition only through its timing view. ``scripts/flat_timing.tcl`` reads the top's final netlist with the four partitions as instances of the partition's final netlist, then each level's parasitics, the partition's once for each instance, with the capacitance scaled as sign-off scales its extraction (1.12 at the slow corner, 0.88 at the fast one). The top's constraints are read as they stand, and the partition's clock-crossing exceptions are added, since they name clocks alone. Each corner and mode runs in a session of its own, with the slow (1.08 V, 125 C) and fast (1.32 V, -40 C) cell views and the memories' slow and fast (-55 C) views. A run fails on negative setup or hold slack anywhere, and on a net that has loads but no parasitics.

The same run measures the clock at the registers on each side of every link and sample pin of a partition. They are found by walking the netlist from the pin through every arc, so the shift mode measures the same registers as the functional mode. A register's arrival is taken midway between early and late, and the skew of a pair is the capture register's arrival minus the launch register's. For a sample pin the top's end is the input port, whose budget counts from the mean arrival of ``clk_adc``. Each level's clock tree is built to a skew of 0.15 ns, 2% of the core period, and the buffer chains to the partitions' clock pins bring each partition's port registers to the top's mean arrival. A pair across the boundary may therefore be 4% of the period apart (0.291 ns), a tenth of the partition's 40% share of the link budget (2.909 ns). A pair further apart fails. For each partition and clock the report also gives the arrival at the partition's clock pin, the partition's insertion delay behind it, and the mean arrival at the port registers of each level.

In the functional mode the run also times the release of ``rst_core_n`` and ``rst_adc_n`` into the two reset synchronizers of every partition. The partition takes these pins as asynchronous, so only the flat run sees the path from the top's synchronizer to the partition's. All four bands leave the sample reset on the same ``clk_adc`` edge only if these eight paths meet recovery and removal at both corners. The report gives the worst recovery (setup) and removal (hold) slack of each, and the run fails on a path that is untimed or has negative slack.

The target reads both routed levels from the back end. ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF`` can name another top, for example one with parasitics estimated from placement. The bad input is a copy of the top netlist in which the core clock pin of ``u_band0`` is fed through five more ``sg13g2_buf_8`` cells (about 0.5 ns at the slow corner), and it must fail on skew. A second bad input adds a false path through ``u_band0/rst_adc_n`` to the top's functional constraints, and it must fail on the resets with that path reported as untimed. The results are recorded in the Closure runs record.

Results
~~~~~~~

These figures come from the release run of 1.6, ``make signoff`` at commit ``2072a61`` in a new clone with an empty ``build/``, and the checks of the top's layout and ``make handoff`` at commit ``152ad62`` in the same clone (Release record, section Release 1.6). The partition's layout is the same at both commits.

.. list-table::
   :header-rows: 1

   * - Check
     - Partition
     - Top
   * - reset, RTL
     - pass
     - pass
   * - reset, synthesized netlist
     - pass
     - pass
   * - reset, final netlist
     - pass
     - pass
   * - scan shift, placed netlist
     - 8 chains of 88 to 481 flops, pass
     - 41 chains of 2 to 648 flops (32 of them through the partitions), pass
   * - scan shift, final netlist
     - 8 chains of 88 to 481 flops through 679 buffers and inverters, pass
     - 41 chains of 2 to 648 flops (18,469 in all) through 3,684 buffers and inverters, pass
   * - floorplan and scan check
     - pass
     - pass, the seven ``clk_core`` chains at 647 and 648 flops
   * - hold-buffer share of the routed DEF
     - 2.08% (997 cells, 9,235.3 of 443,314.2 um2)
     - 4.49% (2,751 cells, 25,381.6 of 565,269.1 um2)
   * - strict antenna deck, worst cumulative ratio
     - 159.6, no net over 180
     - 162.1, no net over 180
   * - hand-off constraints, largest gap to sign-off's slack
     - 0.0 ps at both grades
     - 0.0 ps at both grades
   * - timing views, largest difference to flat timing (tolerance)
     - 2.8 ps (5 ps)
     - 10.1 ps (15 ps)
   * - handed-off LEF against release 1.3's pins and obstructions
     - equal in 160 pins and the obstructions
     - equal in 257 pins and the obstructions
   * - shift clock-pin skew at the allowed figures, worst slack
     -
     - pass at both grades: slow corner +0.001 ns (``clk_adc`` 37.0 ns later, on a partition's flag into its synchronizer), fast corner +0.082 ns (``clk_adc`` 0.28 ns earlier, on partition 3's running flag) (Integration notes, section Clocks)
   * - flat timing, worst of both modes
     - standard grade setup +1.134 ns (func, slow), fast grade +0.143 ns, hold +0.034 ns (shift, fast), port register skew 0.171 ns against 0.250 ns, shift reset 1.823 ns to the pins against 1.9 ns and 3.417 ns inside against 4.0 ns (1.907 ns to the pins at ``2072a61``, FAIL)
     -
   * - estimator load, narrow spacing and register reads
     -
     - pass: longest block 5,301 cycles with 80 channels at both grades and band 0 alone, a0 + a1 1.06 to 1.09 times the prompt average at spacing 409, 1,351 and 1,357 register reads and 2,510 and 2,515 timed acknowledges across 1,050 short reset pulses and 184 longer resets a grade, none early, stray or wrong

Flat timing covers both levels together, so its figures stand in one row. Each check's bad input failed as it should in the same run: both broken chains with 9 wrong bits, the copies with a cut reset with ``tap_valid`` and ``meas_valid`` unknown while the reset was asserted, the antenna case at 245 and the constraints without their early derate. These checks run without cell timing, so they show the order and length of the chains and the reset of every handshake output, and not the margins that the clock tree and hold buffers give.

Not run: the reset checks on the placed netlists, scan capture, and any of these checks with cell timing. None of these checks is part of CI.

Continuous integration
----------------------

``bash .ci/run`` runs the steps below in order, each even when an earlier one failed, and ends with a count of passed and failed steps. It needs nothing in ``HOME`` and starts from an empty ``build/``. Each sign-off step writes to its own folder, ``build/ci/NAME-CHECKS``. The flow closes at the fast grade (``CORE_PERIOD`` of 6.25 ns), so the placed partition that both grades' early sign-off read is that of the fast grade.

.. list-table:: Steps of ``bash .ci/run`` at commit ``2072a61``, in a new clone with an empty ``build/`` and ``HOME``
   :header-rows: 1

   * - Step
     - Command
     - Wall time
   * - restricted kit
     - ``make kit``
     - 4 s
   * - partition, standard grade
     - ``signoff run signoff/band_correlator.toml --only lock,design,bench,mutants,coverage``
     - 1 min 47 s
   * - partition, fast grade
     - the same with ``band_correlator_160``
     - 1 min 34 s
   * - top, standard grade
     - the same with ``vendome_corr``
     - 6 min 14 s
   * - top, fast grade
     - the same with ``vendome_corr_160``
     - 5 min 40 s
   * - record counter's unit bench
     - ``make check-record-numbers``
     - 1 s
   * - estimator load, narrow tap spacing and register reads
     - ``make check-estimator-load check-narrow-spacing check-register-reads``
     - 27 s
   * - partition flow through global placement and scan stitching, and its equivalence
     - ``make ci-place-band equiv-band-placed``
     - 11 s
   * - equivalence of the synthesized partition
     - ``make equiv-band``
     - 6 s
   * - early sign-off of the placed partition, standard grade
     - ``make early-band``
     - 16 s
   * - the same, fast grade
     - ``make early-band EARLY_GRADE=fast``
     - 15 s
   * - top synthesis and early sign-off, standard grade
     - ``make early-top``
     - 19 s
   * - early sign-off of the top, fast grade
     - ``make early-top EARLY_GRADE=fast``
     - 14 s
   * - floorplan and scan check
     - ``make check-floorplan-band``
     - 3 s
   * - removed cells
     - ``make check-removed``
     - 2 s
   * - all 15 steps, passed
     -
     - 17 min 13 s

The four sign-off steps take 15 of the 17 minutes, and the top's two mutant checks, which run beside its bench and coverage checks, take most of them. Their figures equal those of the runs named in sections Partition testbench and Top-level testbench. The lock check compared the clone with the locked list and passed in all four configurations.
