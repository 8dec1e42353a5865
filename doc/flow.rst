.. ============================================================================
.. flow.rst    PERCALE-CFR implementation flow
.. ============================================================================

==================================
PERCALE-CFR implementation flow
==================================

1. Design
=========

The flow takes the RTL of one flat sky130_fd_sc_hd block with SRAM macros to
GDS and its hand-off views. It is the production flow of the 130 nm radio
line on sky130, and PERCALE-CFR is its first block. Synthesis runs in
OpenROAD-flow-scripts with the project's configuration. Every later stage is
a Tcl script of the project, run in OpenROAD on the database that the stage
before it saved. The technology set-up is built from the installed PDK by a
script at each build, so no PDK file is kept in the repository.

The Makefile runs the stages in order. Each stage is redone when the content
of its inputs changes, which a stamp of its scripts and constraints records.
Folders and views are set in ``flow/scripts/settings.tcl``, which also reads
the block's own values (section 5), and an environment variable of the
same name overrides each folder
(``RESULTS_DIR``, ``REPORTS_DIR``, ``PLATFORM_DIR`` and so on), so that a
stage can run on a copy of a database in a folder of its own.

2. Stages
=========

The table below gives the stages in the order that the Makefile runs them,
with the database that each one saves in the results folder.

.. list-table:: Stages
   :header-rows: 1

   * - Target
     - Script
     - Work
     - Saves
   * - ``platform``
     - ``flow/platform/make_platform.tcl``
     - technology set-up from the installed PDK (section 3)
     - ``build/platform``
   * - ``synth``
     - ORFS with ``flow/config.mk``
     - synthesis at ss, hierarchy kept, slang front end
     - ``1_2_yosys.v``
   * - ``floorplan``
     - ``flow/floorplan.tcl``
     - outline from the cell and SRAM area, SRAM placement, rows, taps, pins
     - ``2_floorplan.odb``
   * - ``scan``
     - ``scan.tcl``
     - every flip-flop replaced by its scan twin, test enable on ``scan_en``
     - ``3_scan.odb``
   * - ``pdn``
     - ``pdn.tcl``
     - met1 rails, met4 and met5 straps, SRAM rings joined
     - ``4_pdn.odb``
   * - ``place``
     - ``place.tcl``, ``scan_stitch.tcl``
     - global placement, chains stitched by placement, repair, detailed
       placement, setup repair to the placement guard band
     - ``5_1_global_place.odb``, ``5_place.odb``
   * - ``macro_buffers``
     - ``macro_buffers.tcl``
     - a buffer beside every SRAM signal pin
     - ``5_2_macro_buffers.odb``
   * - ``cts``
     - ``cts.tcl``
     - clock trees, SRAM clock pins on the register tree, gated branches
       balanced against the free tree, repair
     - ``6_1_cts.odb``
   * - ``grt``
     - ``grt.tcl``
     - global route, slew and capacitance repair on the global-route
       estimate, timing repair on the Steiner estimate
     - ``6_2_grt.odb``
   * - ``antenna``
     - ``antenna.tcl``
     - antenna diodes, repair as at global route with the diodes in place
     - ``6_3_antenna.odb``
   * - ``route``
     - ``route.tcl``
     - detailed route, antenna rounds, fillers
     - ``6_4_route.odb``
   * - ``eco``
     - ``eco.tcl``, ``extract.tcl``
     - data nets split and repaired on extracted parasitics, changed nets
       routed again, SRAM outputs over their limit routed again on guides
     - ``6_final.odb``
   * - ``gds``
     - ``finish.tcl``
     - DEF from the final database and the GDS stream with KLayout
     - ``6_final.def``, ``6_final.gds``
   * - ``views``
     - ``views.tcl``, ``scripts/pin_table.tcl``
     - hand-off views (integration notes, section 2)
     - ``views/``

A metal-only change on the base's final database has stages of its own,
given below, which write into ``build/percale_cfr_NAME`` for the change
``NAME`` of ``eco/NAME`` (specification section 13).

