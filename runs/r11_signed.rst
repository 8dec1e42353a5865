.. ============================================================================
.. r11_signed.rst    Two-generator layout to GDS and sign-off
.. ============================================================================

=========================================
r11: clock tree, repair estimate, sign-off
=========================================

1. What changed
===============

Run r11 starts from r10's placed database (commit 63d3b05, placement and
SRAM buffers unchanged) and runs every later stage again with three changes
that r10 showed to be needed:

- The clock tree stage moves each register left on an upper level of the
  tree to the nearest leaf below it, and copies the driver of a tree net
  over 0.40 ns at ss for its far loads (commit 7d58100, specification
  section 11.3).
- The global route and antenna stages repair slew and capacitance on the
  global-route estimate and time on the Steiner estimate (commit 5307392,
  section 11.1). On r10, repaired on the Steiner estimate alone, 1,361 pins
  broke the slew limit once extracted.
- The ECO stage counts the SRAM pins' own limits apart, keeps a round only
  if it routes clean and leaves nothing worse, and gives a net still over
  the antenna rule a diode per pin (commit 0336e32, section 11.4).

The clock tree, global route and antenna stages ran with 4 threads, route
and ECO with 8, while other jobs shared the machine. Stage lines are in
``reports/r11_stages.txt``.

2. Stage slack against the bands
================================

Every stage meets its guard band, and the extracted layout meets timing at
every corner. The table gives the worst setup slack at ss of each stage's
own estimate, and the drop in worst slack from each stage to the extracted
layout (``scripts/stage_drift.tcl``).

.. list-table:: Worst setup slack at ss by stage, r11
   :header-rows: 1

   * - Stage
     - Estimate
     - WNS (ns)
     - Band (ns)
     - Drop to extracted (ns)
   * - placement
     - Steiner, ideal clocks
     - +0.746
     - 0.70
     - 0.295
   * - clock tree
     - Steiner, built tree
     - +0.591
     - 0.35
     - 0.141
   * - global route
     - Steiner
     - +0.444
     - 0.25
     - -0.007
   * - antenna
     - Steiner
     - +0.444
     - 0.25
     - -0.007
   * - final
     - OpenRCX, max rules
     - +0.450
     -
     -

On the 500 worst endpoints of the extracted layout, the 95th percentile of
the drop from placement is 0.783 ns and the worst 1.082 ns, from the clock
tree 0.359 and 0.656 ns, and from global route 0.224 and 0.411 ns. The
bands bound the drop in worst slack, which is what each stage must leave
room for. By the rule of the specification (largest drop, rounded up to
0.05 ns) r11 alone would give 0.30, 0.15 and 0.05 ns. The flow keeps 0.70,
0.35 and 0.25 ns, which hold every drop measured on r08 and r11; tighter
bands would change how much each stage repairs and so the drift itself,
and were not tried.

3. Clock tree
=============

The tree stage moved 72 registers from upper levels to leaf nets and copied
two tree drivers (a level net of ``clk_regs`` whose two north-edge leaves
lay 450 um away, 0.53 ns, and a net of the root tree, 0.45 ns).

.. list-table:: Clock tree at the tree stage, Steiner estimate (ns)
   :header-rows: 1

   * - Run
     - Skew ss
     - Skew ff
     - Mean insertion ss
     - Clock slew misses
   * - r10
     - 0.994
     - 0.448
     - 3.725
     - 2 at global route
   * - r11
     - 0.659
     - 0.309
     - 3.714
     - none after extraction

On the signed layout, with the SPEF of the hand-off views at ss and ff
(``scripts/clock_figures.tcl``, own checks of the sign-off run):

.. code-block:: text

   clock      corner sinks      count   min_ns   max_ns  mean_ns  skew_ns  offset_ns
   clk        ff     register    6071    1.185    1.486    1.349    0.301
   clk        ff     sram          14    1.313    1.493    1.402    0.180      0.052
   clk        ss     register    6071    3.195    3.922    3.598    0.727
   clk        ss     sram          14    3.470    3.933    3.703    0.464      0.105
   ring_clk   ff     register     191    0.455    0.493    0.473    0.038
   ring_clk   ss     register     191    1.181    1.259    1.219    0.078

Extraction widens the spread at ss from 0.659 to 0.727 ns.

The remaining spread lies between the gated trees, whose earliest sinks
arrive at 3.30 ns at ss, and the latest leaves of the ungated tree near the
delay line and pulse tables of the second stage (3.95 ns). The target of
0.50 ns at ss and 0.25 ns at ff is still missed.

4. Electrical, ECO and antennas
===============================

Detailed route ended with no DRC violation and one net over the antenna
rule after three rounds of diodes. The ECO's extraction found no slew,
capacitance or fanout miss on a standard-cell pin, and setup and hold met
(+0.452 ns at ss, +0.073 ns at ff), so no repair round ran. The antenna
round put one diode on the remaining net (``response_rdata[8]``) and routed
that net again. Its detailed route stopped once with DRT-1231 on the
RESET_B pin of an untouched flip-flop. Since only one net had been
changed, the stop comes from pin access computed afresh with the other
nets' wiring in place, not from the change. Clearing the 41 nets around
the pin served on the next try.

