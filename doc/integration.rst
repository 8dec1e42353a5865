.. ============================================================================
.. integration.rst    PERCALE-CFR integration notes
.. ============================================================================

=============================
PERCALE-CFR integration notes
=============================

1. Design
=========

PERCALE-CFR (``percale_cfr``) is the four-carrier digital up-converter with
two crest factor reduction stages of the base-station transmit ASIC. It is
one flat hard block on sky130_fd_sc_hd with seven sky130 SRAM macros, clocked
by ``clk`` (83.33 MHz, 12.0 ns) and by the register ring clock ``ring_clk``
(25 MHz, 40 ns), which is asynchronous to ``clk``. Carrier samples enter on
the west edge, the composite leaves on the east edge toward the DAC
interface, the register ring stands on the north edge, and clock, reset and
test ports stand on the south edge. The function and the ports are given in
the specification (PERCALE-CFR specification) and the interface document
(PERCALE-CFR interface).

The figures in these notes were measured on the final layout of run r13,
the release run, whose die is the frozen outline of 2,874.08 um by
1,447.04 um. Run r13 was built by ``make signoff`` from a clean checkout into
an empty build folder, and its sign-off and own checks passed. ``make views``
writes the views that the figures come from, and ``make check-views`` checks
them (section 12).

Release 1.2 (run r17) rebuilt the ``clk`` tree for power and kept the
outline, the pins, the grid and the constraints. Its views were written by
the same ``make views`` and pass ``make check-views`` at ss, tt and ff. On
r17 the register clock pins of ``clk`` arrive at 3.372 ns on average at ss
and 1.266 ns at ff, with a skew of 0.545 ns and 0.201 ns, the SRAM clock
pins 0.020 ns earlier (ss) and 0.004 ns later (ff) than the registers on
average, and the ``ring_clk`` registers at 1.088 ns (ss) and 0.422 ns (ff),
with a skew of 0.078 ns and 0.038 ns (``scripts/clock_figures.tcl`` on the
SPEF views). Its block power on the workload at tt is 102.07 mW. The
other figures of these notes, the insertion-delay table of section 5 and
the power table included, are r13's and were not measured again on r17.

Release 1.3 (run r20) adds the spare islands of section 13 and keeps the
outline, the pins, the grid, the constraints and the clock tree's form.
Its views were written by the same ``make views`` and pass ``make
check-views`` at ss, tt and ff, with differences of at most 4, 5 and 3 ps
over 1,552 port figures a corner. On r20 the register
clock pins of ``clk`` arrive at 3.372 ns on average at ss and 1.266 ns at
ff, with a skew of 0.570 ns and 0.213 ns, the SRAM clock pins 0.002 ns
earlier (ss) and 0.011 ns later (ff) than the registers on average, and the
``ring_clk`` registers at 1.086 ns (ss) and 0.421 ns (ff), with a skew of
0.078 ns and 0.038 ns. Its block power on the workload at tt is
102.01 mW, and the static drop 0.27% on vccd1 and 0.26% on vssd1.

2. Views
========

``make views`` writes the hand-off views from the final database into the
``views`` folder of the results. The table below lists them, with their
size on run r13.

.. list-table:: Hand-off views
   :header-rows: 1

   * - File
     - Content
     - Size (r13)
   * - ``percale_cfr.gds``
     - full layout, with the cell and SRAM layouts of the PDK merged in
     - 131 MB
   * - ``percale_cfr.lef``
     - abstract (section 9), with antenna areas on every pin
     - 51 kB
   * - ``percale_cfr_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - timing model at each corner (section 2.1)
     - 160 kB each
   * - ``percale_cfr.v``
     - gate netlist without supply pins, for timing and simulation
     - 18 MB
   * - ``percale_cfr_pwr.v``
     - gate netlist with ``vccd1`` and ``vssd1`` on every cell and SRAM, for
       LVS and power-aware simulation
     - 25 MB
   * - ``percale_cfr_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - OpenRCX parasitics with the maximum, nominal and minimum rules
     - 84 to 86 MB each
   * - ``percale_cfr_func.sdc``, ``percale_cfr_shift.sdc``
     - constraints of each mode, standing alone (section 2.2)
     - 87 kB each
   * - ``percale_cfr_pins.inc``
     - pin tables of section 3, written by ``scripts/pin_table.tcl``
     - 17 kB

