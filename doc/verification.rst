Verification
============

Partition testbench
-------------------

``band_correlator_tb`` drives one ``band_correlator`` through its ports only and checks every tap-link beat against the reference model in ``tb/correlator_model.sv``. The model follows the Correlator arithmetic manual sample by sample: code tables from the two generators, carrier wipe-off, the taps, epochs on the prompt's wrap, dumps with their header, phase beat and sum beats, block and gap notices, configuration words, enables, disables, loop corrections and sample gaps. Its passes run lazily, in channel order, when a message of that pass or a later one arrives, so that an update sent before a pass starts is seen by it.

The samples are synthetic signals: codes from the generators on a carrier with Doppler, one echo, Gaussian noise, and quantization to the 4-bit format. The update driver sees ``upd_ready`` three cycles late, the worst case that the Interface manual allows, and sends only where the outcome does not depend on how long an update waits in the partition. Every update therefore has one expected effect, and a lost or repeated beat shows in a later dump. The tap receiver holds ``tap_ready`` low for 22 cycles after each dump, as a merge does, and adds random and long back-pressure. It fails a beat that arrives more than three cycles after ``tap_ready`` fell, a beat that differs from the model, a missing or extra message, and a block notice whose count is below 256 cycles a pass or above the limit of the run.

The bench assumes ``TAPS`` = 11, so a dump of another length fails at its first beat. Every run is given ``+period_ns`` for ``clk_core`` and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog stops a run after 2.5 ms of simulated time, or when two blocks pass without a block notice.

.. list-table::
   :header-rows: 1

   * - Run
     - What it shows
     - Review finding
   * - ``+test=workload``
     - 20 channels tracking six long-code and four short-code signals, one with an echo, until every channel has sent a full epoch, with loop corrections after each block. Prints ``FIGURE block_cycles`` from the largest block notice, which must be at most 5,600.
     - throughput
   * - ``+test=updates``
     - Bursts of about 40 back-to-back updates while earlier passes use the state memory, with ignored types, channels above 19, stale generations and configuration words for enabled channels mixed in. Every correction shows in the next dumps.
     - DR-1
   * - ``+test=adc_reset``
     - A sample reset in the first pass of a block, with both links idle during it, and one after the last pass of a block. Each gives a gap notice, drops the next epoch of every running channel, restarts block numbering, and takes updates sent as soon as the reset ends.
     - DR-3
   * - ``+test=few_channels``
     - One channel with loop corrections, then two adjacent channels, then one again.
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
     - A core reset in mid-traffic with updates queued and an enable offered as soon as the link allows, then a core reset while idle. During each reset ``tap_valid`` and ``upd_ready`` must be low, and after it every channel is disabled with its configuration unwritten.
     - resets

The gate-level runs of the sign-off repeat these runs from random and all-ones starts, which covers the rest of DR-5: no memory word is read before it is written.

Not covered: a sample gap while a channel's first pass is in progress, a disable applied while that channel's dump is on the link, a correction sent while its channel's pass may be starting, and ``TAPS`` other than 11.
