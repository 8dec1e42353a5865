.. ============================================================================
.. r22_compact.rst    Release 1.5, compact derivative
.. ============================================================================

==========================================
r22: release 1.5, the compact derivative
==========================================

1. What was run
===============

Release 1.5 lays out release 1.4's function in full on an outline sized at
60% starting utilization, as the configuration ``percale_cfr_compact``
(specification section 14). Its sources are the frozen RTL with the patches
of ``eco/mute`` applied to a copy, and its netlist is that copy's
synthesis. It is built by the block's stage scripts from its own design
configuration, ``flow/design_compact.tcl``.

The following was run in this work:

- trials t1 to t7 of the derivative's floorplan and placement, each judged
  at placement, the clock tree or global route, in build folders of their
  own from the patched synthesis of release 1.4's build (section 2);
- the block's floorplan stage after each change of the floorplan script,
  compared with r21's database (section 3);
- the release run r22, one ``make signoff SIGNOFF_FLAGS=--record`` from a
  fresh clone into an empty build folder, which stopped in the
  derivative's antenna stage (section 4);
- the development run d25, r22's global-route database of the derivative
  taken on through the mended antenna stage (section 5).

2. Floorplan and placement trials
=================================

The trials ran the stages of the Makefile by hand, 4 threads each, two or
three side by side. The table below gives what each trial changed and what
it found. Overflow is the global router's count of overflowing gcell edges
after its 30 extra iterations, with the block's layer adjustments.

.. list-table:: Trials of the derivative
   :header-rows: 1

   * - Trial
     - Change
     - Placement setup (ns)
     - Tree setup (ns), ``clk`` skew ss / ff at the tree stage (ns)
     - Global-route overflow
   * - t1
     - the block's values, with stage 2's delay line in column 3 south,
       ring ports over column 3, ``clk`` in channel 2-3
     - +0.711
     - +0.449, 0.714 / 0.343
     - 168 (met1 24, met2 80, met3 49, met4 15)
   * - t2
     - t1's placement, tree stage without copying a port's buffer
     - as t1
     - +0.427, 0.476 / 0.235
     - not run
   * - t3
     - soft-blocked channels beside the two macros that border the free
       north slot
     - -0.582
     - -0.600
     - 571
   * - t4
     - t3's grid, buffer chains of placement repair removed
     - +0.798
     - not run
     - not run
   * - t5
     - t1's values with the fixes of t2 and t4
     - +0.711
     - +0.427, 0.476 / 0.235
     - 229
   * - t6
     - t5 with a north outer channel of 60 um
     - +0.770
     - +0.347, 0.624 / 0.304
     - 1,059
   * - t7
     - t6 with a placement density of 0.55
     - +0.745
     - +0.379, 0.684 / 0.337
     - 0

Trial t1 placed at +0.711 ns against the 0.70 ns band, and the picture
shows logic in the free north slot of column 3 under the ring pins, in the
street, and thinly in the outer channels.

.. image:: reports/r22_t1_place.png

Its tree stage copied the ``clk`` port's own buffer, because the buffer's
net read 0.304 ns against the 0.30 ns target, and the copy's input hung on
the port's net 820 um from the pin::

  cts: net33855 at 0.304 ns: 1 of 2 loads moved to clock_port_clk33856_copy
  clk                                     0.50    1.37   -0.87 (VIOLATED)

The copy loop now passes over a driver fed from a port (trial t2: no copy,
skew at the tree stage 0.476 ns at ss and 0.235 ns at ff). The block never
copied a port's buffer, so its tree is unchanged.

t1's global route overflowed at 168 edges, 28 of them at the north-east
corner of stage 1's pulse table A and most of the rest in the north outer
channel and along the street-facing edges of the south macros. The nets
there are the ring buses of the sine table and of stage 1's pulse table A
(``sincos_tbl_rdata``, ``stage1_tbl_rdata``, ``ring_rdata_a`` and the
SRAM pin buffers of port 0), which leave port 0 on the macros' north faces
and run east along the 41 um of rows of the north channel to the register
bank in the free slot.

