.. ============================================================================
.. r14_release.rst    Release run r14 of the reusable flow
.. ============================================================================

===============================================
r14: release 1.1, the flow split from the block
===============================================

1. What was run
===============

Release 1.1 moves every value of this block out of the reusable part of the
flow (the Makefile, ``.ci/run``, ``flow/platform``, ``flow/scripts`` and
``scripts``) into the block's own files: ``design.json``, the new design
configuration ``flow/design.tcl``, ``flow/config.mk``, ``flow/floorplan.tcl``
(moved from ``flow/scripts``), the SDCs and ``tests/``. The flow datasheet,
sections 5 and 6, lists them. RTL, constraints, floorplan and every setting
kept their values, so the layout must not move.

Run r14 is the release run. A fresh clone of commit ``d44b179`` was made,
with an empty build folder and the locked limits beside it, and
``make signoff`` was started once in it and not touched until it ended.
It ran with the Makefile's thread counts: 4 for every stage, 8 for detailed
route and ECO, 8 jobs for the sign-off command. Other jobs shared the
machine. The run started at 07:20 and ended at 10:15 (2 h 55 min), with
exit status 0.

For the comparison, release 1.0 was built again from its commit
``16e5da6`` in a fresh clone with ``make gds`` (1 h 36 min, exit status 0). That build is
called the v1.0 rebuild below.

2. Stage databases against v1.0
===============================

``scripts/stage_md5.sh`` gives the MD5 of each stage result of two build
folders. The table below sets r14 against the v1.0 rebuild, and r13 (the
release run of 1.0) beside them.

.. list-table:: MD5 of each stage result, r14, the v1.0 rebuild and r13
   :header-rows: 1

   * - Result
     - r14 (``d44b179``)
     - v1.0 rebuild
     - r13
     - r14 against v1.0
   * - ``1_2_yosys.v``
     - ``9925db511a720ed64e8065777f356f97``
     - ``9925db511a720ed64e8065777f356f97``
     - ``9925db511a720ed64e8065777f356f97``
     - same
   * - ``2_floorplan.odb``
     - ``2c3bed5bbf4d1a3694d86a1d7b67cdf1``
     - ``2c3bed5bbf4d1a3694d86a1d7b67cdf1``
     - ``2c3bed5bbf4d1a3694d86a1d7b67cdf1``
     - same
   * - ``3_scan.odb``
     - ``43e71ca9d4ae0a7495a427c25b6cf05d``
     - ``43e71ca9d4ae0a7495a427c25b6cf05d``
     - ``43e71ca9d4ae0a7495a427c25b6cf05d``
     - same
   * - ``4_pdn.odb``
     - ``0be367d50983398b08ce7cb45304f52c``
     - ``0be367d50983398b08ce7cb45304f52c``
     - ``0be367d50983398b08ce7cb45304f52c``
     - same
   * - ``5_1_global_place.odb``
     - ``5400693ea69477dec725f07f220e0901``
     - ``5400693ea69477dec725f07f220e0901``
     - ``5400693ea69477dec725f07f220e0901``
     - same
   * - ``5_place.odb``
     - ``443818bca89e4c84a42347eb91ca4410``
     - ``443818bca89e4c84a42347eb91ca4410``
     - ``443818bca89e4c84a42347eb91ca4410``
     - same
   * - ``5_2_macro_buffers.odb``
     - ``5baac63d0990507959c457f73fa4ac41``
     - ``5baac63d0990507959c457f73fa4ac41``
     - ``5baac63d0990507959c457f73fa4ac41``
     - same
   * - ``6_1_cts.odb``
     - ``b4516c59ca1b28d055b8066c8f76024d``
     - ``b4516c59ca1b28d055b8066c8f76024d``
     - ``b4516c59ca1b28d055b8066c8f76024d``
     - same
   * - ``6_2_grt.odb``
     - ``ad9c4045aed5013f044b9d8c1dff53b7``
     - ``ca768dba29c10c186c39141af16f9ed8``
     - ``ad9c4045aed5013f044b9d8c1dff53b7``
     - differs (section 2)
   * - ``6_3_antenna.odb``
     - ``0de9a7a0d462de0f9bacfdccfb9e28bb``
     - ``0de9a7a0d462de0f9bacfdccfb9e28bb``
     - ``094ab81c86ecdf20143c308dee91f330``
     - same
   * - ``6_4_route.odb``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - same
   * - ``6_final.odb``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - ``b43eb65de0f9843d0b9e02b9fcfda1a2``
     - same
   * - ``6_final.gds``
     - ``6fbfba41ddc49d901dd200c4d1533c91``
     - ``fa643cab2fcef75aa18c29cf0ad80719``
     - ``f608799df48becf65ef131214db34159``
     - same layout, dates differ

