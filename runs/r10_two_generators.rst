.. ============================================================================
.. r10_two_generators.rst    Two generators, new freeze, stage bands
.. ============================================================================

==============================================
r10: two generators, fitted RC and stage bands
==============================================

1. What changed
===============

The sizing rule of the specification (section 10.1) sets the pulse
generators per stage to the count within 2 to 4 nearest the planned size.
Run r01 counted 70,062 logic cells at three generators, and two are nearer,
so ``PULSE_GENERATORS`` is 2 in the RTL. Nothing else in the function
changed. The flow changed with it:

- The platform's per-layer R and C are the table fitted to extraction of
  run r08 (``flow/platform/layer_rc.tcl``), and the platform script stops
  if an entry is missing.
- The global route and antenna stages time with the Steiner estimate on
  that table, in place of the global-route estimate (specification,
  section 11.1).
- Placement, clock tree and global route repair setup to their guard bands
  of 0.70, 0.35 and 0.25 ns and report their worst slack against them
  (specification, section 11.2).
- The clock tree builder clusters leaf sinks by ten within 40 um.
- The ECO stage no longer splits clock nets, runs only where extraction
  still misses, and routes again only the nets that it changed.

The run used 4 threads for every stage up to global route, one stage at a
time.

2. Synthesis and freeze
=======================

Synthesis at two generators (``make synth``, 2.4 minutes) gives 62,102 logic
cells, 64,145 with buffers and ties, and 442,384 um2 of cell area.

.. code-block:: text

   unit                            cells    logic  buffers   ties  other macros   area (um2)
   u_halfband                       9014     8708      306      0      0      0        80376
   u_mixer                          6733     6456      277      0      0      0        38756
   u_cfr1                          21549    20980      566      3      0      3       137264
   u_cfr2                          21626    21068      555      3      0      3       137388
   total                           64145    62102     2032     11      0      7       442384
   PASS: every cell is on the production list (379 cells)

Within each stage the excess unit takes 6,969 cells, the magnitude unit
4,282 and each generator about 3,730. The floorplan at 46% and 2:1 gives:

.. code-block:: text

   floorplan: cell area          442384 um2
   floorplan: SRAM area         1428814 um2
   floorplan: core area         4067521 um2 at 46% utilization
   floorplan: core            2853.84 x  1425.28 um (524 rows)
   floorplan: die             2874.08 x  1447.04 um

The die is 4.159 mm2, under the ceiling of 4.271 mm2. The RTL and the
outline are frozen at commit 63d3b05, and the floorplan script stops if the
netlist gives another die. The feed points of the power grid were
written again for the new outline (``make power-sources``).

3. Placement
============

The placed worst paths run through the generators' partial products
(``u_cfr1/g_generator[0].u_generator/partial_high[20]``), about 40 gate
levels from ``quadrature_word``, with 8 buffers of 0.22 to 0.37 ns that the
timing-driven placer put on fanout-1 nets. Three trials on the same
netlist:

.. list-table:: Placement worst slack at ss against the 0.70 ns band
   :header-rows: 1

   * - Trial
     - Repair
     - WNS (ns)
   * - 1
     - one repair_timing pass to 0.70, then legalization
     - +0.551 (+0.645 before legalization)
   * - 2
     - two passes to 0.70, each followed by legalization
     - +0.651
   * - 3 (kept)
     - two passes to 0.80, each followed by legalization
     - +0.746

Legalization takes back about 0.09 ns of a repair, so the stage repairs
0.10 ns beyond its band. No RTL change was needed. The floorplan check
passes on the placed database (utilization 50.66% placed, 9 chains with
every flip-flop, 7 SRAMs with 60.26 um between them).

4. Clock tree
=============

The tree builder's clustering was tried on trial 1's placement. Skew is
the spread of the late arrival over all 6,071 register sinks of ``clk``.

.. list-table:: Clock tree trials at ss
   :header-rows: 1

   * - Clustering
     - Skew ss (ns)
     - Skew ff (ns)
     - Latency ss (ns)
     - Clock slew misses
     - Setup WNS (ns)
   * - 20 sinks, 50 um (builder's choice)
     - 0.844
     - 0.374
     - 3.67
     - 19
     - +0.387
   * - 10 sinks, 40 um (kept)
     - 0.994
     - 0.448
     - 3.73
     - 2
     - +0.361
   * - 10 sinks, 40 um, balance_levels
     - 0.994
     - 0.448
     - 3.73
     - 2
     - +0.361
   * - 10 sinks, 40 um, buffers every 100 or 50 um
     - 0.955, 0.962
     - 0.439, 0.432
     - 5.99, 5.98
     - 2
     - +0.370, +0.373
   * - 10 sinks, 40 um, clkbuf_8 at the leaves
     - 1.112
     - 0.511
     - 3.96
     - 2 (0.76 ns)
     - +0.411

Arrivals grouped by the clock gate above each sink show where the skew
comes from. The gated branches' means lie within 0.41 ns of each other
(3.47 to 3.83 ns at ss), so they are not the main cause. The ungated tree
alone spreads over 0.88 ns (3,337 sinks, 7 to 9 levels), and inside each
generator's and halfband's gated tree some sinks hang one level higher
than the rest (3 or 4 levels), which spreads each such tree over about
0.45 ns. The latest sinks are the stage 2 delay line's pointer registers
in the channel north of the SRAM row (4.12 ns), reached by a level net of
14 leaf buffers and 0.32 pF. On the kit's table (run r08) the same
builder spread the ungated tree over 0.41 ns.

The skew target of 0.50 ns at ss (specification, section 11.3) is missed.
The clustering of 10 sinks is kept because it holds the leaf nets within
the slew limit, which the builder's own choice did not.

5. Global route
===============

The first global-route run crashed in legalization after repair_design, in
the router's callback for a net that it did not know (``Signal 11`` in
``grt::GlobalRouter::addDirtyNet`` from ``dbInst::setOrient``). The stage
had started the incremental route after the repair, an order that served on
runs r07 and r08 with the global-route estimate. Each repair now runs inside
``global_route -start_incremental`` and ``-end_incremental``, so that the
router follows the nets that the repair creates, and the second run passed.
Why the old order served with the other estimate was not traced.

