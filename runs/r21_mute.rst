.. ============================================================================
.. r21_mute.rst    Release 1.4, transmit mute in metal alone
.. ============================================================================

==============================================
r21: release 1.4, transmit mute in metal alone
==============================================

1. What was run
===============

Release 1.4 adds ``MUTE`` (``CONTROL[6]``) to release 1.3's layout from its
spare islands, in metal alone (specification section 13). Release 1.3's
sources and flow stay as they are. The change is a gate list that the ECO
stage maps onto the base's final database, with the RTL, model and
testbench changes as patches applied to a copy, and the sign-off
configuration ``percale_cfr_mute``.

The following was run in this work:

- the base, rebuilt from the frozen sources at ``HEAD`` into an empty build
  folder with ``make gds`` and compared with r20's checksums (run b14,
  section 2);
- eleven trials of the ECO stage on r20's final database, e1 to e7 run by
  hand step by step while the stage was written, e8 to e11 by the stage
  itself (section 3);
- development runs d21, d22 and d23 of the change on b14's build folder
  (section 4);
- a review of the patched testbench with hand mutants, the testbench's
  second form, and run d24 of its checks on d23's layout (section 6);
- the release run r21, one ``make signoff SIGNOFF_FLAGS=--record`` from a
  fresh clone into an empty build folder, and ``signoff run --release`` on
  both configurations (section 7).

2. The base rebuilt
===================