The GDS is the finish stage's stream. It copies the layouts of the standard
cells and of both SRAM masters from the PDK into the file, so the file
carries the whole block and references no outside cell. Both netlists leave
out the filler cells, which hold no devices. The taps and antenna diodes
stay in.

2.1 Timing model
----------------

Each Liberty view is written by ``write_timing_model`` in an OpenROAD
session that loads its own corner only. A session with several corners
would give the fast model the slow clock-to-output and so hide hold misses at
the chip level. The model is made on the final database with that corner's
SPEF and with these conditions:

- The functional constraints, with ``scan_en`` and ``test_mode`` left free as
  the flow times the block. The model therefore holds the arcs of the scan
  ports and the worse of both modes on every other port.
- No driving cell. Each input has the transition that the specification's
  driver (``sky130_fd_sc_hd__buf_2``) gives at that pin on this layout,
  measured in the session before, so that the chip's own driver is not
  counted twice.
- No output load. Each output arc is a table over the load, to which the
  chip adds its own.
- No derate, no uncertainty and no exception. The chip applies its own OCV
  and uncertainty. The bound of 12.0 ns on the reset ports, which ignores
  clock latency, cannot be carried by an arc that counts from the clock pin,
  so the reset ports get plain setup and hold arcs (section 7).

Every input has setup and hold arcs against ``clk``, ``ring_clk`` or both,
and every output a clock-to-output table. Each clock pin carries the
minimum and maximum insertion delay of its tree (section 5).

2.2 Constraints
---------------

The project's constraints find the mean clock arrival at the port registers
through a helper of the sign-off command. The SDC views are written by
``write_sdc`` after the mode's constraints are read with the clock trees
built and all three corners loaded with their parasitics, so they hold
plain SDC commands only and stand alone. The port budgets count from a
reference pin inside the block, a register clock pin whose arrival stands
for the mean at the port registers. Read on the netlist view with the SPEF
of run r13, the SDC views give the sign-off figures to within 2 ps, as the
table below shows. These slacks include SRAM paths, so they are estimates
(section 11).

.. list-table:: SDC views on the netlist, run r13, estimates (ns)
   :header-rows: 1

   * - Mode
     - Setup at ss
     - Setup at ff
     - Hold at ss
     - Hold at ff
   * - ``func``
     - +0.436
     - +3.523
     - +0.431
     - +0.075
   * - ``shift``
     - +4.097
     - +9.354
     - +0.431
     - +0.075

3. Pins
=======

The pin table is generated from the final database and the abstract by
``scripts/pin_table.tcl``, and the copy below is run r13's. The west and east
pins are on met3 and the north and south pins on met2. Each interface stands
as one group on its edge, which the floorplan places by query (the carrier
input centred on the street at the west edge, the composite output at the
east edge, the ring above the ring interface at the east end of the north
edge, ``clk`` at the centre of the south edge). Within a group the pin
placer orders the bits for wire length, so the chip must connect them by
name and position, never by bus order.

.. include:: integration_pins.inc

4. Power
========

The block has one supply pair, ``vccd1`` and ``vssd1``, with met1 rails,
met4 straps from north to south and met5 straps from west to east over the
whole block, the SRAMs included. The met5 straps are the supply pins of the
abstract and run the full width of the die, 3.2 um wide at a pitch of
27.2 um for each net (52 of each on r13). The chip's met5 straps join them
at the west and east edges at the same positions. The chip must not draw
other met5 over the block.

The static IR figure feeds each rail from ideal sources at both ends of
every met5 strap, half a strap width inside the die edge, as listed in the
sign-off configuration's feed points. ``make power-sources`` writes them from
the power grid and fails when they differ from the committed list. On r13
it wrote 104 points on each net, two for each of the 52 straps, and they
matched the list. The analysis assumes 6 mW for each SRAM.

The specification gives the block 3% of the supply for its static drop on
each rail, measured from those strap ends. Drops add across levels, so the
chip's own drop to the strap ends comes on top of the block's and must be
held within the chip's share. The sign-off of run r13 measured the figures
below.