.. code-block:: text

   met1            426095        135413           31.78%             0 /  0 /  0
   met2            445497        144292           32.39%             0 /  0 /  0
   met3            477237         84994           17.81%             0 /  0 /  0
   met4            302836         43134           14.24%             0 /  0 /  0
   Total          1651665        407833           24.69%             0 /  0 /  0
   grt setup ss  wns 0.490 tns 0.000 band 0.25
   grt hold  ff  wns 0.101 tns 0.000

The global route has no overflow. repair_design took 819 slew misses to
none on data nets, and 13 hold buffers were added. Two clock pins stay over
the slew limit on the Steiner estimate (``clkbuf_leaf_185`` and ``_186`` of
``clk_regs``, 0.52 ns), on the level net described above. The worst setup
endpoints are the halfband's rows, a generator's partial product and the NCO
accumulators' top bits (+0.49 to +0.62 ns); every stage so far meets its
band.

.. list-table:: Worst setup slack at ss against each band, r10
   :header-rows: 1

   * - Stage
     - WNS (ns)
     - Band (ns)
   * - placement
     - +0.746
     - 0.70
   * - clock tree
     - +0.534
     - 0.35
   * - global route
     - +0.490
     - 0.25

6. Antenna, route and ECO
=========================

Run r10 went on from the global route with the flow of commit c4baa91
(8 threads for route and ECO). The antenna stage left 3 nets with
violations and +0.490 ns at ss. Detailed route ended with no DRC violation
and no antenna violation after 7 stubborn-tile iterations. Its timing line
(-0.710 ns at ss, TNS -23.4 ns) came from the global-route estimate and is
not a figure of the layout: the ECO stage's extraction of the same database
gave the figures below.

.. code-block:: text

   eco before setup ss  wns 0.520 tns 0.000
   eco before hold  ff  wns 0.073 tns 0.000
   eco before electrical violators 1361

Setup and hold came out of extraction within 0.03 ns of the global-route
stage's Steiner estimate, but 1,361 pins broke the 0.5 ns slew limit at ss,
up to 1.00 ns, against 2 on the Steiner estimate at global route. On five of
the worst nets the Steiner estimate gave 0.03 to 0.11 pF and 0.25 to 0.40 ns,
the global-route estimate of the same database 0.10 to 0.24 pF and 0.73 to
1.07 ns. Most of these nets run to or past the SRAMs (the sine table, the
delay lines, the pulse tables and the macro buffers), whose blockages the
Steiner tree crosses and the routed net goes round. repair_design had
therefore run on an estimate that could not see them.

The ECO's first round split 147 data nets and ran repair_design on the
extracted parasitics, then routed the 573 changed nets again. Two detailed
routes stopped with DRT-1231 (no access point) on the RESET_B pin of an
untouched flip-flop, a met1 strap across the cell's middle; each time the
wiring of the nets of the cells within 5 um was removed and the route
started again, which cost about 8 minutes a try, most of it in pin access.
The third route ran 64 iterations and stayed at 5,793 violations (5,262
shorts, 529 metal spacing, 2 cut shorts), mostly at the SRAM pin rows where
the splits had put new buffers among the untouched SRAM nets. Extraction
then gave -1.020 ns at ss and 776 slew misses. The second round stopped on
an attempt to connect a split buffer to a dont_touch net into an SRAM
buffer (ODB-0373).

Three changes follow, all ahead of run r11:

- The global-route and antenna stages repair slew and capacitance on the
  global-route estimate and time on the Steiner estimate (specification
  section 11.1).
- The ECO splits no net into or out of an SRAM and none whose driver's
  input is dont_touch, and keeps a round only if it routes without a DRC
  violation and leaves no more electrical misses and no worse negative
  slack; otherwise the last accepted database is the final one
  (section 11.4).
- The route stage's timing line uses the Steiner estimate.

The ECO with the acceptance rule was then run on a copy of r10's routed
database. It made the same first round, ended it with the same 5,793
violations, rejected it and kept the routed database as the final one:

.. code-block:: text

   eco: round 1 rejected: 5793 DRC violations, 776 electrical misses (was 1361), setup -1.020 (was 0.520), hold 0.072 (was 0.073)
   eco: the final database is the one before the rejected round (0 rounds kept)

7. Not run and open
===================

- GDS, views and the sign-off command were not run on this layout; run r11
  replaces it.
- The skew target is missed by the tree builder as it is, for the causes
  above. Run r11 moves the registers on upper levels to leaves and copies
  the driver of an overloaded tree net.
