.. ============================================================================
.. r18_spares.rst    Release run r18, spare-cell islands
.. ============================================================================

==============================================
r18: release 1.3, spare-cell islands
==============================================

1. What was run
===============

Release 1.3 adds islands of spare cells to release 1.2's layout, so that a
later functional change can be made in metal alone (specification section
11.5). The RTL, the constraints, the floorplan, the clock tree and every
stage other than placement are release 1.2's, apart from the global-route
stage, whose incremental calls now repeat ``-allow_congestion`` (design
review P16). Two trials were built from release 1.2's synthesis and
floorplan: t29, with the islands made over the placed cells only, and t30,
with the channels covered as well (section 2). Run r18, the first release
run, was stopped by hand in detailed route, since its layout was t30's and
would have failed the spare check. Run r19, with the islands covering every
row, was stopped by hand in placement once sign-off on t30 had found the
spares' supply pins open. Run r20 is the release run (section 4).

2. Trials at placement
======================

Each trial ran the flow from the floorplan in a folder of its own, with the
Makefile's thread counts, and the spare check (``scripts/spare_reach.tcl``)
was run on its placed database.

Trial t29 made its islands after scan stitching and before the first
electrical repair, on a lattice kept only where it owned a placed cell: 115
islands, 109 on the lattice and 6 added, 1,035 spares. On its placed
database the check failed. The first repair had put buffers into the
channels between the SRAMs, which global placement leaves empty under their
soft blockages, and no lattice point stood there:

.. code-block:: text

   SPARES reach inv: max 275.6 um (cell wire40503 at 780.9 257.0) p95 120.7 um,
     25 cells beyond 150.0 um in (744.3 159.1) to (1864.2 1285.2)
   SPARES: FAIL reach: inv 275.6 um from wire40503, 25 cells beyond 150.0 um (and 8 more)

The floorplan check failed on the same database as well, since it counted
the 115 spare flip-flops as flip-flops off every chain. It now counts them
apart and fails only where a spare is on a chain.

The stage was changed in two ways. The islands now come after the first
repair, and the channels are covered whole (their area at points 10 um
apart), since every later repair can put buffers there. The first run of
t30 then stopped in the stage with a cell 'Inf' um from every island,
after adding 280 islands: repair places its new buffers on their wires
before legalization, some of them over an SRAM, and the stage moved
islands for those cells to the SRAM's edge, out of reach. Such a cell now
counts at the nearest edge of the SRAM's halo, where legalization puts it.
Trial t30 then made 123 islands (118 on the lattice, 5 added) and 1,107
spares, and every check passed on its placed database:

.. code-block:: text

   SPARES count: PASS 123 islands (numbers 1 to 123), 1107 spares (inv 123, nand2 123, ...), 246 ties
   SPARES tie-off: PASS 2706 spare inputs on ties of their own island, largest tie fanout 12 of 12
   SPARES reach: PASS 75933 logic cells measured, largest distance 130.4 um (xor2) of 150.0 um
   SPARES regions: west 4, east 19, street 43, channel 27, south 13, north 17
   CHECK scan: PASS 9 chains of 759/759/759/759/759/759/759/758/191 flip-flops,
     6262 of 6262 flip-flops on a chain, 123 spare flip-flops, 6 synchronizer first stages
   scan_shift (5_place): PASS, 9 chains, 6262 flops, 181 s

On t30's final layout the check failed again. Seven SRAM input buffers,
made by the SRAM pin stage after placement beside the west edge of the
first stage's delay line, and one repair buffer of a later stage in the
south margin under the open third column stood where no cell had
stood at global placement:

.. code-block:: text

   SPARES reach xor2: max 234.5 um (cell u_cfr1/u_delay/u_ram/sram_input41144 at 243.3 224.4)
     p95 120.5 um, 8 cells beyond 150.0 um in (243.3 17.7) to (1769.2 224.4)
   SPARES: FAIL reach: inv 218.8 um from u_cfr1/u_delay/u_ram/sram_input41144, 8 cells beyond 150.0 um (and 8 more)

