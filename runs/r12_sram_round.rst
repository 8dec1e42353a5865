.. ============================================================================
.. r12_sram_round.rst    The ECO's SRAM output round on r11's routed database
.. ============================================================================

=========================================================
r12: the SRAM output round on r11's routed database
=========================================================

1. What was run
===============

Run r11 ended with one electrical miss in sign-off: ``dout0[13]`` of the
second stage's first pulse table drove 79.5 fF at ss against the SRAM
view's own limit of 27.56 fF. Global route had sent its net 357 um along
met3 round the SRAM's north edge, and detailed route had followed the
guide (``r11_signed.rst``, section 4).

The net's stored guides showed the cause. The pin lies on met4 at the
SRAM's north edge, in a global-routing cell of 6.9 um that two other SRAM
data pins share, and global route read the met4 edge out of that cell as
full. The routed layout had five free met4 tracks in that column between
the neighbouring pins' wires, and the output buffer stood 25 um straight
above the pin.

First, on a copy of r11's final database, the net's wiring was removed, its
guides replaced by one column of met4 cells from the pin to the buffer's
row and the lower layers over the buffer's cell, and the net alone routed
in detail (8 threads, 12 minutes, most of it pin access). It routed
straight up met4, with 0 DRC violations.

That step is now the ECO stage's last round (specification section 11.4,
commit ``8d7ab77``). The ECO stage at that commit was then run on r11's
routed database (``6_4_route``, unchanged) with 8 threads. It ran outside
``make``, because the flow at the next commit also changed the clock tree
stage, which would have rebuilt from the tree. A first attempt under
``make`` stopped with STA-0341 (incomplete command at end of file), since
the stage reads its script line by line as it runs and the script file was
edited, in a comment, while it ran; the second attempt ran on the unchanged
file.

2. Result
=========

.. code-block:: text

   eco before electrical violators 0, and 1 on SRAM pins
   eco antenna: 1 nets changed and routed again
   eco antenna drc 0
   eco: 1 SRAM output pins over their capacitance limit
   eco: u_cfr2/u_pulse_a/u_ram/net41671 from u_cfr2/u_pulse_a/u_ram/u_ram/dout0[13] guided up its column of global-routing cells and routed again
   eco sram drc 0
   eco sram antennas 0
   eco sram setup ss  wns 0.450 tns 0.000
   eco sram hold  ff  wns 0.073 tns 0.000
   eco sram electrical violators 0, and 0 on SRAM pins
   eco: SRAM output round kept, 0 SRAM output pins still over their limit
   eco drc 0 after 2 rounds
   eco antennas 0

The antenna round repeated r11's exactly, including the DRT-1231 retry at
the same flip-flop. The stage took 56 minutes, of which the SRAM output
round took 13 (detailed route 10.5, extraction 2.5).

The sign-off command's electrical check alone (``--only electrical``, so
the verdict is PARTIAL) then passed on this database: 19 of 19 items, with
the worst SRAM output at 12.73 fF at ss (``dout1[28]`` of the first stage's
first pulse table) against 27.56 fF.

3. Not run
==========

r12 was not taken to GDS, views or a full sign-off: the release run r13,
built from a clean checkout with this ECO and the clock tree stage's
gated-branch balance, replaces it.