Trial t3 gave the two macros that border the free slot soft-blocked
channels, as if the slot held a macro. It made things worse. The ring logic
moved away from the slot's west side, stage 1's magnitude unit was pushed
into the south-west pocket beside stage 1's delay line and into the south
channel, and overflow rose to 571 edges.

.. image:: reports/r22_t3_place.png

t3's placement also ended at -0.582 ns, because repair_timing strung 35
``clkbuf_1`` cells in series on one path of the magnitude unit (6.7 ns of
delay, ``rebuffer32447`` to ``rebuffer32481``). Trial t4 ran t3's placement
again with such chains removed after each repair pass, followed by a
repair without buffering: 51 and then 17 buffers were removed and the
placement ended at +0.798 ns. The derivative's configuration sets the chain
limit to 3. The block's limit is 0, so no chain is looked for, and none of
3 or more stands in any of its stage databases.

The channels were taken out again for t5, which is t1 with the fixes of t2
and t4 (no chain was found). Its global route overflowed at 229 edges,
again mostly in the north channel. Trial t6 widened the north channel to
60 um, which lowers the street from 350 um to 336 um, and overflowed at
1,059 edges, now spread over the street and the north channel beside
stage 1's pulse table A.

.. image:: reports/r22_t6_place.png

Trial t7 added a placement density of 0.55 to t6. The denser target keeps
the logic in the street and the free slot, so that the outer channels and
the south-west pocket are left to the port 0 wiring, and global route
ended with no overflow at 38.6% usage. After the stage's repair setup was
+0.345 ns at ss against the 0.25 ns band and hold +0.103 ns at ff. A
density of 0.55 with the 40 um north channel was not tried, so the share
of each value in t7's result is not known.

.. image:: reports/r22_t7_place.png

The pictures are the placed databases, drawn by
``scripts/layout_picture.tcl`` at 1,000 pixels and reduced to 600 by
ImageMagick's ``convert -resize 600x -colors 32``.

3. The block's floorplan after each change
==========================================

The floorplan script gained the port spans, the clock pin's place and the
outer-channel insets from the design configuration. After each change the
block's floorplan stage ran into a scratch folder and its database was
compared with r21's: it was equal byte for byte each time. The placement
script's chain removal is off for the block, and the tree stage's port-buffer
rule matches no net of the block's tree (no port buffer was copied on r21).

4. Release run r22
==================

Run r22 was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``31066fd`` with an empty build folder and the locked limits and
testbench beside it, started at 22:04. It built the block's layout and the
derivative's side by side (``LAYOUT_JOBS`` of 2). The table below gives the
end of each stage, from the times of the databases.

.. list-table:: Stage ends of r22
   :header-rows: 1

   * - Stage
     - Block
     - Derivative
   * - synthesis (block, patched copy)
     - 22:08:05
     - 22:08:12
   * - floorplan, scan, grid
     - 22:08:42
     - 22:08:44
   * - placement
     - 22:19:46
     - 22:18:49
   * - SRAM pin buffers
     - 22:20:17
     - 22:19:20
   * - clock tree
     - 22:25:08
     - 22:24:16
   * - global route
     - 23:00:36
     - 22:53:08
   * - antenna
     - 23:14:30
     - stopped at 23:18
   * - detailed route
     - 23:57:40
     - not reached

