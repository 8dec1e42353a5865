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
to 245.9 um from a spare flip-flop, against none on the original. On a copy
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