.. list-table:: Stages of a metal-only change
   :header-rows: 1

   * - Target
     - Script
     - Work
     - Saves
   * - ``eco-sources``
     - ``scripts/eco_apply.sh``
     - the change's patches applied to a copy of the RTL, model and
       testbench, the cases written again and compared
     - ``build/eco_NAME/src``
   * - ``eco-synth``
     - ORFS with ``flow/config.mk``
     - synthesis of the patched RTL, the function that the change must equal
     - ``build/eco_NAME/synth``
   * - ``eco-stage``
     - ``spare_eco.tcl``, ``spare_eco_timing.tcl``
     - gate list mapped onto the nearest free spares, pins moved, chain
       report spliced, timing and electrical check on estimated wires
     - ``eco_edit.odb``, ``eco_nets.txt``
   * -
     - ``scripts/eco_def.py``, ``spare_eco_route.tcl``
     - the change's nets routed below the held layers in a session where
       every other net is special wiring, pin vias inside their pins
     - ``eco_routed.def``
   * -
     - ``spare_eco_merge.tcl``, ``spare_eco_timing.tcl``
     - that wiring written into the edited database, antennas checked,
       timing and electrical check on extracted wires
     - ``6_final.odb``
   * - ``eco-gds``, ``eco-views``
     - ``finish.tcl``, ``views.tcl``
     - GDS and hand-off views, as for the base
     - ``6_final.gds``, ``views/``
   * - ``eco-masks``
     - ``scripts/mask_diff.py``
     - GDS layers by which the change differs from the base
     - ``reports/mask_diff.txt``

The scripts of the own stages are in ``flow/scripts``. Every stage after the
power grid opens its database with the timing views of both corners, the
functional constraints and the wire model of the platform, and restricts
repair to the production cells. The delay cells are kept for hold repair,
which starts after the clock tree. ``make check-views`` compares the timing
model with the netlist and its parasitics, and reads each mode's SDC view
alone. ``make check-views-faults`` then runs that check on bad inputs, each
of which must fail it.

The stage rules of the Makefile are written once, as the template
``layout_stages``, and instantiated for each layout configuration. Each
instance has its own results folder, stamp folder, design configuration,
design description, synthesized netlist and thread counts, and writes its
logs beside its results folder, so that two configurations can be built side
by side without sharing a database or a stamp. The derivative's values reach
the stages through ``DESIGN_TCL``, ``DESIGN_JSON``, ``SYNTH_NETLIST`` and
``RESULTS_DIR``. The table below gives the two layout configurations.

.. list-table:: Layout configurations
   :header-rows: 1

   * - Setting
     - Block, ``percale_cfr``
     - Compact derivative, ``percale_cfr_compact``
   * - results folder
     - ``build/percale_cfr``
     - ``build/percale_cfr_compact``
   * - stamp folder
     - ``build/stamps``
     - ``build/stamps/percale_cfr_compact``
   * - design configuration
     - ``flow/design.tcl``
     - ``flow/design_compact.tcl``, which sources ``flow/design.tcl``
       (section 6.1)
   * - design description
     - ``design.json``
     - the change's patched copy, ``build/eco_mute/src/design.json``
   * - synthesized netlist
     - ``build/synth/.../1_2_yosys.v``
     - the change's synthesis, ``build/eco_mute/synth/.../1_2_yosys.v``
   * - stage threads (``THREADS``, ``DERIV_THREADS``)
     - 4
     - 4
   * - detailed route and ECO threads (``ROUTE_THREADS``,
       ``DERIV_ROUTE_THREADS``)
     - 8
     - 6

The derivative's stamps also cover ``flow/design.tcl``, so a change of a
block value rebuilds both layouts, while a change of
``flow/design_compact.tcl`` rebuilds only the derivative's. The table below
gives the derivative's targets.

.. list-table:: Targets of the compact derivative
   :header-rows: 1

   * - Target
     - Work
   * - ``compact-floorplan``, ``compact-place``, ``compact-cts``,
       ``compact-grt``, ``compact-route``
     - the derivative's database up to that stage
   * - ``compact-gds``, ``compact-views``
     - GDS and hand-off views, as for the block
   * - ``compact-check-views``
     - the view check of ``make check-views`` on the derivative's views
   * - ``compact-power-sources``
     - feed points written from the derivative's own grid and compared with
       its committed feed points
   * - ``compact-own-checks``
     - scan shift, cell count, reset simulation, floorplan check, spare reach
       and clock figures on the derivative's final layout
   * - ``compact-clock-breakdown``
     - the clock breakdown of section 7 on the derivative's signed layout
   * - ``ci-compact``
     - the lock and design checks of the derivative's sign-off
       configuration, the reuse check against its configuration and
       description, and ``compact-power-sources`` (part of ``make ci``)

``make signoff`` first builds the block's layout and the derivative's side by
side in ``LAYOUT_JOBS`` jobs (2 by default), together with the change's
stages and the own checks of all three configurations. A target that fails
stops only what depends on it (``make -k``). It then signs off the block,
the change and the derivative, in that order, whatever the layouts gave: a
configuration whose layout was not built fails its sign-off on the missing
files. It ends with the clock breakdowns of the block and the derivative,
and it fails if any layout, own check, sign-off or breakdown failed.

