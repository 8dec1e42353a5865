.. ============================================================================
.. r11_views.rst    Hand-off views of run r11 and their check
.. ============================================================================

==========================================
r11: hand-off views and their check
==========================================

1. Cause
========

Run r11 is the routed layout on the frozen outline of 2,874.08 um by
1,447.04 um, and the integration notes still gave the figures of r09's
views, whose die was larger. The views were built on r11's final database
and GDS with ``make views`` (4 threads, with the sign-off command running on
the same machine), and checked with ``make check-views`` (2 threads). The pin
table of the integration notes was written again from the same database and
abstract.

2. Result
=========

``make views`` wrote every view of the integration notes in 16 minutes. The
check passed at every corner, and ``make check-views`` took 6 minutes.

.. code-block:: text

   check_views ss: 1552 port slacks compared, worst difference -0.008 ns at {scan_in[3]} clk max fall, tolerance 0.010 ns
   check_views tt: 1552 port slacks compared, worst difference +0.006 ns at {scan_in[3]} clk min fall, tolerance 0.010 ns
   check_views ff: 1552 port slacks compared, worst difference +0.004 ns at {scan_in[3]} clk min fall, tolerance 0.010 ns
   check_views ss: func SDC alone, worst setup +0.450 ns, worst hold +0.424 ns
   check_views ff: func SDC alone, worst setup +3.577 ns, worst hold +0.073 ns
   check_views ss: shift SDC alone, worst setup +4.215 ns, worst hold +0.424 ns
   check_views ff: shift SDC alone, worst setup +9.385 ns, worst hold +0.073 ns

The table below sets the largest difference between model and netlist
against the figures of r09. The tolerance is 10 ps at every corner.

.. list-table:: Model against netlist, worst difference (ns)
   :header-rows: 1

   * - Corner
     - r09
     - r11
   * - ss
     - -0.004 (``scan_in[0]``)
     - -0.008 (``scan_in[3]``)
   * - tt
     - -0.003 (``scan_in[0]``)
     - +0.006 (``scan_in[3]``)
   * - ff
     - +0.002 (``scan_in[0]``)
     - +0.004 (``scan_in[3]``)

The worst difference stays on the falling edge of a scan input against
``clk``, and at ss it is 2 ps inside the tolerance. Each SDC view read alone
gives the worst slacks of the sign-off timing within 1 ps, which the table
below compares. These slacks include SRAM paths, so they are estimates.

.. list-table:: SDC views alone against sign-off, run r11 (ns)
   :header-rows: 1

   * - Mode and corner
     - Check, setup
     - Sign-off, setup
     - Check, hold
     - Sign-off, hold
   * - ``func`` ss
     - +0.450
     - +0.4502
     - +0.424
     - +0.4240
   * - ``func`` ff
     - +3.577
     - +3.5776
     - +0.073
     - +0.0732
   * - ``shift`` ss
     - +4.215
     - +4.2149
     - +0.424
     - +0.4240
   * - ``shift`` ff
     - +9.385
     - +9.3855
     - +0.073
     - +0.0732

3. What failed or was not run
=============================

- The tests on bad inputs (an edited arc, a missing model, values that are
  not numbers, missing netlist figures) were run on r09's views only and
  were not repeated on r11.
- The first run of the own checks after the views stopped at the scan shift
  simulation, because r11 took over r10's placed database and its reports
  folder held no chain report. With r10's report copied in, the second run
  passed on all nine chains (7 of 759, 1 of 758 and 1 of 191 flip-flops).
  The same lengths were traced through r11's netlist view for the
  integration notes.
- As on r09, the views were read by no other tool than OpenROAD, the GDS was
  not checked against the abstract, and the abstract gives no metal area of
  the wiring behind the pins.