Run r18, the first release run, had been started from commit ``63e7c76``
(t30's stage) at 03:12. Its placement, tree and global-route figures were
t30's to the last digit, so its own checks would have stopped ``make
signoff`` at the spare check, and it was stopped by hand at 04:42 in
detailed route. The islands now cover every row of the core, at points
5 um apart on every second row, on a lattice of 120 um in place of 125 um,
to keep the same margin for the island's size. Run again on t30's placed
database, with t30's islands removed, the stage made 172 islands (152 on
the lattice, 20 added), every row point lay within 120 um of an island
centre, including the eight positions above (35 to 78 um), and every
logic cell lay within 125.3 um of a spare of each function after
legalization.

Run r19, from commit ``660e1a8`` with the islands over every row, was
started at 04:43. Sign-off on t30's layout, run meanwhile with an output
folder of its own, then failed the grid check:

.. code-block:: text

   FAIL  grid         6 of 7 items passed
           fail pins: 4920 supply pins are on no net of their kind (global_connect ties
           cells that were added late): spare_006_nor2/VGND, spare_006_nor2/VNB, ...

The 4,920 pins are those of the 1,230 dont_touch cells, the eight
combinational spares and two tie cells of each island: ``global_connect``
passes over dont_touch cells, and the spare flip-flops, which are not
dont_touch, were joined. r19 was stopped at 04:52 in placement. The stage
now joins the supply pins before it sets dont_touch, and the spare check
fails on an open spare supply pin (it failed on the stage's earlier output
with 7,568 open pins and passed on the new output with 7,568 pins on the
rails). Run r20 was started from commit ``74d7402`` at 04:52.

The own checks were each seen to fail on a bad input. ``make
spare-faults`` (``scripts/spare_reach_fault.sh``) removed island 1 from a
copy of t30's placed database, and the check failed there with 49 cells up
to 245.9 um from a spare flip-flop, against none on the original. On r20's
placed database island 1, in the south-west corner of the core, covers no
cell once the islands cover every row, and the check passed without it,
so the fault script failed. Its default is now the island nearest the
core's centre (island 88 on r20), and without it the check failed with 834
to 887 cells beyond reach for each function, against none on the
original. On a copy
of t29's placed database with one chained flip-flop renamed
``spare_999_flop``, the floorplan check failed with "spare flip-flop
spare_999_flop is on chain 4", and the scan shift simulation failed with
"1 spare flops are on a chain".

Sign-off's logic checks were run on the islands before any trial was
routed, with ``--only`` and an output folder of their own: on the placed
database of a first version of the stage, structure, equiv and crossings
passed (the spares are swept as unread logic, and equiv proved the same
6,262 registers), and on release 1.2's routed layout with 124 islands added
and left unrouted, constrained, clocks, exceptions and electrical passed.
The four-state reset simulation passed on t29's global-route netlist, with
every spare flip-flop in reset.

3. Global route with -allow_congestion
======================================

The global-route stage's incremental calls now repeat ``-allow_congestion``
of its first route, as the antenna stage's have since release 1.2's
tag, and the stage stops where the router holds no routes for the
estimate. On t29's tree database the stage was run with and without the
flag, in sessions of their own at 4 threads while other runs shared the
machine. The repair was the same within a few cells, and the flag doubled
the stage's time, all of it in the first electrical repair, whose
incremental updates were slower:

