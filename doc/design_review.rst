Design review
=============

The plan was reviewed before design work by reading it against the requirements and working concrete cases through it by hand. Nothing was run for the review. Each finding below names its failing case, the fix that went into the plan and the specification, and the test or run that covers it. Whether that test has passed is recorded in the Verification manual and the run records, not here.

First review
------------

===== ======== ======================================================================================= ============================================================================== ==========================================================
ID    Severity Failing case                                                                            Fix                                                                            Covered by
===== ======== ======================================================================================= ============================================================================== ==========================================================
DR-1  serious  Update link registered at both ends: with a one-entry buffer and the state port busy,  Four-entry update buffer, ``upd_ready`` low whenever fewer than four entries     partition bench ``test=updates``; update-buffer unit test
               the second of two back-to-back rate messages was lost.                                  are free.
DR-2  serious  Toggle and parity crossing as two bits: about 3% of blocks saw the toggle a cycle       Only the toggle crosses, and its level names the memory.                       crossings check; partition bench ``test=workload``
               before the parity, and the core streamed the memory being written.
DR-3  serious  ADC reset alone in mid-pass: the ADC restarted writing the memory being streamed, and   ``adc_running`` crosses too; on its fall the pass is abandoned, epochs that     partition bench ``test=adc_reset``; top bench ``test=resets``
               channels dumped spliced blocks.                                                         span the gap are discarded, a status bit is set, and the core waits for a
                                                                                                       block.
DR-4  serious  One channel enabled: its next load ran during its own pass and returned stale state.    A load waits for a pending store of the same channel; a single channel keeps    partition bench ``test=one_channel``, ``test=two_channels``
               Two channels: load and store of one channel unordered.                                  its state in registers.
DR-5  serious  First pass and first top access read words that nothing had written, so gate-level     First-pass flag loads zero sums; first partial dump discarded; first full       sign-off gate-level runs; partition bench ``test=enable``
               runs from random memories differed from the model.                                      dump and first fit write rather than read.
DR-6  serious  Channel reassigned while its fit was pending: stale rates overwrote the new             Generation bit per channel in dumps and updates; disable clears the pending     top bench ``test=reassign``
               satellite's rates and a stale record went out.                                          flag; stale fits, corrections and records are dropped.
DR-7  serious  Register reset alone: a request presented during it was acknowledged after it. Core     Inputs captured in ``clk_reg`` flops; handshake flops cleared by either        top bench ``test=resets``; register-port unit test
               reset alone: ``reg_ack`` rose during the reset with cleared data.                       reset; a request pending across a reset is not acknowledged by that access.
DR-8  serious  Secondary codes and data bits flip whole dumps, so coherent averaging swung the        The receiver aligns each dump's sign to the averaged prompt before merging.    top bench ``test=sign_pattern``; estimator unit test
               prompt between 3% and 43% of its amplitude.
DR-9  serious  A 40 um north band gave about 128 tracks against about 300 link wires at each entry    North band of about 100 um; outline recomputed.                                top global-route overflow in the run records
               of the top region.
DR-10 minor    Saturated phases clamped an echo passing plus or minus pi for minutes.                  Phases wrap modulo 2^24; amplitudes and delays saturate.                       top bench ``test=phase_wrap``; estimator unit test
DR-11 minor    Epochs at the end of one pass and the start of the next gave two dumps one turnaround   Two-dump buffer in the partition; the receiver may hold ``tap_ready`` low      partition bench ``test=adjacent``
               apart while the receiver was busy.                                                      during a merge.
DR-12 minor    The partition outline left 700 um2 for halos that need about 33,000 um2.                Halos counted in the sizing.                                                   floorplan check (utilization)
DR-13 minor    A 960 um top region put its cells at 66% before the tree and repairs.                   Top region sized for about 50%, about 1,010 um wide.                           top placement utilization in the run records
DR-14 minor    Memory input hold up to 1.38 ns needed five or six buffers a pin, about 7% of the       Memory clock pins taken about 1 ns early; bit masks and BIST inputs tied.      hold-buffer check at both levels
               top's cell area.
===== ======== ======================================================================================= ============================================================================== ==========================================================

Second review
-------------

A second reading of the plan found six more cases. Each held for the plan as written, and was settled in the specification before the RTL was written.

===== ======== ======================================================================================= ============================================================================== ==========================================================
ID    Severity Failing case                                                                            Fix                                                                            Covered by
===== ======== ======================================================================================= ============================================================================== ==========================================================
SR-1  serious  Dumps carried no time of the epoch, so the top could tag a record only by its arrival, Every dump carries its block number and the sample index of the epoch's first  partition bench (every dump's header against the model); top
               which differs by up to 5,320 cycles (38.7 us) between channels of one band.             sample; the record carries them.                                               bench (record headers)
SR-2  serious  Four partitions synchronizing the ADC reset release apart could start one sample       The top releases ``rst_adc_n`` once and drives all partitions from it, so they top bench ``test=resets`` (block numbers and sample indices
               apart, a 24.4 ns code offset between bands.                                             leave reset on one edge.                                                       agree across bands)
SR-3  serious  A fit ending after a disable and a configuration write sent rates with the unchanged   Loop corrections are a message type of their own and are dropped while the     partition bench ``test=corrections``; top bench
               generation, which replaced the newly configured rates.                                  channel is disabled; after the enable the generation check drops them.         ``test=reassign``
SR-4  serious  A disable during a pass let the pass's late store overwrite the new configuration, and Disable cancels the pass and its pending store and invalidates any retained      partition bench ``test=reconfigure``
               a single channel re-enabled before the next block kept its old state in registers.      state; the first pass after an enable loads from memory.
SR-5  serious  A request held high across a core reset was never acknowledged, so the requester       A request still high once both resets have ended is taken as new and           top bench ``test=resets``; register-port unit test
               hung.                                                                                   acknowledged; an interrupted access may be repeated.
SR-6  serious  The register reset asynchronously cleared flops of the running core, inside their      The other domain's reset reaches the handshake flops only through a            crossings check; register-port unit test
               setup and hold windows.                                                                 synchronizer, as a synchronous clear.
===== ======== ======================================================================================= ============================================================================== ==========================================================
