# ============================================================================
# design.tcl    Design configuration read by every flow stage
# ============================================================================

# Plain Tcl settings only, so that tclsh, OpenROAD and the Makefile (through
# flow/scripts/design_value.tcl) read the same values. The top module, the
# RTL and the SRAM masters come from design.json.

# ----------------------------------------------------------------------------
# Constraints by mode
# ----------------------------------------------------------------------------

# The flow times and repairs in the first mode, with the scan enable and
# test mode left free, so that shift paths get hold repair too.
set mode_constraints {
  func   flow/constraints/percale_cfr_func.sdc
  shift  flow/constraints/percale_cfr_shift.sdc
}
set flow_mode func

# ----------------------------------------------------------------------------
# Supplies and layers
# ----------------------------------------------------------------------------

# The rails take the SRAMs' own supply pin names, so their pins join
# without renaming.
set power_net        vccd1
set ground_net       vssd1

set signal_layers    met1-met4
set clock_layers     met3-met4
set pin_layer_ver    met2
set pin_layer_hor    met3

# ----------------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------------

# met4 straps north to south, met5 straps west to east to the die's west
# and east edges, where the chip's straps join them
set rail_width       0.48
set met4_width       1.60
set met4_pitch       27.14
set met4_offset      13.57
set met5_width       3.20
set met5_pitch       27.20
set met5_offset      13.60
set sram_grid_halo   8.0

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# Chains by clock, numbered in this order, each on its own scan_in and
# scan_out bit
set scan_enable      scan_en
set test_mode_port   test_mode
set scan_in_port     scan_in
set scan_out_port    scan_out
set scan_chains {
  clk       8
  ring_clk  1
}
set scan_chain_limit 1000

# Shift clock of every chain in the scan shift simulation (25 MHz), in ns
set scan_shift_period 40.0

# ----------------------------------------------------------------------------
# Placement and SRAM pin buffers
# ----------------------------------------------------------------------------

set place_density    0.50
set port_buffer      sky130_fd_sc_hd__buf_4
set sram_pin_buffer  sky130_fd_sc_hd__buf_4
set sram_pin_reach   10.0

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# Islands of spare cells for a later metal-only change (specification,
# section 11.5), placed after global placement. Every island holds one cell
# of each function of the mix, by function name; their inputs are tied low
# through tie cells of the island, each driving at most spare_tie_fanout
# inputs, and their outputs are left open.
set spare_prefix      spare
set spare_mix {
  inv    sky130_fd_sc_hd__inv_2
  nand2  sky130_fd_sc_hd__nand2_2
  nor2   sky130_fd_sc_hd__nor2_2
  aoi21  sky130_fd_sc_hd__a21oi_2
  oai21  sky130_fd_sc_hd__o21ai_2
  xor2   sky130_fd_sc_hd__xor2_2
  mux2   sky130_fd_sc_hd__mux2_2
  buf    sky130_fd_sc_hd__buf_4
  flop   sky130_fd_sc_hd__sdfrtp_1
}
set spare_tie_fanout  12
# Every logic cell lies within spare_reach (Manhattan, cell centres) of a
# spare of each function. Islands stand on a diagonal lattice of this pitch,
# whose points lie within one pitch of every point; the 30 um between pitch
# and reach is left for the island's own size and the legalizer's moves.
set spare_reach       150.0
set spare_pitch       120.0
# Cells of an island stand in rows of at most this width, and no island
# stands nearer a macro than this halo.
set spare_island_width 20.0
set spare_macro_halo   8.0

# ----------------------------------------------------------------------------
# Stage guard bands
# ----------------------------------------------------------------------------

# Setup bands of the specification (stage guard bands), in ns. Placement
# repair aims a further 0.10 ns above its band, which legalization took
# back on run r10's first trial. Hold is repaired with 0.10 ns in every
# stage, because extracted hold at ff came out 0.04 ns under the estimate.
set place_setup_band 0.70
set place_band_extra 0.10
set cts_setup_band   0.35
set grt_setup_band   0.25
set hold_margin      0.10

# Chains of at least this many of repair_timing's own buffers in series are
# removed after each placement repair (0 for none).
set repair_chain_limit 0

