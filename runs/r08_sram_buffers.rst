.. ============================================================================
.. r08_sram_buffers.rst    SRAM pin buffers and the antenna stage
.. ============================================================================

==============================================
r08: SRAM pin buffers and the antenna stage
==============================================

Run r07 failed electrical and antenna on the SRAM pins. The SRAM port-0 pins
face the outer channels, so their wires from the street ran about 450 um.
An SRAM input ends such a wire on a gate of 0.06 um2, which took up to 44
diodes and still broke the rule, and an SRAM output drove up to 108 fF
against its 27.56 fF limit. The diodes then pushed 1,644 pins over the slew
limit at ss.

The flow now buffers every connected SRAM signal pin (807 pins, the farthest
buffer 32 um from its pin after legalization) right after placement, and a
separate antenna stage routes globally again, inserts the diodes and repairs
slew, setup and hold with them in place. The build folder is the one of r07,
so synthesis, floorplan and placement are r07's, and the stages from the
buffers on were run by ``make route`` and ``make gds`` at commit ``f3f4d99``
with 8 threads (12 for the detailed route).

.. list-table:: Run time by stage
   :header-rows: 1

   * - Stage
     - Minutes
   * - SRAM pin buffers
     - 1
   * - clock tree and repair
     - 2
   * - global route and repair
     - 27
   * - antenna diodes and repair
     - 70, of which repair_design with 20% margins about 50
   * - detailed route, antenna rounds, fill (12 threads)
     - 35
   * - GDS stream
     - 5

The sign-off command ran on this layout with every check except lock,
design, bench, coverage, mutants, rtl, DRC and LVS (those depend on the
frozen RTL, which is unchanged, or were left out for time). The excerpt is
in ``runs/reports/r08_signoff.txt``.

.. list-table:: r07 against r08
   :header-rows: 1

   * - Figure
     - r07
     - r08
   * - setup at ss, func (ns)
     - +0.440
     - +0.597
   * - hold at ff (ns)
     - +0.072
     - +0.070
   * - slew misses at ss
     - 1,644
     - 73
   * - SRAM output capacitance misses
     - 8
     - 0
   * - antenna nets
     - 1
     - 0
   * - router markers
     - 0
     - 0
   * - IR drop per rail
     - 0.27%
     - 0.27%
   * - power (mW)
     - 104.4
     - 104.9
   * - clk skew, insertion at ss (ns)
     - 0.60, 3.45
     - 0.58, 3.45
   * - clock slew at tt (ps)
     - 104
     - 145
   * - utilization
     - 51.9%
     - 52.4%

Setup at tt and ff is +2.733 and +3.603 ns in func, and +5.317, +8.431 and
+9.730 ns in shift at ss, tt and ff. Hold is +0.396 ns at ss and +0.168 ns
at tt in both modes. TNS is zero everywhere.

The 73 slew misses are at ss only. Most are on ``clk`` tree nets that got
antenna diodes (47 leaf buffer inputs, their diodes and the SRAM clock
buffers at up to 0.570 ns), which repair_design does not touch; one is an
SRAM input buffer (0.547 ns) and one a pin in ``u_sum`` (0.5005 ns). The
clock slew at tt rose to 145 ps against the 150 ps limit for the same
reason. The antenna stage's repair_design with 20% margins took about 50
minutes. The project's scan shift simulation passed on all nine chains of this
layout (325 s, ``runs/reports/r08_scan_shift.txt``). DRC, LVS, the reset
simulation and the cell-list check were not run on it.
