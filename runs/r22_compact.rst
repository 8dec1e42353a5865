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
  taken on through the mended antenna stage (section 5);
- the development run d26, the three configurations built into an empty
  build folder and signed off, with the ECO stage's legalization mended
  (section 7);
- the development run d27, ``make signoff`` on d26's layouts with the
  sign-offs scheduled by memory (section 8);
- the development run d28, ``make signoff`` from a fresh clone of commit
  ``ec2e06a`` into an empty build folder, stopped during the derivative's
  detailed routing (section 9).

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

- The derivative's timing and electrical closure. On d26 (section 7) its
  ECO stage found the routed layout 0.515 ns short of setup at ss and
  0.021 ns short of hold at ff once extracted, where the route stage's
  estimate read +0.330 and +0.085 ns, with four electrical misses and 20
  SRAM pins over their limits; its one round met setup and hold but did not
  route clean (1,463 violations), so the final database is the routed one
  and its sign-off fails (section 7).
- The derivative's ``clk`` skew: 1.008 ns at ss and 0.395 ns at ff on d26's
  extracted layout (register sinks), against 0.50 and 0.25 ns; 0.684 and
  0.337 ns at the tree stage of trial t7.
- The ECO stage's detailed route on the derivative: pins of untouched
  flip-flops without access points (DRT-1231) took three tries, and the
  wiring cleared around them, with the round's 74 nets, left 1,463
  violations in the west of the die that 64 iterations did not reduce.
- The route stage's antenna repair legalizes its diodes without the tie
  cells' padding (section 7); the ECO stage frees such diodes only when it
  runs a round, so the block's final layout keeps one diode beside a spare
  tie cell.
- The derivative's hand-off views were built on d26, but ``make
  compact-check-views``, its stage drift and RC correlation were not run.
- A release run of the three configurations from one ``make signoff`` in a
  fresh clone, and ``signoff run --release`` on each. Since the sign-offs
  are scheduled by memory (commit ``ec2e06a``), ``make signoff`` has run
  to its end only on d26's layouts (d27, section 8), not from a fresh
  clone into an empty build folder.
- The views rules name ``scripts/pin_table.tcl`` as a prerequisite by
  date, outside the views stamp, so a new checkout over a kept build
  folder builds the three configurations' views again (seen on d27).
- Whether a placement density of 0.55 alone, with the 40 um north channel,
  would also route was not tried.

7. Development run d26
======================

Run d26 built the block, the change and the derivative into an empty build
folder in a checkout of commit ``fa8b6a9``, started at 19:35, with the block
on 4 threads (8 for detailed route and ECO) and the derivative on 4 (6)
side by side. The ECO stage's legalization was mended (commit ``33766c3``)
before either ECO stage began, and no stage before it differs between the
two commits. The stages ended as below, from the times of the databases.

.. list-table:: Stage ends of d26
   :header-rows: 1

   * - Stage
     - Block
     - Derivative
   * - synthesis (block, patched copy)
     - 19:36:24
     - 19:36:36
   * - placement
     - 19:47:28
     - 19:46:15
   * - clock tree
     - 19:52:53
     - 19:51:41
   * - global route
     - 20:36:43
     - 20:29:11
   * - antenna
     - 20:55:50
     - 20:55:39
   * - detailed route
     - 21:49:02
     - 22:45:45
   * - ECO
     - 22:22:25
     - 23:43:31
   * - GDS
     - 22:23:01
     - 23:44:03

The derivative's detailed route reached no violation in its first pass, as
in d25 (35,652, 15,017, 14,124, 2,413, 397, 117, 74, 62, 62 and 0 by
iteration). Its antenna rounds put 52 diodes on 49 nets and then one on
one net, each routed again to no violation, and the stage's estimate read
setup +0.330 ns at ss and hold +0.085 ns at ff.

