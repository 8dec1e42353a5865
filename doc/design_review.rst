.. ============================================================================
.. design_review.rst    Review findings and their cover
.. ============================================================================

==============================
PERCALE-CFR design review
==============================

1. Findings
===========

The plan was reviewed against the requirements before the RTL was written.
Each finding below gives the failing case, its severity, the fix in the
specification (PERCALE-CFR specification, cited by section) and the test or
run that covers it. Run names are the testbench runs (``+test=NAME``).

.. list-table:: Findings of the first review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With four generators the last read slot waits 3 cycles and the serial
       complex product takes 6, so the first pulse sample arrives at cycle
       25, over the 24-cycle limit.
     - serious
     - Generator allocated at the peak decision, pulse words 0 and 1 held in
       registers, so no slot wait. The chain is the same at 2 to 4
       generators (section 4.7).
     - ``workload`` figure ``peak_to_pulse_cycles``, and the bench at 2 and
       4 generators (``make bench-generators``)
   * - R2
     - ``rst_n`` alone during a ring read clears the held response, so a
       zero is returned as valid data. ``ring_rst_n`` alone clears the held
       request, so a write that was never sent is executed.
     - serious
     - Held handshake fields have no reset. Each side sees the other's reset
       through a synchronizer and answers an outstanding request with a
       refusal (section 6.2, interface section 2.4).
     - ``reset_clk`` and ``reset_ring``, assertion swept over a read and a
       write crossing
   * - R3
     - ``ring_rst_n`` alone clears the pass-through registers, so other
       blocks' messages in transit are lost.
     - serious
     - ``ring_rst_n`` is the ring's common reset, asserted for the master and
       every block together (section 6.2).
     - ``reset_ring``, with the composite exact to the model throughout
   * - R4
     - Passing busy requests on for retry reorders a table load against the
       swap that follows it, and can starve a response.
     - serious
     - One request outstanding per block. A request that arrives while one
       is outstanding is refused (interface section 2.3).
     - ``ring``, back-to-back requests
   * - R5
     - A dropped near-full-scale peak plus another pulse's sidelobe gives
       33,640, which wraps to -31,896.
     - serious
     - Generator sum three bits wider, and the stage output saturated to
       16 bits (section 4.4).
     - ``saturation``
   * - R6
     - After reset each delay line replays 134 words never written in this
       run, so stale samples reach the output and stage 2 finds false peaks.
     - serious
     - A fill counter forces the delay-line output to zero until the first
       written word is read (section 4.5).
     - ``fill`` and every run from the first sample, gate simulation from
       random SRAM contents
   * - R7
     - A threshold written between the compare and the excess, or
       ``|x|^2 = T^2 + 1``, gives a negative factor.
     - minor
     - The threshold travels with its sample and the factor is clamped at
       zero (section 4.2).
     - ``threshold``
   * - R8
     - A ring write to the sine table meets an NCO read of the same address.
     - minor
     - Sine-table writes are refused while any carrier is enabled
       (interface section 3.2).
     - ``ring``, refused write read back unchanged
   * - R9
     - ``rst_n`` during a ring write changes an SRAM input inside its setup
       or hold window.
     - minor
     - SRAM port-0 registers and their register engine reset synchronously
       from ``rst_sram_n`` (section 6.2).
     - ``reset_clk``, then the table read back
   * - R10
     - Carriers 0 and 3 of one frame arrive 6 cycles apart, and the start-up
       order moved the latency by 8 cycles.
     - minor
     - Carrier k in frame cycle 2k, frame anchored on carrier 0, latency
       measured from the carrier 0 beat (section 2).
     - ``impulse`` with different first carriers, figures
       ``latency_cycles`` and ``latency_spread_cycles``
   * - R11
     - A size setting of 76,000 cells made the ceiling three times the plan.
     - serious
     - Size setting of 50,700 cells, ceiling 76,000 (sign-off limits).
     - sign-off check ``size`` and the synthesis count
   * - R12
     - Port 1 address pins and ``csb1`` stand on each macro's east edge and
       allow only 0.04 ns of transition.
     - minor
     - Read addresses reach them through the gap east of each macro, with
       room for buffers. The pins are listed under ``[[timing.macro_pin]]``.
     - floorplan and global-route congestion map
   * - R13
     - A core of 2,840 by 1,430 um gives 46.6% utilization.
     - minor
     - Core derived from the synthesized area at 46% (section 9).
     - utilization figure at the floorplan
   * - R14
     - In shift mode ``test_mode`` passes the raw resets to every flip-flop,
       so the functional reset scheme does not hold there.
     - minor
     - The reset crossings are entered for ``func`` (``modes = ["func"]``).
       The shift mode has no entry.
     - sign-off check ``crossings`` in ``func``; the shift mode is not
       searched by the crossing check, as the README lists