``scripts/signoff_all.sh`` runs as many of the three sign-offs side by side
as the available memory and the cores allow: the available memory
(``MemAvailable`` when the sign-offs start) divided by ``SIGNOFF_MEM_GB``
(22 GB by default), at most a quarter of the cores, and at least one; each
run gets the cores divided by that count. ``SIGNOFF_AT_ONCE`` sets the
count by hand. One sign-off of the block on 5 cores peaked at 18.2 GB of
resident memory summed over its processes (run d27): a routing check tile
of 10.4 GB (the tiles run one at a time), the sign-off's own process of
6.1 GB and the rest. On the machine of 15 cores and 47 GB the schedule
runs the block and the change side by side on 7 cores each and then the
derivative; the whole target then peaked at 31.5 GB (run d27). ``make
ci-schedule`` (part of ``make ci``) tests the schedule with a stand-in for
the sign-off command, and fails it with the count forced to three.

The table below gives the run times of run r13, the release run, which was
built with ``make signoff`` from a clean checkout into an empty build folder.
The stages ran with 4 threads, 8 for detailed route and ECO, while other jobs
shared the machine. The whole build from the empty folder to the views took
2 h 13 min. The last three rows are taken from the times of their logs.

.. list-table:: Run times, run r13
   :header-rows: 1

   * - Stage
     - Time (min)
     - Note
   * - ``platform``, ``synth``
     - 2.5
     -
   * - ``floorplan``, ``scan``, ``pdn``
     - 1
     -
   * - ``place``
     - 15.3
     -
   * - ``macro_buffers``
     - 0.6
     -
   * - ``cts``
     - 3.5
     -
   * - ``grt``
     - 26.6
     -
   * - ``antenna``
     - 18.8
     -
   * - ``route``
     - 48.4
     -
   * - ``eco``
     - 4.1
     - extraction only, no round ran
   * - ``gds``
     - under 1
     -
   * - ``views``
     - 12
     -
   * - ``check-views-faults``
     - about 6
     - with ``check-views``, 4 threads
   * - own checks
     - about 18
     - scan shift, cell count, reset, floorplan, clock figures, generators
   * - sign-off command
     - 54
     - 8 jobs, beside another sign-off run, DRC last to end

3. Technology set-up
====================

``flow/platform/make_platform.tcl`` builds the platform from the sky130A PDK
and the stock ORFS sky130hd platform at each build. It removes cells and
entries from the kit's files and adds the SRAM gate areas that the kit leaves
out, and it stops with an error when a kit file or an expected entry is
missing. The Liberty views, cell lists, track script and wire model
are written afresh, and the rest of the stock platform is copied.

3.1 Cell lists
--------------

A kit cell is left off the production list for the first of the reasons
below that applies to it. The reasons are written beside each cell in
``cells_dropped.txt``.

.. list-table:: Cells left off the production list
   :header-rows: 1

   * - Cells
     - Count
     - Reason
   * - ``lpflow_*``
     - 34
     - low-power cells for separate supply domains, which the flow does not
       build
   * - ``probe_p_*``, ``probec_p_*``
     - 2
     - probe points with shapes on every metal layer
   * - ``macro_sparecell``
     - 1
     - spare gates with no function of their own
   * - other tap cells
     - 4
     - rows take ``tapvpwrvgnd_1`` only
   * - cells outside the kit's LEF
     - 4
     - not sky130_fd_sc_hd cells of the kit
   * - kit exclusions
     - 17
     - excluded by the kit for layout rule violations

The remaining 379 cells form the production list, and every other cell is
marked dont_use for synthesis and repair. Each production cell must have a
LEF view and, unless it is a physical cell, a Liberty view at every corner.
The separate lists below are drawn from the production list.

.. list-table:: Cell lists
   :header-rows: 1

   * - File
     - Cells
     - Use
   * - ``cells_clock.txt``
     - ``clkbuf_*``, ``clkinv_*`` (10)
     - clock tree. ``clkbuf_1`` is kept out of the tree's buffer list because
       it is too weak for a level of the tree.
   * - ``cells_hold.txt``
     - ``dlygate4sd*``, ``dlymetal6s*``, ``clkdlybuf4s*`` (12)
     - hold repair only
   * - ``cells_tie.txt``
     - ``conb_1``
     - tie high and low
   * - ``cells_fill.txt``
     - ``fill_1`` to ``fill_8``, ``decap_3`` to ``decap_12``,
       ``tapvpwrvgnd_1`` (10)
     - fillers, decaps and taps

