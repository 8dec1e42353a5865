# ============================================================================
# gates.tcl    Gate list of the transmit mute change
# ============================================================================

# spare_gate NAME FUNCTION {PIN NET ...} {NEAR ...} takes the free spare of
# the function nearest to the centre of the NEAR instances. Pins left out
# stay on the island's tie net. reconnect INSTANCE PIN NET moves one pin of
# the base netlist, and reroute NET routes a net of the base again to make
# room. Nets that the base lacks are created.

# ----------------------------------------------------------------------------
# MUTE register
# ----------------------------------------------------------------------------

# The bank's gated clock opens for every bank write, so the register holds
# unless the CONTROL write select (_0338_) is high, as control[5:0] do,
# through a21oi(write data inverted AND select, NOR(Q, select)) as they
# are built. It takes the scan link from control[3] to control[1].
# net34160 is the island's nearest buffer of the synchronized reset that
# clears control[5:0].
spare_gate mute_register flop {
  CLK     clknet_4_3_0_u_regs/bank_clk
  D       mute_next
  RESET_B net34160
  SCE     net39260
  SCD     carrier_enable[3]
  Q       mute
} {u_regs/control[1]$_DFFE_PN0P_ u_regs/control[3]$_DFFE_PN0P_}

spare_gate mute_hold_keep nor2 {
  A mute
  B u_regs/_0338_
  Y mute_keep
} {u_regs/control[1]$_DFFE_PN0P_ u_regs/_1703_}

spare_gate mute_hold aoi21 {
  A1 write_data_6_n
  A2 u_regs/_0338_
  B1 mute_keep
  Y  mute_next
} {u_regs/control[1]$_DFFE_PN0P_ u_regs/_1703_}

# Write data bit 6 comes from a weak flip-flop 160 um away, so an inverter
# beside that flip-flop drives it to the hold gate.
spare_gate write_data_driver inv {
  A count_wdata[6]
  Y write_data_6_n
} {u_regs/tbl_wdata[6]$_SDFFE_PN0P_}

reconnect {u_regs/control[1]$_DFFE_PN0P_} SCD mute

# Mute toward the output registers
spare_gate mute_driver buf {
  A mute
  X mute_buffered
} {u_regs/control[1]$_DFFE_PN0P_}

# ----------------------------------------------------------------------------
# Read term
# ----------------------------------------------------------------------------

# Bit 6 of the read data takes decode AND is_control AND MUTE ahead of the
# write-response zeroing (_2259_) and the finish enable of the response
# register. _1189_ is decode inverted. is_control is taken from its
# buffered copy net30665 by the A0 input of a spare mux, whose S and A1
# stay on the tie, so that the weak buffer sees the smallest load. An
# inverter there reached 0.503 ns at ss, and routing is_control itself
# (_1176_) again left two spacing faults beside its driver.
spare_gate mute_control_select mux2 {
  A0 u_regs/net30665
  X  control_select
} {u_regs/place30666}

# The mux's output is weak too, so the NAND with MUTE stands beside it.
spare_gate mute_read_term nand2 {
  A control_select
  B mute_buffered
  Y mute_control_n
} {u_regs/place30666}

spare_gate mute_read_select nor2 {
  A u_regs/_1189_
  B mute_control_n
  Y mute_read_term
} {u_regs/_2259_ u_regs/_2258_}

# A1 stays on the tie, so the mux passes the inverted read data while the
# term is low and drives 0 (bit 6 reads 1) while it is high.
spare_gate mute_read_data mux2 {
  A0 u_regs/_0849_
  S  mute_read_term
  X  mute_read_data
} {u_regs/_2259_ u_regs/_2258_}

reconnect u_regs/_2259_ B mute_read_data

# ----------------------------------------------------------------------------
# Output strobe
# ----------------------------------------------------------------------------

# Each dac_data bit is a NAND-NAND hold mux whose data half is enabled by
# the strobe, from net38007 (buffer place38008) and net38006 (buffer
# u_dac/place38007 behind it). The mux turns the input of place38008 into
# the strobe AND NOT MUTE, A1 staying on the tie, so a strobe under mute
# loads 0 into all 32 bits and dac_data changes only at strobes.
# The mute crosses 600 um to the output registers, with a buffer halfway.
spare_gate mute_repeater buf {
  A mute_buffered
  X mute_far
} {spare_109_buf place38008}

spare_gate mute_strobe_gate mux2 {
  A0 net38008
  S  mute_far
  X  dac_strobe
} {place38008}

reconnect place38008 A dac_strobe

# Loads of those nets that must see every strobe move ahead of the mux, to
# a spare buffer on net38008: dac_valid, the second stage's pulse
# generators and the hold half's inverter. Each is the end of a branch of
# net38007, whose wiring holds met4 and is therefore trimmed, not routed
# again. Without the buffer, net38008 reached 0.509 ns at ss.
spare_gate strobe_driver buf {
  A net38008
  X dac_strobe_free
} {u_dac/_105_ {u_dac/dac_valid$_DFF_PN0_}}

# The buffer's output pin lies under the wiring of u_cfr2/pulse_q[6]
# (met1 and met2 only), which the router could not clear while it was held.
reroute {u_cfr2/pulse_q[6]}

reconnect {u_dac/dac_valid$_DFF_PN0_}                  D dac_strobe_free
reconnect {u_cfr2/g_generator[1].u_generator/_7148_}  C dac_strobe_free
reconnect {u_cfr2/g_generator[1].u_generator/_6820_}  C dac_strobe_free
reconnect {u_cfr2/g_generator[1].u_generator/_6261_}  A dac_strobe_free
reconnect {u_cfr2/g_generator[1].u_generator/_6256_}  A dac_strobe_free
reconnect {u_cfr2/g_generator[0].u_generator/_6787_}  B dac_strobe_free
reconnect {u_cfr2/g_generator[0].u_generator/_6445_}  C dac_strobe_free
reconnect {u_cfr2/g_generator[0].u_generator/_5871_}  A dac_strobe_free
reconnect u_dac/_105_                                 A dac_strobe_free