.. list-table:: Power and IR drop, run r13
   :header-rows: 1

   * - Figure
     - Value
   * - power, with 6 mW for each SRAM on top of its Liberty power
       (estimate)
     - 108.4 mW
   * - static drop on ``vccd1``
     - 0.28%, 4.99 mV (estimate)
   * - static drop on ``vssd1``
     - 0.27%, 4.81 mV (estimate)
   * - block limit on each rail
     - 3%

5. Clocks
=========

``clk`` enters at the centre of the south edge and ``ring_clk`` on the north
edge. Each drives a clock buffer beside its pin and then its own tree, and
the 14 SRAM clock pins hang on the leaf nets of the ``clk`` tree. The timing
models carry the insertion delay of each tree on its clock pin, and the table
below gives the values of run r13 (rising edge, without derate).

.. list-table:: Insertion delay, run r13 (ns)
   :header-rows: 1

   * - Clock
     - Corner
     - Minimum
     - Maximum
     - Spread
   * - ``clk``
     - ss
     - 3.166
     - 3.697
     - 0.531
   * - ``clk``
     - tt
     - 1.780
     - 2.097
     - 0.317
   * - ``clk``
     - ff
     - 1.181
     - 1.400
     - 0.219
   * - ``ring_clk``
     - ss
     - 1.054
     - 1.132
     - 0.078
   * - ``ring_clk``
     - tt
     - 0.597
     - 0.648
     - 0.051
   * - ``ring_clk``
     - ff
     - 0.405
     - 0.443
     - 0.038

With the 5% derate of the constraints and the extracted parasitics of each
corner, the register clock pins of ``clk`` arrive at 3.604 ns on average at
ss and 1.351 ns at ff, with a skew of 0.551 ns and 0.221 ns. The
``ring_clk`` registers arrive at 1.216 ns (ss) and 0.473 ns (ff), with a skew
of 0.082 ns and 0.040 ns. The SRAM clock pins arrive 0.090 ns (ss) and
0.047 ns (ff) later than the registers on average, and these two figures are
estimates (section 11). The own checks of run r13 measured these figures
with the SPEF views at ss and ff.

On r13 the tree is the one that the clock tree stage built, because no later
stage edits it. The ECO stage found nothing to repair, so none of its rounds
ran and the routed wiring stands as detailed route left it. The clock tree
stage moved 72 clock sinks from upper levels of the tree to leaf nets and
copied the driver of two overloaded tree nets. It then balanced the gated
branches (specification section 11.3). On the stage's own estimate at ss,
the registers behind the clock gate of the first stage's second pulse
generator and behind the register bank's gate arrived 0.270 ns and 0.404 ns
before the free tree. Three clock buffers behind those two gates brought
them to 0.083 ns and 0.018 ns before it.

6. Port budgets
===============

Every port is registered at the block boundary. The budgets below are the
delays outside the block, counted from the mean clock arrival at the port
registers, with a ``buf_2`` driver and a 20 fF load on every port. The
minimum input and output delay is 0 ns on every port in both modes.

.. list-table:: Port budgets (maximum delay outside the block, ns)
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - ``func``
     - ``shift``
   * - ``car_valid``, ``car_index[1:0]``, ``car_data[31:0]`` (in)
     - west
     - ``clk``
     - 5.4
     - 5.4
   * - ``dac_valid``, ``dac_data[31:0]`` (out)
     - east
     - ``clk``
     - 6.0
     - 6.0
   * - ``ring_in_*`` (in)
     - north
     - ``ring_clk``
     - 16.0
     - 16.0
   * - ``ring_out_*`` (out)
     - north
     - ``ring_clk``
     - 16.0
     - 16.0
   * - ``scan_in[7:0]`` (in), ``scan_out[7:0]`` (out)
     - south
     - ``clk``
     - 4.8
     - 16.0
   * - ``scan_in[8]`` (in), ``scan_out[8]`` (out)
     - south
     - ``ring_clk``
     - 16.0
     - 16.0

