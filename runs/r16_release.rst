.. ============================================================================
.. r16_release.rst    Release run r16, the clock tree's second form
.. ============================================================================

====================================================
r16: release 1.2, the clock tree's second form
====================================================

1. What was run
===============

Release 1.2 rebuilds the ``clk`` tree for power (specification section
11.3). Its first form failed sign-off on run r15 (run record r15). This
record covers the trials that led to the second form (sections 2 and 3),
a trial taken through detailed route and extraction (section 4), and run
r16, the release run (section 5). The RTL, the constraints, the floorplan
and every stage other than the clock tree are those of release 1.1, with
the scan stitching fix of commit ``b1f1c79`` (a port buffer beside each
``scan_in`` pin).

Run r16 was the first release run of the second form: a fresh clone of
commit ``941ed12`` with an empty build folder and the locked limits and
testbench beside it, ``make signoff SIGNOFF_FLAGS=--record`` started at
17:15. It stopped at 18:45 in the antenna stage (section 5), and release
1.2 was not made from it. Its tree-stage and global-route figures are in
section 5. A second run from commit ``511ad78`` (the SRAM clock buffers
beside their leaf's driver again, section 4) was started at 18:54 and
stopped by hand in synthesis once r16's fault was known; it produced no
stage result. Run r17, from commit ``285f1db``, which carries the antenna
stage's fix, is the release run (section 6), and ``signoff run
--release`` on its layout passes the release bars (section 7).


2. Trials at the tree stage
===========================

Each trial built the tree stage (``flow/scripts/cts.tcl``) on the placed
database of r14, from its own copy of the scripts, with the flow's timing
repair, and was judged as in run record r15, section 3: clock figures from
``scripts/clock_figures.tcl`` on the placement estimate, and the clock
buffers' power at tt on the placement estimate with the timer's own
activity (t13, the corrected first form: 13.16 mW; r14: 18.89 mW).

Trial t13 had left 17 pins over 0.5 ns at ss and 25 register clock pins
over 150 ps at tt once extracted (run record r15, section 7). The trials
below looked for the cause first.

.. list-table:: Tree-stage trials on r14's placement
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers
     - Power (mW)
     - Skew ss / ff (ns)
     - Setup / hold (ns)
   * - t16, t17, t18
     - the copy step repeated up to six passes; leaves ``clkbuf_8`` of 14
       within 60 um, of 12 within 60 um, and t13's ``clkbuf_16`` of 24
       within 70 um
     - 1,198 / 1,222 / 1,186
     - 15.74 / 16.35 / 16.14
     - 1.250 / 1.239 / 1.269 at ss
     - +0.349 / +0.355 / +0.336
   * - t19, t21
     - t13 with the builder's characterization held to 0.25 and 0.20 ns
     - 785
     - 13.16
     - 0.513 / 0.246
     - +0.459 / +0.100
   * - t20
     - leaves ``clkbuf_8`` of 14 within 60 um, every clock net's driver
       made larger last where over its target
     - 896
     - 12.01
     - 0.561 / 0.263
     - +0.386 / +0.100
   * - t22, t23
     - t19 and t20 with a split of each net still over its target
     - 843 / 979
     - 13.83 / 12.96
     - 0.608 / 0.693 at ss
     - +0.460 / +0.414
   * - t24
     - t22 with the timing brought up to date after each estimate
     - 799
     - 13.40
     - 0.557 / 0.207
     - +0.486 / +0.101
   * - t25
     - t23 with the same update
     - 911
     - 12.32
     - 0.530 / 0.201
     - +0.431 / +0.100
   * - t26
     - t25 with leaves of 12 within 60 um
     - 948
     - 13.11
     - 0.438 / 0.165
     - +0.447 / +0.102
   * - t27
     - t25 with each SRAM clock buffer 150 um from its pin
     - 916 (484 ``clkbuf_8``, 279 ``clkbuf_16``, 153 ``clkbuf_4``)
     - 12.40
     - 0.517 / 0.193
     - +0.375 / +0.100
   * - t28
     - t26 with the same SRAM buffers
     - 949
     - 13.09
     - 0.438 / 0.163
     - +0.447 / +0.102

The repeated copy step of t16 to t18 never ended: each pass copied the
same nets again, up to 377 copies, and level nets reached 1.3 ns at ss. The
builder's characterization limit of t19 and t21 changed nothing in the tree
(the same buffer counts and the same figures). In t22 and t23 each net
split in two read its old transition on both halves, so the split was
repeated on nets already mended. One cause explains all three: after the
placement estimate is made again, the timer keeps the transitions of before
the last edits until the timing is brought up to date. The copy step, the
leaf sizing's check of the smaller leaves and the new last check therefore
read stale values. On t13 a ``clkbuf_8`` leaf of 24 registers behind the
first pulse generator of the second stage, made smaller by the leaf sizing,
read 0.268 ns at ss on the estimate at the end of the stage, and its pins
led the 25 over 150 ps at tt; the sizing's check most likely read the
transition of its ``clkbuf_16`` from before the change. From t24 on,
each step brings the timing up to date after the estimate, and the tree
ends with no clock net over its target but the net of one SRAM clock pin
(0.211 ns), whose buffer stood beside its leaf's driver, 400 um from the
pin; t27 and t28 place such a buffer 150 um from its pin, and no net is
left over its target. A net that is over its
target after sizing is split beside its own driver, so the net above gains
a pin and no wire; the 15 splits of t27 include the six level nets near the
root that had read up to 0.51 ns on the estimate, 0.61 ns once extracted
on t13.

Leaves on ``clkbuf_8`` (t25, t27) take 1.0 mW off the estimate of t24's
``clkbuf_16`` leaves. Clusters of 12 (t26, t28) gave the lowest skew,
0.438 ns at ss, but needed more larger late leaves and 0.7 mW more. On
run r15 the skew at ss rose from 0.407 ns at the tree stage to 0.596 ns
extracted, so neither setting was expected to meet 0.50 ns on the extracted
layout, and the power margin decided: t27's settings are the release tree,
with the SRAM clock buffers of t25 (section 4).

3. Global route
===============

Trial t27 was taken through the global-route stage. The clock group is
from ``scripts/clock_breakdown.tcl`` with the workload's activity of r14.

.. list-table:: Global route of t27 against r15 and t13
   :header-rows: 1

   * - Figure
     - r15's tree (t8)
     - t13
     - t27
   * - Setup at ss, band 0.25 ns
     - +0.403
     - +0.378
     - +0.279
   * - Hold at ff
     - +0.100
     - +0.100
     - +0.100
   * - Clock group, estimate (mW)
     - 10.34
     - 13.23
     - 12.53
   * - Buffer internal / switching (mW)
     - 3.11 / 7.19
     - 5.39 / 7.80
     - 4.69 / 7.80

On r15 the signed clock group was 0.907 times the global-route estimate,
its switching part read lower once extracted and its internal part the
same. By that rule t27 would sign at about 11.4 mW.

4. Detailed route of t27
========================

Trial t27 was taken on through antenna repair and detailed route on r14's
placement, from its own copy of the scripts, and the routed database was
extracted with the flow's OpenRCX rules at ss (maximum) and with the
nominal rules at tt, in sessions of their own. This is not a release run,
and the ECO stage's rounds were not taken (its extraction before any round
found nothing to repair).

