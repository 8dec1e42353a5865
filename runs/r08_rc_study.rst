.. ============================================================================
.. r08_rc_study.rst    RC correlation and stage drift on r08's layout
.. ============================================================================

================================================
r08 RC study: why global route misses extraction
================================================

1. What ran
===========

The RC scripts (``scripts/rc_fit.tcl``, ``rc_correlation.tcl`` and
``stage_drift.tcl``) ran on the databases of run r08, with the routed
database before the ECO stage (``6_4_route``) standing for the final one.
Its extraction equals that of the sign-off command on every net. No stage
of the flow was run again: each configuration below re-estimates r08's own
databases in a session of its own. A whole set of figures takes about
7 minutes from an empty folder (extraction 2.8 minutes, a global-route
session 1 minute, a Steiner session 0.6 minutes).

2. Script faults
================

Two faults of the scripts were found and fixed, each shown on a bad input
before and after.

- Nets were paired by name only. The antenna stage changes the pins of 7% of
  the nets over 50 um after the global route stage. On r08 the old script
  stopped on 180 nets that did not exist at global route; on an input
  without those it averaged in 720 changed nets (99 of them at a median of
  +236%) without a word. Nets are now paired by their pin lists, the other
  groups are counted apart, and the figure fails if fewer than 90% of the
  nets compare.
- The extraction session read the RC table under study, and
  ``set_layer_rc`` writes its values into the database's cut resistances.
  With the fitted table, R moved by a median +2.2% on all 87,771 nets. The
  extraction now sets the kit's nominal cut values, as the sign-off command
  does, and equals its R and C on every net.

The comparison now takes the antenna stage's global route (``6_3_antenna``),
which the detailed router follows; ``GLOBAL_STAGE`` selects another.

3. Cause
========

``estimate_parasitics -global_routing`` joins every pin to the centre of
its 6.9 um gcell with a straight met1 wire and adds it to the net. On r08
that is 3.6 um a pin. The global-route trunks themselves are close to the
route: 2.6% short on nets over 50 um, 1.2% long on shorter nets, and within
7% on each layer, so the layer assignment and adjustments stand.

The following table gives the estimate's length against the route, on the
nets whose pins are the same at both stages.

.. list-table:: Global-route length against routed length, r08
   :header-rows: 1

   * - Nets
     - Over 50 um
     - 50 um or less
   * - nets, pins
     - 12,848, 72,627
     - 74,057, 195,106
   * - trunks against routed
     - -2.6%
     - +1.2%
   * - pin wires, per pin
     - 3.67 um, 99.9% met1
     - 3.54 um, 99.4% met1
   * - median capacitance error, with pin wires
     - +13.1%
     - +107.5%
   * - median capacitance error, trunks only
     - -3.0%
     - -0.6%

The short nets carry the slack error. With extracted values put in for the
nets of 50 um or less alone, the 500 worst endpoints at global route come
within 0.10 ns of sign-off on average (500 of 500 within 0.6 ns), against
1.14 ns with the estimate as it is; the clock nets change nothing.

The error is a length per pin, which no per-layer factor removes. Even on
the routed lengths themselves a per-layer table puts 75.9% of the nets over
50 um within 10% of extracted capacitance (78.7% when fitted to that count,
87.7% with pin capacitance added); the rest is coupling to neighbours.
Requirement 4's capacitance figure of 90% is therefore out of reach of a
per-layer model on this layout.

4. Figures by configuration
===========================

The following table gives both figures of requirement 4 for each change,
measured on r08 (sign-off WNS +0.597 ns).

.. list-table:: RC correlation on r08
   :header-rows: 1

   * - Configuration
     - Capacitance within 10% (90% required)
     - Endpoints within 0.6 ns (of 500)
     - Mean sign-off minus estimate (ns)
   * - kit table, global route stage
     - 35.3%
     - 8
     - +1.183
   * - kit table, antenna stage
     - 38.4%
     - 7
     - +1.144
   * - fitted table, antenna stage
     - 47.7%
     - 25
     - +0.945
   * - fitted table, Steiner estimate, antenna stage
     - 57.6%
     - 500
     - +0.017 (worst -0.320)
   * - fitted table, Steiner estimate, global route stage
     - 58.0%
     - 500
     - +0.025 (worst -0.384)

The fitted table (OpenRCX, max rules, 12,848 nets over 50 um) raises met1
and met2 resistance to 1.671e-3 kohm/um (1.87 times the kit's) and met3 and
met4 to 2.31e-4 (1.47 times); capacitance becomes 1.811e-4, 1.640e-4,
2.128e-4 and 1.978e-4 pF/um on met1 to met4, within 1% of r07's fit.

5. Guard bands
==============

With the fitted table and the Steiner estimate after global route, the
95th percentile of the slack lost from each stage to sign-off, on the 500
endpoints worst at sign-off, gives these bands (to the nearest 0.05 ns).

.. list-table:: Stage guard bands from r08's drift
   :header-rows: 1

   * - Stage
     - Drift, p95 (worst)
     - Band
     - Flow today
     - r08 WNS at the stage
   * - placement
     - 0.689 (0.975)
     - 0.70
     - no setup repair
     - +0.045
   * - clock tree
     - 0.341 (0.579)
     - 0.35
     - 0.30
     - +0.193
   * - global route and antenna stage
     - 0.252 (0.384)
     - 0.25
     - 0.15
     - +0.816

With today's global-route estimate the drift from global route is -0.80 ns
on average: the estimate holds about 1 ns of pessimism that no setting
controls, and the antenna stage's repair works on misses that extraction
does not show.

6. What follows
===============

The next full run takes the fitted table into ``flow/platform/layer_rc.tcl``,
the Steiner estimate into the global route and antenna stages, a setup
repair at placement, and the three bands; its own drift then sets the bands
again. Not yet shown: whether placement repair reaches 0.70 ns and at what
area; the Steiner estimate's error on a more congested layout (it ignores
detours, and its worst endpoint here is an SRAM read path 0.38 ns
optimistic); hold, the ff corner and the shift mode, which were not
studied. The capacitance figure of requirement 4 stays a miss.
