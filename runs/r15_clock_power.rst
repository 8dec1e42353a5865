.. ============================================================================
.. r15_clock_power.rst    Release run r15, the clock tree designed for power
.. ============================================================================

===================================================
r15: release 1.2, the clock tree designed for power
===================================================

1. What was run
===============

Release 1.2 rebuilds the ``clk`` tree for power (specification section
11.3). The RTL, the constraints, the floorplan and every stage other than
the clock tree are those of release 1.1. The tree was designed from the
breakdown of release 1.1 in section 2, judged at the tree stage and at
global route on the placed database of release 1.1 (sections 3 and 4), and
then built by run r15, the release run (section 5).

Run r15 is the release run of the first design. A fresh clone of commit
``2b54020`` was made, with an empty build folder and the locked limits and
testbench beside it, and ``make signoff SIGNOFF_FLAGS=--record`` was started
once in it at 12:27 and not touched until it ended at 15:13 (2 h 46 min).
It ran with the Makefile's thread counts: 4 for every stage, 8 for detailed
route and ECO, 8 jobs for the sign-off command. Other jobs shared the
machine. The sign-off verdict is **SIGNOFF FAIL**: 27 checks passed, and
``clocks`` and ``electrical`` failed (section 5). Make stopped there with
status 2. The record that ``--record`` wrote was not taken into the
repository, and release 1.2 was not made. The clock breakdown was run on
the signed outputs afterwards with ``make clock-breakdown``.

2. Clock power of release 1.1
=============================

The breakdown comes from ``scripts/clock_breakdown.tcl`` on the signed
layout of r14 (identical to r13), with the sign-off command's SPEF at tt and
its activity of the locked workload. Its power of the tree's 1,289 buffers
and 13 clock gates equals the sign-off table of instance power to 0.001 uW
an instance (17.6238 mW signed, 17.6239 mW computed). The clock group of
the sign-off power report is these 1,302 cells, 17.66 mW. The design holds
1,314 ``clkbuf_16`` in all, but 28 of them drive data nets (0.03 mW) and
belong to no tree.

The free tree of ``clk``, level by level, is given below. Level n is the
net that the n-th buffer below the clock pin drives. Wire length is that of
the detailed route, capacitance is at tt and power is on the workload.

.. list-table:: Free tree of clk on release 1.1 (r14, signed layout)
   :header-rows: 1

   * - Level
     - Buffers
     - Loads
     - Wire (um)
     - Pins (pF)
     - Wire (pF)
     - Internal (mW)
     - Switching (mW)
   * - 1
     - 1 ``clkbuf_16`` (port)
     - 2 buffers
     - 969
     - 0.017
     - 0.147
     - 0.016
     - 0.044
   * - 2
     - 2 ``clkbuf_16``
     - 3 buffers
     - 669
     - 0.024
     - 0.114
     - 0.029
     - 0.037
   * - 3
     - 3 ``clkbuf_16``
     - 7 buffers
     - 1,486
     - 0.057
     - 0.264
     - 0.046
     - 0.087
   * - 4
     - 7 ``clkbuf_16``
     - 7 buffers, 7 gates
     - 3,463
     - 0.091
     - 0.613
     - 0.104
     - 0.190
   * - 5
     - 7 ``clkbuf_16``
     - 9 buffers, 2 gates
     - 2,401
     - 0.085
     - 0.423
     - 0.105
     - 0.137
   * - 6
     - 9 ``clkbuf_16``
     - 33 buffers
     - 5,179
     - 0.264
     - 0.945
     - 0.137
     - 0.327
   * - 7
     - 33 ``clkbuf_16``
     - 66 buffers
     - 4,649
     - 0.521
     - 0.815
     - 0.479
     - 0.361
   * - 8
     - 66 ``clkbuf_16``
     - 513 leaf buffers
     - 25,059
     - 4.052
     - 4.511
     - 1.014
     - 2.312
   * - 9 (leaves)
     - 513 ``clkbuf_16``
     - 3,337 registers, 4 gates, 14 SRAM pins
     - 34,323
     - 8.072
     - 5.392
     - 7.334
     - 3.635

