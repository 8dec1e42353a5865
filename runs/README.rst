.. ============================================================================
.. README.rst    Run table of PERCALE-CFR
.. ============================================================================

=======
Runs
=======

Each run that decided something has a record beside this table. Setup is at
ss 1.60 V 100 C and hold at ff 1.95 V -40 C. Area is standard-cell area
without the SRAMs.

.. list-table:: Runs
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold WNS (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - r01
     - d93a51d
     - synthesis
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - 493,287
   * - r02
     - dcca3de
     - placement
     - +0.213
     - 0
     - +0.049
     - not routed
     - not routed
     - 690,752 with taps
   * - r03
     - dcca3de
     - clock tree
     - +0.334
     - 0
     - +0.052
     - not routed
     - not routed
     - 712,962 with taps and tree
   * - r04
     - bdc5c18
     - placement, fixed floorplan
     - +0.118
     - 0
     - +0.050
     - not routed
     - not routed
     - 691,337 with taps
   * - r05
     - dcca3de
     - global route
     - -0.044
     - -0.101
     - +0.048
     - 6 gcells
     - not routed
     - not measured
   * - r06
     - dcca3de
     - detailed route, extraction
     - +0.26 extracted
     - 0
     - +0.01 extracted
     - 0
     - 0 router markers, 5 antenna
     - not measured
   * - r07
     - 2953d01
     - full pass: route, GDS, sign-off in both modes
     - +0.440 extracted
     - 0
     - +0.072 extracted
     - 0
     - 0 router markers, 0 DRC, LVS clean, 1 antenna
     - 696,668 placed
   * - r08
     - f3f4d99
     - route and sign-off without DRC and LVS
     - +0.597 extracted
     - 0
     - +0.070 extracted
     - 0
     - 0 router markers, 0 antenna, DRC and LVS not run
     - 714,350 placed
   * - r09
     - c8c77e0
     - ECO and sign-off without DRC and LVS
     - +0.275 extracted
     - 0
     - +0.065 extracted
     - 0
     - 0 router markers, 0 antenna, DRC and LVS not run
     - 714,810 placed
   * - r10
     - 63d3b05, e2394a2, c0a86b0
     - detailed route (two generators); ECO stopped (ODB-0373)
     - +0.520 extracted
     - 0
     - +0.073 extracted
     - 0
     - 0 (route stage)
     - 631,758 at placement
   * - r11
     - 7d58100, 5307392, 0336e32
     - sign-off (two generators)
     - +0.450 extracted
     - 0
     - +0.073 extracted
     - 0
     - 0 (sign-off)
     - 655,850 signed
   * - r12
     - 8d7ab77
     - ECO on r11's routed database (SRAM output round); electrical check
     - +0.450 extracted
     - 0
     - +0.073 extracted
     - 0
     - 0 (ECO stage)
     - as r11
   * - r13
     - f792882
     - release: clean build, sign-off (SIGNOFF PASS)
     - +0.436 extracted
     - 0
     - +0.075 extracted
     - 0
     - 0 (sign-off)
     - 655,325 signed
   * - r14
     - d44b179
     - release 1.1: the flow split, clean build from a fresh clone, sign-off (SIGNOFF PASS)
     - +0.436 extracted
     - 0
     - +0.075 extracted
     - 0
     - 0 (sign-off)
     - 655,325 signed
   * - r15
     - 2b54020
     - release run of 1.2's first clock tree, clean build from a fresh clone, sign-off (SIGNOFF FAIL: clock-pin transition at tt, two tree nets over 0.5 ns at ss, one port without buffer)
     - +0.322 extracted
     - 0
     - +0.056 extracted
     - 0
     - 0 (sign-off)
     - 633,608 (not signed)
   * - r16
     - 941ed12
     - release run of 1.2's second clock tree, clean build from a fresh clone; stopped in the antenna stage (EST-0005 after the diode rounds)
     - +0.278 global route
     - 0
     - +0.101 global route
     - 0
     - not routed
     - not measured
   * - r17
     - 285f1db
     - release run of 1.2's second clock tree, clean build from a fresh clone, sign-off (SIGNOFF PASS), then ``signoff run --release`` (SIGNOFF PASS, 30 checks)
     - +0.269 extracted
     - 0
     - +0.069 extracted
     - 0
     - 0 (sign-off)
     - 638,435 signed
   * - t29
     - before c4e387b
     - trial of the spare islands over the placed cells, from release 1.2's floorplan; spare check failed at placement (channels), stopped in the antenna stage
     - +0.284 global route
     - 0
     - +0.100 global route
     - 0
     - not routed
     - not measured
   * - t30
     - c4e387b
     - trial with the channels covered, to GDS; spare check failed on the final layout (SRAM pin buffers), sign-off failed grid and ir (open spare supply pins)
     - +0.218 extracted
     - 0
     - +0.082 extracted
     - 0
     - 0 (sign-off)
     - 652,028 signed
   * - r18
     - 63e7c76
     - first release run of 1.3, clean build from a fresh clone; stopped by hand in detailed route (t30's layout)
     - +0.286 global route
     - 0
     - +0.100 global route
     - 0
     - not routed
     - not measured
   * - r19
     - 660e1a8
     - second release run of 1.3; stopped by hand in placement (open spare supply pins)
     - not timed
     - not timed
     - not timed
     - not routed
     - not routed
     - not measured
   * - r20
     - 74d7402
     - release run of 1.3, clean build from a fresh clone, sign-off (SIGNOFF PASS), then ``signoff run --release`` (SIGNOFF PASS, 30 checks)
     - +0.312 extracted
     - 0
     - +0.024 extracted
     - 0
     - 0 (sign-off)
     - 657,304 signed
   * - b14
     - bf8eae4
     - release 1.3 rebuilt with ``make gds`` from a fresh clone into an empty build folder; every stage result equal to r20's
     - as r20
     - as r20
     - as r20
     - as r20
     - as r20
     - 657,304
   * - d21
     - f80d342
     - development run of 1.4 on b14's build: base sign-off (SIGNOFF PASS with its record), the change's stage and sign-off (SIGNOFF FAIL: electrical, routing, DRC, LVS, record)
     - +0.312 extracted
     - 0
     - +0.024 extracted
     - 0
     - 2 sites (change)
     - 657,304 signed
   * - d22
     - 1a29455
     - development run of 1.4: the change built again and signed off (SIGNOFF FAIL: electrical, 0.505 ns on one net, and record; 28 checks passed)
     - +0.312 extracted
     - 0
     - +0.024 extracted
     - 0
     - 0 (sign-off)
     - 657,304
   * - d23
     - 22a470d
     - development run of 1.4: the twelve-spare form built and signed off (SIGNOFF FAIL on record alone, no row yet; 29 checks passed)
     - +0.312 extracted
     - 0
     - +0.024 extracted
     - 0
     - 0 (sign-off)
     - 657,304 signed
   * - d24
     - 227d099
     - the mute test's second form on d23's layout: design, bench, coverage, gatesim and mutants (all passed)
     - as d23
     - as d23
     - as d23
     - as d23
     - as d23
     - as d23
   * - r21
     - 22a470d
     - release run of 1.4, clean build from a fresh clone: release 1.3's layout rebuilt, the change built on it, both configurations signed off (SIGNOFF PASS, SIGNOFF PASS), then ``signoff run --release`` on both at 59ad2fc (SIGNOFF PASS with 30 and 31 checks, the record check included)
     - +0.312 extracted
     - 0
     - +0.024 extracted
     - 0
     - 0 (sign-off)
     - 657,304 signed
   * - t1
     - 6f0a4c6
     - derivative trial: the block's values on the 60% outline; the tree stage copied the ``clk`` port's buffer (1.37 ns at the port), global route overflowed
     - +0.711 placed
     - 0
     - +0.050 placed
     - 168
     - not routed
     - 625,462 placed
   * - t3
     - ef95133
     - derivative trial: soft-blocked channels beside the free north slot; placement repair strung 35 ``clkbuf_1`` in series
     - -0.582 placed
     - -0.582
     - not read
     - 571
     - not routed
     - 626,723 placed
   * - t5
     - 0ac59db
     - derivative trial: t1 with the tree and chain fixes
     - +0.711 placed
     - 0
     - +0.101 at the tree
     - 229
     - not routed
     - 625,462 placed
   * - t6
     - 0ac59db
     - derivative trial: t5 with a north outer channel of 60 um
     - +0.770 placed
     - 0
     - +0.100 at the tree
     - 1,059
     - not routed
     - 627,741 placed
   * - t7
     - 31066fd
     - derivative trial: t6 with a placement density of 0.55
     - +0.345 at global route
     - 0
     - +0.103 at global route
     - 0
     - not routed
     - 616,870 placed
   * - r22
     - 31066fd
     - release run of 1.5, clean build from a fresh clone; the block rebuilt to detailed routing (equal to r21 but for the global-route database, which equals r20's); stopped in the derivative's antenna stage (GRT-0232), no sign-off
     - block as r21; derivative +0.345 at global route
     - 0
     - derivative +0.103 at global route
     - derivative 0 at global route, congested in the antenna stage
     - not reached
     - as t7
   * - d26
     - fa8b6a9 to routing, 33766c3 ECO, 861d21f sign-off
     - the three configurations built into an empty folder and signed off: block and change SIGNOFF PASS, derivative SIGNOFF FAIL (its ECO round rejected)
     - block +0.312 extracted; derivative -0.515 extracted
     - block 0; derivative -1.562
     - block +0.054 extracted; derivative -0.021 extracted
     - 0
     - 0 after each route stage; derivative's ECO round 1,463, rejected
     - not measured
   * - d27
     - ec2e06a
     - make signoff on d26's layouts, sign-offs scheduled by memory (two side by side on 7 cores, then the third; peak 31.48 GB): block and change SIGNOFF PASS, derivative SIGNOFF FAIL
     - as d26
     - as d26
     - as d26
     - as d26
     - as d26
     - not measured
   * - d28
     - ec2e06a
     - make signoff from a fresh clone into an empty folder, stopped in the derivative's detailed routing; databases to the antenna stage hold d26's content, the block's final database equals d26's
     - not reached
     - not reached
     - not reached
     - 0 (global route as d26)
     - not reached
     - not measured

Runs r01 to r09 are of the three-generator design, r10 to r13 of the
two-generator one (``r10_two_generators.rst``, ``r11_signed.rst``,
``r12_sram_round.rst``, and the release run ``r13_release.rst`` with its
views in ``r13_views.rst``; r14, the release run of 1.1, in
``r14_release.rst``; r15, the release run of 1.2's first clock tree, which
failed sign-off, in ``r15_clock_power.rst``; r16 and r17, the release runs
of its second clock tree, in ``r16_release.rst``; the trials t29 and t30
and r18 to r20, the runs of release 1.3, in ``r18_spares.rst``; b14, d21
to d24, the trials e1 to e11 and the release run r21 of release 1.4 in
``r21_mute.rst``; the derivative's trials t1 to t7, the release run r22 and
the development runs d25 to d28 of release 1.5 in ``r22_compact.rst``; stage lines in ``reports/r10_stages.txt``, ``reports/r11_stages.txt`` and
``reports/r13_stages.txt`` and ``reports/r20_stages.txt``, worst paths by
mode and corner in ``reports/r11_worst_paths.txt``,
``reports/r13_worst_paths.txt``, ``reports/r17_worst_paths.txt`` and
``reports/r20_worst_paths.txt``). r10's
figures are of its ECO stage's extraction of the routed database.

The RC study on r08's databases (``r08_rc_study.rst``) ran no stage of the
flow; it re-estimated r08's databases only. The RC attempts on
r09's databases likewise ran no stage of the flow.