3.2 SRAM views
--------------

The SRAM Liberty views are the kit's typical ones (tt, 1.8 V, 25 C), which
serve every corner, and the constraints derate them by 10%. The run-time copy
drops the 0.04 ns ``max_transition`` of the address and mask pins, which no
cell meets at ss, and the constraints hold those pins to the design-wide
0.5 ns instead. The run-time copy of each SRAM LEF gives every input pin a
gate area of 0.06 um2, because the kit's abstract has none and the antenna
check would otherwise pass nets that break the rule in the GDS.

3.3 Layers and tracks
---------------------

The script checks the routing directions of the technology LEF and writes
the tracks from the kit's track table. The grid needs met4 vertical and met5
horizontal. Signals and clocks stop at met4, and met5 carries the grid.

.. list-table:: Layers and tracks (um)
   :header-rows: 1

   * - Layer
     - Direction
     - Pitch x
     - Pitch y
     - Use
   * - li1
     - vertical
     - 0.46
     - 0.34
     - cell wiring
   * - met1
     - horizontal
     - 0.34
     - 0.34
     - signals, rails
   * - met2
     - vertical
     - 0.46
     - 0.46
     - signals, north and south pins
   * - met3
     - horizontal
     - 0.68
     - 0.68
     - signals and clocks, west and east pins
   * - met4
     - vertical
     - 0.92
     - 0.92
     - signals and clocks, grid straps
   * - met5
     - horizontal
     - 3.40
     - 3.40
     - grid straps, supply pins

3.4 Corners and extraction
--------------------------

The table below gives the corners of the platform. The flow stages load ss
and ff, and the views add tt.

.. list-table:: Corners
   :header-rows: 1

   * - Corner
     - Liberty
     - Extraction rules
     - Use
   * - ss
     - ``sky130_fd_sc_hd__ss_100C_1v60``
     - ``rules.openrcx.sky130A.max.calibre``
     - setup and hold, synthesis
   * - ff
     - ``sky130_fd_sc_hd__ff_n40C_1v95``
     - ``rules.openrcx.sky130A.min.calibre``
     - hold
   * - tt
     - ``sky130_fd_sc_hd__tt_025C_1v80``
     - ``rules.openrcx.sky130A.nom.calibre``
     - views and the clock slew limit

3.5 Wire model
--------------

Placement, clock tree and global route estimate wires with the per-layer R
and C of ``flow/platform/layer_rc.tcl``, from which the platform script
writes ``setRC.tcl``. The met1 to met4 and via values are fitted by
``scripts/rc_fit.tcl`` to OpenRCX extraction (maximum rules) of every net
over 50 um on the final layout of run r08. Fitted again on the extraction of
run r13 (12,080 nets), every value lies within 1.2% of the table (met2
capacitance 0.1629 fF/um against 0.1648), so the table stands. li1 and met5
carry no signal wire of this block and keep values from the kit. Signal
estimates average met1 to met4, clock estimates met3 and met4. The table
below gives the values.

.. list-table:: Per-layer wire model
   :header-rows: 1

   * - Layer or cut
     - R
     - C (fF/um)
     - Source
   * - li1
     - 75.29 ohm/um
     - 0.1308
     - kit
   * - met1
     - 1.672 ohm/um
     - 0.1805
     - r08 fit
   * - met2
     - 1.669 ohm/um
     - 0.1648
     - r08 fit
   * - met3
     - 0.2308 ohm/um
     - 0.2113
     - r08 fit
   * - met4
     - 0.2305 ohm/um
     - 0.1981
     - r08 fit
   * - met5
     - 0.01781 ohm/um
     - 0.1912
     - kit
   * - mcon
     - 9.528 ohm a cut
     -
     - r08 fit
   * - via
     - 4.753 ohm a cut
     -
     - r08 fit
   * - via2
     - 3.484 ohm a cut
     -
     - r08 fit
   * - via3
     - 3.398 ohm a cut
     -
     - r08 fit
   * - via4
     - 0.380 ohm a cut
     -
     - kit

A new layout is fitted again with ``make rc-figures``, and the table is then
replaced by hand with the run named in its header. The correlation that the
fit must reach is the specification's, and the run records give the
figures reached.

4. Stage guard bands
====================

Placement, clock tree and global route each repair setup to a guard band,
which covers the slack that the block loses between that stage and sign-off.
The bands are derived from the slack drift measured between stages on this
block, in the specification's section on stage guard bands. The antenna
stage repairs to the global-route band, since it works on the same estimate.
The table below gives each band with the worst setup slack at ss that run
r13 reached at the stage, and the drop of that slack from the stage to the
sign-off of the extracted final layout (+0.436 ns). Detailed route and the
ECO extraction repair to no band and are listed for the drift.