Synthesis, floorplan, scan insertion, power grid, placement, SRAM pin
buffers and clock tree are identical, byte for byte, in all three builds.
So are the antenna, detailed route and final databases of r14 and the
v1.0 rebuild. Two results differ in their bytes:

- The global-route database is not reproduced byte for byte by the same
  flow on the same input. r14's equals r13's, and the v1.0 rebuild's
  differs from both, although all three were built from the same clock-tree
  database with the same global-route settings, and r13 and the v1.0
  rebuild even with the same script. The v1.0 rebuild's file is
  8 bytes shorter, and the first differing bytes hold a count of 1,676
  against 1,677 in one of the database's internal tables. What the three
  databases hold is the same: ``scripts/stage_content.tcl`` writes each
  database's DEF (cells, placement, nets) and every global-route guide of
  every net, and both files are identical for the three builds. The
  preferred access point of every pin, the capacity and usage of every
  global-routing cell on every layer, the stage's slack (+0.443 ns at ss,
  hold +0.102 ns at ff) and its overflow (none, 24.69% of the resources
  used) are the same as well. The next stage carries nothing of the
  difference: r14's antenna database equals the v1.0 rebuild's byte for
  byte. Which table holds the extra entry was
  not found.
- The antenna database shows the same effect between r13 and the v1.0
  rebuild (DEF and guides identical, slack +0.443 ns and hold +0.100 ns at
  both, 514 nets before repair and 5 after), and the detailed route
  database of r13 equals the v1.0 rebuild's byte for byte.
- The GDS stream carries the date on which it was written, so its bytes
  differ in every build. KLayout's ``strmcmp`` finds the layouts of r14,
  r13 and the v1.0 rebuild identical.

The v1.0 rebuild also shows that commit ``16e5da6`` builds release 1.0: its final
database equals r13's byte for byte.

3. Sign-off
===========

The make ran the project's own checks on the final layout and then the
sign-off command (8 jobs, 58 minutes, DRC the longest), which compared the
run with r13's record:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 461 s
   PASS  slack        45 of 45 items passed, 466 s
   PASS  lvs          11 of 11 items passed, 2011 s
   PASS  drc          3 of 3 items passed, 3457 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS percale_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

The figures of r14 are r13's to the last digit, so the record was not
written again. The table below gives the main ones.

.. list-table:: Sign-off figures, r13 against r14
   :header-rows: 1

   * - Figure
     - r13
     - r14
   * - Setup slack, ss, ``func`` (TNS 0)
     - +0.435912 ns
     - +0.435912 ns
   * - Hold slack, ff
     - +0.075254 ns
     - +0.075254 ns
   * - Setup slack, ss, ``shift``
     - +4.097 ns
     - +4.097 ns
   * - Power on the workload at tt (estimate, SRAMs typical only)
     - 108.36 mW
     - 108.36 mW
   * - Cell area, wire length
     - 655,325 um2, 2.859 m
     - 655,325 um2, 2.859 m
   * - IR drop, static
     - 0.28% (4.99 mV)
     - 0.28% (4.99 mV)
   * - Excepted endpoints, timed endpoints
     - 12,464, 37,677
     - 12,464, 37,677
   * - DRC, LVS, antennas, router violations
     - clean, clean, 0, 0
     - clean, clean, 0, 0
   * - clk skew, extracted, ss and ff (own check)
     - 0.551 and 0.221 ns
     - 0.551 and 0.221 ns

The own checks passed: scan shift through all nine chains (6,262
flip-flops, 367 s), the production cell list (379 cell types), the
four-state reset simulation of the signed netlist, the floorplan check
(46.00% at the floorplan, 52.29% placed, every line as on r13), the feed
points against the sign-off configuration, the clock figures and the bench
at 3 and 4 generators.

4. The release bars
===================

``signoff run --release`` ran on r14's layout in the same checkout, with
its own output folder, 6 jobs, while the make's own sign-off ran beside it
(09:03 to 10:02). The release bars allow no open item, and every check
passed, the record included:

.. code-block:: text

   PASS  lvs          11 of 11 items passed, 1958 s
   PASS  drc          3 of 3 items passed, 3514 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS percale_cfr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Its figures equal r13's record to the last digit (setup +0.43591 ns,
hold +0.075254 ns, 108.36 mW, 12,464 excepted endpoints, 655,325 um2 of
cells), so the record was not written again.

5. Reuse check
==============

``make ci`` starts with ``scripts/check_reuse.py``. It reads the block's
names from the block's own files and fails where a reusable file names one
of them, in code or comment. On the release commit it reads 77 names and
passes:

.. code-block:: text

   check_reuse: PASS, 77 names checked in 40 reusable files

The names are the design name, 23 modules, 29 instances and 21 top-level
ports of the RTL, the two clocks of the SDCs, the two SRAM masters, the
two supply nets and the four scan ports. A copy of the release commit with
the supply name written into the power grid script, once in a command and
once in a comment that also names an SRAM instance, fails:

.. code-block:: text

   flow/scripts/pdn.tcl:31: vccd1 (supply)  set_voltage_domain -name CORE -power vccd1 -ground $ground_net
   flow/scripts/pdn.tcl:81: u_sincos (instance)  # straps on vccd1 beside u_sincos
   flow/scripts/pdn.tcl:81: vccd1 (supply)  # straps on vccd1 beside u_sincos
   check_reuse: FAIL, 2 names of the block in 1 reusable files

It also fails on a top module that its RTL does not hold, on a missing RTL
file, SDC or design.json, on a design configuration without a supply name,
and where tclsh cannot run. Midway through the split it found 33 names of
the block in 15 reusable files, which the commits of this release removed.

Every own check that was changed gave r13's figures unchanged on r13's
databases before it was committed: the floorplan check (every line the
same on the placed and the final database), the feed points (the same
TOML), the cell count (the same counts and verdict, with the units now in
the netlist's order), the scan shift (the same nine chains), the view check
and its bad inputs, the four-state reset simulation and the bench at other
generator counts. ``make ci`` passed on the release commit's tree.

6. Excepted endpoints, r11 against r13
======================================

The record of r11 held 12,458 endpoints under the constraints' exceptions
and r13 holds 12,464. The difference comes from antenna diodes alone. A
diode's input pin has no fanout, so the timer counts it as an endpoint,
and the two reset exceptions of each mode (``set_max_delay`` and
``set_false_path -hold`` from ``rst_n`` and ``ring_rst_n``, with no
``-to``) end a path at every diode in the reset inputs' fanout. The
endpoints were listed per exception on both layouts with a copy of the
sign-off command's own exception script that prints each pin.

.. list-table:: Endpoints under the reset exceptions, r11 against r13
   :header-rows: 1

   * - Mode
     - Endpoints that are no diode
     - Diodes, r11
     - Diodes, r13
     - Count, r11 to r13
   * - ``func``
     - 6, the same pins
     - 2 (``ANTENNA_2415``, ``ANTENNA_2424``)
     - 1 (``ANTENNA_2453``)
     - 8 to 7 for each exception
   * - ``shift``
     - 5,719, the same pins
     - 340 (320 on ``rst_n``, 20 on ``ring_rst_n``)
     - 344 (324 and 20)
     - 6,059 to 6,063 for each exception

In ``func`` the diodes sit on the net from the ring reset's input buffer to
the ``ring_clk`` reset synchronizer. r13's one diode stands exactly where
r11's first stood. In ``shift`` the diode count changed on 41 nets of the
reset tree, by -11 to +10 each, +4 in all. Both exceptions of each mode
count each diode, so the total moved by 2 x (-1 + 4) = +6. r13 changed the
clock tree, so global route, antenna repair and detailed route ran on
another tree and put their diodes on other nets (2,379 and 46 diodes on
r11, 2,418 and 35 on r13).

This is no fault of the design or the constraints. Every register and gate
pin under every exception is the same on both layouts, no exception matches
anything new, and a diode pin has no timing check. The figure follows the
layout, so it moves whenever routing moves a diode on a reset net, and the
record then has to be written again from the signed layout. A ``-to`` list
on the reset exceptions would keep the diodes out of the count, but it
would change what the exceptions bound, so it was not made. r14's layout
is r13's, and its count is 12,464, as on r13.

7. Not run and open
===================

- The two targets on the pending list stay as release 1.0 left them, with
  no new attempt: the requirement 4 capacitance figure (72.8% as whole
  nets against 90%) and the clock skew of ``clk`` at ss (0.551 ns against
  0.50 ns). The layout is r13's, so both figures are r13's. The RC figures
  (``make rc-figures``) were not run again on r14.
- The global-route database is not reproduced byte for byte by the same
  flow (section 2). Which internal table differs was not found.
- The count of excepted endpoints follows the antenna diodes on the reset
  nets (section 6), so any change of routing can move it and the record
  must then be written again.
- The sign-off command does not search the shift mode for crossings, as on
  release 1.0.
- The hand-off views of r14 equal r13's byte for byte (LEF, Liberty at ss,
  tt and ff, both netlists, both SDCs, pin table). The SPEF files differ only
  in their date line. ``make check-views`` was not run again on r14.