**Diodes in the tie cells' padding.** The route stage's antenna repair
legalizes its diodes in a session where the tie cells' padding of one site
on each side is not set. The placement check with that padding, on a copy
of each routed database with the fillers removed, failed the padding of one
tie cell on the block (``spare_097_tie2``, with ``ANTENNA_2568`` beside it)
and of four on the derivative (both tie cells of spare islands 023 and 056,
with ``ANTENNA_2029`` and ``ANTENNA_2065`` in the two-site gap between
each pair); the antenna database of the block passed the same check. The
ECO stage sets the padding and locks every unchanged cell before it
legalizes a round, so those diodes could not move and the check ended the
stage with DPL-0033, as on the derivative's failed run that commit
``33766c3`` mends. The stage now leaves the cells within a tie cell's
padding free to move. On a copy of each routed database, with every other
cell locked, the three diodes moved by one row (one of them also by two
sites) and the placement check with the padding passed.

**The block's ECO stage** found setup +0.309 ns at ss and hold +0.054 ns at
ff once extracted, no electrical miss and one SRAM output pin over its
limit, ran no repair round and kept its SRAM output round, after which
setup was +0.312 ns and hold +0.054 ns with no miss left, the figures of
r21's final database.

**The derivative's ECO stage** found, once extracted:

- setup -0.515 ns at ss (TNS -1.562 ns) and hold -0.021 ns at ff (a scan
  data input of stage 1's delay line);
- four electrical misses: the input transition of three leaf buffers of
  the ``clk`` tree (0.52 to 0.54 ns) and the output of one copied tree
  buffer (0.52 ns), against 0.50 ns;
- 20 SRAM pins over their own limits: two data inputs of stage 1's first
  pulse table at 0.57 and 0.52 ns against 0.50 ns, two data outputs of
  stage 2's second pulse table over the view's fanout limit of 4 (11 and
  5), and 16 data outputs over its capacitance limit (0.03 pF as the
  report rounds it; up to 0.21 pF).

Every such line is in ``reports/d26_compact_eco.txt``.

Its first round split one data net, resized 34 cells and cloned 4 for
setup (+0.076 ns at ss on the extracted parasitics), and put 6 hold buffers
in. Legalization freed the two diodes and the placement check passed, and
74 nets were routed again. The detailed route stopped three times with
DRT-1231 (1, 4 and 2 pins without an access point, each the ``RESET_B`` of
an untouched flip-flop), and the wiring of 32 to 47 nets round each such
pin was removed. The fourth try routed, but ended with 1,463 violations
after 64 iterations (1,023 shorts and 429 spacing violations; 799 on met1,
311 on met2 and 293 on met3), most of them in the west of the die round
the halfband filter, which the later iterations did not reduce. Extracted,
the round gave setup +0.048 ns and hold +0.056 ns, with 8 electrical
misses. The stage rejected it for its violations and misses, and the
final database is the routed one. The incremental global routes of the
round ended without congestion errors. The stage's log of this run was
overwritten when a later ``make signoff`` started the stage again (below);
the figures above are its lines as read during the run, and its reports
(``reports/eco_before_electrical.rpt``, ``eco_round1_drc.rpt``,
``eco_round1_electrical.rpt``) remain.

The own checks of the derivative's final layout passed: scan shift through
its nine chains (6,263 flip-flops), the cell list, the four-state reset
simulation, the floorplan check (60.00% at the floorplan, 67.44% placed)
and the spare check (138 islands). Its clock figures on the extracted
layout give a ``clk`` skew over the register sinks of 1.008 ns at ss and
0.395 ns at ff.

**make signoff.** ``make signoff`` then ran in the same folder. The first
attempt started the derivative's ECO stage again, because the stage's
result, the routed database kept after the rejected round, had kept the
routed database's date, older than the stage's stamp; it was stopped after
a minute. The ECO rule now dates its result when the stage ends (commit
``9cbc569``), and the derivative's final database was given the time at
which its ECO stage ended (23:43:31, that of its last report). The second
attempt rebuilt no layout stage, but two of the three scan shifts failed
while they shared one work folder, and it was stopped in the own checks.
The third ``make signoff``, at commit ``861d21f``, rebuilt no layout stage,
ran every own check of the three configurations again and the three
sign-offs on 5 cores each.

The own checks of all three configurations passed in it, the scan shift
and the reset simulation of each in a work folder of its own. The
sign-offs ran from 00:27 and gave:

.. list-table:: Sign-off on d26
   :header-rows: 1

   * - Configuration
     - ``signoff run``, 4 cores, two side by side
     - ``make signoff``, 5 cores, three side by side
   * - ``percale_cfr`` (the block)
     - **SIGNOFF PASS**, 30 checks
     - SIGNOFF FAIL: ``routing`` error, an openroad tile of the routing
       check killed by the kernel when the machine ran out of memory
       (9.7 GB resident); 29 checks passed
   * - ``percale_cfr_mute`` (the change)
     - **SIGNOFF PASS**, 31 checks
     - **SIGNOFF PASS**, 31 checks
   * - ``percale_cfr_compact`` (the derivative)
     - not run to its end (stopped for ``make signoff``)
     - SIGNOFF FAIL, 27 checks passed: ``slack`` (setup -0.5145 ns at ss,
       from ``u_halfband/slot[1]`` to ``u_halfband/g_level[0].row[772]``,
       8 of 13,265 endpoints missing by 1.558 ns in all), ``electrical``
       (6 pins over the 0.5 ns slew limit at ss, worst an SRAM data input
       at 0.572 ns and a ``clk`` leaf buffer at 0.544 ns; 16 SRAM data
       outputs over their 27.56 fF limit, worst 212.8 fF at ss), and
       ``record`` (no recorded row for the derivative, which only a run
       with ``--record`` writes); hold +0.0016 ns at ff; DRC and LVS passed

Both clock breakdowns then ran, and ``make signoff`` ended at 01:27 with
exit status 2, as its rule gives when a sign-off fails.

The block's and the change's figures in the direct runs equal those that
``runs/signoff.csv`` holds for r21 (setup +0.312 ns, hold +0.024 ns, power
102.01 mW). d26 wrote no record. Three sign-offs side by side on 5 cores
each do not fit this machine's 47 GB with certainty; what share or order
does was not tried.

8. Development run d27
======================

d26's ``make signoff`` ran three sign-offs side by side on 5 cores each,
and the kernel ended a tile of the block's routing check when the 47 GB
machine ran out of memory (section 7). Run d27 measured what one sign-off
needs and ran ``make signoff`` again with the sign-offs scheduled by
memory, in d26's build folder, so with d26's layouts.

**One sign-off's memory.** ``scripts/peak_memory.py`` samples the resident
memory of a command's whole process tree every 2 s. Around ``signoff run
signoff/percale_cfr.toml -j 5`` on d26's block layout (commit ``ba8cc2f``;
for its first 24 minutes a layout build ran beside it and was then
stopped) it read a peak of 18.16 GB, 857 s into the run: a tile of the
routing check of 10.41 GB (``-threads 4``; the check runs its four tiles
one after another), the sign-off's own process of 6.10 GB and a magic
process of 1.66 GB. The
run gave **SIGNOFF PASS**, 30 checks, in 45 min, with setup +0.31213 ns,
hold +0.024308 ns and 102.01 mW. Three such peaks together come to about
55 GB, more than the machine has, as d26 found.

**Schedule.** ``scripts/signoff_all.sh`` (commit ``ec2e06a``) runs the
sign-offs in the order given, as many side by side as the available memory
divided by ``SIGNOFF_MEM_GB`` (22 GB, the peak above with room for the
larger share of cores) and a quarter of the cores allow, and gives each
the cores divided by that count. ``tests/signoff_schedule.sh`` checks the
count, the shares and the exit status with a stand-in for the sign-off
command; forced to three runs side by side in 47 GB, d26's schedule, it
fails 6 of its 7 cases.