.. list-table:: t27 routed, against t13
   :header-rows: 1

   * - Figure
     - t13
     - t27
   * - Detailed route: setup at ss / hold at ff (ns)
     - not kept
     - +0.277 / +0.102
   * - Extracted, before any ECO round: setup / hold (ns)
     - +0.323 / +0.007
     - +0.204 / +0.081
   * - Extracted: pins over 0.5 ns at ss
     - 17, worst 0.61 ns
     - none; worst clock net 0.486 ns
   * - Extracted: register clock pins over 150 ps at tt
     - 25, worst 165 ps
     - none; worst flip-flop 121.3 ps, worst SRAM clock pin 130.8 ps

Of the 682 clock nets that the tree's buffers drive and that read over
0.1 ns at ss on the tree stage's estimate, the extracted transition at ss was 0.99 times the estimate at the
median for leaf nets and for tree nets alike, and at most 1.10 times on a
leaf net. Six tree nets read 1.22 to 1.86 times their estimate: five are
copies among far loads or splits of them, 600 to 760 um across, and the
worst, 0.486 ns against 0.261 on the estimate, feeds the SRAM clock buffer
that t27 had placed 150 um from its pin, so that 200 um of that net ran into
the SRAM's channel. The release commit therefore puts such a buffer back
beside its leaf's driver, as on release 1.1, which takes that wire off the
tree net; its own net then ends at 0.21 ns at ss on the estimate. The SRAM
clock pins are held to 0.5 ns at ss, not to the 150 ps of the register
clock pins: on r14 one read 152 ps at tt in the same own extraction while
the sign-off command's worst register clock pin was 96.9 ps.