The gated branches are summed by kind in the next table. Their registers
load rarely on the workload, so their gates are mostly closed and their
trees take little power although they hold as many buffers as the free
tree.

.. list-table:: Gated branches of clk and ring_clk on release 1.1 (r14)
   :header-rows: 1

   * - Branch
     - Registers
     - Buffers
     - Wire (um)
     - Pins (pF)
     - Wire (pF)
     - Power (mW)
   * - 4 halfband histories
     - 1,536
     - 407 ``clkbuf_16``
     - 33,943
     - 7.136
     - 5.790
     - 0.357
   * - 4 pulse generators
     - 904
     - 183 ``clkbuf_16``, 1 ``clkbuf_8``
     - 16,192
     - 3.758
     - 2.732
     - 0.705
   * - Register bank
     - 166
     - 17 ``clkbuf_16``, 2 ``clkbuf_8``
     - 2,293
     - 0.550
     - 0.378
     - 0.002
   * - 4 NCO accumulators
     - 128
     - 20 ``clkbuf_16``
     - 3,203
     - 0.485
     - 0.530
     - 0.054
   * - ``ring_clk``
     - 191
     - 18 ``clkbuf_16``
     - 2,387
     - 0.397
     - 0.374
     - 0.152

The free tree takes 16.39 mW of the 17.66. Its 513 leaf buffers drive 6.5
registers each and take 10.97 mW, of which 7.33 mW is their own internal
power: a ``clkbuf_16`` spends 14 uW on the workload to drive a leaf net of
about 26 fF. The buffers' input pins add 10.0 pF to the 15.1 pF of the sink
pins. Buffer internal power is 9.92 mW and switching power 7.63 mW (pins
and wire at 0.270 mW per pF, 1.8 V squared times 83.33 MHz, which the
timer uses for every clock net).

The floor is the switching power of the sink pins (15.07 pF on ``clk``)
and of the least wire that reaches them, with no buffer. The least wire
is a rectilinear spanning tree over the sinks of each branch from its root
(77.4 mm), at the clock wire capacitance of the platform (0.205 fF/um).
With every gated branch running at the clock's rate it is 8.35 mW; at each
branch's activity on the workload it is 4.65 mW (3.88 mW with the wire at
two thirds of the spanning tree, the bound of any Steiner tree). The tree
of release 1.1 spent 7.56 mW of switching on the workload, 2.9 mW above
that floor, and 9.92 mW on its buffers' internal power, which the floor
does not count. The internal power of the leaf buffers and the input pins
of the 1,286 ``clkbuf_16`` are therefore the first things to take out.

3. Trials at the tree stage
===========================

Each trial built the tree stage (``flow/scripts/cts.tcl``) on the placed
database of r14, with the flow's timing repair, and was judged by the
stage's clock figures (``scripts/clock_figures.tcl``, placement estimate)
and by the clock buffers' power at tt on the placement estimate with the
timer's own activity. That estimate reads r14's tree at 18.89 mW, 1.2 mW
above its signed figure, and serves to compare trials. Each trial was built
from its own copy of the scripts.

