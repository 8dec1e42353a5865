.. ============================================================================
.. r13_views.rst    Hand-off views of run r13 and their check
.. ============================================================================

==========================================
r13: hand-off views and their check
==========================================

1. Cause
========

Run r13 is the release run. It was built with ``make signoff
SIGNOFF_FLAGS=--record`` from a clean checkout of commit ``f792882`` into an
empty build folder, and the integration notes still gave the figures of
r11's views. Its flow differs from r11's in two ways. The clock tree stage
balances the gated branches (specification section 11.3), and the ECO stage
ends with the SRAM output round (section 11.4). On r13 no SRAM output pin
was over its limit after extraction, so that round did not run, and neither
did any other ECO round.

``make views`` ran inside the build, with 4 threads while other jobs shared
the machine. ``make check-views-faults``, which runs ``make check-views``
first, was then run on the same views with 4 threads. The pin table of the
integration notes is a copy of the one that the views target wrote.

2. Result
=========

``make views`` wrote every view of the integration notes in 12 minutes, and
the sizes are those of r11 to within 1%. The check passed at every corner,
and every bad-input case ended as expected. ``make check-views-faults``
exited with status 0 after about 6 minutes.

.. code-block:: text

   check_views ss: 1552 port slacks compared, worst difference +0.008 ns at {scan_in[3]} clk min fall, tolerance 0.010 ns
   check_views tt: 1552 port slacks compared, worst difference -0.006 ns at {scan_in[3]} clk max fall, tolerance 0.010 ns
   check_views ff: 1552 port slacks compared, worst difference +0.004 ns at {scan_in[3]} clk min fall, tolerance 0.010 ns
   check_views ss: func SDC alone, worst setup +0.436 ns, worst hold +0.431 ns
   check_views ff: func SDC alone, worst setup +3.523 ns, worst hold +0.075 ns
   check_views ss: shift SDC alone, worst setup +4.097 ns, worst hold +0.431 ns
   check_views ff: shift SDC alone, worst setup +9.354 ns, worst hold +0.075 ns
   car_valid setup rise at ss raised from -2.34920 to -2.24920
   case arc: status 1 as expected: check_views ss: 1552 port slacks compared, worst difference -0.100 ns at car_valid ring_clk max rise, tolerance 0.010 ns
   check_views_faults: all 6 cases ended as expected

The bad-input cases had been run by hand on r09's views only. They are now
the target ``make check-views-faults``, which runs the model side at ss on
copies of the abstract, the ss model and the netlist figures. Beside the
edited arc above, the check stopped with status 1 on a missing ss model, on
the table value ``2.x43930``, on the netlist figure ``3.6x`` and on missing
netlist figures, and the unchanged copy passed.

The table below sets r13's figures against r11's. The tolerance of the
model check is 10 ps at every corner, and the slacks include SRAM paths, so
they are estimates.

.. list-table:: Views and their check, r11 and r13
   :header-rows: 1

   * - Figure
     - r11
     - r13
   * - model against netlist, worst difference at ss (ns)
     - -0.008 (``scan_in[3]``)
     - +0.008 (``scan_in[3]``)
   * - same at tt (ns)
     - +0.006 (``scan_in[3]``)
     - -0.006 (``scan_in[3]``)
   * - same at ff (ns)
     - +0.004 (``scan_in[3]``)
     - +0.004 (``scan_in[3]``)
   * - ``func`` SDC alone, setup at ss and ff (ns)
     - +0.450, +3.577
     - +0.436, +3.523
   * - ``func`` SDC alone, hold at ss and ff (ns)
     - +0.424, +0.073
     - +0.431, +0.075
   * - ``shift`` SDC alone, setup at ss and ff (ns)
     - +4.215, +9.385
     - +4.097, +9.354
   * - ``clk`` insertion spread of the ss model (ns)
     - 0.703
     - 0.531
   * - ``clk`` register skew, extracted, ss and ff (ns)
     - 0.727, 0.301
     - 0.551, 0.221
   * - SRAM clock pins after the registers, ss and ff (ns)
     - 0.105, 0.052
     - 0.090, 0.047
   * - ``car_*`` pins with a diode
     - 5
     - 7
   * - bad-input cases
     - not run (r09 only)
     - 6 of 6 as expected
   * - ``make views``, ``make check-views`` (min)
     - 16, 6
     - 12, about 6 with the bad-input cases

The clock figures moved with the gated-branch balance. r11's record placed
the remaining spread between the gated trees, whose sinks arrived early,
and the latest leaves of the free tree. On r13 the earliest register clock
pin at ss arrives at 3.388 ns against 3.195 ns on r11, while the latest
stays near 3.94 ns (3.939 against 3.922). The worst setup path of ``func``
at ss is the same path of the second stage's excess unit as on r11, 14 ps
worse.

Each SDC view read alone gives the worst slacks of the sign-off within 2 ps,
which the table below compares.

.. list-table:: SDC views alone against sign-off, run r13 (ns)
   :header-rows: 1

   * - Mode and corner
     - Check, setup
     - Sign-off, setup
     - Check, hold
     - Sign-off, hold
   * - ``func`` ss
     - +0.436
     - +0.4359
     - +0.431
     - +0.4306
   * - ``func`` ff
     - +3.523
     - +3.5234
     - +0.075
     - +0.0753
   * - ``shift`` ss
     - +4.097
     - +4.0975
     - +0.431
     - +0.4306
   * - ``shift`` ff
     - +9.354
     - +9.3548
     - +0.075
     - +0.0753

The sign-off of r13 passed (29 checks passed), and so did the own checks.
The scan shift simulation on the final database passed on all nine chains
(7 of 759, 1 of 758 and 1 of 191 flip-flops).

3. What failed or was not run
=============================

- The generated pin table names no run, because the views target sets none,
  so its header reads "the final layout". The integration notes name r13
  where they include it.
- The chain lengths were not traced through the netlist view as on r11. They
  come from the scan shift simulation on the final database and agree with
  the placement stage's chain report.
- The bad-input cases cover the model side at ss only.
- The refit of the wire model and the RC correlation on r13 ended with
  status 1, because global-route capacitance lies within 10% of extracted on
  72.8% of the nets over 50 um against the specification's 90%. This miss
  stands in the pending list. The fitted layer values lie within 1.2% of the
  table, which stands, and the 500 worst setup endpoints at global route are
  all within 5% of the period of their sign-off slack.
- The register skew of ``clk`` at ss, 0.551 ns extracted, still misses the
  specification's 0.50 ns and stands in the pending list. At ff 0.221 ns
  meets 0.25 ns.
- As on r11, the views were read by no other tool than OpenROAD, the GDS was
  not checked against the abstract, and the abstract gives no metal area of
  the wiring behind the pins.