5. Run r16: stopped in the antenna stage
========================================

Every stage of r16 up to global route ended normally. Its tree came out
close to t27's, on a placement that differs from r14's only by the
``scan_in`` port buffers.

.. list-table:: r16 at the tree stage and at global route
   :header-rows: 1

   * - Figure
     - t27 (r14's placement)
     - r16
   * - Copies, leaves made smaller / larger, early leaves delayed
     - 20, 136 / 75, 19
     - 20, 133 / 82, 31
   * - Drivers made larger, nets split
     - 9, 15
     - 9, 15
   * - Tree stage: skew of clk at ss / ff (ns)
     - 0.517 / 0.193
     - 0.506 / 0.185
   * - Tree stage: setup at ss / hold at ff (ns)
     - +0.375 / +0.100
     - +0.375 / +0.100
   * - Global route: setup / hold (ns)
     - +0.279 / +0.100
     - +0.278 / +0.101

The antenna stage routed the design again, found 545 nets over the
antenna ratio, and its ``repair_antennas`` rounds inserted 2,055, 282, 77
and 28 diodes, after which none was left. The incremental repair that
follows then stopped with ``EST-0005`` (run global route before estimating
parasitics), and make with status 2 at 18:45. The stage script had not
changed since release 1.1 and had passed this point on r14, r15, t13 and
t27. Run again on r16's global-route database in a session of its own, the
stage stopped at the same place: the router held routes after the diode
rounds (``grt::have_routes`` 1) and none after ``global_route
-start_incremental`` (0), and no net had wires, so the router's own restart
on wired nets was not the cause. The cause inside the router was not found.

The stage now removes any wires left before the incremental repair, and
routes the nets again in full where the router still holds no routes. On
r16's database that path was taken: the full route left 236 nets over the
ratio, 235 after the repair, and setup +0.279 ns and hold +0.101 ns. The
routes that ``repair_antennas`` had changed with jumpers are lost in the
full route, so those nets go to the route stage. The route stage, run on
that database in a folder of its own with 6 threads, found 222 nets over
the ratio after detailed route, and its three diode rounds left 4, then 1,
then 1 (setup +0.279 ns, hold +0.101 ns): sign-off's antenna check would
fail such a layout. The new path therefore keeps the flow running but is
not a fix; it is open (section 8). Run r17 did not take it.

The cause, found after the release
----------------------------------

Each call of ``global_route`` sets the router's permission to end with
congestion from its own flags, and the router reports no routes
(``grt::have_routes`` 0) while its route is congested without that
permission. The antenna stage's first route on r16 ended with congestion
(``GRT-0115``), which r17's did not, and ``global_route
-start_incremental`` was called without ``-allow_congestion``: the routes
were there, but the estimate could not use them. With ``-allow_congestion``
on both incremental calls, the stage run on r16's global-route database in
a folder of its own (6 threads) read ``grt::have_routes`` 1 after the
incremental start, kept the jumpers of the diode rounds and left 6 nets
over the ratio after its repair (235 by the full route), with setup
+0.279 ns and hold +0.101 ns. The route stage on that database (6 threads)
then found 36 nets over the ratio after detailed route, 1 after its first
diode round and 0 after its second, with no routing violation, setup
+0.279 ns and hold +0.101 ns: the route stage's result that r16 would have
had.

The antenna stage on ``main`` after commit ``1cdf133`` makes both
incremental calls with ``-allow_congestion`` and stops, rather than routing
the nets again in full, should the router still hold no routes. Given the
old incremental start on r16's database, through the wrapper below, the
stage stopped there with status 1 and wrote no database:

.. code-block:: tcl

   rename global_route flow_global_route
   proc global_route {args} {
     if {[lsearch -exact $args -start_incremental] >= 0} {
       set args [lsearch -all -inline -not -exact $args -allow_congestion]
     }
     uplevel 1 [list flow_global_route {*}$args]
   }
   source flow/scripts/antenna.tcl

.. code-block:: text

   antenna: 0 nets with wires left by the repair, removed
   Error: bad_input.tcl, 10 antenna: the router holds no global routes after the diode rounds

No
release run has been made with this stage; release 1.2 (``285f1db``) keeps
the stage with the full route. The global-route stage makes its incremental
calls without ``-allow_congestion`` as before: should its first route end
with congestion, its estimate would find no routes and make would stop
there (not seen on any run so far).

6. Release run r17
==================

Run r17 is the release run of release 1.2. A fresh clone of commit
``285f1db`` was made, with an empty build folder and the locked limits and
testbench beside it, and ``make signoff SIGNOFF_FLAGS=--record`` was started
once in it at 19:12 and not touched until it ended at 21:59. It ran with the
Makefile's thread counts (4 for every stage, 8 for detailed route and ECO,
8 jobs for the sign-off command). A detailed route of r16's antenna
database in another folder shared the machine during part of it (section
5). The clock breakdown ran at its end (``make clock-breakdown``).

