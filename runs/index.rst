Runs
====

One row for each run that decided something, in order. Slack is setup at the slow corner (1.08 V, 125 C) unless a column says otherwise, and hold is at the fast corner (1.32 V, -40 C). Placement figures use placement parasitics and ideal clocks. Overflow counts global-route edges short of tracks, with edges into the router's reserve in parentheses. Area is the standard-cell area without filler and memories. The records named in the last column hold the reports and the reasoning.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
     - Record
   * - first netlists, partition (``TAPS`` = 11)
     - ``2183460``
     - detailed placement
     - -0.11 ns
     - -0.36 ns
     - not read
     - not routed
     - not routed
     - 514,381 um2
     - Placement runs, first netlists
   * - first netlists, top
     - ``2183460``
     - detailed placement
     - -3.13 ns
     - -70.2 ns
     - not read
     - not routed
     - not routed
     - 653,786 um2
     - Placement runs, first netlists
   * - top with paired memory channels
     - ``b79f688``
     - trial global route
     - -1.21 ns
     - -14.58 ns
     - not read
     - 3,985 edges, demand up to 229%
     - not routed
     - not recorded
     - Placement runs
   * - top with a channel a memory
     - ``399ae4f``
     - trial global route
     - -0.06 ns
     - -0.06 ns
     - not read
     - 0 (214)
     - not routed
     - not recorded
     - Placement runs, memory channels
   * - synthesis margin and RTL fixes, partition
     - ``21e2e15``
     - detailed placement
     - +0.79 ns
     - 0
     - not read
     - not routed
     - not routed
     - 627,734 um2 with memories
     - Placement runs, timing closure
   * - loop filter pipelined, top
     - ``1eb4873``
     - detailed placement
     - +0.24 ns
     - 0
     - not read
     - not routed
     - not routed
     - 21,500 cells
     - Estimator manual, timing; placement logs
   * - partition back end, run 1
     - ``3d57a49``
     - global route, stopped
     - +0.62 ns
     - 0
     - +0.07 ns
     - 7 edges
     - not routed
     - 565,365 um2
     - Back-end runs, run 1
   * - partition back end, run 4 (``TAPS`` = 11)
     - ``4dad540``
     - GDS, abstracts, sign-off checks
     - +0.83 ns (sign-off)
     - 0
     - +0.08 ns (sign-off)
     - 0 (8)
     - 0
     - 566,305 um2
     - Back-end runs, runs 2 to 4
   * - top back end, first run
     - ``3d57a49``
     - global route, stopped
     - -3.38 ns
     - -3.38 ns
     - +0.10 ns
     - 0 (9,834)
     - not routed
     - 517,654 um2
     - Back-end runs, top level
   * - partition, whole sign-off (``TAPS`` = 7)
     - ``c455c02``
     - sign-off, every check
     - +1.119 ns
     - 0
     - +0.075 ns
     - 0
     - 0
     - 428,158 um2
     - Sign-off excerpts, partition
   * - top, whole sign-off (rebuilt, 40 scan ports)
     - ``274b5b0``
     - sign-off, every check
     - +0.417 ns
     - 0
     - +0.116 ns
     - 0
     - 0
     - 499,890 um2
     - Sign-off excerpts, top level (earlier run, described there)
   * - top back end, run 6 (41 scan ports)
     - ``8b30662``
     - global route, stopped
     - -0.385 ns
     - -24.83 ns
     - -0.149 ns
     - 0 (163)
     - not routed
     - not read
     - Back-end runs, seven core chains
   * - top back end, run 8
     - ``8b30662`` with the repair on global-route parasitics
     - GDS, sign-off slack and electrical
     - -0.171 ns (sign-off)
     - -0.171 ns (sign-off)
     - +0.116 ns (sign-off)
     - 0 (185)
     - 0
     - not read
     - Back-end runs, seven core chains
   * - top back end, run 9
     - ``1445bb3``
     - GDS, sign-off slack and electrical
     - +0.242 ns (sign-off)
     - 0
     - +0.087 ns (sign-off)
     - 0 (253)
     - 0
     - 509,360 um2
     - Back-end runs, seven core chains
   * - partition, whole sign-off
     - ``2a6e05e``
     - sign-off, every check
     - +1.354 ns
     - 0
     - +0.072 ns
     - 0 (1)
     - 0
     - 430,782 um2
     - Sign-off excerpts, partition
   * - top, whole sign-off
     - ``2a6e05e``
     - sign-off, every check
     - +0.240 ns
     - 0
     - +0.087 ns
     - 0 (253)
     - 0
     - 511,150 um2
     - Sign-off excerpts, top level
   * - top, whole sign-off with the ``prompt_limit`` run
     - ``1e10d03``
     - sign-off, every check
     - +0.240 ns
     - 0
     - +0.087 ns
     - 0 (253)
     - 0
     - 511,150 um2
     - Sign-off excerpts, top level
   * - partition, whole sign-off after the sized reads
     - ``15e2aa4``
     - sign-off, every check
     - +1.164 ns
     - 0
     - +0.066 ns
     - 0 (1)
     - 0
     - 430,160 um2
     - Closure runs, reads past an array's end
   * - top, flat timing after the new partition
     - ``500b0f3``
     - flat timing check
     - +0.425 ns
     - 0
     - +0.040 ns
     - 0 (28)
     - 0
     - not read
     - Closure runs, flat skew after the new partition
   * - top, whole sign-off with padded clock chains
     - ``15e2aa4``
     - sign-off, every check
     - +0.418 ns
     - 0
     - +0.110 ns
     - 0 (26)
     - 0
     - 508,280 um2
     - Closure runs, antennas into the sample pins
   * - partition, ``make signoff``
     - ``064ce62``
     - sign-off, every check
     - +1.315 ns
     - 0
     - +0.066 ns
     - 0 (3)
     - 0
     - 431,770 um2
     - Sign-off of the partition
   * - top, ``make signoff``
     - ``064ce62``
     - sign-off, every check (rtl open)
     - +0.702 ns
     - 0
     - +0.012 ns
     - 0 (11)
     - 0
     - 518,230 um2
     - Sign-off of the top level
   * - partition, release run (``make signoff``, new clone)
     - ``1f950ab``
     - sign-off, every check
     - +1.315 ns
     - 0
     - +0.066 ns
     - 0 (3)
     - 0
     - 431,770 um2
     - Sign-off of the partition, Release record
   * - top, release run (``make signoff``, new clone)
     - ``1f950ab``
     - sign-off, every check (rtl open)
     - +0.539 ns
     - 0
     - +0.117 ns
     - 0 (10)
     - 0
     - 513,236 um2
     - Sign-off of the top level, Release record
   * - partition, release run of 1.1 (``make signoff``, new clone)
     - ``43c61ce``
     - sign-off, every check
     - +1.126 ns
     - 0
     - +0.059 ns
     - 0 (2)
     - 0
     - 431,710 um2
     - Sign-off of the partition, Release record
   * - top, release run of 1.1 (``make signoff``, new clone)
     - ``43c61ce``
     - sign-off, every check (rtl open)
     - +0.870 ns
     - 0
     - +0.122 ns
     - 0 (20)
     - 0
     - 514,620 um2
     - Sign-off of the top level, Release record
   * - shift clock-pin skew, flat across both levels
     - ``43c61ce``
     - OpenSTA on sign-off's extraction, shift mode
     - +1.191 ns
     - 0
     - +0.059 ns
     - not routed here
     - not checked here
     - not read
     - Shift clock skew run
   * - partition, one library on the layout of 1.1 (sign-off alone)
     - ``4920f30``
     - sign-off, every check
     - +0.983 ns
     - 0
     - +0.047 ns
     - 0 (2)
     - 0
     - 431,710 um2
     - Power record (R1)
   * - top, one library on the layout of 1.1 (sign-off alone)
     - ``4920f30``
     - sign-off, every check (rtl open)
     - +0.739 ns
     - 0
     - +0.094 ns
     - 0 (20)
     - 0
     - 514,620 um2
     - Power record (R1)
   * - partition, first release run of 1.2 (``make signoff``, new clone)
     - ``2cbad4d``
     - sign-off, every check
     - +1.124 ns
     - 0
     - +0.079 ns
     - 0 (1)
     - 0
     - 431,013 um2
     - Sign-off of the partition, Release record, Power record
   * - top, first release run of 1.2 (``make signoff``, new clone)
     - ``2cbad4d``
     - sign-off, every check (rtl open)
     - +0.649 ns
     - 0
     - +0.092 ns
     - 0 (35)
     - 0
     - 527,994 um2
     - Sign-off of the top level, Release record, Power record
   * - top, hold margin on the register port's shift crossings (own build, sign-off's timing groups)
     - ``3c6d642``
     - sign-off, timing groups
     - +0.548 ns
     - 0
     - +0.085 ns
     - 0 (19)
     - not run
     - 532,150 um2
     - Shift clock skew run, Release record
   * - partition, second release run of 1.2 (``make signoff``, new clone)
     - ``897669b``
     - sign-off, every check
     - +1.124 ns
     - 0
     - +0.079 ns
     - 0 (1)
     - 0
     - 431,013 um2
     - Sign-off of the partition, Release record
   * - top, second release run of 1.2 (``make signoff``, new clone)
     - ``897669b``
     - sign-off, every check (rtl open)
     - +0.548 ns
     - 0
     - +0.085 ns
     - 0 (19)
     - 0
     - 532,150 um2
     - Sign-off of the top level, Release record, Power record, Shift clock skew run
   * - partition, release run of 1.2 with the crossing registers on clock chains of their own (``make signoff``, new clone)
     - ``6ece036``
     - sign-off, every check
     - +1.179 ns
     - 0
     - +0.070 ns
     - 0 (6)
     - 0
     - 426,585 um2
     - Sign-off of the partition, Release record, Shift clock skew run
   * - top, release run of 1.2 (``make signoff``, new clone)
     - ``6ece036``
     - sign-off, every check (rtl open)
     - +0.647 ns
     - 0
     - +0.076 ns
     - 0 (10)
     - 0
     - 542,475 um2
     - Sign-off of the top level, Release record, Power record, Shift clock skew run
   * - ECO 1 of the top, twelve trials on the routed top of 1.2
     - ``68064fa`` to ``0fbe69d``
     - sign-off parasitics, slack and electrical (trials 4 to 12)
     - -0.094 to +0.585 ns
     - 0 (trials 4 to 12)
     - +0.001 to +0.075 ns
     - not read (incremental)
     - 0
     - not read
     - ECO 1 runs
   * - partition, release run of 1.3 (``make signoff``, new clone), the layout of 1.2 byte for byte
     - ``bee9444``
     - sign-off, every check
     - +1.179 ns
     - 0
     - +0.070 ns
     - 0 (6)
     - 0
     - 426,585 um2
     - Sign-off of the partition, Release record
   * - ECO'd top, release run of 1.3 (``make signoff``, new clone)
     - ``bee9444``
     - sign-off, every check (rtl open)
     - +0.538 ns
     - 0
     - +0.075 ns
     - not read (incremental routes of 477 nets)
     - 0
     - 547,610 um2
     - Sign-off of the ECO'd top, ECO note, Release record, Power record
   * - revision 2, run A: RTL of 1.3 laid out at 6.25 ns (fast grade's figures)
     - ``df8086f``
     - routed; sign-off timing at 6.25 ns
     - partition +0.625 ns, top +0.130 ns
     - 0
     - +0.076 ns
     - 0 (107)
     - not read
     - not read
     - Fast grade record, run A
   * - revision 2, run B: reset trees
     - ``e879aca``
     - routed; sign-off timing at 6.25 ns
     - partition +0.272 ns, top +0.192 ns
     - 0
     - +0.081 ns
     - 0 (85)
     - not read
     - not read
     - Fast grade record, run B
   * - revision 2, run D: memory input stages, registered decode, trimmed chains
     - ``dc5e80f``
     - routed; sign-off timing at 6.25 ns
     - partition +0.272 ns, top +0.276 ns
     - 0
     - +0.047 ns
     - 0 (177)
     - not read
     - 565,245 um2 top
     - Fast grade record, run D
   * - revision 2, ``make signoff RECORD=1`` of all four configurations (working build)
     - ``6976923``
     - sign-off, every check (tops open on rtl)
     - fast grade: partition +0.272 ns, top +0.276 ns
     - 0
     - +0.074 ns, +0.047 ns
     - 0 (177)
     - 0
     - 437,778 um2 partition, 565,245 um2 top
     - Sign-off of revision 2, Release record, Power record
   * - top with the estimator's kept taps, first floorplan
     - ``3bf5345``
     - floorplan, stopped (region 1,394 um wide needed at 47%, outline 1,382 um)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not read
     - Estimator load record, section Layout
   * - top with the estimator's kept taps, check at 48% (working build)
     - ``8848843``
     - routed; sign-off slack and electrical groups of ``vendome_corr_160``
     - fast grade: top +0.166 ns
     - 0
     - +0.052 ns
     - 0 (46)
     - not read
     - 584,698 um2 top
     - Estimator load record, section Layout
   * - release 1.4, ``make signoff RECORD=1`` of all four configurations (new clone)
     - ``e7a86c0``
     - sign-off, every check (tops open on rtl)
     - fast grade: partition +0.272 ns, top +0.166 ns
     - 0
     - +0.074 ns, +0.052 ns
     - 0 (46)
     - 0
     - 437,778 um2 partition, 584,698 um2 top
     - Release record, Release 1.4
   * - release 1.5, ``make signoff RECORD=1`` of all four configurations (new clone)
     - ``c852f41``
     - sign-off, every check (tops open on rtl)
     - fast grade: partition +0.561 ns, top +0.155 ns
     - 0
     - +0.063 ns, +0.052 ns
     - 0 (1 and 201)
     - 0
     - 443,652 um2 partition, 578,073 um2 top
     - Release record, Release 1.5
   * - top with the register port's request tag (working build, not released)
     - working tree after ``08af4c0``, not committed
     - global route, stopped by the flow's limit of 300 edges into the reserve; routed without violations with the limit raised on a working copy
     - fast grade: top +0.442 ns at global route
     - 0
     - -0.055 ns at global route
     - 0 (408)
     - 0
     - not read
     - Release record, Release 1.6
   * - release 1.6, ``make signoff RECORD=1`` of all four configurations (new clone)
     - ``2072a61``
     - sign-off, every check (tops open on rtl); flat timing FAIL, the shift reset at partition 2's pin 1.907 ns against 1.9 ns
     - fast grade: partition +0.561 ns, top +0.171 ns
     - 0
     - +0.063 ns, +0.072 ns
     - 0 (1 and 54)
     - 0
     - 443,652 um2 partition, 568,450 um2 top
     - Release record, Release 1.6
   * - release 1.6, the top's reset chains at full strength, both tops signed off again (same clone)
     - ``152ad62``
     - sign-off of both tops, every check (open on rtl); flat timing pass, 1.823 ns
     - fast grade: top +0.170 ns
     - 0
     - +0.072 ns
     - 0 (54)
     - 0
     - 568,535 um2 top
     - Release record, Release 1.6