``clk`` is 12.0 ns in ``func`` and 40.0 ns in ``shift``, and ``ring_clk``
is 40.0 ns in both. Setup uncertainty is 0.36 ns and hold uncertainty
0.05 ns. The scan ports have 40% of their chain clock's period.
``scan_en`` and ``test_mode`` are held at 0 in ``func`` and at 1 in
``shift``, and they have no budget. The chip must hold them at those values
in its own analysis too, because the timing models keep their arcs from the
free analysis (``scan_en`` needs 17.0 ns of setup against ``clk`` at ss on
r13).
The timing models give the internal side of every other budget at each
corner.

7. Resets
=========

``rst_n`` resets the ``clk`` domain and ``ring_rst_n`` the ``ring_clk``
domain. Both are active low, are asserted asynchronously and are released
through a two-stage synchronizer in their own domain, so the chip needs no
timing relation between a reset and a clock. Each reset must be held for
the minimum length below, which lets the other domain's synchronizers see
it. The constraints bound every path from a reset port to 12.0 ns, without
clock latency and without a hold check.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum asserted length
   * - ``rst_n``
     - 16 ``clk`` cycles (192 ns)
   * - ``ring_rst_n``
     - 4 ``ring_clk`` periods (160 ns)

``ring_rst_n`` is the ring's common reset and must be asserted for the ring
master and every block on the ring together. In ``shift`` mode
``test_mode`` passes each raw reset straight to its registers. The reset
arcs of the timing models are plain setup and hold arcs against each clock
(section 2.1). They are meant for a chip that times its reset release, and a
chip that treats the resets as asynchronous can leave them out.

8. Scan and test
================

Every flip-flop is a scan flip-flop, and every clock gate is open while
``scan_en`` is 1. Each clock domain has its own chains, so no chain changes
clock. The chains are stitched by placement, so their lengths follow the
layout. The table below gives them for run r13, as the scan shift simulation
of the own checks found them on the final database, and they agree with the
chain report of the placement stage.

.. list-table:: Scan chains, run r13
   :header-rows: 1

   * - Chain
     - Clock
     - Ports
     - Flip-flops
   * - 0 to 6
     - ``clk``
     - ``scan_in[0]`` to ``scan_in[6]``, ``scan_out[0]`` to ``scan_out[6]``
     - 759 each
   * - 7
     - ``clk``
     - ``scan_in[7]``, ``scan_out[7]``
     - 758
   * - 8
     - ``ring_clk``
     - ``scan_in[8]``, ``scan_out[8]``
     - 191

Shift runs at 25 MHz on both clocks with ``scan_en`` and ``test_mode`` at 1.
Each ``scan_out`` is driven by a buffer of its own beside the pin. The
chain order is written by the flow to ``scan_chains.txt`` in the reports
folder. On r13 the scan shift simulation passed on all nine chains, each
with a shift latency equal to its length.

9. Keep-outs and routing layers
===============================

The abstract obstructs li1 and met1 to met5 over the whole outline, apart
from the pin shapes. Signals of the block use met1 to met4 everywhere, and
met5 carries the grid and its straps, so the chip must not route over the
block on any layer. The die edge of the block is its outline. The core
stands 10.12 um inside the west and east edges and 10.88 um inside the south
and north edges, so the block needs no halo of the chip's own, but the chip
must leave room to reach every pin on its layer from outside the edge.

10. Antennas at the ports
=========================

The abstract gives each input pin the gate area that its net reaches inside
the block (``ANTENNAGATEAREA``), and each pin with a driver or diode the
diffusion area on its net (``ANTENNADIFFAREA``). The values per pin are in
the pin table (section 3), and the table below sums them up for run r13.

.. list-table:: Antenna areas at the ports, run r13 (um2)
   :header-rows: 1

   * - Ports
     - Gate area
     - Diffusion area
   * - ``car_*``
     - 0.126 to 0.213
     - 0.435 on 7 pins with a diode, else 0
   * - ``ring_in_*``
     - 0.126
     - 0
   * - ``clk``, ``ring_clk``
     - 0.852
     - 0
   * - ``rst_n``, ``test_mode``
     - 0.495
     - 0
   * - ``ring_rst_n``
     - 0.213
     - 0
   * - ``scan_en``
     - 0.495
     - 0
   * - ``scan_in[8:0]``
     - 0.126 to 0.495
     - 0
   * - ``dac_*``, ``ring_out_*``
     - 0
     - 0.891, and 1.337 on ``dac_data[19]``
   * - ``scan_out[8:0]``
     - 0
     - 0.383