.. list-table:: Global-route stage on t29's tree database
   :header-rows: 1

   * - Incremental calls
     - Slew misses found
     - Cells resized
     - Buffers
     - Hold buffers
     - Setup at ss (ns)
     - Hold at ff (ns)
     - Stage time
   * - with the flag (t29)
     - 2,801
     - 2,616
     - 384
     - 19
     - +0.284
     - +0.100
     - 36 min
   * - without (release 1.2's stage)
     - 2,802
     - 2,618
     - 383
     - 19
     - +0.284
     - +0.100
     - 18 min

Neither first route of t29 or t30 ended congested (no overflow on any
layer), so the flag changed no route here. It guards the case of run r16,
where a congested first route left the incremental repair without routes.

4. Release run r20
==================

Run r20 is the release run of release 1.3. A fresh clone of commit
``74d7402`` was made, with an empty build folder and the locked limits and
testbench beside it, and ``make signoff SIGNOFF_FLAGS=--record`` was started
once in it at 04:52 and not touched until it ended at 07:44. It ran with the
Makefile's thread counts (4 for every stage, 8 for detailed route and ECO,
8 jobs for the sign-off command). Trial t30's sign-off (section 2) shared
the machine during the first half hour. The clock breakdown ran at its end
(``make clock-breakdown``, ``reports/r20_clock_breakdown.txt``).

The placement stage made 174 islands, 152 on the lattice and 22 added, two
more than the same stage on t30's placed database, since here it runs
before detailed placement. The antenna stage, with ``-allow_congestion`` on
both incremental calls, kept its routes and left 8 nets over the ratio
on the global route. The route stage found 39 on the routed wires, and its
first diode round (42 diodes) took them all. The ECO stage's extraction found
nothing to repair, and its SRAM output round took one output of the first
stage's second pulse table (``dout1[1]``) under its limit. The stage
excerpts are in ``reports/r20_stages.txt``:

.. code-block:: text

   spares: 174 islands, 152 on the lattice of 120 um and 22 added, 75890 logic cells
     and 92366 row points within 120.0 um of an island centre
   spares: 1566 spare cells and 348 tie cells in 174 islands
   place setup ss  wns 0.788 band 0.70
   cts setup ss  wns 0.429 tns 0.000 band 0.35
   grt setup ss  wns 0.334 tns 0.000 band 0.25
   antenna: 8 nets after repair
   route drc 0
   route antennas 0
   route setup ss  wns 0.338 tns 0.000
   route hold  ff  wns 0.101 tns 0.000

The own checks passed on the final layout, the spare check among them:

.. code-block:: text

   SPARES count: PASS 174 islands (numbers 1 to 174), 1566 spares (inv 174, nand2 174, ...), 348 ties
   SPARES tie-off: PASS 3828 spare inputs on ties of their own island, largest tie fanout 12 of 12,
     7656 supply pins on the rails
   SPARES reach: PASS 78209 logic cells measured, largest distance 127.4 um (flop) of 150.0 um
   SPARES regions: west 16, east 38, street 56, channel 28, south 18, north 18
   SPARES area: 18723.0 um2 (spares 17416.7, ties 1306.3)
   scan_shift (6_final): PASS, 9 chains, 6262 flops
   CHECK scan: PASS 9 chains of 759/759/759/759/759/759/759/758/191 flip-flops,
     6262 of 6262 flip-flops on a chain, 174 spare flip-flops, 6 synchronizer first stages
   reset_xcheck (netlist:percale_cfr.v): PASS

The sign-off verdict is **PASS**: 29 checks passed, and frozen, rebuilt,
levels, faults and record had nothing to judge (the record was written by
this run: 17 figures to ``runs/signoff.csv``).

.. code-block:: text

   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  structure    6 of 6 items passed, 43 s
   PASS  bench        16 of 16 items passed, 80 s
   PASS  equiv        6 of 6 items passed, 86 s
   PASS  crossings    8 of 8 items passed, 170 s
   PASS  coverage     3 of 3 items passed, 195 s
   PASS  grid         7 of 7 items passed, 270 s
   PASS  placement    4 of 4 items passed, 334 s
   PASS  antenna      1 of 1 items passed, 368 s
   PASS  parasitics   3 of 3 items passed, 371 s
   PASS  electrical   19 of 19 items passed, 372 s
   PASS  slack        45 of 45 items passed, 373 s
   PASS  corners      12 of 12 items passed, 375 s
   PASS  power        4 of 4 items passed, 481 s
   PASS  gatesim      24 of 24 items passed, 488 s
   PASS  clocks       16 of 16 items passed, 533 s
   PASS  constrained  19 of 19 items passed, 534 s
   PASS  exceptions   3 of 3 items passed, 537 s
   PASS  sdc          23 of 23 items passed, 538 s
   PASS  macros       11 of 11 items passed, 550 s
   PASS  routing      6 of 6 items passed, 605 s
   PASS  rtl          6 of 6 items passed, 623 s
   PASS  mutants      2 of 2 items passed, 646 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 1250 s
   PASS  drc          3 of 3 items passed, 2214 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS percale_cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The worst paths by mode and corner are in ``reports/r20_worst_paths.txt``.