The antenna stage of r17 did not take the new path: the router held its
routes after the diode rounds (2,090, 336, 82 and 29 diodes), and 6 nets
were left to the route stage, whose first diode round took them (0 at the
end). The ECO stage's extraction found nothing to repair, so no round ran.

The sign-off verdict is **PASS**: 29 checks passed, and
frozen, rebuilt, levels, faults and record had nothing to judge (the record
was written by this run: 17 figures to ``runs/signoff.csv``).

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 2 s
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 27 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  bench        16 of 16 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 125 s
   PASS  crossings    8 of 8 items passed, 226 s
   PASS  coverage     3 of 3 items passed, 244 s
   PASS  placement    4 of 4 items passed, 384 s
   PASS  antenna      1 of 1 items passed, 394 s
   PASS  parasitics   3 of 3 items passed, 436 s
   PASS  electrical   19 of 19 items passed, 436 s
   PASS  slack        45 of 45 items passed, 439 s
   PASS  grid         7 of 7 items passed, 440 s
   PASS  corners      12 of 12 items passed, 441 s
   PASS  gatesim      24 of 24 items passed, 672 s
   PASS  macros       11 of 11 items passed, 697 s
   PASS  clocks       16 of 16 items passed, 761 s
   PASS  exceptions   3 of 3 items passed, 762 s
   PASS  constrained  19 of 19 items passed, 765 s
   PASS  sdc          23 of 23 items passed, 766 s
   PASS  power        4 of 4 items passed, 780 s
   PASS  routing      6 of 6 items passed, 849 s
   PASS  rtl          6 of 6 items passed, 855 s
   PASS  mutants      2 of 2 items passed, 926 s
   PASS  ir           2 of 2 items passed, 938 s
   PASS  lvs          11 of 11 items passed, 1821 s
   PASS  drc          3 of 3 items passed, 2873 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS percale_cfr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The table below sets r17's figures against r14's (release 1.1) and r15's.
They are from the sign-off command's report, except the skew and the mean
insertion delay of the register clock pins, which are from
``scripts/clock_figures.tcl`` on the SPEF views, and the clock buffers and
wire, which are from ``scripts/clock_breakdown.tcl``.