The block's own wiring from each pin to its gates passes the antenna check
of the block (0 nets on r13). The abstract gives no metal area of that
wiring, so the chip's antenna check counts its own wire against the gate
area alone.

11. Estimates
=============

The SRAM Liberty views of the PDK are typical only (tt, 1.8 V, 25 C). The
flow uses them at every corner, and the constraints derate them by 10%.
Every figure that rests on them is an estimate. These are the internal
slack figures of the block (SRAM read and write paths, among them the worst
setup path of ``func`` at ff, which starts at the sine table), the SRAM
clock-pin offsets of section 5, and the power and the IR drop of section 4,
which assume 6 mW for each SRAM. On r13 the worst setup path of ``func`` at
ss runs between registers of the second stage's excess unit and touches no
SRAM. No arc of the timing models passes through an SRAM, because every port
is registered at the boundary. The models therefore carry no SRAM delay, and
their clock-tree arcs include the SRAM pin loads only.

12. View check
==============

``make check-views`` runs ``scripts/check_views.tcl`` at each corner in two
fresh sessions. The first times the netlist view with its SPEF. The second
reads the abstract and the Liberty view as a macro in a wrapper with the
same ports. Both use the same conditions: the specification's driver on
every input and its load on every output, both clocks propagated, and no
uncertainty, derate or exception. For each clock, each port gets zero port
delay, and the worst setup and hold slack at the port is taken for each
edge. The two sides must agree within 10 ps on every figure, and a port that
one side times and the other does not fails the check. The check also reads
each mode's SDC view alone on the netlist at ss and ff. A missing view, a
table value that is not a number, or an unparsed line of the netlist
figures stops the check with a non-zero exit.

On run r13 the check passed at every corner. It compared 1,552 figures at
each corner, and the largest difference was 8 ps at ss, 6 ps at tt and 4 ps
at ff, each on the falling edge of ``scan_in[3]`` against ``clk``. Each SDC
view read alone gave the figures of section 2.2.

The check was first seen to fail on bad inputs by hand, on the views of run
r09. Those tests are now the target ``make check-views-faults``
(``scripts/check_views_faults.sh``), which runs ``make check-views`` first
and then the model side at ss on copies of the abstract, the ss model and
the netlist figures. The unchanged copy must pass, and each bad copy must
stop the check with status 1 for the expected cause. On r13 all six cases
ended as expected and the target exited with status 0. With the rising
setup constraint of ``car_valid`` in the ss model raised by 0.1 ns (from
-2.349 ns to -2.249 ns), the check reported a difference of 0.100 ns on the
rising edge of ``car_valid`` and exited with status 1. It also stopped with
status 1 on a views folder without the ss model, on a model with the table
value ``2.x43930``, on a netlist figure ``3.6x``, and when the netlist
figures were missing.

13. Spare cells
===============

The block carries 174 islands of spare cells for a metal-only change
(specification section 11.5). Every island holds one cell of each function
below, named ``spare_NNN_FUNCTION`` with the island number ``NNN`` (001 to
174, west to east, then south to north), and two tie cells,
``spare_NNN_tie1`` and ``spare_NNN_tie2``, whose LO outputs drive the tie
nets ``spare_NNN_lo1`` and ``spare_NNN_lo2``. Every spare input is tied low
on one of them, and every spare output is left open.

.. list-table:: Cells of an island
   :header-rows: 1

   * - Name
     - Cell
     - Inputs tied low
   * - ``spare_NNN_inv``
     - ``sky130_fd_sc_hd__inv_2``
     - A
   * - ``spare_NNN_nand2``
     - ``sky130_fd_sc_hd__nand2_2``
     - A, B
   * - ``spare_NNN_nor2``
     - ``sky130_fd_sc_hd__nor2_2``
     - A, B
   * - ``spare_NNN_aoi21``
     - ``sky130_fd_sc_hd__a21oi_2``
     - A1, A2, B1
   * - ``spare_NNN_oai21``
     - ``sky130_fd_sc_hd__o21ai_2``
     - A1, A2, B1
   * - ``spare_NNN_xor2``
     - ``sky130_fd_sc_hd__xor2_2``
     - A, B
   * - ``spare_NNN_mux2``
     - ``sky130_fd_sc_hd__mux2_2``
     - A0, A1, S
   * - ``spare_NNN_buf``
     - ``sky130_fd_sc_hd__buf_4``
     - A
   * - ``spare_NNN_flop``
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - CLK, D, SCD, SCE, RESET_B