``make gds`` in a fresh clone of ``bf8eae4`` (release 1.3's commit) with an
empty build folder and the Makefile's thread counts ran from 09:13 to
11:30, while the ECO trials shared the machine. ``scripts/stage_md5.sh``
set every result against r20's (run record r18, section 7):

.. list-table:: The rebuilt base against r20
   :header-rows: 1

   * - Result
     - MD5 of the rebuild
     - Against r20
   * - ``1_2_yosys.v`` to ``6_final.odb`` (12 results)
     - the sums of run record r18, section 7
     - the same, byte for byte
   * - ``6_final.gds``
     - ``ac50c962ec4eeeca9cfc28404e63edc7``
     - the same layout (``strmcmp``); the stream's dates differ

The change was therefore built on a base equal to release 1.3's masks.

3. Trials of the ECO stage
==========================

Each trial ran the edit, the routing session and the merge on r20's final
database. The table below gives what each found and what followed.

.. list-table:: Trials
   :header-rows: 1

   * - Trial
     - Patch and method
     - Result
     - Fix that followed
   * - e1
     - 32 output enable pins moved to one spare ``buf_4``; nets that only
       lose pins trimmed
     - equivalence passes on the edited netlist (51 s); routing stopped at
       its 30-minute limit with 63 violations, 29 of them shorts of
       net38007's trimmed wiring with the new net
     - the trim kept a branch that ended at a junction of three segments
   * - e2
     - the enable pins split over two spare buffers, since one ``buf_4``
       gave 0.60 ns of transition at ss (finding E9)
     - 43 violations after 8 iterations, 18 of them shorts with net38007
       at enable pins
     - the trim read the pin via's layers in the wrong order (mcon first)
       and so kept the met1 over lost pins; nets without held layers
       routed in full
   * - e3
     - as e2, with those fixes
     - 8 violations after 20 iterations, 3 of them shorts with net38007 at
       enable pin ``u_dac/_112_``
     - net38007 passes through two of its enable pins, so no trim can
       clear them (finding E6): the strobe mux ahead of ``place38008``
       instead, with eight loads moved off net38007
   * - e4
     - the strobe mux, and a trim that stops where wiring would stay over a
       lost pin
     - 3 violations after 20 iterations: a held tie net beside the spare
       flop's D pin, and a held net beside the reset net ``net34177``
     - tie nets of used islands routed again; reset from ``net34160``
   * - e5
     - as e4, with those fixes
     - 0 violations; the mask report fails on li1 (0.020 um2 in 5
       places): new pin vias reached out of their pins, and one removed
       one had (finding E7)
     - pin vias inside their pins; old pin vias that reach out kept
   * - e6
     - tie nets trimmed where possible, pin vias inside their pins
     - 1 violation left: a held tie net beside the spare flop's D pin
       (finding E8)
     - tie nets of used islands routed again
   * - e7
     - li1 patches of old pin vias kept whole as vias
     - 0 violations; mask report passes (mcon to met3 changed, every other
       layer equal); setup +0.312 ns at ss and hold +0.054 ns at ff on the
       stage's extraction, whose violation count was blind (finding E10)
     - run d21 built this form
   * - e8
     - after d21: buffers on weak and distant new loads, ``is_control``
       inverted beside its driver from ``_1176_``
     - 2 spacing violations beside ``_1702_``, between ``_1176_`` routed
       again and a held neighbour with met4
     - ``is_control`` from its buffered copy net30665
   * - e9
     - as e8, with net30665 and an inverter at island 109
     - 0 violations; 15 transition misses on the stage's extraction, up to
       0.509 ns on net38008 and 0.503 ns on net30665
     - a buffer for net38008's moved loads; run d22 built this form
   * - e10
     - net30665 taken by a mux A0 input with S tied, the hold as
       ``control[0]`` is built
     - 0 violations; 0.53 ns on the mux's output across 150 um
     - the NAND beside the mux
   * - e11
     - the gate list as it stands (twelve spares)
     - equivalence passes; 0 violations; mask report passes; setup
       +0.312 ns at ss, hold +0.054 ns at ff and no slew, capacitance or
       fanout violation on the stage's extraction
     - none

4. Development runs d21 to d23
=============================

Run d21 was ``make -j 3 signoff`` at commit ``f80d342`` in a fresh clone
whose build folder was the rebuilt base's (section 2). It built the base's
views and own checks and the change's stage, views and own checks, and ran
both configurations side by side (12:00 to 12:55, 7 cores each). Run d22
built the change again at commit ``1a29455`` after the fixes of findings
E10 and E11 (``make eco-own-checks eco-check-views``, then the change's
sign-off on 13 cores). Its stage stopped on its own extracted check, which
found net30665 at 0.503 ns; the merge was run again by hand and the run went
on, so that the rest of the form could be signed off. Run d23 built the
twelve-spare form of trial e11 at commit ``22a470d`` in the same way
(``make -j 2 eco-own-checks eco-check-views`` from 14:59 to 15:28, then the
change's sign-off on 6 cores from 15:29 to 16:17), beside the release run.

.. list-table:: Sign-off of the development runs
   :header-rows: 1

   * - Configuration
     - d21
     - d22
     - d23
   * - ``percale_cfr`` (the base)
     - **SIGNOFF PASS**, 29 checks, record 19 of 19 within 2% of r20's
       figures; lock not applicable in that clone
     - not run again
     - not run again
   * - ``percale_cfr_mute`` (the change)
     - SIGNOFF FAIL: electrical (4 nets, 0.64 to 0.89 ns), routing (kept
       vias: min area, cut spacing, spacing, one short), DRC (the same
       places), LVS (the same short), record (no row yet)
     - SIGNOFF FAIL: electrical (net30665 at 0.505 ns against 0.5 ns at
       ss, both modes) and record (no row); 28 checks passed, DRC, LVS,
       routing, antenna, frozen, equiv, rtl, gatesim, timing, power and
       IR among them
     - SIGNOFF FAIL on record alone (no row); 29 checks passed,
       electrical (19 of 19) and DRC among them

The change's own checks passed on all three runs: the scan shift simulation on
all nine chains, with chain 5 at 760 flip-flops and a shift latency of 760
cycles; the floorplan and scan check, which counts the used spare
flip-flop as a register (174 spare flip-flops, 1 in use); the spare check
in its after-change mode; the four-state reset simulation; the cell list
and the clock figures. ``make eco-check-views`` passed on d22 and d23: the
abstract equals release 1.3's, and the timing models agree with the
netlist and parasitics within 5 ps at tt and 3 ps at ff.

The ``[frozen]`` check passed on all three with no cell added, removed,
resized or moved, and no change on via3, met4, via4 or met5. The clock
tree's one change is the MUTE flip-flop, listed under ``except``. d21
routed 25 nets again and d22 32: its 29 nets to route, two trimmed, and
one routed again to make room. d23 routed 33, with the twelfth spare's
nets. On d22 and d23, setup is +0.312 ns at ss and hold +0.024 ns at ff in
the functional mode (+4.068 and +0.024 ns in shift), the block power
102.01 mW with 11.35 mW in the clock group and the static drop 0.27%, and
DRC and the router's checker found no violation.

5. Mask report
==============

``make eco-masks`` compares the change's GDS with the base's by layer
(``scripts/mask_diff.py``), and ``runs/reports/r21_mask_diff.txt`` is the
report of release run r21. Only the layers in the following table differ.
Every layer below mcon, li1 included, and via3, met4, via4 and met5 are
equal, and the report passes.

.. list-table:: Layers that differ, run r21
   :header-rows: 1

   * - Layer
     - XOR area (um2)
     - XOR polygons
   * - mcon
     - 2.474
     - 88
   * - met1
     - 300.344
     - 297
   * - via
     - 9.000
     - 400
   * - met2
     - 213.616
     - 231
   * - via2
     - 1.680
     - 42
   * - met3
     - 162.326
     - 20

``make eco-mask-faults`` moves one cell in a copy of the base's GDS, and
the report then failed on 18 held layers, as it should. Trial e5 showed the
report failing on li1 (0.020 um2 in 5 places) before the pin vias were held
inside their pins.

6. Review of the patched testbench
==================================

The patched testbench was read against the interface specification
(sections 1, 3.1 and 3.3) and the mute test's list in specification
section 13.2, and hand mutants of the patched RTL were run through the
sign-off command's design and bench checks. The first form of the mute
test caught 12 of 14. Findings E12 to E16 of the design review give what
it missed, and the second form of the test (commit ``227d099``) mends
them. The mutants, with the verdict that each must get, are in
``eco/mute/mutants``; ``make eco-mutants`` runs them, and
``make eco-mutant-faults`` expects ``delay_16`` to be caught, which must
make the script fail.

.. list-table:: Hand mutants against the two forms of the mute test
   :header-rows: 1
   :widths: 34 22 22 22

   * - Mutant
     - First form
     - Second form
     - Expected
   * - ``ring_reset_clears``, ``ring_reset_unmutes_output``,
       ``write_response_bit6``, ``bank_write_loads_mute``,
       ``mute_not_reset``, ``output_gated_between_strobes``,
       ``hold_last_word``, ``valid_dropped``, ``stage1_off_while_muted``,
       ``pulses_freeze_while_muted``, ``delay_32``, ``delay_48``,
       ``delay_24``
     - caught
     - caught
     - caught
   * - ``table_read_bit6``
     - passes
     - caught
     - caught
   * - ``delay_20`` (late on 4 of 25 writes)
     - passes
     - caught
     - caught
   * - ``reset_loads_ones``
     - passes
     - caught
     - caught
   * - ``peak_reads_held_while_muted``
     - caught
     - caught
     - caught
   * - ``delay_16`` (within the bound)
     - passes
     - passes
     - passes
   * - ``bench_one_ring_phase`` (a fault of the bench)
     - not applicable
     - fails
     - fails

Lines from the second form's runs::

    table read while muted: read 214 = 080b7ffe, expected 080b7fbe
    output sample 361 (composite 93): dac_data fb10fa2b after the response to MUTE set, expected 00000000
    dac_valid 0 and dac_data ffffffff during rst_n
    MUTE cleared arrived only at strobe phases 1100

On the patched RTL, the second form prints::

    mute: long episode counted stage 1 2 peaks and 0 drops, stage 2 1 and 0
    mute: 25 of 25 writes changed the output, 2 to 3 strobes after arrival
    mute: first change at least 4 strobes ahead of the first strobe after the response
    mute: set at strobe phases 1111 and in frame cycles 11111111, cleared at 1111 and in 11111111

Run d24 ran the change's design, bench, coverage, gatesim and mutant
checks with the second form on d23's layout (commit ``227d099``, 16:11 to
16:17; lock not applicable in that clone). All passed, with the bench's 12
runs in 4.9 s of simulation, line and branch coverage of 99.8% and 99.5%,
and sign-off's mutants at 100% and 100%. ``make eco-mutants`` at commit
``7a3b0ea`` gave each of the 19 mutants its expected verdict (16:27 to
16:40), and ``make eco-mutant-faults`` at ``cfcd77e`` saw the script fail
when ``delay_16`` is expected to be caught, as it must. Not covered by the
test, and open in the design review: a ``MUTE`` write in flight across a
reset, a table swap or busy spare table during a mute, and a refused
``CONTROL`` write.

7. Release run r21
==================

Run r21 was one ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of
commit ``22a470d`` with an empty build folder and the locked limits and
testbench beside it, started at 14:58 and not touched until it ended at
18:40. It built release 1.3's layout from the frozen sources (GDS at
17:14), the base's views and own checks, the patched sources and their
synthesis, the change's stage (edit at 17:37, GDS at 17:44), views and own
checks, and then signed off both configurations side by side on 7 cores
each from 17:58.