Setup at ss is set by the same path as on r17, in the first stage's
magnitude unit (+0.312 ns against +0.269 ns). The worst hold at ff is now
the scan input of chain 3 into its first flip-flop, at +0.024 ns (r17's
worst, +0.069 ns, was inside the first stage), in both modes.

5. The plan against the run
===========================

The table gives the figures that the specification (section 11.5) plans
for the islands against r20's, with release 1.2's run r17 for the rest.

.. list-table:: Release 1.3 against its plan and release 1.2
   :header-rows: 1

   * - Figure
     - Plan or target
     - r20
     - r17 (release 1.2)
   * - Islands, spares, tie cells
     - one of each of 9 functions an island, 2 tie cells
     - 174, 1,566, 348
     - none
   * - Reach, largest (95th percentile)
     - 150 um, 120 um to an island centre on the placed database
     - 127.4 um for the flip-flop (116.0 to 116.2 um); every function 122.6 to 127.4 um
     - none
   * - Logic cells without spares (signed netlist)
     - reported apart
     - 64,688, with 1,392 spare logic cells, 174 spare buffers and 348 ties apart
     - 64,680
   * - Cell area
     - reported
     - 657,304 um2, 18,723 of it spares and ties
     - 638,435 um2
   * - Utilization after placement
     - reported
     - 51.11%
     - 50.65%
   * - Leakage at tt, spares and ties
     - reported
     - 0.008 uW of 75.14 uW
     - none
   * - Clock group, block power (tt, workload)
     - at most 12.0 mW, 103.0 mW
     - 11.35 mW, 102.01 mW
     - 11.43 mW, 102.07 mW
   * - Clock buffers in the trees, clock wire
     - reported
     - 285 ``clkbuf_16``, 473 ``clkbuf_8``, 153 ``clkbuf_4``; 132,574 um
     - 288, 474, 161; 132,847 um
   * - Skew of ``clk`` at ss / ff, extracted
     - 0.50 / 0.25 ns
     - 0.570 (missed) / 0.213 ns
     - 0.545 (missed) / 0.201 ns
   * - Mean insertion delay of ``clk`` at ss / ff
     - reported
     - 3.372 / 1.266 ns
     - 3.372 / 1.266 ns
   * - Setup at ss, hold at ff
     - slack >= 0
     - +0.312 ns, +0.024 ns
     - +0.269 ns, +0.069 ns
   * - Global-route usage, overflow
     - reported
     - 24.71%, none
     - 24.61%, none
   * - Hold buffers (tree, global route, antenna)
     - reported
     - 110, 0, 1
     - 102, 0, 3
   * - Static IR drop, vccd1 / vssd1
     - within 3%
     - 0.27% / 0.26%
     - 0.27%
   * - Scan chains
     - spares on none
     - 759 (7), 758, 191 flip-flops; 174 spare flip-flops on none
     - the same lengths

The spares cost 2.9% of the cell area and 0.46 points of utilization, and
their leakage is too small to show in the block's power, since they never
switch. The clock tree, the scan chains and the global route hardly
moved, and the block's power is 0.06 mW under r17's.

6. The release bars
===================