.. list-table:: r14 and r15 against r17
   :header-rows: 1

   * - Figure
     - Target
     - r14 (release 1.1)
     - r15
     - r17
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - FAIL (clocks, electrical)
     - PASS
   * - Clock group at tt on the workload (mW)
     - at most 12.0
     - 17.66
     - 9.38
     - 11.43
   * - Block power (mW)
     - at most 103.0
     - 108.36
     - 100.05
     - 102.07
   * - Skew of clk at ss / ff (ns)
     - 0.50 / 0.25
     - 0.551 / 0.221
     - 0.596 / 0.258
     - 0.545 / 0.201
   * - Mean insertion delay of clk at ss / ff (ns)
     - reported
     - 3.604 / 1.351
     - 3.415 / 1.282
     - 3.372 / 1.266
   * - Worst clock-pin transition at tt (ps)
     - at most 150
     - 96.9
     - 234.2
     - 122.1
   * - Setup at ss / hold at ff (ns)
     - at least 0
     - +0.436 / +0.075
     - +0.322 / +0.056
     - +0.269 / +0.069
   * - Clock buffers in the trees
     - reported
     - 1,286 ``clkbuf_16``, 3 ``clkbuf_8``
     - 198 ``clkbuf_16``, 278 ``clkbuf_8``, 128 ``clkbuf_4``
     - 288 ``clkbuf_16``, 474 ``clkbuf_8``, 161 ``clkbuf_4``
   * - Clock wire, routed (um)
     - reported
     - 136,228
     - 126,134
     - 132,847
   * - Hold buffers (tree, global route, antenna stages)
     - reported
     - 99, 1, 2
     - 114, 0, 4
     - 102, 0, 3
   * - Cell area (um2)
     - reported
     - 655,325
     - 633,608
     - 638,435
   * - IR drop
     - within 3%
     - 0.28%
     - 0.27%
     - 0.27%

The clock group is 11.4330 mW: buffer internal power 4.6838 mW (9.92 on
r14, 3.10 on r15) and switching 6.7106 mW (7.63 and 6.24). The buffers' input
pins carry 4.60 pF (10.16 on r14, 3.00 on r15) and the clock wire 22.4 pF
(23.0 and 21.0). The sink pins carry 15.47 pF on every tree, and the floor
of section 2 of run record r15 (4.65 mW on the workload) is unchanged. The
per-level tables are in the clock breakdown's log of the run
(``build/clock_breakdown.log``); on the free tree of ``clk`` the leaves are
``clkbuf_8`` in the main, with ``clkbuf_16`` where a leaf was late or over
its target and ``clkbuf_4`` where it was early. The log is kept as
``reports/r17_clock_breakdown.txt``; the table below sums its rows of the
free tree of ``clk`` by level, in the form of the tables of release 1.1
and r15 in run record r15 (sections 2 and 5).

.. list-table:: Free tree of clk on r17 (signed layout)
   :header-rows: 1

   * - Level
     - Buffers
     - Wire (um)
     - Pins (pF)
     - Wire (pF)
     - Internal (mW)
     - Switching (mW)
   * - 0 to 3
     - 6 ``clkbuf_16`` (port net and port buffer included)
     - 3,242
     - 0.098
     - 0.564
     - 0.090
     - 0.176
   * - 4 to 6
     - 28 ``clkbuf_16``, 2 ``clkbuf_8``
     - 12,320
     - 0.630
     - 2.252
     - 0.438
     - 0.778
   * - 7
     - 50 ``clkbuf_16``, 1 ``clkbuf_8``
     - 22,613
     - 1.649
     - 4.231
     - 0.764
     - 1.587
   * - 8 (3,120 register clock pins)
     - 73 ``clkbuf_16``, 211 ``clkbuf_8``, 68 ``clkbuf_4``
     - 34,159
     - 7.643
     - 5.302
     - 2.889
     - 3.495
   * - 9 (217 register clock pins)
     - 14 ``clkbuf_8``, 9 ``clkbuf_4``
     - 2,369
     - 0.479
     - 0.386
     - 0.142
     - 0.234