.. list-table:: Setup guard bands
   :header-rows: 1

   * - Stage
     - Band (ns)
     - Setting
     - WNS, r13 (ns)
     - WNS drop to final, r13 (ns)
   * - placement
     - 0.70
     - ``place_setup_band``
     - +0.746
     - 0.310
   * - clock tree
     - 0.35
     - ``cts_setup_band``
     - +0.592
     - 0.156
   * - global route
     - 0.25
     - ``grt_setup_band``
     - +0.443
     - 0.007
   * - antenna
     - 0.25
     - ``grt_setup_band``
     - +0.443
     - 0.007
   * - detailed route
     -
     -
     - +0.443
     - 0.007
   * - ECO, extracted before any round
     -
     -
     - +0.436
     - 0.000

Every stage of r13 met its band, and each drop stays inside the band of its
stage. No ECO round ran on r13, so the extracted layout before the ECO is the
signed one.

Placement aims its repair 0.10 ns above its band (``place_band_extra``) and
repairs twice, because legalization takes back part of the first repair.
Hold is repaired with a margin of 0.10 ns from the clock tree on
(``hold_margin``). The ECO stage splits data nets over 0.45 ns of
transition at ss (``eco_slew_target``) and repairs setup and hold with
margins of 0.05 ns (``eco_setup_margin``, ``eco_hold_margin``). These
values are the design configuration's (section 6).

5. Files a block writes
=======================

A next sky130 block writes the files of the table below and reuses the rest
of the flow unchanged. The stages find the block's objects by query where
they can: the SRAM masters in design.json, their clock pins in the masters'
Liberty views and their supply pins in the LEFs, the clocks and their ports
in the SDC, and the SRAM instances of the plan by their hierarchical names.