.. list-table:: Tree-stage trials on r14's placement
   :header-rows: 1

   * - Trial
     - Change
     - Clock buffers
     - Power (mW)
     - Skew ss / ff (ns)
     - Mean insertion ss (ns)
     - Setup / hold (ns)
   * - r14
     - release 1.1: all ``clkbuf_16``, leaves of 10 within 40 um
     - 1,289
     - 18.89
     - 0.481 / 0.211
     - 3.733
     - +0.592 / +0.101
   * - t1
     - leaves ``clkbuf_8``, 30 within 80 um; levels ``clkbuf_8``
     - 647
     - 10.03
     - 1.146 / 0.450
     - 4.164
     - +0.374 / +0.100
   * - t2
     - t1 with leaves chosen from ``clkbuf_4`` and ``clkbuf_8`` by load
     - 647
     - 10.03
     - 1.146 / 0.450
     - 4.164
     - +0.374 / +0.100
   * - t3
     - t1 with levels on ``clkbuf_16``
     - 615
     - 10.23
     - 0.479 / 0.250
     - 3.939
     - +0.459 / +0.100
   * - t4
     - t3 with the builder's level balancing
     - 615
     - 10.23
     - 0.479 / 0.250
     - 3.939
     - +0.459 / +0.100
   * - t5
     - t3 with clock gates grouped only within 150 um
     - 602
     - 10.03
     - 0.492 / 0.264
     - 3.495
     - +0.459 / +0.101
   * - t6
     - t5 with leaf sizing, one pass
     - 602
     - 10.22
     - 0.448 / 0.244
     - 3.494
     - +0.526 / +0.100
   * - t7
     - t6 with a second pass
     - 602
     - 10.23
     - 0.461 / 0.245
     - 3.498
     - +0.523 / +0.100
   * - t8
     - t6 with a ``clkbuf_4`` ahead of leaves still 0.20 ns early
     - 604
     - 10.23
     - 0.407 / 0.219
     - 3.495
     - +0.526 / +0.100
   * - t9
     - t8 without the larger late leaves
     - 604
     - 9.86
     - 0.434 / 0.234
     - 3.501
     - +0.459 / +0.102
   * - t10
     - t8 with a copy of every driver of both near and far loads
     - 718
     - 11.25
     - 0.682 / 0.329
     - 3.646
     - +0.390 / +0.102
   * - t11
     - t8 with a copy only for loads over 300 um from a driver with near
       loads
     - not measured
     - not measured
     - 0.704 / 0.319
     - 3.635
     - +0.403 / +0.096
   * - t12
     - t11 only on nets that drive leaf buffers alone
     - not measured
     - not measured
     - 0.532 / 0.257
     - 3.633
     - +0.354 / +0.101

Trial t1 took the power down by half, but its ``clkbuf_8`` levels drove the
upper wires, up to 0.6 mm, slowly: the mean insertion rose to 4.16 ns at ss
and 23 tree nets exceeded the 0.40 ns target and had their drivers copied.
The choice by load in t2 picked ``clkbuf_8`` for every leaf, as in t1, and
the builder's level balancing in t4 changed nothing, so neither is kept. In
t3 four clock gates up to 1.4 mm apart shared one ``clkbuf_8`` leaf, whose
net reached 0.69 ns at ss; t5 groups gates only within 150 um, which took
that net away and 0.44 ns off the insertion delay. The leaf sizing of t6 and
the delay buffers of t8 took the skew at ss from 0.492 to 0.407 ns. A second
pass of sizing (t7) moved leaves back and forth and was dropped. Without the
larger late leaves (t9) the latest leaves stayed 0.03 ns later, for 0.36 mW
less on the estimate. Trial t10 copied the driver of every tree net with
both near loads and loads over 150 um away, to speed the late leaves below
one level net of the east end; 56 copies unbalanced the tree, and it was
dropped. Trials t11 and t12, run while the release run was under way,
narrowed the rule to loads over 300 um (16 copies) and then to the nets just
above the leaves (9 copies, one of them that east-end net). Each copy stands
among its far loads, so the long wire moves to the net above it, and the far
leaf gains nothing while its near siblings arrive earlier: both made the
skew worse. Trial t8 is the release tree, and the release commit builds it
from the same scripts (its tree database was byte-identical to t8's in a
check run, and again in r15).

4. Global route
===============

