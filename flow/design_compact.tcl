# ============================================================================
# design_compact.tcl    Design configuration of the compact derivative
# ============================================================================

# The derivative is the block's design on a smaller outline. It takes every
# value of the block's configuration and sets only those that the outline
# changes.
source flow/design.tcl

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# 60% starting utilization, 2:1 west to east, frozen at the derivative's
# first synthesis
set core_utilization 0.60
set frozen_die       {2515.74 1270.24}

# The east end is too short for the ring ports, so stage 2's delay line
# moves to the free south slot of column 3 and the ring ports take the
# north edge over column 3 and its channels.
#   instance                        column  row
set sram_plan {
  u_sincos.u_ram.u_ram              1       north
  u_cfr1.u_delay.u_ram.u_ram        1       south
  u_cfr1.u_pulse_a.u_ram.u_ram      2       north
  u_cfr1.u_pulse_b.u_ram.u_ram      2       south
  u_cfr2.u_delay.u_ram.u_ram        3       south
  u_cfr2.u_pulse_a.u_ram.u_ram      4       north
  u_cfr2.u_pulse_b.u_ram.u_ram      4       south
}

# The outer channel along the north edge is widened to 60 um, and global
# placement packs to 0.55, since at the block's 0.50 the logic filled the
# outer channels and the south-west pocket beside stage 1's delay line, where
# the SRAMs' port 0 buses run. Global route of trial t5 (the block's values)
# overflowed 229 gcell edges, most in the north channel, that of t6 (north
# channel alone) 1,059, and that of t7 (both) none.
set macro_inset {
  west   40.0
  south  40.0
  north  60.0
}
set place_density    0.55

# clk enters the south edge in the channel between columns 2 and 3, with
# the test ports around it, since the die's centre lies under stage 1's
# second pulse table.
set ring_pin_span    {column 3 channels}
set test_pin_span    {channel 2 3}
set clock_pin_at     {channel 2 3}

# ----------------------------------------------------------------------------
# Placement repair
# ----------------------------------------------------------------------------

# Placement repair of trial t3 strung 35 clkbuf_1 cells in series on one
# path of stage 1's magnitude unit (6.7 ns) and ended 0.58 ns short, so
# such chains are removed and the path is repaired again.
set repair_chain_limit 3

# ----------------------------------------------------------------------------
# Antenna repair
# ----------------------------------------------------------------------------

# The antenna stage routes the repaired design again from the start, and on
# the release run r22 that route ended with 35 overflowing gcell edges,
# after which the repair's second round stopped with GRT-0232. The repair's
# routes may end congested, and the detailed router clears the rest.
set antenna_allow_congestion 1