The combinational spares, the tie cells and the tie nets are dont_touch in
the final database. The spare flip-flop is not, and is held in reset with
its clock tied low, so it is on no clock tree and no scan chain and its
output stays at 0. The spares switch never, and sign-off's power and
timing count only their leakage and their tied pins. A change uses a
spare by taking its input pins off the tie net and wiring them, and its
output, on met1 to met4. A flip-flop used by a change needs its clock from
a leaf net of the ``clk`` tree near it, its reset from the synchronized
reset, and, to stay on a chain, the place of one link between two
neighbouring flip-flops of the chain that it joins. Every standard cell
with a signal input lies within 150 um (Manhattan, cell centres) of a spare
of each function.

The table below gives each island's centre on the final layout of the
release run and its region of the floorplan.

.. include:: integration_spares.inc

14. Transmit mute change
========================

Release 1.4 adds ``MUTE`` (``CONTROL[6]``) in metal alone on release 1.3's
layout (specification section 13). Its hand-off views are built by ``make
eco-views`` into the ``views`` folder of ``build/percale_cfr_mute``, with
the same names as the base's.

14.1 Register map and DAC interface
-----------------------------------

``CONTROL`` gains bit 6, ``MUTE``, read-write and cleared by ``rst_n``, and
its reserved bits are [31:7] (interface specification, section 3.1). While
``MUTE`` is 1 every ``dac_valid`` strobe carries ``dac_data`` = 0, with the
strobe cadence and the latency unchanged, and clearing it resumes the
composite that an unmuted block sends at that strobe (interface
specification, sections 1 and 3.3). The first muted, or first unmuted,
strobe comes at the latest with the first strobe after the write's
response.

14.2 Scan chains
----------------

The ``MUTE`` flip-flop is the spare ``spare_109_flop``. It joins chain 5
between ``u_regs/control[3]`` and ``u_regs/control[1]``, so chain 5 has 760
flip-flops and the others keep their lengths (section 8). The chain report
of the change, ``reports/scan_chains.txt`` in its folder, lists it in that
place, and the scan shift simulation passes on all nine chains of the
change's final database.

14.3 Spares after the change
----------------------------

The change uses twelve spares, listed below. The spare check reads the
change's database in its after-change mode, lists them, and gives the reach
of each function over the spares still free.

.. list-table:: Spares used by the change
   :header-rows: 1

   * - Spare
     - Island
     - Use
   * - ``spare_109_flop``
     - 109
     - ``MUTE`` register
   * - ``spare_109_nor2``, ``spare_109_aoi21``
     - 109
     - hold of ``MUTE``
   * - ``spare_109_buf``
     - 109
     - ``MUTE`` toward the read term and the output registers
   * - ``spare_109_mux2``, ``spare_109_nand2``
     - 109
     - ``is_control`` taken from its buffer, and ANDed with ``MUTE``
   * - ``spare_118_inv``
     - 118
     - write data bit 6, inverted
   * - ``spare_118_nor2``, ``spare_118_mux2``
     - 118
     - read term of ``CONTROL[6]``
   * - ``spare_123_buf``
     - 123
     - ``MUTE`` halfway to the output registers
   * - ``spare_144_mux2``, ``spare_144_buf``
     - 144
     - strobe under mute, and the strobe for its other loads

Each island holds one spare of each function, so a used spare leaves a
hole in the reach of its function around its island. The table below gives
the reach left for the next change, measured on the change's final database
of release run r21 (run record r21, ``runs/reports/r21_spares_after.txt``).