The base's results equal r20's byte for byte from synthesis to the clock
tree (``6_1_cts.odb``) and from detailed routing on (``6_4_route.odb``,
``6_final.odb`` and the DEF). The global-route and antenna databases
differ from r20's in one internal list of 175 entries against 176 (8
bytes). Their instances, nets, routing guides and dont_touch marks were
compared and are the same, and the next stage's result equals r20's. The
cause was not found. The GDS is the same layout as r20's (``strmcmp``), and
the change's final database and DEF equal d23's byte for byte.

``signoff run --release`` then ran on r21's layout in the same clone,
brought to commit ``59ad2fc``, which holds r21's figures in
``runs/signoff.csv`` and the mute test's second form (section 6), with the
patched sources applied again by ``make eco-sources``. The change's
netlist, layout and views are not touched by that, since only the
testbench patch differs. Both ran side by side on 6 cores each, from 18:40
to 19:20. Release 1.4 is commit ``1aab52e``, which records these runs and
differs from ``59ad2fc`` in records and documents only. The following
table gives the verdicts.

.. list-table:: Sign-off of release 1.4
   :header-rows: 1

   * - Configuration
     - r21, ``make signoff --record`` at ``22a470d``
     - ``--release`` at ``59ad2fc``
   * - ``percale_cfr`` (the base)
     - **SIGNOFF PASS**, 29 checks; frozen, rebuilt, levels, faults and
       record had nothing to judge, as the run wrote the record
     - **SIGNOFF PASS**, 30 checks, record 19 of 19
   * - ``percale_cfr_mute`` (the change)
     - **SIGNOFF PASS**, 30 checks; rebuilt, levels, faults and record had
       nothing to judge
     - **SIGNOFF PASS**, 31 checks, record 19 of 19

