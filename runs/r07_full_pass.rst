.. ============================================================================
.. r07_full_pass.rst    First full pass to GDS and sign-off
.. ============================================================================

=========================================
r07: first full pass to GDS and sign-off
=========================================

The flow of commit ``2953d01`` was run from an empty build folder by
``make grt`` (synthesis to global route, 4 and 8 threads), then the route and
finish stages of the same commit in a trial folder (detailed route at 6
threads, beside other runs) and the views at each corner. The whole sign-off
command then ran on that layout in both modes and at all three corners. This
is the layout on which every class of miss was measured. The RTL of this run
is the frozen RTL.

Run times, from the stage logs:

.. list-table:: Run time by stage
   :header-rows: 1

   * - Stage
     - Minutes
   * - synthesis
     - 2.4
   * - floorplan, scan replacement, power grid
     - 2
   * - placement with scan stitching
     - 12
   * - clock tree and repair
     - 2
   * - global route and repair
     - 44
   * - detailed route, 3 antenna rounds, fill (6 threads)
     - 96
   * - GDS stream
     - 4
   * - sign-off command, all checks (6 jobs)
     - 58, of which DRC 55

Sign-off verdict: FAIL, with 27 checks passing and three failing. The
sign-off log excerpt is in ``runs/reports/r07_signoff.txt``.

.. list-table:: Failing checks
   :header-rows: 1

   * - Check
     - Figure
     - Cause
   * - electrical
     - 1,644 pins over 0.5 ns slew at ss, 3 at tt; 8 SRAM outputs over
       27.56 fF (worst 108 fF)
     - diodes on long nets, and SRAM port-0 pins wired from the street
   * - antenna
     - 1 net (SRAM din0 on met4, ratio 8,210.5 for 8,190.1)
     - SRAM input gate of 0.06 um2 at the end of a 450 um wire
   * - record
     - no row in ``runs/signoff.csv``
     - first full run

Timing was met in both modes at every corner. TNS is zero everywhere. The
worst path of each group is listed in ``runs/reports/r07_worst_paths.txt``.

.. list-table:: Worst slack (ns)
   :header-rows: 1

   * - Mode
     - Corner
     - Setup
     - Hold
   * - func
     - ss_100C_1v60
     - +0.440
     - +0.394
   * - func
     - tt_025C_1v80
     - +2.467
     - +0.165
   * - func
     - ff_n40C_1v95
     - +3.327
     - +0.072
   * - shift
     - ss_100C_1v60
     - +5.024
     - +0.394
   * - shift
     - tt_025C_1v80
     - +8.273
     - +0.165
   * - shift
     - ff_n40C_1v95
     - +9.656
     - +0.072

Other figures of the run: 0 router markers, KLayout DRC 0 (density not
checked by the command), LVS clean with the SRAMs as black boxes, static IR
drop 0.27% on vccd1 and on vssd1 (4.84 mV) with both ends of all 53 met5
straps of each rail fed, total power 104.4 mW (SRAMs 65.9 mW, clock
13.5 mW), clock skew 0.60 ns and insertion 3.45 ns on ``clk`` at ss, port
skew 0.30 ns, clock slew 104 ps, utilization 51.9%, 91,982 placed cells,
3.05 m of signal wire. Gate simulation passed from random and all-ones
starts on both netlists (24 of 24), and equivalence with synthesis and with
the RTL passed. The scan shift simulation passed on all nine chains of the
placed and clock-tree databases of this build.

The global route of this run left 878 antenna nets before repair and took
4,900 diodes, 44 of them on a single SRAM input. The fix is in the flow that
follows this run: a buffer at every SRAM signal pin (807 pins, the farthest
32 um away after legalization) and a separate antenna stage that repairs
slew and timing again with the diodes in place. That flow has run through
the antenna stage's diode insertion (591 nets before repair, 1 after), and
its routed layout has not been signed off.

The RC scripts ran on this layout (``make rc-figures``). The per-layer fit
to OpenRCX with the max rules raises met1 and met2 resistance by 1.87 times
and met3 and met4 by 1.47 times, and changes capacitance little. Requirement
4 is not met: 37.9% of nets over 50 um are within 10% of extracted
capacitance, and 6 of the 500 worst endpoints are within 0.6 ns of their
sign-off slack. The global-route estimate is about 1 ns pessimistic, mostly
on short nets (median +109%), which a layer table cannot correct. The slack
drift gives proposed guard bands of 0.55 ns at placement, 0.5 ns after the
clock tree and 0.10 ns at global route. The fitted table and the guard bands
are not in the flow yet.

The project's own checks ran on this layout's final netlist and passed:
the scan shift simulation of all nine chains (6,724 flip-flops, 310 s), the
four-state reset simulation, the production cell-list check and the
floorplan check (utilization 51.94% without fillers). On extracted
parasitics ``clk`` has 0.635 ns of register skew at ss and the SRAM clock
pins arrive 0.131 ns after the mean of the registers (0.064 ns at ff);
``ring_clk`` has 0.071 ns of skew. Their
output is in ``runs/reports/r07_own_checks.txt``. The hand-off views were
written at ss, tt and ff, each in its own session; they are not compared
with any committed copy.
