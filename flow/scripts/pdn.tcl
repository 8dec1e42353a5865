# ============================================================================
# pdn.tcl    Power grid over the cells and the SRAMs
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db [file join $results_dir 3_scan.odb]

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

# The SRAMs' supply pins, found in their masters, join the rails with the
# cells' own.
set macro_power  {}
set macro_ground {}
foreach master $macro_masters {
  foreach mterm [[[ord::get_db] findMaster $master] getMTerms] {
    switch [$mterm getSigType] {
      POWER  { lappend macro_power  [$mterm getName] }
      GROUND { lappend macro_ground [$mterm getName] }
    }
  }
}
set power_pins  [join [concat VPWR VPB [lsort -unique $macro_power]] |]
set ground_pins [join [concat VGND VNB [lsort -unique $macro_ground]] |]
add_global_connection -net $power_net  -inst_pattern .* -pin_pattern "^($power_pins)\$" -power
add_global_connection -net $ground_net -inst_pattern .* -pin_pattern "^($ground_pins)\$" -ground
global_connect

set_voltage_domain -name CORE -power $power_net -ground $ground_net

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# met1 rails, met4 straps north to south and met5 straps west to east over
# the whole block, at the widths and pitches of the design configuration.
# The met5 straps run to the die's edges and are the block's supply pins.
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer met4 -width $met4_width -pitch $met4_pitch -offset $met4_offset
add_pdn_stripe -grid core -layer met5 -width $met5_width -pitch $met5_pitch -offset $met5_offset -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# ----------------------------------------------------------------------------
# SRAMs
# ----------------------------------------------------------------------------

# The met5 straps pass over each SRAM and join the met4 sides of its supply
# ring. The halo keeps the core's met4 straps clear of the SRAM pins, which
# stand on met4 along the faces.
define_pdn_grid -name sram -macro -cells $macro_masters -voltage_domains CORE \
  -halo [list $sram_grid_halo $sram_grid_halo $sram_grid_halo $sram_grid_halo] -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

check_power_grid -net $power_net
check_power_grid -net $ground_net

set unconnected 0
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
      puts "pdn: [$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
if {$unconnected} {
  error "pdn: $unconnected supply pins are unconnected"
}

save_stage 4_pdn