``make check-views`` and ``make eco-check-views`` passed on r21's views
at the same commit. The timing models agree with the netlist and
parasitics within 5 ps over 1,552 port slacks at each corner, against a
tolerance of 10 ps, and the change's abstract equals the base's.

The figures of the change against release 1.3's and against its targets
are given in the following table (run r21).

.. list-table:: The change against release 1.3
   :header-rows: 1

   * - Figure
     - Target
     - Release 1.3 (r20)
     - Release 1.4 (r21)
   * - Cells added, removed, resized, moved
     - 0
     - not applicable
     - 0, 0, 0, 0
   * - Nets routed again
     - the patch's nets
     - not applicable
     - 33: 22 of the change routed and 2 trimmed, 8 tie nets of its
       islands, 1 routed again to make room
   * - Setup at ss / hold at ff, func
     - >= 0
     - +0.312 / +0.024 ns
     - +0.312 / +0.024 ns
   * - Setup at ss / hold at ff, shift
     - >= 0
     - +4.068 / +0.024 ns
     - +4.068 / +0.024 ns
   * - Block power / clock group at tt, workload
     - at most 103.0 / 12.0 mW
     - 102.01 / 11.35 mW
     - 102.01 / 11.35 mW
   * - Static IR drop
     - within 3%
     - 0.27%
     - 0.27%
   * - DRC, router, antenna, electrical
     - clean
     - clean
     - clean
   * - Skew of ``clk`` at ss / ff, registers
     - 0.50 / 0.25 ns
     - 0.570 (missed) / 0.213 ns
     - 0.570 (missed) / 0.213 ns, 6,072 registers
   * - Line and branch coverage, RTL
     - 90%
     - 99.8% / 99.5%
     - 99.8% / 99.5%
   * - Mutants, sign-off's draw
     - 26 of 30, 14 of 20
     - 100%, 100%
     - 100%, 100%