The same 3,337 register clock pins hang on 375 leaf nets on r17 (levels 8
and 9) against 513 on release 1.1, whose leaves were all ``clkbuf_16``
(run record r15, section 2). The leaf drivers' internal power fell from
7.33 mW to 3.03 mW; the leaf wire is 36,528 um against 34,323 um, and the
wire of all clock nets 132,847 um against 136,228 um.

The worst path of each group, by mode and corner, is in
``reports/r17_worst_paths.txt``.

.. figure:: reports/r17_clock_nets.png

   Clock nets of r17's routed layout alone, with the SRAMs.

7. The release bars
===================

``signoff run --release`` ran on r17's layout in the same checkout, with an
output folder of its own and 12 jobs, and nothing else on the machine
(22:29 to 23:07 on the day after r17). The checkout's pending list was the
release commit's, whose ``clock_skew`` row still quoted r13's figure; the
row's text was brought to r17's figure afterwards, in records only. The
release bars allow no open item, and every check passed, the record
included:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1297 s
   PASS  drc          3 of 3 items passed, 2227 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS percale_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r17's record to the last digit (setup +0.269488 ns,
hold +0.068647 ns, 102.069 mW, 12,546 excepted endpoints, 638,435 um2 of cells),
so the record was not written again. The hand-off views of r17 pass ``make
check-views`` (ss, tt and ff, both modes). Release 1.2 is commit
``1cdf133``, which records this run; it differs from ``285f1db`` in records
and documents only.

The release was then built again: ``make gds`` in a fresh clone checked
out at ``1cdf133``
with an empty build folder (23:11 to 00:41, the Makefile's thread counts,
while the antenna tests of section 5 shared the machine). Every stage
result equals r17's byte for byte (MD5 below), except the antenna
database, whose bytes differ as between r13 and the v1.0 rebuild (run
record r14, section 2): ``scripts/stage_content.tcl`` writes the same DEF
and the same 555,379 global-route guides for both, and the stage's own
figures are the same (507 nets over the ratio before repair, 6 after,
setup +0.318 ns, hold +0.104 ns). The GDS carries its date; ``strmcmp``
finds the two layouts identical (status 0).

.. list-table:: MD5 of stage results, r17 and the rebuild of v1.2
   :header-rows: 1

   * - Result
     - r17 and the rebuild
   * - ``1_2_yosys.v``
     - ``9925db511a720ed64e8065777f356f97``, same
   * - ``2_floorplan.odb`` to ``6_2_grt.odb`` (eight results)
     - same in each
   * - ``6_3_antenna.odb``
     - differ in bytes; DEF and guides the same
   * - ``6_4_route.odb``, ``6_final.odb``
     - ``7465fc5e49631c978918adea8299dcec``, same
   * - ``6_final.gds``
     - differ in bytes (date); same layout by ``strmcmp``

8. Open
=======

- The skew target of ``clk`` at ss (0.50 ns, specification section 11.3)
  was missed again (0.545 ns; 0.201 ns at ff meets 0.25 ns), and the
  ``clock_skew`` row stays on the pending list. The tree stage read 0.519 ns,
  and extraction added the rest, as on r15.
- Release 1.2's antenna stage, where the router holds no routes after the
  diode rounds, routes the nets again in full, which left one net over the
  antenna ratio after the route stage on r16's database (section 5); a
  layout built that way would fail sign-off. The cause is now known
  (section 5), and the stage on ``main`` after commit ``1cdf133`` keeps the routes
  (0 nets over the ratio after the route stage on r16's database), but no
  release run has been made with it. The global-route stage's incremental
  calls still lack ``-allow_congestion``.
- The copies among far loads and their splits read up to 1.43 times their
  estimate once extracted on t27 (0.351 ns at ss), and on r17 the worst
  clock net read 0.440 ns at ss in the flow's own extraction before the
  ECO stage: under the 0.5 ns limit, with less room than the 0.30 ns target
  was meant to leave.
- The RC correlation row of the pending list is unchanged.