Trials t5 and t8 were taken through the global-route stage of the flow.
The clock figures at global route use the global-route estimate, which
reads the skew about 0.1 ns above the extracted layout on r14 (0.667 at
global route, 0.551 extracted at ss). The clock group is from
``scripts/clock_breakdown.tcl`` with the workload's activity.

.. list-table:: Global route, r14 against trials t5 and t8
   :header-rows: 1

   * - Figure
     - r14
     - t5
     - t8
   * - Setup at ss, band 0.25 ns
     - +0.443
     - +0.376
     - +0.403
   * - Hold at ff
     - +0.102
     - +0.101
     - +0.100
   * - Skew of clk at ss / ff (ns)
     - 0.667 / 0.323
     - not measured
     - 0.650 / 0.325
   * - Mean insertion at ss (ns)
     - 3.805
     - not measured
     - 3.573
   * - Clock group, estimate (mW)
     - not measured
     - 10.12
     - 10.34

At global route the latest registers of t8 are the 200 or so below one
level net at the east end, whose eight leaves stand beside its driver and a
ninth 460 um north in the channel between the stage 2 SRAMs; that wire
makes the net's near leaves late as well. The earliest are small leaf
clusters already on ``clkbuf_4``. Trial t10 tried to take that wire off the
near leaves and failed, as described above. The global-route estimate of
the clock wire (0.31 fF/um) is well above the extracted one (0.17 fF/um on
r14), so the signed clock power was expected below the estimate.

5. Release run r15
==================

Every stage database up to the SRAM pin buffers equals r14's byte for byte,
and the tree and global-route databases equal those of trial t8. The
sign-off command passed 27 checks, among them timing in both modes at every
corner, DRC, LVS, antennas, IR drop, power, equivalence and the bench. Three
items failed.

.. code-block:: text

   clocks     slew/func/tt_025C_1v80   234.21 ps (at most 150),
              u_cfr2/g_generator[0].u_generator/next_word[28]$_DFFE_PN0P_/CLK;
              1274 of 6262 pins over (the same in shift)
   electrical slew/func/ss_100C_1v60   21 pins over; worst
              clkbuf_leaf_78_clk_regs/A 0.5424 ns (at most 0.5) (the same in shift)
   electrical port_buffers             1 ports meet logic with no buffer or pad
              between: scan_in[5]

The table below sets r15's figures against r14's. Both are from the
sign-off command's report, except the insertion delay and the skew of the
register clock pins, which are from ``scripts/clock_figures.tcl`` on the
SPEF views, and the clock buffers and wire, which are from
``scripts/clock_breakdown.tcl``.

.. list-table:: r14 against r15
   :header-rows: 1

   * - Figure
     - Target
     - r14 (release 1.1)
     - r15
   * - Sign-off
     - SIGNOFF PASS
     - PASS
     - FAIL (clocks, electrical)
   * - Clock group at tt on the workload (mW)
     - at most 12.0
     - 17.66
     - 9.38
   * - Block power (mW)
     - at most 103.0
     - 108.36
     - 100.05
   * - Skew of clk at ss / ff (ns)
     - 0.50 / 0.25
     - 0.551 / 0.221
     - 0.596 / 0.258
   * - Mean insertion delay of clk at ss / ff (ns)
     - reported
     - 3.604 / 1.351
     - 3.415 / 1.282
   * - Worst clock-pin transition at tt (ps)
     - at most 150
     - 96.9
     - 234.2
   * - Setup at ss / hold at ff (ns)
     - at least 0
     - +0.436 / +0.075
     - +0.322 / +0.056
   * - Clock buffers
     - reported
     - 1,286 ``clkbuf_16``, 3 ``clkbuf_8``
     - 198 ``clkbuf_16``, 278 ``clkbuf_8``, 128 ``clkbuf_4``
   * - Clock wire, routed (um)
     - reported
     - 136,228
     - 126,134
   * - Hold buffers (tree, global route, antenna stages)
     - reported
     - 99, 1, 2
     - 114, 0, 4
   * - Cell area (um2)
     - reported
     - 655,325
     - 633,608
   * - IR drop
     - within 3%
     - 0.28%
     - 0.27%