.. code-block:: text

   eco before setup ss  wns 0.452 tns 0.000
   eco before hold  ff  wns 0.073 tns 0.000
   eco before electrical violators 0, and 1 on SRAM pins
   eco antenna: 1 nets changed and routed again
   eco antenna drc 0
   eco antenna setup ss  wns 0.450 tns 0.000
   eco antennas 0

The one SRAM pin over its own limit is ``dout0[13]`` of the second stage's
first pulse table (79.5 fF at ss against the SRAM view's 27.56 fF). Its
output buffer stands 10 um from the pin like the other 31 of that port, but
global route took the net 357 um along met3 round the north edge of the
SRAM, the antenna stage gave it a diode for that length, and detailed route
followed the guide. The ECO does not touch SRAM nets. This is the only
electrical miss of the sign-off.

5. Sign-off
===========

The sign-off command ran on the final layout with ``--record`` (8 cores,
56 minutes, DRC the longest at 52), with the project's own checks beside
it (``make own-checks``). Every check passed except two:

.. code-block:: text

   OPEN  electrical   13 of 19 items passed, 468 s
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_cfr2/u_pulse_a/u_ram/u_ram/dout0[13] 79.49 fF (at most 27.56)
   PASS  slack        45 of 45 items passed, 470 s
   PASS  ir           2 of 2 items passed, 928 s
   PASS  routing      6 of 6 items passed, 952 s
   PASS  lvs          11 of 11 items passed, 1864 s
   PASS  drc          3 of 3 items passed, 3141 s
   PASS  goals        5 of 5 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row percale_cfr:record: remove the row
   SIGNOFF FAIL percale_cfr (not signed off): 28 passed; failed: record; open: electrical

The record check failed only because the pending list still held the row
for the missing record, which this run wrote; the row is removed. The
electrical item is the SRAM pin of section 4, on the pending list. A
second full run without ``--record``, to check the record against the
written row, had passed every check it had finished (LVS, IR, routing,
timing, bench, coverage, mutants) when this record was written; its DRC,
goals and record checks had not ended, so its verdict is not recorded.

.. list-table:: Sign-off figures, r11
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, ss, both modes
     - +0.450 ns (TNS 0)
   * - Hold slack, ff
     - +0.073 ns on ``clk``, +0.187 ns on ``ring_clk``
   * - Setup slack on ``ring_clk``, ss
     - +19.51 ns
   * - Shift mode, setup on ``clk`` at ss
     - +14.67 ns
   * - DRC, LVS, antennas
     - clean, clean, 0 violations
   * - IR drop, static
     - 0.28% on vccd1 (4.99 mV), 0.27% on vssd1 (4.81 mV)
   * - Power at 83.33 MHz on the workload
     - 108.4 mW (estimate: SRAMs typical only)
   * - Cell area, wire length
     - 655,850 um2, 2.862 m

Worst paths of each group by mode and corner are in
``reports/r11_worst_paths.txt``; every group meets setup and hold at ss,
tt and ff.

The own checks passed on the final layout: scan shift through all nine
chains (6,262 flip-flops, 284 s), the production cell list on the signed
netlist (115,122 instances, 379 cell types), the four-state reset
simulation of that netlist, the floorplan check, the clock figures above
and the bench at 3 and 4 generators.

6. Requirements 3 to 5
======================

.. list-table:: Requirements 3 to 5 on r11
   :header-rows: 1

   * - Requirement
     - Figure
     - Result
   * - 3, production cells
     - 115,122 of 115,122 instances of the signed netlist on the list
     - met
   * - 4, capacitance at global route within 10% of extraction
     - 72.6% of 12,012 nets over 50 um as whole nets, 56.0% wire only
       (antenna stage); 73.8% and 56.7% at the global route stage
     - missed (90%)
   * - 4, slack of the 500 worst endpoints within 5% of the period
     - 500 of 500, worst difference -0.347 ns
     - met
   * - 5, each stage within its band
     - section 2
     - met

The three attempts at the capacitance figure are recorded in
``r10_rc_attempts.rst``. On r11 the per-layer table refitted to the
extraction comes within 1.2% of the platform's table, which was fitted on
r08, so the table stands. The figure was first computed here as the whole
net's (pins included), as the specification states; the earlier figures
(r08 to r10) were wire-only. The misses are spread over every length and
load count, and nets mostly on met3 and met4 are underestimated (median
-10.9% where under a quarter of the wire is on met1 and met2).

7. Run times
============

.. list-table:: Run time by stage, r11 (minutes)
   :header-rows: 1

   * - Stage
     - Threads
     - Time
   * - clock tree
     - 4
     - 4
   * - global route
     - 4
     - 26
   * - antenna
     - 4
     - 18
   * - detailed route
     - 8
     - 74
   * - ECO (extraction, antenna round with one DRT-1231 retry)
     - 8
     - 36
   * - GDS
     - 4
     - under 1

Other jobs shared the machine during global route and detailed route, so
these times are upper bounds. Placement (17 minutes) and synthesis
(2.4 minutes) are r10's.

8. Not run and open
===================

- The electrical miss at ``dout0[13]`` needs that net's global route kept
  off the detour (a guide or a blockage at the SRAM's north edge) and a new
  route; no run has tried it.
- Requirement 4's capacitance figure and the specification's skew target
  are missed, as listed in the pending list.
- Release 1.0 and ``signoff run --release`` were not run, since the
  release bars allow no open item.