``signoff run --release`` ran on r20's layout in the same checkout, with an
output folder of its own and 12 jobs (07:53 to 08:33), while ``make
check-views`` ran on r20's views. The checkout's pending list was the
release commit's, whose ``clock_skew`` row still quoted r17's figure; the
row's text was brought to r20's figure afterwards, in records only. The
release bars allow no open item, and every check passed, the record
included:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 663 s
   PASS  lvs          11 of 11 items passed, 1285 s
   PASS  drc          3 of 3 items passed, 2379 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS percale_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The hand-off views of r20 pass ``make check-views`` at ss, tt and ff, in
both modes, with the largest difference between model and netlist of 4, 5
and 3 ps over 1,552 port figures a corner. Release 1.3 is commit ``bf8eae4``,
which records this run. It differs from ``74d7402`` in
records, documents, the layout picture script and the spare fault test's
default island, and not in the flow.

7. Checksums of r20's build
===========================

r20's build folder could still be read after the release, and the MD5 sums
of its synthesis netlist, stage databases and GDS are given below, so that a
later rebuild of release 1.3 can be compared with it. The GDS carries the
date it was written, so two streams of one layout differ in their sums and
are compared as layouts (``scripts/stage_md5.sh``).

.. list-table:: MD5 of r20's results
   :header-rows: 1

   * - Result
     - MD5
   * - ``1_2_yosys.v``
     - ``9925db511a720ed64e8065777f356f97``
   * - ``2_floorplan.odb``
     - ``2c3bed5bbf4d1a3694d86a1d7b67cdf1``
   * - ``3_scan.odb``
     - ``43e71ca9d4ae0a7495a427c25b6cf05d``
   * - ``4_pdn.odb``
     - ``0be367d50983398b08ce7cb45304f52c``
   * - ``5_1_global_place.odb``
     - ``5400693ea69477dec725f07f220e0901``
   * - ``5_place.odb``
     - ``35335cc2e19efde7a59f3321af3fc50d``
   * - ``5_2_macro_buffers.odb``
     - ``f7fdf9b95229d2f5d7cfec3da85c2d9b``
   * - ``6_1_cts.odb``
     - ``f5b02d1d87213a1c6e9112f8edafcdde``
   * - ``6_2_grt.odb``
     - ``402508a3002be77e7fe91acd2680cd09``
   * - ``6_3_antenna.odb``
     - ``ca18eda63dbd9d9b4b1e27304d7b7233``
   * - ``6_4_route.odb``
     - ``333c7f7f8a8c2a5a3fb2d8a8186d40c1``
   * - ``6_final.odb``
     - ``2aa1359db343b443489ffbb332e45604``
   * - ``6_final.gds``
     - ``d10abfd690005193da371de4afc3a846``

8. Open
=======

- The skew target of ``clk`` at ss (0.50 ns, specification section 11.3)
  was missed again (0.570 ns; 0.213 ns at ff meets 0.25 ns), and the
  ``clock_skew`` row stays on the pending list with r20's figure. The tree
  stage read 0.530 ns, and extraction added the rest. No new attempt was
  made in this release.
- The RC correlation row is unchanged.
- The spare count is 2.4% of the logic cells, over the usual 1%, because
  the reach holds over every row (specification section 11.5). A smaller
  provision that covers only the cells of global placement was tried on
  t29 and t30 and missed the reach on cells that later stages add.
- The worst hold at ff fell from +0.069 ns to +0.024 ns (the scan input of
  chain 3 into its first flip-flop).
- The global-route stage takes twice as long with ``-allow_congestion`` on
  its incremental calls (section 3). Its cause inside the router was not
  looked into.
- No metal-only change has been made on this base yet, so the tie-off and
  the islands have not been used by a patch. The spare check's tie-off rule
  will fail on a patched layout by design, since a used spare leaves its
  tie net.
- ``make spare-faults`` is not part of ``make ci``; it was run on t30's
  and r20's placed databases (section 2).
- ``make gds`` from release 1.3's commit had not been run again; release
  1.4 rebuilt it (run record r21).