The clock group fell from 17.66 to 9.38 mW: buffer internal power from 9.92
to 3.10 mW and switching from 7.63 to 6.24 mW. The buffers' input pins fell
from 10.16 to 3.00 pF and the clock wire from 23.0 to 21.0 pF. The free
tree took 8.67 mW (16.39 on r14), the halfband histories 0.16, the pulse
generators 0.35, the NCO accumulators 0.05 and ``ring_clk`` 0.15. Its
leaves, 157 ``clkbuf_8``, 43 ``clkbuf_16`` and 30 ``clkbuf_4``, drive 14.5
register clock pins each on the free tree.

.. list-table:: Free tree of clk on r15 (signed layout)
   :header-rows: 1

   * - Level
     - Buffers
     - Wire (um)
     - Pins (pF)
     - Wire (pF)
     - Internal (mW)
     - Switching (mW)
   * - 1 to 3
     - 6 ``clkbuf_16`` (port buffer included)
     - 3,225
     - 0.084
     - 0.564
     - 0.090
     - 0.175
   * - 4 to 6
     - 20 ``clkbuf_16``, 3 ``clkbuf_8`` (gate leaves)
     - 10,483
     - 0.434
     - 1.946
     - 0.324
     - 0.643
   * - 7
     - 32 ``clkbuf_16``, 1 ``clkbuf_8``
     - 19,837
     - 1.096
     - 3.677
     - 0.493
     - 1.289
   * - 8 (leaves)
     - 43 ``clkbuf_16``, 157 ``clkbuf_8``, 30 ``clkbuf_4``
     - 36,935
     - 8.000
     - 5.680
     - 1.931
     - 3.694
   * - 9 (delayed leaf)
     - 1 ``clkbuf_8``
     - 253
     - 0.058
     - 0.039
     - 0.008
     - 0.026

The worst path of each group, by mode and corner, is in
``reports/r15_worst_paths.txt``. Every group meets setup and hold at ss, tt
and ff. The worst setup path of ``clk`` at ss runs inside the first stage's
magnitude unit (+0.322 ns), and the worst hold path at ff from a halfband
history register to the input holding register (+0.056 ns).

.. figure:: reports/r15_clock_nets.png

   Clock nets of r15's routed layout alone, with the SRAMs.

6. Why r15 failed
=================

The leaf target came from the 0.5 ns transition limit alone (0.40 ns at ss
on the estimate). The sign-off command also holds every register clock pin
to 150 ps at tt, which r14's ``clkbuf_16`` leaves of 6.5 registers met with
97 ps. On r15's extracted layout the transition at ss was 1.52 to 1.74 times
that at tt (1.60 at the median), so 150 ps at tt is about 0.24 ns at ss.
The ``clkbuf_8`` leaves drove 10 registers to 94 ps at tt on average and 30
registers to 199 ps, and the ``clkbuf_4`` leaves that the sizing made
smaller reached 234 ps; 42 ``clkbuf_8`` and 20 ``clkbuf_4`` leaves were
over 150 ps.

The 21 pins over 0.5 ns at ss are on two level nets just above the leaves,
each driving nine leaves that the sizing had made larger. The east-end net
of section 4 (``clknet_5_27_0_clk_regs``, with a leaf 460 um away in the
channel between the stage 2 SRAMs) read 0.385 ns at ss on the tree stage's
estimate and 0.543 ns once extracted, and ``clknet_5_10_0_clk_regs`` 0.533
ns. The ECO stage leaves clock nets alone (specification section 11.4), so
they stayed. The larger leaves added their input pins to these nets, and the
0.40 ns target of the copy step did not allow for extraction reading long
tree nets 1.4 times higher.

