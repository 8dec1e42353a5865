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

Three things were run in this work:

- the base, rebuilt from the frozen sources at ``HEAD`` into an empty build
  folder with ``make gds`` and compared with r20's checksums (section 2);
- seven trials of the ECO stage on r20's final database, each run by hand
  step by step in a folder of its own, while the stage was written
  (section 3);
- run d21, ``make signoff`` at commit COMMIT_D21 on the rebuilt base's
  build folder, which built the change, its views and own checks, and ran
  both configurations side by side (section 4).

Run d21 is a development run: its base was not built in the same run from
an empty folder, and it wrote no record. The release run of release 1.4,
one ``make signoff --record`` from a fresh clone into an empty build folder
and then ``signoff run --release`` on both configurations, has not been
made.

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
     - as the stage stands
     - 0 violations; mask report passes (mcon to met3 changed, every other
       layer equal); with the stage's own extraction, setup +0.312 ns at
       ss and hold +0.054 ns at ff, no slew, capacitance or fanout
       violation
     - none
