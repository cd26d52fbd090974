Release record
==============

Each release is built from a new clone with an empty ``build/`` (a link to an empty cache folder) and an empty ``HOME``, by following the README: ``bash .ci/run``, ``make signoff``, ``make handoff``, and the release bars of both levels (``signoff run signoff/LEVEL.toml --release``) on that build.

Release 1.2
-----------

Release 1.2 was built from a new clone of commit ``897669b``, with an empty ``build/`` and ``HOME``: ``bash .ci/run``, ``make signoff RECORD=1`` (the top's layout changed), ``make -j4 handoff`` and the release bars of both levels, in that order on the same build. The first release run of 1.2, at commit ``2cbad4d`` (next section), failed two project checks. The commits after ``897669b`` change only ``runs/``, ``doc/``, the README and ``scripts/integration_tables.py``, which writes the Integration notes' tables and now reads them from the handed-off views; it was run on the release build.

Changes since the first release run
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Shift hold on the register port's crossings.** The back end now times the register port's transfers between ``clk_reg`` and ``clk_core`` in shift with a hold uncertainty of 0.27 ns and 0.26 ns, the clock-pin skew that the Integration notes allow plus 0.03 ns, on top of the constraints' 0.05 ns. Its hold repair put buffers on those paths, and the layout now holds ``clk_core`` 0.317 ns later and 0.329 ns earlier than the other pins at the fast corner, against 0.109 ns and 0.175 ns before (Shift clock skew run). The partition's layout is byte for byte the same. The top's setup slack fell from +0.649 ns to +0.548 ns and its hold buffers grew from 5.77% to 6.54% of the cell area.

**Hand-off constraints written in OpenROAD.** The router's session measures the clock arrivals through public commands alone and picked other reference registers than sign-off at the typical corner. The files are now written by OpenROAD from the final DEF, as sign-off reads the layout, and every mode and corner of both levels matches sign-off's setup and hold to 0.0 ps.

**Hand-off views on sign-off's extraction.** With the new top layout, the back end's views read up to 100.7 ps less slack than flat timing at ``scan_out[29]`` (slow corner) against the 75 ps tolerance, because the flow's extraction gives that net, which runs beside a partition, 27% more capacitance than sign-off's. ``make handoff`` now writes each level's views again on sign-off's extraction, one session a corner, and the view check judges those, with tolerances of 5 ps and 15 ps derived again (Integration notes, section Timing views against flat timing). The largest differences are 1.3 ps and 8.5 ps.

**Shift clock-skew case.** The case allowed ``clk_core`` 0.20 ns late and now allows 1.0 ns, since the layout holds 0.20 ns with margin.

Release run
~~~~~~~~~~~

.. list-table:: Steps of the release run of 1.2, in a new clone with an empty ``build/`` and ``HOME``
   :header-rows: 1

   * - Step
     - Command
     - Result
     - Wall time
   * - CI
     - ``bash .ci/run``
     - 9 of 9 steps passed
     - 6 min 43 s
   * - build, sign-off and project checks
     - ``make signoff RECORD=1``
     - partition SIGNOFF PASS, top SIGNOFF OPEN (rtl), 14 of 15 project checks passed, shift clock-pin skew failed
     - 70 min 50 s
   * - hand-off
     - ``make -j4 handoff``
     - views, manifests, LEF checks, the hand-off constraint check and the view check on all 12 views passed
     - 9 min 42 s
   * - release bars, partition
     - ``signoff run signoff/band_correlator.toml --release --out build/release/band_correlator``
     - SIGNOFF PASS (30 passed)
     - 3 min 41 s
   * - release bars, top
     - ``signoff run signoff/vendome_corr.toml --release --out build/release/vendome_corr``
     - SIGNOFF FAIL on rtl alone (30 passed)
     - 8 min 4 s

The summary of ``make signoff``::

    build                        done in 2 min
    sign-off band_correlator     SIGNOFF PASS (exit 0)
    sign-off vendome_corr        SIGNOFF OPEN (exit 0)
    flat timing                  pass
    floorplan and scan, partition pass
    floorplan and scan, top      pass
    scan shift, partition        pass
    scan shift, top              pass
    scan shift, final partition  pass
    scan shift, final top        pass
    reset, RTL                   pass
    reset, netlists              pass
    reset, final netlists        pass
    hold buffers, partition      pass
    hold buffers, top            pass
    removed cells                pass
    shift clock-pin skew         FAIL (see build/full_signoff/shift-clock-skew-case-shift-clock-skew-case-shift-clock-skew.log)
    strict antenna deck          pass

One check that passed in 1.1 still fails, and it stays in as a listed miss:

- **Shift clock-pin skew.** The layout holds every figure of the Integration notes' table (section Clocks) but one. ``clk_core`` may come at most 36.840 ns earlier than ``clk_adc``, against the table's 37.0 ns, on the setup of the partitions' ``block_toggle`` flags into their synchronizers at the slow corner::

      allowance slow_1p08V_125C clk_adc  later   37.000 ns: slack  -0.160 ns FAIL

  The same paths set the 0.28 ns of ``clk_core`` later than ``clk_adc`` by hold at the fast corner, which holds 0.317 ns. The buffers and clock trees on them give about 0.4 ns at the fast corner for each nanosecond at the slow one, so the 0.16 ns of setup would take about 0.06 ns of that hold, where 0.037 ns is spare. The layout of the first release run fails this figure too: rebuilt at ``a711ab6``, which differs from ``2cbad4d`` only in records and CI (byte for byte the same netlists, DEFs and GDS), and measured again, it gave -0.187 ns, which that run's record below did not list. The table was not changed.

A trial run at commit ``68eac7d`` in another new clone, before the last changes to the checks and the hand-off, gave the same layouts. Its shift clock-skew target stopped on the old case, which the layout passed, and its view check failed on the top's views at the slow corner (100.7 ps against 75 ps). Those two fixes and the hand-off constraint check's partition view were made on that build, and the release was then run again from the start.

Checksums and figures
~~~~~~~~~~~~~~~~~~~~~

The partition's files are those of the first release run. First 12 digits of each SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - Release 1.2
   * - ``band_correlator`` ``final.v``
     - ``851c426f9af0``
     - ``ecb86fa3cbed``
   * - ``band_correlator`` ``final.def``
     - ``94fafe907d4a``
     - ``47211e421218``
   * - ``band_correlator`` ``final.gds``
     - ``0f02456a5e1a``
     - ``27d78728daeb``
   * - ``vendome_corr`` ``final.v``
     - ``5da060e2948d``
     - ``7032a0eac5a2``
   * - ``vendome_corr`` ``final.def``
     - ``5d3a08bc1973``
     - ``52a9f11c4c52``
   * - ``vendome_corr`` ``final.gds``
     - ``f14c9911a306``
     - ``d9be8e6596ad``

.. list-table:: Figures, release 1.1 against 1.2 (power at the typical corner in mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition power: total, clock network, registers, combinational, memories
     - 20.568, 4.326, 10.890, 4.040, 1.312
     - 15.282, 2.907, 6.872, 4.208, 1.295
   * - top power: total, partitions, top's own clock network, registers, combinational, memories
     - 102.606, 82.273, 7.117, 11.104, 1.153, 0.959
     - 70.854, 61.127, 4.721, 2.884, 1.163, 0.959
   * - partition setup and hold, sign-off
     - +1.126 and +0.059 ns
     - +1.124 and +0.079 ns
   * - top setup and hold, sign-off
     - +0.870 and +0.122 ns
     - +0.548 and +0.085 ns
   * - flat timing setup, hold and port register skew
     - +0.686, +0.030 and 0.218 ns
     - +0.497, +0.082 and 0.163 ns
   * - strict antenna deck, worst ratio
     - 199.6 at both levels
     - partition 159.3, top 195.9
   * - hold buffers of the cell area
     - 0.72% and 2.14%
     - 1.74% and 6.54%
   * - static IR drop
     - 0.104% and 0.077%
     - 0.089% and 0.121%
   * - synthesized cells
     - 21,030 and 21,527
     - 20,330 and 20,488
   * - mutants caught, partition and top
     - 28 and 19, 28 and 18 (of 30 and 20)
     - 27 and 19, 28 and 18 (of 30 and 20)
   * - hand-off constraints, largest gap to sign-off
     - 0.5 and 0.9 ps
     - 0.0 and 0.0 ps
   * - timing views, largest difference to flat timing (tolerance)
     - 82.7 ps (90) and 119.7 ps (180)
     - 1.3 ps (5) and 8.5 ps (15)

The top's setup slack runs from +0.870 ns in 1.1 to +0.548 ns: its worst path runs from partition 0's receiver through the history write data to ``u_history0``, across long wires, and the new hold buffers on the register port took another 0.1 ns. Flat hold is +0.082 ns at the fast corner, set by the flow's 0.25 ns hold margin at the top's own outputs and 0.1 ns at its own scan inputs in shift. The strict antenna deck's worst, 195.9, is a gate of the top's own logic in the north band whose net reaches its diode only through a higher metal, 4.1 below the limit.

First release run of 1.2
------------------------

The first release run of 1.2 was built from a new clone of commit ``2cbad4d``. ``bash .ci/run`` ran in a second new clone at the same time. At ``2cbad4d`` it stopped in its first two steps, because sign-off now reads the restricted kit's Liberty and a new clone has none before ``make kit``. Commit ``8353b81`` adds that step to ``.ci/run`` and changes nothing else, so the build of ``2cbad4d`` is the build of ``8353b81``, and CI passed in a new clone of ``8353b81``. ``make signoff`` ran with ``RECORD=1``, since both layouts changed. The later commits change only ``runs/``, ``doc/`` and the README.

Changes since release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~

**One cell library.** Sign-off timed and measured power with the flow platform's cell Liberty (revision 0.1.3), while the back end and the views closed on the PDK's revision 0.1.4 in the restricted copies of ``make kit``. Each configuration now gives sign-off those restricted copies through a ``[[corner]]`` entry for each of the slow, typical and fast corners, and the hand-off constraints are written and timed on them too. On the layouts of 1.1 this alone moved the partition from 20.568 to 20.878 mW, its setup from +1.126 to +0.983 ns and its hold from +0.059 to +0.047 ns, and the top from 102.606 to 104.010 mW (Power record, runs R0 and R1). The view check's cell Liberty part is now nil, and its tolerances are 25 ps and 75 ps in place of 90 ps and 180 ps (Integration notes, section Timing views against flat timing).

**Clock gates for power.** The power breakdown (Power record) put most of both levels' power in the clock pins of registers that hold their value. Every seldom-loaded register group of the partition and of the top's own units now sits behind a clock gate whose enable is the group's load condition. The partition's power fell to 15.282 mW and the top's to 70.885 mW, against goals of 18.5 and 92.0 mW.

**Outline kept.** The floorplans sized each partition and the top region from the cells of the netlist, so the gated partition came out smaller (about 1,023,000 um2 of die) than the outline handed to integration. The outline of 1.1 is now fixed in the settings, the floorplans stop if the cells no longer fit at the starting utilization, and the floorplan check takes 48% as an upper bound.

**Reset terms in the new gates.** The top's gate-level runs, which start from random values with the reset already low, failed 18 of 18 on the gated partition: a register behind a closed gate saw no reset edge and kept its start value, which gave channel flags and block numbers at random. The new gates of the partition also open while its reset is asserted, as the register file's settings gate at the top does.

**Margins off the edge.** Flat hold read +0.030 ns in 1.1 and -0.017 ns at ``scan_out[32]`` on the gated top, because flat timing counts the top's output budgets from the mean clock arrival of the whole macro. The flow now keeps 0.25 ns more hold at every output that the top's own registers drive, each on its clock. Sign-off's hold at ``scan_in[39]`` fell to +0.023 ns, since that chain's first flop is behind a gate 0.2 ns after the register that the input budget counts from, and the flow keeps 0.1 ns more hold at the top's own scan inputs. The routed repair keeps 70 ps of setup and hold in place of 50 ps. The strict antenna deck read 199.6 in 1.1 at an output buffer whose routed net ran longer than its global route, so antennas are now mended again on the routed wires, from 20% below the limit.

Release run
~~~~~~~~~~~

.. list-table:: Steps of the release run of 1.2, in new clones with an empty ``build/`` and ``HOME``
   :header-rows: 1

   * - Step
     - Command
     - Result
     - Wall time
   * - CI at ``2cbad4d``, in a second clone at the same time as the next step
     - ``bash .ci/run``
     - 6 of 8 steps passed: the bench, mutant and coverage steps of both levels stopped on the missing kit Liberty
     - 1 min 8 s
   * - CI at ``8353b81``, in a third new clone
     - ``bash .ci/run``
     - 9 of 9 steps passed
     - 8 min 11 s
   * - build, sign-off and project checks
     - ``make signoff RECORD=1``
     - partition SIGNOFF PASS, top SIGNOFF OPEN (rtl), 14 of 15 project checks passed, shift clock-pin skew failed
     - 65 min 31 s
   * - hand-off
     - ``make -j4 handoff``
     - views, manifests, LEF checks and the view check on all 12 views passed; the hand-off constraint check failed at the typical corner's functional setup (partition -3.8 ps, top +3.3 ps against 1 ps)
     - 9 min 39 s
   * - release bars, partition
     - ``signoff run signoff/band_correlator.toml --release --out build/release/band_correlator``
     - SIGNOFF PASS (30 passed)
     - 4 min 2 s
   * - release bars, top
     - ``signoff run signoff/vendome_corr.toml --release --out build/release/vendome_corr``
     - SIGNOFF FAIL on rtl alone (30 passed)
     - 7 min 58 s

The summary of ``make signoff``::

    build                        done in 2 min
    sign-off band_correlator     SIGNOFF PASS (exit 0)
    sign-off vendome_corr        SIGNOFF OPEN (exit 0)
    flat timing                  pass
    floorplan and scan, partition pass
    floorplan and scan, top      pass
    scan shift, partition        pass
    scan shift, top              pass
    scan shift, final partition  pass
    scan shift, final top        pass
    reset, RTL                   pass
    reset, netlists              pass
    reset, final netlists        pass
    hold buffers, partition      pass
    hold buffers, top            pass
    removed cells                pass
    shift clock-pin skew         FAIL
    strict antenna deck          pass

Two checks that passed in 1.1 fail in 1.2, and they stay in as listed misses:

- **Shift clock-pin skew.** The gates of the register port (``u_access_gate``, ``u_read_gate``) clock ``access_address`` and ``read_data_core`` later than before, and the ``clk_reg`` to ``clk_core`` crossings in shift now hold only 0.109 ns of ``clk_core`` arriving later than ``clk_reg`` and 0.175 ns earlier at the fast corner, against the 0.19 ns and 0.18 ns that the Integration notes (section Clocks) state as the chip's requirement::

      clk_core  later      0.293   0.109  fast: hold clk_reg to clk_core, u_register_port.address_hold[6]$_DFF_P_/Q to u_register_port.access_address[6]$_DFF_P_/D
      clk_core  earlier    0.569   0.175  fast: hold clk_core to clk_reg, u_register_port.read_data_core[15]$_DFF_P_/Q to u_register_port.reg_rdata[15]$_DFFE_PP0P_/D

  The stated requirement was not loosened. Mending it needs shift hold margin on those crossings in the flow, which was not made in this run. This record did not list that the same check also failed at the slow corner on ``clk_core`` 37.0 ns earlier than ``clk_adc`` (-0.187 ns, release run of 1.2 above).
- **Hand-off constraints at the typical corner.** The hand-off SDC of each corner is written by the router's timer, which picks each port budget's reference register near the mean clock arrival. With the gated groups spreading the arrivals, it picked other registers than sign-off at the typical corner (``tap_data[8]`` counts from ``u_channels.g_sums[2].sums[40]`` against sign-off's ``u_sender.g_slot[0].carrier_phase[26]``), so the handed-off files give 1.908 ns of partition setup against 1.912 ns and 2.570 ns of top setup against 2.567 ns. Every other mode and corner agrees within 1 ps. A trial that handed off sign-off's own written constraints timed every setup tens of nanoseconds negative in OpenSTA and was dropped.

Checksums and figures
~~~~~~~~~~~~~~~~~~~~~

Every layout file differs from release 1.1's, since the RTL gained clock gates and the flow new margins. First 12 digits of each SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.1
     - Release 1.2
   * - ``band_correlator`` ``final.v``
     - ``851c426f9af0``
     - ``ecb86fa3cbed``
   * - ``band_correlator`` ``final.def``
     - ``94fafe907d4a``
     - ``47211e421218``
   * - ``band_correlator`` ``final.gds``
     - ``0f02456a5e1a``
     - ``27d78728daeb``
   * - ``vendome_corr`` ``final.v``
     - ``5da060e2948d``
     - ``d244c510162c``
   * - ``vendome_corr`` ``final.def``
     - ``5d3a08bc1973``
     - ``ac3ba420f193``
   * - ``vendome_corr`` ``final.gds``
     - ``f14c9911a306``
     - ``da576fa1b5dd``

.. list-table:: Figures, release 1.1 against 1.2 (power at the typical corner in mW)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - partition power: total, clock network, registers, combinational, memories
     - 20.568, 4.326, 10.890, 4.040, 1.312
     - 15.282, 2.907, 6.872, 4.208, 1.295
   * - top power: total, partitions, top's own clock network, registers, combinational, memories
     - 102.606, 82.273, 7.117, 11.104, 1.153, 0.959
     - 70.885, 61.127, 4.741, 2.883, 1.174, 0.959
   * - partition setup and hold, sign-off
     - +1.126 and +0.059 ns
     - +1.124 and +0.079 ns
   * - top setup and hold, sign-off
     - +0.870 and +0.122 ns
     - +0.649 and +0.092 ns
   * - flat timing setup, hold and port register skew
     - +0.686, +0.030 and 0.218 ns
     - +0.609, +0.082 and 0.163 ns
   * - strict antenna deck, worst ratio
     - 199.6 at both levels
     - partition 159.3, top 195.9 (at a top cell in the north band, near 200 still)
   * - hold buffers of the cell area
     - 0.72% and 2.14%
     - 1.74% and 5.77%
   * - static IR drop
     - 0.104% and 0.077%
     - 0.089% and 0.084%
   * - synthesized cells
     - 21,030 and 21,527
     - 20,330 and 20,488
   * - mutants caught, partition and top
     - 28 and 19, 28 and 18 (of 30 and 20)
     - 27 and 19, 28 and 18 (of 30 and 20)

The setup slack of the top fell by 0.22 ns: its worst path now runs from ``g_band[0].u_receiver.link_valid`` through the history write data to ``u_history0``, across the long wires from partition 0's receiver. The hold slack and flat hold keep the margins that the flow now sets, and the hold buffers grew with them, within the 10% limit.


Release 1.1
-----------

Release 1.1 was built from a new clone of commit ``43c61ce``. ``bash .ci/run`` ran in a second new clone of the same commit at the same time. ``make signoff`` ran with ``RECORD=1``, because the layout changed and the record check must compare the release bars with this layout's figures, and its ``runs/signoff.csv`` is the committed one. The later commits change only ``runs/``, ``doc/`` and the README.

Changes since release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~

**Shift-mode views.** Both levels' Liberty views were written from the functional constraints alone, so a ``scan_in`` bit had only a setup arc from the functional 7.272 ns bound and no hold arc. The abstract stage now also writes each level's shift views (``NAME_shift_slow.lib`` and the others), one session a corner, from the shift constraints without their driving cell, and the top's shift views read the partition through its own shift views. Every ``scan_in`` bit carries setup and hold on its chain's clock, every ``scan_out`` bit its clock-to-output arc, and the reset pins the setup check through the bypassed synchronizers (partition ``rst_core_n`` 2.80 to 3.32 ns at the slow corner).

**Scan ports on their own chains' clocks.** The shift constraints budgeted every scan port on ``clk_core``, so the ports of the ``clk_adc`` and ``clk_reg`` chains crossed clocks in shift and set a clock-pin skew limit of 0.143 ns. Each scan port is now budgeted on the clock of its own chain.

**Reset bound of the top in shift.** The top's shift constraints selected the partition views with the filter ``is_hierarchical == false``, which OpenSTA does not match, and disabled the views' reset checks. They now select the views by their library names, which both timers match, and end the 2.5 ns bound on the views' reset checks, which stay timed. Sign-off times the bound and its exceptions check passes. Read through the shift views, the bound is left out and the one-period bound ends on the views' own reset checks. The trial of a mode variable in the macro's Liberty path showed that sign-off takes one view a macro and corner: the shift mode read the functional view with ``VIEW`` set from ``[vars]`` alone.

**Global-route reserve.** With the new shift constraints the top's repairs took another path and left 69 global-route edges in the reserve, every one with free tracks, against a stop limit of 50. The limit is now 100, and the route came out with no violation.

**Hold at the top's core outputs.** Flat timing read -0.012 ns of hold at ``meas_data[48]`` at the fast corner where sign-off read +0.195 ns, because flat timing counts the output budgets from the mean clock arrival of the whole macro, which the partitions' registers put 0.21 ns after the top's own. The flow now keeps 0.25 ns more hold in hand at ``meas_valid`` and ``meas_data``.

**Signed-off parasitics and the hand-off checks.** The handed-off SPEF of each corner is now sign-off's extraction, which the manifest names. ``make handoff`` reads every handed-off SDC alone with the handed-off netlist, SPEF and partition view, and runs the new view check (Integration notes, section Timing views against flat timing).

**Shift clock-pin skew.** ``make shift-clock-skew`` measures the skew between the three clock pins that shift holds, which the Integration notes (section Clocks) now state as a requirement on the chip (Shift clock skew run).

**GDS without time stamps and smaller pictures.** The GDS merge writes no time stamps, so the same layout gives the same file. The layout pictures are drawn about 1,000 pixels across, and ``make pictures`` writes the records' copies in 256 colours.

Release run
~~~~~~~~~~~

.. list-table:: Steps of the release run of 1.1, in new clones of ``43c61ce`` with an empty ``build/`` and ``HOME``
   :header-rows: 1

   * - Step
     - Command
     - Result
     - Wall time
   * - CI, in a second clone at the same time as the next step
     - ``bash .ci/run``
     - 8 of 8 steps passed
     - 7 min 51 s
   * - build, sign-off and project checks
     - ``make signoff RECORD=1``
     - partition SIGNOFF PASS, top SIGNOFF OPEN (rtl), 15 project checks passed
     - 61 min 16 s
   * - hand-off
     - ``make -j4 handoff``
     - both levels' views, manifests, LEF checks, hand-off constraint check and view check passed
     - 7 min 17 s
   * - release bars, partition
     - ``signoff run signoff/band_correlator.toml --release --out build/release/band_correlator``
     - SIGNOFF PASS (30 passed)
     - 3 min 4 s
   * - release bars, top
     - ``signoff run signoff/vendome_corr.toml --release --out build/release/vendome_corr``
     - SIGNOFF FAIL on rtl alone (30 passed)
     - 6 min 47 s

The summary of ``make signoff``::

    build                        done in 2 min
    sign-off band_correlator     SIGNOFF PASS (exit 0)
    sign-off vendome_corr        SIGNOFF OPEN (exit 0)
    flat timing                  pass
    floorplan and scan, partition pass
    floorplan and scan, top      pass
    scan shift, partition        pass
    scan shift, top              pass
    scan shift, final partition  pass
    scan shift, final top        pass
    reset, RTL                   pass
    reset, netlists              pass
    reset, final netlists        pass
    hold buffers, partition      pass
    hold buffers, top            pass
    removed cells                pass
    shift clock-pin skew         pass
    strict antenna deck          pass
    full sign-off: 61 min, 8 threads, commit 43c61ce with local changes

The local change is ``runs/signoff.csv``, which ``RECORD=1`` wrote, and the hand-off manifests name the commit the same way. That file is committed after the run. The verdicts and figures of both whole sign-offs are in the Sign-off of the partition and Sign-off of the top level records. The partition's release bars gave every check a pass and the record check 16 of 16 items against the figures of the same run.

Layout files against release 1.0
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The netlists, DEFs and GDS of both levels differ from release 1.0's, because the shift constraints and the top's output hold margin changed the repairs. The working build of the same commit gave the same files byte for byte, the GDS included now that it holds no time stamps. First 12 digits of each SHA-256:

.. list-table::
   :header-rows: 1

   * - File
     - Release 1.0
     - Release 1.1
   * - ``band_correlator`` ``final.v``
     - ``a38f8a38a474``
     - ``851c426f9af0``
   * - ``band_correlator`` ``final.def``
     - ``e85739cf7119``
     - ``94fafe907d4a``
   * - ``band_correlator`` ``final.gds``
     - ``a231afffef03``
     - ``0f02456a5e1a``
   * - ``vendome_corr`` ``final.v``
     - ``bb6c5702beaf``
     - ``5da060e2948d``
   * - ``vendome_corr`` ``final.def``
     - ``57e32b7dfac7``
     - ``5d3a08bc1973``
   * - ``vendome_corr`` ``final.gds``
     - ``aae3ea0f4eb9``
     - ``f14c9911a306``

.. list-table:: Figures, release 1.0 against 1.1
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - partition sign-off setup and hold
     - +1.315 ns, +0.066 ns
     - +1.126 ns, +0.059 ns
   * - top sign-off setup and hold
     - +0.539 ns, +0.117 ns
     - +0.870 ns, +0.122 ns
   * - flat timing setup and hold
     - +0.405 ns, +0.058 ns
     - +0.686 ns, +0.030 ns
   * - hold buffers, partition and top
     - 0.74%, 2.06%
     - 0.72%, 2.14%
   * - strict antenna deck, worst ratio
     - 197.2
     - 199.6
   * - shift clock-pin skew held
     - not measured
     - 0.18 ns between every pair of pins

Checks on the shipped views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Hand-off constraints on the handed-off files (``make handoff``), worst slack in ns, sign-off's record against each SDC read alone with the handed-off netlist and SPEF::

    band_correlator
    mode   corner     setup     fresh    diff      hold     fresh    diff
    func   slow    1.125824  1.125824 +0.0000  0.163721  0.163721 +0.0000
    func   typ     2.040456  2.039934 -0.0005  0.180112  0.180112 +0.0000
    func   fast    2.271699  2.271253 -0.0004  0.059024  0.059024 +0.0000
    shift  slow    3.009475  3.009475 +0.0000  0.163700  0.163700 +0.0000
    shift  typ     4.640757  4.640757 +0.0000  0.168623  0.168151 -0.0005
    shift  fast    5.597883  5.597883 +0.0000  0.059047  0.059047 +0.0000
    vendome_corr
    func   slow    0.870148  0.870148 +0.0000  0.381280  0.381280 +0.0000
    func   typ     2.397456  2.398353 +0.0009  0.226374  0.226374 +0.0000
    func   fast    3.018450  3.018961 +0.0005  0.122346  0.122346 +0.0000
    shift  slow    1.552810  1.552810 +0.0000  0.381428  0.381428 +0.0000
    shift  typ     1.972325  1.972325 +0.0000  0.226337  0.226337 +0.0000
    shift  fast    2.165370  2.165370 +0.0000  0.122375  0.122375 +0.0000

Its bad case failed with ``band_correlator func fast hold: 0.094220 ns against 0.059024 ns signed off``.

Views against flat timing (``make check-views``), largest difference of each view and the level's tolerance::

    band_correlator func slow: 250 arcs, largest difference -47.8 ps at scan_out[2] max clk_core, tolerance 90 ps: pass
    band_correlator shift slow: 266 arcs, largest difference -82.7 ps at rst_core_n setup clk_core, tolerance 90 ps: pass
    vendome_corr func slow: 415 arcs, largest difference -110.9 ps at scan_out[4] max clk_core, tolerance 180 ps: pass
    vendome_corr shift slow: 499 arcs, largest difference -119.7 ps at rst_core_n setup clk_core, tolerance 180 ps: pass

The typical and fast views passed with smaller differences (Integration notes, section Timing views against flat timing), and the bad case failed with ``check_views: band_correlator shift slow: scan_in[0] hold clk_adc timed in the flat alone``.

Stricter antenna deck (``make check-antenna-strict``): worst cumulative ratio 199.6 on Metal4 and above at both levels, on one partition net at (851.9, 915.4) um in the partition; no net at 200, none over 220. The LEF checks passed at both levels, and their bad case failed.

Not checked
~~~~~~~~~~~

DRC density was not run, and the DRC check of the release bars left out the kit's extra rules (its note: a release of over 10,000 cells). No gate-level run with cell timing and no scan capture was made. CI ran in a second clone of the release commit at the same time as ``make signoff``, not before it in the same clone.


Release 1.0
-----------

Release 1.0 was built from a new clone of commit ``1f950ab`` with an empty ``build/`` (a link to an empty cache folder) and an empty ``HOME``, by following the README: ``bash .ci/run``, ``make signoff``, ``make handoff``, and the release bars of both levels (``signoff run signoff/LEVEL.toml --release``) on that build. The later commits up to ``02ac86f``, release 1.0, change only ``runs/``, ``doc/`` and the README.

Changes since the last sign-off
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

**Supply pins over the partitions.** The top's grid generator makes pins of the TopMetal1 straps it draws, and stops them at the partitions' keep-out. The straps that the power-grid stage then draws over each partition, to meet the partition's own, had no pin, and the abstract stage took TopMetal1 out of the blockage altogether. The top LEF therefore showed 116 straps only north of the partitions, with neither pin nor blockage below y = 929.38 um. The power-grid stage now makes each level's supply pins from every TopMetal1 strap of the net, merged into one shape a column, and the abstract stage blocks any TopMetal1 metal that is not a pin (there is none). The partition's pins were already whole, and its netlist and timing did not change.

**Diodes on the top's inputs.** The partition already had a diode beside each signal input. The top had none on its own inputs, and nine sample inputs and ``scan_in`` bits 35 and 38 reached a cumulative ratio of 192 to 196 on Metal5 with no diffusion on the net. The global-route stage now puts an ``sg13g2_antennanp`` beside every input at both levels (the partition's clock pins, which the top's trunk drives from a buffer beside each, are left out). All 116 inputs of the top carry a diffusion area of 2.015 um2 in the LEF.

**Via resistance of the extraction.** With the diodes in, the top's sign-off read hold -0.009 ns at the fast corner, from ``u_band1/upd_ready`` to ``g_band[1].u_transmitter.ready_seen``, where the flow read +0.06 ns. The same path in one timing session with one corner gave +0.11 ns on the flow's extraction and -0.03 ns on sign-off's. The capture clock net ``clknet_4_0_0_clk_core`` had the same capacitance in both and 2.3 times the resistance in sign-off's. The platform's RC script, which every stage sources for its estimates, sets the vias to a tenth of the technology LEF's resistance (Via1 to Via4 2.0 ohm against 20, TopVia1 0.4 against 4.0), and the database keeps those values, so every extraction of the flow ran on them. Each extraction now restores the technology LEF's cut resistances first. The flow's final hold at the top is +0.100 ns against +0.117 ns in sign-off. The partition's netlist came out the same, with the same sign-off figures.

.. list-table:: Top level, before and after
   :header-rows: 1

   * - Figure
     - ``064ce62``
     - Release
   * - sign-off setup, slow
     - +0.702 ns
     - +0.539 ns
   * - sign-off hold, fast
     - +0.012 ns
     - +0.117 ns
   * - flow's final hold
     - +0.054 ns
     - +0.100 ns
   * - drawn TopMetal1 that is pin in the LEF
     - 135,337 of 371,551 um2
     - 371,551 of 371,551 um2
   * - inputs with a diffusion area in the LEF
     - 0 of 116
     - 116 of 116
   * - power, workload at the typical corner
     - 102.3 mW
     - 102.6 mW

**Constraints that stand alone.** The hand-off folders held copies of the project's SDC, which source the sign-off command's helper for their reference arrivals. ``make handoff`` now writes each mode at each corner as plain SDC from the final database (Integration notes, section Constraints), and ``make check-handoff-sdc`` reads each file alone in a new timing session.

**Own checks on the shipped netlists.** The scan shift through every chain and the four-state reset benches now also run on each level's final netlist, and ``make signoff`` runs them, with the hand-off constraint check and the strict antenna deck.

**Left as it stands.** The top's shift constraints select the partition views with the filter ``is_hierarchical == false``, which the router matches and OpenSTA does not, so sign-off times the views' own reset checks in shift where the flow applies a 2.5 ns bound to the partitions' reset pins. Written as ``== 0``, the filter matched in sign-off too, and its exceptions check then failed because the bound matches no path once the views' reset checks are disabled (``set_max_delay at constraints/vendome_corr.shift.sdc:67``). The constraints were left unchanged. The flat timing check times the shift-mode bound through to the partitions' registers.

Before the release commit, the top's figures of this layout were written to ``runs/signoff.csv`` by a whole sign-off with ``--record`` on a build of the same flow (SIGNOFF OPEN on rtl alone, 27 minutes), so that the release run's record check compares with them. The release run's ``make signoff`` rebuilt the same netlists and DEFs byte for byte, and its record check passed at both levels.

Release run
~~~~~~~~~~~

.. list-table:: Steps of the release run, in a new clone of ``1f950ab`` with an empty ``build/`` and ``HOME``
   :header-rows: 1

   * - Step
     - Command
     - Result
     - Wall time
   * - CI
     - ``bash .ci/run``
     - 8 of 8 steps passed
     - 7 min 17 s
   * - build, sign-off and project checks
     - ``make signoff``
     - partition SIGNOFF PASS, top SIGNOFF OPEN (rtl), 18 project checks passed
     - 57 min 41 s
   * - hand-off
     - ``make handoff``
     - both levels' views, manifests and LEF checks passed
     - 2 min 17 s
   * - release bars, partition
     - ``signoff run signoff/band_correlator.toml --release --out build/release/band_correlator``
     - SIGNOFF PASS
     - 4 min 34 s
   * - release bars, top
     - ``signoff run signoff/vendome_corr.toml --release --out build/release/vendome_corr``
     - SIGNOFF FAIL on rtl alone (30 passed)
     - 10 min 2 s

The summary of ``make signoff``::

    build                        done in 2 min
    sign-off band_correlator     SIGNOFF PASS (exit 0)
    sign-off vendome_corr        SIGNOFF OPEN (exit 0)
    flat timing                  pass
    floorplan and scan, partition pass
    floorplan and scan, top      pass
    scan shift, partition        pass
    scan shift, top              pass
    scan shift, final partition  pass
    scan shift, final top        pass
    reset, RTL                   pass
    reset, netlists              pass
    reset, final netlists        pass
    hold buffers, partition      pass
    hold buffers, top            pass
    removed cells                pass
    hand-off constraints         pass
    strict antenna deck          pass
    full sign-off: 57 min, 8 threads, commit 1f950ab

The verdicts and figures of both whole sign-offs are in the Sign-off of the partition and Sign-off of the top level records.

Release bars
~~~~~~~~~~~~

Partition (``signoff run signoff/band_correlator.toml --release``), the N/A rows, DRC, record, figures and verdict::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  drc          3 of 3 items passed, 270 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed, 0 s
    figures: bench_block_cycles=5291 synth_cells=21030 die_area_um2=1.0444e+06 core_area_um2=1.0358e+06 cell_area_um2=4.3177e+05 wire_length_um=1.3309e+06 power_mw=20.571 period_ns=7.272 setup_slack_ns=1.315 hold_slack_ns=0.06621 timed_endpoints=21250 exceptions=14 excepted_endpoints=6970 max_delays_ns=7.272
    SIGNOFF PASS band_correlator: 30 passed; not applicable: frozen, rebuilt, levels, faults

Top (``signoff run signoff/vendome_corr.toml --release``), the N/A rows, the failing check, DRC, record, figures and verdict. Every other check passed, and the rtl item fails because the release bars allow nothing open, its ``tool:`` row included::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    FAIL  rtl          5 of 6 items passed, 422 s
            fail registers: 84 of 4079 registers' next states differ from the RTL: u_estimator.g_datapath[0].g_accumulator[2].sum[0], u_estimator.g_datapath[0].g_accumulator[2].sum[10], u_estimator.g_datapath[0].g_accumulator[2].sum[11], u_estimator.g_datapath[0].g_accumulator[2].sum[12], u_estimator.g_datapath[0].g_accumulator[2].sum[13] and 79 more [open: tool: ...]
    PASS  drc          3 of 3 items passed, 559 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       17 of 17 items passed, 0 s
    figures: bench_fit_cycles=29720 bench_block_cycles=5301 synth_cells=21527 die_area_um2=6.5225e+06 core_area_um2=6.4774e+06 cell_area_um2=5.1324e+05 wire_length_um=2.9789e+06 power_mw=102.6 period_ns=7.272 setup_slack_ns=0.53886 hold_slack_ns=0.11737 timed_endpoints=22690 exceptions=16 excepted_endpoints=5414 max_delays_ns=7.272
    SIGNOFF FAIL vendome_corr (not signed off): 30 passed; failed: rtl; not applicable: frozen, rebuilt, faults

Checks on the shipped views
~~~~~~~~~~~~~~~~~~~~~~~~~~~

LEF against GDS on TopMetal1 (``make handoff``, ``scripts/check_abstract_metal.py``, every layer from Metal1 checked as well)::

    band_correlator  TopMetal1: drawn 58844.0 um2 in 29 shapes, pins 58844.0 um2 (VDD VSS), obstructed 0.0 um2: pass
    vendome_corr     TopMetal1: drawn 371550.6 um2 in 155 shapes, pins 371550.6 um2 (VDD VSS), obstructed 0.0 um2: pass

The same check on the top's LEF and GDS of commit ``8f33fff`` (TopMetal1 only) failed, which is the defect that the release mends::

    TopMetal1: drawn 371550.6 um2 in 155 shapes, pins 135337.4 um2 (VDD VSS), obstructed 0.0 um2: FAIL
      116 drawn shapes neither pin nor obstruction, 236213.1 um2: (3713.86 3.78 3716.06 929.38), (3752.26 3.78 3754.46 929.38), ...
      116 parts of pinned straps not a pin, 236213.1 um2: (3713.86 3.78 3716.06 929.38), (3752.26 3.78 3754.46 929.38), ...
    vendome_corr abstract metal: FAIL

Its bad case, the partition's LEF with every second ``VDD`` strap left out, failed on 7 straps in the same ``make handoff``.

Stricter antenna deck (``make check-antenna-strict``, nets listed from a ratio of 100). The worst net is the same partition net at each level, at (943.1, 915.4) um in the partition::

    level            nets from 100  worst Metal2  worst Metal3  worst Metal4 and above  at 200 or over  over 220
    band_correlator  106            148.8         153.6         197.2                   0               0
    vendome_corr     477            181.0         196.7         197.2                   0               0

A run of the same deck on the GDS of commit ``8f33fff``, at the kit's listing threshold of 200, listed no net at either level. No net is over 220, so none needed mending.

Hand-off constraints (``make check-handoff-sdc``), worst slack in ns, sign-off's record against each handed-off SDC read alone, and the same SDC on the handed-off SPEF::

    band_correlator
    mode   corner     setup     fresh    diff      hold     fresh    diff     setup      hold
    func   slow    1.314990  1.314990 +0.0000  0.183750  0.183750 +0.0000  1.260710  0.196209
    func   typ     2.040817  2.040540 -0.0003  0.187069  0.187069 +0.0000  2.044612  0.191227
    func   fast    2.270454  2.270106 -0.0003  0.066210  0.066210 +0.0000  2.276089  0.070012
    shift  slow    3.027879  3.027879 +0.0000  0.183730  0.183730 +0.0000  2.987525  0.196189
    shift  typ     4.650744  4.650744 +0.0000  0.164538  0.164288 -0.0003  4.628201  0.159572
    shift  fast    5.603490  5.603490 +0.0000  0.066233  0.066233 +0.0000  5.590607  0.070035
    vendome_corr
    func   slow    0.538860  0.538860 +0.0000  0.370345  0.370345 +0.0000  0.538651  0.368015
    func   typ     2.267833  2.268664 +0.0008  0.214978  0.214978 +0.0000  2.275773  0.213895
    func   fast    2.933919  2.934907 +0.0010  0.117375  0.117375 +0.0000  2.925121  0.118620
    shift  slow    2.003108  2.003108 +0.0000  0.370393  0.370393 +0.0000  1.959834  0.368063
    shift  typ     4.013879  4.013879 +0.0000  0.214978  0.214978 +0.0000  3.989474  0.213846
    shift  fast    5.199922  5.199922 +0.0000  0.117366  0.117366 +0.0000  5.186144  0.118604

Its bad case, the partition's functional constraints at the fast corner without their early derate, failed with ``band_correlator func fast hold: 0.101637 ns against 0.066210 ns signed off``.

Scan shift and reset on the final netlists (``make check-scan-band-final check-scan-top-final check-reset-final``)::

    8 chains of 88 to 481 flops, 3449 in all, through 163 buffers and inverters
    band_correlator scan shift: pass, and fails on chain 1 broken
    41 chains of 2 to 563 flops, 17875 in all, through 1385 buffers and inverters
    vendome_corr scan shift: pass, and fails on chain 34 broken
    band_correlator_final: pass, and fails without a reset
    band_correlator_final_cut: fails with the reset of tap_valid cut
    vendome_corr_final: pass, and fails without a reset
    vendome_corr_final_cut: fails with the reset of meas_valid cut

Not checked
~~~~~~~~~~~

DRC density was not run, and the DRC check of the release bars left out the kit's extra rules (its note: a release of over 10,000 cells). No gate-level run with cell timing and no scan capture was made. The handed-off SPEF is the flow's extraction, not sign-off's (Integration notes, section Constraints).