2. Second review
================

A second reading of the plan found the cases below. Each held for the plan
as it then stood.

.. list-table:: Findings of the second review
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - A reset that asserts asynchronously was used as data in the other
       domain. Flip-flops of the ring side could see it in different cycles,
       so a request was taken off the ring and neither passed on nor
       answered.
     - serious
     - Each domain sees the other's reset only through a two-stage
       synchronizer of the other's synchronized reset (section 6.2).
     - sign-off check ``crossings`` (synchronizer structure), and
       ``reset_clk`` and ``reset_ring``. Zero-delay simulation cannot split
       the flip-flops, so the case itself rests on the structure.
   * - S2
     - The synchronous reset of the SRAM port registers asserted
       asynchronously, so the address could be captured half cleared while
       the write strobe was still active, writing a different word.
     - serious
     - ``rst_sram_n`` passes the synchronized reset through two more
       flip-flops, and the register engine that drives the port uses it too
       (section 6.2).
     - ``reset_clk``, every other word read back intact. The sub-cycle case
       rests on the structure, as for S1.
   * - S3
     - A request sent while ``rst_n`` was asserted was passed on unanswered,
       and the master waited forever.
     - serious
     - The ring side refuses every request for the block while it sees the
       ``clk`` domain in reset (interface section 2.4).
     - ``reset_clk``, access during the reset
   * - S4
     - ``rst_n`` cleared the register copies of pulse words 0 and 1 while the
       SRAM kept the table, so every pulse after a reset started with two
       wrong samples.
     - minor
     - The registers have no reset and are kept with the table
       (section 4.6).
     - ``reset_clk``, a pulse played after the reset without reloading

3. Review of the first full pass
================================

The landed layout of runs r07 to r09 was read against the requirements and
the specification. Each finding below gives the case, its severity, the fix
and the run or test that covers it.