# The antenna repair's own incremental routes may end congested (1), or the
# repair stops with GRT-0232 on a congested route (0).
set antenna_allow_congestion 0

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Tree levels on clkbuf_16, leaves on clkbuf_8. Sign-off holds each register
# clock pin to 150 ps at tt; on runs r15 and t13 the extracted transition at
# tt was at most 0.70 times the placement estimate at ss, so every leaf net
# is held to 0.20 ns at ss on the estimate, and a clkbuf_8 drove leaves of
# up to 14 pins within 60 um to 0.18 ns on average. A leaf over the target
# is made larger and then split. Extraction read long tree nets 1.4 times
# the estimate, hence 0.30 ns on tree nets. Clock gates share a leaf buffer
# only within 150 um, since the builder's own grouping put four gates up to
# 1.4 mm apart on one leaf.
set cts_root_buffer           sky130_fd_sc_hd__clkbuf_16
set cts_tree_buffers          sky130_fd_sc_hd__clkbuf_16
set cts_leaf_buffers          sky130_fd_sc_hd__clkbuf_8
set cts_cluster_size          14
set cts_cluster_diameter      60
set cts_gate_cluster_size     4
set cts_gate_cluster_diameter 150
set cts_sram_reach            150
set cts_clock_slew_target     0.30
set cts_clone_distance        150
set cts_gate_balance          0.15
set cts_leaf_balance          0.10
set cts_leaf_slew_target      0.20

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The lower layers lose more capacity to the rails, the SRAM pins and the
# pin access.
set layer_adjustments {
  met1       0.45
  met2       0.35
  met3-met4  0.10
}

# ----------------------------------------------------------------------------
# ECO
# ----------------------------------------------------------------------------

set eco_slew_target  0.45
set eco_setup_margin 0.05
set eco_hold_margin  0.05

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The timing model sees the functional constraints, and the view check
# drives and loads every port as the specification's port budgets do.
set view_corners     {ss tt ff}
set view_model_mode  func
set view_driver      {sky130_fd_sc_hd__buf_2 X}
set view_load        0.020

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# Starting utilization and aspect (west to east over south to north) of
# the specification, and the outline frozen with the RTL
set core_utilization 0.46
set core_aspect      2.0
set frozen_die       {2874.08 1447.04}

# Two rows of four columns, west to east in data-flow order. North macros
# are mirrored (MX) so that the port 1 read data of both rows faces the
# street.
#   instance                        column  row
set sram_plan {
  u_sincos.u_ram.u_ram              1       north
  u_cfr1.u_delay.u_ram.u_ram        1       south
  u_cfr1.u_pulse_a.u_ram.u_ram      2       north
  u_cfr1.u_pulse_b.u_ram.u_ram      2       south
  u_cfr2.u_delay.u_ram.u_ram        3       north
  u_cfr2.u_pulse_a.u_ram.u_ram      4       north
  u_cfr2.u_pulse_b.u_ram.u_ram      4       south
}
set macro_gap_min    60.0

# Width of the outer channels: the macros' distance from the core's west
# edge and from its south and north edges, in um
set macro_inset {
  west   40.0
  south  40.0
  north  40.0
}

# Port sides, by pattern in this order, and the clock port's greatest
# distance from the centre of its edge, as a share of the edge
#   port pattern    edge
set pin_edges {
  car_*             west
  dac_*             east
  ring_*            north
  clk               south
  rst_n             south
  scan_en           south
  test_mode         south
  scan_in*          south
  scan_out*         south
}
set clock_port       clk
set clock_pin_offset 0.10

# Edge spans of the ring and test ports, and the clock pin's place: the
# free end east of the last column (east_end), a column (column N, with
# "channels" to take in the channels on both sides), or the channel between
# two columns (channel N M), as wide as its ports need. The clock pin
# stands at the centre of its span, or of the south edge (centre).
set ring_pin_span    east_end
set test_pin_span    {column 3}
set clock_pin_at     centre

# Names of the synchronizers' first stages in the netlist, which no scan
# chain may end on
set first_stage_pattern {[./\\](stage1|release1)(\$|\\|$)}