.. list-table:: Reach of the free spares after the change
   :header-rows: 1

   * - Function
     - Largest distance
     - Logic cells beyond 150 um
   * - ``oai21``, ``xor2``
     - 125.2 and 126.2 um
     - none
   * - ``inv``
     - 181.6 um
     - 141, round island 118
   * - ``nand2``
     - 190.8 um
     - 570, round island 109
   * - ``nor2``
     - 190.8 um
     - 816, round islands 109 and 118
   * - ``aoi21``
     - 189.8 um
     - 573, round island 109
   * - ``flop``
     - 190.7 um
     - 610, round island 109
   * - ``mux2``
     - 238.3 um
     - 1,789, round islands 109, 118 and 144
   * - ``buf``
     - 236.6 um
     - 1,832, round islands 109, 123 and 144

14.4 Views that change
----------------------

The abstract (LEF) is release 1.3's: ``make eco-check-views`` compares the
two files and finds them equal. The timing models, both netlists, the
parasitics and the constraints views are the change's own, and ``make
eco-check-views`` checks each against the others as for the base (section
12). The GDS differs from release 1.3's on mcon, met1, via, met2, via2 and
met3 only.

15. Compact derivative
======================

Release 1.5 adds ``percale_cfr_compact``, release 1.4's function laid out
in full on a smaller outline (specification section 14). Its ports, port
budgets, clocks, modes, register map and scan structure are those of
release 1.4, and its views are built by ``make compact-views`` into the
``views`` folder of ``build/percale_cfr_compact``, with the same file and
cell names as the block's (``percale_cfr``). A chip holds either the block
or the derivative, never both, since the two abstracts name one cell.

15.1 Outline and abstract
-------------------------

The die is 2,515.74 um by 1,270.24 um (3.196 mm2), with the core 10.12 um
inside the west and east edges and 10.88 um inside the south and north
edges, as on the block. The abstract differs from the block's in its size,
its pin positions and its supply pins. It obstructs li1 and met1 to met5
over the whole outline apart from the pin shapes, as the block's does
(section 9), and the pin layers are the block's.

15.2 Pins
---------

The pins stand on the block's edges in the block's groups, at the positions
that the smaller outline gives them. The table below gives each group's
span along its edge, from the floorplan, with the block's for comparison.
The ring group and ``clk`` move, and the chip's wiring to them must follow.

.. list-table:: Pin groups of the derivative
   :header-rows: 1

   * - Group
     - Edge
     - Derivative
     - Block
   * - carrier input (``car_*``)
     - west
     - centred on the street, ``car_valid`` at y = 669.46 um
     - centred on the street, ``car_valid`` at y = 695.98 um
   * - composite output (``dac_*``)
     - east
     - centred on the street, ``dac_valid`` at y = 665.38 um
     - centred on the street, ``dac_valid`` at y = 691.90 um
   * - ring (``ring_*``)
     - north
     - over column 3 and its channels, 1,273.50 to 1,874.28 um
     - over the east end
   * - ``clk``
     - south
     - x = 1,303.64 um, in the channel between columns 2 and 3
     - x = 1,437.04 um, the edge's centre
   * - ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - south
     - 1,261.75 to 1,345.75 um, around ``clk``
     - over the free south slot of column 3

15.3 Power
----------

The supply pins are the met5 straps, 3.2 um wide at a pitch of 27.2 um, 45
of ``vccd1`` and 46 of ``vssd1``, running the full width of the die. The
chip's met5 straps join them at the west edge (x = 1.600 um at the strap
centre line) and at the east edge (x = 2,514.140 um). The drop analysis
feeds each rail at both ends of every strap from the list in
``signoff/percale_cfr_compact.power.toml``, which ``make
compact-power-sources`` writes from the derivative's own grid and compares
with the committed list. The block's 3% limit on each rail and the 6 mW for
each SRAM are kept.

15.4 Scan chains and spares
---------------------------

The derivative has the block's chains by clock: eight on ``clk`` and one on
``ring_clk``, each on its own ``scan_in`` and ``scan_out`` bit. The
``MUTE`` register is synthesized logic on a ``clk`` chain. The chains are
stitched by placement, so their lengths follow the derivative's layout, and
the placement stage writes them to ``reports/scan_chains.txt`` in its
folder.

The derivative carries the block's spare provision (section 13), on its own
lattice: 138 islands of the nine functions and two tie cells each, named as
on the block.