.. list-table:: Findings on the first full pass
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - The sizing rule sets the generator count nearest the planned size
       once synthesis has counted it. r01 counted 70,062 logic cells at
       three, and two are nearer (62,102), yet three were kept.
     - serious
     - ``PULSE_GENERATORS`` is 2, the outline is derived again at 46% and
       frozen, and the size is corrected with its causes
       (sections 10.1 and 10.2).
     - run r10 (synthesis and floorplan), the bench at 2, and at 3 and 4 in
       ``make bench-generators``
   * - P2
     - The fitted RC table was derived but not used, so every pre-route
       estimate ran on the kit's table.
     - serious
     - The fitted table is the platform's, and the platform script stops if
       an entry is missing (section 11.1).
     - run r10, all stages
   * - P3
     - The global-route stages timed with an estimate that adds a 3.6 um
       met1 wire at every pin, and read the worst endpoints 1.1 ns slow.
     - serious
     - Global route and antenna stages time with the Steiner estimate on
       the fitted table (section 11.1).
     - runs r11 and r13: 500 of 500 endpoints within 0.6 ns; capacitance
       within 10% on 72.8% of nets (whole net) and 56.7% (wire only) on
       r13, against 90%
   * - P4
     - No stage repaired to a guard band, and the placement band of 0.70 ns
       was far above the placed slack of r04 (+0.118 ns).
     - serious
     - Each stage repairs to its band and reports against it; placement
       repairs twice, 0.10 ns beyond its band (section 11.2).
     - run r10: placement +0.746 against 0.70, clock tree +0.534 against
       0.35
   * - P5
     - The ECO split five leaf nets of the ``clk`` tree, and skew at ss
       rose from 0.58 to 0.97 ns.
     - serious
     - Leaf clusters of ten sinks within 40 um; the ECO splits no clock
       net (sections 11.3 and 11.4).
     - runs r11 and r13: no stage after the tree edits a clock net, and no
       clock pin misses the slew limit once extracted
   * - P6
     - The ECO removed the wiring of all 87,747 nets and routed the block
       again, which moved every net's timing.
     - serious
     - The ECO runs only where extraction misses, and routes again only the
       nets it changed, clearing the nets around a pin without access
       (section 11.4).
     - run r11: no repair round was needed; the antenna round routed one
       net again
   * - P7
     - No skew target was derived, and the global skew of ``clk`` was
       0.58 ns or more.
     - minor
     - Target of 0.50 ns at ss and 0.25 ns at ff (section 11.3). On r10
       the early end was set by registers left on upper tree levels, and
       on r11, once those moved to leaves, by two gated branches whose
       mean arrival lay 0.27 and 0.41 ns before the free tree's. A gated
       branch more than 0.15 ns early now gets clock buffers on its gate's
       output (section 11.3).
     - ``scripts/clock_figures.tcl`` at each clock tree stage and on the
       extracted layout: tree stage 0.994, 0.659 and 0.481 ns at ss on r10,
       r11 and r13 (0.448, 0.309 and 0.211 ns at ff); extracted figures of
       r13 in its run record
   * - P8
     - Mutant 18, ``test_mode`` inverted at the ring reset synchronizer's
       bypass, survived: at the minimum reset lengths in functional mode it
       changes nothing that the ring sees.
     - minor
     - The bench drives ``test_mode`` and runs each reset alone in test
       mode, where a request must be refused in its own slot
       (section 12.2). The design and the mutant draw are unchanged.
     - ``reset_both`` part ``test_mode``, mutants 30 of 30
   * - P9
     - Reset tests that the requirements name were missing: a reset in
       each cycle of a transfer between the clocks for both resets
       together, and the minimum lengths from a random start state on the
       ring side.
     - minor
     - Named parts added to ``reset_clk``, ``reset_ring`` and
       ``reset_both`` (section 12.2).
     - ``reset_clk``, ``reset_ring``, ``reset_both``
   * - P10
     - With slew and capacitance repaired on the Steiner estimate, run r10
       had 2 slew misses at global route and 1,361 pins over the limit once
       extracted, up to 1.0 ns: the Steiner tree crosses the SRAMs that the
       routed nets go round.
     - serious
     - The global-route and antenna stages repair slew and capacitance on
       the global-route estimate, and time on the Steiner estimate
       (section 11.1).
     - runs r11 and r13: no slew or capacitance miss on a standard cell
       after extraction (ECO stage, before any round)
   * - P11
     - On r10 the ECO's first round (147 splits and repair_design near the
       SRAM pins) ended its detailed route with 5,793 shorts after 64
       iterations, and the second round stopped on a dont_touch net
       (ODB-0373).
     - serious
     - No split into or out of an SRAM or from a dont_touch input; a round
       is kept only if it routes clean and leaves nothing worse, otherwise
       the last accepted database stands (section 11.4).
     - the ECO stage on a copy of r10's routed database: round rejected,
       routed database kept; run r11
   * - P12
     - On r11 one SRAM data output (``dout0[13]`` of the second stage's
       first pulse table) drove 79.5 fF at ss against the view's 27.56 fF:
       global route read the met4 edge out of the pin's cell as full and
       sent the net 357 um round the SRAM's north edge on met3, although
       met4 tracks ran free to its buffer 25 um above, and detailed route
       followed.
     - serious
     - The ECO ends with an SRAM output round: such a net gets guides up
       its column of global-routing cells and alone is routed again
       (section 11.4).
     - a copy of r11's final database (the net routed straight up met4,
       DRC 0); the ECO stage on r11's routed database (run r12); run r13
   * - P13
     - On release 1.1 the clock group took 17.66 mW of the 42.5 mW in
       standard cells at tt on the workload. The tree had 1,286
       ``clkbuf_16``; its 513 free-tree leaves drove 6.5 registers each and
       spent 7.33 mW on their own internal power, against a floor of
       4.65 mW for the clock pins and the least wire on the workload.
     - serious
     - A tree designed for power: larger leaf clusters bounded by load and
       span, clock gates grouped only within 150 um, and leaf sizing by
       arrival (section 11.3). Release 1.2 sets a clock group of at most
       12.0 mW and a block power of at most 103.0 mW.
     - ``scripts/clock_breakdown.tcl`` and run record r15: 17.66 mW on
       r14, 9.38 mW on r15 (which failed sign-off on P14)
   * - P14
     - The first tree for power (run r15) took its leaf transition target
       from the 0.5 ns limit at ss. The sign-off command also holds every
       register clock pin to 150 ps at tt, which is about 0.24 ns at ss on
       this layout, and 1,280 pins missed it (up to 234 ps). Two tree nets
       with larger leaves and a far load read 0.543 and 0.533 ns at ss once
       extracted, against 0.385 ns on the tree stage's estimate.
     - serious
     - Leaf clusters and leaf sizing held to 0.20 ns at ss on the estimate,
       and tree nets to 0.30 ns, which leaves room for the 1.4 times that
       extraction read on long tree nets (section 11.3).
     - run r15 (failed on both); trial t13, run record r15, section 7, and
       its cause in P15; run r17 (sign-off's clocks and electrical checks
       pass, worst register clock pin 122.1 ps at tt)
   * - P15
     - After the placement estimate was made again, the tree stage read
       the transitions of before its own edits, because the timer updates
       them only with the timing. Its copy step, its check of smaller
       leaves and a repeated copy step therefore acted on stale values: on
       t13 a ``clkbuf_8`` leaf was kept at 0.268 ns at ss on the estimate
       (165 ps at tt extracted), and a repeated copy step copied the same
       nets again and again (up to 377 copies, trials t16 to t18).
     - serious
     - Every step of the tree stage brings the timing up to date after the
       estimate, and the stage ends by checking every clock net against
       its target, with a larger driver and then a split beside the driver
       (section 11.3).
     - trials t22 to t28 and the routed trial t27 (run record r16,
       sections 2 and 4); run r17
   * - P16
     - On run r16 the antenna stage's incremental repair found no global
       routes after four diode rounds (``EST-0005``), and make stopped. The
       stage's first route had ended with congestion, and the incremental
       start, called without ``-allow_congestion``, took away the router's
       permission to hold a congested route.
     - serious
     - Release 1.2 routes the nets again in full where the router holds no
       routes, which loses the routes that the diode rounds changed (on
       r16's database one net over the ratio after the route stage); r17
       did not take that path. On ``main`` after release 1.2's commit, both incremental
       calls of the antenna stage repeat ``-allow_congestion`` and the stage
       stops if routes are still missing: on r16's database it then left 6
       nets to the route stage and the route stage 0. Release 1.3 takes
       that stage, and its global-route stage repeats the flag on both
       incremental calls and stops where routes are missing. The flag
       doubled the global-route stage's time with the same repair (run
       record r18, section 3).
     - r16's global-route database, run again in sessions of their own
       (run record r16, section 5); run r17; the antenna and route stages
       after release 1.2's commit on r16's database, and the antenna stage with the old
       incremental start; trials t29 and t30 and run r19
   * - P17
     - Spare islands made over the placed cells alone left the channels
       between the SRAMs without one, since global placement leaves the
       channels empty. The first repair then put 25 buffers there, up to
       276 um from a spare against a reach of 150 um (trial t29). With the
       channels covered (trial t30), the SRAM pin buffers of the stage
       after placement and a repair buffer in the south margin still ended
       up to 219 um from a spare on the final layout.
     - moderate
     - The islands are made after the first repair and cover every row of
       the core, on a lattice of 120 um. A cell that repair has put over an
       SRAM counts at the edge of the SRAM's halo (section 11.5).
     - ``scripts/spare_reach.tcl`` on the placed and the final database
       (``make ci``, ``make signoff``); trials t29 and t30, run r20 (run
       record r18, section 2)
   * - P18
     - ``global_connect`` passes over dont_touch cells, so the supply pins
       of the combinational spares and the tie cells stayed open, and
       sign-off's grid check failed on 4,920 pins on trial t30.
     - serious
     - The spare stage joins the supply pins before it sets dont_touch
       (section 11.5).
     - the spare check's supply-pin rule, seen to fail on the earlier
       stage's output; run r20 (run record r18, section 2)