The stage mapped the gate list onto the spares that the specification's
patch table (section 13.3) plans, at the distances that it gives. The
distance is Manhattan, from the spare's centre to the centre of the
instances that the gate list names for the gate.

.. list-table:: Patch of run r21
   :header-rows: 1

   * - Gate
     - Function
     - Spare
     - Island
     - Distance, plan
     - Distance, r21
   * - ``mute_register``
     - flop
     - ``spare_109_flop``
     - 109
     - 37 um
     - 37.0 um
   * - ``mute_hold_keep``
     - nor2
     - ``spare_109_nor2``
     - 109
     - 53 um
     - 52.9 um
   * - ``mute_hold``
     - aoi21
     - ``spare_109_aoi21``
     - 109
     - 58 um
     - 58.4 um
   * - ``write_data_driver``
     - inv
     - ``spare_118_inv``
     - 118
     - 93 um
     - 92.6 um
   * - ``mute_driver``
     - buf
     - ``spare_109_buf``
     - 109
     - 37 um
     - 37.4 um
   * - ``mute_control_select``
     - mux2
     - ``spare_109_mux2``
     - 109
     - 56 um
     - 56.0 um
   * - ``mute_read_term``
     - nand2
     - ``spare_109_nand2``
     - 109
     - 61 um
     - 61.0 um
   * - ``mute_read_select``
     - nor2
     - ``spare_118_nor2``
     - 118
     - 85 um
     - 85.3 um
   * - ``mute_read_data``
     - mux2
     - ``spare_118_mux2``
     - 118
     - 88 um
     - 88.0 um
   * - ``mute_repeater``
     - buf
     - ``spare_123_buf``
     - 123
     - 73 um
     - 72.8 um
   * - ``mute_strobe_gate``
     - mux2
     - ``spare_144_mux2``
     - 144
     - 105 um
     - 104.8 um
   * - ``strobe_driver``
     - buf
     - ``spare_144_buf``
     - 144
     - 27 um
     - 26.9 um

Lines of the change's stage in r21::

    eco timing (eco_edit, estimated wiring): setup ss 0.338 ns, hold ff 0.101 ns, 0 slew, capacitance or fanout violations
    eco timing (6_final, extracted wiring): setup ss 0.312 ns, hold ff 0.054 ns, 0 slew, capacitance or fanout violations
    PASS  no held layer changed
    scan_shift (6_final): chain 5 on clk       760 flops, latency  760 cycles: PASS
    SPARES use: PASS 12 spares in use (nand2 1, nor2 2, aoi21 1, mux2 3, buf 3, flop 1, inv 1), 1554 free

The worst path through each gate of the change is in
``runs/reports/r21_change_paths.txt``; the least setup slack through a new
gate is +4.52 ns and the least hold slack +0.31 ns. The change's spares
and nets are marked in ``runs/reports/r21_change.png``.

8. Open
=======

- The skew of ``clk`` at ss is 0.570 ns against the specification's
  0.50 ns, and the RC correlation misses its bar, as in release 1.3. Both
  stay on the pending list.
- The mute test does not cover a ``MUTE`` write in flight across
  ``ring_rst_n`` or ``rst_n``, a table swap or busy spare table during a
  mute, or a refused ``CONTROL`` write (design review, section 4).
- The cause of the 8-byte difference in r21's global-route and antenna
  databases (section 7) was not found; the databases after them equal
  r20's.