The derivative's antenna stage routed the repaired design again from the
start, and that route ended congested (``GRT-0115``; 35 overflowing gcell
edges when run again in d25). The repair then stopped in its second round::

  [INFO GRT-0015] Inserted 1612 diodes.
  [INFO GRT-0012] Found 102 antenna violations.
  [INFO GRT-0302] Inserted 13 jumpers for 12 nets.
  [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

The stage's own routes carry ``-allow_congestion``, but the repair's
incremental routes did not. ``make`` let the block's detailed route finish
and then stopped, at 23:57, with no sign-off run.

The block's results were set against r21's with ``scripts/stage_md5.sh``.
Every result from synthesis to the clock tree, the antenna database and the
routed database equals r21's byte for byte. The global-route database
differs from r21's and equals r20's (``402508a3``), so the 8-byte
difference between r20 and r21 in that database does not come from the
sources: the same inputs give either form from run to run, and the next
stage's database is the same from both.

The derivative's results equal those of trial t7 byte for byte through the
clock tree, and its global route gave t7's figures to the last digit (no
overflow, setup +0.345 ns, hold +0.103 ns).

5. Development run d25
======================

The antenna stage now passes ``-allow_congestion`` to the repair, and asks
the first route for a congestion report, where the design configuration
sets ``antenna_allow_congestion`` (the derivative). The flag is not set for
the block, because it changed the block's antenna database: run again on
r22's global-route database, the block's stage with the flag gave one more
diode and 2,856 differing DEF lines, where the stage's own commands gave
r20's database byte for byte.

Run d25 took r22's global-route database of the derivative through the
antenna stage with the flag. Its first route overflowed at 35 gcell edges
(met3 29, met4 5, met2 1) at 39.2% usage, the repair ended with 12 nets
for the detailed router, and setup was +0.330 ns at ss against the 0.25 ns
band, hold +0.102 ns at ff.

The detailed route of d25 ran on 6 threads, as the derivative's
configuration pins them, and reached no violation in its first pass after
1 h 05 min. The table below gives the router's count after each iteration,
against the block's in r22 (8 threads, 43 min for the whole stage).

.. list-table:: Detailed-route violations by iteration
   :header-rows: 1

   * - Iteration
     - Derivative, d25
     - Block, r22
   * - 0
     - 35,652
     - 29,019
   * - 1
     - 15,017
     - 11,374
   * - 2
     - 14,124
     - 10,034
   * - 3
     - 2,413
     - 1,271
   * - 4
     - 397
     - 126
   * - 5
     - 117
     - 18
   * - 6 and later
     - 74, 62, 62, 0
     - 0

The first three iterations took 13 to 19 min each on the derivative and
about 6 min on the block. The derivative has 37% more met3 wire than the
block (777,650 um against 567,382 um after iteration 0), where the street is
lower, and twice the met3 violations in the first iteration.

After the first pass, 49 nets broke the antenna rule. The stage's first
round put 52 diodes on them and routed again to no violation, with 1,358,
188, 131, 15, 4, 4 and 0 violations by iteration (the block's first round
in r22 began at 752 and ended at 0).
Its second round found one net and put one diode on it, and the third
detailed route was still starting when this work stopped the run at 01:52.
d25 therefore has no routed database, and the ECO stage, the GDS, the views,
the own checks, the stage drift, the RC correlation and the sign-off of the
derivative were not run. The stage that d25 ran is the committed route
stage less the ``-allow_congestion`` of its antenna rounds, which was added
while d25 routed (neither round of d25 stopped for congestion).

6. Open
=======

- The derivative's final database, its hand-off views and ``make
  compact-check-views``, its own checks, stage drift and RC correlation,
  and its sign-off.
- A release run of the three configurations from one ``make signoff``, and
  ``signoff run --release`` on each. r22 showed the block's layout rebuilt
  within 1 h 53 min beside the derivative's, and the derivative's detailed
  route alone takes about 1 h 30 min with its antenna rounds.
- The derivative's ``clk`` skew, 0.684 ns at ss and 0.337 ns at ff at the
  tree stage (trial t7), against 0.50 and 0.25 ns.
- The ECO stage's incremental global routes do not allow congestion, which
  no final layout of the derivative has tested yet.
- Whether a placement density of 0.55 alone, with the 40 um north channel,
  would also route was not tried.