``scan_in[5]`` is a fault of the flow that r15 exposed. The scan stitching
connected each ``scan_in`` port straight to the first flip-flop of its
chain, after the placement stage had buffered the other ports. On r14 the
hold repair of the tree stage had put a delay cell on every ``scan_in``
port, which passed the check; with r15's shorter insertion delay it left
``scan_in[5]`` without one.

7. Corrections after r15
========================

The tree settings were changed as follows, and the stitching buffers each
``scan_in`` port beside its pin, as it already did each ``scan_out`` port.

- Leaves on ``clkbuf_16``, at most 24 register clock pins within 70 um.
- A leaf made smaller only where its net stays within 0.20 ns at ss on the
  estimate (``cts_leaf_slew_target``), about 150 ps at tt with room.
- Tree nets copied above 0.30 ns at ss on the estimate
  (``cts_clock_slew_target``), which keeps 1.4 times that under 0.5 ns.

The corrected settings were built as trial t13 on r14's placement, from its
own copy of the scripts, and taken through global route, antenna repair,
detailed route and the ECO stage's extraction (not a release run, and the
scan stitching fix was not in it). They fix most of the leaf transition but
not the tree nets.

.. list-table:: Trial t13 against r15
   :header-rows: 1

   * - Figure
     - r15
     - t13
   * - Tree stage: skew of clk at ss / ff (ns)
     - 0.407 / 0.219
     - 0.513 / 0.236
   * - Tree stage: clock buffers
     - 198 ``clkbuf_16``, 278 ``clkbuf_8``, 128 ``clkbuf_4``
     - 623 ``clkbuf_16``, 113 ``clkbuf_8``, 49 ``clkbuf_4``
   * - Tree stage: copies, leaves made smaller, early leaves delayed
     - 0, 126 (53 larger), 2
     - 37, 105, 49
   * - Global route: clock group with the workload's activity (mW)
     - 10.34
     - 13.23
   * - Global route: setup at ss / hold at ff (ns)
     - +0.403 / +0.100
     - +0.378 / +0.100
   * - Extracted, before any ECO round: setup at ss / hold at ff (ns)
     - +0.322 / +0.056
     - +0.323 / +0.007
   * - Extracted: pins over 0.5 ns at ss
     - 21, worst 0.542 ns
     - 17, worst 0.61 ns
   * - Extracted: register clock pins over 150 ps at tt
     - 1,274, worst 234 ps
     - 25, worst 165 ps

On r15 the signed clock group was 0.907 times the global-route figure, so
t13 would sign at about 12.0 mW, on the target with no room. Its buffers'
internal power at global route is 5.39 mW, against 3.11 mW for r15's tree.
The 25 clock pins over 150 ps at tt are all behind the clock gate of the
second stage's first pulse generator. The 17 pins over 0.5 ns are on tree nets
above copies: each copy is fed from the net of the driver it relieves and
stands among the far loads, so the long wire moves to that net, which now
reads 0.61 ns (``clknet_3_2_0_clk_regs``). The copy step checks no net
above the one it mends. The corrected settings are therefore not a
verified fix, and were not given a release run.

8. Open
=======

- Release 1.2 has no release run on the corrected flow. That run, its
  record, ``signoff run --release``, the hand-off views with
  ``make check-views`` and the release commit are still to do. The integration notes
  and the hand-off figures of the README stay those of release 1.1.
- The skew target of ``clk`` (0.50 ns at ss, 0.25 ns at ff, specification
  section 11.3) was missed on r15 (0.596 and 0.258 ns) and remains on the
  pending list. The late end is the east-end level net of section 4, whose
  far leaf no copy rule tried here could take without unbalancing the tree.
- The tree-stage trials estimate power with the timer's own activity, and
  the two global-route figures with the workload's. Only r15's figure is
  signed.
- The clock nets use the default routing rule. The choice is argued in the
  specification (section 11.3) and was not tried against a double-spacing
  rule.

