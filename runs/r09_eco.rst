.. ============================================================================
.. r09_eco.rst    Slew ECO on the routed layout
.. ============================================================================

==================================
r09: slew ECO on the routed layout
==================================

1. Cause
========

Run r08 left 73 pins over the 0.5 ns slew limit at ss. The sign-off
parasitics, read back into OpenROAD, put them on six nets, each driven by a
buffer: four ``clk`` tree nets of the fifth level (``clkbuf_16``, 11 to 17
leaf buffers each, spread over up to 600 um, with the router's antenna
diodes) and two long data nets behind ``buf_12`` wire buffers with five and
eight diodes. repair_design does not touch clock nets, and a
``clkbuf_16`` is the largest clock buffer of the list.

.. code-block:: text

   NET clknet_5_25_0_clk_regs drv clkbuf_5_25_0_clk_regs/X clkbuf_16 loads 17 diodes 1 slew 0.57
   NET clknet_5_30_0_clk_regs drv clkbuf_5_30_0_clk_regs/X clkbuf_16 loads 14 diodes 1 slew 0.57
   NET clknet_5_10_0_clk_regs drv clkbuf_5_10_0_clk_regs/X clkbuf_16 loads 11 diodes 2 slew 0.57
   NET u_cfr1/u_pulse_a/u_ram/net44300 drv .../wire44301/X buf_12 loads 6 diodes 5 slew 0.55
   NET clknet_5_11_0_clk_regs drv clkbuf_5_11_0_clk_regs/X clkbuf_16 loads 12 diodes 0 slew 0.54
   NET u_sum/net41688 drv u_sum/wire41689/X buf_12 loads 9 diodes 8 slew 0.50

2. Fix
======

A new ECO stage (``flow/scripts/eco.tcl``, ``make eco``) follows the
detailed route, which now saves ``6_4_route``; the ECO saves ``6_final``.
Its method is in the plan, section 11. In short, it extracts the routed
database, splits each buffered net over 0.45 ns at ss with a clone of its
driver, judges the stretched input nets again, repairs hold, and routes the
block again from its guides; a second round repairs from a new extraction
where anything is still missed.

Three trials came before the stage as committed, each on a copy of r08's
routed database:

- Extraction in the ECO's own session rewrote the wires' encoding, and the
  detailed router then refused 150 of them as non-orthogonal (DRT-1010).
  Extraction now runs in a session of its own (``flow/scripts/extract.tcl``).
- An incremental detailed route of the 25 changed nets, and then of 331
  with the nets of every cell within 5 um of a changed one, stopped each
  time on the reset pin of a flip-flop that no change had touched and that
  lay 266 um from the nearest one, without an access point (DRT-1231). The
  ECO now removes all signal wiring and routes the block again from its
  guides.
- With one pass of splits, the first round took the clock misses from 73
  pins to 14, but the input nets of the split buffers, now stretched to
  reach both halves, went over the limit (``clknet_3_2_0_clk_regs`` 0.56 ns)
  and hold at ff fell to -0.012 ns. The stage now judges the input nets
  again and repairs hold before it routes.

3. Result
=========

The stage as committed ran on a copy of r08's routed database with
8 threads (``ROUTE_THREADS=8``), in 109 minutes, the first 40 of them beside
another trial: about 4 for each pair of extractions and 40 to 45 for each
round's detailed route with its antenna repair. Its lines (``runs/reports/r09_eco.txt``):

.. code-block:: text

   eco before electrical violators 73
   eco: 11 nets split
   eco split setup ss  wns 0.275 tns 0.000
   eco split hold  ff  wns -0.030 tns -0.030
   eco split electrical violators 8
   eco repair setup ss  wns 0.275 tns 0.000
   eco repair hold  ff  wns 0.065 tns 0.000
   eco repair electrical violators 5
   eco drc 0
   eco antennas 0

The sign-off command then ran on the final layout with every check except
lock, design, bench, coverage, mutants, rtl, DRC and LVS (the RTL is frozen
and unchanged; DRC and LVS were left out for time). Excerpt in
``runs/reports/r09_signoff.txt``; the verdict is PARTIAL, with electrical
open and every other check that ran passed.

.. list-table:: r08 against r09
   :header-rows: 1

   * - Figure
     - r08
     - r09
   * - slew misses at ss
     - 73 (worst 0.570 ns)
     - 5 (worst 0.589 ns)
   * - setup at ss, func (ns)
     - +0.597
     - +0.275
   * - hold at ff (ns)
     - +0.070
     - +0.065
   * - clk skew at ss (ns)
     - 0.58
     - 0.97
   * - clock slew at tt (ps)
     - 145
     - 144
   * - antenna nets, router markers
     - 0, 0
     - 0, 0
   * - IR drop per rail
     - 0.27%
     - 0.27%
   * - power (mW)
     - 104.9
     - 105.1

Setup at tt and ff is +2.519 and +3.463 ns in func, and +5.291, +8.421 and
+9.724 ns in shift at ss, tt and ff; hold is +0.396 ns at ss and
+0.147 ns at tt. TNS is zero everywhere. The project's scan shift
simulation passed on all nine chains of the final database (359 s,
``runs/reports/r09_scan_shift.txt``).

4. Weaknesses and what is open
==============================

- Five pins stay over the slew limit at ss: the input of the clone of
  ``clkbuf_5_10_0_clk_regs`` (0.589 ns), whose split net still spans the
  block's west half, and the inputs of the two halves of ``wire44285`` and
  of ``u_cfr1/u_pulse_a/u_ram/wire44301`` (0.545 and 0.51 ns). The second
  round does not split again, and its repair_design left both data nets.
- The splits moved clock arrivals: skew on ``clk`` rose from 0.58 to
  0.97 ns and setup at ss fell by 0.32 ns. Splitting tree nets after the
  fact is a patch; the level nets of 11 to 17 buffers over 600 um come from
  the clock tree stage, which should build them shorter.
- Each round routes the whole block again (45 minutes at 8 threads), since
  the incremental route stopped on DRT-1231.
- DRC, LVS, the four-state reset simulation, the cell-list check and the
  hand-off views were not run on this layout.