4. Review of the transmit mute change
=====================================

The plan of the metal-only transmit mute (specification section 13) was
reviewed before the change was built. Findings E1 to E5 are that review's.
Findings E6 to E11 were found while the change was built, and E12 to E16
by a review of the patched testbench at the end of the change, which read
it against the specification and ran 14 hand mutants of the patched RTL
(the first form of the mute test caught 12). Each gives the case, its
severity, the fix and the run or test that covers it. The mutants named
are those of ``eco/mute/mutants``.

.. list-table:: Findings on the transmit mute change
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The bank's gated clock opens for writes to ``CONTROL``,
       ``NCO_FREQ0`` to ``NCO_FREQ3`` and both thresholds, so a spare flop
       on that leaf with D on write data bit 6 is muted by a write of 0x40
       to ``NCO_FREQ0``.
     - serious
     - The flop holds through a spare mux selected by the ``CONTROL``
       write select of ``control[5:0]`` (section 13.3).
     - the mute test's ``NCO_FREQ0`` and threshold writes with bit 6 set
       and clear (a design with that fault fails it); ``equiv`` on the
       edited netlist
   * - E2
     - The read term at the response register's input sets bit 6 in the
       write response after a ``CONTROL`` write with ``MUTE`` 1, since the
       command address stays at 0x001.
     - serious
     - The term joins the inverted read data ahead of the write-response
       zeroing (section 13.3).
     - the mute test's write-response check; ``equiv`` on
       ``response_rdata``
   * - E3
     - r20's databases had no recorded checksums and the repository holds
       no tags, so a base that differs below mcon would pass.
     - serious
     - r20's checksums are recorded (run record r18, section 7); the base
       is rebuilt from the frozen sources at ``HEAD`` and compared with
       them before the change is built.
     - the rebuild's checksum table (run record r21); the base
       configuration's sign-off with its record check
   * - E4
     - Editing ``rtl/`` and ``tb/`` in place makes the base configuration
       fail on release 1.3's layout.
     - serious
     - Patches in ``eco/mute`` applied to a copy, and a configuration of
       the change's own (section 13.1).
     - ``make signoff`` runs both configurations; the lock check
   * - E5
     - Thirty-two output gates mapped to the nearest free mux2 land 0.4 to
       0.7 mm from their flops on dont_touch drivers.
     - serious
     - The patch is designed from the base netlist: one mux ahead of the
       output registers' enable buffer mutes all 32 bits (section 13.3).
     - the gate table with distances (section 13.3); the change's
       electrical and timing checks
   * - E6
     - The first form of the patch moved the 32 enable pins off net38007,
       whose wiring has a met4 jog and passes through two of those pins.
       Trimmed, it left metal over the pins where the new net had to land
       (3 shorts after routing).
     - serious
     - The enable net keeps its pins and is driven through the mux; the
       eight loads that must see every strobe leave it instead, each at
       the end of a branch. A trim that would leave wiring over a lost pin
       routes the net again, or stops the stage where the net holds held
       layers.
     - the DEF step's check on every trimmed net; the mask report
   * - E7
     - The router put new pin vias whose li1 pads reach 5 to 50 nm out of
       their pins, and a net routed again lost an old via whose pad did, so
       li1 changed by 0.02 um2 in 5 places.
     - serious
     - Pin vias must lie inside their pins on li1, and an old pin via
       whose li1 pad reaches out of its pin is kept, on the net that the
       pin now belongs to.
     - the mask report's li1 row
   * - E8
     - With the islands' own tie nets held, the router could not reach the
       spare flop's D pin beside them and ended with one spacing fault.
     - moderate
     - Every tie net of an island that the change uses is routed again.
     - the routing step's violation count
   * - E9
     - One buffer for the output registers' 32 enable pins gave a 0.60 ns
       transition at ss against the 0.5 ns limit.
     - moderate
     - Superseded by the mux ahead of the existing enable buffers (E6).
     - the change's electrical check before routing
   * - E10
     - The first sign-off of the change (run d21) failed its electrical
       check on four nets: ``is_control`` inverted, from a ``clkinv_1``
       170 um to its new load (0.89 ns at ss), the MUTE flop's output to
       the read term (0.85 ns), write data bit 6 (0.71 ns) and the buffered
       MUTE at the strobe mux 600 um away (0.64 ns). The stage's own check
       had read no violation, since it counted the text that the report
       command returned, which is empty.
     - serious
     - Every new load of a weak or distant driver is buffered or taken
       from a stronger copy (section 13.3), and the stage's check reads
       its report file and stops the stage on a miss (seen to fail on
       trial e1's edited database with 48 violations).
     - the stage's checks before and after routing; run d22
   * - E11
     - Old pin vias kept whole for their li1 pads broke min area, mcon
       spacing and met1 spacing, and one shorted the scan enable to write
       data bit 6, since the routing session did not see them (run d21:
       routing, DRC and LVS failed).
     - serious
     - Only the li1 pad of such a via is kept, as a li1 patch; its mcon
       and met1 go.
     - the mask report's li1 row; routing, DRC and LVS of run d22
   * - E12
     - The mute test took the write's response time from the ring master,
       which samples ``ring_out`` one ``ring_clk`` period after the block
       drives it, so a mute one strobe late passed (a 20-cycle delay, late
       on 4 of 25 writes).
     - serious
     - The response time is read from ``ring_out`` itself, and the first
       strobe after it must carry the new state.
     - mutant ``delay_20`` (caught), ``delay_16`` (within the bound,
       passes)
   * - E13
     - The strobe and frame phases at which the writes land were printed
       and never compared, so a change of ring timing could reduce the
       test to one phase unseen.
     - moderate
     - The run fails unless 25 writes change the output, at all four
       strobe phases and all eight frame cycles for sets and for clears.
     - bench fault ``bench_one_ring_phase`` (fails)
   * - E14
     - The pulse check read the counters before the mute was set, so a
       peak 40 strobes earlier satisfied it.
     - moderate
     - The counters are read after the set has taken effect and again
       before the clear, and a peak counter must step between them.
     - mutant ``peak_reads_held_while_muted`` (caught)
   * - E15
     - No table was read or written while muted, so read data of a table
       access with ``MUTE`` in bit 6 passed, which is the case that the
       read term's decode term exists for (section 13.3 of the
       specification).
     - serious
     - Table reads, refused writes and a spare-table write and read-back
       while muted, each compared exactly.
     - mutant ``table_read_bit6`` (caught; it passed the first form)
   * - E16
     - The output after ``rst_n`` while muted was never observed.
     - minor
     - ``dac_valid`` and ``dac_data`` must be 0 during the reset, and a
       fresh stream of 668 samples must equal the case.
     - mutant ``reset_loads_ones`` (caught; it passed the first form)