.. list-table:: Files that a block writes
   :header-rows: 1

   * - File
     - Content
   * - ``design.json``
     - top module, RTL and testbench files, clocks with their ports and
       periods, resets, SRAM masters, platform, goals (the sign-off
       command's format, which the flow also reads)
   * - ``flow/design.tcl``
     - the design configuration of section 6, read by every stage
   * - ``flow/config.mk``
     - synthesis options; the design name, SRAM masters and flow-mode SDC
       follow from the two files above
   * - ``flow/constraints/*.sdc``
     - one SDC for each mode, named in the design configuration
   * - ``flow/floorplan.tcl``
     - the floorplan: outline from the cell and SRAM area, SRAM columns and
       rows, channel blockages, taps and pin groups by edge
   * - ``signoff/*``
     - sign-off configuration, locked limits, feed points (written by
       ``scripts/power_sources.tcl``), open items
   * - ``tests/*``
     - the block's own test inputs and the scripts that exercise its RTL
       (the four-state reset simulation and the bench at other generator
       counts)

The reusable part is the Makefile, ``.ci/run``, ``flow/platform``,
``flow/scripts`` and ``scripts``. ``make ci`` runs
``scripts/check_reuse.py``, which reads the block's names from the files
above (the design name, the modules, instances and top-level ports of the
RTL, the clocks of the SDCs, the SRAM masters, the supply nets and the scan
ports) and fails where any reusable file names one of them, in code or in a
comment.

``flow/platform/layer_rc.tcl`` holds the per-layer R and C fitted on this
block. A next block starts from it and fits it again on its own layout
(``make rc-figures``).

A derivative of a block on another outline keeps the block's files and
writes only a few of its own. Its design configuration
(``flow/design_compact.tcl`` here) sources the block's and sets only the
values that the outline changes (section 6.1). Its sign-off configuration,
locked limits and feed points stand in ``signoff/`` under the derivative's
configuration name, and the feed points are written from the derivative's
own grid. One section at the end of the Makefile instantiates the stage
template for it (section 2) and names its targets. ``make ci-compact`` runs
the reuse check against the derivative's configuration and design
description.

6. Design configuration
=======================

``flow/design.tcl`` holds plain Tcl settings, which ``flow/scripts/settings.tcl``
reads for every stage and ``flow/scripts/design_value.tcl`` prints for the
Makefile and the shell scripts. An environment variable overrides each
guard band and clock-tree value for a trial run (``PLACE_SETUP_MARGIN``,
``CTS_SETUP_MARGIN``, ``GRT_SETUP_MARGIN``, ``HOLD_MARGIN``,
``CTS_CLUSTER_SIZE`` and so on). The table below gives its values and the
stages that read them.

.. list-table:: Design configuration
   :header-rows: 1

   * - Value
     - This block
     - Read by
   * - ``mode_constraints``, ``flow_mode``
     - ``func`` and ``shift``, each with its SDC; the flow times in ``func``
     - every stage, synthesis, views, Makefile
   * - ``power_net``, ``ground_net``
     - ``vccd1``, ``vssd1``
     - power grid, feed points
   * - ``signal_layers``, ``clock_layers``
     - met1 to met4, met3 to met4
     - global route, antenna, route, ECO
   * - ``pin_layer_ver``, ``pin_layer_hor``
     - met2, met3
     - floorplan
   * - ``rail_width``, ``met4_*``, ``met5_*``, ``sram_grid_halo``
     - 0.48 um rails, met4 straps of 1.60 um at 27.14 um, met5 straps of
       3.20 um at 27.20 um, 8 um around the SRAMs
     - power grid
   * - ``scan_enable``, ``test_mode_port``, ``scan_in_port``,
       ``scan_out_port``
     - the scan ports
     - scan, stitching, scan shift, floorplan check
   * - ``scan_chains``, ``scan_chain_limit``
     - eight chains on ``clk`` and one on ``ring_clk``, at most 1,000
       flip-flops a chain
     - stitching, scan shift, floorplan check
   * - ``scan_shift_period``
     - 40 ns, the 25 MHz shift clock
     - scan shift
   * - ``place_density``, ``port_buffer``
     - 0.50, ``buf_4``
     - placement, stitching
   * - ``sram_pin_buffer``, ``sram_pin_reach``
     - ``buf_4``, 10 um outside the macro
     - SRAM pin buffers
   * - ``place_setup_band``, ``place_band_extra``, ``cts_setup_band``,
       ``grt_setup_band``, ``hold_margin``
     - 0.70, 0.10, 0.35, 0.25 and 0.10 ns (section 4)
     - placement, clock tree, global route, antenna
   * - ``cts_root_buffer``, ``cts_tree_buffers``, ``cts_leaf_buffers``
     - ``clkbuf_16``, ``clkbuf_16``, ``clkbuf_8``
     - clock tree (section 7)
   * - ``cts_cluster_size``, ``cts_cluster_diameter``
     - 14 sinks, 60 um
     - clock tree
   * - ``cts_gate_cluster_size``, ``cts_gate_cluster_diameter``
     - 4 gates, 150 um
     - clock tree
   * - ``cts_sram_reach``, ``cts_clone_distance``,
       ``cts_clock_slew_target``, ``cts_gate_balance``, ``cts_leaf_balance``,
       ``cts_leaf_slew_target``
     - 150 um, 150 um, 0.30 ns, 0.15 ns, 0.10 ns, 0.20 ns
     - clock tree
   * - ``layer_adjustments``
     - met1 0.45, met2 0.35, met3 and met4 0.10
     - global route, antenna
   * - ``eco_slew_target``, ``eco_setup_margin``, ``eco_hold_margin``
     - 0.45, 0.05 and 0.05 ns
     - ECO
   * - ``view_corners``, ``view_model_mode``
     - ss, tt and ff; the timing model in ``func``
     - views, Makefile
   * - ``view_driver``, ``view_load``
     - ``buf_2`` output, 20 fF
     - view check
   * - ``core_utilization``, ``core_aspect``, ``frozen_die``
     - 46%, 2.0, 2,874.08 x 1,447.04 um
     - floorplan, floorplan check
   * - ``sram_plan``, ``macro_gap_min``
     - seven SRAMs by instance, column and row, at least 60 um apart
     - floorplan, floorplan check
   * - ``macro_inset``
     - 40 um from the core's west, south and north edges
     - floorplan
   * - ``repair_chain_limit``
     - 0, no chain removed
     - placement
   * - ``antenna_allow_congestion``
     - 0, the repair's routes must end without congestion
     - antenna
   * - ``ring_pin_span``, ``test_pin_span``, ``clock_pin_at``
     - ``east_end`` for the ring ports, ``column 3`` for the test ports,
       ``centre`` for ``clk``
     - floorplan
   * - ``pin_edges``, ``clock_port``, ``clock_pin_offset``
     - port patterns by edge, ``clk`` within 10% of the south centre
     - floorplan check
   * - ``first_stage_pattern``
     - the synchronizers' first stages, on which no chain may end
     - floorplan check

Some values stay in the reusable part, because they are choices for any
sky130_fd_sc_hd block and not for this one. The table below gives them with
the reason.

.. list-table:: Values of the reusable part
   :header-rows: 1

   * - Script
     - Value
     - Reason
   * - ``settings.tcl``
     - the ss and ff corners and their Liberty views, the tap, tie, diode
       and filler cells, the site ``unithd``, the SRAMs' typical views
     - the PDK's own cells and corners; the sky130 SRAMs have a typical
       view only
   * - ``scan.tcl``
     - the scan twin of each flip-flop by name (``dfxtp`` to ``sdfxtp``)
     - the library's naming
   * - ``place.tcl``, ``grt.tcl``, ``antenna.tcl``, ``eco.tcl``
     - repair margins of 10% and 20% on slew and capacitance, antenna
       repair of five iterations at a ratio margin of 30%, a free site each
       side of a tie cell
     - the PDK's rules (antenna ratio, npc.2 beside ``conb_1``)
   * - ``cts.tcl``
     - leaf sizes ``clkbuf_2`` to ``clkbuf_16``, ``clkbuf_16`` at each
       clock port, ``clkbuf_8`` behind an early gate, ``clkbuf_4`` ahead of
       an early leaf
     - the library's clock cells
   * - ``extract.tcl``, ``views.tcl``, ``finish.tcl``
     - the PDK's OpenRCX rules by corner, its cell and SRAM layouts, the
       fill layers
     - the PDK's files

6.1 Values of a derivative
--------------------------

The compact derivative's design configuration, ``flow/design_compact.tcl``,
sources ``flow/design.tcl`` and then sets exactly the values that its
smaller outline changes (specification section 14), and the repair settings
that its trials showed it needs. A pin span
is the free end east of the last column (``east_end``), a column
(``column N``, with ``channels`` to take in the channels on both sides) or
the channel between two columns (``channel N M``), which is as wide as its
ports need at their 4 um pitch. The table below gives each value that the
derivative sets, with the block's value and the reason for the change.

.. list-table:: Values of the compact derivative
   :header-rows: 1

   * - Value
     - Block
     - Derivative
     - Reason
   * - ``core_utilization``
     - 0.46
     - 0.60
     - the smaller slot of the next chip
   * - ``frozen_die``
     - 2,874.08 x 1,447.04 um
     - 2,515.74 x 1,270.24 um
     - core of 2,495.50 x 1,248.48 um (459 rows of 5,425 sites) from
       440,435 um2 of cells and 1,428,814 um2 of SRAM at 60.0%, a die of
       3,195,573 um2, within the specification's die-area ceiling
   * - ``sram_plan``
     - stage 2's delay line in the north slot of column 3
     - stage 2's delay line in the south slot of column 3
     - the east end, about 151 um wide, is too short for the 106 ring pins,
       which need 424 um at their 4 um pitch, so they move over column 3
   * - ``macro_inset``
     - 40 um west, south and north
     - 40 um west and south, 60 um north
     - the port 0 buses of the sine table and stage 1's pulse table A run
       east along the north channel to the register bank in the free north
       slot of column 3 (section 6.2)
   * - ``place_density``
     - 0.50
     - 0.55
     - at 0.50 the logic spilled into the outer channels and the
       south-west pocket beside stage 1's delay line (section 6.2)
   * - ``repair_chain_limit``
     - 0, none removed
     - 3
     - placement repair strung 35 ``clkbuf_1`` cells in series on one path
       of stage 1's magnitude unit (trial t3)
   * - ``antenna_allow_congestion``
     - 0
     - 1
     - the antenna stage's first route of the repaired design ended
       congested, and the repair's second round stopped with GRT-0232
       (release run r22)
   * - ``ring_pin_span``
     - ``east_end``
     - ``column 3 channels``, 1,273.50 to 1,874.28 um
     - the north edge over column 3 and its two channels holds the ring pins
   * - ``test_pin_span``
     - ``column 3``
     - ``channel 2 3``, 84 um centred on the channel, 1,261.75 to
       1,345.75 um
     - the test ports stand around ``clk``
   * - ``clock_pin_at``
     - ``centre`` of the south edge
     - ``channel 2 3``, at x = 1,303.64 um, 1.8% of the edge from its centre
     - the die's centre lies under stage 1's second pulse table

Every other value is the block's, among them the stage guard bands, the
clock-tree values, the power grid and the spare provision.

6.2 Floorplan trials of the derivative
--------------------------------------

The derivative's floorplan values were judged at global route, with the
block's layer adjustments. The table below gives the global-route overflow
of each trial that reached it (run record of release 1.5). Trial t5 differs
from t1 only in the clock tree.

.. list-table:: Global-route overflow of the derivative's trials
   :header-rows: 1

   * - Trial
     - North inset (um)
     - Placement density
     - Other
     - Overflowing gcell edges
   * - t1
     - 40
     - 0.50
     - a clock port's buffer copied by the tree stage
     - 168
   * - t3
     - 40
     - 0.50
     - soft-blocked channels beside the macros that border the free north
       slot
     - 571
   * - t5
     - 40
     - 0.50
     -
     - 229
   * - t6
     - 60
     - 0.50
     -
     - 1,059
   * - t7
     - 60
     - 0.55
     -
     - 0

Only t7 was free of overflow. A density of 0.55 with the north inset of
40 um was not tried, so the share of each value in t7's result is not
known.

7. Clock tree
=============

The clock tree stage builds every clock's tree with OpenROAD's tree builder
and then corrects it in five steps, all in ``flow/scripts/cts.tcl``. The
block chooses the cells and sizes in its design configuration. The values
below are this block's, from its specification section 11.3, where the tree
is derived from the floorplan and from the breakdown of the tree it
replaced.

.. list-table:: Tree settings and what they do
   :header-rows: 1

   * - Setting
     - Value here
     - Effect
   * - ``cts_root_buffer``, ``cts_tree_buffers``
     - ``clkbuf_16``
     - the root and every level above the leaves; a smaller cell on the
       upper wires raised the insertion delay by 0.23 ns at ss here
       and took 23 nets over the transition target
   * - ``cts_leaf_buffers``
     - ``clkbuf_8``
     - the cell of every leaf cluster before sizing; a ``clkbuf_16`` spends
       about twice its internal power
   * - ``cts_cluster_size``, ``cts_cluster_diameter``
     - 14 sinks within 60 um
     - a leaf's load, held by sign-off's 150 ps at every register clock
       pin at tt
   * - ``cts_gate_cluster_size``, ``cts_gate_cluster_diameter``
     - 4 gates within 150 um
     - clock gates are the builder's macro sinks; without a span its leaf
       drove four gates 1.4 mm apart
   * - ``cts_leaf_balance``
     - 0.10 ns
     - a leaf this far from its clock's mean arrival at ss is sized one
       step, and one twice as far early gets a ``clkbuf_4`` ahead of it
   * - ``cts_clock_slew_target``
     - 0.30 ns
     - tree nets over it at ss on the estimate get their far loads on a
       copy of the driver, and at the end a larger driver or a split;
       extraction read long tree nets 1.4 times higher
   * - ``cts_leaf_slew_target``
     - 0.20 ns
     - every leaf net ends within it at ss on the estimate, by a larger
       driver or a split; extraction at tt read at most 0.70 times it
   * - ``cts_gate_balance``
     - 0.15 ns
     - a gated branch this far ahead of the free tree gets a ``clkbuf_8``
       behind its gate

A leaf's load is bound by the sign-off command's limit of 150 ps on every
register clock pin at tt, not by the 0.5 ns transition limit. On this
layout the extracted transition at tt of a leaf net was at most 0.70 times
the placement estimate at ss, and a first tree whose leaves met 0.40 ns at
ss (run r15) had 1,274 clock pins over 150 ps at tt.

The steps after the builder are the same for any block. Registers left on
upper-level nets move to the nearest leaf below, behind the same gate. SRAM
clock pins, taken off the clock before the builder runs, join the nearest
leaf net or a buffer of their own beside that leaf's driver. Overloaded
tree nets give their far loads to a copy of their driver. Early gated
branches get a buffer behind the gate. Leaves are sized by arrival, and
leaves still early get a small buffer ahead of them. Last, every clock net
over its target gets a larger driver and then a second driver beside the
first that takes half its loads. Each step brings the timing up to date
after the placement estimate (``sta::worst_slack_cmd``): the estimate alone
left the timer's transitions from before the step's edits.

A next block judges its tree at the tree stage and at global route with two
scripts. ``scripts/clock_figures.tcl`` gives skew and insertion delay per
clock and corner. ``scripts/clock_breakdown.tcl`` gives buffers by size,
loads, wire length, capacitance and power per level and per gated branch,
and the floor that no tree can go below. ``make clock-breakdown`` runs it on
the signed layout with the sign-off's SPEF at tt and its activity of the
workload, where it agrees with the sign-off's power of each clock cell, and
``make signoff`` runs it at its end. On an earlier stage it takes
``DATABASE`` alone and estimates the parasitics. Leaf size and cluster load
set most of a tree's power: on this block a ``clkbuf_16`` leaf of 6.5
registers spent twice the switching power of its whole leaf net on its own
internal power.