**make signoff.** ``make signoff`` at commit ``ec2e06a`` in d26's build
folder started at 02:54:59, rebuilt no layout stage, built the three
configurations' views again (see section 6) and ran every own check of
the three; all passed. The schedule then read 46 GB available and 15
cores, and ran the block and the change side by side on 7 cores each from
03:25:29, then the derivative on 7 cores from 04:16:01, when the block's
run ended. The summed resident memory of the whole ``make signoff`` peaked
at 31.48 GB, 2,691 s into it, with both first sign-offs in their routing
checks (tiles of 10.41 and 4.32 GB, the two sign-off processes of 8.51
and 6.14 GB).

.. list-table:: Sign-off on d27
   :header-rows: 1

   * - Configuration
     - ``make signoff``, 7 cores, at most two side by side
   * - ``percale_cfr`` (the block)
     - **SIGNOFF PASS**, 30 checks, ended 04:16:01; setup +0.31213 ns at ss,
       hold +0.024308 ns at ff, 102.01 mW
   * - ``percale_cfr_mute`` (the change)
     - **SIGNOFF PASS**, 31 checks, ended 04:18:18; setup +0.31213 ns,
       hold +0.024371 ns, 102.01 mW
   * - ``percale_cfr_compact`` (the derivative)
     - SIGNOFF FAIL, 27 checks passed, ended 04:59:08: ``slack`` (setup
       -0.5145 ns at ss, ``u_halfband/slot[1]`` to
       ``u_halfband/g_level[0].row[772]``, 8 of 13,265 endpoints missing by
       1.558 ns in all), ``electrical`` (6 pins over the 0.5 ns slew limit
       at ss, worst an SRAM data input at 0.5718 ns and the ``clk`` leaf
       buffer ``clkbuf_leaf_97_clk_regs`` at 0.544 ns; 16 SRAM data outputs
       over their 27.56 fF limit, worst 212.8 fF at ss), ``record`` (an error:
       no recorded row); hold +0.001626 ns at ff; DRC, LVS and routing passed

Both clock breakdowns then ran, and ``make signoff`` ended at 05:01:34
with exit status 2, as its rule gives when a sign-off fails: here the
derivative's. The block's and the change's figures equal d26's direct
runs and r21's recorded row; the derivative's equal d26's. d27 wrote no
record. Lines of its logs are in ``reports/d27_make_signoff.txt``.

9. Development run d28
======================

Run d28 is ``make signoff`` in a fresh clone of commit ``ec2e06a`` with an
empty build folder, started at 04:18:50 while d27's derivative was still
being signed off, with the default threads (4, and 8 and 6 for the block's
and the derivative's detailed route and ECO). The block's detailed route
ended at 06:41:56 (0 violations, setup +0.338 ns at ss and hold +0.101 ns
at ff by the stage's estimate) and its ECO stage at 06:59:13 (extracted
+0.309 ns and +0.054 ns, no electrical miss and one SRAM output pin,
as on d26). The run was stopped during the derivative's detailed route
when this work ended; no view, own check, change or sign-off of d28 ran.

Its stage results were set against d26's (whose layouts d27 signed off)
with ``scripts/db_content.sh``, which writes each database as DEF and
routing-guide lines, drops the DEF's date, sorts and compares them (it
fails on the derivative's global-route database against its antenna
database, 217,816 of 907,254 lines differing, and stops with exit 2 on a
missing database). Both syntheses (the block's, and the patched copy's but
for the source paths in its attributes) and every database from the
floorplan to the antenna stage of both layouts hold the same content as
d26's. In bytes, the databases up to the clock tree are equal; the
block's global-route database and both antenna databases differ in bytes
only, as r22 found for the block's global-route database (section 4). The
block's routed database and its final database equal d26's byte for byte,
and its final GDS is the same layout by ``strmcmp`` (the files differ in
bytes). The block's final layout of a fresh clone at ``ec2e06a`` is
therefore the layout that d27 signed off with SIGNOFF PASS.