Not covered by the mute test, and open: a ``MUTE`` write in flight across
``ring_rst_n`` or ``rst_n``, a table swap or a busy spare table during a
mute, and a refused ``CONTROL`` write. No port can show that ``rst_n``
cleared ``MUTE``, since the reset also clears the carrier enables and the
write that enables them again sets ``MUTE`` itself. The read-back is the
only evidence of it.

5. Review of the compact derivative
===================================

The plan of the compact derivative (specification section 14) was reviewed
before the derivative was built. Findings C1 to C6 are that review's, and
C7 to C10 were found while the derivative was built. Each gives the case,
its severity, the fix and the run or test that covers it.

.. list-table:: Findings on the compact derivative
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The floorplan script put the 106 ring ports on the north edge above
       the east end only. At 60% that end is about 151 um wide, and about
       83 um after corner avoidance, so pin placement would stop.
     - serious
     - Stage 2's delay line moves to the free south slot of column 3, and
       the ring ports take the north edge over column 3 and its channels,
       a span that the design configuration names (sections 14.3 and
       14.4).
     - the derivative's floorplan log with the pin spans and the clock pin,
       and the block's floorplan database, which equals release 1.4's byte
       for byte
   * - C2
     - The build folder, the stamps and the power settings followed the top
       module, which the derivative shares with the block. A build side by
       side would overwrite the block's results, the stamps would miss the
       derivative's configuration, and the block's east feed points at
       x = 2,872.48 um lie outside the derivative's die.
     - serious
     - Results, stamps, logs, sign-off configuration and feed points are
       named after the configuration, and the feed points are taken from
       the derivative's own grid (section 14.5).
     - the stamp test (an edit of the derivative's configuration changes
       only its stamps), ``make compact-power-sources``, and the block's
       stage checksums in the release run
   * - C3
     - ``make signoff`` ran its prerequisites one after another. Release
       1.4's release run took 3 h 42 min, 2 h 16 min of it for the block's
       layout, so with the derivative's layout in series the run would
       reach the derivative's sign-off only after about 6 h 20 min. Three
       sign-offs at 7 cores would ask for 21 of the machine's 15 cores.
     - serious
     - The two layouts are built side by side, and the three sign-offs
       run as many side by side as the available memory and the cores
       allow, each on its share of the cores: two on 7 cores each, then
       the third, on the machine of 15 cores and 47 GB (flow datasheet,
       section 2).
     - the release run's stage times
   * - C4
     - A clock pin at the die's centre lies under stage 1's second pulse
       table.
     - minor
     - ``clk`` enters the south edge in the channel between columns 2 and
       3 (section 14.4).
     - the floorplan check (``clk`` 1.8% of the edge from the south
       centre)
   * - C5
     - The shorter die is not expected to meet the ``clk`` skew target at
       ss either.
     - minor
     - None in the plan. The ``clock_skew`` item stays open for the
       derivative unless a run meets it.
     - the derivative's clock figures
   * - C6
     - The block's rebuild cannot be byte-equal in two stages. Release
       1.4's run found 8 bytes of difference in the global-route and
       antenna databases.
     - minor
     - Those two databases are compared by instances, nets, guides and
       dont_touch marks, and the stage after them byte for byte.
     - the release run's checksums
   * - C7
     - The clock-tree stage's copy of an overloaded tree driver copied the
       ``clk`` port's buffer. The copy then hung on the port's net 820 um
       from the pin, and the port saw 1.37 ns of transition in trial t1.
     - serious
     - A clock port's buffer is never copied.
     - the derivative's tree stage from trial t2 on, and the block's tree
       stage, which never copied one
   * - C8
     - At the block's placement density of 0.50 and outer channels of
       40 um, the global route of trial t1 left 168 overflowing gcell
       edges, most of them in the north channel, where the port 0 buses of
       the sine table and stage 1's pulse table A run east to the register
       bank in the free north slot. Soft-blocked channels beside that slot
       (trial t3) raised it to 571, and a north channel of 60 um alone
       (trial t6) to 1,059.
     - serious
     - A north channel of 60 um and a placement density of 0.55 (section
       14.3).
     - the global route of trial t7 (no overflow) and of the release run
   * - C9
     - Placement repair of trial t3 strung 35 ``clkbuf_1`` cells of its own
       in series on one path of stage 1's magnitude unit (6.7 ns) and ended
       at -0.582 ns.
     - serious
     - Chains of three or more of the repair's own buffers are removed
       after each placement repair pass, and the path is repaired again
       without buffering (the derivative's configuration; the block's
       stage databases hold no such chain).
     - trial t4 (+0.798 ns after removing 51 and 17 buffers), and every
       later trial
   * - C10
     - The antenna stage routes the repaired design again from the start,
       and the derivative's route there ended congested. The repair's own
       incremental routes did not allow congestion, so its second round
       stopped with GRT-0232 and the release run ended without a sign-off.
     - serious
     - The derivative's repair routes may end congested, and its first
       route reports the congestion. The block keeps the stage's commands,
       since the flag changed its antenna database.
     - run d25 (35 overflowing gcell edges, repair down to 12 nets); the
       block's antenna stage, rebuilt to r20's database with its commands
